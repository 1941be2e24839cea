# ----------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of the tnr block
# ----------------------------------------------------------------------

# The make include sets every input below in the environment
set top     $::env(SYNTH_TOP)
set output  $::env(SYNTH_DIR)
set threads $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Slow corner cells first, since the first file sets the time unit (ps),
# then the SRAM views, whose unit is ns
read_liberty {*}$::env(SYNTH_LIBS)

# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin. Scan flops go in
# after the floorplan. The small and fractional drives are barred as in
# the kit's own flow, to ease congestion on the seven-layer stack.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

set_thread_count $threads

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The speed grade is given only where it differs from the RTL's default
# of 0, so that the 1.0 GHz designs are read as before
set parameters [list -parameter LANES=$::env(SYNTH_LANES)]
if {[info exists ::env(SYNTH_GRADE)] && $::env(SYNTH_GRADE) ne "" && $::env(SYNTH_GRADE) != 0} {
    lappend parameters -parameter SPEED_GRADE=$::env(SYNTH_GRADE)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)
set_reset_inputs {rst_n cfg_rst_n}

# Modules are kept for the cell counts and later unit-level proofs, and
# logic is still optimised across their borders
set_keep_hierarchy -all -across

# Registers pair by name with the RTL and never hold the complement, so
# sign-off's register-by-register check and eqcheck can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register enables of 4 to 16 bits become clock gates, beside the coarse
# gates that the RTL instantiates. An inferred gate's test enable is tied
# low here, and the scan stage of the layout moves it onto scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 16

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_HELPERS) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# The hints on gated registers go beside the stages, where eqcheck reads
# them both
synthesize -stages $output/stages
write_hints $output/stages

# ----------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------

set cells 0
set slvt  0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set limit $::env(SYNTH_SLVT_LIMIT)
puts [format "SLVT cells: %d of %d (%.1f%%, at most %s%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    error [format "SLVT cells are %.1f%% of the standard cells, over %s%%" $share $limit]
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

report_results                 > $output/results.txt
report_estimate -path_count 4  > $output/estimate.txt
report_cell_usage              > $output/cells_by_module.txt
report_memories                > $output/memories.txt
write_register_record          $output/registers.tsv
write_netlist -flat -paths     $output/$top.v

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

# The register record names the gate before each register bit. Synthesis
# names the gates that it infers clockgate$N, so the others are the RTL's.
set bits_behind {}
set channel [open $output/registers.tsv r]
foreach line [split [read $channel] \n] {
    if {[regexp {behind the clock gate (\S+)} $line -> gate]} {
        dict incr bits_behind $gate
    }
}
close $channel

set gate_cells [llength [get_cells -filter "ref_name =~ ICG*"]]
set inferred_gates 0
set inferred_bits  0
set channel [open $output/clock_gates.txt w]
puts $channel [format "%-56s %-8s %5s" gate source bits]
foreach gate [lsort -dictionary [dict keys $bits_behind]] {
    set bits [dict get $bits_behind $gate]
    set source rtl
    if {[string match {*clockgate$*} $gate]} {
        set source inferred
        incr inferred_gates
        incr inferred_bits $bits
    }
    puts $channel [format "%-56s %-8s %5d" $gate $source $bits]
}
close $channel
puts [format "Clock gates: %d cells, %d inferred with %d register bits behind them" \
    $gate_cells $inferred_gates $inferred_bits]

# ----------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------

# The hierarchical netlist gives the instances of each module, and the
# cell usage report the cells of each module alone
write_netlist $output/${top}_hierarchy.v

set channel [open $output/${top}_hierarchy.v r]
set text [read $channel]
close $channel
set modules [regexp -all -inline -line {^module\s+\\?(\S+?)\s*\(} $text]
set modules [lmap {match name} $modules {set name}]
foreach module $modules {
    set children($module) {}
}
set module ""
foreach line [split $text \n] {
    if {[regexp {^module\s+\\?(\S+?)\s*\(} $line -> module]} continue
    if {[regexp {^\s+\\?(\S+)\s+\S+\s*\($} $line -> type] && $type in $modules} {
        lappend children($module) $type
    }
}

proc count_instances {module copies} {
    global children instances
    incr instances($module) $copies
    foreach child $children($module) {
        count_instances $child $copies
    }
}
foreach module $modules {
    set instances($module) 0
}
count_instances $top 1

set channel [open $output/cells_by_module.txt r]
set module ""
foreach line [split [read $channel] \n] {
    if {[regexp {^=== (\S+) ===$} $line -> name]} {
        set module [expr {[info exists instances($name)] ? $name : ""}]
    } elseif {$module ne "" && [regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> count area]} {
        set cells_of($module) $count
        set area_of($module)  $area
        set module ""
    }
}
close $channel

# Variants that synthesis built apart (name$1, name$2) count as their module
foreach module $modules {
    set base [regsub {\$\d+$} $module ""]
    foreach field {instances cells area} {
        if {![info exists total_$field\($base)]} { set total_$field\($base) 0 }
    }
    incr total_instances($base) $instances($module)
    incr total_cells($base) [expr {$instances($module) * $cells_of($module)}]
    set total_area($base) [expr {$total_area($base) + $instances($module) * $area_of($module)}]
}

set channel [open $output/cell_counts.txt w]
puts $channel [format "%-24s %9s %8s %10s" module instances cells area_um2]
set all_cells 0
set all_area  0.0
foreach module [lsort [array names total_cells]] {
    puts $channel [format "%-24s %9d %8d %10.1f" $module $total_instances($module) $total_cells($module) $total_area($module)]
    incr all_cells $total_cells($module)
    set all_area [expr {$all_area + $total_area($module)}]
}
puts $channel [format "%-24s %9s %8d %10.1f" total "" $all_cells $all_area]
close $channel

set channel [open $output/counts.txt w]
set flops [lmap cell [all_registers -cells] {expr {[get_property $cell is_macro] ? [continue] : $cell}}]
puts $channel [format "%-15s %s"   lanes          $::env(SYNTH_LANES)]
puts $channel [format "%-15s %s"   speed_grade    [expr {[info exists ::env(SYNTH_GRADE)] ? $::env(SYNTH_GRADE) : 0}]]
puts $channel [format "%-15s %d"   cells          $all_cells]
puts $channel [format "%-15s %d"   registers      [llength $flops]]
puts $channel [format "%-15s %.1f" area_um2       $all_area]
puts $channel [format "%-15s %.1f" slvt_pct       $share]
puts $channel [format "%-15s %d"   clock_gates    $gate_cells]
puts $channel [format "%-15s %d"   inferred_gates $inferred_gates]
puts $channel [format "%-15s %d"   gated_bits     $inferred_bits]
close $channel
