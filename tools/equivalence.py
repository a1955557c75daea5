#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL, by eqcheck"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ["clk_core", "clk_reg"]
SCAN_CONSTANTS = {"scan_en": 0, "scan_mode": 0}
SCAN_OUTPUT = "scan_out"
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case", "z")
OUTCOMES = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the tool could not run",
}


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def slow_libraries():
    """The Liberty files of the flow settings, as synthesis reads them."""
    script = "source flow/settings.tcl; puts [join $slow_libs \\n]"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT,
                            env=dict(os.environ, FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    libraries = result.stdout.split()
    if result.returncode != 0 or not libraries:
        fail(f"could not read the libraries of flow/settings.tcl: {result.stderr.strip()}")
    return libraries


def copy_inputs(source, target):
    """Hard links where the file system allows, else copies, never symbolic links."""
    source = Path(source)
    if source.is_dir():
        shutil.copytree(source, target, copy_function=link_or_copy, dirs_exist_ok=True)
    else:
        link_or_copy(source, target)


def link_or_copy(source, target):
    try:
        os.link(os.path.realpath(source), target)
    except OSError:
        shutil.copyfile(source, target)


def drop_scan_output(netlist_text):
    """Netlist text with the scan output port taken off and its drivers left open."""
    header_end = netlist_text.index(");")
    header = re.sub(rf",\s*{SCAN_OUTPUT}\b|\b{SCAN_OUTPUT}\s*,", "", netlist_text[:header_end])
    body = netlist_text[header_end:]
    body = re.sub(rf"^\s*output\s+(\[[^\]]*\]\s*)?{SCAN_OUTPUT}\s*;\s*\n", "", body, flags=re.M)
    body = re.sub(rf"^\s*assign\s+{SCAN_OUTPUT}(\[\d+\])?\s*=.*?;\s*\n", "", body, flags=re.M)
    leftover = sorted(set(re.findall(rf"\b{SCAN_OUTPUT}\[(\d+)\]", body)))
    body = re.sub(rf"\b{SCAN_OUTPUT}\[(\d+)\]", rf"removed_{SCAN_OUTPUT}_\1", body)
    declarations = "".join(f"\n  wire removed_{SCAN_OUTPUT}_{index};" for index in leftover)
    return header + ");" + declarations + body[2:]


def rename_instances(netlist_text, table):
    """Netlist text with instances given the names that the reference uses

    A metal-only change makes spare cells into new registers, which keep the
    spares' names in the layout, so the proof pairs them by these names."""
    renames = [line.split() for line in table.read_text().splitlines() if line.strip()]
    if not renames or any(len(pair) != 2 for pair in renames):
        fail(f"{table} holds no renames, or a line that is not two names")
    for old, new in renames:
        pattern = re.compile(rf"(^\s*\w+\s+){re.escape(old)}(\s*\()", re.M)
        if len(pattern.findall(netlist_text)) != 1:
            fail(f"instance {old} of {table} is not in the netlist exactly once")
        netlist_text = pattern.sub(lambda match: f"{match.group(1)}\\{new} {match.group(2)}", netlist_text)
    print(f"renamed {len(renames)} instances from {table}")
    return netlist_text


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist of the flow equal to the RTL")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="work folder outside the repository")
    parser.add_argument("--synthesis", default="build/flow/synth", help="output folder of synthesis, with its stages")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--rename", help="file of instance renames, a netlist name and a reference name a line")
    options = parser.parse_args()

    design = json.loads((ROOT / options.design).read_text())
    top = design["top"]
    netlist = Path(options.netlist)
    stages = Path(options.synthesis) / "stages"
    for path in (netlist, stages):
        if not path.exists():
            fail(f"missing {path}")

    # Lay out the work folder on its real path, inputs one folder below
    work = Path(os.path.realpath(options.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)
    copy_inputs(stages, inputs / "stages")
    libraries = slow_libraries()

    # Write the reference from the RTL
    print(f"writing the reference of {top}", flush=True)
    reference = inputs / "reference.v"
    command = ["gatesyn", "ref", "--top", top, "-o", str(reference), "--findings", str(inputs / "reference.findings")]
    for library in libraries:
        command += ["--lib", library]
    if options.scan:
        command += ["--remove-port", SCAN_OUTPUT]
    command += [str(ROOT / name) for name in design["files"]]
    with open(work / "reference.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((work / "reference.log").read_text()[-2000:])
            fail("the reference could not be written")
    findings = (inputs / "reference.findings").read_text().splitlines()
    x_sources = [line for line in findings if line.split(" ", 1)[0] in X_FINDINGS]
    for line in x_sources:
        print(f"reference finding: {line} (the netlist must agree whatever it holds)")

    # Copy the netlist, without the scan output where chains are stitched
    candidate = inputs / "netlist.v"
    text = netlist.read_text()
    if options.rename:
        text = rename_instances(text, Path(options.rename))
    candidate.write_text(drop_scan_output(text) if options.scan else text)

    # Write the job
    boxes = str(reference) + ".boxes"
    if not Path(boxes).is_file():
        fail("the reference came without its boxes file")
    job = [
        "input_paths:",
        f"  - ['{reference.relative_to(work)}', '{Path(boxes).relative_to(work)}']",
        f"  - ['{candidate.relative_to(work)}', '{Path(boxes).relative_to(work)}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{library}'" for library in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in CLOCKS) + "]",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in SCAN_CONSTANTS.items()) + "}",
        "hints: ['inputs/stages']",
        f"budget_wall_s: {options.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Prove
    print(f"proving {netlist} against the RTL in {work}", flush=True)
    start = time.time()
    with open(work / "run.log", "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    output = (work / "run.log").read_text().splitlines()
    verdicts = [line.split("Verdict: ", 1)[1] for line in output if "Verdict: " in line]
    for verdict in verdicts:
        print(f"verdict: {verdict}")
    outcome = OUTCOMES.get(result.returncode, f"exit code {result.returncode}")
    if result.returncode != 0:
        differing = [line.split("diagnosis: ", 1)[1] for line in output if "diagnosis: points that differ" in line]
        suspects = [line.split("suspect: ", 1)[1] for line in output if "diagnosis: suspect: " in line]
        for line in differing:
            print(f"failing points: {line}")
        for line in suspects[:8]:
            print(f"suspect: {line}")
        fail(f"{netlist} against the RTL: {outcome} after {seconds:.0f} s (report in {work})")
    print(f"PASS: {netlist} is equivalent to the RTL ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
