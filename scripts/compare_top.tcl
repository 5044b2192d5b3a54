# INPUTS
# The make rule gives TRIAL_ROLE (flat or model), TRIAL_CORNER (SS or FF), TRIAL_NETLIST,
# TRIAL_SDC and TRIAL_REPORT. The flat session takes TRIAL_BLOCK_NETLIST and TRIAL_SPEF (the
# joined parasitics of the copies and the top), the model session TRIAL_MODEL, TRIAL_TOP_SPEF
# (empty before the top is routed) and TRIAL_FLAT, the flat session's report.
set role $::env(TRIAL_ROLE)
set corner $::env(TRIAL_CORNER)
set report_file $::env(TRIAL_REPORT)
set netlist_file $::env(TRIAL_NETLIST)
set sdc_file $::env(TRIAL_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set ports {port0 port1}

# A sound model differs from flat timing by its lumped port loads and its table steps. The
# limit is that of the block's own model check.
set tolerance 5.0

proc finish {title lines failures} {
  file mkdir [file dirname $::report_file]
  set channel [open $::report_file w]
  puts $channel "$title\n"
  foreach line $lines {
    puts $channel $line
  }
  puts $channel ""
  foreach failure $failures {
    puts $channel "FAIL $failure"
  }
  puts $channel [expr {[llength $failures] ? "FAIL" : "PASS"}]
  close $channel
  puts [exec cat $::report_file]
  exit [expr {[llength $failures] ? 1 : 0}]
}

set title [expr {$role eq "flat" ? "Flat timing of the trial top" : "Trial top, timing model against flat timing"}]
append title " at $corner"
if {$role ni {flat model}} {
  finish $title {} [list "TRIAL_ROLE is flat or model, not $role"]
}
if {$corner ni {SS FF}} {
  finish $title {} [list "unknown corner $corner"]
}
set inputs [list $netlist_file $sdc_file]
if {$role eq "flat"} {
  lappend inputs $::env(TRIAL_BLOCK_NETLIST) $::env(TRIAL_SPEF)
} else {
  lappend inputs $::env(TRIAL_MODEL) $::env(TRIAL_FLAT)
  if {$::env(TRIAL_TOP_SPEF) ne ""} {
    lappend inputs $::env(TRIAL_TOP_SPEF)
  }
}
foreach input $inputs {
  if {![file exists $input]} {
    finish $title {} [list "missing input $input"]
  }
}

# LIBRARIES AND NETLISTS
# Flat timing reads every threshold flavour, because the copies may use any of them, and the
# register files' typical view. The model session needs the port driver's cell besides the model.
if {$role eq "flat"} {
  foreach flavour {RVT LVT SLVT} {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_verilog $::env(TRIAL_BLOCK_NETLIST)
} else {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  if {[catch {read_liberty $::env(TRIAL_MODEL)} error]} {
    finish $title {} [list "Liberty not read: $error"]
  }
  if {[llength [get_lib_cells -quiet */txgb]] != 1} {
    finish $title {} [list "$::env(TRIAL_MODEL) has no cell txgb"]
  }
}
read_verilog $netlist_file
link_design txgb_pair

# PARASITICS
# The flat session reads one SPEF that joins each copy's extraction to the top's wires, since a
# copy's SPEF read with -path leaves the nets that cross its edge partly annotated.
set spef_note "none"
if {$role eq "flat"} {
  read_spef $::env(TRIAL_SPEF)
  set spef_note $::env(TRIAL_SPEF)
} elseif {$::env(TRIAL_TOP_SPEF) ne ""} {
  read_spef $::env(TRIAL_TOP_SPEF)
  set spef_note $::env(TRIAL_TOP_SPEF)
}

# CONSTRAINTS
set ::env(TRIAL_CORNER) $corner
if {[catch {read_sdc $sdc_file} error]} {
  finish $title {} [list "constraints not read: $error"]
}
set_propagated_clock [all_clocks]

# FIGURES
# Slack of the worst path, in ps, with the clock that checks it.
proc worst {side args} {
  set path_end [lindex [find_timing_paths -path_delay $side {*}$args] 0]
  if {$path_end eq ""} {
    error "no constrained $side path"
  }
  set clock [get_property $path_end endpoint_clock]
  set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
  return [list $clock [get_property $path_end slack]]
}

# The early or late arrival of a clock's rising edge at a pin.
proc clock_arrival {pin clock early} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $line -> low high]} {
      return [expr {$early ? $low : $high}]
    }
  }
  error "no arrival of $clock at [get_full_name $pin]"
}

