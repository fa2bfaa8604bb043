# Run by scripts/compare_model.sh in sta, once a side and corner:
#   SIDE=netlist|model CORNER=ss|tt|ff VIEWS=build/views WORK=... sta -exit scripts/compare_model.tcl
# The block's SPEF is read with its names under u_teq (scripts/instance_spef.py),
# since read_spef -path leaves the nets that cross into the block partly
# unannotated.
source [file join [file dirname [info script]] .. flow common.tcl]

set side $::env(SIDE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set work $::env(WORK)
array set corner_libs_of {ss slow tt typical ff fast}
set corner_libs(typical) {}
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend corner_libs(typical) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2*.lib.gz]
  }
  lappend corner_libs(typical) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# WRAPPER
# The block as one instance, every signal port of the netlist wired to a port
# of the same name. The supply ports stay out, since the model has none.
set file [open $views/teq.v]
set declarations {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $file
set file [open $work/teq_wrapper.v w]
puts $file "module teq_wrapper ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
puts $file [join $declarations \n]
puts $file "  teq u_teq ([join $connections {, }]);"
puts $file "endmodule"
close $file

# DESIGN
foreach lib $corner_libs($corner_libs_of($corner)) {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
if {$side eq "model"} {
  read_liberty -max $views/teq_$corner.lib
  read_liberty -min $views/teq_${corner}_min.lib
} else {
  read_verilog $views/teq.v
}
read_verilog $work/teq_wrapper.v
link_design teq_wrapper
if {$side eq "netlist"} {
  read_spef $work/teq_${corner}_u_teq.spef

  # Every driver with a load is annotated, wholly
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ partially unannotated drivers} $annotation] ||
      ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "the SPEF leaves drivers partly unannotated"
  }
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [get_ports -quiet $name] ne ""} {
      continue
    }
    set net [[get_pins $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      error "the SPEF leaves $name unannotated"
    }
  }
}

# CONSTRAINTS
# The netlist is timed with the block's own SDC, whose port delays count from
# the clock at the register nearest the mean arrival. The model has no
# registers, so there the same delays count from the clock port, shifted by the
# reference register's arrival that the netlist side measured.
set ::clock_tree_built 1
if {$side eq "netlist"} {
  read_sdc $root/constraints/func.sdc
  set file [open $work/offsets_$corner.tsv w]
  foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock label
    set pin $::clock_arrival::chosen($name)
    puts $file [join [list $clock $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  close $file
} else {
  set file [open $work/offsets_$corner.tsv]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] clock label late early
    set offset($clock,max) $late
    set offset($clock,min) $early
  }
  close $file

  proc shifted {command arguments} {
    global offset
    set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set delay [lsearch -regexp $arguments {^-?[0-9.]+$}]
    lset arguments $delay [expr {[lindex $arguments $delay] + $offset($clock,$side)}]
    $command {*}$arguments
  }
  proc shifted_input_delay {args} {
    shifted set_input_delay $args
  }
  proc shifted_output_delay {args} {
    shifted set_output_delay $args
  }

  set file [open $root/constraints/func.sdc]
  set text [read $file]
  close $file
  regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]} text
  regsub -all -line {^set_input_delay } $text {shifted_input_delay } text
  regsub -all -line {^set_output_delay } $text {shifted_output_delay } text
  set file [open $work/func_model_$corner.sdc w]
  puts $file $text
  close $file
  read_sdc $work/func_model_$corner.sdc
}

# PORT FIGURES
# Inputs: setup and hold slack, whose difference between the sides is that of
# the required times, since both sides launch at the same time. Outputs: the
# latest and earliest arrival at the pin.
set file [open $work/${side}_$corner.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    if {$name in {clk axi_clk}} {
      continue
    }
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    puts $file [join [list $name input $late $early] \t]
  } else {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set arrivals {}
    foreach bound {max min} {
      set path [sta::vertex_worst_arrival_path $vertex $bound]
      set arrival nan
      if {$path ne "NULL" && [string is double -strict [$path arrival]] && abs([$path arrival]) < 1.0} {
        set arrival [sta::time_sta_ui [$path arrival]]
      }
      lappend arrivals $arrival
    }
    puts $file [join [list $name output {*}$arrivals] \t]
  }
}
close $file

# CROSSINGS
# Worst slack between the registers of the two clocks each way, which sets the
# pin skew that the SoC may leave between clk and axi_clk.
if {$side eq "netlist"} {
  set file [open $work/crossings_$corner.tsv w]
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach check {max min} {
      set slack nan
      foreach path_end [find_timing_paths -from [all_registers -clock $from -clock_pins] \
          -to [all_registers -clock $to -data_pins] -path_delay $check] {
        set slack [sta::time_sta_ui [$path_end slack]]
      }
      puts $file [join [list $from $to [expr {$check eq "max" ? "setup" : "hold"}] $slack] \t]
    }
  }
  close $file
}
report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -digits 1
