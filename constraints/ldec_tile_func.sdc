set_units -time ps -capacitance fF

# CLOCK
set period 1000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist only at the typical corner, so their delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# SCAN ENABLE
# The layout flow and the tile's views run with SDC_MODE set to flow or views and leave scan_en free,
# so that shift paths get hold repair as well.
set sdc_mode [expr {[info exists ::env(SDC_MODE)] ? $::env(SDC_MODE) : "func"}]
set flow_mode [expr {$sdc_mode in {flow views}}]
if {!$flow_mode} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT ELECTRICS
set data_inputs [get_ports {in_valid in_data[*] reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*]}]
set data_outputs [get_ports {in_ready res_valid res_data[*] reg_ack reg_rdata[*] scan_out[*]}]
# The tile's timing views are written without drivers, since a model would count the clock port's
# driver into every arc.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en res_ready}]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
}
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Beats and register requests go from a top spine flop to a tile flop at the north edge, through
# the register decode at most. The top keeps 550 ps for its flop, its skew to our mean arrival and
# the wire. Results travel to the collector at the top's centre, up to half the spine away, so
# outputs leave the top 600 ps.
set input_budget  550
set output_budget 600
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# res_ready pops the result queue in the same cycle, so the tile needs most of the cycle after it.
# The top must drive it from a flop beside the tile.
set_input_delay {*}$outside -max 350 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

if {$flow_mode} {
    set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# RESET
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the tile's reset synchronizer, so only a
# bound on its wire to the synchronizer is kept.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# Hold from rst_n is covered by the synchronizer, as for any asynchronous input.
set_false_path -hold -from [get_ports rst_n]
