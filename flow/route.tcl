# Global and detailed routing of scs

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
read_db $results_dir/6_cts.odb
source [file dirname [info script]]/scenes.tcl
reread_constraints

# Keep a quarter of each layer for the router's detours
# M7 loses a third of its tracks to the floorplan's blockages on top of this.
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and stop on overflow
# Detailed routing of an overflowing design only hides the congestion in
# thousands of violations, so the stage ends here and says so.
if {[catch {global_route -congestion_report_file $results_dir/7_groute_congestion.rpt} message]} {
  puts "route: global route overflows, detailed routing is not started: $message"
  exit 1
}
estimate_parasitics -global_routing
report_modes groute_first

# Repair timing on the global routes, then update the routes it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 20
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $results_dir/7_groute_congestion.rpt} message]} {
  puts "route: global route overflows after repair, detailed routing is not started: $message"
  exit 1
}
check_placement -verbose

# Report the global route
estimate_parasitics -global_routing
report_tree groute
report_modes groute
report_cost groute $start
write_db $results_dir/7_groute.odb

# Route in detail on the stage's threads
# The thread count comes from setup.tcl, so a run repeats on any machine.
set start [clock seconds]
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $results_dir/8_route_drc.rpt \
  -verbose 1
report_cost route $start

# Save the routed design before extraction, which drops the router's patches
write_db $results_dir/8_route.odb
write_def $results_dir/8_route.def
file delete -force $results_dir/8_eco.odb

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tree route
report_modes route
