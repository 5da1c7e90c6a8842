# -----------------------------------------------------------------------------
# tdec_pool.shift.sdc : scan-shift constraints of the pool
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

# In test mode the APB domain is clocked from clk through its clock mux, so
# one shift clock serves every chain and pclk is not defined.
create_clock -name clk -period 40.00 [get_ports clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Test mode on: the APB clock mux selects clk.
set_case_analysis 1 [get_ports test_mode]

# Scan enable on: every scan flop takes its chain input and the clock gates
# stay open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Environment
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports dec_*]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set shift [at_mean_arrival clk]

# =============================================================================
# clk : test ports, south
# =============================================================================

set_input_delay  {*}$shift -min 0.0  [get_ports scan_in*]
set_input_delay  {*}$shift -max 12.0 [get_ports scan_in*]
set_output_delay {*}$shift -min 0.0  [get_ports scan_out*]
set_output_delay {*}$shift -max 12.0 [get_ports scan_out*]

# =============================================================================
# clk : functional ports
# =============================================================================

# The tester drives and strobes the stream and APB pins like the test ports
# while shifting.
set functional_inputs  [get_ports -filter "direction == input"  {desc_* llr_* dec_* apb_*}]
set functional_outputs [get_ports -filter "direction == output" {desc_* llr_* dec_* apb_*}]

set_input_delay  {*}$shift -min 0.0  $functional_inputs
set_input_delay  {*}$shift -max 12.0 $functional_inputs
set_output_delay {*}$shift -min 0.0  $functional_outputs
set_output_delay {*}$shift -max 12.0 $functional_outputs

# =============================================================================
# Resets
# =============================================================================

# Each port reset reaches only the asynchronous clear of its synchronizer,
# as in func. Bound the port to register delay to one shift period.
set_max_delay 40.00 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The tester holds both resets released while shifting, so the removal check
# from the port is dropped.
set_false_path -hold -from [get_ports {rst_n presetn}]
