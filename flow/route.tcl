source [file join [file dirname [info script]] backend.tcl]

set started [stage_clock]
set ::clock_tree_built 1
load_stage cts
set_propagated_clock [all_clocks]

# Layer and via values fitted to extraction replace the platform's, which
# held 1.4 times the extracted capacitance of the signal nets.
source $root/flow/estimate_rc.tcl

# GLOBAL ROUTE
set_layer_adjustments
pin_access
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/congestion.rpt -verbose

# Overflow stops the stage here: the map must be read before detailed routing.
set markers [global_route_overflow [utl::teeStringEnd]]
if {$markers} {
  write_db $build/grt_overflow.odb
  error "route: global route overflow $markers, see $build/congestion.rpt"
}
puts "route: global route has no overflow"

# REPAIR ON ROUTED PARASITICS
# The constraints are read again once the global routes are estimated, so
# that the port budgets' reference register is picked on them and not on the
# pin loads that the stage started with.
estimate_parasitics -global_routing
read_constraints
repair_design

# Setup is repaired here as well, so that detailed routing starts from met
# timing: run release-1 went from -8 ps after the tree to -52 ps here. Setup
# keeps a margin for what detailed routing takes back (8.6 ps in run
# release-2, advance into the reader's pull copies).
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin $route_setup_margin

# Detailed routing took 17.5 ps of hold from the clk to axi_clk read-data
# crossings in run release-2, so they are repaired against a larger
# uncertainty. A 20 ps margin on every endpoint found 4,020 of them in run
# release-3's first global route, against 361 at 10 ps in release-2. The
# constraints are read again afterwards.
set crossing_hold_uncertainty 38
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -hold [expr {$crossing_hold_uncertainty + $route_hold_margin}] \
    -from [get_clocks $from] -to [get_clocks $to]
}
repair_hold
read_constraints
repair_both_modes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_incremental.rpt
check_placement -verbose
global_connect

# ANTENNAS
# Diodes go in on the global routes, ahead of detailed routing.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_paths
report_figures grt $started
write_guides $build/route.guide
save_stage grt

# DETAILED ROUTE
set routed [stage_clock]
detailed_route -output_drc $build/drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1
set violations [detailed_route_markers]
check_antennas -report_file $build/antenna.rpt
save_stage route
if {$violations} {
  error "route: $violations violations remain after detailed route, see $build/drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
extract_and_read_spef $build/route.spef
read_constraints
report_paths
report_figures route $routed [list drc $violations]
