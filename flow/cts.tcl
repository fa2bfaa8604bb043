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

# The tree builder leaves some registers on long wires from high levels of the
# tree, 90 clock pins over 85 ps of slew at SS and up to 279 ps in run cts-2.
# Buffering every clock wire over 40 um left 4 of them.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 40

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

# DELAY CHAINS
# The tree builder balances gated against free branches with chains of
# delaybuf cells. The procs below add and drop such buffers.
set delay_count 0

proc net_loads {net} {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] ""]
}

# A chain of buffers from net to the given loads (all of its loads by default)
proc insert_delay {net count {loads {}} {place {}}} {
  global clock_root_buffer delay_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $clock_root_buffer]
  if {![llength $loads]} {
    set loads [net_loads $net]
  }
  set driver [net_driver $net]
  if {[llength $place]} {
    lassign $place x y
  } elseif {$driver ne "NULL"} {
    lassign [$driver getLocation] x y
  } else {
    set pin [[lindex [$net getBTerms] 0] getBBox]
    set x [$pin xMin]
    set y [expr {[[$block getCoreArea] yMin] + 540}]
  }
  set previous $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master clkdelay_$delay_count]
    set output [odb::dbNet_create $block clkdelaynet_$delay_count]
    incr delay_count
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + 2 * $index * 270}]
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
}

proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The delaybuf cells in a row from net, while each drives only the next
proc delay_chain {net} {
  set chain {}
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match delaybuf_* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        if {[regexp {^S?DFF?[HL]} $master] && $pin eq "CLK"} {
          lappend found "[string map {\\ {}} [$inst getName]]/CLK"
        }
        continue
      }
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $found
}

# BRANCH BALANCE
# Each chain is shortened or lengthened until the registers below it
# sit at the mean arrival of all clk registers, upstream chains first. The
# free branch came out about 100 ps late at SS, with the port registers on it.
proc arrival_at {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

set heads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} {
    lappend heads [list [arrival_at [string map {\\ {}} [$inst getName]]/A] [$inst getName]]
  }
}
set block [ord::get_db_block]
foreach entry [lsort -real -index 0 $heads] {
  set head [$block findInst [lindex $entry 1]]
  set chain [concat [list $head] [delay_chain [[$head findITerm Y] getNet]]]
  set tail [[[lindex $chain end] findITerm Y] getNet]
  set arrivals [clock_arrivals clk]
  set target [mean_of $arrivals [dict keys $arrivals]]
  set branch [mean_of $arrivals [registers_below $tail]]
  if {$branch eq ""} {
    continue
  }
  set step [expr {([arrival_at [string map {\\ {}} [[lindex $chain end] getName]]/Y] -
    [arrival_at [string map {\\ {}} [$head getName]]/A]) / [llength $chain]}]
  set change [expr {int(round(($target - $branch) / $step))}]
  if {$change < 0} {
    foreach buffer [lrange $chain 0 [expr {min(-$change, [llength $chain]) - 1}]] {
      remove_delay $buffer
    }
  } elseif {$change > 0} {
    insert_delay $tail $change
  }
  if {$change} {
    estimate_parasitics -placement
  }
  puts [format "cts: chain from %s, %d buffers, branch at %.1f ps for %.1f, %+d buffers of %.1f ps" \
    [lindex $entry 1] [llength $chain] $branch $target $change $step]
}

# AXI TREE
# axi_clk reaches far fewer registers, so its tree is much shorter than the
# core's. A chain of buffers at its root brings the AXI registers of the
# crossings to the mean arrival of the core registers they talk to. Batches
# are sized for 30 ps a buffer, above the real step, so the chain closes on
# the gap from below.
lassign [crossing_arrivals] core_mean axi_mean
puts [format "cts: crossing registers, clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
while {$core_mean - $axi_mean > 12.0} {
  insert_delay [[$block findBTerm axi_clk] getNet] [expr {max(1, int(($core_mean - $axi_mean) / 30.0))}]
  estimate_parasitics -placement
  lassign [crossing_arrivals] core_mean axi_mean
  puts [format "cts: crossing registers, clk %.1f ps, axi_clk %.1f ps" $core_mean $axi_mean]
}

# PORT REGISTERS
# Registers on port paths, the scan chains' first and last flops among them,
# must lie within 5% of the period of their clock's mean arrival. Each clk one
# more than 30 ps off is moved: an early one behind delay buffers of its own, a
# late one up to the net that feeds its leaf buffer.
set chain_ends {}
set listing [open $build/scan_chains.tsv]
gets $listing
set last {}
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain position flop
  if {$position == 0} {
    lappend chain_ends $flop
  }
  dict set last $chain $flop
}
close $listing
lappend chain_ends {*}[dict values $last]
set port_pins [port_registers]
foreach flop $chain_ends {
  lappend port_pins "[string map {\\ {}} $flop]/CLK"
}

estimate_parasitics -placement
set arrivals {}
dict for {pin time} [clock_arrivals clk] {
  dict set arrivals [string map {\\ {}} $pin] $time
}
set mean [mean_of $arrivals [dict keys $arrivals]]
set moved 0
foreach pin [lsort -unique [lmap pin $port_pins {string map {\\ {}} $pin}]] {
  if {![dict exists $arrivals $pin]} {
    continue
  }
  set offset [expr {[dict get $arrivals $pin] - $mean}]
  if {abs($offset) <= 30.0} {
    continue
  }
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "cts: port register pin $pin not found"
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$offset < 0} {
    set place [[$iterm getInst] getLocation]
    insert_delay $net [expr {max(1, int(round(-$offset / 22.0)))}] [list $iterm] $place
  } else {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "cts: port register %s is %+.1f ps off and has no buffer above it" $pin $offset]
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
  }
  incr moved
  puts [format "cts: port register %s moved from %+.1f ps" $pin $offset]
}
puts "cts: $moved port registers moved"

# MACRO CLOCKS
# Each SRAM's clock buffer hangs on the nearest leaf, which left the macros
# 21 to 111 ps after the register mean in run cts-2, and hold at their inputs
# pays for that. The buffer of a macro more than 30 ps late moves up one tree
# level. Early macros stay: a delay buffer in front of one moved it by up to
# 170 ps on that database.
estimate_parasitics -placement
foreach inst [find_macros_by_master] {
  set offset [expr {[arrival_at [$inst getName]/clk] - $mean}]
  if {$offset <= 30.0} {
    continue
  }
  set buffer [net_driver [[$inst findITerm clk] getNet]]
  set input [$buffer findITerm A]
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "cts: %s clock is %+.1f ps late and has no buffer above it" [$inst getName] $offset]
    continue
  }
  $input disconnect
  $input connect [[$driver findITerm A] getNet]
  puts [format "cts: %s clock moved from %+.1f ps" [$inst getName] $offset]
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

# The coarse gates' enables are single registers now, so setup repair no
# longer re-times the gated trees with every move in an enable's cone.
repair_timing -setup -repair_tns 100 -max_passes 10

# The first hold pass stops early (RSZ-0064) and left -63 ps at FF in run
# cts-3; a second pass on the same database met the 10 ps margin with 109 more
# buffers.
repair_timing -hold -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_paths
report_clock_tree cts
report_figures cts $started
save_stage cts
