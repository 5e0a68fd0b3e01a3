# Ricaurte-HSC top level, scan shift
# Times in ps, capacitances in fF

set clk_period 10000
set hclk_period 10000

# Shift clocks
# The tester drives both clock pins, still without a fixed phase.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The SRAM views are typical-only, so their cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Scan enable
# Hold scan_en high, since this mode covers shifting alone.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every port gets half the period on each side, which is ample at this
# period, and hold is judged from a zero outside delay.
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

# Scan chains
# Chains 0 to 7 shift on clk and chain 8 on hclk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$on_clk -max [expr {0.5 * $clk_period}] $clk_scan_in
set_input_delay {*}$on_clk -min 0 $clk_scan_in
set_output_delay {*}$on_clk -max [expr {0.5 * $clk_period}] $clk_scan_out
set_output_delay {*}$on_clk -min 0 $clk_scan_out
set_input_delay {*}$on_hclk -max [expr {0.5 * $hclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$on_hclk -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$on_hclk -max [expr {0.5 * $hclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$on_hclk -min 0 [get_ports {scan_out[8]}]

# Converter input and corrected output
set_input_delay {*}$on_clk -max [expr {0.5 * $clk_period}] [get_ports adc_*]
set_input_delay {*}$on_clk -min 0 [get_ports adc_*]
set_output_delay {*}$on_clk -max [expr {0.5 * $clk_period}] [get_ports dout_*]
set_output_delay {*}$on_clk -min 0 [get_ports dout_*]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* irq}]
set_input_delay {*}$on_hclk -max [expr {0.5 * $hclk_period}] $ahb_inputs
set_input_delay {*}$on_hclk -min 0 $ahb_inputs
set_output_delay {*}$on_hclk -max [expr {0.5 * $hclk_period}] $ahb_outputs
set_output_delay {*}$on_hclk -min 0 $ahb_outputs

# Asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer. It is
# bounded by its domain's period and has no hold check. The zero input delay
# only gives the path a start, so it names the clock without a reference pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# clk domain reset
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset_sync.u_sync.stage_first/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.u_sync.stage_first/D}]
# hclk domain reset
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_ctrl.u_hreset_sync.u_sync.stage_first/D}]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_ctrl.u_hreset_sync.u_sync.stage_first/D}]

# Crossing from hclk to clk
# Each path ends in a synchronizer's first stage or, for the held address,
# data and direction, in a clk register that loads them only after the
# synchronized request. One clk period bounds their skew against the
# request, and the clocks are asynchronous, so hold is not checked.
# Transfer request
set_max_delay $clk_period -ignore_clock_latency -from [get_pins {u_ctrl.u_ahb.request/CLK}] -to [get_pins {u_ctrl.u_bus.u_request_sync.stage_first/D}]
set_false_path -hold -from [get_pins {u_ctrl.u_ahb.request/CLK}] -to [get_pins {u_ctrl.u_bus.u_request_sync.stage_first/D}]
# The hclk side's view of the clk reset status, returned for the handshake
set_max_delay $clk_period -ignore_clock_latency -from [get_pins {u_ctrl.u_ahb.u_reset_status_sync.stage_last/CLK}] -to [get_pins {u_ctrl.u_bus.u_reset_seen_sync.stage_first/D}]
set_false_path -hold -from [get_pins {u_ctrl.u_ahb.u_reset_status_sync.stage_last/CLK}] -to [get_pins {u_ctrl.u_bus.u_reset_seen_sync.stage_first/D}]
set held [get_pins {u_ctrl.u_ahb.held_address*/CLK u_ctrl.u_ahb.held_write/CLK u_ctrl.u_ahb.held_write_data*/CLK}]
# Held transfer, stable while the request is high
set_max_delay $clk_period -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# Crossing from clk to hclk
# Acknowledge, reset status and the two event toggles each enter a
# synchronizer. Response data and error load into hclk registers only after
# the synchronized acknowledge, and they hold while it is high.
# Transfer acknowledge
set_max_delay $clk_period -ignore_clock_latency -from [get_pins {u_ctrl.u_bus.acknowledge/CLK}] -to [get_pins {u_ctrl.u_ahb.u_acknowledge_sync.stage_first/D}]
set_false_path -hold -from [get_pins {u_ctrl.u_bus.acknowledge/CLK}] -to [get_pins {u_ctrl.u_ahb.u_acknowledge_sync.stage_first/D}]
# Reset status of the clk domain
set_max_delay $clk_period -ignore_clock_latency -from [get_pins {u_ctrl.u_bus.reset_status/CLK}] -to [get_pins {u_ctrl.u_ahb.u_reset_status_sync.stage_first/D}]
set_false_path -hold -from [get_pins {u_ctrl.u_bus.reset_status/CLK}] -to [get_pins {u_ctrl.u_ahb.u_reset_status_sync.stage_first/D}]
# FFT_DONE and SNAP_WRAP event toggles
set_max_delay $clk_period -ignore_clock_latency -from [get_pins {u_ctrl.u_bus.event_toggle*/CLK}] -to [get_pins {u_ctrl.u_irq.g_toggle*.u_toggle_sync.stage_first/D}]
set_false_path -hold -from [get_pins {u_ctrl.u_bus.event_toggle*/CLK}] -to [get_pins {u_ctrl.u_irq.g_toggle*.u_toggle_sync.stage_first/D}]
set response [get_pins {u_ctrl.u_bus.response_data*/CLK u_ctrl.u_bus.response_error/CLK}]
# Response, stable while the acknowledge is high
set_max_delay $clk_period -ignore_clock_latency -from $response -to [get_clocks hclk]
set_false_path -hold -from $response -to [get_clocks hclk]
