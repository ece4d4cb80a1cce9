set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 1142 [get_ports clk]

# PORTS
# d_spare and q_spare are left without delays, and res_flag names no port.
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports q]
set_output_delay -clock clk 100 [get_ports res_flag]
