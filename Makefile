SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := rosario_ami
THREADS ?= 8
ROUTE_ITERATIONS ?= 12
FINAL_INPUT := 6_fix
COALESCE_ENTRIES ?= 16
FLOW_BUILD ?= build/flow
SOURCES ?= $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_RUN ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

export FLOW_BUILD THREADS COALESCE_ENTRIES FUNC_SDC SHIFT_SDC FINAL_INPUT
export FLOW_DIR := $(CURDIR)/flow
export NETLIST := $(FLOW_BUILD)/synth/$(TOP).v

OPENROAD := openroad -no_init -no_splash -exit
STAMPS := $(FLOW_BUILD)/stamps
ECO_PLANS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(FLOW_BUILD)/eco_plan_$(mode)_$(corner).txt))
TRIM1_PLANS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(FLOW_BUILD)/trim1_plan_$(mode)_$(corner).txt))
TRIM_REPORTS := $(foreach round,1 2 3,$(FLOW_BUILD)/reports/6_trim$(round).txt)
TRIM_SCRIPTS = flow/eco_trim.tcl flow/trim_plan.tcl flow/eco_plan.tcl flow/extract.tcl $(COMMON) $(SHIFT_SDC)
LOGS := $(FLOW_BUILD)/logs
COMMON := flow/setup.tcl $(FUNC_SDC)

.PHONY: all synth floorplan pdn place cts route eco trim fix final gds image tree-image views views-check model bench early \
  check-floorplan check-scripts ci-flow ci ci-function signoff clean FORCE

all: final

# A stage reruns when the content of its inputs changes: each stamp holds their hash and is
# rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(SOURCES) flow/synth.sh flow/synth.tcl,$(COALESCE_ENTRIES) $(SOURCES))
$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_BUILD)/synth/synchronizers.txt flow/floorplan.tcl flow/scan.tcl $(COMMON))
$(STAMPS)/pdn: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON))
$(STAMPS)/place: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan.tcl $(COMMON))
$(STAMPS)/cts: $(FLOW_BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(COMMON))
$(STAMPS)/clock_skew: $(FLOW_BUILD)/5_1_tree.odb FORCE
	$(call stamp,$< flow/clock_skew.tcl $(COMMON))
$(STAMPS)/sram_clock: $(FLOW_BUILD)/5_1_skew.odb FORCE
	$(call stamp,$< flow/sram_clock.tcl $(COMMON))
$(STAMPS)/cts_repair: $(FLOW_BUILD)/5_2_sram_clock.odb FORCE
	$(call stamp,$< $(FLOW_BUILD)/scan_chains.json flow/cts_repair.tcl flow/scan.tcl $(COMMON))
$(STAMPS)/route: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(COMMON),$(ROUTE_ITERATIONS))
$(STAMPS)/extract: $(FLOW_BUILD)/6_route.odb FORCE
	$(call stamp,$< flow/extract.tcl $(COMMON))
$(STAMPS)/eco_plan: $(FLOW_BUILD)/6_route.spef FORCE
	$(call stamp,$< flow/eco_plan.tcl $(COMMON) $(SHIFT_SDC))
$(STAMPS)/eco: $(ECO_PLANS) FORCE
	$(call stamp,$(ECO_PLANS) flow/eco.tcl $(COMMON),$(ROUTE_ITERATIONS))
$(STAMPS)/extract_eco: $(FLOW_BUILD)/6_eco.odb FORCE
	$(call stamp,$< flow/extract.tcl $(COMMON))
$(STAMPS)/trim1_plan: $(FLOW_BUILD)/6_eco.spef FORCE
	$(call stamp,$< flow/trim_plan.tcl flow/eco_plan.tcl $(COMMON) $(SHIFT_SDC))
$(STAMPS)/trim1: $(TRIM1_PLANS) FORCE
	$(call stamp,$(FLOW_BUILD)/6_eco.spef $(TRIM1_PLANS) $(TRIM_SCRIPTS),$(ROUTE_ITERATIONS))
# a later round holds the report of the round before and its database, where that round ran
$(STAMPS)/trim2: $(FLOW_BUILD)/reports/6_trim1.txt FORCE
	$(call stamp,$< $$(ls $(FLOW_BUILD)/6_trim1.odb 2>/dev/null) $(TRIM_SCRIPTS),$(ROUTE_ITERATIONS))
