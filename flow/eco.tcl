source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
set ::clock_tree_built 1

# ROUTED TIMING
# The route stage's SPEF is read rather than extracted again here.
# Extraction rewrites the routed wires and drops the router's patches, and the
# detailed router then found markers all over the block (347,481 a fifth of
# the way through its first pass in run release-2).
source $root/flow/routed_stage.tcl
load_routed_stage route $build/route.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_figures routed $started

# The edits below are plain cell swaps and buffer insertions, because
# repair_timing on a routed database read from disk stopped in the global
# router (signal 11 in addDirtyNet, then RSZ-0074) in run release-1.

# SETUP
# The swaps aim 5 ps above zero, for the load of the hold buffers that follow.
# They come before the global router follows the edits, which would otherwise
# take the swapped cells' nets as changed and destroy their wires.
source $root/flow/lvt_swap.tcl
set swapped [swap_to_lvt eco 5]

# The global router follows the hold buffers from here and routes the nets
# they touch.
set_layer_adjustments
global_route -start_incremental

# CLOCK BALANCE
# The tree stage balances on placement estimates, which overstate the routed
# clock wires. On the route stage's SPEF of run release-6 the wire-heavy
# branches (LLR store, sample writer) came out 30 to 60 ps early at SS and the
# branches of delay buffers 20 to 40 ps late, with a port register 71.5 ps
# late. Gates, leaf nets, port registers and SRAM clocks are balanced here
# again on the extracted arrivals, by the tree stage's rules, and the nets that
# change are routed again with the hold buffers.
source $root/flow/clock_edit.tcl
set arrival_late_only 1
source $root/scripts/clock_report.tcl
set delay_prefix eco_clkdelay
set touched [dict create]
set dbu [$block getDbUnitsPerMicron]

set measured [register_arrivals]
set target [mean_of $measured [dict keys $measured]]
set clock_cells [clock_cells_below [[$block findBTerm clk] getNet]]
set input_arrival [dict create]
set steps {}
foreach inst $clock_cells {
  set name [$inst getName]
  set input [string map {\\ {}} "$name/[[[clock_input $inst] getMTerm] getName]"]
  dict set input_arrival $name [arrival_at $input]
  if {[regexp {^(delaybuf|clkdelay)_} $name]} {
    lappend steps [expr {[arrival_at [string map {\\ {}} $name/Y]] - [dict get $input_arrival $name]}]
  }
}
if {![llength $steps]} {
  error "eco: no delay buffer in the clock tree to measure"
}
set delay_step [expr {[::tcl::mathop::+ {*}$steps] / [llength $steps]}]
puts [format "eco: clk register mean %.1f ps at SS, delay buffer %.1f ps (mean of %d)" $target $delay_step [llength $steps]]

