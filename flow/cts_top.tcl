# ============================================================================
# cts_top.tcl : top clock tree balanced to the partitions
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow clock_balance.tcl]

load_checkpoint 5_place {slow typ fast}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock pins off the tree
# ----------------------------------------------------------------------------
# With the partitions on the net, the tree builder puts them and the clock
# gates on one macro tree and balances neither against the registers. The
# partitions get a tree of their own below.
set block          [ord::get_db_block]
set units          [$block getDbUnitsPerMicron]
set partition_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend partition_pins $pin
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Strip registers off the tree
# ----------------------------------------------------------------------------
# The ungated core_clk registers of the south strip hold every port
# register. On the register tree they sat at the ends of its branches, up
# to 115 ps after the mean at SS, so they get a tree of their own below.
set clock_port_net [[$block findBTerm clk] getNet]
set strip_top      [expr {($core_bottom + $south_strip) * $units}]
set strip_pins     {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] ne $clock_port_net} continue
  if {[[[$iterm getInst] getBBox] yMax] > $strip_top} continue
  lappend strip_pins $iterm
  $iterm disconnect
}
puts "strip registers: [llength $strip_pins]"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement


proc main_registers {} {
  global strip_pins
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || $iterm in $strip_pins} continue
    lappend pins $iterm
  }
  return $pins
}

