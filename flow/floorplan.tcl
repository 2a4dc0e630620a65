# Floorplan of scs

source [file dirname [info script]]/setup.tcl
read_verilog $netlist
link_design scs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure standard cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# Fix the outline of the RTL freeze
# The specification derives these boxes from the synthesized netlist of the
# freeze (52% at 1.4:1). They are constants, so that a new synthesis or an ECO
# cannot move the die, the pins, the macro row or the bumps.
set site_width 0.054
set row_height 0.270
set core_width 216.432
set core_height 154.710
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Stop if the netlist no longer fits the outline's 52% +/- 1 point
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f%% of the fixed core" [expr {100 * $utilization}]]
if {abs($utilization - 0.52) > 0.01} {
  error [format "floorplan: starting utilization %.2f%% is outside 52%% +/- 1 point; the outline is fixed" [expr {100 * $utilization}]]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Find the macro of each lane and bank by name
# Macro m = 4 * lane + bank sits in channel m of the maps.
proc find_macro {block index} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "g_chan\\\\?\\\[$index\\\\?\\\]" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro for channel $index"
}

# Place the macros in a row of four pairs flush with the north edge
# Each pair faces across a channel: the west macro is mirrored so that its pins
# (all on one 84 um edge) face the east macro's pins. Pairs of one lane stand
# back to back, lane 0 from the west core edge, lane 1 from the east one, and
# the gap between the lanes stays free for the select logic and the clock trunk.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set channel [expr {$site_width * round(15.0 / $site_width)}]
set pair_width [expr {2 * $macro_width + $channel}]
set lane_width [expr {2 * $pair_width}]

# Snap the macro row down onto the M4 track grid, which its pins follow
set macro_y [expr {0.048 * floor(($margin + $core_height - $macro_height) / 0.048)}]
set core_x0 $margin
set core_x1 [expr {$margin + $core_width}]
set lane_x [list $core_x0 [expr {$core_x1 - $lane_width}]]
set lane_x0 [expr {$core_x0 + $lane_width}]
set lane_x1 [expr {$core_x1 - $lane_width}]
set channel_boxes {}
for {set pair 0} {$pair < 4} {incr pair} {
  set lane [expr {$pair / 2}]
  set x [expr {[lindex $lane_x $lane] + ($pair % 2) * $pair_width}]
  place_macro -macro_name [[find_macro $block [expr {2 * $pair}]] getName] \
    -location [list $x $macro_y] -orientation MY -exact
  place_macro -macro_name [[find_macro $block [expr {2 * $pair + 1}]] getName] \
    -location [list [expr {$x + $macro_width + $channel}] $macro_y] -orientation R0 -exact
  lappend channel_boxes [list $x [expr {$x + $pair_width}] [expr {$x + $macro_width}] [expr {$x + $macro_width + $channel}]]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] \
    [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
    [expr {double([lindex [$inst getLocation] 1]) / $dbu}] [$inst getOrient]]
}

# Reserve every third M7 track over the whole die
# The top level routes the neighbouring paths' sample buses on the tracks
# x = 0.016 + 0.192 k um from the die origin; the router must leave them empty.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set m7_half [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + 3 * $m7_pitch}]} {
  set center [expr {round($x * $dbu)}]
  odb::dbObstruction_create $block $m7 [expr {$center - $m7_half}] 0 \
    [expr {$center + $m7_half}] [expr {round($die_height * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

# Cut rows around the macros and add taps
# A 25 um step keeps every cell within 12.5 um of a tap in its row, well
# inside the kit's 30 um, also in the 15 um channels beside the macros.
tapcell -distance 25 -halo_width_x 1.08 -halo_width_y 1.08 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Place the pins by edge, below the macro row on the west and east
# clk and rst_n enter at the middle of the south edge: the register mass
# centres on the middle of the die and the north edge is taken by the macros,
# so this is the shortest way to the root of the tree and to the reset
# synchronizer, whose output reaches every unit.
set low [expr {$margin + 2.0}]
set high [expr {$macro_y - 2.0}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [concat [get_ports s_*] [get_ports r_*]] -region left:$low-$high
set_io_pin_constraint -pin_names [get_ports o_*] -region right:$low-$high
set_io_pin_constraint -pin_names [list [get_ports clk] [get_ports rst_n]] \
  -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}]
set_io_pin_constraint -pin_names [get_ports tst_*] -region bottom:$low-[expr {$die_width - 2.0}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0

# Find each unit's registers by name
# The BIST mismatch flag of macro m compares channel m's capture register,
# so it belongs to that channel although it is kept outside it.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{^u_maps\.g_chan\[(\d)\]} {^u_maps\.bist_mismatch\[(\d)\]} {^(g_lane\[\d\])} {^(u_[a-z_]+)}} {
    if {[regexp $pattern $name -> unit]} {
      return $unit
    }
  }
  return ""
}
set owner [dict create]
set unit_registers [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set unit [unit_of [$inst getName]]
    dict set owner $inst $unit
    dict lappend unit_registers $unit $inst
    lappend queue $inst
  }
}

# Give each unit the logic in front of its registers
# Synthesis keeps the unit path in register names only. A cell joins the
# unit of the first register that its output reaches, walking back one
# pipeline stage from every register at once.
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set unit [dict get $owner $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && ![dict exists $owner $cell] && ![[$cell getMaster] isBlock]} {
        dict set owner $cell $unit
        lappend queue $cell
      }
    }
  }
}

