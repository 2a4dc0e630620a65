# Picture of the final layout by floorplan unit
# Runs in openroad -gui -exit on the offscreen display, because highlight
# groups need the window and the router draws no picture.

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/pnr/final.def"}]
set png_file [expr {[info exists ::env(PNG)] ? $::env(PNG) : "build/pnr/layout.png"}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1000}]

# One thread: the walk and the drawing are serial
set_thread_count 1

# Read the abstracts and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each unit's registers by name, as the floorplan stage does
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  foreach pattern {{^u_maps\.g_chan\[(\d)\]} {^u_maps\.bist_mismatch\[(\d)\]} {^(g_lane\[\d\])} {^(u_[a-z_]+)}} {
    if {[regexp $pattern $name -> unit]} {
      return $unit
    }
  }
  return ""
}
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    dict set owner $inst [unit_of [$inst getName]]
    lappend queue $inst
  }
}

# Give each unit the logic in front of its registers, as the floorplan stage
# does, through the inputs that the floorplan netlist had
# Clock nets and the scan pins added after the floorplan are not followed, so
# the clock tree, the scan-enable tree and the scan-path buffers stay without
# a unit.
proc data_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {SE SI}}]
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  set unit [dict get $owner $inst]
  foreach iterm [$inst getITerms] {
    if {![data_input $iterm]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set cell [$driver getInst]
      if {[$driver isOutputSignal] && ![dict exists $owner $cell] && ![[$cell getMaster] isBlock]} {
        dict set owner $cell $unit
        lappend queue $cell
      }
    }
  }
}

# Regions of the floorplan stage, with a highlight group each
# A group has a fixed colour in the viewer; the swatch is that colour as it is
# drawn over the black background. No group is grey, so the dark brown of
# group 13 takes the cells of no unit. Groups 9, 10, 14 and 15 are left out:
# they are too close to another group's colour or too dark.
set regions {
  west   {u_in u_cfg}                0  #00c100 "input, configuration"
  lane0  {g_lane[0]}                 2  #00c1c1 "lane 0: CORDIC, score, argmin"
  lane1  {g_lane[1]}                 8  #c17d00 "lane 1: CORDIC, score, argmin"
  select {u_select}                  12 #c3929c "select"
  east   {u_out}                     4  #c10000 "output"
  south  {u_tap}                     3  #c100c1 "TAP"
  bist   {u_mbist u_bist_req_sync}   1  #c2c200 "BIST"
  pair0  {0 1}                       7  #0000c2 "pair 0: channels 0, 1"
  pair1  {2 3}                       5  #006100 "pair 1: channels 2, 3"
  pair2  {4 5}                       6  #610061 "pair 2: channels 4, 5"
  pair3  {6 7}                       11 #006161 "pair 3: channels 6, 7"
}
set neutral_group 13
set neutral_colour #6b350e
set group_of [dict create]
foreach {region units group colour text} $regions {
  foreach unit $units {
    dict set group_of $unit $group
  }
}

# Highlight every logic cell in its region's group
# Fill, decap and tap cells are left out of the picture.
set count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set group $neutral_group
  if {[dict exists $owner $inst] && [dict exists $group_of [dict get $owner $inst]]} {
    set group [dict get $group_of [dict get $owner $inst]]
  }
  gui::highlight_inst [$inst getName] $group
  dict incr count $group
}

# Stop on a region without cells: the names no longer match the units
set total 0
foreach {region units group colour text} $regions {
  if {![dict exists $count $group]} {
    error "picture: no cell of units $units in region $region"
  }
  puts [format "picture: %-7s %6d cells  %s" $region [dict get $count $group] $text]
  incr total [dict get $count $group]
}
puts [format "picture: %-7s %6d cells  no unit" none [dict get $count $neutral_group]]
puts [format "picture: logic   %6d cells" [expr {$total + [dict get $count $neutral_group]}]]

# Frame the die with room for the pin names at the sides and the legend below
# Labels are sized in pixels, so their offsets are in pixels times the scale.
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set side 36.0
set scale [expr {($die_x1 + 2 * $side) / $width}]
set line [expr {17 * $scale}]
set legend_y [expr {-2.6 * $line}]
set area [list -$side [expr {$legend_y - 6.5 * $line}] [expr {$die_x1 + $side}] [expr {$die_y1 + $line}]]
puts [format "picture: %.3f um a pixel" $scale]

# Name each macro by its channel at its centre
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 9 "SRAM [unit_of [$inst getName]]"
  }
}

