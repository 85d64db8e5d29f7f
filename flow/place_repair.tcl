estimate_parasitics -placement

# setup repair at placement, on the placement's own wire estimate
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup -setup_margin 0 -verbose
report_worst_slack -max -digits 1
report_tns -max -digits 1
