SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Aggregates that each level adds to
FLOW_TARGETS :=
CHECK_TARGETS :=
EARLY_TARGETS :=
CLEAN_TARGETS :=

.PHONY: all clean FORCE
all:

# CONTENT STAMPS
# Stages depend on the stamps of their inputs. A stamp is rewritten only when
# the file's content changes, so a touched but unchanged file redoes nothing.
stamps = $(addprefix $(BUILD)/stamps/,$(addsuffix .md5,$(1)))

$(BUILD)/stamps/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

FORCE:

# One command line of an openroad stage, for an environment prefix.
openroad_stage_line = BUILD_DIR=$(2) $(OPENROAD) $(1) > $(2)/logs/$(3).log 2>&1 || { tail -20 $(2)/logs/$(3).log; exit 1; }

# Runs an openroad stage: $(1) script, $(2) build folder, $(3) log name.
define openroad_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "openroad $(1) > $(2)/logs/$(3).log"
	@BUILD_DIR=$(2) $(OPENROAD) $(1) > $(2)/logs/$(3).log 2>&1 || \
	  { tail -20 $(2)/logs/$(3).log; exit 1; }
endef

# SLICE
SLICE := $(BUILD)/flow-slice
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lfnst_slice.json"))["files"]))')
SLICE_SETUP := flow/slice/settings.tcl flow/common/load.tcl
SLICE_TIMING := flow/common/timing.tcl constraints/lfnst_slice.sdc
SLICE_SYNTH_REPORT := $(SLICE)/orfs/reports/asap7/lfnst_slice/base/synth_stat.txt

# ORFS synthesis of the slice: $(1) work folder, $(2) Verilog files.
SLICE_ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/slice/config.mk) WORK_HOME=$(abspath $(1)) \
  VERILOG_FILES="$(abspath $(2))" NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
  $(abspath $(1))/results/asap7/lfnst_slice/base/1_2_yosys.v

.PHONY: slice-synth slice-trial slice-floorplan slice-place slice-views check-floorplan slice-early slice-image clean-slice

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_5_gates.odb
slice-place: $(SLICE)/3_3_place.odb
slice-views: $(SLICE)/views/lfnst_slice.lef $(SLICE)/views/lfnst_slice_slow.lib $(SLICE)/views/lfnst_slice_fast.lib

$(SLICE)/1_synth.v: $(call stamps,$(SLICE_RTL) flow/slice/config.mk flow/common/synth_summary.py)
	rm -rf $(SLICE)/orfs
	mkdir -p $(SLICE)
	$(call SLICE_ORFS_SYNTH,$(SLICE)/orfs,$(SLICE_RTL)) > $(SLICE)/synth.log 2>&1 || { tail -20 $(SLICE)/synth.log; exit 1; }
	cp $(SLICE)/orfs/results/asap7/lfnst_slice/base/1_2_yosys.v $@
	python3 flow/common/synth_summary.py $(SLICE_SYNTH_REPORT) | tee $(SLICE)/synth_summary.txt

# The trial at 12 columns reads a run-time copy of the package.
SLICE_PACKAGE := $(filter %/lfnst_pkg.sv,$(SLICE_RTL))

$(SLICE)/c12/lfnst_pkg.sv: $(call stamps,$(SLICE_PACKAGE))
	@mkdir -p $(@D)
	sed 's/COLUMNS = 16;/COLUMNS = 12;/' $(SLICE_PACKAGE) > $@
	grep -q 'COLUMNS = 12;' $@

$(SLICE)/c12/1_synth.v: $(call stamps,$(SLICE)/c12/lfnst_pkg.sv $(SLICE_RTL) flow/slice/config.mk)
	rm -rf $(SLICE)/c12/orfs
	mkdir -p $(SLICE)/c12
	$(call SLICE_ORFS_SYNTH,$(SLICE)/c12/orfs,$(patsubst $(SLICE_PACKAGE),$(SLICE)/c12/lfnst_pkg.sv,$(SLICE_RTL))) \
	  > $(SLICE)/c12/synth.log 2>&1 || { tail -20 $(SLICE)/c12/synth.log; exit 1; }
	cp $(SLICE)/c12/orfs/results/asap7/lfnst_slice/base/1_2_yosys.v $@

slice-trial: $(SLICE)/1_synth.v $(SLICE)/c12/1_synth.v
	@echo "COLUMNS 16"; python3 flow/common/synth_summary.py $(SLICE_SYNTH_REPORT)
	@echo "COLUMNS 12"; python3 flow/common/synth_summary.py $(SLICE)/c12/orfs/reports/asap7/lfnst_slice/base/synth_stat.txt

$(SLICE)/2_1_floorplan.odb: $(call stamps,flow/slice/floorplan.tcl flow/common/read_lef.tcl $(SLICE_SETUP) $(SLICE)/1_synth.v)
	$(call openroad_stage,flow/slice/floorplan.tcl,$(SLICE),2_1_floorplan)

