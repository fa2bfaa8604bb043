source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# Yosys maps to DFFHQN (and DFFLQN for falling edges), whose scan twins are SDFH
# and SDFL. The swap is done in odb because asap7 has no scan_replace mapping,
# and the twin has more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[LR])$} $master_name -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}${drive}${suffix}]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^ASYNC_DFF}]]
if {$plain} {
  error "scan: $plain flops have no scan twin"
}
puts "scan: $swapped flops swapped to SDFH/SDFL"

# CONSTANT CLOCK GATES
# ABC can fold the enable of an inferred gate to a constant. A gate held open
# does no work, and OpenSTA passes no clock edge through it, so its registers
# would go untimed. Its loads move to its input clock and the gate goes.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[string match TIELO* $tie]} {
    error "scan: clock gate [$inst getName] is held closed"
  }
  if {![string match TIEHI* $tie]} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "scan: $bypassed clock gates with a constant enable removed"

# CLOCK GATE TEST ENABLES
# The gates that Yosys inferred came with SE tied low. Every gate's SE is driven
# by scan_en, so shift reaches flops behind a closed gate.
set rewired 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    $enable disconnect
    lappend ties $net
  }
  $enable connect $scan_enable
  incr rewired
}
puts "scan: $rewired clock gates joined to scan_en"

# Tie cells left without loads go.
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

global_connect
save_stage scan
