include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN = pwe
LAYOUT_DIR = build/$(DESIGN)/layout
STAMPS = $(LAYOUT_DIR)/stamps
LOGS = $(LAYOUT_DIR)/logs
REPORTS = $(LAYOUT_DIR)/reports
NETLIST ?= $(SYNTH_NETLIST)
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
HANDOFF_DIR ?= build/$(DESIGN)/handoff
HANDOFF_SDCS = $(foreach mode,$(MODES),$(HANDOFF_DIR)/constraints/$(DESIGN)_$(mode).sdc)
HANDOFF_SEQ_DIR = $(HANDOFF_DIR)/check_libraries
CORNERS = slow typical fast
MODES = func shift
OPENROAD ?= openroad
PYTHON ?= python3
export NETLIST SDC_FUNC LAYOUT_DIR HANDOFF_DIR

.PHONY: floorplan scan pdn spares place cts route eco final handoff_views clock_report bank_read_slack \
  pins bumps ir_estimate image congestion_image check_floorplan check_flow check_views early clean_layout FORCE

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
spares: $(LAYOUT_DIR)/4_spares.odb
place: $(LAYOUT_DIR)/4_place.odb $(REPORTS)/4_place_timing_summary.rpt
cts: $(LAYOUT_DIR)/5_cts.odb $(REPORTS)/5_cts_timing_summary.rpt
route: $(LAYOUT_DIR)/6_route.odb $(REPORTS)/6_route_timing_summary.rpt
eco: $(LAYOUT_DIR)/final.odb $(REPORTS)/final_timing_summary.rpt clock_report bank_read_slack
final: $(LAYOUT_DIR)/final.gds
handoff_views: $(HANDOFF_DIR)/pwe.lef $(HANDOFF_DIR)/pwe.v $(HANDOFF_DIR)/pwe.gds $(HANDOFF_SDCS)
clock_report: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(REPORTS)/clock_$(mode)_$(corner).rpt))
bank_read_slack: $(REPORTS)/bank_read_slack.rpt

# SETTINGS
# A new layout of an ECO reads settings of its own after the release's (EXTRA_SETTINGS).
EXTRA_SETTINGS ?=
LAYOUT_SETTINGS = flow/settings.tcl $(EXTRA_SETTINGS)
export EXTRA_SETTINGS

# CONTENT STAMPS
# A stage runs again only when the content of one of its inputs changes: its stamp holds
# the checksums of those inputs and is rewritten only when they differ.
floorplan_inputs = $(NETLIST) $(LAYOUT_SETTINGS) flow/floorplan.tcl flow/pins.tcl flow/pins.csv
scan_inputs = $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SETTINGS) flow/scan_swap.tcl
pdn_inputs = $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_SETTINGS) flow/pdn.tcl
global_inputs = $(LAYOUT_DIR)/3_pdn.odb $(LAYOUT_SETTINGS) flow/global_place.tcl $(SDC_FILES)
spares_inputs = $(LAYOUT_DIR)/4_global.odb $(LAYOUT_SETTINGS) flow/spares.tcl
place_inputs = $(LAYOUT_DIR)/4_spares.odb $(LAYOUT_SETTINGS) flow/place.tcl flow/scan_rules.tcl flow/scan_stitch.tcl $(SDC_FILES)
place_timing_inputs = $(LAYOUT_DIR)/4_place.odb $(LAYOUT_SETTINGS) flow/report_timing.tcl $(SDC_FILES)
cts_inputs = $(LAYOUT_DIR)/4_place.odb $(LAYOUT_SETTINGS) flow/cts.tcl flow/memory_lead.tcl flow/scan_rules.tcl flow/scan_reorder.tcl \
  $(SDC_FILES)
cts_timing_inputs = $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_SETTINGS) flow/report_timing.tcl $(SDC_FILES)
route_inputs = $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_SETTINGS) flow/route.tcl $(SDC_FILES)
route_timing_inputs = $(LAYOUT_DIR)/6_route.odb $(LAYOUT_SETTINGS) flow/report_timing.tcl $(SDC_FILES)
route_reference_inputs = $(LAYOUT_DIR)/6_route.def $(LAYOUT_SETTINGS) flow/reference_spef.tcl
eco_clock_inputs = $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/6_route_reference.spef $(LAYOUT_SETTINGS) flow/eco_clock.tcl \
  $(SDC_FILES)
eco_inputs = $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/eco_clock.txt $(LAYOUT_SETTINGS) flow/eco.tcl $(SDC_FILES)
final_reference_inputs = $(LAYOUT_DIR)/final.def $(LAYOUT_SETTINGS) flow/reference_spef.tcl
final_timing_inputs = $(LAYOUT_DIR)/final.odb $(LAYOUT_SETTINGS) flow/report_timing.tcl $(SDC_FILES)
clock_inputs = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_reference.spef $(LAYOUT_SETTINGS) scripts/clock_report.tcl $(SDC_FILES)
bank_inputs = $(LAYOUT_DIR)/final.odb $(LAYOUT_SETTINGS) scripts/bank_read_slack.tcl $(SDC_FILES)
gds_inputs = $(LAYOUT_DIR)/final.odb flow/gds.py
handoff_inputs = $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/final_reference.spef flow/handoff.tcl \
  flow/handoff_sdc.tcl $(SDC_FILES)

.SECONDEXPANSION:
$(STAMPS)/%.md5: FORCE | $$($$*_inputs)
	@mkdir -p $(STAMPS) $(LOGS)
	@md5sum $| > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

run = $(ROUTER) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || (tail -20 $(LOGS)/$(2).log; exit 1)

# LAYOUT STAGES
$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_scan.odb: $(STAMPS)/scan.md5
	$(call run,scan_swap,2_scan)

$(LAYOUT_DIR)/3_pdn.odb: $(STAMPS)/pdn.md5
	$(call run,pdn,3_pdn)

$(LAYOUT_DIR)/4_global.odb: $(STAMPS)/global.md5
	$(call run,global_place,4_global)

