# Falakro-AGG flow

THREADS ?= 8

# Design: falakro_agg, the 1,024-group block, or falakro_agg_2k, the 2,048-group derivative, each in one of two speed
# grades (1062 for 1.0625 GHz, 1200 for 1.2 GHz). Each has its own sign-off configuration, core_clk period, settings
# and build folder, and all share the RTL, constraints and scripts.
BLOCK ?= falakro_agg
GRADE ?= 1062
ifeq ($(BLOCK),falakro_agg_2k)
override GRADE := $(if $(filter 1200 2k_1200,$(GRADE)),2k_1200,2k)
endif
include grades/$(GRADE).mk
BUILD := build/flow$(GRADE_SUFFIX)
export CORE_PERIOD
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES := $(sort $(wildcard rtl/*.svh))
SDC_FILE ?= constraints/func.sdc
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
EQ_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/eq
EARLY_DIR := build/signoff/early$(GRADE_SUFFIX)

# REVISION as the RTL states it, which the spare check holds the tie wiring to
REVISION_OF = $(shell sed -n "s/.*localparam logic \[15:0\] REVISION = 16'h\([0-9a-fA-F]*\);.*/0x\1/p" $(1))
REVISION_VALUE := $(call REVISION_OF,rtl/agg_pkg.sv)

# A metal-only change, by its folder in eco/
ECO ?=
ECO_DIR := build/eco$(GRADE_SUFFIX)/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_FINAL := $(ECO_DIR)/final

include tools/tools.mk

export FLOW_DESIGN := $(DESIGN)
export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(SDC_FILE)
export FLOW_THREADS := $(THREADS)
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)

SDC_FILES := $(sort $(wildcard $(dir $(SDC_FILE))*.sdc))
FLOW_LIB := flow/lib.tcl flow/platform.tcl flow/settings.tcl $(GRADE_SETTINGS) grades/$(GRADE).mk $(SDC_FILES)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: all ci model-test assertions assertions-broken bench synth floorplan pdn pins scan bitslice gplace stitch place image report-paths \
	ci-flow equivalence early check-floorplan check-slots check-spares clean-flow spares replay report-routed-paths FORCE \
	fairness-proof fairness-proof-broken fairness-proof-granted lane-proof lane-proof-broken worst-paths reset-view-broken \
	cts cts-repair grt route eco final gds views routed-image skew signoff pin-order power-report

all: final

# Continuous integration: every step runs, and the summary counts them. The block's 1.2 GHz grade and both grades of
# the derivative repeat the steps that hang on their bench, synthesis and placement.
CI_STEPS := model-test replay 2k:replay assertions fairness-proof lane-proof bench ci-flow equivalence check-floorplan early
CI_DESIGN_STEPS := bench ci-flow equivalence check-floorplan early
CI_GRADES := 1200 2k 2k_1200
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS) $(foreach grade,$(CI_GRADES),$(addprefix $(grade):,$(CI_DESIGN_STEPS))); do \
		case $$step in *:*) grade=$${step%%:*} ;; *) grade=1062 ;; esac; \
		if $(MAKE) --no-print-directory GRADE=$$grade $${step#*:}; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model tests
model-test:
	python3 model/test_model.py

# Bench runs traced at the ports and replayed through the reference model, which
# must give every drained beat and register read of each run. The grade picks the
# design, its runs and the core_clk period, so BLOCK=falakro_agg_2k replays the
# derivative in build/replay_2k.
REPLAY := build/replay$(GRADE_SUFFIX)
REPLAY_SEEDS := 2 3 4 5 6 7 8 9
REPLAY_PERIOD_NS = $(shell python3 -c 'print($(CORE_PERIOD) / 1000)')
REPLAY_BANKS := $(or $(patsubst FALAKRO_BANKS=%,%,$(filter FALAKRO_BANKS=%,$(BENCH_DEFINES))),8)
replay:
	python3 model/test_replay.py
	@echo "traced runs of $(DESIGN) ($(REPLAY_BANKS) banks) at $(REPLAY_PERIOD_NS) ns in $(REPLAY)"
	@rm -rf $(REPLAY)/runs && mkdir -p $(REPLAY)/runs
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(REPLAY)/runs.txt
	@for seed in $(REPLAY_SEEDS); do echo "+test=random +seed=$$seed"; done >> $(REPLAY)/runs.txt
	@failed=0; traces=; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
		seed=$$(echo "$$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
		trace=$(REPLAY)/runs/$$name.trace; \
		traces="$$traces $$trace"; \
		start=$$(date +%s%N); \
		$(call TRACE_SIMULATOR,$${seed:-1},$(BENCH_DEFINES)) $$plusargs +period_ns=$(REPLAY_PERIOD_NS) +trace=$$trace \
			> $(REPLAY)/runs/$$name.log 2>&1; \
		status=$$?; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(REPLAY)/runs/$$name.log | tail -n 1); \
		echo "$$plusargs: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status, $${verdict:-no verdict}"; \
		[ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(REPLAY)/runs.txt; \
	python3 model/replay.py --banks $(REPLAY_BANKS) $$traces || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Every run of the bench with its bound assertions, the arbiters' fairness and the clock-gate rules among them, on
# both sizes. Sign-off's bench runs without them.
assertions:
	tb/run.sh
	BANKS=16 tb/run.sh

# One bench run at 8 banks on a copy of agg_lane that replaces a head that was not granted by the next queued row.
# It passes only when the run stops on the lane's own request rules.
LANE_BROKEN := build/tb_broken
assertions-broken:
	@mkdir -p $(LANE_BROKEN)
	sed -f tb/formal/skip_head.sed rtl/agg_lane.sv > $(LANE_BROKEN)/agg_lane.sv
	@diff rtl/agg_lane.sv $(LANE_BROKEN)/agg_lane.sv > $(LANE_BROKEN)/edit.diff; \
		cat $(LANE_BROKEN)/edit.diff; \
		test "$$(grep -c '^<' $(LANE_BROKEN)/edit.diff) $$(grep -c '^>' $(LANE_BROKEN)/edit.diff)" = "1 1" || { \
			echo "the edit must change exactly one line"; exit 1; }
	@if OUT=$(LANE_BROKEN) LANE_FILE=$(LANE_BROKEN)/agg_lane.sv tb/run.sh "+test=workload +seed=1"; then \
		echo "the broken lane passed the bench"; exit 1; \
	fi
	@grep -E '(head_held_until_granted|granted_head_on_bus): (request moved from|granted request)' $(LANE_BROKEN)/runs/*.log || { \
		echo "the broken lane failed, but not on the head request rules"; exit 1; }
	@echo "the broken lane fails the head request rules"

# Copy the RTL file $(1) into the folder $(3) through the sed script $(2), and stop unless exactly one line changed
EDIT_ONE_LINE = mkdir -p $(3) && sed -f $(2) $(1) > $(3)/$(notdir $(1)); \
	diff $(1) $(3)/$(notdir $(1)) > $(3)/edit.diff; \
	cat $(3)/edit.diff; \
	test "$$(grep -c '^<' $(3)/edit.diff) $$(grep -c '^>' $(3)/edit.diff)" = "1 1" || { \
		echo "the edit must change exactly one line"; exit 1; }

# One bench run at 8 banks on a copy of the RTL folder whose APB slave reads the core ready view before its
# synchronizer. It passes only when the core reset run stops on the reset view rule.
RESET_VIEW := build/tb_reset_view
reset-view-broken:
	@rm -rf $(RESET_VIEW)/rtl && mkdir -p $(RESET_VIEW)/rtl && cp rtl/*.sv rtl/*.svh $(RESET_VIEW)/rtl/
	@$(call EDIT_ONE_LINE,rtl/agg_slice.svh,tb/reset_view.sed,$(RESET_VIEW)/rtl)
	@if OUT=$(RESET_VIEW) RTL_DIR=$(RESET_VIEW)/rtl tb/run.sh "+test=core_reset"; then \
		echo "the unsynchronized reset view passed the bench"; exit 1; \
	fi
	@grep 'u_apb\.u_assertions.*: core_held and core_ready moved from' $(RESET_VIEW)/runs/*.log || { \
		echo "the unsynchronized reset view failed, but not on the reset view rule"; exit 1; }
	@echo "the unsynchronized reset view fails the reset view rule"

# The arbiters' fairness rule proved on agg_xbar at 8 and 16 banks, each size killed after 360 s. Only a proof passes.
# The same job proves that the crossbar grants only a lane that asks, which the lane proof assumes.
FAIRNESS := build/fairness_proof
FAIRNESS_PROVE := python3 tb/formal/prove.py --sby tb/formal/fairness.sby --harness fairness --out $(FAIRNESS) \
	--limit 360
fairness-proof:
	$(FAIRNESS_PROVE) --expect proof prove8 prove16

# The same proof on a copy of agg_xbar whose pointer steps by one lane a grant. It passes only when both sizes fail
# with a counterexample, whose steps are kept in $(FAIRNESS)/broken8_trace.txt and broken16_trace.txt.
fairness-proof-broken:
	@$(call EDIT_ONE_LINE,rtl/agg_xbar.sv,tb/formal/step_pointer.sed,$(FAIRNESS)/broken)
	$(FAIRNESS_PROVE) --expect counterexample --assertion no_second_grant broken8 broken16

# The same proof on a copy of agg_xbar that grants lane 0 while no lane asks. It passes only when both sizes fail on
# granted_only_asked.
fairness-proof-granted:
	@$(call EDIT_ONE_LINE,rtl/agg_xbar.sv,tb/formal/grant_idle.sed,$(FAIRNESS)/granted)
	$(FAIRNESS_PROVE) --expect counterexample --assertion granted_only_asked granted8 granted16

# The lane's request rules, which the fairness proof assumes, proved on agg_lane at 8 and 16 banks with its clock gate
# and the batch control's credits, each size killed after 360 s. Only a proof passes.
LANE_PROOF := build/lane_proof
LANE_PROVE := python3 tb/formal/prove.py --sby tb/formal/lane.sby --harness lane --out $(LANE_PROOF) --limit 360
lane-proof:
	$(LANE_PROVE) --expect proof prove8 prove16

# The same proof on a copy of agg_lane that replaces a head that was not granted by the next queued row. It passes
# only when both sizes fail on head_kept, whose cycles are kept in $(LANE_PROOF)/skip8_trace.txt and skip16_trace.txt.
lane-proof-broken:
	@$(call EDIT_ONE_LINE,rtl/agg_lane.sv,tb/formal/skip_head.sed,$(LANE_PROOF)/skip_head)
	$(LANE_PROVE) --expect counterexample --assertion head_kept skip8 skip16

# Function sign-off on the RTL: lock, design description, testbench, coverage, mutants and the goals. The die-area goal
# is judged on the placed design, whose outline is the final one.
bench: $(BUILD)/3_4_place.odb
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants,placement,goals \
		-D layout=$(BUILD)/3_4_place.def --out build/signoff/bench$(GRADE_SUFFIX)

# Rewrite a stamp only when the content of its inputs changes, so that stages rerun on content, not dates
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# Run one command as a stage, keep its log and show the tail of a failure
define run_logged
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(abspath $(LOGS))/$(1).log 2>&1 || { tail -30 $(abspath $(LOGS))/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(SYNTH_NETLIST)
$(STAMPS)/1_synth: $(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk grades/$(GRADE).mk FORCE
	$(stamp)
$(SYNTH_NETLIST): $(STAMPS)/1_synth
	$(call run_logged,1_synth,$(SYNTH))
	@$(SYNTH_SUMMARY) $(LOGS)/1_synth.log
	@python3 scripts/count_cells.py $(BUILD)/synth/$(DESIGN)_modules.v --top $(DESIGN) | tee $(BUILD)/synth/units.txt

# Floorplan, power grid, pins and scan swap
floorplan: $(BUILD)/2_1_floorplan.odb
$(STAMPS)/2_1_floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_logged,2_1_floorplan,$(PNR) flow/floorplan.tcl)

pdn: $(BUILD)/2_2_pdn.odb
$(STAMPS)/2_2_pdn: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_2_pdn.odb: $(STAMPS)/2_2_pdn
	$(call run_logged,2_2_pdn,$(PNR) flow/pdn.tcl)

pins: $(BUILD)/2_3_pins.odb
$(STAMPS)/2_3_pins: $(BUILD)/2_2_pdn.odb flow/pins.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_3_pins.odb: $(STAMPS)/2_3_pins
	$(call run_logged,2_3_pins,$(PNR) flow/pins.tcl)

scan: $(BUILD)/2_4_scan.odb
$(STAMPS)/2_4_scan: $(BUILD)/2_3_pins.odb flow/scan_swap.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_4_scan.odb: $(STAMPS)/2_4_scan
	$(call run_logged,2_4_scan,$(PNR) flow/scan_swap.tcl)

# Bit slices, global placement, scan stitching and placement with repair
bitslice: $(BUILD)/2_5_bitslice.odb
$(STAMPS)/2_5_bitslice: $(BUILD)/2_4_scan.odb flow/bitslice.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_5_bitslice.odb: $(STAMPS)/2_5_bitslice
	$(call run_logged,2_5_bitslice,$(PNR) flow/bitslice.tcl)

# Spare cell clusters and the REVISION tie pairs, fixed before global placement
spares: $(BUILD)/2_6_spares.odb
$(STAMPS)/2_6_spares: $(BUILD)/2_5_bitslice.odb flow/spares.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_6_spares.odb: $(STAMPS)/2_6_spares
	$(call run_logged,2_6_spares,$(PNR) flow/spares.tcl)

gplace: $(BUILD)/3_2_gplace.odb
$(STAMPS)/3_2_gplace: $(BUILD)/2_6_spares.odb flow/global_place.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_2_gplace.odb: $(STAMPS)/3_2_gplace
	$(call run_logged,3_2_gplace,$(PNR) flow/global_place.tcl)

stitch: $(BUILD)/3_3_stitch.odb
$(STAMPS)/3_3_stitch: $(BUILD)/3_2_gplace.odb flow/scan_stitch.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_3_stitch.odb: $(STAMPS)/3_3_stitch
	$(call run_logged,3_3_stitch,$(PNR) flow/scan_stitch.tcl)

place: $(BUILD)/3_4_place.odb
$(STAMPS)/3_4_place: $(BUILD)/3_3_stitch.odb flow/place.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_4_place.odb: $(STAMPS)/3_4_place
	$(call run_logged,3_4_place,$(PNR) flow/place.tcl)
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/3_4_place.def
	python3 scripts/check_spares.py $(BUILD)/3_4_place.def --cells $(BUILD)/spare_cells.tsv --revision $(REVISION_VALUE)
	$(call run_logged,place_grid,CHECK_STAGE=3_4_place CHECKS="grid supplies ir" \
		CHECK_LIMITS=signoff/$(CONFIG).limits.toml $(PNR) flow/ci_checks.tcl)
	@grep "drops" $(LOGS)/place_grid.log

# Clock tree and its timing repair
cts: $(BUILD)/4_1_cts.odb
$(STAMPS)/4_1_cts: $(BUILD)/3_4_place.odb flow/cts.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/4_1_cts.odb: $(STAMPS)/4_1_cts
	$(call run_logged,4_1_cts,$(PNR) flow/cts.tcl)
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/4_1_cts.def

cts-repair: $(BUILD)/4_2_cts_repair.odb
$(STAMPS)/4_2_cts_repair: $(BUILD)/4_1_cts.odb flow/cts_repair.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/4_2_cts_repair.odb: $(STAMPS)/4_2_cts_repair
	$(call run_logged,4_2_cts_repair,$(PNR) flow/cts_repair.tcl)
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/4_2_cts_repair.def

# Global and detailed routing
grt: $(BUILD)/5_1_grt.odb
$(STAMPS)/5_1_grt: $(BUILD)/4_2_cts_repair.odb flow/global_route.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call run_logged,5_1_grt,$(PNR) flow/global_route.tcl)

route: $(BUILD)/5_2_route.odb
$(STAMPS)/5_2_route: $(BUILD)/5_1_grt.odb flow/detail_route.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call run_logged,5_2_route,$(PNR) flow/detail_route.tcl)
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/5_2_route.def

# ECO on the routed design
eco: $(BUILD)/6_1_eco.odb
SRAM_TRIM := scripts/sram_clock_trim.py scripts/sram_clock_trim.tcl scripts/sram_clock_fit.py
# The trims aim each SRAM clock pin at this share of its bank's register spread, as the clock tree stage does
SRAM_TRIM_TARGET := $(shell sed -n 's/^set sram_clock_target //p' flow/settings.tcl)
$(STAMPS)/6_1_eco: $(BUILD)/5_2_route.odb flow/eco.tcl $(SRAM_TRIM) tools/tools.mk $(FLOW_LIB) FORCE
	$(stamp)
SRAM_TRIM_RUN = python3 scripts/sram_clock_trim.py $(1) --target $(SRAM_TRIM_TARGET) --sdc $(SDC_FILE) \
	--timer "$(TRIM_TIMER)" --out $(BUILD)/reports/$(2)
# Size the SRAM clock cells on the routed wires and resize them in place in the ECO. Then time the ECO's layout with its
# own cells against the prediction, pin by pin, and pick the flavors that the final stage sets on the ECO's wires.
$(BUILD)/6_1_eco.odb: $(STAMPS)/6_1_eco
	$(call run_logged,6_1_sram_sizes,$(call SRAM_TRIM_RUN,$(BUILD)/5_2_route.def,sram_sizes) --sizes --parts 4)
	@tail -1 $(LOGS)/6_1_sram_sizes.log
	$(call run_logged,6_1_eco,FLOW_SRAM_SWAPS=$(BUILD)/reports/sram_sizes/swaps.tsv $(PNR) flow/eco.tcl)
	$(call run_logged,6_1_sram_placed,$(call SRAM_TRIM_RUN,$(BUILD)/6_1_eco.def,sram_placed) --as-placed)
	$(call run_logged,6_1_sram_fit,python3 scripts/sram_clock_fit.py --predicted $(BUILD)/reports/sram_sizes \
		--routed $(BUILD)/reports/sram_placed --layout $(BUILD)/6_1_eco.def --out $(BUILD)/reports/sram_clock_fit.tsv)
	@tail -1 $(LOGS)/6_1_sram_fit.log
	$(call run_logged,6_1_sram_trim,$(call SRAM_TRIM_RUN,$(BUILD)/6_1_eco.def,sram_trim))
	@tail -1 $(LOGS)/6_1_sram_trim.log
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/6_1_eco.def

# Final layout, netlist and constraints
FINAL := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
final: $(FINAL)/$(DESIGN).def
$(STAMPS)/6_2_final: $(BUILD)/6_1_eco.odb flow/final.tcl $(SRAM_TRIM) tools/tools.mk $(FLOW_LIB) FORCE
	$(stamp)
$(FINAL)/$(DESIGN).def: $(STAMPS)/6_2_final
	$(call run_logged,6_2_final,FLOW_SRAM_SWAPS=$(BUILD)/reports/sram_trim/swaps.tsv $(PNR) flow/final.tcl)
	@grep "violations in the final" $(LOGS)/6_2_final.log
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $@
	python3 scripts/check_spares.py $@ --cells $(BUILD)/spare_cells.tsv --revision $(REVISION_VALUE)

# Merge the cell layouts into the routed layout; the SRAMs have no layout in the platform and stay black boxes
gds: $(FINAL)/$(DESIGN).gds
GDS_MERGE = python3 scripts/gds_merge.py $(1) $(2) --top $(DESIGN) \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	--gds $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--allow-empty 'fakeregfile_.*'
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def scripts/gds_merge.py
	$(call run_logged,gds,$(call GDS_MERGE,$<,$@))
	@tail -1 $(LOGS)/gds.log

# Timing views at each corner, each in a session of its own, and the abstract
VIEW_SDC_DIR := $(BUILD)/views/constraints
views: $(FINAL)/$(DESIGN)_slow.lib $(FINAL)/$(DESIGN)_fast.lib
$(VIEW_SDC_DIR)/func.sdc: $(SDC_FILES)
	@mkdir -p $(VIEW_SDC_DIR)
	cp $(SDC_FILES) $(VIEW_SDC_DIR)
	sed -i '/set_driving_cell/d' $(VIEW_SDC_DIR)/*.sdc
$(FINAL)/$(DESIGN)_slow.lib: $(FINAL)/$(DESIGN).def $(VIEW_SDC_DIR)/func.sdc flow/views.tcl
	$(call run_logged,views_slow,VIEW_CORNER=slow VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc VIEW_LEF=$(FINAL)/$(DESIGN).lef \
		$(PNR) flow/views.tcl)
$(FINAL)/$(DESIGN)_fast.lib: $(FINAL)/$(DESIGN).def $(VIEW_SDC_DIR)/func.sdc flow/views.tcl
	$(call run_logged,views_fast,VIEW_CORNER=fast VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc $(PNR) flow/views.tcl)
$(ECO_FINAL)/$(DESIGN)_slow.lib: $(ECO_FINAL)/$(DESIGN).def $(VIEW_SDC_DIR)/func.sdc flow/views.tcl
	$(call run_logged,views_slow_$(ECO),FLOW_BUILD=$(ECO_DIR) VIEW_CORNER=slow VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc \
		VIEW_LEF=$(ECO_FINAL)/$(DESIGN).lef $(PNR) flow/views.tcl)
$(ECO_FINAL)/$(DESIGN)_fast.lib: $(ECO_FINAL)/$(DESIGN).def $(VIEW_SDC_DIR)/func.sdc flow/views.tcl
	$(call run_logged,views_fast_$(ECO),FLOW_BUILD=$(ECO_DIR) VIEW_CORNER=fast VIEW_SDC=$(VIEW_SDC_DIR)/func.sdc \
		$(PNR) flow/views.tcl)

# Metal-only change on the grade's released routed layout. eco/NAME holds the change script, which reconnects pins and
# takes spare cells, and the patch that makes the RTL, the reference model and the bench state the changed function.
# The patch is applied to a copy, which synthesis builds for the equivalence check; the layout keeps every cell's
# master, place and orientation, and only the reconnected nets are routed again. The change's own sign-off
# configuration adds the frozen check.
.PHONY: check-eco-layout metal-eco eco-signoff eco-power-report eco-timing-report port-report eco-image eco-skew eco-check-own eco-handoff eco-bench
ifneq ($(filter metal-eco eco-% check-eco-layout,$(MAKECMDGOALS)),)
ifeq ($(ECO),)
$(error name the change's folder in eco/ as ECO=NAME)
endif
endif
metal-eco: $(ECO_FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN)_slow.lib $(ECO_FINAL)/$(DESIGN)_fast.lib

ECO_STAMPS := $(ECO_DIR)/stamps
ECO_COPIED := rtl tb models model design.json design_1200.json design_2k.json
ECO_INPUTS := eco/$(ECO)/design.patch $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' 2>/dev/null | sort)
$(ECO_STAMPS)/src: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(ECO_SRC) < eco/$(ECO)/design.patch
	sed 's#"\(rtl\|tb\|models\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/$(DESIGN_JSON) > $@.new
	mv $@.new $@

# The patched copy's RTL, as its design description lists it, so that a patch may add a file
$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_SRC)/design.json $(SYNTH_SCRIPT) $(SDC_FILES)
	$(call run_logged,synth_$(ECO),$(call SYNTH_RUN,$(ECO_DIR)/synth,$$(python3 -c 'import json; import os; import sys; \
		print(" ".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' $<)))
	@$(SYNTH_SUMMARY) $(LOGS)/synth_$(ECO).log

# A change script of the grade's own (change_1200.tcl) stands in for change.tcl, since synthesis names gates by grade
# Output pins that the change gives a function, which the hand-off models must time, as eco/NAME/arcs lists them
ECO_ARCS = $(if $(wildcard eco/$(ECO)/arcs),$(shell cat eco/$(ECO)/arcs))

ECO_SCRIPT = $(firstword $(wildcard eco/$(ECO)/change$(GRADE_SUFFIX).tcl) eco/$(ECO)/change.tcl)
ECO_REVISION = $(call REVISION_OF,$(ECO_SRC)/rtl/agg_pkg.sv)

# The base is the grade's released layout as it stands, never rebuilt here: make final builds it first, and the
# change stops unless it is the released layout byte for byte.
$(ECO_STAMPS)/metal_eco: $(ECO_DIR)/synth/$(DESIGN).v $(ECO_SCRIPT) flow/metal_eco.tcl tools/tools.mk $(FLOW_LIB) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
$(ECO_FINAL)/$(DESIGN).def: $(ECO_STAMPS)/metal_eco
	@echo "$(RELEASE_DEF_SHA256)  $(FINAL)/$(DESIGN).def" | sha256sum --check --quiet \
		|| { echo "$(FINAL)/$(DESIGN).def is missing or is not the grade's released layout"; exit 1; }
	@echo "base $(FINAL)/$(DESIGN).def sha256 $(RELEASE_DEF_SHA256), the grade's released layout"
	$(call run_logged,metal_eco_$(ECO),FLOW_BUILD=$(ECO_DIR) ECO_BASE=$(FINAL)/$(DESIGN).odb ECO_GRADE=$(GRADE) \
		ECO_SCRIPT=$(ECO_SCRIPT) $(PNR) flow/metal_eco.tcl)
	@grep "spare cells taken\|nets reconnected\|violations in the final\|worst slack" $(LOGS)/metal_eco_$(ECO).log
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $@
	python3 scripts/check_spares.py $@ --cells $(BUILD)/spare_cells.tsv --taken $(ECO_DIR)/reports/metal_eco_taken.txt \
		--revision $(ECO_REVISION) --report $(ECO_DIR)/reports/spares_left.tsv --beyond $(ECO_DIR)/reports/spares_beyond.tsv

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def scripts/gds_merge.py
	$(call run_logged,gds_$(ECO),$(call GDS_MERGE,$<,$@))
	@tail -1 $(LOGS)/gds_$(ECO).log

# Sign-off of the change with its own configuration, signoff/CONFIG_NAME.toml, or the generic one that the trial used:
# every check, or those that ECO_CHECKS names, in a folder of its own
ECO_CONFIG = signoff/$(CONFIG)_$(ECO).toml
ECO_SIGNOFF := build/signoff/eco$(GRADE_SUFFIX)_$(ECO)
ECO_CHECKS ?=
ECO_SIGNOFF_FLAGS ?=
eco-signoff: metal-eco
	signoff run $(ECO_CONFIG) -D eco=$(ECO) $(if $(ECO_CHECKS),--only $(ECO_CHECKS)) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# Workload power of the change's sign-off run against the grade's target
eco-power-report:
	@mkdir -p $(ECO_DIR)/reports
	python3 scripts/power_by_unit.py $(ECO_SIGNOFF) --limits signoff/$(CONFIG).limits.toml \
		$(if $(POWER_TARGET_MW),--max $(POWER_TARGET_MW)) --out $(ECO_DIR)/reports/power_by_unit.txt

# Drain output slack by bit group and the clock arrival of the drain's output registers, at SS and FF, one corner a
# session, on the grade's final layout (port-report) or on a change's base and changed layout (eco-timing-report)
PORT_GROUPS := index {drain_tdata 0 9} empty {drain_tdata 10 10} capped {drain_tdata 11 11} \
	index_bit10 {drain_tdata 12 12} zero {drain_tdata 13 15} count {drain_tdata 16 31} sum {drain_tdata 32 79} \
	sign {drain_tdata 80 95} control {drain_tvalid drain_tlast}
WINDOW_REGISTERS := u_drain.out_empty_q* u_drain.out_capped_q* u_drain.out_count_q* u_drain.out_valid_q* \
	u_drain.out_last_q*
define port_reports
	@mkdir -p $(2)
	@pids=; for layout in $(1); do for corner in slow fast; do \
		name=$${layout%%:*}_$$corner; \
		PORT_CORNER=$$corner PORT_DB=$${layout#*:}/$(DESIGN).odb PORT_OUT=$(2)/ports_$$name.tsv \
			PORT_GROUPS="$(PORT_GROUPS)" $(PNR) flow/port_slack.tcl > $(2)/ports_$$name.log 2>&1 & \
		pids="$$pids $$!"; \
		WINDOW_CORNER=$$corner WINDOW_DB=$${layout#*:}/$(DESIGN).odb \
			WINDOW_OUT=$(2)/window_$$name.tsv WINDOW_REGISTERS="$(WINDOW_REGISTERS)" \
			$(PNR) flow/clock_window.tcl > $(2)/window_$$name.log 2>&1 & \
		pids="$$pids $$!"; \
	done; done; failed=0; for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	grep -H "ports  setup\|mean arrival\|_capped_q\|_empty_q" $(2)/*.log; \
	test $$failed -eq 0 || { echo "$$failed timing reports failed, logs in $(2)"; exit 1; }
endef

port-report eco-timing-report: THREADS := 1
port-report eco-timing-report: export FLOW_THREADS := 1
port-report: $(FINAL)/$(DESIGN).def
	$(call port_reports,final:$(FINAL),$(BUILD)/reports/ports)
eco-timing-report: $(ECO_FINAL)/$(DESIGN).def
	$(call port_reports,base:$(FINAL) change:$(ECO_FINAL),$(ECO_DIR)/reports/timing)

# Picture of the changed region: the rerouted nets and the spares taken and left
eco-image: $(ECO_FINAL)/$(DESIGN).def
	$(call run_logged,image_$(ECO),IMAGE_DEF=$< IMAGE_TAKEN=$(ECO_DIR)/reports/metal_eco_taken.txt \
		IMAGE_NETS=$(ECO_DIR)/reports/metal_eco_nets.txt IMAGE_WIDTH=900 IMAGE_PNG=doc/$(ECO)$(GRADE_SUFFIX).png \
		$(IMAGE) flow/eco_image.tcl)
	@size=$$(stat -c %s doc/$(ECO)$(GRADE_SUFFIX).png); echo "doc/$(ECO)$(GRADE_SUFFIX).png is $$size bytes"; \
		test $$size -lt 300000

# Clock skew of the changed layout, SRAM clock pins included
eco-skew: $(ECO_FINAL)/$(DESIGN).def
	python3 scripts/clock_skew.py $< --sdc $(SDC_FILE) --timer "$(TIMER)" --out $(ECO_DIR)/reports/skew

# The own checks of make signoff on the changed layout: its netlist and database, the patched RTL, the spare cells that
# the change took and the REVISION value of the patch. The base must still be the released layout.
eco-check-own: $(ECO_FINAL)/$(DESIGN).def
	@$(MAKE) --no-print-directory check-own CHECKS=build/checks$(GRADE_SUFFIX)_$(ECO) \
		CHECK_NETLIST=$(ECO_FINAL)/$(DESIGN).v CHECK_LAYOUT=$(ECO_FINAL)/$(DESIGN).def \
		CHECK_DB=$(ECO_FINAL)/$(DESIGN).odb CHECK_TAKEN=$(ECO_DIR)/reports/metal_eco_taken.txt \
		CHECK_REVISION=$(ECO_REVISION) CHECK_SPARE_REPORT=$(ECO_DIR)/reports/spares_left.tsv \
		CHECK_RTL="$(addprefix $(ECO_SRC)/,$(CHECK_RTL))" OWN_CHECKS="$(OWN_CHECKS) check-slots-layout check-eco-layout"

# A released change rebuilds its changed layout byte for byte, as eco/NAME/layouts.sha256 gives it for each grade
check-eco-layout:
	@test -f eco/$(ECO)/layouts.sha256 || { echo "eco/$(ECO)/layouts.sha256 is missing"; exit 1; }
	@grep -q " $(ECO_FINAL)/$(DESIGN).def$$" eco/$(ECO)/layouts.sha256 \
		|| { echo "eco/$(ECO)/layouts.sha256 names no $(ECO_FINAL)/$(DESIGN).def"; exit 1; }
	@grep " $(ECO_FINAL)/$(DESIGN).def$$" eco/$(ECO)/layouts.sha256 | sha256sum --check

# Hand-off views of the changed layout, checked as a release's are
eco-handoff:
	@$(MAKE) --no-print-directory handoff HANDOFF_FINAL=$(ECO_FINAL) HANDOFF=build/handoff$(GRADE_SUFFIX)_$(ECO) \
		SIGNOFF_RUN=eco$(GRADE_SUFFIX)_$(ECO) HANDOFF_STAMPS="$(STAMPS) $(ECO_STAMPS)" \
		HANDOFF_SDC_REFERENCE=$(LOGS)/metal_eco_$(ECO).log \
		HANDOFF_ARCS="$(ECO_ARCS)"

# The patched model tests and bench runs, so that a change of the main line that breaks the patch is seen
eco-bench: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 model/test_model.py
	signoff run $(ECO_CONFIG) -D eco=$(ECO) --only design,bench --out build/signoff/bench$(GRADE_SUFFIX)_$(ECO)

# Picture of the routed design
routed-image: $(FINAL)/$(DESIGN).def
	$(call run_logged,routed_image,IMAGE_DEF=$< IMAGE_WIDTH=800 IMAGE_PNG=doc/routed.png $(IMAGE) flow/image.tcl)
	@size=$$(stat -c %s doc/routed.png); echo "doc/routed.png is $$size bytes"; test $$size -lt 300000

# Clock skew over every core_clk sink at SS and FF, on extracted wires
skew: $(FINAL)/$(DESIGN).def
	python3 scripts/clock_skew.py $< --sdc $(SDC_FILE) --timer "$(TIMER)" --out $(BUILD)/reports/skew

# Full sign-off from a clean checkout: the layout to GDS, the views, the sign-off command, then the project's own checks
# Pin order for the column-scan block and the result merger
pin-order: $(FINAL)/$(DESIGN)_pins.csv
$(FINAL)/$(DESIGN)_pins.csv: $(FINAL)/$(DESIGN).def scripts/pin_order.py
	python3 scripts/pin_order.py $< $@ --expect 868 --design $(DESIGN)

SIGNOFF_FLAGS ?=
signoff: gds views pin-order
	@status=0; \
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-report || status=1; \
	$(MAKE) --no-print-directory skew || status=1; \
	$(MAKE) -q check-own >/dev/null 2>&1; if [ $$? -ne 2 ]; then $(MAKE) --no-print-directory check-own || status=1; fi; \
	test $$status -eq 0

# Workload power of the last sign-off run by group and by unit, against the grade's target
power-report:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_by_unit.py build/signoff/$(CONFIG) --limits signoff/$(CONFIG).limits.toml \
		$(if $(POWER_TARGET_MW),--max $(POWER_TARGET_MW)) --out $(BUILD)/reports/power_by_unit.txt

# The ten worst setup endpoints at SS and hold endpoints at FF of the last sign-off run, by unit, with the worst path
worst-paths:
	@mkdir -p $(BUILD)/reports
	python3 scripts/worst_paths.py build/signoff/$(CONFIG) --work $(BUILD)/reports/worst_paths \
		> $(BUILD)/reports/worst_paths.txt || { cat $(BUILD)/reports/worst_paths.txt; exit 1; }
	@cat $(BUILD)/reports/worst_paths.txt

# Reports and picture of the placed design
report-paths: $(BUILD)/3_4_place.odb
	$(call run_logged,report_paths,REPORT_STAGE=3_4_place $(PNR) flow/report_paths.tcl)
	@grep -A3 "== summary" $(LOGS)/report_paths.log
	@python3 scripts/paths_by_unit.py $(BUILD)/reports/placed_paths.tsv | tee $(BUILD)/reports/placed_paths_by_unit.txt

# Routed paths on the extracted wires after the ECO, at this grade's period or another given as CORE_PERIOD
ROUTED_REPORT := routed_$(CORE_PERIOD)
report-routed-paths:
	@test -f $(BUILD)/6_1_eco.odb || { echo "$(BUILD)/6_1_eco.odb is missing"; exit 1; }
	$(call run_logged,report_$(ROUTED_REPORT),REPORT_STAGE=6_1_eco REPORT_SPEF=$(BUILD)/6_1_eco.spef \
		REPORT_NAME=$(ROUTED_REPORT) $(PNR) flow/report_paths.tcl)
	@grep -A3 "== summary" $(LOGS)/report_$(ROUTED_REPORT).log
	@python3 scripts/paths_by_unit.py $(BUILD)/reports/$(ROUTED_REPORT)_paths.tsv --below 0 \
		| tee $(BUILD)/reports/$(ROUTED_REPORT)_paths_by_unit.txt

# The block's grades share one picture of the placed design, and the derivative has its own (grades/2k.mk)
PLACED_IMAGE ?= doc/placed.png
PLACED_IMAGE_WIDTH ?= 900
PLACED_IMAGE_BYTES ?= 300000
image: $(BUILD)/3_4_place.odb
	$(call run_logged,image,IMAGE_DEF=$(BUILD)/3_4_place.def IMAGE_WIDTH=$(PLACED_IMAGE_WIDTH) IMAGE_PNG=$(PLACED_IMAGE) \
		$(IMAGE) flow/image.tcl)
	@size=$$(stat -c %s $(PLACED_IMAGE)); echo "$(PLACED_IMAGE) is $$size bytes"; test $$size -lt $(PLACED_IMAGE_BYTES)

# Checks
check-slots: $(BUILD)/3_4_place.odb
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/3_4_place.def

# Spare cells and REVISION tie pairs where the floorplan placed them, the reach of the clusters and their share
check-spares: $(BUILD)/3_4_place.odb
	python3 scripts/check_spares.py \
		$(or $(CHECK_LAYOUT),$(if $(wildcard $(FINAL)/$(DESIGN).def),$(FINAL)/$(DESIGN).def,$(BUILD)/3_4_place.def)) \
		--cells $(BUILD)/spare_cells.tsv --revision $(CHECK_REVISION) $(if $(CHECK_TAKEN),--taken $(CHECK_TAKEN)) \
		$(if $(CHECK_SPARE_REPORT),--report $(CHECK_SPARE_REPORT))

check-floorplan: $(BUILD)/3_4_place.odb
	python3 scripts/check_floorplan.py --build $(BUILD) --settings flow/settings.tcl $(GRADE_SETTINGS) \
		--limits signoff/$(CONFIG).limits.toml

ci-flow: $(BUILD)/3_3_stitch.odb
	$(call run_logged,ci_checks,CHECK_STAGE=3_3_stitch CHECKS="constraints macros supplies" $(PNR) flow/ci_checks.tcl)
	$(call run_logged,ci_grid,CHECK_STAGE=2_2_pdn CHECKS=grid $(PNR) flow/ci_checks.tcl)
	@grep -h "^FAIL\|passed on" $(LOGS)/ci_checks.log $(LOGS)/ci_grid.log

equivalence: $(BUILD)/3_3_stitch.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call run_logged,eq_netlist,NETLIST_STAGE=3_3_stitch NETLIST_FILE=$(EQ_DIR)/in/stitched.v $(PNR) flow/write_netlist.tcl)
	python3 scripts/strip_ports.py $(EQ_DIR)/in/stitched.v $(EQ_DIR)/in/netlist.v --port scan_out --drop-cells spare_
	$(EQ_REFERENCE)
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	$(EQ_JOB)
	$(call run_logged,equivalence,$(EQ_CHECK))
	@$(EQ_SUMMARY) $(LOGS)/equivalence.log

early: $(BUILD)/3_4_place.odb
	@test -f signoff/$(CONFIG).toml || { echo "signoff/$(CONFIG).toml is missing"; exit 1; }
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/3_4_place.def --out $(EARLY_DIR)

include checks.mk
include handoff.mk

FORCE:

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth
