# Final database of scs

source [file dirname [info script]]/setup.tcl
set start [clock seconds]

# Read the routed design, after its ECO where one was run
set routed $results_dir/8_eco.odb
if {![file exists $routed]} {
  set routed $results_dir/8_route.odb
}
read_db $routed
puts "final: reading $routed"
source [file dirname [info script]]/scenes.tcl
reread_constraints

# Fill every gap in the rows
# Decap cells go first, then plain fillers close the remaining gaps; the
# kit's deck wants every row filled. Each threshold voltage has its own
# implant, so a gap takes the filler of its neighbours' kind.
set fillers {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {R L SL} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Check placement and power
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Count the router's violations afresh
drt::check_drc -output_file $results_dir/final_drc.rpt

# Run the tool's own checks through the hook, where the tool has them
if {[info exists ::env(PNR_FINAL_HOOK)]} {
  source $::env(PNR_FINAL_HOOK)
}

# Save the final views
# The netlist leaves out fillers and decaps, which have no logic.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {FILLER* DECAP*} $results_dir/final.v

# Report the final timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tree final
report_modes final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cost final $start