$(SLICE)/2_2_macros.odb: $(call stamps,flow/slice/macros.tcl flow/slice/pins.tcl flow/common/query.tcl $(SLICE_SETUP) $(SLICE)/2_1_floorplan.odb)
	$(call openroad_stage,flow/slice/macros.tcl,$(SLICE),2_2_macros)

$(SLICE)/2_3_pdn.odb: $(call stamps,flow/slice/pdn.tcl $(SLICE_SETUP) $(SLICE)/2_2_macros.odb)
	$(call openroad_stage,flow/slice/pdn.tcl,$(SLICE),2_3_pdn)

$(SLICE)/2_4_scan.odb: $(call stamps,flow/slice/scan.tcl $(SLICE_SETUP) $(SLICE)/2_3_pdn.odb)
	$(call openroad_stage,flow/slice/scan.tcl,$(SLICE),2_4_scan)

$(SLICE)/2_5_gates.odb: $(call stamps,flow/slice/gates.tcl $(SLICE_SETUP) $(SLICE)/2_4_scan.odb)
	$(call openroad_stage,flow/slice/gates.tcl,$(SLICE),2_5_gates)

$(SLICE)/3_1_gplace.odb: $(call stamps,flow/slice/global_place.tcl flow/slice/pins.tcl flow/common/query.tcl $(SLICE_SETUP) $(SLICE_TIMING) $(SLICE)/2_5_gates.odb)
	$(call openroad_stage,flow/slice/global_place.tcl,$(SLICE),3_1_gplace)

$(SLICE)/3_2_stitch.odb: $(call stamps,flow/slice/stitch.tcl $(SLICE_SETUP) $(SLICE)/3_1_gplace.odb)
	$(call openroad_stage,flow/slice/stitch.tcl,$(SLICE),3_2_stitch)

$(SLICE)/3_3_place.odb: $(call stamps,flow/slice/place.tcl $(SLICE_SETUP) $(SLICE_TIMING) $(SLICE)/3_2_stitch.odb)
	$(call openroad_stage,flow/slice/place.tcl,$(SLICE),3_3_place)

# Abstract and slow-corner Liberty of the placed slice, for the top.
$(SLICE)/views/lfnst_slice.lef $(SLICE)/views/lfnst_slice_slow.lib $(SLICE)/views/lfnst_slice_typ.lib $(SLICE)/views/lfnst_slice_fast.lib &: $(call stamps,flow/slice/views.tcl $(SLICE_SETUP) $(SLICE_TIMING) $(SLICE)/3_3_place.odb)
	$(call openroad_stage,flow/slice/views.tcl,$(SLICE),4_views_slow)
	LIB_CORNER=TT $(call openroad_stage_line,flow/slice/views.tcl,$(SLICE),4_views_typ)
	LIB_CORNER=FF $(call openroad_stage_line,flow/slice/views.tcl,$(SLICE),4_views_fast)

check-floorplan: $(SLICE)/3_3_place.odb
	openroad -python -exit scripts/check_floorplan.py --settings flow/slice/settings.tcl \
	  --start $(SLICE)/2_1_floorplan.odb --placed $(SLICE)/3_3_place.odb 2>&1 | tee $(SLICE)/reports/check_floorplan.txt
	grep -q '^FLOORPLAN PASS' $(SLICE)/reports/check_floorplan.txt

slice-early: $(SLICE)/3_3_place.odb
	signoff run signoff/lfnst_slice.toml --early $(SLICE)/3_3_place.odb --out $(SLICE)/early

slice-image: $(SLICE)/3_3_place.odb
	openroad -python -exit flow/common/layout_image.py $(SLICE)/3_3_place.odb $(SLICE)/reports/slice_placed.png

clean-slice:
	rm -rf $(SLICE)

FLOW_TARGETS += slice-place
CHECK_TARGETS += check-floorplan
EARLY_TARGETS += slice-early
CLEAN_TARGETS += clean-slice

# TOP
# The slice is a hard macro here, read through its abstract and Liberty view.
# Synthesis reads the slice's RTL too but keeps it a black box, so only the
# top's own sources and the slice views start a new run.
TOP := $(BUILD)/flow-top
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_OWN_RTL := $(filter-out rtl/slice/%,$(TOP_RTL)) $(filter rtl/slice/%_pkg.sv,$(TOP_RTL))
export SLICE_VIEWS ?= $(SLICE)/views
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/lfnst_slice.lef $(SLICE_VIEWS)/lfnst_slice_slow.lib $(SLICE_VIEWS)/lfnst_slice_typ.lib $(SLICE_VIEWS)/lfnst_slice_fast.lib
TOP_SETUP := flow/top/settings.tcl flow/common/load.tcl
TOP_TIMING := flow/common/timing.tcl constraints/lfnst_top.sdc
TOP_SYNTH_REPORT := $(TOP)/orfs/reports/asap7/lfnst_top/base/synth_stat.txt

.PHONY: top-synth top-floorplan top-pdn top-place top-bumps check-floorplan-top top-early top-image clean-top

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-place: $(TOP)/3_1_place.odb

