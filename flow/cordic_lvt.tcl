# CORDIC threshold voltage

# Name the unit of a cell from its instance name
# Synthesis writes every cell of a kept unit under the unit's path. Cells
# that layout adds (repair buffers, sized copies) have no such path and take
# the unit of the cell that drives them, through any chain of such cells.
proc cell_unit {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^(g_lane\[\d\]\.u_[a-z_]+|u_[a-z_]+)\.} $name -> unit]} {
      return $unit
    }
    set driver ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        foreach source [$net getITerms] {
          if {[$source isOutputSignal]} {
            set driver [$source getInst]
          }
        }
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# Swap every SLVT cell of the CORDICs to its LVT twin
# The budgets keep SLVT out of the CORDIC, but synthesis and repair choose
# threshold voltages for the whole design at once. The twins share the
# footprint, so the placement stays legal. Run this after every step that
# sizes cells.
proc cordic_to_lvt {stage} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
      continue
    }
    if {![string match "g_lane*.u_cordic" [cell_unit $inst]]} {
      continue
    }
    $inst swapMaster [$db findMaster $twin]
    incr swapped
  }
  puts "$stage: $swapped SLVT cells of the CORDICs swapped to LVT"
  return $swapped
}
