# ============================================================================
# goshenite_cor.shift.sdc : correlator top, scan shift mode
# ============================================================================
# Units: ps and fF, the ASAP7 Liberty units.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every crossing goes through a synchronizer,
# the configuration handshake or the Gray-coded pointers of the table FIFO,
# so only the wire and logic delay is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# A timing model is written without the drivers, which would otherwise be
# counted into every arc of the model.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Shift runs both clocks at 10 ns, and every port keeps 3 ns on each side.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

set fabric_in    [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready scan_in[33]}]
set fabric_out   [get_ports {hreadyout hrdata[*] hresp scan_out[33]}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in  [get_ports [concat {rx*_i[*] rx*_q[*] rx*_valid frame_sync m_axis_tready rst_n scan_en test_mode} $core_scan_in]]
set core_out [get_ports [concat {m_axis_tdata[*] m_axis_tvalid m_axis_tlast} $core_scan_out]]

# Core clock ports
set_input_delay  {*}$core_outside   -max 3000 $core_in
set_input_delay  {*}$core_outside   -min 0    $core_in
set_output_delay {*}$core_outside   -max 3000 $core_out
set_output_delay {*}$core_outside   -min 0    $core_out

# Fabric clock ports
set_input_delay  {*}$fabric_outside -max 3000 $fabric_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_in
set_output_delay {*}$fabric_outside -max 3000 $fabric_out
set_output_delay {*}$fabric_outside -min 0    $fabric_out
