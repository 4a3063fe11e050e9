# ============================================================================
# eco_skew.tcl : register clock skew rounds on the partition's routed database
# ============================================================================
# The tree stage balances the register arrivals on placement estimates, and
# the routed clock wires then spread them again: R24's routed partition read
# 76.0 ps at SS and 45.7 ps at FF against the specification's budget of 43
# and 27 ps, while the registers of one leaf buffer lay within 1 ps of each
# other (median) and the leaves' means spread from 480.6 to 556.0 ps at SS.
# The skew lies between subtrees, and is mended here on routed parasitics.
#
# Each round is a session of its own. It reads the previous round's routed
# database and extraction (the ECO's, 9_eco, for the first), measures every
# register clock pin's arrival at SS and FF, and puts a chain of delay cells
# in front of each tree cell whose whole subtree lies below the window that
# the latest register and the budget (less skew_margin) give, as high in
# the tree as the subtree's latest register allows, so that few cells carry
# it. The chain is chosen for both corners, since the delay cells slow down
# more from FF to SS than the tree does.
#
# The window's top is the latest register that no chain of these rounds
# delays, so that it stays where the tree put it. A chain's delay is taken
# from a table, and its real delay differs with the cell it drives and the
# place the legalizer gives it: in R40's first round the chains gave 11 ps
# less to 12 ps more than the table at SS, the most (61.2 ps for 49.0) in
# front of a lane's clock gate, whose registers became the latest and lifted
# the window by 12 ps, and by 22 ps over three rounds. So each round first
# measures every chain of the earlier rounds whose subtree now passes the
# window's top, and replaces it by the chain that the table, scaled by that
# chain's measured delay over its table delay, gives for the subtree's need
# without passing the top. Each SRAM whose clock lead over the
# flops that drive it has grown past lead_high then gets a chain in front
# of its tap buffer. The round routes the change and extracts it. The rounds
# stop when one changes no cell, or after max_rounds, and the last database
# becomes 9_skew; the hold pass (flow/eco.tcl from 9_skew to 9_hold) mends
# the hold that the later clocks take.
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow eco_access.tcl]
source [file join [pwd] flow eco_common.tcl]
source [file join [pwd] flow clock_common.tcl]

set skew_budget    {43.0 27.0}
set skew_margin    {5.0 4.0}
set skew_tolerance 2.0
set lead_target    40.0
set lead_high      52.0
set access_sites   2
set route_retries  2
set max_rounds     4

# A register made later takes that delay from the paths it launches, clock
# gating checks included. A chain leaves setup_floor of slack on each of
# them; 10 ps lets the smallest delay cell (20 ps at SS) onto the leaf of
# the canceller's state register, whose gating path had +31 ps (R31).
set setup_floor    10.0
set first_source   9_eco

if {![info exists ::env(ECO_SKEW_ROUND)]} {
  set from $first_source
  set round 0
  while {1} {
    set last [expr {$round >= $max_rounds}]
    exec env ECO_SKEW_ROUND=$round ECO_SKEW_FROM=$from ECO_SKEW_LAST=$last openroad -no_init -no_splash -exit \
      $root/flow/eco_skew.tcl >@ stdout 2>@ stderr
    set handle [open $out/reports/skew_r$round.txt]
    set text [read $handle]
    close $handle
    if {![regexp -line {^cells\s+([0-9]+)$} $text -> cells]} {
      error "eco skew: no cell count in reports/skew_r$round.txt"
    }
    if {$cells == 0} break
    set from 9_skew_r$round
    incr round
  }
  puts "eco skew: [expr {$round}] rounds with delay cells, 9_skew is $from"
  exit
}
set round  $::env(ECO_SKEW_ROUND)
set source $::env(ECO_SKEW_FROM)
set last   $::env(ECO_SKEW_LAST)
set stage  9_skew_r$round

load_clocked_checkpoint [expr {[info exists ::env(ECO_EXTRACT_FROM)] ? $::env(ECO_EXTRACT_FROM) : $source}]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_EXTRACT)]} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $out/$::env(ECO_EXTRACT).spef
  exit
}

# Worst setup slack in ps of the paths that each register launches, keyed
# like the arrivals, and the least of them below each tree cell
proc launch_slacks {times} {
  set slacks {}
  foreach iterm [dict keys $times] {
    dict set slacks $iterm [output_slack [$iterm getInst]]
  }
  return $slacks
}

