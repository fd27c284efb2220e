# MUTANT
# Draw 14: u_clock_root.rst_manager_n stuck at 1 (lb_clock_root.sv 72), whose only load is the manager's rst_n
# rtl/lb_buffer_manager.sv 111: if (!rst_n) begin => if (1'b0) begin
# Control, draw 105 (caught): camera 5's write_lines_next at 1 after the close step, in every cycle without a hold
# control: rtl/lb_buffer_manager.sv 103: if (release_group) begin => write_lines_next = write_lines_next | (port == 5); if (release_group) begin

# manager compares the two managers and shows a port's answers equal once its
# core_hold has been 0 for seven cycles. reader and writer show that lb_port's read
# engine and writer give the same outputs when their answers differ only before
# that, from any start state. The rest of lb_port takes no answer.

[tasks]
manager
reader
writer
control

[options]
manager: mode prove
reader: mode prove
reader: depth 2
reader: multiclock on
writer: mode prove
writer: depth 2
control: mode bmc
control: depth 30

[engines]
manager: abc pdr
reader: smtbmc yices
writer: smtbmc yices
control: smtbmc yices

[script]
plugin -i slang
manager: read_slang --top caryatid_lb_14_manager lb_buffer_manager.sv lb_buffer_manager_mutant.sv caryatid_lb_14_manager.sv
control: read_slang --top caryatid_lb_14_manager lb_buffer_manager.sv lb_buffer_manager_mutant.sv caryatid_lb_14_manager.sv
reader: read_slang --top caryatid_lb_14_reader kit_cells.sv lb_clock_gate.sv lb_read_engine.sv caryatid_lb_14_reader.sv
writer: read_slang --top caryatid_lb_14_writer lb_packer.sv caryatid_lb_14_writer.sv
manager: prep -top caryatid_lb_14_manager
control: prep -top caryatid_lb_14_manager
reader: prep -top caryatid_lb_14_reader
reader: memory_map
reader: opt_clean
writer: prep -top caryatid_lb_14_writer
manager: setundef -zero -init
control: setundef -zero -init

[files]
kit_cells.sv
lb_clock_gate.sv
lb_packer.sv
lb_read_engine.sv
lb_buffer_manager.sv
lb_buffer_manager_mutant.sv
caryatid_lb_14_manager.sv
caryatid_lb_14_reader.sv
caryatid_lb_14_writer.sv
