# MUTANT
# Draw 100: bit 0 of the constant in 'bm_release <= 1'b0;' inverted
# rtl/lb_read_engine.sv 453: bm_release <= 1'b0; => bm_release <= 1'b1;
# Control, draw 97 (caught): the state and count terms of release_fire stuck at 1
# control: rtl/lb_read_engine.sv 381: (read_state == READ_RELEASE) & (release_left != 2'd0) & !bm_release => 1'b1 & !bm_release

[tasks]
lemma
proof
control

[options]
# The miter compares the read engine's ports, which settles lb_port's (see engine_miter.sv)
~control: mode prove
~control: depth 6
control: mode bmc
control: depth 40
multiclock on

[engines]
lemma: abc pdr
~lemma: smtbmc yices

[script]
plugin -i slang
lemma: read_slang --top engine_miter -G ANSWERS=0 -G SURVIVOR=453 -G LEMMA=1 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
proof: read_slang --top engine_miter -G ANSWERS=0 -G SURVIVOR=453 -G LEMMA=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
control: read_slang --top engine_miter -G ANSWERS=0 -G SURVIVOR=453 -G LEMMA=0 -G STRENGTHEN=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
prep -top engine_miter
memory_map
opt_clean
setundef -zero -init

[files]
kit_cells.sv
lb_clock_gate.sv
lb_read_engine.sv
lb_read_engine_mutant.sv
engine_miter.sv
