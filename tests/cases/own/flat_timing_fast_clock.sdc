# Clock at 500 ps, which no path of the design meets

create_clock -name clk -period 500 [get_ports clk]
