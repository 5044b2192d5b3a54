set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $handoff_dir

read_db $build_dir/eco/txgb_eco.odb
set block [ord::get_db_block]

# NETLISTS
# Taps, end caps, fill and decap are the cells of the spacer and well-tap classes. The
# netlist that keeps them also carries the supply connections, since they have no others.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/txgb.v
write_verilog -include_pwr_gnd $handoff_dir/txgb_physical.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $handoff_dir/txgb_$corner.spef
}

# ABSTRACT
# M1 to M7 are closed over the whole block, so that the top routes no signal through its
# wiring. M8 and M9 keep the shapes of the grid, and the top's grid meets the M9 supply pins.
# The obstructions are added after extraction and never saved.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef $handoff_dir/txgb.lef
