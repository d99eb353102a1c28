"""Writes the design description of the patched copy: the RTL and the bench from the copy, and the copy's new bench runs."""
import json
import sys

source, copy = sys.argv[1], sys.argv[2]
added_runs = ["+test=counter_clear", "+test=counter_clear_reset"]

design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["plusargs"] += added_runs
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
