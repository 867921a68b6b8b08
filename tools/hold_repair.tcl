# Hold repair without padding at ends that already meet the margin (compact derivative)

# laypnr's hold repair also pads ends that meet HOLD_SLACK_MARGIN narrowly. On the compact layout that
# put about 770 buffers on the macros' read paths, which meet the margin at every corner without them.
# -hold_missed_only limits the repair to the ends that miss the margin.
if {[llength [info procs repair_timing_helper_padded]] == 0} {
    rename repair_timing_helper repair_timing_helper_padded
    proc repair_timing_helper {args} {
        repair_timing_helper_padded {*}$args -hold_missed_only
    }
}
