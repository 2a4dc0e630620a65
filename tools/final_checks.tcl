# Router checks of the final stage

# Check that every net's wires join its pins
# check_wiring is the router's own command, so it is kept here.
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"
