# ============================================================================
# eco_top.tcl : routed hold and slew repair of the top
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow eco_slew.tcl]
source [file join [pwd] flow hold_cells.tcl]
source [file join [pwd] flow vt_swap.tcl]
source [file join [pwd] flow eco_access.tcl]
source [file join [pwd] flow eco_common.tcl]
source [file join [pwd] flow clock_balance.tcl]

# The extraction session (ECO_EXTRACT) may read another checkpoint
load_clocked_checkpoint [expr {[info exists ::env(ECO_EXTRACT_FROM)] ? $::env(ECO_EXTRACT_FROM) : "8_droute"}]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# The tree's delay buffers share their names with their output nets, and a
# SPEF reader takes such a net's nodes for the cell's pins, so those nets
# lose their parasitics (STA-1652). They get the final stage's suffix here.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
puts "eco_top: $renamed nets renamed"

# ----------------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches from the database, and the router
# then met 65,038 violations after a tenth of its first pass. The routed
# database is therefore extracted in a session of its own (ECO_EXTRACT),
# and this one reads its SPEF.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$::env(ECO_EXTRACT).spef
  exit
}

proc slew_violations {} {
  tee -quiet -variable text "report_check_types -max_slew -violators"
  return [regexp -all -line {\(VIOLATED\)} $text]
}

exec env ECO_EXTRACT=9_eco_before openroad -no_init -no_splash -exit $root/flow/eco_top.tcl >@ stdout 2>@ stderr
read_routed 9_eco_before
set setup_before     [corner_slack slow max]
set hold_before      [corner_slack fast min]
set hold_slow_before [corner_slack slow min]
set slew_before      [slew_violations]
puts "before repair: setup ss $setup_before ps, hold ss $hold_slow_before ps, hold ff $hold_before ps, $slew_before slew violations"

# ----------------------------------------------------------------------------
# Netlist snapshot
# ----------------------------------------------------------------------------
# Each net's pins with their cell, master and place, so that the nets whose
# wiring no longer fits are found after the repair
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Hold targets
# ----------------------------------------------------------------------------
# Partition inputs whose hold at FF falls short of eco_boundary_hold_margin
# on the routed parasitics, read before any cell is added. Each needs that
# margin, because flat timing reads these paths worse than the views do.
proc endpoint_slacks {pins path_delay corner} {
  sta::redirect_string_begin
  report_checks -path_delay $path_delay -scenes $corner -to $pins \
    -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1 -format end -digits 2
  set text [sta::redirect_string_end]
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) \(cor_rx\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} continue
    dict set slacks $pin $slack
  }
  return $slacks
}

set boundary_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend boundary_inputs [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
  }
}
set hold_fast  [endpoint_slacks $boundary_inputs min fast]
set setup_slow [endpoint_slacks $boundary_inputs max slow]
if {![dict size $hold_fast] || ![dict size $setup_slow]} {
  error "eco_top: no partition input found in the timing reports"
}

set targets [dict create]
dict for {pin slack} $hold_fast {
  if {$slack >= $eco_boundary_hold_margin} continue
  dict set targets $pin [expr {$eco_boundary_hold_margin - $slack}]
}
puts "eco_top: [dict size $targets] partition inputs below $eco_boundary_hold_margin ps of hold at FF"

# The top's own endpoints under eco_skip_hold (5 ps) at FF or SS, each
# mended to eco_hold_margin at FF, or at SS counted eco_slow_factor times
# less. With every endpoint under the margin, R25 would have taken 406
# cells. R25's routed tree clocked spine registers up
# to 131 ps after the loader's at FF, and 26 of them missed hold by up to
# 20.7 ps on the extracted parasitics, which the margins of global route
# had not foreseen.
set inner_targets [dict create]
set inner_hold    [dict create]
set inner_setup   [dict create]
# The pins are read from each list of path ends before any slack query,
# since a query frees the path ends of the one before.
set inner_pins [dict create]
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $eco_skip_hold -sort_by_slack] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    dict set inner_pins [get_full_name $pin] $pin
  }
}
dict for {name pin} $inner_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
  set fast [endpoint_slack $pin min fast]
  set slow [endpoint_slack $pin min slow]
  if {min($fast, $slow) >= $eco_skip_hold} continue
  set shortfall [expr {max($eco_hold_margin - $fast, ($eco_hold_margin - $slow) / $eco_slow_factor)}]
  if {$shortfall <= 0} continue
  dict set inner_targets $name $shortfall
  dict set inner_hold    $name [expr {min($fast, $slow)}]
  dict set inner_setup   $name [endpoint_slack $pin max slow]
}
puts "eco_top: [dict size $inner_targets] of the top's own endpoints below $eco_skip_hold ps of hold"

