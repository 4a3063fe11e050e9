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
# Each round also holds the registers' clock slew at TT to the
# specification's 60 ps, which the ECO's sessions (SS and FF) do not load.
# A session of its own at TT (flow/eco_clock_slew.tcl) lists the clock nets
# with a register clock pin over 55 ps, and each gets a twin of its buffer
# on the same input net, halfway to its far loads, which it then drives,
# as the partition's ECO does. In R35 one spine register stood 68 um from
# its leaf buffer (u_spine.g_rx[3].sample_line[29]_reg, 66.5 ps at TT),
# which sign-off failed.
#
# Registers that capture from a partition output read their hold about
# 10 ps worse in flat timing than on the partition views (R37), so each
# round also holds them to partition_launch_margin at FF and SS.
#
# Port paths: the flow's sessions load SS and FF together, and the SDC
# then counts each port delay from the register nearest the clock's mean
# arrival at both corners, while sign-off chooses it at each corner alone.
# In R35 sign-off's reference at SS was clocked 12.5 ps later (late
# arrival) than the flow's, so m_axis_tready into
# u_out_fifo.slot_valid[0]_reg read +11.9 ps of setup in the flow and
# -0.6 ps in sign-off, through two delay cells (HB4 and HB3, 158.6 ps at
# SS) that the tree stage's hold repair had put on the input while its
# endpoints kept 38 to 73 ps of hold at FF. Each round finds sign-off's
# reference at each corner (the register whose clock arrival, midway
# between early and late, lies nearest the mean at that corner alone),
# corrects the port paths' setup at SS and hold at FF by the difference of
# the two references' arrivals, and makes the delay cells on each input
# path under port_setup_target of corrected setup one size smaller at a
# time while every endpoint that the cell drives keeps its corrected hold
# at the margin, or its figure before where that is lower.
#
# The rounds stop when no pin is over the slew limit, no endpoint misses
# hold and no register clock pin is over 60 ps at TT; the stage fails when
# any is left after max_rounds, or when a round leaves a routing violation
# or lowers setup or hold below zero.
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
set clock_slew_limit  60.0
set clock_slew_target 55.0
set port_setup_target 10.0
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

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
    if {![regexp -line {^clock_slew_after\s+([0-9]+)} $text -> clock_left]} {
      error "eco slew: no clock_slew_after in reports/slew_r$round.txt"
    }
    if {$left == 0 && $misses == 0 && $clock_left == 0} break
  }
  if {$left > 0 || $misses > 0 || $clock_left > 0} {
    error "eco slew: $left pins over $slew_limit_ps ps, $misses endpoints under zero hold and $clock_left register clock pins over $clock_slew_limit ps at TT after $max_rounds rounds"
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
# Register clock slew at TT, in a session of its own
# ----------------------------------------------------------------------------
# Returns the clock nets with a register clock pin over clock_slew_target
# and the number of register clock pins over clock_slew_limit, from the
# list that flow/eco_clock_slew.tcl writes. That list also holds the
# partitions' clock pins, whose slew the partition views bound and whose
# arrival the tree stage balanced; they are left out here, as sign-off
# leaves them out of the registers' clock slew.
proc clock_slew_session {checkpoint list_file} {
  global openroad root out clock_slew_target clock_slew_limit
  exec env CLOCK_SLEW_CHECKPOINT=$checkpoint CLOCK_SLEW_SPEF=$out/$checkpoint.spef \
    CLOCK_SLEW_TARGET=$clock_slew_target CLOCK_SLEW_LIST=$list_file \
    $openroad -no_init -no_splash -exit [file join $root flow eco_clock_slew.tcl] >@ stdout 2>@ stderr
  set nets {}
  set over 0
  set net ""
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^net (\S+)$} $line -> net]} continue
    if {[regexp {^\s+(\S+) ([0-9.]+)$} $line -> name slew]} {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {$net ni $nets} { lappend nets $net }
      if {$slew > $clock_slew_limit} { incr over }
    } elseif {[string trim $line] ne ""} {
      error "eco slew: unread line in $list_file: $line"
    }
  }
  close $handle
  return [list $nets $over]
}

