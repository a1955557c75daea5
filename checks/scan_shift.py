#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import Netlist, cell_models, fail, simulate  # noqa: E402

CHAINS = 12
BALANCE_LIMIT = 0.10
EXTRA_BITS = 160
PERIOD_NS = 10.0
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
PLAIN_FLOP = re.compile(r"^DFF")
SCAN_MUX = re.compile(r"^AO22")
OUTPUT_GATE = re.compile(r"^AND2")
JOINED_GATE = re.compile(r"^(AND2|OR2)")
SEARCH_DEPTH = 16
SPARE = re.compile(r"^spare_")
TIE_NET = re.compile(r"^spare_(e\d|s)_n\d+_tie_low")


def next_element(netlist, net, chain):
    """Next scan element behind a net, through buffers, inverters and scan muxes.

    A flop without a scan input takes the chain through a mux in front of D
    (named *_scan_mux, chain on B1), so a D pin counts only behind such a mux.
    """
    found = []
    frontier = [(net, 0, False)]
    seen = set()
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, inversions, muxed in frontier:
            if current in seen:
                continue
            seen.add(current)
            if netlist.port_net(f"scan_out[{chain}]") == current:
                found.append(("out", None, inversions))
            for name, pin in netlist.loads.get(current, []):
                cell = netlist.cells[name]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif PLAIN_FLOP.match(cell) and pin == "D" and muxed:
                    found.append(("flop", name, inversions))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, inversions))
                elif BUFFER.match(cell) and pin == "A":
                    following.append((netlist.pins[name].get("Y"), inversions, muxed))
                elif INVERTER.match(cell) and pin == "A":
                    following.append((netlist.pins[name].get("Y"), inversions + 1, muxed))
                elif SCAN_MUX.match(cell) and pin == "B1" and name.endswith("_scan_mux"):
                    following.append((netlist.pins[name].get("Y"), inversions, True))
                elif OUTPUT_GATE.match(cell) and pin == "A" and name.startswith("scan_out_gate_"):
                    following.append((netlist.pins[name].get("Y"), inversions, muxed))
                elif JOINED_GATE.match(cell) and pin == "A" and netlist.pins[name].get("B") == current:
                    # A spare AND2 or OR2 with joined inputs stands in for a buffer
                    following.append((netlist.pins[name].get("Y"), inversions, muxed))
        frontier = [item for item in following if item[0]]
        if not frontier:
            break
    return found


def trace_chain(netlist, chain):
    """Flops of a chain in shift order, its count of inversions, and where it breaks."""
    net = f"scan_in[{chain}]"
    flops = []
    latches = []
    inversions = 0
    while True:
        found = next_element(netlist, net, chain)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            kinds = ", ".join(f"{kind} {name or ''}".strip() for kind, name, _ in found) or "nothing"
            return flops, latches, inversions, f"chain {chain} branches or ends after {where} ({kinds})"
        kind, name, path_inversions = found[0]
        inversions += path_inversions
        if kind == "out":
            return flops, latches, inversions, None
        if kind == "flop":
            if name in flops:
                return flops, latches, inversions, f"chain {chain} loops at {name}"
            flops.append(name)
            inversions += 1
            net = netlist.pins[name].get("QN")
        else:
            latches.append(name)
            net = netlist.pins[name].get("Q")
        if not net:
            return flops, latches, inversions, f"chain {chain} stops at {name}, whose output is open"


def read_report(path):
    """Length of each chain in the stitch report, and the chain of each flop"""
    if not Path(path).is_file():
        fail(f"no chain report at {path}")
    lengths = {}
    members = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+) length (\d+)", line)
        if match:
            chain = int(match.group(1))
            lengths[chain] = int(match.group(2))
        elif line.startswith(" ") and line.strip() and chain is not None:
            members[line.strip().replace("\\", "")] = chain
    return lengths, members


def read_insertions(path):
    """Used spare flops of a metal-only change and the register that each was chained ahead of"""
    if not Path(path).is_file():
        fail(f"no table of used spares at {path}")
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "chain_before" not in header:
        fail(f"{path} has no column chain_before")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]
    return {row["spare"]: row["chain_before"] for row in rows if row.get("kind") == "flop"}


