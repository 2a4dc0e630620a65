# Clock-tree branches of scs

# Read the top-level branches, one per floorplan region
# The floorplan stage writes each region as a rectangle of the core in um,
# {x0 y0 x1 y1}, into the results folder. The regions tile the core. A cell
# belongs to the region that holds its origin.
set branch_file [file join $::results_dir clock_branches.tcl]
if {![file exists $branch_file]} {
  error "clock_branches: $branch_file is missing; run the floorplan stage first"
}
source $branch_file

# Name the region of a point in um
proc clock_branch_at {x y} {
  dict for {name box} $::clock_branches {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}
