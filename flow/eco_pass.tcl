# ============================================================================
# eco_pass.tcl : checkpoints and name of a pass of the partition's ECO
# ============================================================================
# flow/eco.tcl and flow/eco_route.tcl read ECO_FROM and write ECO_TO, with
# reports under ECO_NAME: by default the ECO proper, from 8_droute to 9_eco;
# the hold pass after the skew rounds (flow/eco_skew.tcl) runs from 9_skew
# to 9_hold.
proc eco_names {} {
  set names {}
  foreach {key default} {ECO_FROM 8_droute ECO_TO 9_eco ECO_NAME eco} {
    lappend names [expr {[info exists ::env($key)] ? $::env($key) : $default}]
  }
  return $names
}
