# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after the second ECO round (R20)](runs/img/caryatid_lb_r20.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst), each made from the commit that
its row names. Figures that rest on the typical-only SRAM model are estimates.
The top's figures of R20 come from its sign-off run at d19d51c and from the
flow's own reports after the second ECO round (the partitions as their
views); the partition's from its sign-off run at a57eaaa on R17's database;
flat timing is our own script on the final netlists.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,401 um2) | R17, R20 |
| window rate within a line | 100 per 100 cycles | 100 | R20 sign-off bench |
| instances in all | about 194,000 | about 239,000 besides taps and fill: partition 23,950 routed (R17), top 47,635 after the second ECO round (R20), against 18,505 for the partition at its first placement (R3) | R17, R20 |
| partition setup, FULL at 888.9 ps | slack >= 0 | +21.3 ps SS, +133.5 ps FF, routed | R17 |
| partition hold, FULL | slack >= 0 | +23.4 ps SS, +10.0 ps FF | R17 |
| partition setup, PARK / SHIFT | slack >= 0 | +141.3 ps / +599.8 ps | R17 |
| top setup, FULL | slack >= 0 | +7.5 ps at SS in the sign-off run, cycle 4 (`u_barrel.return_data[500]` to `u_port3/bank_ret[116]`), then `win3_ready` +8.2 ps; cycles 1 to 3 at +91.9, +93.2, +46.3 ps in the flow's report (R19: -28.5 ps on cycle 4) | R20 |
| top hold | slack >= 0 | +2.4 ps at FF in FULL (`win7_ready`, `win4_ready`), +2.6 ps in PARK, in the sign-off run (R19: -6.7 ps on a scan shift path) | R20 |
| flat timing across both levels | slack >= 0 | FULL setup -52.8 ps SS (TNS -11,025.1 ps), into `u_port4/u_read.ret_q[72]`; hold -0.2 ps SS in FULL and -7.2 ps FF in every mode (`u_port2/u_packer.bm_open` into `u_bm.g_camera[2].open`, a partition register into the buffer manager); PARK setup +237.4 ps, SHIFT +577.2 ps; four-state pass (0 unknown) | R20 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins from R19) | none over the limit: the sign-off run's electrical check passes 19 of 19 items (R18: 67 pins after route) | R20 |
| top router violations | 0 | 0 after the second ECO round | R20 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | flat on the final netlists, FULL: 522.2 ps and 127.2 ps at SS (over the limit; the flow's estimate after the tree read 90.4 ps), 325.8 ps and 86.6 ps at FF | R20 (own script) |
| SRAM clock pins ahead of the registers | about 50 ps | 46.1 ps SS, 42.4 ps FF, flat on the final netlists | R20 (own script) |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only): partition 24,562 cells, top 47,634 | own check on R17 and R20 |
| static IR drop | 1% partition, 2% top | partition 0.18% (R17); top 1.68% (11.8 mV) on the R12 database (estimate); R20's sign-off run had not reported IR when this README was written | R17; R12 |
| power on the workload | none | partition 6.90 mW (R17 sign-off run); top 294.2 mW on R12 (estimate); R20's sign-off run passes its power check (13 of 13 items), its figure comes with the run's end | R17; R12 |
| channels between partitions | <= 12 um | 11.88 um | own check on R20 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps after the second ECO round | own check on R20 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on R20's final netlists | own simulation, R20 |
| mutants, coverage | 85%; 90% lines and branches | pass at both levels; five mutants survive at the top | R20 sign-off; partition a57eaaa |

## Status

The partition is signed off: `signoff run --record` on its R17 database, at
a57eaaa, gave `SIGNOFF PASS lb_port` with 27 checks passed (runs/r20_top_eco2.rst).
The top is not signed off at this commit. Its sign-off run on R20 at d19d51c
(`--record`, 9,665 s) ended `SIGNOFF FAIL caryatid_lb: 27 passed; failed:
slack, levels`. Slack failed only on R19's row in `signoff/pending`, which the
run showed to be stale: every timing item passed (FULL setup +7.5 ps at SS,
hold +2.4 ps at FF; PARK hold +2.6 ps at FF; SHIFT and TT with more); the row
is removed at a1360a5. Levels failed because the partition's passing run
(a57eaaa) was made in another build folder, so this run found no run of
lb_port on its GDS; `make signoff` runs both in one. Routing, IR (static),
DRC, LVS, electrical, clocks and the constraint checks passed; power
241.4 mW (estimate, typical SRAM model). Our flat timing and flat clock
check fail (below).

Closed in this round:
- Top setup and hold through the views (R20): a second ECO round on the first round's database and its own extraction took cycle 4 from -28.5 ps to +7.5 ps at SS and the scan shift hold miss from -6.7 ps to a pass; the ECO now reads its extraction before the SDC, so its port budgets count from the register that sign-off picks (the flow had read `win3_ready` 17.6 ps worse than sign-off); each window-ready input is set after the last hold repair (four hold buffers out, one in); the core scan chains' FULL budgets are in the ECO's hold repair.
- A complete sign-off run of the partition with `--record` (R17's database, a57eaaa): `SIGNOFF PASS`.
- Gate-level mode switch (3,430 windows, shortest phase 444.45 ps), four-state (0 unknown), scan shift (34 chains) and the floorplan check (14 of 14) pass on R20's final netlists and database.

Open (each with its figure in `signoff/pending`):
- The top's sign-off at one commit: R20's run failed only on the stale pending row (since removed) and on levels (the partition's run was in another build folder).
- The core clock's flat skew on R20's finals: 127.2 ps at SS over both levels' registers against 100 ps (86.6 ps at FF); the flow's estimate after the tree read 90.4 ps.
- Flat timing on R20's final netlists: FULL setup -52.8 ps at SS into the partitions' return registers, hold -7.2 ps at FF in every mode from the partitions' output registers into the buffer manager. The partition's views are kinder than its layout at its pins: on R19, `bank_ret[12]`'s setup arc was about 29.5 ps kinder than the flat path (one value, written at 0 ps input slew against the top's 41.6 ps); sign-off does not judge views against layout, so only our flat timing sees this (runs/r20_top_eco2.rst).
- Every flow stage after the tree reads its SDC before its parasitics, so its port budgets count from a register picked on the tree's cells alone; only the ECO is fixed. The partition's database is R17's, built before the stage scripts' shared set-up (24b33d4), and the top's R19 stages were built before this round's changes, so the next `make` rebuilds the partition, and then the top, from the floorplan.
- Release 1.0: `make handoff` on signed-off databases, `signoff run --release`, a fresh clone's `make signoff`.

This README was brought up to date at commit 445737a; each figure names its run.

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
stage, `make lb_port-views`, `make caryatid_lb-eco` and `make caryatid_lb-eco2` (the two ECO rounds on the routed top),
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
