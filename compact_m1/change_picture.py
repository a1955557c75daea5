"""Picture of the metal-only change: the used spares over the derivative's macros"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "fast_m1"))
from metal_eco import read_places  # noqa: E402

SCALE = 2.0
MARGIN = 8
COLOURS = {"register": "#d62728", "logic": "#1f77b4", "repeater": "#2ca02c", "hold": "#ff7f0e"}


def macros_and_die(path):
    """Macro boxes and the die of the DEF, in um, from the LEF sizes given"""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram7_\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text, re.M):
        boxes.append((master, int(x) / units, int(y) / units, orient))
    return die, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--used", required=True, help="table of the spares used")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the macro sizes, the die and the places
    sizes = {}
    for lef in args.lef:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    die, boxes = macros_and_die(args.layout)
    places = read_places(args.layout)
    rows = [line.split("\t") for line in Path(args.used).read_text().splitlines()[1:] if line.strip()]
    print(f"change picture: {len(boxes)} macros, {len(rows)} used spares")

    # Draw macros grey and each used spare as a dot by its role
    height = die[3] - die[1]

    def pixel(x, y):
        return (x - die[0]) * SCALE + MARGIN, (height - (y - die[1])) * SCALE + MARGIN

    commands = ["fill #dddddd stroke #999999 stroke-width 1"]
    for master, x, y, orient in boxes:
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        left, top = pixel(x, y + tall)
        right, bottom = pixel(x + width, y)
        commands.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
    for spare, kind, region, register, *_ in rows:
        role = register if register in ("logic", "repeater", "hold") else "register"
        x, y = pixel(*places[spare])
        radius = 3.0 if role == "register" else 1.8
        commands.append(f"stroke none fill {COLOURS[role]} circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")
    width_px = int((die[2] - die[0]) * SCALE + 2 * MARGIN)
    height_px = int(height * SCALE + 2 * MARGIN)
    subprocess.run(["convert", "-size", f"{width_px}x{height_px}", "xc:white", "-draw", "\n".join(commands),
                    "-stroke", "black", "-fill", "none", "-draw",
                    f"rectangle {MARGIN},{MARGIN} {width_px - MARGIN},{height_px - MARGIN}",
                    "-colors", "32", f"PNG8:{args.out}"], check=True)
    print(f"change picture: wrote {args.out}")


if __name__ == "__main__":
    main()
