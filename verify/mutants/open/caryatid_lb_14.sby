[options]
mode prove

[engines]
abc pdr

[script]
plugin -i slang
read_slang lb_packer.sv lb_clock_gate.sv lb_read_engine.sv kit_cells.sv lb_buffer_manager.sv caryatid_lb_14.sv --top caryatid_lb_14
prep -top caryatid_lb_14
setundef -zero -init

[files]
lb_packer.sv
lb_clock_gate.sv
lb_read_engine.sv
kit_cells.sv
lb_buffer_manager.sv
caryatid_lb_14.sv
