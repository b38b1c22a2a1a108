create_clock -name clk -period 8.511 [get_ports {clk}]
