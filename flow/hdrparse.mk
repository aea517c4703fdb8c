# HEADER PARSER
# Included by the Makefile. The parser's stages are cached by content under build/hdrparse, as
# the packet buffer's are, and its key takes every file of its flow folder and the RTL list.
HDRPARSE_FLOW := tests/cases/hdrparse/flow
HDRPARSE_RTL_LIST := tests/cases/hdrparse/rtl/files.f
# periods.tcl is left out of the key: the flow takes its period from LINE_PERIOD_PS alone
HDRPARSE_FLOW_INPUTS := $(filter-out $(HDRPARSE_FLOW)/periods.tcl,$(sort $(wildcard $(HDRPARSE_FLOW)/*))) flow/orfs_block.sh

# Line period in ps; PERIOD overrides it for a trial, as for the other blocks
PERIOD_hdrparse ?= $(shell sed -n 's/^set line_period \([0-9][0-9]*\).*/\1/p' $(HDRPARSE_FLOW)/periods.tcl)
HDRPARSE_P = $(call period,hdrparse)
HDRPARSE_RESULTS = build/hdrparse/start-p$(HDRPARSE_P)/results/asap7/hdrparse_top/base

.PHONY: hdrparse-start hdrparse-spef

# STOCK FLOW TO THE START DATABASE
hdrparse-start:
	$(PYTHON) flow/stage.py --block hdrparse --stage start-p$(HDRPARSE_P) \
	  $(addprefix --input ,$(HDRPARSE_FLOW_INPUTS)) --input-list $(HDRPARSE_RTL_LIST) \
	  --env BLOCK=hdrparse_top --env LINE_PERIOD_PS=$(HDRPARSE_P) \
	  --output 'results/asap7/hdrparse_top/base/[1-6]_*.odb' --output 'results/asap7/hdrparse_top/base/6_final.*' \
	  -- flow/orfs_block.sh $(HDRPARSE_FLOW)/config.mk hdrparse_top {out} $(ORFS_TARGETS)

# EXTRACTION
hdrparse-spef: hdrparse-start
	$(PYTHON) flow/stage.py --block hdrparse --stage spef-p$(HDRPARSE_P) \
	  --input $(HDRPARSE_RESULTS)/6_final.odb \
	  --input flow/write_spef.tcl --input $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  --env SPEF_ODB=$(HDRPARSE_RESULTS)/6_final.odb \
	  --env SPEF_DIR=build/hdrparse/spef-p$(HDRPARSE_P) \
	  --output SS.spef --output TT.spef --output FF.spef \
	  -- openroad -exit -no_splash flow/write_spef.tcl
