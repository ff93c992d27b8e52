source [file join [file dirname [info script]] checks.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/handoff
set work_dir $build_dir/views_work
set session $::env(VIEW_SESSION)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

# The two clocks are asynchronous, so every path search warns of no common
# period between them.
suppress_message STA 1010
file mkdir $views_dir $work_dir $build_dir/reports

proc read_corner_liberty {corner} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                           OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                           SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty $::env(VIEWS_DIR)/fakeregfile_128x64.lib
    read_liberty $::env(VIEWS_DIR)/fakeregfile_32x46.lib
}

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

# Functional ports and the clock that times each, in the SDC's groups.
proc port_clock {name} {
    if {[string match ahb_* $name]} { return fabric_clk }
    if {$name in {scan_in[7] scan_out[7]}} { return fabric_clk }
    return core_clk
}

# Setup and hold at each timed input and the clock-to-output at each output,
# all against the clock's edge at its port. Every figure is a list of
# {name value} rows, in ps.
proc port_figures {} {
    set rows {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {side figure} {max setup min hold} {
            set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            if {![$end is_check]} continue
            set path [$end path]
            set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            if {$side eq "max"} {
                set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
            } else {
                set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
            }
            lappend rows [list $figure $name [ps $value]]
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach {side figure} {max output_max min output_min} {
            set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
            if {![llength $ends]} continue
            lappend rows [list $figure $name [ps [[lindex $ends 0] data_arrival_time]]]
        }
    }
    return $rows
}

proc write_rows {file rows} {
    set handle [open $file w]
    foreach row $rows { puts $handle [join $row \t] }
    close $handle
}

switch $session {
    model {
        # ONE CORNER A SESSION
        # With several corners loaded, a timing model of the fast corner took
        # the slow corner's clock-to-output, which hides hold misses at the
        # chip level.
        set corner $::env(VIEW_CORNER)
        set mode $::env(VIEW_MODE)
        read_db $build_dir/final.odb
        read_corner_liberty $corner

        # MODEL CONSTRAINTS
        # write_timing_model counts an input's driving cell into every arc
        # from it, the clock ports' too, so the model is written from a copy
        # of the mode's SDC without set_driving_cell. The chip adds its own.
        set handle [open constraints/laholm_tess_$mode.sdc]
        set lines [split [read $handle] \n]
        close $handle
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        if {[llength $kept] == [llength $lines] || [string match *set_driving_cell* [join $kept \n]]} {
            error "views: the $mode SDC has no set_driving_cell line that the copy can leave out"
        }
        set sdc $work_dir/laholm_tess_${mode}_${corner}_model.sdc
        set handle [open $sdc w]
        puts -nonewline $handle [join $kept \n]
        close $handle
        puts "views: $sdc leaves out [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines"

        set ::clock_tree_built 1
        read_constraints $sdc
        set_propagated_clock [all_clocks]

        # The kit has one set of extraction rules, so TT reads the slow
        # corner's file, which holds the same extraction.
        set spef_corner [expr {$corner eq "tt" ? "ss" : $corner}]
        read_spef $build_dir/final_$spef_corner.spef

        write_timing_model -library_name laholm_tess_${mode}_$corner -cell_name laholm_tess \
            $views_dir/laholm_tess_${mode}_$corner.lib

        # BLOCK ARCS
        # The same arcs as the model's, timed on the block's own netlist and
        # parasitics, for the comparison session.
        sta::worst_slack_cmd max
        set rows {}
        foreach clock {core_clk fabric_clk} {
            set early {}
            set late {}
            foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
                set vertex [lindex [$pin vertices] 0]
                set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
                if {$path ne "NULL"} { lappend early [$path arrival] }
                set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
                if {$path ne "NULL"} { lappend late [$path arrival] }
            }
            lappend rows [list insertion_min $clock [ps [tcl::mathfunc::min {*}$early]]]
            lappend rows [list insertion_max $clock [ps [tcl::mathfunc::max {*}$late]]]
        }
        write_rows $build_dir/reports/views_block_${mode}_$corner.tsv [concat $rows [port_figures]]
    }

    model_check {
        # MODEL IN A WRAPPER
        # The model and the abstract are read on their own, as the chip reads
        # them, with propagated clocks, the block's 5% derates on delays and no
        # uncertainty, so that the slack gives each arc back as the chip sees it.
        set corner $::env(VIEW_CORNER)
        set mode $::env(VIEW_MODE)
        set handle [open $build_dir/final.v]
        set declarations {}
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*wire\s} $line]} break
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
                lappend declarations [list $direction $range $name]
            }
        }
        close $handle
        set wrapper $work_dir/laholm_tess_wrapper.v
        set handle [open $wrapper w]
        puts $handle "module laholm_tess_wrapper ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
        foreach item $declarations { puts $handle "  [lindex $item 0] [lindex $item 1][lindex $item 2];" }
        puts $handle "  laholm_tess u_block ([join [lmap item $declarations { format ".%s(%s)" [lindex $item 2] [lindex $item 2] }] {, }]);"
        puts $handle endmodule
        close $handle

        set model $views_dir/laholm_tess_${mode}_$corner.lib
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        read_lef $views_dir/laholm_tess.lef
        read_liberty $model
        read_verilog $wrapper
        link_design laholm_tess_wrapper

        set handle [open constraints/laholm_tess_$mode.sdc]
        regexp -all {create_clock -name core_clk -period (\d+)} [read $handle] -> core_period
        close $handle
        create_clock -name core_clk -period $core_period [get_ports core_clk]
        create_clock -name fabric_clk -period [expr {$mode eq "func" ? 2000 : $core_period}] [get_ports fabric_clk]
        set_propagated_clock [all_clocks]
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
        set_load 5 [all_outputs]
        if {$mode eq "func"} {
            set_case_analysis 0 [get_ports scan_en]
            set_case_analysis 0 [get_ports {scan_in[*]}]
        } else {
            set_case_analysis 1 [get_ports scan_en]
        }
        foreach port [all_inputs -no_clocks] {
            set name [get_full_name $port]
            if {$name in {scan_en core_rst_n fabric_rst_n}} continue
            set_input_delay 0 -clock [port_clock $name] $port
        }
        foreach port [all_outputs] { set_output_delay 0 -clock [port_clock [get_full_name $port]] $port }

        # Setup and hold come back from the slack against a zero input delay.
        set rows {}
        foreach port [all_inputs -no_clocks] {
            set name [get_full_name $port]
            set period [expr {[port_clock $name] eq "fabric_clk" && $mode eq "func" ? 2000 : $core_period}]
            foreach {side figure} {max setup min hold} {
                set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
                if {![llength $ends] || ![[lindex $ends 0] is_check]} continue
                set slack [expr {[[lindex $ends 0] slack] * 1e12}]
                lappend rows [list $figure $name [format %.2f [expr {$side eq "max" ? $period - $slack : -$slack}]]]
            }
        }
        foreach port [all_outputs] {
            set name [get_full_name $port]
            foreach {side figure} {max output_max min output_min} {
                set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
                if {![llength $ends]} continue
                lappend rows [list $figure $name [ps [[lindex $ends 0] data_arrival_time]]]
            }
        }

        # The clock tree paths are read from the Liberty text.
        set handle [open $model]
        set text [read $handle]
        close $handle
        foreach clock {core_clk fabric_clk} {
            foreach side {min max} {
                set pattern "pin\\(\"$clock\"\\).*?timing_type : ${side}_clock_tree_path;.*?values\\(\"(\[-0-9.\]+)\"\\).*?values\\(\"(\[-0-9.\]+)\"\\)"
                if {![regexp $pattern $text -> rise fall]} { error "views: no ${side}_clock_tree_path for $clock in $model" }
                lappend rows [list insertion_$side $clock [format %.2f $rise]]
            }
        }
        write_rows $build_dir/reports/views_model_${mode}_$corner.tsv $rows

        # COMPARISON
        set block {}
        set handle [open $build_dir/reports/views_block_${mode}_$corner.tsv]
        foreach line [split [string trim [read $handle]] \n] {
            lassign [split $line \t] figure name value
            dict set block $figure $name $value
        }
        close $handle
        set report $build_dir/reports/views_compare_${mode}_$corner.txt
        set handle [open $report w]
        puts $handle "figure\tport\tblock_ps\tmodel_ps\tmodel_minus_block_ps"
        set missing {}
        set worst {}
        foreach row $rows {
            lassign $row figure name value
            if {![dict exists $block $figure $name]} {
                lappend missing "$figure $name is in the model only"
                continue
            }
            set difference [expr {$value - [dict get $block $figure $name]}]
            puts $handle [format "%s\t%s\t%s\t%s\t%.2f" $figure $name [dict get $block $figure $name] $value $difference]
            if {![dict exists $worst $figure] || abs($difference) > abs([lindex [dict get $worst $figure] 1])} {
                dict set worst $figure [list $name $difference]
            }
            dict unset block $figure $name
        }
        dict for {figure names} $block {
            dict for {name value} $names { lappend missing "$figure $name is in the block only" }
        }
        dict for {figure item} $worst {
            puts $handle [format "worst %s: %s, model %+.2f ps against the block" $figure {*}$item]
            puts [format "views: %s %s worst %s: %s, model %+.2f ps" $mode $corner $figure {*}$item]
        }
        foreach problem $missing { puts $handle "missing: $problem" }
        close $handle
        puts "views: [llength $missing] arcs in one view only, see $report"
    }

    constraints {
        # RESOLVED CONSTRAINTS
        # Both corners are loaded, so that each port budget's reference
        # register is the one nearest the mean arrival at every corner, as
        # the sign-off SDC procedure picks it.
        source [file join [file dirname [info script]] corners.tcl]
        set mode $::env(VIEW_MODE)
        load_design $build_dir/final.odb
        foreach corner {ss ff} { read_spef -corner $corner $build_dir/final_$corner.spef }
        set ::clock_tree_built 1
        read_constraints constraints/laholm_tess_$mode.sdc
        set_propagated_clock [all_clocks]
        set resolved $views_dir/laholm_tess_$mode.sdc
        write_sdc -no_timestamp $resolved

        set handle [open $resolved]
        set text [read $handle]
        close $handle
        foreach word {source at_mean_arrival mean_clock_arrival clock_arrival::} {
            if {[string first $word $text] >= 0} { error "views: $resolved still holds '$word'" }
        }
    }

    abstract {
        read_db $build_dir/final.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]

        # ABSTRACT
        # The tool's obstructions follow the occupied area, which stops short
        # of the die on the north and east edges, and cover M8 and M9
        # whole. They are replaced by the whole outline on M1 to M7 and the
        # block's own straps on M8, so that the chip may run power on M8 and
        # M9 over the block and nothing else.
        write_abstract_lef $work_dir/laholm_tess_tool.lef
        set handle [open $work_dir/laholm_tess_tool.lef]
        set text [read $handle]
        close $handle
        set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        set obstructions "  OBS\n"
        foreach layer {M1 M2 M3 M4 M5 M6 M7} { append obstructions "    LAYER $layer ;\n      RECT $outline ;\n" }
        append obstructions "    LAYER M8 ;\n"
        foreach name {VDD VSS} {
            foreach wire [[$block findNet $name] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double([$box xMin]) / $dbu}] \
                        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
                }
            }
        }
        append obstructions "  END\n"
        if {![regsub {\n  OBS\n.*?\n  END\n(END laholm_tess)} $text "\n$obstructions\\1" text]} {
            error "views: no obstruction section in the tool's abstract"
        }
        set size [format "SIZE %s BY %s ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
        if {[string first $size $text] < 0} { error "views: the abstract's size is not the die's ($size)" }
        set handle [open $views_dir/laholm_tess.lef w]
        puts -nonewline $handle $text
        close $handle

        # NETLISTS
        # The logical netlist leaves out the fillers and taps. The physical
        # one keeps every instance and its supply pins, for layout versus
        # schematic at the chip level.
        set physical_only {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { dict set physical_only [$master getName] 1 }
        }
        write_verilog -remove_cells [dict keys $physical_only] $views_dir/laholm_tess.v
        write_verilog -include_pwr_gnd $views_dir/laholm_tess_physical.v
        puts "views: physical-only masters [dict keys $physical_only]"
    }

    default { error "views: unknown session $session" }
}