$(STAMPS)/trim3: $(FLOW_BUILD)/reports/6_trim2.txt FORCE
	$(call stamp,$< $$(ls $(FLOW_BUILD)/6_trim2.odb 2>/dev/null) $(TRIM_SCRIPTS),$(ROUTE_ITERATIONS))
$(STAMPS)/trim: $(TRIM_REPORTS) FORCE
	$(call stamp,$(TRIM_REPORTS) $$(ls $(FLOW_BUILD)/6_trim[123].odb 2>/dev/null))
$(STAMPS)/fix: $(FLOW_BUILD)/6_trim.odb FORCE
	$(call stamp,$< $(FLOW_BUILD)/reports/6_trim.txt flow/eco_fix.tcl $(COMMON) $(SHIFT_SDC),$(ROUTE_ITERATIONS))
$(STAMPS)/final: $(FLOW_BUILD)/$(FINAL_INPUT).odb FORCE
	$(call stamp,$< flow/finish.tcl flow/stream_gds.py $(COMMON),$(FINAL_INPUT))
$(STAMPS)/image: $(FLOW_BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/layout_image.py)
$(STAMPS)/tree_image: $(FLOW_BUILD)/7_final.odb FORCE
	$(call stamp,$< flow/clock_tree_image.py)
$(STAMPS)/views: $(FLOW_BUILD)/7_final.odb FORCE
	$(call stamp,$< flow/views.tcl $(COMMON) $(SHIFT_SDC))

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(LOGS)
	flow/synth.sh $(FLOW_BUILD)/synth $(SOURCES)

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

$(FLOW_BUILD)/5_1_tree.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_tree.log

$(FLOW_BUILD)/5_1_skew.odb: $(STAMPS)/clock_skew
	FLOW_CORNERS=SS $(OPENROAD) flow/clock_skew.tcl 2>&1 | tee $(LOGS)/5_1_skew_ss.log
	FLOW_CORNERS=FF $(OPENROAD) flow/clock_skew.tcl 2>&1 | tee $(LOGS)/5_1_skew.log

$(FLOW_BUILD)/5_2_sram_clock.odb: $(STAMPS)/sram_clock
	FLOW_CORNERS=FF $(OPENROAD) flow/sram_clock.tcl 2>&1 | tee $(LOGS)/5_2_sram_clock.log

$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/cts_repair
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_cts.log

$(FLOW_BUILD)/6_route.odb: $(STAMPS)/route
	ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(FLOW_BUILD)/6_route.spef: $(STAMPS)/extract
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_extract.log

# hold plans, one session of two threads for each mode and corner, as many at once as THREADS
# allows: $(1) is the database, $(2) the plan's name and $(3) the script, the ECO's plan by default
define hold_plans
	(pids=; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    while [ $$(jobs -pr | wc -l) -ge $$(( $(THREADS) > 3 ? $(THREADS) / 2 : 1 )) ]; do sleep 5; done; \
	    ECO_INPUT=$(1) ECO_PLAN=$(2) ECO_MODE=$$mode FLOW_CORNERS=$$corner THREADS=2 $(OPENROAD) $(or $(3),flow/eco_plan.tcl) \
	      >$(LOGS)/6_$(2)_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "endpoints under" $(LOGS)/6_$(2)_*.log; exit $$status)
endef

$(ECO_PLANS) &: $(STAMPS)/eco_plan
	$(call hold_plans,6_route,eco_plan)

$(FLOW_BUILD)/6_eco.odb: $(STAMPS)/eco
	FLOW_CORNERS="SS TT FF" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco.log

$(FLOW_BUILD)/6_eco.spef: $(STAMPS)/extract_eco
	EXTRACT_INPUT=6_eco $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_extract_eco.log

$(TRIM1_PLANS) &: $(STAMPS)/trim1_plan
	$(call hold_plans,6_eco,trim1_plan,flow/trim_plan.tcl)

# The round routes the whole block again from its guides. Routing only the nets that it changed
# stopped on a pin without an access point (DRT-1231) in the first attempt of every round on
# record (runs signoff-3, signoff-4, trim-2 and both rounds of signoff-5). $(1) is the round.
define trim
	TRIM_ROUND=$(1) FLOW_CORNERS="SS TT FF" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco_trim.tcl 2>&1 | tee $(LOGS)/6_trim$(1).log
endef