proc touch {args} {
  global touched
  foreach net $args {
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}

# Predicted arrivals of the clk registers, their mean and spread
proc predicted_arrivals {} {
  global measured
  set predicted {}
  foreach net [leaf_nets] {
    set above [delay_above $net]
    foreach iterm [register_loads $net] {
      set pin [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]
      if {[dict exists $measured $pin]} {
        dict set predicted $pin [expr {[dict get $measured $pin] + $above}]
      }
    }
  }
  return $predicted
}

proc report_predicted {step} {
  set predicted [predicted_arrivals]
  set times [dict values $predicted]
  set mean [mean_of $predicted [dict keys $predicted]]
  puts [format "eco: after the %s, clk registers predicted at %.1f to %.1f ps, mean %.1f, skew %.1f ps" $step \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  return $mean
}

# A late cell loses the delay buffer that feeds it alone, where that brings it
# nearer the mean. Moving a cell up to a net that feeds other loads is left
# out here: the new wire and load went uncounted, and on release-6's route
# database such moves came out 10 to 20 ps later than predicted. Returns the
# change of arrival, or nothing where no edit was made.
proc drop_feeder {inst now} {
  global input_arrival
  set input [clock_input $inst]
  set net [$input getNet]
  set feeder [net_driver $net]
  if {$feeder eq "NULL" || ![regexp {^(delaybuf|clkdelay)_} [$feeder getName]] || [llength [net_loads $net]] != 1
      || ![dict exists $input_arrival [$feeder getName]] || ![dict exists $input_arrival [$inst getName]]} {
    return ""
  }
  set change [expr {[dict get $input_arrival [$feeder getName]] - [dict get $input_arrival [$inst getName]]}]
  if {abs($now + $change) > abs($now) - 5.0} {
    return ""
  }
  touch [[$feeder findITerm A] getNet]
  remove_delay $feeder
  return $change
}

proc add_delay {inst count} {
  global delay_step added_delay delay_prefix delay_count
  set input [clock_input $inst]
  touch [$input getNet]
  insert_delay [$input getNet] $count [list $input] [$inst getLocation]
  dict incr added_delay [$inst getName] 0
  dict set added_delay [$inst getName] [expr {[dict get $added_delay [$inst getName]] + $count * $delay_step}]
}

# Port registers and the scan chains' ends, listed before any edit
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
set port_pins [lmap pin [port_registers] {string map {\\ {}} $pin}]
foreach flop $chain_ends {
  lappend port_pins "[string map {\\ {}} $flop]/CLK"
}

# Delay chains that the tree builder put on the shorter branches, upstream
# ones first. A chain whose registers come late loses buffers at its head, an
# early one gets more at its tail. The free registers and the fine gates on
# the root sit behind such chains, 20 to 45 ps late on release-6's SPEF.
set clock_edits 0
set chain_tolerance 12.0
set heads {}
foreach inst $clock_cells {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} {
    lappend heads [list [dict get $input_arrival [$inst getName]] [$inst getName]]
  }
}
foreach entry [lsort -real -index 0 $heads] {
  set head [$block findInst [lindex $entry 1]]
  set chain [concat [list $head] [delay_chain [[$head findITerm Y] getNet]]]
  set tail [[[lindex $chain end] findITerm Y] getNet]
  set below [mean_of $measured [registers_below $tail]]
  if {$below eq ""} {
    continue
  }
  set now [expr {$below + [delay_above $tail] - $target}]
  if {abs($now) <= $chain_tolerance} {
    continue
  }
  set change [expr {int(round(-$now / $delay_step))}]
  if {$change < 0} {
    set change [expr {-min(-$change, [llength $chain] - 1)}]
    if {!$change} {
      continue
    }
    set kept [lindex $chain [expr {-$change}]]
    foreach buffer [lrange $chain 0 [expr {-$change - 1}]] {
      touch [[$buffer findITerm A] getNet]
      remove_delay $buffer
    }
    dict set added_delay [$kept getName] [expr {$change * $delay_step}]
  } elseif {$change > 0} {
    touch $tail
    insert_delay $tail $change
    dict set added_delay ${delay_prefix}_[expr {$delay_count - 1}] [expr {$change * $delay_step}]
  }
  incr clock_edits
  puts [format "eco: chain from %s, %d buffers, registers at %+.1f ps, %+d buffers" [lindex $entry 1] [llength $chain] $now $change]
}
set mean [report_predicted "chain balance"]

# Gates, upstream ones first
set gates [lsort -command {apply {{a b} {
  expr {[dict get $::input_arrival [$a getName]] < [dict get $::input_arrival [$b getName]] ? -1 : 1}}}} \
  [lsearch -all -inline -not -exact [lmap inst $clock_cells {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : ""}}] ""]]
set gate_tolerance 12.0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set below [mean_of $measured [registers_below $output]]
  if {$below eq ""} {
    continue
  }
  set now [expr {$below + [delay_above $output] - $target}]
  if {$now < -$gate_tolerance} {
    set count [expr {int(round(-$now / $delay_step))}]
    if {$count > 0} {
      add_delay $gate $count
      incr clock_edits
      puts [format "eco: gate %s at %+.1f ps, %d delay buffers" [$gate getName] $now $count]
    }
  } elseif {$now > $gate_tolerance} {
    set change [drop_feeder $gate $now]
    if {$change ne ""} {
      dict set added_delay [$gate getName] $change
      incr clock_edits
      puts [format "eco: gate %s at %+.1f ps, its delay buffer dropped, %+.1f ps" [$gate getName] $now $change]
    }
  }
}
set mean [report_predicted "gate balance"]

# Leaf nets: an early one gets delay buffers of its own beside its registers,
# a late one loses a delay buffer as the gates do.
set leaf_tolerance 15.0
set delayed 0
set dropped 0
foreach net [leaf_nets] {
  set loads [register_loads $net]
  set names [lmap iterm $loads {string map {\\ {}} "[[$iterm getInst] getName]/CLK"}]
  set leaf [mean_of $measured $names]
  if {$leaf eq ""} {
    continue
  }
  set now [expr {$leaf + [delay_above $net] - $target}]
  if {$now < -$leaf_tolerance} {
    set count [expr {int(round(-$now / $delay_step))}]
    if {$count > 0} {
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      touch $net
      insert_delay $net $count $loads [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      dict set added_delay ${delay_prefix}_[expr {$delay_count - 1}] [expr {$count * $delay_step}]
      incr delayed
    }
  } elseif {$now > $leaf_tolerance} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set change [drop_feeder $driver $now]
    if {$change ne ""} {
      dict set added_delay [$driver getName] $change
      incr dropped
    }
  }
}
incr clock_edits [expr {$delayed + $dropped}]
puts "eco: $delayed leaf nets delayed, $dropped without their delay buffer"
set mean [report_predicted "leaf balance"]

