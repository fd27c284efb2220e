[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang kit_cells.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_110.sv caryatid_lb_110.sv --top caryatid_lb_110
prep -top caryatid_lb_110

[files]
verify/mutants/kit_cells.sv
rtl/lb_clock_gate.sv
rtl/lb_read_engine.sv
verify/mutants/lb_read_engine_110.sv
verify/mutants/caryatid_lb_110.sv
