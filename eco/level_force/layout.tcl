# Level-force ECO on the routed scs

source flow/setup.tcl
set start [clock seconds]
set base_dir $::env(LF_BASE_DIR)
set base_db $::env(LF_BASE_DB)
set edits $::env(LF_EDITS)
set report_file $results_dir/level_force.rpt
set report {}
# Hold margin of the patch's repair, in ps; LF_HOLD_MARGIN sets another for
# a run that must stop
set hold_margin [expr {[info exists ::env(LF_HOLD_MARGIN)] ? $::env(LF_HOLD_MARGIN) : 20.0}]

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

# Worst setup and hold slack of the paths from rst_n in shift mode
# In scan mode rst_n bypasses its synchronizer and reaches every synchronous
# reset and clock-gate enable, so the shift models' rst_n arcs follow the
# slowest and the fastest of these paths. Setup counts at SS, hold at FF.
proc reset_slack {} {
  set setup [lindex [find_timing_paths -scenes shift_ss -from [get_ports rst_n] -path_delay max -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -scenes shift_ff -from [get_ports rst_n] -path_delay min -group_path_count 1] 0]
  if {$setup eq "" || $hold eq ""} {
    error "lf_layout: no path from rst_n in shift mode"
  }
  return [list [get_property $setup slack] [get_full_name [get_property $setup endpoint]] \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]
}

# Time the base on extracted wires
# Port delays count from the mean clock arrival, so the constraints are read
# again on the extracted wires each time they are measured.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints
report_slack before
set base_hold [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -min -scene ${mode}_ss}] \
  {*}[lmap mode $modes {worst_slack -min -scene ${mode}_ff}]]
note [format "before: block hold %.1f ps" $base_hold]
set base_reset [reset_slack]
note [format "before: rst_n in shift, setup %.1f ps at SS (%s), hold %.1f ps at FF (%s)" {*}$base_reset]

# Find the base's registers with little hold slack
# A new sink delays its leaf's clock, which comes straight off the hold of
# every path into the leaf's registers. A register with under 25 ps of hold
# at FF in any mode (the repair's 20 ps margin and 5 ps for the delay) keeps
# its leaf free: five new sinks on such a leaf took 1.7 ps from a scan path
# of the base at sign-off.
proc find_hold_critical {} {
  global modes
  set critical [dict create]
  foreach mode $modes {
    foreach path [find_timing_paths -scenes ${mode}_ff -path_delay min -group_path_count 100000 -endpoint_count 1 -slack_max 25.0] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} {
        continue
      }
      set name [string map {\\ ""} [get_full_name [get_cells -of_objects $endpoint]]]
      set slack [get_property $path slack]
      if {![dict exists $critical $name] || $slack < [dict get $critical $name]} {
        dict set critical $name $slack
      }
    }
  }
  return $critical
}
set hold_critical [find_hold_critical]
note "[dict size $hold_critical] registers of the base with under 25 ps of hold at FF"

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

# Find the base's registers fed from a port
# They end a path from a data input in the functional mode (every input but
# the clocks and the scan controls, which reach every flip-flop) or from a
# scan input in shift mode. A delay added to their clock would move the
# ports' bounds in the timing models.
proc find_port_fed {} {
  set fed [dict create]
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk tst_tck tst_scan_en tst_scan_mode}} {
      lappend data_ports $port
    }
  }
  foreach {scene ports} [list func_ss $data_ports shift_ss [get_ports tst_si*]] {
    foreach path [find_timing_paths -scenes $scene -from $ports -path_delay max -group_path_count 100000 -endpoint_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} {
        continue
      }
      set name [string map {\\ ""} [get_full_name [get_cells -of_objects $endpoint]]]
      if {![dict exists $fed $name]} {
        dict set fed $name [get_full_name [get_property $path startpoint]]
      }
    }
  }
  if {[dict size $fed] == 0} {
    error "lf_layout: no register is fed from a port"
  }
  return $fed
}

# Put the new flip-flops on the nearest scan-enable net and clock leaf
# A new flip-flop on clk takes the branch of the region where it now lies,
# as the stitch stage decides for every ungated sink. Leaves that clock a
# lockup, a synchronizer, a port-fed or a hold-critical register are
# protected.
set port_fed [find_port_fed]
set eco_leaves [dict create]
map_clock_tree
note "[dict size $port_fed] registers fed from ports, [dict size $protected_leaves] protected leaves"
set reasons [dict create]
dict for {leaf why} $protected_leaves {
  dict incr reasons [lindex $why 0]
  if {[string match *_clk_middle $leaf] || [string match *_clk_lane0 $leaf]} {
    note "protected leaf $leaf: $why"
  }
}
note "protected leaves by first reason: $reasons"
read_leaf_loads $::env(LF_LEAVES)
proc clock_source {inst} {
  global eco_clocks
  foreach clock $eco_clocks {
    if {[lindex $clock 0] eq [$inst getName]} {
      return [lindex $clock 1]
    }
  }
  return ""
}