$(LAYOUT_DIR)/4_spares.odb: $(STAMPS)/spares.md5
	$(call run,spares,4_spares)
	@head -2 $(REPORTS)/4_spares.rpt

$(LAYOUT_DIR)/4_place.odb: $(STAMPS)/place.md5
	$(call run,place,4_place)

$(REPORTS)/4_place_timing_summary.rpt: $(STAMPS)/place_timing.md5
	STAGE=4_place $(call run,report_timing,4_place_timing)
	@cat $@

$(LAYOUT_DIR)/5_cts.odb: $(STAMPS)/cts.md5
	$(call run,cts,5_cts)

$(REPORTS)/5_cts_timing_summary.rpt: $(STAMPS)/cts_timing.md5
	STAGE=5_cts $(call run,report_timing,5_cts_timing)
	@cat $@

# Detailed routing is the one stage run on 8 threads. The count is pinned, since results
# repeat exactly only at one thread count, and private, since the stages that routing
# needs would otherwise inherit it.
$(LAYOUT_DIR)/6_route.odb: private override THREADS = 8
$(LAYOUT_DIR)/6_route.odb: $(STAMPS)/route.md5
	$(call run,route,6_route)
	@cat $(REPORTS)/6_route_drc_count.rpt

$(REPORTS)/6_route_timing_summary.rpt: $(STAMPS)/route_timing.md5
	STAGE=6_route $(call run,report_timing,6_route_timing)
	@cat $@

# OpenROAD's extraction of a routed DEF, which equals sign-off's (flow/reference_spef.tcl).
$(LAYOUT_DIR)/6_route.def: $(LAYOUT_DIR)/6_route.odb

$(LAYOUT_DIR)/6_route_reference.spef: $(STAMPS)/route_reference.md5
	REFERENCE_DEF=$(LAYOUT_DIR)/6_route.def REFERENCE_SPEF=$@ $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/reference_spef.tcl > $(LOGS)/6_route_reference.log 2>&1 || (tail -20 $(LOGS)/6_route_reference.log; exit 1)

$(LAYOUT_DIR)/final_reference.spef: $(STAMPS)/final_reference.md5
	REFERENCE_DEF=$(LAYOUT_DIR)/final.def REFERENCE_SPEF=$@ $(OPENROAD) -no_splash -threads $(THREADS) \
	  -exit flow/reference_spef.tcl > $(LOGS)/final_reference.log 2>&1 || (tail -20 $(LOGS)/final_reference.log; exit 1)

# The tree buffers and clock gates that the ECO stage sizes up, and the clock pins that it
# gives a buffer of their own, judged on the reference extraction.
$(LAYOUT_DIR)/eco_clock.txt: $(STAMPS)/eco_clock.md5
	$(call run,eco_clock,7_eco_clock)

# The ECO stage writes the final database, DEF, netlist and SPEF, also when it has
# nothing to repair.
$(LAYOUT_DIR)/final.odb: $(STAMPS)/eco.md5
	$(call run,eco,7_eco)
	@cat $(REPORTS)/final_drc_count.rpt

$(REPORTS)/final_timing_summary.rpt: $(STAMPS)/final_timing.md5
	STAGE=final $(call run,report_timing,final_timing)
	@cat $@

# SIGN-OFF FIGURES OF THE LAYOUT
# The clock report runs in one session a mode and corner, on the reference extraction, and
# fails on a clock-path slew over the SDC's limit. The bank read slack fails on a negative
# slack or on any exception on the read that the timer holds; BANK_PERIOD shortens the
# clock to see it fail.
$(REPORTS)/clock_%.rpt: $(STAMPS)/clock.md5
	STAGE=final MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(ROUTER) scripts/clock_report.tcl \
	  > $(LOGS)/clock_$*.log 2>&1 || (rm -f $@; tail -20 $(LOGS)/clock_$*.log; exit 1)

$(REPORTS)/bank_read_slack.rpt: $(STAMPS)/bank.md5 FORCE
	STAGE=final BANK_PERIOD=$(BANK_PERIOD) $(ROUTER) scripts/bank_read_slack.tcl \
	  > $(LOGS)/bank_read_slack.log 2>&1 || (rm -f $@; tail -30 $(LOGS)/bank_read_slack.log; exit 1)
	@tail -1 $(LOGS)/bank_read_slack.log

# GDS
# The routed DEF merged with the kit's cell layouts; the SRAM macros have none.
$(LAYOUT_DIR)/final.gds: $(STAMPS)/gds.md5
	$(PYTHON) flow/gds.py > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)
	@cat $(LOGS)/gds.log

# HAND-OFF VIEWS
# The hand-off extraction is the reference extraction of the final DEF, which equals
# sign-off's. The kit has one set of extraction rules, so the three corners' files hold the
# same values. The router then writes the timing views, one corner a session, from that
# extraction and a copy of the constraints without the ports' driving cells, and the
# abstract.
$(HANDOFF_DIR)/pwe_slow.spef: $(STAMPS)/handoff.md5
	mkdir -p $(HANDOFF_DIR)
	for corner in fast typical slow; do cp $(LAYOUT_DIR)/final_reference.spef $(HANDOFF_DIR)/pwe_$$corner.spef; done

$(HANDOFF_DIR)/pwe.lef: $(HANDOFF_DIR)/pwe_slow.spef
	rm -rf $(HANDOFF_DIR)/view_constraints
	mkdir -p $(HANDOFF_DIR)/view_constraints
	for sdc in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$sdc > $(HANDOFF_DIR)/view_constraints/$$(basename $$sdc); done
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(ROUTER) flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done

$(HANDOFF_DIR)/pwe.v: $(LAYOUT_DIR)/final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/pwe.gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Each mode's constraints as the routed block's timer holds them after the tree, every port
# budget with its reference register, so that they read without the file that the
# committed constraints source.
$(HANDOFF_DIR)/constraints/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/pwe_slow.spef $(HANDOFF_SEQ_DIR)/stamp
	HANDOFF_SEQ_DIR=$(if $(filter shift,$*),$(HANDOFF_SEQ_DIR)) HANDOFF_MODE=$* $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl \
	  > $(LOGS)/handoff_sdc_$*.log 2>&1 || (tail -20 $(LOGS)/handoff_sdc_$*.log; exit 1)
	@tail -1 $(LOGS)/handoff_sdc_$*.log

