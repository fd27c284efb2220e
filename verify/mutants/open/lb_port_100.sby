# MUTANT
# Draw 100: 'row_count[i] < COUNT_BITS'(2)' stuck at 0 in row 1's start rule (draw 90, head_issued at 1 there, has the same effect)
# rtl/lb_read_engine.sv 304: ((row_count[i] < COUNT_BITS'(2)) & !head_issued) => ((row_count[i] < COUNT_BITS'(2)) & !head_issued & (i != 1))

# The search runs one camera's frame through the miter on one clock, with the return
# buffers' clock gates held open and zero data, since only the outputs' timing is compared.

[options]
mode bmc
depth 160

[engines]
abc bmc3

[script]
plugin -i slang
read_slang --top engine_scenario clock_gate_open.sv lb_clock_gate.sv lb_read_engine.sv lb_read_engine_mutant.sv engine_miter.sv engine_scenario.sv
prep -top engine_scenario
memory_map
opt_clean
setundef -zero -init

[files]
clock_gate_open.sv
lb_clock_gate.sv
lb_read_engine.sv
lb_read_engine_mutant.sv
engine_miter.sv
engine_scenario.sv
