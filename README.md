# Sausalito-SCD

Sausalito-SCD is the soft-output constraint decoder of a hard-disk read channel.
It runs max-log BCJR over the 16-state bit-level trellis of the drive's RLL/MTR
constraint, between the parallel detector and the LDPC decoder. Six engines each
own one lane and retire one channel bit per cycle, so the block does 7.2 Gb/s of
trellis work at 1.2 GHz. It is one flat ASAP7 block with 42 SRAM macros, timed at
the SS corner (0.63 V, 100 C).

![Routed layout](runs/scd_routed.png)

Seven levels ship. `scd` is the base decoder. `scd_eco` adds, by a functional
ECO on the routed base, the scaling of the LDPC a-priori value by 3/4 behind
the enable `CTRL.SCALE`, which is off after reset. The speed grade `scd_fast`
is the base decoder closed with `clk_core` at 1.3 GHz (769 ps), so six engines
do 7.8 Gb/s of trellis work. It has the base's RTL, pins, outline and macros,
its own constraints, flow settings and layout, and 72 groups of spare cells
for later changes. `scd_fast_m1` is the speed grade after a metal-only ECO on
those spares: `det_ext` carries the negation of the speed grade's value for
the new SoC's detector, and `ID` reads revision 3. The compact derivative
`scd_compact` is the base decoder, from the base's synthesized netlist, in a
shorter outline for a cost-down SoC: 518.18 by 98.01 um (50,787 um2 against
58,853 um2) from a starting utilization of 68%, with the macros of each
engine slot arranged again and the base's pin order. `scd_compact_m1` gives
the derivative the a-priori scaling of `scd_eco` by a metal-only ECO on its
routed database, with its spare cells and wiring alone, so that its base
layers go to tape-out as they are. Firmware sees the registers of `scd_eco`
and revision 2; inside, the scaler stands ahead of the second a-priori
register.

The register-file derivative `scd_rf` is the base decoder with each engine's
forward metrics in one bank of two-port register files (`fakeregfile_128x64`)
instead of two ping-pong banks of single-port SRAMs. Successive windows write
the bank in opposite address directions, so the next window writes each
address after the current one has read it. It has 30 macros instead of 42, its
own synthesis of the patched RTL, and an outline of 461.16 by 98.01 um
(45,198 um2), with the base's pins, registers and cycle-by-cycle behaviour.

![Compact derivative](runs/scd_compact_routed.png)

![Spares used by the metal-only scaling](runs/scd_compact_m1_change.png)

The second picture shows the spares that `scd_compact_m1` uses over the
derivative's macros: flops red, logic blue, buffers for reach green and for
hold orange.

![Register-file derivative](runs/scd_rf_routed.png)

**Status: every level signed off, not yet released.** The levels' layouts are `route_07` (`scd`), the functional ECO `eco_04` on it (`scd_eco`), `fast_09` (`scd_fast`), the metal-only ECO `m1_03` on it (`scd_fast_m1`), `compact_05` (`scd_compact`), the metal-only scaling `cm1_08` on it (`scd_compact_m1`) and `rf_05` (`scd_rf`), recorded in `runs/seed_flush.rst`. The whole sign-off command, run on each with `--record`, gave SIGNOFF PASS on all seven, and every own script passed on them. Excerpts are in `runs/signoff_seed_flush.rst` and the figures in `runs/signoff.csv`. One `make signoff` from a clean clone with an empty build folder, at commit `144bd6f`, rebuilt the seven layouts to the same figures, gave SIGNOFF PASS on each and passed every own script, and exited 0 after 242 minutes (run `clean_01`, `runs/signoff_clean_01.rst`). These layouts are in no release. The last release is 1.4, commit `10523f9` (run `release_05`), with six levels on earlier layouts, and `scd_rf` has been in no release. Release 1.3 was `fb34d05` (run `release_04`), release 1.2 `eda6986` (run `release_03`), release 1.1 `731b043` (run `release_02`) and release 1.0 `c10ef6b` (run `release_01`).

