source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTED TIMING
# Resizing calls back into the global router, which crashed (signal 11 in
# addDirtyNet) on a routed database read from disk. A global route first gives
# the router its state; it leaves the detailed wires alone.
set_layer_adjustments
global_route -congestion_iterations 100 -allow_congestion

# Nets that repair changes are estimated from placement, the rest keep their
# extracted parasitics, because trees built from the new global routes failed
# with RSZ-0074. Run release-1's repair still stopped with RSZ-0074 this way.
estimate_parasitics -placement
extract_and_read_spef $build/eco_before.spef
report_figures routed $started

# Each instance's master and place before repair, to find what repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
# Setup first, then hold at the fast corner, on the extracted parasitics. Cells
# that repair leaves alone are locked, so that legalization moves only new and
# resized ones. Incremental global routing is not used: on a database read
# from disk it stopped repair with GRT-0703.
# Setup repair keeps to resizing and pin swaps here: rebuffering a net needs its
# global route as a tree, and failed with RSZ-0074 on this database.
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# New guides for every net; the detailed router keeps the wires that are left
# and routes the nets that have none.
file delete $build/congestion_eco.rpt
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $build/congestion_eco.rpt
set markers [report_markers $build/congestion_eco.rpt]
if {$markers} {
  error "eco: global route overflows in $markers places, see $build/congestion_eco.rpt"
}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/drc_eco.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set violations [report_markers $build/drc_eco.rpt]
check_antennas -report_file $build/antenna_eco.rpt
save_stage eco
if {$violations} {
  error "eco: $violations violations remain after detailed route, see $build/drc_eco.rpt"
}

extract_and_read_spef $build/eco.spef
report_paths
report_figures eco $started [list drc $violations nets [dict size $touched]]
