# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after its second ECO round (R24: R22's route with R23's partition views)](runs/img/caryatid_lb_r24.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst), each made from the commit that
its row names. Figures that rest on the typical-only SRAM model are estimates.
R23 is the partition rebuilt with margin on `win_ready` (f4f17e1's flow) and
signed off; R24 is R22's routed top finished through R23's views (f47ec60's
flow) and signed off. The top's sign-off figures come from R24's `--release`
run at c91d352; rows that still name R20 come from R20's release run at
f92ea18. Flat timing and the clock figures are our own scripts on the final
netlists.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,401 um2) | R23, R20 |
| window rate within a line | 100 per 100 cycles | 100: the bench passes 25 of 25 items on R24 in its `--release` run, the window rate among them | R24, c91d352 |
| instances in all | about 194,000 | about 239,000 besides taps and fill: partition 23,950 routed (R17; R23 24,865 with taps), top 47,635 after the second ECO round (R20), against 18,505 for the partition at its first placement (R3) | R17, R23, R20 |
| partition setup | slack >= 0 | +36.7 ps at worst over FULL, PARK and SHIFT at SS, FF and TT in R23's sign-off run (R21 +37.2 ps); `win_ready` +76.0 ps at SS against its budget (R21 +37.4 ps) | R23, f47ec60 |
| partition hold | slack >= 0 | +10.3 ps at worst in R23's sign-off run (R21 +12.2 ps); `win_ready` +47.9 ps at FF against its budget (R21 +34.5 ps) | R23 |
| top setup, FULL | slack >= 0 | R24: +10.6 ps at SS (cycle 4, `u_barrel.return_data[459]` into `u_port3`); PARK +263.8 ps, SHIFT +585.2 ps; slack passes 54 of 54 items | R24 `--release` run, c91d352 |
| top hold | slack >= 0 | R24: +7.8 ps at FF in FULL (`scan_in[5]` into port 1's chain), +8.0 ps in PARK and SHIFT, +21.5 ps at SS; `win<i>_ready` +9.7 ps or more at FF (flow) | R24 `--release` run, c91d352 |
| flat timing across both levels | slack >= 0 | R24 with R23, final netlists and SPEF: pass in FULL, PARK and SHIFT at SS and FF; FULL setup +7.9 ps at SS (`u_port3/u_read.ret_q[75]`, cycle 4), hold +21.5 ps at SS and +7.1 ps at FF (`u_bm.g_camera[5].open_width[5]`, a partition output into the buffer manager); PARK setup +267.9 ps, SHIFT +585.2 ps. R20 with R17 had failed (-52.8 ps setup, -7.2 ps hold) | R24 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins from R19) | worst 305.7 ps (`u_barrel.bank_addr[78]` scan enable); electrical passes 19 of 19 items | R24 `--release` run, c91d352 |
| top router violations, DRC, LVS | 0 | 0 after R24's second ECO round (the router's report); drc passes 3 of 3 items (411 windows), lvs 7 of 7, routing 6 of 6 (0 opens, 0 shorts) | R24 `--release` run, c91d352 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | flat on R24's finals with R23, FULL and PARK: 525.8 ps and 135.9 ps at SS (skew over the limit), 334.6 ps and 98.0 ps at FF (R20: 127.2 ps at SS) | R24 (own script) |
| SRAM clock pins ahead of the registers | about 50 ps | 53.5 ps SS, 47.4 ps FF, flat on R24's finals | R24 (own script) |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only): partition 24,261 cells, top 48,002 | own check on R23 and R24 |
| static IR drop | 1% partition, 2% top | partition 0.18% (R17); top 1.53% VDD (10.7 mV), 1.50% VSS (10.5 mV) on R24 (ir 2 of 2 in its `--release` run; estimate, static with ideal supplies at the M9 pins) | R17; R24, c91d352 |
| power on the workload | none | partition 6.73 mW (R23 sign-off run); top 295.12 mW with the eight partitions counted at 6.729 mW each (R24, `--record --only power`, estimate, typical SRAM model), now the record's row | R23; R24, c00c4bd |
| channels between partitions | <= 12 um | 11.88 um | own check on R24 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps after the second ECO round | own check on R24 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on R24's and R23's final netlists | own simulation, R24, b01ec6c |
| mutants, coverage | 85%; 90% lines and branches | pass at both levels (top: R24's `--release` run, mutants 90% in both draws, lines 99.3%, branches 99.2%; partition: R23's release run) | R24; R23 |

## Status

