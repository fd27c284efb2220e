# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![the top of release 1.1 (R35) after its clock-leaf ECO, from flow/layout_image.py](runs/img/caryatid_lb_r35_eco_clock.png)

## Release 1.1

Release 1.1 is commit 440aa7e. The commits after it change documents and
run records, and the testbench at 1b0c83e, which now starts `reset_all` from
random power-up values and checks that the resets clear the parity flags
(doc/verification.rst, Reset rules). No RTL, constraint or flow file has
changed since the release. Its layout is the partition R34 and the top
R35, built by make in this repository's build folder, stage by stage and
from RTL, at 377d5d0 and 27a4b5f (partition, and the top to detailed route)
and 8889fc8 (the top's ECO rounds, clock-leaf ECO and finish). The stamps
hash each stage's inputs, and those of 440aa7e are the same. On these
finals:

    SIGNOFF PASS lb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS caryatid_lb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both are `signoff run --release`, the partition's at 440aa7e and the top's at
68f18dd, whose flow and sign-off inputs are those of 440aa7e. On a new
machine, `make lb_port-signoff` at 440aa7e in a clean worktree rebuilt the
partition from RTL to R34's final netlist and database, byte for byte (R36),
and passed every sign-off check; its `lock` check was not applicable there, since that
checkout had no lock beside it. `make lb_port-signoff` in this checkout at
a83b5a3 then signed off R36 again, `lock` included: `SIGNOFF PASS lb_port:
28 passed`, with R34's figures. `make -k verify checks` at 68f18dd passes every own check, the
flat core clock skew among them (77.2 ps at SS against 100 ps), so no item
stays in `signoff/pending`, which is removed. The top's build folder went
with the machine that built it, and a fresh clone's `make signoff`, which
rebuilds both levels from RTL, has not been run on this release: R36
rebuilt the partition only. The release note, doc/release.rst, gives the
verdicts, the figures and what stays open. The integration notes for the SoC
team are doc/integration.rst.

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst). Sign-off figures come from
the release runs above on R34 and R35
([runs/r32_reader_ahead.rst](runs/r32_reader_ahead.rst)), and own figures
from `make -k verify checks` at 68f18dd on the same finals, except the
mutant and coverage row, which comes from the bench of 1b0c83e. Figures that
rest on the typical-only SRAM model are estimates.

| target (specification) | limit | measured | run |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,402 um2) | R34, R35 |
| window rate within a line | 100 per 100 cycles | 100: the bench passes 25 of 25 items, the window rate among them | R35 |
| instances in all | about 194,000 | 242,429 placed besides taps and fill: 8 x 24,397 in the partitions and 47,253 in the top; sign-off counts 178,458 cells over both levels before placement | R34, R35 |
| partition setup | slack >= 0 | +38.1 ps at worst over FULL, PARK and SHIFT at SS, FF and TT (`bm_lines[0]` into the read engine) | R34 |
| partition hold | slack >= 0 | +7.2 ps at worst (FF, a scan input) | R34 |
| top setup, FULL | slack >= 0 | +12.6 ps at SS (cycle 4, `u_barrel.return_data[44]` into `u_port3`); PARK +267.6 ps, SHIFT +574.6 ps; slack passes 54 of 54 items | R35 |
| top hold | slack >= 0 | +0.4 ps at FF in every mode (a scan shift path inside the barrel), +20.7 ps at SS | R35 |
| flat timing across both levels | slack >= 0 | final netlists and SPEF: pass in FULL, PARK and SHIFT at SS and FF; FULL setup +9.9 ps at SS, hold +20.7 ps at SS and +0.4 ps at FF; PARK +272.5 ps, SHIFT +574.6 ps setup | R35 with R34 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins) | worst 268.1 ps (`u_barrel.g11024/B`); electrical passes 19 of 19 items | R35 |
| clock slew at the top's register pins | 60 ps at TT (sign-off's bar) | 41.3 ps (`u_barrel.return_data[515]`, 0 of 3,262 pins over) | R35 |
| top router violations, DRC, LVS | 0 | 0 (the router's report); drc passes 3 of 3 items (411 windows), lvs 7 of 7, routing 6 of 6 (0 opens, 0 shorts in 55,390 nets) | R35 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | flat, FULL and PARK: 518.0 ps and 77.2 ps at SS, 325.5 ps and 50.5 ps at FF | R35 with R34 (own script) |
| SRAM clock pins ahead of the registers | about 50 ps | 43.8 ps SS, 37.8 ps FF, flat | R35 with R34 (own script) |
| pixel clock insertion, skew in each partition | <= 350 ps, <= 80 ps | 102.6 ps and 8.6 ps at SS, flat, the worst of the eight | R35 with R34 (own script) |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only): partition 24,397 cells, top 47,253 | own check |
| static IR drop | 1% partition, 2% top | partition 0.17% VDD, 0.18% VSS; top 1.37% VDD (9.6 mV), 1.49% VSS (10.4 mV); estimates, static with ideal supplies at the M9 pins | R34, R35 |
| power on the workload | none | partition 6.79 mW; top 292.3 mW with the eight partitions counted at 6.79 mW each (estimate, typical SRAM model) | R34, R35 |
| channels between partitions | <= 12 um | 11.88 um | own check on R35 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps (55,390 routed nets) | own check on R35 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on both final netlists | own simulation |
| mutants, coverage | 85%; 90% lines and branches | top: mutants 96.7% (29 of 30) and 95% (19 of 20), lines and branches 100%; partition: mutants 90% (27 of 30) and 90% (18 of 20), lines and branches 100% | bench of 1b0c83e, runs W and Y of doc/verification.rst (release runs R35 and R36 on the bench before it: lines 99.7% and 99.5%, branches 99.6%) |

