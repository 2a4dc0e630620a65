# Scan and clock hookup of the level-force flip-flops

# Give the origin of an instance in um
proc origin {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Find an instance by the name that a chain file or report prints
proc find_printed {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# Put a new instance at a point, kept 2 um inside a region
# Legalization then cannot push it onto the next branch.
proc place_in_region {inst x y region} {
  global dbu clock_branches
  lassign [dict get $clock_branches $region] x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + 2.0), $x1 - 3.0)}]
  set y [expr {min(max($y, $y0 + 2.0), $y1 - 2.0)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Find the nearest driver among the given nets and return its net
proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e12
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [origin [$iterm getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Map every clock sink to its branch, and every branch to its leaf nets
# The tree stage names each region's top buffer clk_branch_NAME; repair may
# clone it with a prefix. A leaf net drives flip-flops or latches directly;
# the walk goes on through buffers, inverters and clock gates, but only
# ungated nets count as leaves. A leaf is protected, and takes no new sink,
# where it clocks a lockup latch, a synchronizer, a register fed from a
# port (the dict port_fed) or a register with little hold (hold_critical).
proc map_clock_tree {} {
  global block sink_branch branch_leaves gate_leaves protected_leaves port_fed
  set sink_branch [dict create]
  set branch_leaves [dict create]
  set gate_leaves [dict create]
  set protected_leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {clk_branch_([A-Za-z0-9]+)$} [$inst getName] -> branch]} {
      continue
    }
    set queue [list [list [[$inst findITerm Y] getNet] ""]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net gate
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match ICG* $master]} {
          dict set sink_branch [$sink getName] $branch
          lappend queue [list [[$sink findITerm GCLK] getNet] [$sink getName]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend queue [list [[$sink findITerm Y] getNet] $gate]
        } elseif {[[$sink getMaster] isSequential]} {
          dict set sink_branch [$sink getName] $branch
          set is_leaf 1
          set why [protected_sink $sink]
          if {$why ne "" && ![dict exists $protected_leaves [$net getName]]} {
            dict set protected_leaves [$net getName] $why
          }
        }
      }
      if {$is_leaf && $gate eq ""} {
        dict lappend branch_leaves $branch $net
      } elseif {$is_leaf} {
        dict lappend gate_leaves $gate $net
      }
    }
  }
  if {[dict size $branch_leaves] == 0} {
    error "lf_layout: no clk_branch_* buffers found on the clock tree"
  }
}

# Say why a clock sink protects its leaf, or give nothing
# Any delay added to such a leaf moves a figure that the block's user
# relies on: a lockup latch's hold against a flip-flop on another branch,
# a synchronizer's timing (a register of an instance whose name ends in
# _sync, the synchronizer modules of the RTL), or the bound of a port in
# the timing models, or the hold of a path into a register that has little.
proc protected_sink {inst} {
  global port_fed hold_critical
  set name [$inst getName]
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return "lockup $name"
  }
  if {[regexp {(^|\.)[A-Za-z0-9_]*_sync\.} $name]} {
    return "synchronizer $name"
  }
  set key [string map {\\ ""} $name]
  if {[dict exists $port_fed $key]} {
    return "fed from port [dict get $port_fed $key]: $key"
  }
  if {[dict exists $hold_critical $key]} {
    return [format "hold %.1f ps at FF: %s" [dict get $hold_critical $key] $key]
  }
  return ""
}

