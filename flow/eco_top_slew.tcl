# ============================================================================
# eco_top_slew.tcl : slew rounds on the top's routed ECO database
# ============================================================================
# The top's ECO (flow/eco_top.tcl) splits each net over the slew limit once,
# with a buffer halfway between the driver and the far loads. On R25 seven
# pins stayed over 320 ps at SS: the new buffers' inputs on two scan
# pipeline nets of 226 um, whose INVx2 drivers still could not drive the
# first half, and pins whose nets the ECO's delay cells and reroutes had
# loaded. The partition's timing view gives its input pins no slew limit,
# so pins of the partitions' scan and test inputs at up to 504 ps were not
# counted at all; each drives the partition's standard cells, and this stage
# holds them to the cells' limit too.
#
# Each round is a session of its own that reads the previous round's
# routed database and extraction (the ECO's, 9_eco, for the first), splits
# each net that is over slew_target in the same way as the ECO, so that a
# net split before is split again nearer its driver, routes the change and
# extracts it. slew_target stands slew_margin under the limit, because a
# net's slew moves once the router has drawn the new wires.
#
# Each round also mends hold misses. The ECO gives delay cells only to
# endpoints under eco_skip_hold, and its detailed route redraws the whole
# top: in R35 three endpoints at 5.2 to 5.6 ps of hold at FF before the ECO
# fell to -3.6 to -0.05 ps on the ECO's extraction (a loader-to-spine net's
# wire delay went from 40.9 to 34.3 ps), and the final top kept -2.8 ps.
# Every endpoint under zero at FF or SS on the round's source extraction
# gets delay cells to its margin, as in the ECO (flow/hold_cells.tcl):
# eco_hold_margin for the top's own registers and eco_boundary_hold_margin
# for partition inputs. These files are read by the ECO stage too, so a
# change to them reruns the ECO and this stage after it.
#
# The rounds stop when no pin is over the limit and no endpoint misses
# hold; the stage fails when either is left after max_rounds, or when a
# round leaves a routing violation or lowers setup or hold below zero.
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow eco_slew.tcl]
source [file join [pwd] flow eco_access.tcl]
source [file join [pwd] flow eco_common.tcl]
source [file join [pwd] flow hold_cells.tcl]
source [file join [pwd] flow vt_swap.tcl]

set slew_limit_ps     320
set slew_margin_ps    20
set slew_target_ps    [expr {$slew_limit_ps - $slew_margin_ps}]
set access_sites      2
set route_retries     2
set max_rounds        3

# ----------------------------------------------------------------------------
# Rounds, each in a session of its own
# ----------------------------------------------------------------------------
if {![info exists ::env(ECO_SLEW_ROUND)]} {
  set from 9_eco
  for {set round 0} {$round < $max_rounds} {incr round} {
    exec env ECO_SLEW_ROUND=$round ECO_SLEW_FROM=$from openroad -no_init -no_splash -exit \
      $root/flow/eco_top_slew.tcl >@ stdout 2>@ stderr
    set from 9_slew_r$round
    set handle [open $out/reports/slew_r$round.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {^slew_pins_after\s+([0-9]+)} $text -> left]} {
      error "eco slew: no slew_pins_after in reports/slew_r$round.txt"
    }
    if {![regexp -line {^hold_misses_after\s+([0-9]+)} $text -> misses]} {
      error "eco slew: no hold_misses_after in reports/slew_r$round.txt"
    }
    if {$left == 0 && $misses == 0} break
  }
  if {$left > 0 || $misses > 0} {
    error "eco slew: $left pins over $slew_limit_ps ps and $misses endpoints under zero hold after $max_rounds rounds"
  }
  foreach suffix {odb def spef} {
    file copy -force $out/$from.$suffix $out/9_slew.$suffix
  }
  puts "eco slew: [expr {$round + 1}] rounds, 9_slew is $from"
  exit
}
set round             $::env(ECO_SLEW_ROUND)
set source_checkpoint $::env(ECO_SLEW_FROM)
set stage             9_slew_r$round

