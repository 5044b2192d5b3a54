set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins without the power grid
set options {}
foreach net {Power Ground} {
  lappend options -display_option [list "Nets/$net" false]
}
foreach layer {M1 M2} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Misc/Scale bar" true}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {[info exists ::env(PICTURE_PIXELS)] ? $::env(PICTURE_PIXELS) : 800}]
save_image -resolution [expr {$height / $pixels}] {*}$options $::env(PICTURE_PNG)
