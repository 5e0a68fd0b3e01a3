# Harmonic tile, timing views
# Times in ps

set period 888.89

# Compute clock
# The clock is propagated and has no uncertainty, since the top adds its own.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# On-chip variation
# write_timing_model leaves these derates out of the view, so its check arcs
# and clock-to-output carry the tile's delays without them, and the top
# derates only the output arcs. They stay so that the layout timed with this
# SDC matches sign-off, which make views-check compares the view with.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# No driving cell and no load, because the view's tables take the top's own
# slew and load. A driving cell on clk would add its delay to every arc.
