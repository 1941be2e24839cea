# ----------------------------------------------------------------------
# tnr_shift.sdc: scan shift mode constraints, in ps and fF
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

# The tester runs both clocks at 100 MHz with the same waveform
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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

# Shift mode: scan_en is held high, so every scan flop takes its SI input
# and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

# Functional ports are not held constant in shift. They keep the 3 ns
# budget on their own clock, because every port is registered at the
# boundary: their paths end at flops that now capture SI, at SRAM pins,
# or at output ports that toggle while the chains shift.
set scan_inputs      [get_ports {scan_en scan_in[*]}]
set scan_outputs     [get_ports scan_out[*]]
set core_inputs      [get_ports -filter "direction == input"  {m_axi_* corr_* rst_n}]
set core_outputs     [get_ports -filter "direction == output" {m_axi_* corr_* irq}]
set register_inputs  [get_ports -filter "direction == input"  {s_axil_* cfg_rst_n}]
set register_outputs [get_ports -filter "direction == output" s_axil_*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load -pin_load 10 [all_outputs]

# ----------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Scan chains, from the tester
set_input_delay  {*}$core_clock -max 3000 $scan_inputs
set_input_delay  {*}$core_clock -min 0    $scan_inputs
set_output_delay {*}$core_clock -max 3000 $scan_outputs
set_output_delay {*}$core_clock -min 0    $scan_outputs

# AXI4 masters, correspondence link, interrupt and core reset
set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# AXI4-Lite register slave and its reset
set_input_delay  {*}$config_clock -max 3000 $register_inputs
set_input_delay  {*}$config_clock -min 0    $register_inputs
set_output_delay {*}$config_clock -max 3000 $register_outputs
set_output_delay {*}$config_clock -min 0    $register_outputs
