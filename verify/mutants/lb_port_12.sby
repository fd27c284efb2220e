# MUTANT
# Draw 12: line_go stuck at 1 in 'line_go & (record_count == 2'd0)', the load of the line record's head
# rtl/lb_read_engine.sv 395: end else if (line_go & (record_count == 2'd0)) begin => end else if (1'b1 & (record_count == 2'd0)) begin
# Control, draw 103 (caught): line_go inverted
# control: rtl/lb_read_engine.sv 149: assign line_go      = setup_open & answer_fresh & lines_enough & (record_count != 2'd2); => assign line_go      = !(setup_open & answer_fresh & lines_enough & (record_count != 2'd2));

[tasks]
proof
control

[options]
# The miter compares the read engine's ports, which settles lb_port's (see engine_miter.sv)
proof: mode prove
proof: depth 4
control: mode bmc
control: depth 40
multiclock on

[engines]
smtbmc yices

[script]
plugin -i slang
proof: read_slang --top engine_miter -G ANSWERS=0 -G SURVIVOR=12 -G LEMMA=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
control: read_slang --top engine_miter -G ANSWERS=0 -G SURVIVOR=12 -G LEMMA=0 -G STRENGTHEN=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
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
