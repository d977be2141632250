# ==============================================================================
# shift.sdc: scan shift mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is held high while shifting, which selects the scan data pin of
# every scan flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port electrical environment
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# Scan, 16 chains on clk and bit 16 on pclk
# Scan ports are timed at a fifth of their clock's period.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core -max 2000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 2000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs
set_input_delay  {*}$apb  -max 2000 [get_ports {scan_in[16]}]
set_input_delay  {*}$apb  -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$apb  -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb  -min 0    [get_ports {scan_out[16]}]

# Functional ports keep their functional budgets
set track_inputs  [get_ports {trk_in_tdata* trk_in_tuser* trk_in_tlast trk_in_tvalid trk_out_tready}]
set track_outputs [get_ports {trk_out_tdata* trk_out_tuser* trk_out_tlast trk_out_tvalid trk_in_tready}]
set_input_delay  {*}$core -max 420 $track_inputs
set_input_delay  {*}$core -min 0   $track_inputs
set_output_delay {*}$core -max 470 $track_outputs
set_output_delay {*}$core -min 0   $track_outputs

set hit_inputs [get_ports {hit_tdata* hit_tkeep* hit_tdest* hit_tuser* hit_tlast hit_tvalid}]
set_input_delay  {*}$core -max 520 $hit_inputs
set_input_delay  {*}$core -min 0   $hit_inputs
set_output_delay {*}$core -max 520 [get_ports hit_tready]
set_output_delay {*}$core -min 0   [get_ports hit_tready]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ------------------------------------------------------------------------------

# rst_n is asynchronous and enters only its synchronizer, so its delay is
# bounded to one functional clk cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# No hold relation exists to an asynchronous reset input.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts asynchronously into its synchronizer, bounded like rst_n.
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn]
# No hold relation exists to an asynchronous reset input.
set_false_path -hold -from [get_ports presetn]

# The tester runs clk and pclk without a fixed phase, and every functional
# crossing enters a synchronizer, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning between clocks without a fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# The same bound holds for crossings from pclk into clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between clocks without a fixed phase.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