# ----------------------------------------------------------------------------
# Input register clocks
# ----------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival. The tree stage
# puts the registers that capture m_axis_tready at the mean and repairs
# their hold there, on placement estimates; routed, the strip clocked them
# about 20 ps before the mean at SS and FF (R30), so their input kept hold
# cells beyond its need and lost that much setup. Each register that
# captures from a data input with less than input_setup_window of setup
# at SS, and arrives before the mean, gets delay buffers towards the mean
# at every corner, as many as keep eco_hold_margin of hold at FF.
set input_setup_window 50.0
set input_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} { lappend input_ports $port }
}
set means [register_means]
set input_moves {}
foreach cell [get_fanout -from $input_ports -endpoints_only -flat -only_cells] {
  set clock_pin [$cell find_pin CLK]
  set data_pin  [$cell find_pin D]
  if {$clock_pin eq "NULL" || $clock_pin eq "" || $data_pin eq "NULL" || $data_pin eq ""} continue
  set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $times core_clk]} continue
  set setup [endpoint_slack $data_pin max slow]
  if {$setup >= $input_setup_window} continue
  set arrivals [dict map {corner time} [dict get $times core_clk] {expr {1e12 * $time}}]
  set count [chain_length [dict map {corner mean} $means {expr {$mean - [dict get $arrivals $corner]}}]]
  set hold [endpoint_slack $data_pin min fast]
  while {$count > 0 && $hold - $count * [dict get $delay_buffer_ps fast] < $eco_hold_margin} {
    incr count -1
  }
  if {$count <= 0} continue
  lappend input_moves [list [get_full_name $cell] $count $setup $hold [format_corners $arrivals] \
    [sta::sta_to_db_pin $clock_pin]]
}
puts "eco_top: [llength $input_moves] input registers before the mean ([format_corners $means] ps)"
foreach move $input_moves {
  puts [format "  %s: %d delay buffers, setup ss %.1f ps, hold ff %.1f ps, clock %s ps" {*}[lrange $move 0 4]]
}

# ----------------------------------------------------------------------------
# Slew targets
# ----------------------------------------------------------------------------
set slew_nets [slew_nets]
if {[llength $slew_nets] == 0 && $slew_before > 0} {
  error "eco_top: $slew_before slew violations, but no net found for them"
}

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------
# Any repair sends the detailed router over the whole top again, so a
# database without targets passes unchanged.
if {![dict size $targets] && ![dict size $inner_targets] && ![llength $slew_nets] && ![llength $input_moves] &&
    $setup_before >= 0} {
  puts "eco_top: nothing to repair, the routed database passes unchanged"
  write_checkpoint 9_eco
  write_def $out/9_eco.def
  file copy -force $out/9_eco_before.spef $out/9_eco.spef
  report_stage eco
  report_clock_stage eco [list skipped 1 setup_before_ps $setup_before hold_ff_before_ps $hold_before]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental

set delay_prefix eco_clock_delay
foreach move $input_moves {
  delay_ahead [lindex $move 5] [lindex $move 1]
}

# Setup: the delay cells on the worst path of each setup miss at SS are
# made smaller while the endpoints they drive keep their hold margins
# (flow/hold_cells.tcl). In R18 and R25 m_axis_tready missed setup through
# two HB4 cells that the tree stage's hold repair had put on its input.
proc eco_margin_of {pin} {
  global eco_hold_margin eco_boundary_hold_margin
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    return $eco_boundary_hold_margin
  }
  return $eco_hold_margin
}
set relaxed 0
if {$setup_before < 0} {
  set relaxed [relax_hold_cells eco_margin_of $out/reports/eco_relaxed_cells.txt]
  puts "eco_top: $relaxed delay cells made smaller, setup ss [corner_slack slow max] ps"
}

# Slew: the far loads of each net over the limit move behind a buffer
# halfway between the driver and those loads

set slew_count [split_slew_nets $slew_nets $eco_slew_buffer eco_slew $out/reports/eco_slew_nets.txt]
puts "eco_top: $slew_count buffers on [llength $slew_nets] nets over the slew limit"

