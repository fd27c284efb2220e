[options]
mode prove

[engines]
abc pdr

[script]
plugin -i slang
read_slang lb_clock_gate.sv lb_read_engine.sv kit_cells.sv caryatid_lb_18_reader.sv --top caryatid_lb_18_reader
prep -top caryatid_lb_18_reader
setundef -zero -init

[files]
rtl/lb_clock_gate.sv
rtl/lb_read_engine.sv
verify/mutants/kit_cells.sv
verify/mutants/open/caryatid_lb_18_reader.sv
