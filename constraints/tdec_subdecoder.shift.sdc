# -----------------------------------------------------------------------------
# tdec_subdecoder.shift.sdc : scan-shift constraints of the sub-decoder
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 40.00 [get_ports clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Scan enable on: every scan flop takes its chain input and the clock gates
# stay open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Environment
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set shift [at_mean_arrival clk]

# Each side of the partition boundary may take 60% of the shift period.
set boundary [expr {0.6 * 40.0}]

# =============================================================================
# clk : test ports
# =============================================================================

set_input_delay  {*}$shift -min 0.0       [get_ports scan_in*]
set_input_delay  {*}$shift -max $boundary [get_ports scan_in*]
set_output_delay {*}$shift -min 0.0       [get_ports scan_out*]
set_output_delay {*}$shift -max $boundary [get_ports scan_out*]

# =============================================================================
# clk : reset
# =============================================================================

# rst_n comes from the pool's core reset synchronizer, a clk register that is
# on no scan chain and has no test-mode bypass. The tester holds the pool's
# reset released while shifting, so the pin stays high, and it is timed here
# as an input launched by a clk register of the pool.
set_input_delay {*}$shift -min 0.0       [get_ports rst_n]
set_input_delay {*}$shift -max $boundary [get_ports rst_n]

# =============================================================================
# clk : test mode
# =============================================================================

# Nothing in the partition reads test_mode, so it is timed as a plain input.
set_input_delay {*}$shift -min 0.0       [get_ports test_mode]
set_input_delay {*}$shift -max $boundary [get_ports test_mode]

# =============================================================================
# clk : functional ports
# =============================================================================

set functional_inputs  [get_ports -filter "direction == input"  {blk_* llr_* iter_* hd_* bist_*}]
set functional_outputs [get_ports -filter "direction == output" {blk_* iter_* hd_* bist_*}]

set_input_delay  {*}$shift -min 0.0       $functional_inputs
set_input_delay  {*}$shift -max $boundary $functional_inputs
set_output_delay {*}$shift -min 0.0       $functional_outputs
set_output_delay {*}$shift -max $boundary $functional_outputs
