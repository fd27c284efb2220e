# MUTANT
# Draw 19: bit 0 of the constant in 'lines_q - 4'd1' inverted, in row 2's setup_line
# rtl/lb_read_engine.sv 138: lines_q - 4'd1 => lines_q - ((i == 2) ? 4'd0 : 4'd1)
# Control, draw 18 (caught): read_group[0] stuck at 1 in row 1's setup_slot
# control: rtl/lb_read_engine.sv 139: {read_group, 1'b0} => {read_group[1], read_group[0] | (i == 1), 1'b0}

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
smtbmc yices

[script]
plugin -i slang
lemma: read_slang --top engine_miter -G ANSWERS=2 -G SURVIVOR=19 -G LEMMA=1 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
proof: read_slang --top engine_miter -G ANSWERS=2 -G SURVIVOR=19 -G LEMMA=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
control: read_slang --top engine_miter -G ANSWERS=2 -G SURVIVOR=19 -G LEMMA=0 -G STRENGTHEN=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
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
