# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after its clock tree](runs/img/caryatid_lb_cts.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst); the commit is the one each run
was made from. Figures that rest on the typical-only SRAM model are estimates.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| window rate within a line | 100 per 100 cycles | 100 | bench workload, 03a86c1 |
| instances in all | about 194,000 | 192,312 besides taps (partition 18,505, top 44,272) at placement | R2b, R3, 7cf79ff |
| partition setup, FULL at 888.9 ps | slack >= 0 | +21.7 ps at SS, sign-off on the routed partition | R7, 7360588 |
| partition hold, FULL | slack >= 0 | +13.8 ps SS, +3.5 ps FF | R7, 7360588 |
| partition setup, PARK | slack >= 0 | +187.5 ps at SS | R7, 7360588 |
| top setup, FULL | slack >= 0 | -123 ps at global route, estimated wires (estimate) | R6, 7360588 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | 552 ps, 60 ps at SS after the top's tree (estimated wires); flat check on the earlier tree failed | R6, e31464d |
| pixel clock insertion, skew | <= 350 ps, <= 80 ps | 134 ps, 9.9 ps routed | R7 |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only) | own check, e31464d |
| static IR drop | 1% partition, 2% top | partition 0.16%; top not run | R7 |
| starting utilization | 58% partition, 46% top | 58.0%, 46.0% | R2b, R3 |
| outline | 1.6:1 | 564.2 x 353.4 um die | R2b |
| channels between partitions | <= 12 um | 12.0 um | R2b |
| M7 tracks reserved | one third | 33.2% | R2b |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps on the synthesized netlists | own simulation, adcafb1 |
| mutants (top bench) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | CI, 03a86c1 |
| coverage | 90% lines and branches | 99.3%, 99.2% | bench upkeep run, 03a86c1 |

## Status

The design is not signed off: no level has a `SIGNOFF PASS`.

Closed:
- Specification, interface, design review table, reference model, Murphi models of the group protocol.
- Full-size RTL of both levels (`RETURN_DEPTH` = 3) and a testbench of eleven runs that passes, with the top's mutant bars met.
- Constraints for FULL, PARK and SHIFT at both levels; `signoff --early` gives PARTIAL on both.
- Both levels placed on their floorplans with setup met at SS. The partition is routed to GDS, and its sign-off run passes slack, clocks, electrical, routing, DRC, LVS, grid, power and IR.

Open (each with its figure in `signoff/pending`):
- The top: SRAM clocks are not yet early, global routing overflows (466 gcells), so no routed database, GDS or sign-off run exists; flat timing and the flat clock figures across both levels fail on the top's first tree.
- The partition: mutants at 25 of 30 (bar 26, survivors unreachable from the ports), the record check, FF hold margin of 3.5 ps against the 4 to 6 ps that flat timing takes off, and a full run against the current bench.
- The four-state simulation of the synthesized netlists keeps one X through a mapped reset.
- The top's IR analysis with each partition's power; coverage in CI from RTL freeze, which is not declared.
- The hand-off target (`make handoff`) does not build the views yet, and the flow's stage scripts repeat their set-up lines.

The figures above come from the commits named in the table; this README was last brought up to date at commit a6e1b15.

## Use

The test command that `.ci/run` calls is `make ci`. It runs:

- `signoff run` with `--only lock,design,bench,mutants` on the top and `--only lock,design,bench` on the partition;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

Other targets: `make place` (both levels through placement), `make lb_port-place`,
`make caryatid_lb-floorplan` and so on by stage, `make model` (the Murphi models,
outside CI), `make verify` (our own scan, four-state and mode-switch simulations), `make checks` (flat timing, flat clock figures, SLVT share), and `make signoff` (both levels and our own scripts; the top fails until it is routed).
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
