# MODE
# The sign-off run names the mode in SIGNOFF_MODE. The layout flow sets
# SDC_MODE=flow, which times func and leaves scan_en free, so that shift
# paths also get hold repair. SDC_MODE=views does the same for the block's
# timing views, which are written without port drivers.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow views}} {
    error "ldec_top.sdc: unknown mode $sdc_mode"
}

# CLOCKS
# axi_clk comes from the same source as clk with rising edges aligned, so
# both are timed together and no clock groups are set.
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set axi_period 10000
} else {
    set clk_period 1000
    set axi_period 2000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
if {$sdc_mode eq "func"} {
    # Scan is off in the functional mode.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Every scan flop takes its scan input while the chains shift.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# A timing model would count the clock port's driver into every arc.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# RESULT PORT
set res_inputs  [get_ports res_ready]
set res_outputs [get_ports {res_valid res_data[*]}]
set clk_outside [at_mean_arrival clk]
set_input_delay  {*}$clk_outside -max 455 $res_inputs
set_input_delay  {*}$clk_outside -min 0 $res_inputs
set_output_delay {*}$clk_outside -max 455 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs

# AXI4-LITE SLAVE
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay  {*}$axi_outside -max 1030 $axi_inputs
set_input_delay  {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1030 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# SCAN PORTS
# The tester drives and samples the chains on clk with half of the shift
# period outside the block. In the functional mode the chains carry no
# data, but the last flop of each chain still drives scan_out, so the scan
# ports keep a small budget there.
set scan_budget [expr {$sdc_mode eq "shift" ? $clk_period / 2 : 200}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# RESETS
# Both resets are asserted asynchronously and released through the reset
# synchronizer of each domain, in the top and in every tile. The bound of
# one period of their own clock keeps the release of all synchronizers of a
# domain within one edge of each other, and there is no hold relation to an
# outside clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# PHY STATUS
# lock and lane_ok change with the received line, not with clk, and each
# bit enters a two-flop synchronizer beside u_phy. The bound keeps the wire
# to the first stage short, so that the synchronizer keeps nearly a full
# cycle to settle. There is no hold relation to clk.
set phy_status [get_pins {u_phy/lock[*] u_phy/lane_ok[*]}]
set_max_delay 300 -ignore_clock_latency -from $phy_status
set_false_path -hold -from $phy_status
