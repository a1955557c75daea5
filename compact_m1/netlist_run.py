"""Bench runs on the final netlist of scd_compact_m1"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from gate_netlist import cell_models, fail, simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench and model files")
    parser.add_argument("--run", required=True, help="plusargs of the run")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # Simulate the run on the netlist with the kit's cell models
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = cell_models(work) + [Path(args.netlist).resolve()] + [Path(name).resolve() for name in args.bench]
    log = simulate(work, "scd_tb", sources, "run.log", args.run.split())

    # Judge it as the bench's own runs are judged
    lines = [line.rstrip("\n") for line in log.read_text(errors="replace").splitlines()]
    kept = [line for line in lines if line.strip() and not line.startswith(("- ", "FIGURE ", "TRACE "))]
    errors = [line for line in lines if "BENCH FAIL" in line or "lane" in line]
    if not kept or kept[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        print("\n".join(errors[:5] or kept[-5:]))
        fail(f"{args.run} on {args.netlist}: no BENCH PASS")
    print(f"PASS: {args.run} on {args.netlist}")


if __name__ == "__main__":
    main()
