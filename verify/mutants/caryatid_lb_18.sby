# MUTANT
# Draw 18: bit 2 of the constant address 1 inverted in port 4's row_filled clear at a line start, a write to no row
# rtl/lb_read_engine.sv 361: row_filled[i]  <= '0; => if (i != 1) row_filled[i]  <= '0;
# Control, draw 91 (caught): row_match[2] inverted
# control: rtl/lb_read_engine.sv 143: row_match[i] = row_slot[i] == slot_q; => row_match[i] = (row_slot[i] == slot_q) ^ (i == 2);

# lemma and proof compare the engine with its mutant under the interface's width
# rule (engine_miter.sv, ANSWERS=1). The tool mutates port 4's engine alone and the
# miter mutates the module, but an engine that matches the original at its ports
# matches it in any one port as well. manager and writer show that the top keeps
# the width rule for port 4: writer proves the rules on port 4's opens and line
# ends for any answers of the top, and manager proves the width rule from them.

[tasks]
lemma miter
proof miter
manager
writer
control miter

[options]
lemma: mode prove
lemma: depth 6
proof: mode prove
proof: depth 6
manager: mode prove
writer: mode prove
control: mode bmc
control: depth 40
miter: multiclock on

[engines]
miter: smtbmc yices
manager: abc pdr
writer: abc pdr

[script]
plugin -i slang
lemma: read_slang --top engine_miter -G ANSWERS=1 -G SURVIVOR=361 -G LEMMA=1 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
proof: read_slang --top engine_miter -G ANSWERS=1 -G SURVIVOR=361 -G LEMMA=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
control: read_slang --top engine_miter -G ANSWERS=1 -G SURVIVOR=361 -G LEMMA=0 -G STRENGTHEN=0 kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv
manager: read_slang --top caryatid_lb_18_manager lb_buffer_manager.sv caryatid_lb_18_manager.sv
writer: read_slang --top caryatid_lb_18_writer kit_cells.sv lb_clock_gate.sv lb_config.sv lb_packer.sv lb_read_engine.sv caryatid_lb_18_writer.sv
miter: prep -top engine_miter
miter: memory_map
miter: opt_clean
manager: prep -top caryatid_lb_18_manager
writer: prep -top caryatid_lb_18_writer
setundef -zero -init

[files]
kit_cells.sv
lb_clock_gate.sv
lb_config.sv
lb_packer.sv
lb_read_engine.sv
lb_buffer_manager.sv
lb_read_engine_mutant.sv
engine_miter.sv
caryatid_lb_18_manager.sv
caryatid_lb_18_writer.sv