## Status

Signed off as release 1.1 (above). Release 1.0 (commit 1e56951, the top R27
with the partition R25) had a functional fault, found after it: a camera at
full rate with lines back to back at one word a line in FULL, or one to
three in PARK, or with short frames back to back, overran its input FIFO.
Its own `clock_skew` check also failed (134.6 ps at SS). Release 1.1 mends
the fault in the RTL: the read engine's request side runs one line ahead of
the stream (c89ee6f), and the buffer manager counts the written first line
of the writer's group (19074de). The bench's full-rate case passes in
`frames` and `park`. Both levels were rebuilt from that RTL; the top's clock
tree of R29 to R31 (no register on the SRAM tree, 25 ps of useful skew, the
late corner's leaves on branches of their own) brought the flat skew under
the limit. The record of these runs is
[runs/r32_reader_ahead.rst](runs/r32_reader_ahead.rst), and release 1.0's
note stays in doc/release.rst.

Open:
- The top's hold margin is thin: +0.4 ps at FF on a scan shift path inside
  the barrel (`u_barrel.return_data[46]` into `return_data[50]/SI`), in
  sign-off and in flat timing alike. Two builds of one commit differed by
  about 2 ps of hold at the top (doc/release.rst, Repeatability).
- The partition's views, made by its views stage, carry the clock driver's
  term and read optimistic against the partition's netlist: on R34 by 1.3 to
  4.4 ps at SS (output setup, input hold) and 1.4 to 2.3 ps at FF (output
  hold). `make handoff` at 440aa7e on R35 with R34 built every view and
  then failed its comparison of the models with the netlist on the partition
  (127 of 600 rows, all the partition's; the top's models within 0.5 ps), so
  the hand-off of release 1.1 has no `PORTS.txt` and no `MANIFEST.txt`
  (doc/integration.rst). Changing the views stage changes the views that the
  top was built on ([runs/handoff_models.rst](runs/handoff_models.rst)).
- Surviving mutants: both levels pass the mutant bars. `make verify-mutants`
  proves the top's 14 and 102 and the partition's 12, 19 and 25
  unobservable. The partition's 90 and 100 stay open, since both let a
  window line start one cycle early, which the window output shows, and no
  bench case checks when a line starts (doc/verification.rst, Mutants).
- The bench of 1b0c83e sets the parity flags and checks that the resets
  clear them, but no case writes `CLEAR` bit 1 while a parity flag is set,
  so the flag's clear by register is not checked. That bench ran at gate
  level on the top's synthesized netlist only (run G): the top's final
  netlist was not rebuilt on this machine.
- Lines shorter than P pixels, sent faster than the reader sends lines,
  overrun the input FIFO, as doc/interface.rst (Window stream) states. No
  bench case sends such lines at full rate.
- Every figure that touches an SRAM rests on the platform's typical-only
  SRAM model and is an estimate.

The figures of this README come from the runs that each row names, at the
commits above; earlier runs' figures are in runs/.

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
| `signoff/` | the specification's limits and the sign-off configuration of each level |
| `doc/` | specification, interface, design review, models, verification, integration notes, release note |
| `runs/` | the run table, run records and layout pictures |
