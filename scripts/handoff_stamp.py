#!/usr/bin/env python3
"""Hand-off views with their generator, and the list of them"""

import argparse
import hashlib
import os
import re
import shutil
import struct
import subprocess
import sys

TOOL = "handoff"
LEVELS = ("sf_slice", "sf_cluster")
CORNERS = ("SS", "TT", "FF")
GENERATOR_LINE = "Generated file, do not edit. Generator: "

GENERATORS = {
    "gds": "KLayout stream of final.def with the cells' layouts (flow/common/gds.tcl, flow/common/gds.py)",
    "lef": "OpenROAD write_abstract_lef (flow/common/abstract.tcl)",
    "lib": "OpenSTA write_timing_model (flow/common/abstract.tcl)",
    "v": "OpenROAD write_verilog (flow/common/final.tcl)",
    "spef": "OpenROAD extract_parasitics and write_spef (flow/common/final.tcl)",
    "chains": "scan chain stitching (flow/common/scan_stitch.tcl)",
    "svf": "scripts/bist_sequence",
    "sdc": "scripts/handoff_stamp.py, a copy of the hand-written constraints",
}

CORNER_NAMES = {"SS": "SS 0.63 V 100 C", "TT": "TT", "FF": "FF"}


def fail(message):
    print(f"{TOOL}: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    text = f"commit {head.stdout.strip()}"
    return text + (" with local changes" if status.stdout.strip() else "")


def parse_runs(text):
    runs = {}
    for entry in text.split():
        level, _, run = entry.partition("=")
        if level in LEVELS and run:
            runs[level] = run
    return runs


def setting(level, key):
    with open(os.path.join("flow", level, "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and match.group(1) == key:
                return match.group(2)
    fail(f"flow/{level}/config.mk sets no {key}")


def header(comment, title, generator, source, runs, level, revision, extra=()):
    run = f", run {runs[level]}" if level in runs else ""
    lines = [title, GENERATOR_LINE + generator,
             f"Source: {os.path.abspath(source)}, sha256 {sha256(source)[:12]}{run}",
             f"Copied for the hand-off by scripts/handoff_stamp.py at {revision}"]
    lines += list(extra)
    if comment == "/*":
        return "/*\n" + "".join(f" * {line}\n" for line in lines) + " */\n"
    return "".join(f"{comment} {line}\n" for line in lines)


def copy_with_header(source, target, text, after_first_line=False):
    with open(source, "rb") as reader, open(target + ".tmp", "wb") as writer:
        if after_first_line:
            writer.write(reader.readline())
        writer.write(text.encode())
        shutil.copyfileobj(reader, writer, 1 << 20)
    os.replace(target + ".tmp", target)
    print(f"{TOOL}: wrote {target}")


def read_m7_stripes(def_path):
    """M7 routing blockages of a DEF, as x ranges in um"""
    units = None
    stripes = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("BLOCKAGES"):
                inside = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif inside:
                match = re.match(r"\s*- LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    x_min, _, x_max, _ = (int(value) for value in match.groups())
                    stripes.append((x_min / units, x_max / units))
    return sorted(stripes)


def open_m7_stripes(text, stripes):
    """Cut the reserved stripes out of the abstract's whole-layer M7 obstruction"""
    pattern = re.compile(r"(\n\s*LAYER M7 ;\n)(\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n)(?!\s*RECT)")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"the abstract has {len(matches)} single-rectangle M7 obstructions, expected one")
    match = matches[0]
    x_min, y_min, x_max, y_max = (float(value) for value in match.group(3, 4, 5, 6))
    indent = re.match(r"\s*", match.group(2)).group(0)
    rectangles = []
    left = x_min
    for stripe_left, stripe_right in stripes:
        if stripe_left > left:
            rectangles.append((left, min(stripe_left, x_max)))
        left = max(left, stripe_right)
    if left < x_max:
        rectangles.append((left, x_max))
    body = "".join(f"{indent}RECT  {left:g} {y_min:g} {right:g} {y_max:g} ;\n" for left, right in rectangles
                   if right > left)
    return text[:match.start(2)] + body + text[match.end(2):], len(rectangles)


def stamp_views(arguments):
    runs = parse_runs(arguments.runs)
    revision = commit()
    for level in LEVELS:
        build = os.path.join(arguments.build, level)
        out = os.path.join(arguments.out, level)
        os.makedirs(os.path.join(out, "sdc"), exist_ok=True)

        # Layout
        shutil.copyfile(os.path.join(build, "final.gds"), os.path.join(out, f"{level}.gds"))
        print(f"{TOOL}: wrote {os.path.join(out, level + '.gds')}")

        # Abstract
        # The top's abstract blocks M7 whole; the reserved stripes are opened from the DEF's M7 blockages.
        source = os.path.join(build, f"{level}.lef")
        with open(source) as handle:
            text = handle.read()
        extra = []
        stripes = read_m7_stripes(os.path.join(build, "final.def"))
        if stripes:
            text, pieces = open_m7_stripes(text, stripes)
            extra.append(f"The M7 obstruction leaves the {len(stripes)} reserved M7 stripes open, cut out by "
                         f"scripts/handoff_stamp.py from the M7 blockages of final.def ({pieces} rectangles).")
            print(f"{TOOL}: {level} LEF opens {len(stripes)} M7 stripes")
        target = os.path.join(out, f"{level}.lef")
        with open(target + ".tmp", "w") as handle:
            handle.write(header("#", f"{level} abstract, hand-off view", GENERATORS["lef"], source, runs, level,
                                revision, extra))
            handle.write(text)
        os.replace(target + ".tmp", target)
        print(f"{TOOL}: wrote {target}")

        # Timing models
        # Each is an estimate, because the SRAM macros have only a typical Liberty view.
        macros = ", ".join(setting(level, "KIT_MACROS").split())
        for corner in CORNERS:
            source = os.path.join(build, f"{level}.{corner}.lib")
            with open(source) as handle:
                text = handle.read()
            note = (f"Estimate: written with the typical-only Liberty views of the SRAM macros ({macros}) "
                    f"at every corner.")
            text, count = re.subn(r'comment(\s*):\s*""\s*;',
                                  f'comment\\1: "Generated by OpenSTA write_timing_model at {corner}; estimate, '
                                  f'the SRAM macros have a typical-only view";', text, count=1)
            if count != 1:
                fail(f"{source} has no empty comment attribute")
            target = os.path.join(out, f"{level}.{corner}.lib")
            with open(target + ".tmp", "w") as handle:
                handle.write(header("/*", f"{level} timing model at {CORNER_NAMES[corner]}, hand-off view",
                                    GENERATORS["lib"], source, runs, level, revision, [note]))
                handle.write(text)
            os.replace(target + ".tmp", target)
            print(f"{TOOL}: wrote {target}")

        # Netlist, parasitics and chains
        source = os.path.join(build, "final.v")
        copy_with_header(source, os.path.join(out, f"{level}.v"),
                         header("//", f"{level} netlist, scan stitched, hand-off view", GENERATORS["v"], source,
                                runs, level, revision))
        source = os.path.join(build, "final.spef")
        copy_with_header(source, os.path.join(out, f"{level}.spef"),
                         header("//", f"{level} parasitics of the routed database, hand-off view",
                                GENERATORS["spef"], source, runs, level, revision), after_first_line=True)
        source = os.path.join(build, f"{level}.chains")
        copy_with_header(source, os.path.join(out, f"{level}.chains"),
                         header("#", f"{level} scan chain description, hand-off view", GENERATORS["chains"],
                                source, runs, level, revision))

        # Constraints of each mode
        modes = sorted(name for name in os.listdir(arguments.constraints)
                       if name.startswith(level + ".") and name.endswith(".sdc"))
        if not modes:
            fail(f"no constraints of {level} in {arguments.constraints}")
        for name in modes:
            source = os.path.join(arguments.constraints, name)
            with open(source) as handle:
                sourced = re.search(r"^\s*source\s+(\S*sdc\.tcl)", handle.read(), re.MULTILINE)
            extra = []
            if sourced:
                extra.append(f"Port budgets count from the clock's mean arrival at the registers, through "
                             f"at_mean_arrival of {sourced.group(1)}, which comes with the sign-off tool and not with "
                             f"these views.")
            copy_with_header(source, os.path.join(out, "sdc", name),
                             header("#", f"{level} constraints of mode {name.split('.')[1]}, hand-off copy",
                                    GENERATORS["sdc"], source, {}, level, revision, extra))

    # Memory BIST sequence
    if arguments.bist:
        target = os.path.join(arguments.out, "sf_cluster", "sf_cluster.bist.svf")
        copy_with_header(arguments.bist, target,
                         header("!", "sf_cluster memory BIST sequence, hand-off view", GENERATORS["svf"],
                                arguments.bist, {}, "sf_cluster", revision))


def gds_structures(path):
    """Structure names of a GDS stream and the references that each one places"""
    with open(path, "rb") as handle:
        data = handle.read()
    structures = {}
    current = None
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            fail(f"{path} has a record of length {length} at byte {position}")
        if record == 0x06:
            current = data[position + 4:position + length].rstrip(b"\0").decode()
            structures[current] = {}
        elif record == 0x12 and current is not None:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            structures[current][name] = structures[current].get(name, 0) + 1
        elif record == 0x04:
            break
        position += length
    return structures


def find_generator(path):
    with open(path, "rb") as handle:
        head = handle.read(4096).decode("latin-1")
    for line in head.splitlines()[:20]:
        index = line.find(GENERATOR_LINE)
        if index >= 0:
            return line[index + len(GENERATOR_LINE):].strip()
    return None


def write_manifest(arguments):
    runs = parse_runs(arguments.runs)
    rows = []
    missing = []
    for directory, _, names in sorted(os.walk(arguments.out)):
        for name in sorted(names):
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, arguments.out)
            if relative in ("README.txt", "MANIFEST.tsv") or name.endswith(".tmp"):
                continue
            if name.endswith(".gds"):
                level = name[:-len(".gds")]
                structures = gds_structures(path)
                if level not in structures:
                    fail(f"{relative} has no structure {level}")
                generator = GENERATORS["gds"]
                if level == "sf_cluster":
                    slices = structures[level].get("sf_slice", 0)
                    if slices != 4 or not structures.get("sf_slice"):
                        fail(f"{relative} places {slices} sf_slice structures in {level}, expected 4 with its layout")
                    generator += "; places the sf_slice layout 4 times"
                    print(f"{TOOL}: {relative} places sf_slice {slices} times")
            else:
                generator = find_generator(path)
                if generator is None:
                    missing.append(relative)
                    continue
            rows.append((relative, os.path.getsize(path), sha256(path), generator))
    if missing:
        fail(f"no generator named in {', '.join(missing)}")

    with open(os.path.join(arguments.out, "MANIFEST.tsv"), "w") as handle:
        handle.write(f"# {GENERATOR_LINE}scripts/handoff_stamp.py\n")
        handle.write("# path\tbytes\tsha256\tgenerator\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")

    sources = []
    for level in LEVELS:
        run = f"run {runs[level]}, " if level in runs else ""
        sources.append(f"  {level}: {run}{os.path.abspath(os.path.join(arguments.build, level, 'final.odb'))}")
    width = max(len(row[0]) for row in rows)
    lines = [
        "Waccamaw-SF hand-off views",
        "",
        GENERATOR_LINE + "scripts/handoff_stamp.py (make handoff)",
        "",
        "Every file listed here is generated. Each text file names its generator in a header comment. A GDS",
        "stream has no place for comments, so its generator is named only here. The figures in notes/ are",
        "measured by scripts/handoff_timing.tcl and scripts/handoff_figures.tcl and are included by the",
        "integration notes. MANIFEST.tsv lists the same files with their full checksums.",
        "",
        "Databases:",
        *sources,
        f"Stamped at {commit()}.",
        "",
        f"{'File':<{width}}  {'Bytes':>10}  {'sha256':<12}  Generator",
    ]
    for relative, size, digest, generator in rows:
        lines.append(f"{relative:<{width}}  {size:>10}  {digest[:12]}  {generator}")
    lines.append(f"{'MANIFEST.tsv':<{width}}  {'':>10}  {'':<12}  scripts/handoff_stamp.py")
    lines.append(f"{'README.txt':<{width}}  {'':>10}  {'':<12}  scripts/handoff_stamp.py")
    with open(os.path.join(arguments.out, "README.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{TOOL}: listed {len(rows)} files in {os.path.join(arguments.out, 'README.txt')} and MANIFEST.tsv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="copy the views of both levels with their headers")
    views.add_argument("--build", required=True, help="flow build folder with a folder per level")
    views.add_argument("--out", required=True, help="hand-off folder")
    views.add_argument("--constraints", default="constraints", help="folder of the per-mode SDC files")
    views.add_argument("--bist", help="memory BIST sequence written by scripts/bist_sequence")
    views.add_argument("--runs", default="", help="runs of the databases, as in 'sf_slice=R4 sf_cluster=T3'")
    manifest = commands.add_parser("manifest", help="list every hand-off file with its generator")
    manifest.add_argument("--build", required=True, help="flow build folder with a folder per level")
    manifest.add_argument("--out", required=True, help="hand-off folder")
    manifest.add_argument("--runs", default="", help="runs of the databases, as in 'sf_slice=R4 sf_cluster=T3'")
    arguments = parser.parse_args()
    if arguments.command == "views":
        stamp_views(arguments)
    else:
        write_manifest(arguments)


if __name__ == "__main__":
    main()
