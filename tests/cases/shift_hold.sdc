source constraints/tunny_aead.shift.sdc

# far more hold uncertainty than the routed repair's margin, so that shift misses hold at both corners
set_clock_uncertainty -hold 60 [get_clocks clk]
