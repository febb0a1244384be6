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
HANDOFF        := handoff
THREADS        := 8
CLK_PERIOD_PS  := 1000
else ifeq ($(GRADE),1100)
BUILD          := build/1100
FLOW_CONFIG    := flow/config_1100.mk
FLOW_SETTINGS  := flow/config.mk flow/config_1100.mk
SIGNOFF_CONFIG := signoff/render_engine_1100.toml
HANDOFF        := handoff/1100
THREADS        := 6
CLK_PERIOD_PS  := 909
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
INPUTS_groute = flow/groute.tcl flow/pad_keepouts.tcl flow/hold_margin.tcl flow/padding.tcl flow/supplies.tcl constraints/func.sdc \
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

# An endpoint that the repair passes over gets a BUFx2 of its own only with
# this much setup at the slow corner, about twice the buffer's delay there.
ECO_LOAD_SETUP_PS  := 50

ECO_SETTINGS = ECO_SLEW_REPAIR=$(ECO_SLEW_REPAIR) ECO_HOLD_TARGET_PS=$(ECO_HOLD_TARGET_PS) \
	ECO_HOLD_ROUNDS=$(ECO_HOLD_ROUNDS) ECO_LOAD_SETUP_PS=$(ECO_LOAD_SETUP_PS)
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

# ---------------------------------------------------------------------------
# Layout rules over the whole die
# ---------------------------------------------------------------------------
# Width multiples on M4 to M7 and gaps at short edges on M1 to M3, M8 and M9,
# by the design rule manual, over the whole die (scripts/die_rules.py). An item
# that fails is open only where a row die_rules:NAME:ITEM of signoff/pending
# lists it, NAME being the grade's sign-off name.
.PHONY: check-die-rules check-die-rules-bad
check-die-rules: $(FLOW_DIR)/6_final.gds
	mkdir -p $(FLOW_DIR)/reports
	python3 scripts/die_rules.py $(FLOW_DIR)/6_final.gds --markers $(FLOW_DIR)/reports/die_rules.txt \
		--pending signoff/pending --name $(basename $(notdir $(SIGNOFF_CONFIG)))

# The generated bad layout must fail on its three even widths and six gaps
# below a rule, pass the odd widths and the gaps that sit on a rule, and count
# the gap inside a kit-named cell unjudged. With the bad case's pending rows,
# the listed gap must print OPEN and the row that covers nothing must fail.
check-die-rules-bad:
	mkdir -p $(FLOW_DIR)/reports
	python3 tests/cases/die_rules_bad.py $(FLOW_DIR)/reports/die_rules_bad.gds
	python3 scripts/die_rules.py $(FLOW_DIR)/reports/die_rules_bad.gds \
		> $(FLOW_DIR)/reports/die_rules_bad.log 2>&1; test $$? -eq 1
	for item in M4/M4.W.3 M5/M5.W.3 M6/M6.W.3; do \
		grep "^FAIL  $$item  .*; 2 of an even multiple of " $(FLOW_DIR)/reports/die_rules_bad.log || exit 1; \
	done
	for item in M2/M2.S.2 M2/M2.S.4 M3/M3.S.1 M3/M3.S.3 M3/M3.S.5 M8/M8.S.3; do \
		grep "^FAIL  $$item  gaps below [0-9]* nm: layout 1, " $(FLOW_DIR)/reports/die_rules_bad.log || exit 1; \
	done
	test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/die_rules_bad.log) -eq 9
	grep "^PASS  M1/M1.S.4  gaps below 31 nm: layout 0; cells 1, shortest 20.0 nm" \
		$(FLOW_DIR)/reports/die_rules_bad.log
	python3 scripts/die_rules.py $(FLOW_DIR)/reports/die_rules_bad.gds \
		--pending tests/cases/die_rules_bad.pending --name die_rules_bad \
		> $(FLOW_DIR)/reports/die_rules_bad_pending.log 2>&1; test $$? -eq 1
	grep "^OPEN  M2/M2.S.4  .*; pending: a row of the bad case" $(FLOW_DIR)/reports/die_rules_bad_pending.log
	grep "^FAIL  pending/M9/M9.S.\*  " $(FLOW_DIR)/reports/die_rules_bad_pending.log
	grep "^die_rules: 25 items, 9 failed, 1 open; FAIL" $(FLOW_DIR)/reports/die_rules_bad_pending.log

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
# must fail on exactly the keep-out's open layers and on the clk pin, which
# release 1.5 draws one M5 track wide where release 1.0 drew two. The edited
# abstract has
# voxel_tvalid on M3, an acc_out pin on M4 in the keep-out and M7's
# obstruction on V7.
check-lef-bad:
	mkdir -p $(FLOW_DIR)/reports
	LEF_FILE=tests/cases/lef_whole_die_bad.lef $(CHECK_LEF) > $(FLOW_DIR)/reports/check_lef_whole_die.log 2>&1; \
		test $$? -eq 1
	for item in M1 M2 M3 M4 cell_layers; do \
		grep "^FAIL  keepout/open/$$item " $(FLOW_DIR)/reports/check_lef_whole_die.log || exit 1; \
	done
	grep "^FAIL  pins/shapes  1 pins differ from the database: clk$$" $(FLOW_DIR)/reports/check_lef_whole_die.log
	test $$(grep -c "^FAIL" $(FLOW_DIR)/reports/check_lef_whole_die.log) -eq 6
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
# bad SDC drops both clocks' hold uncertainty at the slow corner.
DELIVERED_SDC_SLACK = THREADS=$(THREADS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) SIGNOFF_DIR=$(BUILD)/signoff \
	scripts/delivered_sdc_slack.sh

