# DATABASE=... openroad -no_init -no_splash -exit scripts/hold_buffer_ends.tcl
#
# Sorts the hold buffers of a database (the names that scripts/count_cells.tcl
# counts: hold* from repair, eco_hold_* from the ECO stage) by the paths that
# they delay: where a buffer's path starts (the first driver behind it that is
# not a one-input cell) and the kinds of endpoint that its output reaches
# through combinational cells. Kinds: the macro's pins by name (address, data
# in, write enable, chip enable), a flop's scan input or data input, an output
# port.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  set name [$inst getName]
  expr {[string match eco_hold_* $name] || [string match hold* $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* $master]} {
    switch -glob -- $pin {
      addr_in* { return "macro address" }
      wd_in* { return "macro data in" }
      we_in* { return "macro write enable" }
      ce_in* { return "macro chip enable" }
      default { return "macro $pin" }
    }
  }
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    if {$pin in {SI SE}} {
      return "flop scan $pin"
    }
    return "flop $pin"
  }
  return "logic"
}

proc driver_kind {net} {
  if {[llength [$net getBTerms]] > 0} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "input port"
      }
    }
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return "undriven"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match fakeram* $master]} {
    return "macro"
  }
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    return "flop"
  }
  return "logic"
}

# The kinds of the endpoints that a net reaches through combinational cells
proc endpoints {net} {
  global endpoints_of
  set id [$net getId]
  if {[info exists endpoints_of($id)]} {
    return $endpoints_of($id)
  }
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds "output port"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set kind [pin_kind $iterm]
    if {$kind ne "logic"} {
      lappend kinds $kind
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend kinds {*}[endpoints [$output getNet]]
      }
    }
  }
  set endpoints_of($id) [lsort -unique $kinds]
}

# The kind of a chain's start: the first driver behind it that is neither a
# hold buffer nor a one-input cell (inverter or buffer)
proc start_kind {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set kind [driver_kind $net]
    if {$kind ne "logic"} {
      return $kind
    }
    set inputs [lmap iterm [[[driver_iterm $net] getInst] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return $kind
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  error "start_kind: no start within 100 cells"
}

set total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr total
  set in [input_net $inst]
  set out [output_net $inst]
  if {$in eq "NULL" || $out eq "NULL"} {
    error "hold_buffer_ends: [$inst getName] is not connected"
  }
  set kinds [endpoints $out]
  if {![llength $kinds]} {
    set kinds {none}
  }
  dict incr count "[start_kind $in] -> [join $kinds { + }]"
}
if {$total == 0} {
  error "hold_buffer_ends: no hold buffers in $::env(DATABASE)"
}
puts [format "%-72s %7s" "start -> endpoints reached" buffers]
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  puts [format "%-72s %7d" $key $value]
}
puts "hold buffers: $total in [dict size $count] classes"
