source [file join [file dirname [info script]] common.tcl]

# One session for each timing view, with only its own corner's libraries
# loaded: with both loaded, the fast view gets slow clock-to-output delays,
# which hides hold misses at the SoC level.
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
if {$corner ne "none"} {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  source $platform/liberty_suppressions.tcl
}
read_db $build/final.odb

# LAYOUT VIEWS
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $views/teq.lef
  write_verilog $views/teq.v
  file copy -force $build/final.spef $views/teq.spef
  file copy -force $build/final.gds $views/teq.gds
  exit
}

# CONSTRAINTS
# The views are written without the port driving cells, which write_timing_model
# would otherwise count into every arc.
set ::clock_tree_built 1
set file [open $root/constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set file [open $views/func_nodrive.sdc w]
puts $file $text
close $file
read_sdc $views/func_nodrive.sdc
read_spef $build/final.spef
write_timing_model -library_name teq_$corner $views/teq_$corner.lib
write_sdc -no_timestamp $views/teq_func_$corner.sdc
