set flow_start [clock milliseconds]
set flow_dir [file dirname [file normalize [info script]]]

# DESIGN
set design_name txgb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/txgb.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/txgb_func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/txgb_shift.sdc"}]

set stage_databases [dict create \
  floorplan $build_dir/floorplan/txgb_floorplan.odb \
  pdn       $build_dir/pdn/txgb_pdn.odb \
  place     $build_dir/place/txgb_placed.odb \
  cts       $build_dir/cts/txgb_cts.odb \
  route     $build_dir/route/txgb_final.odb \
  eco       $build_dir/eco/txgb_eco.odb]

# CORNERS
# Stages up to placement time the slow corner alone. Later stages set
# timing_corners before this file, from {ss ff tt}.
if {![info exists timing_corners]} {
  set timing_corners {}
}
set corner_names {ss SS ff FF tt TT}

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set liberty_groups {AO_%1$s_%2$s_nldm_211120.lib.gz INVBUF_%1$s_%2$s_nldm_220122.lib.gz
  OA_%1$s_%2$s_nldm_211120.lib.gz SEQ_%1$s_%2$s_nldm_220123.lib SIMPLE_%1$s_%2$s_nldm_211120.lib.gz}

# Liberty follows the threshold flavours that the netlist uses, RVT always.
# The clock tree stage adds SLVT cells to the lane outputs, so the stages
# from there on name it in layout_flavours.
set cell_flavours {R}
if {![info exists layout_flavours]} {
  set layout_flavours {}
}
if {[file exists $netlist_file]} {
  set netlist_channel [open $netlist_file]
  set netlist_text [read $netlist_channel]
  close $netlist_channel
  foreach flavour {L SL} {
    if {[regexp "_ASAP7_75t_${flavour}\[ \t\n(\]" $netlist_text]} {
      lappend cell_flavours $flavour
    }
  }
  # Release 3.0 builds its banks from the single-port SRAM.
  if {[regexp {\mfakeram7_128x64\M} $netlist_text]} {
    set macro_masters {fakeram7_128x64 fakeregfile_64x64}
  }
  unset netlist_text
}

foreach flavour $layout_flavours {
  if {$flavour ni $cell_flavours} {
    lappend cell_flavours $flavour
  }
}

# The register files have a typical view only, which every corner takes.
set cell_lefs {}
set liberty_files [dict create]
foreach corner [expr {[llength $timing_corners] ? $timing_corners : "ss"}] {
  dict set liberty_files $corner {}
  foreach flavour $cell_flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    foreach group $liberty_groups {
      dict lappend liberty_files $corner \
        $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt [dict get $corner_names $corner]]
    }
  }
  foreach macro $macro_masters {
    dict lappend liberty_files $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
foreach flavour $cell_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
if {"SL" in $layout_flavours} {
  lappend dont_use_cells *_ASAP7_75t_SL
}

# FLOORPLAN
# Outline, channels and spare-cell grid belong to the level, txgb for
# releases 1.0 to 1.4, txgb_compact for release 2.0, txgb_lp for release 2.1
# and txgb_sp for release 3.0. The five settings below are off for the levels
# before release 3.0, which keep their layouts.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "txgb"}]
set core_margin 2.16              ;# die to core, on the row pair and M4 grids
set site_name asap7sc7p5t
set macro_halo 2.16
set tapped_row_width 14.0         ;# shorter row pieces beside a macro get no tap
set row_end_margin 1.08           ;# end caps of a row piece, rounded up to the row pair
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set scan_order_by_gate 0          ;# flops behind one gate consecutive in their chain
set macro_gates_in_tree 0         ;# macro gates as sinks of the clock tree, not hung after it
set setup_margin 0                ;# ps of setup slack that repair keeps in hand
set bank_pins_outward 0           ;# west bank column facing west, back to back with the east one
set port_buffer_always 0          ;# a kept buffer at every switching input, even one that meets buffers
source $flow_dir/levels/$level.tcl
set pin_layer_side M4             ;# west and east edges
set pin_layer_top M5              ;# north and south edges
set signal_layers M2-M7           ;# M1 holds the cell pins and rails; M8 and M9 carry power only
set clock_layers M4-M7

# POWER GRID
# Straps at half the platform's pitch keep the placement estimate of the
# static drop near 3 % of the slow corner's supply.
set supply_voltage 0.63
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.16}
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 3.24}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 3.24}
set macro_grid_halo 0.5            ;# inside the row halo, so rails next to a macro keep their straps
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 1.0}
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# SCAN
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_domains {core_clk 9 lane01_clk 1 lane2_clk 1 ring_clk 1}
set scan_chain_limit 1000
set scan_enable_port scan_en
set scan_enable_buffers {BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}   ;# leaves, trunk
set scan_enable_fanout 24
set scan_enable_trunk_fanout 8
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_out_inverter INVx2_ASAP7_75t_R
set scan_chain_file $build_dir/place/txgb_scan_chains.tsv

# PLACEMENT
set place_density 0.62
set place_density_margin 0.05

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 40
set hold_margin 10
set macro_gate_cell ICGx4_ASAP7_75t_R
set macro_gate_reach 40.0          ;# um from a gate to a pin of the tree net that feeds it
set macro_gate_tolerance 15.0      ;# ps from the registers' mean arrival, a fifth of the skew limit
set lane_ports {lane0 80 lane1 80 lane2 64}
set lane_flop SDFHx4_ASAP7_75t_SL
set lane_inverter INVx3_ASAP7_75t_SL
set lane_scan_buffer BUFx2_ASAP7_75t_R
set lane_clock_driver BUFx24_ASAP7_75t_SL
set lane_port_driver BUFx12f_ASAP7_75t_SL
set lane_leaf_width *3
set lane_leaf_spacing *2
set lane_delay_cells {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set lane_delay_choices {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
foreach size {BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f} {
  foreach flavour {L SL} {
    lappend lane_delay_choices ${size}_ASAP7_75t_$flavour
  }
}
# Sign-off's own extraction and timer read the forwarded clock about 1.4 ps
# later against its data than the flow does, at every corner, so the lanes are
# balanced with setup credited and hold charged by that much.
set lane_timing_bias 1.4
set lane_window_margin 3.0        ;# ps on each side, after the bias
set lane_flavours {R L SL}
set lane_detours {lane0 -35.0 lane1 35.0 lane2 0.0}   ;# um, south is negative
set detour_column_offset 8.0
set unbuffered_ports {core_clk lane01_clk lane2_clk ring_clk test_mode scan_en}
set input_port_buffer BUFx2_ASAP7_75t_R
set output_port_buffer BUFx4_ASAP7_75t_R
set end_cap_width 0.108

# ROUTING
set layer_adjustment 0.25
set route_iterations 64
set eco_rounds 3
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# LOAD
if {[llength $timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach liberty [dict get $liberty_files $corner] {
      read_liberty -corner $corner $liberty
    }
  }
} else {
  foreach liberty [dict get $liberty_files ss] {
    read_liberty $liberty
  }
}

if {$previous_stage eq ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $netlist_file
  link_design $design_name
} else {
  read_db [dict get $stage_databases $previous_stage]
  foreach lef $cell_lefs {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
}

source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells

# The floorplan rebuilds every flop as a scan flop, which would orphan the
# constraints on them, and makes the tracks, so constraints and routing layers
# are read from the stage after it on.
if {$previous_stage ne ""} {
  read_sdc $sdc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
