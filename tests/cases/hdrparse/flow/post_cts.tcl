# CLOCK CELLS
# The tree has connected the divider flop and the line leg's NAND, so every clock cell of the
# block specification is kept as it is from here on
foreach name {u_core.u_half_ff u_core.u_meta_sel_inv u_core.u_meta_nand_line u_core.u_meta_nand_half} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { error "post_cts: expected one $name" }
  set_dont_touch $cell
}

# CONSTRAINTS WITH THE TREE
# half_clk and both metadata clocks join, and port budgets move to the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(HDRPARSE_FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# The stock repair that SKIP_CTS_REPAIR_TIMING held back
repair_timing_helper
detailed_placement
check_placement -verbose
report_wns
report_tns
