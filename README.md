# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![the top of release 1.0 (R27) after its clock-leaf ECO, from flow/layout_image.py](runs/img/caryatid_lb_r27_eco_clock.png)

## Release 1.0

Release 1.0 is commit 1e56951; it is named by its commit, since the tag
made for it is not in the repository. A fresh clone built both levels
by make, stage by stage and from RTL (the partition R25, the top R27 with
its two ECO rounds and its clock-leaf ECO), at commits c91d352 to 31a18b0,
whose stage inputs are those of 1e56951 (the stamps hash their content). At
1e56951 `make signoff` in that clone found every stage up to date and gave:

    SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs are `signoff run --release`. Our own checks on the same finals pass
except one, which is the release's listed miss: the core clock's flat skew
over both levels, 134.6 ps at SS against 100 ps (`signoff/pending`, row
`clock_skew`). The release note, doc/release.rst, lists every miss, among
them the top's hand-off Liberty, which reads 2.4 ps of hold miss at FF on
`win7_ready` where the netlist has +4.8 ps. Release 1.0's RTL also has a
functional fault that was found later, an input FIFO overrun with short
lines or frames back to back at full camera rate (Status). The integration
notes for the SoC team are doc/integration.rst.

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst). Unless a row names another
run, sign-off figures come from `make signoff` at 1e56951 on R25 and R27
(runs/r25_fresh_clone.rst), and own figures from `make -k verify checks` on
the same finals at 1e56951. Figures that rest on the typical-only SRAM model
are estimates.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,402 um2) | R25, R27 |
| window rate within a line | 100 per 100 cycles | 100: the bench passes 25 of 25 items in R27's release run, the window rate among them | R27, 1e56951 |
| instances in all | about 194,000 | 242,071 placed besides taps and fill: 8 x 24,261 in the partitions (R25) and 47,983 in the top (R27); sign-off counts 177,083 cells over both levels before placement (8 x 18,024 and 32,895) | R25, R27 |
| partition setup | slack >= 0 | +36.4 ps at worst over FULL, PARK and SHIFT at SS, FF and TT; `win_ready` +76.0 ps at SS against its budget on R23's netlist, which R25 repeats | R25, 1e56951; R23 |
| partition hold | slack >= 0 | +11.0 ps at worst | R25, 1e56951 |
| top setup, FULL | slack >= 0 | +9.7 ps at SS (cycle 4, `u_barrel.return_data[264]` into `u_port0`); PARK +263.7 ps, SHIFT +583.8 ps; slack passes 54 of 54 items | R27, 1e56951 |
| top hold | slack >= 0 | +4.6 ps at FF in PARK and +4.8 ps in FULL (`win7_ready` into `u_port7`), +7.3 ps in SHIFT, +18.4 ps at SS | R27, 1e56951 |
| flat timing across both levels | slack >= 0 | R27 with R25, final netlists and SPEF: pass in FULL, PARK and SHIFT at SS and FF; FULL setup +6.8 ps at SS, hold +13.8 ps at SS and +7.3 ps at FF; PARK +266.8 ps, SHIFT +583.8 ps setup | R27 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins) | worst 264.6 ps (`u_barrel.g10878/B`); electrical passes 19 of 19 items | R27, 1e56951 |
| clock slew at the top's register pins | 60 ps at TT (sign-off's bar) | 38.5 ps (`u_barrel.return_data[451]`, 0 of 3,230 pins over; R26 64.9 ps before the clock-leaf ECO) | R27, 1e56951 |
| top router violations, DRC, LVS | 0 | 0 after the clock-leaf ECO (the router's report); drc passes 3 of 3 items (411 windows), lvs 7 of 7, routing 6 of 6 (0 opens, 0 shorts in 56,120 nets) | R27, 1e56951 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | flat on R27 with R25, FULL and PARK: 525.5 ps and 134.6 ps at SS (skew over the limit: listed miss), 326.9 ps and 90.9 ps at FF | R27 (own script) |
| SRAM clock pins ahead of the registers | about 50 ps | 59.1 ps SS, 52.5 ps FF, flat | R27 (own script) |
| pixel clock insertion, skew in each partition | <= 350 ps, <= 80 ps | 104.5 ps and 9.0 ps at SS, flat, the worst of the eight | R27 (own script) |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only): partition 24,261 cells, top 47,983 | own check on R25 and R27 |
| static IR drop | 1% partition, 2% top | partition 0.21% VDD, 0.16% VSS; top 1.61% VDD (11.3 mV), 1.76% VSS (12.3 mV); estimates, static with ideal supplies at the M9 pins | R25, R27, 1e56951 |
| power on the workload | none | partition 6.73 mW; top 295.1 mW with the eight partitions counted at 6.73 mW each (estimate, typical SRAM model) | R25, R27, 1e56951 |
| channels between partitions | <= 12 um | 11.88 um | own check on R27 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps (56,120 routed nets) | own check on R27 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on R27's and R25's final netlists | own simulation, R27 |
| mutants, coverage | 85%; 90% lines and branches | top: mutants 90% in both draws, lines 99.3%, branches 99.2%; partition: mutants 90%, lines 99.1%, branches 99.0% | R27, R25, 1e56951 |