# Hold: delay cells ahead of each target pin, sized for its shortfall by
# the hold that each cell gains at FF (flow/hold_cells.tcl)
lassign [insert_hold_cells $targets $setup_slow $hold_fast eco_hold $out/reports/eco_hold_pins.txt] \
  hold_count hold_skipped
puts "eco_top: $hold_count delay cells on [expr {[dict size $targets] - [llength $hold_skipped]}] partition inputs"
if {[llength $hold_skipped]} {
  puts "eco_top: no delay cell on [join $hold_skipped {, }], setup too short"
}
lassign [insert_hold_cells $inner_targets $inner_setup $inner_hold eco_hold_inner \
  $out/reports/eco_hold_inner.txt] inner_count inner_skipped
puts "eco_top: $inner_count delay cells on [expr {[dict size $inner_targets] - [llength $inner_skipped]}] of the top's own endpoints"
if {[llength $inner_skipped]} {
  puts "eco_top: no delay cell on [join $inner_skipped {, }], setup too short"
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
# Every cell that was there before is locked while the legalizer places
# the new ones, each with access_sites free sites on either side. With one
# site, R25's router stopped on a flop's D pin beside a new cell
# (DRT-1231), so the partition ECO's two sites and its check apply here.
set access_sites 2
set locked {}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added [$inst getName]
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco_top: [llength $added] cells added"
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left $access_sites -right $access_sites
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_check_access [lmap name $added {$block findInst $name}] $access_sites

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
set pins_after [net_pins]
set rerouted 0
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_top: $rerouted nets rerouted"

global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt -verbose

# Detailed route, in sessions of their own
set route_retries 2
set attempt [route_eco 9_eco $route_retries]
lassign [route_log_figures 9_eco $attempt] drc_count wire_length

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The routed database in a session of its own; this session's netlist is
# the same, so it reads that SPEF.
exec env ECO_EXTRACT=9_eco ECO_EXTRACT_FROM=9_eco openroad -no_init -no_splash -exit $root/flow/eco_top.tcl >@ stdout 2>@ stderr
read_routed 9_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing_report $out/reports/eco_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

# Partition inputs after the repair, against the margin
set hold_after [endpoint_slacks $boundary_inputs min fast]
set short {}
set handle [open $out/reports/eco_hold_pins_after.txt w]
puts $handle [format "%-24s %9s %9s" pin before_ps after_ps]
dict for {pin slack} $targets {
  set after [expr {[dict exists $hold_after $pin] ? [dict get $hold_after $pin] : "none"}]
  puts $handle [format "%-24s %9.1f %9s" $pin [dict get $hold_fast $pin] $after]
  if {$after eq "none" || $after < $eco_boundary_hold_margin} { lappend short $pin }
}
close $handle

# The top's own targets after the repair, against hold itself
set inner_short {}
set handle [open $out/reports/eco_hold_inner_after.txt w]
puts $handle [format "%-48s %9s %9s" pin before_ps after_ps]
dict for {pin slack} $inner_targets {
  set pin_object [get_pins $pin]
  set after [expr {min([endpoint_slack $pin_object min fast], [endpoint_slack $pin_object min slow])}]
  puts $handle [format "%-48s %9.1f %9.1f" $pin [dict get $inner_hold $pin] $after]
  if {$after < 0} { lappend inner_short $pin }
}
close $handle

set setup_after     [corner_slack slow max]
set hold_after_fast [corner_slack fast min]
set hold_after_slow [corner_slack slow min]
set slew_after      [slew_violations]
puts "after repair: setup ss $setup_after ps, hold ss $hold_after_slow ps, hold ff $hold_after_fast ps, $slew_after slew violations, [llength $short] targets below the margin"

report_stage eco
report_clock_stage eco [list drc $drc_count wire_um $wire_length added [llength $added] \
  slew_buffers $slew_count delay_cells $hold_count inner_cells $inner_count inner_short [llength $inner_short] relaxed $relaxed rerouted $rerouted targets_short [llength $short] \
  setup_before_ps $setup_before hold_ff_before_ps $hold_before slew_before $slew_before slew_after $slew_after]
if {$drc_count > 0} {
  error "eco route: $drc_count violations remain, see reports/9_eco_drc.rpt"
}
