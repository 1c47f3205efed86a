# Views, corners and wire models for every OpenROAD stage
set design $::env(DESIGN_NAME)
set run_dir $::env(RUN_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(NUM_CORES)

# Kit views by corner
proc kit_libs {corner} {
    global lib_dir
    set suffix [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach vt $::env(VT_FLAVORS) {
        foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                       OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                       SEQ_%sVT_%s_nldm_220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_[format $group $vt $suffix]
        }
    }
    return $files
}

# Liberty
source $platform/liberty_suppressions.tcl
# A hardened block brings one view per corner, named BLOCK_CORNER.lib in its run folder.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file [kit_libs $corner] {
        read_liberty -corner $corner $file
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $::env(BLOCKS) {
        read_liberty -corner $corner $::env(BUILD)/$block/views/${block}_$corner.lib
    }
}

# LEF, read once ahead of the netlist. Later stages take every view from the database.
proc read_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_FLAVORS) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $::env(BLOCKS) {
        read_lef $::env(BUILD)/$block/views/$block.lef
    }
}

# Repair works in LVT and SLVT. RVT cells come only from the RTL's clock gates and the
# SDC's driver, and SLVT only from repair, whose share the reports count.
proc restrict_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}]
    if {"SL" in $::env(VT_FLAVORS)} {
        set_dont_use [get_lib_cells {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL D?Lx*_ASAP7_75t_SL}]
    }
}

proc load_stage {stage} {
    global run_dir
    read_db $run_dir/$stage.odb
    restrict_cells
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Cells added by repair join the supply nets by the power grid's own rules
proc save_stage {stage} {
    global run_dir
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db $run_dir/$stage.odb.tmp
    file rename -force $run_dir/$stage.odb.tmp $run_dir/$stage.odb
}
