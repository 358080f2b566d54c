# Falakro-AGG flow

DESIGN := falakro_agg
BUILD := build/flow
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/func.sdc

include tools/tools.mk

export FLOW_BUILD := $(BUILD)
export FLOW_SDC := $(SDC_FILE)
export FLOW_THREADS := $(THREADS)

FLOW_LIB := flow/lib.tcl flow/platform.tcl flow/settings.tcl
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn pins scan bitslice gplace stitch place image \
	ci-flow check-flow eqcheck early check-floorplan check-slots report-paths clean-flow FORCE

all: place

# Rewrite a stamp only when the content of its inputs changes, so that stages rerun on content, not dates
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@
endef

# Run one stage script, keep its log and show the tail of a failure
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(PNR) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(BUILD)/1_synth.v
$(STAMPS)/1_synth: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	@mkdir -p $(LOGS)
	@echo "== 1_synth"
	@start=$$(date +%s); \
	$(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth took $$(( $$(date +%s) - start )) s"
	@grep "FLOW-040" $(LOGS)/1_synth.log
	python3 scripts/count_cells.py $(BUILD)/1_synth_modules.v > $(BUILD)/1_synth_units.txt
	@cat $(BUILD)/1_synth_units.txt

# Floorplan, power grid, pins and scan swap
floorplan: $(BUILD)/2_1_floorplan.odb
$(STAMPS)/2_1_floorplan: $(BUILD)/1_synth.v $(SDC_FILE) flow/floorplan.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl)

pdn: $(BUILD)/2_2_pdn.odb
$(STAMPS)/2_2_pdn: $(BUILD)/2_1_floorplan.odb flow/pdn.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_2_pdn.odb: $(STAMPS)/2_2_pdn
	$(call run_stage,2_2_pdn,flow/pdn.tcl)

pins: $(BUILD)/2_3_pins.odb
$(STAMPS)/2_3_pins: $(BUILD)/2_2_pdn.odb flow/pins.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_3_pins.odb: $(STAMPS)/2_3_pins
	$(call run_stage,2_3_pins,flow/pins.tcl)

scan: $(BUILD)/2_4_scan.odb
$(STAMPS)/2_4_scan: $(BUILD)/2_3_pins.odb flow/scan_swap.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/2_4_scan.odb: $(STAMPS)/2_4_scan
	$(call run_stage,2_4_scan,flow/scan_swap.tcl)

# Bit slices, global placement, scan stitching and placement with repair
bitslice: $(BUILD)/3_1_bitslice.odb
$(STAMPS)/3_1_bitslice: $(BUILD)/2_4_scan.odb flow/bitslice.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_1_bitslice.odb: $(STAMPS)/3_1_bitslice
	$(call run_stage,3_1_bitslice,flow/bitslice.tcl)

gplace: $(BUILD)/3_2_gplace.odb
$(STAMPS)/3_2_gplace: $(BUILD)/3_1_bitslice.odb $(SDC_FILE) flow/global_place.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_2_gplace.odb: $(STAMPS)/3_2_gplace
	$(call run_stage,3_2_gplace,flow/global_place.tcl)

stitch: $(BUILD)/3_3_stitch.odb
$(STAMPS)/3_3_stitch: $(BUILD)/3_2_gplace.odb flow/scan_stitch.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_3_stitch.odb: $(STAMPS)/3_3_stitch
	$(call run_stage,3_3_stitch,flow/scan_stitch.tcl)

place: $(BUILD)/3_4_place.odb
$(STAMPS)/3_4_place: $(BUILD)/3_3_stitch.odb $(SDC_FILE) flow/place.tcl $(FLOW_LIB) FORCE
	$(stamp)
$(BUILD)/3_4_place.odb: $(STAMPS)/3_4_place
	$(call run_stage,3_4_place,flow/place.tcl)
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(BUILD)/3_4_place.def

FORCE:

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/logs $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/1_synth.v
