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

# equivalence with the RTL, of the placed netlist and of the synthesis netlist
# the placed one in functional mode, with scan_en held low and the scan outputs left off
EQUIV_DIR := $(BUILD)/equiv
.PHONY: equiv equiv-synth

$(BUILD)/placed.v: $(BUILD)/placed.odb
	$(call placed_netlist,$<,$@,$(EQUIV_DIR)/placed_functional.v,scan_out)

equiv: $(BUILD)/placed.v
	$(call equiv_job,$(EQUIV_DIR)/placed,$(EQUIV_DIR)/placed_functional.v,$(BUILD)/synth/hints,scan_out,scan_en=0)
	$(call prove_equal,$(EQUIV_DIR)/placed)

equiv-synth: $(NETLIST)
	$(call equiv_job,$(EQUIV_DIR)/synth,$(NETLIST),$(BUILD)/synth/hints)
	$(call prove_equal,$(EQUIV_DIR)/synth)

# project checks
.PHONY: check
check:
	scripts/check.sh
LATE_COMMON := $(FLOW_COMMON) flow/corners.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(patsubst %,$(PLATFORM)/lef/%.lef,fakeram_256x128 fakeregfile_128x64 fakeram7_64x28)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route final gds
cts: $(BUILD)/cts_repaired.odb
route: $(BUILD)/routed.odb
final: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds

$(BUILD)/cts.odb: $(call output_stamp,placed.odb) $(call source_stamps,flow/cts.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,cts)

$(BUILD)/cts_repaired.odb: $(call output_stamp,cts.odb) $(call source_stamps,flow/cts_repair.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,cts_repair)

$(BUILD)/global_route.odb: $(call output_stamp,cts_repaired.odb) $(call source_stamps,flow/global_route.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,global_route)

$(BUILD)/routed.odb: private NUM_THREADS = $(ROUTE_THREADS)
$(BUILD)/routed.odb: $(call output_stamp,global_route.odb) $(call source_stamps,flow/detail_route.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,detail_route)

$(FINAL)/$(TOP).def: $(call output_stamp,routed.odb) $(call source_stamps,flow/final.tcl $(LATE_COMMON) $(FUNC_SDC))
	$(call layout_stage,final)

$(FINAL)/$(TOP).gds: $(call output_stamp,final/$(TOP).def) $(call source_stamps,flow/merge_gds.py)
	klayout -zz -r flow/merge_gds.py -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd def_file=$(FINAL)/$(TOP).def \
		-rd top_name=$(TOP) -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_CELLS)" -rd allow_empty='fake.*' \
		-rd gds_file=$@ > $(BUILD)/logs/merge_gds.log 2>&1 || { tail -20 $(BUILD)/logs/merge_gds.log; exit 1; }
