# ============================================================================
# synth.tcl : Yosys synthesis onto ASAP7 LVT cells
# ============================================================================
yosys -import

set design     $::env(DESIGN)
set kit        $::env(KIT)
set out        $::env(OUT)
set period_ps  $::env(CLOCK_PERIOD_PS)
set rtl_files  $::env(RTL_FILES)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
set parameters [expr {[info exists ::env(PARAMETERS)] ? $::env(PARAMETERS) : ""}]
set synth_args [expr {[info exists ::env(SYNTH_ARGS)] ? $::env(SYNTH_ARGS) : ""}]

file mkdir $out/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set cell_libs [lsort [glob $kit/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib]]
set seq_lib   [lindex [glob $kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] 0]
set macro_libs {}
foreach macro {fakeram7_128x64 fakeram7_256x32} {
  lappend macro_libs $kit/lib/$macro.lib
}

# Cells the mapper must not pick. DFFHQx4 has no scan twin, so every
# flop goes to DFFHQN, whose SDFH replacement keeps the same QN polarity.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach parameter $parameters {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design

# A black box (the partition, seen from the top) must still be instantiated.
# The frontend copies the module's parameters onto each instance, which the
# netlist readers downstream can't take, and the hardened block has none.
foreach module $blackboxes {
  select -assert-any t:$module
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Flattened, without ABC and without the kit's adder map: the later ABC run
# maps the whole cone for delay, which met the period on similar logic where
# the FA/HA map did not. SYNTH_ARGS adds a design's own options.
synth -flatten -top $design -noabc {*}$synth_args

# No memory may be left for Yosys to build from flops
select -assert-none t:\$mem* t:\$mem_v2

# Register names for equivalence, ECOs and scan diagnosis. A register that
# memory mapping splits off a read port keeps a private name, so every
# register must have taken its name from the RTL here.
yosys rename -wire -suffix _reg t:\$_*FF*_
opt_clean -purge
select -assert-none t:\$_*FF*_ n:\$* %i

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args \
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped

select -assert-none t:DFFHQx4*
select -assert-none t:fakeram_256x64

tee -o $out/reports/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]

# Counts for sizing: standard cells alone, so the top's figure leaves its
# partitions out and the partition's leaves its SRAMs out
proc count_cells {pattern} {
  set listing [string trim [tee -q -s result.string select -list $pattern]]
  return [expr {$listing eq "" ? 0 : [llength [split $listing "\n"]]}]
}
set macro_count [count_cells t:fakeram7_*]
set block_count 0
foreach module $blackboxes {
  incr block_count [count_cells t:$module]
}
set cell_count [expr {[count_cells t:*] - $macro_count - $block_count}]
set flop_count [count_cells t:DFFHQN*]
set gate_count [count_cells t:ICG*]
regexp {Chip area for [^:]*: *([0-9.]+)} [tee -q -s result.string stat {*}$lib_args] -> cell_area

set handle [open $out/reports/synth_count.txt w]
puts $handle [format "%-16s %s" design $design]
puts $handle [format "%-16s %s" parameters [expr {$parameters eq "" ? "RTL defaults" : $parameters}]]
puts $handle [format "%-16s %d" cells $cell_count]
puts $handle [format "%-16s %d" flops $flop_count]
puts $handle [format "%-16s %d" clock_gates $gate_count]
puts $handle [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $handle [format "%-16s %d" sram_macros $macro_count]
puts $handle [format "%-16s %d" partitions $block_count]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