# HAND-OFF CHECKS
# The abstract against the pin list and the specification's layers, the abstract and slow
# view read by a top with only the kit's views, each corner's timing view against the port
# budgets and against the same paths timed on the last sign-off run's files at that corner,
# and each mode's constraints read alone with the hand-off netlist, slow extraction and the
# kit's libraries against the slow figures of the last sign-off run. Every check runs even
# when another fails.
STA ?= sta
SIGNOFF_DIR ?= build/signoff/$(DESIGN)

# The copy of the kit's sequential libraries for scan shift, without the clock gates' arc
# condition.
$(HANDOFF_SEQ_DIR)/stamp:
	mkdir -p $(HANDOFF_SEQ_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib; do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(HANDOFF_SEQ_DIR)/$$(basename $$lib); \
	done
	touch $@

check_views: $(HANDOFF_DIR)/pwe.lef $(HANDOFF_DIR)/pwe.v $(HANDOFF_SDCS) $(HANDOFF_SEQ_DIR)/stamp
	status=0; \
	tclsh scripts/check_abstract.tcl $(HANDOFF_DIR)/pwe.lef flow/pins.csv | tee $(LOGS)/check_abstract.log || status=1; \
	$(OPENROAD) -no_splash -exit scripts/check_views_read.tcl > $(LOGS)/check_views_read.log 2>&1 || status=1; \
	grep -E '^(PASS|OPEN|FAIL) ' $(LOGS)/check_views_read.log || { tail -5 $(LOGS)/check_views_read.log; status=1; }; \
	for corner in $(CORNERS); do \
	  LIBERTY_VIEW=$(HANDOFF_DIR)/pwe_$$corner.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/pwe.v SIGNOFF_DIR=$(SIGNOFF_DIR) \
	    $(STA) -threads $(THREADS) -no_splash -exit scripts/check_liberty.tcl > $(LOGS)/check_liberty_$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|INFO|FAIL) ' $(LOGS)/check_liberty_$$corner.log || { tail -5 $(LOGS)/check_liberty_$$corner.log; status=1; }; \
	done; \
	for mode in $(MODES); do \
	  libraries=; [ $$mode = shift ] && libraries=$(HANDOFF_SEQ_DIR); \
	  HANDOFF_SEQ_DIR=$$libraries HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_DIR)/constraints/$(DESIGN)_$$mode.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/pwe.v \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/pwe_slow.spef SIGNOFF_TIMING=$(SIGNOFF_DIR)/timing/$$mode/SS \
	    $(STA) -threads $(THREADS) -no_splash -exit scripts/check_handoff_sdc.tcl > $(LOGS)/check_handoff_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|OPEN|FAIL) ' $(LOGS)/check_handoff_$$mode.log || { tail -5 $(LOGS)/check_handoff_$$mode.log; status=1; }; \
	done; \
	exit $$status

# PIN LIST
# The south pin list is generated from the top's ports and committed with its generator.
pins:
	$(PYTHON) flow/make_pins.py rtl/$(DESIGN).sv > flow/pins.csv

# PICTURE
image: $(LAYOUT_DIR)/4_place.def
	mkdir -p doc/images
	IMAGE_DEF=$< IMAGE=doc/images/$(DESIGN)_placed.png IMAGE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1 || (tail -20 $(LOGS)/image.log; exit 1)

$(LAYOUT_DIR)/4_spares.def: $(LAYOUT_DIR)/4_spares.odb

$(LAYOUT_DIR)/4_place.def: $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.odb

image_routed: $(LAYOUT_DIR)/final.odb
	mkdir -p doc/images
	IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE=doc/images/$(DESIGN)_routed.png IMAGE_WIDTH=720 IMAGE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOGS)/image_routed.log 2>&1 \
	  || (tail -20 $(LOGS)/image_routed.log; exit 1)

# The congestion map comes from a global route of the design after the clock tree, with
# the layout's own layers and adjustments, in the picture tool's session.
congestion_image: $(LAYOUT_DIR)/5_cts.odb
	mkdir -p doc/images
	IMAGE_DEF=$(LAYOUT_DIR)/5_cts.def IMAGE=doc/images/$(DESIGN)_congestion.png IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/congestion_image.tcl > $(LOGS)/congestion_image.log 2>&1 \
	  || (tail -20 $(LOGS)/congestion_image.log; exit 1)

# BUMP TABLE
# The drop analysis's feed points in the sign-off settings follow the outline and the M9
# straps. The target writes them again and fails when they changed, so a drift shows.
bumps:
	$(PYTHON) scripts/make_bumps.py --settings flow/settings.tcl --update signoff/$(DESIGN)_common.toml

# DROP ESTIMATE
# The static drop of each supply, fed at the bumps of the sign-off settings, with the
# instance power of the last sign-off power analysis where there is one. A missing
# verdict line fails.
IR_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv

ir_estimate: $(LAYOUT_DIR)/final.odb
	status=0; \
	for net in VDD VSS; do \
	  STAGE=final IR_NET=$$net IR_DIR=$(REPORTS)/ir IR_POWER=$(IR_POWER) \
	    $(ROUTER) scripts/ir_estimate.tcl > $(LOGS)/ir_$$net.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(LOGS)/ir_$$net.log || { tail -5 $(LOGS)/ir_$$net.log; status=1; }; \
	done; \
	exit $$status

# CHECKS
# The placed design and the final one are both checked, since the chains are ordered again
# after the clock tree.
FLOORPLAN_CHECK_DEF ?= $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/final.def
SPARES_DEF ?= $(LAYOUT_DIR)/4_spares.def
SPARES_USED ?=
FLOORPLAN_KEY ?= check_floorplan