load_clocked_checkpoint [expr {[info exists ::env(ECO_EXTRACT_FROM)] ? $::env(ECO_EXTRACT_FROM) : $source_checkpoint}]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$::env(ECO_EXTRACT).spef
  exit
}

# Pins over the given limit in ps at any corner, as "pin slew" lines
proc slew_pins {limit_ps} {
  set_max_transition $limit_ps [current_design]
  tee -quiet -variable text "report_check_types -max_slew -violators"
  set pins {}
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {![dict exists $pins $name] || [dict get $pins $name] < $slew} {
      dict set pins $name $slew
    }
  }
  return $pins
}

proc print_slew_check {when pins limit_ps} {
  set worst 0
  dict for {pin slew} $pins { set worst [expr {max($worst, $slew)}] }
  set verdict [expr {[dict size $pins] ? "FAIL" : "PASS"}]
  puts [format "eco slew: %s, %d pins over %d ps, worst %.1f ps %s" $when [dict size $pins] $limit_ps $worst $verdict]
  dict for {pin slew} $pins {
    puts [format "  %-48s %7.1f ps" $pin $slew]
  }
}

# ----------------------------------------------------------------------------
# Before: the ECO's routed database on its own extraction
# ----------------------------------------------------------------------------
read_routed $source_checkpoint
set setup_before     [corner_slack slow max]
set hold_fast_before [corner_slack fast min]
set hold_slow_before [corner_slack slow min]
print_slew_check "before the round" [slew_pins $slew_limit_ps] $slew_limit_ps
set target_pins [slew_pins $slew_target_ps]
set nets [slew_nets]
puts "eco slew: [dict size $target_pins] pins on [llength $nets] nets over the target of $slew_target_ps ps;\
  setup ss $setup_before ps, hold ss $hold_slow_before ps, hold ff $hold_fast_before ps"

if {[dict size $target_pins] && ![llength $nets]} {
  error "eco slew: [dict size $target_pins] pins over the target, but no net found for them"
}

# Hold misses: endpoints under zero at FF or SS, other than ports, each
# with its shortfall to its margin (FF, or SS counted eco_slow_factor times
# less). The pins are read from each list of path ends before any slack
# query, since a query frees the path ends of the one before.
proc hold_misses {} {
  set pins [dict create]
  foreach corner {fast slow} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
                   -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}
proc hold_margin_of {pin} {
  global eco_hold_margin eco_boundary_hold_margin
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    return $eco_boundary_hold_margin
  }
  return $eco_hold_margin
}
set hold_targets [dict create]
set hold_now     [dict create]
set hold_setup   [dict create]
dict for {name pin} [hold_misses] {
  set fast [endpoint_slack $pin min fast]
  set slow [endpoint_slack $pin min slow]
  set margin [hold_margin_of $pin]
  dict set hold_targets $name [expr {max($margin - $fast, ($margin - $slow) / $eco_slow_factor)}]
  dict set hold_now     $name [expr {min($fast, $slow)}]
  dict set hold_setup   $name [endpoint_slack $pin max slow]
}
puts "eco slew: [dict size $hold_targets] endpoints under zero hold at FF or SS"

