# Copy of a netlist whose macro clock pins take the clock ahead of their clock gates
lassign $argv source target expected
set macros [lrange $argv 3 end]
set clock_pins {clk rclk wclk}

set channel [open $source]
set text [read $channel]
close $channel

# Gate outputs
set gated {}
foreach {match body} [regexp -all -inline {ICG\w*_ASAP7\w*\s+(?:\\\S+|\w+)\s*\(([^;]*)\);} $text] {
    if {[regexp {\.GCLK\(([^()]*)\)} $body -> output] && [regexp {\.CLK\(([^()]*)\)} $body -> clock]} {
        dict set gated [string trim $output] $clock
    }
}

# Macro clock pins
# Instances are rewritten from the end of the text, so that the earlier offsets stay valid.
set cell_pattern "(?:[join $macros |])\\s+(?:\\\\\\S+|\\w+)\\s*\\(\[^;\]*\\);"
set instances [lreverse [regexp -all -indices -inline $cell_pattern $text]]
set moved 0
set ungated {}
foreach range $instances {
    lassign $range first last
    set instance [string range $text $first $last]
    regexp {^\S+\s+(\S+)} $instance -> name
    foreach pin $clock_pins {
        if {![regexp "\\.$pin\\((\[^()\]*)\\)" $instance connection net]} {
            continue
        }
        set net [string trim $net]
        if {![dict exists $gated $net]} {
            lappend ungated $name/$pin
            continue
        }
        set instance [string map [list $connection ".$pin\([dict get $gated $net]\)"] $instance]
        incr moved
    }
    set text [string replace $text $first $last $instance]
}

if {[llength $instances] == 0} {
    puts stderr "ungate_macro_clocks: no instance of [join $macros {, }] in $source"
    exit 1
}
if {[llength $ungated] > 0} {
    puts stderr "ungate_macro_clocks: macro clock pins without a clock gate: [join $ungated {, }]"
    exit 1
}
if {$moved != $expected} {
    puts stderr "ungate_macro_clocks: $moved gated macro clock pins in $source, expected $expected"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "ungate_macro_clocks: $moved macro clock pins of [llength $instances] macros moved ahead of their clock gates"
