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
LATCH = re.compile(r"D[HL]Lx")


class Broken(Exception):
    pass


def escaped(expression):
    return expression + " " if expression.startswith("\\") else expression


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
        self.header = text.index(";", body.start(2)) + 1
        self.end = body.end(2)
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.alias = {}
        self.driver = {}
        self.loads = {}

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
        for name, pins in self.pins.items():
            for pin, raw in pins.items():
                if pin not in OUTPUT_PINS and net_name(raw):
                    net = self.source(net_name(raw))
                    self.loads[net] = self.loads.get(net, 0) + 1
        for target, value in self.alias.items():
            net = self.source(value)
            self.loads[net] = self.loads.get(net, 0) + 1

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    # Walk back from scan_out[i] through buffers, inverters, lockup latches
    # and flops. A DLLx latch passes its D input on while the clock is low,
    # so it adds no shift stage.
    def trace(self, chain):
        net = self.source(f"scan_out[{chain}]")
        flops = []
        latches = []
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
            elif cell.startswith("DLLx") and pin == "Q":
                if name in latches:
                    raise Broken(f"chain {chain} loops at {name}")
                latches.append(name)
                net = self.source(net_name(self.pins[name].get("D", "")))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "Y":
                inversion ^= cell.startswith("INV")
                net = self.source(net_name(self.pins[name].get("A", "")))
            elif LATCH.match(cell):
                raise Broken(f"chain {chain}: {net} is driven by {cell} {name}, and only a DLLx latch "
                             "may stand in a chain")
            else:
                raise Broken(f"chain {chain}: {net} is driven by {cell} {name}")
        if not flops:
            raise Broken(f"chain {chain} holds no flop")
        return flops[::-1], inversion, latches[::-1]

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if cell.startswith("SDFH")]

    def latches(self):
        return [name for name, cell in self.cells.items() if LATCH.match(cell)]

    # The flop that launches into this flop's SI, and the pin on the way
    # that takes the last net with other loads, so that a latch put in front
    # of that pin leaves every functional load where it was
    def hop(self, flop):
        way = []
        name, pin = flop, "SI"
        while True:
            net = self.source(net_name(self.pins[name].get(pin, "")))
            if net not in self.driver:
                raise Broken(f"no flop drives the scan input of {flop}")
            way.append((name, pin, net))
            driver, output = self.driver[net]
            if self.cells[driver].startswith("SDFH"):
                break
            if not re.match(r"(BUF|HB)", self.cells[driver]):
                raise Broken(f"{driver} on the way to the scan input of {flop} is not a buffer")
            name, pin = driver, "A"
        shared = [(name, pin) for name, pin, net in way if self.loads.get(net, 0) > 1]
        name, pin = shared[0] if shared else way[-1][:2]
        return driver, name, pin

    # Pin changes, applied from the end of the text so that the spans of the
    # other instances stay valid, new wires after the port list and new
    # instances before endmodule
    def edits(self, changes, wires="", instances=""):
        text = self.text
        shift = 0
        for name, pin, value in sorted(changes, key=lambda change: -self.spans[change[0]][0]):
            start, end = self.spans[name]
            connection = re.compile(rf"\.{pin}\s*\(\s*.*?\s*\)(?=\s*(,|$))", re.S)
            pins, count = connection.subn(lambda match: f".{pin}({escaped(value)})", text[start:end], count=1)
            if not count:
                raise Broken(f"{name} has no {pin} pin to edit")
            text = text[:start] + pins + text[end:]
            shift += len(pins) - (end - start)
        end = self.end + shift
        return text[:self.header] + wires + text[self.header:end] + instances + text[end:]

    def edited(self, name, pin, value):
        return self.edits([(name, pin, value)])


# ==============================================================================
# Check
# ==============================================================================

def check(path, out, top, timeout, quick=False):
    print(f"netlist {os.path.relpath(path, ROOT) if path.startswith(ROOT) else path}")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return [f"{path} is missing or empty"]
    try:
        netlist = Netlist(open(path).read(), top)
        chains = [netlist.trace(chain) for chain in range(CHAINS)]
    except Broken as error:
        return [str(error)]

    failures = []
    lengths = [len(flops) for flops, inversion, latches in chains]
    stray = len(netlist.scan_flops()) - sum(lengths)
    if stray:
        failures.append(f"{stray} SDFH flops are on no chain")
    stray = len(netlist.latches()) - sum(len(latches) for flops, inversion, latches in chains)
    if stray:
        failures.append(f"{stray} latches are on no chain")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} differ by more than one")

    # A planted fault that the trace already shows needs no simulation
    if quick and failures:
        return failures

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
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8} {'measured':>8}   first and last flop")
    for chain, (flops, inversion, latches) in enumerate(chains):
        seen = [samples[edge][chain] for edge in range(1, cycles + 1)]
        sent = [str(value >> chain & 1) for value in pattern]
        found = None
        for delay, flip in ((delay, flip) for delay in range(1, cycles - MARGIN + 2) for flip in (0, 1)):
            if all(seen[edge - 1] == str(int(sent[edge - delay]) ^ flip) for edge in range(delay, cycles + 1)):
                found = (delay, flip)
                break
        measured = f"{found[0]}{'i' if found[1] else ''}" if found else "none"
        print(f"{chain:>5} {len(flops):>6} {len(latches):>7} {'yes' if inversion else 'no':>8} {measured:>8}   "
              f"{flops[0]} .. {flops[-1]}")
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

