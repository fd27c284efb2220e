# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![top after the ECO (R19)](runs/img/caryatid_lb_r19.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst), each made from the commit that
its row names. Figures that rest on the typical-only SRAM model are estimates.
The top's figures of R19 come from its sign-off run at 3b00e55 and from the
flow's own reports after the ECO (the partitions as their views); flat timing
is our own script on the final netlists.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| die area | 5,300 um2 partition, 201,400 um2 top | 122.904 x 42.660 um (5,243 um2); 564.192 x 353.430 um (199,401 um2) | R17, R19 |
| window rate within a line | 100 per 100 cycles | 100 | R19 sign-off bench |
| instances in all | about 194,000 | about 239,000 besides taps and fill: partition 23,950 routed (R17), top 47,601 after the ECO (R19), against 18,505 for the partition at its first placement (R3) | R17, R19 |
| partition setup, FULL at 888.9 ps | slack >= 0 | +21.3 ps SS, +133.5 ps FF, routed | R17 |
| partition hold, FULL | slack >= 0 | +23.4 ps SS, +10.0 ps FF | R17 |
| partition setup, PARK / SHIFT | slack >= 0 | +141.3 ps / +599.8 ps | R17 |
| top setup, FULL | slack >= 0 | -28.5 ps at SS in the sign-off run (5 of 12,350 endpoints, -55.8 ps in all), cycle 4 (`u_barrel.return_data[396]` to `u_port3/bank_ret[12]`: return select fan-out and the crossing), then `win3_ready` -11.9 ps; cycles 1 to 3 at +95.7, +93.8, +43.8 ps in the flow's report (R18: -119.3 ps on cycle 4) | R19 |
| top hold | slack >= 0 | -6.7 ps at FF in every mode in the sign-off run (3, 3 and 1 endpoints in FULL, PARK, SHIFT), a scan shift path in the barrel (`bank_addr[16]` to `bank_wdata[104]` SI) | R19 |
| flat timing across both levels | slack >= 0 | FULL setup -67.1 ps SS (the partition's four hold buffers on `bank_ret` take 127 ps of it), hold -7.3 ps FF in every mode; PARK setup +217.8 ps, SHIFT +577.2 ps; four-state pass (0 unknown) | R19 (own script) |
| top slew | 320 ps (Liberty, and on the partition pins from R19) | none over the limit: the sign-off run's electrical check passes 19 of its 20 items and fails only on the stale R18 row of `signoff/pending` at 3b00e55, since removed (R18: 67 pins after route) | R19 |
| top router violations | 0 | 0 after the ECO | R19 |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | 499.5 ps, 90.4 ps SS; 325.2 ps, 79.2 ps FF, estimated wires after the tree | R19 |
| SRAM clock pins ahead of the registers | about 50 ps | 46.9 ps SS, 35.3 ps FF, estimated wires | R19 |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only) | own check on R12 and R5 |
| static IR drop | 1% partition, 2% top | partition 0.18%; top 1.68% (11.8 mV) on the R12 database (estimate), not yet read on R19 | R17; R19 |
| power on the workload | none | partition 6.90 mW; top 294.2 mW on R12 (estimate), not yet read on R19 | R17; R19 |
| channels between partitions | <= 12 um | 11.88 um | own check on R19 |
| M7 tracks reserved | one third | 33.2%, free of wires and straps after the ECO | own check on R19 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps, 3,430 windows on 8 ports and none missed, on R19's final netlists | own simulation, R19 |
| mutants, coverage | 85%; 90% lines and branches | pass at both levels; five mutants survive at the top | R19 sign-off; partition 3b00e55 |

## Status

Neither level is signed off at this commit. Sign-off runs at 3b00e55 did not
reach their end before the session closed, so neither wrote its record. The
top's, on its R19 database after the ECO, had reported 21 checks: slack is
open (setup -28.5 ps at SS in FULL on 5 endpoints, hold -6.7 ps at FF in every
mode), electrical failed only on a stale row of `signoff/pending` (removed
since), and the other 19 passed (bench, coverage, gate-level runs, mutants,
LVS, DRC, grid, power, placement, macros, parasitics and corners among them);
clocks, IR, routing, crossings and the constraint checks had not reported.
The partition's, on its R17 database, had passed 17 checks (bench, slack,
electrical, power, IR and routing among them) and failed none. Our flat timing
misses by 67.1 ps and 7.3 ps.

Closed in this round:
- The bench's `park` run: the interface's 8 ns low time of the core clock in a core reset did not hold where the reset meets a pending switch to `clk_park`. The interface now gives the low time by case (8 ns, 12 ns, and 19.1 ns for a second reset within 12 ns of the first), reviewed twice (DR-27 to DR-35); the bench judges each case at the pins and has new steps for the worst ones. Bench, coverage, mutants and gate-level runs pass at both levels.
- Cycle 4 of the bank access from -119.3 ps (R18) to -28.5 ps after the ECO: the return slot copies are clocked early with the return registers, each early register tapped off its leaf's delay chain, the design carries the library's 320 ps slew limit on the partition pins (R18 had a 1.2 ns slew into `u_port0`), the top repeats wires every 150 um and its setup repair keeps those repeaters.
- Slew: 67 pins over the limit after detailed route in R18, 2 in R19, none after the ECO.
- The ECO stage ran on the routed top (R19): no router violation after it.

Open (each with its figure in `signoff/pending`):
- Top setup in FULL at SS: cycle 4 -28.5 ps and `win3_ready` -11.9 ps in the sign-off run's report (the flow's report, with the scan paths free, reads -29.5 ps on `win3_ready`). Cycle 4 is the return slot select and the crossing to the partitions. The window-ready inputs carry a port buffer and a hold buffer (36.6 ps at SS), and the partitions' registers run later than the top's mean at FF (12.5 ps) than at SS (5.4 ps).
- Hold at FF: -6.7 ps in every mode in the sign-off run, on a scan shift path in the barrel (R19).
- Flat timing on R19's final netlists: FULL setup -67.1 ps at SS, of which the partition's four hold buffers on `bank_ret` take 126.5 ps (its hold repair against the 0 ps minimum input delay of its bank inputs), hold -7.3 ps at FF in every mode. The next fixes are in runs/r19_top_rebuild.rst.
- The partition's database is R17's, built before the stage scripts' shared set-up (24b33d4): the refactor gave identical results through placement and for the views, but the partition's later stages were not rebuilt with it, so the next `make` rebuilds the partition, and then the top, from the floorplan.
- A complete sign-off run of each level with `--record` on this round's databases: both runs above were cut off by the session's end.
- Release 1.0: `make handoff` on signed-off databases, `signoff run --release`, a fresh clone's `make signoff`.

This README was brought up to date at commit 363cf8a; each figure names its run.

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
