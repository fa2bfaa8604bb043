# HOLD
# An endpoint that misses hold at SS or FF gets a buffer beside its pin, on a
# net of its own, while its setup slack at SS (ps, as every time here) covers the
# buffer twice over. The scan ports are left free, as for the recovery, so
# that shift paths count too.
set hold_buffer BUFx2_ASAP7_75t_R
set inserted 0
unset_case_analysis $test_ports
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -scenes {slow fast} -path_delay min -slack_max $hold_margin \
      -group_path_count 2000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  set changed 0
  foreach pin $endpoints {
    if {[get_property $pin is_port]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup < 60.0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set touched [$net getName] 1
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${hold_prefix}$inserted -net_name ${hold_prefix}net_$inserted
    incr inserted
    incr changed
  }
  puts "eco: round $round, [llength $endpoints] hold endpoints, $changed buffers"
  if {!$changed} {
    break
  }
}
set_case_analysis 0 $test_ports

# Only the new buffers move in legalization.
if {$inserted || $clock_edits || $recovered || $driven} {
  set locked {}
  set origins [dict create]
  foreach inst [$block getInsts] {
    dict set origins [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst [$block getInsts] {
    if {![dict exists $origins [$inst getName]] || [dict get $origins [$inst getName]] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
}

# STRIPPED NETS
# The split nets, the new ones and those of moved cells lose their wires. Every
# other net keeps its geometry, and the detailed router routes only the nets
# without wires. Nets that end on one of their own pins at a worker boundary
# of the router's first pass go too: two such scan_en nets stopped run
# release-8's router with DRT-1231 and cost about 25 minutes.
source $root/flow/boundary_pins.tcl
set incremental_window 14                ;# gcells, the router's first pass
if {$inserted || $clock_edits || $recovered || $driven} {
  foreach net [boundary_pin_nets $incremental_window] {
    puts "eco: [$net getName] ends on its own pin at a router worker boundary"
    dict set touched [$net getName] 1
  }
}

proc strip_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

set stripped 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [strip_net $net]} {
    puts "eco: $name loses its wires"
    incr stripped
  }
}
puts "eco: [dict size $touched] nets to route again, $stripped of them lose their wires"

utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $build/congestion_$repair_stage.rpt
set overflow [global_route_overflow [utl::teeStringEnd]]
if {$overflow} {
  error "eco: global route overflow $overflow, see $build/congestion_$repair_stage.rpt"
}
global_connect

# DETAILED ROUTE
# The router is stepped through its passes, because its own schedule (plain
# detailed_route) keeps the routed nets in its first three passes and each of
# them visits every tile, as in run release-3 (44 and 45 minutes for the first
# two). Here one such pass routes the nets without wires, and the passes after
# it mend markers only, in the manner of the router's schedule (window of 7
# gcells, offsets 0 to -6, costs rising every seven passes). In run eco-1 that
# pass left 1,057 markers, most of them M1 and M2 spacing, and mending them
# rerouted 654 nets that had kept their wires.
#
# The first pass builds every tile, with each routed net in it, even where
# nothing is left to route, so it runs on tiles of 14 gcells, which load less
# of their neighbours than tiles of 7. The router also rebuilds every tile in
# its second pass, however few markers there are (19.1 minutes in run
# release-8), and skips marker-free tiles only from the third on. An empty
# pass, offset beyond the last gcell, stands in for the second, so that the
# repairs start as the third. Its marker count repeats the first's.
set repair_passes {}
foreach {drc_cost fixed_cost} {8 16 16 24 32 32} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    lappend repair_passes [list 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0]
  }
}

proc route_touched_nets {options repair_passes} {
  global build incremental_window repair_stage
  detailed_route -single_step_dr -output_drc $build/drc_$repair_stage.rpt -verbose 1 {*}$options
  drt::step_dr $incremental_window 0 3 8 0 8 0.95 3 1
  drt::step_dr 7 1000000 3 8 0 8 0.95 3 1
  foreach pass $repair_passes {
    if {![drt::detailed_route_num_drvs]} {
      break
    }
    drt::step_dr {*}$pass
  }
  drt::step_end
}

# A net that kept its wires can stop the router with DRT-1231 (a pin without
# access point), as twice in run release-3. That net then loses its wires too
# and the router starts again, at most access_rounds times. pin_access first
# reads the database afresh, because a second detailed_route in one session
# works on the router's own copy of the design from the first.
# LVT swaps alone need no routing.
set access_rounds 4
set passes {}
set rounds 0
set route_minutes 0.0
if {$inserted || $clock_edits || $recovered || $driven} {
  set routed [stage_clock]
  set category [$block findMarkerCategory DRC]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set options {}
  while 1 {
    file delete $build/drc_$repair_stage.rpt
    utl::teeStringBegin
    set failed [catch {route_touched_nets $options $repair_passes} message]
    set log [utl::teeStringEnd]
    set counts [lmap {line count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
    if {![llength $counts]} {
      set counts none
    }
    lappend passes [join $counts /]
    puts "eco: router round $rounds, markers after each pass [join $counts /]"
    if {!$failed} {
      break
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] || $rounds == $access_rounds} {
      error $message
    }
    set divider [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$divider + 1}] end]] getNet]
    incr stripped [strip_net $net]
    puts "eco: router round $rounds stopped on DRT-1231 at $pin, [$net getName] loses its wires"
    incr rounds
    pin_access
    set options -no_pin_access
  }
  set violations [detailed_route_markers]
  set route_minutes [format %.1f [expr {([stage_clock] - $routed) / 60000.0}]]
} else {
  set violations [stored_markers]
}
