# Kit and design setup for the layout stages

# Locate the kit and the run folders
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set netlist      [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/scs.v"}]
set func_sdc     [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "flow/scs_func.sdc"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
file mkdir $results_dir
set_thread_count $threads

# Read the technology and cell abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Read the slow corner, every threshold voltage the synthesis may use
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Keep the cells the platform keeps out of the flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
