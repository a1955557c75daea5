"""Metal-only patch of scd_compact_m1"""

import argparse
import gzip
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "fast_m1"))
from eco_patch import CONSTANTS, Library, Netlist, fail, verilog_expression  # noqa: E402
from metal_eco import distance, read_places, spare_kind  # noqa: E402

# Spare masters by kind, the mapping's library
SPARE_MASTERS = {
    "inv": "INVx2_ASAP7_75t_SL", "buf": "BUFx2_ASAP7_75t_SL", "nand2": "NAND2x1_ASAP7_75t_SL",
    "nor2": "NOR2x1_ASAP7_75t_SL", "and2": "AND2x2_ASAP7_75t_SL", "or2": "OR2x2_ASAP7_75t_SL",
    "xor2": "XOR2x1_ASAP7_75t_SL", "xnor2": "XNOR2x1_ASAP7_75t_SL", "aoi21": "AOI21x1_ASAP7_75t_SL",
    "oai21": "OAI21x1_ASAP7_75t_SL", "ao22": "AO22x1_ASAP7_75t_SL",
}
SCAN_ENABLE = "scan_en"
REACH_UM = 100.0
SCAN_HOLD_UM = 20.0
GROUP_UM = 5.0
ENGINE_DELAY_PS = 250


def region_of(name):
    """Engine slot of an instance or register, or the shared west end"""
    match = re.match(r"g_engine\[(\d)\]\.", name)
    return f"e{match.group(1)}" if match else "s"


def spare_region(name):
    return name.split("_")[1]


def spare_group(name):
    return "_".join(name.split("_")[:3])


# Functional patch of the full library

