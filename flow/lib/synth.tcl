# ============================================================================
# synth.tcl : Yosys synthesis against the slow corner
# ============================================================================

yosys -import
set block $::env(BLOCK)
set build $::env(BUILD_DIR)
source flow/$block/synth.tcl

# ---------------------------------------------------------------- kit views
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cell_lib

# Every kit SRAM is declared, because the elaborator checks the wrappers of
# a hardened block too.
foreach sram_lib [lsort [glob $kit/sg13g2_sram/lib/*_slow_1p08V_125C.lib]] {
  read_liberty -lib $sram_lib
}

# ---------------------------------------------------------------- elaboration
set slang_args [list --top $design --keep-hierarchy]
foreach name $blackbox_modules {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$::env(RTL_FILES) {*}$slang_args
hierarchy -check -top $design

# ---------------------------------------------------------------- generic synthesis
# The arithmetic units keep their own module, so that abc maps each one
# with its own delay target and their cells keep the unit's name. The rest
# is flattened.
scratchpad -set flatten.separator "/"
synth -top $design -booth -run :fine
set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
foreach unit $keep_units {
  foreach module [lsearch -all -inline -glob $modules ${unit}*] {
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $design -booth -flatten -noabc -run coarse:check
opt -purge

# ---------------------------------------------------------------- mapping
# Scan flops are left to scan_replace, and the drive-2 reset flop and the
# clock gates stay out of reach of the mapper.
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file

# Delay-oriented mapping with buffering and sizing against the period,
# because Yosys's own script gives slow logic on this kit.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
abc -script $abc_script -liberty $cell_lib {*}$dont_use \
  -D [expr {int($clock_period * 1000)}] -constr $constraints

setundef -zero
splitnets
opt_clean -purge

# Registers and latches take the name of the RTL signal they drive, so that
# paths can be read by name.
yosys rename -wire -suffix _reg t:sg13g2_*df*
yosys rename -wire -suffix _reg t:sg13g2_dlhq*
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# ---------------------------------------------------------------- results
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
