# Setup slack and class of every placed cell

set start [clock seconds]
set database $::env(SLACK_DB)
set out_path $::env(SLACK_OUT)
set loads_path [expr {[info exists ::env(SLACK_LOADS)] ? $::env(SLACK_LOADS) : "[file rootname $out_path].loads"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set modes {func shift capture mbist}
puts "report_cell_slack: $database at SS, modes $modes"

proc fail {message} {
  puts "report_cell_slack: FAIL, $message"
  exit 1
}

proc progress {message} {
  global start
  puts [format "report_cell_slack: %s (%d s)" $message [expr {[clock seconds] - $start}]]
}

# Check the inputs before the long steps
set needed [list $database $platform_dir/rcx_patterns.rules]
foreach mode $modes {
  lappend needed $sdc_dir/scs_$mode.sdc
}
foreach path $needed {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Read the abstracts and the slow corner's libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    if {[llength $files] == 0} {
      fail "no SS Liberty of $group $vt in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $database
set libraries [lmap library [get_libs *] {get_name $library}]
set block [ord::get_db_block]
progress "read [llength [$block getInsts]] instances"

# Read every mode's constraints with the tree as built
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  read_sdc $sdc_dir/scs_$mode.sdc
  set_propagated_clock [all_clocks]
  define_scene $mode -mode $mode -liberty $libraries
}
set_mode func
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set scene [sta::cmd_scene]
progress "constraints read and parasitics extracted"

# Find the clock ports of every mode
set sources [dict create]
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
}
set_mode func

# Report the worst setup path of each mode
# A lockup latch that borrows time ends at a slack of zero, so the worst
# flip-flop endpoint is reported beside it.
foreach mode $modes {
  set ends [find_timing_paths -scenes $mode -path_delay max -group_path_count 200 -endpoint_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no setup path found in mode $mode"
  }
  set worst ""
  set worst_flop ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
    set endpoint_cell [get_cells -quiet -of_objects [get_property $end endpoint]]
    set is_latch [expr {$endpoint_cell ne "" && [regexp {^(DLL|DHL)} [get_property $endpoint_cell ref_name]]}]
    if {!$is_latch && ($worst_flop eq "" || $slack < [lindex $worst_flop 0])} {
      set worst_flop [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  puts [format "report_cell_slack: %-8s worst setup %.1f ps at %s" $mode {*}$worst]
  if {$worst_flop ne ""} {
    puts [format "report_cell_slack: %-8s worst flip-flop setup %.1f ps, %s -> %s" $mode {*}$worst_flop]
  }
}

# Sort the masters by their Liberty view
set kinds [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      continue
    }
    dict set kinds $name [dict create \
      buffer [get_property $cell is_buffer] inverter [get_property $cell is_inverter] \
      gate [get_property $cell is_clock_gate] sequential [get_property $cell is_sequential]]
  }
}

# Give the function, drive and flavour of a kit master from its name
# A name reads FUNCTIONx<drive><variant>_ASAP7_75t_<flavour>, where p stands
# for the decimal point (xp33 is 0.33, x1p5 is 1.5) and a variant such as f
# or DC is the same function at another layout.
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

# Find the smallest drive that the kit offers for each function and flavour
# Equal drives go to the master without a variant.
set smallest [dict create]
foreach name [dict keys $kinds] {
  set parsed [drive_of $name]
  if {$parsed eq ""} {
    continue
  }
  lassign $parsed function value variant flavour
  set family "$function $flavour"
  set rank [list $value [string length $variant]]
  if {![dict exists $smallest $family]} {
    dict set smallest $family [list $rank $name]
    continue
  }
  lassign [dict get $smallest $family] best
  if {[lindex $rank 0] < [lindex $best 0] || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
    dict set smallest $family [list $rank $name]
  }
}
progress "[dict size $kinds] masters with Liberty, [dict size $smallest] families by name"

# Collect the timer's registers
foreach {kind option} {edge -edge_triggered level -level_sensitive} {
  set registers($kind) [dict create]
  foreach cell [all_registers $option -cells] {
    dict set registers($kind) [string map {\\ ""} [get_full_name $cell]] 1
  }
}

# Walk the clock tree from the clock ports
# The walk passes buffers, inverters and clock gates and stops at every
# other cell, so only cells that drive a clock net of the tree are marked.
set queue {}
foreach name [dict keys $sources] {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock source $name is no connected port"
  }
  lappend queue [$port getNet]
}
set walked [dict create]
set tree_cells [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $walked [$net getName]]} {
    continue
  }
  dict set walked [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master]} {
      continue
    }
    set kind [dict get $kinds $master]
    set is_tree [expr {[dict get $kind buffer] || [dict get $kind inverter]}]
    if {!$is_tree && ![dict get $kind gate]} {
      continue
    }
    if {$is_tree} {
      dict set tree_cells [string map {\\ ""} [$inst getName]] 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
progress "clock tree from [join [dict keys $sources] {, }]: [dict size $walked] nets, [dict size $tree_cells] buffers and inverters"
if {[dict size $tree_cells] == 0} {
  fail "no buffer or inverter found on the clock tree"
}

# Compare the walk with the timer's clock network
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [string map {\\ ""} [get_full_name $net]] 1
}
set walked_names [dict create]
foreach name [dict keys $walked] {
  dict set walked_names [string map {\\ ""} $name] 1
}
set timer_only {}
foreach name [dict keys $clock_nets] {
  if {![dict exists $walked_names $name]} {
    lappend timer_only $name
  }
}
set walk_only {}
foreach name [dict keys $walked_names] {
  if {![dict exists $clock_nets $name]} {
    lappend walk_only $name
  }
}
puts "report_cell_slack: [dict size $clock_nets] clock nets by the timer, [llength $timer_only] of them outside the walk, [llength $walk_only] walked nets not clock nets by the timer"
if {[llength $timer_only] + [llength $walk_only] > 0} {
  puts "report_cell_slack: differing nets: [lrange [concat $timer_only $walk_only] 0 9]"
}

