# Placement of scs

source [file dirname [info script]]/setup.tcl
read_db $results_dir/3_scan.odb
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow"}]
set start [clock seconds]

# Keep SLVT out of the CORDICs, and out of every cell that this stage sizes
# or adds: the budgets bar it from the CORDIC and cap it at 32% of cells,
# and repair cannot tell the units apart. Timed placement then sees the
# CORDICs as they will be built.
source [file dirname [info script]]/cordic_lvt.tcl
cordic_to_lvt place
set_dont_use {*_ASAP7_75t_SL}

# Read every mode's constraints
# Nets held constant in one mode, such as the scan enable or the BIST owner
# select, are live in another, and repair must see them there.
# Each mode gets a scene of its own at the slow corner. Shift waits for the
# stitch: until then the negative-edge group's scan enable has no lockup
# latch, and repair would spend buffers on paths that it cannot mend.
set modes {func capture mbist}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  set_mode $mode
  read_sdc $sdc_dir/scs_$mode.sdc
  define_scene $mode -mode $mode -liberty $libraries
}
set_mode func

# Estimate wires
# The platform's clock wire (51 ohm/um) is far above M5's 19 ohm/um, where
# the tree will run, so clock wires are estimated on M5.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Place globally, weighting late nets
# The fences of the floorplan hold each unit where the data flow puts it.
global_placement -timing_driven -density 0.5

# Remove the fences
# Repair buffers and the clock tree join no fence, and would be pushed out of
# the fenced areas; the cells now stand where the fences put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer long and heavily loaded nets
estimate_parasitics -placement
repair_design -case_ports
report_worst_slack -max -digits 1

# Repair setup in every mode before legalizing
repair_timing -setup
report_worst_slack -max -digits 1
cordic_to_lvt place

# Legalize, then repair what legalizing cost and legalize again
# Legalizing moves cells up to about 18 um and took up to 15 ps from the
# CORDIC paths; the second repair on legal places changes few cells.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup
cordic_to_lvt place
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
set minutes [expr {([clock seconds] - $start) / 60.0}]
puts [format "place: placed in %.1f min with %d threads" $minutes $threads]

# Save the placement
write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def

# Name the unit of a pin by its register's name
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{^(u_maps\.g_chan\[\d\])} {^(g_lane\[\d\]\.u_[a-z_]+)} {^(u_[a-z_]+)}} {
    if {[regexp $pattern $name -> unit]} {
      return $unit
    }
  }
  return "port"
}

# Report a mode's worst and total setup slack, and each unit's worst path
# The endpoint's register name gives the unit and the stage.
proc report_mode {mode} {
  set scenes [get_scenes -modes $mode]
  set worst [dict create]
  set wns 1e9
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -scenes $scenes -path_delay max -group_path_count 100000 -endpoint_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set unit [unit_of $endpoint]
    set slack [get_property $path slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set wns [expr {min($wns, $slack)}]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
    }
  }
  puts [format "place: %-8s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $mode $wns $tns $failing]
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack from to
    puts [format "place: %-8s %-20s %8.1f ps  %s -> %s" $mode $unit $slack $from $to]
  }
  report_checks -scenes $scenes -path_delay max -group_path_count 3 -fields {fanout cap slew}
}

# Report the worst setup paths in every mode
estimate_parasitics -placement
foreach mode $modes {
  report_mode $mode
}
