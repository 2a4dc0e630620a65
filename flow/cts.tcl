# Clock tree of scs

source [file dirname [info script]]/setup.tcl
set start [clock seconds]

# Read the stitched placement, or the plain one before stitching exists
set placed $results_dir/5_stitch.odb
if {![file exists $placed]} {
  set placed $results_dir/4_place.odb
}
read_db $placed
source [file dirname [info script]]/scenes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a buffer on each port that meets logic directly
# Sign-off wants a buffer between every switching port and the logic, and
# placement repair leaves ports under case analysis and some single loads
# without one. Clock ports get the tree instead.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in {clk tst_tck}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$port getIoType] eq "INPUT"} {
    set cells $loads
  } else {
    set cells [concat $drivers $loads]
  }
  if {[llength $cells] == 1} {
    set master [[[lindex $cells 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }

  # Move the logic to a new net behind the buffer
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$buffered]
  set inner [odb::dbNet_create $block port_net_$buffered]
  foreach iterm $cells {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr buffered
}
global_connect
detailed_placement
puts "cts: $buffered ports buffered"

# Keep the port buffers through repair
# Repair takes out buffers that gain no time, such as those on the resets,
# whose paths carry only a bound of one period.
if {$buffered > 0} {
  set_dont_touch [get_cells port_buffer_*]
}

# Take the SRAMs' clock pins off the clock net
# The tree builder would put the macros on a tree of their own and clock
# them far from their flip-flops; they join the register tree after it.
set clock_net [$block findNet clk]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      lappend macro_pins $pin
    }
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off clk"

# Give each floorplan region a named top-level branch
# A buffer clk_branch_NAME takes every cell on clk that the stitch stage put
# on branch NAME, so that the tree splits where the scan lockups are. These
# cells are the clock gates, the ungated flip-flops and the latches: a
# gated flip-flop belongs to its gate's branch. The branch comes from the
# stitch stage's list, not from the location, because cells moved since
# stitching would otherwise change branch without a lockup.
set sink_file $results_dir/clock_sinks.tcl
if {![file exists $sink_file]} {
  error "cts: $sink_file is missing; run the stitch stage first"
}
source $sink_file
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set branch_pins [dict create]
set unlisted {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [[$iterm getInst] getName]
  if {![dict exists $clock_sinks $name]} {
    lappend unlisted $name
    continue
  }
  dict lappend branch_pins [dict get $clock_sinks $name] $iterm
}
if {[llength $unlisted] > 0} {
  error "cts: [llength $unlisted] clock pins on clk have no branch in $sink_file, such as [lrange $unlisted 0 4]"
}
dict for {name pins} $branch_pins {
  set buffer [odb::dbInst_create $block $branch_master clk_branch_$name]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $buffer setLocation [expr {round($sum_x / [llength $pins])}] [expr {round($sum_y / [llength $pins])}]
  $buffer setPlacementStatus PLACED
  puts "cts: branch $name drives [llength $pins] clock pins"
}
detailed_placement

# Build the tree
# LVT buffers keep the insertion delay, and with it the derated part of the
# clock paths, short. The skew bound leaves room for routing under the
# specification's 80 ps; the slew aim at SS leaves the 60 ps limit at TT.
set_mode func
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 40 \
  -max_slew 70

# Find the nets of the ungated tree that reach registers
# Walk from the clock port through buffers and inverters only; clock gates
# end the walk, because a macro must not be clocked behind a gate.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set to_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set to_register 1
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$to_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a clock buffer of its own beside the nearest leaf
# The nearest leaf drives the channel's own flip-flops. The macro's clock
# pin (25 fF) would overload that leaf, so a buffer fed from the leaf's own
# input clocks the macro with the registers that launch into it and capture
# from it.
set leaves [leaf_nets $clock_net]
puts "cts: [llength $leaves] leaf nets on the ungated tree"
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set location [[$iterm getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$distance < $best_distance} {
        set best [$iterm getInst]
        set best_distance $distance
      }
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, leaf driver %.1f um away" [[$pin getInst] getName] \
    [$buffer getName] [$feed getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
detailed_placement

# Read the constraints again, now against the built tree
reread_constraints
estimate_parasitics -placement
report_tree cts
report_modes cts_tree

# Repair setup, then hold with a margin
# The SRAM inputs ask about 50 ps of hold at each corner from a model that
# has only a typical view; the margin keeps what the extraction takes back.
# Sign-off read an input port's hold at FF 5.6 ps below this flow's figure
# (1.6 ps against 7.2 ps with a 10 ps margin), so the margin is 20 ps.
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
puts "cts: $cells_before cells before repair, [llength [$block getInsts]] after"

# Report the repaired tree and slack
estimate_parasitics -placement
report_tree cts
report_modes cts
report_cost cts $start

# Save the tree
write_db $results_dir/6_cts.odb
write_def $results_dir/6_cts.def
