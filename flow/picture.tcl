# Layout picture of a stage

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/pnr/4_place.def"}]
set png_file [expr {[info exists ::env(PNG)] ? $::env(PNG) : "build/pnr/placed.png"}]

# Read the abstracts and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $def_file

# Draw cells, macros, pins and the signal routes, without rows and supply
# The rails and the M8 and M9 mesh would hide everything under them.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.15}]
set options {}
foreach layer {M1 M8 M9 V1 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Routing false}
save_image -resolution $resolution {*}$options $png_file