proc output_slack {inst} {
  set worst 1e9
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc subtree_slack {net} {
  global slacks slack_below
  set result 1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set out [tree_output $inst]
      if {$out eq "NULL"} continue
      set slack [subtree_slack $out]
      dict set slack_below $inst $slack
    } elseif {[dict exists $slacks $iterm]} {
      set slack [dict get $slacks $iterm]
    } else {
      continue
    }
    set result [expr {min($result, $slack)}]
  }
  return $result
}

proc spread {times} {
  set result {}
  foreach index {0 1} {
    set values [lmap pair [dict values $times] {lindex $pair $index}]
    lappend result [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  return $result
}

# Deficit left after a delay of (ds df): the worse of the two corners'
# shortfall, each over its budget
proc deficit {need ds df} {
  global skew_budget
  lassign $need ns nf
  lassign $skew_budget bs bf
  return [expr {max(max(0.0, $ns - $ds) / $bs, max(0.0, $nf - $df) / $bf)}]
}

# A chain that lowers the deficit without passing the room at either corner
proc choose_chain {need room} {
  global clock_delay_cells
  set chain {}
  set delay {0.0 0.0}
  while {1} {
    set best ""
    set now [deficit $need {*}$delay]
    foreach {master cell} $clock_delay_cells {
      set next [lmap d $delay c $cell {expr {$d + $c}}]
      if {[lindex $next 0] > [lindex $room 0] || [lindex $next 1] > [lindex $room 1]} continue
      set value [deficit $need {*}$next]
      if {$value < $now - 1e-6} {
        set now $value
        set best [list $master $next]
      }
    }
    if {$best eq ""} break
    lappend chain [lindex $best 0]
    set delay [lindex $best 1]
  }
  return [list $chain $delay]
}

# The driven cell's delay before its first chain (a chain put in front of
# a chain cell drives the same cell as that chain)
proc record_sink {inst} {
  global sink_delays cell_delays
  set name [$inst getName]
  if {[dict exists $sink_delays $name] || ![dict exists $cell_delays $name]} return
  dict set sink_delays $name [dict get $cell_delays $name]
}

# Each tree cell (pad_subtree) whose subtree still lies below the window's
# floor gets the chain that brings it closest without passing the ceiling
# or taking the subtree's launch paths below setup_floor at SS. A cell whose
# chain was replaced this round keeps the replacement, which was chosen on
# the chain's measured delay, and passes the delay it removed down.
proc pad_to_window {iterm inst added} {
  global range window_low window_high skew_tolerance added_cells changed_nets round added_at
  global slack_below setup_floor limited fresh trimmed
  if {[dict exists $fresh $inst]} {
    dict set added_at $inst $added
    return $added
  }
  if {[dict exists $trimmed $inst]} {
    set added [lmap a $added t [dict get $trimmed $inst] {expr {$a - $t}}]
    dict set added_at $inst $added
    return $added
  }
  lassign [dict get $range $inst] smin smax fmin fmax
  lassign $added as af
  set need [list [expr {[lindex $window_low 0] - $smin - $as}] [expr {[lindex $window_low 1] - $fmin - $af}]]
  set room [list [expr {[lindex $window_high 0] - $smax - $as}] [expr {[lindex $window_high 1] - $fmax - $af}]]
  set setup_room [expr {[dict get $slack_below $inst] - $setup_floor - $as}]
  if {$setup_room < [lindex $room 0]} {
    if {max([lindex $need 0], [lindex $need 1]) >= $skew_tolerance} {
      lappend limited [format "%s need %.1f ps, setup room %.1f ps" [$inst getName] [lindex $need 0] $setup_room]
    }
    lset room 0 [expr {max(0.0, $setup_room)}]
  }
  set below $added
  if {max([lindex $need 0], [lindex $need 1]) >= $skew_tolerance} {
    lassign [choose_chain $need $room] chain delay
    if {[llength $chain]} {
      record_sink $inst
      lappend changed_nets [[$iterm getNet] getName]
      set cells [insert_chain $iterm $chain skew_r${round} {*}[[$iterm getInst] getLocation]]
      lappend added_cells {*}$cells
      set below [lmap a $added d $delay {expr {$a + $d}}]
    }
  }
  dict set added_at $inst $below
  return $below
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------
read_routed $source
set setup_before     [corner_slack slow max]
set hold_fast_before [corner_slack fast min]
set hold_slow_before [corner_slack slow min]
set arrivals [register_arrivals pin_corner_latency]
set slacks   [launch_slacks $arrivals]
lassign [spread $arrivals] smin smax fmin fmax
puts [format "eco skew: before round %d, SS %.1f to %.1f ps (%.1f), FF %.1f to %.1f ps (%.1f); setup ss %s, hold ss %s, hold ff %s" \
  $round $smin $smax [expr {$smax - $smin}] $fmin $fmax [expr {$fmax - $fmin}] $setup_before $hold_slow_before $hold_fast_before]
set clock_port_net [[$block findBTerm [get_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]] getNet]
set range {}
subtree_range $clock_port_net
set slack_below {}
subtree_slack $clock_port_net

# A chain also changes the wire from the driver to it and the delay of the
# tree cell that it drives: on a copy of R40's rounds a BUFx2 in front of
# clkbuf_leaf_123_clk_regs measured 29.7 ps at SS from its input to the
# leaf's input, while the wire to it took 11.0 ps where the wire to the
# leaf had taken 3.0, and the leaf, with a sharper input edge, 29.3 ps
# where it had taken 36.0; removed, it moved the leaf's registers by
# 30.6 ps. So the delay from the driver's output to each tree cell's
# output is read before any change, and kept (reports/skew_sinks.txt) for
# each cell the first time a chain is put in front of it; a chain's delay
# is then the same span with the chain, less the kept delay.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc corner_difference {to from} {
  set a [pin_corner_latency [iterm_pin $to]]
  set b [pin_corner_latency [iterm_pin $from]]
  return [list [expr {[dict get $a slow] - [dict get $b slow]}] [expr {[dict get $a fast] - [dict get $b fast]}]]
}
proc iterm_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# The output pin that drives an input pin's net, or the input pin itself
# where a port drives it
proc driver_output {iterm} {
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return $iterm
}
set cell_delays {}
foreach inst [dict keys $range] {
  if {[regexp {^skew_r[0-9]+_[0-9]+$} [$inst getName]]} continue
  set input [clock_input $inst]
  set output [output_iterm $inst]
  if {$input eq "NULL" || $output eq "NULL"} continue
  dict set cell_delays [$inst getName] [corner_difference $output [driver_output $input]]
}
set sinks_file $out/reports/skew_sinks.txt
set sink_delays {}
if {$round > 0} {
  set handle [open $sinks_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} { dict set sink_delays [lindex $line 0] [lrange $line 1 2] }
  }
  close $handle
}

# The window's top: the latest register (SS and FF) that no chain of these
# rounds delays
proc round_chain_cell {inst} {
  return [regexp {^skew_r[0-9]+_[0-9]+$} [$inst getName]]
}
proc free_latest {net} {
  global arrivals
  set result {-1e9 -1e9}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      if {[round_chain_cell $inst]} continue
      set out [tree_output $inst]
      if {$out eq "NULL"} continue
      set r [free_latest $out]
    } elseif {[dict exists $arrivals $iterm]} {
      set r [dict get $arrivals $iterm]
    } else {
      continue
    }
    set result [lmap a $result b $r {expr {max($a, $b)}}]
  }
  return $result
}
set free_top    [free_latest $clock_port_net]
set window_low  [lmap h $free_top b $skew_budget m $skew_margin {expr {$h - $b + $m}}]
# Where a corner's earliest register already lies above the floor, the
# budget leaves room over the top: there the top is the earliest register
# plus the budget less the margin. In R41's trial rounds the SS skew was
# 35.6 ps (budget 43) while the leaf clkbuf_2_3_0 of the preload chips lay
# 4.4 ps under the FF floor, and the smallest delay cell (20 ps at SS)
# would have passed the SS top by 0.4 ps.
set window_high [lmap h $free_top e [list $smin $fmin] b $skew_budget m $skew_margin {
  expr {max($h, $e + $b - $m)}
}]
puts [format "eco skew: round %d, window SS %.1f to %.1f ps, FF %.1f to %.1f ps (latest register without a chain %.1f and %.1f ps)" \
  $round [lindex $window_low 0] [lindex $window_high 0] [lindex $window_low 1] [lindex $window_high 1] {*}$free_top]

