import json
import sys

# PATHS OF THE PATCHED COPY
source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]
design["model"] = f"{copy}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
