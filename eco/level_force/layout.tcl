# Level-force ECO on the routed scs

source flow/setup.tcl
set start [clock seconds]
set base_dir $::env(LF_BASE_DIR)
set base_db $::env(LF_BASE_DB)
set edits $::env(LF_EDITS)
set report_file $results_dir/level_force.rpt
set report {}

# Report a line to the log and to the stage report
proc note {line} {
  global report
  puts "lf_layout: $line"
  lappend report $line
}

# Read the routed base
read_db $base_db
note "base database $base_db"
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read every mode's constraints
# The scenes leave shift mode out where the results folder has no stitched
# placement; this stage's folder has none, so the base's folder is named.
set eco_results_dir $results_dir
set results_dir $base_dir
source flow/scenes.tcl
source flow/clock_branches.tcl
set results_dir $eco_results_dir
reread_constraints
source eco/level_force/scan.tcl

# Find the paths that close the selection loop
# They end at the data pins of the prior pair and of lane 0's choice.
proc loop_pins {} {
  set pins {}
  foreach pattern {u_select.c_prev* u_select.c0_q*} {
    foreach pin [get_pins -of_objects [get_cells $pattern]] {
      if {[string match */D [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "lf_layout: no data pins of the selection loop's registers"
  }
  return $pins
}

# Report the worst slack of every mode and of the loop
proc report_slack {stage} {
  global modes
  report_modes $stage
  foreach mode $modes {
    note [format "%s %-8s setup SS %7.1f ps, hold SS %6.1f ps, hold FF %6.1f ps" $stage $mode \
      [worst_flop_slack ${mode}_ss] [worst_flop_slack ${mode}_ss min] [worst_flop_slack ${mode}_ff min]]
  }
  set pins [loop_pins]
  set path [lindex [find_timing_paths -scenes func_ss -path_delay max -to $pins -group_path_count 1] 0]
  note [format "%s selection loop setup SS %.1f ps, %d endpoints, worst %s" $stage \
    [get_property $path slack] [llength $pins] [get_full_name [get_property $path endpoint]]]
  report_checks -scenes func_ss -path_delay max -to $pins -fields {fanout cap slew} -digits 1
  foreach {scene side} {func_ss max func_ss min func_ff min} {
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 200 -endpoint_count 1 -sort_by_slack] {
      if {![is_latch $path]} {
        report_checks -scenes $scene -path_delay $side -to [get_property $path endpoint] -fields {fanout cap slew} -digits 1
        break
      }
    }
  }
}

# Time the base on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack before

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
proc wire_shape {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
}
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
  }
}

# Open the incremental global route
remove_fillers
global_route -start_incremental

# Create the new nets and cells
source $edits
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "lf_layout: net $name is not in the database"
  }
  return $net
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "lf_layout: no cell $master_name"
  }
  odb::dbInst_create $block $master $name
}

# Create the new flip-flops as their scan twins
# Both keep the clock edge, the QN output, the drive strength and the
# threshold voltage; the scan input is stitched below.
set new_flops {}
foreach register $eco_registers {
  lassign $register name master_name
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    error "lf_layout: $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  lappend new_flops [odb::dbInst_create $block $twin $name]
}

# Connect the new cells' pins
foreach connection $eco_connections {
  lassign $connection name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "lf_layout: instance $name is not in the database"
  }
  [$inst findITerm $pin] connect [find_net $net]
}

# Move each changed endpoint onto its new cone
# An output port moves the input of its port buffer.
set swept_from {}
foreach move $eco_moves {
  lassign $move name pin net
  if {$name eq "PORT"} {
    set port_net [[$block findBTerm $pin] getNet]
    set iterm ""
    foreach candidate [$port_net getITerms] {
      if {[$candidate isOutputSignal]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq ""} {
      error "lf_layout: output port $pin has no buffer"
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "lf_layout: endpoint $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
  if {$old ne "NULL"} {
    lappend swept_from [$old getName]
  }
}
note "[llength $eco_cells] gates and [llength $eco_registers] flip-flops created, [llength $eco_moves] endpoints moved"

# Remove gates left without loads, from the moved endpoints' old nets back
# The queue holds net names, since a net may come twice and be gone by then.
set swept 0
set queue $swept_from
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
  set queue [concat $queue $inputs]
}
note "$swept gates without loads removed"

# Give the new flip-flops the scan enable of their nearest neighbours
# Every rising flip-flop's SE net comes from tst_scan_en through buffers.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict set enable_nets [$net getName] $net
    }
  }
}

