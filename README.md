# Sausalito-SCD

Sausalito-SCD is the soft-output constraint decoder of a hard-disk read channel.
It runs max-log BCJR over the 16-state bit-level trellis of the drive's RLL/MTR
constraint, between the parallel detector and the LDPC decoder. Six engines each
own one lane and retire one channel bit per cycle, so the block does 7.2 Gb/s of
trellis work at 1.2 GHz. It is one flat ASAP7 block with 42 SRAM macros, timed at
the SS corner (0.63 V, 100 C).

![Placed layout](runs/scd_placed.png)

**Status: not signed off.** The design is placed at full size. Clock tree,
routing and the whole sign-off are not done yet, and every open item is listed in
`signoff/pending`.

## Targets and results

Figures come from commit `c1a7f4e` (RTL of `d4ce333`), placement run `place_02`
(see `runs/`), unless a row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 833 ps at SS | +28.6 ps worst setup slack, ideal clocks | placement `place_02` |
| cells | about 75,000 (ceiling 150,000) | 62,738, 42 macros | synthesis |
| SLVT share | at most 28% of cells | 10.2% | synthesis |
| utilization | 58% at the start | 58.0% floorplan, 59.1% placed | `place_02` |
| scan | 12 chains within 10% | 12 chains, 0.1% spread | `place_02` |
| setup and hold uncertainty | 25 ps, 8 ps | in the SDC | |
| port budgets | 375/333 ps, 333 ps, 3.3 ns | in the SDC, from the mean arrival | |
| core skew | 60 ps | not measured (no clock tree yet) | |
| static IR drop | 3% per rail | not measured | |
| turnaround | at most 272 cycles | 266 by design | specification |
| throughput | 7.2 Gb/s | see the bench | |

## Use

The test command is

    make ci

It runs the sign-off command's lock, design and testbench groups, the flow at
full size through placement with its floorplan and scan checks, and the early
sign-off of the placed design. Other targets:

| target | what it does |
|---|---|
| `make bench` | every testbench run in the two-state simulator |
| `make synth`, `floorplan`, `grid`, `place` | flow stages, each redone only when its inputs change |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make flow-picture` | layout picture of the placed design |

The flow writes into `build/`, which should be a link to a folder outside the
checkout. The tools that each step uses, and their versions, are listed in
`tools/README.rst`. The sign-off command `signoff` is installed on the machine
and configured in `signoff/scd.toml`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, structure, floorplan and budgets |
| `doc/interface.rst` | ports, registers and resets |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/floorplan_notes.rst` | outline derivation, slots, grid and scan |
| `runs/` | run table and run records |
