source [file join [file dirname [info script]] .. flow common.tcl]

set limit_pct 15.0

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

foreach name {DATABASE IDLE_SAIF LOAD_SAIF SAIF_SCOPE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE IDLE_SAIF LOAD_SAIF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# DESIGN AND CORNERS
# Power is judged at the slow corner of the targets and at the typical one.
read_db $::env(DATABASE)
define_corners ss tt
foreach {corner tag} {ss SS tt TT} {
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]
      if {[llength $found] != 1} {
        fail "[llength $found] $group ${vt}VT $tag libraries in $platform/lib/NLDM"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_2048x39.lib
}
source $platform/liberty_suppressions.tcl
read_constraints
set_parasitics

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics: $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# POWER
# Standard-cell power is the total less the macros' own.
proc power_of {corner} {
  utl::redirectStringBegin
  report_power -corner $corner -digits 6
  set text [utl::redirectStringEnd]
  set power {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      puts $text
      fail "no $group row in report_power at $corner"
    }
    if {![string is double -strict $total]} {
      fail "$group power at $corner not read: $total"
    }
    dict set power $group $total
  }
  return $power
}

# ACTIVITY
# Nearly every pin must take its activity from the simulation, else the
# figure rests on propagated guesses.
proc annotate {name file} {
  read_saif -scope $::env(SAIF_SCOPE) $file
  utl::redirectStringBegin
  report_activity_annotation
  set log [utl::redirectStringEnd]
  if {![regexp -line {^saif\s+(\d+)} $log -> pins] || ![regexp -line {^unannotated\s+(\d+)} $log -> left]} {
    puts $log
    fail "activity annotation of $file not read"
  }
  set share [expr {100.0 * $pins / ($pins + $left)}]
  puts [format "activity %s: %d pins annotated from %s, %.1f%% of all pins" $name $pins $file $share]
  if {$share < 95.0} {
    fail [format "only %.1f%% of pins annotated from %s" $share $file]
  }
}

foreach {name file} [list idle $::env(IDLE_SAIF) load $::env(LOAD_SAIF)] {
  annotate $name $file
  foreach corner {ss tt} {
    set power($name,$corner) [power_of $corner]
  }
}

# VERDICT
set failed 0
set figures {}
foreach corner {ss tt} {
  foreach name {idle load} {
    set total [dict get $power($name,$corner) Total]
    set macro [dict get $power($name,$corner) Macro]
    set cells($name) [expr {$total - $macro}]
    puts [format "power %s %-4s total %.3f mW, macros %.3f mW, standard cells %.3f mW (clock network %.3f mW)" \
      $corner $name [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells($name) * 1e3}] \
      [expr {[dict get $power($name,$corner) Clock] * 1e3}]]
  }
  if {$cells(load) <= 0} {
    fail "no standard-cell power at full load at $corner"
  }
  set ratio [expr {100.0 * $cells(idle) / $cells(load)}]
  lappend figures [format "%s %.1f%%" [string toupper $corner] $ratio]
  if {$ratio > $limit_pct} {
    set failed 1
  }
}
set figure "standard-cell idle over full-load power [join $figures {, }] (limit $limit_pct%)"
if {$failed} {
  fail $figure
}
puts "IDLE POWER PASS: $figure"
