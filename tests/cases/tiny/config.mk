export PLATFORM    = asap7
export DESIGN_NAME = tiny
export DESIGN_NICKNAME = tiny

export VERILOG_FILES = $(TINY_HOME)/tiny.v
export SDC_FILE      = $(TINY_HOME)/constraint.sdc

# CORNERS
export CORNER         = WC
# The flow maps and repairs with RVT alone, which keeps each stage's Liberty reading short.
# The other flavors' LEF makes their masters available for Vt swaps.
export ASAP7_USE_VT   = RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export CORE_UTILIZATION = 55
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
export PLACE_DENSITY = 0.60

# REPAIR
# Timing repair after the tree and at global route is skipped, so the block keeps
# some setup misses at the slow corner and hold misses at the fast one.
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_LAST_GASP = 1
export SKIP_REPORT_METRICS = 1
