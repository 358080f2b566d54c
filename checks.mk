# Own checks: scan shift, reset, SLVT share, starting utilization, spare cells, reset paths and the release layout

include tools/checks.mk

CHECKS := build/checks$(GRADE_SUFFIX)
PLACED_DB := $(BUILD)/3_4_place.odb
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
PLACED_NETLIST := $(CHECKS)/3_4_place.v
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
CHECK_CHAINS ?= $(BUILD)/scan_chains.tsv
CHECK_FLOORPLAN ?= $(BUILD)/2_1_floorplan.def
CHECK_RTL ?= $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
OWN_CHECKS ?= check-scan check-reset check-slvt check-util check-spares check-reset-ports $(if $(RELEASE_DEF_SHA256),check-release-layout)

# A metal-only change's layout is judged by the same checks, given its own layout, database, the spare cells it took
# and the REVISION value of its patch, and its bit slices once more
CHECK_LAYOUT ?=
CHECK_DB ?=
CHECK_TAKEN ?=
CHECK_REVISION ?= $(REVISION_VALUE)
CHECK_SPARE_REPORT ?=

.PHONY: check-own $(OWN_CHECKS) check-release-layout check-slots-layout

# Write the placed netlist while there is no final one. The checks judge the
# layout that is built and never start the flow, so a missing database fails.
$(PLACED_NETLIST): THREADS := 4
$(PLACED_NETLIST): export FLOW_THREADS := 4
$(PLACED_NETLIST): FORCE
	@test -f $(PLACED_DB) || { echo "$(PLACED_DB) is missing"; exit 1; }
	@mkdir -p $(CHECKS)
	@test $@ -nt $(PLACED_DB) || { echo "writing $@"; \
		NETLIST_STAGE=3_4_place NETLIST_FILE=$(abspath $@) $(PNR) flow/write_netlist.tcl > $(CHECKS)/3_4_place_netlist.log 2>&1 \
		|| { tail -20 $(CHECKS)/3_4_place_netlist.log; rm -f $@; exit 1; }; }

CHECK_INPUTS := $(filter $(PLACED_NETLIST),$(CHECK_NETLIST))

check-scan: $(CHECK_INPUTS)
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
		--simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/scan $(addprefix --define ,$(BENCH_DEFINES))

check-reset: $(CHECK_INPUTS)
	python3 scripts/check_reset.py --rtl $(CHECK_RTL) --netlist $(CHECK_NETLIST) \
		--simulator "$(CHECK_SIMULATOR)" --work $(CHECKS)/reset --include rtl $(addprefix --define ,$(BENCH_DEFINES))

check-slvt: $(CHECK_INPUTS)
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-util:
	python3 scripts/check_util.py $(CHECK_FLOORPLAN)

# Reset ports reach the port handshakes only through the handshake registers
RESET_PORT_STAGE ?= $(if $(CHECK_DB),$(basename $(notdir $(CHECK_DB))),$(if $(wildcard $(BUILD)/6_1_eco.odb),6_1_eco,3_4_place))
RESET_PORT_BUILD ?= $(if $(CHECK_DB),$(dir $(CHECK_DB)),$(BUILD))
check-reset-ports:
	@test -f $(RESET_PORT_BUILD)/$(RESET_PORT_STAGE).odb || { echo "$(RESET_PORT_BUILD)/$(RESET_PORT_STAGE).odb is missing"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "reset paths to the port handshakes in $(RESET_PORT_BUILD)/$(RESET_PORT_STAGE).odb"
	@FLOW_BUILD=$(RESET_PORT_BUILD) CHECK_STAGE=$(RESET_PORT_STAGE) CHECK_FROM="core_rst_n apb_rst_n" \
		CHECK_TO="row_ready drain_tvalid apb_pready" \
		$(PNR) flow/reset_ports.tcl > $(CHECKS)/reset_ports.log 2>&1 || { tail -8 $(CHECKS)/reset_ports.log; exit 1; }
	@tail -7 $(CHECKS)/reset_ports.log

# Bit-slice registers on their slots in the given layout
check-slots-layout:
	@test -n "$(CHECK_LAYOUT)" || { echo "no layout given as CHECK_LAYOUT"; exit 1; }
	python3 scripts/check_slots.py $(BUILD)/bitslice_slots.tsv $(CHECK_LAYOUT)

# A released grade rebuilds its release's final layout, byte for byte
check-release-layout:
	@test -n "$(RELEASE_DEF_SHA256)" || { echo "grade $(GRADE) names no released layout"; exit 1; }
	@test -f $(BUILD)/final/$(DESIGN).def || { echo "$(BUILD)/final/$(DESIGN).def is missing"; exit 1; }
	@echo "$(RELEASE_DEF_SHA256)  $(BUILD)/final/$(DESIGN).def" | sha256sum --check

# Run every own check, whatever the earlier ones gave, and count them
check-own:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
		echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
