set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$root/build/platform/asap7"}]
set build [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$root/build/flow"}]

# FLOORPLAN SETTINGS
set die_width 382.3
set die_height 260.8
set core_margin 1.08
set macro_master fakeram7_2048x39
set macro_halo 2.0                      ;# keep-out on every side of each macro
set pin_channel 12.0                    ;# between the pin faces of a pair
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set place_density 0.60

# LAYER SETTINGS
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layer_west_east M4
set pin_layer_south M5
set supply_pin_layer M9

# LIBRARIES
# The slow corner is the one timed after placement; the fast one serves hold.
set vt_list {L R}
set corner_libs(slow) {}
set corner_libs(fast) {}
foreach vt $vt_list {
  foreach {corner tag} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend corner_libs($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]
    }
    lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
}

proc read_technology {} {
  global platform corner_libs vt_list
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_2048x39.lef

  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_2048x39.lib
  }
  source $platform/liberty_suppressions.tcl
}

# Every object that the SDC names must exist: an unmatched get_* stops the stage.
proc read_constraints {} {
  global root
  utl::redirectStringBegin
  set failed [catch {read_sdc $root/constraints/func.sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*not found[^\n]*} $log]
  if {[llength $unmatched]} {
    error "constraints name missing objects:\n[join $unmatched \n]"
  }
}

# Placement and repair keep to the cells that synthesis was allowed.
proc set_cell_limits {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
}

proc set_parasitics {} {
  global platform signal_layers clock_layers
  source $platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops drop analysis (PSM-0021).
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc load_stage {name} {
  global build
  read_technology
  read_db $build/$name.odb
  read_constraints
  set_cell_limits
  set_parasitics
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

proc find_macros_by_master {} {
  global macro_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend found $inst
    }
  }
  return $found
}

# PIN SIDES
# West and east pins sit within the logic band under the macro row.
set band_top 90
set pin_groups {
  west  {smp_data[*] smp_valid}
  east  {eq_data[*] eq_sector[*] eq_pass[*] eq_final eq_last eq_valid eq_ready llr_data[*] llr_valid llr_ready}
  south {clk axi_clk rst_n axi_rst_n}
  south {s_axi_* irq}
  south {scan_en test_mode scan_in[*] scan_out[*]}
}
set pin_regions [list \
  left:4-$band_top \
  right:4-$band_top \
  bottom:182-202 \
  bottom:204-330 \
  bottom:60-180]

proc set_pin_constraints {} {
  global pin_groups pin_regions
  foreach {side patterns} $pin_groups region $pin_regions {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
}

# CHECKS
# Any output of check_setup (an unconstrained endpoint, a missing port delay, a
# loop or an unclocked register) fails the stage.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  if {[string trim $log] ne ""} {
    puts $log
    error "check_setup is not clean"
  }
  puts "check_setup: clean"
}

# Each macro must be placed and fixed, lie inside the core, and overlap no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [find_macros_by_master]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} {
        break
      }
      set rect [$other getBBox]
      if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
          [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# The clock behind each flop is found by walking back through clock gates and
# buffers to a clock port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} {
        set next $candidate
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