# A DLLx1 lockup latch after each named flop, built as the flow builds it:
# D on the launching flop's QN, CLK on its clock leaf, and Q on to the next
# flop's scan input. Every variant but good breaks one of these.
LOCKUP_VARIANTS = ("good", "dhl", "stuck", "d-off", "open")


def lockup(netlist, chains, variant, places):
    changes = []
    wires = ""
    instances = ""
    for chain, position in places:
        flops = chains[chain]
        position %= len(flops) - 1
        launch, capture = flops[position], flops[position + 1]
        driver, name, pin = netlist.hop(capture)
        if driver != launch:
            raise Broken(f"{capture} takes its scan input from {driver}, not from {launch}")
        latch = f"scan_lockup_{chain}_{position}"
        master = "DHLx1_ASAP7_75t_L" if variant == "dhl" else "DLLx1_ASAP7_75t_L"
        data = netlist.pins[launch]["D" if variant == "d-off" else "QN"]
        clock = "1'b1" if variant == "stuck" else netlist.pins[launch]["CLK"]
        if variant != "open":
            changes.append((name, pin, f"{latch}_q"))
        wires += f"\n  wire {latch}_q;"
        instances += f"  {master} {latch} (.D({escaped(data)}), .CLK({escaped(clock)}), .Q({latch}_q));\n"
    return netlist.edits(changes, wires, instances)


# Each line of a case edits a fresh copy of the netlist: swap-si CHAIN
# POSITION CHAIN POSITION, tie-se CHAIN POSITION, or lockup VARIANT CHAIN
# POSITION ... Every copy must fail the check, except that lockup good must
# pass it.
def faults(cases, path, out, top, timeout):
    try:
        netlist = Netlist(open(path).read(), top)
        chains = [netlist.trace(chain)[0] for chain in range(CHAINS)]
    except (OSError, Broken) as error:
        print(f"SCAN FAIL the netlist to be broken does not trace: {error}")
        sys.exit(1)
    wrong = 0
    for case in cases:
        lines = [line.split("#")[0].split() for line in open(case)]
        stem = os.path.splitext(os.path.basename(case))[0]
        for number, words in enumerate(line for line in lines if line):
            kind = words[0]
            variant = words[1] if kind == "lockup" else None
            numbers = [int(word) for word in words[2 if variant else 1:]]
            places = list(zip(numbers[0::2], numbers[1::2]))
            flop = [chains[c][p % (len(chains[c]) - (kind == "lockup"))] for c, p in places]
            try:
                if kind == "swap-si":
                    text = netlist.edits([(flop[0], "SI", netlist.pins[flop[1]]["SI"]),
                                          (flop[1], "SI", netlist.pins[flop[0]]["SI"])])
                elif kind == "tie-se":
                    text = netlist.edited(flop[0], "SE", "1'b0")
                elif kind == "lockup" and variant in LOCKUP_VARIANTS:
                    text = lockup(netlist, chains, variant, places)
                else:
                    print(f"SCAN FAIL unknown fault {' '.join(words)}")
                    sys.exit(1)
            except Broken as error:
                print(f"SCAN FAIL {stem} line {number}: {error}")
                sys.exit(1)

            folder = os.path.join(out, f"{stem}_{number}")
            os.makedirs(folder, exist_ok=True)
            edited = os.path.join(folder, "netlist.v")
            with open(edited, "w") as file:
                file.write(text)
            print(f"\n{stem} {number}: {' '.join(words)} ({', '.join(flop)})")
            failures = check(edited, folder, top, timeout, quick=variant != "good")
            for failure in failures:
                print(f"SCAN FAIL {failure}")
            if variant == "good" and failures:
                print("wrong: the check failed a netlist with correct lockup latches")
                wrong += 1
            elif variant != "good" and not failures:
                print("missed: the check passed a broken netlist")
                wrong += 1
            elif variant == "good":
                print("passed, as it must")
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist (.v), or a database (.odb) to write one from")
    parser.add_argument("--faults", action="append",
                        help="case of planted faults, each of which must make the check fail (repeatable)")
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
        wrong = faults(args.faults, path, args.out, args.top, args.timeout)
        print(f"\nSCAN FAULTS {'MISSED' if wrong else 'ALL CAUGHT'}")
        sys.exit(1 if wrong else 0)

    failures = check(path, args.out, args.top, args.timeout)
    for failure in failures:
        print(f"SCAN FAIL {failure}")
    print("SCAN FAIL" if failures else "SCAN PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
