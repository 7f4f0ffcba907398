"""Writes the revision's design description: the patched RTL copy, and every bench run in the revision."""
import json
import sys

source, rtl_dir, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

design["files"] = [path.replace("rtl/", rtl_dir + "/", 1) for path in design["files"]]
design["bench"]["plusargs"] = [run + " +revision=eco" for run in design["bench"]["plusargs"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
