#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan shift simulation through the eight DRE chains
# ==============================================================================

import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from xcheck import ROOT, cell_models, run

CHAINS = 8
MARGIN = 256
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"[^;]*;")
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)(.*?)^\s*endmodule", re.S | re.M)


class Broken(Exception):
    pass


def net_name(expression):
    match = re.fullmatch(r"\\?(\S+?)\s*(\[\d+\])?", expression.strip())
    if not match or "'" in expression or "{" in expression:
        return None
    return match.group(1) + (match.group(2) or "")


# ==============================================================================
# Netlist
# ==============================================================================

class Netlist:
    def __init__(self, text, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
        modules = {match.group(1).lstrip("\\"): match for match in MODULE.finditer(text)}
        if top not in modules:
            raise Broken(f"no module {top} in the netlist")
        body = modules[top]
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.alias = {}
        self.driver = {}

        for statement in STATEMENT.finditer(text, body.start(2), body.end(2)):
            assign = ASSIGN.fullmatch(statement.group())
            if assign:
                self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.fullmatch(statement.group())
            if not instance or instance.group(1) in ("input", "output", "inout", "wire", "module"):
                continue
            cell, name = instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\")
            if cell in modules:
                raise Broken(f"{top} instantiates {cell}: the trace needs a flat netlist")
            self.cells[name] = cell
            self.pins[name] = {pin: raw for pin, raw in PIN.findall(instance.group(3))}
            self.spans[name] = (statement.start() + instance.start(3), statement.start() + instance.end(3))
            for pin, raw in self.pins[name].items():
                if pin in OUTPUT_PINS and net_name(raw):
                    self.driver[net_name(raw)] = (name, pin)

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Walk back from scan_out[i] through buffers, inverters and flops
    def trace(self, chain):
        net = self.source(f"scan_out[{chain}]")
        flops = []
        inversion = 0
        while net != f"scan_in[{chain}]":
            if net is None or net.startswith("scan_in["):
                raise Broken(f"chain {chain} starts at {net or 'a constant'} after {len(flops)} flops")
            if net not in self.driver:
                raise Broken(f"chain {chain}: net {net} has no driver")
            name, pin = self.driver[net]
            cell = self.cells[name]
            if cell.startswith("SDFH") and pin == "QN":
                if name in flops:
                    raise Broken(f"chain {chain} loops at {name}")
                flops.append(name)
                inversion ^= 1
                net = self.source(net_name(self.pins[name].get("SI", "")))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "Y":
                inversion ^= cell.startswith("INV")
                net = self.source(net_name(self.pins[name].get("A", "")))
            else:
                raise Broken(f"chain {chain}: {net} is driven by {cell} {name}")
        if not flops:
            raise Broken(f"chain {chain} holds no flop")
        return flops[::-1], inversion

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("SDFH")]

    def edited(self, name, pin, value):
        start, end = self.spans[name]
        value += " " if value.startswith("\\") else ""
        connection = re.compile(rf"\.{pin}\s*\(\s*.*?\s*\)(?=\s*(,|$))", re.S)
        pins, count = connection.subn(lambda match: f".{pin}({value})", self.text[start:end], count=1)
        if not count:
            raise Broken(f"{name} has no {pin} pin to edit")
        return self.text[:start] + pins + self.text[end:]


# ==============================================================================
# Check
# ==============================================================================

