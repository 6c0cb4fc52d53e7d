#!/usr/bin/env python3
# Design file of the patched copy

import json
import sys

design_file, source = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/cases"]
design["model"] = moved(design["model"])

# Run the clip case at the end of the registers run, because sign-off takes twelve runs at most
plusargs = design["bench"]["plusargs"]
plusargs[plusargs.index("+test=registers")] = "+test=registers +clip"

json.dump(design, sys.stdout, indent=2)
print()
