# The functional clocks alone, with no clock-path slew limit
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