# Place each new cell at the centre of what it connects to
# A cell's placed neighbours count; cells that only meet other new cells are
# placed in later passes. Clock, scan and supply nets are left out.
set new_cells [concat [lmap cell $eco_cells {$block findInst [lindex $cell 0]}] $new_flops]
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      # Take only the driver of a net that this cell loads
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
        continue
      }
      lappend points [origin $neighbour]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  return $points
}
# Keep each new flip-flop within its unit
# The box holds the middle 80% of the unit's cells in x and y, cut to the
# clock region of the unit's median cell, so that the select stage's copies
# sit beside scs_select on its branch and not beside the far driver of
# their data.
proc unit_box {unit} {
  global block masters
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]] && [dict exists $masters [$inst getName]]} {
      lassign [origin $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 10} {
    error "lf_layout: unit $unit has too few placed cells for a box"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  set region [clock_branch_at [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]]]
  lassign [dict get $::clock_branches $region] x0 y0 x1 y1
  set box [list [expr {max([lindex $xs $low], $x0 + 2.0)}] [expr {max([lindex $ys $low], $y0 + 2.0)}] \
    [expr {min([lindex $xs $high], $x1 - 3.0)}] [expr {min([lindex $ys $high], $y1 - 2.0)}]]
  note [format "unit %s: new flip-flops kept within %.1f %.1f %.1f %.1f in %s" $unit {*}$box $region]
  return $box
}
set unit_boxes [dict create]
foreach inst $new_flops {
  set unit [lindex [split [$inst getName] .] 0]
  if {![dict exists $unit_boxes $unit]} {
    dict set unit_boxes $unit [unit_box $unit]
  }
}

