# the kit's slow corner, LVT first so that its flops and clock cells lead
set kit $::env(FLOW_HOME)/platforms/asap7
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend liberty_files [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
    }
    lappend liberty_files [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set lef_files [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the deskew SRAM, read last since the first library sets the units
set sram_liberty $kit/lib/NLDM/fakeregfile_32x46.lib
set sram_lef $kit/lef/fakeregfile_32x46.lef
