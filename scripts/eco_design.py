#!/usr/bin/env python3
"""Write the design file of the ECO's patched copy: every source, bench and data path of the base's
design file is moved under the copy's folder, and the specification stays the project's own."""
import json
import os
import sys

base_path, copy_dir = sys.argv[1], sys.argv[2]
design = json.load(open(base_path))


def moved(path):
    target = os.path.join(copy_dir, path)
    if not os.path.exists(target):
        sys.exit(f"eco_design: {target} is missing from the patched copy")
    return target


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
