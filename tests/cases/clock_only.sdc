create_clock -name clk -period 690 [get_ports clk]