check-delivered-sdc:
	$(DELIVERED_SDC_SLACK) $(VIEWS)
	$(DELIVERED_SDC_SLACK) --bad $(VIEWS)

# The delivered shift SDCs in plain OpenSTA, on the final netlist: every scan
# flop clocked and every scan link timed. The script first runs its small
# case, whose bad SDC holds scan_en and must fail on the two gated flops.
.PHONY: check-shift-sdc check-reset-path check-reset-path-bad
check-shift-sdc:
	CHECK_BUILD=$(BUILD)/checks scripts/check_shift_sdc.sh $(VIEWS)/render_engine.v $(VIEWS)/render_engine_shift_*.sdc

# The reset assertion path of specification section 8.1, from each reset
# through the synchronizer's clear to the first retiming flop, at SS on the
# delivered SPEF, and the bound in the delivered functional SDCs. The bad
# inputs are the SDCs with release 1.3's 1 ns bound and a bound of 100 ps,
# which the layout cannot meet.
RESET_PATH = RESET_PATH_DB=$(FLOW_DIR)/6_final.odb RESET_PATH_SPEF=$(VIEWS)/render_engine.spef \
	$(ORFS) NUM_CORES=1 run RUN_SCRIPT=$(CURDIR)/scripts/check_reset_path.tcl
RESET_PATH_BAD := $(FLOW_DIR)/reports/reset_path_bad

check-reset-path:
	RESET_PATH_PS=250 RESET_PATH_VIEWS=$(VIEWS) $(RESET_PATH) RUN_LOG_NAME_STEM=check_reset_path

