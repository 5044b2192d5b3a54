set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corners $::env(HANDOFF_CORNERS)
set corner_names {ss SS ff FF tt TT}

# LIBRARIES
# Every threshold flavour is read, because the layout may use any of them. The register
# files have a typical view only, which every corner takes.
define_corners {*}$corners
foreach corner $corners {
  set name [dict get $corner_names $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach group [list AO_${flavour}_${name}_nldm_211120.lib.gz INVBUF_${flavour}_${name}_nldm_220122.lib.gz \
        OA_${flavour}_${name}_nldm_211120.lib.gz SEQ_${flavour}_${name}_nldm_220123.lib \
        SIMPLE_${flavour}_${name}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# LAYOUT
read_db [expr {[info exists ::env(HANDOFF_ODB)] ? $::env(HANDOFF_ODB) : "$build_dir/eco/txgb_eco.odb"}]
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/txgb_$corner.spef
}

# CONSTRAINTS
# The parasitics are read first, so that the port budgets find the register nearest the
# mean clock arrival on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