def spare_in_use(netlist, name):
    """A spare flop that drives a load or has an input off its tie net"""
    for pin, net in netlist.pins[name].items():
        if pin in ("Q", "QN"):
            if any(load != (name, pin) for load in netlist.loads.get(net, [])):
                return True
        elif not TIE_NET.match(net):
            return True
    return False


def write_bench(work_dir, cycles):
    bench = Path(work_dir) / "scan_shift_tb.sv"
    bench.write_text(f"""// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  logic [{CHAINS - 1}:0] pattern [CYCLES];
  integer trace;

  scd dut (
    .clk_core(clock), .clk_reg(clock),
    .rst_core_n(1'b1), .rst_reg_n(1'b1),
    .scan_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .det_llr('0), .det_valid('0), .det_start('0),
    .ldpc_apri('0), .ldpc_valid('0), .ldpc_start('0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .det_ext(), .det_ext_valid(), .ldpc_ext(), .ldpc_ext_valid(),
    .reg_ack(), .reg_rdata()
  );

  always #{PERIOD_NS / 2} clock = ~clock;

  // Apply a bit before each rising edge and record the outputs after it
  initial begin
    $readmemb("pattern.mem", pattern);
    trace = $fopen("scan_out.txt", "w");
    scan_in = pattern[0];
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      $fwrite(trace, "%b\\n", scan_out);
      if (cycle < CYCLES) scan_in = pattern[cycle];
      if (cycle % 200 == 0) $display("shift cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(trace);
    $finish;
  end
endmodule
""")
    return bench


