"""Design description of scd_fast_m1"""

import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "fast"))
from make_tree import fast_design

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")

# Take the speed grade's clock and constraints
design = json.loads(fast_design(source))

# Point the RTL, bench and model into the patched copy
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
print(json.dumps(design, indent=2))
