# ----------------------------------------------------------------------
# write_tech.tcl: seven-layer ASAP7 technology from the installed kit
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh write_tech.tcl PLATFORM_DIR TOP_LAYER OUTPUT_DIR"
    exit 2
}
lassign $argv platform top_layer output

set kit_lef    $platform/lef/asap7_tech_1x_201209.lef
set kit_rc     $platform/setRC.tcl
set kit_tracks $platform/openRoad/make_tracks.tcl
set kit_route  $platform/fastroute.tcl
set kit_lyt    $platform/KLayout/asap7.lyt

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text \n] \n]
}

proc write_lines {path lines} {
    set channel [open $path.tmp w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.tmp $path
}

proc fail {message} {
    puts stderr "write_tech: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------

# Top-level blocks as {kind name first last}, by line index
set lines  [read_lines $kit_lef]
set blocks {}
set open_block {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$open_block eq ""} {
        if {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> kind]} {
            set open_block [list $kind $kind $index]
        } elseif {[regexp {^\s*(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE)\s+(\S+)} $line -> kind name]} {
            set open_block [list $kind $name $index]
        }
    } elseif {[regexp "^\\s*END\\s+[lindex $open_block 1]\\s*$" $line]} {
        lappend blocks [linsert $open_block end $index]
        set open_block {}
    }
}
if {$open_block ne ""} {
    fail "[lindex $open_block 0] [lindex $open_block 1] has no END in $kit_lef"
}

# Layers after the top layer
set removed {}
set past_top 0
foreach block $blocks {
    lassign $block kind name first last
    if {$kind ne "LAYER"} continue
    if {$past_top} {
        set body [join [lrange $lines $first $last] \n]
        if {![regexp {TYPE\s+(ROUTING|CUT)\s*;} $body]} {
            fail "layer $name above $top_layer is neither ROUTING nor CUT"
        }
        lappend removed $name
    }
    if {$name eq $top_layer} { set past_top 1 }
}
if {!$past_top} {
    fail "$kit_lef defines no layer $top_layer"
}

# Vias and via rules that touch a removed layer go too. Nothing else
# changes, so the kit's DRC and LVS decks still apply.
set dropped {}
foreach block $blocks {
    lassign $block kind name first last
    set body [lrange $lines $first $last]
    if {$kind eq "LAYER" && $name in $removed} {
        lappend dropped $first $last
        continue
    }
    if {$kind ni {VIA VIARULE}} continue
    foreach line $body {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
            lappend dropped $first $last
            break
        }
    }
}

set kept {}
set index 0
foreach {first last} [lsort -integer -stride 2 -index 0 $dropped] {
    lappend kept {*}[lrange $lines $index [expr {$first - 1}]]
    set index [expr {$last + 1}]
    # Also drop the blank line that followed the block
    if {[string trim [lindex $lines $index]] eq ""} { incr index }
}
lappend kept {*}[lrange $lines $index end]

file mkdir $output
write_lines $output/tech_m7.lef $kept

# ----------------------------------------------------------------------
# RC, tracks and global route settings
# ----------------------------------------------------------------------

# A line that names a removed layer by option or command word is dropped
proc names_removed {line removed} {
    foreach word [regexp -all -inline {[A-Za-z][A-Za-z0-9_]*} $line] {
        if {$word in $removed} { return 1 }
    }
    return 0
}

foreach {source target} [list $kit_rc setRC.tcl $kit_tracks make_tracks.tcl $kit_route fastroute.tcl] {
    set kept {}
    foreach line [read_lines $source] {
        if {[string match "#*" [string trim $line]] || ![names_removed $line $removed]} {
            lappend kept $line
        }
    }
    write_lines $output/$target $kept
}

# ----------------------------------------------------------------------
# KLayout technology for the GDS merge
# ----------------------------------------------------------------------

# The LEF path and base path must point to files outside the kit folder,
# so they are rewritten. The connectivity, its symbols and the LEF/DEF
# layer map lose the removed layers.
set kept {}
foreach line [read_lines $kit_lyt] {
    if {[regexp {<base-path>} $line]} {
        regsub {<base-path>.*</base-path>} $line "<base-path>[file normalize $platform/KLayout]/</base-path>" line
    } elseif {[regexp {<lef-files>} $line]} {
        regsub {<lef-files>.*</lef-files>} $line "<lef-files>[file normalize $output/tech_m7.lef]</lef-files>" line
    } elseif {[regexp {<connection>(.*)</connection>} $line -> layers]} {
        if {[llength [lmap layer [split $layers ,] {expr {$layer in $removed ? $layer : [continue]}}]]} continue
    } elseif {[regexp {<symbols>([A-Za-z0-9]+)=} $line -> layer] && $layer in $removed} {
        continue
    } elseif {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>)$} $line -> head entries tail]} {
        set entries [lmap entry [split $entries {;}] {
            regexp {^'([A-Za-z0-9]+)} $entry -> layer
            expr {$layer in $removed ? [continue] : $entry}
        }]
        set line $head[join $entries {;}]$tail
    }
    lappend kept $line
}
write_lines $output/asap7_m7.lyt $kept

puts "write_tech: removed [join $removed {, }] from $kit_lef"