# Each listed clock net gets a twin of its buffer on the buffer's input
# net, halfway between the buffer and the centroid of the loads in the far
# half of the net's reach, and the twin drives those loads.
proc split_clock_leaves {nets prefix report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  set log   [open $report w]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "clock slew: $name is not a net of the routed database" }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      if {[$iterm isInputSignal]}  { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      error "clock slew: $name has no cell driver or fewer than two loads"
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]]} {
      error "clock slew: $name is driven by [$buffer getName] ([$master getName]), not by a clock buffer"
    }
    set input_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
    }
    if {$input_net eq "" || $input_net eq "NULL"} { error "clock slew: [$buffer getName] has no input net" }
    lassign [pin_xy $driver] driver_x driver_y
    set reach 0
    foreach load $loads {
      lassign [pin_xy $load] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [pin_xy $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < $reach / 2} continue
      lappend far $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round(($sum_x / double([llength $far]) + $driver_x) / 2.0)}]
    set y [expr {round(($sum_y / double([llength $far]) + $driver_y) / 2.0)}]
    set twin [odb::dbInst_create $block $master ${prefix}_$count]
    set twin_net [odb::dbNet_create $block ${prefix}_net_$count]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
      if {[$iterm isInputSignal]}  { $iterm connect $input_net }
      if {[$iterm isOutputSignal]} { $iterm connect $twin_net }
    }
    foreach load $far {
      $load disconnect
      $load connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts $log [format "%-40s %8.1f um  %d of %d loads  %s_%d (%s, twin of %s) at %.1f %.1f" \
      $name [expr {$reach / double($units)}] [llength $far] [llength $loads] $prefix $count \
      [$master getName] [$buffer getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr count
  }
  close $log
  return $count
}

# ----------------------------------------------------------------------------
# Port references as sign-off chooses them
# ----------------------------------------------------------------------------
# Late or early arrival in ps of the rising edge of clock at a clock pin at
# one corner
proc pin_arrival {pin clock corner side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} { error "eco slew: no $side arrival of $clock at [get_full_name $pin] at $corner" }
  return [expr {1e12 * [dict get $times $key]}]
}

# For core_clk: the flow's reference pin, sign-off's at SS and at FF, and
# the offsets by which sign-off's port paths read worse than the flow's:
# setup at SS (the late arrivals' difference) and hold at FF (the early
# arrivals')
proc reference_offsets {clock} {
  set flow_pin ""
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set flow_pin $::clock_arrival::chosen($key)
  }
  if {$flow_pin eq ""} { error "eco slew: the SDC chose no reference pin for $clock" }
  lassign [::clock_arrival::measure $clock] name pins means
  set chosen [dict create]
  foreach corner {slow fast} {
    set best ""
    set best_off 1e9
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock $corner]} continue
      set off [expr {abs([dict get $rising $clock $corner] - [dict get $means $corner])}]
      if {$off < $best_off || ($off == $best_off && [get_full_name $pin] < [get_full_name $best])} {
        set best $pin
        set best_off $off
      }
    }
    if {$best eq ""} { error "eco slew: no register of $clock at $corner" }
    dict set chosen $corner $best
  }
  set setup_off [expr {[pin_arrival [dict get $chosen slow] $clock slow max] - [pin_arrival $flow_pin $clock slow max]}]
  set hold_off  [expr {[pin_arrival $flow_pin $clock fast min] - [pin_arrival [dict get $chosen fast] $clock fast min]}]
  return [list $flow_pin [dict get $chosen slow] [dict get $chosen fast] $setup_off $hold_off]
}

# Setup at SS of the worst path from a data input port to each endpoint, as
# sign-off reads it: endpoint pin name -> {slack path}
proc port_setup {ports offset} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -from $ports -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack] {
    set name [get_full_name [$end pin]]
    if {[dict exists $found $name]} continue
    dict set found $name [list [expr {1e12 * [$end slack] - $offset}] $end]
  }
  return $found
}

