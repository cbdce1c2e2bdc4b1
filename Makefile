TOP := kahala_sched
NUM_THREADS ?= 4
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(TOP)
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth/$(TOP).v
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-bad early clean FORCE
all: place

# failed recipes leave no target
# the GDS merge leaves a cut-off file when its write fails, and the final stage writes its DEF before its SPEF,
# so the next make would otherwise take either as current
.DELETE_ON_ERROR:

# content stamps
# a stamp is rewritten only when the sha256 of its file changes, so a stage reruns on new content, not on a new date
$(STAMPS)/src/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

$(STAMPS)/out/%.sha: $(BUILD)/% FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

source_stamps = $(patsubst %,$(STAMPS)/src/%.sha,$(1))
output_stamp = $(STAMPS)/out/$(1).sha

# synthesis
synth: $(NETLIST)

$(BUILD)/synth/rtl.f: $(call source_stamps,design.json)
	@mkdir -p $(dir $@)
	python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(["+incdir+" + i for i in d["inc"]] + d["files"]))' > $@

$(NETLIST): $(call source_stamps,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC)) $(BUILD)/synth/rtl.f
	$(call synthesize,$(BUILD)/synth/rtl.f,$(FUNC_SDC),$(BUILD)/synth)

# layout, floorplan to detailed placement
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb

$(BUILD)/logs:
	mkdir -p $@

$(BUILD)/floorplan.odb: $(call output_stamp,synth/$(TOP).v) $(call source_stamps,flow/floorplan.tcl $(FLOW_COMMON) $(FUNC_SDC)) | $(BUILD)/logs
	$(call layout_stage,floorplan)

$(BUILD)/macros.odb: $(call output_stamp,floorplan.odb) $(call source_stamps,flow/macros.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,macros)

$(BUILD)/pins.odb: $(call output_stamp,macros.odb) $(call source_stamps,flow/pins.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,pins)

$(BUILD)/grid.odb: $(call output_stamp,pins.odb) $(call source_stamps,flow/grid.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,grid)

$(BUILD)/scan.odb: $(call output_stamp,grid.odb) $(call source_stamps,flow/scan_swap.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,scan_swap)

$(BUILD)/regions.odb: $(call output_stamp,scan.odb) $(call source_stamps,flow/regions.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,regions)

$(BUILD)/global.odb: $(call output_stamp,regions.odb) $(call source_stamps,flow/global_place.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,global_place)

$(BUILD)/chains.odb: $(call output_stamp,global.odb) $(call source_stamps,flow/scan_stitch.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,scan_stitch)

$(BUILD)/placed.odb: $(call output_stamp,chains.odb) $(call source_stamps,flow/detail_place.tcl $(FLOW_COMMON) $(FUNC_SDC))
	$(call layout_stage,detail_place)

# layout picture
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/placed.def -rd image=$@

# floorplan and scan targets
CHECK_FLOORPLAN = openroad -exit -no_splash -threads $(NUM_THREADS) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.odb
	CHECK_DEF=$(BUILD)/placed.def $(CHECK_FLOORPLAN)

check-floorplan-bad:
	@if CHECK_DEF=tests/cases/bad_floorplan.def $(CHECK_FLOORPLAN) > $(BUILD_ROOT)/bad_floorplan.log 2>&1; then \
		echo "the check passed a bad floorplan"; exit 1; \
	else \
		grep '^violation' $(BUILD_ROOT)/bad_floorplan.log; echo "the check failed the bad floorplan, as it must"; \
	fi

# constraints against the locked limits, on the placed layout
early: $(BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)

# equivalence with the RTL, of the placed, routed and synthesis netlists
# the placed and routed ones in functional mode, with scan_en held low and the scan outputs left off
EQUIV_DIR := $(BUILD)/equiv
.PHONY: equiv equiv-final equiv-synth

$(BUILD)/placed.v: $(BUILD)/placed.odb
	$(call layout_netlist,$<,$@,$(EQUIV_DIR)/placed_functional.v,scan_out)

equiv: $(BUILD)/placed.v
	$(call equiv_job,$(EQUIV_DIR)/placed,$(EQUIV_DIR)/placed_functional.v,$(BUILD)/synth/hints,scan_out,scan_en=0)
	$(call prove_equal,$(EQUIV_DIR)/placed)

