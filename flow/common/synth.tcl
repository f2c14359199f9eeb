yosys -import

set top $::env(DESIGN_TOP)
set out_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}

# kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top]
foreach module $::env(BLACKBOX_MODULES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# first synchronizer stages
# These flops stay plain flops through scan replacement. They are marked here,
# while their module is still known, and listed by name after mapping.
foreach module {hru_sync* hru_reset_sync*} {
  setattr -set sync_first_stage 1 $module/w:stage1 %ci1 $module/t:\$*dff* %i
}

# duplicated registers
# Each scaling element keeps its own factor register. Flat synthesis would
# merge the eight copies into one, whose fanout of about 180 cost 270 ps of
# buffering in front of the partial products.
foreach module {hru_scale_element*} {
  setattr -set keep 1 $module/w:factor1 %ci1 $module/t:\$*dff* %i
}

synth -top $top -flatten -noabc
opt_clean -purge

# register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# flops
# DFFHQx4 is on the dont-use list because it has no scan twin.
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

setundef -zero

# combinational mapping for delay at the target clock
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $::env(CLK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# Hardened blocks are instantiated with their defaults, and the netlist
# reader of the physical flow takes no parameters on a block instance.
foreach module $::env(BLACKBOX_MODULES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter (?:signed |real )?\\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty
check -assert -mapped

set file [open $out_dir/sync_first_stage.txt w]
foreach cell [tee -q -s result.string select -list a:sync_first_stage] {
  puts $file [string map [list "$top/" ""] $cell]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.new
