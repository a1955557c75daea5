"""Port trace comparison of scd_fast and scd_fast_m1"""

import argparse
import json
import os
import string
import sys

CORE_PORTS = ["rst_core_n", "scan_mode", "scan_en", "scan_in", "det_valid", "det_start", "det_llr",
              "ldpc_valid", "ldpc_start", "ldpc_apri", "det_ext_valid", "det_ext", "ldpc_ext_valid",
              "ldpc_ext", "scan_out"]
REG_PORTS = ["rst_reg_n", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
LANES = 6
REVISION_FAST = "01"
REVISION_M1 = "03"
REPORT_LIMIT = 10


def traces(path):
    with open(path, errors="replace") as log:
        return [line.split() for line in log if line.startswith("TRACE ")]


def passed(path):
    with open(path, errors="replace") as log:
        lines = [line.rstrip("\n") for line in log]
    kept = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE ", "TRACE "))]
    failed = any("BENCH FAIL" in line or "%Error" in line for line in lines)
    return bool(kept) and kept[-1] == "BENCH PASS" and not failed


def known(text):
    return all(c in "01" for c in text)


def negated(lane):
    return format(-int(lane, 2) & 0x3F, "06b")


def compare_det_ext(fast, m1, valid):
    """Lanes of det_ext that are not the negation, and the counts of valid and nonzero words"""
    wrong = []
    words = 0
    nonzero = 0
    for e in range(LANES):
        fast_lane = fast[len(fast) - 6 * e - 6:len(fast) - 6 * e]
        m1_lane = m1[len(m1) - 6 * e - 6:len(m1) - 6 * e]

        # An unknown lane negates to all unknown bits in a four-state simulation
        if not known(fast_lane):
            expected = "x" * 6
        else:
            expected = negated(fast_lane)
        if m1_lane.lower() != expected:
            wrong.append((e, fast_lane, m1_lane, expected))
        if valid[len(valid) - 1 - e] == "1":
            words += 1
            nonzero += known(fast_lane) and int(fast_lane, 2) != 0
    return wrong, words, nonzero


def is_id_read(ports):
    address = ports["reg_addr"]
    return (ports["reg_ack"] == "1" and ports["reg_write"] == "0"
            and all(c in string.hexdigits for c in address) and int(address, 16) >> 2 == 0)


def compare_run(name, fast_log, m1_log):
    counts = {"run": name, "cycles": 0, "register_cycles": 0, "det_ext_words": 0, "det_ext_nonzero": 0,
              "id_reads": 0}
    problems = []
    if not passed(fast_log):
        problems.append(f"the scd_fast run failed, see {fast_log}")
    if not passed(m1_log):
        problems.append(f"the scd_fast_m1 run failed, see {m1_log}")
    fast_lines = traces(fast_log)
    m1_lines = traces(m1_log)
    if not fast_lines:
        problems.append("no trace")
    if len(fast_lines) != len(m1_lines):
        problems.append(f"{len(fast_lines)} trace lines from scd_fast, {len(m1_lines)} from scd_fast_m1")

    differences = []
    for fast, m1 in zip(fast_lines, m1_lines):
        if fast[:3] != m1[:3]:
            differences.append(f"trace lines out of step: {' '.join(fast[:3])} against {' '.join(m1[:3])}")
            break
        kind, cycle = fast[1], fast[2]
        names = CORE_PORTS if kind == "core" else REG_PORTS
        if len(fast) != len(names) + 3 or len(m1) != len(names) + 3:
            differences.append(f"{kind} cycle {cycle}: trace line has the wrong field count")
            continue
        fast_ports = dict(zip(names, fast[3:]))
        m1_ports = dict(zip(names, m1[3:]))

        # Compare a core cycle
        if kind == "core":
            counts["cycles"] += 1
            for port in names:
                if port != "det_ext" and fast_ports[port] != m1_ports[port]:
                    differences.append(f"cycle {cycle}: {port} is {fast_ports[port]} in scd_fast "
                                       f"and {m1_ports[port]} in scd_fast_m1")
            valid = fast_ports["det_ext_valid"]
            wrong, words, nonzero = compare_det_ext(fast_ports["det_ext"], m1_ports["det_ext"], valid)
            for lane, fast_lane, m1_lane, expected in wrong:
                differences.append(f"cycle {cycle}: det_ext lane {lane} is {m1_lane} in scd_fast_m1, "
                                   f"expected {expected} from {fast_lane} in scd_fast")
            counts["det_ext_words"] += words
            counts["det_ext_nonzero"] += nonzero
            continue

        # Compare a register cycle, where an ID read differs in its revision field
        counts["register_cycles"] += 1
        for port in names:
            if port != "reg_rdata" and fast_ports[port] != m1_ports[port]:
                differences.append(f"register cycle {cycle}: {port} is {fast_ports[port]} in scd_fast "
                                   f"and {m1_ports[port]} in scd_fast_m1")
        fast_data, m1_data = fast_ports["reg_rdata"], m1_ports["reg_rdata"]
        if is_id_read(fast_ports):
            counts["id_reads"] += 1
            if fast_data[4:6] != REVISION_FAST or m1_data[4:6] != REVISION_M1 \
                    or fast_data[:4] + fast_data[6:] != m1_data[:4] + m1_data[6:]:
                differences.append(f"register cycle {cycle}: ID read {m1_data} in scd_fast_m1 against "
                                   f"{fast_data} in scd_fast, expected revision {REVISION_M1} against "
                                   f"{REVISION_FAST} and all else equal")
        elif fast_data != m1_data:
            differences.append(f"register cycle {cycle}: reg_rdata is {fast_data} in scd_fast "
                               f"and {m1_data} in scd_fast_m1")
    return counts, problems, differences


def summary(counts):
    return (f"{counts['cycles']} cycles, {counts['register_cycles']} register cycles, "
            f"{counts['det_ext_words']} det_ext words with valid ({counts['det_ext_nonzero']} nonzero), "
            f"{counts['id_reads']} ID reads")


def total(paths):
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        print(f"FAIL: no counts in {' '.join(missing)}")
        return 1
    runs = [json.load(open(path)) for path in paths]
    sums = {key: sum(run[key] for run in runs) for key in runs[0] if key != "run"}
    print(f"compared {len(runs)} runs: {summary(sums)}")
    for key in ("cycles", "register_cycles", "det_ext_words", "det_ext_nonzero", "id_reads"):
        if sums[key] == 0:
            print(f"FAIL: the traces hold no {key.replace('_', ' ')}")
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total", nargs="+", metavar="COUNTS")
    parser.add_argument("--run")
    parser.add_argument("--fast")
    parser.add_argument("--m1")
    parser.add_argument("--counts")
    args = parser.parse_args()
    if args.total:
        return total(args.total)

    counts, problems, differences = compare_run(args.run, args.fast, args.m1)
    for line in problems:
        print(f"FAIL  {args.run}  {line}")
    for line in differences[:REPORT_LIMIT]:
        print(f"FAIL  {args.run}  {line}")
    if len(differences) > REPORT_LIMIT:
        print(f"FAIL  {args.run}  {len(differences) - REPORT_LIMIT} more differences")
    if problems or differences:
        return 1
    print(f"same  {args.run}  {summary(counts)}")
    with open(args.counts, "w") as out:
        json.dump(counts, out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
