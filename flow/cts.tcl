source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
load_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree is routed on M5, whose resistance is well under the platform's
# clock estimate.
set_wire_rc -clock -layer $clock_wire_layer

# COARSE CLOCK GATES
# The wrapper gates fed straight from a clock port go in a row just above the
# clk pin, so that a stopped unit's whole tree lies behind its gate.
set clock_pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set coarse_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *.u_icg [$inst getName]]} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  if {[llength [$source getBTerms]]} {
    lappend coarse_gates $inst
  }
}
set x [expr {$root_x + round(1.0 * $dbu)}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coarse_gates] {
  $inst setLocation $x [expr {[$core_box yMin] + 2 * $row_height}]
  $inst setPlacementStatus PLACED
  puts "coarse gate [$inst getName] at [expr {$x / double($dbu)}]"
  incr x [expr {[[$inst getMaster] getWidth] + round(0.5 * $dbu)}]
}
if {[llength $coarse_gates] < 5} {
  error "cts: found [llength $coarse_gates] coarse clock gates"
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their registers. Their clock pins come off now and are joined to
# the register tree once it is built.
set macro_clocks {}
foreach inst [find_macros_by_master] {
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [$pin getNet]
  $pin disconnect
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM gets a buffer of its own beside its clock pin, fed from the leaf net
# of its gated clock's tree whose driver stands nearest. Its interface
# registers sit behind fine gates in the pair channels, so the leaves that
# feed those gates are the nearest points of the SRAM's own clock.
proc clock_leaf_nets {source} {
  set leaves {}
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(S?DFF?[HL]|ICG)} $master] && $pin eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
foreach {inst clock_net} $macro_clocks {
  if {![info exists leaf_nets($clock_net)]} {
    set leaf_nets($clock_net) [clock_leaf_nets $clock_net]
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set macro_box [$inst getBBox]
  # the pin face is the edge nearer the pin
  if {abs([$box xMin] - [$macro_box xMin]) < abs([$box xMax] - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - round(($macro_halo + 1.0) * $dbu) - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + round(($macro_halo + 1.0) * $dbu)}]
  }
  set y [$box yMin]
  set best NULL
  set best_distance 0
  foreach net $leaf_nets($clock_net) {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name [string map {.u_macro {}} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set tap [odb::dbNet_create $block clknet_macro_$name]
  $tap setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $tap
  $pin connect $tap
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] by [$buffer getName] on [$best getName], [expr {$best_distance / double($dbu)}] um away"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $root/scripts/clock_report.tcl

# AXI TREE
# axi_clk reaches far fewer registers, so its tree is much shorter than the
# core's. A chain of buffers at its root brings the AXI registers of the
# crossings to the mean arrival of the core registers they talk to. The first
# pass measures the step of one buffer, the second closes the gap.
proc insert_clock_delay {port count} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set start [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkdelay_${port}_*]]
  set pin [[$block findBTerm $port] getBBox]
  set previous $net
  for {set index $start} {$index < $start + $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clkdelay_${port}_$index]
    set output [odb::dbNet_create $block clkdelaynet_${port}_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin] + 2 * $index * 270}]
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

# Batches are sized for 30 ps a buffer, above the real step, so the chain
# closes on the gap from below.
lassign [crossing_arrivals] core_mean axi_mean
puts [format "cts: crossing registers, clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
while {$core_mean - $axi_mean > 12.0} {
  insert_clock_delay axi_clk [expr {max(1, int(($core_mean - $axi_mean) / 30.0))}]
  estimate_parasitics -placement
  lassign [crossing_arrivals] core_mean axi_mean
  puts [format "cts: crossing registers, clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
}
detailed_placement
estimate_parasitics -placement
report_clock_tree tree
report_figures tree $started

# REPAIR
# Port budgets follow the tree, so the constraints are read again now that it
# is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design

# Setup repair is left out for now. With the coarse gates at the root, every
# move in an enable's cone re-times the gated trees behind it, and the first
# pass had not ended after 13 minutes.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_paths
report_clock_tree cts
report_figures cts $started
save_stage cts
