# REGISTER PORT CROSSINGS
# clk_reg and the ring clock are asynchronous in function, so hold has no
# meaning between them. Both directions keep the one-period bound of the
# level's constraints.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_reg]
