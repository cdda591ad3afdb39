"""The patched copy's design description, with its files named from the project's root."""

import json
import sys

source, output = sys.argv[1], sys.argv[2]
folder = source.rsplit("/", 1)[0]
design = json.load(open(source))
design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["inc"] = [f"{folder}/{name}" for name in design["inc"]]
design["model"] = f"{folder}/{design['model']}"
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{folder}/{name}" for name in design["bench"]["inc"]]
with open(output, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