# What the credit for clock reconvergence pessimism adds to the slack of the worst path to a
# pin, from report_checks, which prints it as a change of the required time. Flat timing takes
# it on the lane clock tree that data and forwarded clock share in a copy, and a timing model
# cannot, because the tree lies inside its arcs.
proc credit {side pin} {
  with_output_to_variable text [list report_checks -path_delay $side -to [get_ports $pin] -format full -digits 3]
  if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism$} $text -> value]} {
    error "no clock reconvergence line"
  }
  return [list "" [expr {$side eq "max" ? $value : -$value}]]
}

proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
}

# Each figure is "section port item check value", or a failure.
set figures {}
set failures {}
proc record {section port item check clock script} {
  if {[catch {uplevel 1 $script} result]} {
    lappend ::failures "$section $port $item $check: $result"
    return
  }
  lassign $result found value
  if {$clock ne "" && $found ne $clock} {
    lappend ::failures "$section $port $item $check: checked by $found, not $clock"
    return
  }
  lappend ::figures [list $section $port $item $check $value]
}

foreach port $ports {
  foreach pin [concat [bits ${port}_tl_data*] [bits ${port}_tl_ctrl*] [bits ${port}_tl_valid]] {
    record transport $port $pin setup core_clk {worst max -from [get_ports $pin]}
    record transport $port $pin hold core_clk {worst min -from [get_ports $pin]}
  }
  record output $port ${port}_tl_credit setup core_clk {worst max -to [get_ports ${port}_tl_credit]}
  record output $port ${port}_tl_credit hold core_clk {worst min -to [get_ports ${port}_tl_credit]}
}

record ring top u_port0->u_port1 setup ring_clk {worst max -through [get_pins u_port1/ring_in]}
record ring top u_port0->u_port1 hold ring_clk {worst min -through [get_pins u_port1/ring_in]}
record ring top ring_out setup ring_clk {worst max -to [get_ports ring_out]}
record ring top ring_out hold ring_clk {worst min -to [get_ports ring_out]}
record ring top ring_in setup ring_clk {worst max -from [get_ports ring_in]}
record ring top ring_in hold ring_clk {worst min -from [get_ports ring_in]}
foreach copy {u_port0 u_port1} {
  foreach control {ring_capture ring_shift ring_update} {
    record ring top $control->$copy setup ring_clk {worst max -from [get_ports $control] -through [get_pins $copy/$control]}
    record ring top $control->$copy hold ring_clk {worst min -from [get_ports $control] -through [get_pins $copy/$control]}
  }
}

foreach port $ports {
  foreach lane {0 1 2} {
    set clock ${port}_fwd$lane
    set forwarded [get_ports ${port}_lane${lane}_fwd_clk]
    record clock $port ${port}_lane${lane}_fwd_clk late "" {list "" [clock_arrival $forwarded $clock 0]}
    record clock $port ${port}_lane${lane}_fwd_clk early "" {list "" [clock_arrival $forwarded $clock 1]}
    set data [bits ${port}_lane${lane}_data*]
    if {[llength $data] != [expr {$lane == 2 ? 64 : 80}]} {
      lappend failures "lanes $port lane $lane has [llength $data] data pins"
    }
    foreach pin $data {
      record lanes $port $pin setup $clock {worst max -to [get_ports $pin]}
      record lanes $port $pin hold $clock {worst min -to [get_ports $pin]}
      record credit $port $pin setup "" {credit max $pin}
      record credit $port $pin hold "" {credit min $pin}
    }
  }
}

