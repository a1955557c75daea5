#!/usr/bin/env python3
"""Flow check of a level's final database."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
from gate_netlist import Netlist  # noqa: E402

SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")

# Each check, the pending keys that excuse it, and what it reads
CHECKS = {
    "unconstrained": ("flow_unconstrained", "scd:constrained"),
    "sdc_unmatched": ("flow_sdc_unmatched", "scd:sdc"),
    "placement": ("flow_placement", "scd:placement", "scd:macros"),
    "supply": ("flow_supply", "scd:grid"),
    "unrouted": ("flow_unrouted", "scd:routing"),
    "router_drc": ("flow_router_drc", "scd:routing"),
    "setup_slack": ("flow_setup_slack", "scd:slack"),
    "hold_slack": ("flow_hold_slack", "scd:slack"),
    "spare_flops": ("flow_spare_flops",),
}

SPARE_FLOP = re.compile(r"^spare_(e\d|s)_n\d+_flop$")
TIE_NET = re.compile(r"^spare_(e\d|s)_n\d+_tie_low")
PASS_THROUGH = re.compile(r"^(BUF|CKINV|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK")
CLOCK_PORTS = ("clk_core", "clk_reg")
SCAN_ENABLE = "scan_en"
SCAN_CHAINS = 12
SEARCH_DEPTH = 16
CLOCK_DEPTH = 64


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def setup_groups(text):
    """Each check_setup warning with the names listed under it."""
    groups = []
    for line in text.splitlines():
        if line.startswith("Warning:"):
            groups.append((line.strip(), []))
        elif line.startswith("  ") and groups:
            groups[-1][1].append(line.strip())
    return groups


def max_delay_ports(path):
    """Input ports that the SDC bounds by set_max_delay alone."""
    with open(path) as sdc:
        return set(re.findall(r"set_max_delay .*-from \[get_ports (\S+)\]", sdc.read()))


def unread_inputs(path):
    """Input ports that the sign-off configuration allows to go unread."""
    with open(path, "rb") as config:
        settings = tomllib.load(config)
    names = set()
    for entry in settings.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


def read_summary(path):
    values = {}
    with open(path) as summary:
        for line in summary:
            match = re.fullmatch(r"(\w+) (\d+)", line.strip())
            if not match:
                raise ValueError(f"unparsed line '{line.strip()}' in {path}")
            values[match.group(1)] = int(match.group(2))
    return values


def router_violations(path):
    """Violations in the router's DRC report, which is empty when clean."""
    with open(path) as report:
        text = report.read()
    count = len(re.findall(r"^violation type", text, re.MULTILINE))
    if text.strip() and not count:
        raise ValueError(f"no violation read from the text of {path}")
    return count


def worst_slacks(path):
    """Worst setup and hold slack of one scene's endpoint report."""
    slacks = {"max": None, "min": None}
    side = None
    with open(path) as report:
        for line in report:
            if re.match(r"max_delay/setup group ", line):
                side = "max"
                continue
            if re.match(r"min_delay/hold group ", line):
                side = "min"
                continue
            if not line.strip() or re.fullmatch(r"\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)\s*", line):
                continue
            match = re.search(r"(-?\d+\.\d+) \((MET|VIOLATED)\)\s*$", line)
            if not side or not match:
                raise ValueError(f"unparsed line '{line.strip()}' in {path}")
            value = float(match.group(1))
            if slacks[side] is None or value < slacks[side]:
                slacks[side] = value
    return slacks


class Connections:
    """Drivers and loads of a gate netlist"""

    def __init__(self, path):
        self.netlist = Netlist(path)
        self.scan_outputs = {self.netlist.port_net(f"scan_out[{chain}]") for chain in range(SCAN_CHAINS)}
        self.driver = {}
        for name, pins in self.netlist.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)

    def source(self, net):
        """Port or cell at the top of a net's buffer chain, and whether it arrives inverted"""
        inverted = False
        for _ in range(CLOCK_DEPTH):
            driver = self.driver.get(net)
            if driver is None:
                return net, inverted
            master = self.netlist.cells[driver[0]]
            if not PASS_THROUGH.match(master):
                return driver[0], inverted
            inverted ^= master.startswith(("INV", "CKINV"))
            net = self.netlist.pins[driver[0]].get("A")
        return None, inverted

    def reaches_scan_input(self, net):
        """Whether a net reaches a scan input, a lock-up latch or a scan output through buffers and inverters"""
        frontier = [net]
        for _ in range(SEARCH_DEPTH):
            following = []
            for current in frontier:
                if current in self.scan_outputs:
                    return True
                for name, pin in self.netlist.loads.get(current, []):
                    master = self.netlist.cells[name]
                    if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                        return True
                    if pin == "A" and (PASS_THROUGH.match(master) or name.startswith("scan_out_gate_")):
                        following.append(self.netlist.pins[name].get("Y"))
            frontier = [item for item in following if item]
            if not frontier:
                break
        return False


