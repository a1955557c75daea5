"""Functional patch from the base layout's netlist to a resynthesized netlist"""

import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$.\[\]]+)\s*=\s*(\\\S+|[\w$.\[\]']+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
MACRO_PREFIX = "fakeram7_"
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").strip()


# Cell functions from the Liberty views

class Library:
    def __init__(self, paths):
        self.functions = {}
        self.directions = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)
        if not self.functions:
            fail("no cell functions in the Liberty views")

    def read(self, handle):
        cell = pin = None
        for line in handle:
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                self.functions.setdefault(cell, {})
                self.directions.setdefault(cell, {})
                continue
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                self.directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                self.functions[cell][pin] = match.group(1)


def compile_function(text):
    """Python expression over pin values held as integers of pattern bits."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^&|()']", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token == "'":
            fail(f"postfix inversion in '{text}' is not read")
        else:
            out.append(f"v['{token}']")
    return compile(" ".join(out), text, "eval")


# Netlists

class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        self.path = path
        self.library = library
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in DECLARATION.findall(text):
            if high:
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS or cell.startswith(PHYSICAL):
                continue
            name = plain(name)
            self.cells[name] = cell
            connections = {}
            for pin_name, net_text in CONNECTION.findall(body):
                if not net_text.strip():
                    continue
                if net_text.startswith("{"):
                    bits = [item for item in net_text.strip("{}").split(",")]
                    pairs = [(f"{pin_name}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                else:
                    pairs = [(pin_name, net_text)]
                for pin, net in pairs:
                    net = plain(net)
                    connections[pin] = net
                    if self.is_output(cell, pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = connections
        self.port_net = {port: port for port in self.outputs}
        for target, source in ASSIGN.findall(text):
            self.port_net[plain(target)] = plain(source)
        if not self.cells:
            fail(f"no cell instances in {path}")

    def is_output(self, cell, pin):
        if cell.startswith(MACRO_PREFIX):
            return pin.startswith("rd_out")
        direction = self.library.directions.get(cell, {}).get(pin)
        if direction is None:
            fail(f"{self.path}: cell {cell} has no pin {pin} in the Liberty views")
        return direction == "output"

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith(MACRO_PREFIX):
            return "macro"
        if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
            return "register"
        if cell.startswith("ICG"):
            return "clock_gate"
        if cell.startswith("TIEHI"):
            return "one"
        if cell.startswith("TIELO"):
            return "zero"
        return "logic"

    def endpoints(self):
        """Every pin whose value the function depends on, by a common key."""
        points = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            for pin, net in self.pins[name].items():
                if self.is_output(cell, pin):
                    continue
                if kind == "register" and pin in ("CLK", "SI", "SE"):
                    continue
                if kind == "macro" and pin == "clk":
                    continue
                if kind == "clock_gate" and pin in ("CLK",):
                    continue
                if kind in ("register", "macro", "clock_gate"):
                    points[f"{name}/{pin}"] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                points[port] = self.port_net[port]
        return points


# Random-pattern signatures

class Signatures:
    def __init__(self, netlist, width, held):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.held = held
        self.value = {}
        self.compiled = {}
        self.override = {}

    def pattern(self, key):
        return random.Random(key).getrandbits(self.width)

    def boundary(self, net):
        """Value of a net that no logic drives, or None."""
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.held:
                return self.mask if self.held[net] else 0
            if net in self.netlist.inputs:
                return self.pattern("port " + net)
            fail(f"{self.netlist.path}: net {net} has no driver")
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "register":
            state = self.pattern("state " + name)
            return (~state & self.mask) if pin.startswith("QN") else state
        if kind == "macro":
            return self.pattern(f"macro {name}/{pin}")
        if kind == "clock_gate":
            return self.pattern("clock " + name)
        if kind == "one":
            return self.mask
        if kind == "zero":
            return 0
        return None

    def get(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value = self.boundary(current)
            if value is not None:
                self.value[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            inputs = {p: n for p, n in self.netlist.pins[name].items()
                      if not self.netlist.is_output(self.netlist.cells[name], p)}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                if len(stack) > 200000:
                    fail(f"a combinational loop through {name}")
                continue
            cell = self.netlist.cells[name]
            values = {p: self.value[n] for p, n in inputs.items()}
            for out_pin, out_net in self.netlist.pins[name].items():
                if not self.netlist.is_output(cell, out_pin):
                    continue
                key = (cell, out_pin)
                if key not in self.compiled:
                    text = self.netlist.library.functions.get(cell, {}).get(out_pin)
                    if text is None:
                        fail(f"cell {cell} pin {out_pin} has no function")
                    self.compiled[key] = compile_function(text)
                self.value[out_net] = eval(self.compiled[key], {}, {"v": values}) & self.mask
            stack.pop()
        return self.value[net]


# Patch

class Patch:
    def __init__(self, base, new, base_sig, new_sig, min_ones):
        self.base = base
        self.new = new
        self.base_sig = base_sig
        self.new_sig = new_sig
        self.min_ones = min_ones
        self.index = {}
        self.cells = []
        self.connections = []
        self.nets = []
        self.resolved = {}
        self.inverters = {}
        self.substituted = {}
        self.marked = set()
        self.count = 0

    def build_index(self):
        """Base nets by signature, preferring register outputs."""
        for net in sorted(self.base_sig.value):
            if net in CONSTANTS:
                continue
            if net in self.base.inputs:
                continue
            value = self.base_sig.value[net]
            driver = self.base.driver.get(net)
            rank = 0 if driver and self.base.kind(driver[0]) == "register" else 1
            if value not in self.index or rank < self.index[value][0]:
                self.index[value] = (rank, net)

    def trusted(self, value):
        ones = bin(value).count("1")
        return self.min_ones <= ones <= self.new_sig.width - self.min_ones

    def new_net(self, hint):
        self.count += 1
        name = f"eco_net_{self.count}"
        self.nets.append(name)
        return name

    def new_cell(self, master, hint):
        self.count += 1
        name = f"eco_cell_{self.count}"
        self.cells.append((name, master, hint))
        return name

    def resolve(self, net):
        """A base net, or a new one, that carries the new netlist's net."""
        if net in self.resolved:
            return self.resolved[net]
        if net in CONSTANTS:
            master = "TIEHIx1_ASAP7_75t_R" if CONSTANTS[net] else "TIELOx1_ASAP7_75t_R"
            cell = self.new_cell(master, "constant")
            out = self.new_net("constant")
            self.connections.append((cell, "H" if CONSTANTS[net] else "L", out))
            self.resolved[net] = out
            return out
        driver = self.new.driver.get(net)
        if driver is None:
            if net not in self.new.inputs:
                fail(f"new netlist: net {net} has no driver")
            self.resolved[net] = self.base_port_net(net)
            return self.resolved[net]
        name, pin = driver
        if net in self.substituted:
            return self.copy(name, net)
        kind = self.new.kind(name)
        if kind in ("register", "macro", "clock_gate"):
            if name in self.base.cells:
                base_net = self.base.pins[name].get(pin)
                if base_net is None:
                    fail(f"base cell {name} has no net on {pin}")
                self.resolved[net] = base_net
                return base_net
            if kind != "register":
                fail(f"new netlist adds {kind} {name}, which a patch cannot place")
            out = self.new_net(name)
            self.resolved[net] = out
            return out
        value = self.new_sig.get(net)
        if self.trusted(value) and net not in self.marked:
            if value in self.index:
                self.resolved[net] = self.index[value][1]
                return self.resolved[net]
            inverse = ~value & self.new_sig.mask
            if inverse in self.index:
                source = self.index[inverse][1]
                if source not in self.inverters:
                    cell = self.new_cell("INVx1_ASAP7_75t_R", source)
                    out = self.new_net(source)
                    self.connections.append((cell, "A", source))
                    self.connections.append((cell, "Y", out))
                    self.inverters[source] = out
                self.resolved[net] = self.inverters[source]
                return self.resolved[net]
        return self.copy(name, net)

    def copy(self, name, net):
        """Copy the driving cell of a new-netlist net, and its inputs in turn."""
        cell = self.new.cells[name]
        copy_name = self.new_cell(cell, name)
        for pin, pin_net in self.new.pins[name].items():
            if self.new.is_output(cell, pin):
                out = self.new_net(pin_net)
                self.resolved[pin_net] = out
                self.connections.append((copy_name, pin, out))
        for pin, pin_net in self.new.pins[name].items():
            if not self.new.is_output(cell, pin):
                self.connections.append((copy_name, pin, self.resolve(pin_net)))
        return self.resolved[net]

    def scan_only(self, inst, pin, depth=0):
        """Whether a load of a register output serves only the scan chain."""
        if pin == "SI":
            return True
        cell = self.base.cells[inst]
        if depth > 8 or self.base.kind(inst) != "logic" or not cell.startswith(("BUF", "HB", "INV")):
            return False
        outputs = [net for p, net in self.base.pins[inst].items() if self.base.is_output(cell, p)]
        loads = [load for net in outputs for load in self.base.loads.get(net, [])]
        return bool(loads) and all(self.scan_only(i, p, depth + 1) for i, p in loads)

    def substitute(self, net, register):
        """Feed every functional load of a base register from the copy of a new net."""
        real = self.resolve(net)
        cell = self.base.cells[register]
        out_pin = "QN" if "QN" in self.base.pins[register] else "Q"
        base_net = self.base.pins[register][out_pin]
        target = real
        if out_pin == "QN":
            inverter = self.new_cell("INVx1_ASAP7_75t_R", net)
            target = self.new_net(net)
            self.connections.append((inverter, "A", real))
            self.connections.append((inverter, "Y", target))
        return self.functional_moves(base_net, target)

    def functional_moves(self, net, target, depth=0):
        """Moves of the functional loads of a net onto the target, scan paths kept.

        A buffer that drives both the scan chain and logic stays on the scan
        path, and its functional loads move instead."""
        moves = []
        for inst, pin in self.base.loads.get(net, []):
            if self.scan_only(inst, pin):
                continue
            cell = self.base.cells[inst]
            outputs = [n for p, n in self.base.pins[inst].items() if self.base.is_output(cell, p)]
            feeds_scan = cell.startswith(("BUF", "HB")) and any(
                self.scan_only(i, p) for n in outputs for i, p in self.base.loads.get(n, []))
            if feeds_scan and depth < 8:
                moves += self.functional_moves(outputs[0], target, depth + 1)
            elif any(self.scan_only(i, p) for n in outputs for i, p in self.base.loads.get(n, [])):
                fail(f"{inst} ({cell}) drives the scan chain and logic, and cannot be split")
            else:
                moves.append((inst, pin, target))
        return moves

    def base_port_net(self, port):
        """The net behind an input port's buffer, so that no new logic loads the port."""
        loads = self.base.loads.get(port, [])
        if port not in self.base.inputs or not loads:
            fail(f"base netlist has no net for input port {port}")
        buffers = [name for name, pin in loads if self.base.cells[name].startswith(("BUF", "HB"))]
        if not buffers:
            return port
        cell = self.base.cells[buffers[0]]
        outputs = [net for pin, net in self.base.pins[buffers[0]].items() if self.base.is_output(cell, pin)]
        return outputs[0]


def marked_nets(netlist, sources, cuts):
    """Nets that depend, through logic, on any of the source nets."""
    marked = set()
    stack = list(sources)
    while stack:
        net = stack.pop()
        if net in marked or net in cuts:
            continue
        marked.add(net)
        for name, pin in netlist.loads.get(net, []):
            if netlist.kind(name) != "logic":
                continue
            cell = netlist.cells[name]
            for out_pin, out_net in netlist.pins[name].items():
                if netlist.is_output(cell, out_pin):
                    stack.append(out_net)
    return marked


def verilog_expression(text, pins):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], text)
    return expression.replace("!", "~").replace("*", "&").replace("+", "|")


