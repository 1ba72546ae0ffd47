# Voltri-IPF late change logic
yosys -import

set output $::env(DELTA_NETLIST)
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}

# Read the cells and the ECO logic
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_verilog $::env(DELTA_SOURCE)
hierarchy -check -top context_filter

# Map as the frozen design was mapped
synth -flatten -top context_filter -noabc
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use_args
opt
set constraints [file rootname $output].constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# Check and write
# A constant would need a tie cell in the database, so none may be left.
tee -o [file rootname $output].check.txt check -assert -mapped
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
if {[llength [tee -q -s result.string select -list t:TIE*]]} {
  error "the ECO logic needs a constant"
}
tee -o [file rootname $output].stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec [file rootname $output].v
write_json $output
