# Scan chain stitching of scs

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_branches.tcl
read_db $results_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# Take the cells and nets that stitching uses
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set branch_master [$db findMaster BUFx8_ASAP7_75t_R]
set clock_net [$block findNet clk]
set scan_enable [$block findNet tst_scan_en]

# Give the origin of an instance in um
proc origin {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Put a new or moved instance at a point in um
# Detailed placement makes it legal at the end of the stage.
proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Put a new instance at a point, kept 2 um inside a region
# Legalization then cannot push it onto the next branch.
proc place_in_region {inst x y region} {
  lassign [dict get $::clock_branches $region] x0 y0 x1 y1
  place_at $inst [expr {min(max($x, $x0 + 2.0), $x1 - 3.0)}] [expr {min(max($y, $y0 + 2.0), $y1 - 2.0)}]
}

# Make an instance with a net on its output
proc make_cell {master name output} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm $output] connect $net
  return $inst
}

# Find the relaunch flip-flops outside the pair regions
proc strays {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![string match SDFL* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [origin $inst] x y
    if {![string match pair* [clock_branch_at $x $y]]} {
      lappend found $inst
    }
  }
  return $found
}

# Pull stray relaunch flip-flops into a pair region
# After the fences were removed, legalization left a few relaunch flip-flops
# just outside their pair's region. A falling-edge group must hang on one
# clock branch, so each moves onto its nearest relaunch flip-flop inside a
# pair region, and is legalized there before the chains are ordered.
set pulled [strays]
set settled {}
foreach inst [$block getInsts] {
  if {[string match SDFL* [[$inst getMaster] getName]] && $inst ni $pulled} {
    lappend settled [origin $inst]
  }
}
foreach inst $pulled {
  lassign [origin $inst] x y
  set best ""
  foreach point $settled {
    lassign $point other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other_x $other_y]
    }
  }
  place_at $inst [lindex $best 1] [lindex $best 2]
}
detailed_placement
if {[llength [strays]] > 0} {
  error "scan_stitch: relaunch flip-flops still outside the pair regions: [lmap inst [strays] {$inst getName}]"
}
puts "scan_stitch: [llength $pulled] relaunch flip-flops pulled into their pair region"

# Find the first stage of each synchronizer
# Its D input takes an asynchronous port or a register outside the chains
# (on tst_tck), through buffers at most. A chain must not end on it. The
# interface gives rst_n and tst_trst_n as the asynchronous inputs; every
# other input is timed to a clock.
set asynchronous_ports {rst_n tst_trst_n}
proc first_stage {inst} {
  global asynchronous_ports
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_ports} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return [expr {[$master isSequential] && ![string match SDF* [$master getName]]}]
  }
  return 0
}

# Name the clock-tree branch that an instance's CLK pin will hang on
# The tree stage gives each region a branch buffer, which drives the clock
# gates and ungated cells of that region, so a gated flip-flop hangs on the
# branch of its gate's region, wherever the flip-flop itself stands.
proc branch_of {inst} {
  global clock_net
  set sink $inst
  set net [[$inst findITerm CLK] getNet]
  while {$net ne $clock_net} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "scan_stitch: [$inst getName] is clocked neither by clk nor through clock gates on it"
    }
    set sink $gate
    set net [[$gate findITerm CLK] getNet]
  }
  lassign [origin $sink] x y
  set branch [clock_branch_at $x $y]
  if {$branch eq ""} {
    error "scan_stitch: [$sink getName] at $x $y lies in no region"
  }
  return $branch
}

