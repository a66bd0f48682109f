# Clocks of the long insertion case
create_clock -name clk -period 1066.66 [get_ports clk]
create_clock -name hclk -period 3749.5 [get_ports hclk]