# Every top port must be timed, but for the clocks and the test controls held by case analysis.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set unconstrained {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {scan_en test_mode}} {
    continue
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {![llength [find_timing_paths -path_delay max $direction $port]]} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  lappend failures "[llength $unconstrained] ports unconstrained: [join [lrange $unconstrained 0 19] { }]"
}

# FLAT TIMING
if {$role eq "flat"} {
  # Nets without parasitics would time as ideal wires. The copies' dummy loads of the clock
  # tree leave outputs open, which time nothing.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] && $count} {
      lappend failures "$count drivers partly annotated"
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [get_ports -quiet $name]
      }
      if {![llength $driver]} {
        lappend failures "unannotated driver $name not found"
        continue
      }
      set net [get_nets -quiet -of_objects $driver]
      if {[llength $net] && ([sta::is_clock $driver] || [llength [get_ports -quiet -of_objects $net]])} {
        lappend bare $name
      }
    }
  }
  if {[llength $bare]} {
    lappend failures "[llength $bare] clock or port nets have no parasitics: [lrange $bare 0 9]"
  }
  set lines [lmap figure $figures {format "figure %s %s %s %s %.3f" {*}$figure}]
  lappend lines "" "netlists: $netlist_file, $::env(TRIAL_BLOCK_NETLIST) as u_port0 and u_port1" \
    "parasitics: $spef_note" "constraints: $sdc_file"
  finish $title $lines $failures
}