# SRAM clock leads at SS, measured before any change: the mean arrival at
# the flops that drive the SRAM's inputs, less the SRAM's own
proc sram_sources {inst} {
  global sram_clock_pin
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
  set flops {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set pin [$cell find_pin CLK]
    if {$pin eq "NULL" || $pin eq ""} continue
    set lat [pin_corner_latency $pin]
    if {[dict exists $lat slow]} { lappend flops [list [sta::sta_to_db_pin $pin] [dict get $lat slow]] }
  }
  set sram [dict get [pin_corner_latency [get_pins [$inst getName]/$sram_clock_pin]] slow]
  return [list $flops $sram]
}
set srams {}
set sram_slacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set srams $inst [sram_sources $inst]
  dict set sram_slacks $inst [output_slack $inst]
}

# Delay that this round adds at SS ahead of a clock pin: that of the
# nearest tree cell above it that the padding passed
proc added_above {iterm} {
  global added_at
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
    if {$driver eq ""} { return 0.0 }
    if {[dict exists $added_at $driver]} { return [lindex [dict get $added_at $driver] 0] }
    set net NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        set net [$term getNet]
      }
    }
  }
  return 0.0
}

set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
set added_cells {}
set changed_nets {}
set added_at {}
set limited {}
set lead_cells 0
set lead_report {}
# Table delay (SS FF) of a list of delay cell instances or masters
proc table_delay {masters} {
  global clock_delay_cells
  set delay {0.0 0.0}
  foreach master $masters {
    set delay [lmap d $delay c [dict get $clock_delay_cells $master] {expr {$d + $c}}]
  }
  return $delay
}

