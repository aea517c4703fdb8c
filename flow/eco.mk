# JUDGING, TOOL RUN, ECO ROUTE AND BARS
# Included by the Makefile, which instantiates eco_rules once for each case. Each stage is cached
# by content.
TECO_MINUTES ?= 30
TECO_SOURCES := $(sort $(wildcard teco/*.py teco/tcl/*))
JUDGE_SCRIPTS := flow/judge.sh flow/block.py flow/sta_table.py flow/asap7_libs.py
ROUTE_INPUTS := flow/eco_route.tcl teco/tcl/eco.tcl
BINDING_ALL := hold,max slew,max capacitance,setup TNS,legality,other counts,DRC,cell area,logic,tool run time

# Files that a case's stages read, from its block file
block_get = $(shell $(PYTHON) flow/block.py get $(1) $(2))
block_inputs = $(shell $(PYTHON) flow/block.py inputs $(1))
constraint_inputs = $(shell $(PYTHON) flow/block.py inputs --constraints $(1))

# CASE RULES
# $(1) case, whose stages go to build/$(1); $(2) block file; $(3) folder of the start that it
# judges, build/OWNER/start-pP, made by OWNER-start with its SPEF by OWNER-spef. A case other than
# OWNER, such as a tightened one, shares OWNER's no-edit rerun, because the rerun does not depend
# on the constraints. The tool's own configuration is $(dir $(2))teco.toml unless TECO_CONFIG_$(1)
# names another.
define eco_rules
$(1)_OWNER := $(word 2,$(subst /, ,$(3)))
$(1)_P := $(patsubst start-%,%,$(notdir $(3)))
$(1)_START = $(3)/results/asap7/$$(call block_get,$(2),top)/base/6_final.odb
$(1)_SPEF := build/$$($(1)_OWNER)/spef-$$($(1)_P)
$(1)_RERUN := build/$$($(1)_OWNER)/rerun-$$($(1)_P)/rerun.odb
$(1)_TECO_CONFIG = $$(or $$(TECO_CONFIG_$(1)),$(dir $(2))teco.toml)
$(1)_JUDGE_INPUTS = $(JUDGE_SCRIPTS) $$(call block_inputs,$(2))

$(1)-judge-start: $$($(1)_OWNER)-spef
	$(PYTHON) flow/block.py check $(2)
	$(PYTHON) flow/stage.py --block $(1) --stage judge-start-$$($(1)_P) \
	  --input $$($(1)_START) $$(addprefix --input ,$$($(1)_JUDGE_INPUTS)) \
	  --env JUDGE_START_RUN=start-$$($(1)_P) --output signoff/report.json --output sta/table.json \
	  -- flow/judge.sh $(2) $$($(1)_START) {out} --start

ifeq ($(1),$(word 2,$(subst /, ,$(3))))
$(1)-rerun: $(1)-start
	$(PYTHON) flow/stage.py --block $(1) --stage rerun-$$($(1)_P) \
	  --input $$($(1)_START) $(addprefix --input ,$(ROUTE_INPUTS)) \
	  --env ECO_START=$$($(1)_START) --env ECO_ALL_SIGNAL=1 \
	  --output rerun.odb \
	  -- sh -c 'ECO_OUT={out}/rerun.odb ECO_NETS_OUT={out}/nets.txt openroad -exit -no_splash -threads $$$${CORES:-4} flow/eco_route.tcl > {out}/route.log 2>&1'
else
$(1)-rerun: $$($(1)_OWNER)-rerun
endif

$(1)-judge-rerun: $(1)-rerun $(1)-judge-start
	$(PYTHON) flow/block.py check $(2)
	$(PYTHON) flow/stage.py --block $(1) --stage judge-rerun-$$($(1)_P) \
	  --input $$($(1)_RERUN) $$(addprefix --input ,$$($(1)_JUDGE_INPUTS)) --input flow/noise.py \
	  --env JUDGE_START_RUN=start-$$($(1)_P) --output signoff/report.json --output sta/table.json --output noise.json \
	  -- sh -c 'flow/judge.sh $(2) $$($(1)_RERUN) {out} && \
	    $(PYTHON) flow/noise.py --block $(2) build/$(1)/judge-start-$$($(1)_P)/sta {out}/sta --json {out}/noise.json | tee {out}/noise.txt'

$(1)-teco: $$($(1)_OWNER)-spef
	$(PYTHON) flow/block.py check $(2)
	$(PYTHON) flow/stage.py --block $(1) --stage teco-$$($(1)_P) \
	  --input $$($(1)_START) $(addprefix --input ,$(TECO_SOURCES)) --input flow/block.py --input $$($(1)_TECO_CONFIG) \
	  $$(addprefix --input ,$$(call constraint_inputs,$(2))) \
	  $$(foreach corner,$$(call block_get,$(2),corners),--input $$($(1)_SPEF)/$$(corner).spef) \
	  --env TECO_START=$$(abspath $$($(1)_START)) --env TECO_NETLIST=$$(abspath $$(patsubst %.odb,%.v,$$($(1)_START))) --env TECO_SPEF=$$(abspath $$($(1)_SPEF)) --env TECO_MINUTES=$$(TECO_MINUTES) \
	  --output teco.toml --output out/changes.tcl --output out/eco.def --output out/report.json \
	  -- sh -c '$(PYTHON) flow/block.py teco-config $(2) $$($(1)_TECO_CONFIG) {out}/teco.toml && \
	    $(PYTHON) -m teco run {out}/teco.toml --out {out}/out --minutes $$(TECO_MINUTES) > {out}/teco.log 2>&1'

$(1)-worker-match: $$($(1)_OWNER)-spef
	$(PYTHON) flow/block.py check $(2)
	$(PYTHON) flow/block.py teco-config $(2) $$($(1)_TECO_CONFIG) build/$(1)/worker-match/teco.toml
	TECO_START=$$(abspath $$($(1)_START)) TECO_NETLIST=$$(abspath $$(patsubst %.odb,%.v,$$($(1)_START))) \
	  TECO_SPEF=$$(abspath $$($(1)_SPEF)) $(PYTHON) tests/worker_match.py build/$(1)/worker-match/teco.toml

$(1)-eco: $(1)-teco
	$(PYTHON) flow/stage.py --block $(1) --stage eco-$$($(1)_P) \
	  --input $$($(1)_START) --input build/$(1)/teco-$$($(1)_P)/out/changes.tcl $(addprefix --input ,$(ROUTE_INPUTS)) \
	  --output eco.odb --output nets.txt \
	  -- sh -c 'ECO_START=$$($(1)_START) ECO_CHANGES=build/$(1)/teco-$$($(1)_P)/out/changes.tcl ECO_OUT={out}/eco.odb \
	    ECO_NETS_OUT={out}/nets.txt openroad -exit -no_splash -threads $$$${CORES:-4} flow/eco_route.tcl > {out}/route.log 2>&1'

$(1)-reference: $(1)-eco
	$(PYTHON) flow/stage.py --block $(1) --stage reference-$$($(1)_P) \
	  --input $$($(1)_START) --input build/$(1)/eco-$$($(1)_P)/nets.txt $(addprefix --input ,$(ROUTE_INPUTS)) \
	  --output reference.odb \
	  -- sh -c 'ECO_START=$$($(1)_START) ECO_DESTROY=build/$(1)/eco-$$($(1)_P)/nets.txt ECO_OUT={out}/reference.odb \
	    openroad -exit -no_splash -threads $$$${CORES:-4} flow/eco_route.tcl > {out}/route.log 2>&1'

$(1)-judge-eco: $(1)-eco
	$(PYTHON) flow/block.py check $(2)
	$(PYTHON) flow/stage.py --block $(1) --stage judge-eco-$$($(1)_P) \
	  --input build/$(1)/eco-$$($(1)_P)/eco.odb $$(addprefix --input ,$$($(1)_JUDGE_INPUTS)) \
	  --env JUDGE_START_RUN=start-$$($(1)_P) --output signoff/report.json --output sta/table.json \
	  -- flow/judge.sh $(2) build/$(1)/eco-$$($(1)_P)/eco.odb {out}

$(1)-judge-reference: $(1)-reference
	$(PYTHON) flow/block.py check $(2)
	$(PYTHON) flow/stage.py --block $(1) --stage judge-reference-$$($(1)_P) \
	  --input build/$(1)/reference-$$($(1)_P)/reference.odb $$(addprefix --input ,$$($(1)_JUDGE_INPUTS)) \
	  --env JUDGE_START_RUN=start-$$($(1)_P) --output signoff/report.json --output sta/table.json \
	  -- flow/judge.sh $(2) build/$(1)/reference-$$($(1)_P)/reference.odb {out}

$(1)-bars: $(1)-judge-start $(1)-judge-eco $(1)-judge-reference
	$(PYTHON) flow/bars.py --block $(2) --start build/$(1)/judge-start-$$($(1)_P)/sta \
	  --reference build/$(1)/judge-reference-$$($(1)_P)/sta --eco build/$(1)/judge-eco-$$($(1)_P)/sta \
	  --start-signoff build/$(1)/judge-start-$$($(1)_P)/signoff/report.json \
	  --eco-signoff build/$(1)/judge-eco-$$($(1)_P)/signoff/report.json \
	  --teco build/$(1)/teco-$$($(1)_P)/out/report.json --minutes 30 \
	  --binding '$$(or $$(BINDING_$(1)),$$(BINDING_ALL))' --out build/$(1)/bars-$$($(1)_P)

.PHONY: $(addprefix $(1)-,judge-start rerun judge-rerun teco worker-match eco reference judge-eco judge-reference bars)
endef