# Gather the scan flip-flops with edge, place, region and branch
# The region orders the chains; the branch decides the lockups.
set cells [dict create]
set groups [dict create]
set synchronizers {}
set gated_elsewhere 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])} [[$inst getMaster] getName] -> letter]} {
    continue
  }
  set name [$inst getName]
  lassign [origin $inst] x y
  set edge [expr {$letter eq "H" ? "rise" : "fall"}]
  set region [clock_branch_at $x $y]
  if {$region eq ""} {
    error "scan_stitch: $name at $x $y lies in no region"
  }
  set branch [branch_of $inst]
  if {$branch ne $region} {
    incr gated_elsewhere
  }
  dict set cells $name [dict create inst $inst x $x y $y edge $edge region $region branch $branch]
  dict lappend groups "$region $edge" $name
  if {[first_stage $inst]} {
    lappend synchronizers $name
  }
}
puts "scan_stitch: [dict size $cells] scan flip-flops, synchronizer first stages: $synchronizers"
puts "scan_stitch: $gated_elsewhere flip-flops hang on a clock gate in another region"

# Sort names by a field of their cell
proc sort_by {names field} {
  global cells
  set keyed [lmap name $names {list [dict get $cells $name $field] $name}]
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

# Split a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set result {}
  set start 0
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Give every chain its share of a pair region
# Chains 4p to 4p + 3 pass through pair p. Each takes a quarter of the pair's
# rising and of its falling flip-flops, in slices from west to east.
set total [dict size $cells]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set target $chain [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set rising [split_even [sort_by [dict get $groups "pair$pair rise"] x] 4]
  set falling [split_even [sort_by [dict get $groups "pair$pair fall"] x] 4]
  for {set slice 0} {$slice < 4} {incr slice} {
    set chain [expr {4 * $pair + $slice}]
    dict set pair_rising $chain [lindex $rising $slice]
    dict set pair_falling $chain [lindex $falling $slice]
  }
}

# Give the middle gap to the two chains of the pairs beside it
# The gap between the lanes' macros lies between pair 1 and pair 2; its west
# half joins the last chain of pair 1, its east half the first of pair 2.
foreach region {lane0 middle lane1} {
  if {[dict exists $groups "$region fall"]} {
    error "scan_stitch: falling-edge flip-flops in $region"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set middle_share $chain {}
}
lassign [split_even [sort_by [dict get $groups "middle rise"] x] 2] west_half east_half
dict set middle_share 7 $west_half
dict set middle_share 8 $east_half

# Give every chain a strip of the lanes
# Taken west to east over both lanes, each chain gets what its pair and
# middle shares leave of its length. Every strip reaches the south edge.
set logic [concat [sort_by [dict get $groups "lane0 rise"] x] [sort_by [dict get $groups "lane1 rise"] x]]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set quota [dict get $target $chain]
  foreach share [list pair_rising pair_falling middle_share] {
    set quota [expr {$quota - [llength [dict get [set $share] $chain]]}]
  }
  dict set strip $chain [lrange $logic $start [expr {$start + $quota - 1}]]
  incr start $quota
}

# Order cells in bands of five rows, turning at each band's end
# The chain runs north for "up" and south for "down".
proc serpentine {names direction} {
  global cells
  set band_height 1.35
  set keyed {}
  foreach name $names {
    set band [expr {int(floor([dict get $cells $name y] / $band_height))}]
    set x [dict get $cells $name x]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer $order -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# Take the cells of a list that lie in a region
proc in_region {names region} {
  global cells
  set members {}
  foreach name $names {
    if {[dict get $cells $name region] eq $region} {
      lappend members $name
    }
  }
  return $members
}

# Order each chain: north through the lanes, through the middle gap and the
# pair share, then south through the middle gap and the lanes
# A strip in one lane goes north in its west half and south in its east
# half; a strip across both lanes goes north in lane 0 and south in lane 1.
# Both ends of every chain so lie at the south edge, and each region is
# entered once a leg. In the pair region the rising cells come first, then
# the falling-edge group, so that the change of edge lies within one branch.
set synchronizer_set [dict create]
foreach name $synchronizers {
  dict set synchronizer_set $name 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set lane0 [in_region [dict get $strip $chain] lane0]
  set lane1 [in_region [dict get $strip $chain] lane1]
  if {[llength $lane0] > 0 && [llength $lane1] > 0} {
    set lane_up $lane0
    set lane_down $lane1
  } else {
    lassign [split_even [sort_by [concat $lane0 $lane1] x] 2] lane_up lane_down
  }
  lassign [split_even [dict get $middle_share $chain] 2] middle_up middle_down
  set order [concat [serpentine $lane_up up] [serpentine $middle_up up] \
    [serpentine [dict get $pair_rising $chain] up] \
    [serpentine [dict get $pair_falling $chain] down] \
    [serpentine $middle_down down] [serpentine $lane_down down]]

  # Keep the entry of the falling-edge group on one branch
  # The lockup there opens on the falling edge at which the group captures,
  # which holds only without skew between the two. When the last rising cell
  # hangs on another branch, the nearest rising cell before it on the
  # group's branch moves up to the entry.
  set entry [lsearch -exact [lmap name $order {dict get $cells $name edge}] fall]
  if {$entry > 0} {
    set group_branch [dict get $cells [lindex $order $entry] branch]
    set index [expr {$entry - 1}]
    while {$index >= 0 && [dict get $cells [lindex $order $index] branch] ne $group_branch} {
      incr index -1
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain has no rising cell on $group_branch to enter its falling group"
    }
    if {$index != $entry - 1} {
      set name [lindex $order $index]
      set order [linsert [lreplace $order $index $index] [expr {$entry - 1}] $name]
      puts "scan_stitch: chain $chain enters its falling group from $name"
    }
  }

  # Keep a synchronizer's first stage off the end
  set last [expr {[llength $order] - 1}]
  for {set index $last} {[dict exists $synchronizer_set [lindex $order $index]]} {incr index -1} {}
  if {$index != $last} {
    set name [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $name]]
  }

  # Follow a synchronizer's first stage with a cell of its own branch
  # A lockup latch after it would be a second load on the first stage, which
  # the crossing check refuses. The stage moves in front of the nearest
  # rising cell of its branch, and a lockup then comes before it instead.
  foreach name $synchronizers {
    set index [lsearch -exact $order $name]
    if {$index < 0 || $index == [llength $order] - 1} {
      continue
    }
    set branch [dict get $cells $name branch]
    set next [lindex $order [expr {$index + 1}]]
    if {[dict get $cells $next branch] eq $branch && [dict get $cells $next edge] eq "rise"} {
      continue
    }
    set rest [lreplace $order $index $index]
    set target -1
    for {set distance 0} {$distance < [llength $rest]} {incr distance} {
      foreach candidate [list [expr {$index + $distance}] [expr {$index - $distance - 1}]] {
        if {$candidate < 0 || $candidate >= [llength $rest]} {
          continue
        }
        set cell [lindex $rest $candidate]
        if {[dict exists $synchronizer_set $cell]} {
          continue
        }
        if {[dict get $cells $cell branch] eq $branch && [dict get $cells $cell edge] eq "rise"} {
          set target $candidate
          break
        }
      }
      if {$target >= 0} {
        break
      }
    }
    if {$target < 0} {
      error "scan_stitch: chain $chain has no rising cell on $branch to follow $name"
    }
    set order [linsert $rest $target $name]
    puts "scan_stitch: chain $chain puts $name in front of [lindex $rest $target]"
  }
  dict set chains $chain $order
}

# Place the scan pins of each chain on the south edge at its ends
# The floorplan spreads the test pins along the south edge; here each chain's
# input and output move under its first and last flip-flop.
foreach chain [dict keys $chains] {
  set order [dict get $chains $chain]
  set first [dict get $cells [lindex $order 0] x]
  set last [dict get $cells [lindex $order end] x]
  place_pin -pin_name "tst_si\[$chain\]" -layer M5 -location [list $first 0.042] -force_to_die_boundary
  place_pin -pin_name "tst_so\[$chain\]" -layer M5 -location [list $last 0.042] -force_to_die_boundary
}

# Take the scan flip-flops' SE pins off the placement's buffer tree
# The enable gets a tree of its own below, and the falling-edge group's
# enable a lockup latch. What the old tree still drives (clock gates, memory
# chip enables) stays on it.
set touched [dict create]
dict for {name cell} $cells {
  set pin [[dict get $cell inst] findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    dict set touched [$net getName] 1
  }
  $pin disconnect
}

# Remove buffers, inverters and ties that drive nothing, from given nets back
# The queue holds net names, since a net may come twice and be gone by then.
proc prune {queue} {
  global block scan_enable
  set removed 0
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [$driver findITerm A]
    set input [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL" && $input ne $scan_enable} {
      lappend queue [$input getName]
    }
  }
  return $removed
}
puts "scan_stitch: [prune [dict keys $touched]] cells of the old scan-enable tree removed"

# Stitch each chain from tst_si to tst_so
# SDFH and SDFL have only QN, so the data inverts at every flip-flop. A
# DLLx1 lockup latch on clk sits wherever consecutive cells hang on
# different clock-tree branches or change edge. It is placed inside the
# region of the branch of the cell before it, so that it hangs on that
# branch too. It adds no shift cycle at a change of branch; at the entry of
# the falling-edge group it adds one, which makes the group count one cycle
# a flip-flop.
set lockups 0
set table {}
set sink_branch [dict create]
set enable_loads {}
foreach chain [dict keys $chains] {
  set order [dict get $chains $chain]
  set net [$block findNet "tst_si\[$chain\]"]
  set before ""
  set position 0
  foreach name $order {
    set cell [dict get $cells $name]
    if {$before ne "" && ([dict get $before branch] ne [dict get $cell branch] || [dict get $before edge] ne [dict get $cell edge])} {
      incr position
      set latch [make_cell $latch_master "scan_lockup_${chain}_$position" Q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $clock_net
      place_in_region $latch [dict get $before x] [dict get $before y] [dict get $before branch]
      set net [[$latch findITerm Q] getNet]
      incr lockups
      dict set sink_branch [$latch getName] [dict get $before branch]
      lappend table [list $chain $position [$latch getName] lockup [dict get $before branch]]
    }
    set inst [dict get $cell inst]
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out"]
      $output connect $net
    }
    incr position
    lappend table [list $chain $position [string map {\\ ""} $name] [dict get $cell edge] [dict get $cell region]]
    set before $cell
  }

  # Gate the chain's output with the scan enable
  # tst_so is then low outside shift. The gate replaces the tie cell that
  # synthesis put on the port.
  set port_net [$block findNet "tst_so\[$chain\]"]
  foreach iterm [$port_net getITerms] {
    set tie_nets {}
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend tie_nets [[$input getNet] getName]
    }
    odb::dbInst_destroy $driver
    prune $tie_nets
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm Y] connect $port_net
  set pin_box [[lindex [[$block findBTerm "tst_so\[$chain\]"] getBPins] 0] getBBox]
  place_at $gate [expr {double([$pin_box xMin]) / $dbu}] 2.4
  lappend enable_loads [list [expr {double([$pin_box xMin]) / $dbu}] 2.4 [$gate findITerm B]]
}
puts "scan_stitch: $lockups lockup latches in the chains"

