# Hand-off views for chip integration

HANDOFF := build/handoff$(GRADE_SUFFIX)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_NEIGHBOURS := column_scan result_merger west
HANDOFF_PIN_COUNT := 868

# The sign-off run that judged the final layout, and the commit that the layout was built from
SIGNOFF_RUN ?= $(CONFIG)
LAYOUT_COMMIT ?= HEAD

# Differences allowed against the flat design, in ps. Both sides are timed in the layout tool's timer, which wrote the
# models. Over the index points of the models' tables, every corner and all four designs of release 2.2, the models
# read at most 0.90 ps less slack than the netlist and 0.60 ps more, both at drain_tdata and 4 fF, between two load
# points, and the hand-off SDCs give the flow's slack exactly, so 1 ps is allowed each way.
HANDOFF_TOLERANCE := 1
HANDOFF_PESSIMISM := 1

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_shift_$(corner).lib)
# Inputs whose paths a max delay that ignores clock latency bounds
HANDOFF_BOUNDED_PORTS := core_rst_n apb_rst_n
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_PINS := $(foreach neighbour,$(HANDOFF_NEIGHBOURS),$(HANDOFF)/$(DESIGN)_pins_$(neighbour).csv)
HANDOFF_CHAINS := $(HANDOFF)/$(DESIGN)_scan_chains.csv
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) \
	$(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_PINS) $(HANDOFF_CHAINS) $(HANDOFF)/README.txt