check_floorplan: $(FLOORPLAN_CHECK_DEF) $(SPARES_DEF)
	status=0; \
	for def in $(FLOORPLAN_CHECK_DEF); do \
	  echo "$$def:"; \
	  CHECK_DEF=$$def SPARES_DEF=$(SPARES_DEF) SPARES_USED=$(SPARES_USED) FLOORPLAN_KEY=$(FLOORPLAN_KEY) PENDING_FILE=$(OWN_PENDING) \
	    $(ROUTER) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_$$(basename $$def .def).log 2>&1 || status=1; \
	  grep -E '^(PASS|OPEN|FAIL|ERROR)' $(LOGS)/check_floorplan_$$(basename $$def .def).log || status=1; \
	done; \
	exit $$status

# The finished layout against the flow's own bars: macros, supplies, routing, router
# violations, constraints that match nothing or leave an endpoint unconstrained, and slack.
check_flow: $(LAYOUT_DIR)/final.odb
	STAGE=final $(ROUTER) scripts/check_flow.tcl > $(LOGS)/check_flow.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL) ' $(LOGS)/check_flow.log; \
	if grep -E '^\[?(WARNING|Warning|ERROR|Error).*(not found|matches nothing|no match)' $(LOGS)/check_flow.log; then \
	  echo "FAIL flow_sdc: a constraint names an object that does not exist"; status=1; fi; \
	tail -1 $(LOGS)/check_flow.log; exit $$status

early: $(LAYOUT_DIR)/4_place.def
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/$(DESIGN).early

clean_layout:
	rm -rf $(LAYOUT_DIR)

# OWN SIGN-OFF SCRIPTS
# The scan shift, the reset simulations and the figures that the sign-off command doesn't
# judge. They run on the layout in OWN_DEF; make signoff gives them the final one.
OWN_DIR ?= build/$(DESIGN)/signoff_own
OWN_DEF ?= $(LAYOUT_DIR)/4_place.def
OWN_RUN = $(OWN_DIR)/$(basename $(notdir $(OWN_DEF)))
OWN_PENDING = tb/pending
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')
RTL_FILES = $(call design_list,files)
MACRO_MODELS = $(wildcard tb/macros/*.sv)
RTL_CELL_MODELS = $(sort $(wildcard tb/cells/*.sv))
MACRO_LEFS = $(foreach macro,$(call design_list,macros),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CELL_MODELS = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,\
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
keep_log = > $(1).new 2>&1 || (tail -20 $(1).new; exit 1); mv $(1).new $(1)

.PHONY: scan_shift x_after_reset layout_cells signoff_figures signoff

$(OWN_RUN)/pwe_sim.v $(OWN_RUN)/scan_chains.txt $(OWN_RUN)/scan_shift.args &: $(OWN_DEF) scripts/scan_shift_trace.tcl scripts/scan_trace.tcl $(LAYOUT_SETTINGS)
	mkdir -p $(OWN_RUN)
	LAYOUT_DIR=$(OWN_RUN) OWN_DIR=$(OWN_RUN) SCAN_DEF=$(OWN_DEF) \
	  $(OPENROAD) -no_splash -exit -threads $(THREADS) scripts/scan_shift_trace.tcl $(call keep_log,$(OWN_RUN)/trace.log)

$(OWN_RUN)/scan_shift_sim.log: $(OWN_RUN)/pwe_sim.v $(OWN_RUN)/scan_shift.args tb/scan/pwe_scan_shift_tb.sv $(MACRO_MODELS)
	$(call simulate_netlist,pwe_scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) $(OWN_RUN)/pwe_sim.v \
	  tb/scan/pwe_scan_shift_tb.sv,$(OWN_RUN)/scan_shift.args) $(call keep_log,$@)

scan_shift: $(OWN_RUN)/scan_chains.txt $(OWN_RUN)/scan_shift_sim.log
	tclsh scripts/scan_shift.tcl $^ $(OWN_PENDING) | tee $(OWN_RUN)/scan_shift.log

$(OWN_DIR)/x_after_reset_rtl.log: $(DESIGN_JSON) $(RTL_FILES) $(RTL_CELL_MODELS) $(MACRO_MODELS) tb/scan/pwe_reset_x_tb.sv
	mkdir -p $(OWN_DIR)
	$(call simulate,pwe_reset_x_tb,$(RTL_CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) \
	  tb/scan/pwe_reset_x_tb.sv) $(call keep_log,$@)

$(OWN_RUN)/x_after_reset_netlist.log: $(OWN_RUN)/pwe_sim.v tb/scan/pwe_reset_x_tb.sv $(MACRO_MODELS)
	$(call simulate_netlist,pwe_reset_x_tb,$(CELL_MODELS) $(MACRO_MODELS) $(filter %/pwe_pkg.sv,$(RTL_FILES)) $(OWN_RUN)/pwe_sim.v \
	  tb/scan/pwe_reset_x_tb.sv) $(call keep_log,$@)

x_after_reset: $(OWN_DIR)/x_after_reset_rtl.log $(OWN_RUN)/x_after_reset_netlist.log
	tclsh scripts/x_after_reset.tcl rtl=$(word 1,$^) netlist=$(word 2,$^) $(OWN_PENDING) | tee $(OWN_RUN)/x_after_reset.log

# BANK SLOT WATCH
# The bank model on a gated clock, with a slot read 7 core cycles after its second row's
# write, one read 8 cycles after, and a run without the core clock period. The run at 7 must
# fail on that read alone, and the other two must end without an error.
BANK_WATCH_DIR ?= build/$(DESIGN)/bank_watch
BANK_WATCH_FILES = tb/macros/fakeram7_256x256.sv tb/watch/pwe_bank_watch_tb.sv
BANK_WATCH_ERROR = read 7 cycles after its slot was written
BANK_WATCH_NO_PERIOD = no core clock period

# The simulator exits 1 on the run at 7, so each run's exit code is kept beside its log.
bank_watch_run = $(call simulate,pwe_bank_watch_tb,$(BANK_WATCH_FILES)) $(2) \
  > $(BANK_WATCH_DIR)/$(1).log 2>&1; echo $$? > $(BANK_WATCH_DIR)/$(1).exit

.PHONY: bank_watch

bank_watch:
	mkdir -p $(BANK_WATCH_DIR)
	$(call bank_watch_run,distance_7,+period_ns=0.678 +distance=7)
	$(call bank_watch_run,distance_8,+period_ns=0.678 +distance=8)
	$(call bank_watch_run,no_period,+distance=7)
	@cd $(BANK_WATCH_DIR); failed=0; \
	fail() { echo "FAIL bank_watch: $$1"; failed=1; }; \
	for run in distance_7:7 distance_8:8 no_period:7; do \
	  name=$${run%:*}; distance=$${run#*:}; \
	  grep -q '^WATCH END' $$name.log || fail "$$name.log has no end line"; \
	  grep -q "^WATCH slot 1 row 2 read $$distance core cycles" $$name.log || fail "$$name.log has no read at $$distance cycles"; \
	done; \
	grep -q "$(BANK_WATCH_ERROR)" distance_7.log || fail "the read 7 cycles after the write passed"; \
	[ "$$(cat distance_7.exit)" != 0 ] || fail "the run at 7 cycles exited 0"; \
	[ "$$(grep -i error distance_7.log | grep -vc "$(BANK_WATCH_ERROR)")" = 0 ] || fail "the run at 7 cycles has another error"; \
	for name in distance_8 no_period; do \
	  [ "$$(cat $$name.exit)" = 0 ] || fail "$$name exited $$(cat $$name.exit)"; \
	  [ "$$(grep -ci error $$name.log)" = 0 ] || fail "$$name.log has an error"; \
	done; \
	[ "$$(grep -c "$(BANK_WATCH_NO_PERIOD)" no_period.log)" = 1 ] || fail "no_period.log does not say once that it has no period"; \
	[ "$$(grep -c "$(BANK_WATCH_NO_PERIOD)" distance_8.log)" = 0 ] || fail "distance_8.log says it has no period"; \
	[ $$failed = 0 ] && echo "PASS bank_watch: read at 7 cycles failed, at 8 passed, no period said once"

# Access and clock cycles of each memory over the bench's workload run, from counters bound
# into the memory wrappers, and the clock pin power of the macros that follows from them.
MEMORY_ACCESS_PLUSARGS = $(filter +%,$(shell $(BENCH_INFO) runs $(DESIGN_JSON) workload))

.PHONY: memory_access memory_toggles

memory_access: bench-list
	mkdir -p $(OWN_DIR)
	$(BENCH_SIM) --seed 1 scripts/memory_access.sv $(MEMORY_ACCESS_PLUSARGS) $(call keep_log,$(OWN_DIR)/memory_access_sim.log)
	$(PYTHON) scripts/memory_access.py $(OWN_DIR)/memory_access_sim.log | tee $(OWN_DIR)/memory_access.log

# The memories' clock pin toggle rates in the last sign-off run's workload activity, beside
# the clocked cycles that the access counters measured.
memory_toggles: memory_access
	$(PYTHON) scripts/memory_toggles.py $(SIGNOFF_DIR)/activity/activity.tcl $(OWN_DIR)/memory_access.log \
	  | tee $(OWN_DIR)/memory_toggles.log

# The cells that the layout adds to the synthesized netlist, by cause and stage, with their
# power from the last sign-off run. Hold buffers and the buffers and inverters added are
# held to the plan's bars (section "Area and power"), and a missed bar's pending row is
# LAYOUT_CELLS_KEY.BAR.
HOLD_BUFFER_BAR = 4000
ADDED_BUFFER_BAR = 25000
LAYOUT_POWER ?= $(SIGNOFF_DIR)/power/instances.tsv
LAYOUT_CELLS_KEY ?= layout_cells

layout_cells: $(OWN_DEF) $(SYNTH_NETLIST)
	mkdir -p $(OWN_RUN)
	$(PYTHON) scripts/layout_cells.py $(OWN_DEF) $(SYNTH_NETLIST) --power $(LAYOUT_POWER) --report $(SIGNOFF_DIR)/report.json \
	  --stages $(foreach stage,4_place 5_cts 6_route,$(LAYOUT_DIR)/$(stage).def) \
	  --max-hold-buffers $(HOLD_BUFFER_BAR) --max-added-buffers $(ADDED_BUFFER_BAR) --pending $(OWN_PENDING) --key $(LAYOUT_CELLS_KEY) | tee $(OWN_RUN)/layout_cells.log

# Reads the last whole sign-off run and the logs of the scripts above; a missing one fails.
FLOORPLAN_DEF ?= $(LAYOUT_DIR)/1_floorplan.def
PLACED_DEF ?= $(LAYOUT_DIR)/4_place.def
OWN_FIGURES ?= scan_shift=$(OWN_RUN)/scan_shift.log x_after_reset=$(OWN_RUN)/x_after_reset.log \
  memory_access=$(OWN_DIR)/memory_access.log memory_toggles=$(OWN_DIR)/memory_toggles.log \
  layout_cells=$(OWN_RUN)/layout_cells.log

signoff_figures:
	mkdir -p $(OWN_RUN)
	$(PYTHON) scripts/signoff_figures.py --report $(SIGNOFF_DIR)/report.json \
	  --floorplan-def $(FLOORPLAN_DEF) --placed-def $(PLACED_DEF) --final-def $(OWN_DEF) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --pin-log $(LOGS)/check_floorplan_final.log --pending $(OWN_PENDING) \
	  --bank-report $(REPORTS)/bank_read_slack.rpt --clock-reports $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(REPORTS)/clock_$(mode)_$(corner).rpt)) \
	  --own $(OWN_FIGURES) | tee $(OWN_RUN)/signoff_figures.log

# SIGN-OFF
# Every stage is rebuilt from nothing: the release, and then the ECO in eco/, if any, by its
# method. The sign-off command runs on each configuration in turn, on a pinned number of
# cores, which its peak memory allows beside nothing else. The own scripts run on each
# layout even when the command fails, and each failure fails the target. After a change
# that moves the main figures, SIGNOFF_FLAGS=--record (ECO_SIGNOFF_FLAGS for the ECO's
# configuration) writes them to runs/signoff.csv in place of comparing them.
SIGNOFF_CORES = 8
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(OWN_DIR) $(ECO_DIR) $(ECO_OWN_DIR)
	$(MAKE) final
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k OWN_DEF=$(LAYOUT_DIR)/final.def check_floorplan clock_report bank_read_slack \
	  scan_shift x_after_reset memory_access memory_toggles layout_cells signoff_figures || status=1; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(MAKE) eco_final || status=1; \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_CORES) $(ECO_SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) eco_own || status=1; \
	fi; \
	exit $$status

# ECO
# A change to a frozen release, by one of three methods. A change in the metal layers alone
# (ECO_METHOD = metal) connects spare cells and revision ties that the release placed, and a
# functional ECO (functional) copies new cones in as new cells, both on the release's routed
# database. A new layout (layout) runs every stage again on the patched copy, inside the
# release's outline and pins. Patches in eco/ apply to a copy of the RTL, model and
# testbench, whose synthesis is the reference netlist. A copied file keeps its date while
# its content is unchanged. With no patch in eco/ these rules are not used.
ECO_METHOD = layout
ECO_SOURCE = $(ECO_DIR)/source
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_STAMPS = $(ECO_LAYOUT)/stamps
ECO_PATCHES = $(wildcard eco/*.patch)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(wildcard rtl/*.sv))
ECO_OWN_DIR = build/$(DESIGN)/eco_own
ECO_SIGNOFF_DIR = build/signoff/$(DESIGN)_eco
ECO_HANDOFF_DIR = $(ECO_DIR)/handoff
ECO_TIES = $(ECO_DIR)/ties.txt
ECO_SETTINGS = $(if $(filter layout,$(ECO_METHOD)),flow/eco_layout_settings.tcl)
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT) EXTRA_SETTINGS=$(ECO_SETTINGS) -o $(ECO_LAYOUT)/final.odb \
  -o $(ECO_LAYOUT)/final.def
ECO_LAYOUT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN) SYNTH_RTL="$(ECO_RTL)" \
  NETLIST=$(ECO_REFERENCE) LAYOUT_DIR=$(ECO_LAYOUT) EXTRA_SETTINGS=$(ECO_SETTINGS)

.PHONY: eco_source eco_synth eco_change eco_final eco_bench eco_equiv eco_own

eco_source: $(ECO_DESIGN)
eco_synth: $(ECO_REFERENCE)
eco_change: $(ECO_LAYOUT)/final.odb
eco_final: $(ECO_LAYOUT)/final.gds

$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*/*.sv) scripts/bench_files.py FORCE
	rm -rf $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched $(ECO_SOURCE)
	cp -r design.json rtl model tb $(ECO_DIR)/patched/
	for patch in $(ECO_PATCHES); do [ ! -s $$patch ] || patch -s -p1 -d $(ECO_DIR)/patched < $$patch || exit 1; done
	rsync -rc --delete $(ECO_DIR)/patched/ $(ECO_SOURCE)/
	$(PYTHON) scripts/bench_files.py relocate $(ECO_SOURCE)/design.json $(ECO_SOURCE) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The synthesis rule itself makes the reference in the inner make.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_REFERENCE): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN) SYNTH_RTL="$(ECO_RTL)"
