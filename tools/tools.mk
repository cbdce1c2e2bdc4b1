SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

PNR_FLAGS = -exit -no_splash -threads $(NUM_THREADS)

# synthesis: file list, constraints, output folder
define synthesize
TOP=$(TOP) NUM_THREADS=$(NUM_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(3)/synth.log 2>&1 \
	|| { tail -20 $(3)/synth.log; exit 1; }
endef

# one layout stage: flow/NAME.tcl, logged beside its database
define layout_stage
BUILD_DIR=$(BUILD) NUM_THREADS=$(NUM_THREADS) $(PNR) $(PNR_FLAGS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null \
	|| { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
endef

# simulation: file list, top, seed
define simulate
$(SIM) sim -f $(1) --top $(2) --seed $(3)
endef

# equivalence: job file, run in its own folder
define prove_equal
cd $(dir $(1)) && $(EQUIV) --config $(notdir $(1))
endef
