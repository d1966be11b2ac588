yosys -import

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

# LIBRARIES
# Kit cells instantiated in the RTL (the clock gate) and the SRAMs are black boxes.
read_liberty -lib $::env(LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --top $top -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions]
foreach dir $::env(RTL_INCLUDES) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
# yosys-slang leaves init attributes that the flops of this kit cannot hold.
setattr -unset init
hierarchy -check -top $top

# DONT USE
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}

# GENERIC SYNTHESIS
# No generic ABC pass: its area mapping turns the parallel-prefix adders of
# the techmap into ripple chains before the delay mapping below sees them (a
# predictor's worst path fell from 34 cells to 8 without it, for 20% more
# cells). The hierarchy stays until the cells are mapped, so that ABC maps
# each module on its own.
synth -top $top -noabc
chformal -remove
delete {t:$print}
opt -purge

# REGISTER NAMES
# Each flop takes the name of the register bit it drives, so that equivalence
# and scan stitching can find it.
yosys rename -wire {t:$_*DFF*} {t:$_*DLATCH*}

# FLOPS
dfflibmap -liberty $::env(LIB_SLOW) {*}$dont_use
opt
setundef -zero

# LOGIC
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER)"
puts $constr "set_load $::env(ABC_LOAD)"
close $constr
abc -script $::env(ABC_SCRIPT) -liberty $::env(LIB_SLOW) {*}$dont_use \
  -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

# COUNT BY RTL UNIT
# The mapped modules before they dissolve: the netlist's own cells, without
# the tie cells added below.
tee -q -o $out/units.json stat -json -liberty $::env(LIB_SLOW)
tee -q -o $out/units_stat.rpt stat -liberty $::env(LIB_SLOW)

# FLAT NETLIST
# The kit's clock gate and the SRAMs stay as cells; every module of the RTL
# dissolves into the top.
flatten
opt_clean -purge

# CLEAN UP
splitnets
opt_clean -purge
# One tie cell for each constant input, so that each sits beside its load.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# NETLIST AND REPORTS
tee -o $out/check.rpt check
tee -o $out/stat.rpt stat -liberty $::env(LIB_SLOW)
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
