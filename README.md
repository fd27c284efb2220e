# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after detailed routing](runs/img/caryatid_lb_route.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst); the commit is the one each run
was made from. Figures that rest on the typical-only SRAM model are estimates.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| window rate within a line | 100 per 100 cycles | 100 | R9 bench, 2ddf11e |
| instances in all | about 194,000 | 192,312 besides taps (partition 18,505, top 44,272) at placement | R2b, R3, 7cf79ff |
| partition setup, FULL at 888.9 ps | slack >= 0 | +21.7 ps SS, +150.4 ps FF, routed | R9, 2ddf11e |
| partition hold, FULL | slack >= 0 | +13.8 ps SS, +3.5 ps FF | R9, 2ddf11e |
| partition setup, PARK / SHIFT | slack >= 0 | +187.5 ps / +564.3 ps | R9, 2ddf11e |
| top setup, FULL | slack >= 0 | -77.4 ps at SS after detailed route, extracted (estimate); -40.6 ps at global route | R12, 235e06c |
| top hold, FULL | slack >= 0 | -26.5 ps FF (win0_ready), -14.5 ps SS (scan_in[33]) after detailed route (estimate) | R12, 235e06c |
| top router violations | 0 | 4 shorts on M6 at u_port6 | R12, 235e06c |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | 485 ps, 35.6 ps SS; 337 ps, 58.7 ps FF after the top's tree (estimated wires) | R12, 235e06c |
| SRAM clock pins ahead of the registers | about 50 ps | 42.9 ps SS, 28.3 ps FF, 5 ps spread (estimated wires) | R12, 235e06c |
| pixel clock insertion, skew | <= 350 ps, <= 80 ps | 134 ps, 9.9 ps routed | R9 |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only) | own check, b30a26d |
| static IR drop | 1% partition, 2% top | partition 0.16%; top not run | R9 |
| partition power on the workload | none | 6.79 mW | R9 |
| starting utilization | 58% partition, 46% top | 58.0%, 46.0% | R2b, R3 |
| outline | 1.6:1 | 564.2 x 353.4 um die | R2b |
| channels between partitions | <= 12 um | 11.88 um | R11 floorplan, fabb37d |
| M7 tracks reserved | one third | 33.2% | R2b |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps on the synthesized netlists | own simulation, adcafb1 |
| mutants, partition | 85% | 90% (27 of 30), control 18 of 20 | `--only mutants`, c888eb6 |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | CI, 03a86c1 |
| coverage | 90% lines and branches | 99.1%, 99.0% on the partition | R9 |

## Status

The design is not signed off: no level has a `SIGNOFF PASS`. The partition's
last full run (R9) was OPEN only on mutants, which the bench now passes, and
the top is routed to GDS (R12) with 4 router shorts and setup and hold misses, and has no sign-off run yet. Its own scan shift simulation passes through all 34 chains on the R11 tree.

The RTL is frozen at commit 7cf79ff, where it last changed. The top's own
checks called for no RTL change so far. Any later change needs a reason from a
report, a review or a failing test.

Closed:
- Specification, interface, design review table, reference model, Murphi models of the group protocol.
- Full-size RTL of both levels (`RETURN_DEPTH` = 3) and a testbench of twelve runs that passes, with the mutant bars of both levels met.
- Constraints for FULL, PARK and SHIFT at both levels; `signoff --early` gives PARTIAL on both, coverage is in CI.
- The partition is routed to GDS, and its full sign-off run passes every check but mutants (since met by the bench) and record (a stale pending row).
- The top's clock trees: the core tree balanced to the partitions' registers through their routed views, the SRAMs on a tree of their own 39 ps early, `clk_scan` balanced so that the partitions' pixel chains are clocked with the top's registers.

Open (each with its figure in `signoff/pending`):
- The top's routing. Its first detailed routes stopped at pin access, because every second partition sat 24 nm off the top's M5 tracks (R10), and then on 45 SRAM nets, because the SRAM pins sat 18 nm off the M4 tracks (R11). Both are fixed in the floorplan. The rebuilt top (R12) is routed, filled and streamed to GDS with 4 router shorts left, and its sign-off run has not been made.
- The top's setup after detailed routing, -77.4 ps on the paths between the barrel and the SRAMs (R12, extracted), and the hold on the `win<i>_ready` inputs at FF, where the partitions' registers run 20 ps behind the top's at FF while level at SS.
- Flat timing across both levels (PARK hold on the park state synchronizer, SHIFT camera input budgets) and the flat clock checks, run only on the top's tree with estimated wires.
- The four-state simulation of the synthesized netlists keeps one X through a mapped reset.
- The top's IR analysis with each partition's power, the top's sign-off run, and the gate-level mode-switch simulation of the final netlists.
- The hand-off target (`make handoff`) does not build the views yet, and the flow's stage scripts repeat their set-up lines.

The figures above come from the commits named in the table; this README was last brought up to date at commit 441869b.

## Use

The test command that `.ci/run` calls is `make ci`. It runs:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

Other targets: `make place` (both levels through placement), `make lb_port-place`,
`make caryatid_lb-floorplan` and so on by stage, `make model` (the Murphi models,
outside CI), `make verify` (our own scan, four-state and mode-switch simulations), `make checks` (flat timing, flat clock figures, SLVT share, floorplan and M7 reserve), `make caryatid_lb-route` and `make caryatid_lb-finish` for the top's route, GDS and SPEF, and `make signoff` (both levels and our own scripts).
Results go to `build/`, which may be a link to a cache folder.

Required tools: the `signoff` command (the project's sign-off; only its
`SIGNOFF PASS` counts as signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and rumur for
`make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | our simulation model of `fakeram_256x128` |
| `tb/` | the self-checking testbench of `caryatid_lb` |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the model's tests and their cases |
| `constraints/` | SDC by level and mode, scan ports apart, and one flow SDC per level |
| `flow/` | Yosys and OpenROAD stages, OpenDB scripts for scan, pins and macros, settings |
| `verify/` | our own simulations: scan shift, four-state, gate-level mode switch |
| `signoff/` | the specification's limits, the sign-off configuration of each level, pending items |
| `doc/` | specification, interface, design review, models, verification |
| `runs/` | the run table, run records and layout pictures |
