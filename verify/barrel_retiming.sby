[tasks]
prove
bmc12

[options]
prove: mode prove
prove: depth 4
bmc12: mode bmc
bmc12: depth 12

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
