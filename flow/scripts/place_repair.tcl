# Setup repair on the global placement

# Repair setup before legalization, so that the detailed placement that
# follows places the new and resized cells together with the rest
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
