# ============================================================================
# route_global_top.tcl : the top's global route, repair on its parasitics
# ============================================================================
# The top's version of flow/route_global.tcl. The resizer's hold repair
# reroutes the changed nets after every move it weighs, and each reroute
# reads the overflow of the whole grid: on the top, 163 hold endpoints had
# taken over 90 minutes when a trial was stopped. Here hold is mended by
# delay cells sized from a table at each endpoint's pin (flow/hold_cells.tcl),
# with one reroute for all of them, in at most hold_rounds rounds. The
# targets are read on global-route parasitics and the cells inserted on
# placement estimates, since an insertion on global-route parasitics
# legalizes the whole design and reroutes at once.
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow eco_slew.tcl]
source [file join [pwd] flow hold_cells.tcl]
source [file join [pwd] flow vt_swap.tcl]

load_clocked_checkpoint 6_cts
check_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# Global routing stops on overflow that remains after its congestion
# iterations. Usage, overflow and wire length are read from its final
# congestion report.
proc route_figures {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> usage overflow] ||
      ![regexp {Total wirelength: ([0-9.]+)} $text -> length]} {
    error "global route: no congestion report found"
  }
  return [list usage_pct $usage overflow $overflow wire_um $length]
}

tee -variable route_log "global_route -congestion_report_file $out/reports/groute_congestion.rpt -verbose"
set route [route_figures $route_log]
estimate_parasitics -global_routing

set setup_before [corner_slack slow max]
set hold_before  [corner_slack fast min]
puts "after global route: setup ss $setup_before ps, hold ss [corner_slack slow min] ps, hold ff $hold_before ps"

# ----------------------------------------------------------------------------
# Hold targets
# ----------------------------------------------------------------------------
# Every endpoint under hold_margin at FF or SS, and under hold_margin plus
# block_hold_margin at a partition pin, since flat timing reads those worse
# than the partition views do. The shortfall is counted at FF; one at SS
# counts eco_slow_factor times less, as the cells are that much slower there.
proc partition_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

proc hold_targets {missing_only} {
  global hold_margin block_hold_margin eco_slow_factor
  set pins [dict create]
  set widest [expr {$hold_margin + $block_hold_margin}]
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
                   -endpoint_path_count 1 -slack_max $widest -sort_by_slack] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      dict set pins [get_full_name $pin] $pin
    }
  }
  set targets [dict create]
  set hold    [dict create]
  set setup   [dict create]
  dict for {name pin} $pins {
    set margin [expr {[partition_pin $pin] ? $widest : $hold_margin}]
    set fast [endpoint_slack $pin min fast]
    set slow [endpoint_slack $pin min slow]
    if {$missing_only && min($fast, $slow) >= 0} continue
    set shortfall [expr {max($margin - $fast, ($margin - $slow) / $eco_slow_factor)}]
    if {$shortfall <= 0} continue
    dict set targets $name $shortfall
    dict set hold    $name [expr {min($fast, $slow)}]
    dict set setup   $name [endpoint_slack $pin max slow]
  }
  return [list $targets $setup $hold]
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Only when the routed estimate misses, since each round reroutes the
# changed nets. The first round mends every endpoint under its margin, a
# further one only those that still miss hold.
set hold_rounds 2
set repaired 0
set hold_cells 0
set hold_short {}
if {$setup_before < 0 || $hold_before < 0 || [corner_slack slow min] < 0} {
  set repaired 1
  global_route -start_incremental
  # The design repair runs on placement estimates for the same reason as
  # the insertions below: on global-route parasitics each repeater it sized
  # rerouted its dirty nets at once, and it had run 25 minutes on R24's
  # views when it was stopped. Setup repair runs only on a setup miss.
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_max_util
  estimate_parasitics -global_routing
  if {[corner_slack slow max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $repair_max_util
  }
  for {set round 0} {$round < $hold_rounds} {incr round} {
    if {$round > 0} {
      global_route -start_incremental
    }
    lassign [hold_targets [expr {$round > 0}]] targets setup hold
    puts "groute: round $round, [dict size $targets] hold endpoints under their margin"
    if {[dict size $targets]} {
      # Each insertion closes an incremental parasitics update, which on
      # global-route parasitics legalizes the whole design and reroutes
      # (about a minute each on the top). On placement estimates it costs
      # nothing; the incremental route still marks the changed nets, and
      # they are rerouted once below.
      estimate_parasitics -placement
      lassign [insert_hold_cells $targets $setup $hold groute_hold_$round \
                 $out/reports/groute_hold_pins_$round.txt] count skipped
      incr hold_cells $count
      set hold_short $skipped
      puts "groute: round $round, $count delay cells, [llength $skipped] endpoints without, setup too short"
    }
    detailed_placement
    check_placement -verbose
    tee -variable route_log "global_route -end_incremental -congestion_report_file $out/reports/groute_congestion_repair.rpt -verbose"
    estimate_parasitics -global_routing
    puts "groute: after round $round: setup ss [corner_slack slow max] ps, hold ss [corner_slack slow min] ps, hold ff [corner_slack fast min] ps"
    if {![dict size $targets]} break
  }
  # The incremental route may print no congestion table; it stops on
  # overflow all the same.
  if {[catch {route_figures $route_log} figures]} {
    dict set route incremental "no report"
  } else {
    set route $figures
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $out/reports/groute_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing_report
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

write_checkpoint 7_groute
write_guides $out/7_groute.guide
report_stage groute
report_clock_stage groute [list {*}$route setup_before_repair_ps $setup_before hold_ff_before_repair_ps $hold_before \
  repaired $repaired hold_cells $hold_cells hold_short [llength $hold_short]]
