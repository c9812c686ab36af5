#!/usr/bin/env python3
"""Compare the hold slack of two censuses of one netlist, endpoint by endpoint.

Each input is a .endpoints file of flow/common/hold_census.tcl (class, pin, slack in ps a line): the first
from an estimate (placement or global route), the second from the extracted routed database. The report
gives, for each class, how far the estimate reads above the extracted slack, and for each margin how many
endpoints that met the margin on the estimate still miss once extracted. It fails on an empty or
unparsed file and when the two share no endpoint.
"""

import argparse
import sys

TOOL = "hold_compare"


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(1)


def read(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 3:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
                try:
                    slacks[fields[1]] = (fields[0], float(fields[2]))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--margins", default="0,5,10,15,20", help="margins in ps, comma separated")
    parser.add_argument("--below", type=float, help="only endpoints whose estimated slack is below this, in ps")
    arguments = parser.parse_args()
    estimate = read(arguments.estimate)
    extracted = read(arguments.extracted)
    shared = sorted(set(estimate) & set(extracted))
    if not shared:
        fail("the two censuses share no endpoint")
    print(f"{TOOL}: {len(shared)} endpoints in both, {len(estimate) - len(shared)} only in the estimate, "
          f"{len(extracted) - len(shared)} only in the extracted census")
    if arguments.below is not None:
        shared = [pin for pin in shared if estimate[pin][1] < arguments.below]
        print(f"{TOOL}: {len(shared)} endpoints below {arguments.below:g} ps on the estimate")
        if not shared:
            fail(f"no endpoint is below {arguments.below:g} ps on the estimate")
    margins = [float(value) for value in arguments.margins.split(",")]
    print(f"{'class':6} {'count':>6} {'mean':>6} {'p5':>6} {'p50':>6} {'p95':>6} {'p99':>6} {'max':>6}   "
          + " ".join(f"miss@{margin:g}" for margin in margins))
    classes = sorted({estimate[pin][0] for pin in shared})
    for kind in classes + ["all"]:
        pins = [pin for pin in shared if kind == "all" or estimate[pin][0] == kind]
        if not pins:
            continue
        differences = [estimate[pin][1] - extracted[pin][1] for pin in pins]
        misses = [sum(1 for pin in pins if estimate[pin][1] >= margin and extracted[pin][1] < 0) for margin in margins]
        print(f"{kind:6} {len(pins):6d} {sum(differences) / len(differences):6.1f} {percentile(differences, 0.05):6.1f} "
              f"{percentile(differences, 0.5):6.1f} {percentile(differences, 0.95):6.1f} "
              f"{percentile(differences, 0.99):6.1f} {max(differences):6.1f}   "
              + " ".join(f"{miss:>{len(f'miss@{margin:g}')}d}" for miss, margin in zip(misses, margins)))
    print(f"{TOOL}: differences are estimate less extracted slack in ps; miss@M counts endpoints at or above M "
          "on the estimate and below 0 once extracted")


if __name__ == "__main__":
    main()
