# ============================================================================
# goshenite_cor.func.sdc : correlator top, functional mode
# ============================================================================
# Units: ps and fF, the ASAP7 Liberty units.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks fab_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is held off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is held off in functional operation.
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# Receivers
set receivers [get_ports {rx*_i[*] rx*_q[*] rx*_valid}]
set_input_delay  {*}$core_outside -max 400 $receivers
set_input_delay  {*}$core_outside -min 0   $receivers

# Frame sync
set_input_delay  {*}$core_outside -max 450 [get_ports frame_sync]
set_input_delay  {*}$core_outside -min 0   [get_ports frame_sync]

# AHB-Lite
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay  {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0    $ahb_inputs
set_output_delay {*}$fabric_outside -max 1200 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0    $ahb_outputs

# AXI4-Stream
set axis_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -max 550 $axis_outputs
set_output_delay {*}$core_outside -min 0   $axis_outputs
set_input_delay  {*}$core_outside -max 550 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_axis_tready]

# Core reset and test, at half the period of their domain. Chain 33 is the
# fabric clock's chain.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 33} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test   [get_ports [concat {rst_n scan_en test_mode} $core_scan_in]]
set core_chains [get_ports $core_scan_out]
set fabric_in   [get_ports {scan_in[33]}]
set fabric_out  [get_ports {scan_out[33]}]
set_input_delay  {*}$core_outside   -max 500  $core_test
set_input_delay  {*}$core_outside   -min 0    $core_test
set_output_delay {*}$core_outside   -max 500  $core_chains
set_output_delay {*}$core_outside   -min 0    $core_chains
set_input_delay  {*}$fabric_outside -max 1250 $fabric_in
set_input_delay  {*}$fabric_outside -min 0    $fabric_in
set_output_delay {*}$fabric_outside -max 1250 $fabric_out
set_output_delay {*}$fabric_outside -min 0    $fabric_out
