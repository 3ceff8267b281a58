create_clock -name clk -period 0.8417 [get_ports clk]
