"""Source lists and Icarus builds for the project's simulations."""

import glob
import os
import re
import signal
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")

# Flop outputs are delayed in netlist runs, because the kit models have no delays and a zero-delay clock
# tree of gates and buffers would otherwise race the data.
FLOP_DELAY_PS = 20
FLOP = re.compile(r"^(DFF|SDF)")
KIT_MASTER = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(L|R|SL)(\s)", re.M)


def fail(tool, message):
    print(f"{tool}: FAIL {message}")
    sys.exit(1)


def kit_files():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(KIT_MODELS, "empty.v"))
    return files


def rtl_files(rtl_root):
    """Every RTL file of the cluster, packages first."""
    files = []
    for directory in ("rtl/common", "rtl/slice", "rtl/top"):
        files += sorted(glob.glob(os.path.join(rtl_root, directory, "*.sv")))
    packages = [path for path in files if path.endswith("_pkg.sv")]
    return packages + [path for path in files if not path.endswith("_pkg.sv")]


# Kit module headers
def kit_ports():
    ports = {}
    for path in kit_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            base, header, body = match.groups()
            names = [name.strip() for name in (header or "").split(",") if name.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports[base] = [(name, directions.get(name, "input")) for name in names]
    return ports


PHYSICAL_CELL = re.compile(r"^\s*(?:FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", re.M)


def prepare_netlists(tool, netlists, build_dir):
    """Copy netlists with kit masters renamed to wrappers, and write the wrappers."""
    os.makedirs(build_dir, exist_ok=True)
    ports = kit_ports()
    used = set()
    outputs = []
    for index, path in enumerate(netlists):
        if not os.path.exists(path):
            fail(tool, f"netlist {path} does not exist")
        with open(path) as handle:
            text = handle.read()

        # Drop the row fill
        # Fillers, decaps and taps have no signal pins, and hundreds of thousands of them crash vvp.
        text = PHYSICAL_CELL.sub("", text)
        used.update((match.group(2), match.group(3)) for match in KIT_MASTER.finditer(text))
        text = KIT_MASTER.sub(lambda match: f"{match.group(1)}sf_sim_{match.group(2)}_{match.group(3)}{match.group(4)}",
                              text)
        copy = os.path.join(build_dir, f"netlist{index}_{os.path.basename(path)}")
        with open(copy, "w") as handle:
            handle.write(text)
        outputs.append(copy)

    # Write the wrappers
    lines = ["// Kit cell wrappers for netlist simulation", "", "`timescale 1ps / 1ps", ""]
    for base, flavour in sorted(used):
        if base not in ports:
            fail(tool, f"no kit model for {base}_ASAP7_75t_{flavour}")
        pins = ports[base]
        lines.append(f"module sf_sim_{base}_{flavour} ({', '.join(name for name, _ in pins)});")
        for name, direction in pins:
            lines.append(f"  {direction} {name};")
        delayed = bool(FLOP.match(base))
        connections = []
        for name, direction in pins:
            if delayed and direction == "output":
                lines.append(f"  wire {name}_cell;")
                lines.append(f"  assign #{FLOP_DELAY_PS} {name} = {name}_cell;")
                connections.append(f".{name}({name}_cell)")
            else:
                connections.append(f".{name}({name})")
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    wrappers = os.path.join(build_dir, "kit_wrappers.v")
    with open(wrappers, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{tool}: {len(used)} kit cell types wrapped, netlists copied to {build_dir}")
    return outputs + [wrappers]


def compile_icarus(tool, output, top, sources, includes=(), libraries=()):
    command = ["iverilog", "-g2012", "-o", output, "-s", top]
    for include in includes:
        command += ["-I", include]
    command += list(sources)
    for library in libraries:
        command += ["-l", library]
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines()
                if "sorry: ifnone" not in line and "constant selects in always_*" not in line]
    if result.returncode != 0 or not os.path.exists(output):
        for line in messages[:20]:
            print(f"{tool}: {line}")
        fail(tool, f"iverilog could not build {top}")
    return output


def run_vvp(tool, executable, arguments=()):
    """Run a built bench, print its own lines as they come, and return its verdict line."""
    process = subprocess.Popen(["vvp", "-n", executable] + list(arguments), stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    verdict = None
    others = []
    for line in process.stdout:
        line = line.rstrip()
        if line.startswith(f"{tool}:"):
            print(line, flush=True)
            if line.startswith(f"{tool}: PASS") or line.startswith(f"{tool}: FAIL"):
                verdict = line
        else:
            others = (others + [line])[-10:]
    status = process.wait()

    # Report a crash plainly
    # A simulator that dies gives no verdict, and one that dies after it gives no trustworthy one.
    if status != 0:
        for line in others:
            print(f"{tool}: vvp: {line}")
        if status < 0:
            name = signal.Signals(-status).name
            fail(tool, f"vvp stopped with signal {-status} ({name}) {'after' if verdict else 'before'} its verdict")
        fail(tool, f"vvp exited with status {status}")
    if verdict is None:
        for line in others:
            print(f"{tool}: vvp: {line}")
        fail(tool, "the simulation gave no verdict")
    return verdict