# the final stage writes final.odb with its DEF
$(EQUIV_DIR)/final_functional.v: $(BUILD)/final/$(TOP).def
	$(call layout_netlist,$(BUILD)/final.odb,,$@,scan_out)

equiv-final: $(EQUIV_DIR)/final_functional.v
	$(call equiv_job,$(EQUIV_DIR)/final,$<,$(BUILD)/synth/hints,scan_out,scan_en=0)
	$(call prove_equal,$(EQUIV_DIR)/final)

equiv-synth: $(NETLIST)
	$(call equiv_job,$(EQUIV_DIR)/synth,$(NETLIST),$(BUILD)/synth/hints)
	$(call prove_equal,$(EQUIV_DIR)/synth)

# project checks
.PHONY: check signoff
check:
	scripts/check.sh

signoff:
	scripts/signoff.sh

# layout, clock tree to GDS
# routing runs on more threads than the other stages; private keeps that from the stages before it
ROUTE_THREADS ?= 8
FINAL := $(BUILD)/final
LATE_COMMON := $(FLOW_COMMON) flow/corners.tcl $(SHIFT_SDC)
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(patsubst %,$(PLATFORM)/lef/%.lef,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route final gds views
cts: $(BUILD)/cts_repaired.odb
route: $(BUILD)/routed.odb
final: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds
views: $(FINAL)/$(TOP)_slow.lib $(FINAL)/$(TOP)_typical.lib $(FINAL)/$(TOP)_fast.lib $(FINAL)/$(TOP).lef

$(BUILD)/cts.odb: $(call output_stamp,placed.odb) $(call source_stamps,flow/cts.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,cts)

$(BUILD)/cts_repaired.odb: $(call output_stamp,cts.odb) $(call source_stamps,flow/cts_repair.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,cts_repair)

$(BUILD)/global_route.odb: $(call output_stamp,cts_repaired.odb) $(call source_stamps,flow/global_route.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,global_route)

$(BUILD)/routed.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(BUILD)/routed.odb: $(call output_stamp,global_route.odb) $(call source_stamps,flow/detail_route.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,detail_route)

$(FINAL)/$(TOP).def: $(call output_stamp,routed.odb) $(call source_stamps,flow/final.tcl flow/integration_checks.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,final)

$(FINAL)/$(TOP).gds: $(call output_stamp,final/$(TOP).def) $(call source_stamps,flow/merge_gds.py)
	klayout -zz -r flow/merge_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(FINAL)/$(TOP).def \
		-rd top_name=$(TOP) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fake.*' \
		-rd gds_file=$@ > $(BUILD)/logs/merge_gds.log 2>&1 || { tail -20 $(BUILD)/logs/merge_gds.log; exit 1; }

# routed design, and the same with the gcells over the router's adjusted capacity
.PHONY: routed-pictures
routed-pictures: $(FINAL)/$(TOP).png $(FINAL)/congestion.png

$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd image=$@

$(FINAL)/congestion.png: $(FINAL)/$(TOP).def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd congestion=$(BUILD)/congestion.rpt -rd image=$@

# hand-off timing models and abstract; the slow session also writes the LEF
$(FINAL)/$(TOP)_%.lib: $(call output_stamp,final/$(TOP).def) $(call source_stamps,flow/views.tcl $(FLOW_COMMON) $(FUNC_SDC))
	VIEW_CORNER=$* $(call layout_stage,views,views_$*)

$(FINAL)/$(TOP).lef: $(FINAL)/$(TOP)_slow.lib ;

# own checks: scan shift, four-state reset, idle power ratio and Vt mix
CHECKS := $(BUILD)/checks
ROUTED_NETLIST := $(FINAL)/$(TOP).v
CELL_MODELS := $(PLATFORM)/verilog/stdcell
MACRO_MODELS := $(wildcard macros/*.sv)
POWER_LIB_DIR := $(PLATFORM)/lib/NLDM
POWER_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(POWER_LIB_DIR)/asap7sc7p5t_, \
	AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
	SIMPLE_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)) \
	$(patsubst %,$(POWER_LIB_DIR)/%.lib,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28)
SLVT_LIMIT_PCT := 28
IDLE_POWER_LIMIT_PCT := 15

.PHONY: own-checks scan-shift scan-shift-routed scan-shift-bad four-state four-state-routed four-state-bad \
	power-ratio power-ratio-bad vt-mix vt-mix-bad
own-checks: scan-shift-routed four-state-routed power-ratio vt-mix

$(ROUTED_NETLIST): $(FINAL)/$(TOP).def ;

# the kit ships models for RVT alone; the LVT and SLVT cells behave the same under their own names
$(CHECKS)/cells.f: $(wildcard $(CELL_MODELS)/*.v) $(MACRO_MODELS)
	@mkdir -p $(CHECKS)/cells
	for model in $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
		for vt in L SL; do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(CHECKS)/cells/$$(basename $$model | sed s/_RVT_/_$${vt}VT_/); \
		done; \
	done
	ls $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v $(CHECKS)/cells/*.v $(MACRO_MODELS) > $@

$(CHECKS)/bench.f: $(call source_stamps,design.json)
	@mkdir -p $(dir $@)
	python3 -c 'import json; b = json.load(open("design.json"))["bench"]; print("\n".join(["+incdir+" + i for i in b["inc"]] + b["files"]))' > $@

# scan shift
scan-shift: $(BUILD)/placed.v $(CHECKS)/cells.f
	echo $< | cat $(CHECKS)/cells.f - > $(CHECKS)/placed.f
	$(call scan_shift_run,$(CHECKS)/placed.f,$(BUILD)/scan_chains.rpt,$(CHECKS)/scan_shift_placed.log) \
		|| { grep '^scan shift' $(CHECKS)/scan_shift_placed.log; exit 1; }
	grep '^scan shift: [0-9]* of' $(CHECKS)/scan_shift_placed.log

scan-shift-routed: $(ROUTED_NETLIST) $(CHECKS)/cells.f
	echo $< | cat $(CHECKS)/cells.f - > $(CHECKS)/routed.f
	$(call scan_shift_run,$(CHECKS)/routed.f,$(BUILD)/scan_chains.rpt,$(CHECKS)/scan_shift_routed.log) \
		|| { grep '^scan shift' $(CHECKS)/scan_shift_routed.log; exit 1; }
	grep '^scan shift: [0-9]* of' $(CHECKS)/scan_shift_routed.log

scan-shift-bad: $(BUILD)/placed.v $(CHECKS)/cells.f
	sed -f tests/cases/scan_shift/broken_link.sed $< > $(CHECKS)/broken_link.v
	! cmp -s $< $(CHECKS)/broken_link.v
	echo $(CHECKS)/broken_link.v | cat $(CHECKS)/cells.f - > $(CHECKS)/broken_link.f
	@if $(call scan_shift_run,$(CHECKS)/broken_link.f,$(BUILD)/scan_chains.rpt,$(CHECKS)/scan_shift_bad.log); then \
		echo "the check passed a broken chain"; exit 1; \
	else \
		grep '^scan shift: [0-9]* of\|gives' $(CHECKS)/scan_shift_bad.log; echo "the check failed the broken chain, as it must"; \
	fi

# four-state reset, RTL and netlist
four-state: $(BUILD)/synth/rtl.f $(BUILD)/placed.v $(CHECKS)/cells.f
	cat $(CHECKS)/cells.f $(BUILD)/synth/rtl.f > $(CHECKS)/rtl.f
	$(call four_state_run,$(CHECKS)/rtl.f,rtl,$(CHECKS)/four_state_rtl.log) || { grep '^four-state' $(CHECKS)/four_state_rtl.log; exit 1; }
	grep '^four-state rtl' $(CHECKS)/four_state_rtl.log
	echo $(BUILD)/placed.v | cat $(CHECKS)/cells.f - > $(CHECKS)/placed.f
	$(call four_state_run,$(CHECKS)/placed.f,placed,$(CHECKS)/four_state_placed.log) \
		|| { grep '^four-state' $(CHECKS)/four_state_placed.log; exit 1; }
	grep '^four-state placed' $(CHECKS)/four_state_placed.log

four-state-routed: $(ROUTED_NETLIST) $(CHECKS)/cells.f
	echo $< | cat $(CHECKS)/cells.f - > $(CHECKS)/routed.f
	$(call four_state_run,$(CHECKS)/routed.f,routed,$(CHECKS)/four_state_routed.log) \
		|| { grep '^four-state' $(CHECKS)/four_state_routed.log; exit 1; }
	grep '^four-state routed' $(CHECKS)/four_state_routed.log

four-state-bad: $(BUILD)/synth/rtl.f $(CHECKS)/cells.f
	rm -rf $(CHECKS)/no_reset && mkdir -p $(CHECKS)/no_reset
	cp -r rtl $(CHECKS)/no_reset/
	patch -s -d $(CHECKS)/no_reset -p1 < tests/cases/four_state/output_buffer_no_reset.patch
	sed 's|^rtl/|$(CHECKS)/no_reset/rtl/|' $(BUILD)/synth/rtl.f | cat $(CHECKS)/cells.f - > $(CHECKS)/no_reset.f
	@if $(call four_state_run,$(CHECKS)/no_reset.f,no-reset,$(CHECKS)/four_state_bad.log); then \
		echo "the check passed an output buffer without reset"; exit 1; \
	else \
		grep '^four-state' $(CHECKS)/four_state_bad.log; echo "the check failed the output buffer without reset, as it must"; \
	fi

# idle power ratio, on the routed netlist with its parasitics
$(CHECKS)/workload_rtl.log: $(BUILD)/synth/rtl.f $(CHECKS)/bench.f $(CHECKS)/cells.f
	cat $(CHECKS)/cells.f $(BUILD)/synth/rtl.f > $(CHECKS)/rtl.f
	$(call workload_rtl_run,$(CHECKS)/rtl.f,$(CHECKS)/bench.f,$@.part) || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(CHECKS)/windows.vcd: $(ROUTED_NETLIST) $(CHECKS)/workload_rtl.log $(CHECKS)/bench.f $(CHECKS)/cells.f scripts/power_dump.sv
	echo $< | cat $(CHECKS)/cells.f - > $(CHECKS)/routed.f
	$(call workload_netlist_run,$(CHECKS)/routed.f,$(CHECKS)/bench.f,$$(python3 scripts/power_windows.py --log $(CHECKS)/workload_rtl.log --plusargs),$@.part,$(CHECKS)/workload_routed.log) \
		|| { tail -20 $(CHECKS)/workload_routed.log; exit 1; }
	mv $@.part $@

POWER_RUN = TOP=$(TOP) POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(ROUTED_NETLIST) POWER_SDC=$(FUNC_SDC) \
	POWER_SPEF=$(wildcard $(FINAL)/$(TOP)_slow.spef) POWER_SCOPE=kahala_sched_tb/dut POWER_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) \
	sta -no_splash -threads $(NUM_THREADS) -exit scripts/power_ratio.tcl

power-ratio: $(CHECKS)/windows.vcd
	python3 scripts/power_windows.py --log $(CHECKS)/workload_routed.log --vcd $< --full $(CHECKS)/full.vcd --idle $(CHECKS)/idle.vcd
	mkdir -p $(CHECKS)/power
	POWER_OUTPUT=$(CHECKS)/power POWER_FULL_VCD=$(CHECKS)/full.vcd POWER_IDLE_VCD=$(CHECKS)/idle.vcd $(POWER_RUN) \
		> $(CHECKS)/power_ratio.log 2>&1 || { grep '^power ratio' $(CHECKS)/power_ratio.log; tail -5 $(CHECKS)/power_ratio.log; exit 1; }
	grep '^power ratio' $(CHECKS)/power_ratio.log

power-ratio-bad: $(CHECKS)/windows.vcd
	sed -f tests/cases/power_ratio/idle_at_full_load.sed $(CHECKS)/workload_routed.log > $(CHECKS)/workload_bad.log
	python3 scripts/power_windows.py --log $(CHECKS)/workload_bad.log --vcd $< --full $(CHECKS)/bad_full.vcd \
		--idle $(CHECKS)/bad_idle.vcd
	mkdir -p $(CHECKS)/power_bad
	@if POWER_OUTPUT=$(CHECKS)/power_bad POWER_FULL_VCD=$(CHECKS)/bad_full.vcd POWER_IDLE_VCD=$(CHECKS)/bad_idle.vcd $(POWER_RUN) \
		> $(CHECKS)/power_ratio_bad.log 2>&1; then \
		grep '^power ratio' $(CHECKS)/power_ratio_bad.log; echo "the check passed an idle window at full load"; exit 1; \
	else \
		grep '^power ratio' $(CHECKS)/power_ratio_bad.log; echo "the check failed an idle window at full load, as it must"; \
	fi

# Vt mix of the final layout
vt-mix: $(FINAL)/$(TOP).def
	tclsh scripts/vt_mix.tcl $< $(SLVT_LIMIT_PCT)

vt-mix-bad:
	@if tclsh scripts/vt_mix.tcl tests/cases/vt_mix/too_many_slvt.def $(SLVT_LIMIT_PCT); then \
		echo "the check passed too many SLVT cells"; exit 1; \
	else \
		echo "the check failed too many SLVT cells, as it must"; \
	fi

# phase latency bound
# the bound checker reaches inside the design, so it is bound in through the simulator's own list and stays out of
# design.json, whose bench also runs on the netlists
BENCH_LIST := tb/kahala_sched_tb.f
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SEEDS ?= 1 2
LATENCY_LOGS := $(CHECKS)/latency

.PHONY: latency-bound latency-bound-bad
latency-bound:
	@mkdir -p $(LATENCY_LOGS)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		for seed in $(BENCH_SEEDS); do \
			log=$(LATENCY_LOGS)/$${run#+test=}_$$seed.log; \
			if $(call simulate,$(BENCH_LIST),kahala_sched_tb,$$seed) $$run +seed=$$seed > $$log 2>&1 \
				&& grep -q '^BENCH PASS' $$log; then \
				echo "$$run +seed=$$seed: $$(grep '^latency bound' $$log)"; \
			else \
				grep -m 3 'latency bound\|^BENCH' $$log; echo "$$run +seed=$$seed failed, see $$log"; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

latency-bound-bad:
	@mkdir -p $(LATENCY_LOGS)
	@if $(call simulate,$(BENCH_LIST),kahala_sched_tb,1) +test=workload +latency_bound=4 > $(LATENCY_LOGS)/bound_4.log 2>&1; then \
		echo "the bench passed a latency bound of 4 cycles"; exit 1; \
	elif grep -q 'latency bound: rail [0-9]* has no valid descriptor' $(LATENCY_LOGS)/bound_4.log; then \
		grep -m 2 'latency bound: rail' $(LATENCY_LOGS)/bound_4.log; grep '^latency bound' $(LATENCY_LOGS)/bound_4.log; \
		echo "the bench failed a latency bound of 4 cycles, as it must"; \
	else \
		tail -20 $(LATENCY_LOGS)/bound_4.log; echo "the bench failed a latency bound of 4 cycles, but not on the bound"; exit 1; \
	fi

# hold-repair cells of the final layout, by the end that each serves and the repair pass that added it
.PHONY: hold-cells
hold-cells: $(FINAL)/$(TOP).def
	mkdir -p $(CHECKS)
	HOLD_REPORT=$(CHECKS)/hold_cells.rpt $(call layout_script,scripts/hold_cells.tcl,$(CHECKS)/hold_cells.log)
	cat $(CHECKS)/hold_cells.rpt

# detour of the crossbar's nets against their pin boxes, and their layers
.PHONY: crossbar-detour
crossbar-detour: $(FINAL)/$(TOP).def
	mkdir -p $(CHECKS)
	DETOUR_DB=$(BUILD)/final.odb DETOUR_PATTERN='u_crossbar* g_bank*rd_data*' \
		$(call layout_script,scripts/crossbar_detour.tcl,$(CHECKS)/crossbar_detour.log)
	grep '^crossbar\|^longest\|^nets\|^layer' $(CHECKS)/crossbar_detour.log > $(CHECKS)/crossbar_detour.rpt
	cat $(CHECKS)/crossbar_detour.rpt

# functional ECOs on the routed base layout
# each revision patches its own copy of the sources and starts from the base's final database, so that either
# can ship without the other
ECOS := eco1 eco2
ECO_SOURCES := $(shell find rtl model tb macros doc constraints -type f) design.json

.PHONY: $(ECOS) $(addprefix equiv-,$(ECOS)) $(addprefix scan-shift-,$(ECOS)) $(addprefix power-ratio-,$(ECOS))

$(BUILD)/final.odb: $(FINAL)/$(TOP).def ;

define eco_rules
$(1): $(BUILD_ROOT)/$(1)/final/$(TOP).gds $(BUILD_ROOT)/$(1)/synth/$(TOP).v

$(BUILD_ROOT)/$(1)/stamps/%.sha: $(BUILD_ROOT)/$(1)/% FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$< | cmp -s - $$@ || sha256sum $$< > $$@

$(BUILD_ROOT)/$(1)/logs:
	mkdir -p $$@

# patched sources; the manifest is rewritten only when their content changes
$(BUILD_ROOT)/$(1)/src/manifest.sha: $(call source_stamps,eco/$(1).patch $(ECO_SOURCES))
	rm -rf $(BUILD_ROOT)/$(1)/src.new && mkdir -p $(BUILD_ROOT)/$(1)/src.new
	cp -r rtl model tb macros doc design.json constraints $(BUILD_ROOT)/$(1)/src.new/
	patch -s -p1 -d $(BUILD_ROOT)/$(1)/src.new < eco/$(1).patch
	cd $(BUILD_ROOT)/$(1)/src.new && find . -type f | LC_ALL=C sort | xargs sha256sum > ../manifest.new
	if cmp -s $(BUILD_ROOT)/$(1)/manifest.new $$@; then \
		rm -rf $(BUILD_ROOT)/$(1)/src.new $(BUILD_ROOT)/$(1)/manifest.new; \
	else \
		rm -rf $(BUILD_ROOT)/$(1)/src && mv $(BUILD_ROOT)/$(1)/src.new $(BUILD_ROOT)/$(1)/src \
			&& mv $(BUILD_ROOT)/$(1)/manifest.new $$@; \
	fi

# the copy's design file, with paths from the repository root
$(BUILD_ROOT)/$(1)/design.json: $(BUILD_ROOT)/$(1)/src/manifest.sha scripts/eco_design.py
	python3 scripts/eco_design.py $(BUILD_ROOT)/$(1)/src --output $$@

$(BUILD_ROOT)/$(1)/synth/rtl.f: $(BUILD_ROOT)/$(1)/design.json
	mkdir -p $(BUILD_ROOT)/$(1)/synth
	python3 -c 'import json; d = json.load(open("$$<")); print("\n".join(["+incdir+" + i for i in d["inc"]] + d["files"]))' > $$@

# the copy is rewritten whenever any patched file changes, documents too, so synthesis follows the content of
# what it reads
$(BUILD_ROOT)/$(1)/synth/inputs.sha: $(BUILD_ROOT)/$(1)/synth/rtl.f
	{ cat $$<; sed -n 's/^+incdir+//p' $$< | xargs -I{} find {} -maxdepth 1 -type f | LC_ALL=C sort | xargs -r sha256sum; \
		grep -v '^+incdir+' $$< | xargs sha256sum; sha256sum $(BUILD_ROOT)/$(1)/src/$(FUNC_SDC); } > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(BUILD_ROOT)/$(1)/synth/$(TOP).v: $(BUILD_ROOT)/$(1)/synth/inputs.sha $(call source_stamps,tools/synth.tcl)
	$$(call synthesize,$(BUILD_ROOT)/$(1)/synth/rtl.f,$(BUILD_ROOT)/$(1)/src/$(FUNC_SDC),$(BUILD_ROOT)/$(1)/synth)

# the patch stage writes the routed database that the final stage reads
$(BUILD_ROOT)/$(1)/routed.odb: private BUILD = $(BUILD_ROOT)/$(1)
$(BUILD_ROOT)/$(1)/routed.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(BUILD_ROOT)/$(1)/routed.odb: $(call output_stamp,final.odb) \
		$(call source_stamps,flow/eco.tcl eco/$(1).tcl $(LATE_COMMON) $(FUNC_SDC)) | $(BUILD_ROOT)/$(1)/logs
	BASE_DIR=$(BUILD_ROOT)/$(TOP) ECO_EDITS=eco/$(1).tcl $$(call layout_stage,eco)

$(BUILD_ROOT)/$(1)/final/$(TOP).def: private BUILD = $(BUILD_ROOT)/$(1)
$(BUILD_ROOT)/$(1)/final/$(TOP).def: $(BUILD_ROOT)/$(1)/stamps/routed.odb.sha \
		$(call source_stamps,flow/final.tcl flow/integration_checks.tcl $(LATE_COMMON) $(FUNC_SDC))
	$$(call layout_stage,final)

$(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final/$(TOP).v: $(BUILD_ROOT)/$(1)/final/$(TOP).def ;

$(BUILD_ROOT)/$(1)/final/$(TOP).gds: $(BUILD_ROOT)/$(1)/stamps/final/$(TOP).def.sha $(call source_stamps,flow/merge_gds.py)
	klayout -zz -r flow/merge_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
		-rd def_file=$(BUILD_ROOT)/$(1)/final/$(TOP).def -rd top_name=$(TOP) -rd lef_files="$(GDS_LEFS)" \
		-rd gds_files="$(GDS_CELLS)" -rd allow_empty='fake.*' -rd gds_file=$$@ > $(BUILD_ROOT)/$(1)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(BUILD_ROOT)/$(1)/logs/merge_gds.log; exit 1; }

$(BUILD_ROOT)/$(1)/equiv/final_functional.v: $(BUILD_ROOT)/$(1)/final/$(TOP).def
	$$(call layout_netlist,$(BUILD_ROOT)/$(1)/final.odb,,$$@,scan_out)

equiv-$(1): private DESIGN_JSON = $(BUILD_ROOT)/$(1)/design.json
equiv-$(1): private RTL_FILES = $$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(BUILD_ROOT)/$(1)/design.json"))["files"]))')
# written edits keep the base's netlist around them, and synthesis of the patched RTL keeps the base's cells
# away from the change, so the patched synthesis's hints lead the proof from the patched RTL to the routed
# netlist (the base's hints fail at every changed point)
equiv-$(1): $(BUILD_ROOT)/$(1)/equiv/final_functional.v $(BUILD_ROOT)/$(1)/synth/$(TOP).v
	$$(call equiv_job,$(BUILD_ROOT)/$(1)/equiv/final,$$<,$(BUILD_ROOT)/$(1)/synth/hints,scan_out,scan_en=0)
	$$(call prove_equal,$(BUILD_ROOT)/$(1)/equiv/final)

# the chains as the patch stage left them
scan-shift-$(1): $(BUILD_ROOT)/$(1)/final/$(TOP).v $(CHECKS)/cells.f
	mkdir -p $(BUILD_ROOT)/$(1)/checks
	echo $$< | cat $(CHECKS)/cells.f - > $(BUILD_ROOT)/$(1)/checks/routed.f
	$$(call scan_shift_run,$(BUILD_ROOT)/$(1)/checks/routed.f,$(BUILD_ROOT)/$(1)/scan_chains.rpt,$(BUILD_ROOT)/$(1)/checks/scan_shift_routed.log) \
		|| { grep '^scan shift' $(BUILD_ROOT)/$(1)/checks/scan_shift_routed.log; exit 1; }
	grep '^scan shift: [0-9]* of' $(BUILD_ROOT)/$(1)/checks/scan_shift_routed.log

# idle power ratio of the revision, from its own bench's workload on its routed netlist
$(BUILD_ROOT)/$(1)/checks/bench.f: $(BUILD_ROOT)/$(1)/design.json
	mkdir -p $$(dir $$@)
	python3 -c 'import json; b = json.load(open("$$<"))["bench"]; print("\n".join(["+incdir+" + i for i in b["inc"]] + b["files"]))' > $$@

$(BUILD_ROOT)/$(1)/checks/workload_rtl.log: $(BUILD_ROOT)/$(1)/synth/rtl.f $(BUILD_ROOT)/$(1)/checks/bench.f $(CHECKS)/cells.f
	cat $(CHECKS)/cells.f $(BUILD_ROOT)/$(1)/synth/rtl.f > $(BUILD_ROOT)/$(1)/checks/rtl.f
	$$(call workload_rtl_run,$(BUILD_ROOT)/$(1)/checks/rtl.f,$(BUILD_ROOT)/$(1)/checks/bench.f,$$@.part) || { tail -20 $$@.part; exit 1; }
	mv $$@.part $$@

$(BUILD_ROOT)/$(1)/checks/windows.vcd: $(BUILD_ROOT)/$(1)/final/$(TOP).v $(BUILD_ROOT)/$(1)/checks/workload_rtl.log \
		$(BUILD_ROOT)/$(1)/checks/bench.f $(CHECKS)/cells.f scripts/power_dump.sv
	echo $$< | cat $(CHECKS)/cells.f - > $(BUILD_ROOT)/$(1)/checks/routed.f
	$$(call workload_netlist_run,$(BUILD_ROOT)/$(1)/checks/routed.f,$(BUILD_ROOT)/$(1)/checks/bench.f,$$$$(python3 scripts/power_windows.py \
		--log $(BUILD_ROOT)/$(1)/checks/workload_rtl.log --plusargs),$$@.part,$(BUILD_ROOT)/$(1)/checks/workload_routed.log) \
		|| { tail -20 $(BUILD_ROOT)/$(1)/checks/workload_routed.log; exit 1; }
	mv $$@.part $$@

power-ratio-$(1): private ECO_CHECKS = $(BUILD_ROOT)/$(1)/checks
power-ratio-$(1): $(BUILD_ROOT)/$(1)/checks/windows.vcd
	python3 scripts/power_windows.py --log $$(ECO_CHECKS)/workload_routed.log --vcd $$< --full $$(ECO_CHECKS)/full.vcd \
		--idle $$(ECO_CHECKS)/idle.vcd
	mkdir -p $$(ECO_CHECKS)/power
	POWER_OUTPUT=$$(ECO_CHECKS)/power POWER_FULL_VCD=$$(ECO_CHECKS)/full.vcd POWER_IDLE_VCD=$$(ECO_CHECKS)/idle.vcd \
		TOP=$(TOP) POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(BUILD_ROOT)/$(1)/final/$(TOP).v POWER_SDC=$(BUILD_ROOT)/$(1)/src/$(FUNC_SDC) \
		POWER_SPEF=$(BUILD_ROOT)/$(1)/final/$(TOP)_slow.spef POWER_SCOPE=kahala_sched_tb/dut POWER_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) \
		sta -no_splash -threads $(NUM_THREADS) -exit scripts/power_ratio.tcl > $$(ECO_CHECKS)/power_ratio.log 2>&1 \
		|| { grep '^power ratio' $$(ECO_CHECKS)/power_ratio.log; tail -5 $$(ECO_CHECKS)/power_ratio.log; exit 1; }
	grep '^power ratio' $$(ECO_CHECKS)/power_ratio.log
endef

$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))

# views of each ECO revision, as of the base
define eco_view_rules
$(BUILD_ROOT)/$(1)/final/$(TOP)_%.lib: private BUILD = $(BUILD_ROOT)/$(1)
$(BUILD_ROOT)/$(1)/final/$(TOP)_%.lib: $(BUILD_ROOT)/$(1)/stamps/final/$(TOP).def.sha $(call source_stamps,flow/views.tcl $(FLOW_COMMON) $(FUNC_SDC))
	VIEW_CORNER=$$* $$(call layout_stage,views,views_$$*)

$(BUILD_ROOT)/$(1)/final/$(TOP).lef: $(BUILD_ROOT)/$(1)/final/$(TOP)_slow.lib ;
endef

$(foreach eco,$(ECOS),$(eval $(call eco_view_rules,$(eco))))

# hand-off views, one folder a revision under build/handoff
# the kit has one set of extraction rules, so the parasitics are the same file at each corner
HANDOFF := $(BUILD_ROOT)/handoff
VIEW_CORNERS := slow typical fast

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(2)/final/$(TOP).gds $(2)/final/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(2)/final/$(TOP)_$(corner).lib)
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final/$(TOP).gds $(2)/final/$(TOP).lef $(2)/final/$(TOP).v $(2)/final/$(TOP)_func.sdc $(2)/final/$(TOP)_shift.sdc \
		$(2)/scan_chains.rpt \
		$(foreach corner,$(VIEW_CORNERS),$(2)/final/$(TOP)_$(corner).lib) $(HANDOFF)/$(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(2)/final/$(TOP)_$(if $(filter typical,$(corner)),slow,$(corner)).spef $(HANDOFF)/$(1)/$(TOP)_$(corner).spef;)
	ls -l $(HANDOFF)/$(1)
endef

$(eval $(call handoff_rules,base,$(BUILD)))
$(foreach eco,$(ECOS),$(eval $(call handoff_rules,$(eco),$(BUILD_ROOT)/$(eco))))

.PHONY: handoff
handoff: handoff-base $(addprefix handoff-,$(ECOS))
