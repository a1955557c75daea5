"""Metal-only patch of scd_fast_m1"""

import argparse
import itertools
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from eco_patch import ConeWriter, Library, Netlist, Signatures, fail  # noqa: E402

ENGINES = 6
LANE_BITS = 6
KINDS = [("XNOR2", "xnor2"), ("XOR2", "xor2"), ("NAND2", "nand2"), ("AND2", "and2"), ("NOR2", "nor2"),
         ("OR2", "or2"), ("AOI21", "aoi21"), ("OAI21", "oai21"), ("AO22", "ao22"), ("INV", "inv"),
         ("BUF", "buf"), ("SDFH", "flop")]
GATE_COST = {"nand2": 1.0, "nor2": 1.0, "and2": 1.6, "or2": 1.6}
PASS_COST = 1.2
REVISION_BIT = "u_regport.answer_data[9]$"


def spare_kind(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    return None


def read_places(path):
    """Cell origins of the DEF in um"""
    places = {}
    scale = 1000.0
    inside = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)", statement, re.S)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
            statement = ""
    if not places:
        fail(f"no placed cells in {path}")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def middle(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Design:
    def __init__(self, netlist, library, places):
        self.netlist = netlist
        self.library = library
        self.places = places

    def place(self, name):
        if name not in self.places:
            fail(f"cell {name} has no place in the layout")
        return self.places[name]

    def inputs(self, name):
        cell = self.netlist.cells[name]
        return sorted(pin for pin, direction in self.library.directions[cell].items() if direction == "input")

    def output(self, name):
        cell = self.netlist.cells[name]
        outputs = [pin for pin, direction in self.library.directions[cell].items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def pass_kind(self, name):
        """buffer or inverter for a one-input cell, else None"""
        if self.netlist.kind(name) != "logic" or len(self.inputs(name)) != 1:
            return None
        out_pin = self.output(name)
        text = re.sub(r"[\s()]", "", self.library.functions[self.netlist.cells[name]].get(out_pin, ""))
        return {"A": "buffer", "!A": "inverter"}.get(text)

    def driver_place(self, net):
        return self.place(self.netlist.driver[net][0])


# Lanes of det_ext

class LaneBit:
    def __init__(self, design, engine, bit):
        netlist = design.netlist
        self.port = f"det_ext[{LANE_BITS * engine + bit}]"
        port_net = netlist.port_net.get(self.port)
        if port_net is None or port_net not in netlist.driver:
            fail(f"port {self.port} has no driver")
        self.buffer, _ = netlist.driver[port_net]
        kind = design.pass_kind(self.buffer)
        if kind is None:
            fail(f"{self.port} is driven by {self.buffer}, which is no buffer or inverter")
        self.pin = design.inputs(self.buffer)[0]
        self.cut = netlist.pins[self.buffer][self.pin]
        self.target = kind == "buffer"

        # Walk back to the output register, noting each net's polarity
        self.sources = {self.cut: self.target}
        path = [self.cut]
        net = self.cut
        while True:
            name, _ = netlist.driver[net]
            if netlist.kind(name) == "register":
                break
            kind = design.pass_kind(name)
            if kind is None:
                fail(f"{self.port}: {name} ({netlist.cells[name]}) sits between the register and the port")
            source = netlist.pins[name][design.inputs(name)[0]]
            self.sources[source] = self.sources[net] ^ (kind == "inverter")
            path.append(source)
            net = source
        self.register = name
        self.depth = {net: len(path) - 1 - index for index, net in enumerate(path)}
        expected = f"g_engine[{engine}].u_engine.u_output_reorder.det_ext[{bit}]$"
        if not name.startswith(expected):
            fail(f"{self.port} comes from {name}, not from {expected}*")

        # Take in the other buffers and inverters on the way
        for net in path:
            for load, _ in netlist.loads.get(net, []):
                if load == self.buffer:
                    continue
                kind = design.pass_kind(load)
                if kind:
                    out = netlist.pins[load][design.output(load)]
                    if out not in self.sources:
                        self.sources[out] = self.sources[net] ^ (kind == "inverter")
                        self.depth[out] = self.depth[net] + 1

        # Keep hold pads out, since each adds some 80 ps at SS
        self.usable = {net: polarity for net, polarity in self.sources.items()
                       if not netlist.cells[netlist.driver[net][0]].startswith("HB")}
        self.register_place = design.place(self.register)
        self.buffer_place = design.place(self.buffer)

    def polarities(self):
        return set(self.usable.values())

    def leaf_depth(self, polarity):
        """Cells from the register to the first net of this polarity, in gate delays"""
        return PASS_COST * min(self.depth[net] for net, value in self.usable.items() if value == polarity)

    def nearest_source(self, design, polarity, place):
        nets = [net for net, value in self.usable.items() if value == polarity]
        return min(nets, key=lambda net: (self.depth[net], distance(design.driver_place(net), place), net))


# Each prefix any_k is the OR of x_0 to x_(k-1). The tree takes any_5 in three
# gates where the chain takes four, for one gate more.
PREFIX_CHAIN = [(("any", 2), ("bit", 0), ("bit", 1)), (("any", 3), ("any", 2), ("bit", 2)),
                (("any", 4), ("any", 3), ("bit", 3)), (("any", 5), ("any", 4), ("bit", 4))]
PREFIX_TREE = [(("any", 2), ("bit", 0), ("bit", 1)), (("any", 3), ("any", 2), ("bit", 2)),
               (("pair", 3), ("bit", 2), ("bit", 3)), (("any", 4), ("any", 2), ("pair", 3)),
               (("any", 5), ("any", 4), ("bit", 4))]


def prefix_options(bits, nodes):
    """Every polarity plan of one prefix network with its depth and gates"""
    have = [bit.polarities() for bit in bits]
    options = []
    for inverting in itertools.product((True, False), repeat=len(nodes)):
        for leaf_polarity in itertools.product((True, False), repeat=len(nodes)):
            cells = []
            polarity_of = {}
            depth_of = {}
            for (out, left, right), invert, wanted in zip(nodes, inverting, leaf_polarity):
                operands = [left, right]
                known = [polarity_of[item] for item in operands if item[0] != "bit"]
                polarity = known[0] if known else wanted
                sources = []
                for item in operands:
                    if item[0] == "bit":
                        bit = bits[item[1]]
                        if polarity in have[item[1]]:
                            sources.append(("bit", item[1], polarity))
                            depth_of[sources[-1]] = bit.leaf_depth(polarity)
                        else:
                            inverter = ("inv", item[1])
                            cells.append(("inv", [("bit", item[1], not polarity)], inverter))
                            sources.append(inverter)
                            depth_of[inverter] = bit.leaf_depth(not polarity) + PASS_COST
                    elif polarity_of[item] == polarity:
                        sources.append(item)
                    else:
                        inverter = ("not", f"{item[0]}{item[1]}")
                        cells.append(("inv", [item], inverter))
                        sources.append(inverter)
                        depth_of[inverter] = depth_of[item] + PASS_COST
                if polarity:
                    kind, result = ("nor2", False) if invert else ("or2", True)
                else:
                    kind, result = ("nand2", True) if invert else ("and2", False)
                cells.append((kind, sources, out))
                depth_of[out] = max(depth_of.get(source, 0.0) for source in sources) + GATE_COST[kind]
                polarity_of[out] = result
            depth = max(depth_of[("any", k)] for k in range(2, LANE_BITS))
            options.append((depth, len(cells), cells, polarity_of))
    return options


def lane_structures(bits):
    """Negation plans of one lane, shallowest first"""
    options = []
    for first in sorted(bits[0].polarities()):
        for nodes in (PREFIX_TREE, PREFIX_CHAIN):
            for depth, count, cells, polarity_of in prefix_options(bits, nodes):
                options.append((depth, count, first, cells, {**polarity_of, 1: first}))
    options.sort(key=lambda item: (item[0], item[1]))
    return options


def sum_gates(bits, polarity_of, first):
    """XOR or XNOR for each sum bit, balancing the two kinds"""
    choices = []
    for i in range(1, LANE_BITS):
        prefix = ("bit", 0, first) if i == 1 else ("any", i)
        choices.append([(i, polarity, prefix) for polarity in sorted(bits[i].polarities())])
    best = None
    for pick in itertools.product(*choices):
        gates = []
        for i, polarity, prefix in pick:
            same = polarity == (first if i == 1 else polarity_of[("any", i)])
            kind = "xor2" if same == bits[i].target else "xnor2"
            gates.append((kind, [("bit", i, polarity), prefix], ("sum", i)))
        count = Counter(gate[0] for gate in gates)
        score = abs(count["xor2"] - count["xnor2"])
        if best is None or score < best[0]:
            best = (score, gates)
    return best[1]


# Spare cells

class Spares:
    def __init__(self, design):
        netlist = design.netlist
        self.design = design
        self.free = {}
        self.used = []
        ties = {name for name in netlist.cells if name.startswith("spare_") and netlist.kind(name) == "zero"}
        tie_nets = {netlist.pins[name][design.output(name)]: name for name in ties if design.output(name)}
        for name, master in netlist.cells.items():
            if not name.startswith("spare_") or name in ties:
                continue
            kind = spare_kind(master)
            if kind is None:
                fail(f"spare {name} has a master of no known kind ({master})")
            pins = netlist.pins[name]
            out_pins = [pin for pin in pins if netlist.is_output(master, pin)]
            if any(netlist.loads.get(pins[pin]) for pin in out_pins):
                continue
            nets = {pins.get(pin) for pin in design.inputs(name) if pin not in ("CLK",)}
            if not nets or not nets <= set(tie_nets):
                continue
            self.free.setdefault(kind, []).append(name)
        if not self.free:
            fail("the layout has no free spare cells (spare_*)")

    def count(self):
        return {kind: len(names) for kind, names in sorted(self.free.items())}

    def nearest(self, kind, place):
        names = self.free.get(kind, [])
        if not names:
            fail(f"no free spare of kind {kind} is left")
        return min(names, key=lambda name: (distance(self.design.place(name), place), name))

    def take(self, kind, place):
        name = self.nearest(kind, place)
        self.free[kind].remove(name)
        self.used.append((name, kind))
        return name


def region(name):
    return name.split("_")[1]


# Revision field

def cone_nets(netlist, nets):
    """Nets in the combinational fan-in of the given nets"""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or netlist.kind(driver[0]) != "logic":
            continue
        name = driver[0]
        cell = netlist.cells[name]
        stack += [n for p, n in netlist.pins[name].items() if not netlist.is_output(cell, p)]
    return seen


def revision_term(final, new, design, width, held, work):
    """A net that, ORed into D of answer_data[9], gives the patched function"""
    registers = [name for name in final.cells if name.startswith(REVISION_BIT) and final.kind(name) == "register"]
    if len(registers) != 1 or registers[0] not in new.cells:
        fail(f"found {len(registers)} registers {REVISION_BIT}* in the final netlist, or none in the new one")
    register = registers[0]
    old_net = final.pins[register]["D"]
    new_net = new.pins[register]["D"]
    old_sig = Signatures(final, width, held)
    new_sig = Signatures(new, width, held)
    mask = old_sig.mask
    old = old_sig.get(old_net)
    wanted = new_sig.get(new_net)
    if old & ~wanted:
        fail("the patched netlist clears answer_data[9] where the final one sets it")
    need = wanted & ~old
    if not need:
        fail("random patterns never reach an ID read; widen --width")
    print(f"m1 patch: answer_data[9] differs in {bin(need).count('1')} of {width} patterns")

    # Search the register port's logic for a net that covers the difference
    ends = [net for name, cell in final.cells.items() if name.startswith("u_regport.") and final.kind(name) == "register"
            for pin, net in final.pins[name].items() if pin == "D"]
    candidates = sorted(cone_nets(final, ends) - {old_net})
    found = []
    for net in candidates:
        value = old_sig.get(net)
        for polarity, signature in ((True, value), (False, ~value & mask)):
            if signature & need == need and not signature & ~wanted & mask:
                found.append((net, polarity))
    if not found:
        fail("no net of the register port gives a completed ID read")
    register_place = design.place(register)
    found.sort(key=lambda item: (not item[1], distance(design.driver_place(item[0]), register_place), item[0]))
    print(f"m1 patch: {len(found)} nets cover the difference, the nearest is {found[0][0]}")

    # Prove the nearest candidate that holds
    for net, polarity in found[:8]:
        if prove_or(final, new, old_sig, new_sig, old_net, net, polarity, new_net, Path(work)):
            return register, old_net, net, polarity
        print(f"m1 patch: {net} failed the proof")
    fail("no candidate net passed the proof")


def prove_or(final, new, old_sig, new_sig, old_net, term, polarity, new_net, work):
    inputs = {}
    base = ConeWriter(final, old_sig, inputs, "base")
    patched = ConeWriter(new, new_sig, inputs, "new")
    old_name = base.net(old_net)
    term_name = base.net(term)
    new_name = patched.net(new_net)
    ports = sorted(inputs.values(), key=lambda name: int(name.split("_")[1]))
    text = []
    for module, writer, expression in (("gold", patched, new_name),
                                       ("gate", base, f"{old_name} | {'' if polarity else '~'}{term_name}")):
        text.append(f"module {module}({', '.join(ports + ['bit'])});")
        text += [f"  input {name};" for name in ports]
        text.append("  output bit;")
        text += writer.lines
        text.append(f"  assign bit = {expression};")
        text.append("endmodule")
    work.mkdir(parents=True, exist_ok=True)
    (work / "revision.v").write_text("\n".join(text) + "\n")
    script = ["read_verilog revision.v", "proc", "miter -equiv -flatten -make_outputs gold gate miter",
              "hierarchy -top miter", "sat -verify -prove trigger 0 miter"]
    (work / "revision.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "revision.log", "-s", "revision.ys"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode == 0


# Patch

class Patch:
    def __init__(self, design, spares):
        self.design = design
        self.spares = spares
        self.nets = []
        self.spare_pins = []
        self.rewire = []
        self.ports = []
        self.notes = []

    def new_net(self, name):
        self.nets.append(name)
        return name

    def gate(self, kind, place, inputs, output):
        name = self.spares.take(kind, place)
        for pin, net in zip(self.design.inputs(name), inputs):
            self.spare_pins.append((name, pin, net))
        self.spare_pins.append((name, self.design.output(name), output))
        return name

    def lane(self, engine, bits):
        for _, _, first, chain, polarity_of in lane_structures(bits):
            sums = sum_gates(bits, polarity_of, first)
            needed = Counter(kind for kind, _, _ in chain + sums)
            if all(len(self.spares.free.get(kind, [])) >= count for kind, count in needed.items()):
                break
        else:
            fail(f"the free spares cannot negate lane {engine}")
        centre = middle([bit.register_place for bit in bits] + [bit.buffer_place for bit in bits])
        names = {}

        def net_of(source, place):
            if source[0] == "bit":
                return bits[source[1]].nearest_source(self.design, source[2], place)
            return names[source]

        for kind, sources, out in chain + sums:
            if out[0] == "sum":
                bit = bits[out[1]]
                place = middle([bit.register_place, bit.buffer_place])
            else:
                place = centre
            names[out] = self.new_net(f"m1_lane{engine}_{out[0]}{out[1]}")
            spare_place = self.design.place(self.spares.nearest(kind, place))
            inputs = [net_of(source, spare_place) for source in sources]
            self.gate(kind, place, inputs, names[out])
        self.ports += [bit.port for bit in bits]
        for i in range(1, LANE_BITS):
            bit = bits[i]
            self.rewire.append((bit.buffer, bit.pin, names[("sum", i)]))
            self.notes.append(f"lane {engine} bit {i}: {bit.port} buffer {bit.buffer} takes "
                              f"{names[('sum', i)]} in place of {bit.cut}")
        kinds = Counter(kind for kind, _, _ in chain + sums)
        self.notes.append(f"lane {engine}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    def revision(self, register, old_net, term, polarity):
        place = self.design.place(register)
        if not polarity:
            inverted = self.new_net("m1_revision_id")
            self.gate("inv", place, [term], inverted)
            term = inverted
        out = self.new_net("m1_revision_bit")
        self.gate("or2", place, [old_net, term], out)
        self.rewire.append((register, "D", out))
        self.notes.append(f"answer_data[9]: D = {old_net} | {'' if polarity else '~'}{term} by an OR2 spare")

    def write(self, path, sources):
        def quote(text):
            return "{" + text + "}"

        lines = ["# Metal-only patch of scd_fast_m1", f"# from {' and '.join(sources)}", ""]
        lines.append("set m1_nets {")
        lines += [f"    {quote(net)}" for net in self.nets]
        lines.append("}")
        lines.append("set m1_spare_pins {")
        lines += [f"    {{{quote(inst)} {pin} {quote(net)}}}" for inst, pin, net in self.spare_pins]
        lines.append("}")
        lines.append("set m1_rewire {")
        lines += [f"    {{{quote(inst)} {pin} {quote(net)}}}" for inst, pin, net in self.rewire]
        lines.append("}")
        lines.append("set m1_endpoints {")
        lines += [f"    {{{quote(port)}}}" for port in self.ports]
        lines += [f"    {{{quote(inst)} {pin}}}" for inst, pin, _ in self.rewire if inst.startswith("u_regport.")]
        lines.append("}")
        Path(path).write_text("\n".join(lines) + "\n")

    def changed_nets(self):
        netlist = self.design.netlist
        nets = set(self.nets)
        for inst, pin, net in self.spare_pins + self.rewire:
            nets.add(net)
            old = netlist.pins[inst].get(pin)
            if old:
                nets.add(old)
        return sorted(nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the speed grade")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the speed grade")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"])
    args = parser.parse_args()

    print("m1 patch: reading the Liberty views")
    library = Library(args.liberty)
    print(f"m1 patch: reading {args.netlist}")
    final = Netlist(args.netlist, library)
    print(f"m1 patch: reading {args.new}")
    new = Netlist(args.new, library)
    print(f"m1 patch: reading the cell places of {args.layout}")
    design = Design(final, library, read_places(args.layout))
    held = {port: int(value) for port, value in (item.split("=") for item in args.hold)}

    # Count the free spares
    spares = Spares(design)
    before = spares.count()
    print("m1 patch: free spares " + ", ".join(f"{kind} {count}" for kind, count in before.items()))

    # Negate each lane behind its output register
    patch = Patch(design, spares)
    for engine in range(ENGINES):
        bits = [LaneBit(design, engine, bit) for bit in range(LANE_BITS)]
        for bit in bits:
            print(f"m1 patch: {bit.port} from {bit.register}, "
                  f"{sum(bit.usable.values())} true and {len(bit.usable) - sum(bit.usable.values())} inverted nets")
        patch.lane(engine, bits)

    # Set bit 9 of the revision field
    print("m1 patch: searching the register port for a completed ID read")
    register, old_net, term, polarity = revision_term(final, new, design, args.width, held, args.work)
    patch.revision(register, old_net, term, polarity)

    # Write the patch and its report
    patch.write(args.out, [args.netlist, args.new])
    used = Counter((kind, region(name)) for name, kind in spares.used)
    kinds = sorted({kind for kind, _ in used})
    regions = sorted({where for _, where in used})
    report = ["Spare cells used", "", "kind      " + "".join(f"{where:>6}" for where in regions) + "  total  free before"]
    for kind in kinds:
        row = "".join(f"{used[(kind, where)]:>6}" for where in regions)
        report.append(f"{kind:<10}{row}{sum(used[(kind, where)] for where in regions):>7}{before.get(kind, 0):>13}")
    report.append(f"{'total':<10}" + "".join(f"{sum(used[(kind, where)] for kind in kinds):>6}" for where in regions)
                  + f"{len(spares.used):>7}")
    report += ["", "Cells", ""]
    report += [f"{name} {kind}" for name, kind in spares.used]
    report += ["", "Changes", ""] + patch.notes
    changed = patch.changed_nets()
    report += ["", f"Nets changed ({len(changed)})", ""] + changed
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:len(kinds) + 5]))
    print(f"m1 patch: {len(spares.used)} spares, {len(patch.nets)} new nets, {len(changed)} nets changed")


if __name__ == "__main__":
    main()
