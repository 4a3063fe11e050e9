# ============================================================================
# scan_pipe_si.tcl : copy of the top with one pipeline flop rechained
# ============================================================================
# The first scan pipeline flop takes its SI from its own QN again, as the
# scan swap leaves it, so that it no longer passes its partition's chain.
source [file join [pwd] flow scan_common.tcl]

set odb    $::env(CHECK_ODB)
set target $::env(BAD_ODB)
if {![file exists $odb]} {
  puts "scan_pipe_si: $odb does not exist"
  exit 1
}
read_db $odb

set moved ""
foreach inst [scan_flops [ord::get_db_block]] {
  if {![string match scan_pipe_* [$inst getName]]} continue
  set si [$inst findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm QN] getNet]
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  puts "scan_pipe_si: no scan pipeline flop in $odb"
  exit 1
}
puts "scan_pipe_si: $moved/SI moved onto its own QN"

file mkdir [file dirname $target]
write_db $target
