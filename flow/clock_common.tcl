# ============================================================================
# clock_common.tcl : clock arrivals, tree walks and delay chains
# ============================================================================

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Late rising arrival in ps at each corner, by the clock that reaches the
# pin (a dict of clock, corner and time)
proc pin_latency {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# Latest of the clocks at each corner
proc pin_corner_latency {pin} {
  set found {}
  dict for {clock corners} [pin_latency $pin] {
    dict for {corner time} $corners {
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} { dict set found $corner $time }
    }
  }
  return $found
}

# Arrival of every register clock pin at the slow and the fast corner, a
# dict by database pin. The latency command gives one pin's arrivals by
# corner. The path iterator reads the graph as it stands, so timing is
# brought up to date first.
proc register_arrivals {latency} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set corners [{*}$latency $pin]
    if {[dict exists $corners slow] && [dict exists $corners fast]} {
      dict set times [sta::sta_to_db_pin $pin] [list [dict get $corners slow] [dict get $corners fast]]
    }
  }
  return $times
}

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------
proc tree_cell {inst} {
  return [regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Earliest and latest register arrival (ss_min ss_max ff_min ff_max) below
# a net, from the global arrivals, and below each tree cell on the way into
# the global range
proc subtree_range {net} {
  global arrivals range
  set result ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set out [tree_output $inst]
      if {$out eq "NULL"} continue
      set r [subtree_range $out]
      if {$r eq ""} continue
      dict set range $inst $r
    } elseif {[dict exists $arrivals $iterm]} {
      lassign [dict get $arrivals $iterm] s f
      set r [list $s $s $f $f]
    } else {
      continue
    }
    if {$result eq ""} {
      set result $r
    } else {
      lassign $result a b c d
      lassign $r e f g h
      set result [list [expr {min($a,$e)}] [expr {max($b,$f)}] [expr {min($c,$g)}] [expr {max($d,$h)}]]
    }
  }
  return $result
}

# Top down from a net through the tree cells in the global range. The pad
# command takes a cell's input pin, the cell and the delay added above it
# (SS and FF), and returns the delay above its output.
proc pad_subtree {net added pad} {
  global range
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $range $inst]} continue
    set below [{*}$pad $iterm $inst $added]
    pad_subtree [tree_output $inst] $below $pad
  }
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------
# Delay at SS and FF (ps) of one cell driving one buffer input, measured on
# the R13 tree. The hold delay cells, which the don't-use list keeps from
# repair, are placed here on purpose.
set clock_delay_cells {
  HB2xp67_ASAP7_75t_L {45.0 23.6}
  HB1xp67_ASAP7_75t_L {29.0 15.0}
  BUFx2_ASAP7_75t_L   {20.0 11.2}
}
set chain_index 0

# A chain of masters in front of one input pin, each cell driving the
# next, from the pin's net to the pin, all at (x, y)
proc insert_chain {iterm chain prefix x y} {
  global block chain_index
  set net [$iterm getNet]
  $iterm disconnect
  set cells {}
  foreach name $chain {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] ${prefix}_$chain_index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${prefix}_net_$chain_index]
    $out setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    set net $out
    lappend cells $cell
    incr chain_index
  }
  $iterm connect $net
  return $cells
}
