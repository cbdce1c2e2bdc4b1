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

# one layout stage: flow/NAME.tcl, logged beside its database, under its own name or the second argument
define layout_stage
BUILD_DIR=$(BUILD) NUM_THREADS=$(NUM_THREADS) $(PNR) $(PNR_FLAGS) -log $(BUILD)/logs/$(or $(2),$(1)).log flow/$(1).tcl > /dev/null \
	|| { tail -20 $(BUILD)/logs/$(or $(2),$(1)).log; exit 1; }
endef

# a project script on a finished layout: script, log
define layout_script
BUILD_DIR=$(BUILD) NUM_THREADS=$(NUM_THREADS) $(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }
endef

# simulation: file list, top, seed
define simulate
$(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(NUM_THREADS)
endef

# equivalence
# the checker refuses a path through a link and inputs in its own folder, so each job runs in the
# physical folder and reads everything from in/ below it
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
EQUIV_MACRO_LIBS = $(patsubst %,$(EQUIV_LIB_DIR)/%.lib,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28)
# the clock gate that the RTL instantiates
EQUIV_RTL_LIBS = $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQUIV_MACRO_LIBS)
EQUIV_BUDGET ?= 600
DESIGN_JSON ?= design.json

# netlist of a layout: database, netlist (none if empty), copy for the check, ports left off the copy
# the libraries tell which cells have a timing view; the others are left out
define layout_netlist
mkdir -p $(dir $(3))
LAYOUT_DB=$(1) NETLIST=$(2) CHECK_NETLIST=$(3) DROP_PORTS="$(4)" TIMING_LIBS="$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS)" \
	$(PNR) $(PNR_FLAGS) tools/write_netlist.tcl > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
endef

# job folder: folder, netlist, hints of its synthesis, ports the netlist lacks, held inputs
define equiv_job
rm -rf $(1)/in && mkdir -p $(1)/in
cp $(2) $(1)/in/net.v
cp -r $(3) $(1)/in/hints
$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_RTL_LIBS)) $(addprefix --remove-port ,$(4)) \
	--threads $(NUM_THREADS) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	|| { cat $(1)/ref.log; exit 1; }
python3 tools/equiv_job.py --design $(DESIGN_JSON) --reference in/ref.v --netlist in/net.v --hints in/hints \
	$(addprefix --lib ,$(EQUIV_CELL_LIBS) $(EQUIV_MACRO_LIBS)) $(addprefix --constant ,$(5)) \
	--threads $(NUM_THREADS) --budget $(EQUIV_BUDGET) --output $(1)/job.yaml
endef

# job folder; only exit 0 is a proof, and otherwise what stays open goes to open.txt
define prove_equal
cd -P $(1) && rm -f open.txt && { $(EQUIV) --config job.yaml \
	|| { status=$$?; $(EQUIV) open --config job.yaml open.txt > open.log 2>&1; tail -20 open.log; exit $$status; }; }
endef

# own checks in the simulator
# the kit's cell models need the specify blocks off, which leaves every cell without delay
SIM_NETLIST_FLAGS = -nospecify --threads $(NUM_THREADS) --seed 1

# scan shift: file list, chain report, log
define scan_shift_run
$(SIM) sim -f $(1) scripts/scan_shift_tb.sv --top scan_shift_tb $(SIM_NETLIST_FLAGS) +chains=$(2) > $(3) 2>&1
endef

# four-state: file list, label, log
# the RTL's assertions are left out, since from an unknown start they fire at the first edge, before reset has acted
define four_state_run
$(SIM) sim -f $(1) scripts/four_state_tb.sv --top four_state_tb $(SIM_NETLIST_FLAGS) --no-assert +label=$(2) > $(3) 2>&1
endef

# workload on the RTL for its windows: file list, bench list, log
define workload_rtl_run
$(SIM) sim -f $(1) -f $(2) --top kahala_sched_tb --timescale 1ns/1ps $(SIM_NETLIST_FLAGS) --x-initial 0 +test=workload \
	> $(3) 2>&1
endef

# workload on a netlist with both windows dumped: file list, bench list, window plusargs, dump, log
# the cells' flops start from random values, as the bench expects of a netlist, and the rest from unknown
define workload_netlist_run
$(SIM) sim -f $(1) -f $(2) scripts/power_dump.sv --top kahala_sched_tb --top power_dump --timescale 1ns/1ps \
	$(SIM_NETLIST_FLAGS) -initreg random:1 +test=workload $(3) +power_vcd=$(4) > $(5) 2>&1
endef
