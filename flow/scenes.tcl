# Timing scenes for the layout stages after placement

# Read the fast corner beside the slow one
# Hold is signed off at SS and FF, so repair sees both. The SRAM has only a
# typical view, which serves both corners under its double derate.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow"}]
set slow_libraries [lmap library [get_libs *] {get_name $library}]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Take the release that the slow corner has; a later copy repeats cells
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {[string match *_FF_* $name] || [string match fakeram* $name]} {
    lappend fast_libraries $name
  }
}

# Read every mode's constraints, one scene a mode and corner
# Nets held constant in one mode are live in another, and repair must see
# them there. Each mode's slow scene comes first, so it times setup.
# Until the chains are stitched, the negative-edge group's scan enable has
# no lockup latch and shift cannot be met, so shift waits for the stitch.
set modes {func shift capture mbist}
if {![file exists $results_dir/5_stitch.odb]} {
  set modes {func capture mbist}
  puts "scenes: no stitched placement, shift mode left out"
}
# Aim slew repair under the Liberty limit
# Sign-off's extraction read 14 pins at 330 ps against the 320 ps limit where
# this flow saw none over, so the layout stages repair to 300 ps.
proc aim_slew {} {
  set_max_transition 300 [current_design]
}

foreach mode $modes {
  set_mode $mode
  read_sdc $sdc_dir/scs_$mode.sdc
  aim_slew
  define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
  define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
set_mode func

# Estimate wires
# The platform's clock wire (51 ohm/um) is far above M5's 19 ohm/um, where
# the tree runs, so clock wires are estimated on M5.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep repair off SLVT
# SLVT is bounded at 32% of cells and barred from the CORDIC; repair cannot
# tell the units apart, so it adds none.
set_dont_use {*_ASAP7_75t_SL}

# Read the constraints again once the tree stands
# Port budgets then count from the mean clock arrival at the registers.
proc reread_constraints {} {
  global modes sdc_dir
  set ::clock_tree_built 1
  foreach mode $modes {
    set_mode $mode
    read_sdc $sdc_dir/scs_$mode.sdc
    aim_slew
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Find the worst slack at flip-flop or at latch endpoints
# A lockup latch that borrows time shows a setup slack of exactly zero, which
# hides the margin of the flip-flop paths behind it, so the two are apart.
proc is_latch {path} {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  return [regexp {^(DLL|DHL)} [get_property $cell ref_name]]
}

proc worst_flop_slack {scene {side max}} {
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 200 -endpoint_count 1 -sort_by_slack] {
    if {![is_latch $path]} {
      return [get_property $path slack]
    }
  }
  return [worst_slack -$side -scene $scene]
}

proc worst_latch_slack {scene {side max}} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DLL*"] -filter "direction == input"]
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $side -to $pins -group_path_count 1000 -endpoint_count 1] {
    if {[is_latch $path] && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  return $worst
}

# Report setup and hold slack of every mode
# Setup counts at SS, hold at SS and FF, as the specification's targets say.
# Latch endpoints are reported apart from flip-flop endpoints.
proc report_modes {stage} {
  global modes
  foreach mode $modes {
    set setup_wns [worst_flop_slack ${mode}_ss]
    set setup_tns [total_negative_slack -max -scene ${mode}_ss]
    set hold_ss [worst_flop_slack ${mode}_ss min]
    set hold_ff [worst_flop_slack ${mode}_ff min]
    set hold_tns [expr {[total_negative_slack -min -scene ${mode}_ss] + [total_negative_slack -min -scene ${mode}_ff]}]
    puts [format "%s: %-8s flip-flops setup WNS %7.1f ps TNS %9.1f ps, hold WNS SS %6.1f ps FF %6.1f ps TNS %8.1f ps" \
      $stage $mode $setup_wns $setup_tns $hold_ss $hold_ff $hold_tns]
    set latch_setup [worst_latch_slack ${mode}_ss]
    if {$latch_setup eq ""} {
      puts [format "%s: %-8s latches none timed" $stage $mode]
      continue
    }
    puts [format "%s: %-8s latches setup WNS %7.1f ps, hold WNS SS %6.1f ps FF %6.1f ps" \
      $stage $mode $latch_setup [worst_latch_slack ${mode}_ss min] [worst_latch_slack ${mode}_ff min]]
  }
}

# Report the clock's latency and skew at both corners
proc report_tree {stage} {
  foreach scene {func_ss func_ff} {
    puts "$stage: clock tree at $scene"
    report_clock_latency -clock clk -scenes $scene -digits 1
    report_clock_skew -clock clk -scenes $scene -digits 1
  }
}

# Report run time and peak memory of the stage
proc report_cost {stage start} {
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  set peak "unknown"
  if {![catch {open /proc/self/status} status]} {
    foreach line [split [read $status] "\n"] {
      if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
        set peak [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
      }
    }
    close $status
  }
  puts [format "%s: %.1f min with %d threads, peak memory %s" $stage $minutes $::threads $peak]
}
