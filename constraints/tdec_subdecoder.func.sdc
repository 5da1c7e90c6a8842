# -----------------------------------------------------------------------------
# tdec_subdecoder.func.sdc : functional-mode constraints of the sub-decoder
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 11.36 [get_ports clk]

set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================

# Scan enable off: scan flops capture their functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

set core [at_mean_arrival clk]

# Each side of the partition boundary may take 60% of the period. The pool's
# side stands here as the port delay, which leaves the partition 40% between
# its pins and its dock registers.
set boundary [expr {0.6 * 11.36}]

# =============================================================================
# clk : reset
# =============================================================================

# The pool synchronizes rst_n before it reaches the partition.
set_input_delay {*}$core -min 0.0       [get_ports rst_n]
set_input_delay {*}$core -max $boundary [get_ports rst_n]

# =============================================================================
# clk : test mode
# =============================================================================

# Nothing in the partition reads test_mode, so it is timed as a plain input.
set_input_delay {*}$core -min 0.0       [get_ports test_mode]
set_input_delay {*}$core -max $boundary [get_ports test_mode]

# =============================================================================
# clk : block command and completion
# =============================================================================

set_input_delay  {*}$core -min 0.0       [get_ports -filter "direction == input"  blk_*]
set_input_delay  {*}$core -max $boundary [get_ports -filter "direction == input"  blk_*]
set_output_delay {*}$core -min 0.0       [get_ports -filter "direction == output" blk_*]
set_output_delay {*}$core -max $boundary [get_ports -filter "direction == output" blk_*]

# =============================================================================
# clk : LLR bank load
# =============================================================================

set_input_delay  {*}$core -min 0.0       [get_ports llr_*]
set_input_delay  {*}$core -max $boundary [get_ports llr_*]

# =============================================================================
# clk : iteration credit
# =============================================================================

set_input_delay  {*}$core -min 0.0       [get_ports -filter "direction == input"  iter_*]
set_input_delay  {*}$core -max $boundary [get_ports -filter "direction == input"  iter_*]
set_output_delay {*}$core -min 0.0       [get_ports -filter "direction == output" iter_*]
set_output_delay {*}$core -max $boundary [get_ports -filter "direction == output" iter_*]

# =============================================================================
# clk : hard-decision drain
# =============================================================================

set_input_delay  {*}$core -min 0.0       [get_ports -filter "direction == input"  hd_*]
set_input_delay  {*}$core -max $boundary [get_ports -filter "direction == input"  hd_*]
set_output_delay {*}$core -min 0.0       [get_ports -filter "direction == output" hd_*]
set_output_delay {*}$core -max $boundary [get_ports -filter "direction == output" hd_*]

# =============================================================================
# clk : memory BIST
# =============================================================================

set_input_delay  {*}$core -min 0.0       [get_ports -filter "direction == input"  bist_*]
set_input_delay  {*}$core -max $boundary [get_ports -filter "direction == input"  bist_*]
set_output_delay {*}$core -min 0.0       [get_ports -filter "direction == output" bist_*]
set_output_delay {*}$core -max $boundary [get_ports -filter "direction == output" bist_*]

# =============================================================================
# clk : test ports
# =============================================================================

# The chain ends stay timed in every mode, so the stitched partition meets
# the same boundary budget whatever mode the pool is in.
set_input_delay  {*}$core -min 0.0       [get_ports scan_in*]
set_input_delay  {*}$core -max $boundary [get_ports scan_in*]
set_output_delay {*}$core -min 0.0       [get_ports scan_out*]
set_output_delay {*}$core -max $boundary [get_ports scan_out*]