# Name the repair steps' buffers
# Repair names its cells after the step (rebuffer, split, wire, max_ and
# load_slew here), and hold repair names its own hold<N>. Port buffers
# count as repair: the clock tree stage names them port_buffer_<N>, and any
# other buffer with a block port on its input or output net joins them.
# A port buffer is marked in the last column, because sign-off wants a
# buffer between every switching port and the logic.
set repair_pattern {^(rebuffer|split|wire|max_|load_slew)[_0-9]}
set port_pattern {^port_buffer_[0-9]+$}
set hold_pattern {^hold[0-9]+$}

# Classify, time and measure every placed standard cell
set cell_lines {}
set load_lines {}
set macros {}
set physical [dict create]
set unplaced 0
set lib_caps [dict create]
set timed 0
set port_nets [dict create]
foreach port [$block getBTerms] {
  if {[$port getNet] ne "NULL" && [$port getSigType] ni {POWER GROUND}} {
    dict set port_nets [[$port getNet] getName] [list [$port getName] [$port getIoType]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [string map {\\ ""} [$inst getName]]
  if {$type eq "BLOCK"} {
    lappend macros [list $name $master_name]
    continue
  }
  set has_signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set has_signal 1
    }
  }
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} || !$has_signal} {
    dict incr physical $master_name
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![dict exists $kinds $master_name]} {
    fail "$name: master $master_name has no Liberty view"
  }
  set kind [dict get $kinds $master_name]

  # Take the worst slack of the output pins, leaving clock nets untimed
  # The timer keeps a slack on clock-network pins, from the clock's own
  # arrival, although no data path passes them.
  set slack ""
  set on_port 0
  foreach iterm [$inst getITerms] {
    set is_output [$iterm isOutputSignal]
    if {[$iterm getNet] eq "NULL" || (!$is_output && ![$iterm isInputSignal])} {
      continue
    }
    if {[dict exists $port_nets [[$iterm getNet] getName]]} {
      set on_port 1
    }
    set pin [sta::db_to_sta_pin $iterm]
    set pin_name [[$iterm getMTerm] getName]
    set net [$pin net]
    set net_fF [expr {$net eq "NULL" ? 0.0 : [$net capacitance $scene max] * 1e15}]
    if {$is_output} {
      lappend load_lines [format "out\t%s\t%s\t%.4f" $name $pin_name $net_fF]
      if {[dict exists $clock_nets [string map {\\ ""} [[$iterm getNet] getName]]]} {
        continue
      }
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && abs($value) < 1e20 && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    } else {
      set key $master_name/$pin_name
      if {![dict exists $lib_caps $key]} {
        set port [$pin liberty_port]
        dict set lib_caps $key [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance]}]
      }
      set driver "-\t-"
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          set driver "[string map {\\ {}} [[$source getInst] getName]]\t[[$source getMTerm] getName]"
        }
      }
      set net_name [[$iterm getNet] getName]
      if {[dict exists $port_nets $net_name] && [lindex [dict get $port_nets $net_name] 1] eq "INPUT"} {
        set driver "port\t[lindex [dict get $port_nets $net_name] 0]"
      }
      lappend load_lines [format "in\t%s\t%s\t%s\t%.4f\t%.4f" $name $pin_name $driver [dict get $lib_caps $key] $net_fF]
    }
  }

  # Put the cell in its class
  set is_buffer [expr {[dict get $kind buffer] || [dict get $kind inverter]}]
  set parsed [drive_of $master_name]
  set port_buffer "-"
  if {[dict get $kind gate]} {
    set class clock_gate
  } elseif {[dict exists $registers(level) $name]} {
    set class latch
  } elseif {[dict exists $registers(edge) $name]} {
    if {$parsed eq ""} {
      fail "$name: no drive strength in the name of $master_name"
    }
    set class [expr {[lindex $parsed 1] > 1.0 ? "flop_above_x1" : "flop_x1"}]
  } elseif {[dict get $kind sequential]} {
    fail "$name: $master_name is sequential but the timer has it as no register"
  } elseif {[dict exists $tree_cells $name]} {
    set class clock_tree
  } elseif {[dict get $kind buffer] && [regexp $hold_pattern $name]} {
    set class hold_buffer
  } elseif {$is_buffer && [regexp $repair_pattern $name]} {
    set class repair_buffer
  } elseif {[dict get $kind buffer] && ($on_port || [regexp $port_pattern $name])} {
    set class repair_buffer
    set port_buffer port
  } elseif {[dict get $kind inverter]} {
    set class inverter
  } else {
    set class other
  }

  # Flag a master above the smallest drive of its family
  set target "-"
  if {$parsed ne ""} {
    lassign $parsed function value variant flavour
    set family "$function $flavour"
    if {[dict exists $smallest $family]} {
      lassign [dict get $smallest $family] rank smallest_name
      if {$smallest_name ne $master_name && $value > [lindex $rank 0]} {
        set target $smallest_name
      }
    }
  }
  if {$slack ne ""} {
    incr timed
  }
  set slack_text [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  lappend cell_lines [format "cell\t%s\t%s\t%s\t%s\t%s\t%s" $name $master_name $slack_text $class $target $port_buffer]
  if {[llength $cell_lines] % 10000 == 0} {
    progress "[llength $cell_lines] cells done"
  }
}
progress "[llength $cell_lines] cells classified, [llength $macros] macros, [tcl::mathop::+ 0 {*}[dict values $physical]] fill, decap and tap cells"
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}

# Write the table and the loads
if {$timed == 0} {
  fail "no cell has a timed path"
}
set file [open $out_path w]
puts $file "# Worst setup slack at SS over the modes $modes, of $database"
puts $file "# cell instance master slack_ps class smallest_master port_buffer; macro instance master; physical master count"
puts $file [join $cell_lines "\n"]
foreach macro $macros {
  puts $file "macro\t[join $macro \t]"
}
dict for {master count} $physical {
  puts $file "physical\t$master\t$count"
}
close $file
set file [open $loads_path w]
puts $file "# Pin loads at SS of $database in fF"
puts $file "# in instance pin driver driver_pin pin_fF net_fF; out instance pin net_fF"
puts $file [join $load_lines "\n"]
close $file
progress "$timed of [llength $cell_lines] cells timed, written to $out_path and $loads_path"