# Hold of a load at FF and SS, the FF figure lowered by the offset where a
# port launches one of its paths (both corners' worst, as loads_hold)
proc corrected_hold {load hold_off} {
  set fast [endpoint_slack $load min fast]
  set slow [endpoint_slack $load min slow]
  return [expr {min($fast - max(0.0, $hold_off), $slow)}]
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
proc add_hold_target {name pin margin} {
  global hold_targets hold_now hold_setup eco_slow_factor
  set fast [endpoint_slack $pin min fast]
  set slow [endpoint_slack $pin min slow]
  set shortfall [expr {max($margin - $fast, ($margin - $slow) / $eco_slow_factor)}]
  if {$shortfall <= 0} return
  dict set hold_targets $name $shortfall
  dict set hold_now     $name [expr {min($fast, $slow)}]
  dict set hold_setup   $name [endpoint_slack $pin max slow]
}
dict for {name pin} [hold_misses] {
  add_hold_target $name $pin [hold_margin_of $pin]
}
puts "eco slew: [dict size $hold_targets] endpoints under zero hold at FF or SS"

# The top's registers that capture from a partition output read their hold
# about 10 ps worse in flat timing of both netlists than on the partition
# views: on R37's final top, u_spine.chain_data[39]_reg read +5.5 ps at SS
# here and -4.3 ps flat, u_spine.chain_data[236]_reg +8.8 ps at FF and
# -1.1 ps flat, scan_pipe_out[16]_reg +8.4 ps at SS and -2.2 ps flat. Each
# such endpoint under partition_launch_margin at FF or SS gets delay cells
# to that margin.
set partition_launch_margin 20.0
set partition_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend partition_outputs [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
  }
}
set launched [dict create]
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -through $partition_outputs -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max $partition_launch_margin -sort_by_slack] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} continue
    dict set launched [get_full_name $pin] $pin
  }
}
set launched_count 0
dict for {name pin} $launched {
  set known [dict exists $hold_targets $name]
  add_hold_target $name $pin $partition_launch_margin
  if {!$known && [dict exists $hold_targets $name]} { incr launched_count }
}
puts "eco slew: $launched_count endpoints launched by a partition under $partition_launch_margin ps of hold at FF or SS"

# The partition inputs keep the ECO's eco_boundary_hold_margin at FF here
# too, since the views read their hold better than flat timing does and
# the ECO's reroute moves them: on R43's first final top u_rx7/smp_q[7],
# which the ECO had not listed, read +18.4 ps at FF on the views and
# -4.2 ps in flat timing of both netlists.
set boundary_count 0
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $eco_boundary_hold_margin -sort_by_slack] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
  set name [get_full_name $pin]
  set known [dict exists $hold_targets $name]
  add_hold_target $name $pin $eco_boundary_hold_margin
  if {!$known && [dict exists $hold_targets $name]} { incr boundary_count }
}
puts "eco slew: $boundary_count partition inputs under $eco_boundary_hold_margin ps of hold at FF"

lassign [clock_slew_session $source_checkpoint $out/reports/${stage}_clock_slew_before.txt] clock_nets clock_over
puts "eco slew: [llength $clock_nets] clock nets with a register clock pin over $clock_slew_target ps at TT, $clock_over pins over $clock_slew_limit ps"

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} { lappend data_inputs $port }
}
lassign [reference_offsets core_clk] flow_reference slow_reference fast_reference setup_offset hold_offset
puts [format "eco slew: core_clk port reference %s in the flow; sign-off's %s at SS (late arrival %+.1f ps against the flow's) and %s at FF (early arrival %+.1f ps)" \
  [get_full_name $flow_reference] [get_full_name $slow_reference] $setup_offset [get_full_name $fast_reference] [expr {-$hold_offset}]]
