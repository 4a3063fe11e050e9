# ============================================================================
# post_cts.tcl : sessions and figures after the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# Hold repair may use the delay cells, which the don't-use list keeps from
# every other repair. Each gives about three buffers' delay in one cell, and
# with scan links to mend, plain buffers ran past the buffer limit.
proc repair_hold {margin percent} {
  global repair_max_util
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  set block_pins [block_hold_margin on]
  repair_timing -hold -hold_margin $margin -max_utilization $repair_max_util -max_buffer_percent $percent
  block_hold_margin off $block_pins
  set_dont_use $delay_cells
}

# Hold into a hardened block reads block_hold_margin worse in flat timing
# than on its timing view (its clock tree is derated there, and the view's
# arcs are not), so repair holds the blocks' clock pins to that much more
# hold uncertainty. Reports and sign-off keep the specified uncertainty.
proc block_hold_margin {state {pins {}}} {
  global block_hold_margin partition_master hold_uncertainty_ps
  if {![info exists block_hold_margin]} { return {} }
  if {$state eq "off"} {
    if {[llength $pins]} { unset_clock_uncertainty -hold $pins }
    return {}
  }
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $partition_master" *] -filter "name == clk"]
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {$hold_uncertainty_ps + $block_hold_margin}] $pins
  }
  return $pins
}

# Port delays count from the built tree's mean arrival.
proc load_clocked_checkpoint {name} {
  set ::clock_tree_built 1
  load_checkpoint $name {slow fast}
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Worst slack of one corner in ps, from the slack summary of its paths
proc corner_slack {corner path_delay} {
  tee -quiet -variable text "report_checks -path_delay $path_delay -scenes $corner -format slack_only"
  set worst ""
  foreach {match value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

# Mean, least and greatest register clock latency in ps, by corner
proc register_latency {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set figures {}
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
    }
    dict set figures $corner [list [expr {$mean * 1e12}] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  }
  return $figures
}

# Hold at both corners and the tree's latency, to the stage report and one
# line of the run log after the line of report_stage
proc report_clock_stage {stage {extra ""}} {
  global out design root
  set hold_slow [corner_slack slow min]
  set hold_fast [corner_slack fast min]
  set setup_fast [corner_slack fast max]
  lassign [dict get [register_latency core_clk] slow] latency early late
  set spread [expr {$late - $early}]

  set handle [open $out/reports/$stage.txt a]
  puts $handle [format "%-18s %.1f" hold_ss_ps $hold_slow]
  puts $handle [format "%-18s %.1f" hold_ff_ps $hold_fast]
  puts $handle [format "%-18s %.1f" setup_ff_ps $setup_fast]
  puts $handle [format "%-18s %.1f" latency_ss_ps $latency]
  puts $handle [format "%-18s %.1f" spread_ss_ps $spread]
  foreach {key value} $extra {
    puts $handle [format "%-18s %s" $key $value]
  }
  close $handle

  set notes [open [expr {[info exists ::env(NOTES)] ? $::env(NOTES) : "$root/build/flow_notes.txt"}] a]
  puts $notes [format "%s %-14s %-10s hold ss %6.1f ff %6.1f ps  latency %5.1f ps  spread %5.1f ps  %s" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M"] $design $stage $hold_slow $hold_fast \
    $latency $spread $extra]
  close $notes
}