# Read the base's leaf loads at TT
# A leaf takes new sinks only while its estimated capacitance stays within
# the base's most loaded leaf with the same driver, and its estimated slew
# within the base's worst leaf. The slew is estimated from the capacitance
# by a straight line fitted to the base's leaves of the same driver.
proc read_leaf_loads {path} {
  global leaf_loads leaf_limits slew_fits slew_limit
  set leaf_loads [dict create]
  set leaf_limits [dict create]
  set points [dict create]
  set slew_limit 0.0
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq "" || [lindex $line 0] in {sink absent}} {
      continue
    }
    lassign $line net master x y sinks pin wire total slew
    dict set leaf_loads $net [list $master $sinks $total]
    if {![dict exists $leaf_limits $master] || $total > [dict get $leaf_limits $master]} {
      dict set leaf_limits $master $total
    }
    dict lappend points $master [list $total $slew]
    set slew_limit [expr {max($slew_limit, $slew)}]
  }
  close $file
  if {[dict size $leaf_loads] == 0} {
    error "lf_layout: no leaf loads in $path"
  }
  set slew_fits [dict create]
  dict for {master pairs} $points {
    set n [llength $pairs]
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach pair $pairs {
      lassign $pair c t
      set sx [expr {$sx + $c}]; set sy [expr {$sy + $t}]
      set sxx [expr {$sxx + $c * $c}]; set sxy [expr {$sxy + $c * $t}]
    }
    set spread [expr {$n * $sxx - $sx * $sx}]
    if {$n >= 3 && $spread > 0} {
      set slope [expr {($n * $sxy - $sx * $sy) / $spread}]
      dict set slew_fits $master [list [expr {($sy - $slope * $sx) / $n}] $slope]
    }
  }
  dict for {master limit} $leaf_limits {
    if {[dict exists $slew_fits $master]} {
      lassign [dict get $slew_fits $master] intercept slope
      note [format "leaf rule: %s leaves up to %.2f fF, slew %.2f + %.3f ps/fF" $master $limit $intercept $slope]
    }
  }
  note [format "leaf rule: slew at TT up to %.1f ps, the base's worst leaf" $slew_limit]
}

# Estimate a leaf's slew at TT from its capacitance
proc leaf_slew {master total} {
  global slew_fits
  if {![dict exists $slew_fits $master]} {
    return ""
  }
  lassign [dict get $slew_fits $master] intercept slope
  return [expr {$intercept + $slope * $total}]
}

# Give the distance from a point to the nearest clock sink of a leaf, or to
# its driver where it has no sink yet
proc sink_distance {net x y} {
  set best 1e12
  set driver_distance 1e12
  foreach iterm [$net getITerms] {
    lassign [origin [$iterm getInst]] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {[$iterm isInputSignal]} {
      set best [expr {min($best, $distance)}]
    } else {
      set driver_distance $distance
    }
  }
  return [expr {$best < 1e12 ? $best : $driver_distance}]
}

# Find the leaves that a new clock sink may take
# A candidate is a leaf of the sink's branch (or of its clock gate) that
# no protected sink uses, with a sink within 25 um, whose estimated
# capacitance and slew stay within the rule. The new wire is estimated from
# the nearest sink of the leaf at the clock layer's capacitance. The nearest
# candidate comes first; with none the list is empty.
proc leaf_candidates {inst source branch} {
  global branch_leaves gate_leaves protected_leaves leaf_loads leaf_limits slew_limit
  lassign [origin $inst] x y
  if {$source eq "clk"} {
    set leaves [dict get $branch_leaves $branch]
  } else {
    set gate [find_printed $source]
    if {$gate eq "NULL" || ![dict exists $gate_leaves [$gate getName]]} {
      error "lf_layout: clock gate $source of [$inst getName] has no leaf net"
    }
    set leaves [dict get $gate_leaves [$gate getName]]
  }
  set master [[$inst getMaster] getName]
  set pin_cap [get_property [lindex [get_lib_pins */$master/CLK] 0] capacitance]
  set candidates {}
  foreach leaf $leaves {
    set name [$leaf getName]
    if {[dict exists $protected_leaves $name] || ![dict exists $leaf_loads $name]} {
      continue
    }
    lassign [dict get $leaf_loads $name] driver sinks total
    set distance [sink_distance $leaf $x $y]
    set estimate [expr {$total + $pin_cap + 0.1716 * $distance}]
    set slew [leaf_slew $driver $estimate]
    if {$distance <= 25.0 && $estimate <= [dict get $leaf_limits $driver] && $slew ne "" && $slew <= $slew_limit} {
      lappend candidates [list $leaf $distance $estimate [expr {$sinks + 1}] $driver $slew]
    }
  }
  return [lsort -real -index 1 $candidates]
}

