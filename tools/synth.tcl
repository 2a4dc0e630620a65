# Reticulum-SCS synthesis

# Arguments: output folder, constraints, RTL files in order
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
file mkdir $out_dir

puts "synth: reading libraries"

# Slow-corner libraries, RVT first so that its units hold; the macro last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {RVT LVT SLVT}
if {[info exists ::env(SYNTH_VTS)]} {
  set vts $::env(SYNTH_VTS)
}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Cells the platform bars, DFFHQx4 and DFFLQx4, which have no scan twin, and
# scan flops, which the scan step swaps in. Clock gating stays off, so the
# only clock gates are those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# Registers keep their names and polarity so that sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# Sources
read_rtl -top scs {*}$rtl_files

# Keep each unit apart, built in place with the whole design's times
# The netlist is written flat, but every cell name then begins with its
# unit's path, so that layout reports can sort cells and paths by unit.
# SYNTH_FLAT=1 gives the plain flat build, for comparison.
set units {scs_in scs_cordic scs_quant scs_phase_dly scs_maps scs_score scs_argmin scs_select scs_out scs_cfg scs_mbist scs_tap}
set keep_units [expr {!([info exists ::env(SYNTH_FLAT)] && $::env(SYNTH_FLAT))}]
if {$keep_units} {
  set_keep_hierarchy -in_place $units
}
link_design

# The RTL's clock gates stay as instantiated, enabled or not
set_dont_touch [get_cells -hierarchical *u_icg]

# Functional constraints; the SDC sources signoff's port budget helper
read_sdc -read_dir /opt/signoff $sdc_file

puts "synth: building scs"
synthesize
write_netlist -flat -paths $out_dir/scs.v

# Reports
puts "synth: writing $out_dir/scs.v and reports"
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 3 > $out_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