The partition is signed off: R23's database gave `SIGNOFF PASS lb_port` (27
passed) in a `--record` run on f47ec60's files, and `signoff run --release`
on 0c27da0's files gave `SIGNOFF PASS lb_port` (28 passed; runs/r23_ready_margin.rst).
The fresh clone's partition, R25 (the same netlist as R23, built by make),
gave `SIGNOFF PASS lb_port` (28 passed) under the release bars at 6a008e8.

The top is signed off on R24: `signoff run --release` on R24's database
(R22's routed top finished through R23's views) with R23's partition gave
`SIGNOFF PASS caryatid_lb` (30 passed; not applicable: frozen, antenna,
rebuilt, faults) at c91d352, with setup +10.6 ps and hold +7.8 ps at worst
(runs/r23_ready_margin.rst). R24 is not a release build: its placement and
route come from earlier commits' flows.

The release build is not signed off. A fresh clone rebuilt the top by make
(R26, runs/r25_fresh_clone.rst): two ECO rounds closed its timing, and
`make caryatid_lb-signoff` under the release bars gave `SIGNOFF FAIL
caryatid_lb` (27 passed; failed: clocks, levels, record), with setup +10.4 ps
and hold +4.4 ps. `clocks` is a real miss: one leaf of the top's clock tree,
routed through about 1.1 kohm of M2 and M3, reached 64.9 ps of slew at 10
register clock pins at TT against 60 ps. `levels` and `record` came from
starting the partition's run beside the top's, so that the top's run found
no partition run (its power then left out the eight partitions); run alone
afterwards, both pass (295.1 mW). A clock-leaf ECO stage (1ac10d6, 31a18b0)
split that leaf: R27 reads 19.6 and 26.1 ps on its halves at SS (69.9 ps
before), setup +9.7 ps and hold +4.8 ps on the flow's extraction, 0 router
violations. R27 has had no complete sign-off run, so release 1.0 is not cut.
Our own checks on R26 and R25 pass except the flat clock skew (below).

Closed in this round:
- R26's timing through two ECO rounds, in sign-off: setup +10.4 ps at SS (cycle 4), hold +4.4 ps at FF (`win7_ready`); drc, lvs, routing, electrical, ir (VDD 1.61%, VSS 1.76%, estimate) and slack pass on the release build.
- `make signoff` runs each level's sign-off with the release bars (`--release -j 12`).
- Our flat timing on R26 with R25 passes in FULL, PARK and SHIFT at SS and FF (FULL +7.5 ps setup at SS, +7.2 ps hold at FF); scan shift, four-state, the gate-level FULL-PARK-FULL run, the barrel proof, window-clock timing, SLVT share and the floorplan checks pass.
- The partition's own clock check measured SHIFT with `scan_en` held, so OpenSTA passed no edge through its clock gates and 1,800 sinks read as unclocked; it now frees `scan_en` as the flat check does, and passes.
- `make ci` runs its four parts side by side (`make -j3 ci`).

Open (each with its figure in `signoff/pending` where it has one):
- The core clock's flat skew: 134.7 ps at SS over both levels' registers on R26 against 100 ps (90.3 ps at FF; R24 135.9 ps), row `clock_skew`. The tree's partition branches (mostly wire) and the top's register tree (mostly cells) track the corners apart.
- Release 1.0 (doc/release.rst): R27 needs `make caryatid_lb-signoff` (about 2.5 hours) and then `make handoff`; the clone's `make handoff` on R26 was stopped when R27's finish replaced its inputs.
- The record's rows other than power are R20's (each within its tolerance of R24's and R26's figures); no `--record` run has renewed them.

The figures of this README come from the runs that each row names: R23 and
R24 in the table, R25 to R27 in this section (runs/r25_fresh_clone.rst).

## Use

The test command that `.ci/run` calls is `make -j3 ci`. Its four parts run side by side:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

`make signoff` rebuilds both levels from RTL to GDS, the top's ECO included,
runs `signoff run --release` on the partition and then on the top (the top's
`levels` check reads the partition's run, so the two must not overlap), and
then our own simulations and checks (`make verify checks`). `make handoff` builds the hand-off views of both final
databases into `build/handoff` (see doc/integration.rst).

Other targets: `make lb_port-place`, `make caryatid_lb-floorplan` and so on by
stage, `make lb_port-views`, `make caryatid_lb-eco` and `make caryatid_lb-eco2` (the two ECO rounds on the routed top), `make caryatid_lb-eco-clock` (the clock-leaf ECO after them),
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
| `doc/` | specification, interface, design review, models, verification, integration notes, release note |
| `runs/` | the run table, run records and layout pictures |
