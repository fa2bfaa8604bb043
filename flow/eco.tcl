source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTED TIMING
extract_and_read_spef $build/eco_before.spef
report_figures routed $started

# The edits below are plain cell swaps and buffer insertions, because
# repair_timing on a routed database read from disk stopped in the global
# router (signal 11 in addDirtyNet, then RSZ-0074) in run release-1. The
# global router follows the edits from here and routes the nets they touch.
set_layer_adjustments
global_route -start_incremental

# SETUP
# Each RVT cell on a path that misses setup at SS takes its LVT twin. Twins
# share a footprint and pin shapes, so nothing moves and no wire changes.
proc lvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ""
  }
  return ${stem}L
}

set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -scenes slow -path_delay max -slack_max 0 \
    -group_path_count 2000 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  set changed 0
  foreach path $paths {
    # The capturing register and clock gates keep their cells, so that no
    # clock arrival moves.
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $inst ref_name]]} {
        continue
      }
      set twin [lvt_twin [get_property $inst ref_name]]
      if {$twin eq "" || [get_lib_cells -quiet */$twin] eq ""} {
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      incr changed
    }
  }
  incr swapped $changed
  puts "eco: round $round, [llength $paths] setup endpoints, $changed cells to LVT"
  if {!$changed} {
    break
  }
}

# HOLD
# An endpoint that misses hold at FF gets a buffer in front of its pin, on a
# net of its own, while its setup slack at SS (ps, as every time here) covers
# the buffer twice over.
set hold_buffer BUFx2_ASAP7_75t_R
set inserted 0
set touched [dict create]
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -scenes fast -path_delay min -slack_max $hold_margin \
    -group_path_count 2000 -endpoint_path_count 1]
  set changed 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 60.0} {
      continue
    }
    set name [get_full_name $pin]
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $hold_buffer -net [$net getName] -load_pins [list $name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    dict set touched [$net getName] 1
    incr inserted
    incr changed
  }
  puts "eco: round $round, [llength $paths] hold endpoints, $changed buffers"
  if {!$changed} {
    break
  }
}

# Only the new buffers move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were split lose their wires and are routed again.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
file delete $build/congestion_eco.rpt
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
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
report_figures eco $started [list drc $violations lvt $swapped hold_buffers $inserted]
