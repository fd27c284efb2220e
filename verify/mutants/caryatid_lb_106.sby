# MUTANT
# Draw 106: g_camera[5].open inverted (lb_buffer_manager.sv 32), where its only reader takes it
# rtl/lb_buffer_manager.sv 139: if (open && !hold) begin => if ((open ^ (port == 5)) && !hold) begin
# Control, draw 105 (caught): camera 5's write_lines_next at 1 after the close step, in every cycle without a hold
# control: rtl/lb_buffer_manager.sv 103: if (release_group) begin => write_lines_next = write_lines_next | (port == 5); if (release_group) begin

[tasks]
proof
control

[options]
proof: mode prove
control: mode bmc
control: depth 30

[engines]
proof: abc pdr
control: smtbmc yices

[script]
plugin -i slang
read_slang --top caryatid_lb_106 lb_packer.sv lb_clock_gate.sv lb_read_engine.sv kit_cells.sv lb_buffer_manager.sv lb_buffer_manager_mutant.sv caryatid_lb_106.sv
prep -top caryatid_lb_106
setundef -zero -init

[files]
lb_packer.sv
lb_clock_gate.sv
lb_read_engine.sv
kit_cells.sv
lb_buffer_manager.sv
lb_buffer_manager_mutant.sv
caryatid_lb_106.sv
