[options]
mode prove

[engines]
abc pdr

[script]
plugin -i slang
read_slang lb_packer.sv lb_clock_gate.sv lb_read_engine.sv kit_cells.sv lb_buffer_manager.sv lb_buffer_manager_106.sv caryatid_lb_106.sv --top caryatid_lb_106
prep -top caryatid_lb_106
setundef -zero -init

[files]
rtl/lb_packer.sv
rtl/lb_clock_gate.sv
rtl/lb_read_engine.sv
verify/mutants/kit_cells.sv
rtl/lb_buffer_manager.sv
verify/mutants/lb_buffer_manager_106.sv
verify/mutants/caryatid_lb_106.sv
