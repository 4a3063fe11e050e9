# ============================================================================
# finish_model.tcl : input slew limits and clock tree paths of a model
# ============================================================================

# finish_model MODEL CORNER
#
# Run after write_timing_model, in the session that wrote the model. The
# model gets each input's slew limit from the cells on its net, and the
# clock tree paths of each propagated clock with the latency inside macros
# counted (flow/finish_model.py). Derates are removed here, as the writer
# removes them for its arcs. An ideal clock keeps the writer's paths.
proc finish_model {model corner} {
  global out root
  set name [file rootname [file tail $model]]

  # Cell inputs on each input's net
  set loads $out/reports/${name}_loads.txt
  set handle [open $loads w]
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    puts $handle $port_name
    set pins [[sta::get_port_pin $port] connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_leaf] && [$pin is_load]} {
        puts $handle "$port_name [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]"
      }
    }
    $pins finish
  }
  close $handle

  # Clock latency without derates
  unset_timing_derate
  tee -quiet -variable report {report_clock_latency -include_internal_latency -digits 3}
  set latency $out/reports/${name}_latency.txt
  set handle [open $latency w]
  foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} {
      puts $handle "clock [get_name $clock] [get_full_name [get_property $clock sources]]"
    }
  }
  puts $handle $report
  close $handle

  exec $::env(PYTHON) [file join $root flow finish_model.py] $model $loads $latency {*}[corner_libs $corner] >@ stdout
}
