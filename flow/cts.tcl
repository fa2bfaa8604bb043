source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
load_stage placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock nets are estimated with the resistance and capacitance that
# extraction gives the routed clock nets. The M5 layer values overstated the
# wire-heavy branches, whose routed arrivals correlated with the estimate by
# 0.23 only.
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

# COARSE CLOCK GATES
# The wrapper gates fed straight from a clock port go in a row just above the
# clk pin, one level below the root, so that a stopped unit's whole tree lies
# behind its gate.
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

# Each coarse gate drives its tree through a buffer beside it. In the first
# build of this tree the LLR store's ICGx1 drove a 142 um wire to its tree's
# first buffer alone, with 466 to 478 ps of slew at SS.
set drive_master [[ord::get_db] findMaster $clock_root_buffer]
set coarse_drivers {}
foreach inst $coarse_gates {
  set output [[$inst findITerm GCLK] getNet]
  set name [string map {. _} [$inst getName]]_drive
  set buffer [odb::dbInst_create $block $drive_master $name]
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $driven
  lassign [$inst getLocation] x y
  $buffer setLocation $x [expr {$y + $row_height}]
  $buffer setPlacementStatus PLACED
  lappend coarse_drivers $buffer
}
detailed_placement

# Fixed, so that the tree builder does not move them to their registers.
foreach inst [concat $coarse_gates $coarse_drivers] {
  $inst setPlacementStatus FIRM
}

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
source $root/flow/clock_edit.tcl
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# LEAF CLUSTERS
# The tree builder leaves sparse leaf nets, such as the sample store's channel
# registers, on wires that span the block, with up to 279 ps of slew at SS in
# run cts-2. Buffering each long wire fixed the slew but put the far registers
# of a net one or two buffers deeper than the near ones (v7 tree: 274 ps of
# skew, against 141 ps without). Instead, the registers of each leaf net wider
# than leaf_span are grouped on a grid of leaf_span and every group gets a leaf
# buffer of its own, so all registers of that net sit one buffer deeper.
set leaf_span 30.0
set leaf_buffer BUFx4_ASAP7_75t_L

set span [expr {round($leaf_span * $dbu)}]
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set leaf_count 0
foreach net [leaf_nets] {
  set loads [register_loads $net]
  if {[llength $loads] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [$driver getLocation] driver_x driver_y
  } else {
    set driver_x [lindex $xs 0]
    set driver_y [lindex $ys 0]
  }
  set width [expr {max([tcl::mathfunc::max $driver_x {*}$xs] - [tcl::mathfunc::min $driver_x {*}$xs],
    [tcl::mathfunc::max $driver_y {*}$ys] - [tcl::mathfunc::min $driver_y {*}$ys])}]
  if {$width <= $span} {
    continue
  }
  set groups [dict create]
  foreach iterm $loads x $xs y $ys {
    dict lappend groups "[expr {$x / $span}],[expr {$y / $span}]" [list $iterm $x $y]
  }
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set buffer [odb::dbInst_create $block $leaf_master clkleaf_$leaf_count]
    set output [odb::dbNet_create $block clkleaf_${leaf_count}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr leaf_count
  }
}
puts "cts: $leaf_count leaf buffers on sparse leaf nets"
detailed_placement

# Wires above the leaves that are still long, such as those from a driver to
# its far clusters (305 to 319 ps of slew at SS in the first build), get
# buffers here, ahead of the balance steps that absorb their delay.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement

# Both corners are loaded, so arrivals are judged by their late (SS) value,
# the corner at which skew is specified.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival_late_only 1
source $root/scripts/clock_report.tcl

# BRANCH BALANCE
# The tree builder balances gated against free branches with chains of
# delaybuf cells. Each chain is shortened or lengthened until the registers
# below it sit at the mean arrival of all clk registers, upstream chains first.
# The free branch came out about 100 ps late at SS, with the port registers on
# it.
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