# endpoints under the trim's margins in the six sessions of plan $(1), and SRAM clocks with less than
# the trim's 5 ps of room (flow/trim_plan.tcl) on the early side of their offset windows at SS or FF,
# or a failure where a session or an offset file gave no figure. A clock short of room on its late
# side is left out, because the round can only delay a macro's clock, so it could not move it.
trim_under = $$({ sed -n 's/^trim margins .*: \([0-9]*\) hold endpoints under .*, \([0-9]*\) setup endpoints under .*/session \1 \2/p' \
  $(LOGS)/6_$(1)_*.log; sed -n 's/^trim SRAM clocks .*: [0-9]* under .* of room .*/session 0 0/p' $(LOGS)/6_$(1)_*.log; \
  for corner in SS FF; do awk -v corner=$$corner '{ print corner, ($$5 - $$3 < 5), 0 }' $(FLOW_BUILD)/$(1)_sram_$$corner.txt; done; } | \
  awk '{ count[$$1]++; sum += $$2 + $$3 } END { if (count["session"] != 12 || count["SS"] == 0 || count["SS"] != count["FF"]) exit 1; print sum }') || \
  { echo "trim: the sessions of $(1) did not all report the margins and SRAM clocks, or its SRAM offset files are missing" >&2; exit 1; }

# The trim runs in rounds, at most three, each on the database that the round before left, and
# round 1 on the ECO's. A round runs only where its plans, made on that database in the six
# sessions, find an endpoint under the trim's margins. It then extracts
# its own database and plans it for the next round. Its report holds both plans' figures and its
# own. $(1) is the round and $(2) the database that it reads.
define trim_round
	(rm -f $(FLOW_BUILD)/6_trim$(1).odb $(FLOW_BUILD)/6_trim$(1).spef $(FLOW_BUILD)/trim$(word $(1),2 3 4)_plan_*.txt \
	  $(LOGS)/6_trim$(word $(1),2 3 4)_plan_*.log; \
	mkdir -p $(FLOW_BUILD)/reports; \
	report=$(FLOW_BUILD)/reports/6_trim$(1).txt; \
	if [ ! -f $(FLOW_BUILD)/$(2).odb ]; then \
	  echo "round $(1) not run: the round before did not run" >$$report; \
	  exit 0; \
	fi; \
	under=$(call trim_under,trim$(1)_plan); \
	{ echo "round $(1) on $(2), planned:"; grep -h "^trim margins\|^trim SRAM clocks" $(LOGS)/6_trim$(1)_plan_*.log; } >$$report.new; \
	if [ $$under -eq 0 ]; then \
	  echo "round $(1) not run: no endpoint or SRAM clock of $(2) is under the margins" | tee -a $$report.new; \
	  mv $$report.new $$report; \
	  exit 0; \
	fi; \
	$(call trim,$(1)); \
	EXTRACT_INPUT=6_trim$(1) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/6_extract_trim$(1).log; \
	$(call hold_plans,6_trim$(1),trim$(word $(1),2 3 4)_plan,flow/trim_plan.tcl); \
	{ grep "^trim round" $(LOGS)/6_trim$(1).log; \
	  echo "6_trim$(1), planned:"; grep -h "^trim margins\|^trim SRAM clocks" $(LOGS)/6_trim$(word $(1),2 3 4)_plan_*.log; } >>$$report.new; \
	mv $$report.new $$report)
endef

$(FLOW_BUILD)/reports/6_trim1.txt: $(STAMPS)/trim1
	$(call trim_round,1,6_eco)

$(FLOW_BUILD)/reports/6_trim2.txt: $(STAMPS)/trim2
	$(call trim_round,2,6_trim1)

$(FLOW_BUILD)/reports/6_trim3.txt: $(STAMPS)/trim3
	$(call trim_round,3,6_trim2)

# The last database that a round left is the trim's result. Where round 3 leaves an endpoint under
# the margins, the flow warns and goes on: the margins are the trim's own, above the limits, so the
# database is handed to sign-off, whose slack decides.
$(FLOW_BUILD)/6_trim.odb: $(STAMPS)/trim
	last=6_eco; \
	for round in 1 2 3; do \
	  if [ -f $(FLOW_BUILD)/6_trim$$round.odb ]; then last=6_trim$$round; fi; \
	done; \
	{ cat $(TRIM_REPORTS); echo "the trim's database is $$last"; } >$(FLOW_BUILD)/reports/6_trim.txt; \
	if [ $$last = 6_trim3 ]; then \
	  under=$(call trim_under,trim4_plan); \
	  if [ $$under -gt 0 ]; then \
	    echo "WARNING trim: $$under endpoints or SRAM clocks of 6_trim3 are still under the margins after three rounds, and sign-off judges them" | \
	      tee -a $(FLOW_BUILD)/reports/6_trim.txt >&2; \
	  fi; \
	fi; \
	cp $(FLOW_BUILD)/$$last.odb $@.new; \
	mv $@.new $@

