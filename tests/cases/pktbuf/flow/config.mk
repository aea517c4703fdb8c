# DESIGN
BLOCK ?= pktbuf_full
export PLATFORM = asap7
export DESIGN_NAME = $(BLOCK)
export DESIGN_NICKNAME = $(BLOCK)

PKTBUF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PKTBUF_RTL ?= $(abspath $(PKTBUF_FLOW)/../rtl)

# Sources and +incdir+ folders come from files.f, relative to the list's folder
PKTBUF_LIST := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(PKTBUF_RTL)/files.f)
export VERILOG_FILES = $(addprefix $(PKTBUF_RTL)/,$(filter-out +% -%,$(PKTBUF_LIST)))
export VERILOG_INCLUDE_DIRS = $(abspath $(addprefix $(PKTBUF_RTL)/,$(patsubst +incdir+%,%,$(filter +incdir+%,$(PKTBUF_LIST)))))
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
# flow.sdc times both mux inputs at once. Its generated clocks appear only after the tree is built,
# so post_cts.tcl sources it again under its own name, because the flow unsets SDC_FILE by then.
export SDC_FILE = $(PKTBUF_FLOW)/flow.sdc
export PKTBUF_FLOW_SDC = $(SDC_FILE)

# Ingress period in ps, from the Makefile or periods.tcl
INGRESS_PERIOD_PS ?= $(shell sed -n 's/.*$(BLOCK) \([0-9][0-9]*\).*/\1/p' $(PKTBUF_FLOW)/periods.tcl)
export INGRESS_PERIOD_PS
export ABC_CLOCK_PERIOD_IN_PS = $(INGRESS_PERIOD_PS)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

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

# FLOORPLAN
# CORE_UTILIZATION counts the SRAMs. Their halos and the tie cells of the flops' unused set pins
# take a further share of the rows, and 58 leaves the standard cells about 65% of the free area.
export CORE_UTILIZATION = 58
export CORE_MARGIN = 2
# Core shape and SRAM slots are each block's own
include $(PKTBUF_FLOW)/$(BLOCK).mk
export MACRO_PLACEMENT_TCL = $(PKTBUF_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_SYNTH_TCL = $(PKTBUF_FLOW)/dont_touch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70

# REPAIR
# Hold is repaired on estimated parasitics and with both corners in one session, while sign-off
# times extracted parasitics one corner at a time. The flow repairs hold to 20 ps above zero to
# cover most of that difference, so that mainly extraction-sized hold misses are left.
export HOLD_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# CTS
# Port budgets follow the built tree, so timing repair after CTS runs in post_cts.tcl,
# after the SDC is read again with the tree in place.
export PRE_CTS_TCL = $(PKTBUF_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PKTBUF_FLOW)/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export POST_FINAL_REPORT_TCL = $(PKTBUF_FLOW)/final_corners.tcl
