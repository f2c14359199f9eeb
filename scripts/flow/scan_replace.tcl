source flow/$::env(LEVEL)/setup.tcl

read_kit_lefs
read_kit_libs
read_verilog [build_path 1_synth.v]
link_design $level
set block [ord::get_db_block]
set db [ord::get_db]

set keep {}
set file [open [build_path sync_first_stage.txt]]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set keep $name 1
  }
}
close $file

# scan twin of each flop
# DFFHQNxN becomes SDFHxN with the same drive, so QN keeps its polarity. Every
# SI is tied low until the chains are stitched, and every SE follows scan_en.
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $keep [plain_name $inst]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![dict exists $keep [plain_name $inst]]} {
    puts "error: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
if {$left} {
  error "$left flops left without a scan twin"
}
if {$kept != [dict size $keep]} {
  error "found $kept of [dict size $keep] synchronizer first stages"
}

set file [open [report_path scan_replace.txt] w]
puts $file "scan_flops $replaced"
puts $file "plain_flops $kept"
close $file
puts "scan replacement: $replaced flops, $kept synchronizer first stages kept"

# timing of the scan netlist, without wires
read_sdc constraints/$level.func.sdc
report_timing_summary [report_path synth_timing.txt]
report_cells [report_path synth_cells.txt]

save_stage 1_scan.odb
