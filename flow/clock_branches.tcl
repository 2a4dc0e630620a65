# Clock-tree branches of scs

# Name the top-level branches, one per floorplan region
# Each region is a rectangle of the core in um, {x0 y0 x1 y1}. Each lane's
# logic takes the south part up to the top of the logic area (68.31 um), each
# macro pair takes its two macros, its channel and the strip below them, and
# the middle region is the gap between the lanes' macros. The regions tile
# the core. A cell belongs to the region that holds its origin.
set clock_branches [dict create \
  lane0  {2.160 2.160 109.188 68.310} \
  lane1  {109.188 2.160 216.216 68.310} \
  pair0  {2.160 68.310 50.612 154.980} \
  pair1  {50.612 68.310 99.064 154.980} \
  middle {99.064 68.310 119.312 154.980} \
  pair2  {119.312 68.310 167.764 154.980} \
  pair3  {167.764 68.310 216.216 154.980}]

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
