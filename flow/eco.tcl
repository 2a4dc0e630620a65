# Timing ECO on the routed scs

source [file dirname [info script]]/setup.tcl
set start [clock seconds]
read_db $results_dir/8_route.odb
source [file dirname [info script]]/scenes.tcl
reread_constraints
set block [ord::get_db_block]

# Keep the routed design as the ECO's result until a repair replaces it
# Extraction drops the router's patches, so the saved copy is taken first.
file copy -force $results_dir/8_route.odb $results_dir/8_eco.odb

# Free the static scan mode for slew
# tst_scan_mode is held by case analysis in every mode, so no mode carries a
# slew along its buffer tree, which sign-off still judges. Slew is counted
# and repaired in the functional mode with the pin free, and the constraints
# are read again before timing repair.
proc free_scan_mode {} {
  set_mode func
  unset_case_analysis [get_ports tst_scan_mode]
}

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_modes eco_before
# The stop condition counts every endpoint, lockup latches included
set worst_setup [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -max -scene ${mode}_ss}]]
set worst_hold [worst_slack -min]
free_scan_mode
set slew_faults [sta::max_slew_violation_count]
reread_constraints
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d slew faults" $worst_setup $worst_hold $slew_faults]

# Keep the routed design where nothing is left to mend
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) ask for slack beyond zero.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $slew_faults == 0} {
  puts "eco: nothing to mend, the routed design stands"
  report_cost eco $start
  exit 0
}

# Note each cell's master and each net's pins before the edit
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Mend slew, setup and hold on the extracted wires
remove_fillers
global_route -start_incremental
free_scan_mode
repair_design
reread_constraints
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [expr {max($hold_margin, 10)}]

# Legalize only new and resized cells
# Unchanged cells are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
# The router keeps sound wires; these would no longer reach their pins.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $results_dir/8_eco_drc.rpt \
  -verbose 1

# Save the mended design before extraction, which drops the router's patches
write_db $results_dir/8_eco.odb
write_def $results_dir/8_eco.def

# Report the result on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_tree eco
report_modes eco
free_scan_mode
puts "eco: after, [sta::max_slew_violation_count] slew faults"
reread_constraints
report_cost eco $start
