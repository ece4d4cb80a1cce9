# Failing setup endpoints of one level by path class, from a routed database and its parasitics.
# Environment: CLASS_LEVEL (tile or top), CLASS_DB, CLASS_SPEF, CLASS_SDC, CLASS_LIBS, CLASS_LEFS.
foreach lef $::env(CLASS_LEFS) { read_lef $lef }
foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
read_def $::env(CLASS_DB)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

# PATH CLASSES
# The first rule that matches a path's start and end names its class.
if {$::env(CLASS_LEVEL) eq "tile"} {
    set rules {
        {*u_ram*}             {*g_lane*}            "SRAM read through the crossbar into the lanes"
        {*u_ram*}             {*}                   "SRAM read, other"
        {*}                   {*u_ram*}             "SRAM address and data"
        {*g_lane*}            {u_table.*}           "lanes into the root table"
        {u_table.*}           {u_table.*}           "root-table loop"
        {reg_*}               {*}                   "tile register port"
        {*}                   {reg_*}               "tile register port"
        {in_*}                {*}                   "ingest"
        {u_ingest.*}          {*}                   "ingest"
        {*}                   {u_ingest.*}          "ingest"
        {*}                   {res_*}               "result"
        {res_*}               {*}                   "result"
        {u_seq.*}             {*}                   "sequencer"
        {*}                   {u_seq.*}             "sequencer"
        {*g_lane*}            {*}                   "lanes and crossbar"
        {u_xbar.*}            {*}                   "lanes and crossbar"
        {*}                   {*g_lane*}            "lanes and crossbar"
        {u_table.*}           {*}                   "root table, other ends"
        {u_peel.*}            {*}                   "log and peeling"
        {u_log.*}             {*}                   "log and peeling"
    }
} else {
    set rules {
        {s_axi_*}             {*}                   "AXI"
        {*}                   {s_axi_*}             "AXI"
        {u_axi_regs.*}        {*}                   "AXI"
        {*}                   {u_axi_regs.*}        "AXI"
        {*}                   {res_*}               "result"
        {res_*}               {*}                   "result"
        {u_result*}           {*}                   "result"
        {*}                   {u_result*}           "result"
        {*}                   {u_tile_*/reg_*}      "tile register port"
        {u_tile_*/reg_*}      {*}                   "tile register port"
        {u_tile_*}            {*}                   "tile pins, other"
        {*}                   {u_tile_*}            "ingest and spine"
        {*}                   {*}                   "ingest and spine"
    }
}

proc path_class {start end rules} {
    foreach {from to name} $rules {
        if {[string match $from $start] && [string match $to $end]} { return $name }
    }
    return "other"
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set count [dict create]
set worst [dict create]
set total [dict create]
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set stop [get_full_name [get_property $end endpoint]]
    set slack [expr {[get_property $end slack] * 1.0}]
    set name [path_class $start $stop $rules]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
        dict set example $name "$start -> $stop"
    }
    dict set total $name [expr {([dict exists $total $name] ? [dict get $total $name] : 0) + $slack}]
}
puts [format "failing endpoints: %d" [llength $ends]]
foreach name [lsort [dict keys $count]] {
    puts [format "class %-46s %5d endpoints, worst %8.1f ps, total %10.1f ps, worst path %s" "$name:" \
        [dict get $count $name] [dict get $worst $name] [dict get $total $name] [dict get $example $name]]
}
