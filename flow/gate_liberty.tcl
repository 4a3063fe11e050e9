# ============================================================================
# gate_liberty.tcl : the kit's clock gates without their arc condition
# ============================================================================
# The kit's clock gates (ICGx*) time their gated clock's rising edge only
# under the condition "(ENA) + (!ENA * SE)" beside an unconditional arc.
# With scan_en held at 1 in shift, OpenSTA keeps the conditional arc alone
# and no rising edge passes a gate, so most registers go untimed. Sign-off
# reads the gates without that condition; the hand-off sessions of shift
# read run-time copies of the sequential Liberty files made here, in which
# every such line of an ICG cell is left out. Works in openroad and sta.
#
# Returns the copy's path and the number of lines left out.
proc unconditioned_copy {lib dir} {
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  set lines {}
  set in_gate 0
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\S+?)"?\s*\)} $line -> cell]} {
      set in_gate [string match ICG* $cell]
    }
    if {$in_gate && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  set copy [file join $dir [file tail $lib]]
  set handle [open $copy w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  return [list $copy $dropped]
}
