# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after the ECO and its detailed route (R15)](runs/img/caryatid_lb_eco.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst); the commit is the one each run
was made from. Figures that rest on the typical-only SRAM model are estimates.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| window rate within a line | 100 per 100 cycles | 100 | R13 and R14 bench |
| instances in all | about 194,000 | 192,312 besides taps (partition 18,505, top 44,272) at placement; routed top 71,231 besides fill | R2b, R3, 7cf79ff; R12 |
| partition setup, FULL at 888.9 ps | slack >= 0 | +21.7 ps SS, +150.4 ps FF, routed | R13, 2427fa2 |
| partition hold, FULL | slack >= 0 | +13.8 ps SS, +3.5 ps FF | R13, 2427fa2 |
| partition setup, PARK / SHIFT | slack >= 0 | +187.5 ps / +564.3 ps | R13, 2427fa2 |
| top setup, FULL | slack >= 0 | -52.7 ps at SS, barrel to SRAM, after the ECO (estimate); -77.4 ps, 237 endpoints in the sign-off run before it | R15, d44ef8a; R14, 86dfe85 |
| top hold, FULL and PARK | slack >= 0 | -591.4 ps SS on clk_pix to clk_scan paths that only the partitions' views show; -47.5 ps SS on the pixel chains' scan inputs; -26.5 ps FF on win0_ready | R14, 86dfe85; R12 |
| top hold, SHIFT | slack >= 0 | -278.3 ps on pixel scan outputs (paths that only the views show); -18.9 ps FF on win0_ready; -12.4 ps SS on scan_in[33] | R14, 86dfe85 |
| top slew | 320 ps (Liberty) | 2 pins over at SS, 326.7 ps worst, after the ECO; 34 before | R15, d44ef8a; R14 |
| top router violations | 0 | 4 shorts on M6 at u_port6, before and after the ECO | R14; R15 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | 499.3 ps, 59.4 ps SS; 335.5 ps, 53.8 ps FF, flat, extracted | own check on R12, 541d668 |
| SRAM clock pins ahead of the registers | about 50 ps | 39.2 ps SS, 43.5 ps FF, flat, extracted | own check on R12, 541d668 |
| pixel clock insertion, skew | <= 350 ps, <= 80 ps | 103.6 ps, 9.9 ps SS, flat | own check on R12, 541d668 |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only) | own check on R12 and R5, 86dfe85 |
| static IR drop | 1% partition, 2% top | partition 0.16%; top 1.68% (11.8 mV) with each partition at 6.79 mW and each SRAM at 3 mW (estimate) | R13; R14 |
| power on the workload | none | partition 6.79 mW; top 294.2 mW (estimate) | R13; R14 |
| starting utilization | 58% partition, 46% top | 58.0%, 46.0%; routed 68.4% and 47.2% | R2b, R3; own check |
| outline | 1.6:1 | 564.2 x 353.4 um die (0.199 mm2) | R12 |
| channels between partitions | <= 12 um | 11.88 um | own check on R12 |
| M7 tracks reserved | one third | 33.2%, free of wires | own check on R12 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps on the final netlists before and after the ECO, 3,430 windows, none lost | own simulation, 2427fa2 (R12) and afeb970 (R15) |
| mutants, partition | 85% | 90% (27 of 30), control 18 of 20 | R13, 2427fa2 |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | R14 |
| coverage | 90% lines and branches | 99.1%, 99.0% on the partition; 99.3%, 99.2% on the top | R13; R14 |

## Status

`lb_port` is signed off: its full run R13 gives `SIGNOFF PASS` on every check
that applies. `caryatid_lb` is not: its first full run, R14 on the routed R12
database, gives `SIGNOFF FAIL` on routing (4 shorts), slack, electrical (slew),
constrained and record, with the other 25 checks passing. Each miss is a row
in `signoff/pending`.

The RTL is frozen at commit 7cf79ff, where it last changed. The top's own
checks called for no RTL change so far. Any later change needs a reason from a
report, a review or a failing test.

Closed:
- Specification, interface, design review table, reference model, Murphi models of the group protocol.
- Full-size RTL of both levels (`RETURN_DEPTH` = 3) and a testbench of twelve runs that passes, with the mutant bars of both levels met.
- Constraints for FULL, PARK and SHIFT at both levels; `signoff --early` gives PARTIAL on both, coverage is in CI.
- The partition: routed to GDS, timing views a corner a session, `SIGNOFF PASS` (R13).
- The top: clock trees, routing, fill, SPEF and GDS with the partitions merged (R12), and a full sign-off run (R14). IR drop 1.68% against 2%.
- Own checks on the final netlists: flat clock insertion and skew in every mode, SLVT share, floorplan, channels and the M7 reserve pass; the gate-level FULL-PARK-FULL simulation of the final netlists passes; scan shift passes through all 34 chains.

Open (each with its figure in `signoff/pending`):
- Setup between the barrel and the SRAMs, -52.7 ps at SS after the ECO (R15): the tree was balanced on estimated clock wires, and with extracted wires the SRAMs run 62 ps ahead of the barrel's registers at SS, and the slot select crosses the die over four buffers.
- The `win<i>_ready` inputs fail setup at SS and hold at FF: the partitions' registers run 36 ps ahead of the top's at SS on extracted wires, the top's budget carries the late derate of a 790 ps clock path, and the partition's own margins on that path are 24 ps and 14 ps. Flat timing reads the hold 23 ps worse still, because the top drives each partition's clock pin over a long unbuffered wire.
- Paths between clk_pix and clk_scan that only the partitions' views show (-591 ps hold in FULL and PARK, -278 ps in SHIFT): the views cannot see the pixel mux's select, and the 888.9 ps cap on set_max_delay cannot bound a 2.75 ns camera budget; the fix is a partition view for each mode.
- The ECO on the routed top (R15, `make caryatid_lb-eco`) took setup from -77.4 to -52.7 ps, cycle 3 to +11.1 ps, slew from 34 pins to 2, and added hold buffers on the pixel chains' scan inputs against their FULL budgets (-47.5 ps in R14); the 4 M6 shorts on `net8566` remain, since the net's driver sits south of `u_port6` and its loads north of it. Its detailed route needs 38 GB at its peak, so nothing else heavy can share the machine with it. The ECO'd top has no complete sign-off run yet: the one started on it ended with the working session.
- Flat timing fails in every mode on hold (-48.8 to -50.2 ps at FF on the window inputs) and in FULL on setup (-52.7 ps), after the ECO; the four-state simulation of the final netlists keeps unknowns through a mapped reset.
- The hand-off target (`make handoff`) does not build the views yet, and the flow's stage scripts repeat their set-up lines.

The figures above come from the commits named in the table; this README was last brought up to date at commit afeb970.

## Use

The test command that `.ci/run` calls is `make ci`. It runs:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

Other targets: `make place` (both levels through placement), `make lb_port-place`,
`make caryatid_lb-floorplan` and so on by stage, `make caryatid_lb-eco` (the ECO on the routed top), `make model` (the Murphi models,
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
