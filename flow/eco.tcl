# ============================================================================
# eco.tcl : targeted timing repair of the routed database
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow post_cts.tcl]
source [file join [pwd] flow eco_slew.tcl]
source [file join [pwd] flow vt_swap.tcl]
source [file join [pwd] flow eco_access.tcl]
source [file join [pwd] flow eco_pass.tcl]

# ----------------------------------------------------------------------------
# Clock slew at the typical corner
# ----------------------------------------------------------------------------
# The specification bounds the registers' clock slew at TT, which this
# session does not load: a session of its own (flow/eco_clock_slew.tcl)
# lists the clock nets with a register clock pin above clock_slew_target,
# and checks the limit on the result at the end of the stage. In R19 one
# gated leaf of u_unload drove 9 of its 14 registers 50 um from its buffer
# (64.6 ps).
set clock_slew_limit  60.0
set clock_slew_target 55.0
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]

# The stage reads ECO_FROM and writes ECO_TO under the name ECO_NAME: the
# ECO proper (8_droute to 9_eco) and the hold pass after the skew rounds
# (9_skew to 9_hold, flow/eco_skew.tcl). flow/eco_route.tcl reads the same.
lassign [eco_names] eco_from eco_to eco_name

proc clock_slew_session {checkpoint spef list_file {limit ""}} {
  global openroad root clock_slew_target
  set settings [list CLOCK_SLEW_CHECKPOINT=$checkpoint CLOCK_SLEW_SPEF=$spef \
    CLOCK_SLEW_TARGET=$clock_slew_target CLOCK_SLEW_LIST=$list_file]
  if {$limit ne ""} {
    lappend settings CLOCK_SLEW_LIMIT=$limit
  }
  exec env {*}$settings $openroad -no_init -no_splash -exit [file join $root flow eco_clock_slew.tcl] >@ stdout 2>@ stderr
  set nets {}
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^net (\S+)$} $line match net]} {
      lappend nets $net
    }
  }
  close $handle
  return $nets
}

set clock_slew_nets [clock_slew_session $eco_from $out/$eco_from.spef $out/reports/${eco_name}_clock_slew_before.txt]
puts "eco: [llength $clock_slew_nets] clock nets with a register clock pin above $clock_slew_target ps at TT"

load_clocked_checkpoint $eco_from
foreach corner {slow fast} {
  read_spef -corner $corner $out/$eco_from.spef
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

proc slew_violations {} {
  tee -quiet -variable text "report_check_types -max_slew -violators"
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc worst_hold {} {
  return [expr {min([corner_slack fast min], [corner_slack slow min])}]
}

# Timing report of the stage, on whatever parasitics are loaded
proc report_eco_timing {} {
  global out eco_name
  set report $out/reports/${eco_name}_timing.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area >> $report
}

# The routed database goes on with its wiring and parasitics unchanged.
proc write_unrouted {figures} {
  global out clock_slew_limit eco_from eco_to eco_name
  write_checkpoint $eco_to
  write_def $out/$eco_to.def
  file copy -force $out/$eco_from.spef $out/$eco_to.spef
  report_eco_timing
  report_stage $eco_name
  report_clock_stage $eco_name $figures
  clock_slew_session $eco_to $out/$eco_to.spef $out/reports/${eco_name}_clock_slew_after.txt $clock_slew_limit
}

set setup_before     [corner_slack slow max]
set hold_before      [corner_slack fast min]
set hold_slow_before [corner_slack slow min]
set slew_before      [slew_violations]
puts "before repair: setup ss $setup_before ps, hold ss $hold_slow_before ps, hold ff $hold_before ps, $slew_before slew violations"

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------
# Flat timing at the top reads hold inside the partition 4 to 6 ps worse
# than the partition's own run, so hold counts as met from hold_floor up.
set hold_floor 6.0
if {$setup_before >= 0 && min($hold_before, $hold_slow_before) >= $hold_floor && $slew_before == 0 &&
    ![llength $clock_slew_nets]} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  write_unrouted [list skipped 1 setup_before_ps $setup_before hold_ff_before_ps $hold_before]
  exit
}

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# LVT and SLVT twins share footprint and pins, so the wiring stays valid.
# Setup is swapped to a small margin over zero, since the routed figures
# and sign-off's agreed within 0.1 ps on this block. Hold is left to the
# delay cells below: swapping clock leaves to SLVT gained 1.1 ps in R13
# and moved the SRAM leads of 183 leaves.
set eco_setup_target 2.0
set masters_start [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_start [$inst getName] [[$inst getMaster] getName]
}
set setup_swaps [vt_swap::setup $eco_setup_target [expr {min(0.0, $hold_before)}] 4]
set slew_swaps  [vt_swap::slew 0.0]
set swapped 0
set swap_log [open $out/reports/${eco_name}_vt_swaps.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_start $name] && [dict get $masters_start $name] ne $master} {
    puts $swap_log "$name [dict get $masters_start $name] $master"
    incr swapped
  }
}
close $swap_log
set slew_left     [slew_violations]
set setup_swapped [corner_slack slow max]
set hold_swapped  [worst_hold]
puts "eco: $swapped cells swapped ($setup_swaps setup, $slew_swaps slew tries kept); setup ss $setup_swapped ps, hold $hold_swapped ps, $slew_left slew violations"

