# ============================================================================
# eco_clock_slew.tcl : register clock slew at the typical corner
# ============================================================================
# The specification bounds the slew at the registers' clock pins at the
# typical corner, which the stages before do not load. This session loads
# that corner alone, with a routed checkpoint and its SPEF:
#   CLOCK_SLEW_CHECKPOINT  checkpoint name (9_eco, 8_droute, ...)
#   CLOCK_SLEW_SPEF        its parasitics
#   CLOCK_SLEW_TARGET      pins above this many ps are listed
#   CLOCK_SLEW_LIST        file for the list: one clock net a line, then
#                          its pins over the target with their slews
#   CLOCK_SLEW_LIMIT       optional: the session fails if a pin is above it
source [file join [pwd] flow load.tcl]

set checkpoint $::env(CLOCK_SLEW_CHECKPOINT)
set spef       $::env(CLOCK_SLEW_SPEF)
set target     $::env(CLOCK_SLEW_TARGET)
set list_file  $::env(CLOCK_SLEW_LIST)
set limit      [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : ""}]

if {![file exists $spef]} {
  error "clock slew: no parasitics at $spef"
}
set ::clock_tree_built 1
load_checkpoint $checkpoint {typ}
set_propagated_clock [all_clocks]
read_spef $spef

# Every register and SRAM clock pin that a clock reaches
set pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"]
if {![llength $pins]} {
  error "clock slew: no register clock pin found in $checkpoint"
}
set worst 0.0
set worst_pin ""
set over_target [dict create]
set over_limit 0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    error "clock slew: no slew on [get_full_name $pin]"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $target} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend over_target $net [list [get_full_name $pin] $slew]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over_limit
  }
}

set handle [open $list_file w]
dict for {net entries} $over_target {
  puts $handle "net $net"
  foreach entry $entries {
    puts $handle [format "  %s %.1f" {*}$entry]
  }
}
close $handle

puts [format "clock slew at TT: %d register clock pins, worst %.1f ps at %s, %d pins on %d nets above %.1f ps" \
  [llength $pins] $worst $worst_pin [llength [concat {*}[dict values $over_target]]] \
  [dict size $over_target] $target]
if {$limit ne "" && $over_limit > 0} {
  error [format "clock slew: %d register clock pins above %.1f ps at TT (worst %.1f ps at %s)" \
    $over_limit $limit $worst $worst_pin]
}
