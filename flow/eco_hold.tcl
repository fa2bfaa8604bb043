source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
set ::clock_tree_built 1

# HOLD ON THE ROUTED ECO
# The ECO judges hold before its clock edits and hold buffers have wires. In
# run release-9 the path from scan_in[1] to its chain's first flop, behind a
# gate that the ECO's clock balance had delayed, then missed hold by 4.1 ps at
# FF in sign-off. This stage reads the ECO's SPEF, on which every edit is
# routed and extracted, gives each endpoint still under the hold margin a
# buffer in the same way, and routes only the nets that it touches.
source $root/flow/routed_stage.tcl
load_routed_stage eco $build/eco.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_layer_adjustments
global_route -start_incremental
set touched [dict create]
set test_ports [get_ports {scan_en test_mode}]
set clock_edits 0
set recovered 0
set driven 0
set hold_prefix eco_hold_late_
set new_cells eco_hold_late_*
set repair_stage hold
source $root/flow/eco_repair.tcl

check_antennas -report_file $build/antenna_hold.rpt
save_stage hold
if {$violations} {
  error "hold: $violations violations remain after detailed route, see $build/drc_hold.rpt"
}

# Without new buffers the wires are the ECO's, and so is its SPEF.
if {$inserted} {
  extract_and_read_spef $build/hold.spef
} else {
  file copy -force $build/eco.spef $build/hold.spef
}
report_paths
report_figures hold $started [list drc $violations hold_buffers $inserted stripped $stripped \
  access_rounds $rounds passes [join $passes ,] route_minutes $route_minutes]
