# Sourced in a session that holds a built tree, or run alone:
#   DATABASE=build/route/cts.odb CORNER=slow openroad -exit scripts/clock_report.tcl
# Alone, it loads that one corner and reads SPEF if given one.

# ARRIVALS
# A register's insertion delay is taken midway between its early and late
# arrival on its active edge. Clock gates and macros are no sinks here. With
# both corners loaded the early arrival is the fast corner's, so a session
# that holds both sets arrival_late_only and judges the late (SS) arrival.
set arrival_late_only [expr {[info exists arrival_late_only] && $arrival_late_only}]

proc register_arrival {pin} {
  set edge rise
  if {[string match SDFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
  }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  if {$::arrival_late_only} {
    return $late
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeram)} $master]} {
      continue
    }
    set time [register_arrival $pin]
    if {$time ne ""} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

proc mean_of {arrivals names} {
  set sum 0.0
  set count 0
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      set sum [expr {$sum + [dict get $arrivals $name]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# PORT REGISTERS
# Registers that an input reaches or an output comes from, by clock pin.
proc port_registers {} {
  set inputs [get_ports -filter "direction==input" {*}]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(clk|axi_clk|scan_en|test_mode)$}]
  set pins {}
  foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock==1"] {
      lappend pins [get_full_name $clock_pin]
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} {
      lappend pins [get_full_name $start]
    }
  }
  return [lsort -unique $pins]
}

# CROSSINGS
# Launch and capture registers of the paths between two clocks.
proc crossing_registers {from to} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] ne $to} {
      continue
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} {
      lappend launch [get_full_name $start]
    }
    set end [get_cells -of_objects [get_property $path endpoint]]
    foreach clock_pin [get_pins -of_objects $end -filter "is_register_clock==1"] {
      lappend capture [get_full_name $clock_pin]
    }
  }
  return [list [lsort -unique $launch] [lsort -unique $capture]]
}

# Mean arrival of each clock's registers on the paths between clk and axi_clk.
proc crossing_arrivals {} {
  set arrivals(clk) [clock_arrivals clk]
  set arrivals(axi_clk) [clock_arrivals axi_clk]
  lassign [crossing_registers axi_clk clk] axi_launch clk_capture
  lassign [crossing_registers clk axi_clk] clk_launch axi_capture
  return [list [mean_of $arrivals(clk) [concat $clk_capture $clk_launch]] \
    [mean_of $arrivals(axi_clk) [concat $axi_launch $axi_capture]]]
}

proc report_clock_tree {{label ""}} {
  set ports [port_registers]
  set lines {}
  foreach clock {clk axi_clk} {
    set arrivals [clock_arrivals $clock]
    set times [dict values $arrivals]
    if {![llength $times]} {
      error "clock_report: $clock reaches no register with a propagated arrival"
    }
    set mean [mean_of $arrivals [dict keys $arrivals]]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean_arrival($clock) $mean
    set clock_arrivals($clock) $arrivals

    set worst 0.0
    set worst_pin ""
    set outside 0
    set count 0
    foreach pin $ports {
      if {![dict exists $arrivals $pin]} {
        continue
      }
      incr count
      set offset [expr {[dict get $arrivals $pin] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $pin
      }
      if {abs($offset) > 30.0} {
        incr outside
      }
    }
    lappend lines [format "clock %-8s registers %5d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps  port registers %4d, worst %+6.1f ps (%s), %d beyond 30 ps" \
      $clock [llength $times] $low $mean $high [expr {$high - $low}] $count $worst $worst_pin $outside]
  }

  # Macros against the mean of their own clock's registers
  set macro_times {}
  foreach pin [get_pins -hierarchical */clk -filter "is_register_clock==1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram7_2048x39"} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early ne ""} {
      lappend macro_times [expr {$::arrival_late_only ? $late : ($early + $late) / 2.0}]
    }
  }
  if {[llength $macro_times]} {
    lappend lines [format "macros   %5d  insertion min %6.1f max %6.1f ps, %+6.1f to %+6.1f ps from the clk mean" \
      [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] \
      [expr {[tcl::mathfunc::min {*}$macro_times] - $mean_arrival(clk)}] [expr {[tcl::mathfunc::max {*}$macro_times] - $mean_arrival(clk)}]]
  }

  lassign [crossing_arrivals] core_mean axi_mean
  lappend lines [format "crossings clk registers at %.1f ps, axi_clk registers at %.1f ps, difference %+.1f ps" \
    $core_mean $axi_mean [expr {$axi_mean - $core_mean}]]

  foreach line $lines {
    puts "clock_report $label: $line"
  }
  return $lines
}

# STANDALONE RUN
if {[info exists ::env(DATABASE)] && [info commands ord::get_db_block] ne "" && [ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] .. flow backend.tcl]
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_2048x39.lef
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_constraints
  set_parasitics
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  set lines [report_clock_tree $corner]
  if {[info exists ::env(REPORT)]} {
    set file [open $::env(REPORT) w]
    puts $file [join $lines \n]
    close $file
  }
}