def tcl_list(text, name):
    match = re.search(r"^set " + re.escape(name) + r" \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        fail(f"the functional patch has no list {name}")
    return [re.findall(r"\{([^{}]*)\}|(\S+)", line.strip()[1:-1]) for line in match.group(1).splitlines()
            if line.strip()]


def items(row):
    return [braced or plain for braced, plain in row]


class FunctionalPatch:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {items(row)[0]: items(row)[1] for row in tcl_list(text, "eco_cells")}
        self.connections = [tuple(items(row)) for row in tcl_list(text, "eco_connections")]
        self.rewire = [tuple(items(row)) for row in tcl_list(text, "eco_rewire")]
        self.flops = [tuple(items(row)) for row in tcl_list(text, "eco_flops")]
        self.pins = defaultdict(dict)
        for cell, pin, net in self.connections:
            self.pins[cell][pin] = net


# Mapping onto the spare kinds

def spare_liberty(paths, out, weights=None):
    """A copy of the Liberty views that holds only the spare masters

    A weight scales a kind's area, so that mapping for area spends the kinds
    that a slot holds most of."""
    header = None
    groups = []
    wanted = set(SPARE_MASTERS.values())
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        if header is None and starts:
            header = text[:starts[0].start()]
        for match in starts:
            if match.group(1) not in wanted:
                continue
            depth = 0
            index = text.index("{", match.end())
            for end in range(index, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            group = text[match.start():end + 1]
            kind = spare_kind(match.group(1))
            if weights and weights.get(kind, 1.0) != 1.0:
                group = re.sub(r"(\n\s*area\s*:\s*)([\d.]+)",
                               lambda m: f"{m.group(1)}{float(m.group(2)) * weights[kind]:.5f}", group, count=1)
            groups.append(group)
    found = {re.match(r"\s*cell\s*\(\s*\"?(\w+)", group).group(1) for group in groups}
    if found != wanted:
        fail(f"the Liberty views lack the spare masters {sorted(wanted - found)}")
    Path(out).write_text(header + "\n".join(groups) + "\n}\n")


class Region:
    """The patch's logic of one slot, written as a module and mapped"""

    def __init__(self, name):
        self.name = name
        self.cells = []
        self.inputs = {}
        self.outputs = {}
        self.reused = {}

    def port(self, table, net, prefix):
        if net not in table:
            table[net] = f"{prefix}_{len(table)}"
        return table[net]

    def write(self, patch, library, driven, through, path):
        lines = []
        wires = set()

        def name_of(net):
            if net in CONSTANTS:
                return net
            if net in driven and driven[net][0] == self.name:
                wires.add(net)
                return "n_" + re.sub(r"\W", "_", net)
            if net in through:
                source, inverted = through[net]
                port = self.port(self.inputs, source, "in")
                return f"(~{port})" if inverted else port
            return self.port(self.inputs, net, "in")

        body = []
        for cell in self.cells:
            master = patch.cells[cell]
            pins = patch.pins[cell]
            values = {pin: name_of(net) for pin, net in pins.items()
                      if library.directions[master].get(pin) == "input"}
            for pin, net in pins.items():
                if library.directions[master].get(pin) != "output":
                    continue
                function = library.functions[master].get(pin)
                if function is None:
                    fail(f"{master} has no function on {pin}")
                body.append(f"  assign {name_of(net)} = {verilog_expression(function, values)};")
        for net in self.outputs:
            body.append(f"  assign {self.outputs[net]} = {name_of(net)};")
        ports = list(self.inputs.values()) + list(self.outputs.values())
        lines.append(f"module region_{self.name}({', '.join(ports)});")
        lines += [f"  input {name};" for name in self.inputs.values()]
        lines += [f"  output {name};" for name in self.outputs.values()]
        lines += [f"  wire n_{re.sub(chr(92) + 'W', '_', net)};" for net in sorted(wires)]
        lines += body
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def map_region(region, work, liberty, area=False, delay=None):
    """Map a region's module onto the spare kinds with ABC, for delay or for area"""
    source = work / f"region_{region.name}.v"
    mapped = work / f"region_{region.name}_mapped.v"
    script_file = work / f"region_{region.name}.abc"
    script_file.write_text("strash; dch -f; map -a; topo; stime -p\n" if area else "")
    mode = f" -script {script_file.name}" if area else (f" -D {delay}" if delay else "")
    script = [f"read_verilog {source.name}", f"hierarchy -top region_{region.name}", "proc", "flatten",
              "opt -full", "techmap", "opt -fast",
              f"abc -liberty {liberty.name}{mode}", "opt_clean -purge",
              "write_verilog -noattr -noexpr " + mapped.name]
    (work / f"region_{region.name}.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", f"region_{region.name}.log", "-s", f"region_{region.name}.ys"],
                            cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env={"PATH": "/usr/local/bin:/usr/bin:/bin", "TMPDIR": "/tmp", "TERM": "xterm"})
    if result.returncode != 0:
        fail(f"mapping region {region.name} failed: {result.stdout[-400:]}")
    return mapped


def read_mapped(path, library):
    """Cells and port connections of a mapped region"""
    netlist = Netlist(path, library)
    cells = []
    for name, master in netlist.cells.items():
        if master not in SPARE_MASTERS.values():
            fail(f"{path}: {name} is a {master}, no spare master")
        cells.append((name, spare_kind(master), netlist.pins[name]))
    return netlist, cells


# An inverter or buffer that the slot runs short of is built from a two-input
# spare with both inputs on its one net, and an AND2 from an AO22 with one
# pair on the tie.
STAND_INS = {"inv": [("nand2", "joined"), ("nor2", "joined")], "buf": [("and2", "joined"), ("or2", "joined")],
             "and2": [("ao22", "tied")]}
STAND_IN_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "or2": ("A", "B"),
                 "ao22": ("A1", "A2", "B1", "B2")}


def stand_ins(cells, free):
    need = Counter(kind for _, kind, _ in cells)
    swaps = Counter()
    result = []
    for name, kind, pins in cells:
        if need[kind] > free(kind):
            for other, how in STAND_INS.get(kind, []):
                if need[other] < free(other):
                    inputs = [net for pin, net in sorted(pins.items()) if pin not in ("Y",)]
                    names = STAND_IN_PINS[other]
                    if how == "joined":
                        new_pins = {names[0]: inputs[0], names[1]: inputs[0], "Y": pins["Y"]}
                    else:
                        new_pins = {names[0]: inputs[0], names[1]: inputs[1], names[2]: "tie", names[3]: "tie",
                                    "Y": pins["Y"]}
                    need[kind] -= 1
                    need[other] += 1
                    swaps[(kind, other)] += 1
                    result.append((name, other, new_pins))
                    break
            else:
                result.append((name, kind, pins))
        else:
            result.append((name, kind, pins))
    return result, swaps


# Spares of the layout