set unplaced $new_cells
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  set located {}
  foreach inst $unplaced {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend located [list $inst [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  foreach item $located {
    lassign $item inst x y
    if {$inst in $new_flops} {
      lassign [dict get $unit_boxes [lindex [split [$inst getName] .] 0]] x0 y0 x1 y1
      set x [expr {min(max($x, $x0), $x1)}]
      set y [expr {min(max($y, $y0), $y1)}]
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "lf_layout: [llength $unplaced] new cells meet no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Legalize only the new cells
# Every other cell is locked, so that its wires stay valid.
proc legalize_new {} {
  global block masters
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
global_connect
legalize_new

# Put the new flip-flops on the nearest scan-enable net and clock leaf
# A new flip-flop on clk takes the branch of the region where it now lies,
# as the stitch stage decides for every ungated sink.
map_clock_tree
read_leaf_loads $::env(LF_LEAVES)
set touched_leaves [dict create]
set new_sinks [dict create]
foreach inst $new_flops {
  lassign [origin $inst] x y
  [$inst findITerm SE] connect [nearest_net [dict values $enable_nets] $x $y]
  set source ""
  foreach clock $eco_clocks {
    if {[lindex $clock 0] eq [$inst getName]} {
      set source [lindex $clock 1]
    }
  }
  set branch [clock_branch_at $x $y]
  set leaf [hang_clock $inst $source $branch]
  dict set sink_branch [$inst getName] $branch
  if {$source eq "clk"} {
    dict set new_sinks [$inst getName] $branch
  }
  note "new flip-flop [$inst getName] at [format {%.1f %.1f} $x $y] in $branch, clock $leaf"
}

# Choose the chains
# Every chain must end within two shift cycles of every other. The highest
# floor that the new flip-flops can lift every shorter chain to gives each
# chain the most room, so that the fewest chains are restitched: each chain
# below the floor must take flip-flops, none may pass the floor plus two.
set chains [read_chains $base_dir/scan_chains.txt]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockup_count 0
set lockups_made {}
set lengths [dict create]
dict for {chain elements} $chains {
  dict set lengths $chain [shift_cycles [lmap element $elements {lindex $element 1}]]
}
set count [llength $new_flops]
set floor [tcl::mathfunc::max {*}[dict values $lengths]]
while 1 {
  set need 0
  set room 0
  dict for {chain length} $lengths {
    incr need [expr {max(0, $floor - $length)}]
    incr room [expr {max(0, $floor + 2 - $length)}]
  }
  if {$need <= $count && $count <= $room} {
    break
  }
  if {$need > $count} {
    incr floor -1
  } else {
    incr floor
  }
}
note "chains of [tcl::mathfunc::min {*}[dict values $lengths]] to [tcl::mathfunc::max {*}[dict values $lengths]] shift cycles take $count flip-flops, floor $floor"

# Rank every chain for every new flip-flop by its cheapest gap
set ranking {}
foreach inst $new_flops {
  lassign [origin $inst] x y
  set branch [dict get $sink_branch [$inst getName]]
  dict for {chain elements} $chains {
    set best [best_gap $elements $x $y $branch]
    if {$best ne ""} {
      lappend ranking [list [lindex $best 0] [$inst getName] $chain]
    }
  }
}
set ranking [lsort -real -index 0 $ranking]

# Fill the chains below the floor first, then the cheapest chains with room
# A chain not yet restitched costs as much as 100 um of scan wire more.
set assigned [dict create]
set taken [dict create]
dict for {chain length} $lengths {
  dict set taken $chain 0
}
foreach pass {need room} {
  while {[dict size $assigned] < $count} {
    set best ""
    foreach item $ranking {
      lassign $item cost name chain
      set length [expr {[dict get $lengths $chain] + [dict get $taken $chain]}]
      if {[dict exists $assigned $name] || ($pass eq "need" && $length >= $floor) || $length >= $floor + 2} {
        continue
      }
      set cost [expr {$cost + ([dict get $taken $chain] == 0 ? 100.0 : 0.0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $name $chain]
      }
    }
    if {$best eq ""} {
      break
    }
    dict set assigned [lindex $best 1] [lindex $best 2]
    dict incr taken [lindex $best 2]
  }
}
if {[dict size $assigned] != $count} {
  error "lf_layout: only [dict size $assigned] of $count new flip-flops found a chain"
}

# Stitch each flip-flop into the cheapest gap of its chain
# Gaps are found again after each insertion, since the chain has changed.
set scan_nets [dict create]
foreach inst $new_flops {
  set chain [dict get $assigned [$inst getName]]
  lassign [origin $inst] x y
  set branch [dict get $sink_branch [$inst getName]]
  set best [best_gap [dict get $chains $chain] $x $y $branch]
  insert_flop $chain [lindex $best 1] $inst $branch
  note "[$inst getName] stitched into chain $chain after [[lindex [lindex [dict get $chains $chain] [lindex $best 1]] 0] getName]"
}

# Legalize the lockups and hang them on their branches
# The flip-flops placed above are held too, so that none changes branch.
foreach inst $new_flops {
  $inst setPlacementStatus LOCKED
}
global_connect
legalize_new
foreach item $lockups_made {
  lassign $item latch branch
  lassign [origin $latch] x y
  if {[clock_branch_at $x $y] ne $branch} {
    error "lf_layout: [$latch getName] lies in [clock_branch_at $x $y] after legalization, not on its branch $branch"
  }
  hang_clock $latch clk $branch
  dict set new_sinks [$latch getName] $branch
  $latch setPlacementStatus LOCKED
  note "lockup [$latch getName] on $branch"
}
foreach inst $new_flops {
  lassign [origin $inst] x y
  if {[clock_branch_at $x $y] ne [dict get $sink_branch [$inst getName]]} {
    error "lf_layout: [$inst getName] moved off its branch in legalization"
  }
}

# Report the chains
note "[dict size $scan_nets] scan nets restitched"
set lengths_after {}
dict for {chain elements} $chains {
  set kinds [lmap element $elements {lindex $element 1}]
  lappend lengths_after [shift_cycles $kinds]
  note "chain $chain: [llength [lsearch -all -not $kinds lockup]] flip-flops, [shift_cycles $kinds] shift cycles, [llength [lsearch -all $kinds lockup]] lockups"
}
note "chains of [tcl::mathfunc::min {*}$lengths_after] to [tcl::mathfunc::max {*}$lengths_after] shift cycles"

# Remove the wires of every net whose pins changed since a snapshot, and
# route them
# A stop of the detailed router ends the stage with its message, so that no
# wire of a net that the patch did not touch is removed.
proc route_changed {snapshot round} {
  global block results_dir
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net])} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  note "round $round: [llength $changed] nets to route"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -output_drc $results_dir/level_force_drc.rpt \
    -verbose 1
  return $changed
}

# Repair slew, capacitance, setup and hold of the new paths
# Every cell of the base and every net that the patch left as it was is held
# with dont_touch, so that repair can only size or buffer what the patch made
# or rewired. Before routing, the new nets have no parasitics and every wire
# is estimated from the placement; after routing, all are extracted.
proc repair_patch {} {
  global block masters nets_before
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]
        && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 20
  foreach object $held {
    $object setDoNotTouch 0
  }
  global_connect
  legalize_new
}
estimate_parasitics -placement
repair_patch

# Route the patch
set rerouted [route_changed $nets_before 1]

# Repair again on extracted wires where the routed patch misses
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack routed
set worst_setup [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -max -scene ${mode}_ss}]]
set worst_hold [worst_slack -min]
set slew_faults [sta::max_slew_violation_count]
note [format "routed: setup %.1f ps, hold %.1f ps, %d slew faults" $worst_setup $worst_hold $slew_faults]
if {$worst_setup < 0 || $worst_hold < 0 || $slew_faults > 0} {
  set nets_routed [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_routed [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  repair_patch
  foreach name [route_changed $nets_routed 2] {
    if {$name ni $rerouted} {
      lappend rerouted $name
    }
  }
}
foreach inst [concat $new_flops [lmap item $lockups_made {lindex $item 0}]] {
  $inst setPlacementStatus PLACED
}

# Fill every gap in the rows, as the final stage does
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
check_placement -verbose
drt::check_drc -output_file $results_dir/level_force_final_drc.rpt

# Run the router's own checks through the hook, where it has them
if {[info exists ::env(PNR_FINAL_HOOK)]} {
  source $::env(PNR_FINAL_HOOK)
}

# Count what the patch changed, fill aside
set added {}
set resized {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  dict set present $name 1
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne $master} {
    lappend resized "$name [dict get $masters $name] -> $master"
  }
}
set removed {}
dict for {name master} $masters {
  if {![dict exists $present $name] && ![regexp {^(FILLER|DECAP)} $master]} {
    lappend removed $name
  }
}
set wired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_shape $net])} {
    incr wired
  }
}
note "cells added [llength $added], removed [llength $removed], resized [llength $resized], nets rerouted [llength $rerouted]"
note "nets whose wires changed $wired, the router's moves of neighbouring wires included"
foreach name $added {
  note "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
  note "removed $name [dict get $masters $name]"
}
foreach line $resized {
  note "resized $line"
}
dict for {name branch} $new_sinks {
  note "new clock sink $name on $branch"
}