check-reset-path-bad:
	rm -rf $(RESET_PATH_BAD) && mkdir -p $(RESET_PATH_BAD)/views
	for corner in slow typical fast; do \
		sed -f tests/cases/reset_path_bad.sed $(VIEWS)/render_engine_func_$$corner.sdc \
			> $(RESET_PATH_BAD)/views/render_engine_func_$$corner.sdc || exit 1; \
	done
	RESET_PATH_PS=250 RESET_PATH_VIEWS=$(RESET_PATH_BAD)/views $(RESET_PATH) RUN_LOG_NAME_STEM=check_reset_path_bad \
		> $(RESET_PATH_BAD)/sdc.log 2>&1; test $$? -ne 0
	test $$(grep -c "^FAIL  bound/" $(RESET_PATH_BAD)/sdc.log) -eq 3
	test $$(grep -c "^FAIL" $(RESET_PATH_BAD)/sdc.log) -eq 3
	RESET_PATH_PS=100 RESET_PATH_VIEWS=$(VIEWS) $(RESET_PATH) RUN_LOG_NAME_STEM=check_reset_path_tight \
		> $(RESET_PATH_BAD)/tight.log 2>&1; test $$? -ne 0
	test $$(grep -c "^FAIL  path/" $(RESET_PATH_BAD)/tight.log) -eq 3

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------
.PHONY: test mutants coverage cases model-test lanes4 xcheck ci signoff scan-shift check-vt check-fanout hold-buffers

CHECK_CORES := 4

# The project's test command: the locked limits, the design description,
# every bench run on the RTL and the register port bench.
test: bench-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(CHECK_CORES) --out $(BUILD)/signoff_test
	$(MAKE) reset-port reset-port-bad

mutants: bench-sources
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(CHECK_CORES) --out $(BUILD)/signoff_mutants

coverage: bench-sources
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(CHECK_CORES) --out $(BUILD)/signoff_coverage

# tb/ is locked, so the bench's own cases are patches applied to a copy. The
# copy is renewed only where its content changes, and both grades share it.
BENCH_SOURCES := build/src
BENCH_PATCHES := tests/bench/drain_irq.patch

.PHONY: bench-sources reset-port reset-port-bad
bench-sources:
	@rm -rf $(BENCH_SOURCES).new && mkdir -p $(BENCH_SOURCES).new/tb
	@cp tb/*.sv $(BENCH_SOURCES).new/tb/
	@for patch in $(BENCH_PATCHES); do \
		patch -s -p1 -d $(BENCH_SOURCES).new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@mkdir -p $(BENCH_SOURCES)
	@rsync -rc --delete $(BENCH_SOURCES).new/ $(BENCH_SOURCES)/
	@rm -rf $(BENCH_SOURCES).new

# Register port accesses met by a short core reset, at the grade's period
RESET_PORT = scripts/reset_port.sh --period $(CLK_PERIOD_PS)

reset-port:
	CHECK_BUILD=$(BUILD)/checks $(RESET_PORT)

# Each bad input puts back one cause of release 1.3's faults, and the bench
# must then fail on its case alone.
RESET_PORT_FAULTS := read_data_cleared:1 access_without_wait:2

reset-port-bad:
	for fault in $(RESET_PORT_FAULTS); do \
		name=$${fault%:*}; case=$${fault#*:}; folder=$(BUILD)/checks/bad_$$name; \
		rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
		patch -s -p1 -d $$folder < tests/cases/faults/$$name.patch || exit 1; \
		CHECK_BUILD=$$folder RTL_DIR=$$folder/rtl $(RESET_PORT) > $$folder/run.log 2>&1; \
		test $$? -eq 1 || { echo "reset-port-bad: $$name did not fail"; exit 1; }; \
		grep -E "^RUN case $$case, .*: [1-9][0-9]* of [0-9]+ offsets fail" $$folder/run.log || exit 1; \
		test $$(grep -c "^ERROR .* case $$case offset" $$folder/run.log) -eq $$(grep -c "^ERROR" $$folder/run.log) || exit 1; \
	done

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
	time $(MAKE) check-die-rules-bad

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
# project's own checks. It takes hours and runs outside continuous integration.
signoff: views bench-sources
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff $(SIGNOFF_ARGS)
	$(MAKE) check-floorplan-final check-floorplan-bad check-floorplan-final-bad lanes4 xcheck scan-shift check-vt \
		check-fanout hold-buffers check-lef check-lef-bad check-sdc check-sdc-bad check-sram-clock check-sram-clock-bad \
		check-shift-sdc check-reset-path check-reset-path-bad reset-port reset-port-bad \
		check-die-rules check-die-rules-bad