endif

eco_run = ECO_START_DIR=$(LAYOUT_DIR) ECO_REFERENCE=$(ECO_REFERENCE) ECO_POINTS=$(ECO_POINTS) \
  ECO_SPARE_POINTS=$(ECO_SPARE_POINTS) ECO_TIES=$(ECO_TIES) ECO_MAPPED=$(ECO_MAPPED) \
  ECO_EDIT_DEF=$(ECO_LAYOUT)/eco_edit.def ECO_CHANGED_NETS=$(ECO_LAYOUT)/eco_nets.txt \
  ECO_BRANCH_NETS=$(ECO_LAYOUT)/eco_branches.txt ECO_START_DEF=$(LAYOUT_DIR)/final.def \
  ECO_TARGET=$(ECO_LAYOUT)/target.v ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) LAYOUT_DIR=$(ECO_LAYOUT) \
  $(ROUTER) flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(1).log 2>&1 || (tail -20 $(ECO_LAYOUT)/logs/$(1).log; exit 1)

# The inner makes that run the release's own rules on the ECO layout skip these.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT))
$(ECO_STAMPS)/%.md5: FORCE | $$($$*_inputs)
	@mkdir -p $(ECO_STAMPS) $(ECO_LAYOUT)/logs
	@md5sum $| > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifeq ($(ECO_METHOD),metal)
