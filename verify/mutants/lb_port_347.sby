# MUTANT
# Draw 90: line_go stuck at 0 in row_count's clear, which the tool places at the row state's if
# rtl/lb_read_engine.sv 360: row_count[i]   <= '0; => row_count[i]   <= row_count[i] + COUNT_BITS'(read_issue & row_match[i]) - COUNT_BITS'(row_pop);
# Control, draw 91 (caught): the value after 'else if (line_go)' inverted in row_count
# control: rtl/lb_read_engine.sv 360: row_count[i]   <= '0; => row_count[i]   <= '1;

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
lemma: read_slang --top engine_miter -G ANSWERS=1 -G SURVIVOR=347 -G LEMMA=1 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
proof: read_slang --top engine_miter -G ANSWERS=1 -G SURVIVOR=347 -G LEMMA=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
control: read_slang --top engine_miter -G ANSWERS=1 -G SURVIVOR=347 -G LEMMA=0 -G STRENGTHEN=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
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
