# ---------------------------------------------------------------------------
# Makefile  Flow stages and checks of render_engine
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------
# Both grades build from the same RTL. GRADE=1100 selects the 1.1 GHz grade,
# whose build, hand-off views and sign-off have folders of their own. The
# router's results depend on its thread count, so each grade has its own,
# the one that its released layout was built with.
GRADE := 1000

ifeq ($(GRADE),1000)
BUILD          := build
FLOW_CONFIG    := flow/config.mk
FLOW_SETTINGS  := flow/config.mk
SIGNOFF_CONFIG := signoff/render_engine.toml
ECO_CONFIG     := signoff/render_engine_drain_irq.toml
HANDOFF        := handoff
THREADS        := 8
else ifeq ($(GRADE),1100)
BUILD          := build/1100
FLOW_CONFIG    := flow/config_1100.mk
FLOW_SETTINGS  := flow/config.mk flow/config_1100.mk
SIGNOFF_CONFIG := signoff/render_engine_1100.toml
ECO_CONFIG     := signoff/render_engine_1100_drain_irq.toml
HANDOFF        := handoff/1100
THREADS        := 6
else
$(error GRADE is 1000 or 1100, not $(GRADE))
endif

# Every stage and own check finds its build folder here.
export FLOW_DIR := $(BUILD)/flow

ORFS_WORK    := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/render_engine/base

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