## Status

Not signed off. Release 1.0 has a functional fault: a camera at full rate
with lines back to back at one word a line in FULL, or one to three in PARK,
or with short frames back to back, overruns its input FIFO, and the bench's
full-rate case fails on its RTL. Our own check `clock_skew` also fails on
release 1.0's finals, with a flat core clock skew of 134.6 ps at SS against
the specification's 100 ps (`signoff/pending`). The design counts as signed off only when
`signoff` passes at every level and every own check passes. At 1e56951 a
fresh clone's `make signoff` gave `SIGNOFF PASS lb_port` (28 passed) on R25
and then `SIGNOFF PASS caryatid_lb` (30 passed) on R27, both under the
release bars, and then ended with an error on that check.
R27 is the top rebuilt by make from RTL: two ECO rounds closed its timing
(R26) and the clock-leaf ECO split the one leaf that had failed R26's
sign-off on clock-pin slew (64.9 ps at TT against 60 ps). Earlier databases
that passed `signoff` (R23, R24) are superseded; their records stay in runs/.

Our own checks on R27 with R25 pass: scan shift, four-state after reset (0
unknown), the gate-level FULL-PARK-FULL run on the final netlists, the barrel
proof, flat timing in FULL, PARK and SHIFT at SS and FF, window-clock
timing, SLVT share, floorplan and M7 reserve, and the partition's clock.
`make -k verify checks`, the last step of `make signoff`, ends with an
error on the one that fails, below (at 1e56951 that step was `make verify
checks` and stopped at it; the rest ran beside it with `-k`).

Release 1.1 mends the fault in the RTL: the read engine's request side runs
one line ahead of the stream (c89ee6f), and the buffer manager counts the
written first line of the writer's group (19074de). The bench passes 25 of 25
with the full-rate case in `frames` and `park`
([runs/r32_reader_ahead.rst](runs/r32_reader_ahead.rst)). Both levels were
rebuilt by make from that RTL at 19074de. The partition R32 gave `SIGNOFF
FAIL lb_port` with 27 checks passed and one failed, `rtl`, with setup +25.6 ps and hold +4.8 ps over all modes
and corners. The top R33 reached detailed route with 0 router violations,
-15.2 ps of setup at SS and -3.1 ps of hold at FF on its extraction. Its
first ECO round stopped in its detailed route on a scan pin without an
access point (DRT-1231), and its sign-off and our own checks on it have not
been run. The `rtl` miss came from the names that synthesis gave two arrays
of the new read engine. The RTL declares them packed since 377d5d0, and the
partition built from it, R34, gave `SIGNOFF PASS lb_port` (28 passed, setup
+38.1 ps and hold +7.2 ps over all modes and corners) in `make
lb_port-signoff` at 27a4b5f. The top R35 on R34 reached detailed route
with 0 router violations and -49.2 ps of setup at SS (cycle 4). Its first
ECO round, whose detailed route now runs in sessions of its own and routes
again after a `DRT-1231` stop, ended with 0 router violations, setup +9.0
ps at SS and hold -2.0 ps at FF (a scan shift path) at 8889fc8. The second
round, the clock-leaf ECO and the finish followed with the same flow: 0
router violations, setup +12.5 ps at SS and hold +0.4 ps at FF on the
clock-leaf ECO's extraction, 75.6 ps of skew over the top's own registers at
SS. The top's sign-off has not been run on R35. The bench's
twelve runs take 19.4 s of simulation in the sign-off run at 505016f (33.8 s
at 8889fc8), under the 40 s that the sign-off command asks for
(doc/verification.rst, Run time).

