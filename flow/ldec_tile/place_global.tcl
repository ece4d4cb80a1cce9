source [file join [file dirname [info script]] setup.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
scan_stitch $scan_chains [ordered_ports scan_in*] [ordered_ports scan_out*] $sync_first_stage

save_stage $results 3_1_gpl_scan
