#!/usr/bin/env python3
# ==============================================================================
# throughput.py    Workload cycles per pixel by stripe width
# ==============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases as gc

FIGURE = re.compile(r"^FIGURE cycles_per_pixel ([0-9.]+)$")


def fail(message):
    print(f"THROUGHPUT FAIL {message}")
    sys.exit(1)


# ==============================================================================
# Cases
# ==============================================================================

# The workload case of the testbench with the output width as a parameter:
# the same heights, marks and seed, on a frame as wide as the stripe
def workload_case(beats):
    case = gc.Case(f"workload_n{beats}", 101, f"workload at N = {beats}, throughput marks")
    heights = (19, 28)
    windows = ((2, 10), (2, 18))
    frame = gc.make_luma(case.rng, sum(heights), 6 * beats + 8)
    weights, scales = gc.make_set(case.rng, frame)

    case.load_set(weights, scales)
    top = 0
    for stripe, height in enumerate(heights):
        case.packet(gc.geometry_packet(beats, height, 1 if stripe == 0 else 0))
        luma = frame[top:top + height]
        first, last = windows[stripe]
        for y in range(height):
            if y == first + 8:
                case.mark_next_output()
            if y == last + 8:
                case.mark_next_output()
            case.packet(gc.row_packet(case.rng, luma[y]))
        case.mark_pixels.append((last - first) * 6 * beats)
        top += height
    return case.finish()


# ==============================================================================
# Bench
# ==============================================================================

def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "timeout"
        except FileNotFoundError:
            return "not found"


# The clock gate wrapper instantiates the kit's ICG, whose model is built of
# UDPs that Verilator does not take, so a model of the same function is
# written beside the build
ICG_MODEL = """// Written by scripts/throughput.py after the kit's ICGx1 function. Do not edit.
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def build_bench(out, jobs, timeout):
    listing = os.path.join(ROOT, "rtl/files.f")
    if not os.path.isfile(listing):
        fail(f"missing {listing}")
    design = [os.path.join(ROOT, line.strip()) for line in open(listing) if line.strip()]
    design += sorted(glob.glob(os.path.join(ROOT, "sim/*.v")))
    icg = os.path.join(out, "icg_model.sv")
    with open(icg, "w") as handle:
        handle.write(ICG_MODEL)
    bench = os.path.join(ROOT, "tb/dre_tb.sv")
    missing = [path for path in design + [bench] if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))

    objects = os.path.join(out, "obj")
    log = os.path.join(out, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--top-module", "dre_tb", "--Mdir", objects, "-o", "dre_tb", bench] + design + [icg]
    status = run(command, log, out, timeout)
    if status != 0:
        fail(f"verilator stopped ({status}), see {log}")
    return os.path.join(objects, "dre_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--beats", type=int, nargs="+", default=[1, 2, 3, 4, 5, 20],
                        help="output beats a row (N) of the stripes measured")
    parser.add_argument("--period-ns", type=float, default=0.943)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/throughput"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    if any(beats < 1 or beats > 20 for beats in args.beats):
        fail("N must be 1 to 20")

    # The bench reads tests/cases/TEST.* from its working folder
    cases = os.path.join(args.out, "tests/cases")
    os.makedirs(cases, exist_ok=True)
    for beats in args.beats:
        workload_case(beats).write(cases)

    binary = build_bench(args.out, args.jobs, args.timeout)

    # Runs
    figures = {}
    for beats in args.beats:
        log = os.path.join(args.out, f"workload_n{beats}.log")
        status = run([binary, f"+test=workload_n{beats}", f"+period_ns={args.period_ns}"], log, args.out,
                     args.timeout)
        # Verilator adds its own report lines after $finish
        lines = [line for line in open(log).read().splitlines() if not line.startswith("- ")]
        found = [FIGURE.match(line) for line in lines if FIGURE.match(line)]
        if status != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
            fail(f"N = {beats}: bench did not pass ({status}), see {log}")
        if len(found) != 1:
            fail(f"N = {beats}: {len(found)} figures in {log}")
        figures[beats] = float(found[0].group(1))

    print(f"{'N':>3} {'Row pixels':>11} {'Cycles per pixel':>17}")
    for beats in args.beats:
        print(f"{beats:>3} {6 * beats:>11} {figures[beats]:>17.3f}")


if __name__ == "__main__":
    main()
