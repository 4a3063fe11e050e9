# ============================================================================
# clock_balance.tcl : clock arrivals and delay chains of the top's tree
# ============================================================================

# Midpoint of the early and late arrival by corner, in ps
proc pin_arrivals {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach clock [dict keys $times] {
    return [dict map {corner time} [dict get $times $clock] {expr {1e12 * $time}}]
  }
  return {}
}

proc mean_arrivals {iterms} {
  sta::worst_slack_cmd max
  set sums {}
  foreach iterm $iterms {
    dict for {corner time} [pin_arrivals $iterm] {
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $iterms]}}]
}

proc register_means {} {
  return [dict map {corner figures} [register_latency core_clk] {lindex $figures 0}]
}

# Delay buffers that best make up a gap given in ps by corner, the worst
# corner's miss being the measure. A negative count means that the other
# side is the earlier one.
proc chain_length {gaps} {
  global delay_buffer_ps max_chain
  set best      0
  set best_miss 1e9
  for {set count -$max_chain} {$count <= $max_chain} {incr count} {
    set miss 0.0
    dict for {corner gap} $gaps {
      set miss [expr {max($miss, abs($gap - $count * [dict get $delay_buffer_ps $corner]))}]
    }
    if {$miss < $best_miss || ($miss == $best_miss && abs($count) < abs($best))} {
      set best      $count
      set best_miss $miss
    }
  }
  return $best
}

proc format_corners {times} {
  set words {}
  dict for {corner time} $times {
    lappend words [format "%s %.1f" $corner $time]
  }
  return [join $words ", "]
}

# Count delay buffers between a load and its net, beside the load, named
# delay_prefix and a number, their nets with a _net suffix, since a SPEF
# reader takes a net named like a cell for that cell's pins
set delay_count  0
set delay_prefix clock_delay
proc delay_ahead {iterm count} {
  global block delay_buffer delay_count delay_prefix
  set master [[ord::get_db] findMaster $delay_buffer]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${delay_prefix}_$delay_count]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${delay_prefix}_${delay_count}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    incr delay_count
  }
  $iterm disconnect
  $iterm connect $net
}

# The partitions' own insertion by corner: the mean arrival at their
# registers after the clock pin, which the partition's view states
proc view_insertion {} {
  global macro_libs
  set insertion {}
  foreach {corner process} {slow SS typ TT fast FF} {
    set file [string map [list %PROCESS% $process] [lindex $macro_libs 0]]
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {mean register clock arrival of \S+: ([0-9.]+) ps} $text -> time]} {
      error "$file states no mean register clock arrival"
    }
    dict set insertion $corner $time
  }
  return $insertion
}

# Rounds of delay buffers at the earlier root until the registers' mean
# sits the partitions' insertion after their pins' mean, at every corner.
# Each round's buffers are placed by place_round.
proc match_partitions {partition_pins register_input partition_input place_round} {
  global delay_rounds
  set insertion [view_insertion]
  puts "partition insertion: [format_corners $insertion] ps"
  for {set round 0} {$round < $delay_rounds} {incr round} {
    set partitions [mean_arrivals $partition_pins]
    set registers  [register_means]
    set gaps [dict map {corner time} $partitions \
      {expr {$time + [dict get $insertion $corner] - [dict get $registers $corner]}}]
    puts "partition clock: round $round, registers short by [format_corners $gaps] ps"
    set count [chain_length $gaps]
    if {$count == 0} break
    uplevel #0 [list $place_round [expr {$count > 0 ? $register_input : $partition_input}] [expr {abs($count)}]]
  }
}
