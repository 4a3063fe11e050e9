# ============================================================================
# bad_inputs.tcl : edited database copies that the checks must fail
# ============================================================================
set kind   $::env(BAD_KIND)
set source $::env(BAD_SOURCE)
set copy   $::env(BAD_COPY)

read_db $source
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

switch $kind {
  spine {
    # East column moved 1 um east, so the spine is 1 um wider
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "cor_rx" || [$inst getOrient] ne "MY"} continue
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $dbu}] $y
    }
  }
  slvt {
    # Every LVT cell swapped for its SLVT twin
    set db [ord::get_db]
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
  }
  skew {
    # One leaf buffer of a lane fed from the leaf net of the latest register,
    # so its registers are clocked one buffer after the latest and only the
    # register skew breaks. The arrivals are the flow's estimate at SS.
    source [file join [pwd] flow load.tcl]
    read_libraries {slow}
    set ::clock_tree_built 1
    read_constraints func
    set_parasitic_layers
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set latest ""
    foreach pin [sta::all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      foreach {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {$latest eq "" || $time > [lindex $latest 0]} {
          set latest [list $time [[sta::sta_to_db_pin $pin] getNet]]
        }
      }
    }
    set later [lindex $latest 1]
    lassign [[[$later getFirstOutput] getInst] getLocation] x y
    set moved ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || $net eq $later} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set lane 1
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set load [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$load getMaster] getName]] || ![string match u_lanes.* [$load getName]]} {
          set lane 0
          break
        }
      }
      if {!$lane} continue
      lassign [[$driver getInst] getLocation] x2 y2
      set distance [expr {abs($x2 - $x) + abs($y2 - $y)}]
      if {$moved eq "" || $distance < [lindex $moved 0]} { set moved [list $distance [$driver getInst]] }
    }
    if {$moved eq ""} { error "bad_inputs: no leaf buffer of a lane" }
    set input [[lindex $moved 1] findITerm A]
    $input disconnect
    $input connect $later
    puts [format "bad_inputs: %s now fed from %s, whose registers arrive at %.1f ps" \
      [[lindex $moved 1] getName] [$later getName] [expr {[lindex $latest 0] * 1e12}]]
  }
  default {
    error "bad_inputs: unknown kind $kind"
  }
}
write_db $copy
