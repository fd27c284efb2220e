# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after detailed route (R18)](runs/img/caryatid_lb_r18.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst), each made from the commit that
its row names. Figures that rest on the typical-only SRAM model are estimates.
The top's figures of R18 come from the flow's own reports (the partitions as
their views); the top has had no sign-off run since R14, on the RTL before the
barrel change.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,401 um2) | R17, R18, 0aba9e3 |
| window rate within a line | 100 per 100 cycles | 100 | R17 bench |
| instances in all | about 194,000 | about 236,000 besides taps: partition 23,950 routed (R17), top 44,316 at placement (R18), against 18,505 for the partition at its first placement (R3) | R17, R18 |
| partition setup, FULL at 888.9 ps | slack >= 0 | +21.3 ps SS, +133.5 ps FF, routed | R17 |
| partition hold, FULL | slack >= 0 | +23.4 ps SS, +10.0 ps FF | R17 |
| partition setup, PARK / SHIFT | slack >= 0 | +141.3 ps / +599.8 ps | R17 |
| top setup, FULL | slack >= 0 | -119.3 ps at SS after detailed route, cycle 4 (return slot select and crossing to the partition); cycles 1 to 3 at +40.1, +102.2, +74.7 ps; flow report with the partitions as views (R14, before the barrel change: -77.4 ps on cycle 2) | R18 |
| top hold | slack >= 0 | -7.2 ps SS, -6.9 ps FF on scan shift paths between barrel registers; window inputs +1.9 ps at FF (R15: -26.6 ps) | R18 |
| top slew | 320 ps (Liberty) | 67 pins over 320 ps at SS after detailed route (428.0 ps worst), on the barrel's select nets; the ECO has not run | R18 |
| top router violations | 0 | 0 after detailed route (R15: 4 shorts on M6) | R18 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | 496.6 ps, 88.6 ps SS; 320.9 ps, 75.6 ps FF, estimated wires after the tree | R18 |
| SRAM clock pins ahead of the registers | about 50 ps | 40.7 ps SS, 31.2 ps FF, estimated wires | R18 |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only) | own check on R12 and R5 |
| static IR drop | 1% partition, 2% top | partition 0.18%; top 1.68% (11.8 mV) on the R12 database (estimate) | R17; R14 |
| power on the workload | none | partition 6.90 mW; top 294.2 mW on R12 (estimate) | R17; R14 |
| channels between partitions | <= 12 um | 11.88 um | own check on R18 placement |
| M7 tracks reserved | one third | 33.2% | own check on R18 placement |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps on the R12 and R15 final netlists (not yet on R18's) | own simulation |
| mutants, coverage | 85%; 90% lines and branches | not judged: the bench's `park` run fails (below) | R16, R17 |

## Status

Neither level is signed off at this commit. The partition's last run, R17 on
its rebuilt database, fails only where the top's bench fails: the `park` run's
new sweep of a core reset across a clock switch finds the core clock paused
for 8.4 to 11.1 ns inside a reset, against the 8 ns that the interface
allows, so bench, coverage, mutants and gate-level simulation fail at both
levels. That miss is in the top's clock switch (`lb_clock_switch`) or in the
interface's figure, and is listed in `signoff/pending`, with the test kept.
The top was rebuilt on the barrel change to detailed route (R18) and has had
no ECO or sign-off run on it yet.

Closed in this round:
- The outline is fixed at its frozen die in both levels' floorplans and held by the specification's die area limits (R17, R18).
- The bank access is registered by bank on both sides of the barrels (8bb405a, 7db8d4a), proven equal to the frozen barrel at its ports by k-induction and a BMC of depth 12, reviewed once more (DR-17 to DR-26 in doc/design_review.rst), and the bench's logs are unchanged by it. Cycle 2 went from -77.4 ps (R14) to +141.8 ps at global route.
- The four-state run passes on the synthesized netlists and on R18's routed top netlist with R17's final partition: every synchronous clear is a final library gate on D (98ffbf3).
- The partition's timing views exist for each mode at each corner, written on one thread (write_timing_model on four threads filled some tables with values of 1e21); the top's mode constraints take out the view arcs that each mode's pixel mux leaves unclocked, and SHIFT budgets the camera inputs on `clk_scan`.
- The top's clock tree: partitions on repeated branches with a buffer at each `clk_core` pin, balanced to the top's registers within 12 ps at SS; bank mux selects on the SRAM tree. The window inputs now pass through the views after detailed route (+6.6 ps setup SS, +1.9 ps hold FF, R18).
- No top cell between a partition and the die edge drives across the partition (the net of R12's four M6 shorts): cells are moved out after each repair, and the floorplan check has a test for it that fails on R12's database.
- `make handoff` builds GDS, LEF, per-mode Liberty, netlists, SPEF, plain and boundary SDC and a manifest, and reads them back (run on copies of the R15 and R5 finals); doc/integration.rst gives the SoC team's notes.
- The reset rules of the specification stand beside their bench runs in doc/verification.rst.
- The stage scripts share their set-up from flow/setup.tcl (24b33d4), checked stage by stage for identical results; the next make rebuilds both levels from the floorplan.
- The four M6 shorts of R12 and R15 are gone: R18 routed with no violation.

Open (each with its figure in `signoff/pending`):
- Cycle 4 of the bank access (return barrel and the crossing to the partitions): -119.3 ps at SS after detailed route (R18), from a return slot copy to a partition's `bank_ret`; the return barrel's select tree now sits in series at the start of cycle 4.
- The bench's `park` run (above).
- The top's slew: 67 pins over 320 ps at SS after detailed route (428.0 ps worst), on the barrel's select nets; the ECO has not run.
- Flat timing on R18's routed netlist: FULL setup -322.8 ps at SS (a long unrepaired hop into `u_port0` and the partition's hold buffers on `bank_ret`), hold -8.1 ps at FF in every mode.
- The ECO stage and a complete sign-off run of the rebuilt top, with `--record`; the scan shift and the gate-level mode switch on its final netlists.
- The hold misses after detailed route (-7.2 ps SS, -6.9 ps FF, scan shift paths in the barrel), which the ECO's hold repair covers.
- Release 1.0: `make handoff` on signed-off databases, `signoff run --release`, a fresh clone's `make signoff`.

This README was brought up to date at commit c820a82; each figure names its run.

## Use

The test command that `.ci/run` calls is `make ci`. It runs:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

`make signoff` rebuilds both levels from RTL to GDS, the top's ECO included,
runs `signoff` on each level, and then our own simulations and checks (`make
verify checks`). `make handoff` builds the hand-off views of both final
databases into `build/handoff` (see doc/integration.rst).

Other targets: `make lb_port-place`, `make caryatid_lb-floorplan` and so on by
stage, `make lb_port-views`, `make caryatid_lb-eco` (the ECO on the routed top),
`make model` (the Murphi models, outside CI), `make verify` (scan shift,
four-state, mode switch and the barrel proof), `make checks` (flat timing,
flat clock figures, SLVT share, floorplan and M7 reserve, window-clock timing).
Results go to `build/`, which may be a link to a cache folder.

Required tools: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, SBY with Yices, KLayout, Python 3 with pytest, and
rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | our simulation model of `fakeram_256x128` |
| `tb/` | the self-checking testbench of `caryatid_lb` |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the model's tests and their cases |
| `constraints/` | SDC by level and mode, scan ports apart, and one flow SDC per level |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts for scan, pins, macros and registers, the hand-off rules, settings |
| `verify/` | our own checks: scan shift, four-state, gate-level mode switch, barrel proof, flat and window-clock timing |
| `signoff/` | the specification's limits, the sign-off configuration of each level, pending items |
| `doc/` | specification, interface, design review, models, verification, integration notes |
| `runs/` | the run table, run records and layout pictures |
