yosys -import

set out $::env(BUILD_DIR)/synth

# kit cells as black boxes
foreach lib $::env(LIBS_SS) {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# rtl
read_slang --top fea_tile --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(TILE_RTL)
hierarchy -check -top fea_tile

# generic synthesis
# The machines stay modules until mapping is done. Flat, synthesis merges their equal pipeline
# registers into one copy for the whole tile, whose fanout tree then costs a quarter of the period.
# Carries and comparators take the Kogge-Stone prefix network, which is the shortest at this period.
synth -top fea_tile -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# clock gates
# Yosys ties the test enable low. The scan stage must connect every SE pin to scan_en.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops
# Register cells take the name of their output wire, so that equivalence pairs them by name.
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
# No adder map: ABC maps carries as plain logic, which is faster here than the kit's full adders.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty {}
foreach lib $::env(ABC_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(ABC_DELAY_PS) -constr $out/abc.constr {*}$liberty {*}$dont_use
flatten
splitnets
opt_clean -purge

# ties and feedthroughs
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(PORT_BUFFER)

# reports and netlist
tee -o $out/check.rpt check -assert -mapped
set stat_libs {}
foreach lib $::env(LIBS_SS) {
  lappend stat_libs -liberty $lib
}
tee -o $out/stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/fea_tile.v
