#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py    Pin geometry of two LEF abstracts compared
# ==============================================================================

import sys


def pins(path):
    found = {}
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if name is None:
                if len(words) == 2 and words[0] == "PIN":
                    name = words[1]
                    body = []
            elif words == ["END", name]:
                found[name] = body
                name = None
            else:
                body.append(" ".join(words))
    if name is not None:
        sys.exit(f"LEF PINS FAIL {path}: pin {name} has no END")
    return found


reference, candidate = sys.argv[1:3]
before = pins(reference)
after = pins(candidate)
if not before:
    sys.exit(f"LEF PINS FAIL no pin in {reference}")

failed = False
for name in sorted(set(before) | set(after)):
    if name not in after:
        print(f"LEF PINS FAIL {name} missing from {candidate}")
        failed = True
    elif name not in before:
        print(f"LEF PINS FAIL {name} not in {reference}")
        failed = True
    elif before[name] != after[name]:
        changed = [line for line in after[name] if line not in before[name]]
        print(f"LEF PINS FAIL {name} differs: {'; '.join(changed) or 'order'}")
        failed = True

if failed:
    sys.exit(1)
print(f"LEF PINS PASS {len(before)} pins equal")
