# Tool commands for the flow

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,R L SL,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) $(LIB_DIR)/fakeregfile_128x64.lib

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_OUT=$(1) SYNTH_TOP=$(DESIGN) SYNTH_INCLUDE=$(abspath rtl) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(2)" SYNTH_SDC=$(abspath $(SDC_FILE)) \
	gatesyn $(SYNTH_SCRIPT)
SYNTH = $(call SYNTH_RUN,$(BUILD)/synth,$(abspath $(RTL_FILES)))
SYNTH_SUMMARY = grep "FLOW-040"

# Place and route, from the flow's Tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures come from OpenROAD, since the router draws none
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# The SRAM clock trims run in the layout tool's own timer, one thread for each of their parallel sessions
TRIM_TIMER = laypnr -threads 1 -no_splash -exit

# Equivalence, in the real folder because the checker refuses paths through links
EQ_REFERENCE = gatesyn ref --top $(DESIGN) --remove-port scan_out \
	--lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(addprefix --lib ,$(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib.gz)) \
	--lib $(LIB_DIR)/fakeregfile_128x64.lib \
	-I $(abspath rtl) --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(abspath $(RTL_FILES))
EQ_JOB = sed -e "s|@LIBERTY@|$(shell printf "'%s', " $(SLOW_LIBS) | sed 's/, $$//')|" -e "s|@TOP@|$(DESIGN)|" tools/eqcheck.yaml \
	> $(EQ_DIR)/job.yaml
EQ_CHECK = cd $(EQ_DIR) && eqcheck --config job.yaml
EQ_SUMMARY = grep -h "Verdict"

# Traced bench runs for the model replay, in four states. $(1) is the seed,
# given to the simulator as well as to the bench's +seed, and $(2) the grade's
# bench defines (FALAKRO_BANKS=16 for the derivative).
TRACE_SIMULATOR = poppy sim -f tb/bench.f --top falakro_agg_tb --threads 4 --seed $(1) $(addprefix -D,$(2))
