# Worst slack at each group of ports, for the flat design and for its timing model alike

set port_groups {
    cost_in      {cost_valid cost_data[*]}
    cost_out     {cost_ready}
    luma_in      {luma_valid luma_data[*]}
    luma_out     {luma_ready}
    disparity    {disp_valid disp_data[*]}
    apb_in       {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
    apb_out      {apb_prdata[*] apb_pready apb_pslverr}
    scan_in      {scan_in[*]}
    scan_out     {scan_out[*]}
    resets       {rst_n presetn}
}

# In a session of several corners only the corner in ::report_corner is reported
proc report_scope {} {
    if {[info exists ::report_corner]} {
        return [list -scenes $::report_corner]
    }
    return {}
}

# Lines "port GROUP CHECK SLACK PORT", slack in ps, for the worst setup and hold path from or to the
# group. A port delay that counts from some other clock arrival than the run's own is moved by the
# offset that is given for its clock (a dict of clock, check and ps).
proc report_port_slacks {{offsets {}}} {
    set scope [report_scope]
    foreach {group names} $::port_groups {
        set ports [get_ports $names]
        set input [expr {[get_property [lindex $ports 0] direction] eq "input"}]
        foreach {check delay} {setup max hold min} {
            if {$input} {
                set ends [find_timing_paths {*}$scope -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths {*}$scope -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            }
            set sign [expr {($input == ($check eq "setup")) ? -1 : 1}]
            set worst ""
            foreach end $ends {
                set slack [get_property $end slack]
                # An input without a port delay (the resets) starts on no clock and keeps its slack.
                set clock [get_property $end [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
                if {$clock ne "" && $clock ne "NULL" && [dict exists $offsets [get_name $clock] $check]} {
                    set slack [expr {$slack + $sign * [dict get $offsets [get_name $clock] $check]}]
                }
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $end [expr {$input ? "startpoint" : "endpoint"}]]]]
                }
            }
            if {$worst eq ""} {
                puts "port $group $check none"
            } else {
                puts [format "port %s %s %.1f %s" $group $check {*}$worst]
            }
        }
    }
}

# Lines "overall CHECK SLACK", the worst setup and hold slack of the whole design in ps
proc report_overall_slacks {} {
    set scope [report_scope]
    set lines {}
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths {*}$scope -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "no $check path is timed"
        }
        lappend lines [format "overall %s %.1f" $check $worst]
    }
    return [join $lines \n]
}

# Lines "pin PORT CHECK SLACK", slack in ps, for the worst setup and hold path from or to each signal port
# but the clocks. Without offsets the timer's own slack at the port is read, which takes seconds on the
# flat design where a path search for each port takes minutes. With offsets (the model's wrapper) each
# port's worst path is searched, because the offset depends on the path's clock.
proc report_each_port {{offsets {}}} {
    set scope [report_scope]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        if {$port in $clock_ports} continue
        set object [get_ports $port]
        set direction [get_property $object direction]
        if {$direction ni {input output}} continue
        set input [expr {$direction eq "input"}]

        # A port held by case analysis or an input that drives nothing has no path.
        set pin [sta::get_port_pin $object]
        set untimed [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
        if {$input} {
            set loads 0
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {$other ne $pin && [$other is_load]} {
                    incr loads
                }
            }
            $connected finish
            if {!$loads} {
                set untimed 1
            }
        }

        foreach {check delay} {setup max hold min} {
            set worst ""
            if {$untimed} {
            } elseif {![dict size $offsets]} {
                set slack [get_property $object slack_$delay]
                if {[string is double -strict $slack] && abs($slack) < 1e9} {
                    set worst $slack
                }
            } else {
                if {$input} {
                    set ends [find_timing_paths {*}$scope -from $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                } else {
                    set ends [find_timing_paths {*}$scope -to $object -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                }
                set sign [expr {($input == ($check eq "setup")) ? -1 : 1}]
                foreach end $ends {
                    set slack [get_property $end slack]
                    set clock [get_property $end [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
                    if {$clock ne "" && $clock ne "NULL" && [dict exists $offsets [get_name $clock] $check]} {
                        set slack [expr {$slack + $sign * [dict get $offsets [get_name $clock] $check]}]
                    }
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst eq ""} {
                puts "pin $port $check none"
            } else {
                puts [format "pin %s %s %.2f" $port $check $worst]
            }
        }
    }
}

# Lines "bound PORT SLACK ENDPOINT", slack in ps, for the worst setup path from each of the given ports that
# ends inside the block. The resets' bound into the registers ignores clock latency, and a timing model
# folds the latency into the port's constraint arcs, so it is compared apart from the ports' own figure,
# which for rst_n is set by its arcs to the ready outputs.
proc report_bound_ports {ports} {
    set scope [report_scope]
    foreach port $ports {
        set worst ""
        foreach end [find_timing_paths {*}$scope -from [get_ports $port] -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1] {
            set endpoint [get_full_name [get_property $end endpoint]]
            if {[string first / $endpoint] < 0} continue
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint]
            }
        }
        if {$worst eq ""} {
            error "no path from $port ends inside the block"
        }
        puts [format "bound %s %.2f %s" $port {*}$worst]
    }
}
