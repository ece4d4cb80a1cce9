# ARGUMENTS
lassign $argv top out_dir sdc file_list
set libs [lrange $argv 4 end]

set_thread_count $::env(TOOL_THREADS)

# LIBRARIES
# Standard cells come first, since the first file sets the time unit (ps).
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$libs

# DESIGN
# Registers stay as written, so sign-off can pair them with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set fh [open $file_list]
foreach line [split [read $fh] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $fh
read_slang -top $top {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# BUILD
# The inner stages only guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages

# OUTPUTS
write_verilog -noattr $out_dir/$top.v
report_results
report_cell_usage
report_checks -path_count 5
