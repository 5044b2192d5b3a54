# Words: the output folder, then the sources in reading order.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# LIBRARIES
# Slow corner in three threshold flavours, the macros of the level last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
set macros [expr {[info exists env(SYNTH_MACROS)] ? $env(SYNTH_MACROS) : "fakeregfile_128x64 fakeregfile_64x64"}]
read_liberty {*}[lmap macro $macros {string cat $lib_dir/$macro.lib}]

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef {*}[lmap macro $macros {string cat $lef_dir/$macro.lef}]

# CELL CHOICE
# Flops are plain DFFHQN only, because the layout swaps each for its SDFH scan twin. DFFHQx4,
# the falling-edge flops and the latches have no such twin. The asynchronous DFFASRHQN stays
# free for the reset synchronizers, which are not scanned. The xp cells are barred as in the
# platform.
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SLVT is held back, but for the cells that SYNTH_SLVT names, while RVT and LVT meet timing.
set_dont_use {*_ASAP7_75t_SL}
if {[info exists env(SYNTH_SLVT)] && $env(SYNTH_SLVT) ne ""} {
  unset_dont_use $env(SYNTH_SLVT)
}

set_thread_count $threads

# REGISTERS
# Registers keep their names and polarity so that equivalence and the RTL check pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top txgb {*}$sources
read_sdc -read_dir /opt/signoff constraints/txgb_func.sdc

# The lane data window is made by the clock tree, and each output flop drives its pin directly,
# so synthesis has nothing to build there. Left in, the window reads as a miss that relaxes the
# lane clocks.
set_false_path -to [get_ports {lane0_data* lane1_data* lane2_data*}]

synthesize -effort high -stages $out_dir/stages

# REPORTS
write_netlist $out_dir/txgb.v
write_register_record $out_dir/txgb_registers.tsv
report_results > $out_dir/txgb_results.txt
report_estimate -path_count 4 > $out_dir/txgb_estimate.txt
report_cell_usage > $out_dir/txgb_cells.txt

set total 0
set flops 0
set macros 0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  if {[regexp {^DFF} $master]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
}
set standard [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
set summary [open $out_dir/txgb_summary.txt w]
puts $summary "cells $total"
puts $summary "macros $macros"
puts $summary "flops $flops"
foreach vt {R L SL} {
  puts $summary [format "%s %d %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $standard}]]
}
close $summary

# Worst paths into each clock's registers, and to the outputs.
foreach clock {core_clk lane01_clk lane2_clk ring_clk} {
  report_checks -path_count 5 -to [all_registers -clock $clock -data_pins] > $out_dir/timing_$clock.txt
}
report_checks -path_count 5 -to [all_outputs] > $out_dir/timing_outputs.txt