class ConeWriter:
    """Combinational cones of one netlist as a Verilog module over shared inputs."""

    def __init__(self, netlist, signatures, inputs, prefix):
        self.prefix = prefix
        self.netlist = netlist
        self.signatures = signatures
        self.inputs = inputs
        self.lines = []
        self.names = {}
        self.written = set()

    def input_name(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"in_{len(self.inputs)}"
        return self.inputs[key]

    def boundary_key(self, net):
        """Key shared by both netlists for a net that no logic drives."""
        held = self.signatures.held
        if net in CONSTANTS:
            return None, "1'b1" if CONSTANTS[net] else "1'b0"
        if net in self.signatures.override:
            return "state " + self.signatures.override[net], None
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in held:
                return None, "1'b1" if held[net] else "1'b0"
            return "port " + net, None
        name, pin = driver
        kind = self.netlist.kind(name)
        if kind == "register":
            return "state " + name, "invert" if pin.startswith("QN") else None
        if kind == "macro":
            return f"macro {name}/{pin}", None
        if kind == "clock_gate":
            return "clock " + name, None
        if kind in ("one", "zero"):
            return None, "1'b1" if kind == "one" else "1'b0"
        return False, None

    def net(self, net):
        """Verilog name of a net, writing its cone first."""
        if net in self.names:
            return self.names[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            key, extra = self.boundary_key(current)
            if key is None:
                self.names[current] = extra
                stack.pop()
                continue
            if key is not False:
                name = self.input_name(key)
                self.names[current] = f"(~{name})" if extra == "invert" else name
                stack.pop()
                continue
            inst, _ = self.netlist.driver[current]
            cell = self.netlist.cells[inst]
            pins = self.netlist.pins[inst]
            inputs = [n for p, n in pins.items() if not self.netlist.is_output(cell, p)]
            missing = [n for n in inputs if n not in self.names]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.names[n] for p, n in pins.items() if not self.netlist.is_output(cell, p)}
            for out_pin, out_net in pins.items():
                if self.netlist.is_output(cell, out_pin):
                    wire = f"{self.prefix}_{len(self.written)}"
                    self.written.add(wire)
                    function = self.netlist.library.functions[cell][out_pin]
                    self.lines.append(f"  wire {wire} = {verilog_expression(function, values)};")
                    self.names[out_net] = wire
            stack.pop()
        return self.names[net]


def prove_substitution(base, new, base_sig, new_sig, old, net, targets, base_points, new_points, work):
    """Targets that equal the new netlist once the loads of a base net take a new net, by a proof"""
    inputs = {}
    new_writer = ConeWriter(new, new_sig, inputs, "new")
    base_writer = ConeWriter(base, base_sig, inputs, "base")
    base_writer.names[old] = new_writer.net(net)
    outputs = []
    for index, point in enumerate(targets):
        outputs.append((f"d_{index}", base_writer.net(base_points[point]), new_writer.net(new_points[point])))
    ports = sorted(inputs.values(), key=lambda name: int(name.split("_")[1]))
    text = [f"module differ({', '.join(ports + [o[0] for o in outputs])});"]
    text += [f"  input {name};" for name in ports]
    text += [f"  output {o[0]};" for o in outputs]
    text += new_writer.lines + base_writer.lines
    text += [f"  assign {o[0]} = {o[1]} ^ {o[2]};" for o in outputs]
    text.append("endmodule")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "substitution.v").write_text("\n".join(text) + "\n")
    script = ["read_verilog substitution.v", "proc", "hierarchy -top differ"]
    script += [f"sat -prove {o[0]} 0 differ" for o in outputs]
    (work / "substitution.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "substitution.log", "-s", "substitution.ys"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = (work / "substitution.log").read_text() if (work / "substitution.log").exists() else result.stdout
    verdicts = re.findall(r"SAT proof finished - (?:no )?model found: (SUCCESS|FAIL)!", log)
    if len(verdicts) != len(targets):
        fail(f"the proof of a substitution gave {len(verdicts)} verdicts for {len(targets)} endpoints; see {work}")
    return [point for point, verdict in zip(targets, verdicts) if verdict == "SUCCESS"]


def rectify(base, new, base_sig, new_sig, patch, targets, base_points, new_points, work):
    """Single-net substitutions that carry changed endpoints over

    Where a change enters the logic at one net (a request that a new condition
    now also holds back), feeding that net's loads from the new function
    mends every endpoint behind it, where copying each endpoint's cone would
    build the logic behind the net again. Random patterns rarely reach such a
    condition, so a candidate is a new net that depends on a new register and
    matches a base net on every pattern, and it is taken only where a proof
    shows the endpoints equal. Returns the rewired pins and the endpoints
    left to copy."""
    if not targets:
        return [], []

    # Order the candidates by their distance from the new registers
    level = {}
    sources = [net for name in new.cells if new.kind(name) == "register" and name not in base.cells
               for pin, net in new.pins[name].items() if new.is_output(new.cells[name], pin)]
    frontier = list(sources)
    for net in frontier:
        level[net] = 0
    while frontier:
        following = []
        for net in frontier:
            for name, pin in new.loads.get(net, []):
                if new.kind(name) != "logic":
                    continue
                cell = new.cells[name]
                for out_pin, out_net in new.pins[name].items():
                    if new.is_output(cell, out_pin) and out_net not in level:
                        level[out_net] = level[net] + 1
                        following.append(out_net)
        frontier = following
    candidates = []
    for net, depth in level.items():
        if depth == 0 or net not in patch.marked:
            continue
        value = new_sig.get(net)
        if value in patch.index and patch.trusted(value):
            candidates.append((depth, net, patch.index[value][1]))
    candidates.sort()
    print(f"eco patch: {len(candidates)} candidate substitutions for {len(targets)} endpoints")

    best = None
    for attempt, (depth, net, old) in enumerate(candidates[:40]):
        mended = prove_substitution(base, new, base_sig, new_sig, old, net, targets, base_points, new_points,
                                    Path(work) / f"substitution_{attempt}")
        if mended and (best is None or len(mended) > len(best[2])):
            best = (net, old, mended)
        if best and len(best[2]) == len(targets):
            break
    if best is None:
        return [], targets
    net, old, mended = best
    print(f"eco patch: driving the loads of {old} from the new {net} mends {len(mended)} of {len(targets)} endpoints")
    target = patch.resolve(net)
    moves = [(inst, pin, target) for inst, pin in base.loads.get(old, [])]

    # Keep the nets behind the substitution out of later reuse, since they
    # now carry the new function
    behind = marked_nets(base, [old], set())
    patch.index = {value: item for value, item in patch.index.items() if item[1] not in behind}
    patch.resolved = {key: item for key, item in patch.resolved.items() if item not in behind}
    return moves, [point for point in targets if point not in mended]


def exact_changes(base, new, base_sig, new_sig, points, base_points, new_points, work):
    """Endpoints among points whose base and new functions differ, by a proof."""
    if not points:
        return []
    inputs = {}
    base_writer = ConeWriter(base, base_sig, inputs, "base")
    new_writer = ConeWriter(new, new_sig, inputs, "new")
    outputs = []
    for index, point in enumerate(points):
        outputs.append((f"e_{index}", base_writer.net(base_points[point]), new_writer.net(new_points[point])))
    ports = sorted(inputs.values(), key=lambda name: int(name.split("_")[1]))
    text = []
    for module, writer, column in (("gold", base_writer, 1), ("gate", new_writer, 2)):
        text.append(f"module {module}({', '.join(ports + [o[0] for o in outputs])});")
        text += [f"  input {name};" for name in ports]
        text += [f"  output {o[0]};" for o in outputs]
        text += writer.lines
        text += [f"  assign {o[0]} = {o[column]};" for o in outputs]
        text.append("endmodule")
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "cones.v").write_text("\n".join(text) + "\n")
    (work / "points.txt").write_text("".join(f"e_{index} {point}\n" for index, point in enumerate(points)))
    script = ["read_verilog cones.v", "proc", "miter -equiv -flatten -make_outputs gold gate miter",
              "hierarchy -top miter"]
    script += [f"sat -prove gold_{o[0]} gate_{o[0]} miter" for o in outputs]
    (work / "prove.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "prove.log", "-s", "prove.ys"], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = (work / "prove.log").read_text() if (work / "prove.log").exists() else result.stdout
    verdicts = re.findall(r"SAT proof finished - (?:no )?model found: (SUCCESS|FAIL)!", log)
    if result.returncode != 0 or len(verdicts) != len(points):
        fail(f"the proof of {len(points)} endpoints gave {len(verdicts)} verdicts; see {work}/prove.log")
    changed = [point for point, verdict in zip(points, verdicts) if verdict == "FAIL"]
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=65536)
    parser.add_argument("--min-ones", type=int, default=512)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "scan_mode=0"])
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--rectify", nargs="*", default=[],
                        help="instance prefixes whose changed endpoints are first mended by single-net substitutions")
    parser.add_argument("--substitute", nargs="*", default=[],
                        help="NEW=BASE: new nets named PREFIX.NEW[i] take the place of base registers PREFIX.BASE[i]")
    args = parser.parse_args()

    print("eco patch: reading the Liberty views")
    library = Library(args.liberty)
    print(f"eco patch: reading {args.base}")
    base = Netlist(args.base, library)
    print(f"eco patch: reading {args.new}")
    new = Netlist(args.new, library)
    if sorted(base.inputs) != sorted(new.inputs) or sorted(base.outputs) != sorted(new.outputs):
        fail("the two netlists have different ports")
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)

    # Simulate both netlists from the same boundary values
    print(f"eco patch: signatures of {args.width} patterns")
    base_sig = Signatures(base, args.width, held)
    new_sig = Signatures(new, args.width, held)

    # Give each substituted net the value of the base register that it replaces
    substitutions = {}
    for item in args.substitute:
        new_name, base_name = item.split("=")
        pattern = re.compile(rf"^(.*)\.{re.escape(new_name)}\[(\d+)\]$")
        for net in sorted(new.driver):
            match = pattern.match(net)
            if not match:
                continue
            stem = f"{match.group(1)}.{base_name}[{match.group(2)}]$"
            registers = [name for name in base.cells if name.startswith(stem) and base.kind(name) == "register"]
            if len(registers) != 1:
                fail(f"net {net} matches {len(registers)} base registers {stem}*")
            substitutions[net] = registers[0]
            new_sig.value[net] = new_sig.pattern("state " + registers[0])
            new_sig.override[net] = registers[0]
        if not any(base_name in register for register in substitutions.values()):
            fail(f"the substitution {item} matches no net")
    print(f"eco patch: {len(substitutions)} nets take the place of base registers")
    base_points = base.endpoints()
    new_points = new.endpoints()
    for point, net in base_points.items():
        base_sig.get(net)
    for point, net in new_points.items():
        new_sig.get(net)

    # Compare every endpoint
    changed = []
    added = []
    for point in sorted(new_points):
        if point not in base_points:
            added.append(point)
        elif base_sig.get(base_points[point]) != new_sig.get(new_points[point]):
            changed.append(point)
    dropped = sorted(set(base_points) - set(new_points))
    new_registers = sorted(name for name in new.cells if new.kind(name) == "register" and name not in base.cells)

    # Prove the endpoints that new registers reach, where a rare difference
    # can hide from random patterns
    sources = [net for name in new_registers for pin, net in new.pins[name].items() if new.is_output(new.cells[name], pin)]
    marked = marked_nets(new, sources, set(substitutions))
    suspects = [point for point in sorted(new_points) if point in base_points and point not in changed
                and new_points[point] in marked]
    print(f"eco patch: proving {len(suspects)} endpoints that the new registers reach")
    proved = exact_changes(base, new, base_sig, new_sig, suspects, base_points, new_points, args.work)
    for point in proved:
        print(f"  changed by proof {point}")
    changed = sorted(set(changed) | set(proved))
    dropped_registers = sorted(name for name in base.cells if base.kind(name) == "register" and name not in new.cells)
    print(f"eco patch: {len(changed)} endpoints changed, {len(added)} added, {len(dropped)} only in the base")
    for point in changed:
        print(f"  changed {point}")

    # Carry the changed logic over
    patch = Patch(base, new, base_sig, new_sig, args.min_ones)
    patch.substituted = dict(substitutions)
    patch.marked = marked
    for net in list(base_sig.value):
        base_sig.get(net)
    patch.build_index()
    rewire = []
    for net, register in sorted(substitutions.items()):
        rewire += patch.substitute(net, register)
    kept = changed
    if args.rectify:
        targets = [point for point in changed if point.startswith(tuple(args.rectify))]
        moves, left = rectify(base, new, base_sig, new_sig, patch, targets, base_points, new_points, args.work)
        rewire += moves
        kept = [point for point in changed if point not in targets or point in left]
        print(f"eco patch: {len(targets) - len(left)} of {len(targets)} endpoints mended by "
              f"{len({target for _, _, target in moves})} substitutions")
    for point in kept:
        target = patch.resolve(new_points[point])
        if "/" not in point:
            fail(f"output port {point} changed, which the patch does not rewire")
        name, pin = point.split("/")
        rewire.append((name, pin, target))
    flops = []
    for name in new_registers:
        cell = new.cells[name]
        out_pin = "QN" if "QN" in new.pins[name] else "Q"
        out = patch.resolve(new.pins[name][out_pin])
        data = patch.resolve(new.pins[name]["D"])
        clock_net = new.pins[name].get("CLK")
        peers = [other for other, pins in new.pins.items()
                 if other != name and other in base.cells and new.kind(other) == "register"
                 and pins.get("CLK") == clock_net]
        if not peers:
            fail(f"new register {name} shares its clock with no base register")
        prefix = lambda other: len(__import__("os").path.commonprefix([name, other]))
        peer = max(sorted(peers), key=prefix)
        flops.append((name, cell, out_pin, out, data, peer))

    # Write the patch
    def quote(text):
        return "{" + text + "}"

    lines = ["# Functional patch, generated by scripts/eco_patch.py from",
             f"# {args.base} and {args.new}", ""]
    lines.append("set eco_nets {")
    lines += [f"    {quote(net)}" for net in patch.nets]
    lines.append("}")
    lines.append("set eco_cells {")
    lines += [f"    {{{quote(name)} {master} {quote(hint)}}}" for name, master, hint in patch.cells]
    lines.append("}")
    lines.append("set eco_connections {")
    lines += [f"    {{{quote(inst)} {pin} {quote(net)}}}" for inst, pin, net in patch.connections]
    lines.append("}")
    lines.append("set eco_rewire {")
    lines += [f"    {{{quote(inst)} {pin} {quote(net)}}}" for inst, pin, net in rewire]
    lines.append("}")
    lines.append("set eco_flops {")
    lines += [f"    {{{quote(name)} {cell} {out_pin} {quote(out)} {quote(data)} {quote(peer)}}}"
              for name, cell, out_pin, out, data, peer in flops]
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"endpoints compared: {len(new_points)}",
              f"endpoints proved: {len(suspects)}",
              f"endpoints changed: {len(changed)}",
              f"endpoints added: {len(added)}",
              f"endpoints only in the base: {len(dropped)}",
              f"registers added: {len(new_registers)}",
              f"registers only in the base: {len(dropped_registers)}",
              f"logic cells copied: {len(patch.cells)}",
              f"base pins rewired: {len(rewire)}",
              f"nets in place of base registers: {len(substitutions)}", ""]
    report += [f"changed {point}" for point in changed]
    report += [f"substituted {net} for {register}" for net, register in sorted(substitutions.items())]
    report += [f"added register {name} (clock and scan beside {peer})" for name, _, _, _, _, peer in flops]
    report += [f"base-only register {name}" for name in dropped_registers]
    report += [f"copied {name} {master} from {hint}" for name, master, hint in patch.cells]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:8]))
    if dropped_registers:
        print(f"eco patch: {len(dropped_registers)} base registers are not in the new netlist")


if __name__ == "__main__":
    main()