# CHANGE IN THE METAL LAYERS
# The revision bits whose value changes, and the release netlist with their new ties, which
# the difference job compares with the reference to find the cones that need spare gates
# (tools/tools.mk). Those cones are mapped onto the spare masters, the ECO stage connects
# the spares nearest to their registers, and the routing stage routes only the nets that
# changed, on M1 to M4, with every other wire held.
$(ECO_TIES) $(ECO_TIE_NETLIST) &: $(SYNTH_NETLIST) $(ECO_REFERENCE) scripts/eco_ties.py
	$(PYTHON) scripts/eco_ties.py $(SYNTH_NETLIST) $(ECO_REFERENCE) --ties $(ECO_TIES) --swapped $(ECO_TIE_NETLIST)

eco_cone_inputs = $(ECO_REFERENCE) $(ECO_SPARE_POINTS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef flow/settings.tcl \
  flow/eco_settings.tcl flow/eco_graft.tcl flow/eco_cone.tcl $(SDC_FILES)
eco_spares_inputs = $(LAYOUT_DIR)/final.odb $(ECO_TIES) $(ECO_MAPPED) $(ECO_LAYOUT)/cone_ports.txt flow/settings.tcl \
  flow/eco_settings.tcl flow/eco_graft.tcl flow/eco_spares.tcl
eco_route_inputs = $(ECO_LAYOUT)/eco_edit.def $(ECO_LAYOUT)/eco_nets.txt $(ECO_LAYOUT)/eco_branches.txt \
  $(LAYOUT_DIR)/final.def $(ECO_LAYOUT)/eco_high_nets.txt flow/settings.tcl flow/eco_settings.tcl flow/eco_route.tcl flow/eco_route_read.tcl flow/eco_def.py
eco_finish_inputs = $(ECO_LAYOUT)/eco_routed.odb $(LAYOUT_DIR)/final.odb flow/settings.tcl flow/eco_settings.tcl \
  flow/eco_graft.tcl flow/eco_finish.tcl $(SDC_FILES)

$(ECO_CONE) $(ECO_SPARE_MASTERS) $(ECO_CONE_SDC) $(ECO_LAYOUT)/cone_ports.txt &: $(ECO_STAMPS)/eco_cone.md5
	$(call eco_run,eco_cone)

$(ECO_LAYOUT)/eco_edit.def $(ECO_LAYOUT)/eco_nets.txt $(ECO_LAYOUT)/eco_branches.txt $(ECO_LAYOUT)/eco_high_nets.txt &: $(ECO_STAMPS)/eco_spares.md5
	$(call eco_run,eco_spares)
	@cat $(ECO_LAYOUT)/reports/eco_spares.rpt

# The router holds one design at a time: the scratch session routes, and a second one reads
# the spliced DEF and compares it with the edited design and with the release.
$(ECO_LAYOUT)/eco_routed.odb: private override THREADS = 8
$(ECO_LAYOUT)/eco_routed.odb: $(ECO_STAMPS)/eco_route.md5
	$(call eco_run,eco_route)
	@cat $(ECO_LAYOUT)/reports/eco_route.rpt
	$(call eco_run,eco_route_read)
	@cat $(ECO_LAYOUT)/reports/eco_routed.rpt

$(ECO_LAYOUT)/final.odb: $(ECO_STAMPS)/eco_finish.md5
	$(call eco_run,eco_finish)
	@cat $(ECO_LAYOUT)/reports/eco_finish.rpt
else ifeq ($(ECO_METHOD),layout)
# NEW LAYOUT
# The release's own stages, in an inner make on the ECO's folders, from the reference
# netlist to the ECO stage with its timing, clock and bank read reports. Each stage is
# stamped by content as in the release, so an unchanged stage is not run again.
$(ECO_LAYOUT)/final.odb: $(ECO_REFERENCE) FORCE
	$(ECO_LAYOUT_MAKE) eco
else
# FUNCTIONAL ECO
# The target netlist is the release's routed netlist with the changed registers' new cones
# copied in. The ECO stage brings the routed database to it, on 8 threads like routing.
eco_target_inputs = $(LAYOUT_DIR)/final.odb $(ECO_REFERENCE) $(ECO_POINTS) flow/settings.tcl flow/eco_graft.tcl \
  flow/eco_target.tcl
eco_change_inputs = $(ECO_LAYOUT)/target.v $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef $(ECO_REFERENCE) \
  $(ECO_POINTS) flow/settings.tcl flow/eco_graft.tcl flow/eco_change.tcl $(ECO_NETLIST_HOOK) $(SDC_FILES)

$(ECO_LAYOUT)/target.v: $(ECO_STAMPS)/eco_target.md5
	$(call eco_run,eco_target)

$(ECO_LAYOUT)/final.odb: private override THREADS = 8
$(ECO_LAYOUT)/final.odb: $(ECO_STAMPS)/eco_change.md5
	$(call eco_run,eco_change)
	@grep -E '^(cells_|fill_|nets_)' $(ECO_LAYOUT)/reports/eco_change.rpt
	@cat $(ECO_LAYOUT)/reports/final_drc_count.rpt
endif

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.spef: $(ECO_LAYOUT)/final.odb

# The release's GDS writer, on the ECO layout
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb
	$(ECO_MAKE) $@
endif

# SIGN-OFF SCRIPTS AND HAND-OFF OF THE ECO LAYOUT
ifeq ($(ECO_METHOD),layout)
# A new layout gets every own script of the release, on its own layout, patched bench and
# sign-off run. Its floorplan and layout cell bars have rows of their own in the pending
# list. Every part runs even when one fails.
eco_own:
	$(ECO_LAYOUT_MAKE) -k OWN_DIR=$(ECO_OWN_DIR) OWN_DEF=$(ECO_LAYOUT)/final.def SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  BENCH_ROOT=$(ECO_SOURCE) BENCH_DIR=$(ECO_DIR)/bench FLOORPLAN_KEY=eco_floorplan LAYOUT_CELLS_KEY=eco_layout_cells \
	  check_floorplan clock_report bank_read_slack scan_shift x_after_reset memory_access memory_toggles layout_cells \
	  signoff_figures
else
# The release's own rules run in an inner make on the ECO layout: the floorplan check on the
# ECO's final DEF with the spares that the ECO used, the clock-path slew, the bank read
# slack, the scan shift and reset benches, and the drop with the ECO run's power. The
# sign-off figures take the floorplan and placement figures from the release, which the
# ECO does not change. The memory access counts are the release's (the ECO changes no
# memory access), and the layout cell count is left out, since the ECO's reference is a
# new synthesis whose cells the release layout does not have. Every part runs even when
# one fails.
ECO_OWN_FIGURES = scan_shift=$(ECO_OWN_DIR)/final/scan_shift.log x_after_reset=$(ECO_OWN_DIR)/final/x_after_reset.log

eco_own:
	$(ECO_MAKE) -k OWN_DIR=$(ECO_OWN_DIR) OWN_DEF=$(ECO_LAYOUT)/final.def DESIGN_JSON=$(ECO_DESIGN) \
	  SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) FLOORPLAN_CHECK_DEF=$(ECO_LAYOUT)/final.def \
	  FLOORPLAN_DEF=$(LAYOUT_DIR)/1_floorplan.def PLACED_DEF=$(LAYOUT_DIR)/4_place.def \
	  SPARES_DEF=$(LAYOUT_DIR)/4_spares.def SPARES_USED=$(ECO_LAYOUT)/reports/eco_spares.rpt FLOORPLAN_KEY=eco_floorplan \
	  IR_POWER=$(ECO_SIGNOFF_DIR)/power/instances.tsv OWN_FIGURES="$(ECO_OWN_FIGURES)" \
	  check_floorplan clock_report bank_read_slack scan_shift x_after_reset ir_estimate signoff_figures