set port_short [dict create]
dict for {name entry} [port_setup $data_inputs $setup_offset] {
  if {[lindex $entry 0] < $port_setup_target} { dict set port_short $name [lindex $entry 0] }
}
set port_worst_before 1e9
dict for {name entry} [port_setup $data_inputs $setup_offset] {
  set port_worst_before [expr {min($port_worst_before, [lindex $entry 0])}]
}
puts [format "eco slew: %d port endpoints under %.1f ps of setup at SS as sign-off reads it, worst %.1f ps" \
  [dict size $port_short] $port_setup_target $port_worst_before]

# Setup misses anywhere, the stream's outputs behind read_slot's select
# tree among them, read before any change
set setup_short [llength [vt_swap::ends max slow $port_setup_target 2000]]
puts [format "eco slew: %d endpoints under %.1f ps of setup at SS" $setup_short $port_setup_target]

set report $out/reports/${stage}_nets.txt
if {![llength $nets] && ![dict size $hold_targets] && ![llength $clock_nets] && ![dict size $port_short] && !$setup_short} {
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
  puts $handle [format "%-18s %s" clock_slew_after 0]
  puts $handle [format "%-18s %.2f" port_setup_ss_ps $port_worst_before]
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

# A net whose far half holds many loads needs drive more than reach: in
# R43's first slew round the select net of the output slots' read (net3252,
# 31.5 um, 82 loads) gave 66 of them to a BUFx4, which drove 62.3 fF at
# 214.9 ps of slew in 94.0 ps, and the stream's outputs behind it fell from
# over +10 to -25.3 ps of setup at SS. Such a net gets eco_slew_wide_buffer.
set eco_slew_wide_loads  24
set eco_slew_wide_buffer BUFx12_ASAP7_75t_L
proc far_loads {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal]}  { lappend loads $iterm }
  }
  if {$driver eq ""} { return [llength $loads] }
  lassign [pin_xy $driver] driver_x driver_y
  set reach 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set far 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) >= $reach / 2} { incr far }
  }
  return $far
}

global_route -start_incremental
set count 0
set lines {}
foreach net $nets {
  set master [expr {[far_loads $net] > $eco_slew_wide_loads ? $eco_slew_wide_buffer : $eco_slew_buffer}]
  set prefix eco_slew_r${round}_$count
  incr count [split_slew_nets [list $net] $master $prefix $report]
  set handle [open $report]
  append lines [string map [list " ${prefix}_0 " " ${prefix}_0 $master "] [read $handle]]
  close $handle
}
set handle [open $report w]
puts -nonewline $handle $lines
close $handle
puts "eco slew: $count buffers on [llength $nets] nets"
lassign [insert_hold_cells $hold_targets $hold_setup $hold_now eco_hold_r$round $out/reports/${stage}_hold.txt] \
  hold_count hold_skipped
puts "eco slew: $hold_count delay cells on [expr {[dict size $hold_targets] - [llength $hold_skipped]}] hold targets"
if {[llength $hold_skipped]} {
  puts "eco slew: no delay cell on [join $hold_skipped {, }], setup too short"
}
set clock_count [split_clock_leaves $clock_nets eco_clk_r$round $out/reports/${stage}_clock_leaves.txt]
puts "eco slew: $clock_count clock leaves split by a twin buffer"