# Chains of the earlier rounds: each head (a round chain cell that no round
# chain cell drives), as a dict of its cells in order and the tree cell
# input that the last one drives
proc chain_driver {inst} {
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}
proc chain_head {inst} {
  if {![round_chain_cell $inst]} { return 0 }
  set driver [chain_driver $inst]
  return [expr {$driver eq "" || ![round_chain_cell $driver]}]
}
proc round_chains {} {
  global block
  set chains {}
  foreach inst [$block getInsts] {
    if {![chain_head $inst]} continue
    set cells [list $inst]
    set cell $inst
    while {1} {
      set sinks {}
      foreach term [[[$cell findITerm Y] getNet] getITerms] {
        if {[$term isInputSignal]} { lappend sinks $term }
      }
      if {[llength $sinks] != 1} { error "eco skew: chain cell [$cell getName] drives [llength $sinks] pins" }
      set sink [lindex $sinks 0]
      if {![round_chain_cell [$sink getInst]]} break
      set cell [$sink getInst]
      lappend cells $cell
    }
    dict set chains $inst [list $cells $sink]
  }
  return $chains
}

# Each chain whose own registers (those that no further round chain
# delays) pass the window's top by more than trim_slack at either corner,
# less what a replaced chain above it has taken out, is weighed, top down.
# Its measured delay over its table delay scales the table for the new
# chain, which is chosen for the subtree's need within the room below the
# top. The new chain is put in only where it lowers the worse of the
# subtree's passing of the top and its shortfall under the floor (each
# over its budget), since a chain a little over the top may hold the
# other corner above the floor; the delay it removes is recorded on the
# driven tree cell for the padding pass. Every chain is measured before
# any change.
set trim_slack  1.0
set trimmed     {}
set fresh       {}
set trim_report {}
set kept_chains 0
proc measure_chains {} {
  global chains measured owned sink_delays
  set chains [round_chains]
  set measured {}
  set owned {}
  dict for {head chain} $chains {
    lassign $chain cells sink
    set name [[$sink getInst] getName]
    if {[dict exists $sink_delays $name]} {
      set delay [corner_difference [output_iterm [$sink getInst]] [driver_output [$head findITerm A]]]
      set delay [lmap d $delay c [dict get $sink_delays $name] {expr {$d - $c}}]
    } else {
      set delay [corner_difference $sink [$head findITerm A]]
    }
    dict set measured $head $delay
    dict set owned $head [owned_latest [tree_output [$sink getInst]]]
  }
}

# Latest register (SS FF) below a net that no further round chain delays:
# the registers whose arrival a chain answers for alone
proc owned_latest {net} {
  global arrivals chains
  set result {-1e9 -1e9}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      if {[chain_head $inst]} continue
      set out [tree_output $inst]
      if {$out eq "NULL"} continue
      set r [owned_latest $out]
    } elseif {[dict exists $arrivals $iterm]} {
      set r [dict get $arrivals $iterm]
    } else {
      continue
    }
    set result [lmap a $result b $r {expr {max($a, $b)}}]
  }
  return $result
}

