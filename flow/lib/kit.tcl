# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27

set flavors {L R SL}
array set flavor_name {L LVT R RVT SL SLVT}
set cell_lefs {}
set cell_gds {}
foreach flavor $flavors {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}

# The flow's sessions load the slow and fast corners. Timing views are also written at the typical one,
# which sign-off reads as well.
set corners {slow fast}
set view_corners {slow typical fast}
array set corner_tag {slow SS typical TT fast FF}
foreach corner $view_corners {
    set kit_libs($corner) {}
    foreach flavor $flavors {
        set vt $flavor_name($flavor)
        set tag $corner_tag($corner)
        foreach library [list AO_${vt}_${tag}_nldm_211120 OA_${vt}_${tag}_nldm_211120 SIMPLE_${vt}_${tag}_nldm_211120 \
                INVBUF_${vt}_${tag}_nldm_220122 SEQ_${vt}_${tag}_nldm_220123] {
            lappend kit_libs($corner) $kit/lib/asap7sc7p5t_$library.lib
        }
    }
}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform/rcx_patterns.rules

# SRAM MACROS
# The fakeram views are typical only, so the same Liberty serves every corner, with the derate of the SDC.
set sram_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
    lappend sram_lefs $platform/lef/$macro.lef
    lappend sram_libs $kit/lib/$macro.lib
}
