# DESIGN
BLOCK ?= hdrparse_top
export PLATFORM = asap7
export DESIGN_NAME = hdrparse_top
export DESIGN_NICKNAME = $(BLOCK)

HDRPARSE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HDRPARSE_RTL ?= $(abspath $(HDRPARSE_FLOW)/../rtl)

# Sources and +incdir+ folders come from files.f, relative to the list's folder
HDRPARSE_LIST := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(HDRPARSE_RTL)/files.f)
export VERILOG_FILES = $(addprefix $(HDRPARSE_RTL)/,$(filter-out +% -%,$(HDRPARSE_LIST)))
export VERILOG_INCLUDE_DIRS = $(abspath $(addprefix $(HDRPARSE_RTL)/,$(patsubst +incdir+%,%,$(filter +incdir+%,$(HDRPARSE_LIST)))))
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# flow.sdc times both legs of the metadata clock mux at once. Its generated clocks appear only
# after the tree is built, so post_cts.tcl reads it again under its own name, because the flow
# unsets SDC_FILE by then.
export SDC_FILE = $(HDRPARSE_FLOW)/flow.sdc
export HDRPARSE_FLOW_SDC = $(SDC_FILE)

# Line period in ps, from the make rules or periods.tcl
LINE_PERIOD_PS ?= $(shell sed -n 's/^set line_period \([0-9][0-9]*\).*/\1/p' $(HDRPARSE_FLOW)/periods.tcl)
ifeq ($(strip $(LINE_PERIOD_PS)),)
  $(error LINE_PERIOD_PS is not set and periods.tcl gives none)
endif
export LINE_PERIOD_PS
export ABC_CLOCK_PERIOD_IN_PS = $(LINE_PERIOD_PS)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# LIBRARIES
# RVT first, so flops and clock buffers are RVT; repair may swap to LVT and SLVT
export ASAP7_USE_VT = RVT LVT SLVT

# Synthesis maps at the slow corner. The flow's default is the fast one.
export CORNER = WC

# Every stage after synthesis times slow and fast together. The SRAMs have a typical view
# only, so it serves both corners and the SDC derates it by 10%.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export POST_SYNTH_TCL = $(HDRPARSE_FLOW)/dont_touch.tcl

# FLOORPLAN
# CORE_UTILIZATION counts the SRAMs. Their halos and the tie cells of the flops' unused set pins
# take a further share of the rows, and 61 gives the standard cells about 63% of the free rows
# after placement, near 65% once the tree and its repair have added their cells.
export CORE_UTILIZATION = 61
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 2
export MACRO_PLACEMENT_TCL = $(HDRPARSE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PLACE_DENSITY = 0.70

# REPAIR
# Hold is repaired on estimated parasitics and with both corners in one session, while sign-off
# times extracted parasitics one corner at a time. The flow repairs hold to 20 ps above zero to
# cover most of that difference.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# CTS
# Port budgets follow the built tree, so timing repair after CTS runs in post_cts.tcl, after
# the SDC is read again with the tree in place
export PRE_CTS_TCL = $(HDRPARSE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HDRPARSE_FLOW)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export POST_FINAL_REPORT_TCL = $(HDRPARSE_FLOW)/final_corners.tcl
