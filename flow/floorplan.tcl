source [file join [file dirname [info script]] common.tcl]

read_technology
read_verilog $::env(NETLIST)
link_design teq
read_constraints
set_cell_limits

# OUTLINE
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACRO PAIRS
# Seven facing pairs west to east: reader A's three, the LLR pair, reader B's three.
# Slot 0 (or LLR macro 0) is on the left and mirrored, so that its pins face
# those of slot 1 on the right.
set macros [find_macros_by_master]
set slots {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_sample_store\.u_sram_([ab])([01])_([0-2])\.u_macro$} $name -> reader slot index]} {
    set pair [expr {$reader eq "a" ? $index : 4 + $index}]
  } elseif {[regexp {^u_llr_store\.u_sram_([01])\.u_macro$} $name -> slot]} {
    set pair 3
  } else {
    error "floorplan: $macro_master instance $name fits no pair"
  }
  if {[dict exists $slots $pair $slot]} {
    error "floorplan: $name and [[dict get $slots $pair $slot] getName] claim one place"
  }
  dict set slots $pair $slot $inst
}
set pairs {}
for {set pair 0} {$pair < 7} {incr pair} {
  if {![dict exists $slots $pair 0] || ![dict exists $slots $pair 1]} {
    error "floorplan: macro pair $pair is incomplete"
  }
  lappend pairs [list [dict get $slots $pair 0] [dict get $slots $pair 1]]
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $pin_channel}]

# Pairs stand back to back, and the width left over is spread between their
# backs so that the outer macros sit flush with the core edges. Each gap is
# narrower than two halos, so no row survives in it.
set spare [expr {$core_right - $core_left - [llength $pairs] * $pair_width}]
if {$spare < 0} {
  error "floorplan: the macro row is [expr {-$spare}] um wider than the core"
}
set back_gap [expr {$spare / ([llength $pairs] - 1)}]
if {$back_gap >= 2 * $macro_halo} {
  error "floorplan: a back gap of $back_gap um would leave rows between pairs"
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set macro_y [snap_down [expr {$core_top - $macro_height}] 0.048]

set x $core_left
foreach pair $pairs {
  lassign $pair left right
  set left_x [snap_down $x 0.054]
  set right_x [snap_up [expr {$left_x + $macro_width + $pin_channel}] 0.054]
  foreach inst [list $left $right] orient {MY R0} macro_x [list $left_x $right_x] {
    $inst setOrient $orient
    $inst setLocation [expr {round($macro_x * $dbu)}] [expr {round($macro_y * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst \
      [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}] \
      [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}]
  }
  set x [expr {$x + $pair_width + $back_gap}]
}

# ROWS AND TAPS
# Rows under each macro and its halo are removed. On ASAP7 the end cap is the tap
# cell itself, so the short rows in the pin channels still end on taps.
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 0

# PINS
set_pin_constraints
place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_south \
  -corner_avoidance 2 -min_distance 0.4

check_macros
check_constraints
report_design_area
save_stage floorplan
