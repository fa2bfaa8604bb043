source [file join [file dirname [info script]] common.tcl]

# VIEW is layout (GDS, LEF, netlist, SPEF), a mode (func, shift: its SDC), or a
# corner (ss, tt, ff: its Liberty model, after slews-ss, slews-tt, slews-ff).
set view $::env(VIEW)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $views $work

# CORNERS
set corner_libs(typical) {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend corner_libs(typical) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
  }
  lappend corner_libs(typical) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
array set corner_libs_of {ss slow tt typical ff fast}
set corners {ss tt ff}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef

# LAYOUT VIEWS
if {$view eq "layout"} {
  read_db $build/final.odb
  set block [ord::get_db_block]

  # ABSTRACT
  # The tool's abstract obstructs M1 to M7 only up to the highest shape, which
  # leaves a strip along the north edge open, and covers M8 and M9 whole, over
  # the supply pins. Its obstructions are replaced: the whole outline on M1 to
  # M7, the supply straps on M8 as drawn, nothing on M9 but the pins.
  write_abstract_lef -bloat_occupied_layers $work/teq.abstract.lef
  set file [open $work/teq.abstract.lef]
  set text [read $file]
  close $file
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT  $outline ;\n"
  }
  append obstructions "    LAYER M8 ;\n"
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          append obstructions "      RECT  [lmap value $edges {expr {double($value) / $units}}] ;\n"
        }
      }
    }
  }
  append obstructions "  END\nEND teq\n"
  if {![regsub {  OBS\n.*END teq\n} $text $obstructions text]} {
    error "the abstract has no obstructions to replace"
  }
  set file [open $views/teq.lef w]
  puts -nonewline $file $text
  close $file

  # The netlist is the one that sign-off's LVS traces: supply pins connected,
  # and cells without signal pins (taps, fill, decap) left out.
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [llength [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]]
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $views/teq.v

  # The kit has one set of extraction rules, so one extraction serves every corner.
  foreach corner $corners {
    file delete $views/teq_$corner.spef
    file link -hard $views/teq_$corner.spef $build/final.spef
  }
  file copy -force $build/final.gds $views/teq.gds
  file copy -force $build/scan_chains.tsv $views/teq_scan_chains.tsv
  exit
}

# CONSTRAINTS BY MODE
# All three corners are loaded, so that each port budget's reference register is
# the one nearest the mean clock arrival at every corner.
set ::clock_tree_built 1
if {$view in {func shift}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner_libs_of($corner)) {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_2048x39.lib
  }
  source $platform/liberty_suppressions.tcl
  read_db $build/final.odb
  foreach corner $corners {
    read_spef -corner $corner $build/final.spef
  }
  read_sdc $root/constraints/$view.sdc
  write_sdc -no_timestamp $views/teq_$view.sdc
  exit
}

# TIMING MODEL
# One corner's libraries only: with several loaded, the fast model gets the slow
# clock-to-output delays, which hides hold misses at the SoC level. A corner
# takes two sessions, since a driving cell once set can't be taken away: the
# first records the slews that the ports' driving cells give.
set corner [regsub {^slews-} $view {}]
foreach lib $corner_libs($corner_libs_of($corner)) {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
source $platform/liberty_suppressions.tcl
read_db $build/final.odb
read_spef $build/final.spef

if {$view ne $corner} {
  read_sdc $root/constraints/func.sdc
  set file [open $work/teq_$corner.slews.tsv w]
  foreach port [all_inputs] {
    set slews [lmap key {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {get_property $port $key}]
    puts $file [join [list [get_full_name $port] {*}$slews] \t]
  }
  close $file
  exit
}

# write_timing_model would count the ports' driving cell into every arc, so the
# model is written from the functional SDC without it, with the slews that the
# cell gives. The tool sets port delays and loads aside, but the parasitics
# that were reduced with the load keep it, which made every clock-to-output
# 35 ps slow at SS on global-route parasitics. So the SDC goes without loads
# and port delays, and the checks below can launch every input at time 0.
set file [open $root/constraints/func.sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell|set_load|set_input_delay|set_output_delay) .*$} $text {} text
set file [open $work/func_undriven.sdc w]
puts $file $text
close $file
read_sdc $work/func_undriven.sdc
set file [open $work/teq_$corner.slews.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name max_rise max_fall min_rise min_fall
  set port [get_ports $name]
  set_input_transition -max -rise $max_rise $port
  set_input_transition -max -fall $max_fall $port
  set_input_transition -min -rise $min_rise $port
  set_input_transition -min -fall $min_fall $port
}
close $file
write_timing_model -library_name teq_$corner -cell_name teq $work/teq_$corner.model.lib

# DERATED CHECKS
# write_timing_model sets the derates aside, so its setup and hold values lack
# the 5% OCV of the paths inside the block, 37 to 58 ps at SS. They are found
# again here with the derates, as the tool finds them: each clock in turn
# launches every input at its own edge at time 0, and the worst margin over the
# endpoints of each clock edge is kept.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

set margins [open $work/teq_$corner.margins.tsv w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst {}
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock_name} {
            continue
          }
          set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set data [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set check [$path_end margin]
          set value [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
          if {![dict exists $worst $clock_edge] || $value > [dict get $worst $clock_edge]} {
            dict set worst $clock_edge $value
          }
          set master [get_property [get_cells -of_objects [$path_end pin]] ref_name]
          if {$master eq $macro_master} {
            dict set sram $name 1
          }
        }
        dict for {clock_edge value} $worst {
          puts $margins [join [list $name $clock_name $clock_edge [expr {$side eq "max" ? "setup" : "hold"}] $edge \
            [format %.5f [sta::time_sta_ui $value]]] \t]
        }
      }
    }
  }
}
close $margins

# Outputs whose clock-to-output path starts at a macro
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only -only_cells] {
    if {[get_property $start ref_name] eq $macro_master} {
      dict set sram [get_full_name $port] 1
    }
  }
}

set file [open $work/teq_$corner.sram.txt w]
if {[info exists sram]} {
  puts $file [join [dict keys $sram] \n]
}
close $file

# EARLIEST CLOCK-TO-OUTPUT
# The tool builds each output's tables from the latest arrival alone. The
# earliest comes sooner by more than the derates, since the kit's pin
# capacitances are smaller at the minimum. The underated difference of the two
# gives the tables of a second model for minimum delays (scripts/derate_model.py).
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set file [open $work/teq_$corner.outputs.tsv w]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    # A path end lives only until the next search, so each arrival is read at once.
    set arrivals {}
    foreach side {max min} {
      foreach path_end [find_timing_paths -${edge}_to $port -path_delay $side -unconstrained] {
        lappend arrivals [$path_end data_arrival_time]
      }
    }
    if {[llength $arrivals] == 2} {
      set spread [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
      puts $file [join [list [get_full_name $port] $edge [format %.5f [sta::time_sta_ui $spread]]] \t]
    }
  }
}
close $file
