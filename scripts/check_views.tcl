# Run by scripts/check_views.sh in OpenROAD, with PART=abstract (LEF and Liberty
# models) or PART=netlist (the netlist linked against the kit's LEF and Liberty).
source [file join [file dirname [info script]] .. flow common.tcl]

set views $::env(VIEWS)
set part $::env(PART)
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAULT $message"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef

# NETLIST
if {$part eq "netlist"} {
  foreach lib $corner_libs(slow) {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
  source $platform/liberty_suppressions.tcl
  read_verilog $views/teq.v
  link_design teq
  set block [ord::get_db_block]
  set macros [llength [find_macros_by_master]]
  if {$macros != 14} {
    fault "netlist: $macros instances of $macro_master, 14 expected"
  }

  # The kit's SRAM Liberty has no supply pins, so the link drops the macros'
  # supply connections that the netlist holds. Every other supply pin must be
  # connected.
  set unpowered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        incr unpowered
      }
    }
  }
  if {$unpowered} {
    fault "netlist: $unpowered supply pins of standard cells are not connected"
  }
  set file [open $views/teq.v]
  set text [read $file]
  close $file
  set pattern [string map [list MACRO $macro_master] {MACRO \S+ +\(([^;]*)\);}]
  set supplied 0
  foreach {instance body} [regexp -all -inline $pattern $text] {
    if {[string first .VDD(VDD) $body] >= 0 && [string first .VSS(VSS) $body] >= 0} {
      incr supplied
    }
  }
  if {$supplied != $macros} {
    fault "netlist: $supplied of $macros macros have VDD and VSS connected"
  }

  # Scan chain list
  set file [open $views/teq_scan_chains.tsv]
  set chains {}
  set missing 0
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line \t] chain position flop inverted
    dict incr chains $chain
    if {[$block findInst $flop] eq "NULL"} {
      incr missing
    }
  }
  close $file
  if {[dict size $chains] != 16 || $missing} {
    fault "scan chains: [dict size $chains] chains, $missing flops not in the netlist"
  }
  puts "netlist: [llength [$block getInsts]] instances linked, $macros macros with supplies in the text, [llength [$block getBTerms]] ports, [dict size $chains] scan chains of [tcl::mathfunc::min {*}[dict values $chains]] to [tcl::mathfunc::max {*}[dict values $chains]] flops"
  exit [expr {[llength $faults] > 0}]
}

# PORTS OF THE NETLIST
set file [open $views/teq.v]
set ports {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $file

# ABSTRACT
read_lef $views/teq.lef
set master [[ord::get_db] findMaster teq]
if {$master eq "NULL"} {
  fault "LEF: no macro teq"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
if {[$master getType] ne "BLOCK"} {
  fault "LEF: class [$master getType], BLOCK expected"
}
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  fault "LEF: size $width by $height, the die is $die_width by $die_height"
}

# Edge and layer of each pin
set edges {west {xMin 0} east {xMax width} south {yMin 0}}
set layers [list west $pin_layer_west_east east $pin_layer_west_east south $pin_layer_south]
set sides {}
foreach {side patterns} $pin_groups {
  foreach name [dict keys $ports] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        dict set sides $name $side
      }
    }
  }
}
set signal_pins 0
foreach name [dict keys $ports] {
  set term [$master findMTerm $name]
  if {$term eq "NULL"} {
    fault "LEF: no pin $name"
    continue
  }
  incr signal_pins
  set side [dict get $sides $name]
  lassign [dict get $edges $side] edge target
  set target [expr {$target eq "width" ? [$master getWidth] : 0}]
  set placed 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq [dict get $layers $side] && [$box $edge] == $target} {
        set placed 1
      }
    }
  }
  if {!$placed} {
    fault "LEF: $name is not on the $side edge on [dict get $layers $side]"
  }
}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $ports [$term getName]]} {
    fault "LEF: pin [$term getName] is not a port of the netlist"
  }
}

# Supply pins on M9 only
array set supply_shapes {VDD 0 VSS 0}
foreach {name use} {VDD POWER VSS GROUND} {
  set term [$master findMTerm $name]
  if {$term eq "NULL" || [$term getSigType] ne $use} {
    fault "LEF: no $use pin $name"
    continue
  }
  set shapes 0
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fault "LEF: $name has a shape on [[$box getTechLayer] getName]"
      }
      incr shapes
    }
  }
  if {!$shapes} {
    fault "LEF: $name has no shape"
  }
  set supply_shapes($name) $shapes
}

# Obstructions over the whole outline on every signal layer
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 &&
        [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "LEF: $layer is not obstructed over the outline"
  }
}
puts "LEF: $width by $height um, $signal_pins signal pins on their edges, VDD $supply_shapes(VDD) and VSS $supply_shapes(VSS) shapes on $supply_pin_layer, M1 to M7 obstructed"

# TIMING MODELS
# Every input has setup and hold, every output clock-to-output, and the clock
# pins have their capacitance. Ports without arcs by design: the clocks, the
# test controls that both modes hold constant, the inputs that the register
# file ignores (protection bits, byte offset) and the responses tied to OKAY.
set no_arc {clk axi_clk scan_en test_mode s_axi_awprot[*] s_axi_arprot[*] s_axi_awaddr[0] s_axi_awaddr[1]
  s_axi_araddr[0] s_axi_araddr[1] s_axi_bresp[*] s_axi_rresp[*]}
proc has_no_arc {name} {
  global no_arc
  foreach pattern $no_arc {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}
foreach corner {ss tt ff ss_min tt_min ff_min} {
  read_liberty $views/teq_$corner.lib
  set cell [get_lib_cells teq_$corner/teq]
  set found {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL"} {
      dict lappend found [[$arc_set to] name] [$arc_set role]
    }
  }
  set counts {setup 0 hold 0 clocked 0}
  dict for {name direction} $ports {
    set roles [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
    if {[has_no_arc $name]} {
      continue
    }
    if {$direction eq "input"} {
      foreach role {setup hold} {
        if {$role in $roles} {
          dict incr counts $role
        } else {
          fault "Liberty $corner: $name has no $role arc"
        }
      }
    }
    if {$direction eq "output"} {
      if {"Reg Clk to Q" in $roles} {
        dict incr counts clocked
      } else {
        fault "Liberty $corner: $name has no clock-to-output arc"
      }
    }
  }
  set capacitances {}
  foreach clock {clk axi_clk} {
    set pin [get_lib_pins teq_$corner/teq/$clock]
    set capacitance [get_property $pin capacitance]
    if {!($capacitance > 0)} {
      fault "Liberty $corner: $clock has no capacitance"
    }
    lappend capacitances "$clock $capacitance fF"
  }
  puts "Liberty $corner: setup [dict get $counts setup], hold [dict get $counts hold], clock-to-output [dict get $counts clocked], [join $capacitances {, }]"
}
exit [expr {[llength $faults] > 0}]
