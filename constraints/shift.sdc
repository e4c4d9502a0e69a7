# ---------------------------------------------------------------------------
# shift.sdc    scan shift mode constraints, ps and fF
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk   -period 10000 [get_ports clk]
create_clock -name tsclk -period 10000 [get_ports tsclk]

set_clock_uncertainty -setup 35 [get_clocks {clk tsclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk tsclk}]

# ---------------------------------------------------------------------------
# Boundary environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical Liberty view only, so they carry 10% in
# place of the 5% of the cells, on their delays and on their setup and hold
# checks alike.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ---------------------------------------------------------------------------
# Ports on clk
# ---------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the clock
# tree is built; before that they count from the clock edge.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# every clk port, half the period
set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set clk_scan_in  [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set clk_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set clk_inputs   [get_ports {req_valid req_data[*] dma_ready cpl_valid cpl_data[*] ack_ready rst_n scan_en}]
set clk_outputs  [get_ports {req_ready dma_valid dma_data[*] cpl_ready ack_valid ack_data[*]}]
set_input_delay  {*}$clk_edge -max 5000 $clk_inputs
set_input_delay  {*}$clk_edge -min 0    $clk_inputs
set_input_delay  {*}$clk_edge -max 5000 $clk_scan_in
set_input_delay  {*}$clk_edge -min 0    $clk_scan_in
set_output_delay {*}$clk_edge -max 5000 $clk_outputs
set_output_delay {*}$clk_edge -min 0    $clk_outputs
set_output_delay {*}$clk_edge -max 5000 $clk_scan_out
set_output_delay {*}$clk_edge -min 0    $clk_scan_out

# ---------------------------------------------------------------------------
# Ports on tsclk
# ---------------------------------------------------------------------------

set tsclk_edge [at_mean_arrival tsclk]

# every tsclk port, half the period
set_input_delay  {*}$tsclk_edge -max 5000 [get_ports {ts_time[*] ts_rst_n scan_in[15]}]
set_input_delay  {*}$tsclk_edge -min 0    [get_ports {ts_time[*] ts_rst_n scan_in[15]}]
set_output_delay {*}$tsclk_edge -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$tsclk_edge -min 0    [get_ports {scan_out[15]}]

# scan_en also reaches the scan flops of chain 15 and the tsclk clock gates.
set_input_delay  {*}$tsclk_edge -max 5000 -add_delay [get_ports scan_en]
set_input_delay  {*}$tsclk_edge -min 0    -add_delay [get_ports scan_en]

# ---------------------------------------------------------------------------
# Crossing from tsclk to clk
# ---------------------------------------------------------------------------

# The held snapshot stays still from its capture until the clk side has
# acknowledged it, so its paths only need to arrive within 1.1 ns.
set_max_delay 1100 -ignore_clock_latency \
    -from [get_cells {u_time_base.held_time_q* u_time_base.held_valid_q*}] -to [get_clocks clk]
# Hold does not apply to the held snapshot, which is sampled long after it settles.
set_false_path -hold \
    -from [get_cells {u_time_base.held_time_q* u_time_base.held_valid_q*}] -to [get_clocks clk]

# The request toggle enters a two-flop synchronizer on clk.
set_max_delay 1100 -ignore_clock_latency \
    -from [get_cells u_time_base.req_toggle_q*] -to [get_cells u_time_base.u_sync_request.stage1_q*]
# Hold has no meaning into the synchronizer's first stage.
set_false_path -hold \
    -from [get_cells u_time_base.req_toggle_q*] -to [get_cells u_time_base.u_sync_request.stage1_q*]

# The acknowledge toggle enters a two-flop synchronizer on tsclk.
set_max_delay 1100 -ignore_clock_latency \
    -from [get_cells u_time_base.ack_toggle_q*] -to [get_cells u_time_base.u_sync_acknowledge.stage1_q*]
# Hold has no meaning into the synchronizer's first stage.
set_false_path -hold \
    -from [get_cells u_time_base.ack_toggle_q*] -to [get_cells u_time_base.u_sync_acknowledge.stage1_q*]
