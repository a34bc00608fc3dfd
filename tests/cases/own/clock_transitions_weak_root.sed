# Weak clock tree root for the clock transition check
# Swaps the slice tree's root buffer for the smallest plain buffer, whose pins match, so that its loads
# see a transition far over the limit.
s/^\( *\)BUFx16f_ASAP7_75t_L clkbuf_0_clk (/\1BUFx2_ASAP7_75t_R clkbuf_0_clk (/
