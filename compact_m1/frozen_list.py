"""Used spare flops named in the sign-off configuration of scd_compact_m1"""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--used", required=True, help="table of the spares that the change used")
    args = parser.parse_args()

    # Read both lists
    config = tomllib.loads(Path(args.config).read_text())
    listed = set(config.get("frozen", {}).get("except", []))
    rows = [line.rstrip("\n").split("\t") for line in Path(args.used).read_text().splitlines()[1:] if line.strip()]
    if not rows:
        print(f"FAIL: {args.used} lists no spare")
        sys.exit(1)
    flops = {row[0] for row in rows if row[1] == "flop"}
    print(f"frozen list: {len(listed)} exceptions, {len(flops)} used spare flops")

    # Compare them
    faults = [f"{name} is a used flop but not excepted" for name in sorted(flops - listed)]
    faults += [f"{name} is excepted but no used flop" for name in sorted(listed - flops)]
    faults += [f"{name} is not a spare flop" for name in sorted(listed) if not re.fullmatch(r"spare_\w+_flop", name)]
    # Name in a crossing every used flop whose register a crossing names
    crossings = config.get("crossing", [])
    registers = {row[0]: row[3] for row in rows if row[1] == "flop"}
    for entry in crossings:
        for prefix in entry.get("from", []):
            for flop, register in sorted(registers.items()):
                named = register.startswith(prefix) and register[len(prefix):][:1] in ("", "[", "$")
                if named and not any(flop in other.get("from", []) for other in crossings):
                    faults.append(f"{flop} holds {register}, which the crossing of {prefix} covers, but no crossing names it")
    print(f"frozen list: {sum(len(entry.get('from', [])) for entry in crossings)} crossing sources checked")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL: the configuration's lists differ from the used spare flops ({len(faults)})")
        sys.exit(1)
    print("PASS: the clock tree excepts exactly the used spare flops, and each crossing names its spare flops")


if __name__ == "__main__":
    main()
