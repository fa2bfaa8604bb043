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
# The left macro of a pair is mirrored so that its pins face the right one's.
set pairs {}
foreach index {0 1 2} {
  lappend pairs [list "u_sample_store.u_sram_a0_$index.u_macro" "u_sample_store.u_sram_a1_$index.u_macro"]
}
lappend pairs [list "u_llr_store.u_sram_0.u_macro" "u_llr_store.u_sram_1.u_macro"]
foreach index {0 1 2} {
  lappend pairs [list "u_sample_store.u_sram_b0_$index.u_macro" "u_sample_store.u_sram_b1_$index.u_macro"]
}

set macros [find_macros_by_master]
set by_name {}
foreach inst $macros {
  dict set by_name [$inst getName] $inst
}
if {[llength $macros] != 2 * [llength $pairs]} {
  error "floorplan: [llength $macros] $macro_master instances, expected [expr {2 * [llength $pairs]}]"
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
  foreach name [list $left $right] orient {MY R0} macro_x [list $left_x $right_x] {
    if {![dict exists $by_name $name]} {
      error "floorplan: no $macro_master instance named $name"
    }
    set inst [dict get $by_name $name]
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
