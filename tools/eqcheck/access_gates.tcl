# Copy of an ungated source with a clock gate at each macro clock pin, open in every access and free otherwise
lassign $argv target
set sources [lrange $argv 1 end]

# Claims
# Each entry names the macro clock pin, the wrapper's signal that marks an access through it, and the
# gate's instance name in the gated copy. The edge lists claim only their writes, because their reads
# come from the bucket reader only while Kruskal's algorithm owns the buffer, which no pairing of
# registers shows.
set claims {
    raw_cost_memory   {{clk ce u_clock_gate}}
    result_memory     {{clk ce u_clock_gate}}
    tree_order_memory {{clk ce u_clock_gate}}
    winner_memory     {{clk ce u_clock_gate}}
    edge_list_memory  {{clk {ce & we} u_clock_gate}}
    union_find_memory {{rclk read_enable u_read_clock_gate} {wclk write_enable u_write_clock_gate}}
}

proc fail {message} {
    puts stderr "access_gates: $message"
    exit 1
}

file mkdir $target
set gated {}
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel

    if {[regexp -line {^module\s+(\w+)} $text -> module] && [dict exists $claims $module]} {
        if {![regexp -indices {\n(  fake\w+\s+u_macro\s*\([^;]*\);)} $text -> range]} {
            fail "no macro instance in $module ($source)"
        }
        lassign $range first last
        set instance [string range $text $first $last]
        set gates ""
        foreach claim [dict get $claims $module] {
            lassign $claim pin access gate
            if {[regsub "\\.$pin\(\\s*\)\\(clk\\)" $instance ".$pin\\1(access_$pin)" instance] != 1} {
                fail "no .$pin (clk) on the macro of $module ($source)"
            }
            append gates "  logic access_$pin;\n\n"
            append gates "  clock_gate $gate (\n"
            append gates "    .clk         (clk),\n"
            append gates "    .enable      (($access) ? 1'b1 : 1'bx),\n"
            append gates "    .test_enable (1'b0),\n"
            append gates "    .gated_clk   (access_$pin)\n"
            append gates "  );\n\n"
        }
        set text [string replace $text $first $last $gates$instance]
        lappend gated $module
    } elseif {[regexp {\n\s*fake\w+\s+\w+\s*\(} $text]} {
        fail "a macro outside the wrappers that the claims name ($source)"
    }

    set channel [open [file join $target [file tail $source]] w]
    puts -nonewline $channel $text
    close $channel
}

foreach module [dict keys $claims] {
    if {$module ni $gated} {
        fail "no wrapper $module among the sources"
    }
}