# Group points of a tree level by halving the longer side
# A point is {x y iterm}; every group holds at most limit points.
proc group_points {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [group_points [lrange $sorted $half end] $limit]]
}

# Drive the points of a tree with levels of buffers until one is left
# Leaves drive 20 pins at most, upper buffers 8 leaves. Each buffer stands at
# the centre of what it drives. The last buffer's input is returned.
set buffer_count 0
proc build_tree {points prefix} {
  global leaf_master branch_master buffer_count
  set pins [llength $points]
  set first_buffer $buffer_count
  set level 0
  set limit 20
  set master $leaf_master
  while {$level == 0 || [llength $points] > 1} {
    set next {}
    set index 0
    foreach group [group_points $points $limit] {
      set buffer [make_cell $master "${prefix}_${level}_$index" Y]
      set net [[$buffer findITerm Y] getNet]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        lassign $point x y iterm
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      place_at $buffer $x $y
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffer_count
    }
    set points $next
    set limit 8
    set master $branch_master
    incr level
  }
  puts "scan_stitch: $prefix tree, [expr {$buffer_count - $first_buffer}] buffers in $level levels for $pins pins"
  return [lindex $points 0]
}

# Give each pair's falling-edge group its enable through a lockup latch
# The scan enable is timed as a 5 ns input; falling-edge flip-flops capture
# at 5 ns. The DLLx1 on clk passes the enable while clk is low, so the group
# sees a change half a cycle after the rising-edge flip-flops, in the same
# capture pulse.
for {set pair 0} {$pair < 4} {incr pair} {
  set points {}
  set sum_x 0.0
  set sum_y 0.0
  foreach name [dict get $groups "pair$pair fall"] {
    set cell [dict get $cells $name]
    lappend points [list [dict get $cell x] [dict get $cell y] [[dict get $cell inst] findITerm SE]]
    set sum_x [expr {$sum_x + [dict get $cell x]}]
    set sum_y [expr {$sum_y + [dict get $cell y]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set latch [make_cell $latch_master "scan_enable_lockup_$pair" Q]
  [$latch findITerm CLK] connect $clock_net
  place_in_region $latch $x $y "pair$pair"
  dict set sink_branch [$latch getName] "pair$pair"
  set tree_input [lindex [build_tree $points "scan_enable_pair$pair"] 2]
  $tree_input connect [[$latch findITerm Q] getNet]
  lappend enable_loads [list $x $y [$latch findITerm D]]
}

# Build the scan enable tree of the rising-edge flip-flops
dict for {name cell} $cells {
  if {[dict get $cell edge] eq "rise"} {
    lappend enable_loads [list [dict get $cell x] [dict get $cell y] [[dict get $cell inst] findITerm SE]]
  }
}
set root_input [lindex [build_tree $enable_loads scan_enable] 2]
$root_input connect $scan_enable
puts "scan_stitch: $buffer_count scan-enable buffers in all"

# Connect supplies and legalize the new cells
# The scan flip-flops and the clock gates stay where they are, so that no
# branch changes from the one that the lockups were chosen for.
global_connect
set held {}
dict for {name cell} $cells {
  lappend held [dict get $cell inst]
}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend held [$iterm getInst]
  }
}
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Write the branch of every clock sink for the tree stage
# Each instance with its clock pin on clk gets the branch that stitching
# chose: a lockup latch the one it was placed for, a clock gate or an
# ungated flip-flop its own region. The SRAMs are left out, because the
# tree stage clocks them from the leaves of the register tree.
set file [open $results_dir/clock_sinks.tcl w]
puts $file "# Clock-tree branch of each sink on clk, written by the stitch stage"
puts $file "set clock_sinks \[dict create\]"
set sink_count [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [origin $inst] x y
  set region [clock_branch_at $x $y]
  set name [$inst getName]
  set branch [expr {[dict exists $sink_branch $name] ? [dict get $sink_branch $name] : $region}]
  if {$branch ne $region} {
    error "scan_stitch: $name lies in $region after legalization, not on its branch $branch"
  }
  puts $file [list dict set clock_sinks $name $branch]
  dict incr sink_count $branch
}
close $file
dict for {branch count} $sink_count {
  puts "scan_stitch: branch $branch takes $count clock sinks"
}

# Write the chain order for the test team
# One line per chain element: chain, position, instance, edge, region.
# Positions count flip-flops and lockup latches alike.
set file [open $results_dir/scan_chains.txt w]
puts $file "# chain position instance edge region"
puts $file "# tst_si\[chain\] enters the first line, tst_so\[chain\] leaves after the last."
puts $file "# Every flip-flop passes its QN to the next: the data inverts at each flip-flop."
foreach line $table {
  puts $file [join $line " "]
}
close $file
foreach chain [dict keys $chains] {
  puts "scan_stitch: chain $chain, [llength [dict get $chains $chain]] flip-flops"
}

# Save the stitched placement and its netlist
write_db $results_dir/5_stitch.odb
write_def $results_dir/5_stitch.def
write_verilog $results_dir/5_stitch.v

# Time shift mode at placement
# Clocks are ideal until the tree is built.
read_sdc flow/scs_shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1
