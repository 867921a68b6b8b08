# Cell and macro libraries of one corner (VIEWS_PLATFORM, VIEWS_CORNER), or of several timing corners at once
# (VIEWS_CORNERS)

set platform $::env(VIEWS_PLATFORM)
if {[info exists ::env(VIEWS_CORNERS)]} {
    set corners $::env(VIEWS_CORNERS)
    define_corners {*}$corners
    set scoped 1
} else {
    set corners [list $::env(VIEWS_CORNER)]
    set scoped 0
}

set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
    set scope [expr {$scoped ? [list -corner $corner] : {}}]
    foreach flavour {RVT LVT SLVT} {
        dict for {group date} $library_dates {
            read_liberty {*}$scope [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
        }
    }

    # The macros have a typical view only, which stands in at every corner.
    foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
        read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
}
