# Power recovery on the routed scs of release 1.1.2
#
# Three levers, each a step that writes its database:
#   1. downsize cells with setup to spare, flip-flops above x1 included;
#   2. put smaller hold buffers where hold stays met;
#   3. remove repair buffers whose driver can take their loads.
# Steps 1 and 2 keep every net, so the extracted wires stay valid while they
# are judged; their nets are rerouted once after step 2. Step 3 changes nets
# and is judged on routed and extracted wires, inside a trial that is taken
# back when a figure breaks. Every cell is chosen by query; no instance name
# is typed in. The clock tree, the ports, the outline and the grid stay.

source flow/setup.tcl
set start [clock seconds]
set base_dir $::env(PR_BASE_DIR)
set base_db $::env(PR_BASE_DB)
set report_file $results_dir/power.rpt
set report {}

# Margins, in ps
# A changed cell keeps PR_SETUP_KEEP of setup at SS through its outputs; a
# removed buffer's driver keeps PR_REMOVE_KEEP. The block's worst flip-flop
# setup at SS may fall by PR_SETUP_LOSS in a mode (a mode with over 50 ps
# keeps 50 ps less that loss), its hold at SS and FF and
# the SRAM pins' slack by PR_HOLD_LOSS, and the clock-pin slew may rise by
# PR_SLEW_RISE. Before routing, each loss is judged PR_ROUTE_GUARD tighter,
# since the new wires move the figures a little (runs P5 and P6 of the
# records: up to 1.6 ps at the SRAM pins, 0.9 ps of setup and 1.2 ps of
# hold). A changed cell, and the drivers of its inputs, whose load it
# changes, keep PR_HOLD_KEEP of hold at SS and FF or lose none, and its
# outputs and loads slew at most half the layout stages' aim: a short net
# that the router takes another way may double its capacitance (in runs
# P10 and P11 a rerouted 7 fF net took an INVxp33 over the aim). The
# specification allows 2 ps for hold, SRAM pins and clock
# slew; the stage keeps 0.5 ps of that for the difference between its
# extraction and sign-off's. Setup must stay at +20 ps at sign-off, which
# reads release 1.1.2's worst flip-flop path at +24.5 ps where this stage
# reads +19.2 ps; 2 ps of loss here leaves about 2.5 ps above the target.
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set setup_keep [setting PR_SETUP_KEEP 30.0]
set remove_keep [setting PR_REMOVE_KEEP 40.0]
set setup_loss [setting PR_SETUP_LOSS 2.0]
set hold_loss [setting PR_HOLD_LOSS 1.5]
set slew_rise [setting PR_SLEW_RISE 1.5]
set route_guard [setting PR_ROUTE_GUARD 1.0]
set hold_keep [setting PR_HOLD_KEEP 25.0]
set net_cap [setting PR_NET_CAP 10.0]
# PR_STEPS names the levers that run, for a run that leaves some out
set steps [setting PR_STEPS {1 2 3}]

proc note {line} {
  global report
  puts "power_recovery: $line"
  lappend report $line
}

# Write the stage report, with a header that says whether the stage ended
proc write_report {state} {
  global report report_file
  set file [open $report_file w]
  puts $file "# Power recovery, written by eco/power/recover.tcl; $state"
  foreach line $report {
    puts $file $line
  }
  close $file
}

# Stop the stage: the report and the layout so far are written for reading,
# and no final database
proc stop {reason} {
  global results_dir
  note "STOPPED: $reason"
  write_report STOPPED
  write_db $results_dir/power_stopped.odb
  error "power_recovery: stopped: $reason; the layout is in $results_dir/power_stopped.odb for reading"
}

# Read the routed and filled release 1.1.2
read_db $base_db
note "base database $base_db"
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read every mode's constraints
# The scenes take shift mode only where the stitched placement of the base
# build stands, so its folder is named for them.
set stage_results_dir $results_dir
set results_dir $::env(PR_STITCH_DIR)
source flow/scenes.tcl
set results_dir $stage_results_dir

# Fill goes first and comes back at the end; the incremental global route
# follows every change from here on
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
reread_constraints

# Note each cell's master, each net's pins and each net's wire before any change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}
proc wire_shape {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : [list [$wire getLength] [$wire count]]}]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shape $net]
  }
}

