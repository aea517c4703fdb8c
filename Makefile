CORES ?= $(shell nproc)
PYTHON ?= python3

FLOW_DIR := tests/cases/pktbuf/flow
RTL_LIST := tests/cases/pktbuf/rtl/files.f
BLOCKS := pktbuf_full pktbuf_small pktbuf_q34
# periods.tcl is left out of the key: the flow takes its period from INGRESS_PERIOD_PS alone.
# Each block's key also leaves out the files named after the other blocks, so that the reduced
# block's own settings can change without sending the full block back to synthesis.
FLOW_INPUTS := $(filter-out $(FLOW_DIR)/periods.tcl,$(sort $(wildcard $(FLOW_DIR)/*))) flow/orfs.sh
other_blocks = $(filter-out $(1),$(BLOCKS))
own_flow_inputs = $(filter-out $(foreach other,$(call other_blocks,$(1)),$(FLOW_DIR)/$(other).mk),$(FLOW_INPUTS))
own_rtl_excludes = $(foreach other,$(call other_blocks,$(1)),--exclude tests/cases/pktbuf/rtl/$(other).sv)
ORFS_TARGETS := synth floorplan place cts route finish

# SDC helpers of the installed signoff, which the flow, the tool and the judge's scripts source
SIGNOFF_SDC_TCL ?= $(if $(shell command -v signoff),$(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl))
export SIGNOFF_SDC_TCL

# Ingress periods in ps; PERIOD overrides either block for a trial
period_in_list = $(shell sed -n 's/.*$(1) \([0-9][0-9]*\).*/\1/p' $(FLOW_DIR)/periods.tcl)
PERIOD_pktbuf_full ?= $(call period_in_list,pktbuf_full)
PERIOD_pktbuf_small ?= $(call period_in_list,pktbuf_small)
PERIOD_pktbuf_q34 ?= $(shell sed -n 's/.*pktbuf_q34 \([0-9][0-9]*\).*/\1/p' tests/cases/pktbuf/drop/periods.tcl)
period = $(if $(PERIOD),$(PERIOD),$(PERIOD_$(1)))

export CORES

.PHONY: all pktbuf-start pktbuf_small-start pktbuf-spef pktbuf_small-spef

all: pktbuf_small-spef

# STOCK FLOW TO THE START DATABASE
# $(1) design, $(2) build folder
define start_rule
$(2)-start:
	$(PYTHON) flow/stage.py --block $(2) --stage start-p$(call period,$(1)) \
	  $(addprefix --input ,$(call own_flow_inputs,$(1))) --input-list $(RTL_LIST) $(call own_rtl_excludes,$(1)) \
	  $(addprefix --input ,$(EXTRA_RTL_$(1))) \
	  --env BLOCK=$(1) --env INGRESS_PERIOD_PS=$(call period,$(1)) \
	  --output 'results/asap7/$(1)/base/[1-6]_*.odb' --output 'results/asap7/$(1)/base/6_final.*' \
	  -- flow/orfs.sh $(1) {out} $(ORFS_TARGETS)
endef

# EXTRACTION
define spef_rule
$(2)-spef: $(2)-start
	$(PYTHON) flow/stage.py --block $(2) --stage spef-p$(call period,$(1)) \
	  --input build/$(2)/start-p$(call period,$(1))/results/asap7/$(1)/base/6_final.odb \
	  --input flow/write_spef.tcl --input $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  --env SPEF_ODB=build/$(2)/start-p$(call period,$(1))/results/asap7/$(1)/base/6_final.odb \
	  --env SPEF_DIR=build/$(2)/spef-p$(call period,$(1)) \
	  --output SS.spef --output TT.spef --output FF.spef \
	  -- openroad -exit -no_splash flow/write_spef.tcl
endef

# The drop's top is not in files.f, whose content is part of the 32-queue start's key
EXTRA_RTL_pktbuf_q34 := tests/cases/pktbuf/rtl/pktbuf_q34.sv

$(eval $(call start_rule,pktbuf_full,pktbuf))
$(eval $(call start_rule,pktbuf_q34,pktbuf_q34))
$(eval $(call start_rule,pktbuf_small,pktbuf_small))
$(eval $(call spef_rule,pktbuf_full,pktbuf))
$(eval $(call spef_rule,pktbuf_small,pktbuf_small))
$(eval $(call spef_rule,pktbuf_q34,pktbuf_q34))

# The header parser's start and SPEF
-include flow/hdrparse.mk

include flow/eco.mk

# JUDGING AND THE TOOL, BY CASE
# A case is a block file and the start that it judges. A tightened case reads its block's SDC
# overlay and shares the block's start and no-edit rerun.
$(eval $(call eco_rules,pktbuf,tests/cases/pktbuf/pktbuf_full.block.toml,build/pktbuf/start-p$(call period,pktbuf_full)))
$(eval $(call eco_rules,pktbuf_small,tests/cases/pktbuf/pktbuf_small.block.toml,build/pktbuf_small/start-p$(call period,pktbuf_small)))
$(eval $(call eco_rules,pktbuf_q34,tests/cases/pktbuf/pktbuf_q34.block.toml,build/pktbuf_q34/start-p$(call period,pktbuf_q34)))
$(eval $(call eco_rules,pktbuf_tight,tests/cases/pktbuf/pktbuf_tight.block.toml,build/pktbuf/start-p$(call period,pktbuf_full)))
$(eval $(call eco_rules,pktbuf_small_tight,tests/cases/pktbuf/pktbuf_small_tight.block.toml,build/pktbuf_small/start-p$(call period,pktbuf_small)))

# flow/hdrparse.mk gives hdrparse-start and hdrparse-spef and sets PERIOD_hdrparse
ifneq ($(wildcard flow/hdrparse.mk),)
$(eval $(call eco_rules,hdrparse,tests/cases/hdrparse/hdrparse.block.toml,build/hdrparse/start-p$(call period,hdrparse)))
$(eval $(call eco_rules,hdrparse_tight,tests/cases/hdrparse/hdrparse_tight.block.toml,build/hdrparse/start-p$(call period,hdrparse)))
endif

# CI holds the reduced block to the bars that its size can show; setup is recorded. Every other
# case is held to every bar.
BINDING_pktbuf_small ?= hold,max slew,max capacitance,legality,logic
BINDING_pktbuf_small_tight ?= $(BINDING_pktbuf_small)

pktbuf-full: pktbuf-judge-start pktbuf-judge-rerun
pktbuf-eco-full: pktbuf-bars

# TESTS
.PHONY: test freeze-check
test:
	$(PYTHON) tests/ci.py

freeze-check:
	$(PYTHON) freeze/check.py
