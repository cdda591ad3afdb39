# setup repair at placement
# with ideal clocks the placed misses sit on single weak drivers (x1 scan flops, long control nets),
# which sizing and buffering mend here at no cost to the tree; the repair after the tree then starts near zero.
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