# GATE BALANCE
# Each fine gate is then brought to the clk register mean by the registers
# below it: an early gate gets delay buffers ahead of its clock pin, a late one
# loses the delay buffer that feeds it alone, or else is fed from one level up.
# The target stays that of the first round, so that the rounds converge.
set gate_tolerance 15.0
set fine_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $coarse_gates $inst] < 0} {
    lappend fine_gates $inst
  }
}
set target ""
for {set round 0} {$round < 3} {incr round} {
  set arrivals [register_arrivals]
  if {$target eq ""} {
    set target [mean_of $arrivals [dict keys $arrivals]]
  }
  set changed 0
  foreach gate $fine_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set below [mean_of $arrivals [registers_below [[$gate findITerm GCLK] getNet]]]
    if {$below eq "" || $net eq "NULL"} {
      continue
    }
    if {$below < $target - $gate_tolerance} {
      set count [expr {int(round(($target - $below) / $delay_step))}]
      if {$count > 0} {
        insert_delay $net $count [list $clock_pin] [$gate getLocation]
        incr changed
      }
    } elseif {$below > $target + $gate_tolerance} {
      set feeder [net_driver $net]
      if {$feeder eq "NULL" || ![string match BUF* [[$feeder getMaster] getName]]} {
        continue
      }
      if {[llength [net_loads $net]] == 1 && [regexp {^(delaybuf|clkdelay)_} [$feeder getName]]} {
        remove_delay $feeder
      } else {
        $clock_pin disconnect
        $clock_pin connect [[$feeder findITerm A] getNet]
      }
      incr changed
    }
  }
  puts [format "cts: gate balance round %d, target %.1f ps, %d of %d fine gates changed" $round $target $changed [llength $fine_gates]]
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# LEAF BALANCE
# What the branch chains leave is evened out one leaf net at a time. A leaf
# net whose registers come early gets delay buffers of its own between its
# driver and its registers. A late one is fed from one level further up,
# while its driver is a buffer. Four rounds, each on fresh estimates.
set leaf_tolerance 15.0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [register_arrivals]
  if {$round == 0} {
    set target [mean_of $arrivals [dict keys $arrivals]]
  }
  set delayed 0
  set raised 0
  foreach net [leaf_nets] {
    set loads [register_loads $net]
    set names [lmap iterm $loads {string map {\\ {}} "[[$iterm getInst] getName]/CLK"}]
    set leaf [mean_of $arrivals $names]
    if {$leaf eq ""} {
      continue
    }
    if {$leaf < $target - $leaf_tolerance} {
      set count [expr {int(round(($target - $leaf) / $delay_step))}]
      if {$count > 0} {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        insert_delay $net $count $loads $place
        incr delayed
      }
    } elseif {$leaf > $target + $leaf_tolerance} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set above [[$driver findITerm A] getNet]
      set feeder [net_driver $above]
      if {$feeder eq "NULL" || ![string match BUF* [[$feeder getMaster] getName]]} {
        continue
      }
      set input [$driver findITerm A]
      $input disconnect
      $input connect [[$feeder findITerm A] getNet]
      incr raised
    }
  }
  puts [format "cts: leaf balance round %d, target %.1f ps, %d leaves delayed, %d raised" $round $target $delayed $raised]
  if {!$delayed && !$raised} {
    break
  }
  estimate_parasitics -placement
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