# Write the leaves that took new sinks
set file [open $results_dir/touched_leaves.txt w]
puts $file "# Clock leaves that took new sinks, written by eco/level_force/layout.tcl"
dict for {leaf sinks} $touched_leaves {
  puts $file "$leaf [llength $sinks] [join [lmap sink $sinks {string map {\\ ""} $sink}]]"
}
close $file

# Write the clock sinks and the chain order
set file [open $results_dir/clock_sinks.tcl w]
set base_sinks [open $base_dir/clock_sinks.tcl]
puts -nonewline $file [read $base_sinks]
close $base_sinks
puts $file "# Sinks added by the level-force change"
dict for {name branch} $new_sinks {
  puts $file [list dict set clock_sinks $name $branch]
}
close $file
set file [open $results_dir/scan_chains.txt w]
puts $file "# chain position instance edge region"
puts $file "# tst_si\[chain\] enters the first line, tst_so\[chain\] leaves after the last."
puts $file "# Every flip-flop passes its QN to the next: the data inverts at each flip-flop."
dict for {chain elements} $chains {
  set position 0
  foreach element $elements {
    lassign $element inst kind region
    incr position
    puts $file [join [list $chain $position [string map {\\ ""} [$inst getName]] $kind $region] " "]
  }
}
close $file

# Write the exceptions of the frozen comparison against the base
# Names are printed without the database's escapes, as the comparison
# prints them.
set file [open $results_dir/level_force_frozen.toml w]
puts $file "# Cells of the base that the patch removes or moves, and new clock-tree sinks,"
puts $file "# written by eco/level_force/layout.tcl"
puts $file "except = \["
puts $file "  # gates left without loads by the changed cones"
foreach name $removed {
  puts $file "  \"[string map {\\ ""} $name]\","
}
puts $file "  # new flip-flops on clk and lockup latches, each on a leaf of its region's branch"
dict for {name branch} $new_sinks {
  puts $file "  \"[string map {\\ ""} $name]\","
}
puts $file "\]"
close $file

# Save the patched layout before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {FILLER* DECAP*} $results_dir/final.v

# Time the patched layout on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cost lf_layout $start

# Write the stage report
set file [open $report_file w]
puts $file "# Level-force layout ECO, written by eco/level_force/layout.tcl"
foreach line $report {
  puts $file $line
}
close $file
