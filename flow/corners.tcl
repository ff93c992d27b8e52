set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# DATABASE AND LIBERTY AT SS AND FF
# Setup is repaired at the slow corner and hold at the fast one in the same
# session. The SLVT cells are added to the database so that repair can reach
# them, and are barred by default.
proc load_design {odb} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    read_db $odb
    if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    }
    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach vt {LVT SLVT} {
            foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                               OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                               SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$group
            }
        }

        # The register files have one derived view, used at both corners.
        read_liberty -corner $corner $::env(VIEWS_DIR)/fakeregfile_128x64.lib
        read_liberty -corner $corner $::env(VIEWS_DIR)/fakeregfile_32x46.lib
    }
}

proc bar_slvt {} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

proc free_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE_CELLS)
}

# The wires and vias as the platform gives them, with clock wires on M5
# rather than the platform's 51 ohm/um average.
proc set_parasitic_models {} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Reads the SDC for a database whose clock tree is built, so that the port
# budgets count from the mean register arrival at every corner. The scan
# controls are left free as in placement, so that shift paths get hold repair.
proc read_built_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports {scan_in[*]}]
    set_propagated_clock [all_clocks]

    # The functional SDC gives the scan inputs no delay, so their paths to the
    # first flop of each chain would get no hold repair. They get the shift
    # mode's minimum input delay, at each chain's own clock.
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 [get_ports {scan_in[7]}]
}

# Share of SLVT cells among the standard cells, taps left out.
proc slvt_share {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $slvt $total]
}
