# Tool commands for the flow

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(THREADS) SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(SDC_FILE)) \
	gatesyn $(SYNTH_SCRIPT)

# Place and route, from the flow's Tcl
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures come from OpenROAD, since the router draws none
IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Equivalence
EQ_REFERENCE = gatesyn ref --top $(DESIGN) --remove-port scan_out --findings $(EQ_DIR)/in/reference.findings \
	-o $(EQ_DIR)/in/reference.v $(abspath $(RTL_FILES))
EQ_CHECK = eqcheck --config job.yaml
