set flow_start [clock milliseconds]
set trial_dir [file dirname [file normalize [info script]]]

# DESIGN
set design_name txgb_pair
set block_master txgb
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/trial"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set block_lef [expr {[info exists ::env(TRIAL_LEF)] ? $::env(TRIAL_LEF) : "$handoff_dir/txgb.lef"}]
set netlist_file $trial_dir/txgb_pair.v
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef   ;# for the site of the floorplan

set stage_databases [dict create \
  floorplan $build_dir/floorplan/txgb_pair_floorplan.odb \
  pdn       $build_dir/pdn/txgb_pair_pdn.odb \
  route     $build_dir/route/txgb_pair_routed.odb]

# FLOORPLAN
# Both copies keep their west edge toward the transport layer and their east
# edge toward the PHYs. The north copy is mirrored about x, so that the ring
# pins of both copies face the channel.
set copies {u_port0 MX u_port1 R0}
set margin 10.8                   ;# die edge to a copy, one M9 pitch
set channel 10.8                  ;# between the copies
set pin_layer_side M4
set pin_layer_top M5
set signal_layers M2-M7           ;# M8 and M9 carry power only
set shared_pin_step 0.432         ;# shared pins on the west edge, in the channel

# POWER GRID
# The M9 straps stand over the copies' M9 supply pins, at their pitch and
# offset, and the M8 straps cross them in the margins and the channel.
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.7}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 5.4}
set v8_cut_pitch 0.114

# ROUTING
set layer_adjustment 0.25
set route_iterations 64

# LOAD
if {$previous_stage eq ""} {
  read_lef $tech_lef
  read_lef $site_lef
  read_lef $block_lef
  read_verilog $netlist_file
  link_design $design_name
} else {
  read_db [dict get $stage_databases $previous_stage]
}

source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
