# ============================================================================
# scan_pipe_tie.tcl : copy of the top with one pipeline flop untied
# ============================================================================
source [file join [pwd] flow scan_common.tcl]

set odb    $::env(CHECK_ODB)
set target $::env(BAD_ODB)
if {![file exists $odb]} {
  puts "scan_pipe_tie: $odb does not exist"
  exit 1
}
read_db $odb

# First pipeline flop's SE back on scan_en
set block [ord::get_db_block]
set moved ""
foreach inst [scan_flops $block] {
  if {![string match scan_pipe_* [$inst getName]]} continue
  set se [$inst findITerm SE]
  $se disconnect
  $se connect [[$block findBTerm scan_en] getNet]
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  puts "scan_pipe_tie: no scan pipeline flop in $odb"
  exit 1
}
puts "scan_pipe_tie: $moved/SE moved onto scan_en"

file mkdir [file dirname $target]
write_db $target