# Sort the masters into families
# A kit master reads FUNCTIONx<drive><variant>_ASAP7_75t_<flavour>, with p
# for the decimal point (xp33 is 0.33). A family is one function and one
# flavour, so that no change swaps the threshold voltage, and its members
# must have the same pins. The flow bars the drives below x1 from its own
# repair; this stage takes them, since they are the smallest of most
# families. DFFHQx4, which has no scan twin, stays barred.
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> function drive variant flavour]} {
    return ""
  }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} {
    set value "0$value"
  }
  return [list $function $value $variant $flavour]
}
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}
set families [dict create]
set family_of [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set parsed [drive_of $name]
    if {$parsed eq "" || [string match DFFHQx4* $name] || [get_lib_cells -quiet */$name] eq ""} {
      continue
    }
    lassign $parsed function value variant flavour
    set key [list $function $flavour [pin_names $master]]
    dict lappend families $key [list $value $name [$master getWidth]]
    dict set family_of $name $key
  }
}
dict for {key members} $families {
  dict set families $key [lsort -real -index 0 $members]
}
note "[dict size $families] families of [dict size $family_of] masters"

unset_dont_use {*xp*_ASAP7_75t_R *xp*_ASAP7_75t_L *xp*_ASAP7_75t_SL}

# The next smaller member of a cell's family that is no wider, or ""
proc smaller_master {name} {
  global families family_of
  if {![dict exists $family_of $name]} {
    return ""
  }
  set members [dict get $families [dict get $family_of $name]]
  set index [lsearch -exact -index 1 $members $name]
  lassign [lindex $members $index] value own width
  for {set i [expr {$index - 1}]} {$i >= 0} {incr i -1} {
    lassign [lindex $members $i] smaller_value smaller_name smaller_width
    if {$smaller_value < $value && $smaller_width <= $width} {
      return $smaller_name
    }
  }
  return ""
}

# Find the cells that no step may change
# The clock tree is every cell that drives a clock net, clock gates
# included, and the clock nets themselves. The lockup latches, the
# synchronizers (instances named *_sync), the ports' buffers, the tie cells
# and the SRAMs are held too: the latches and synchronizers for their timing
# across the chains and domains, the port buffers so that the ports'
# budgets keep their cells.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
    dict set port_nets [[$bterm getNet] getName] 1
  }
}
set held [dict create]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set held [[$iterm getInst] getName] "clock tree"
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $held $name]} {
    continue
  }
  if {[$master isBlock]} {
    dict set held $name "SRAM"
  } elseif {[$inst isDoNotTouch]} {
    dict set held $name "dont_touch"
  } elseif {[regexp {^port_buffer_[0-9]+$} $name]} {
    dict set held $name "port buffer"
  } elseif {[string match DLL* $master_name]} {
    dict set held $name "lockup latch"
  } elseif {[string match *_sync* $name]} {
    dict set held $name "synchronizer"
  } elseif {[string match TIE* $master_name]} {
    dict set held $name "tie cell"
  } else {
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [dict exists $port_nets [$net getName]]} {
          dict set held $name "port buffer"
        }
      }
    }
  }
}
# The SRAMs' signal nets keep their cells and wires, so that the pins'
# slew and load stay as signed off
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {![dict exists $held $name]} {
        dict set held $name "on an SRAM net"
      }
    }
  }
}
set held_count [dict create]
dict for {name reason} $held {
  dict incr held_count $reason
}
note "held: [join [lmap {reason count} $held_count {format {%d %s} $count $reason}] {, }]"

# Hold buffers are hold repair's, named hold<N>
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Setup slack at SS through a cell's outputs, and at a register's data
# inputs, whose setup time follows its size; clock nets aside, in ps
proc cell_slack {inst} {
  global clock_nets
  set slack 1e30
  set register [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]
        || !([$iterm isOutputSignal] || ($register && [$iterm isInputSignal]))} {
      continue
    }
    set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Hold slack at SS and FF through a cell's outputs and through the outputs