RTL freeze: commit `d50c5c9`. Two RTL changes came after it: the assertions'
arming, outside synthesis (commit `a047c60`), and engine 0's drop of every
forward seed of a flushed pass (commit `9e64c0c`). The ECOs' RTL changes are
the patches `eco/rtl.patch`, `fast_m1/rtl.patch` and `compact_m1/rtl.patch`
(after the functional ECO's), and the register-file derivative's is
`rf/rtl.patch` on the base RTL.

## Targets and results

Figures come from the whole sign-off of each level's layout named above,
judged by the sign-off command unless the source names an own check. The own
checks ran on the same layouts.

| target | limit | `scd` | `scd_eco` | `scd_fast` | `scd_fast_m1` | `scd_compact` | `scd_compact_m1` | `scd_rf` | source |
|---|---|---|---|---|---|---|---|---|---|
| core clock, setup | 833 ps at SS (769 ps for `scd_fast` and `scd_fast_m1`), 25 ps uncertainty, 5% OCV | +30.7 ps | +30.6 ps | +50.5 ps at 769 ps | +50.5 ps at 769 ps | +23.2 ps | +11.6 ps | +34.3 ps | sign-off timing, worst slack func SS |
| hold | 8 ps uncertainty, also at FF | +15.0 ps (func FF), +15.0 ps (shift FF) | +13.9 ps (func FF), +13.9 ps (shift FF) | +13.6 ps (func FF), +13.6 ps (shift FF) | +13.6 ps (func FF), +13.6 ps (shift FF) | +13.5 ps (func FF), +13.5 ps (shift FF) | +13.6 ps (func FF), +13.3 ps (shift FF) | +14.1 ps (func FF), +14.1 ps (shift FF) | sign-off timing |
| hold margin kept for the top level | 10 ps at FF | met | met | met | met | met | met | met | sign-off timing |
| port budgets | det 375/333 ps, LDPC 333 ps, register port 3.3 ns | met | met | met | met, `det_ext` +114.9 ps | met | met | met | sign-off timing |
| core skew | 60 ps | 32.1 ps | 32.2 ps | 32.2 ps | 32.0 ps | 32.2 ps | 32.1 ps | 32.2 ps | sign-off clocks, `check-clocks` |
| port registers from the mean | 35 ps | 10.5 ps | 10.5 ps | 11.2 ps | 11.0 ps | 14.0 ps | 13.8 ps | 10.9 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 6.8% | 6.9% | 13.0% | 13.0% | 8.0% | 8.0% | 6.8% | `check-census-final` |
| static IR drop | 3% per rail | 0.61% at 149.2 mW | 0.60% at 147.9 mW | 0.65% at 156.8 mW | 0.65% at 156.8 mW | 0.45% at 148.9 mW | 0.45% at 147.8 mW | 0.78% at 147.1 mW | sign-off ir, power (estimate: typical SRAM views) |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean | sign-off drc, lvs (see below) |
| die area | at most 58,900 um2 (outline frozen) | 58,853 um2 | 58,853 um2 | 58,853 um2 | 58,853 um2 | 50,787.2 um2 (at most 50,900 um2) | 50,787.2 um2 (at most 50,900 um2) | 45,198.3 um2 (at most 45,500 um2) | sign-off layout |
| utilization | 58% at the start | 59.8% routed | 59.9% routed | 60.4% routed | 60.4% routed | 67.95% at the start, 69.6% routed | 69.6% routed | 63.89% at the start, 65.9% routed | sign-off placement |
| cells | planned at about 75,000, ceiling 150,000 | 62,504 synthesized | 62,135 synthesized (patched RTL) | 62,731 synthesized | 63,347 synthesized (patched RTL) | 62,504 synthesized (the base's netlist) | 62,284 synthesized (variant RTL) | 61,986 synthesized (own RTL) | synthesis |
| spare cells | 1% to 2% of cells, within 25 um of every port register |  |  | 1,152 and 72 ties, 1.66%, 14.2 um | 61 used | 1,152 and 72 ties, 1.66%, 13.2 um | 443 used: 37 flops, 344 logic, 62 buffers | 1,152 and 72 ties, 1.67%, 18.9 um | `fast-spare-census`, `m1-spare-census`, `cm1-spare-census`, `rf-spare-census` |
| scan | 12 chains within 10% | 12 chains of 1,140 to 1,141 flops | 12 chains of 1,141 to 1,165 flops (spread 2.1%) | 12 chains of 1,140 to 1,141 flops | 12 chains of 1,140 to 1,141 flops | 12 chains of 1,140 to 1,141 flops | 12 chains of 1,141 to 1,154 flops (spread 1.1%) | 12 chains of 1,140 to 1,141 flops | `check-scan-final`, `check-scan-eco`, `cm1-scan`, `rf-checks` |
| ECO reserve | 300 ps at the a-priori inputs | 399 to 431 ps | used by the scaler | 356 to 383 ps (ECO not applied) | 356 to 383 ps | 372 to 421 ps | 13.4 ps left (engine 2), the level's own figure | 358 to 393 ps | `check-eco-slack`, `cm1-eco-slack`, `rf-checks` |
| ECO size | at most 500 cells added or moved (`scd_eco`), none (`scd_fast_m1`, `scd_compact_m1`) |  | 424 added, 0 moved |  | 0 added, 0 moved, 143 nets routed again |  | 0 added, 0 moved, 772 nets routed again |  | sign-off frozen and goals |
| turnaround | at most 272 cycles | 266 | 266 | 266 | 266 | 266 | 266 | 266 | bench |
| throughput | at least 7.2 Gb/s (7.8 Gb/s at 769 ps) | 7.2029 Gb/s | 7.2029 Gb/s (enable on) | 7.8023 Gb/s (goal 7.8) | 7.8023 Gb/s | 7.2029 Gb/s | 7.2029 Gb/s | 7.2029 Gb/s | bench `workload`, `scale_workload` |
| router DRC | none | 0 | 0 | 0 | 0 | 0 | 0 | 0 | sign-off routing |
| bench, coverage | every run passes | 12 of 12, 100.0% lines, 99.7% branches | 12 of 12, 100.0% lines, 99.8% branches | 12 of 12, 100.0% lines, 99.7% branches | 12 of 12 (patched bench), 100.0% lines, 99.7% branches | 12 of 12, 100.0% lines, 99.7% branches | 12 of 12 (patched bench), 100.0% lines, 99.8% branches | 12 of 12 (patched bench), 100.0% lines, 99.7% branches | sign-off bench, coverage |
| mutants | caught or shown equivalent | 96.7% of all, 90.0% of control | 96.7% of all, 90.0% of control | 96.7% of all, 90.0% of control | 96.7% of all, 90.0% of control | 96.7% of all, 90.0% of control | 96.7% of all, 90.0% of control | 100.0% of all, 90.0% of control | sign-off mutants |

Every own script passed on these seven layouts: the flow and floorplan checks,
scan shift through every chain, the four-state reset check, clock skew and
port registers at SS and FF, the ECO-point slack, the equivalence proofs of
the seven final netlists, the SLVT census, the ECO's power grid against the
base's, the spare census of the speed grade and the derivatives and the spares
used by both metal-only ECOs, the derivatives' starting utilization, die
limits, pin order and strips, the register-file derivative's floorplan checks
before placement and its IR drop at placement, all 12 base runs, the 17 runs
of the functional ECO's bench, the 12 runs of the metal-only ECO's bench, the
18 runs of `scd_compact_m1`'s bench and the 13 runs of `scd_rf`'s bench in
both simulators, the cycle-exact comparison of 11 base runs with the
functional ECO's enable off, the trace comparison of every run of the speed
grade with the metal-only ECO (`det_ext` negated, revision 3), of `scd_eco`'s
RTL with `scd_compact_m1`'s and of the base RTL with `scd_rf`'s, the
per-engine proof of `scd_eco`'s and `scd_compact_m1`'s RTL, the proof of
`scd_rf`'s bank address control, and the scaling runs on `scd_compact_m1`'s
final netlist (`make signoff-own`, by its parts). Each check was also seen to
fail on a bad input kept in `tests/cases`.

## What sign-off does not check

- The DRC deck ran on 122 of the die's 610 windows of 10 um, a fifth of the
  die, as the sign-off command samples a die of this size. The other windows
  were not checked for DRC.
- The kit ships no layout for the SRAMs. They are black boxes in the GDS, and
  DRC and LVS take them by their LEF pins.
- Power and IR drop rest on the SRAMs' typical-only views, so those figures are
  estimates. Timing through the SRAMs and the register files uses the same
  views, with their delays derated by 10% and their setup and hold times
  lengthened by 10% at both corners, in both modes and in the hand-off SDC.
- The `rtl` comparison lists nine registers of engine 0's command delay line
  as retimed in every level, and in `scd_eco` the bit-9 stages of every
  engine's line too (see `signoff/scd_eco.toml`). In `scd`, `scd_eco` and
  `scd_compact` it then leaves no compare point on random cycles; the
  equivalence proofs cover the listed registers.
- Flat timing with the SoC was not run; the block keeps 10 ps of hold at FF for
  it.
- The `rtl` comparison of `scd_fast` and `scd_fast_m1` lists nine registers
  of engine 0's delay line as retimed and rests 7 and 6 of their 45,045
  compare points on random cycles; the equivalence proofs of their final
  netlists cover them (`doc/closure.rst`).
- The base and the speed grade take every pin from `flow/pins.tcl`, the
  places of every release, so a new netlist moves no pin. The derivatives
  place theirs in the base's order in their own outlines.
- The compact derivative's pin order, starting utilization, strips in front
  of the macro pins and lane pins over their own channels are the project's
  own checks (`make compact-checks`), not sign-off's.
- Sign-off does not know which cells are spares. Their census, reach and use
  are the project's own checks, and so are the rules that hold a used spare
  flop as a register: its clock leaf traced to its gate or root, its place in
  its chain and the chain lengths against the stitch report plus the planned
  insertions (`make cm1-checks`).
- `scd_compact_m1` is compared with `scd_eco` by the project's trace
  comparison over every run of the patched bench and by a per-engine proof of
  the two RTLs (`cm1-bench-compare`, `cm1-rtl-equiv`), not by sign-off. The
  proof assumes the same power-up state in both and has no failing case of
  its own.
- `scd_compact_m1` keeps 13.4 ps of reserve at engine 2's second a-priori
  register, on the select path from the pass start; a further change there
  has little room.
- `scd_rf` is compared with the base by the project's trace comparison over
  every run of its bench and by a proof of the bank's address control
  (`rf-bench-compare`, `rf-proof`), not by sign-off. The check that no
  register file is read and written at one address in a cycle is bound to
  the macro and runs in the project's targets only, because the sign-off
  command takes a bind as reaching inside the design; sign-off's bench relies
  on the RTL's assertion and the model's X. The copy whose direction also
  turns after a short window cannot be told apart at the ports, because the
  scheduler starts the next window at least 455 cycles after a cut one, and
  only the proof fails on it.
- `scd_rf`'s floorplan rules, pin order, spare census and IR drop at
  placement are the project's own checks (`make rf-checks`), and its layout
  reads a run-time copy of the register file's abstract with M4 obstructed
  over the whole macro, which the sign-off configuration names too.

## Open items

None: `signoff/pending` lists nothing.

## Use

The test command is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
groups and the four-state runs. It then lays out the base and the speed grade
side by side through detailed routing, each with the flow and floorplan
checks, the final stage and the equivalence proof of the final netlist, and
for the speed grade its spare census, the early sign-off of the placed design
and the command's lock, design and bench groups. Next come, side by side, the
functional ECO on the base layout with the equivalence proof of its netlist
against the patched RTL, its grid check, the command's lock, design and bench
groups for `scd_eco` and the cycle-exact comparison, and the metal-only ECO on
the speed grade's layout with its equivalence proof, flow check and spare
census, the trace comparison and its failing cases, and the command's lock,
design and bench groups for `scd_fast_m1`. Beside them the compact derivative
is laid out from the base's synthesized netlist through detailed routing, with
its floorplan, utilization and pin-order checks and their failing cases, its
early sign-off, flow check and equivalence proof, and the command's lock,
design and bench groups for `scd_compact`, and then the metal-only scaling on
its routed database with its equivalence proof, the used spares' checks and
their failing cases, the runs on the final netlist, the trace comparison with
`scd_eco` and the proof of the two RTLs, and the command's lock, design and
bench groups for `scd_compact_m1`. Beside these the register-file derivative
is synthesized and laid out through detailed routing, with its floorplan
checks before placement and their bad arrangements, its early sign-off, the IR
drop at placement, the flow check and the equivalence proof of its final
netlist, its spare census, its bench, the trace comparison with the base RTL,
the proof of the bank's address control and the bad copies, and the command's
lock, design and bench groups for `scd_rf`. Last comes the early sign-off of
the base's placed design. The continuous-integration script `.ci/run`, which
runs it on a clean checkout, passed at commit `1a9cda4` in 3,578 s (60
minutes).

Other targets:

| target | what it does |
|---|---|
| `make bench`, `make bench-four-state` | every testbench run in the two-state or the four-state simulator |
| `make synth`, `floorplan`, `grid`, `place`, `cts`, `groute`, `route`, `final` | flow stages, each redone only when the content of its inputs changes |
| `make eco-synth`, `eco-patch`, `eco-layout` | the ECO: synthesis of the patched RTL, the patch of the final base database, and its layout to GDS |
| `make eco-bench`, `eco-bench-four-state`, `eco-bench-compare` | the patched bench, in both simulators, and the comparison with the base |
| `make fast-final`, `fast-views`, `fast-checks` | the speed grade: its layout to GDS with its spare cells in its own tree under `build/fast`, its views, and every own check on its layout |
| `make m1-layout`, `m1-checks`, `m1-bench-compare` | the metal-only ECO: its stage on the speed grade's final database, every own check on its layout, and the trace comparison with the speed grade |
| `make compact-final`, `compact-views`, `compact-checks` | the compact derivative: the base's netlist laid out to GDS in its own tree under `build/compact`, its views, and every own check on its layout |
| `make compact-slot-report`, `compact-pin-order-file` | density and global-route overflow of each slot; the pin order written again from the base's final layout |
| `make cm1-plan`, `cm1-layout`, `cm1-checks`, `views-cm1` | the metal-only scaling on the derivative: the mapping's count by kind and slot before any wiring, its stage on the derivative's final database, every own check on its layout, and its views |
| `make cm1-bench`, `cm1-bench-compare`, `cm1-rtl-equiv` | its bench in both simulators, the trace comparison with `scd_eco`'s RTL, and the proof of the two RTLs engine by engine |
| `make rf-final`, `rf-views`, `rf-checks`, `rf-slot-report` | the register-file derivative: its synthesis and layout to GDS in its own tree under `build/rf`, its views, every own check on its layout, and the density of each slot |
| `make rf-bench`, `rf-bench-compare`, `rf-proof` | its bench in both simulators, the trace comparison with the base RTL, and the proof of the bank's address control, each with its `-fails` target |
| `make port-hold PORT_HOLD_LEVEL=...` | hold at FF from each input class and to the outputs, on a level's whole sign-off layout |
| `make views` | hand-off views of the seven levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode |
| `make signoff` | rebuild the seven levels to GDS (the base and the speed grade side by side), write the views, run the whole sign-off command on each and every own check on every layout |
| `make release` | `make signoff` with the command's release bars |
| `make pictures` | the pictures in `runs/` |

The flow writes into `build/`, which should be a link to a folder outside the
checkout. The tools that each step uses, and their versions, are listed in
`tools/README.rst`. The sign-off command `signoff` is installed on the machine
and configured in `signoff/scd.toml`, `signoff/scd_eco.toml`,
`signoff/scd_fast.toml`, `signoff/scd_fast_m1.toml`,
`signoff/scd_compact.toml`, `signoff/scd_compact_m1.toml` and
`signoff/scd_rf.toml`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, floorplan, budgets, the ECO, the speed grade, its spare cells and the metal-only ECO, the compact derivative and its metal-only scaling |
| `doc/interface.rst` | ports, registers of every level and resets |
| `doc/floorplan_notes.rst` | outline, slots, grid, scan, clock tree and routing, and the compact derivative's |
| `doc/verification.rst` | testbench runs, coverage, mutants and own checks |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/integration.rst` | what the top level provides and gets, the levels and the spare-cell plan |
| `doc/closure.rst` | final figures of every level, exceptions, ECO counts, spare cells |
| `doc/release_notes.rst` | releases 1.0 to 1.4 and the changes since |
| `runs/` | run table, run records and pictures |
