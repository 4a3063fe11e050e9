# ============================================================================
# eco_access.tcl : free sites beside the cells placed by an ECO
# ============================================================================

# Width of one placement site in database units
proc eco_site_width {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [[$row getSite] getWidth]
}

# The side of a scan flop or clock gate that its SE pin faces, or "" for
# other cells
proc eco_scan_side {inst} {
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set pin  [$iterm getBBox]
  set cell [$inst getBBox]
  if {[$pin xMin] + [$pin xMax] < [$cell xMin] + [$cell xMax]} {
    return left
  }
  return right
}

# Each of the given cells must have `sites` free sites to its left and
# right in its row. A neighbour closer than that can take the access points
# of a pin, and the router then stops on DRT-1231 instead of routing. The
# faults are returned as text, one line each; the list is empty when every
# cell is clear.
proc eco_access_faults {insts sites} {
  set gap [expr {$sites * [eco_site_width]}]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list $inst [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set faults {}
  foreach other [[ord::get_db_block] getInsts] {
    set box [$other getBBox]
    set other_x1 [$box xMin]
    set other_y1 [$box yMin]
    set other_x2 [$box xMax]
    set other_y2 [$box yMax]
    foreach entry $boxes {
      lassign $entry inst name x1 y1 x2 y2
      if {$other_y2 <= $y1 || $other_y1 >= $y2} continue
      if {$other_x2 <= $x1 - $gap || $other_x1 >= $x2 + $gap} continue
      if {[$other getName] eq $name} continue
      set distance [expr {max($other_x1 - $x2, $x1 - $other_x2) / double([eco_site_width])}]
      set note ""
      set side [eco_scan_side $other]
      if {($side eq "left" && $other_x1 >= $x2) || ($side eq "right" && $other_x2 <= $x1)} {
        set note ", on the side of its SE pin"
      }
      lappend faults [format "%s is %.0f sites from %s (%s)%s" $name $distance \
        [$other getName] [[$other getMaster] getName] $note]
    }
  }
  return $faults
}

# The same check as a stop
proc eco_check_access {insts sites} {
  set faults [eco_access_faults $insts $sites]
  foreach fault $faults {
    puts "eco access: $fault"
  }
  if {[llength $faults]} {
    error "eco access: [llength $faults] placed cells lack $sites free sites beside them"
  }
  puts "eco access: [llength $insts] placed cells keep $sites free sites on each side"
}