# that drive its inputs, clock nets aside, in ps
proc cell_hold_slack {inst} {
  global clock_nets
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins $other
        }
      }
    }
  }
  set slack 1e30
  foreach iterm $pins {
    set value [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Largest capacitance of a cell's signal nets, in fF
# A resized cell's nets are routed again, and a long net may come back on
# other layers or another way: in run P8 a 19 fF net into a downsized
# flip-flop took 7 ps of setup after routing. Only cells whose nets stay
# under PR_NET_CAP change.
proc cell_net_cap {inst} {
  global clock_nets
  set scene [sta::cmd_scene]
  set largest 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set sta_net [[sta::db_to_sta_pin $iterm] net]
    if {$sta_net ne "NULL"} {
      set largest [expr {max($largest, [$sta_net capacitance $scene max] * 1e15)}]
    }
  }
  return $largest
}

# Worst slew at a cell's output and at its loads, in ps
proc cell_slew {inst} {
  set slew 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set value [get_property [sta::db_to_sta_pin $other] slew_max]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
  }
  return $slew
}

# The SRAMs' pins and the registers' clock pins
set sram_inputs {}
set sram_outputs {}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[$iterm isOutputSignal]} {
        lappend sram_outputs [sta::db_to_sta_pin $iterm]
      } elseif {[$iterm isInputSignal] && ![dict exists $clock_nets [[$iterm getNet] getName]]} {
        lappend sram_inputs [sta::db_to_sta_pin $iterm]
      }
    } elseif {[$master isSequential] && $pin_name eq "CLK"} {
      lappend clock_pins [sta::db_to_sta_pin $iterm]
    }
  }
}
note "[llength $sram_inputs] SRAM inputs and [llength $sram_outputs] outputs timed, [llength $clock_pins] register clock pins"

# Measure the figures that the stage keeps
# Setup counts at flip-flops at SS in every mode; hold over each corner's
# scenes; the SRAMs' worst setup into and out of their pins and hold into
# them; the clock-pin slew at SS; and the slew and capacitance faults
# against the layout stages' aim.
proc figures {} {
  global modes sram_inputs sram_outputs clock_pins
  set result [dict create]
  foreach mode $modes {
    dict set result setup_$mode [worst_flop_slack ${mode}_ss]
  }
  dict set result port_setup [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -max -scene ${mode}_ss}]]
  dict set result hold_SS [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -min -scene ${mode}_ss}]]
  dict set result hold_FF [tcl::mathfunc::min {*}[lmap mode $modes {worst_slack -min -scene ${mode}_ff}]]
  set sram_setup 1e30
  set sram_hold 1e30
  foreach mode $modes {
    foreach path [concat \
        [find_timing_paths -scenes ${mode}_ss -path_delay max -to $sram_inputs -group_path_count 1] \
        [find_timing_paths -scenes ${mode}_ss -path_delay max -through $sram_outputs -group_path_count 1]] {
      set sram_setup [expr {min($sram_setup, [get_property $path slack])}]
    }
    foreach scene [list ${mode}_ss ${mode}_ff] {
      foreach path [find_timing_paths -scenes $scene -path_delay min -to $sram_inputs -group_path_count 1] {
        set sram_hold [expr {min($sram_hold, [get_property $path slack])}]
      }
    }
  }
  dict set result sram_setup $sram_setup
  dict set result sram_hold $sram_hold
  set slew 0.0
  foreach pin $clock_pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  dict set result clock_slew $slew
  dict set result slew_faults [sta::max_slew_violation_count]
  dict set result cap_faults [sta::max_capacitance_violation_count]
  return $result
}

proc format_figures {figures} {
  global modes
  set parts [lmap mode $modes {format "%s %.1f" $mode [dict get $figures setup_$mode]}]
  return [format "setup SS %s, with ports %.1f; hold SS %.1f, FF %.1f; SRAM setup %.1f, hold %.1f; clock-pin slew %.1f ps; %d slew and %d capacitance faults" \
    [join $parts {, }] [dict get $figures port_setup] [dict get $figures hold_SS] [dict get $figures hold_FF] \
    [dict get $figures sram_setup] [dict get $figures sram_hold] [dict get $figures clock_slew] \
    [dict get $figures slew_faults] [dict get $figures cap_faults]]
}

