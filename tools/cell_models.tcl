# Reticulum-SCS cell models for netlist simulation

# Argument: the model file to write
set out_file [lindex $argv 0]

# Every cell that synthesis may use, slow corner
# Only the function is read, so one corner serves. Clock gates get no model
# here; the simulation takes the kit's own.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

puts "cell_models: writing $out_file"
write_cell_models $out_file
