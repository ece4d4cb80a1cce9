proc read_platform {platform vts corners macros} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vts {
        set tag [string map {LVT L RVT R SLVT SL} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach macro $macros { read_lef $platform/lef/$macro.lef }

    # With more than one corner each library is read for its own corner.
    set scene {}
    if {[llength $corners] > 1} { define_corners {*}$corners }
    set nldm $platform/lib/NLDM
    foreach corner $corners {
        if {[llength $corners] > 1} { set scene [list -corner $corner] }
        foreach vt $vts {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                foreach file [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] {
                    # The newer SIMPLE FF file is an update of the same cells: read only the first per group.
                    read_liberty {*}$scene $file
                    break
                }
            }
        }
        foreach macro $macros { read_liberty {*}$scene $nldm/$macro.lib }
    }
}

proc save_stage {results name} {
    write_db $results/$name.odb
    write_def $results/$name.def
    write_verilog $results/$name.v
}

# Area of every instance in um2, macros included.
proc design_area {} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Worst and total negative setup and hold slack of each corner loaded, in ps.
proc report_corner_slack {corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        # A session with one corner has only the default scene.
        if {$scene in {NULL {}}} { set scene [sta::cmd_scene] }
        set values {}
        foreach check {max min} {
            lappend values [expr {[sta::worst_slack_scene $scene $check] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
        }
        puts [format "slack %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner {*}$values]
    }
}
