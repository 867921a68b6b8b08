# Copy of a netlist whose top module has scan_out as an inner wire instead of a port
lassign $argv top source target

set channel [open $source]
set text [read $channel]
close $channel

set start [string first "module $top\(" $text]
if {$start < 0} { set start [string first "module $top " $text] }
set end [string first "endmodule" $text $start]
if {$start < 0 || $end < 0} {
    puts stderr "drop_scan_out: no module $top in $source"
    exit 1
}
set body [string range $text $start $end]
set header_end [string first ";" $body]
set header [string range $body 0 $header_end]
set rest [string range $body [expr {$header_end + 1}] end]

if {![regsub {,\s*scan_out\s*(?=[,)])} $header "" header] ||
    ![regsub {\n(\s*)output\s+(\[[^\]]*\]\s*)?scan_out\s*;} $rest "\n\\1wire \\2scan_out;" rest]} {
    puts stderr "drop_scan_out: no output scan_out in module $top"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]$header$rest[string range $text [expr {$end + 1}] end]
close $channel
