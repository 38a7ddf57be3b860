# Clock the first spare flop straight from the clock port
/ spare_g0_flop0 (/,/;/s/\.CLK([^)]*)/.CLK(core_clk)/