# ECO_ROUTE=0 keeps the swapped database and its misses.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : 1}]
if {!$eco_route || ($setup_swapped >= 0 && $hold_swapped >= $hold_floor && $slew_left == 0 &&
                    ![llength $clock_slew_nets])} {
  if {$eco_route} {
    puts "eco: threshold swaps suffice, the wiring passes unchanged"
  } else {
    puts "eco: routed repair off (ECO_ROUTE=0), the swapped database passes with its wiring unchanged"
  }
  write_unrouted [list swapped $swapped setup_before_ps $setup_before hold_ff_before_ps $hold_before]
  exit
}

# ----------------------------------------------------------------------------
# Netlist snapshot
# ----------------------------------------------------------------------------
# Each net's pins with their cell, master and place, to find the nets
# whose wiring no longer fits after the repair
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pins_before [net_pins]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves over the TT target
# ----------------------------------------------------------------------------
# Each listed leaf's buffer gets a twin, driven from the same input net and
# placed among the leaf's far loads (those at least half the leaf's reach
# from the buffer), which it then drives over short wires. The far loads
# keep their number of buffer stages: a buffer in series ahead of them
# (a first version of this step) clocked them about 10 ps later, and the
# routed hold into them fell to -7.9 ps at FF. This comes first, so that
# the hold repair below sees the new arrivals.
proc split_clock_leaves {nets report} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set count  0
  set log    [open $report w]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock slew: $name is not a net of the routed database"
    }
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
    if {$input_net eq "" || $input_net eq "NULL"} {
      error "clock slew: [$buffer getName] has no input net"
    }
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
    set twin [odb::dbInst_create $block $master eco_clk_$count]
    set twin_net [odb::dbNet_create $block eco_clk_net_$count]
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
    puts $log [format "%-40s %8.1f um  %d of %d loads  eco_clk_%d (%s, twin of %s) at %.1f %.1f" \
      $name [expr {$reach / double($units)}] [llength $far] [llength $loads] $count \
      [$master getName] [$buffer getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
    incr count
  }
  close $log
  return $count
}

if {[llength $clock_slew_nets]} {
  set split [split_clock_leaves $clock_slew_nets $out/reports/${eco_name}_clock_leaves.txt]
  puts "eco: $split clock leaves above $clock_slew_target ps at TT split by a twin buffer"
}

# ----------------------------------------------------------------------------
# Slew and setup
# ----------------------------------------------------------------------------
# repair_design buffers only the nets over a limit, and in R19 it left one
# net of 54 loads at 340 ps, which then gets a buffer for its far half. Setup repair, if still
# needed, takes the worst endpoint alone for a few passes: at the default
# it works through every violating endpoint of the block.
if {$slew_left > 0} {
  repair_design -slew_margin 5 -max_utilization $repair_max_util
  set nets [slew_nets]
  if {[llength $nets]} {
    set split [split_slew_nets $nets BUFx4_ASAP7_75t_L eco_slew $out/reports/${eco_name}_slew_nets.txt]
    puts "eco: $split buffers on nets that repair_design left over the slew limit"
  }
}

set setup_passes 5
if {[corner_slack slow max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes $setup_passes \
    -skip_gate_cloning -skip_buffer_removal -max_utilization $repair_max_util
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Only endpoints under hold_floor at FF or SS are mended, each up to the
# design's hold_margin. A margin over the whole block took 1,455 endpoints
# and 1,512 buffers in R13. Each endpoint gets a delay cell right at its pin,
# so that no other load of the net is slowed. The cell is sized up from
# HB1 while the endpoint is short and keeps its setup, and a second one
# follows only if HB4 is not enough.
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_chain        2
set hold_setup_spare  40.0

proc endpoint_hold {pin} {
  return [expr {min([endpoint_slack $pin min fast], [endpoint_slack $pin min slow])}]
}

set hold_pins [dict create]
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $hold_floor -sort_by_slack] {
    dict set hold_pins [get_full_name [$end pin]] [$end pin]
  }
}
puts "eco: [dict size $hold_pins] endpoints miss hold"

