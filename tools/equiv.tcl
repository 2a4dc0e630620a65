# Reticulum-SCS synthesis for the equivalence check

# Arguments as for synth.tcl: output folder, constraints, RTL files
set out_dir [lindex $argv 0]

# Run the project's synthesis script with two additions
# The reference is the RTL as read, before any optimization. The inner
# stages only guide the checker, so the netlist is the one make synth writes.
rename synthesize synthesize_plain
proc synthesize {args} {
  global out_dir
  puts "equiv: writing the reference $out_dir/ref.v"
  write_reference -findings $out_dir/ref.findings $out_dir/ref.v
  puts "equiv: synthesizing with the stages in $out_dir/stages"
  synthesize_plain -stages $out_dir/stages {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
