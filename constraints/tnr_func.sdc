# ----------------------------------------------------------------------
# tnr_func.sdc: functional mode constraints, in ps and fF
# ----------------------------------------------------------------------

# Read once before the clock tree and again after it with
# ::clock_tree_built set to 1, when port delays move to the mean clock
# arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The speed grade sets the core period in ps by the variable
# CLOCK_PERIOD_PS, in the environment of synthesis and layout and in the
# mode's variables of sign-off. Without it the period is that of tnr.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set core_period $::env(CLOCK_PERIOD_PS)
} else {
    set core_period 1000
}
set config_period [expr {2 * $core_period}]

# cfg_clk is divided from the core clock outside the block, so its rising
# edges coincide with every other clk edge. Both clocks start at 0 and are
# timed together.
create_clock -name clk     -period $core_period   -waveform [list 0 [expr {$core_period / 2.0}]]   [get_ports clk]
create_clock -name cfg_clk -period $config_period -waveform [list 0 [expr {$config_period / 2.0}]] [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# The SoC may deliver the two clock ports up to 20 ps apart, so paths
# between them carry that skew on top of the specification's uncertainty.
set port_skew 20
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  [expr {10 + $port_skew}] -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_clock_uncertainty -hold  [expr {10 + $port_skew}] -from [get_clocks cfg_clk] -to [get_clocks clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan_en is held low, so every scan flop takes its D
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

set axi_inputs       [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs      [get_ports -filter "direction == output" m_axi_*]
set link_inputs      [get_ports -filter "direction == input"  corr_*]
set link_outputs     [get_ports -filter "direction == output" corr_*]
set register_inputs  [get_ports -filter "direction == input"  s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set scan_inputs      [get_ports {scan_en scan_in[*]}]
set scan_outputs     [get_ports scan_out[*]]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load -pin_load 10 $axi_outputs
set_load -pin_load 5  $link_outputs
set_load -pin_load 10 $register_outputs
set_load -pin_load 10 [get_ports irq]
set_load -pin_load 10 $scan_outputs

# ----------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# AXI4 read and write masters, across the die to the NoC
set_input_delay  {*}$core_clock -max 450 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 500 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

# Correspondence link, from the adjacent motion-search block
set_input_delay  {*}$core_clock -max 380 $link_inputs
set_input_delay  {*}$core_clock -min 0   $link_inputs
set_output_delay {*}$core_clock -max 400 $link_outputs
set_output_delay {*}$core_clock -min 0   $link_outputs

# AXI4-Lite register slave
set_input_delay  {*}$config_clock -max 1000 $register_inputs
set_input_delay  {*}$config_clock -min 0    $register_inputs
set_output_delay {*}$config_clock -max 1000 $register_outputs
set_output_delay {*}$config_clock -min 0    $register_outputs

# Interrupt
set_output_delay {*}$core_clock -max 500 [get_ports irq]
set_output_delay {*}$core_clock -min 0   [get_ports irq]

# Resets, each synchronous to its own clock
set_input_delay  {*}$core_clock   -max 500 [get_ports rst_n]
set_input_delay  {*}$core_clock   -min 0   [get_ports rst_n]
set_input_delay  {*}$config_clock -max 500 [get_ports cfg_rst_n]
set_input_delay  {*}$config_clock -min 0   [get_ports cfg_rst_n]

# Scan ports keep the default budget, although shift paths are cut here
set_input_delay  {*}$core_clock -max 500 $scan_inputs
set_input_delay  {*}$core_clock -min 0   $scan_inputs
set_output_delay {*}$core_clock -max 500 $scan_outputs
set_output_delay {*}$core_clock -min 0   $scan_outputs
