# Harmonic tile, timing views
# Times in ps

set period 888.89

# Compute clock
# The clock is propagated and has no uncertainty, since the top adds its own.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# On-chip variation
# The derates stay, so that the check arcs carry the tile's own share as
# flat timing would. The top derates the output arcs again, which costs a few
# picoseconds at most.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# No driving cell and no load, because the view's tables take the top's own
# slew and load. A driving cell on clk would add its delay to every arc.
