# ============================================================================
# cor_rx.func.sdc : receiver partition, functional mode
# ============================================================================
# Units: ps and fF, the ASAP7 Liberty units.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The SRAMs have a typical view only, so they carry twice the derate, and
# their setup and hold checks grow by 10% both ways (50 ps to 55 ps).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# A timing model is written without the drivers, which would otherwise be
# counted into every arc of the model.
set inputs  [all_inputs]
set outputs [all_outputs]
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
}
set_load 5 $outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input goes straight to a flop and every output comes straight from
# one, so the spine wire outside gets 600 ps of the cycle on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set samples  [get_ports {smp_i[*] smp_q[*] smp_valid frm_start}]
set config   [get_ports {cfg_valid cfg_addr[*] cfg_data[*]}]
set control  [get_ports {rst_n scan_en test_mode scan_in[*]}]
set readout  [get_ports {ro_data[*] ro_valid ro_last}]
set credit   [get_ports ro_credit]
set status   [get_ports {sts_busy sts_lock}]
set scan_out [get_ports {scan_out[*]}]

# Samples and frame start
set_input_delay  {*}$outside -max 600 $samples
set_input_delay  {*}$outside -min 0   $samples

# Configuration bus
set_input_delay  {*}$outside -max 600 $config
set_input_delay  {*}$outside -min 0   $config

# Reset and test
set_input_delay  {*}$outside -max 600 $control
set_input_delay  {*}$outside -min 0   $control
set_output_delay {*}$outside -max 600 $scan_out
set_output_delay {*}$outside -min 0   $scan_out

# Readout, credits and status
set_output_delay {*}$outside -max 600 $readout
set_output_delay {*}$outside -min 0   $readout
set_input_delay  {*}$outside -max 600 $credit
set_input_delay  {*}$outside -min 0   $credit
set_output_delay {*}$outside -max 600 $status
set_output_delay {*}$outside -min 0   $status
