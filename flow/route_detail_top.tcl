# ============================================================================
# route_detail_top.tcl : top detailed route without dangling repair buffers
# ============================================================================
# Hold repair at global route can leave a buffer that drives nothing: on a
# scan pipeline flop, whose SI and D share one net, it inserted the buffer
# and moved neither load (R17). The detailed router then stops on the
# buffer's output pin (DRT-0222), so such buffers are removed first.
source [file join [pwd] flow load.tcl]

proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output ""
    set input  ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      if {[$iterm isInputSignal]}  { set input [$iterm getNet] }
    }
    if {$output ne "" && $output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$output ne "" && $output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  puts "route_detail_top: [llength $removed] buffers without a load removed: [lrange $removed 0 9]"
}

if {[info commands detailed_route_with_strips] eq ""} {
  rename detailed_route detailed_route_with_strips
  proc detailed_route {args} {
    remove_dangling_buffers
    uplevel 1 [list detailed_route_with_strips {*}$args]
  }
}

source [file join [pwd] flow route_detail.tcl]
