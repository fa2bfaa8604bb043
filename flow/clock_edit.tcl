# CLOCK NETS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc leaf_nets {} {
  set nets {}
  foreach pin [all_registers -clock [get_clocks {clk axi_clk}] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# DELAY BUFFERS
# Named delay_prefix and a count, so that the ECO stage's own buffers keep
# apart from the tree stage's.
set delay_prefix clkdelay
set delay_count 0

proc net_loads {net} {
  return [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : ""}}] ""]
}

# A placed clock buffer with an output net of its own
proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$input ne "NULL"} {
    [$buffer findITerm A] connect $input
  }
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A chain of buffers from net to the given loads (all of its loads by default)
proc insert_delay {net count {loads {}} {place {}}} {
  global clock_root_buffer delay_prefix delay_count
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
    set buffer [clock_buffer $master ${delay_prefix}_$delay_count $previous $x [expr {$y + 2 * $index * 270}]]
    incr delay_count
    set previous [[$buffer findITerm Y] getNet]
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

# ARRIVALS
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

proc arrival_at {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Arrivals of the clk registers by pin name without escapes
proc register_arrivals {} {
  set arrivals {}
  dict for {pin time} [clock_arrivals clk] {
    dict set arrivals [string map {\\ {}} $pin] $time
  }
  return $arrivals
}

# ECO PREDICTIONS
# On a routed database the new and split nets have no parasitics until they
# are routed again, so arrivals are not measured after an edit. Each edit
# records in added_delay the delay that it adds at its cell's clock input, and
# the arrival below a net is predicted by the sum over the cells above it.
set added_delay [dict create]

proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc delay_above {net} {
  global added_delay
  set total 0.0
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
    if {[dict exists $added_delay [$driver getName]]} {
      set total [expr {$total + [dict get $added_delay [$driver getName]]}]
    }
    set driver [net_driver [[clock_input $driver] getNet]]
  }
  return $total
}

# The nearest clock gate above a net, or NULL
proc gate_above {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return NULL
}

# Buffers and gates below a net, upstream ones first
proc clock_cells_below {net} {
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
        continue
      }
      lappend found $inst
      if {$next ne "NULL"} {
        lappend pending $next
      }
    }
  }
  return $found
}
