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
The top's figures of R20 come from its release run at f92ea18 (R17's
partition beside it, in one build folder) and from the flow's reports after
the second ECO round; both read the partition through the views as written
then, which were kinder than its layout (see Status). R23 is the partition
rebuilt with margin on `win_ready` (f4f17e1's flow) and signed off; R24 is
R22's routed top finished through R23's views (f47ec60's flow); flat
timing is our own script on the final netlists.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,401 um2) | R23, R20 |
| window rate within a line | 100 per 100 cycles | 100 | R20 release run's bench |
| instances in all | about 194,000 | about 239,000 besides taps and fill: partition 23,950 routed (R17; R23 24,865 with taps), top 47,635 after the second ECO round (R20), against 18,505 for the partition at its first placement (R3) | R17, R23, R20 |
| partition setup | slack >= 0 | +36.7 ps at worst over FULL, PARK and SHIFT at SS, FF and TT in R23's sign-off run (R21 +37.2 ps); `win_ready` +76.0 ps at SS against its budget (R21 +37.4 ps) | R23, f47ec60 |
| partition hold | slack >= 0 | +10.3 ps at worst in R23's sign-off run (R21 +12.2 ps); `win_ready` +47.9 ps at FF against its budget (R21 +34.5 ps) | R23 |
| top setup, FULL | slack >= 0 | R24 after its second ECO round, flow extraction through R23's views: +10.6 ps at SS (cycle 4 into `u_port3/bank_ret[75]`), `win<i>_ready` +10.4 ps or more; no sign-off run of R24. R20's release run read +7.5 ps through R17's written views, which were kinder than the layout | R24, R20 |
| top hold | slack >= 0 | R24 after its second ECO round: +8.0 ps at FF (`cam4_dtype[4]` into `u_port4`), +21.5 ps at SS; `win<i>_ready` +9.7 ps or more at FF; no sign-off run of R24 (R20's release run: +2.4 ps) | R24, R20 |
| flat timing across both levels | slack >= 0 | R24 with R23, final netlists and SPEF: pass in FULL, PARK and SHIFT at SS and FF; FULL setup +7.9 ps at SS (`u_port3/u_read.ret_q[75]`, cycle 4), hold +21.5 ps at SS and +7.1 ps at FF (`u_bm.g_camera[5].open_width[5]`, a partition output into the buffer manager); PARK setup +267.9 ps, SHIFT +585.2 ps. R20 with R17 had failed (-52.8 ps setup, -7.2 ps hold) | R24 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins from R19) | none over the limit: electrical passes 19 of 19 items | R20 release run |
| top router violations | 0 | 0 after R24's second ECO round (the router's report); the floorplan check's test for top nets crossing a partition passes on R24. R20's release run: routing passes 6 of 6 items | R24, R20 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | flat on R24's finals with R23, FULL and PARK: 525.8 ps and 135.9 ps at SS (skew over the limit), 334.6 ps and 98.0 ps at FF (R20: 127.2 ps at SS) | R24 (own script) |
| SRAM clock pins ahead of the registers | about 50 ps | 53.5 ps SS, 47.4 ps FF, flat on R24's finals | R24 (own script) |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only): partition 24,261 cells, top 48,002 | own check on R23 and R24 |
| static IR drop | 1% partition, 2% top | partition 0.18% (R17); top: the ir check passes (2 of 2 items) in R20's release run (estimate) | R17; R20 |
| power on the workload | none | partition 6.73 mW (R23 sign-off run; R21 6.74 mW); top 296.63 mW with the eight partitions counted (R20 release run, estimate, typical SRAM model; the record holds 241.44 mW from a run that counted no partition) | R23; R20 |
| channels between partitions | <= 12 um | 11.88 um | own check on R24 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps after the second ECO round | own check on R24 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on R20's final netlists | own simulation, R20 |
| mutants, coverage | 85%; 90% lines and branches | pass at both levels; five mutants survive at the top | R20 release run; R17 release run |

## Status

The partition is signed off: R23's database gave `SIGNOFF PASS lb_port` (27
passed) in a `--record` run on f47ec60's files, and `signoff run --release`
on 0c27da0's files gave `SIGNOFF PASS lb_port` (28 passed; runs/r23_ready_margin.rst).
The top is not signed off: R24, R22's routed top finished through R23's
views, passes the flow's own timing and our flat timing in every mode, and no
sign-off run of it exists yet.

Closed in this round:
- Why the top's `win<i>_ready` inputs could not close (R22, -14.7 ps setup at SS and -6.8 ps hold at FF): on every port setup at SS plus hold at FF was below zero, so no buffer at the top could mend both. Read on R22's extraction, the partitions' registers are clocked up to 16 ps before the top's reference register at SS and up to 9 ps after it at FF (their branches of the tree are mostly wire, the top's register tree mostly cells), and the clock root shared by the reference register and the partition pin gets no reconvergence credit (38.1 ps at SS, 20.8 ps at FF), since the input delay counts from a reference pin.
- The partition now builds `win_ready` with margin at that interface (flow SDC only; the modes' SDC keep the budget): R23 has +76.0 ps setup at SS and +47.9 ps hold at FF on it against the budget (R21 +37.4 and +34.5 ps), and on R24 every port's window (setup plus hold) is 21.6 to 46.5 ps wide (R22 -3.1 to -11.7 ps).
- R23 signed off and recorded; the ECO passes a clean round's database through without a second detailed route.
- R24 finished (two ECO rounds, finish): the flow reads every class positive through R23's views (setup +10.6 ps at SS, hold +8.0 ps at FF, no limit or router violation), and our flat timing passes in FULL, PARK and SHIFT at SS and FF (FULL +7.9 ps setup, +7.1 ps hold at FF); the flat_timing row of `signoff/pending` is closed.

Open (each with its figure in `signoff/pending` where it has one):
- The top (R24): a `--record` run beside R23's partition run (whose report in the build folder says PASS), then a `--release` run; `make handoff` on its finals.
- The core clock's flat skew on R24's finals: 135.9 ps at SS over both levels' registers against 100 ps (98.0 ps at FF).
- The tree's corner tracking between the partition branches and the top's register tree (above) stays; the partition's margin covers it on `win_ready`, not elsewhere.
- The record's top power row (241.44 mW) counts no partition.
- Release 1.0: `make handoff` on signed-off databases, a fresh clone's `make signoff` (about 7 hours with both sign-off runs, longer than one working session here), the release note. The top's own hand-off Liberty is written as `write_timing_model` gives it, without the partition views' mends.

What the release runs at f92ea18 said (R20's top and R17's partition in one
build folder, the written views; runs/r21_partition_views.rst):
`SIGNOFF PASS lb_port` (28 passed) and `SIGNOFF FAIL caryatid_lb` (29 passed,
only record failed: power 296.63 mW against the recorded 241.44 mW, which
counted no partition).

This README was brought up to date at the commit that records R23's
partition sign-off and R24's finish and flat timing; each figure names its run.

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
