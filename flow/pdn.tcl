# Power grid of scs

source [file dirname [info script]]/setup.tcl
read_db $results_dir/1_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the block pins on M9, where the bumps land
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Add the follow-pin rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add the M5 and M6 straps over cells and macros alike
# The macros block only M1 to M4, so these straps cross their M4 supply
# stripes and feed them through the macro grid below.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the M8 and M9 mesh
# Straps of 2.0 um (M8's widest) at 6.25 um per net give each rail 32% of
# the layer, and eight pairs in each 50 um bump pitch.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 1.0

# Connect the layers
# V8 cuts stand 114 nm apart, wider than the default array, for the deck.
# M6 to M8 is joined by the M7 stage below.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed the macros' M4 supply stripes from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Build the grid
# Its own check warns that the lower grid is cut off from the M9 pins: the
# M7 stage below joins them.
pdngen

# Add thin M7 straps on free tracks only
# The grid generator centres straps on multiples of the LEF pitch, which lie
# 16 nm off the M7 tracks, so the M7 straps and their via stacks are drawn
# here. Tracks lie at 0.016 + 0.064 k um from the die origin and every
# k = 3 n is reserved for the top level. VDD takes k = 3 n + 1 and VSS the
# next track, at the least width, every 28 reserved periods (5.376 um).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set half [expr {[$m7 getWidth] / 2}]
set period [expr {round(0.192 * $dbu)}]
set step [expr {28 * $period}]
set first [expr {round(0.080 * $dbu)}]
set first [expr {$first + $period * int(ceil(double([$core xMin] + $period - $first) / $period))}]

# Collect one net's straps on a layer
proc straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer} {
        lappend boxes $sbox
      }
    }
  }
  return $boxes
}

# Stack single-cut vias 78 nm apart down the crossing with a strap
# The deck wants 45 nm between V6 cuts, more than the default arrays leave.
# Cuts stay inside both the strap and the M7 strap, which ends at the core.
proc stack {swire via x sbox} {
  global core
  set cut_pitch 78
  set y0 [expr {max([$sbox yMin], [$core yMin]) + 30}]
  set y1 [expr {min([$sbox yMax], [$core yMax]) - 30}]
  if {$y1 < $y0} {
    return 0
  }
  set count [expr {max(1, ($y1 - $y0) / $cut_pitch + 1)}]
  set y [expr {($y0 + $y1 - ($count - 1) * $cut_pitch) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    odb::dbSBox_create $swire $via $x [expr {$y + $i * $cut_pitch}] STRIPE
  }
  return $count
}

# Find the straps of a layer that a via at x lands on
proc crossing {boxes x} {
  set found {}
  foreach sbox $boxes {
    if {[$sbox xMin] <= $x - 27 && [$sbox xMax] >= $x + 27} {
      lappend found $sbox
    }
  }
  return $found
}

# Draw the straps and stack them down to M6 and up to M8
# A strap is drawn only where it meets both layers, so none is left floating.
foreach name {VDD VSS} shift {0 64} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m6_straps [straps $net M6]
  set m8_straps [straps $net M8]
  set count 0
  set cuts 0
  for {set x [expr {$first + $shift}]} {$x + $half <= [$core xMax]} {incr x $step} {
    set below [crossing $m6_straps $x]
    set above [crossing $m8_straps $x]
    if {[llength $below] == 0 || [llength $above] == 0} {
      continue
    }
    odb::dbSBox_create $swire $m7 [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax] STRIPE
    incr count
    foreach sbox $below {
      incr cuts [stack $swire $via67 $x $sbox]
    }
    foreach sbox $above {
      incr cuts [stack $swire $via78 $x $sbox]
    }
  }
  puts "pdn: $name $count M7 straps, $cuts V6 and V7 cuts"
}

# Report each layer's share of the core for each net
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach layer {M5 M6 M7 M8 M9} {
  foreach name {VDD VSS} {
    set area 0.0
    foreach sbox [straps [$block findNet $name] $layer] {
      set area [expr {$area + double([$sbox getDX]) * [$sbox getDY]}]
    }
    puts [format "pdn: %s %s covers %.1f%% of the core" $layer $name [expr {100 * $area / $core_area}]]
  }
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Save the gridded floorplan
write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