# Port paths: delay cells one size smaller, largest first, on the worst
# path of each endpoint under the target, while every endpoint that the
# cell drives keeps its corrected hold at the margin or at its figure
# before where that is lower
proc setup_now {endpoint} {
  global data_inputs setup_offset
  set ends [find_timing_paths -path_delay max -scenes slow -from $data_inputs -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  return [expr {1e12 * [[lindex $ends 0] slack] - $setup_offset}]
}
set relaxed_cells {}
set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
unset_dont_use $delay_cells
set relax_log [open $out/reports/${stage}_port_cells.txt w]
puts $relax_log [format "port reference: flow %s, sign-off SS %s (late arrival %+.1f ps), FF %s (early arrival %+.1f ps)" [get_full_name $flow_reference] \
  [get_full_name $slow_reference] $setup_offset [get_full_name $fast_reference] [expr {-$hold_offset}]]
puts $relax_log [format "%-40s %-24s %-24s %9s %9s" cell before after setup_ps hold_ps]
foreach name [dict keys $port_short] {
  set endpoint [get_pins $name]
  set ends [find_timing_paths -path_delay max -scenes slow -from $data_inputs -to $endpoint -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} continue
  set cells {}
  foreach inst [vt_swap::path_instances [lindex $ends 0]] {
    set index [lsearch -exact $hold_cell_sizes [vt_swap::master_of $inst]]
    if {$index > 0} { lappend cells [list $index $inst] }
  }
  puts $relax_log "endpoint $name setup [format %.1f [setup_now $endpoint]] ps, [llength $cells] delay cells on its path"
  foreach item [lsort -integer -decreasing -index 0 $cells] {
    lassign $item index inst
    if {[setup_now $endpoint] >= $port_setup_target} break
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads  [get_fanout -from $output -endpoints_only -flat]
    set floors [dict create]
    foreach load $loads {
      dict set floors [get_full_name $load] [expr {min([corrected_hold $load $hold_offset], $eco_hold_margin)}]
    }
    while {$index > 0} {
      set before [lindex $hold_cell_sizes $index]
      set after  [lindex $hold_cell_sizes [expr {$index - 1}]]
      replace_cell $inst [lindex [get_lib_cells */$after] 0]
      set short 0
      set worst 1e9
      foreach load $loads {
        set hold [corrected_hold $load $hold_offset]
        set worst [expr {min($worst, $hold)}]
        if {$hold < [dict get $floors [get_full_name $load]]} { set short 1 }
      }
      if {$short} {
        replace_cell $inst [lindex [get_lib_cells */$before] 0]
        break
      }
      incr index -1
      if {[get_full_name $inst] ni $relaxed_cells} { lappend relaxed_cells [get_full_name $inst] }
      puts $relax_log [format "%-40s %-24s %-24s %9.1f %9.1f" [get_full_name $inst] $before $after [setup_now $endpoint] $worst]
      if {[setup_now $endpoint] >= $port_setup_target} break
    }
  }
}
close $relax_log
set_dont_use $delay_cells
puts "eco slew: [llength $relaxed_cells] delay cells on port paths made smaller"

# Endpoints under the setup target take SLVT twins on their worst paths.
# A twin has the LVT cell's footprint and pins, so nothing moves and no
# net is rerouted.
set setup_swaps [vt_swap::setup $port_setup_target [expr {min(0.0, $hold_fast_before)}] 4]
vt_swap::write_log $out/reports/${stage}_vt_swaps.txt
puts "eco slew: $setup_swaps cells swapped to SLVT on paths under $port_setup_target ps of setup at SS"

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
# The split clock leaves lost their far loads, and a smaller delay cell
# has its pins elsewhere
foreach name $clock_nets {
  dict set rerouted_nets $name 1
}
foreach name $relaxed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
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
lassign [clock_slew_session $stage $out/reports/${stage}_clock_slew_after.txt] clock_nets_after clock_over_after
puts "eco slew: after the round, $clock_over_after register clock pins over $clock_slew_limit ps at TT"
lassign [reference_offsets core_clk] flow_reference slow_reference fast_reference setup_offset hold_offset
set port_worst_after 1e9
dict for {name entry} [port_setup $data_inputs $setup_offset] {
  set port_worst_after [expr {min($port_worst_after, [lindex $entry 0])}]
}
puts [format "eco slew: after the round, worst port setup at SS as sign-off reads it %.1f ps (before %.1f ps)" \
  $port_worst_after $port_worst_before]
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
    clock_leaves $clock_count clock_slew_before $clock_over clock_slew_after $clock_over_after \
    port_cells [llength $relaxed_cells] setup_swaps $setup_swaps port_setup_ss_before_ps [format %.2f $port_worst_before] \
    port_setup_ss_ps [format %.2f $port_worst_after] \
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
