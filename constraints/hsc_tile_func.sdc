# Harmonic tile, mission mode
# Times in ps, capacitances in fF

set period 888.89

# Compute clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Hold scan_en low, since shift has its own mode. The flow undoes this to repair hold into SI.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Every tile port is registered inside the tile, so the inside share of a
# port path is one short hop to or from a register that is placed at the
# pin. The outside share is a spine route with repeaters and, for spur_data,
# the top's column adder. The register overheads on both sides are about the
# same (clock-to-output near 50 ps, setup near 25 ps), so each side gets half
# the period. The shortest outside path is taken as zero. scan_en is held by
# case analysis in both modes and has no budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# Reset, phase broadcast, residual and configuration
set inputs [get_ports {rst_n ph_* res_* cfg_*}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Coefficient and spur
set outputs [get_ports {coef_* spur_data*}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