# Each move loads the nets above it, so the arrivals are measured again and
# the step repeated for the registers not yet moved: in the first build the
# moves slowed a shared net and left 24 registers 36 to 66 ps late.
set listed_pins $port_pins
set moved 0
set moved_pins [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
  set port_pins $listed_pins
  set moved_now 0
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set mean [mean_of $arrivals [dict keys $arrivals]]

  # The few registers that the balance leaves more than outlier_limit from the
  # mean are moved by the same rules as the port registers (19 of 4,788 at SS
  # on one trial tree, sample store registers at the channel tops).
  set outlier_limit 35.0
  dict for {pin time} $arrivals {
    if {abs($time - $mean) > $outlier_limit} {
      lappend port_pins $pin
    }
  }
  foreach pin [lsort -unique [lmap pin $port_pins {string map {\\ {}} $pin}]] {
    if {[dict exists $moved_pins $pin]} {
      continue
    }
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
      # A late one gets a buffer of its own beside it, fed from the first net
      # above its leaf that brings it within 30 ps, tried one level at a time:
      # one level up was not enough for the sample port registers, which sit
      # behind long-wire buffers at the west edge. Where the search meets a
      # clock gate, the buffer becomes a copy of that gate with the same
      # enables, and the search goes on above it (the reader's return buffers
      # were 81.5 ps late at SS in run release-2, behind a gate).
      set block [ord::get_db_block]
      set buffer [clock_buffer [[ord::get_db] findMaster $port_clock_buffer] clkport_$moved NULL {*}[$inst getLocation]]
      set output [[$buffer findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $output
      set input_pin A
      set tap $net
      set now $offset
      while {$now > 30.0} {
        set driver [net_driver $tap]
        if {$driver eq "NULL"} {
          break
        }
        set driver_master [[$driver getMaster] getName]
        if {[string match BUF* $driver_master]} {
          set tap [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $driver_master] && $input_pin eq "A"} {
          odb::dbInst_destroy $buffer
          set buffer [odb::dbInst_create $block [$driver getMaster] clkportgate_$moved]
          foreach enable {ENA SE} {
            [$buffer findITerm $enable] connect [[$driver findITerm $enable] getNet]
          }
          [$buffer findITerm GCLK] connect $output
          $buffer setLocation {*}[$inst getLocation]
          $buffer setPlacementStatus PLACED
          set input_pin CLK
          set tap [[$driver findITerm CLK] getNet]
        } else {
          break
        }
        set input [$buffer findITerm $input_pin]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $tap
        estimate_parasitics -placement
        set now [expr {[arrival_at [$inst getName]/CLK] - $mean}]
      }
      if {[[$buffer findITerm $input_pin] getNet] eq "NULL"} {
        [$buffer findITerm $input_pin] connect $net
      }
      if {$now < -30.0} {
        insert_delay $output [expr {max(1, int(round(-$now / 22.0)))}] [list $iterm] [$inst getLocation]
        estimate_parasitics -placement
        set now [expr {[arrival_at [$inst getName]/CLK] - $mean}]
      }
      puts [format "cts: port register %s from %+.1f ps to %+.1f ps on %s" $pin $offset $now [$tap getName]]
    }
    incr moved
    incr moved_now
    dict set moved_pins $pin 1
    puts [format "cts: port register %s moved from %+.1f ps" $pin $offset]
  }
  puts "cts: port step pass $pass, $moved_now registers moved"
  if {!$moved_now} {
    break
  }
}
puts "cts: $moved port registers moved"

# SRAM CLOCKS
# Each facing pair of macros is clocked by a line of its own from its clock
# gate, so that the macros' arrival is planned instead of following the
# nearest leaf. The clock pins sit at the north end of the pin faces, up to
# 400 um from the gates. The lines are built short of the target and then
# delayed at their start until the macros arrive macro_clock_lead ps before
# the clk register mean: the SRAM input paths have several hundred ps of setup
# slack to give, and hold at those inputs gains what they give.
proc point_along {points distance} {
  foreach {x0 y0} [lrange $points 0 1] break
  foreach {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {double($distance) / $length}]
      return [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc path_length {points} {
  set total 0
  set previous [lrange $points 0 1]
  foreach {x y} [lrange $points 2 end] {
    incr total [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }
  return $total
}

set line_master [[ord::get_db] findMaster $macro_clock_buffer]
set line_count 0
proc line_buffer {input x y} {
  global line_master line_count
  set buffer [clock_buffer $line_master clkline_$line_count $input $x $y]
  incr line_count
  return $buffer
}

# Pin faces of the macros on one gated clock, paired across their channel
set faces {}
foreach {inst source} $macro_clocks {
  set box [[$inst findITerm clk] getBBox]
  dict lappend faces $source [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $inst]
}
set lines {}
set line_step [expr {round($clock_line_step * $dbu)}]
set turn_y [expr {round(($band_top - 4.0) * $dbu)}]
dict for {source pins} $faces {
  set gate [net_driver $source]
  lassign [$gate getLocation] gate_x gate_y
  set start [line_buffer $source [expr {$gate_x - [$line_master getWidth] - round(0.5 * $dbu)}] $gate_y]
  set start_net [[$start findITerm Y] getNet]
  set pins [lsort -integer -index 0 $pins]
  while {[llength $pins]} {
    set pins [lassign $pins first]
    set group [list $first]
    if {[llength $pins] && [lindex $pins 0 0] - [lindex $first 0] <= round(($pin_channel + 1.0) * $dbu)} {
      set pins [lassign $pins second]
      lappend group $second
    }
    set channel_x [expr {round(([lindex $group 0 0] + [lindex $group end 0]) / 2.0 - [$line_master getWidth] / 2.0)}]
    set pin_y [expr {[lindex $group 0 1] - 2 * $row_height}]
    set points [list $gate_x $gate_y $gate_x $turn_y $channel_x $turn_y $channel_x $pin_y]
    set hops [expr {max(1, int(ceil([path_length $points] / double($line_step))))}]
    set net $start_net
    set first_hop ""
    for {set hop 1} {$hop <= $hops} {incr hop} {
      lassign [point_along $points [expr {$hop * [path_length $points] / $hops}]] x y
      set buffer [line_buffer $net $x $y]
      if {$first_hop eq ""} {
        set first_hop $buffer
      }
      set net [[$buffer findITerm Y] getNet]
    }
    set macros {}
    foreach face $group {
      set inst [lindex $face 2]
      [$inst findITerm clk] connect $net
      lappend macros $inst
    }
    lappend lines [list $first_hop $macros]
    puts [format "cts: clock line of %d buffers from %s to %s, %.0f um" $hops [$gate getName] \
      [join [lmap inst $macros {$inst getName}] " and "] [expr {[path_length $points] / double($dbu)}]]
  }
}

# Delay buffers between a line's start and its first hop, nearest first
proc line_delays {first_hop} {
  set found {}
  set driver [net_driver [[$first_hop findITerm A] getNet]]
  while {$driver ne "NULL" && [string match clkdelay_* [$driver getName]]} {
    lappend found $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  return $found
}

proc macro_offsets {macros mean} {
  return [lmap inst $macros {expr {[arrival_at [$inst getName]/clk] - $mean}}]
}

estimate_parasitics -placement
set mean [mean_of [clock_arrivals clk] [dict keys [clock_arrivals clk]]]
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach line $lines {
    lassign $line first_hop macros
    set offsets [macro_offsets $macros $mean]
    set offset [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0 + $macro_clock_lead}]
    set change [expr {int(round(-$offset / $delay_step))}]
    if {$change > 0} {
      set input [$first_hop findITerm A]
      insert_delay [$input getNet] $change [list $input] [[net_driver [$input getNet]] getLocation]
      incr changed
    } elseif {$change < 0} {
      foreach buffer [lrange [line_delays $first_hop] 0 [expr {-$change - 1}]] {
        remove_delay $buffer
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set mean [mean_of [clock_arrivals clk] [dict keys [clock_arrivals clk]]]
}
foreach line $lines {
  lassign $line first_hop macros
  foreach inst $macros offset [macro_offsets $macros $mean] {
    set inside [expr {abs($offset + $macro_clock_lead) <= $macro_clock_window ? "inside" : "OUTSIDE"}]
    puts [format "cts: %s clock %+.1f ps from the clk mean, %d delay buffers, %s the window of %+.0f +/- %.0f ps" \
      [$inst getName] $offset [llength [line_delays $first_hop]] $inside [expr {-$macro_clock_lead}] $macro_clock_window]
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_tree tree
report_figures tree $started

# REPAIR
# Port budgets follow the tree, so the constraints are read again now that it
# is built. The repairs estimate the signal nets with the wire values fitted
# to extraction (flow/estimate_rc.tcl), which hold 0.82 of the platform's
# capacitance. They are set only now, so that the tree and its balance stay
# as they were on the platform's values.
set ::clock_tree_built 1
read_constraints
source $root/flow/estimate_rc.tcl
estimate_parasitics -placement
repair_design

# The coarse gates' enables are single registers now, so setup repair no
# longer re-times the gated trees with every move in an enable's cone.
repair_timing -setup -repair_tns 100 -max_passes 10

# The first hold pass stops early (RSZ-0064) and left -63 ps at FF in run
# cts-3; a second pass on the same database met the 10 ps margin with 109 more
# buffers.
repair_hold
repair_hold

# Setup repair may clone a clock gate onto the scan_en leaf of the original
# (clone_1__91750_ at 420 ps of slew in run release-1), which only a repair
# with scan_en free sees.
repair_both_modes
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_paths
report_clock_tree cts
report_figures cts $started
save_stage cts