endif

# What the ECO changed against the release: the GDS by layer and via, for the masks made
# anew, and the netlist's connections.
.PHONY: eco_changes
eco_changes: $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT)/final.gds
	$(PYTHON) scripts/gds_layers.py $(LAYOUT_DIR)/final.gds $(ECO_LAYOUT)/final.gds | tee $(ECO_LAYOUT)/reports/gds_layers.rpt
	$(PYTHON) scripts/netlist_changes.py $(LAYOUT_DIR)/final.v $(ECO_LAYOUT)/final.v > $(ECO_LAYOUT)/reports/netlist_changes.rpt
	tail -1 $(ECO_LAYOUT)/reports/netlist_changes.rpt

# The hand-off views of the release come from the ECO layout when there is one, and their
# constraints are checked against that layout's sign-off run.
.PHONY: handoff check_handoff
ifneq ($(ECO_PATCHES),)
handoff: $(ECO_LAYOUT)/final.gds
	$(ECO_MAKE) -o $(ECO_LAYOUT)/final.gds HANDOFF_DIR=$(ECO_HANDOFF_DIR) handoff_views

check_handoff: handoff
	$(ECO_MAKE) -o $(ECO_LAYOUT)/final.gds HANDOFF_DIR=$(ECO_HANDOFF_DIR) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) check_views