# Sum each unit's cell area
set unit_area [dict create]
set unit_insts [dict create]
dict for {inst unit} $owner {
  set master [$inst getMaster]
  dict lappend unit_insts $unit $inst
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach unit [lsort [dict keys $unit_area]] {
  puts [format "floorplan: unit %-16s %6d cells %8.1f um2" $unit [llength [dict get $unit_insts $unit]] [dict get $unit_area $unit]]
}

# Size a region for 50% density, so that repair and the clock tree find room
proc need {units} {
  global unit_area
  set sum 0.0
  foreach unit $units {
    if {[dict exists $unit_area $unit]} {
      set sum [expr {$sum + [dict get $unit_area $unit]}]
    }
  }
  return [expr {$sum / 0.5}]
}

# Work out the region edges, west to east and south to north
# Each pair's channel holds its relaunch and capture flip-flops; what does not
# fit goes in a strip under the pair.
set core_y0 $margin
set core_y1 [expr {$margin + $core_height}]
set channel_area [expr {$channel * $macro_height}]
set under_height 2.7
for {set pair 0} {$pair < 4} {incr pair} {
  set rest [expr {[need [list [expr {2 * $pair}] [expr {2 * $pair + 1}]]] - $channel_area}]
  set under_height [expr {max($under_height, $row_height * ceil($rest / $pair_width / $row_height))}]
}
set logic_top [expr {$macro_y - $under_height}]
set logic_height [expr {$logic_top - $core_y0}]
set west_x [expr {$core_x0 + max(5.4, [need {u_in u_cfg}] / $logic_height)}]
set east_x [expr {$core_x1 - max(5.4, [need {u_out}] / $logic_height)}]
set south_width [expr {($east_x - $west_x) / 2}]
set south_y [expr {$core_y0 + max(2.7, [need {u_tap}] / $south_width)}]
set bist_y [expr {$macro_y + max(2.7, [need {u_mbist u_bist_req_sync}] / ($lane_x1 - $lane_x0))}]

# Leave a column between the lanes for the select logic and the rest
# It takes what no fence holds, with room for repair buffers.
set free_area [expr {[need {u_select u_maps u_rst_sync {}}] * 1.5 - ($lane_x1 - $lane_x0) * $macro_height}]
set column_half [expr {max(2.7, $free_area / ($logic_top - $south_y) / 2)}]

# Make a fence with its boxes and put the units' cells in its group
# The placer keeps other cells out of a fence. The fences guide global
# placement only, and are removed before repair and the clock tree.
proc make_region {name units boxes {members unit_insts}} {
  global block dbu
  upvar #0 $members unit_insts
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach unit $units {
    if {[dict exists $unit_insts $unit]} {
      foreach inst [dict get $unit_insts $unit] {
        $group addInst $inst
        incr count
      }
    }
  }
  set text {}
  foreach box $boxes {
    lappend text [join [lmap value $box {format %.2f $value}] " "]
  }
  puts "floorplan: region $name, $count cells in [join $text {; }] um"
}

# Fence the units by the data flow
# The output registers alone stand at the east edge, so that the offset pick
# and the phase addition in front of them can sit between select and pins.
# The BIST controller stands in the gap between the lanes' macros, nearest to
# all eight channels, whose write data and compare backgrounds it drives in
# one cycle; it meets the test access port only through a synchronizer.
make_region west {u_in u_cfg} [list [list $core_x0 $core_y0 $west_x $logic_top]]
make_region east {u_out} [list [list $east_x $core_y0 $core_x1 $logic_top]] unit_registers
make_region south {u_tap} \
  [list [list [expr {$middle - $south_width / 2}] $core_y0 [expr {$middle + $south_width / 2}] $south_y]]
make_region bist {u_mbist u_bist_req_sync} [list [list $lane_x0 $macro_y $lane_x1 $bist_y]]
make_region lane0 {g_lane[0]} [list [list $west_x $south_y [expr {$middle - $column_half}] $logic_top]]
make_region lane1 {g_lane[1]} [list [list [expr {$middle + $column_half}] $south_y $east_x $logic_top]]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $channel_boxes $pair] x0 x1 channel_x0 channel_x1
  make_region pair$pair [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] [list \
    [list $channel_x0 $macro_y $channel_x1 $core_y1] \
    [list $x0 $logic_top $x1 $macro_y]]
}

# Write the clock-tree branch regions
# The scan stitch, the clock tree and the scan check read them. They follow
# this floorplan: each lane's logic below the macros, each macro pair with its
# channel and the strip under it, and the gap between the lanes.
lassign [lindex $channel_boxes 1] pair1_x0 pair1_x1
set pair2_x0 [lindex $channel_boxes 2 0]
set pair3_x0 [lindex $channel_boxes 3 0]
set branches [list \
  lane0  [list $core_x0 $core_y0 $middle $logic_top] \
  lane1  [list $middle $core_y0 $core_x1 $logic_top] \
  pair0  [list $core_x0 $logic_top $pair1_x0 $core_y1] \
  pair1  [list $pair1_x0 $logic_top $pair1_x1 $core_y1] \
  middle [list $pair1_x1 $logic_top $pair2_x0 $core_y1] \
  pair2  [list $pair2_x0 $logic_top $pair3_x0 $core_y1] \
  pair3  [list $pair3_x0 $logic_top $core_x1 $core_y1]]
set branch_file [open $results_dir/clock_branches.tcl w]
puts $branch_file "# Clock-tree branch regions in um, written by the floorplan stage"
puts $branch_file "set clock_branches \[dict create \\"
foreach {name box} $branches {
  puts $branch_file "  $name {[join [lmap value $box {format %.3f $value}] { }]} \\"
}
puts $branch_file "\]"
close $branch_file

# Save the floorplan
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
