# ============================================================================
# cts.tcl : clock tree, SRAM clock taps, timing repair
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow clock_common.tcl]

load_checkpoint 5_place {slow fast}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their pins are taken off here and tapped from the
# register tree below.
set block       [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend srams $inst
  [$inst findITerm $sram_clock_pin] disconnect
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The tree builder leaves a small gated net to its gate alone, and ICGx2
# gave such leaves up to 91 ps of slew at TT against the 60 ps limit, so
# every gate is upsized before the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICGx2_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
source [file join [pwd] flow scan_en_tree.tcl]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Non-default rules are left off, since repair after the tree stops on them
# (ODB-0445) on this kit. Dummy loads are left off too, because the tree
# builder stopped on its first one (CTS-0118, no physical master).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Late rising arrivals in ps from the clock arrival edges: of one pin at
# the slow corner, and of one pin by corner for register_arrivals. The
# path iterator reads the graph as it stands, so timing is brought up to
# date first.
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  foreach {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner
    if {$corner eq "slow"} { return [expr {$time * 1e12}] }
  }
  return ""
}

proc edge_latency {pin} {
  set corners {}
  foreach {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner
    dict set corners $corner [expr {$time * 1e12}]
  }
  return $corners
}

# Spread of the arrivals at the slow (0) or the fast (1) corner
proc spread_of {times index} {
  set values [lmap pair [dict values $times] {lindex $pair $index}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------
# A gated net with few, scattered registers got a leaf buffer whose
# registers spanned 115 um, and their slew at TT broke the 60 ps limit. Such a leaf
# is split at the median of its longer side, and the far half is driven by
# a copy of the buffer from the same parent net. This comes before the
# arrivals are balanced, since a split leaf arrives earlier.
set units [$block getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    } else {
      set sinks {}
      break
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue

  set points {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set span_x [expr {([lindex $xs end] - [lindex $xs 0]) / double($units)}]
  set span_y [expr {([lindex $ys end] - [lindex $ys 0]) / double($units)}]
  if {max($span_x, $span_y) <= $leaf_span_limit} continue

  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set far [lrange $points $half end]
  set sum_x 0
  set sum_y 0
  foreach point $far {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "clock leaf %s: %.1f x %.1f um, %d of %d loads moved to %s" \
    [$net getName] $span_x $span_y [llength $far] [llength $points] [$copy getName]]
  incr split_count
}
puts "clock leaves split: $split_count"

# ----------------------------------------------------------------------------
# Delay cells in the tree
# ----------------------------------------------------------------------------
# Delay is added in front of one input pin of the tree (a buffer, a clock
# gate or an SRAM tap) by a chain of cells that drive one pin each, placed
# beside it (clock_delay_cells). The cells slow down more from FF to SS
# than the tree does, so a chain is made for both corners: cells are added
# while they bring the worse of the two misses, each divided by its
# corner's weight, down.
proc chain_miss {need delay budgets} {
  set worst 0.0
  foreach n $need d $delay b $budgets {
    set worst [expr {max($worst, abs($n - $d) / $b)}]
  }
  return $worst
}

# The chain for a need at SS and FF (ps), as masters and delays; the
# weights (ps) weigh the two misses
proc delay_chain {need budgets} {
  global clock_delay_cells
  set chain {}
  set delay {0.0 0.0}
  while {1} {
    set best ""
    set miss [chain_miss $need $delay $budgets]
    foreach {master cell} $clock_delay_cells {
      set next [lmap d $delay c $cell {expr {$d + $c}}]
      set next_miss [chain_miss $need $next $budgets]
      if {$next_miss < $miss} {
        set miss $next_miss
        set best [list $master $cell $next]
      }
    }
    if {$best eq ""} break
    lappend chain [lindex $best 0] [lindex $best 1]
    set delay [lindex $best 2]
  }
  return $chain
}

# Cells of the chain, from the driving net to the pin, at (x, y). Returns
# the cells and the estimated delay at SS and FF.
proc insert_delay {iterm need budgets x y prefix} {
  set chain [delay_chain $need $budgets]
  if {![llength $chain]} { return [list {} {0.0 0.0}] }
  set masters {}
  set total {0.0 0.0}
  foreach {name cell_delay} $chain {
    lappend masters $name
    set total [lmap t $total c $cell_delay {expr {$t + $c}}]
  }
  return [list [insert_chain $iterm $masters $prefix $x $y] $total]
}

# Takes the cells of a chain out again and joins the pin to the net before it
proc remove_delay {iterm cells} {
  if {![llength $cells]} return
  set net [[[lindex $cells 0] findITerm A] getNet]
  $iterm disconnect
  foreach cell $cells {
    set out [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Register arrivals balanced
# ----------------------------------------------------------------------------
# The tree builder balances the gated subtrees against the register tree
# with its own delay model, and in R13 the gated subtrees landed from
# 383 to 496 ps against 441 to 482 ps for the ungated registers (a spread
# of 125 ps at SS), while each gated subtree spread less than 40 ps. So the
# arrivals are measured here at SS and FF, with the placement's wires, and
# every tree cell whose whole subtree arrives early gets the delay that
# brings its latest register closest to the target, the latest register of
# all. Delay goes as high in the tree as it can, so that few cells carry
# it, and the rounds fill in what the estimate left. The misses at SS and
# FF weigh by skew_weights: weighing FF by its budget (14 against 42 ps)
# padded SS past the target (49.7 ps of spread at SS and 24.6 at FF on the
# narrower placement), since the delay cells slow down more from FF to SS
# than the tree does, so SS leads and FF follows.
set skew_tolerance 3.0
set skew_rounds    4
set skew_weights   {1.0 1e9}

# Each tree cell (pad_subtree) gets what its latest register still lacks
# after the delay added above it
proc pad_to_target {iterm inst added} {
  global range skew_target skew_tolerance skew_cells skew_weights
  lassign [dict get $range $inst] smin smax fmin fmax
  set need [lmap t $skew_target l [list $smax $fmax] a $added {expr {$t - $l - $a}}]
  set below $added
  if {max([lindex $need 0], [lindex $need 1]) >= $skew_tolerance} {
    lassign [$inst getLocation] x y
    lassign [insert_delay $iterm $need $skew_weights $x $y clock_skew_delay] cells delay
    incr skew_cells [llength $cells]
    set below [lmap a $added d $delay {expr {$a + $d}}]
  }
  return $below
}

set clock_port_net [[$block findBTerm [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]] getNet]
estimate_parasitics -placement
set arrivals [register_arrivals edge_latency]
set skew_before [list [spread_of $arrivals 0] [spread_of $arrivals 1]]
set skew_target [list [tcl::mathfunc::max {*}[lmap p [dict values $arrivals] {lindex $p 0}]] \
  [tcl::mathfunc::max {*}[lmap p [dict values $arrivals] {lindex $p 1}]]]
set skew_cells 0
puts [format "register arrivals: spread %.1f ps at SS and %.1f ps at FF, target %.1f and %.1f ps" \
  {*}$skew_before {*}$skew_target]
for {set round 0} {$round < $skew_rounds} {incr round} {
  set range {}
  subtree_range $clock_port_net
  set before $skew_cells
  pad_subtree $clock_port_net {0.0 0.0} pad_to_target
  estimate_parasitics -placement
  set arrivals [register_arrivals edge_latency]
  puts [format "register arrivals, round %d: %d delay cells added, spread %.1f ps at SS and %.1f ps at FF" \
    $round [expr {$skew_cells - $before}] [spread_of $arrivals 0] [spread_of $arrivals 1]]
  if {$skew_cells == $before} break
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM is clocked sram_clock_lead ahead of the mean arrival at the
# flops that drive its inputs, so that its 50 ps hold needs few buffers.
# Every SRAM has a branch of its own: a buffer beside a net of an ungated
# tree buffer that arrives early enough (not a delay cell's net, whose
# subtree would feel the load), the wire to the pin channel, a delay chain
# chosen for this SRAM, and the tap buffer beside the clock pin. The chain
# is corrected from the measured arrival for tap_rounds rounds, and the
# best round is kept. Times are the slow corner's late rising arrivals.

# A tree cell whose chain of buffers and delay cells reaches the clock
# port, not a clock gate
proc on_root_tree {inst} {
  while {1} {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
}

set drivers {}
foreach cell [get_cells -quiet clkbuf_*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![on_root_tree $inst]} continue
  set arrival [clock_arrival [$cell find_pin Y]]
  if {$arrival eq ""} continue
  set box [$inst getBBox]
  lappend drivers [list $arrival [$box xMin] [$box yMin] [[$inst findITerm Y] getNet]]
}

# The latest tree net within reach that still leaves room for the branch:
# the head buffer, an Elmore estimate of the M5 wire, the tap buffer and
# tap_slack for the chain to correct.
set tap_slack 15.0
# The lead is judged at SS only, so its chain weighs the SS miss alone
set sram_budgets {1.0 1e9}
proc tap_source {tap_x tap_y target} {
  global drivers units sram_tap_reach tap_buffer_delay tap_slack
  set best ""
  foreach driver $drivers {
    lassign $driver arrival x y net
    set length [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($units)}]
    if {$length > $sram_tap_reach} continue
    set wire [expr {0.0193 * $length * (0.1716 * $length / 2 + 1.0)}]
    set branch [expr {$arrival + 2 * $tap_buffer_delay + $wire}]
    if {$branch > $target - $tap_slack} continue
    if {$best eq "" || $branch > [lindex $best 0]} {
      set best [list $branch $net $length $x $y]
    }
  }
  if {$best eq ""} {
    error "sram clock: no tree net within $sram_tap_reach um of ($tap_x, $tap_y) early enough for [format %.1f $target] ps"
  }
  return $best
}

proc sram_flops {name} {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set arrivals {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [$cell find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    set arrival [clock_arrival $clock_pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Every change to the netlist makes the next arrival update the whole
# timing graph, so each round measures all SRAMs before it changes any.
set master [[ord::get_db] findMaster $sram_tap_buffer]
set taps   {}
set index  0
set targets {}
foreach inst $srams {
  dict set targets $inst [expr {[sram_flops [$inst getName]] - $sram_clock_lead}]
}
foreach inst $srams {
  set name   [$inst getName]
  set target [dict get $targets $inst]

  # Tap site in the pin channel, clear of the halo
  set macro_box [$inst getBBox]
  set pin_box   [[$inst findITerm $sram_clock_pin] getBBox]
  set tap_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
  set offset    [expr {int(($macro_halo + 1.0) * $units)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set tap_x [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
  } else {
    set tap_x [expr {[$macro_box xMax] + $offset}]
  }

  lassign [tap_source $tap_x $tap_y $target] branch source length src_x src_y
  set head [odb::dbInst_create $block $master sram_clock_head_$index]
  $head setLocation $src_x $src_y
  $head setPlacementStatus PLACED
  set head_net [odb::dbNet_create $block sram_clock_head_net_$index]
  $head_net setSigType CLOCK
  [$head findITerm A] connect $source
  [$head findITerm Y] connect $head_net

  set buffer [odb::dbInst_create $block $master sram_clock_tap_$index]
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $head_net
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm $sram_clock_pin] connect $tap_net

  set pad [expr {$target - $branch}]
  lassign [insert_delay [$buffer findITerm A] [list $pad 0.0] $sram_budgets $tap_x $tap_y sram_clock_delay] cells delay
  dict set taps $name [dict create buffer $buffer head $head x $tap_x y $tap_y branch $branch \
    pad $pad cells $cells delay $delay source [$source getName] length $length best ""]
  incr index
}
global_connect

# Each round measures every SRAM against its flops, takes the miss of the
# branch's estimate (mostly its long wire) into the next estimate, and
# makes the chain for what is left; a branch that is late without a chain
# moves to an earlier tree net. The last round puts back the best branch.
for {set round 0} {$round <= $tap_rounds} {incr round} {
  estimate_parasitics -placement
  set misses {}
  set measured {}
  dict for {name tap} $taps {
    dict set measured $name [list [sram_flops $name] [clock_arrival [get_pins $name/$sram_clock_pin]]]
  }
  dict for {name tap} $taps {
    lassign [dict get $measured $name] flops arrival
    set target [expr {$flops - $sram_clock_lead}]
    set miss   [expr {$arrival - $target}]
    set head   [dict get $tap head]
    set input  [[dict get $tap buffer] findITerm A]
    set error  [expr {$arrival - [dict get $tap branch] - [lindex [dict get $tap delay] 0]}]
    lappend misses [format %.1f $miss]
    set best [dict get $tap best]
    if {$best eq "" || abs($miss) < abs([lindex $best 0])} {
      set best [list $miss [dict get $tap pad] [[$head findITerm A] getNet] [$head getLocation] \
        [dict get $tap length] [dict get $tap branch]]
      dict set taps $name best $best
    }
    if {$round == $tap_rounds} {
      # The best round's branch back
      lassign $best miss pad source location length branch
      if {$source ne [[$head findITerm A] getNet]} {
        [$head findITerm A] disconnect
        [$head findITerm A] connect $source
        $head setLocation {*}$location
        dict set taps $name source [$source getName]
        dict set taps $name length $length
        dict set taps $name branch $branch
      }
    } else {
      set pad [expr {$target - [dict get $tap branch] - $error}]
    }
    if {abs($pad - [dict get $tap pad]) < ($round < $tap_rounds ? 2.0 : 0.01)} continue
    remove_delay $input [dict get $tap cells]
    if {$pad < 0 && $round < $tap_rounds} {
      lassign [tap_source [dict get $tap x] [dict get $tap y] [expr {$target - $error}]] branch source length src_x src_y
      [$head findITerm A] disconnect
      [$head findITerm A] connect $source
      $head setLocation $src_x $src_y
      dict set taps $name source [$source getName]
      dict set taps $name length $length
      dict set taps $name branch $branch
      set pad [expr {$target - $branch - $error}]
    }
    lassign [insert_delay $input [list $pad 0.0] $sram_budgets [dict get $tap x] [dict get $tap y] sram_clock_delay] cells delay
    dict set taps $name pad $pad
    dict set taps $name cells $cells
    dict set taps $name delay $delay
  }
  puts "sram clock leads, round $round: misses $misses"
}
unset drivers
detailed_placement
estimate_parasitics -placement
set arrivals [register_arrivals edge_latency]
puts [format "register arrivals with the SRAM branches: spread %.1f ps at SS and %.1f ps at FF" \
  [spread_of $arrivals 0] [spread_of $arrivals 1]]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port delays now count from the mean register arrival, so the SDC is read
# again once the tree stands.
set ::clock_tree_built 1
read_constraints func
free_test_ports
relax_test_ports
estimate_parasitics -placement
check_constraints

set tap_report [open $out/reports/sram_clock_taps.txt w]
puts $tap_report [format "%-52s %8s %8s %7s %6s %6s %5s  %s" sram flops_ps sram_ps lead_ps wire_um pad_ps cells source]
dict for {name tap} $taps {
  set flops [sram_flops $name]
  set sram  [clock_arrival [get_pins $name/$sram_clock_pin]]
  puts $tap_report [format "%-52s %8.1f %8.1f %7.1f %6.1f %6.1f %5d  %s" $name $flops $sram [expr {$flops - $sram}] \
    [dict get $tap length] [lindex [dict get $tap delay] 0] [llength [dict get $tap cells]] [dict get $tap source]]
}
puts $tap_report [format "register spread before balancing %.1f ps at SS and %.1f ps at FF, %d delay cells added" \
  {*}$skew_before $skew_cells]
dict for {corner figures} [register_latency [get_name [lindex [all_clocks] 0]]] {
  lassign $figures mean early late
  puts $tap_report [format "register arrivals at %s: %.1f to %.1f ps, spread %.1f ps" $corner $early $late [expr {$late - $early}]]
}
close $tap_report

set timing_report $out/reports/cts_timing.txt
report_clock_latency -digits 1 > $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
puts "before repair: setup ss [corner_slack slow max] ps, hold ss [corner_slack slow min] ps, hold ff [corner_slack fast min] ps"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $repair_max_util
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization $repair_max_util
repair_hold $hold_margin 35
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set timing_report $out/reports/cts_repaired_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $timing_report
report_clock_latency -digits 1 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_tns >> $timing_report
report_wns >> $timing_report
report_worst_slack -min >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_design_area >> $timing_report

write_checkpoint 6_cts
report_stage cts
report_clock_stage cts
