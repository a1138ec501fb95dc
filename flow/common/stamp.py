#!/usr/bin/env python3
"""Stamp of one ORFS stage: stamp.py STAGE FILE"""

import hashlib
import os
import sys

import yaml

stage, stamp = sys.argv[1], sys.argv[2]
root = os.environ["KDET_ROOT"]
with open(os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")) as file:
    variables = yaml.safe_load(file)

names = sorted(name for name, entry in variables.items()
               if stage in entry.get("stages", []) or "All stages" in entry.get("stages", []))
# The thread count is pinned by the Makefile and changes no setting, so it
# does not count.
names = [name for name in names if name != "NUM_CORES"]
# The project's own settings count too, except those that only name what a
# check, a view or the own scripts read, and so does the script that every
# stage loads first.
# The flow's own SPEF, which the flat timing script may read, is a result of
# the final stage, so naming it would make every stage stale after each final.
names += sorted(name for name in os.environ if name.startswith("KDET_")
                and not name.startswith(("KDET_CHECK", "KDET_VIEW", "KDET_DEF"))
                and not name.endswith(("_NETLIST", "_PARASITICS", "_SPEF")))
names.append("PLATFORM_TCL")

lines = []
for name in names:
    value = os.environ.get(name, "")
    lines.append(f"{name}={value}")
    for word in value.split():
        path = os.path.abspath(word)
        # Files of the kit and the tools only change with an install, so
        # only the project's own files are read.
        if path.startswith(root + os.sep) and os.path.isfile(path):
            with open(path, "rb") as file:
                lines.append(f"  {word} {hashlib.sha256(file.read()).hexdigest()}")
text = "\n".join(lines) + "\n"

# The stamp is the stage's settings and the content of every project file
# that they name. It is rewritten only when that changes, so make restarts a
# stage only on a change of content.

old = open(stamp).read() if os.path.exists(stamp) else None
if text != old:
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as file:
        file.write(text)
    print(f"stamp: {stage} settings changed")
