# ----------------------------------------------------------------------
# drop_outputs.tcl: netlist copy without the named top outputs
# ----------------------------------------------------------------------

# Each named output of the top module becomes an inner wire, so that the
# copy has the ports of a reference written with --remove-port.

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh drop_outputs.tcl TOP NETLIST COPY PORT.."
    exit 2
}
set ports [lassign $argv top source target]

set channel [open $source r]
set text [read $channel]
close $channel

set start [string first "module $top" $text]
if {$start < 0} {
    set start [string first "module \\$top " $text]
}
if {$start < 0} {
    puts stderr "drop_outputs: no module $top in $source"
    exit 1
}
set finish [string first "endmodule" $text $start]
set body [string range $text $start $finish]

foreach port $ports {
    set header_end [string first ";" $body]
    set header [string range $body 0 $header_end]
    set rest   [string range $body [expr {$header_end + 1}] end]
    set before $header
    regsub "\\(\\s*$port\\s*,\\s*" $header "(" header
    regsub ",\\s*$port\\s*\\)" $header ")" header
    regsub ",\\s*$port\\s*," $header "," header
    set found [regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*)$port\\s*;" $rest "\\1wire\\2$port;" rest]
    if {$header eq $before || !$found} {
        puts stderr "drop_outputs: $port is no output of $top in $source"
        exit 1
    }
    set body $header$rest
}

set channel [open $target.tmp w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$finish + 1}] end]
close $channel
file rename -force $target.tmp $target
