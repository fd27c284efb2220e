# MUTANT
# rtl/lb_read_engine.sv 360: row_count[i]   <= '0; => row_count[i]   <= row_count[i] + COUNT_BITS'(read_issue & row_match[i]) - COUNT_BITS'(row_pop);
# control: rtl/lb_read_engine.sv 360: row_count[i]   <= '0; => row_count[i]   <= '1;

[tasks]
lemma
proof
control

[options]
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