# Add one leaf to each branch where a new flip-flop on clk finds none
# The leaf buffer nearest to the centre of the flip-flops that need it
# gives the net that feeds the new one.
set needing [dict create]
foreach inst $new_flops {
  if {[clock_source $inst] eq "clk"} {
    set branch [clock_branch_at {*}[origin $inst]]
    if {[llength [leaf_candidates $inst clk $branch]] == 0} {
      dict lappend needing $branch $inst
    }
  }
}
dict for {branch insts} $needing {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [origin $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  note "[llength $insts] new flip-flops of $branch find no leaf of the base"
  add_leaf $branch [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
set touched_leaves [dict create]
set new_sinks [dict create]
foreach inst $new_flops {
  lassign [origin $inst] x y
  [$inst findITerm SE] connect [nearest_net [dict values $enable_nets] $x $y]
  set source [clock_source $inst]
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
dict for {name item} $eco_leaves {
  set buffer [$block findInst $name]
  lassign [origin $buffer] x y
  if {[clock_branch_at $x $y] ne [lindex $item 0]} {
    error "lf_layout: $name lies in [clock_branch_at $x $y] after legalization, not on its branch [lindex $item 0]"
  }
  $buffer setPlacementStatus LOCKED
  note [format "leaf buffer %s legalized at %.1f %.1f" $name $x $y]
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

# Tighten rst_n's shift budget for the setup repair alone
# Its input delay grows by the base's setup slack less 2 ps, so that the
# base's slowest reset path meets with 2 ps and a patch path that is slower
# fails: setup repair then speeds the patch's cells on it. The constraints
# are read again after the repair.
proc tighten_reset_budget {} {
  global base_reset
  set_mode shift
  set clk_outside [at_mean_arrival clk]
  set_input_delay {*}$clk_outside -max [expr {5000.0 + [lindex $base_reset 0] - 2.0}] [get_ports rst_n]
  set_mode func
}

# Pad hold at base endpoints on rewired nets
# A dead gate taken off a base net makes its wire faster, and hold repair
# leaves such an endpoint below the margin because both its cells are held.
# A hold buffer is put in front of the endpoint's pin alone.
proc pad_rewired_hold {} {
  global block modes nets_before hold_margin padded
  foreach mode $modes {
    foreach path [find_timing_paths -scenes ${mode}_ff -path_delay min -group_path_count 200 -endpoint_count 1 \
        -slack_max [expr {$hold_margin - 0.05}]] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      if {$net eq "NULL" || ![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] eq [net_pins $net]} {
        continue
      }
      set index [llength $padded]
      set buffer [insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name hold_eco_$index -net_name hold_eco_net_$index]
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      lappend padded [list $buffer_name $name [get_property $path slack]]
      note [format "hold buffer %s before %s, %.1f ps in %s" $buffer_name $name [get_property $path slack] $mode]
    }
  }
}
set padded {}

# Repair slew, capacitance, setup and hold of the new paths
# Every cell of the base, each new leaf buffer and every net that the patch
# left as it was is held with dont_touch, so that repair can only size or
# buffer what the patch made or rewired. Before routing, the new nets have no parasitics and every wire
# is estimated from the placement; after routing, all are extracted.
proc repair_patch {} {
  global block masters nets_before
  set held {}
  foreach inst [$block getInsts] {
    if {([dict exists $masters [$inst getName]] || [string match clkbuf_leaf_eco_* [$inst getName]]) && ![$inst isDoNotTouch]} {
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
  tighten_reset_budget
  repair_timing -setup -setup_margin 0
  reread_constraints
  repair_timing -hold -hold_margin $::hold_margin
  pad_rewired_hold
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

# Measure the routed patch on extracted wires
# Setup counts at flip-flops and latches, where the base has slack; port
# paths whose budget is the whole margin read 0.0 and are allowed 0.1 ps of
# rounding. Hold is read over the block and over the patch's endpoints:
# the inputs of its new flip-flops and latches and every endpoint that a new
# cell reaches. Markers are the lines of the detailed router's report.
proc patch_pins {} {
  global block masters
  set sources {}
  set endpoints {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {[string match clkbuf_leaf_eco_* $name]} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      foreach pin {D SI SE} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend endpoints [get_pins $name/$pin]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sources [get_pins $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $endpoints $sources]
}
proc measure_patch {round} {
  global modes results_dir hold_margin base_hold base_reset
  set flop_setup [tcl::mathfunc::min {*}[lmap mode $modes {worst_flop_slack ${mode}_ss}]]
  set port_setup [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -max -scene ${mode}_ss}]]
  set hold [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -min -scene ${mode}_ss}] \
    {*}[lmap mode $modes {worst_slack -min -scene ${mode}_ff}]]
  lassign [patch_pins] endpoints sources
  set patch_hold ""
  foreach mode $modes {
    foreach scene [list ${mode}_ss ${mode}_ff] {
      foreach path [concat \
          [find_timing_paths -scenes $scene -path_delay min -to $endpoints -group_path_count 1] \
          [find_timing_paths -scenes $scene -path_delay min -through $sources -group_path_count 1]] {
        if {$patch_hold eq "" || [get_property $path slack] < [lindex $patch_hold 0]} {
          set patch_hold [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $scene]
        }
      }
    }
  }
  if {$patch_hold eq ""} {
    error "lf_layout: no hold path through the patch's [llength $sources] cell outputs"
  }
  lassign $patch_hold patch_slack patch_endpoint patch_scene
  set reset [reset_slack]
  set slew_faults [sta::max_slew_violation_count]
  set cap_faults [sta::max_capacitance_violation_count]
  set drc_file $results_dir/level_force_drc.rpt
  if {![file exists $drc_file]} {
    error "lf_layout: the router wrote no report $drc_file"
  }
  set input [open $drc_file]
  set markers [llength [lsearch -all -regexp [split [read $input] "\n"] {violation type}]]
  seek $input 0
  set lines [llength [lsearch -all -not -exact [split [read $input] "\n"] ""]]
  close $input
  note [format "%s: setup %.1f ps at flip-flops and latches, %.1f ps with ports; hold %.1f ps; %d slew and %d capacitance faults; %d router markers" \
    $round $flop_setup $port_setup $hold $slew_faults $cap_faults $markers]
  note [format "%s: hold %.1f ps on the patch's paths (%s, %s) against the margin of %.1f ps; block hold %.1f ps against the base's %.1f ps" \
    $round $patch_slack $patch_endpoint $patch_scene $hold_margin $hold $base_hold]
  note [format "%s: rst_n in shift, setup %.1f ps at SS (%s), hold %.1f ps at FF (%s), base %.1f and %.1f ps" \
    $round {*}$reset [lindex $base_reset 0] [lindex $base_reset 2]]
  set misses {}
  if {[lindex $reset 0] < [lindex $base_reset 0] - 1.0 || [lindex $reset 2] < [lindex $base_reset 2] - 1.0} {
    lappend misses "rst_n slack in shift more than 1 ps below the base's"
  }
  if {$flop_setup < 0 || $port_setup < -0.1} {
    lappend misses "setup"
  }
  if {$hold < 0} {
    lappend misses "hold"
  }
  if {$patch_slack < $hold_margin} {
    lappend misses "hold margin"
  }
  if {$hold < $base_hold - 1.0} {
    lappend misses "block hold more than 1 ps below the base's"
  }
  if {$slew_faults > 0} {
    lappend misses "slew"
  }
  if {$cap_faults > 0} {
    lappend misses "capacitance"
  }
  if {$markers > 0 || $lines > 0} {
    lappend misses "router markers"
  }
  return $misses
}

# Repair again on extracted wires where the routed patch misses, then stop
# on any miss that is left
# The final database is not written after a miss; the stopped layout is
# written apart, for reading.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints
report_slack routed
set misses [measure_patch routed]
if {[llength $misses] > 0} {
  note "routed: [join $misses {, }] missed; repair and route again"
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
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  reread_constraints
reread_constraints
  report_slack rerouted
  set misses [measure_patch rerouted]
}
if {[llength $misses] > 0} {
  set file [open $report_file w]
  puts $file "# Level-force layout ECO, written by eco/level_force/layout.tcl; STOPPED"
  foreach line $report {
    puts $file $line
  }
  close $file
  write_db $results_dir/level_force_stopped.odb
  error "lf_layout: stopped after the last round: [join $misses {, }] missed; the layout is in $results_dir/level_force_stopped.odb for reading"
}
foreach inst [concat $new_flops [lmap item $lockups_made {lindex $item 0}] [lmap name [dict keys $eco_leaves] {$block findInst $name}]] {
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
puts $file "# Nets that feed a new leaf buffer, with the buffer"
dict for {buffer item} $eco_leaves {
  lassign $item branch feed master
  puts $file "$feed 1 $buffer"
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
puts $file "  # leaf buffers added where no leaf of the base qualifies for the new sinks"
dict for {buffer item} $eco_leaves {
  puts $file "  \"$buffer\","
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
reread_constraints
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