class Spares:
    def __init__(self, netlist, places, library):
        self.places = places
        self.free = defaultdict(list)
        self.ties = {}
        for name, master in netlist.cells.items():
            if not name.startswith("spare_") or netlist.kind(name) == "zero":
                continue
            kind = spare_kind(master)
            pins = netlist.pins[name]
            if any(netlist.loads.get(net) for pin, net in pins.items() if netlist.is_output(master, pin)):
                continue
            if kind is None:
                fail(f"spare {name} has a master of no known kind ({master})")
            self.free[(spare_region(name), kind)].append(name)
            self.ties[name] = pins
        for names in self.free.values():
            names.sort()

    def count(self, region, kind):
        return len(self.free[(region, kind)])

    def take(self, region, kind, point):
        names = self.free[(region, kind)]
        if not names:
            fail(f"no free spare {kind} is left in region {region}")
        name = min(names, key=lambda item: (distance(self.places[item], point), item))
        names.remove(name)
        return name


def middle(points):
    points = list(points)
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Clock leaves and their gates

class ClockTree:
    def __init__(self, netlist):
        self.netlist = netlist
        self.root_of = {}

    def root(self, net):
        """The clock gate output or port at the top of a leaf's buffer chain"""
        if net in self.root_of:
            return self.root_of[net]
        netlist = self.netlist
        current = net
        for _ in range(64):
            driver = netlist.driver.get(current)
            if driver is None:
                break
            name, _ = driver
            master = netlist.cells[name]
            if not master.startswith(("BUF", "CKINV", "INV")) or netlist.kind(name) != "logic":
                break
            inputs = [n for p, n in netlist.pins[name].items() if not netlist.is_output(master, p)]
            current = inputs[0]
        driver = netlist.driver.get(current)
        root = f"{driver[0]}/{driver[1]}" if driver else current
        self.root_of[net] = root
        return root

    def leaves(self, root):
        netlist = self.netlist
        found = set()
        for name, master in netlist.cells.items():
            if netlist.kind(name) != "register" or name.startswith("spare_"):
                continue
            net = netlist.pins[name].get("CLK")
            if net and self.root(net) == root:
                found.add(net)
        return sorted(found)


