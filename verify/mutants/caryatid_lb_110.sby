# MUTANT
# Draw 110: port 1's frame_go stuck at 1 as the enable of last_word (lb_read_engine.sv 398)
# The load is placed ahead of the if on the same line, which gives last_word the design's value in every READ_IDLE cycle.
# rtl/lb_read_engine.sv 398: if (frame_go) begin => last_word <= width_q[6:0] - 7'd1; if (frame_go) begin
# Control, draw 95 (caught): bit 1 of the constant that line_offset takes at a frame start inverted
# control: rtl/lb_read_engine.sv 404: line_offset <= '0; => line_offset <= 2'b10;

[tasks]
proof
control

[options]
proof: mode prove
proof: depth 2
control: mode bmc
control: depth 40
multiclock on

[engines]
smtbmc yices

[script]
plugin -i slang
proof: read_slang --top caryatid_lb_110 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv caryatid_lb_110.sv
control: read_slang --top caryatid_lb_110 -G CORRESPONDENCE=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv caryatid_lb_110.sv
prep -top caryatid_lb_110
control: memory_map
control: opt_clean

[files]
kit_cells.sv
lb_clock_gate.sv
lb_read_engine.sv
lb_read_engine_mutant.sv
caryatid_lb_110.sv