def observed_latency(sent, received, parity):
    """Shortest delay at which the whole received tail matches, else None."""
    for delay in range(1, len(received) - 32):
        tail = range(delay, len(received))
        if all(received[cycle] == str(int(sent[cycle - delay]) ^ parity) for cycle in tail):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="work folder outside the repository")
    parser.add_argument("--chain-report", help="chain report of the stitch, to compare lengths")
    parser.add_argument("--insertions", help="table of used spares of a metal-only change, whose flops the chains must hold")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    # Trace the chains in the netlist
    print(f"reading {options.netlist}", flush=True)
    netlist = Netlist(options.netlist)
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = []
    failures = []
    for chain in range(CHAINS):
        flops, latches, inversions, broken = trace_chain(netlist, chain)
        chains.append((flops, latches, inversions, broken))
        print(f"chain {chain}: {len(flops)} flops, {len(latches)} lock-up latches, {inversions} inversions", flush=True)
        if broken:
            print(f"chain {chain}: {broken}")
            failures.append(broken)

    # Hold used spare flops to the chains like every other scan flop
    insertions = read_insertions(options.insertions) if options.insertions else {}
    on_chains = {name for flops, _, _, _ in chains for name in flops}
    scan_flops = {name for name, cell in netlist.cells.items() if FLOP.match(cell) and not SPARE.match(name)}
    spare_flops = [name for name, cell in netlist.cells.items() if FLOP.match(cell) and SPARE.match(name)]
    used_spares = sorted({name for name in spare_flops if spare_in_use(netlist, name)} | set(insertions))
    kept_off = [name for name in spare_flops if name not in used_spares]
    if kept_off:
        print(f"spare flops kept off the chains: {len(kept_off)}")
    if used_spares:
        print(f"used spare flops, held to the chains: {len(used_spares)}")
    plain_flops = sorted(name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell) and name not in on_chains)
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, such as {off_chains[0]}")
    for name in used_spares:
        if name not in netlist.cells:
            failures.append(f"used spare flop {name} is not in the netlist")
        elif name not in on_chains:
            failures.append(f"used spare flop {name} is on no chain")
        elif name not in insertions and options.insertions:
            failures.append(f"spare flop {name} is in use but not in the table of insertions")
    if plain_flops:
        print(f"flops on no chain: {len(plain_flops)} ({', '.join(plain_flops[:4])})")

    lengths = [len(flops) for flops, _, _, _ in chains]
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - min(lengths)) / mean if mean else 1.0
    print(f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}% (limit {100 * BALANCE_LIMIT:.0f}%)")
    if spread > BALANCE_LIMIT:
        failures.append(f"chains out of balance by {100 * spread:.1f}%")
    if options.chain_report:
        reported, members = read_report(options.chain_report)
        planned = Counter()
        for name, before in sorted(insertions.items()):
            if before not in members:
                failures.append(f"{name} was planned ahead of {before}, which is on no chain of the report")
            else:
                planned[members[before]] += 1
        if insertions:
            print("chain  report  planned  expected  traced")
        for chain, length in enumerate(lengths):
            expected = reported[chain] + planned[chain] if chain in reported else None
            if insertions:
                print(f"{chain:>5}{reported.get(chain, '-'):>8}{planned[chain]:>9}{str(expected):>10}{length:>8}")
            if expected == length:
                continue
            if insertions:
                failures.append(f"chain {chain} has {length} flops, not the {expected} of the chain report's {reported.get(chain)} "
                                f"and {planned[chain]} planned insertions")
            else:
                failures.append(f"chain {chain} has {length} flops, the chain report {reported.get(chain)}")

    # Find each inserted flop just ahead of its planned neighbour
    place = {name: (chain, index) for chain, (flops, _, _, _) in enumerate(chains) for index, name in enumerate(flops)}
    for name, before in sorted(insertions.items()):
        if name not in place or before not in place:
            continue
        chain, index = place[name]
        other, ahead = place[before]
        between = chains[chain][0][index + 1:ahead]
        if other != chain or ahead < index or any(insertions.get(flop) != before for flop in between):
            failures.append(f"{name} is not just ahead of {before} (chain {chain} place {index}, chain {other} place {ahead})")

    # Shift a random pattern through all chains at once
    cycles = max(lengths) + EXTRA_BITS
    generator = random.Random(options.seed)
    sent = [[str(generator.randint(0, 1)) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(work / "pattern.mem", "w") as pattern:
        for cycle in range(cycles):
            pattern.write("".join(sent[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    bench = write_bench(work, cycles)
    trace = work / "scan_out.txt"
    trace.unlink(missing_ok=True)
    simulate(work, "scan_shift_tb", [bench, Path(options.netlist).resolve()] + cell_models(work), "scan_shift.log")
    if not trace.is_file():
        fail("the bench wrote no output trace")
    lines = trace.read_text().split()
    if len(lines) != cycles:
        fail(f"the trace holds {len(lines)} cycles, not {cycles}")

    # Compare each chain after its own length
    for chain, (flops, _, inversions, broken) in enumerate(chains):
        received = [line[CHAINS - 1 - chain] for line in lines]
        parity = inversions % 2
        length = len(flops)
        wrong = [cycle for cycle in range(length, cycles + 1) if received[cycle - 1] != str(int(sent[chain][cycle - length]) ^ parity)]
        if not wrong and not broken:
            print(f"chain {chain}: shifts through {length} flops, {cycles - length + 1} bits out as sent{' and inverted' if parity else ''}")
            continue
        latencies = [(observed_latency(sent[chain], ["-"] + received, flip), flip) for flip in (parity, 1 - parity)]
        seen = [f"after {delay} cycles{' with the wrong polarity' if flip != parity else ''}" for delay, flip in latencies if delay]
        seen = f"the pattern comes out {seen[0]}" if seen else "the pattern never comes out"
        if broken:
            print(f"chain {chain}: in simulation {seen}")
            continue
        failures.append(f"chain {chain} does not shift: {len(wrong)} of {cycles - length + 1} bits wrong, first after cycle {wrong[0]}; {seen}, expected after {length}")
        print(f"chain {chain}: {failures[-1]}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"PASS: {CHAINS} chains shift, {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}%")
    if insertions:
        print(f"PASS: {len(insertions)} used spare flops, each on the chain just ahead of its planned neighbour")


if __name__ == "__main__":
    main()
