"""Source tree of a level laid out beside the base: the speed grade scd_fast, the compact derivative scd_compact or the register-file derivative scd_rf"""

import glob
import json
import os
import shutil
import subprocess
import sys
import tempfile

SOURCES = ["rtl", "sim", "tb", "flow", "tools", "scripts", "checks", "tests", "constraints",
           "signoff", "eco", "fast", "fast_m1", "compact", "compact_m1", "rf", "Makefile", "ci.mk", "signoff.mk", "design.json"]
FAST_PERIOD_NS = 0.769

# What each level changes in the base's sources: its clock and constraints
# (fast only), the settings appended to the flow's, the lines appended to
# both modes' constraints (rf only), and the patches
LEVELS = {
    "fast": {"settings": "fast/settings.tcl", "patches": "fast/*.patch", "fast_clock": True},
    "compact": {"settings": "compact/settings.tcl",
                "patches": ["fast/place_spares.patch", "fast/global_route.patch",
                            "compact/*.patch"],
                "fast_clock": False},
    "rf": {"settings": "rf/settings.tcl",
           "patches": ["fast/place_spares.patch", "fast/global_route.patch",
                       "compact/*.patch", "rf/*.patch"],
           "fast_clock": False, "constraints": "rf/memory_derate.sdc"},
}


def fast_design(path):
    """The design description with the fast clock and constraints"""
    design = json.load(open(path))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("make_tree: clk_core is not the first clock of design.json")
    clocks[0]["period_ns"] = FAST_PERIOD_NS
    clocks[0]["target_ns"] = FAST_PERIOD_NS
    design["flow"]["sdc"] = ["constraints/scd_fast_func.sdc"]
    return json.dumps(design, indent=2) + "\n"


def patches(level):
    """The level's patches in the order applied: each pattern sorted"""
    patterns = LEVELS[level]["patches"]
    if isinstance(patterns, str):
        patterns = [patterns]
    found = []
    for pattern in patterns:
        names = sorted(glob.glob(pattern))
        if not names and not any(c in pattern for c in "*?["):
            sys.exit(f"make_tree: no patch {pattern}")
        found.extend(names)
    return found


def stage(folder, level):
    """Copy the sources and the overlay into folder"""
    for name in SOURCES:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(folder, name))
        else:
            shutil.copy(name, os.path.join(folder, name))
    if LEVELS[level]["fast_clock"]:
        for mode in ("func", "shift"):
            shutil.copy(f"constraints/scd_fast_{mode}.sdc", os.path.join(folder, f"constraints/scd_{mode}.sdc"))
        with open(os.path.join(folder, "design.json"), "w") as out:
            out.write(fast_design("design.json"))
    with open(os.path.join(folder, "flow/settings.tcl"), "a") as out:
        out.write("\n" + open(LEVELS[level]["settings"]).read())
    if "constraints" in LEVELS[level]:
        for mode in ("func", "shift"):
            with open(os.path.join(folder, f"constraints/scd_{mode}.sdc"), "a") as out:
                out.write(open(LEVELS[level]["constraints"]).read())
    for patch in patches(level):
        print(f"make_tree: applying {patch}")
        with open(patch) as text:
            if subprocess.run(["patch", "-p1", "-s", "-d", folder], stdin=text).returncode:
                sys.exit(f"make_tree: {patch} does not apply")


def files(folder):
    found = set()
    for root, dirs, names in os.walk(folder):
        rel = os.path.relpath(root, folder)
        if rel == ".":
            dirs[:] = [d for d in dirs if d != "build"]
        for name in names:
            found.add(os.path.normpath(os.path.join(rel, name)))
    return found


def same(a, b):
    if os.path.getsize(a) != os.path.getsize(b):
        return False
    with open(a, "rb") as fa, open(b, "rb") as fb:
        return fa.read() == fb.read()


def main():
    tree, design_out = sys.argv[1], sys.argv[2]
    level = sys.argv[3] if len(sys.argv) > 3 else "fast"
    if level not in LEVELS:
        sys.exit(f"make_tree: unknown level {level}")
    os.makedirs(tree, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(tree))) as staged:
        stage(staged, level)
        new, old = files(staged), files(tree)
        written = 0
        for name in sorted(new):
            target = os.path.join(tree, name)
            if name in old and same(os.path.join(staged, name), target):
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy(os.path.join(staged, name), target)
            written += 1
        for name in sorted(old - new):
            os.remove(os.path.join(tree, name))
        os.makedirs(os.path.dirname(design_out) or ".", exist_ok=True)
        text = open(os.path.join(staged, "design.json")).read()
        if not os.path.exists(design_out) or open(design_out).read() != text:
            with open(design_out, "w") as out:
                out.write(text)
    print(f"make_tree: {written} files written, {len(old - new)} removed, {len(new)} in the tree")


if __name__ == "__main__":
    main()