$(TOP)/1_synth.v: $(call stamps,$(TOP_OWN_RTL) flow/top/config.mk constraints/lfnst_top.sdc $(TOP_SLICE_VIEWS))
	rm -rf $(TOP)/orfs
	mkdir -p $(TOP)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
	  YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
	  $(abspath $(TOP)/orfs)/results/asap7/lfnst_top/base/1_2_yosys.v \
	  > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }
	cp $(TOP)/orfs/results/asap7/lfnst_top/base/1_2_yosys.v $@
	python3 flow/common/synth_summary.py $(TOP_SYNTH_REPORT) | tee $(TOP)/synth_summary.txt

$(TOP)/2_1_floorplan.odb: $(call stamps,flow/top/floorplan.tcl flow/common/read_lef.tcl flow/common/query.tcl $(TOP_SETUP) $(TOP_SLICE_VIEWS) $(TOP)/1_synth.v)
	$(call openroad_stage,flow/top/floorplan.tcl,$(TOP),2_1_floorplan)
	@grep -E '^(slice|die|band) ' $(TOP)/logs/2_1_floorplan.log

$(TOP)/2_2_pdn.odb: $(call stamps,flow/top/pdn.tcl $(TOP_SETUP) $(TOP)/2_1_floorplan.odb)
	$(call openroad_stage,flow/top/pdn.tcl,$(TOP),2_2_pdn)

$(TOP)/3_1_place.odb: $(call stamps,flow/top/place.tcl $(TOP_SETUP) $(TOP_TIMING) $(TOP_SLICE_VIEWS) $(TOP)/2_2_pdn.odb)
	$(call openroad_stage,flow/top/place.tcl,$(TOP),3_1_place)
	@grep -E '^3_1_place: wns' $(TOP)/logs/3_1_place.log

# The bump feed points follow the M9 straps, so they are written from the grid
# and committed for sign-off's drop analysis.
top-bumps: $(TOP)/2_2_pdn.odb
	openroad -python -exit flow/top/bumps.py $(TOP)/2_2_pdn.odb signoff/lfnst_top.bumps.toml

check-floorplan-top: $(TOP)/3_1_place.odb
	openroad -python -exit scripts/check_floorplan_top.py $(TOP)/3_1_place.odb 2>&1 | tee $(TOP)/reports/check_floorplan.txt
	grep -q '^FLOORPLAN PASS' $(TOP)/reports/check_floorplan.txt

top-early: $(TOP)/3_1_place.odb
	signoff run signoff/lfnst_top.toml --early $(TOP)/3_1_place.odb -D slice_views=$(SLICE_VIEWS) --out $(TOP)/early

top-image: $(TOP)/3_1_place.odb
	openroad -python -exit flow/top/layout_image.py $(TOP)/3_1_place.odb $(TOP)/reports/top_placed.png

clean-top:
	rm -rf $(TOP)/orfs $(TOP)/logs $(TOP)/reports $(TOP)/early $(TOP)/*.odb $(TOP)/1_synth.v

FLOW_TARGETS += top-place
CHECK_TARGETS += check-floorplan-top
EARLY_TARGETS += top-early
CLEAN_TARGETS += clean-top

# AGGREGATES
all: $(FLOW_TARGETS)

# CI runs the function checks beside the flow. The flow goes to its own
# build folder with the quick placement, so that it never mixes with the full
# runs, and signoff gets the cores that the flow leaves free.
CI_BUILD := $(BUILD)/ci
SIGNOFF_CORES := 8
FAULTS := tests/faults

.PHONY: ci ci-function ci-flow ci-flow-targets model-check own-checks

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-function: model-check
	signoff run signoff/lfnst_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_BUILD)/signoff-top
	python3 scripts/reset_x.py --build $(CI_BUILD)/reset_x
	! python3 scripts/reset_x.py --fault $(FAULTS)/reset_x_recon_valid.patch --build $(CI_BUILD)/reset_x_fault
	! python3 scripts/vt_share.py $(FAULTS)/vt_share_bad.v
	! python3 scripts/vt_share.py $(FAULTS)/vt_share_syntax.v
	! python3 scripts/vt_share.py $(FAULTS)/vt_share_truncated.def

ci-flow:
	$(MAKE) --no-print-directory ci-flow-targets BUILD=$(CI_BUILD) SLICE_VIEWS=$(CI_BUILD)/flow-slice/views PLACE_QUICK=1

ci-flow-targets: $(FLOW_TARGETS) $(CHECK_TARGETS) $(EARLY_TARGETS)
	python3 scripts/vt_share.py $(SLICE)/1_synth.v
	python3 scripts/vt_share.py $(TOP)/1_synth.v

own-checks: $(CHECK_TARGETS)
	python3 scripts/reset_x.py
	python3 scripts/vt_share.py $(SLICE)/1_synth.v
	python3 scripts/vt_share.py $(TOP)/1_synth.v

clean: $(CLEAN_TARGETS)
	rm -rf $(BUILD)/stamps $(CI_BUILD)
