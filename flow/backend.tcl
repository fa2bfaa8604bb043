source [file join [file dirname [info script]] common.tcl]

# BACK-END SETTINGS
set threads 8
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set port_clock_buffer BUFx4_ASAP7_75t_L
set clock_wire_rc {0.0211 0.1156}        ;# kohm/um and fF/um, clock nets over 50 um, extracted
set hold_margin 10                      ;# ps, at the fast corner
set route_setup_margin 10               ;# ps, at global route
set route_hold_margin 20                ;# ps, at global route
set macro_clock_lead 60                 ;# ps, SRAM clock pins ahead of the clk register mean
set macro_clock_window 25               ;# ps either side of that
set clock_line_step 100                 ;# um between the buffers of an SRAM clock line
set delay_step 18                       ;# ps, one delay buffer, first guess

set filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
set decap_masters {DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $threads}]

proc stage_clock {} {
  return [clock milliseconds]
}

# PARASITICS
# One extraction serves both corners, since the kit has one set of RC rules.
proc extract_and_read_spef {spef} {
  global platform
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# STAGE FIGURES
# One line a stage in figures.tsv: setup at the slow corner, hold at the fast
# one, cells without taps, fill and decap, and utilization of the core by
# cells, taps and macros.
proc report_figures {stage started {extra {}}} {
  global build
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]

  set cells 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set minutes [expr {([clock milliseconds] - $started) / 60000.0}]

  set line [format "%s\tsetup_wns_ps=%.1f\tsetup_tns_ps=%.1f\thold_wns_ps=%.1f\thold_tns_ps=%.1f\tcells=%d\tcell_area_um2=%.1f\tutilization_pct=%.1f\tminutes=%.1f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $cells $cell_area [expr {100.0 * $used_area / $core_area}] $minutes]
  foreach {key value} $extra {
    append line "\t$key=$value"
  }
  puts "figures: $line"
  set file [open $build/figures.tsv a]
  puts $file $line
  close $file
}

# Slowest paths at SS and hold at FF, for the log.
proc report_paths {} {
  report_checks -scenes slow -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}

# BOTH MODES
# The constraints hold scan_en and test_mode low, so the flow would not see
# the slew on the scan_en tree or hold on paths that only shift mode enables.
# For a while both are left free, as placement does, so that repair sees the
# paths of both modes. Hold does not depend on the period, so the functional
# clocks serve for it.
proc repair_both_modes {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design
  repair_hold
  set_case_analysis 0 $test_ports
}

# HOLD REPAIR
# Hold repair may use the kit's RVT delay cells, which the platform's cell
# limits bar with every other *xp* cell. An HB4xp67 delays about four times
# as much as a BUFx2 for a little more area, and the macro inputs need the
# delay: their hold check, 55 ps with the typical-only model's 10%, is the
# same at every corner while the SRAM clocks' lead shrinks at FF. The cells are freed for the hold repairs alone, so that
# no setup or slew repair buffers a path with them.
proc repair_hold {} {
  global hold_margin
  unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  repair_timing -hold -hold_margin $hold_margin
  set_cell_limits
}

# Global-route capacity held back a layer
set layer_adjustments {M2 0.4 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# The routing layers come from load_stage. M2 loses half its tracks to pin
# access under the M1 rails.
proc set_layer_adjustments {} {
  global layer_adjustments
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ROUTER RESULTS
# Overflow is read from the congestion table that global route prints with
# -verbose, in the log captured around it, and markers from the category that
# the detailed router writes into the database. A missing table or category
# fails the stage, because a router that reported nothing is not clean.
proc global_route_overflow {log} {
  set table [string last "Final congestion report" $log]
  if {$table < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
      [string range $log $table end] -> overflow]} {
    error "global route printed no congestion table"
  }
  return $overflow
}

proc stored_markers {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the database holds no markers category of the detailed router"
  }
  return [$category getMarkerCount]
}

# The router's own count of the session's last run, which fails if it did not
# run. The category keeps at most its limit of markers (10,000).
proc detailed_route_markers {} {
  set stored [stored_markers]
  set markers [drt::detailed_route_num_drvs]
  set limit [[[ord::get_db_block] findMarkerCategory DRC] getMaxMarkers]
  if {$markers < 0 || ($markers < $limit && $stored != $markers)} {
    error "the detailed router counted $markers markers and stored $stored"
  }
  return $markers
}
