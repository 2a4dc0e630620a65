# Scan flip-flop swap of scs

source [file dirname [info script]]/setup.tcl
read_db $results_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the test clock's registers
# The test access port on tst_tck is test-control logic and stays unscanned.
create_clock -name swap_tck -period 20000 [get_ports tst_tck]
set excluded [dict create]
foreach register [all_registers -clock swap_tck -cells] {
  dict set excluded [[sta::sta_to_db_inst $register] getName] 1
}
puts "scan_swap: [dict size $excluded] registers on tst_tck are left as they are"

# Take the nets that every scan cell needs
set scan_enable [$block findNet tst_scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net tst_scan_en"
}

# Name the scan twin of a plain flip-flop
# Both keep the clock edge, the QN output and the drive strength, and the
# threshold voltage of the cell that synthesis chose.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

# Replace one flip-flop by its scan twin under the same name
# The scan input is tied to the cell's own output until the chains are
# stitched after the first global placement.
proc swap {inst twin} {
  global block scan_enable
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SI] connect [dict get $nets QN]
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  return $scan
}

# Swap every core flip-flop and count the swaps by cell
# Clock gates are sequential too, but have no scan twin and need none.
set swapped [dict create]
set left [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    continue
  }
  set twin_name [scan_twin $master_name]
  if {[dict exists $excluded [$inst getName]]} {
    dict incr left "$master_name (tst_tck)"
    continue
  }
  if {$twin_name eq ""} {
    dict incr left $master_name
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no cell $twin_name"
  }
  swap $inst $twin
  dict incr swapped "$master_name -> $twin_name"
}

# Report what was swapped and what was not
dict for {kind count} $swapped {
  puts [format "scan_swap: %6d %s" $count $kind]
}
dict for {kind count} $left {
  puts [format "scan_swap: %6d %s not swapped" $count $kind]
}

# Connect the new cells' supplies
global_connect

# Save the scanned floorplan
write_db $results_dir/3_scan.odb
write_def $results_dir/3_scan.def
