# Placed timing by stage

source [file dirname [info script]]/../flow/setup.tcl
read_db $results_dir/4_place.odb
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow"}]

# Read the modes that placement repairs, one scene each at the slow corner
set modes {func capture mbist}
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  set_mode $mode
  read_sdc $sdc_dir/scs_$mode.sdc
  define_scene $mode -mode $mode -liberty $libraries
}
set_mode func

# Estimate wires as the placement stage does
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the pipeline stage of a pin from its register's name
# Stages follow the architecture's pipeline table. The phase delay line runs
# beside S2 to S19 and is named by its own step (D0 to D6).
proc stage_of {pin} {
  set name [string map {\\ ""} $pin]
  set rules {
    {^u_in\.}                                              S0
    {\.u_cordic\.(x|y|z)_(quarter|quadrant)}               S1
    {^u_maps\.g_chan\[\d\]\.u_ram\.}                       S14
    {^u_maps\.g_chan\[\d\]\.[a-z]+_relaunch}               S13.5
    {^u_maps\.g_chan\[\d\]\.([a-z]+_s13|g_word)}           S13
    {^u_maps\.g_chan\[\d\]\.([a-z]+_s14|read_flag)}        S14
    {^u_maps\.g_chan\[\d\]\.(cap_q|[a-z]+_s15)}            S15
    {^u_maps\.bist_mismatch}                               S16
    {\.u_score\.}                                          S16
    {\.u_argmin\..*(group_|offs17)}                        S17
    {\.u_argmin\..*(best_q|offs18)}                        S18
    {^u_select\.}                                          S19
    {^u_out\.}                                             S20
  }
  foreach {pattern stage} $rules {
    if {[regexp $pattern $name]} {
      return $stage
    }
  }
  if {[regexp {\.u_cordic\.g_iter\[(\d+)\]} $name -> iteration]} {
    return S[expr {$iteration + 1}]
  }
  if {[regexp {\.u_phase_dly\.g_stage\[(\d+)\]} $name -> step]} {
    return D$step
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  if {![string match */* $name]} {
    return port
  }
  return other
}

# Measure the distance in um between the cells of two pins
proc pin_xy {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {![string match */* $name]} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance {from to} {
  lassign [pin_xy $from] x0 y0
  lassign [pin_xy $to] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Report a mode's slack, and its worst path from each stage to each stage
# Endpoints within 80 ps of failing are read, so that the table shows the
# tightest stages also where every path meets.
proc report_stages {mode} {
  set scene [get_scenes -modes $mode]
  set worst [dict create]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -scenes $scene -path_delay max -group_path_count 100000 -endpoint_count 1 -slack_max 80] {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    set slack [get_property $path slack]
    set key "[stage_of [get_full_name $from]] -> [stage_of [get_full_name $to]]"
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set count 0
    if {[dict exists $worst $key]} {
      set count [lindex [dict get $worst $key] 1]
    }
    if {$slack < 0} {
      incr count
    }
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack $count [get_full_name $from] [get_full_name $to] [distance $from $to]]
    } else {
      dict set worst $key [lreplace [dict get $worst $key] 1 1 $count]
    }
  }
  puts [format "report: %-8s WNS %7.1f ps, TNS %9.1f ps, %d failing endpoints" \
    $mode [worst_slack -max -scene $scene] $tns $failing]
  puts [format "report: %-8s %-16s %8s %7s %8s  %s" $mode "stages" "slack" "failing" "distance" "worst path"]
  set order [lsort -real -index 0 [lmap key [dict keys $worst] {list [lindex [dict get $worst $key] 0] $key}]]
  foreach entry $order {
    set key [lindex $entry 1]
    lassign [dict get $worst $key] slack count from to length
    puts [format "report: %-8s %-16s %6.1f ps %7d %6.1f um  %s -> %s" $mode $key $slack $count $length $from $to]
  }
}

# Report the half-cycle paths into and out of the relaunch flip-flops
# The first half carries local wire from the channel register, the second
# only the wire to the macro pin (architecture, budgets).
proc report_half_cycle {mode} {
  set scene [get_scenes -modes $mode]
  set relaunch [all_registers -fall_clock clk -cells]
  foreach {half paths} [list \
      "S13 -> S13.5" [find_timing_paths -scenes $scene -path_delay max -to [all_registers -fall_clock clk -data_pins] -group_path_count 100000 -endpoint_count 1] \
      "S13.5 -> S14" [find_timing_paths -scenes $scene -path_delay max -from $relaunch -group_path_count 100000 -endpoint_count 1]] {
    set count 0
    set worst ""
    set longest ""
    foreach path $paths {
      set from [get_property $path startpoint]
      set to [get_property $path endpoint]
      if {[stage_of [get_full_name $to]] ne [lindex $half 2]} {
        continue
      }
      incr count
      set slack [get_property $path slack]
      set length [distance $from $to]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $length [get_full_name $from] [get_full_name $to]]
      }
      if {$longest eq "" || $length > [lindex $longest 1]} {
        set longest [list $slack $length [get_full_name $from] [get_full_name $to]]
      }
    }
    puts [format "report: %-8s half cycle %-13s %5d paths" $mode $half $count]
    foreach {label entry} [list worst $worst longest $longest] {
      if {$entry ne ""} {
        lassign $entry slack length from to
        puts [format "report: %-8s half cycle %-13s %-7s %6.1f ps %6.1f um  %s -> %s" $mode $half $label $slack $length $from $to]
      }
    }
  }
}

# Report the BIST controls' paths into the channels
# One controller register drives the write data select of every channel, so
# its worst path and the cells on it show how well the fan-out was buffered.
# Where the channels keep copies of the controls (registers named *_ch),
# their own paths into the channel are reported too.
proc report_bist_controls {mode} {
  report_fanout_paths $mode "BIST controls" [get_cells u_mbist.*]
  set copies [get_cells -quiet u_maps.g_chan*_ch*]
  if {[llength $copies]} {
    report_fanout_paths $mode "channel copies" $copies
  }
}

proc report_fanout_paths {mode label sources} {
  set scene [get_scenes -modes $mode]
  set paths [find_timing_paths -scenes $scene -path_delay max -from $sources \
    -to [get_pins u_maps.*/D] -group_path_count 100000 -endpoint_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    puts "report: $mode $label: no paths"
    return
  }
  set from [get_property $worst startpoint]
  set to [get_property $worst endpoint]
  set cells [expr {[llength [get_property $worst points]] / 2 - 1}]
  puts [format "report: %-8s %s %5d endpoints, worst %6.1f ps over %d cells and %.1f um  %s -> %s" \
    $mode $label [llength $paths] [get_property $worst slack] $cells [distance $from $to] \
    [get_full_name $from] [get_full_name $to]]
}

# Report every mode, then its two worst clock paths in full
foreach mode $modes {
  report_stages $mode
  report_half_cycle $mode
  report_bist_controls $mode
}
foreach mode $modes {
  puts "report: $mode worst paths"
  report_checks -scenes [get_scenes -modes $mode] -path_delay max -path_group clk -group_path_count 2 -fields {fanout cap slew} -digits 1
}
