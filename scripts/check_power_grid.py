"""Power grid of a layout against that of its start"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def grid(path):
    """Shapes of each supply net, its pins and the via rules that it uses."""
    if not Path(path).is_file():
        fail(f"no DEF at {path}")
    text = Path(path).read_text()
    shapes = {}
    for entry in section(text, "SPECIALNETS", path).split(";"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        if name not in SUPPLIES:
            continue
        routed = entry.split("+ ROUTED", 1)
        if len(routed) != 2:
            fail(f"{path}: supply net {name} has no routing")
        pieces = re.split(r"\bNEW\b", routed[1])
        shapes[name] = Counter(" ".join(piece.split()) for piece in pieces if piece.strip())
    pins = Counter()
    for entry in section(text, "PINS", path).split(";"):
        entry = " ".join(entry.split())
        if re.match(r"- (VDD|VSS)(\.\w+)? ", entry):
            pins[entry] += 1
    vias = " ".join(section(text, "VIAS", path).split())
    return shapes, pins, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the base layout")
    parser.add_argument("final", help="DEF of the changed layout")
    args = parser.parse_args()

    print(f"power grid: {args.final} against {args.start}")
    start_shapes, start_pins, start_vias = grid(args.start)
    final_shapes, final_pins, final_vias = grid(args.final)
    faults = 0
    for net in SUPPLIES:
        if net not in start_shapes:
            fail(f"{args.start} has no supply net {net}")
        before = start_shapes[net]
        after = final_shapes.get(net, Counter())
        lost = before - after
        gained = after - before
        print(f"{net}: {sum(before.values())} shapes in the start, {sum(after.values())} in the final layout")
        for shape in list(lost)[:5]:
            print(f"  missing: {shape}")
        for shape in list(gained)[:5]:
            print(f"  added: {shape}")
        faults += sum(lost.values()) + sum(gained.values())
    if start_pins != final_pins:
        print("supply pins differ")
        faults += 1
    if start_vias != final_vias:
        print("via definitions differ")
        faults += 1
    if faults:
        fail(f"the power grid changed in {faults} places")
    print("PASS: the power grid, its pins and its vias are unchanged")


if __name__ == "__main__":
    main()
