source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
set ::clock_tree_built 1

# LAST SETUP SWAPS
# The ECO routes the nets that it touched again, so setup can move by a few ps
# from the parasitics that the ECO was judged on. Paths under the 20 ps that
# we aim at, at SS, get LVT cells, which needs no routing. In run cal-3 the
# ECO's hold buffer recovery joined nets onto loaded drivers and the stage
# ended at -5.5 ps. The hold stage's SPEF is read, not extracted here, to keep
# the router's patches.
source $root/flow/routed_stage.tcl
load_routed_stage hold $build/hold.spef
set_propagated_clock [all_clocks]
source $root/flow/lvt_swap.tcl
set setup_aim 20
set swapped [swap_to_lvt finish $setup_aim]

# FILL
# Filler cells carry only the M1 rails, so they go in after routing.
filler_placement $filler_masters
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the router's
# patches.
save_stage final
write_def $build/final.def

# TIMING ON EXTRACTED PARASITICS
extract_and_read_spef $build/final.spef
report_paths
source $root/scripts/clock_report.tcl
report_clock_tree final
report_figures final $started [list lvt $swapped]