# The figures that a change breaks, against the base's
# Before routing the losses are taken less the route guard.
proc broken {figures {guard 0.0}} {
  global base modes
  set setup_loss [expr {$::setup_loss - $guard}]
  set hold_loss [expr {$::hold_loss - $guard}]
  set slew_rise [expr {$::slew_rise - $guard}]
  set misses {}
  foreach mode $modes {
    if {[dict get $figures setup_$mode] < min([dict get $base setup_$mode], 50.0) - $setup_loss} {
      lappend misses "setup in $mode"
    }
  }
  if {[dict get $figures port_setup] < min([dict get $base port_setup], 0.0) - 0.1} {
    lappend misses "port setup"
  }
  foreach name {hold_SS hold_FF sram_setup sram_hold} {
    if {[dict get $figures $name] < [dict get $base $name] - $hold_loss} {
      lappend misses $name
    }
  }
  if {[dict get $figures clock_slew] > [dict get $base clock_slew] + $slew_rise} {
    lappend misses "clock-pin slew"
  }
  foreach name {slew_faults cap_faults} {
    if {[dict get $figures $name] > [dict get $base $name]} {
      lappend misses $name
    }
  }
  return $misses
}

set base [figures]
note "before: [format_figures $base]"
report_modes before

# Change a list of cells to new masters and keep what holds
# Each item is an instance and its new master. A cell whose setup through
# its outputs falls under the keep, or whose output or loads slew over the
# aim, goes back to its master at once; the rest is judged as a whole, and a
# list that breaks a figure is taken back and tried in halves. A list of
# under 20 cells that still breaks ends the lever: the first figure that the
# lever would break stops it.
proc try_masters {items keep_setup keep_hold label} {
  global aim_slew_ps
  if {[llength $items] == 0} {
    return [list {} 0]
  }
  set hold_before [dict create]
  foreach item $items {
    set inst [lindex $item 0]
    dict set hold_before [$inst getName] [cell_hold_slack $inst]
  }
  begin_trial
  set applied {}
  foreach item $items {
    lassign $item inst master
    set old [[$inst getMaster] getName]
    if {[replace_cell [$inst getName] $master]} {
      lappend applied [list $inst $old $master]
    }
  }
  set kept {}
  set back 0
  foreach item $applied {
    lassign $item inst old master
    set hold [cell_hold_slack $inst]
    set ok [expr {[cell_slack $inst] >= $keep_setup && [cell_slew $inst] <= 0.5 * $aim_slew_ps
      && ($hold >= $keep_hold || $hold >= [dict get $hold_before [$inst getName]])}]
    if {$ok} {
      lappend kept $item
    } else {
      replace_cell [$inst getName] $old
      incr back
    }
  }
  set misses [broken [figures] $::route_guard]
  if {[llength $misses] == 0} {
    end_trial -keep
    return [list $kept 0]
  }
  end_trial -undo
  if {[llength $items] < 20} {
    note "$label: [llength $items] cells such as [[lindex $items 0 0] getName] break [join $misses {, }]; the pass stops"
    foreach item $items {
      dict set ::refused [[lindex $item 0] getName] 1
    }
    return [list {} 1]
  }
  set half [expr {[llength $items] / 2}]
  lassign [try_masters [lrange $items 0 [expr {$half - 1}]] $keep_setup $keep_hold $label] first stopped
  if {$stopped} {
    return [list $first 1]
  }
  lassign [try_masters [lrange $items $half end] $keep_setup $keep_hold $label] second stopped
  return [list [concat $first $second] $stopped]
}
set aim_slew_ps 300.0

# Step 1: downsize cells with setup to spare
# Each pass takes every free cell with at least the keep of setup through
# its outputs one drive down its family, the cells with most slack first,
# and stops at the first figure that it would break; the cells of that
# last try are not tried again. A group ends after a pass that changes
# nothing.
# The logic goes first and the flip-flops after it: a flip-flop's smaller
# clock pin moves its leaf's clock, which reaches the worst paths and the
# hold of its neighbours, for little power, so the flip-flops get what
# margin the logic leaves. Repair buffers take part; hold buffers wait for
# step 2. Each group stops at the first figure that it would break.
set resized_by [dict create]
set refused [dict create]
set chunk 3000
foreach group [expr {1 in $steps ? {logic flip-flops} : {}}] {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set items {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $held $name] || [dict exists $refused $name] || ![dict exists $masters $name] || [is_hold_buffer $inst]
          || [[$inst getMaster] isSequential] != ($group eq "flip-flops")} {
        continue
      }
      set smaller [smaller_master [[$inst getMaster] getName]]
      if {$smaller eq ""} {
        continue
      }
      set slack [cell_slack $inst]
      if {$slack >= $setup_keep && [cell_net_cap $inst] <= $net_cap} {
        lappend items [list $inst $smaller $slack]
      }
    }
    set items [lsort -real -decreasing -index 2 $items]
    set kept {}
    set stopped 0
    for {set first 0} {$first < [llength $items] && !$stopped} {incr first $chunk} {
      lassign [try_masters [lrange $items $first [expr {$first + $chunk - 1}]] $setup_keep $hold_keep \
        "downsizing of $group, pass $pass"] some stopped
      set kept [concat $kept $some]
    }
    foreach item $kept {
      dict set resized_by [[lindex $item 0] getName] "step 1, $group"
    }
    note [format "downsizing of %s, pass %d: %d candidates, %d changed; %s (%d s)" $group $pass [llength $items] [llength $kept] \
      [format_figures [figures]] [expr {[clock seconds] - $start}]]
    if {[llength $kept] == 0} {
      break
    }
  }
}
write_db $results_dir/1_downsized.odb

