#!/usr/bin/env python3
# ==============================================================================
# root_design.py    Patched design description with paths from the root
# ==============================================================================

import json
import sys

source, target, prefix = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)


def moved(paths):
    return [prefix + "/" + path for path in paths]


# Sources, bench, specification and model from the patched copy
design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["spec"] = moved([design["spec"]])[0]
design["model"] = moved([design["model"]])[0]

# The bench runs from the root and reads the committed cases there, which
# eco-cases holds equal to the patched generator's. The flow and its
# constraints are not patched.
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