else
handoff: handoff_views

check_handoff: handoff check_views
endif

# The patched copy's testbench, and the ECO layout's netlist proved equal to the reference
# netlist, which is proved equal to the patched RTL.
eco_bench: $(ECO_DESIGN)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO_DESIGN) BENCH_ROOT=$(ECO_SOURCE) BENCH_DIR=$(ECO_DIR)/bench

eco_equiv: $(ECO_LAYOUT)/final.odb $(ECO_REFERENCE)
	$(MAKE) --no-print-directory equiv-synth equiv-layout SYNTH_DIR=$(ECO_SYNTH_DIR) DESIGN_JSON=$(ECO_DESIGN) \
	  SYNTH_RTL="$(ECO_RTL)" EQUIV_DIR=$(ECO_DIR)/equiv LAYOUT_NETLIST=$(ECO_LAYOUT)/final.v -o $(ECO_LAYOUT)/final.v

# WRITE CROSSBAR PROOF
# The grant bound by induction at two, four and eight engines, and a search at each size
# for a wait one cycle above the worst case, which must find one. About 20 minutes, not in CI.
FORMAL_DIR = build/$(DESIGN)/formal
PROOF_TASKS = engines2 engines4 engines8
BELOW_TASKS = below2 below4 below8
SBY ?= sby

.PHONY: prove
prove:
	mkdir -p $(FORMAL_DIR)
	status=0; \
	for task in $(PROOF_TASKS) $(BELOW_TASKS); do \
	  expected=PASS; case " $(BELOW_TASKS) " in *" $$task "*) expected=FAIL;; esac; \
	  (cd tb/formal && $(SBY) -f -d $(abspath $(FORMAL_DIR))/$$task pwe_wxbar.sby $$task) > $(FORMAL_DIR)/$$task.log 2>&1; \
	  result=$$(cut -d ' ' -f 1 $(FORMAL_DIR)/$$task/status 2>/dev/null); \
	  if [ "$$result" = "$$expected" ]; then echo "PASS $$task: $$result as expected"; \
	  else echo "FAIL $$task: $${result:-no result}, expected $$expected"; status=1; fi; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# make check is the test command. Each step runs in its own make, so that one failure
# does not hide the others, and the last line counts the steps that passed and failed.
CI_DIR = build/$(DESIGN)/ci
ECO_CI_STEPS = eco_function eco_layout eco_equivalence
ECO_FUNCTION_CHECKS = lock,design,bench
ifeq ($(ECO_METHOD),layout)
ECO_CI_STEPS = eco_function eco_layout eco_flow eco_floorplan eco_equivalence
ECO_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
endif
CI_STEPS = function synthesis layout flow floorplan early equivalence $(if $(ECO_PATCHES),$(ECO_CI_STEPS))

.PHONY: check $(addprefix ci_,$(CI_STEPS))

check:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci_$$step > $(CI_DIR)/$$step.log 2>&1 < /dev/null; then \
	    verdict=PASS; passed=$$((passed + 1)); \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%s  %-12s %5d s  %s\n' $$verdict $$step $$(($$(date +%s) - start)) $(CI_DIR)/$$step.log; \
	  if [ $$verdict = FAIL ]; then tail -25 $(CI_DIR)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Testbench, coverage and mutants under the sign-off command, the bank model's slot watch,
# and the memories' clocked cycles against their accesses
ci_function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).function
	$(MAKE) --no-print-directory bank_watch
	$(MAKE) --no-print-directory memory_access

ci_synthesis: synth equiv-synth

# The flow at full size through detailed routing and the ECO stage
ci_layout: eco

ci_flow: check_flow

ci_floorplan: check_floorplan

ci_early: early

# The last netlist of the flow against the RTL
ci_equivalence: equiv-layout

# The ECO in eco/: the testbench on the patched copy, with coverage and mutants when the
# ECO is a new layout, the ECO's stages through detailed routing with the timing and router
# checks of its last stage, a new layout's flow and floorplan checks, and the ECO's netlist
# proved equal to the reference netlist, which is proved equal to the patched RTL
ci_eco_function: eco_source
	signoff run signoff/$(DESIGN)_eco.toml --only $(ECO_FUNCTION_CHECKS) --out build/signoff/$(DESIGN)_eco.function

ci_eco_layout: eco_change

ci_eco_flow: eco_change
	$(ECO_LAYOUT_MAKE) check_flow

ci_eco_floorplan: eco_change
	$(ECO_LAYOUT_MAKE) FLOORPLAN_KEY=eco_floorplan check_floorplan

ci_eco_equivalence: eco_equiv
