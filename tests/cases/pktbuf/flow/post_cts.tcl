# CONSTRAINTS WITH THE TREE
# The generated clocks join and port budgets move to the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(PKTBUF_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# The stock repair that SKIP_CTS_REPAIR_TIMING held back
repair_timing_helper
detailed_placement
check_placement -verbose
report_wns
report_tns