# A late port register's own leaf buffer (clkleaf_*) with no leaf near the
# mean within reach moves up a level, from its driver's output to that driver's
# input. It moves once, and only where the driver keeps other loads and the
# new driver stands within raise_reach. The prediction leaves out the new wire
# and load (design review, row U1); over 41.3 um in run axi-1 it gave -29.1 ps
# at SS against -32.4 ps predicted. Returns the change of arrival, or nothing
# where no edit was made.
set raise_reach 50.0                    ;# um, from the new driver to the leaf buffer
set raised [dict create]
proc raise_leaf_buffer {net now} {
  global added_delay raised raise_reach dbu
  set leaf [net_driver $net]
  if {$leaf eq "NULL" || ![string match clkleaf_* [$leaf getName]] || [dict exists $raised [$leaf getName]]} {
    return ""
  }
  set input [$leaf findITerm A]
  set driver [net_driver [$input getNet]]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || [llength [net_loads [$input getNet]]] < 2} {
    return ""
  }
  set upper [[$driver findITerm A] getNet]
  set upper_driver [net_driver $upper]
  if {$upper_driver eq "NULL"} {
    return ""
  }
  lassign [$upper_driver getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {abs($leaf_x - $x) + abs($leaf_y - $y) > $raise_reach * $dbu} {
    return ""
  }
  set change [expr {[arrival_at [string map {\\ {}} [$driver getName]/A]] - [arrival_at [string map {\\ {}} [$leaf getName]/A]]}]
  if {abs($now + $change) > abs($now) - 5.0} {
    return ""
  }
  touch [$input getNet] $upper
  $input disconnect
  $input connect $upper
  dict set raised [$leaf getName] 1
  set before [expr {[dict exists $added_delay [$leaf getName]] ? [dict get $added_delay [$leaf getName]] : 0.0}]
  dict set added_delay [$leaf getName] [expr {$before + $change}]
  return $change
}

# Port registers of one clock, as in the tree stage: an early one gets delay
# buffers of its own, a late one moves to the nearest leaf net behind the same
# gate whose registers are predicted near the mean, if one is near enough that
# the new wire adds little.
set port_limit 25.0
set port_reach 30.0                     ;# um, from a leaf's driver to the register
proc balance_port_registers {clock arrivals mean pins} {
  global block dbu delay_step delay_prefix delay_count added_delay port_limit port_reach
  set leaves {}
  foreach net [leaf_nets] {
    set names [lmap iterm [register_loads $net] {string map {\\ {}} "[[$iterm getInst] getName]/CLK"}]
    set leaf [mean_of $arrivals $names]
    set driver [net_driver $net]
    if {$leaf ne "" && $driver ne "NULL"} {
      lappend leaves [list $net [gate_above $net] [expr {$leaf + [delay_above $net] - $mean}] {*}[$driver getLocation]]
    }
  }

  set moved 0
  foreach pin $pins {
    if {![dict exists $arrivals $pin]} {
      continue
    }
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: port register pin $pin not found"
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set now [expr {[dict get $arrivals $pin] + [delay_above $net] - $mean}]
    if {$now < -$port_limit} {
      set count [expr {max(1, int(round(-$now / $delay_step)))}]
      touch $net
      insert_delay $net $count [list $iterm] [$inst getLocation]
      dict set added_delay ${delay_prefix}_[expr {$delay_count - 1}] [expr {$count * $delay_step}]
      puts [format "eco: %s port register %s at %+.1f ps, %d delay buffers" $clock $pin $now $count]
      incr moved
    } elseif {$now > $port_limit} {
      set gate [gate_above $net]
      lassign [$inst getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign $leaf candidate candidate_gate offset leaf_x leaf_y
        if {$candidate_gate ne $gate || abs($offset) > 10.0 || $candidate eq $net} {
          continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $port_reach * $dbu} {
          continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $candidate $offset]
        }
      }
      if {$best eq ""} {
        set change [raise_leaf_buffer $net $now]
        if {$change ne ""} {
          puts [format "eco: %s port register %s at %+.1f ps, its leaf buffer %s with %d registers moved up a level, %+.1f ps" \
            $clock $pin $now [[net_driver $net] getName] [llength [register_loads $net]] $change]
          incr moved
          continue
        }
        puts [format "eco: %s port register %s at %+.1f ps, no leaf net near the mean within %.0f um behind its gate" \
          $clock $pin $now $port_reach]
        continue
      }
      lassign $best distance candidate offset
      touch $net $candidate
      $iterm disconnect
      $iterm connect $candidate
      puts [format "eco: %s port register %s at %+.1f ps, moved to %s at %+.1f ps, %.1f um away" $clock $pin $now \
        [$candidate getName] $offset [expr {double($distance) / $dbu}]]
      incr moved
    }
  }
  return $moved
}

