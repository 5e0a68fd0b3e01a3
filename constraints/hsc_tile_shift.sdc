# Harmonic tile, scan shift
# Times in ps, capacitances in fF

set period 10000

# Shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Hold scan_en high, since this mode covers shifting alone.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The chains are threaded through the top, so scan_in comes from the
# previous chain's last register and scan_out goes to the next chain's first.
# Data inputs still reach the D pins, and every output follows a register
# that shifts. Every port keeps the mission-mode split of half the period on
# each side, which is ample at this period, and hold is judged from a zero
# outside delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset, phase broadcast, residual and configuration
set inputs [get_ports {rst_n ph_* res_* cfg_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Coefficient and spur
set outputs [get_ports {coef_* spur_data*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
