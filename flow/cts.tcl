# ============================================================================
# cts.tcl : clock tree, SRAM clock taps, timing repair
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]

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
# SRAM clock taps
# ----------------------------------------------------------------------------
# Each SRAM is hung on the ungated register tree so that it is clocked
# about sram_clock_lead ahead of the mean arrival at the flops that drive
# its inputs, and its 50 ps hold needs few buffers. Times are the slow
# corner's late rising arrivals.
proc clock_arrival {pin} {
  # The path iterator reads the graph as it stands, so timing is brought
  # up to date first.
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  foreach {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner
    if {$corner eq "slow"} { return [expr {$time * 1e12}] }
  }
  return ""
}

# A buffer whose chain of buffers reaches the clock port, not a clock gate
proc on_root_tree {inst} {
  while {1} {
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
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
foreach cell [get_cells clkbuf_*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![on_root_tree $inst]} continue
  set arrival [clock_arrival [$cell find_pin Y]]
  if {$arrival eq ""} continue
  set box [$inst getBBox]
  lappend drivers [list $arrival [$box xMin] [$box yMin] [[$inst findITerm Y] getNet]]
}

# Every SRAM gets a buffer of its own beside its clock pin, so the pin sees
# a short wire whatever the distance to the tree. The buffer input takes
# the tree net, one SRAM to a net, whose driver arrival plus an Elmore
# estimate of the M5 wire lands closest to the target. The estimate runs
# short on long wires, so each SRAM's miss is measured and half of it taken
# off its next aim, for a few rounds, and the best round's net is kept.
proc tap_choice {tap_x tap_y aim used} {
  global drivers units sram_tap_reach tap_buffer_delay
  set best ""
  foreach driver $drivers {
    lassign $driver arrival x y net
    if {[dict exists $used $net]} continue
    set length [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($units)}]
    if {$length > $sram_tap_reach} continue
    set wire [expr {0.0193 * $length * (0.1716 * $length / 2 + 1.0)}]
    set miss [expr {abs($arrival + $wire + $tap_buffer_delay - $aim)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $length]
    }
  }
  if {$best eq ""} {
    error "sram clock: no free tree net within $sram_tap_reach um of ($tap_x, $tap_y)"
  }
  return $best
}

set units  [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $sram_tap_buffer]
set taps   {}
set used   {}
set index  0
foreach inst $srams {
  set name   [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set arrivals {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [$cell find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    set arrival [clock_arrival $clock_pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  set flops  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$flops - $sram_clock_lead}]

  # Buffer site in the pin channel, clear of the halo
  set macro_box [$inst getBBox]
  set pin_box   [[$inst findITerm $sram_clock_pin] getBBox]
  set tap_y     [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset    [expr {int(($macro_halo + 1.0) * $units)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set tap_x [expr {[$macro_box xMin] - $offset - [$master getWidth]}]
  } else {
    set tap_x [expr {[$macro_box xMax] + $offset}]
  }

  set choice [tap_choice $tap_x $tap_y $target $used]
  dict set used [lindex $choice 1] 1
  set buffer [odb::dbInst_create $block $master sram_clock_tap_$index]
  $buffer setLocation $tap_x [expr {$tap_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block sram_clock_tap_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $choice 1]
  [$buffer findITerm Y] connect $tap_net
  [$inst findITerm $sram_clock_pin] connect $tap_net
  dict set taps $name [dict create buffer $buffer x $tap_x y $tap_y flops $flops target $target \
    aim $target choice $choice best_miss "" best_choice $choice]
  incr index
}
global_connect

for {set round 0} {$round < $tap_rounds} {incr round} {
  estimate_parasitics -placement
  set used {}
  dict for {name tap} $taps {
    set miss [expr {[clock_arrival [get_pins $name/$sram_clock_pin]] - [dict get $tap target]}]
    if {[dict get $tap best_miss] eq "" || abs($miss) < abs([dict get $tap best_miss])} {
      dict set taps $name best_miss $miss
      dict set taps $name best_choice [dict get $tap choice]
    }
    set aim [expr {[dict get $tap aim] - $miss / 2}]
    set choice [tap_choice [dict get $tap x] [dict get $tap y] $aim $used]
    dict set used [lindex $choice 1] 1
    dict set taps $name aim $aim
    dict set taps $name choice $choice
  }
  dict for {name tap} $taps {
    set input [[dict get $tap buffer] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $tap [expr {$round == $tap_rounds - 1 ? "best_choice" : "choice"}]] 1]
  }
}
# ----------------------------------------------------------------------------
# Wide leaf nets
# ----------------------------------------------------------------------------
# A gated net with few, scattered registers got a leaf buffer whose
# registers spanned 115 um, and their slew at TT broke the 60 ps limit. Such a leaf
# is split at the median of its longer side, and the far half is driven by
# a copy of the buffer from the same parent net.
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

unset drivers
detailed_placement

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
puts $tap_report [format "%-52s %8s %8s %7s %6s  %s" sram flops_ps sram_ps lead_ps wire_um net]
dict for {name tap} $taps {
  lassign [dict get $tap best_choice] miss net length
  set flops [dict get $tap flops]
  set sram  [clock_arrival [get_pins $name/$sram_clock_pin]]
  puts $tap_report [format "%-52s %8.1f %8.1f %7.1f %6.1f  %s" $name $flops $sram [expr {$flops - $sram}] $length [$net getName]]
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
