"""Writes the design description of the patched copy: the RTL and the bench from the copy, and the copy's new bench runs."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2]

design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
# The CONTROL cases follow the config run's own, because the runs are limited to the twelve of the locked bench.
design["bench"]["plusargs"] = [run + " +control" if run == "+test=config" else run for run in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