Open (rows of `signoff/pending` are named):
- Release 1.0's functional fault, mended in the RTL as above; release 1.1's
  layout is not signed off yet.
- The top R35, built on the signed-off partition R34, has reached its
  finals; its sign-off, a fresh clone's `make signoff` and most of our own
  checks on it are still to come.
- The core clock's flat skew over both levels' registers: 134.6 ps at SS on
  R27 against 100 ps (90.9 ps at FF), row `clock_skew`. Its ends were two
  groups of the top's registers clocked apart on purpose (the 16 bank
  read-select registers with the SRAMs, the 1,120 return registers 50 ps
  early) and the barrel's request registers behind the tree's long-wire
  buffers. Release 1.1 is under way on a rebuilt top (R29 to R31, record
  [runs/r28_clock_window.rst](runs/r28_clock_window.rst)): no register on
  the SRAM tree, 25 ps of useful skew, the late corner leaves on branches of
  their own, and the tree stage stops above 85 ps of estimated skew. After
  R31's first ECO round the flat skew is 81.0 ps at SS and 67.1 ps at FF in
  FULL and PARK on the round's extraction, with setup +5.9 ps at SS
  (`win4_ready`; cycle 4 +9.0 ps) and hold +0.9 ps at FF, 0 router
  violations. On the finals of R35 with R34, `make checks-clocks` passes
  (at bd03465): 77.2 ps of flat skew at SS and 50.5 ps at FF in FULL and
  PARK, insertion 518.0 ps and 325.5 ps. R35 is not signed off and no
  release carries it yet, so the row stays.
- The top's hand-off Liberty at FF reads -2.4 ps of hold on `win7_ready`
  (FULL; -1.9 ps in PARK) where sign-off's netlist run reads +4.8 ps: the
  timing models are 6.5 to 7.2 ps pessimistic on that input, so an SoC
  timing the block by its Liberty sees a hold miss that the netlist does not
  have (doc/integration.rst). The cause, FF budgets in the boundary SDC
  counted from reference arrivals of a session whose SPEF was not read into
  that corner, is fixed in the hand-off scripts, and `make handoff` now
  compares the models with the netlist by port group
  ([runs/handoff_models.rst](runs/handoff_models.rst)). On the tree-stage
  test database the top's models agree with the netlist within 0.6 ps. The
  partition's views, made by its views stage, still read 1.1 to 1.8 ps
  optimistic on hold at FF and 2.4 to 3.9 ps on setup at SS (the clock
  driver's term that the top's models had), so that comparison fails until
  the views stage is changed. The release's views have not been made again.
- Surviving mutants on the current RTL: both levels pass the mutant bars
  (partition 27 of 30 and 18 of 20 in R34's sign-off, top 29 of 30 and
  19 of 20 at 505016f). `make verify-mutants` proves the top's 14 and 102
  and the partition's 12, 19 and 25 unobservable. The partition's 90 and
  100 stay open, since both let a window line start one cycle early, which
  the window output shows, and no bench case checks when a line starts
  (doc/verification.rst, Mutants).
- Every figure that touches an SRAM rests on the platform's typical-only
  SRAM model and is an estimate.

The figures of this README come from the runs that each row names; the
release figures from `make signoff` and `make -k verify checks` at 1e56951.
The clock-skew figures of R31 come from the build at 4de9eba to e31eb34.
The figures of R32 and R33 come from builds by make at 19074de (the flow of
e31eb34 with the RTL of 19074de), those of R34 from 377d5d0 and its
sign-off at 27a4b5f, those of R35 from 27a4b5f (to detailed route) and
8889fc8 (the ECO rounds, the clock-leaf ECO and the finish), and the top's bench and mutant figures from
377d5d0.

## Use

The test command that `.ci/run` calls is `make -j3 ci`. Its four parts run side by side:

- `signoff run` with `--only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

`make signoff` rebuilds both levels from RTL to GDS, the top's ECO included,
runs `signoff run --release` on the partition and then on the top (the top's
`levels` check reads the partition's run, so the two must not overlap), and
then our own simulations and checks (`make -k verify checks`). `make handoff` builds the hand-off views of both final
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
