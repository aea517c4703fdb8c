# Usage: SPEF_ODB=FINAL.odb SPEF_DIR=FOLDER openroad -exit flow/write_spef.tcl
read_db $::env(SPEF_ODB)

# EXTRACTION
# The platform has one rule set, so the SPEF is equal at every corner. Each corner still gets
# its own file, so that every reader loads SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

foreach corner {SS TT FF} {
  write_spef $::env(SPEF_DIR)/$corner.spef
}