# The next smaller hold cell: down the buffer family, then the kit's
# smallest delay cell, HB1xp67, of the same flavour, which is narrower
# than BUFx2
proc smaller_hold_cell {name} {
  global db
  set smaller [smaller_master $name]
  if {$smaller ne "" || ![regexp {^BUFx2_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    return $smaller
  }
  set delay_cell [$db findMaster HB1xp67_ASAP7_75t_$flavour]
  set buffer [$db findMaster $name]
  if {$delay_cell eq "NULL" || [get_lib_cells -quiet */HB1xp67_ASAP7_75t_$flavour] eq ""
      || [$delay_cell getWidth] > [$buffer getWidth] || [pin_names $delay_cell] ne [pin_names $buffer]} {
    return ""
  }
  return [$delay_cell getName]
}

# Step 2: smaller hold buffers
# A hold buffer goes one size down where its setup and hold keep their
# keeps, as for downsizing; two passes, so that a BUFx4 may reach BUFx2 or
# a BUFx2 the delay cell.
foreach pass {1 2} {
  set items {}
  foreach inst [expr {2 in $steps ? [$block getInsts] : {}}] {
    if {![is_hold_buffer $inst] || [dict exists $held [$inst getName]] || [dict exists $refused [$inst getName]]} {
      continue
    }
    set smaller [smaller_hold_cell [[$inst getMaster] getName]]
    if {$smaller ne "" && [cell_slack $inst] >= $setup_keep && [cell_net_cap $inst] <= $net_cap} {
      lappend items [list $inst $smaller [cell_hold_slack $inst]]
    }
  }
  set items [lsort -real -decreasing -index 2 $items]
  lassign [try_masters $items $setup_keep $hold_keep "hold buffers"] kept stopped
  foreach item $kept {
    dict set resized_by [[lindex $item 0] getName] "step 2, hold buffers"
  }
  note [format "hold buffers, pass %d: %d candidates, %d changed; %s" $pass [llength $items] [llength $kept] [format_figures [figures]]]
}
write_db $results_dir/2_hold.odb

# Route the nets whose pins changed since a snapshot
# A resized cell's pins have new shapes, so every net on it is routed
# again. A stop of the detailed router on a pin without an access point,
# on a net beside the changed ones, maps the pin to its net, removes that
# net's wires too and routes again, up to three times; those nets count as
# rerouted.
set rerouted [dict create]
proc route_changed {snapshot round} {
  global block results_dir rerouted
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net])} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
      dict set rerouted $name $round
    }
  }
  note "$round: [llength $changed] nets to route"
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $results_dir/power_drc.rpt -verbose 1
    } message]
    if {!$failed} {
      break
    }
    set nets {}
    foreach {all inst_name pin_name} [regexp -all -inline {([^ ,:'\"]+)/([A-Za-z0-9_]+)} $message] {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
      if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && ![dict exists $rerouted [$net getName]] && $net ni $nets} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0 || $attempt >= 3} {
      stop "the router stopped in $round: $message"
    }
    note "$round: the router stopped on [llength $nets] pins without access, such as [[lindex $nets 0] getName]; their nets are routed too"
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted [$net getName] "$round, pin access"
    }
    global_route -end_incremental
  }
  return $changed
}

# Count the router's markers in its report
proc router_markers {} {
  global results_dir
  set path $results_dir/power_drc.rpt
  if {![file exists $path]} {
    stop "the router wrote no report $path"
  }
  set input [open $path]
  set lines [llength [lsearch -all -not -exact [split [read $input] "\n"] ""]]
  close $input
  return $lines
}