# Add a leaf buffer to a branch for the sinks that need it
# It takes the master that drives most of the branch's leaves, and its input
# from the net that feeds the leaf buffer nearest to the sinks, so that it
# sits at the depth of the other leaves. It is placed beside that net's
# driver, 2 um inside the region, and legalized with the other new cells:
# the feed net then grows by one short stub and one pin, and the base's
# leaves on it keep their clock. Placed at the sinks' centre instead, 12 um
# away, the stub moved the synchronizers' clock by 2.2 ps at SS.
proc add_leaf {branch x y} {
  global block db branch_leaves leaf_loads eco_leaves
  set counts [dict create]
  set best ""
  foreach leaf [dict get $branch_leaves $branch] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        dict incr counts [[$driver getMaster] getName]
        lassign [origin $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $driver $distance]
        }
      }
    }
  }
  if {$best eq ""} {
    error "lf_layout: branch $branch has no leaf buffer to copy"
  }
  set master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set feed [[[lindex $best 0] findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [origin [$iterm getInst]] x y
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] clkbuf_leaf_eco_$branch]
  set net [odb::dbNet_create $block clknet_leaf_eco_$branch]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  place_in_region $buffer $x $y $branch
  dict lappend branch_leaves $branch $net
  dict set leaf_loads [$net getName] [list $master_name 0 0.0]
  dict set eco_leaves [$buffer getName] [list $branch [$feed getName] $master_name]
  note [format "new leaf %s (%s) on %s, fed from %s, at %.1f %.1f" [$net getName] $master_name $branch \
    [$feed getName] {*}[origin $buffer]]
  return $net
}

# Hang a new clock sink on the nearest leaf with headroom
# The estimate stays with the leaf for later sinks.
proc hang_clock {inst source branch} {
  global leaf_loads touched_leaves
  set candidates [leaf_candidates $inst $source $branch]
  if {[llength $candidates] == 0} {
    error "lf_layout: no leaf of $branch has headroom for [$inst getName]"
  }
  lassign [lindex $candidates 0] leaf distance estimate sinks driver slew
  [$inst findITerm CLK] connect $leaf
  dict set leaf_loads [$leaf getName] [list $driver $sinks $estimate]
  dict lappend touched_leaves [$leaf getName] [$inst getName]
  note [format "clock of %s on %s, %.1f um from its nearest sink, %d sinks, %.2f fF and %.1f ps estimated" \
    [$inst getName] [$leaf getName] $distance $sinks $estimate $slew]
  return [$leaf getName]
}

# Count shift cycles of a chain in half-cycle steps
# A rising flip-flop takes data at the next even half cycle, a falling one
# at the next odd one; a latch open while the clock is low passes data at
# the next odd half cycle, or at once if it is open.
proc shift_cycles {kinds} {
  set time -1
  foreach kind $kinds {
    switch $kind {
      rise {set time [expr {$time % 2 == 0 ? $time + 2 : $time + 1}]}
      fall {set time [expr {$time % 2 == 1 ? $time + 2 : $time + 1}]}
      lockup {set time [expr {$time % 2 == 1 ? $time : $time + 1}]}
    }
  }
  return [expr {$time / 2 + 1}]
}

# Read the base's chains and check them against the database
# Each element is {instance kind region}; a lockup's region is its branch.
proc read_chains {path} {
  set chains [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line chain position name kind region
    set inst [find_printed $name]
    if {$inst eq "NULL"} {
      error "lf_layout: chain $chain element $name is not in the database"
    }
    dict lappend chains $chain [list $inst $kind $region]
  }
  close $file
  dict for {chain elements} $chains {
    set before ""
    foreach element $elements {
      set inst [lindex $element 0]
      if {$before ne "" && [scan_source [[scan_in $inst] getNet]] ne [scan_out $before]} {
        error "lf_layout: chain $chain, [$inst getName] does not follow [$before getName] in the database"
      }
      set before $inst
    }
  }
  return $chains
}

# Follow a scan net back through the buffers and inverter pairs that repair
# put on it
proc scan_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $net}]
}

# Give the net on a chain element's scan output
proc scan_out {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}

# Give the pin that takes a chain element's scan input
proc scan_in {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm D]
  }
  return $pin
}

# Give the clock branch of an old chain element
proc branch_of {inst} {
  global sink_branch
  set name [$inst getName]
  if {![dict exists $sink_branch $name]} {
    error "lf_layout: $name hangs on no clk_branch_* branch"
  }
  return [dict get $sink_branch $name]
}