# The worse of a subtree's passing of the top (over) and its shortfall
# under the floor (under), at SS and FF, each over its budget
proc window_miss {over under} {
  global skew_budget
  set worst 0.0
  foreach o $over u $under b $skew_budget {
    set worst [expr {max($worst, max(0.0, $o) / $b, max(0.0, $u) / $b)}]
  }
  return $worst
}

proc trim_walk {net above} {
  global chains range
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $range $inst]} continue
    if {[dict exists $chains $inst]} {
      set sink [lindex [dict get $chains $inst] 1]
      set below [trim_chain $inst $above]
      trim_walk [tree_output [$sink getInst]] $below
    } else {
      trim_walk [tree_output $inst] $above
    }
  }
}

proc trim_chain {head above} {
  global chains measured owned range window_low window_high trim_slack trimmed fresh trim_report changed_nets added_cells round
  lassign [dict get $chains $head] cells sink
  lassign [dict get $range $head] smin smax fmin fmax
  lassign [dict get $owned $head] osmax ofmax
  set over [list [expr {$osmax - [lindex $above 0] - [lindex $window_high 0]}] \
                 [expr {$ofmax - [lindex $above 1] - [lindex $window_high 1]}]]
  if {max([lindex $over 0], [lindex $over 1]) <= $trim_slack} { return $above }
  set measure [dict get $measured $head]
  set masters [lmap cell $cells {[$cell getMaster] getName}]
  set table [table_delay $masters]
  set scale [lmap m $measure t $table {expr {$m / $t}}]
  # In table units: the need and the room of the subtree without this chain
  set need [list [expr {([lindex $window_low 0] - $smin + [lindex $above 0] + [lindex $measure 0]) / [lindex $scale 0]}] \
                 [expr {([lindex $window_low 1] - $fmin + [lindex $above 1] + [lindex $measure 1]) / [lindex $scale 1]}]]
  set room [list [expr {max(0.0, [lindex $measure 0] - [lindex $over 0]) / [lindex $scale 0]}] \
                 [expr {max(0.0, [lindex $measure 1] - [lindex $over 1]) / [lindex $scale 1]}]]
  lassign [choose_chain $need $room] chain delay
  set expected [lmap d $delay k $scale {expr {$d * $k}}]
  set removed  [lmap m $measure e $expected {expr {$m - $e}}]
  # Only a replacement that lowers the worse of the subtree's passing of
  # the top and its shortfall under the floor is made
  set under [list [expr {[lindex $window_low 0] - $smin + [lindex $above 0]}] \
                  [expr {[lindex $window_low 1] - $fmin + [lindex $above 1]}]]
  set now   [window_miss $over $under]
  set after [window_miss [lmap o $over r $removed {expr {$o - $r}}] [lmap u $under r $removed {expr {$u + $r}}]]
  if {$after >= $now - 1e-6} {
    lappend trim_report [format "%s over %.1f/%.1f ps: kept, %s would leave it %.1f/%.1f ps under the floor" \
      [[$sink getInst] getName] {*}$over [expr {[llength $chain] ? [join $chain +] : "no chain"}] \
      {*}[lmap u $under r $removed {expr {$u + $r}}]]
    incr ::kept_chains
    return $above
  }
  # Take the old chain out and put the new one in front of the same pin
  set input_net [[$head findITerm A] getNet]
  lappend changed_nets [$input_net getName]
  $sink disconnect
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  $sink connect $input_net
  if {[llength $chain]} {
    set new [insert_chain $sink $chain skew_r${round} {*}[[$sink getInst] getLocation]]
    lappend added_cells {*}$new
    foreach cell $new {
      dict set fresh $cell 1
      dict set range $cell [dict get $range [$sink getInst]]
    }
  }
  dict set trimmed [$sink getInst] $removed
  lappend trim_report [format "%s over %.1f/%.1f ps: measured %.1f/%.1f ps for %.1f/%.1f in the table, %s -> %s (%.1f/%.1f ps expected)" \
    [[$sink getInst] getName] {*}$over {*}$measure {*}$table [join $masters +] \
    [expr {[llength $chain] ? [join $chain +] : "none"}] {*}$expected]
  return [lmap a $above r $removed {expr {$a + $r}}]
}

