# Hand-off views of one corner against sign-off, port by port

proc read_pins {path} {
    set slacks [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^pin (\S+) (setup|hold) (\S+)$} $line -> port check slack]} {
            dict set slacks $port,$check $slack
        } elseif {[regexp {^bound (\S+) (\S+) } $line -> port slack]} {
            dict set slacks $port,bound $slack
        }
    }
    close $file
    if {![dict size $slacks]} {
        error "$path gives no port slack"
    }
    return $slacks
}

set corner $::env(VIEWS_CORNER)
set margin $::env(VIEWS_SIGNOFF_MARGIN_PS)
set signoff [read_pins $::env(VIEWS_SIGNOFF_REPORT)]
set views [dict create flat [read_pins $::env(VIEWS_FLAT_REPORT)] model [read_pins $::env(VIEWS_MODEL_PINS)]]

# Every port and check that any side times, and the resets' bound into the block
# A supply port is in sign-off's database alone, untimed, and is passed over.
# Sign-off's figures come from its own database and SPEF. A view may differ from them by at most the margin,
# and may never read better at hold, because the chip would then close hold on slack that the block lacks.
set keys [lsort -unique [concat [dict keys $signoff] {*}[lmap kind {flat model} { dict keys [dict get $views $kind] }]]]
set table [open $::env(VIEWS_REPORT) w]
puts $table [format "%-18s %-5s %6s %9s %9s %9s %7s %7s" port check corner signoff flat model flat-so model-so]
set failures {}
set untimed {}
set compared 0
set worst [dict create flat 0.0 model 0.0]
foreach key [lsort -dictionary $keys] {
    lassign [split $key ,] port check
    set figures {}
    foreach source [list $signoff [dict get $views flat] [dict get $views model]] {
        lappend figures [expr {[dict exists $source $key] ? [dict get $source $key] : "none"}]
    }
    lassign $figures reference flat model
    if {"none" in $figures} {
        if {[lsort -unique $figures] ne "none"} {
            lappend failures "$port $check is timed in only some of sign-off, the flat views and the model"
        }
        lappend untimed "$port $check"
        continue
    }
    set row [format "%-18s %-5s %6s %9.2f %9.2f %9.2f" $port $check $corner $reference $flat $model]
    foreach kind {flat model} value [list $flat $model] {
        set difference [expr {$value - $reference}]
        append row [format " %+7.2f" $difference]
        if {abs($difference) > abs([dict get $worst $kind])} {
            dict set worst $kind $difference
        }
        if {abs($difference) > $margin} {
            lappend failures [format "%s %s %s: %s %.2f against %.2f" $port $check $corner $kind $value $reference]
        } elseif {$check eq "hold" && $difference > 0} {
            lappend failures [format "%s %s %s: %s %.2f is better than %.2f" $port $check $corner $kind $value $reference]
        }
    }
    puts $table $row
    incr compared
}
close $table

puts [format "signoff %s: %d port checks, flat views %+.2f ps and model %+.2f ps at worst" \
    $corner $compared [dict get $worst flat] [dict get $worst model]]
puts "  untimed everywhere: [join $untimed {, }]"
if {$compared < 2} {
    lappend failures "only $compared port checks were compared"
}
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "  $failure"
    }
    puts "signoff $corner: FAIL, [llength $failures] port checks off by more than $margin ps or better at hold"
    exit 1
}
puts "signoff $corner: PASS, every port within $margin ps of sign-off and none better at hold"