# Cost of putting a flip-flop into the gap after element index of a chain
# The gap lies between two rising flip-flops, with or without a lockup
# between them. A lockup that the gap already has serves one crossing;
# each new lockup costs as much as 50 um of scan wire.
proc gap_cost {elements index x y branch} {
  set first [lindex $elements $index]
  set next [lindex $elements [expr {$index + 1}]]
  set last $next
  set between 0
  if {[lindex $next 1] eq "lockup"} {
    set last [lindex $elements [expr {$index + 2}]]
    set between 1
  }
  if {[lindex $first 1] ne "rise" || $last eq "" || [lindex $last 1] ne "rise"} {
    return ""
  }
  set first_branch [branch_of [lindex $first 0]]
  set last_branch [branch_of [lindex $last 0]]
  if {$between} {
    set lockups [expr {$branch ne $first_branch && $branch ne $last_branch}]
  } else {
    set lockups [expr {2 * ($branch ne $first_branch)}]
  }
  lassign [origin [lindex $first 0]] x0 y0
  lassign [origin [lindex $last 0]] x1 y1
  set wire [expr {abs($x - $x0) + abs($y - $y0) + abs($x - $x1) + abs($y - $y1) - abs($x1 - $x0) - abs($y1 - $y0)}]
  return [list [expr {$wire + 50.0 * $lockups}] $lockups]
}

# Find the cheapest gap of a chain for a flip-flop
proc best_gap {elements x y branch} {
  set best ""
  for {set index 0} {$index < [llength $elements] - 1} {incr index} {
    set cost [gap_cost $elements $index $x $y $branch]
    if {$cost ne "" && ($best eq "" || [lindex $cost 0] < [lindex $best 0])} {
      set best [list [lindex $cost 0] $index]
    }
  }
  return $best
}

# Make a lockup latch on a branch, placed beside a chain element
proc make_lockup {chain branch near} {
  global block latch_master lockup_count lockups_made
  incr lockup_count
  set name "scan_lockup_eco_${chain}_$lockup_count"
  set latch [odb::dbInst_create $block $latch_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $net
  lassign [origin $near] x y
  place_in_region $latch $x $y $branch
  lappend lockups_made [list $latch $branch]
  return $latch
}

# Put a flip-flop into a chain after element index, with the lockups it needs
# The gap's sequence becomes first, [lockup], flip-flop, [lockup], last;
# a lockup sits on the branch of the cell before it.
proc insert_flop {chain index inst branch} {
  global chains scan_nets
  set elements [dict get $chains $chain]
  set first [lindex $elements $index]
  set next [lindex $elements [expr {$index + 1}]]
  set first_branch [branch_of [lindex $first 0]]
  set region [clock_branch_at {*}[origin $inst]]
  set insert [list [list $inst rise $region]]
  set after $index
  if {[lindex $next 1] eq "lockup"} {
    set last [lindex $elements [expr {$index + 2}]]
    if {$branch eq $first_branch} {
      set before_gap $index
    } else {
      set before_gap [expr {$index + 1}]
      if {$branch ne [branch_of [lindex $last 0]]} {
        lappend insert [list [make_lockup $chain $branch $inst] lockup $branch]
      }
    }
  } else {
    set before_gap $index
    if {$branch ne $first_branch} {
      set insert [linsert $insert 0 [list [make_lockup $chain $first_branch [lindex $first 0]] lockup $first_branch]]
      lappend insert [list [make_lockup $chain $branch $inst] lockup $branch]
    }
  }

  # Rewire the scan path through the new elements
  # They take the net at the next element's scan input, so that hold
  # buffers already on the path stay in front of them.
  set to [lindex [lindex $elements [expr {$before_gap + 1}]] 0]
  set net [[scan_in $to] getNet]
  foreach element $insert {
    set pin [scan_in [lindex $element 0]]
    $pin disconnect
    $pin connect $net
    dict set scan_nets [$net getName] 1
    set net [scan_out [lindex $element 0]]
  }
  dict set scan_nets [$net getName] 1
  set pin [scan_in $to]
  $pin disconnect
  $pin connect $net
  dict set chains $chain [linsert $elements [expr {$before_gap + 1}] {*}$insert]
}