set report $out/reports/${stage}_nets.txt
if {![llength $nets] && ![dict size $hold_targets]} {
  puts "eco slew: nothing to repair, the routed database passes unchanged"
  set handle [open $report w]
  puts $handle "no net over $slew_target_ps ps"
  close $handle
  set handle [open $out/reports/${stage}_hold.txt w]
  puts $handle "no endpoint under zero hold"
  close $handle
  write_checkpoint $stage
  write_def $out/$stage.def
  file copy -force $out/$source_checkpoint.spef $out/$stage.spef
  report_stage slew_r$round
  set handle [open $out/reports/slew_r$round.txt a]
  puts $handle [format "%-18s %s" slew_pins_after 0]
  puts $handle [format "%-18s %s" hold_misses_after 0]
  close $handle
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set net_names [lmap net $nets {$net getName}]

global_route -start_incremental
set count [split_slew_nets $nets $eco_slew_buffer eco_slew_r$round $report]
puts "eco slew: $count buffers on [llength $nets] nets"
lassign [insert_hold_cells $hold_targets $hold_setup $hold_now eco_hold_r$round $out/reports/${stage}_hold.txt] \
  hold_count hold_skipped
puts "eco slew: $hold_count delay cells on [expr {[dict size $hold_targets] - [llength $hold_skipped]}] endpoints under zero hold"
if {[llength $hold_skipped]} {
  puts "eco slew: no delay cell on [join $hold_skipped {, }], setup too short"
}

# New cells are placed with access_sites free sites on either side, every
# other cell locked, as in the ECO (flow/eco_top.tcl).
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left $access_sites -right $access_sites
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_check_access $added $access_sites

# The split nets and every net of a new cell lose their wiring (a delay
# cell's input net lost the target pin); the new cells' output nets have
# none
set rerouted_nets [dict create]
foreach name $net_names {
  dict set rerouted_nets $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted_nets [$net getName] 1
  }
}
foreach name [dict keys $rerouted_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set rerouted [dict size $rerouted_nets]
puts "eco slew: [llength $added] cells added, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Route, in sessions of their own
# ----------------------------------------------------------------------------
set attempt [route_eco $stage $route_retries]
lassign [route_log_figures $stage $attempt] drc_count wire_length

# ----------------------------------------------------------------------------
# After: the routed round on its own extraction
# ----------------------------------------------------------------------------
exec env ECO_SLEW_ROUND=$round ECO_SLEW_FROM=$source_checkpoint ECO_EXTRACT=$stage ECO_EXTRACT_FROM=$stage openroad -no_init -no_splash -exit $root/flow/eco_top_slew.tcl \
  >@ stdout 2>@ stderr
# This session holds the same netlist as the routed database, so it reads
# that database's extraction.
read_routed $stage

set timing_report $out/reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
set_max_transition $slew_limit_ps [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

set setup_after     [corner_slack slow max]
set hold_fast_after [corner_slack fast min]
set hold_slow_after [corner_slack slow min]
set after_pins [slew_pins $slew_limit_ps]
print_slew_check "after the round" $after_pins $slew_limit_ps
set misses_after [hold_misses]
puts "eco slew: after the round, [dict size $misses_after] endpoints under zero hold at FF or SS"
set handle [open $out/reports/${stage}_hold.txt a]
puts $handle [format "%-48s %9s" "after the round" hold_ps]
foreach name [dict keys $hold_targets] {
  set pin [get_pins $name]
  puts $handle [format "%-48s %9.1f" $name [expr {min([endpoint_slack $pin min fast], [endpoint_slack $pin min slow])}]]
}
close $handle
set target_after [slew_pins $slew_target_ps]
puts "eco slew: after the round, [dict size $target_after] pins over the target of $slew_target_ps ps;\
  setup ss $setup_after ps, hold ss $hold_slow_after ps, hold ff $hold_fast_after ps, $drc_count routing violations, $wire_length um"

report_stage slew_r$round
set handle [open $out/reports/slew_r$round.txt a]
foreach {key value} [list buffers $count nets [llength $nets] rerouted $rerouted drc $drc_count wire_um $wire_length \
    slew_pins_before [dict size $target_pins] slew_pins_after [dict size $after_pins] \
    hold_targets [dict size $hold_targets] hold_cells $hold_count hold_misses_after [dict size $misses_after] \
    setup_ss_before_ps $setup_before setup_ss_after_ps $setup_after \
    hold_ff_before_ps $hold_fast_before hold_ff_after_ps $hold_fast_after \
    hold_ss_before_ps $hold_slow_before hold_ss_after_ps $hold_slow_after] {
  puts $handle [format "%-18s %s" $key $value]
}
close $handle

if {$drc_count > 0} {
  error "eco slew: $drc_count routing violations remain, see reports/${stage}_drc.rpt"
}
foreach {name before after} [list "setup at SS" $setup_before $setup_after \
                                  "hold at FF" $hold_fast_before $hold_fast_after \
                                  "hold at SS" $hold_slow_before $hold_slow_after] {
  if {$after < min(0.0, $before)} {
    error "eco slew: $name fell to $after ps (before: $before ps)"
  }
}
