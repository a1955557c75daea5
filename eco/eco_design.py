"""Design description of scd_eco, with its files in the patched copy"""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

# Point every patched file into the copy
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
print(json.dumps(design, indent=2))