# Registers below a tree node, through the buffers of the tree
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && $output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend sinks {*}[sinks_below [$output getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}





# Every load of a net but the kept ones moves behind a new buffer
proc buffer_loads {net keep master name x y} {
  global block
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $keep} { lappend moved $iterm }
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# A root buffer beside the port buffer, driving the given pins
proc root_for {name pins x y} {
  global block root_master clock_net
  set root [odb::dbInst_create $block $root_master ${name}_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  return $root
}

# ----------------------------------------------------------------------------
# Clock port buffer
# ----------------------------------------------------------------------------
# The long repair wire from the clock port to the tree loaded the port's
# driving cell with about 60 fF (190 ps slew, up to 200 ps at the first
# buffer), so the tree is driven from a buffer at the pin.
set root_master [[ord::get_db] findMaster $cts_root_buffer]
set root_width  [$root_master getWidth]
set port_box    [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x      [$port_box xMin]
set port_y      [expr {[$port_box yMax] + 2 * $units}]
set port_buffer [buffer_loads $clock_port_net {} $root_master clock_port_buffer $port_x $port_y]
set clock_net   [[$port_buffer findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Partition and strip trees
# ----------------------------------------------------------------------------
set partition_root [root_for partition_clock $partition_pins [expr {$port_x + $root_width}] $port_y]
clock_tree_synthesis -clk_nets partition_clock -root_buf $cts_root_buffer -buf_list $cts_buffers -wire_unit 20 \
  -apply_ndr none -dont_use_dummy_load -no_insertion_delay

set strip_root [root_for strip_clock $strip_pins [expr {$port_x + 2 * $root_width}] $port_y]
clock_tree_synthesis -clk_nets strip_clock -root_buf $cts_root_buffer -buf_list $cts_buffers -wire_unit 20 \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# The tree builder moves each root to the middle of its pins, which left
# the port buffer with 190 um of wire and the partition root 200 ps late.
# The roots go back beside the port buffer, and those wires and every
# other clock wire longer than clock_wire_reach get repeaters.
$partition_root setLocation [expr {$port_x + $root_width}] $port_y
$strip_root setLocation [expr {$port_x + 2 * $root_width}] $port_y
repair_clock_nets -max_wire_length $clock_wire_reach
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set partition_input [$partition_root findITerm A]
set strip_input     [$strip_root findITerm A]

# ----------------------------------------------------------------------------
# Partition pin balance
# ----------------------------------------------------------------------------
# The pins of the middle rows come about 70 ps before those of the outer
# rows. Each pin gets the delay buffers that best meet the latest pin at
# every corner.
sta::worst_slack_cmd max
set latest {}
foreach pin $partition_pins {
  dict for {corner time} [pin_arrivals $pin] {
    if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
      dict set latest $corner $time
    }
  }
}
foreach pin $partition_pins {
  set arrivals [pin_arrivals $pin]
  set gaps [dict map {corner time} $latest {expr {$time - [dict get $arrivals $corner]}}]
  delay_ahead $pin [chain_length $gaps]
}
puts "partition pins: $delay_count delay buffers"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated register match
# ----------------------------------------------------------------------------
# The tree builder leaves the gated registers about 35 ps before the
# ungated ones of the spine at SS. The earlier of its two branches gets a
# chain of delay buffers at its root.
set ungated_root [$block findInst clkbuf_regs_0_core_clk]
set gated_root   [$block findInst clkbuf_0_clk]
set ungated_pins [sinks_below [[$ungated_root findITerm Y] getNet]]
set gated_pins   {}
foreach iterm [main_registers] {
  if {$iterm ni $ungated_pins} { lappend gated_pins $iterm }
}
for {set round 0} {$round < $delay_rounds} {incr round} {
  set ungated [mean_arrivals $ungated_pins]
  set gated   [mean_arrivals $gated_pins]
  set gaps    [dict map {corner time} $ungated {expr {$time - [dict get $gated $corner]}}]
  puts "gated registers: round $round, ungated after the gated by [format_corners $gaps] ps"
  set count [chain_length $gaps]
  if {$count == 0} break
  delay_ahead [expr {$count > 0 ? [$gated_root findITerm A] : [$ungated_root findITerm A]}] [expr {abs($count)}]
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Strip latency match
# ----------------------------------------------------------------------------
# The strip tree is short, so its registers must meet the mean of the
# others. The earlier side gets a chain of delay buffers at its root.
set register_side [buffer_loads $clock_net [list $partition_input] $root_master register_clock_root \
  [expr {$port_x - $root_width}] $port_y]
set register_input [$register_side findITerm A]
set register_net   [[$register_side findITerm Y] getNet]
set main_side [buffer_loads $register_net [list $strip_input] $root_master main_clock_root \
  [expr {$port_x - 2 * $root_width}] $port_y]
set main_input [$main_side findITerm A]

estimate_parasitics -placement
set main_pins [main_registers]
for {set round 0} {$round < $delay_rounds} {incr round} {
  set main  [mean_arrivals $main_pins]
  set strip [mean_arrivals $strip_pins]
  set gaps  [dict map {corner time} $main {expr {$time - [dict get $strip $corner]}}]
  puts "strip clock: round $round, strip after the others by [format_corners [dict map {corner gap} $gaps {expr {-$gap}}]] ps"
  set count [chain_length $gaps]
  if {$count == 0} break
  delay_ahead [expr {$count > 0 ? $strip_input : $main_input}] [expr {abs($count)}]
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Partition latency match
# ----------------------------------------------------------------------------
# The registers' mean must sit the partitions' own insertion after their
# clock pins at each corner. The insertion is the mean register arrival
# that the partition's view states; the midpoint of the view's clock tree
# paths, taken before, read 445.5 ps at SS against a mean of 463.3 ps (R32).
proc place_on_estimates {iterm count} {
  delay_ahead $iterm $count
  detailed_placement
  estimate_parasitics -placement
}
match_partitions $partition_pins $register_input $partition_input place_on_estimates
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Output slot clock
# ----------------------------------------------------------------------------
# m_axis_tready's delays count from the registers' mean arrival, and the
# strip clocked the output slots' read select about 16 ps before it, which
# with the derates and two hold buffers missed setup by 5.4 ps (run R18).
# The registers that capture from m_axis_tready get delay buffers up to
# the mean at every corner.
set slot_pins {}
foreach cell [get_fanout -from [get_ports m_axis_tready] -endpoints_only -flat -only_cells] {
  set pin [$cell find_pin CLK]
  if {$pin eq "NULL" || $pin eq ""} continue
  lappend slot_pins [sta::sta_to_db_pin $pin]
}
set registers [register_means]
set slot_delays 0
foreach iterm $slot_pins {
  set arrivals [pin_arrivals $iterm]
  set gaps [dict map {corner time} $registers {expr {$time - [dict get $arrivals $corner]}}]
  set count [chain_length $gaps]
  if {$count > 0} {
    delay_ahead $iterm $count
    incr slot_delays $count
  }
}
puts "output slots: [llength $slot_pins] registers, $slot_delays delay buffers"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
free_test_ports
relax_test_ports
estimate_parasitics -placement
check_constraints

# Each partition pin's arrival and the top registers' mean, by corner.
# The pin plus the partition's own tree should meet the mean.
proc partition_balance {} {
  set lines {}
  dict for {corner figures} [register_latency core_clk] {
    set mean [lindex $figures 0]
    foreach pin [get_pins u_rx*/clk] {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set arrival [expr {[dict get $times core_clk $corner] * 1e12}]
      lappend lines [format "%-6s %-12s %8.1f %8.1f %8.1f" $corner [get_full_name $pin] $arrival $mean [expr {$mean - $arrival}]]
    }
  }
  return $lines
}

proc write_balance {file} {
  global out
  set handle [open $out/reports/$file w]
  puts $handle [format "%-6s %-12s %8s %8s %8s" corner pin pin_ps flops_ps after_pin_ps]
  puts $handle [join [partition_balance] "\n"]
  dict for {corner figures} [register_latency core_clk] {
    lassign $figures mean early late
    puts $handle [format "%-6s %-12s %8.1f %8.1f %8.1f" $corner core_clk $early $late [expr {$late - $early}]]
  }
  dict for {corner figures} [register_latency fab_clk] {
    lassign $figures mean early late
    puts $handle [format "%-6s %-12s %8.1f %8.1f %8.1f" $corner fab_clk $early $late [expr {$late - $early}]]
  }
  close $handle
}
write_balance partition_clock_tree.txt

# Registers that start or end a path at a data port, against the mean of
# their clock's registers, by corner. The scan enable and test mode are
# left out, since sign-off holds them by case analysis.
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} { lappend inputs $port }
  }
  set names {}
  foreach inst [get_fanout -from $inputs -endpoints_only -flat -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells] {
    dict set names [get_full_name $inst] 1
  }
  return $names
}

proc write_port_spread {file} {
  global out port_spread_limit
  set names  [port_register_names]
  set handle [open $out/reports/$file w]
  puts $handle [format "%-6s %-9s %9s %8s %8s %8s %8s %5s" corner clock registers mean_ps early_ps late_ps limit_ps over]
  foreach clock {core_clk fab_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set limit [dict get $port_spread_limit $clock]
    dict for {corner mean} $means {
      set offsets {}
      dict for {pin corners} $pins {
        if {![dict exists $names [get_full_name [$pin instance]]]} continue
        lappend offsets [expr {1e12 * ([dict get $corners $corner] - $mean)}]
      }
      set over 0
      foreach offset $offsets {
        if {abs($offset) > $limit} { incr over }
      }
      puts $handle [format "%-6s %-9s %9d %8.1f %8.1f %8.1f %8.1f %5d" $corner $clock [llength $offsets] \
        [expr {1e12 * $mean}] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $limit $over]
    }
  }
  close $handle
}
write_port_spread port_clock_spread.txt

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
repair_hold $hold_margin $hold_buffer_percent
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
write_balance partition_clock.txt
write_port_spread port_clock_spread_repaired.txt

report_stage cts
report_clock_stage cts [list delay_buffers $delay_count]
