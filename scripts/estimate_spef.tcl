# The global-route estimate of a database's parasitics, as SPEF, for comparison
# with extraction: DB=... OUT=name openroad -exit scripts/estimate_spef.tcl
# writes name_slow.spef and name_fast.spef.
source [file join [file dirname [info script]] .. flow backend.tcl]
read_technology
read_db $::env(DB)
read_constraints
set_parasitics
set_layer_adjustments
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(OUT).spef
foreach corner {slow fast} {
  if {![file exists $::env(OUT)_$corner.spef]} {
    error "no estimate written for the $corner corner"
  }
}
