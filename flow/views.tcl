# Hand-off views of scs

# Locate the kit, the final database and the views folder
# VIEWS_CORNER names one corner for its timing model and VIEWS_MODE the mode
# whose constraints it is written from (func or shift). Without a corner the
# session writes the corner-free views and the parasitics.
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir  [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set views_dir    [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set corner       [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set model_mode   [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_dir flow
set modes {func shift capture mbist}
file mkdir $views_dir
set_thread_count $threads

# Read the technology and cell abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Read one corner's cells, every threshold voltage
# The corner-free session reads SS, where the block was signed off. Each
# corner is read alone: with several corners loaded, the fast model took the
# slow clock-to-output. The SRAM has only a typical view, which serves every
# corner under the double derate of the constraints.
set lib_corner [expr {$corner eq "" ? "SS" : $corner}]
define_corners $lib_corner
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Take the release that the flow read; a later copy repeats cells
    read_liberty -corner $lib_corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*]] 0]
  }
}
read_liberty -corner $lib_corner $lib_dir/fakeram_256x128.lib

# Read the final database
read_db $results_dir/final.odb
puts "views: read $results_dir/final.odb, corner $lib_corner"

# Write the timing model of one corner and mode, and end
# The constraints come from a copy without set_driving_cell: the model writer
# counts the clock port's driver into every arc (about 25 ps on ASAP7), and
# the top puts its own driver in front of the pin. The functional model keeps
# the name scs_CORNER; a model of another mode carries the mode in its name.
if {$corner ne ""} {
  if {$model_mode ni {func shift}} {
    error "views: VIEWS_MODE must be func or shift, not $model_mode"
  }
  read_spef -corner $corner $views_dir/scs_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views_dir/model_sdc/scs_$model_mode.sdc
  set_propagated_clock [all_clocks]
  set model_name [expr {$model_mode eq "func" ? "scs_$corner" : "scs_${model_mode}_$corner"}]
  write_timing_model -library_name $model_name -cell_name scs $views_dir/$model_name.lib
  puts "views: wrote $views_dir/$model_name.lib, $model_mode constraints"
  exit
}

# Write the abstract
# Every layer that the block uses is blocked over the whole die, and the pins
# are written over it. The floorplan's M7 obstructions on the reserved tracks
# would only repeat that, so they are removed in this session.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $views_dir/scs_blocked.lef

# Open the reserved M7 tracks in the abstract
# The top routes its sample buses on every third M7 track over the block,
# at x = 0.016 + 0.192 k um, as the floorplan reserves them. The block's M7
# blockage becomes strips between these tracks, each 0.048 um (half a wire and
# the 0.032 um spacing) clear of a track's centre, so that a top wire on the
# track keeps its spacing. No M7 shape of the block lies outside the strips
# (the final stage's M7 check on the GDS).
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set track_offset 0.016
set track_step 0.192
set clearance 0.048
set strips {}
set left 0.0
for {set x $track_offset} {$x < $die_width} {set x [expr {$x + $track_step}]} {
  if {$x - $clearance > $left} {
    lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left [expr {$x - $clearance}] $die_height]
  }
  set left [expr {$x + $clearance}]
}
if {$left < $die_width} {
  lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left $die_width $die_height]
}

# Put the strips in place of the whole-die M7 blockage
set input [open $views_dir/scs_blocked.lef]
set text [read $input]
close $input
set strip_text "    LAYER M7 ;\n[join $strips \n]\n"
if {[regsub {    LAYER M7 ;\n     RECT [^\n]*\n} $text $strip_text text] != 1} {
  error "views: no single M7 blockage in the abstract"
}
set output [open $views_dir/scs.lef w]
puts -nonewline $output $text
close $output
file delete $views_dir/scs_blocked.lef
puts "views: abstract with [llength $strips] M7 strips, the reserved tracks open"

# Write the netlist
# Fillers and decaps have no logic and are left out, as in the final stage.
write_verilog -remove_cells {FILLER* DECAP*} $views_dir/scs.v

# Extract the parasitics and write them for each corner
# The kit has one set of extraction rules, so the three files are equal; each
# corner gets its own name so that the top reads them as it reads any block's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach name {SS TT FF} {
  write_spef $views_dir/scs_$name.spef
}
puts "views: wrote the parasitics of SS, TT and FF"

# Write each mode's constraints as they were signed off
# Port delays count from the mean clock arrival at the registers, which needs
# the built tree and the extracted wires; write_sdc keeps the reference pin.
read_spef $views_dir/scs_SS.spef
set ::clock_tree_built 1
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_SS -mode $mode -liberty $libraries
  read_sdc $sdc_dir/scs_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $views_dir/scs_$mode.sdc
}
puts "views: wrote the constraints of $modes"

# Copy the constraints without driving cells for the timing models
# Only set_driving_cell lines are dropped; every file that a mode sources is
# copied beside it, so that the copy reads as the original does.
file mkdir $views_dir/model_sdc
foreach path [glob $sdc_dir/scs_*.sdc] {
  set source [open $path]
  set copy [open $views_dir/model_sdc/[file tail $path] w]
  foreach line [split [read -nonewline $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
puts "views: constraints without driving cells in $views_dir/model_sdc"