# The axi_clk tree has no edit above, so its registers keep their measured
# arrivals.
set moved [balance_port_registers clk $measured $mean [lsort -unique $port_pins]]
set axi_measured [dict create]
dict for {pin time} [clock_arrivals axi_clk] {
  dict set axi_measured [string map {\\ {}} $pin] $time
}
set axi_mean [mean_of $axi_measured [dict keys $axi_measured]]
puts [format "eco: axi_clk register mean %.1f ps at SS" $axi_mean]
incr moved [balance_port_registers axi_clk $axi_measured $axi_mean [lsort -unique $port_pins]]
incr clock_edits $moved
puts "eco: $moved port registers moved"

# SRAM clocks outside the lead window get delay buffers ahead of their pins.
set macro_nets [dict create]
foreach inst [find_macros_by_master] {
  dict lappend macro_nets [[[$inst findITerm clk] getNet] getName] $inst
}
dict for {name macros} $macro_nets {
  set net [$block findNet $name]
  set offsets [lmap inst $macros {expr {[arrival_at [$inst getName]/clk] + [delay_above $net] - $mean}}]
  set offset [expr {[::tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set count [expr {int(round((-$macro_clock_lead - $offset) / $delay_step))}]
  if {abs($offset + $macro_clock_lead) > $macro_clock_window && $count > 0} {
    touch $net
    insert_delay $net $count [lmap inst $macros {$inst findITerm clk}] [[net_driver $net] getLocation]
    incr clock_edits
  } else {
    set count 0
  }
  puts [format "eco: %s clock at %+.1f ps from the clk mean, %d delay buffers" \
    [join [lmap inst $macros {$inst getName}] " and "] $offset $count]
}
puts "eco: $clock_edits clock edits, [dict size $touched] clock nets to route again"

# SLEW AND CAPACITANCE
# A net over its slew or capacitance limit on the route stage's SPEF gets a
# strong buffer beside its driver, which then drives the net's loads and
# wire. In run cal-1e a BUFx2 placed by repair drove 27 fF of routed wire to
# place9394/A, 351.7 ps at SS against the limit of 320, which global route
# had estimated within it.
set drive_buffer BUFx6f_ASAP7_75t_L
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators -scenes {slow fast}
set report [utl::teeStringEnd]
set overloaded [dict create]
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} {
    if {[string first / $pin] < 0} {
      error "eco: port $pin is over its limit"
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    dict set overloaded [$net getName] [list $net [get_nets -of_objects [get_pins $pin]]]
  } elseif {[string match *VIOLATED* $line]} {
    error "eco: unparsed limit report line: $line"
  }
}
set driven 0
dict for {name nets} $overloaded {
  lassign $nets net sta_net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: $name is over its limit and has no driving cell"
  }
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  lassign [[$driver getInst] getLocation] x y
  dict set touched $name 1
  insert_buffer -buffer_cell $drive_buffer -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_drive_$driven -net_name eco_drive_net_$driven
  puts "eco: $name over its limit, [llength $loads] loads behind eco_drive_$driven"
  incr driven
}

# HOLD BUFFER RECOVERY
# The tree and global-route stages inserted their hold buffers against
# estimated wires. Those that no corner needs on the extracted wires go here,
# with the paths of both modes in view as in repair_both_modes. The extra
# margin covers the joined nets, which have no extracted wire.
source $root/flow/hold_recovery.tcl
set recovery_margin 5
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
lassign [recover_hold_buffers {hold* eco_hold_*} [expr {$hold_margin + $recovery_margin}] 12] recovered joined
set_case_analysis 0 $test_ports
foreach name $joined {
  dict set touched $name 1
}

# HOLD, LEGALIZATION AND ROUTING
# The new cells are named eco_*, and only they move in legalization.
set hold_prefix eco_hold_
set new_cells eco_*
set repair_stage eco
source $root/flow/eco_repair.tcl

check_antennas -report_file $build/antenna_eco.rpt
save_stage eco
if {$violations} {
  error "eco: $violations violations remain after detailed route, see $build/drc_eco.rpt"
}

extract_and_read_spef $build/eco.spef
report_paths
report_figures eco $started [list drc $violations lvt $swapped clock_edits $clock_edits drive_buffers $driven hold_removed $recovered hold_buffers $inserted stripped $stripped \
  access_rounds $rounds passes [join $passes ,] route_minutes $route_minutes]
