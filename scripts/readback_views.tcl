set view_dir $::env(VIEWS_DIR)
set report_file $::env(VIEWS_REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lines {}
set failures {}

proc finish {} {
  set channel [open $::report_file w]
  puts $channel "Hand-off views in $::view_dir read back\n"
  foreach line $::lines {
    puts $channel $line
  }
  puts $channel ""
  foreach failure $::failures {
    puts $channel "FAIL $failure"
  }
  puts $channel [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  close $channel
  puts [exec cat $::report_file]
  exit [expr {[llength $::failures] ? 1 : 0}]
}

foreach name {txgb.lef txgb.v txgb_func_ss.lib txgb_func_tt.lib txgb_func_ff.lib txgb_ss.spef txgb_tt.spef txgb_ff.spef} {
  if {![file exists $view_dir/$name]} {
    lappend failures "missing view $name"
  }
}
if {[llength $failures]} {
  finish
}

# ABSTRACT
# The block's abstract over the kit's technology: one block master with its pins.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/txgb.lef
set master [[ord::get_db] findMaster txgb]
set signal_pins 0
if {$master eq "NULL"} {
  lappend failures "txgb.lef holds no master txgb"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  lappend lines [format "txgb.lef: %s, %.2f x %.2f um, %d signal pins" [$master getType] \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] $signal_pins]
}

# TIMING MODELS
# Each corner's model holds the block as one cell with the abstract's signal pins.
foreach corner {ss tt ff} {
  set before [lmap lib [get_libs -quiet *] {get_full_name $lib}]
  read_liberty $view_dir/txgb_func_$corner.lib
  set library [lmap lib [get_libs -quiet *] {expr {[get_full_name $lib] in $before ? [continue] : [get_full_name $lib]}}]
  set pins [llength [get_lib_pins -quiet $library/txgb/*]]
  if {[llength $library] != 1 || ![llength [get_lib_cells -quiet $library/txgb]]} {
    lappend failures "txgb_func_$corner.lib holds no cell txgb"
  } elseif {$pins < $signal_pins} {
    lappend failures "txgb_func_$corner.lib gives txgb $pins pins, fewer than the abstract's $signal_pins"
  }
  lappend lines "txgb_func_$corner.lib: library $library, cell txgb with $pins pins"
}

# NETLIST AND PARASITICS
# The netlist links on the kit's cells and the macros, and each extraction annotates it.
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach flavour {RVT LVT SLVT} {
  foreach group [list AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib \
      SIMPLE_${flavour}_TT_nldm_211120.lib.gz] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
  }
}
read_verilog $view_dir/txgb.v
if {[catch {link_design txgb} message]} {
  lappend failures "txgb.v does not link: $message"
  finish
}
lappend lines "txgb.v: [llength [get_cells *]] cells linked"
foreach corner {ss tt ff} {
  if {[catch {read_spef $view_dir/txgb_$corner.spef} message]} {
    lappend failures "txgb_$corner.spef could not be read: $message"
    continue
  }
  # An output that drives no net has nothing to annotate.
  with_output_to_variable annotated {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $annotated -> listed]} {
    lappend failures "txgb_$corner.spef: no annotation report"
    continue
  }
  set missing 0
  foreach pin [lrange [split [string trim $annotated] "\n"] 1 end] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $pin]]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
    }
  }
  lappend lines "txgb_$corner.spef: read, [expr {$listed - $missing}] unannotated outputs drive no net, $missing that drive one"
  if {$missing} {
    lappend failures "txgb_$corner.spef leaves $missing driven nets unannotated"
  }
}
finish
