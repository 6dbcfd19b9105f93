#!/usr/bin/env python3
# ==============================================================================
# metal_layers.py    GDS layers changed against the start layout
# ==============================================================================

import re
import subprocess
import sys
import xml.etree.ElementTree as tree

start, final, properties = sys.argv[1:4]

# Layer names of the kit's layer properties, by number and datatype
names = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    source = entry.findtext("source", "")
    match = re.match(r"(\d+)/(\d+)@", source)
    if match:
        label = " ".join(entry.findtext("name", "").split("/")[-1].split()[1:])
        names[(int(match.group(1)), int(match.group(2)))] = label

# Hierarchical XOR of the two layouts. Exit status 1 means that they differ.
run = subprocess.run(["strmxor", "-u", start, final], capture_output=True, text=True)
if run.returncode not in (0, 1):
    sys.exit(f"strmxor failed with status {run.returncode}:\n{run.stdout}{run.stderr}")

lines = run.stdout.splitlines()
if run.returncode == 1 and not any(line.startswith("Result summary") for line in lines):
    sys.exit(f"no result summary in the strmxor output:\n{run.stdout}{run.stderr}")

changed = []
in_table = False
for line in lines:
    if re.match(r"\s+-{10,}", line):
        in_table = True
        continue
    if not in_table or not line.strip():
        continue
    match = re.match(r"\s+(\d+)/(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*$", line)
    if not match:
        sys.exit(f"unparsed strmxor line: {line!r}")
    layer = (int(match.group(1)), int(match.group(2)))
    changed.append((layer, names.get(layer, "unknown"), int(match.group(4))))

if run.returncode == 1 and not changed:
    sys.exit("strmxor reports differences but lists no layer")

print(f"Layers whose shapes differ between {start} and {final}")
print()
print(f"{'layer':<8} {'name':<20} {'shapes':>8}")
for (number, datatype), label, count in changed:
    print(f"{number}/{datatype:<5} {label:<20} {count:>8}")
if not changed:
    print("none")
