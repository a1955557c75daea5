"""Design description of scd_compact_m1"""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))

# Point every patched file into the copy
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"

# Run the scaling's runs too, so that every run also passes on the final
# netlist, where a used spare flop on a gated leaf would lose a CTRL write
# made in HALT
design["bench"]["plusargs"] += [f"+test={run}" for run in sys.argv[3:]]
print(json.dumps(design, indent=2))