# the fix reads the parasitics of the database that the trim chose
$(FLOW_BUILD)/6_fix.odb: $(STAMPS)/fix
	FIX_INPUT=$$(sed -n 's/^the trim.s database is //p' $(FLOW_BUILD)/reports/6_trim.txt) FLOW_CORNERS="SS TT FF" \
	  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco_fix.tcl 2>&1 | tee $(LOGS)/6_fix.log

$(FLOW_BUILD)/7_final.odb $(FLOW_BUILD)/7_final.def $(FLOW_BUILD)/$(TOP).gds &: $(STAMPS)/final
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/7_final.log

$(FLOW_BUILD)/4_place.png: $(STAMPS)/image
	$(PYTHON_EXE) flow/layout_image.py $(FLOW_BUILD)/4_place.def $@

$(FLOW_BUILD)/clock_tree.png: $(STAMPS)/tree_image
	$(OPENROAD) -python flow/clock_tree_image.py $(FLOW_BUILD)/7_final.odb $@ 2>&1 | tee $(LOGS)/clock_tree_image.log

# shift models at the corners where scan shift is timed, each after the func session that extracts its corner
$(FLOW_BUILD)/views/$(TOP).lef: $(STAMPS)/views
	for view in func_SS func_TT func_FF shift_SS shift_FF; do \
	  VIEW_MODE=$${view%_*} VIEW_CORNER=$${view#*_} FLOW_CORNERS=$${view#*_} $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$view.log; \
	done

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/6_eco.odb
trim: $(FLOW_BUILD)/6_trim.odb
fix: $(FLOW_BUILD)/6_fix.odb
final: $(FLOW_BUILD)/7_final.odb
gds: $(FLOW_BUILD)/$(TOP).gds
image: $(FLOW_BUILD)/4_place.png
tree-image: $(FLOW_BUILD)/clock_tree.png

# the clock tree cells of the final database by clock and role, and the worst setup and hold path of each mode
# from the last sign-off run's timing reports; RUN names the run in the excerpts' header
RUN ?= unnamed
.PHONY: run-figures
run-figures: $(FLOW_BUILD)/7_final.odb
	python3 scripts/clock_buffers.py --odb $< --out build/clock_buffers >$(FLOW_BUILD)/clock_buffers.txt
	python3 scripts/path_excerpts.py --timing $(SIGNOFF_RUN)/timing --run $(RUN) >$(FLOW_BUILD)/paths.txt
	cat $(FLOW_BUILD)/clock_buffers.txt
views: $(FLOW_BUILD)/views/$(TOP).lef

# every view read back by the tool that takes it, against the sign-off run of the same database
views-check: views
	python3 scripts/read_views.py --views $(FLOW_BUILD)/views --signoff $(SIGNOFF_RUN) --out $(FLOW_BUILD)/views_check

check-floorplan: $(FLOW_BUILD)/4_place.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $< $(FLOW_BUILD)/scan_chains.json

# each own check on copies of the placed database made bad on purpose
check-scripts: $(FLOW_BUILD)/4_place.odb
	python3 scripts/check_selftest.py --odb $< --chains $(FLOW_BUILD)/scan_chains.json --out build/check_scripts

ci-flow: place check-floorplan image

# the landing checks: function and mutants beside the flow through placement, then the early sign-off
# beside the bad-input runs of the own checks
ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) -j2 early check-scripts

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

early: $(FLOW_BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

model:
	model/run_models.sh

bench:
	tb/run.sh

# the credit stage against its copy that keeps the bank 3 valid bit through a core reset, with one task that must fail
.PHONY: formal
formal:
	formal/run_proofs.sh

# the full sign-off, then the project's own checks on the final database; every one runs, and any miss fails
signoff: final gds views check-floorplan
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) formal || status=1; \
	for check in utilization vt_mix clock_tree_report scan_shift_sim reset_sim; do \
	  python3 scripts/$$check.py --odb $(FLOW_BUILD)/7_final.odb || status=1; \
	done; \
	python3 scripts/hold_repair.py --odb $(FLOW_BUILD)/7_final.odb --report $(FLOW_BUILD)/hold_repair.txt || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)
