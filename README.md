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
The top's figures of R20 come from its release run at f92ea18 (R17's
partition beside it, in one build folder) and from the flow's reports after
the second ECO round; both read the partition through the views as written
then, which were kinder than its layout (see Status). R21 is the partition
rebuilt at 686bbe6; flat timing is our own script on the final netlists.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,401 um2) | R21, R20 |
| window rate within a line | 100 per 100 cycles | 100 | R20 release run's bench |
| instances in all | about 194,000 | about 239,000 besides taps and fill: partition 23,950 routed (R17; R21 24,754 with taps), top 47,635 after the second ECO round (R20), against 18,505 for the partition at its first placement (R3) | R17, R21, R20 |
| partition setup | slack >= 0 | +37.2 ps at worst over FULL, PARK and SHIFT at SS, FF and TT in R21's sign-off runs (R17 +21.3 ps) | R21, 686bbe6 |
| partition hold | slack >= 0 | +12.2 ps at worst in R21's sign-off run (R17 +10.0 ps) | R21 |
| top setup, FULL | slack >= 0 | +7.5 ps at SS in R20's release run through R17's written views (cycle 4 into `u_port3/bank_ret[116]`); through R17's mended views -53.1 ps, through R21's mended views -23.1 ps (`win3_ready` into `u_port3`), both read on R20's top with the flow's extraction | R20, R21 |
| top hold | slack >= 0 | +2.4 ps at FF in FULL in R20's release run; through R21's mended views -6.1 ps at FF (`u_port3/bm_wr_ctrl[1]` into `u_bm`, a partition output into the buffer manager) | R20, R21 |
| flat timing across both levels | slack >= 0 | with R17: FULL setup -52.8 ps SS (TNS -11,025.1 ps), into `u_port4/u_read.ret_q[72]`; hold -0.2 ps SS in FULL and -7.2 ps FF in every mode; PARK setup +237.4 ps, SHIFT +577.2 ps; four-state pass (0 unknown). With R21 (FULL and PARK): setup -15.3 ps SS in FULL (TNS -1,864.7 ps, `win3_ready` into `u_port3`), +238.4 ps in PARK; hold -0.5 ps SS and -8.3 ps FF in both (partition outputs into `u_bm`) | R20 with R17, R20 with R21 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins from R19) | none over the limit: electrical passes 19 of 19 items | R20 release run |
| top router violations | 0 | 0 after the second ECO round; routing passes 6 of 6 items | R20 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | flat on the final netlists, FULL: 522.2 ps and 127.2 ps at SS (over the limit; the flow's estimate after the tree read 90.4 ps), 325.8 ps and 86.6 ps at FF | R20 (own script) |
| SRAM clock pins ahead of the registers | about 50 ps | 46.1 ps SS, 42.4 ps FF, flat on the final netlists | R20 (own script) |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only): partition 24,562 cells, top 47,634 | own check on R17 and R20 |
| static IR drop | 1% partition, 2% top | partition 0.18% (R17); top: the ir check passes (2 of 2 items) in R20's release run (estimate) | R17; R20 |
| power on the workload | none | partition 6.74 mW (R21 sign-off run; R17 6.90 mW); top 296.63 mW with the eight partitions counted (R20 release run, estimate, typical SRAM model; the record holds 241.44 mW from a run that counted no partition) | R21; R20 |
| channels between partitions | <= 12 um | 11.88 um | own check on R20 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps after the second ECO round | own check on R20 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on R20's final netlists | own simulation, R20 |
| mutants, coverage | 85%; 90% lines and branches | pass at both levels; five mutants survive at the top | R20 release run; R17 release run |

## Status

The partition is signed off: R21's database, at 686bbe6, gave `SIGNOFF PASS
lb_port` (27 passed) in a `--record` run (runs/r21_partition_views.rst). The
top is not signed off. The partition's views now carry what the top's timing
needs (686bbe6), and through them R20's top misses FULL setup by 53.1 ps at
SS, as flat timing does. The top is being rebuilt on R21 with `make` (R22); it
has reached its first ECO round, and no sign-off figure of it exists yet.

What the release runs at f92ea18 said (R20's top and R17's partition in one
build folder, the written views; runs/r21_partition_views.rst):
- `signoff run signoff/lb_port.toml --release`: `SIGNOFF PASS lb_port`, 28 passed.
- `signoff run signoff/caryatid_lb.toml --release`: `SIGNOFF FAIL caryatid_lb`,
  29 passed; only record failed: power 296.63 mW against the recorded
  241.44 mW, which came from R20's `--record` run with no partition run beside
  it (8 x 6.899 mW). Slack (54 of 54 items), levels, electrical, routing, DRC,
  LVS, IR, clocks and power passed, all through the written views.

Closed in this round:
- Why the partition's views were kinder than its layout, read on R17: `write_timing_model` takes every delay at nominal (the top derates no check arc), times every input at 0 ps slew (the top drives 41.6 ps), and gives an output only its latest change, some ps late. The views stage now mends each view with figures measured on the partition (`flow/view_arcs.tcl`, `flow/view_arcs.py`, tested in `tests/test_view_arcs.py`): setup and hold tables over the data slew with the derates in them, and clock-to-output arcs at the measured latest change (SS, TT) or earliest (FF). On R20's top they read setup within 0.3 ps and the worst hold within 1.5 ps of flat timing.
- The return word's hold budget: at 0 ps the partition had 487 hold buffers in series behind its 128 `bank_ret` pins (four on 102 bits, about 110 ps of cycle 4 at SS). With 40 ps, which R20's top exceeds by 17 ps at FF on the earliest bit, R21 keeps 62 and `bank_ret[12]`'s setup arc gains 89 ps; cycle 4 no longer binds at the top.
- Release runs of both levels in one build folder: levels passes.
- The rebuilt partition (R21) is signed off at 686bbe6, its figures recorded.

Open (each with its figure in `signoff/pending`):
- The top on R21 (R22): `make` rebuilds it from the clock tree on. After detailed route (0 router violations) the flow reads cycle 4 at -35.6 ps and `win3_ready` at -14.7 ps at SS through the mended views (R19 at the same stage: -54.5 and -29.9 ps through the written ones), hold at FF -14.6 ps, and three pins over the slew limit; its two ECO rounds and finish follow, then a `--record` run beside R21's partition run, and a `--release` run.
- Flat timing: on R20's top with R21's partition, FULL setup -15.3 ps at SS (`win3_ready`, against the locked 40%) and hold -8.3 ps at FF (partition outputs into the buffer manager), PARK the same hold; with R17 it was -52.8 ps and -7.2 ps. SHIFT not yet run with R21.
- The core clock's flat skew on R20's finals: 127.2 ps at SS over both levels' registers against 100 ps.
- The record's top power row (241.44 mW) counts no partition.
- Release 1.0: `make handoff` on signed-off databases, a fresh clone's `make signoff` (about 7 hours with both sign-off runs, longer than one working session here), the release note. The top's own hand-off Liberty is written as `write_timing_model` gives it, without the partition views' mends.

This README was brought up to date at the commit that records R21's
partition sign-off (after 686bbe6, whose flow built R21); each figure names
its run.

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
