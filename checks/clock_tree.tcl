# ============================================================================
# clock_tree.tcl : insertion delay, register skew and SRAM clock lead
# ============================================================================
source [file join [pwd] flow load.tcl]
source [file join [pwd] flow clock_common.tcl]

set lead_target 40.0
set lead_band   20.0
# Register skew budget by corner, Goshenite-COR specification, section 9
set skew_budget {slow 43.0 fast 27.0}
set odb         $::env(CHECK_ODB)
set spef        [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report      $out/clock_tree.txt
set problems    {}

foreach file [concat $odb $spef] {
  if {![file exists $file]} {
    puts "clock_tree: $file does not exist FAIL"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
read_db $odb
read_libraries {slow fast}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Every line of the SPEF must be read. A node that names no pin (an
# instance and a net of one name, for example) leaves its net's delay
# wrong without stopping OpenSTA.
if {$spef ne ""} {
  foreach corner {slow fast} {
    tee -quiet -variable messages "read_spef -corner $corner $spef"
    set unread [regexp -all {WARNING STA-[0-9]+} $messages]
    if {$unread} {
      lappend problems "$unread SPEF warnings at $corner"
      puts [join [lrange [split $messages "\n"] 0 4] "\n"]
    }
  }
} else {
  # The flow's own wire estimate, the clock on M5
  set_parasitic_layers
  estimate_parasitics -placement
  puts "note: no SPEF given, wires estimated from placement"
}
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc summary {values} {
  set count [llength $values]
  if {$count == 0} { return [list 0 0.0 0.0 0.0] }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

# ----------------------------------------------------------------------------
# Register and macro clock pins
# ----------------------------------------------------------------------------
# Clock gates are tree cells, not sinks. Macros are the SRAMs in a
# partition and the partitions in the top. A pin reached by two clocks is
# counted once per clock (pin_latency).
set registers {}
set macros    {}
set seen      {}
foreach pin [sta::all_registers -clock_pins] {
  dict set seen [get_full_name $pin] 1
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
  dict for {clock corners} [pin_latency $pin] {
    dict for {corner time} $corners {
      dict lappend $kind [list $clock $corner] $time
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $seen [get_full_name $pin]]} continue
      dict for {clock corners} [pin_latency $pin] {
        dict for {corner time} $corners {
          dict lappend macros [list $clock $corner] $time
        }
      }
    }
  }
}

# The tree builder names its buffers clkbuf_*. Without a tree the clock
# port also drives registers or clock gates itself.
if {![llength [get_cells -quiet clkbuf_*]]} {
  lappend problems "no clock tree buffer (clkbuf_*) in the database"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set direct 0
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $source] -filter "direction==input"] {
      set cell [get_property [get_cells -of_objects $load] ref_name]
      if {[dict exists $seen [get_full_name $load]] || [string match ICG* $cell]} { incr direct }
    }
    if {$direct} {
      lappend problems "[get_full_name $source] drives $direct sinks directly, no tree is built"
    }
  }
}
if {![dict size $registers]} {
  lappend problems "no register has a propagated clock"
}

set handle [open $report w]
set line [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min_ps mean_ps max_ps spread_ps]
puts $handle $line
puts $line
foreach kind {registers macros} {
  foreach key [lsort [dict keys [set $kind]]] {
    lassign $key clock corner
    lassign [summary [dict get [set $kind] $key]] count low mean high
    set line [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" \
      $clock $corner $kind $count $low $mean $high [expr {$high - $low}]]
    puts $handle $line
    puts $line
  }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------
# Each SRAM against the mean late arrival at the flip-flops whose data
# reaches its inputs, at the slow corner
puts $handle ""
puts $handle [format "%-56s %8s %8s %8s %6s" sram flops_ps sram_ps lead_ps flops]
set leads  {}
set misses 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set name     [$inst getName]
  set clock_at [pin_latency [get_pins $name/clk]]
  set sram_ps  ""
  dict for {clock corners} $clock_at {
    if {[dict exists $corners slow]} { set sram_ps [dict get $corners slow] }
  }
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction==input"]
  set times {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [$cell find_pin CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    dict for {clock corners} [pin_latency $clock_pin] {
      if {[dict exists $corners slow]} { lappend times [dict get $corners slow] }
    }
  }
  if {$sram_ps eq "" || ![llength $times]} {
    lappend problems "$name has no clocked SRAM pin or no clocked driver"
    continue
  }
  set flops_ps [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set lead     [expr {$flops_ps - $sram_ps}]
  lappend leads $lead
  set mark ""
  if {abs($lead - $lead_target) > $lead_band} {
    set mark " miss"
    incr misses
  }
  puts $handle [format "%-56s %8.1f %8.1f %8.1f %6d%s" $name $flops_ps $sram_ps $lead [llength $times] $mark]
}
close $handle

if {$misses} {
  lappend problems "$misses SRAMs outside the lead band"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
lassign [summary $leads] count low mean high
if {$count} {
  set figure [format "SRAM lead min %.1f mean %.1f max %.1f ps over %d SRAMs (target %.0f +- %.0f ps)" \
    $low $mean $high $count $lead_target $lead_band]
} else {
  set figure "no SRAM"
}
# Register skew (latest less earliest register arrival) of each clock at
# each corner against the budget
set insertion {}
foreach corner {slow fast} {
  set label  [dict get {slow SS fast FF} $corner]
  set budget [dict get $skew_budget $corner]
  set keys   [lsearch -all -inline -index 1 [lsort [dict keys $registers]] $corner]
  if {![llength $keys]} {
    lappend problems "no register arrival at $label"
  }
  foreach key $keys {
    set clock [lindex $key 0]
    lassign [summary [dict get $registers $key]] count low mean high
    set skew [expr {$high - $low}]
    if {$corner eq "slow"} {
      lappend insertion [format "%s insertion %.1f to %.1f ps" $clock $low $high]
    }
    lappend insertion [format "skew %s %.1f ps (budget %.0f)" $label $skew $budget]
    if {$skew > $budget} {
      lappend problems [format "%s register skew %.1f ps at %s over the budget of %.0f ps" $clock $skew $label $budget]
    }
  }
}
set figure "[join $insertion {, }], $figure"
if {[llength $problems]} {
  puts "clock_tree: $figure, [join $problems {, }] FAIL"
  exit 1
}
puts "clock_tree: $figure PASS"
exit 0
