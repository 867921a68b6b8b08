# Cell and macro libraries of one corner (VIEWS_PLATFORM, VIEWS_CORNER)

set platform $::env(VIEWS_PLATFORM)
set corner $::env(VIEWS_CORNER)

set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {RVT LVT SLVT} {
    dict for {group date} $library_dates {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    }
}

# The macros have a typical view only, which stands in at every corner.
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