def read_used_table(path):
    """Spare flops that the stage of a metal-only change took as registers"""
    with open(path) as table:
        lines = table.read().splitlines()
    header = lines[0].split("\t") if lines else []
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]
    return {row["spare"] for row in rows if row.get("kind") == "flop"}


def spare_flop_faults(connections, listed):
    """Used spare flops, and each one's breaks of the clock and chain rules of a register"""
    netlist = connections.netlist
    used = set(listed)
    for name in netlist.cells:
        if not SPARE_FLOP.match(name):
            continue
        for pin, net in netlist.pins[name].items():
            if pin in OUTPUT_PINS and any(load != (name, pin) for load in netlist.loads.get(net, [])):
                used.add(name)
    faults = []
    for name in sorted(used):
        pins = netlist.pins.get(name)
        if pins is None:
            faults.append(f"{name} is listed as used but not in the netlist")
            continue
        clock = pins.get("CLK")
        source, inverted = connections.source(clock) if clock else (None, False)
        if clock is None or TIE_NET.match(clock) or (source and TIE_NET.match(source)):
            faults.append(f"{name} has its clock on {clock or 'no net'}")
        elif source not in CLOCK_PORTS and not (source in netlist.cells and CLOCK_GATE.match(netlist.cells[source])):
            faults.append(f"{name} is clocked from {source}, which is neither a clock port nor a clock gate")
        elif inverted:
            faults.append(f"{name} is clocked on the inverted {source}")
        enable = pins.get("SE")
        if enable is None or connections.source(enable) != (SCAN_ENABLE, False):
            faults.append(f"{name} has its scan enable on {enable or 'no net'}, not on {SCAN_ENABLE}")
        scan_input = pins.get("SI")
        if scan_input is None or TIE_NET.match(scan_input):
            faults.append(f"{name} has its scan input on {scan_input or 'no net'}")
        if not any(connections.reaches_scan_input(pins[pin]) for pin in OUTPUT_PINS if pin in pins):
            faults.append(f"{name} drives no scan input, so it is off its chain")
    return used, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="reports of the final database")
    parser.add_argument("--log", required=True, help="log of the run that wrote them")
    parser.add_argument("--drc", required=True, help="DRC report of the level's last routing")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--sdc", default="constraints/scd_func.sdc")
    parser.add_argument("--config", default="signoff/scd.toml")
    parser.add_argument("--netlist", help="final netlist, by default final/scd.v beside the reports")
    parser.add_argument("--used-spares", help="table of used spares of a metal-only change, by default reports/spares_used.tsv beside the reports")
    args = parser.parse_args()
    pending = read_pending(args.pending)
    results = {}
    level = os.path.normpath(os.path.join(args.reports, os.pardir))
    netlist_path = args.netlist or os.path.join(level, "final", "scd.v")
    table_path = args.used_spares or os.path.join(level, "reports", "spares_used.tsv")

    # Find the used spare flops, which get no exception from the clock and chain rules
    listed = set()
    if args.used_spares or os.path.exists(table_path):
        try:
            listed = read_used_table(table_path)
            print(f"check_flow: {len(listed)} used spare flops in {table_path}")
        except (OSError, KeyError) as error:
            print(f"check_flow: no table of used spares ({error})")
            listed = None
    used = set(listed or ())
    if listed is None:
        results["spare_flops"] = (None, f"table {table_path} not read")
    elif not os.path.exists(netlist_path):
        results["spare_flops"] = (None, f"no netlist {netlist_path}")
    else:
        print(f"check_flow: netlist {netlist_path}")
        used, faults = spare_flop_faults(Connections(netlist_path), listed)
        results["spare_flops"] = (len(faults), faults[0] if faults else
                                  f"{len(used)} used spare flops on the clock tree and the chains" if used else "no spare flop in use")
        for fault in faults[1:]:
            print(f"check_flow: {fault}")

    # Read the reports; a missing or unreadable one fails its check
    print(f"check_flow: reports in {args.reports}, router report {args.drc}")
    try:
        summary = read_summary(os.path.join(args.reports, "summary.txt"))
    except (OSError, ValueError) as error:
        summary = {}
        print(f"check_flow: no summary ({error})")
    try:
        with open(os.path.join(args.reports, "check_setup.txt")) as report:
            setup_text = report.read()
        bounded = max_delay_ports(args.sdc)
        unread = unread_inputs(args.config)
        faults = []
        for heading, names in setup_groups(setup_text):
            # Fail a warning that names fewer ends than it counts, as none can be excused
            stated = re.search(r"There (?:are|is) (\d+) ", heading)
            if stated and int(stated.group(1)) > len(names):
                faults.append(f"{heading} (only {len(names)} named)")
                continue
            if "missing set_input_delay" in heading:
                names = [name for name in names if name not in bounded]
            elif "unconstrained endpoints" in heading:
                names = [name for name in names if name not in unread]
            elif "unclocked" in heading:
                # Unused spare flops have their clock tied low
                names = [name for name in names if not name.startswith("spare_") or name.split("/")[0] in used]
            if names:
                faults.append(f"{heading} ({', '.join(names[:4])})")
        results["unconstrained"] = (len(faults), faults[0] if faults else "check_setup")
    except OSError:
        results["unconstrained"] = (None, "no check_setup report")
    try:
        with open(args.log) as log:
            unmatched = [line.strip() for line in log
                         if re.search(r"WARNING STA-\d+\].*(not found|matches nothing|no (ports|pins|cells|nets|clocks) match)", line)]
        results["sdc_unmatched"] = (len(unmatched), unmatched[0] if unmatched else "read_sdc")
    except OSError:
        results["sdc_unmatched"] = (None, "no log")

    def count(key):
        return summary.get(key)

    results["placement"] = (count("placement_faults"), "check_placement")
    supplies = [count("unconnected_supply_pins"), count("power_grid_faults")]
    results["supply"] = (None if None in supplies else sum(supplies), "supply pins and check_power_grid")
    wiring = [count("unrouted_nets"), count("wiring_faults")]
    results["unrouted"] = (None if None in wiring else sum(wiring), "unrouted nets and wiring faults")
    try:
        results["router_drc"] = (router_violations(args.drc), "router report")
    except (OSError, ValueError) as error:
        results["router_drc"] = (None, str(error))

    # Slack of every scene
    setup = []
    hold = []
    for scene in SCENES:
        path = os.path.join(args.reports, f"{scene}.txt")
        try:
            slacks = worst_slacks(path)
        except (OSError, ValueError) as error:
            print(f"check_flow: {scene} not read ({error})")
            setup.append(None)
            hold.append(None)
            continue
        setup.append(slacks["max"])
        hold.append(slacks["min"])
    results["setup_slack"] = (None if None in setup else sum(1 for value in setup if value < 0),
                              "worst " + ", ".join(f"{scene} {value}" for scene, value in zip(SCENES, setup)))
    results["hold_slack"] = (None if None in hold else sum(1 for value in hold if value < 0),
                             "worst " + ", ".join(f"{scene} {value}" for scene, value in zip(SCENES, hold)))

    # Judge
    failures = 0
    for name in [name for name in CHECKS if name in results]:
        faults, detail = results[name]
        excused = sorted(pending & set(CHECKS[name]))
        if faults is None:
            verdict = "FAIL"
            detail = f"could not be checked ({detail})"
        elif faults == 0:
            verdict = "PASS"
        elif excused:
            verdict = "PENDING"
            detail = f"{faults} faults, listed as {excused[0]} ({detail})"
        else:
            verdict = "FAIL"
            detail = f"{faults} faults ({detail})"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict} {name}: {detail}")
    if failures:
        print(f"check_flow: {failures} checks failed")
        sys.exit(1)
    print("check_flow: all checks passed")


if __name__ == "__main__":
    main()