# Pins of each design's first release, which every later build and grade of it keeps
HANDOFF_REFERENCE := handoff/$(if $(filter falakro_agg_2k,$(DESIGN)),release-2.0,release-1.0)
HANDOFF_SCRIPTS := handoff.mk flow/views.tcl flow/check_timing.tcl scripts/pin_order.py scripts/port_wires.py scripts/bounded_arcs.py \
	scripts/derate_model.py scripts/check_pins.py scripts/pin_reference.py scripts/check_release_pins.py \
	scripts/check_sdc.py scripts/check_liberty.py scripts/check_provenance.py scripts/scan_order.py \
	scripts/check_floorplan.py $(wildcard $(HANDOFF_REFERENCE)/*)
# Drain flags, and index bit 10 in the derivative, which every model must time from the clock, with the output pins
# that a metal-only change gives a function
HANDOFF_ARCS ?= drain_tdata[10] drain_tdata[11] $(if $(filter falakro_agg_2k,$(DESIGN)),drain_tdata[12])
HANDOFF_STAMPS ?= $(STAMPS)
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_SDC_REFERENCE ?= $(LOGS)/6_1_eco.log
HANDOFF_CHECKS := check-handoff-pins check-handoff-release check-handoff-chains check-handoff-sdc \
	$(foreach corner,$(HANDOFF_CORNERS),check-handoff-liberty-$(corner) check-handoff-liberty-shift-$(corner)) \
	$(if $(HANDOFF_ARCS),check-handoff-arcs) \
	check-handoff-provenance

.PHONY: handoff check-handoff handoff-reference check-handoff-arcs check-handoff-liberty-bad $(HANDOFF_CHECKS)

HANDOFF_MODELS := $(HANDOFF_WORK)/models
HANDOFF_WRITTEN := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODELS)/$(DESIGN)_$(corner).lib \
	$(HANDOFF_MODELS)/$(DESIGN)_shift_$(corner).lib)

$(HANDOFF_VIEWS) $(HANDOFF_WRITTEN) handoff check-handoff $(HANDOFF_CHECKS): THREADS := 4
$(HANDOFF_VIEWS) $(HANDOFF_WRITTEN) handoff check-handoff $(HANDOFF_CHECKS): export FLOW_THREADS := 4

# Collect the views, check them, then write the manifest, which only a passing run leaves behind
handoff:
	@rm -f $(HANDOFF)/MANIFEST.txt
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS) || exit 1; \
	echo "views took $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory check-handoff || exit 1; \
	echo "views and checks took $$(( $$(date +%s) - start )) s"
	$(HANDOFF_PROVENANCE) --manifest $(HANDOFF)/MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt

# Take the final layout as it is built. Nothing here starts the flow, so a missing file fails, and the database
# stands for the DEF and GDS written with it.
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_FINAL)/$(DESIGN).odb
	@test -f $(HANDOFF_FINAL)/$(DESIGN).gds || { echo "$(HANDOFF_FINAL)/$(DESIGN).gds is missing"; exit 1; }
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL)/$(DESIGN).gds $@

$(HANDOFF)/$(DESIGN).v: $(HANDOFF_FINAL)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@

# Drop the library from each port driving cell, which names the SS library, so that each corner's own buffer drives
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_FINAL)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $< > $@

# Write the timing models from constraints without port driving cells, whose delay would count into every arc
$(HANDOFF_WORK)/$(DESIGN)_func_views.sdc: $(HANDOFF)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Write the shift models from the shift constraints, which hold scan_en and test_mode at 1
$(HANDOFF_WORK)/$(DESIGN)_shift_views.sdc: $(HANDOFF)/$(DESIGN)_shift.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Model, port wire delays, bounded paths and parasitics at each corner, each in a session of its own, and the abstract
# with the slow one. The models go to the work folder first, since their bounded setup arcs still hold the clock
# latency, their input tables lack the port wires' change with the input transition and their output arcs the derates.
VIEW_SCRIPTS := $(HANDOFF_FINAL)/$(DESIGN).odb flow/views.tcl flow/lib.tcl flow/platform.tcl
define handoff_view
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_MODELS)
	@echo "== $(1) views at $(2)"
	@FLOW_BUILD=$(patsubst %/,%,$(dir $(HANDOFF_FINAL))) VIEW_CORNER=$(2) \
		VIEW_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(1)_views.sdc VIEW_LIB=$(HANDOFF_MODELS)/$(3).lib \
		VIEW_WIRES=$(HANDOFF_MODELS)/$(3)_wires.tsv VIEW_BOUNDED=$(HANDOFF_MODELS)/$(3)_bounded.tsv \
		VIEW_BOUNDED_PORTS="$(HANDOFF_BOUNDED_PORTS)" VIEW_SPEF=$(4) $(5) $(PNR) flow/views.tcl \
		> $(HANDOFF_LOGS)/views_$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/views_$(3).log; exit 1; }
	@grep "^worst slack\|^wrote\|^left out" $(HANDOFF_LOGS)/views_$(3).log
endef

$(HANDOFF_MODELS)/$(DESIGN)_slow.lib $(HANDOFF_MODELS)/$(DESIGN)_slow_wires.tsv \
		$(HANDOFF_MODELS)/$(DESIGN)_slow_bounded.tsv $(HANDOFF)/$(DESIGN)_slow.spef $(HANDOFF)/$(DESIGN).lef &: \
		$(VIEW_SCRIPTS) $(HANDOFF_WORK)/$(DESIGN)_func_views.sdc
	$(call handoff_view,func,slow,$(DESIGN)_slow,$(HANDOFF)/$(DESIGN)_slow.spef,VIEW_LEF=$(HANDOFF)/$(DESIGN).lef)

$(HANDOFF_MODELS)/$(DESIGN)_typical.lib $(HANDOFF_MODELS)/$(DESIGN)_typical_wires.tsv \
		$(HANDOFF_MODELS)/$(DESIGN)_typical_bounded.tsv $(HANDOFF)/$(DESIGN)_typical.spef &: \
		$(VIEW_SCRIPTS) $(HANDOFF_WORK)/$(DESIGN)_func_views.sdc
	$(call handoff_view,func,typical,$(DESIGN)_typical,$(HANDOFF)/$(DESIGN)_typical.spef)

$(HANDOFF_MODELS)/$(DESIGN)_fast.lib $(HANDOFF_MODELS)/$(DESIGN)_fast_wires.tsv \
		$(HANDOFF_MODELS)/$(DESIGN)_fast_bounded.tsv $(HANDOFF)/$(DESIGN)_fast.spef &: \
		$(VIEW_SCRIPTS) $(HANDOFF_WORK)/$(DESIGN)_func_views.sdc
	$(call handoff_view,func,fast,$(DESIGN)_fast,$(HANDOFF)/$(DESIGN)_fast.spef)

# The shift sessions extract the same wires again, into the work folder
$(HANDOFF_MODELS)/$(DESIGN)_shift_%.lib $(HANDOFF_MODELS)/$(DESIGN)_shift_%_wires.tsv \
		$(HANDOFF_MODELS)/$(DESIGN)_shift_%_bounded.tsv: $(VIEW_SCRIPTS) $(HANDOFF_WORK)/$(DESIGN)_shift_views.sdc
	$(call handoff_view,shift,$*,$(DESIGN)_shift_$*,$(HANDOFF_MODELS)/$(DESIGN)_shift_$*.spef)

# Add each port wire's change with the input transition to the setup and hold tables, write the bounded setup arcs
# again from the flat paths, which hold the wires already, then derate the output arcs by the block's own derates
define handoff_model
	python3 scripts/port_wires.py $(HANDOFF_MODELS)/$(1).lib $(HANDOFF_MODELS)/$(1)_ports.lib \
		--wires $(HANDOFF_MODELS)/$(1)_wires.tsv
	python3 scripts/bounded_arcs.py $(HANDOFF_MODELS)/$(1)_ports.lib $(HANDOFF_MODELS)/$(1)_bounded.lib \
		--paths $(HANDOFF_MODELS)/$(1)_bounded.tsv --sdc $(2) --ports $(HANDOFF_BOUNDED_PORTS)
	python3 scripts/derate_model.py --sdc $(3) $(HANDOFF_MODELS)/$(1)_bounded.lib $(HANDOFF)/$(1).lib
endef

MODEL_SCRIPTS := scripts/bounded_arcs.py scripts/port_wires.py scripts/derate_model.py
$(HANDOFF_LIBS): $(HANDOFF)/%.lib: $(HANDOFF_MODELS)/%.lib $(HANDOFF_MODELS)/%_wires.tsv $(HANDOFF_MODELS)/%_bounded.tsv \
		$(HANDOFF_WORK)/$(DESIGN)_func_views.sdc $(HANDOFF)/$(DESIGN)_func.sdc $(MODEL_SCRIPTS)
	$(call handoff_model,$*,$(HANDOFF_WORK)/$(DESIGN)_func_views.sdc,$(HANDOFF)/$(DESIGN)_func.sdc)

$(HANDOFF)/$(DESIGN)_shift_%.lib: $(HANDOFF_MODELS)/$(DESIGN)_shift_%.lib $(HANDOFF_MODELS)/$(DESIGN)_shift_%_wires.tsv \
		$(HANDOFF_MODELS)/$(DESIGN)_shift_%_bounded.tsv $(HANDOFF_WORK)/$(DESIGN)_shift_views.sdc \
		$(HANDOFF)/$(DESIGN)_shift.sdc $(MODEL_SCRIPTS)
	$(call handoff_model,$(DESIGN)_shift_$*,$(HANDOFF_WORK)/$(DESIGN)_shift_views.sdc,$(HANDOFF)/$(DESIGN)_shift.sdc)

# Pin order for both neighbours and the chip
$(HANDOFF_PINS) &: $(HANDOFF_FINAL)/$(DESIGN).odb scripts/pin_order.py
	@test -f $(HANDOFF_FINAL)/$(DESIGN).def || { echo "$(HANDOFF_FINAL)/$(DESIGN).def is missing"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/pin_order.py $(HANDOFF_FINAL)/$(DESIGN).def $(HANDOFF_WORK)/$(DESIGN)_pins.csv \
		--expect $(HANDOFF_PIN_COUNT) --neighbours $(HANDOFF) --design $(DESIGN)

# Scan chain order, flop by flop, as the final layout's chains run
$(HANDOFF_CHAINS): $(HANDOFF_FINAL)/$(DESIGN).odb scripts/scan_order.py
	@mkdir -p $(@D)
	python3 scripts/scan_order.py $(HANDOFF_FINAL)/$(DESIGN).def --chains $(BUILD)/scan_chains.tsv --out $@

$(HANDOFF)/README.txt: handoff.mk
	$(shell mkdir -p $(@D))$(file > $@,$(HANDOFF_README))
	@echo "wrote $@"

# Run every check, whatever the earlier ones gave, and count them
check-handoff: $(HANDOFF_VIEWS)
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
		echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-handoff-pins:
	python3 scripts/check_pins.py --def $(HANDOFF_FINAL)/$(DESIGN).def --lef $(HANDOFF)/$(DESIGN).lef --pin-order $(HANDOFF_PINS) \
		--design $(DESIGN)

check-handoff-release:
	python3 scripts/check_release_pins.py --reference $(HANDOFF_REFERENCE) --design $(DESIGN) --lef $(HANDOFF)/$(DESIGN).lef \
		--pin-order $(HANDOFF_PINS)

check-handoff-chains:
	python3 scripts/scan_order.py $(HANDOFF_FINAL)/$(DESIGN).def --chains $(BUILD)/scan_chains.tsv --check $(HANDOFF_CHAINS)

check-handoff-sdc:
	python3 scripts/check_sdc.py --folder $(HANDOFF) --design $(DESIGN) --reference $(HANDOFF_SDC_REFERENCE) \
		$(foreach sdc,$(SDC_FILES),$(if $(filter func shift,$(basename $(notdir $(sdc)))),--flow-sdc $(basename $(notdir $(sdc)))=$(sdc))) \
		--tolerance $(HANDOFF_TOLERANCE) --timer "$(SDC_CHECK_TIMER)" --threads $(THREADS) --work $(HANDOFF_WORK)/sdc

# Compare each model with the flat design in the constraints it was written from. The functional mode holds scan_en
# and test_mode at 0, so that no path starts at either and scan_out stays at 0, and the shift mode holds both at 1.
HANDOFF_MODEL_CHECK = python3 scripts/check_liberty.py --top $(DESIGN) --design $(CONFIG) --lef $(HANDOFF)/$(DESIGN).lef \
	--netlist $(HANDOFF)/$(DESIGN).v --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) --timer "$(TIMER)" \
	--threads $(THREADS)

$(addprefix check-handoff-liberty-,$(HANDOFF_CORNERS)): check-handoff-liberty-%:
	$(HANDOFF_MODEL_CHECK) --corner $* --lib $(HANDOFF)/$(DESIGN)_$*.lib --spef $(HANDOFF)/$(DESIGN)_$*.spef \
		--sdc $(HANDOFF)/$(DESIGN)_func.sdc --untimed scan_en --untimed test_mode --untimed scan_out \
		--work $(HANDOFF_WORK)/liberty_$* --table $(HANDOFF_WORK)/liberty_$*/points.tsv

$(addprefix check-handoff-liberty-shift-,$(HANDOFF_CORNERS)): check-handoff-liberty-shift-%:
	$(HANDOFF_MODEL_CHECK) --corner $* --lib $(HANDOFF)/$(DESIGN)_shift_$*.lib --spef $(HANDOFF)/$(DESIGN)_$*.spef \
		--sdc $(HANDOFF)/$(DESIGN)_shift.sdc --untimed scan_en --untimed test_mode \
		--work $(HANDOFF_WORK)/liberty_shift_$* --table $(HANDOFF_WORK)/liberty_shift_$*/points.tsv


# Show the model check failing on a bad input: the SS model with one setup entry of row_data[0] moved by 3 ps, at the
# last clock and data transition of its table. Only that point of the row inputs may fail.
HANDOFF_BAD := $(HANDOFF_WORK)/bad_model
check-handoff-liberty-bad:
	@mkdir -p $(HANDOFF_BAD)
	python3 scripts/move_model_entry.py $(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF_BAD)/$(DESIGN)_slow.lib \
		--pin 'row_data[0]' --check setup_rising --by 3
	@python3 scripts/check_liberty.py --top $(DESIGN) --design $(CONFIG) --corner slow \
		--lib $(HANDOFF_BAD)/$(DESIGN)_slow.lib \
		--lef $(HANDOFF)/$(DESIGN).lef --netlist $(HANDOFF)/$(DESIGN).v --spef $(HANDOFF)/$(DESIGN)_slow.spef \
		--sdc $(HANDOFF)/$(DESIGN)_func.sdc --tolerance $(HANDOFF_TOLERANCE) --pessimism $(HANDOFF_PESSIMISM) \
		--untimed scan_en --untimed test_mode --untimed scan_out \
		--timer "$(TIMER)" --threads $(THREADS) --work $(HANDOFF_BAD) > $(HANDOFF_BAD)/check.log 2>&1; \
	status=$$?; grep "^FAIL\|^timing model" $(HANDOFF_BAD)/check.log; \
	last=$$(awk '/^  c[0-9]+p[0-9]+:/ {point = $$1} END {sub(":", "", point); print point}' $(HANDOFF_BAD)/check.log); \
	fails=$$(grep -c "^FAIL" $(HANDOFF_BAD)/check.log); \
	if [ $$status -eq 1 ] && [ "$$fails" -eq 1 ] && grep -q "^FAIL $$last row inputs setup: .*(row_data\[0\])" \
		$(HANDOFF_BAD)/check.log; then echo "the model check failed on the moved entry alone, at point $$last"; \
	else echo "the model check did not fail on the moved entry alone (exit $$status, $$fails failures)"; exit 1; fi

check-handoff-arcs:
	python3 scripts/check_arcs.py $(HANDOFF_LIBS) --pins $(HANDOFF_ARCS)

# Write the release reference again from the release's own hand-off folder, given as RELEASE_HANDOFF
handoff-reference:
	@test -n "$(RELEASE_HANDOFF)" || { echo "give RELEASE_HANDOFF, the hand-off folder of $(notdir $(HANDOFF_REFERENCE))"; exit 1; }
	python3 scripts/pin_reference.py --folder $(RELEASE_HANDOFF) --run $(notdir $(HANDOFF_REFERENCE)) --design $(DESIGN) \
		--out $(HANDOFF_REFERENCE)

HANDOFF_PROVENANCE = python3 scripts/check_provenance.py --folder $(HANDOFF) --design $(DESIGN) \
	--def $(HANDOFF_FINAL)/$(DESIGN).def --signoff-run build/signoff/$(SIGNOFF_RUN) --stamps $(HANDOFF_STAMPS) \
	--commit $(LAYOUT_COMMIT) --own $(HANDOFF_SCRIPTS)
check-handoff-provenance:
	$(HANDOFF_PROVENANCE)

# The design, as the hand-off's README describes it
HANDOFF_BANKS := $(if $(filter falakro_agg_2k,$(DESIGN)),sixteen,eight)
ifeq ($(DESIGN),falakro_agg_2k)
HANDOFF_ABOUT := falakro_agg_2k is the 2,048-group derivative of the eight-lane group-by aggregation slice, a flat ASAP7 hard macro of $(OUTLINE) with sixteen SRAM banks. It has the same ports, pin order on each edge and timing budgets as falakro_agg, on an outline of its own.
else
HANDOFF_ABOUT := falakro_agg is the eight-lane group-by aggregation slice with 1,024 groups, a flat ASAP7 hard macro of $(OUTLINE). Every speed grade has the same outline, pins and cell name, so the views of one grade can replace another's in place.
endif

define HANDOFF_README
$(CONFIG) hand-off
=========================

This folder holds the views of $(DESIGN) for chip integration, built as
$(CONFIG) with core_clk at $(CORE_PERIOD) ps and apb_clk at 10 ns.
$(HANDOFF_ABOUT)

The views come from the final layout that the sign-off run named in
MANIFEST.txt judged. The manifest also gives the size and sha256 of each file
and the commit the layout was built from, and it is written only when every
check below has passed.

Files
-----

  $(DESIGN).gds                        routed layout, standard cells merged
  $(DESIGN).lef                        abstract
  $(DESIGN).v                          final netlist, without taps and fillers
  $(DESIGN)_slow.lib                   timing model at SS (0.63 V, 100 C)
  $(DESIGN)_typical.lib                timing model at TT (0.70 V, 25 C)
  $(DESIGN)_fast.lib                   timing model at FF (0.77 V, 0 C)
  $(DESIGN)_shift_slow.lib             timing model of the scan shift mode at SS
  $(DESIGN)_shift_typical.lib          timing model of the scan shift mode at TT
  $(DESIGN)_shift_fast.lib             timing model of the scan shift mode at FF
  $(DESIGN)_slow.spef                  parasitics for SS
  $(DESIGN)_typical.spef               parasitics for TT
  $(DESIGN)_fast.spef                  parasitics for FF
  $(DESIGN)_func.sdc                   constraints of the functional mode
  $(DESIGN)_shift.sdc                  constraints of the scan shift mode
  $(DESIGN)_pins_column_scan.csv       north edge, for the column-scan block
  $(DESIGN)_pins_result_merger.csv     south edge, for the result merger
  $(DESIGN)_pins_west.csv              west edge, for the chip's APB, clock, reset and scan nets
  $(DESIGN)_scan_chains.csv            scan chain order, flop by flop
  MANIFEST.txt                         sizes, sha256, commit and sign-off run

The work folder holds the logs and results of the checks and is not part of
the hand-off.

SRAMs are black boxes
---------------------

The $(HANDOFF_BANKS) fakeregfile_128x64 SRAMs have no layout in the platform. The
GDS therefore holds an empty cell of that name, placed $(HANDOFF_BANKS) times, and your GDS
merge must supply its layout with the outline and pins of the platform's
LEF. Their timing views are typical only, so the block derates them by 10%
at every corner, and every path through an SRAM is an estimate.

Abstract
--------

The LEF gives the signal pins as placed (north and south edges on M5, west
edge on M4), blocks M1 to M8 over the whole block and gives VDD and VSS as
1.6 um straps on M9. M8 is blocked as well because it carries the
block's own grid, so your grid reaches the block on M9 alone. The implant
layers are blocked too.

Timing models
-------------

Each model was written in a session with one corner alone, with the
clock tree built and without the port driving cells. It gives the setup
and hold of each input and the delay of each output against core_clk or
apb_clk at the block's pin, with the block's clock insertion inside. The
models without a mode in their name come from the functional
constraints, which hold scan_en and test_mode at 0, so they time no path
from either port and scan_out stays at 0. The shift models come from the
shift constraints, which hold both at 1 and run both clocks at 10 ns.
Use each set only with its own mode's constraints. No model times
scan_en or test_mode as data, because neither mode of the block does.

The resets are bounded by a max delay from the pin that ignores clock
latency (see the SDC files). The model writer counts the capture clock's
latency into their setup arcs all the same, which made them optimistic
by up to the clock's insertion delay. The setup tables of core_rst_n and apb_rst_n are therefore
written again from the routed netlist's own paths in the same session:
each entry is the path's delay from the pin less its required time
without the bound, over the clock transition and the pin's transition.
Time the reset pins with the block's max delays, measured from the pin
without clock latency, as the SDC files give them. The resets have no
hold arc, since their hold and removal checks are cut.

Every model holds the block's 5% on-chip variation (late 1.05, early 0.95)
in its arcs, so it is safe for setup and for hold at its own corner as it
stands. The setup and hold checks of the inputs were written with the
derates. The clock-to-output arcs were written without them, so each
output's early arc (its shortest path) was then scaled by 0.95 and its late
arc (its longest path) by 1.05.

The model writer takes the delay of each input port's wire to its first
cell at a step input, while late analysis lengthens it as the input
transition grows (by up to 1.4 ps). Each port's setup and hold tables
therefore carry that wire's change at each input transition, measured on
the routed netlist in the same session as the model.

Put no derate on the models. If your constraints derate every cell, give
the library cell $(DESIGN) an early and a late cell delay derate of 1.0
(set_timing_derate -cell_delay on that cell), or the block counts its
variation twice. Your derates of your own cells and of the wires up to the
block's pins apply as usual. The clock tree path arcs give the block's clock
insertion without derate, for balancing your clock tree.

The platform's extraction rules have a single process corner, so the three
SPEF files carry the same wires and values, up to rounding.

Constraints
-----------

Both SDC files hold plain numbers and read no other file. The port delays
count from the clock arrival at one register of the block (-reference_pin),
the register nearest the mean arrival of its clock at every corner. The
driving cells name no library, so each corner's own BUFx4_ASAP7_75t_R drives
the inputs.

Pin order
---------

Each pin-order file lists the pins of its edge in order, with their centres
in the block's frame, the offset along the edge and the pitch from the pin
before. Its header gives the size of the pin shapes, the block's track grid
on that layer, and where a pin lands in the chip for a copy placed in N or
in FN. Orientations S and FS do not fit between the two neighbours.

Scan chains
-----------

The scan chains file lists each of the 16 chains from scan_in[n] to
scan_out[n], one flop a line in shift order, with its clock. Chain 15 runs
on apb_clk and the others on core_clk. Hold scan_en and test_mode at 1 to
shift. Each scan flop drives the next one's scan input from its inverted
output, so a bit is inverted at every flop that it passes.

Checks
------

make handoff runs these checks, and a failing one fails it:

  pins         the LEF pins and the pin-order files against the final DEF:
               names, edges, layers, shapes, places and tracks, the blocked
               layers and the supply pins
  chains       the scan chain file against the chains traced in the final
               DEF from each scan_in port to its scan_out port
  release      the LEF pins (name, direction, use, layer and every shape)
               and the three pin-order files equal those of $(notdir $(HANDOFF_REFERENCE)),
               the first release of $(DESIGN), whose reference the block's repository keeps
  constraints  each SDC, timed with the netlist and the SPEF in the
               layout tool, gives the flow's worst setup and hold slack
               within $(HANDOFF_TOLERANCE) ps at SS and FF, and reads no file outside this
               folder
  models       at each corner and in each mode, the worst setup and hold
               slack of every port but the clocks with the model, without
               derate, against the
               flat netlist with the block's derates, both timed in the
               layout tool with port delays counted from the clock pin,
               at the constraints' own point and at the first, middle and
               last index points of the model's tables: the transition at
               core_clk and apb_clk against the transition at each data
               input or the load at each output; the model may give at
               most $(HANDOFF_TOLERANCE) ps more slack and $(HANDOFF_PESSIMISM) ps less at every point;
               the ports that a mode holds constant must be untimed in
               both designs (scan_en, test_mode and scan_out in the
               functional mode, scan_en and test_mode in the shift mode)
  arcs         every model times drain_tdata[10] and [11] (EMPTY and
               CAPPED)$(if $(filter falakro_agg_2k,$(DESIGN)), and [12] (index bit 10),) from the clock
  provenance   the sign-off run passed and judged this GDS and the final
               DEF, and the layout's source files match its commit

If you time the flat netlist in OpenROAD, note that it reads up to 16 ps
more hold slack and up to 7 ps more setup slack than the models at
drain_tready and the APB inputs. For some conditional arcs of complex cells
the layout tool takes a faster delay for hold and a slower one for setup
than OpenROAD does (the A2 input of an AO32x1 at SS: 25.6 ps against
40.3 ps falling, 51.9 ps against 45.8 ps rising), so the models are the
pessimistic side there.
endef
