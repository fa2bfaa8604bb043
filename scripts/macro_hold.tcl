# DATABASE=build/route/final.odb SPEF=build/route/final.spef CORNER=fast \
#   openroad -no_init -no_splash -exit scripts/macro_hold.tcl
#
# Hold at the inputs of the SRAM macros, one corner a session, on the extracted
# parasitics: the worst slack and the endpoints under 10 ps, with the
# constraints as they stand and again with the macros' check derate set to 1.0,
# which is the typical model's bare hold time. The full report of one pin shows
# the library hold time that each case uses.
source [file join [file dirname [info script]] .. flow backend.tcl]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set shown_pin [expr {[info exists ::env(PIN)] ? $::env(PIN) : "u_llr_store.u_sram_0.u_macro/addr_in\[2\]"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints

# MACRO INPUTS
set macro_inputs {}
foreach inst [get_cells -filter "ref_name == $macro_master" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend macro_inputs $pin
    }
  }
}
if {[llength $macro_inputs] == 0} {
  error "macro_hold: no macro inputs found"
}
set shown [lindex $macro_inputs [lsearch -exact [lmap pin $macro_inputs {get_full_name $pin}] $shown_pin]]
if {$shown eq ""} {
  error "macro_hold: $shown_pin is not a macro input"
}

proc report_macro_hold {label} {
  global macro_inputs shown corner
  set paths [find_timing_paths -to $macro_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "macro_hold: no hold paths to the macro inputs"
  }
  set under 0
  foreach slack [lmap path $paths {get_property $path slack}] {
    if {$slack < 10.0} {
      incr under
    }
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] [get_full_name [get_property $path endpoint]]}]] 0]
  puts [format "macro_hold: %s %s: %d macro inputs timed, worst %.3f ps at %s, %d under 10 ps" \
    $corner $label [llength $paths] [lindex $worst 0] [lindex $worst 1] $under]
  report_checks -path_delay min -to $shown -format full -digits 2
}

report_macro_hold "constraints as read"
set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram7_2048x39]
report_macro_hold "bare hold time (check derate 1.0)"
