# Ricaurte-HSC top level, timing views
# Times in ps

set clk_period 888.89
set hclk_period 2500

# Clocks
# Both clocks are propagated and have no uncertainty, since the chip adds its own.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_propagated_clock [get_clocks {clk hclk}]

# On-chip variation
# write_timing_model leaves these derates out of the view. They stay so that
# the layout timed with this SDC matches sign-off, which make views-check
# compares the view with.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The SRAM views are typical-only, so their cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Scan enable
# The views are of the mission mode, with scan_en low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# No driving cell and no load, because the view's tables take the chip's own
# slew and load. A driving cell on a clock would add its delay to every arc.

# Asynchronous resets
# Each reset pin reaches only the first stage of its synchronizer, so its
# arc is a setup check against its own clock without a hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Crossings between clk and hclk
# They are internal to the block and are not part of its views.
set_false_path -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -to [get_clocks clk]
