#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import cell_models, fail, simulate  # noqa: E402

RESET_CYCLES = 4
RUN_REG_CYCLES = 100
LANES = 6

BENCH = """// Reset state bench
`timescale 1ns/1ps
module reset_state_tb;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_released = 1'b0;
  logic reg_released = 1'b0;
  wire [35:0] det_ext;
  wire [5:0] det_ext_valid;
  wire [35:0] ldpc_ext;
  wire [5:0] ldpc_ext_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [11:0] scan_out;

  scd dut (
    .clk_core(clk_core), .clk_reg(clk_reg),
    .rst_core_n(rst_core_n), .rst_reg_n(rst_reg_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .det_llr('0), .det_valid('0), .det_start('0),
    .ldpc_apri('0), .ldpc_valid('0), .ldpc_start('0),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .det_ext(det_ext), .det_ext_valid(det_ext_valid),
    .ldpc_ext(ldpc_ext), .ldpc_ext_valid(ldpc_ext_valid),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  always #0.4165 clk_core = ~clk_core;
  always #3.333 clk_reg = ~clk_reg;

  // Count the cycles in which a rule is broken, and the first of them
  int count [string];
  realtime first [string];
  task automatic note(string rule);
    if (!count.exists(rule)) begin
      count[rule] = 0;
      first[rule] = $realtime;
    end
    count[rule]++;
  endtask

  // Release each reset after its minimum length
  initial begin
    repeat (@RESET_CYCLES@) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
  end
  initial begin
    repeat (@RESET_CYCLES@) @(posedge clk_reg);
    @(negedge clk_reg) rst_reg_n = 1'b1;
    reg_released = 1'b1;
    $display("register reset released at %0.3f ns", $realtime);
  end

  // Check the core outputs once per core cycle
  always @(negedge clk_core) if (core_released) begin
    if ($isunknown(det_ext_valid)) note("det_ext_valid unknown");
    if ($isunknown(ldpc_ext_valid)) note("ldpc_ext_valid unknown");
    for (int chain = 0; chain < 12; chain++) begin
      if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) note($sformatf("scan_out[%0d] unknown", chain));
      else if (scan_out[chain] !== 1'b0) note($sformatf("scan_out[%0d] not low in function mode", chain));
    end
    for (int lane = 0; lane < @LANES@; lane++) begin
      if (det_ext_valid[lane] !== 1'b1 && det_ext[6*lane +: 6] !== 6'd0) note($sformatf("det_ext[%0d] not zero while invalid", lane));
      if (det_ext_valid[lane] === 1'b1 && $isunknown(det_ext[6*lane +: 6])) note($sformatf("det_ext[%0d] unknown while valid", lane));
      if (ldpc_ext_valid[lane] !== 1'b1 && ldpc_ext[6*lane +: 6] !== 6'd0) note($sformatf("ldpc_ext[%0d] not zero while invalid", lane));
      if (ldpc_ext_valid[lane] === 1'b1 && $isunknown(ldpc_ext[6*lane +: 6])) note($sformatf("ldpc_ext[%0d] unknown while valid", lane));
    end
  end

  // Check the register port once per register cycle
  always @(negedge clk_reg) if (reg_released) begin
    if ($isunknown(reg_ack)) note("reg_ack unknown");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) note("reg_rdata not zero without reg_ack");
  end

  initial begin
    wait (reg_released && core_released);
    for (int cycle = 1; cycle <= @RUN_REG_CYCLES@; cycle++) begin
      @(posedge clk_reg);
      if (cycle % 25 == 0) $display("register cycle %0d of %0d after release", cycle, @RUN_REG_CYCLES@);
    end
    foreach (count[rule]) $display("broken: %s in %0d cycles from %0.3f ns", rule, count[rule], first[rule]);
    $display("checked: %0d rules broken", count.num());
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from X and look for unknown outputs")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="work folder outside the repository")
    options = parser.parse_args()

    netlist = Path(options.netlist).resolve()
    if not netlist.is_file():
        fail(f"no netlist at {options.netlist}")
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the bench and run it
    text = BENCH
    for key, value in {"RESET_CYCLES": RESET_CYCLES, "RUN_REG_CYCLES": RUN_REG_CYCLES, "LANES": LANES}.items():
        text = text.replace(f"@{key}@", str(value))
    bench = work / "reset_state_tb.sv"
    bench.write_text(text)
    print(f"resetting {options.netlist} for {RESET_CYCLES} cycles of each clock, then {RUN_REG_CYCLES} register cycles", flush=True)
    log = simulate(work, "reset_state_tb", [bench, netlist] + cell_models(work), "reset_state.log").read_text()
    for line in log.splitlines():
        if re.match(r"^(core|register) reset released|^register cycle", line):
            print(line)

    # Judge the summary that the bench printed
    summary = re.search(r"^checked: (\d+) rules broken", log, re.M)
    if not summary:
        fail("the bench ended without its summary")
    broken = re.findall(r"^broken: (.*)$", log, re.M)
    for rule in broken:
        print(f"FAIL: {rule}")
    if broken or int(summary.group(1)):
        sys.exit(1)
    print("PASS: every control output is known and every idle data output is zero after reset")


if __name__ == "__main__":
    main()