def check(path, out, top, timeout):
    print(f"netlist {os.path.relpath(path, ROOT) if path.startswith(ROOT) else path}")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return [f"{path} is missing or empty"]
    try:
        netlist = Netlist(open(path).read(), top)
        chains = [netlist.trace(chain) for chain in range(CHAINS)]
    except Broken as error:
        return [str(error)]

    failures = []
    lengths = [len(flops) for flops, inversion in chains]
    stray = len(netlist.scan_flops()) - sum(lengths)
    if stray:
        failures.append(f"{stray} SDFH flops are on no chain")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} differ by more than one")

    # Pattern
    cycles = max(lengths) + MARGIN
    generator = random.Random(7)
    pattern = [generator.getrandbits(CHAINS) for cycle in range(cycles)]
    pattern_path = os.path.join(out, "pattern.hex")
    with open(pattern_path, "w") as file:
        file.write("".join(f"{value:02x}\n" for value in pattern))

    # Simulation
    try:
        cells = cell_models(os.path.join(ROOT, "build/checks/cells"))
    except OSError as error:
        return failures + [str(error)]
    bench = os.path.join(ROOT, "tests/scan/scan_shift_tb.v")
    binary = os.path.join(out, "scan_shift.vvp")
    models = sorted(glob.glob(os.path.join(ROOT, "sim/*.v")))
    status = run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, path, cells] + models,
                 os.path.join(out, "compile.log"), timeout)
    if status != 0:
        return failures + [f"iverilog stopped ({status}), see {out}/compile.log"]
    log = os.path.join(out, "sim.log")
    status = run(["vvp", "-n", binary, f"+pattern={pattern_path}", f"+cycles={cycles}"], log, timeout)
    samples = {}
    for line in open(log):
        match = re.fullmatch(r"SHIFT (\d+) ([01xz]{8})\s*", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if status != 0 or len(samples) != cycles or "SHIFT DONE" not in open(log).read():
        return failures + [f"simulation ended early ({status}, {len(samples)} of {cycles} cycles), see {log}"]

    # Delay and polarity that each scan_out shows
    print(f"{'chain':>5} {'flops':>6} {'inverted':>8} {'measured':>8}   first and last flop")
    for chain, (flops, inversion) in enumerate(chains):
        seen = [samples[edge][chain] for edge in range(1, cycles + 1)]
        sent = [str(value >> chain & 1) for value in pattern]
        found = None
        for delay, flip in ((delay, flip) for delay in range(1, cycles - MARGIN + 2) for flip in (0, 1)):
            if all(seen[edge - 1] == str(int(sent[edge - delay]) ^ flip) for edge in range(delay, cycles + 1)):
                found = (delay, flip)
                break
        measured = f"{found[0]}{'i' if found[1] else ''}" if found else "none"
        print(f"{chain:>5} {len(flops):>6} {'yes' if inversion else 'no':>8} {measured:>8}   {flops[0]} .. {flops[-1]}")
        if found != (len(flops), inversion):
            failures.append(f"chain {chain}: traced {len(flops)} flops{' inverted' if inversion else ''}, "
                            f"simulation shows {measured}")
    return failures


def odb_netlist(path, out):
    script = os.path.join(out, "write_netlist.tcl")
    netlist = os.path.join(out, "netlist.v")
    with open(script, "w") as file:
        file.write(f"read_db {path}\nwrite_verilog {netlist}\n")
    status = run(["openroad", "-no_init", "-exit", "-threads", "4", script], os.path.join(out, "write_netlist.log"), 600)
    if status != 0:
        print(f"SCAN FAIL can't write a netlist from {path}")
        sys.exit(1)
    return netlist


# ==============================================================================
# Planted faults
# ==============================================================================

# Each line of the case breaks a fresh copy of the netlist: swap-si CHAIN
# POSITION CHAIN POSITION, or tie-se CHAIN POSITION
def faults(case, path, out, top, timeout):
    try:
        netlist = Netlist(open(path).read(), top)
        chains = [netlist.trace(chain)[0] for chain in range(CHAINS)]
    except (OSError, Broken) as error:
        print(f"SCAN FAIL the netlist to be broken does not trace: {error}")
        sys.exit(1)
    lines = [line.split("#")[0].split() for line in open(case)]
    missed = 0
    for number, words in enumerate(line for line in lines if line):
        flop = [chains[int(c)][int(p) % len(chains[int(c)])] for c, p in zip(words[1::2], words[2::2])]
        if words[0] == "swap-si":
            first = netlist.pins[flop[0]]["SI"]
            second = netlist.pins[flop[1]]["SI"]
            text = Netlist(netlist.edited(flop[0], "SI", second), top).edited(flop[1], "SI", first)
        elif words[0] == "tie-se":
            text = netlist.edited(flop[0], "SE", "1'b0")
        else:
            print(f"SCAN FAIL unknown fault {words[0]}")
            sys.exit(1)

        folder = os.path.join(out, f"fault_{number}")
        os.makedirs(folder, exist_ok=True)
        broken = os.path.join(folder, "netlist.v")
        with open(broken, "w") as file:
            file.write(text)
        print(f"\nfault {number}: {' '.join(words)} ({', '.join(flop)})")
        failures = check(broken, folder, top, timeout)
        for failure in failures:
            print(f"SCAN FAIL {failure}")
        if not failures:
            print("missed: the check passed a broken netlist")
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist (.v), or a database (.odb) to write one from")
    parser.add_argument("--faults", help="case of planted faults, each of which must make the check fail")
    parser.add_argument("--top", default="dre")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan"))
    parser.add_argument("--timeout", type=int, default=3000)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    path = os.path.abspath(args.netlist)
    if path.endswith(".odb"):
        if not os.path.isfile(path):
            print(f"SCAN FAIL {path} is missing")
            sys.exit(1)
        path = odb_netlist(path, args.out)

    if args.faults:
        missed = faults(args.faults, path, args.out, args.top, args.timeout)
        print(f"\nSCAN FAULTS {'MISSED' if missed else 'ALL CAUGHT'}")
        sys.exit(1 if missed else 0)

    failures = check(path, args.out, args.top, args.timeout)
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
