# JUDGING, TOOL RUN, ECO ROUTE AND BARS
# Included by the Makefile. $(1) design, $(2) build folder. Each stage is cached by content.
TECO_MINUTES ?= 30
TECO_SOURCES := $(sort $(wildcard teco/*.py teco/tcl/*))
JUDGE_INPUTS := flow/judge.sh flow/sta_table.py flow/asap7_libs.py \
  $(wildcard tests/cases/pktbuf/flow/*.sdc) $(wildcard tests/cases/pktbuf/sim/*.v)
ROUTE_INPUTS := flow/eco_route.tcl teco/tcl/eco.tcl

define eco_rules
$(2)_P = $(call period,$(1))
$(2)_START = build/$(2)/start-p$$($(2)_P)/results/asap7/$(1)/base/6_final.odb
$(2)_SPEF = build/$(2)/spef-p$$($(2)_P)
$(2)_SIGNOFF = signoff/$(2).toml
$(2)_JUDGE_INPUTS = $(JUDGE_INPUTS) signoff/$(2).toml signoff/$(2).limits.toml $$(DESIGN_JSON_$(2))

$(2)-judge-start: $(2)-spef
	$(PYTHON) flow/stage.py --block $(2) --stage judge-start-p$$($(2)_P) \
	  --input $$($(2)_START) $$(addprefix --input ,$$($(2)_JUDGE_INPUTS)) \
	  --env JUDGE_START_RUN=start-p$$($(2)_P) --output signoff/report.json --output sta/table.json \
	  -- flow/judge.sh $$($(2)_SIGNOFF) $$($(2)_START) {out} --start

$(2)-rerun: $(2)-start
	$(PYTHON) flow/stage.py --block $(2) --stage rerun-p$$($(2)_P) \
	  --input $$($(2)_START) $(addprefix --input ,$(ROUTE_INPUTS)) \
	  --env ECO_START=$$($(2)_START) --env ECO_ALL_SIGNAL=1 \
	  --output rerun.odb \
	  -- sh -c 'ECO_OUT={out}/rerun.odb ECO_NETS_OUT={out}/nets.txt openroad -exit -no_splash -threads $$$${CORES:-4} flow/eco_route.tcl > {out}/route.log 2>&1'

$(2)-judge-rerun: $(2)-rerun $(2)-judge-start
	$(PYTHON) flow/stage.py --block $(2) --stage judge-rerun-p$$($(2)_P) \
	  --input build/$(2)/rerun-p$$($(2)_P)/rerun.odb $$(addprefix --input ,$$($(2)_JUDGE_INPUTS)) --input flow/noise.py \
	  --env JUDGE_START_RUN=start-p$$($(2)_P) --output signoff/report.json --output sta/table.json --output noise.json \
	  -- sh -c 'flow/judge.sh $$($(2)_SIGNOFF) build/$(2)/rerun-p$$($(2)_P)/rerun.odb {out} && \
	    $(PYTHON) flow/noise.py build/$(2)/judge-start-p$$($(2)_P)/sta {out}/sta --json {out}/noise.json | tee {out}/noise.txt'

$(2)-teco: $(2)-spef
	$(PYTHON) flow/stage.py --block $(2) --stage teco-p$$($(2)_P) \
	  --input $$($(2)_START) $(addprefix --input ,$(TECO_SOURCES)) --input tests/cases/pktbuf/teco.toml \
	  $(addprefix --input ,$(wildcard tests/cases/pktbuf/flow/*.sdc)) \
	  --input $$($(2)_SPEF)/SS.spef --input $$($(2)_SPEF)/TT.spef --input $$($(2)_SPEF)/FF.spef \
	  --env TECO_START=$$(abspath $$($(2)_START)) --env TECO_NETLIST=$$(abspath $$(patsubst %.odb,%.v,$$($(2)_START))) --env TECO_SPEF=$$(abspath $$($(2)_SPEF)) --env TECO_MINUTES=$$(TECO_MINUTES) \
	  --output out/changes.tcl --output out/eco.def --output out/report.json \
	  -- sh -c '$(PYTHON) -m teco run tests/cases/pktbuf/teco.toml --out {out}/out --minutes $$(TECO_MINUTES) > {out}/teco.log 2>&1'

$(2)-worker-match: $(2)-spef
	TECO_START=$$(abspath $$($(2)_START)) TECO_NETLIST=$$(abspath $$(patsubst %.odb,%.v,$$($(2)_START))) \
	  TECO_SPEF=$$(abspath $$($(2)_SPEF)) $(PYTHON) tests/worker_match.py tests/cases/pktbuf/teco.toml

$(2)-eco: $(2)-teco
	$(PYTHON) flow/stage.py --block $(2) --stage eco-p$$($(2)_P) \
	  --input $$($(2)_START) --input build/$(2)/teco-p$$($(2)_P)/out/changes.tcl $(addprefix --input ,$(ROUTE_INPUTS)) \
	  --output eco.odb --output nets.txt \
	  -- sh -c 'ECO_START=$$($(2)_START) ECO_CHANGES=build/$(2)/teco-p$$($(2)_P)/out/changes.tcl ECO_OUT={out}/eco.odb \
	    ECO_NETS_OUT={out}/nets.txt openroad -exit -no_splash -threads $$$${CORES:-4} flow/eco_route.tcl > {out}/route.log 2>&1'

$(2)-reference: $(2)-eco
	$(PYTHON) flow/stage.py --block $(2) --stage reference-p$$($(2)_P) \
	  --input $$($(2)_START) --input build/$(2)/eco-p$$($(2)_P)/nets.txt $(addprefix --input ,$(ROUTE_INPUTS)) \
	  --output reference.odb \
	  -- sh -c 'ECO_START=$$($(2)_START) ECO_DESTROY=build/$(2)/eco-p$$($(2)_P)/nets.txt ECO_OUT={out}/reference.odb \
	    openroad -exit -no_splash -threads $$$${CORES:-4} flow/eco_route.tcl > {out}/route.log 2>&1'

$(2)-judge-eco: $(2)-eco
	$(PYTHON) flow/stage.py --block $(2) --stage judge-eco-p$$($(2)_P) \
	  --input build/$(2)/eco-p$$($(2)_P)/eco.odb $$(addprefix --input ,$$($(2)_JUDGE_INPUTS)) \
	  --env JUDGE_START_RUN=start-p$$($(2)_P) --output signoff/report.json --output sta/table.json \
	  -- flow/judge.sh $$($(2)_SIGNOFF) build/$(2)/eco-p$$($(2)_P)/eco.odb {out}

$(2)-judge-reference: $(2)-reference
	$(PYTHON) flow/stage.py --block $(2) --stage judge-reference-p$$($(2)_P) \
	  --input build/$(2)/reference-p$$($(2)_P)/reference.odb $$(addprefix --input ,$$($(2)_JUDGE_INPUTS)) \
	  --env JUDGE_START_RUN=start-p$$($(2)_P) --output signoff/report.json --output sta/table.json \
	  -- flow/judge.sh $$($(2)_SIGNOFF) build/$(2)/reference-p$$($(2)_P)/reference.odb {out}

$(2)-bars: $(2)-judge-start $(2)-judge-eco $(2)-judge-reference
	$(PYTHON) flow/bars.py --start build/$(2)/judge-start-p$$($(2)_P)/sta \
	  --reference build/$(2)/judge-reference-p$$($(2)_P)/sta --eco build/$(2)/judge-eco-p$$($(2)_P)/sta \
	  --start-signoff build/$(2)/judge-start-p$$($(2)_P)/signoff/report.json \
	  --eco-signoff build/$(2)/judge-eco-p$$($(2)_P)/signoff/report.json \
	  --teco build/$(2)/teco-p$$($(2)_P)/out/report.json --minutes 30 \
	  --binding '$$(BINDING_$(2))' --out build/$(2)/bars-p$$($(2)_P)
endef

DESIGN_JSON_pktbuf = tests/cases/pktbuf/design.json
DESIGN_JSON_pktbuf_small = tests/cases/pktbuf/design_small.json

# CI holds the reduced block to the bars that its size can show; setup is recorded
BINDING_pktbuf_small ?= hold,max slew,max capacitance,legality,logic
BINDING_pktbuf ?= hold,max slew,max capacitance,setup TNS,legality,other counts,DRC,cell area,logic,tool run time

$(eval $(call eco_rules,pktbuf_full,pktbuf))
$(eval $(call eco_rules,pktbuf_small,pktbuf_small))

pktbuf-full: pktbuf-judge-start pktbuf-judge-rerun
pktbuf-eco-full: pktbuf-bars