# Name the pins of each edge beside it
# The edge of a pin is the die edge nearest to it. Ports that share the word
# before the first underscore are named by that word, as in s_*.
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [list west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  dict lappend edges $edge [list $x $y [regsub {\[.*} [$bterm getName] ""]]
}
set gap [expr {12 * $scale}]
dict for {edge pins} $edges {
  set words [dict create]
  foreach port [lsort -unique [lmap pin $pins {lindex $pin 2}]] {
    dict lappend words [lindex [split $port _] 0] $port
  }
  set names {}
  dict for {word ports} $words {
    lappend names [expr {[llength $ports] > 1 ? "${word}_*" : $ports}]
  }
  set names [join $names ", "]
  set pin_count "[llength $pins] pins"
  puts "picture: $edge edge, $names, $pin_count"

  # West and east: two lines level with the highest pin; south and north:
  # one line at the middle of the edge
  set top [expr {[lindex [lsort -real [lmap pin $pins {lindex $pin 1}]] end] + $line}]
  switch $edge {
    west  {lassign [list [expr {-$gap}] $top "bottom right" [list $names $pin_count]] x y anchor lines}
    east  {lassign [list [expr {$die_x1 + $gap}] $top "bottom left" [list $names $pin_count]] x y anchor lines}
    south {lassign [list [expr {$die_x1 / 2}] [expr {-0.8 * $line}] "top center" [list "$names, $pin_count"]] x y anchor lines}
    north {lassign [list [expr {$die_x1 / 2}] [expr {$die_y1 + 0.2 * $line}] "bottom center" [list "$names, $pin_count"]] x y anchor lines}
  }
  foreach text $lines {
    add_label -position [list $x $y] -anchor $anchor -color white -size 9 $text
    set y [expr {$y - $line}]
  }
}

# Measure the M7 reservation from its blockages
set m7 [[ord::get_db_tech] findLayer M7]
set m7_x {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend m7_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
if {[llength $m7_x] < 2} {
  error "picture: [llength $m7_x] M7 blockages, the reservation is missing"
}
set m7_x [lsort -real $m7_x]
set m7_pitch [expr {[lindex $m7_x 1] - [lindex $m7_x 0]}]
set m7_text [format "M7 reservation: %d blockages at %.3f um pitch (every third track) over the whole die, finer than a pixel (%.2f um), not drawn." \
  [llength $m7_x] $m7_pitch $scale]
puts "picture: $m7_text"

# Legend below the die in three columns of four, then two lines of notes
# The swatch is a filled square in the group's colour. The cells of no unit
# close the second column, under the output, TAP and BIST.
proc legend_entry {x y colour text} {
  global scale
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 "\u25a0"
  add_label -position [list [expr {$x + 20 * $scale}] $y] -anchor "left center" -color white -size 9 $text
}
set entries {}
foreach {region units group colour text} $regions {
  lappend entries [list $colour "$text ([dict get $count $group])"]
}
set entries [linsert $entries 7 [list $neutral_colour "no unit: clock, scan, repair ([dict get $count $neutral_group])"]]
set column_width [expr {($die_x1 + $side) / 3}]
set index 0
foreach entry $entries {
  set x [expr {-$side / 2 + ($index / 4) * $column_width}]
  set y [expr {$legend_y - ($index % 4) * $line}]
  legend_entry $x $y {*}$entry
  incr index
}
set die_text [format "Final layout of scs, die %.3f x %.3f um. Logic cells coloured by floorplan unit (cell count); routing, supply, fill and decap not drawn." $die_x1 $die_y1]
set notes [list $die_text $m7_text]
foreach note $notes {
  set y [expr {$y - $line}]
  add_label -position [list [expr {-$side / 2}] $y] -anchor "left center" -color white -size 9 $note
}

# Draw cells as their highlight, with no routing, supply or fill
set options {}
foreach control {"Shape Types/Routing/Segments" "Shape Types/Routing/Vias" Nets/Power Nets/Ground
                 "Instances/Physical/Fill cell" "Instances/Physical/Endcap" "Instances/Physical/Welltap"
                 "Instances/Physical/Antenna" "Instances/Physical/Other" "Misc/Instances/Names"
                 "Misc/Instances/Pins" "Misc/Instances/Blockages" Blockages/Routing Blockages/Placement} {
  lappend options -display_option [list $control false]
}
save_image -width $width -area $area {*}$options $png_file
puts "picture: $png_file"