# MODEL AGAINST FLAT
set channel [open $::env(TRIAL_FLAT)]
set flat_lines [split [string trim [read $channel]] "\n"]
close $channel
if {[lindex $flat_lines end] ne "PASS"} {
  set causes [lmap line [lsearch -all -inline $flat_lines {FAIL *}] {string range $line 5 end}]
  finish $title {} [concat $causes [list "the flat session failed"]]
}
set flat {}
foreach line $flat_lines {
  if {[string match "figure *" $line]} {
    if {[llength $line] != 6 || ![string is double -strict [lindex $line 5]]} {
      finish $title {} [list "flat figure not understood: $line"]
    }
    dict set flat [lrange $line 1 4] [lindex $line 5]
  }
}
set model {}
foreach figure $figures {
  dict set model [lrange $figure 0 3] [lindex $figure 4]
}
foreach key [dict keys $flat] {
  if {![dict exists $model $key]} {
    lappend failures "no model figure for $key"
  }
}
# A lane window differs by the credit that flat timing takes on the copy's shared lane clock
# tree and the model cannot. That part is named, and the rest must be within the limit.
set differences {}
set residuals {}
foreach key [dict keys $model] {
  if {![dict exists $flat $key]} {
    lappend failures "no flat figure for $key"
    continue
  }
  if {[lindex $key 0] eq "credit"} {
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
  dict set differences $key $difference
  set residual $difference
  if {[lindex $key 0] eq "lanes"} {
    set credit_key [lreplace $key 0 0 credit]
    set residual [expr {$difference - ([dict get $model $credit_key] - [dict get $flat $credit_key])}]
    dict set residuals $key $residual
  }
  if {abs($residual) > $tolerance} {
    lappend failures [format "%s: model %.1f ps, flat %.1f ps, %+.1f ps apart, %+.1f ps beyond the clock credit, more than %.1f" \
      $key [dict get $model $key] [dict get $flat $key] $difference $residual $tolerance]
  }
}

# SUMMARY
# Per group of figures: the worst model and flat values, the spread of the model's values, and
# the largest difference with the figure that shows it.
proc summary {label section port item_pattern check} {
  set keys {}
  foreach key [dict keys $::differences] {
    lassign $key key_section key_port item key_check
    if {$key_section eq $section && $key_port eq $port && $key_check eq $check && [string match $item_pattern $item]} {
      lappend keys $key
    }
  }
  if {![llength $keys]} {
    lappend ::failures "no figures for $label"
    return [format "%-34s %s" $label "missing"]
  }
  set model_values [lmap key $keys {dict get $::model $key}]
  set flat_values [lmap key $keys {dict get $::flat $key}]
  set largest [lindex [lsort -real -decreasing -index 0 [lmap key $keys {
    list [expr {abs([dict get $::differences $key])}] $key
  }]] 0 1]
  set item [lindex $largest 2]
  return [format "%-34s %5d %9.1f %9.1f %9.1f %+9.1f  %s" $label [llength $keys] \
    [tcl::mathfunc::min {*}$model_values] [tcl::mathfunc::min {*}$flat_values] \
    [expr {[tcl::mathfunc::max {*}$model_values] - [tcl::mathfunc::min {*}$model_values]}] \
    [dict get $::differences $largest] $item]
}

set heading [format "%-34s %5s %9s %9s %9s %9s  %s" figure count model flat spread difference "at"]
set lines [list "TRANSPORT LINK" $heading]
foreach port $ports {
  foreach check {setup hold} {
    lappend lines [summary "$port tl inputs $check" transport $port * $check]
    lappend lines [summary "$port tl_credit $check" output $port * $check]
  }
}
lappend lines "" "RING" $heading
foreach item {u_port0->u_port1 ring_in ring_out ring_capture->* ring_shift->* ring_update->*} {
  foreach check {setup hold} {
    lappend lines [summary "[string trimright $item {>*-}] $check" ring top $item $check]
  }
}
lappend lines "" "FORWARDED CLOCKS" $heading
foreach port $ports {
  foreach lane {0 1 2} {
    foreach check {late early} {
      lappend lines [summary "$port fwd$lane arrival $check" clock $port ${port}_lane${lane}_fwd_clk $check]
    }
  }
}
lappend lines "" "LANE WINDOWS" $heading
foreach port $ports {
  foreach lane {0 1 2} {
    foreach check {setup hold} {
      lappend lines [summary "$port lane $lane $check" lanes $port ${port}_lane${lane}_data* $check]
      set group [dict filter $residuals script {key value} {
        expr {[lindex $key 1] eq $port && [lindex $key 3] eq $check && [string match ${port}_lane${lane}_data* [lindex $key 2]]}
      }]
      if {[dict size $group]} {
        set largest [lindex [lsort -real -decreasing -index 0 [lmap {key value} $group {list [expr {abs($value)}] $key}]] 0 1]
        lappend lines [format "%-34s %5s %9s %9s %9s %+9.1f  %s" "  beyond the clock credit" "" "" "" "" \
          [dict get $group $largest] [lindex $largest 2]]
      }
    }
  }
}

set largest [lindex [lsort -real -decreasing -index 0 [lmap key [dict keys $differences] {
  list [expr {abs([dict get $differences $key])}] $key
}]] 0 1]
lappend lines "" [format "largest difference: %+.1f ps, %s" [dict get $differences $largest] $largest] \
  "figures compared: [dict size $differences]" "" \
  "slack in ps against the trial constraints; clock arrivals at the top's pins from the source edge" \
  "worst: least value of the group, spread: its range in the model session" \
  "beyond the clock credit: a lane window's difference less the clock reconvergence credit that" \
  "  flat timing takes on the copy's lane clock tree and the model cannot" \
  [format "limit: %.1f ps either way" $tolerance] "model: $::env(TRIAL_MODEL)" "top parasitics: $spef_note" \
  "flat: $::env(TRIAL_FLAT)"

# The figures one by one, beside the report.
set channel [open [file rootname $report_file]_figures.txt w]
puts $channel [format "%-9s %-5s %-24s %-6s %9s %9s %10s %9s" section port item check model flat difference residual]
foreach key [lsort -dictionary [dict keys $differences]] {
  set residual [expr {[dict exists $residuals $key] ? [format %+9.2f [dict get $residuals $key]] : ""}]
  puts $channel [format "%-9s %-5s %-24s %-6s %9.2f %9.2f %+10.2f %9s" {*}$key [dict get $model $key] \
    [dict get $flat $key] [dict get $differences $key] $residual]
}
close $channel

finish $title $lines $failures
