# Synthesis for ASAP7
yosys -import
source [file dirname [file normalize [info script]]]/../common/platform.tcl

proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [string trim $::env($name)]
}

set top $::env(HSC_TOP)
set report_dir $::env(HSC_REPORTS)
set clock_ps $::env(HSC_CLOCK_PS)
file mkdir $report_dir

# Map at the slow corner in the primary flavour
# SLVT comes in later, where timing repair needs it.
set libs [liberty_files $primary_vt SS]
set seq_lib [lindex $libs end]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_map {
  lappend dont_use_args -dont_use $cell
}

# Read cells and macros as black boxes, so that wrappers keep their instances
foreach lib [concat $libs [env_list HSC_MACRO_LIBS]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the design, with hardened blocks as black boxes
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module [env_list HSC_BLACKBOXES] {
  lappend slang_args --blackboxed-module $module
}
foreach dir [env_list HSC_INCLUDES] {
  lappend slang_args -I $dir
}
foreach define [env_list HSC_DEFINES] {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}[env_list HSC_FILES]
setattr -unset init
hierarchy -check -top $top

# Keep the registers that the level lists apart
if {[info exists keep_registers]} {
  foreach pattern $keep_registers {
    setattr -set keep 1 $top/c:$pattern $top/t:\$*dff* %i
  }
}

# Hide the port aliases that slang joins by buffers
# Each register then keeps the name of the signal it is assigned to, not that
# of a port it feeds.
yosys rename -hide t:\$buf %co:+\[Y\] w:* %i

# Elaborate and optimize flat
# The stock FA/HA adder map is left out and synth runs no ABC of its own:
# the mapping below then sees whole adders and times them against the clock.
set fine_args [list -top $top -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
lappend fine_args {*}[env_list HSC_SYNTH_ARGS]
synth {*}$fine_args
chformal -remove
delete t:\$print

# Name every register after the signal it holds
splitnets
opt_clean -purge
yosys rename -wire -move-to-cell t:\$_*DFF*
opt -purge

# Map flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic against the clock
setundef -zero
set constraints [file join $report_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set abc_script $::env(FLOW_HOME)/scripts/abc_$::env(HSC_ABC).script
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $clock_ps

# Tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell $tie_hi_port -locell $tie_lo_cell $tie_lo_port
insbuf -buf $port_driver A Y
check -assert -mapped

# Report and write
set stat_args $lib_args
foreach lib [env_list HSC_MACRO_LIBS] {
  lappend stat_args -liberty $lib
}
tee -o [file join $report_dir synth_stat.txt] stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $::env(HSC_NETLIST)