# An own stage runs in ORFS's environment, which gives it the platform's files.
STAGE = $(ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/flow/$(2)

.PHONY: all synth scan floorplan pdn place early check-floorplan check-floorplan-bad clean-flow FORCE
.PHONY: check-floorplan-final check-floorplan-final-bad
all: finish

# ---------------------------------------------------------------------------
# Input stamps
# ---------------------------------------------------------------------------
# A stage runs again when the content of one of its inputs changes, and a
# stamp holds the hashes of those inputs and the thread count. The flow
# settings give the clock period, so every stage that reads func.sdc counts
# them among its inputs.
INPUTS_synth     = $(sort $(wildcard rtl/*.sv)) $(FLOW_SETTINGS) constraints/func.sdc
INPUTS_scan      = flow/scan_swap.tcl $(FLOW_DIR)/1_synth.odb
INPUTS_floorplan = flow/floorplan.tcl $(FLOW_DIR)/2_1_scan.odb
INPUTS_pdn       = flow/pdn.tcl $(FLOW_DIR)/2_2_floorplan.odb
INPUTS_place     = flow/place.tcl flow/padding.tcl constraints/func.sdc $(FLOW_SETTINGS) $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/scan.inputs:      $(FLOW_DIR)/1_synth.odb
$(FLOW_DIR)/floorplan.inputs: $(FLOW_DIR)/2_1_scan.odb
$(FLOW_DIR)/pdn.inputs:       $(FLOW_DIR)/2_2_floorplan.odb
$(FLOW_DIR)/place.inputs:     $(FLOW_DIR)/2_3_pdn.odb

$(FLOW_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo "THREADS=$(THREADS)"; $(if $(SETTINGS_$*),echo "$(SETTINGS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.odb

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.inputs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v

# ---------------------------------------------------------------------------
# Own stages
# ---------------------------------------------------------------------------
scan: $(FLOW_DIR)/2_1_scan.odb
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/2_1_scan.odb: $(FLOW_DIR)/scan.inputs
	$(call STAGE,2_1_scan,scan_swap.tcl)

$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call STAGE,2_2_floorplan,floorplan.tcl)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/pdn.inputs
	$(call STAGE,2_3_pdn,pdn.tcl)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.inputs
	$(call STAGE,3_place,place.tcl)

# ---------------------------------------------------------------------------
# Back end
# ---------------------------------------------------------------------------
.PHONY: clone stitch cts groute droute eco finish

INPUTS_clone  = flow/clone.tcl flow/padding.tcl flow/supplies.tcl constraints/func.sdc $(FLOW_SETTINGS) \
	$(FLOW_DIR)/3_place.odb
INPUTS_stitch = flow/scan_stitch.tcl flow/padding.tcl flow/supplies.tcl constraints/func.sdc $(FLOW_SETTINGS) \
	$(FLOW_DIR)/4_1_clone.odb
INPUTS_cts    = flow/cts.tcl flow/hold_margin.tcl flow/padding.tcl flow/supplies.tcl constraints/func.sdc \
	$(FLOW_SETTINGS) $(FLOW_DIR)/4_2_scan.odb
INPUTS_groute = flow/groute.tcl flow/hold_margin.tcl flow/padding.tcl flow/supplies.tcl constraints/func.sdc \
	$(FLOW_SETTINGS) $(FLOW_DIR)/4_3_cts.odb
INPUTS_droute = flow/droute.tcl $(FLOW_DIR)/5_1_grt.odb
INPUTS_eco    = flow/eco.tcl flow/eco_check.tcl flow/extract.tcl flow/padding.tcl flow/supplies.tcl constraints/func.sdc constraints/shift.sdc \
	$(FLOW_SETTINGS) $(FLOW_DIR)/5_2_route.odb
INPUTS_finish = flow/finish.tcl flow/supplies.tcl flow/layout_image.py $(FLOW_DIR)/5_3_eco.odb

# The ECO stage mends slew by a faster flavour of the driver (swap) or by
# buffers (buffer), and the choice is stamped with its inputs.
ECO_SLEW_REPAIR ?= swap

# A chip that times the block flat reads its inner hold up to 6 ps worse, so
# the block keeps 6 ps at every corner. On run 15's database the ECO stage's
# view read every register, scan and SRAM endpoint within 0.01 ps of
# sign-off's, but input port paths up to 0.49 ps better, and its repair's
# estimate of new wires read up to 0.28 ps above their extraction. The stage
# therefore aims 1 ps higher, in up to three rounds.
ECO_HOLD_TARGET_PS := 7
ECO_HOLD_ROUNDS    := 3

ECO_SETTINGS = ECO_SLEW_REPAIR=$(ECO_SLEW_REPAIR) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS)
SETTINGS_eco = $(ECO_SETTINGS)

$(FLOW_DIR)/clone.inputs:  $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/stitch.inputs: $(FLOW_DIR)/4_1_clone.odb
$(FLOW_DIR)/cts.inputs:    $(FLOW_DIR)/4_2_scan.odb
$(FLOW_DIR)/groute.inputs: $(FLOW_DIR)/4_3_cts.odb
$(FLOW_DIR)/droute.inputs: $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/eco.inputs:    $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/finish.inputs: $(FLOW_DIR)/5_3_eco.odb

clone:  $(FLOW_DIR)/4_1_clone.odb
stitch: $(FLOW_DIR)/4_2_scan.odb
cts:    $(FLOW_DIR)/4_3_cts.odb
groute: $(FLOW_DIR)/5_1_grt.odb
droute: $(FLOW_DIR)/5_2_route.odb
eco:    $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/4_1_clone.odb: $(FLOW_DIR)/clone.inputs
	$(call STAGE,4_1_clone,clone.tcl)

$(FLOW_DIR)/4_2_scan.odb: $(FLOW_DIR)/stitch.inputs
	$(call STAGE,4_2_scan,scan_stitch.tcl)

$(FLOW_DIR)/4_3_cts.odb: $(FLOW_DIR)/cts.inputs
	$(call STAGE,4_3_cts,cts.tcl)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/groute.inputs
	$(call STAGE,5_1_grt,groute.tcl)

# Every stage runs on THREADS threads (NUM_CORES in the flow's environment).
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/droute.inputs
	$(call STAGE,5_2_route,droute.tcl)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/eco.inputs
	$(ECO_SETTINGS) $(call STAGE,5_3_eco,eco.tcl)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/finish.inputs
	$(call STAGE,6_final,finish.tcl)

# Hand-off views: GDS, LEF, netlist, SPEF, Liberty and SDC of each mode at
# each corner, the cloning table and the scan chain file. The SDC sessions
# read the SPEF of the slow one.
.PHONY: views scan-chains
VIEWS       := $(FLOW_DIR)/views
SCAN_CHAINS := $(VIEWS)/render_engine.chains

INPUTS_views = flow/views.tcl flow/keepout_layers.tcl flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc \
	$(FLOW_SETTINGS) $(FLOW_DIR)/clones.tsv $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/views.inputs: $(FLOW_DIR)/6_final.gds

views: $(VIEWS)/render_engine.sha256 $(SCAN_CHAINS)

$(VIEWS)/render_engine.sha256: $(FLOW_DIR)/views.inputs
	VIEW_CORNER=slow    $(call STAGE,6_views_slow,views.tcl)
	VIEW_CORNER=typical $(call STAGE,6_views_typical,views.tcl)
	VIEW_CORNER=fast    $(call STAGE,6_views_fast,views.tcl)
	VIEW_MODE=func  VIEW_CORNER=slow    $(call STAGE,6_views_func_slow,views_sdc.tcl)
	VIEW_MODE=func  VIEW_CORNER=typical $(call STAGE,6_views_func_typical,views_sdc.tcl)
	VIEW_MODE=func  VIEW_CORNER=fast    $(call STAGE,6_views_func_fast,views_sdc.tcl)
	VIEW_MODE=shift VIEW_CORNER=slow    $(call STAGE,6_views_shift_slow,views_sdc.tcl)
	VIEW_MODE=shift VIEW_CORNER=typical $(call STAGE,6_views_shift_typical,views_sdc.tcl)
	VIEW_MODE=shift VIEW_CORNER=fast    $(call STAGE,6_views_shift_fast,views_sdc.tcl)
	cd $(VIEWS) && sha256sum render_engine.gds render_engine.v render_engine.spef > render_engine.sha256

scan-chains: $(SCAN_CHAINS)

$(SCAN_CHAINS): $(FLOW_DIR)/6_final.gds scripts/scan_chains.tcl
	CHAIN_DB=$(FLOW_DIR)/6_final.odb CHAIN_FILE=$@ openroad -exit -no_splash -no_init -threads 1 scripts/scan_chains.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.odb -j $(THREADS) --out $(FLOW_DIR)/early

CHECK_FLOORPLAN = PLACED_DB=$(FLOW_DIR)/3_place.odb FLOORPLAN_DB=$(FLOW_DIR)/2_2_floorplan.odb \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The placed design has no routing, so the keep-out's routed items report
# that they were not run. check-floorplan-final runs them on the final database.
check-floorplan: $(FLOW_DIR)/3_place.odb
	FLOW_SETTINGS="$(FLOW_SETTINGS)" $(CHECK_FLOORPLAN)

# The check must reject settings that route signals above M7, and a ray RAM
# that is turned and moved into the east strip.
check-floorplan-bad: $(FLOW_DIR)/3_place.odb
	mkdir -p $(FLOW_DIR)/reports
	FLOW_SETTINGS=tests/cases/floorplan_bad.mk $(CHECK_FLOORPLAN) > $(FLOW_DIR)/reports/check_floorplan_bad.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL  settings/max_routing_layer" $(FLOW_DIR)/reports/check_floorplan_bad.log
	FLOW_SETTINGS="$(FLOW_SETTINGS)" FLOORPLAN_CHANGE=tests/cases/floorplan_bad.tcl $(CHECK_FLOORPLAN) \
		> $(FLOW_DIR)/reports/check_floorplan_bad_ram.log 2>&1; test $$? -eq 1
	grep "^FAIL  srams/ray0/orientation" $(FLOW_DIR)/reports/check_floorplan_bad_ram.log
	grep "^FAIL  srams/ray0/column" $(FLOW_DIR)/reports/check_floorplan_bad_ram.log

check-floorplan-final: $(FLOW_DIR)/6_final.gds
	FLOW_SETTINGS="$(FLOW_SETTINGS)" ROUTED_DB=$(FLOW_DIR)/6_final.odb $(CHECK_FLOORPLAN)

# The check must reject a signal wire and a ground strap, each with a via,
# drawn into the keep-out of the final database, and nothing else.
check-floorplan-final-bad: $(FLOW_DIR)/6_final.gds
	mkdir -p $(FLOW_DIR)/reports
	FLOW_SETTINGS="$(FLOW_SETTINGS)" ROUTED_DB=$(FLOW_DIR)/6_final.odb ROUTED_CHANGE=tests/cases/keepout_bad.tcl \
		$(CHECK_FLOORPLAN) > $(FLOW_DIR)/reports/check_floorplan_final_bad.log 2>&1; test $$? -eq 1
	grep -A1 "^FAIL  keepout/routed/signal_wires" $(FLOW_DIR)/reports/check_floorplan_final_bad.log
	grep -A1 "^FAIL  keepout/routed/signal_vias" $(FLOW_DIR)/reports/check_floorplan_final_bad.log
	grep -A1 "^FAIL  keepout/routed/special_wires" $(FLOW_DIR)/reports/check_floorplan_final_bad.log
	grep -A1 "^FAIL  keepout/routed/special_vias" $(FLOW_DIR)/reports/check_floorplan_final_bad.log
	test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/check_floorplan_final_bad.log) -eq 4

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
.PHONY: handoff check-lef check-lef-bad check-sdc check-sdc-bad check-delivered-sdc

# The views of the last make views are copied to be committed. The GDS,
# netlist and SPEF stay in the build folder, and only their checksums go.
HANDOFF_VIEWS := render_engine.lef render_engine_clones.tsv render_engine.chains render_engine.sha256 \
	$(foreach corner,slow typical fast,render_engine_$(corner).lib \
		render_engine_func_$(corner).sdc render_engine_shift_$(corner).sdc)

handoff:
	mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_VIEWS)) $(HANDOFF)/

CHECK_LEF = LEF_DB=$(FLOW_DIR)/6_final.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_lef.tcl

check-lef:
	LEF_FILE=$(VIEWS)/render_engine.lef $(CHECK_LEF)

# Release 1.0's abstract obstructs the whole die, the keep-out included, and
# must fail on exactly the keep-out's open layers. The edited abstract has
# voxel_tvalid on M3, an acc_out pin on M4 in the keep-out and M7's
# obstruction on V7.
check-lef-bad:
	mkdir -p $(FLOW_DIR)/reports
	LEF_FILE=tests/cases/lef_whole_die_bad.lef $(CHECK_LEF) > $(FLOW_DIR)/reports/check_lef_whole_die.log 2>&1; \
		test $$? -eq 1
	for item in M1 M2 M3 M4 cell_layers; do \
		grep "^FAIL  keepout/open/$$item " $(FLOW_DIR)/reports/check_lef_whole_die.log || exit 1; \
	done
	test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/check_lef_whole_die.log) -eq 5
	sed -f tests/cases/lef_bad.sed $(VIEWS)/render_engine.lef > $(FLOW_DIR)/reports/lef_bad.lef
	LEF_FILE=$(FLOW_DIR)/reports/lef_bad.lef $(CHECK_LEF) > $(FLOW_DIR)/reports/check_lef_bad.log 2>&1; \
		test $$? -eq 1
	grep "^FAIL  pins/voxel_\*  .*voxel_tvalid M3" $(FLOW_DIR)/reports/check_lef_bad.log
	grep "^FAIL  pins/above_keepout " $(FLOW_DIR)/reports/check_lef_bad.log
	grep "^FAIL  keepout/open/M4  .* 1 pin shapes" $(FLOW_DIR)/reports/check_lef_bad.log
	grep "^FAIL  obstruction/M7 " $(FLOW_DIR)/reports/check_lef_bad.log
	grep "^FAIL  keepout/closed/M7 " $(FLOW_DIR)/reports/check_lef_bad.log
	grep "^FAIL  pins/shapes " $(FLOW_DIR)/reports/check_lef_bad.log
	test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/check_lef_bad.log) -eq 6

check-sdc:
	tclsh scripts/check_sdc.tcl $(VIEWS)/render_engine_func_*.sdc $(VIEWS)/render_engine_shift_*.sdc

# The bad SDC sources the sign-off tool's procedures and takes its port
# reference from one of them through a variable.
check-sdc-bad:
	mkdir -p $(FLOW_DIR)/reports
	tclsh scripts/check_sdc.tcl tests/cases/sdc_bad.sdc > $(FLOW_DIR)/reports/check_sdc_bad.log 2>&1; \
		test $$? -eq 1
	for item in source helpers commands variables; do \
		grep "^FAIL  sdc/sdc_bad.sdc/$$item " $(FLOW_DIR)/reports/check_sdc_bad.log || exit 1; \
	done

# Sign-off's slack check again, with the delivered SDC of each corner in place
# of the project's, against the sign-off folder of the last make signoff. The
# bad SDC drops clk's hold uncertainty at the slow corner.
DELIVERED_SDC_SLACK = THREADS=$(THREADS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_DIR=$(BUILD)/signoff \
	scripts/delivered_sdc_slack.sh

check-delivered-sdc:
	$(DELIVERED_SDC_SLACK) $(VIEWS)
	$(DELIVERED_SDC_SLACK) --bad $(VIEWS)

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
.PHONY: test mutants coverage cases model-test lanes4 xcheck ci signoff scan-shift check-vt check-fanout hold-buffers

CHECK_CORES := 4

# The project's test command: the locked limits, the design description and
# every bench run on the RTL.
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CHECK_CORES) --out $(BUILD)/signoff_test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CHECK_CORES) --out $(BUILD)/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CHECK_CORES) --out $(BUILD)/signoff_coverage

cases:
	python3 model/make_cases.py

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

lanes4:
	scripts/lanes4.sh
	scripts/lanes4.sh --bad

xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh --bad

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# The RTL checks need no synthesis, so they run beside the flow on the cores
# that its THREADS leave free. Their output is held in a log and printed when
# both branches have ended, and a failure in either fails the run.
CORES     := 15
RTL_CORES := $(shell echo $$(( $(CORES) - $(THREADS) )))
CI_LOGS   := $(BUILD)/ci

.PHONY: ci-rtl ci-flow

# The 1.1 GHz grade's bench runs at its own period. Its one known miss stands
# in signoff/pending, so the run ends SIGNOFF OPEN with exit 0.
ci-rtl:
	time $(MAKE) test CHECK_CORES=$(RTL_CORES)
	time $(MAKE) GRADE=1100 test CHECK_CORES=$(RTL_CORES)
	time $(MAKE) mutants CHECK_CORES=$(RTL_CORES)
	time $(MAKE) coverage CHECK_CORES=$(RTL_CORES)
	time $(MAKE) eco-test CHECK_CORES=$(RTL_CORES)
	time $(MAKE) GRADE=1100 eco-test CHECK_CORES=$(RTL_CORES)
	time $(MAKE) eco-mutants CHECK_CORES=$(RTL_CORES)
	time $(MAKE) eco-coverage CHECK_CORES=$(RTL_CORES)
	time $(MAKE) model-test

# The early run holds at most six single-thread timing jobs at once, so the
# two floorplan checks fit beside it within THREADS. They run under one make,
# because two would race on the input stamps.
ci-flow:
	time $(MAKE) synth
	time $(MAKE) scan
	time $(MAKE) floorplan
	time $(MAKE) pdn
	time $(MAKE) place
	time $(MAKE) -j 3 -O early check-floorplan check-floorplan-bad

ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) ci-rtl > $(CI_LOGS)/rtl.log 2>&1 & rtl_job=$$!; \
	$(MAKE) ci-flow; flow=$$?; \
	wait $$rtl_job; rtl=$$?; \
	echo "=== RTL checks (ran beside the flow) ==="; \
	cat $(CI_LOGS)/rtl.log; \
	echo "ci: RTL checks exit $$rtl, flow exit $$flow"; \
	test $$rtl -eq 0 -a $$flow -eq 0

# Run the good scan shift before the bad ones, which reuse its build. They
# change lengths, swap two flops and state a chain on the other clock.
scan-shift: $(FLOW_DIR)/6_final.gds $(SCAN_CHAINS)
	THREADS=$(THREADS) scripts/scan_shift.sh $(FLOW_DIR)/6_final.odb $(SCAN_CHAINS)
	THREADS=$(THREADS) scripts/scan_shift.sh --bad $(FLOW_DIR)/6_final.odb $(SCAN_CHAINS)
	THREADS=$(THREADS) scripts/scan_shift.sh --bad-order $(FLOW_DIR)/6_final.odb $(SCAN_CHAINS)
	THREADS=$(THREADS) scripts/scan_shift.sh --bad-clock $(FLOW_DIR)/6_final.odb $(SCAN_CHAINS)

check-vt: $(FLOW_DIR)/6_final.gds
	scripts/check_vt.sh $(FLOW_DIR)/6_final.odb
	scripts/check_vt.sh --bad

# The placement before cloning is the bad input: its registers drive up to
# hundreds of sinks.
check-fanout: $(FLOW_DIR)/6_final.gds
	FANOUT_DB=$(FLOW_DIR)/6_final.odb openroad -exit -no_splash -no_init -threads 1 scripts/check_fanout.tcl
	! FANOUT_DB=$(FLOW_DIR)/3_place.odb openroad -exit -no_splash -no_init -threads 1 scripts/check_fanout.tcl

# Hold buffers by what they feed: SRAM inputs, port registers, scan links,
# other registers and logic. A report, not a check.
hold-buffers: $(FLOW_DIR)/6_final.gds
	HOLD_DB=$(FLOW_DIR)/6_final.odb openroad -exit -no_splash -no_init -threads 1 scripts/hold_buffers.tcl

# Hold endpoints under a margin by mode, corner and class, with the setup
# slack at SS of the paths that they end. A report, one thread.
HOLD_ENDPOINT_STAGE := 6_final
HOLD_ENDPOINT_SPEF  := $(VIEWS)/render_engine.spef
HOLD_ENDPOINT_PS    := 6

.PHONY: hold-endpoints
hold-endpoints:
	HOLD_ENDPOINT_DB=$(FLOW_DIR)/$(HOLD_ENDPOINT_STAGE).odb HOLD_ENDPOINT_SPEF=$(HOLD_ENDPOINT_SPEF) \
		HOLD_ENDPOINT_PS=$(HOLD_ENDPOINT_PS) HOLD_ENDPOINT_TABLE=$(FLOW_DIR)/reports/hold_endpoints_$(HOLD_ENDPOINT_STAGE).tsv \
		$(ORFS) NUM_CORES=1 run RUN_LOG_NAME_STEM=hold_endpoints_$(HOLD_ENDPOINT_STAGE) \
		RUN_SCRIPT=$(CURDIR)/scripts/hold_endpoints.tcl

# Setup misses of a stage's database by unit and cause. A report, one thread.
PATH_STAGE := 5_1_grt

.PHONY: path-classes
path-classes:
	PATH_DB=$(FLOW_DIR)/$(PATH_STAGE).odb PATH_TABLE=$(FLOW_DIR)/reports/path_classes_$(PATH_STAGE).tsv \
		$(ORFS) NUM_CORES=1 run RUN_LOG_NAME_STEM=path_classes_$(PATH_STAGE) RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
.PHONY: check-sram-clock check-sram-clock-bad

# SRAM clock pin slew at TT, SS and FF on the sign-off folder of the last make
# signoff, one OpenROAD session a corner. Sign-off's clock slew check leaves
# these pins out.
check-sram-clock:
	tclsh scripts/check_sram_clock.tcl $(BUILD)/signoff

# The bad input clocks lane 0's ray RAM through a weak buffer, and only its
# two clock pins may fail.
check-sram-clock-bad:
	mkdir -p $(FLOW_DIR)/reports
	tclsh scripts/check_sram_clock.tcl --change tests/cases/sram_clock_bad.tcl $(BUILD)/signoff TT \
		> $(FLOW_DIR)/reports/check_sram_clock_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL  slew/TT/ray0/rclk " $(FLOW_DIR)/reports/check_sram_clock_bad.log
	grep "^FAIL  slew/TT/ray0/wclk " $(FLOW_DIR)/reports/check_sram_clock_bad.log
	test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/check_sram_clock_bad.log) -eq 2

# The whole block from a clean checkout to GDS, the signoff command and the
# project's own checks, then the drain interrupt ECO on the released database
# and its sign-off. It takes hours and runs outside continuous integration.
signoff: views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS)
	$(MAKE) check-floorplan-final check-floorplan-bad check-floorplan-final-bad lanes4 xcheck scan-shift check-vt \
		check-fanout hold-buffers check-lef check-lef-bad check-sdc check-sdc-bad check-sram-clock check-sram-clock-bad
	$(MAKE) eco-signoff

# ---------------------------------------------------------------------------
# Drain interrupt ECO
# ---------------------------------------------------------------------------
# Release 1.3 adds the drain interrupt as a functional ECO on each grade's
# released database, which the targets above still build unchanged. The
# patched RTL and testbench are copies under the ECO's build folder. Its
# synthesis serves the equivalence check alone, and its layout is the
# released one with the change made by eco/drain_irq/eco.tcl, followed by
# the frozen flow's hold repair, finish and view steps on the ECO's folder.
ECO          := eco/drain_irq
ECO_DIR      := $(BUILD)/drain_irq
ECO_SOURCES  := $(ECO_DIR)/src
ECO_SYNTH    := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_VIEWS    := $(ECO_FLOW_DIR)/views
ECO_HANDOFF  := $(HANDOFF)/drain_irq

.PHONY: eco-sources eco-synth eco-change eco-repair eco-finish eco-views eco-handoff eco-signoff

# The copies are renewed only where their content changes, so that the
# stamps below see the same files after every make.
eco-sources:
	@rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new/rtl $(ECO_DIR)/src.new/tb
	@cp rtl/*.sv $(ECO_DIR)/src.new/rtl/
	@cp tb/*.sv $(ECO_DIR)/src.new/tb/
	@patch -s -p1 -d $(ECO_DIR)/src.new --no-backup-if-mismatch < $(ECO)/rtl.patch
	@patch -s -p1 -d $(ECO_DIR)/src.new --no-backup-if-mismatch < $(ECO)/tb.patch
	@mkdir -p $(ECO_SOURCES)
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SOURCES)/
	@rm -rf $(ECO_DIR)/src.new

# The copies' names are taken from rtl/, because in a clean checkout the
# copies do not exist yet when make reads this file.
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(sort $(wildcard rtl/*.sv)))

$(ECO_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_INPUTS_$*); echo "THREADS=$(THREADS)"; $(if $(ECO_SETTINGS_$*),echo "$(ECO_SETTINGS_$*)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL
ECO_INPUTS_synth = $(ECO_RTL) $(FLOW_SETTINGS) constraints/func.sdc
ECO_ORFS_SYNTH   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_SYNTH)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(abspath $(ECO_RTL))"

$(ECO_DIR)/synth.inputs: eco-sources

eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_DIR)/synth.inputs
	$(ECO_ORFS_SYNTH) clean_synth
	$(ECO_ORFS_SYNTH) synth
	cp $(ECO_SYNTH)/orfs/results/asap7/render_engine/base/1_2_yosys.v $@

# Layout stages, run in ORFS's environment on the ECO's own folder
ECO_ORFS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_FLOW_DIR)/orfs \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
ECO_STAGE = FLOW_DIR=$(ECO_FLOW_DIR) $(ECO_ORFS) run RUN_LOG_NAME_STEM=$(1) RUN_SCRIPT=$(CURDIR)/$(2)

# The change writes its routed database under the name that the frozen hold
# repair reads.
ECO_INPUTS_change = $(ECO)/eco.tcl $(ECO)/change.tcl $(ECO)/route.tcl flow/eco_check.tcl flow/padding.tcl flow/supplies.tcl \
	$(FLOW_SETTINGS) $(FLOW_DIR)/6_final.odb
ECO_INPUTS_repair = flow/eco.tcl flow/eco_check.tcl flow/extract.tcl flow/padding.tcl flow/supplies.tcl \
	constraints/func.sdc constraints/shift.sdc $(FLOW_SETTINGS) $(ECO_FLOW_DIR)/5_2_route.odb
ECO_INPUTS_finish = flow/finish.tcl flow/supplies.tcl flow/layout_image.py $(ECO_FLOW_DIR)/5_3_eco.odb
ECO_INPUTS_views  = flow/views.tcl flow/keepout_layers.tcl flow/views_sdc.tcl constraints/func.sdc \
	constraints/shift.sdc $(FLOW_SETTINGS) $(FLOW_DIR)/clones.tsv $(ECO_FLOW_DIR)/6_final.gds
ECO_SETTINGS_repair = $(ECO_SETTINGS)

$(ECO_DIR)/change.inputs: $(FLOW_DIR)/6_final.gds
$(ECO_DIR)/repair.inputs: $(ECO_FLOW_DIR)/5_2_route.odb
$(ECO_DIR)/finish.inputs: $(ECO_FLOW_DIR)/5_3_eco.odb
$(ECO_DIR)/views.inputs:  $(ECO_FLOW_DIR)/6_final.gds

eco-change: $(ECO_FLOW_DIR)/5_2_route.odb
eco-repair: $(ECO_FLOW_DIR)/5_3_eco.odb
eco-finish: $(ECO_FLOW_DIR)/6_final.gds
eco-views:  $(ECO_VIEWS)/render_engine.sha256 $(ECO_VIEWS)/render_engine.chains

$(ECO_FLOW_DIR)/5_2_route.odb: $(ECO_DIR)/change.inputs
	mkdir -p $(ECO_FLOW_DIR)
	ECO_START=$(FLOW_DIR)/6_final.odb $(call ECO_STAGE,5_2_change,$(ECO)/eco.tcl)

$(ECO_FLOW_DIR)/5_3_eco.odb: $(ECO_DIR)/repair.inputs
	$(ECO_SETTINGS) $(call ECO_STAGE,5_3_eco,flow/eco.tcl)

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_DIR)/finish.inputs
	$(call ECO_STAGE,6_final,flow/finish.tcl)

$(ECO_VIEWS)/render_engine.sha256: $(ECO_DIR)/views.inputs
	cp $(FLOW_DIR)/clones.tsv $(ECO_FLOW_DIR)/clones.tsv
	VIEW_CORNER=slow    $(call ECO_STAGE,6_views_slow,flow/views.tcl)
	VIEW_CORNER=typical $(call ECO_STAGE,6_views_typical,flow/views.tcl)
	VIEW_CORNER=fast    $(call ECO_STAGE,6_views_fast,flow/views.tcl)
	VIEW_MODE=func  VIEW_CORNER=slow    $(call ECO_STAGE,6_views_func_slow,flow/views_sdc.tcl)
	VIEW_MODE=func  VIEW_CORNER=typical $(call ECO_STAGE,6_views_func_typical,flow/views_sdc.tcl)
	VIEW_MODE=func  VIEW_CORNER=fast    $(call ECO_STAGE,6_views_func_fast,flow/views_sdc.tcl)
	VIEW_MODE=shift VIEW_CORNER=slow    $(call ECO_STAGE,6_views_shift_slow,flow/views_sdc.tcl)
	VIEW_MODE=shift VIEW_CORNER=typical $(call ECO_STAGE,6_views_shift_typical,flow/views_sdc.tcl)
	VIEW_MODE=shift VIEW_CORNER=fast    $(call ECO_STAGE,6_views_shift_fast,flow/views_sdc.tcl)
	cd $(ECO_VIEWS) && sha256sum render_engine.gds render_engine.v render_engine.spef > render_engine.sha256

# The chain file is traced again from the ECO's database.
$(ECO_VIEWS)/render_engine.chains: $(ECO_FLOW_DIR)/6_final.gds scripts/scan_chains.tcl
	mkdir -p $(ECO_VIEWS)
	CHAIN_DB=$(ECO_FLOW_DIR)/6_final.odb CHAIN_FILE=$@ openroad -exit -no_splash -no_init -threads 1 scripts/scan_chains.tcl

eco-handoff:
	mkdir -p $(ECO_HANDOFF)
	cp $(addprefix $(ECO_VIEWS)/,$(HANDOFF_VIEWS)) $(ECO_HANDOFF)/

# Sign-off of the ECO and the project's own checks on its database, views
# and patched RTL
ECO_CHECKS := $(ECO_DIR)/checks

.PHONY: eco-checks eco-check-delivered-sdc eco-test eco-mutants eco-coverage eco-hold-endpoints

eco-signoff: eco-synth eco-views
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(ECO_DIR)/signoff $(SIGNOFF_ARGS)
	$(MAKE) eco-checks

# The ECO's added cells against its targets. The grade's own release 1.2 hold
# repair, with its 195 or 209 hold buffers, is the bad input and must fail on
# the hold buffers alone.
CHECK_ECO_CELLS = openroad -no_init -no_splash -exit -threads 1 scripts/check_eco_cells.tcl

eco-checks: $(ECO_FLOW_DIR)/6_final.gds $(ECO_VIEWS)/render_engine.chains
	START_DB=$(FLOW_DIR)/6_final.odb FINAL_DB=$(ECO_FLOW_DIR)/6_final.odb $(CHECK_ECO_CELLS)
	mkdir -p $(ECO_CHECKS)
	START_DB=$(FLOW_DIR)/5_2_route.odb FINAL_DB=$(FLOW_DIR)/5_3_eco.odb $(CHECK_ECO_CELLS) \
		> $(ECO_CHECKS)/check_eco_cells_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL  cells/hold " $(ECO_CHECKS)/check_eco_cells_bad.log
	test $$(grep -c "^FAIL" $(ECO_CHECKS)/check_eco_cells_bad.log) -eq 1
	FLOW_SETTINGS="$(FLOW_SETTINGS)" ROUTED_DB=$(ECO_FLOW_DIR)/6_final.odb $(CHECK_FLOORPLAN)
	CHECK_BUILD=$(ECO_CHECKS) RTL_DIR=$(ECO_SOURCES)/rtl scripts/lanes4.sh
	CHECK_BUILD=$(ECO_CHECKS) RTL_DIR=$(ECO_SOURCES)/rtl scripts/lanes4.sh --bad
	CHECK_BUILD=$(ECO_CHECKS) RTL_DIR=$(ECO_SOURCES)/rtl scripts/xcheck.sh
	CHECK_BUILD=$(ECO_CHECKS) RTL_DIR=$(ECO_SOURCES)/rtl scripts/xcheck.sh --bad
	CHECK_BUILD=$(ECO_CHECKS) THREADS=$(THREADS) scripts/scan_shift.sh $(ECO_FLOW_DIR)/6_final.odb $(ECO_VIEWS)/render_engine.chains
	CHECK_BUILD=$(ECO_CHECKS) THREADS=$(THREADS) scripts/scan_shift.sh --bad $(ECO_FLOW_DIR)/6_final.odb $(ECO_VIEWS)/render_engine.chains
	CHECK_BUILD=$(ECO_CHECKS) THREADS=$(THREADS) scripts/scan_shift.sh --bad-order $(ECO_FLOW_DIR)/6_final.odb $(ECO_VIEWS)/render_engine.chains
	CHECK_BUILD=$(ECO_CHECKS) THREADS=$(THREADS) scripts/scan_shift.sh --bad-clock $(ECO_FLOW_DIR)/6_final.odb $(ECO_VIEWS)/render_engine.chains
	CHECK_BUILD=$(ECO_CHECKS) scripts/check_vt.sh $(ECO_FLOW_DIR)/6_final.odb
	CHECK_BUILD=$(ECO_CHECKS) scripts/check_vt.sh --bad
	FANOUT_DB=$(ECO_FLOW_DIR)/6_final.odb openroad -exit -no_splash -no_init -threads 1 scripts/check_fanout.tcl
	! FANOUT_DB=$(FLOW_DIR)/3_place.odb openroad -exit -no_splash -no_init -threads 1 scripts/check_fanout.tcl
	HOLD_DB=$(ECO_FLOW_DIR)/6_final.odb openroad -exit -no_splash -no_init -threads 1 scripts/hold_buffers.tcl
	$(MAKE) eco-hold-endpoints
	LEF_FILE=$(ECO_VIEWS)/render_engine.lef LEF_DB=$(ECO_FLOW_DIR)/6_final.odb \
		openroad -no_init -no_splash -exit -threads 1 scripts/check_lef.tcl
	tclsh scripts/check_sdc.tcl $(ECO_VIEWS)/render_engine_func_*.sdc $(ECO_VIEWS)/render_engine_shift_*.sdc
	tclsh scripts/check_sram_clock.tcl $(ECO_DIR)/signoff

eco-hold-endpoints:
	HOLD_ENDPOINT_DB=$(ECO_FLOW_DIR)/6_final.odb HOLD_ENDPOINT_SPEF=$(ECO_VIEWS)/render_engine.spef \
		HOLD_ENDPOINT_PS=$(HOLD_ENDPOINT_PS) HOLD_ENDPOINT_TABLE=$(ECO_FLOW_DIR)/reports/hold_endpoints_6_final.tsv \
		FLOW_DIR=$(ECO_FLOW_DIR) $(ECO_ORFS) NUM_CORES=1 run RUN_LOG_NAME_STEM=hold_endpoints_6_final \
		RUN_SCRIPT=$(CURDIR)/scripts/hold_endpoints.tcl

ECO_DELIVERED_SDC_SLACK = CHECK_BUILD=$(ECO_CHECKS) THREADS=$(THREADS) SIGNOFF_CONFIG=$(ECO_CONFIG) \
	SIGNOFF_DIR=$(ECO_DIR)/signoff scripts/delivered_sdc_slack.sh

eco-check-delivered-sdc:
	$(ECO_DELIVERED_SDC_SLACK) $(ECO_VIEWS)
	$(ECO_DELIVERED_SDC_SLACK) --bad $(ECO_VIEWS)

# The ECO configuration's RTL checks, as for the frozen design
eco-test: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(CHECK_CORES) --out $(ECO_DIR)/signoff_test

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only mutants -j $(CHECK_CORES) --out $(ECO_DIR)/signoff_mutants

eco-coverage: eco-sources
	signoff run $(ECO_CONFIG) --only coverage -j $(CHECK_CORES) --out $(ECO_DIR)/signoff_coverage
