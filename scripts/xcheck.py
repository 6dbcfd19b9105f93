#!/usr/bin/env python3
# ==============================================================================
# xcheck.py    Four-state reset check in Icarus, RTL or netlist
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


# ==============================================================================
# Cell models
# ==============================================================================

# The kit ships RVT models only. Each is copied under the L and SL names,
# with the shared primitives once. Flip-flop outputs get 10 ps of delay,
# because with zero delay a flop behind a clock gate or a clock buffer
# samples its neighbour's new value and the simulation loses bits.
def cell_models(folder):
    path = os.path.join(folder, "asap7_cells.v")
    sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*.v"))) + [os.path.join(STDCELL, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(source) for source in sources):
        raise FileNotFoundError(f"ASAP7 cell models missing in {STDCELL}")
    newest = max(os.path.getmtime(source) for source in sources + [__file__])
    if os.path.isfile(path) and os.path.getmtime(path) >= newest:
        return path

    primitives = {}
    bodies = []
    for source in sources:
        text = open(source).read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
        bodies.append(text)

    os.makedirs(folder, exist_ok=True)
    partial = f"{path}.{os.getpid()}"
    with open(partial, "w") as out:
        out.write("// Written by scripts/xcheck.py from the ASAP7 RVT models. Do not edit.\n")
        out.write("\n".join(primitives.values()) + "\n")
        for vt in ("R", "L", "SL"):
            for text in bodies:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
    os.replace(partial, path)
    return path


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return "timeout"
        except FileNotFoundError:
            return "not found"


# ==============================================================================
# Sources
# ==============================================================================

def rtl_sources(out, patch):
    listing = os.path.join(ROOT, "rtl/files.f")
    if not os.path.isfile(listing):
        fail(f"missing {listing}")
    files = [line.strip() for line in open(listing) if line.strip()]
    if not patch:
        return [os.path.join(ROOT, name) for name in files]

    copy = os.path.join(out, "copy")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(copy, "rtl"))
    status = run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(patch)], os.path.join(out, "patch.log"), 60)
    if status != 0:
        fail(f"patch {patch} does not apply (see {out}/patch.log)")
    print(f"applied {os.path.relpath(patch, ROOT)} to a copy of the RTL")
    return [os.path.join(copy, name) for name in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--case", default="frames", help="case in tests/cases whose leading beats are sent")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/xcheck"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        cells = cell_models(os.path.join(ROOT, "build/checks/cells"))
    except (OSError, FileNotFoundError) as error:
        fail(str(error))

    if args.netlist:
        design = [os.path.abspath(args.netlist)]
        print(f"netlist {args.netlist}")
    else:
        design = rtl_sources(args.out, args.patch)
    design += sorted(glob.glob(os.path.join(ROOT, "sim/*.v")))
    bench = os.path.join(ROOT, "tests/xcheck/dre_xcheck_tb.sv")
    stim = os.path.join(ROOT, "tests/cases", args.case + ".stim")
    missing = [path for path in design + [bench, stim] if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))

    # Compile
    binary = os.path.join(args.out, "xcheck.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    status = run(["iverilog", "-g2012", "-o", binary, "-s", "dre_xcheck_tb", bench] + design + [cells],
                 compile_log, args.timeout)
    notes = [line for line in open(compile_log) if "sorry:" in line]
    kinds = sorted({re.sub(r".*sorry: ([^(']*).*", r"\1", line).strip() for line in notes})
    for kind in kinds:
        print(f"icarus: sorry: {kind}")
    if status != 0:
        os.system(f"grep -v 'sorry:' {compile_log} | head -20")
        fail(f"iverilog stopped ({status}), see {compile_log}")

    # Simulate
    sim_log = os.path.join(args.out, "sim.log")
    status = run(["vvp", "-n", binary, f"+stim={stim}"], sim_log, args.timeout)
    lines = open(sim_log).read().splitlines()
    for line in lines:
        if (line.startswith("XCHECK") and line != "XCHECK PASS") or re.match(r"(ERROR|FATAL|Error)", line):
            print(line)
    errors = [line for line in lines if re.match(r"(ERROR|FATAL|Error)", line)]
    if status != 0:
        fail(f"vvp ended with {status}, see {sim_log}")
    if errors:
        fail(f"{len(errors)} simulator errors, see {sim_log}")
    if "XCHECK PASS" not in lines or any(line.startswith("XCHECK FAIL") for line in lines):
        fail(f"see {sim_log}")
    print("XCHECK PASS")


if __name__ == "__main__":
    main()