set hold_added {}
set hold_left  {}
dict for {name pin} $hold_pins {
  if {[$pin is_top_level_port]} {
    lappend hold_left $name
    continue
  }
  for {set step 0} {$step < $hold_chain} {incr step} {
    set hold [endpoint_hold $pin]
    if {$hold >= $hold_margin} break
    set setup [endpoint_slack $pin max slow]
    if {$setup < $hold_setup_spare} {
      puts "eco: $name keeps $hold ps of hold, its setup ($setup ps) cannot take a delay cell"
      break
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set inst [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_cells 0]] 0] \
      -load_pins $pin -location [list $x $y] -buffer_name eco_hold -net_name eco_hold_net]
    set cell_name [get_full_name $inst]
    lappend hold_added $cell_name
    foreach master [lrange $hold_cells 1 end] {
      if {[endpoint_hold $pin] >= $hold_margin} break
      set previous [vt_swap::master_of $inst]
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      if {[endpoint_slack $pin max slow] < 0} {
        replace_cell $inst [lindex [get_lib_cells */$previous] 0]
        break
      }
    }
    puts [format "eco: %s before %s, %s, hold %.2f ps, setup %.2f ps" $cell_name $name \
      [vt_swap::master_of $inst] [endpoint_hold $pin] [endpoint_slack $pin max slow]]
  }
  if {[endpoint_hold $pin] < $hold_margin} {
    lappend hold_left $name
  }
}
puts "after repair: setup ss [corner_slack slow max] ps, hold ff [corner_slack fast min] ps, hold ss [corner_slack slow min] ps, [llength $hold_added] delay cells, [llength $hold_left] endpoints short of $hold_margin ps"

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------
# Only new and resized cells may move: every other placed cell is locked
# for the legalizer and released after it. The moved cells keep
# access_sites free on each side, and the check below stops the stage if
# one does not, rather than leave the router to stop on DRT-1231.
set access_sites 2
set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added cells added, [expr {[llength $changed] - $added}] resized"

if {[llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] \
    -left $access_sites -right $access_sites
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_check_access $changed $access_sites

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Only nets whose pins changed or moved lose their wiring.
set pins_after [net_pins]
set rerouted {}
dict for {name terms} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets rerouted: [lrange $rerouted 0 19]"

global_route -end_incremental -congestion_report_file $out/reports/${eco_name}_congestion.rpt -verbose

set hold_log [open $out/reports/${eco_name}_hold_cells.txt w]
foreach name $hold_added {
  set inst [$block findInst $name]
  puts $hold_log "$name [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $hold_left {
  puts $hold_log "short $name"
}
close $hold_log

write_checkpoint ${eco_to}_placed
file delete $out/reports/${eco_name}_freed_nets.txt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The route runs in sessions of its own (flow/eco_route.tcl). When the
# router stops on DRT-1231, it keeps the wiring of the stopped pass in
# memory, and a second route in the same session wrote those shapes back
# as shorts that no pass could remove (67 on R13's database, 1,082 in
# R13). The route session then frees the named nets, saves the database
# and exits with status 3, and it is started again, at most route_retries
# times.
set route_retries 2
set ::env(ECO_START)   $stage_start
set ::env(ECO_FIGURES) [list added $added rerouted [llength $rerouted] setup_before_ps $setup_before \
  hold_ff_before_ps $hold_before hold_short [llength $hold_left]]
for {set attempt 0} {1} {incr attempt} {
  set ::env(ECO_ATTEMPT) $attempt
  if {![catch {exec $openroad -no_init -no_splash -exit [file join $root flow eco_route.tcl] >@ stdout 2>@ stderr} \
          message options]} break
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $attempt >= $route_retries} {
    error "eco route: attempt $attempt failed ($message)"
  }
  puts "eco: route attempt $attempt stopped on DRT-1231, starting attempt [expr {$attempt + 1}]"
}

# The routed result at TT, against the specification's limit
clock_slew_session $eco_to $out/$eco_to.spef $out/reports/${eco_name}_clock_slew_after.txt $clock_slew_limit