if {!$last} {
  measure_chains
  global_route -start_incremental
  trim_walk $clock_port_net {0.0 0.0}
  puts "eco skew: round $round, [expr {[llength $trim_report] - $kept_chains}] chains over the window's top replaced, $kept_chains kept"
  foreach line $trim_report { puts "  $line" }
  pad_subtree $clock_port_net {0.0 0.0} pad_to_window
  puts "eco skew: round $round, [llength $added_cells] delay cells in [llength $changed_nets] chains"
  puts "eco skew: round $round, [llength $limited] tree cells held by setup"
  foreach line $limited { puts "  $line" }

  # Each SRAM whose lead, with this round's register delays, lies over
  # lead_high gets a chain in front of its tap buffer
  dict for {inst sources} $srams {
    lassign $sources flops sram
    set times [lmap flop $flops {expr {[lindex $flop 1] + [added_above [lindex $flop 0]]}}]
    set sram [expr {$sram + [added_above [$inst findITerm $sram_clock_pin]]}]
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram}]
    if {$lead <= $lead_high} continue
    set tap ""
    foreach iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
    }
    set tap_input [$tap findITerm A]
    set ceiling [expr {min($lead - $lead_target + 5.0,
                           [dict get $sram_slacks $inst] - $setup_floor - [added_above [$inst findITerm $sram_clock_pin]])}]
    lassign [choose_chain [list [expr {$lead - $lead_target}] 0.0] [list $ceiling 1e9]] chain delay
    if {![llength $chain]} continue
    lappend changed_nets [[$tap_input getNet] getName]
    set cells [insert_chain $tap_input $chain skew_sram_r${round} {*}[$tap getLocation]]
    lappend added_cells {*}$cells
    incr lead_cells [llength $cells]
    lappend lead_report [format "%s lead %.1f ps, %d cells (%.1f ps at SS) before %s" [$inst getName] $lead \
      [llength $cells] [lindex $delay 0] [$tap getName]]
  }
  puts "eco skew: round $round, $lead_cells delay cells at SRAM taps"
  foreach line $lead_report { puts "  $line" }
}

set handle [open $sinks_file w]
dict for {name delay} $sink_delays { puts $handle [list $name {*}$delay] }
close $handle

set handle [open $out/reports/skew_r$round.txt w]
puts $handle [format "%-12s %s" cells [expr {[llength $added_cells] + [llength $trim_report] - $kept_chains}]]
puts $handle [format "%-12s %s" lead_cells $lead_cells]
puts $handle [format "%-12s %.1f %.1f %.1f %.1f" before $smin $smax $fmin $fmax]
close $handle

# A round that changes no cell ends the stage: its source becomes 9_skew
if {![llength $added_cells] && [llength $trim_report] == $kept_chains} {
  if {!$last} { global_route -end_incremental }
  foreach suffix {odb def spef} {
    file copy -force $out/$source.$suffix $out/9_skew.$suffix
  }
  set handle [open $out/reports/skew_r0.txt]
  regexp -line {^before\s+(\S+) (\S+) (\S+) (\S+)$} [read $handle] -> smin0 smax0 fmin0 fmax0
  close $handle
  report_stage skew
  report_clock_stage skew [list rounds $round \
    skew_ss_before_ps [format %.1f [expr {$smax0 - $smin0}]] skew_ff_before_ps [format %.1f [expr {$fmax0 - $fmin0}]] \
    skew_ss_after_ps [format %.1f [expr {$smax - $smin}]] skew_ff_after_ps [format %.1f [expr {$fmax - $fmin}]]]
  puts [format "eco skew: 9_skew after %d rounds, register skew %.1f ps at SS and %.1f ps at FF (before %.1f and %.1f)" \
    $round [expr {$smax - $smin}] [expr {$fmax - $fmin}] [expr {$smax0 - $smin0}] [expr {$fmax0 - $fmin0}]]
  exit
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -instances [get_cells [lmap inst $added_cells {$inst getName}]] -left $access_sites -right $access_sites
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
eco_check_access $added_cells $access_sites

foreach name [lsort -unique $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt -verbose

route_eco $stage $route_retries
exec env ECO_SKEW_ROUND=$round ECO_SKEW_FROM=$source ECO_SKEW_LAST=$last ECO_EXTRACT=$stage ECO_EXTRACT_FROM=$stage \
  openroad -no_init -no_splash -exit $root/flow/eco_skew.tcl >@ stdout 2>@ stderr
