# Kit and macro views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}

# Build folder and stage settings of the level
# The stages after the floorplan serve every layout of the block. A level
# other than v1.0 names its own folder and a file of the settings that it
# changes.
set build_dir build
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

# Liberty at the slow corner
set lib_files {}
foreach vt {LVT SLVT} {
    lappend lib_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend lib_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend lib_files $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach master $macro_masters {
    lappend lib_files $lib_dir/$master.lib
}

# LEF, technology first
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lef_files $platform/lef/$master.lef
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and scan flops, latches and asynchronous flops
# are kept out so that every register can be swapped to SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R
                    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
