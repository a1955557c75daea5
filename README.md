# Sausalito-SCD

Sausalito-SCD is the soft-output constraint decoder of a hard-disk read channel.
It runs max-log BCJR over the 16-state bit-level trellis of the drive's RLL/MTR
constraint, between the parallel detector and the LDPC decoder. Six engines each
own one lane and retire one channel bit per cycle, so the block does 7.2 Gb/s of
trellis work at 1.2 GHz. It is one flat ASAP7 block with 42 SRAM macros, timed at
the SS corner (0.63 V, 100 C).

![Routed layout](runs/scd_routed.png)

**Status: SIGNOFF PASS** on run `route_03` (whole sign-off with `--record`,
excerpt in `runs/signoff_route_03.rst`), and the project's own checks pass on
the same layout. The one open item, a four-state bench run, stands in
`signoff/pending` and below.

RTL freeze: commit `d50c5c9`. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

## Targets and results

Figures come from run `route_03` (RTL `d50c5c9`, flow of commit `1817db5`),
judged by the whole sign-off command unless the source says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup | 833 ps at SS, 25 ps uncertainty, 5% OCV | +30.0 ps worst slack (func SS) | sign-off timing |
| hold | 8 ps uncertainty, also at FF | +5.2 ps worst slack (func FF), +5.2 ps (shift FF) | sign-off timing |
| port budgets | det 375/333 ps, LDPC 333 ps, register port 3.3 ns | met, from the mean arrival | sign-off timing |
| core skew | 60 ps | 28.0 ps (sign-off), 21.2/16.5 ps SS/FF with SRAM pins (own check) | sign-off clocks, `check-clocks` |
| port registers from the mean | 35 ps | 9.6 ps | sign-off clocks |
| SLVT share | at most 28% of cells | 7.2% | `check-census-final` |
| static IR drop | 3% per rail | 0.69% (estimate: typical SRAM views), 149.4 mW | sign-off ir, power |
| DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean (SRAMs as black boxes) | sign-off drc, lvs |
| utilization | 58% at the start | 58.4% at the frozen netlist, 59.8% routed | specification, sign-off placement |
| cells | about 75,000 (ceiling 150,000) | 62,827 synthesized, `ENGINES` = 6 | synthesis |
| scan | 12 chains within 10% | 12 chains of 1,140 to 1,141 flops | `check-scan-final` |
| ECO reserve | 300 ps at the a-priori inputs | 383 to 430 ps | `check-eco-slack` |
| turnaround | at most 272 cycles | 266 | bench |
| throughput | at least 7.2 Gb/s | 7.2029 Gb/s | bench `workload` |
| router DRC | none | 0 | sign-off routing |

Bench, coverage and mutants: all twelve runs pass, and they cover 99.8% of lines
and 99.5% of branches. Of the drawn mutants 47 are caught and 2 were proved
equivalent by the command. Three survive, and each was shown by hand to change
no port (see the verification document).

## Open items

- The four-state run of `reset_both` fails on RTL assertions that fire before
  the first reset. The two-state runs, which sign-off uses, pass.
- Hold at FF keeps only 5.2 ps.

## Use

The test command is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
groups, the flow at full size through detailed routing with the flow and
floorplan checks, the final stage with the equivalence proof of the final
netlist, and the early sign-off of the placed design. It takes about 20 minutes
on this machine. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run in the two-state simulator |
| `make synth`, `floorplan`, `grid`, `place`, `cts`, `groute`, `route`, `final` | flow stages, each redone only when the content of its inputs changes |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | rebuild to GDS, write the views, run the whole sign-off command and the project's own checks |
| `make checks-final` | the project's own checks on the final layout |

The flow writes into `build/`, which should be a link to a folder outside the
checkout. The tools that each step uses, and their versions, are listed in
`tools/README.rst`. The sign-off command `signoff` is installed on the machine
and configured in `signoff/scd.toml`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, floorplan and budgets |
| `doc/interface.rst` | ports, registers and resets |
| `doc/floorplan_notes.rst` | outline, slots, grid, scan, clock tree and routing |
| `doc/verification.rst` | testbench runs, coverage, mutants and own checks |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/integration.rst` | what the top level provides and gets |
| `runs/` | run table and run records |
