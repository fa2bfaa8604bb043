# Clock nets of a routed database with their routed length in um, one a line:
#   DATABASE=... OUT=... openroad -exit scripts/clock_nets.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set file [open $::env(OUT) w]
set count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
    continue
  }
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        incr length [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  puts $file [format "%s\t%.3f" [$net getName] [expr {double($length) / $dbu}]]
  incr count
}
close $file
if {!$count} {
  error "no routed clock net in $::env(DATABASE)"
}
puts "clock_nets: $count clock nets"