# Extract, read the constraints again and judge the routed layout
proc judge_routed {round} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  reread_constraints
  set figures [figures]
  set markers [router_markers]
  note [format "%s: %s; %d router report lines" $round [format_figures $figures] $markers]
  set misses [broken $figures]
  if {$markers > 0} {
    lappend misses "router markers"
  }
  return $misses
}

# Route steps 1 and 2
route_changed $nets_before "route of steps 1 and 2"
set misses [judge_routed "routed steps 1 and 2"]
if {[llength $misses] > 0} {
  stop "routed steps 1 and 2 break [join $misses {, }]"
}
write_db $results_dir/2_routed.odb

# Step 3: remove repair buffers
# A repair buffer (rebuffer, split, wire, max_ or load_slew and a number, a
# non-inverting buffer) goes where its output keeps PR_REMOVE_KEEP of setup,
# neither of its nets is a clock or port net, its driver is at least as
# strong, and its drive resistance times the merged load stays under 40 ps.
# No two removals meet on a net (run P7 of the records took 1,838 buffers
# out together, chains included, and left 9,486 slew faults). Its loads
# move to its input net. The removal is routed and extracted inside a
# trial; where a figure breaks, the trial is taken back and the buffers
# whose nets then missed are left out of a second try, which is kept only
# if nothing breaks.
proc repair_buffers {} {
  global block held masters clock_nets port_nets remove_keep
  set found {}
  set taken [dict create]
  set ordered {}
  foreach inst [$block getInsts] {
    lappend ordered [list $inst [cell_slack $inst]]
  }
  foreach item [lsort -real -decreasing -index 1 $ordered] {
    set inst [lindex $item 0]
    set name [$inst getName]
    if {![regexp {^(rebuffer|split|wire|max_|load_slew)[0-9_]} $name] || [dict exists $held $name]
        || ![dict exists $masters $name]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
      continue
    }
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [dict exists $clock_nets [$in getName]] || [dict exists $clock_nets [$out getName]]
        || [dict exists $port_nets [$in getName]] || [dict exists $port_nets [$out getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$in getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [dict exists $held [[$driver getInst] getName]] || [lindex $item 1] < $remove_keep} {
      continue
    }
    # Removals stay apart: no two share a net or a driver, and no removed
    # buffer drives or is driven by another, so that each driver takes the
    # loads of one buffer at most
    if {[dict exists $taken [$in getName]] || [dict exists $taken [$out getName]]} {
      continue
    }
    # The driver must be as strong as the buffer
    set driver_drive [lindex [drive_of [[[$driver getInst] getMaster] getName]] 1]
    set buffer_drive [lindex [drive_of [[$inst getMaster] getName]] 1]
    if {$driver_drive eq "" || $buffer_drive eq "" || $driver_drive < $buffer_drive} {
      continue
    }
    # The driver's delay into the merged load, its Liberty drive
    # resistance times the two nets' capacitance, stays under 40 ps, so
    # that its slew stays far under the aim
    set driver_pin [sta::db_to_sta_pin $driver]
    set resistance [get_property [$driver_pin liberty_port] drive_resistance]
    set scene [sta::cmd_scene]
    set load [expr {([[[sta::db_to_sta_pin [$inst findITerm A]] net] capacitance $scene max]
      + [[[sta::db_to_sta_pin [$inst findITerm Y]] net] capacitance $scene max]) * 1e15}]
    if {![string is double -strict $resistance] || $resistance <= 0 || $resistance * $load > 40.0} {
      continue
    }
    lappend found $inst
    dict set taken [$in getName] 1
    dict set taken [$out getName] 1
  }
  return $found
}

proc remove_buffers_of {buffers} {
  global block
  set merged {}
  foreach inst $buffers {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbNet_destroy $out
    lappend merged [$in getName]
  }
  return $merged
}

set removed_buffers {}
set candidates [expr {3 in $steps ? [repair_buffers] : {}}]
set candidate_names [lmap inst $candidates {$inst getName}]
note "repair buffers: [llength $candidates] candidates"
if {[llength $candidates] > 0} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  set rerouted_before $rerouted
  begin_trial
  global_route -start_incremental
  set merged [remove_buffers_of $candidates]
  route_changed $snapshot "route of step 3"
  set misses [judge_routed "routed step 3"]
  if {[llength $misses] == 0} {
    end_trial -keep
    set removed_buffers $candidate_names
  } else {
    # Find the merged nets that missed, then try again without their buffers
    # A merged net misses where its setup falls under the keep or its slew
    # over the aim, and, where hold broke, where its hold is within 30 ps
    # of the broken figure: taking a buffer out shortens its paths by the
    # buffer's delay, up to about 25 ps at FF (run P9 of the records, where
    # one of 36 removals took the SRAM pins' hold from 354.2 to 331.3 ps).
    set hold_floor -1e30
    if {"sram_hold" in $misses} {
      set hold_floor [expr {max($hold_floor, [dict get $base sram_hold] + 30.0)}]
    }
    if {"hold_SS" in $misses || "hold_FF" in $misses} {
      set hold_floor [expr {max($hold_floor, min([dict get $base hold_SS], [dict get $base hold_FF]) + 30.0)}]
    }
    set bad {}
    foreach name $candidate_names net_name $merged {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        continue
      }
      set worst 1e30
      set hold 1e30
      set slew 0.0
      foreach iterm [$net getITerms] {
        set pin [sta::db_to_sta_pin $iterm]
        set worst [expr {min($worst, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {$worst < $remove_keep || $slew > $aim_slew_ps || $hold < $hold_floor} {
        lappend bad $name
      }
    }
    end_trial -undo
    set rerouted $rerouted_before
    note "routed step 3 breaks [join $misses {, }]; taken back, and [llength $bad] buffers whose nets missed are left out"
    set second {}
    foreach name $candidate_names {
      if {$name ni $bad} {
        lappend second [$block findInst $name]
      }
    }
    if {[llength $second] > 0 && [llength $bad] > 0} {
      begin_trial
      global_route -start_incremental
      remove_buffers_of $second
      route_changed $snapshot "second route of step 3"
      set misses [judge_routed "second routed step 3"]
      if {[llength $misses] == 0} {
        end_trial -keep
        set removed_buffers {}
        foreach name $candidate_names {
          if {$name ni $bad} {
            lappend removed_buffers $name
          }
        }
      } else {
        end_trial -undo
        set rerouted $rerouted_before
        note "second routed step 3 breaks [join $misses {, }]; taken back, the lever stops with no buffer removed"
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        reread_constraints
      }
    } else {
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
      reread_constraints
    }
  }
}
note "repair buffers removed: [llength $removed_buffers]"
write_db $results_dir/3_unbuffered.odb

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
drt::check_drc -output_file $results_dir/power_final_drc.rpt

# Run the router's own checks through the hook, where it has them
if {[info exists ::env(PNR_FINAL_HOOK)]} {
  source $::env(PNR_FINAL_HOOK)
}

# Judge the filled layout once more
set misses [judge_routed "final"]
if {[llength $misses] > 0} {
  stop "the filled layout breaks [join $misses {, }]"
}
report_modes after

# Count what the stage changed, fill aside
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
    lappend resized [list $name [dict get $masters $name] $master]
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
set by_step [dict create]
foreach item $resized {
  dict incr by_step [dict get $resized_by [lindex $item 0]]
}
note "cells added [llength $added], removed [llength $removed], resized [llength $resized], nets rerouted [dict size $rerouted]"
note "resized by step: [join [lmap {step count} $by_step {format {%s %d} $step $count}] {, }]"
note "nets whose wires changed $wired, the router's moves of neighbouring wires included"
foreach name $added {
  note "added $name"
}
foreach name $removed {
  note "removed $name [dict get $masters $name]"
}
foreach item $resized {
  note "resized [join $item { }]"
}

# Write the exceptions of the frozen comparison against 1.1.2
set file [open $results_dir/power_frozen.toml w]
puts $file "# Cells of release 1.1.2 that the power recovery removes, written by eco/power/recover.tcl"
puts $file "except = \["
puts $file "  # repair buffers whose driver takes their loads with setup, slew and capacitance met"
foreach name $removed {
  puts $file "  \"[string map {\\ ""} $name]\","
}
puts $file "\]"
close $file

# The chains, sinks and clock regions are 1.1.2's; the stage changes no
# flip-flop's place, clock or scan connection
foreach name {scan_chains.txt clock_sinks.tcl clock_branches.tcl} {
  file copy -force $base_dir/$name $results_dir/$name
}

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells {FILLER* DECAP*} $results_dir/final.v
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cost power_recovery $start
write_report ENDED
