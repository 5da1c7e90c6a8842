# -----------------------------------------------------------------------------
# tdec_pool.bist.sdc : memory-BIST constraints of the pool
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk  -period 11.36 [get_ports clk]
create_clock -name pclk -period 20.00 [get_ports pclk]

set_clock_uncertainty -setup 0.35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# =============================================================================
# Mode
# =============================================================================

# Test mode off: the APB clock mux selects pclk and the reset synchronizers
# are in use.
set_case_analysis 0 [get_ports test_mode]

# Scan enable off: scan flops capture their functional data and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Memory BIST: every SRAM wrapper hands its macro to the BIST port, whose
# select goes straight to the macro's BIST_EN pins.
set_case_analysis 1 [get_pins *u_macro/A_BIST_EN]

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

set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# =============================================================================
# clk : descriptor input, west
# =============================================================================

set_input_delay  {*}$core -min 0.0 [get_ports -filter "direction == input"  desc_*]
set_input_delay  {*}$core -max 4.0 [get_ports -filter "direction == input"  desc_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" desc_*]
set_output_delay {*}$core -max 4.0 [get_ports -filter "direction == output" desc_*]

# =============================================================================
# clk : LLR input, west
# =============================================================================

set_input_delay  {*}$core -min 0.0 [get_ports -filter "direction == input"  llr_*]
set_input_delay  {*}$core -max 4.0 [get_ports -filter "direction == input"  llr_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" llr_*]
set_output_delay {*}$core -max 4.0 [get_ports -filter "direction == output" llr_*]

# =============================================================================
# clk : decoded output, east
# =============================================================================

set_input_delay  {*}$core -min 0.0 [get_ports -filter "direction == input"  dec_*]
set_input_delay  {*}$core -max 5.7 [get_ports -filter "direction == input"  dec_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" dec_*]
set_output_delay {*}$core -max 5.7 [get_ports -filter "direction == output" dec_*]

# =============================================================================
# pclk : APB, south
# =============================================================================

set_input_delay  {*}$apb -min 0.0 [get_ports -filter "direction == input"  apb_*]
set_input_delay  {*}$apb -max 9.0 [get_ports -filter "direction == input"  apb_*]
set_output_delay {*}$apb -min 0.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -max 9.0 [get_ports -filter "direction == output" apb_*]

# =============================================================================
# APB and core crossing
# =============================================================================

# The request and acknowledge of the four-phase handshake pass two-flop
# synchronizers and the data they qualify is held until acknowledged. Bound
# every path between the domains to one core period of data delay, so the held
# data settles before the synchronized request is seen.
set_max_delay 11.36 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 11.36 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]

# The two clocks have no phase relation, so a hold check between them has no
# meaning. The setup side stays bounded by the maximum delays above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# =============================================================================
# Resets
# =============================================================================

# Both resets assert asynchronously and are released through two-flop
# synchronizers. Bound the port to register delay to one core period so an
# assertion reaches every synchronizer within a cycle.
set_max_delay 11.36 -ignore_clock_latency -from [get_ports {rst_n presetn}]

# The synchronizers time the release, so the removal check from the port is
# dropped.
set_false_path -hold -from [get_ports {rst_n presetn}]

# =============================================================================
# Test ports
# =============================================================================

# The board holds scan_in still outside test. The stream inputs' 4 ns stand
# in for its 12 ns shift budget, which exceeds the core period.
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_input_delay {*}$core -max 4.0 [get_ports scan_in*]

# The tester reads scan_out only while shifting, where its 12 ns budget is
# timed against the 40 ns shift clock. Outside test the ports carry each
# chain's last flop, held like scan_in to the stream ports' 4 ns.
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core -max 4.0 [get_ports scan_out*]
