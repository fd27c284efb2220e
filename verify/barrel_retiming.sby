[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang lb_barrel_frozen.sv lb_barrel.sv barrel_retiming.sv --top barrel_retiming
prep -top barrel_retiming

[files]
lb_barrel_frozen.sv
lb_barrel.sv
barrel_retiming.sv
