yosys -import

set top $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LIBRARIES
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIB)] {
  read_liberty -lib $lib
}
set lib_args {}
foreach lib $::env(SS_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# ELABORATION
# Hardened partitions stay black boxes; their own run supplies the abstract.
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --threads $::env(THREADS) --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# A partition is instantiated with its default parameters, which the netlist reader cannot take.
foreach module $::env(BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# COARSE SYNTHESIS, HIERARCHY KEPT
# No FSM extraction: a recoded state register carries its reset inside the next-state logic, out of reach
# of the clear mapping below.
synth -top $top -run :fine -nofsm
opt -purge

# FINE SYNTHESIS
# No adder map: the full-adder cells are slower than what ABC builds from gates.
synth -top $top -run fine:check -noabc

# Flops are named after the register bit that they drive.
splitnets
yosys rename -wire {t:$_*DFF*}

# SYNCHRONOUS CLEARS
# Every synchronous reset or clear becomes a plain flop behind a final library AND or OR on D. Left to
# dfflibmap and ABC, the clear is folded into the data logic, and a four-state simulation then keeps an
# unknown that the hardware clears.
set gate_vt $::env(PRIMARY_VT)
techmap -map $::env(FLOW_DIR)/synth_sync_clear.v -D SYNC_AND=AND2x2_ASAP7_75t_$gate_vt -D SYNC_OR=OR2x2_ASAP7_75t_$gate_vt
select -assert-none {t:$_SDFF*}

dfflibmap -liberty $::env(SEQ_LIB) {*}$dont_use_args
opt

setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
opt_clean -purge

hilomap -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)

# CELLS BY UNIT
tee -q -o $out_dir/stat_hier.json stat -json {*}$lib_args -liberty $::env(SRAM_LIB)
tee -o $out_dir/stat_hier.txt stat {*}$lib_args -liberty $::env(SRAM_LIB)

# FLATTEN
# Mapped gates are named per module first, so that after flattening every cell carries its unit's path.
yosys rename -enumerate -pattern g% t:*
flatten
opt_clean -purge
splitnets
opt_clean -purge

# Pass-through and constant ports get a buffer, so the netlist has no assign.
insbuf -buf {*}$::env(INSBUF_CELL)

tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$lib_args -liberty $::env(SRAM_LIB)

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