class Copies:
    """Nets that carry one signal through buffers and inverter pairs, so that a load takes the nearest"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.found = {}
        self.depth = {}

    def from_port(self, net):
        return self.top(net)[0] in self.netlist.inputs

    def single_input(self, name):
        netlist = self.netlist
        master = netlist.cells[name]
        if netlist.kind(name) != "logic" or not master.startswith(("BUF", "HB", "INV")):
            return None
        return [n for p, n in netlist.pins[name].items() if not netlist.is_output(master, p)][0]

    def top(self, net):
        netlist = self.netlist
        inverted = False
        for _ in range(64):
            driver = netlist.driver.get(net)
            source = self.single_input(driver[0]) if driver else None
            if source is None:
                break
            inverted ^= netlist.cells[driver[0]].startswith("INV")
            net = source
        return net, inverted

    def of(self, net):
        top, inverted = self.top(net)
        if (top, inverted) in self.found:
            return self.found[(top, inverted)]
        netlist = self.netlist
        nets = []
        stack = [(top, False, 0)]
        while stack:
            current, parity, depth = stack.pop()
            self.depth[current] = depth
            if parity == inverted:
                nets.append(current)
            for name, pin in netlist.loads.get(current, []):
                if self.single_input(name) is None:
                    continue
                master = netlist.cells[name]
                stack += [(n, parity ^ master.startswith("INV"), depth + 1) for p, n in netlist.pins[name].items()
                          if netlist.is_output(master, p)]
        self.found[(top, inverted)] = nets
        return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the derivative")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the derivative")
    parser.add_argument("--patch", required=True, help="functional patch of the full library")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the metal-only patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="table of the spares used")
    parser.add_argument("--plan-only", action="store_true", help="map and count, and stop before any wiring")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    print("metal eco: reading the Liberty views")
    library = Library(args.liberty)
    print(f"metal eco: reading {args.netlist}")
    final = Netlist(args.netlist, library)
    places = read_places(args.layout)
    patch = FunctionalPatch(args.patch)
    print(f"metal eco: functional patch of {len(patch.cells)} cells, {len(patch.rewire)} rewired pins, "
          f"{len(patch.flops)} registers")

    # Give each copied cell the slot of the pins that it feeds
    driver_of = {}
    for cell, master in patch.cells.items():
        for pin, net in patch.pins[cell].items():
            if library.directions[master].get(pin) == "output":
                driver_of[net] = cell
    sinks = defaultdict(set)
    for inst, _, net in patch.rewire:
        sinks[net].add(region_of(inst))
    for name, _, _, _, data, _ in patch.flops:
        sinks[data].add(region_of(name))
    cell_regions = defaultdict(set)
    stack = [(net, region) for net, regions in sinks.items() for region in regions]
    while stack:
        net, region = stack.pop()
        cell = driver_of.get(net)
        if cell is None or region in cell_regions[cell]:
            continue
        cell_regions[cell].add(region)
        master = patch.cells[cell]
        stack += [(n, region) for p, n in patch.pins[cell].items() if library.directions[master].get(p) == "input"]
    unused = sorted(set(patch.cells) - set(cell_regions))
    if unused:
        fail(f"{len(unused)} copied cells feed no changed pin, such as {unused[0]}")
    regions = {}
    driven = {}
    for cell in patch.cells:
        owners = sorted(cell_regions[cell])
        if len(owners) > 1:
            print(f"metal eco: {cell} feeds the slots {owners}; it is built in {owners[0]}")
        region = regions.setdefault(owners[0], Region(owners[0]))
        region.cells.append(cell)
        master = patch.cells[cell]
        for pin, net in patch.pins[cell].items():
            if library.directions[master].get(pin) == "output":
                driven[net] = (owners[0], cell)

    # Name each region's outputs: changed pins, register inputs and nets that another region reads
    consumers = defaultdict(set)
    for inst, _, net in patch.rewire:
        consumers[net].add(None)
    for name, _, _, _, data, _ in patch.flops:
        consumers[data].add(None)
    for cell, master in patch.cells.items():
        owner = sorted(cell_regions[cell])[0]
        for pin, net in patch.pins[cell].items():
            if library.directions[master].get(pin) == "input":
                consumers[net].add(owner)
    for net, (owner, _) in sorted(driven.items()):
        if any(reader != owner for reader in consumers.get(net, ())):
            regions[owner].port(regions[owner].outputs, net, "out")

    # Take a region's input from ahead of the inverter or buffer that drives
    # it, so that the mapping absorbs the inversion and loads no small cell
    # that the layout sized for its old loads
    through = {}
    for cell, master in patch.cells.items():
        for pin, net in patch.pins[cell].items():
            driver = final.driver.get(net)
            if library.directions[master].get(pin) != "input" or driver is None or net in through:
                continue
            source_master = final.cells[driver[0]]
            if final.kind(driver[0]) != "logic" or not source_master.startswith(("INV", "BUF")):
                continue
            source = [n for p, n in final.pins[driver[0]].items() if not final.is_output(source_master, p)][0]
            if final.driver.get(source):
                through[net] = (source, source_master.startswith("INV"))
    print(f"metal eco: {len(through)} inputs taken from ahead of their inverter or buffer")

    # Drop a mapped inverter that only turns an input taken from ahead of a
    # layout inverter back, and let its loads take that inverter's output,
    # since the layout already makes the signal and the slots run out of
    # spare inverters
    inverted_by = defaultdict(list)
    for net, (source, inverted) in sorted(through.items()):
        if inverted:
            inverted_by[source].append(net)

    def reuse_inverters(region, cells):
        sources = {port: net for net, port in region.inputs.items()}
        outputs = set(region.outputs.values())
        region.reused = {}
        kept = []
        for name, kind, pins in cells:
            source = sources.get(pins.get("A"))
            if kind == "inv" and inverted_by.get(source) and pins["Y"] not in outputs:
                region.reused[pins["Y"]] = inverted_by[source][0]
                continue
            kept.append((name, kind, pins))
        return kept

    # Map each region onto the spare kinds, barring a kind that runs short
    liberty = work / "spare_cells.lib"
    spare_liberty(args.liberty, liberty)
    spares = Spares(final, places, library)
    mapped = {}
    fit = []
    for name in sorted(regions):
        region = regions[name]
        region.write(patch, library, driven, through, work / f"region_{name}.v")
        path = map_region(region, work, liberty, delay=ENGINE_DELAY_PS if name.startswith("e") else None)
        netlist, cells = read_mapped(path, library)
        cells = reuse_inverters(region, cells)
        cells, swaps = stand_ins(cells, lambda kind: spares.count(name, kind))
        need = Counter(kind for _, kind, _ in cells)
        short = {kind for kind, count in need.items() if count > spares.count(name, kind)}
        weights = {kind: 1.0 for kind in SPARE_MASTERS}
        for attempt in range(8):
            if not short:
                break
            for kind in short:
                weights[kind] *= 3.0
            print(f"metal eco: region {name} is short of {sorted(short)}; mapping for area with their area "
                  + ", ".join(f"x{weights[kind]:g}" for kind in sorted(short)))
            weighted = work / f"spare_cells_{name}.lib"
            spare_liberty(args.liberty, weighted, weights)
            path = map_region(region, work, weighted, area=True)
            netlist, cells = read_mapped(path, library)
            cells = reuse_inverters(region, cells)
            cells, swaps = stand_ins(cells, lambda kind: spares.count(name, kind))
            need = Counter(kind for _, kind, _ in cells)
            short = {kind for kind, count in need.items() if count > spares.count(name, kind)}
        if short:
            fail(f"region {name} needs " + ", ".join(f"{need[k]} {k}" for k in sorted(short))
                 + " and holds " + ", ".join(f"{spares.count(name, k)}" for k in sorted(short)))
        mapped[name] = (netlist, cells)
        flops = sum(1 for flop in patch.flops if region_of(flop[0]) == name)
        fit.append((name, len(region.cells), need, flops, swaps))
    flop_need = Counter(region_of(flop[0]) for flop in patch.flops)
    for name in sorted(flop_need):
        if flop_need[name] > spares.count(name, "flop"):
            fail(f"region {name} needs {flop_need[name]} flops and holds {spares.count(name, 'flop')}")

    # Write the fit table
    kinds = list(SPARE_MASTERS) + ["flop"]
    table = ["Spare cells needed and free, by slot", "",
             "slot  copied  " + "".join(f"{kind:>7}" for kind in kinds) + "  total"]
    all_regions = sorted(set(regions) | set(flop_need))
    for name in all_regions:
        need = next((item[2] for item in fit if item[0] == name), Counter())
        need = need + Counter({"flop": flop_need.get(name, 0)})
        copied = len(regions[name].cells) if name in regions else 0
        table.append(f"{name:<6}{copied:>6}  " + "".join(f"{need[kind]:>7}" for kind in kinds)
                     + f"{sum(need.values()):>7}")
        table.append(f"{'free':<6}{'':>6}  " + "".join(f"{spares.count(name, kind):>7}" for kind in kinds)
                     + f"{sum(spares.count(name, kind) for kind in kinds):>7}")
    for name, _, _, _, swaps in fit:
        for (kind, other), count in sorted(swaps.items()):
            table.append(f"{name}: {count} {kind} built as {other}" + (" with its second pair tied" if other == "ao22" else " with joined inputs"))
    print("\n".join(table))
    Path(args.report).write_text("\n".join(table) + "\n")
    if args.plan_only:
        return

    # Take a spare flop for each new register, beside the register whose
    # clock and chain it shares
    def place_of(name):
        if name not in places:
            fail(f"cell {name} has no place in the layout")
        return places[name]

    spare_of = {}
    net_place = {}
    used = []
    spare_pins = []
    rewire = []
    new_nets = set()
    clocks = ClockTree(final)
    copies = Copies(final)
    for name, _, out_pin, out, data, peer in patch.flops:
        if peer not in final.cells:
            fail(f"the register {peer} beside {name} is not in the layout")
        spare = spares.take(region_of(name), "flop", place_of(peer))
        spare_of[name] = spare
        net_place[out] = place_of(spare)
        new_nets.add(out)
        spare_pins.append((spare, "QN", out))

    # Hang each flop on the nearest leaf behind its register's clock gate
    clock_notes = {}
    for name, _, _, out, data, peer in patch.flops:
        spare = spare_of[name]
        root = clocks.root(final.pins[peer]["CLK"])
        leaves = clocks.leaves(root)
        leaf = min(leaves, key=lambda net: (distance(place_of(final.driver[net][0]), place_of(spare)), net))
        spare_pins.append((spare, "CLK", leaf))
        clock_notes[name] = (leaf, root)

    # Put each flop into the chain just ahead of a register of its own module
    # on the same clock root, the one that adds the least scan wiring
    def module_of(name):
        return name[:name.rindex(".", 0, name.index("$") if "$" in name else len(name)) + 1]

    def source_place(net):
        driver = final.driver.get(net)
        return place_of(driver[0]) if driver else None

    scan_notes = {}
    taken = set()
    for name, _, _, out, _, peer in patch.flops:
        spare = spare_of[name]
        prefix = module_of(name)
        root = clock_notes[name][1]
        best = None
        for other, master in final.cells.items():
            if not other.startswith(prefix) or other in taken or final.kind(other) != "register":
                continue
            pins = final.pins[other]
            if "SI" not in pins or "CLK" not in pins or clocks.root(pins["CLK"]) != root:
                continue
            source = source_place(pins["SI"])
            if source is None:
                continue
            cost = distance(source, place_of(spare)) + distance(place_of(spare), place_of(other))
            if best is None or (cost, other) < best[:2]:
                best = (cost, other)
        if best is None:
            fail(f"no register of {prefix} on {root} can take {name} into its chain")
        neighbour = best[1]
        taken.add(neighbour)
        source = final.pins[neighbour]["SI"]
        enable = final.pins[neighbour]["SE"]
        spare_pins.append((spare, "SI", source))
        spare_pins.append((spare, "SE", min(copies.of(enable), key=lambda item: (
            distance(place_of(final.driver[item][0]), place_of(spare)) if item in final.driver else 1e9, item))))
        rewire.append((neighbour, "SI", out))
        scan_notes[name] = (source, neighbour)

    # Name the mapped nets and ports
    net_of = {}
    for region_name, (netlist, cells) in mapped.items():
        region = regions[region_name]
        ports = {port: net for net, port in region.inputs.items()}
        ports.update({port: net for net, port in region.outputs.items()})
        for port in region.outputs.values():
            source = netlist.port_net.get(port, port)
            if source in CONSTANTS:
                fail(f"region {region_name} drives {ports[port]} with a constant")
            if source != port and source in ports:
                fail(f"region {region_name} passes {ports[source]} straight to {ports[port]}")

        def outer(net, region_name=region_name, ports=ports, reused=region.reused):
            if net in reused:
                return reused[net]
            if net in ports:
                return ports[net]
            if net == "tie":
                return "tie"
            return f"cm1_{region_name}_{re.sub(chr(92) + 'W', '_', net)}"
        net_of[region_name] = outer

    # Find where each mapped cell's loads lie
    def driver_place(net):
        if net in net_place:
            return net_place[net]
        driver = final.driver.get(net)
        if driver:
            return place_of(driver[0])
        return None

    # Take a register's signal from a copy ahead of its hold buffers where
    # there is one, since a hold buffer is a weak, slow cell that stands
    # there only for its delay
    def behind_hold(net):
        driver = final.driver.get(net)
        return bool(driver) and final.cells[driver[0]].startswith("HB")

    sink_places = defaultdict(list)
    for inst, _, net in patch.rewire:
        sink_places[net].append(place_of(inst))
    for name, _, _, _, data, _ in patch.flops:
        sink_places[data].append(place_of(spare_of[name]))

    # Take the nearest free spare for each mapped cell, from the inputs on
    for region_name, (netlist, cells) in sorted(mapped.items()):
        outer = net_of[region_name]
        outputs = {}
        for name, kind, pins in cells:
            for pin, net in pins.items():
                if pin in ("Y", "QN"):
                    outputs[outer(net)] = name
        reach = {}

        def sinks_of(net, seen=None):
            if net in reach:
                return reach[net]
            found = list(sink_places.get(net, []))
            for name, kind, pins in cells:
                if any(outer(n) == net for p, n in pins.items() if p != "Y"):
                    out = outer(pins["Y"])
                    found += sinks_of(out)
            reach[net] = found
            return found

        order = []
        done = set()
        pending = list(cells)
        while pending:
            progress = False
            for item in list(pending):
                name, kind, pins = item
                inputs = [outer(n) for p, n in pins.items() if p != "Y" and outer(n) != "tie"]
                if all(net not in outputs or net in done for net in inputs):
                    order.append(item)
                    done.add(outer(pins["Y"]))
                    pending.remove(item)
                    progress = True
            if not progress:
                fail(f"region {region_name} has a loop")
        for name, kind, pins in order:
            inputs = [outer(n) for p, n in pins.items() if p != "Y" and outer(n) != "tie"]
            out = outer(pins["Y"])
            points = [point for point in (driver_place(net) for net in inputs) if point]
            if out in sink_places or not points:
                points += sinks_of(out)
            target = middle(points)
            if target is None:
                fail(f"mapped cell {name} of region {region_name} has no placed neighbour")
            spare = spares.take(region_name, kind, target)
            net_place[out] = place_of(spare)
            new_nets.add(out)
            for pin, net in pins.items():
                net = outer(net)
                if net == "tie":
                    continue
                if pin != "Y" and net in final.driver and copies.from_port(net):
                    net = max(copies.of(net), key=lambda item: (copies.depth[item], item))
                elif pin != "Y" and net in final.driver:
                    net = min(copies.of(net), key=lambda item: (
                        behind_hold(item), distance(place_of(final.driver[item][0]), place_of(spare))
                        if item in final.driver else 1e9, item))
                spare_pins.append((spare, pin, net))
            used.append((spare, kind, region_name, "logic", "-", "-", "-"))
    for inst, pin, net in patch.rewire:
        rewire.append((inst, pin, net))
    for name, _, _, out, data, peer in patch.flops:
        spare = spare_of[name]
        spare_pins.append((spare, "D", data))
        leaf, root = clock_notes[name]
        source, before = scan_notes[name]
        used.append((spare, "flop", region_of(name), name, leaf, root, before))

    # Drive the far loads of every net whose wiring spans more than the reach
    # through a spare buffer, and give a buffer for hold to a scan input whose
    # source stands beside its flop and to the data of a register that
    # another clock's register feeds
    repeaters = 0
    buffer_kinds = (("buf", ("A", None)), ("and2", ("A", "B")), ("or2", ("A", "B")))

    def stand_in_buffer(region_name, point):
        for kind, pins in buffer_kinds:
            if spares.count(region_name, kind):
                return spares.take(region_name, kind, point), kind, pins
        fail(f"no spare buffer or stand-in is left in region {region_name}")

    # Take the free buffer nearest a point whatever its slot, a stand-in
    # only where it stands a group (about 5 um) nearer
    def nearest_buffer(point):
        best = None
        for rank, (kind, pins) in enumerate(buffer_kinds):
            for (region_name, free_kind), names in spares.free.items():
                if free_kind != kind or not names:
                    continue
                name = min(names, key=lambda item: (distance(place_of(item), point), item))
                key = (round(distance(place_of(name), point) / GROUP_UM), rank, distance(place_of(name), point), name)
                if best is None or key < best[0]:
                    best = (key, region_name, kind, pins)
        if best is None:
            fail("no spare buffer or stand-in is left")
        _, region_name, kind, pins = best
        return spares.take(region_name, kind, point), kind, pins

    def load_place(inst):
        return place_of(inst)

    # Find the new registers whose data come from another clock's register,
    # where the two trees' insertion delays leave little hold
    spare_driver = {net: inst for inst, pin, net in spare_pins if pin in ("Y", "QN")}
    spare_inputs = defaultdict(list)
    for inst, pin, net in spare_pins:
        if pin not in ("Y", "QN", "CLK", "SE", "SI"):
            spare_inputs[inst].append(net)
    flop_root = {spare_of[name]: clock_notes[name][1] for name in spare_of}
    crossing = set()
    for spare, root in flop_root.items():
        data = [net for inst, pin, net in spare_pins if inst == spare and pin == "D"][0]
        stack, seen = [data], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            inst = spare_driver.get(net)
            if inst in flop_root:
                source_root = flop_root[inst]
            elif inst:
                stack += spare_inputs[inst]
                continue
            else:
                driver = final.driver.get(net)
                if not driver or final.kind(driver[0]) != "register":
                    continue
                source_root = clocks.root(final.pins[driver[0]]["CLK"])
            if source_root != root:
                crossing.add(spare)
    print(f"metal eco: {len(crossing)} new registers take data from another clock")

    # An existing driver already drives its old net, so the half-perimeter
    # of that net counts towards its reach
    groups = defaultdict(list)
    spans = Counter()
    for rows in (spare_pins, rewire):
        for inst, pin, net in rows:
            if net in final.driver and net not in spans:
                points = [place_of(final.driver[net][0])] + [place_of(name) for name, _ in final.loads.get(net, [])]
                spans[net] = (max(x for x, _ in points) - min(x for x, _ in points)
                              + max(y for _, y in points) - min(y for _, y in points))
    for rows in (spare_pins, rewire):
        for inst, pin, net in rows:
            if pin not in ("Y", "QN", "CLK", "SE") and driver_place(net) is not None:
                spans[net] += distance(driver_place(net), load_place(inst))
    for rows, is_spare in ((spare_pins, True), (rewire, False)):
        for index, (inst, pin, net) in enumerate(rows):
            if pin in ("Y", "QN", "CLK", "SE") or net in ("tie",):
                continue
            source = driver_place(net)
            if source is None:
                continue
            length = distance(source, load_place(inst))
            short_scan = (pin == "SI" and is_spare and length < SCAN_HOLD_UM) or (pin == "D" and inst in crossing)
            if (spans[net] > REACH_UM and length > REACH_UM / 2) or short_scan:
                region_name = spare_region(inst) if inst.startswith("spare_") else region_of(inst)
                if net in final.driver and not short_scan:
                    region_name = "driver"
                groups[(net, region_name, short_scan)].append((rows, index))
    wanted = Counter(region_name for _, region_name, _ in groups)
    print("metal eco: buffers wanted by slot " + ", ".join(f"{name} {count}" for name, count in sorted(wanted.items())))
    for (net, region_name, short_scan), loads in sorted(groups.items(), key=lambda item: item[0][:2]):
        points = [load_place(rows[index][0]) for rows, index in loads]

        # Put the buffer of an existing driver beside it, from whichever slot,
        # since a buffer at the loads leaves the driver the whole wire
        #
        # The data of a register that another clock's register feeds get two
        # buffers in series. With one, sign-off read 3.7 ps of hold at FF in
        # shift on u_scheduler.held_payload[9] (cm1_07), whose capture clock
        # it puts later than the layout tool does, with no reconvergence credit.
        crossing_data = short_scan and any(rows[index][1] == "D" for rows, index in loads)
        source = net
        for _ in range(2 if crossing_data else 1):
            if region_name == "driver":
                buffer, kind, pins = nearest_buffer(driver_place(net))
                region_name = spare_region(buffer)
            else:
                target = middle([driver_place(net), middle(points)]) if not short_scan else middle(points)
                buffer, kind, pins = stand_in_buffer(region_name, target)
            repeaters += 1
            out = f"cm1_repeat_{repeaters}"
            new_nets.add(out)
            net_place[out] = place_of(buffer)
            spare_pins.append((buffer, pins[0], source))
            if pins[1]:
                spare_pins.append((buffer, pins[1], source))
            spare_pins.append((buffer, "Y", out))
            used.append((buffer, kind, region_name, "repeater" if not short_scan else "hold", "-", "-", "-"))
            source = out
        for rows, index in loads:
            inst, pin, _ = rows[index]
            rows[index] = (inst, pin, out)
    print(f"metal eco: {repeaters} spare buffers drive long connections or pad scan inputs")

    # Check the reach of every connection
    worst = 0.0
    for spare, pin, net in spare_pins:
        if pin in ("CLK", "SE"):
            continue
        point = driver_place(net)
        if point:
            worst = max(worst, distance(point, place_of(spare)))
    print(f"metal eco: {len(used)} spares used, longest new connection {worst:.1f} um")

    # Write the patch, the table of used spares and the report
    def quote(text):
        return "{" + text + "}"

    endpoints = ([(inst, pin) for inst, pin, _ in rewire] + [(spare_of[f[0]], "D") for f in patch.flops]
                 + [(spare_of[f[0]], "SI") for f in patch.flops])
    lines = ["# Metal-only patch of scd_compact_m1, generated by compact_m1/metal_eco.py", ""]
    lines.append("set m1_nets {")
    lines += [f"    {quote(net)}" for net in sorted(new_nets - set(final.driver) - set(final.loads))]
    lines.append("}")
    for title, rows in (("m1_spare_pins", spare_pins), ("m1_rewire", rewire)):
        lines.append(f"set {title} {{")
        lines += [f"    {{{quote(inst)} {pin} {quote(net)}}}" for inst, pin, net in rows]
        lines.append("}")
    lines.append("set m1_endpoints {")
    lines += [f"    {{{quote(inst)} {pin}}}" for inst, pin in endpoints]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    header = "spare\tkind\tregion\tregister\tclock_leaf\tclock_root\tchain_before"
    Path(args.used).write_text("\n".join([header] + ["\t".join(row) for row in sorted(used)]) + "\n")
    by_kind = Counter((kind, region) for _, kind, region, *_ in used)
    table.append("")
    table.append(f"spares used: {len(used)}, longest new connection {worst:.1f} um")
    for name, _, _, _, _, _ in patch.flops:
        leaf, root = clock_notes[name]
        table.append(f"register {name}: {spare_of[name]}, clock leaf {leaf} behind {root}, "
                     f"chain ahead of {scan_notes[name][1]}")
    Path(args.report).write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
