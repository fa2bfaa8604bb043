# Run by scripts/check_views.sh in sta: the netlist with one corner's SPEF and
# one mode's SDC, as a flat timing run at the SoC level reads them.
source [file join [file dirname [info script]] .. flow common.tcl]

set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
array set corner_libs_of {ss slow ff fast}

if {$corner eq "tt"} {
  set libs {}
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
  }
} else {
  set libs $corner_libs($corner_libs_of($corner))
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_verilog $views/teq.v
link_design teq

# Every driver with a load must be annotated. Those without one (the tree's
# dummy loads, unread inputs, the supply ports) have no wire to extract.
read_spef $views/teq_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FAULT SPEF: no annotation report"
  exit 1
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [[get_pins $name] net]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
puts "Found $unannotated unannotated drivers, [llength $loaded] of them with a load"
if {[llength $loaded]} {
  puts "FAULT SPEF: drivers with a load and no parasitics: [lrange $loaded 0 4]"
  exit 1
}

read_sdc $views/teq_$mode.sdc
puts "clocks: [lmap clock [all_clocks] {get_name $clock}]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
