# MUTANT
# Draw 19: answer_wait[1] stuck at 0 in 'answer_wait == 4'd0', in line_go
# rtl/lb_read_engine.sv 124: (answer_wait == 4'd0) => ((answer_wait & 4'b1101) == 4'd0)

# The mutant is visible, so this job is expected to fail: after a mid-frame release
# it starts the next line two cycles early, and a read request leaves bank_req
# two cycles early. The search runs on one clock with the return buffers' clock
# gates held open. That changes only the buffered words, which bank_req does not
# depend on, so a difference on bank_req holds for the real gates too.

[options]
mode bmc
depth 260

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
