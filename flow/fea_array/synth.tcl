yosys -import

set out $::env(BUILD_DIR)/synth

# kit cells and SRAMs as black boxes
foreach lib [concat $::env(LIBS_SS) $::env(ARRAY_SRAM_LIBS)] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# rtl
# The tile is hardened on its own, so only its ports are read here.
set blackboxes {}
foreach module $::env(ARRAY_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang --top fea_array --compat=vcs --ignore-assertions {*}$blackboxes {*}$::env(ARRAY_RTL)
hierarchy -check -top fea_array

# generic synthesis
synth -top fea_array -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# clock gates
# The top infers none. The tree builder balances a gated branch against the free tree only
# coarsely, and with inferred gates the top's leaves spread by over 70 ps and its port registers
# ran 136 ps behind the mean arrival. The tile clock gates are instances in the RTL.

# flops
splitnets
yosys rename -wire t:*DFF*
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SEQ_LIB_SS) {*}$dont_use
opt
setundef -zero

# logic
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty {}
foreach lib $::env(ABC_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) -constr $out/abc.constr {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PORT_BUFFER)

# Slang records the black boxes' local parameters on their instances, and the netlist readers
# downstream reject a parameter on a macro, so they are removed.
foreach module $::env(ARRAY_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# reports and netlist
tee -o $out/check.rpt check -assert -mapped
set stat_libs {}
foreach lib $::env(LIBS_SS) {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/fea_array.v
