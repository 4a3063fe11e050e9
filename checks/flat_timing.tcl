# ============================================================================
# flat_timing.tcl : top and eight partitions timed flat in sta
# ============================================================================
set root      [pwd]
set kit       $::env(KIT)
set out       $::env(OUT)
set corner    $::env(CORNER)
set top_v     $::env(TOP_NETLIST)
set top_spef  $::env(TOP_SPEF)
set block_v   $::env(BLOCK_NETLIST)
set block_spef $::env(BLOCK_SPEF)
set instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) :
                     {u_rx0 u_rx1 u_rx2 u_rx3 u_rx4 u_rx5 u_rx6 u_rx7}}]
set report    $out/flat_timing_$corner.txt
set notes     {}

proc stop {reason} {
  global corner
  puts "flat_timing $corner: $reason FAIL"
  exit 1
}

set process [dict get {slow SS fast FF} $corner]
foreach file [list $top_v $block_v $block_spef] {
  if {![file exists $file]} { stop "$file does not exist" }
}
if {$top_spef eq "none"} {
  lappend notes "top wires not extracted"
} elseif {![file exists $top_spef]} {
  stop "$top_spef does not exist"
}
file mkdir $out

# Messages of one command, stopping on any warning or error
proc quiet {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} result]
  set messages [sta::redirect_string_end]
  if {$failed} { stop "$command: $result" }
  return $messages
}

proc warnings {messages} {
  return [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $messages]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The partition comes in as its netlist, so no partition Liberty is read.
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach lib [glob -nocomplain $kit/lib/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
  if {![file exists $kit/lib/$macro.lib]} { stop "$kit/lib/$macro.lib does not exist" }
  read_liberty $kit/lib/$macro.lib
}
read_verilog $block_v
read_verilog $top_v
# Taps and fill have no Liberty and link as empty black boxes.
set messages [quiet "link_design goshenite_cor"]
set messages [join [lsearch -all -inline -not -regexp [split $messages "\n"] \
  {module (TAPCELL|FILLER|DECAP)\w* not found}] "\n"]
if {[warnings $messages]} {
  puts $messages
  stop "link_design left warnings"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "cor_rx"} {
    stop "$instance is not an instance of cor_rx"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every line of every SPEF must be read, or a net keeps a wrong delay.
set unread 0
if {$top_spef ne "none"} {
  incr unread [warnings [quiet "read_spef $top_spef"]]
}
foreach instance $instances {
  incr unread [warnings [quiet "read_spef -path $instance $block_spef"]]
}
if {$unread} {
  lappend notes "$unread SPEF lines not read"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's functional SDC, with port delays against the built tree. The
# SRAMs inside the partitions keep the partition's wider derate, because
# their Liberty is a typical view only.
#
# Port delays count from the mean of the top's own registers, as in the
# top's run, where the partitions are macros and stay out of that mean.
# Their clock input is cut while the SDC is read and joined again after.
set block_clock [expr {[info exists ::env(BLOCK_CLOCK)] ? $::env(BLOCK_CLOCK) : "clk"}]
set cut {}
foreach instance $instances {
  set net [get_nets -quiet $instance/$block_clock]
  if {$net eq "" || [get_pins -quiet $instance/$block_clock] eq ""} {
    stop "$instance has no port $block_clock"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} { lappend cut $pin }
  }
}
if {[llength $cut] < [llength $instances]} { stop "$block_clock drives nothing inside a partition" }
set_disable_timing $cut

set ::clock_tree_built 1
set messages [quiet "read_sdc $root/constraints/goshenite_cor.func.sdc"]
if {[warnings $messages]} {
  puts $messages
  stop "the SDC left warnings"
}
set top_means [dict create]
foreach clock [all_clocks] {
  dict set top_means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

unset_disable_timing $cut
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]

# Every port delay must count from a top register
set constraints $out/flat_constraints_$corner.sdc
quiet "write_sdc -no_timestamp $constraints"
set handle [open $constraints]
set text [read $handle]
close $handle
set references [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{?([^\s\}\]]+)\}?\]} $line -> side clock]} continue
  if {![regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced bare]} {
    stop "a port delay of $clock does not count from the clock tree: $line"
  }
  dict set references $clock [string cat $braced $bare] 1
}
if {![dict size $references]} { stop "no port delay found in $constraints" }
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    foreach instance $instances {
      if {[string match $instance/* $pin]} {
        stop "$clock port delays count from $pin, inside $instance"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set boundary [get_pins -quiet [lmap instance $instances {string cat $instance /*}]]
if {![llength $boundary]} { stop "no partition pin found" }

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

set handle [open $report w]
puts $handle [format "%-22s %s" corner $corner]
puts $handle [format "%-22s %.1f ps" setup_wns $setup_wns]
puts $handle [format "%-22s %.1f ps" setup_tns $setup_tns]
puts $handle [format "%-22s %.1f ps" hold_wns $hold_wns]
puts $handle [format "%-22s %.1f ps" hold_tns $hold_tns]
foreach clock [dict keys $references] {
  puts $handle [format "%-22s %s" "${clock}_reference" [join [dict keys [dict get $references $clock]] " "]]
  puts $handle [format "%-22s %.1f ps" "${clock}_top_mean" [dict get $top_means $clock]]
  puts $handle [format "%-22s %.1f ps" "${clock}_all_mean" [mean_clock_arrival $clock]]
}
close $handle

# Worst paths through a partition pin, both ways across the boundary
set crossing {}
foreach {check side} {max setup min hold} {
  sta::redirect_string_begin
  report_checks -path_delay $check -through $boundary -group_path_count 5 -digits 1 -fields {slew capacitance}
  set text [sta::redirect_string_end]
  set handle [open $report a]
  puts $handle "\n$side across the partition boundary\n$text"
  close $handle
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} { stop "no $side path crosses the partition boundary" }
  lappend crossing $side [tcl::mathfunc::min {*}[lmap {line value} $slacks {set value}]]
}

# Each partition input, by the worst slack of the partition's own pins on
# its net, to weigh the partition views against the flat netlists
set inputs_report $out/flat_inputs_$corner.txt
set rows {}
foreach pin $boundary {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_full_name $pin]
  if {[string match */$block_clock $name]} continue
  set hold {}
  set setup {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $load direction] ne "input"} continue
    lappend hold [get_property $load slack_min]
    lappend setup [get_property $load slack_max]
  }
  if {![llength $hold]} continue
  lappend rows [list $name [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]]
}
if {![llength $rows]} { stop "no partition input has a load inside its partition" }
set handle [open $inputs_report w]
puts $handle [format "%-28s %10s %10s" pin hold_ps setup_ps]
foreach row [lsort -real -index 1 $rows] {
  puts $handle [format "%-28s %10.1f %10.1f" {*}$row]
}
close $handle

sta::redirect_file_append_begin $report
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_tns -digits 1
report_wns -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set figure [format "setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, crossing setup %.1f hold %.1f ps" \
  $setup_wns $setup_tns $hold_wns $hold_tns [dict get $crossing setup] [dict get $crossing hold]]
if {[llength $notes]} {
  append figure " ([join $notes {, }])"
}
set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 && !$unread ? "PASS" : "FAIL"}]
puts "flat_timing $corner: $figure $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
