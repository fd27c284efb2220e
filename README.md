# Caryatid-LB

Caryatid-LB is the eight-port shared line-buffer scratchpad of an automotive
camera ISP, in ASAP7 at 1.125 GHz. Each port takes a RAW12 stream from its
CSI-2 receiver, stores its lines in 32 shared 256x128 SRAMs (1 Mbit) through a
slot-rotated barrel, and sends its ISP pipe one 5x5 window of 12-bit pixels per
core cycle. The block has two levels: the port partition `lb_port`, hardened
once and placed eight times, and the top `caryatid_lb` with the SRAM banks, the
barrel, the buffer manager and the core clock root.

![placed top](runs/img/caryatid_lb_place.png)

## Targets and results

Figures are at SS (0.63 V, 100 C) in FULL unless named otherwise. R-numbers
are the runs in [runs/runs.rst](runs/runs.rst); the commit is the one each run
was made from. Figures that rest on the typical-only SRAM model are estimates.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| window rate within a line | 100 per 100 cycles | 100 | bench workload, 03a86c1 |
| instances in all | about 194,000 | 192,312 besides taps (partition 18,505, top 44,272) | R2, R3, 7cf79ff |
| partition setup at 888.9 ps | slack >= 0 | +24.3 ps routed, extracted | R5, d6bb768 |
| partition hold, SS and FF | slack >= 0 | +11.0 ps, +3.9 ps routed | R5, d6bb768 |
| top setup at 888.9 ps | slack >= 0 | +0.6 ps placed, ideal clocks (estimate) | R2, 7cf79ff |
| core clock insertion, skew | <= 595 ps, <= 100 ps over both levels | partition share 215 ps, 17.8 ps; top tree not built | R4 |
| pixel clock insertion, skew | <= 350 ps, <= 80 ps | 157 ps, 9.7 ps | R4 |
| SLVT share | <= 35% at each level | 0% (LVT and RVT only) | R2, R3 |
| static IR drop | 1% partition, 2% top | partition 0.75% VDD, 0.91% VSS at placement (estimate); top not run | R3 |
| starting utilization | 58% partition, 46% top | 58.0%, 46.0%; placed 61.2%, 47.0% | R2, R3 |
| outline | 1.6:1 | 564.2 x 353.4 um die | R2 |
| channels between partitions | <= 12 um | 12.0 um | R2 |
| M7 tracks reserved | one third | 33.2% | R2 |
| core-clock pulse in a mode switch | >= 444.45 ps | 444.45 ps on the synthesized netlists | own simulation, adcafb1 |

## Status

The design is not signed off: no level has a `SIGNOFF PASS`.

Closed:
- Specification, interface, design review table, reference model, Murphi models of the group protocol.
- Full-size RTL of both levels (`RETURN_DEPTH` = 3), and a testbench of eleven runs that passes with the mutant bars met.
- Constraints for FULL, PARK and SHIFT at both levels; `signoff --early` gives PARTIAL on both.
- Both levels placed on their floorplans with setup met at SS; the partition routed to GDS with no router violation and with setup and hold met.

Open (see `signoff/pending`):
- The top's clock tree, routing, GDS and sign-off run; flat timing and the flat clock figures across both levels.
- The partition's full sign-off run: its open items are listed with their figures in `signoff/pending`.
- The four-state simulation of the synthesized netlists, which keeps one X through a mapped reset.
- The top's IR analysis with each partition's power, and coverage in CI (from RTL freeze).

## Use

The test command that `.ci/run` calls is `make ci`. It runs:

- `signoff run` with `--only lock,design,bench` on both levels;
- the reference model's tests (`python3 -m pytest tests`);
- the partition's flow through global placement and the floorplan and scan check (`make ci-flow`);
- `signoff run --early` on the partition's placed database and the top's synthesized netlist.

Other targets: `make place` (both levels through placement), `make lb_port-place`,
`make caryatid_lb-floorplan` and so on by stage, `make model` (the Murphi models,
outside CI), `make verify` (our own scan, four-state and mode-switch simulations).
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
