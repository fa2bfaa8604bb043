# Writes one line per placed instance (unit, kind, box in um) for the layout picture.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die\tdie\t0\t0\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
    continue
  } elseif {[string match "clkbuf*" $name] || [string match "delaybuf*" $name] || [string match "*clkdelay*" $name] || [string match "ICG*" [$master getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  set unit [lindex [split $name .] 0]
  if {![string match "u_*" $unit]} {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit\t$kind\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
close $out
