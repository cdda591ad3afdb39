"""Design description whose model and bench files are the patched copies under a build folder."""

import json
import sys

source, folder, output = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(source))
design["model"] = f"{folder}/{design['model']}"
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{folder}/{name}" for name in design["bench"]["inc"]]
with open(output, "w") as out:
    json.dump(design, out, indent=1)
    out.write("\n")
