SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build

# A routed database is kept when the post-route part of its session fails,
# so that its timing can still be read. The stage still runs again in whole.
.PRECIOUS: $(BUILD)/flow-slice/5_2_route.odb $(BUILD)/flow-top/5_2_route.odb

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

# A session that routes in detail takes 30 to 40 GB, so two of them cannot run
# side by side. Each waits for the build's route lock, which lets make -j run
# the levels and their ECOs beside each other.
ROUTE_LOCK = flock $(BUILD)/route.lock
openroad_route_line = BUILD_DIR=$(2) $(ROUTE_LOCK) $(OPENROAD) $(1) > $(2)/logs/$(3).log 2>&1 || { tail -20 $(2)/logs/$(3).log; exit 1; }

# Runs an openroad stage: $(1) script, $(2) build folder, $(3) log name.
define openroad_stage
	@mkdir -p $(2)/logs $(2)/reports
	@echo "openroad $(1) > $(2)/logs/$(3).log"
	@BUILD_DIR=$(2) $(OPENROAD) $(1) > $(2)/logs/$(3).log 2>&1 || \
	  { tail -20 $(2)/logs/$(3).log; exit 1; }
endef

# LEVELS
include flow/slice/rules.mk
include flow/top/rules.mk
include flow/eco/rules.mk
include flow/handoff.mk

# AGGREGATES
all: $(FLOW_TARGETS)

# CI runs the function checks beside the flow. The flow goes to its own
# build folder with the quick placement, so that it never mixes with the full
# runs, and signoff gets the cores that the flow leaves free.
CI_BUILD := $(BUILD)/ci
SIGNOFF_CORES := 8
FAULTS := tests/faults
SYNTH_UPDATE_FAULT := python3 flow/eco/synth_update.py --banned $(FAULTS)/eco_check_banned_cells.txt --netlist $(FAULTS)/synth_update.v
ECO_CHECK_FAULT := python3 scripts/eco_check.py --banned $(FAULTS)/eco_check_banned_cells.txt --base $(FAULTS)/eco_check_base.def

.PHONY: ci ci-function ci-flow ci-flow-targets model-check own-checks

ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-function: model-check
	signoff run signoff/lfnst_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_BUILD)/signoff-top
	python3 scripts/reset_x.py --build $(CI_BUILD)/reset_x
	{ python3 scripts/reset_x.py --fault $(FAULTS)/reset_x_recon_valid.patch --build $(CI_BUILD)/reset_x_fault || true; } \
	  | grep "RESET-X FAIL"
	! python3 scripts/vt_share.py $(FAULTS)/vt_share_bad.v
	! python3 scripts/vt_share.py $(FAULTS)/vt_share_syntax.v
	! python3 scripts/vt_share.py $(FAULTS)/vt_share_truncated.def
	$(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_good.def --changes $(FAULTS)/eco_check_good.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_banned.def --changes $(FAULTS)/eco_check_banned.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_changes.def --changes $(FAULTS)/eco_check_changes.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_good.def --changes $(FAULTS)/eco_check_truncated.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_truncated.def --changes $(FAULTS)/eco_check_good.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_good.def --changes $(FAULTS)/eco_check_unlisted.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_good.def --changes $(FAULTS)/eco_check_reason.csv
	! $(ECO_CHECK_FAULT) --eco $(FAULTS)/eco_check_good.def --changes $(FAULTS)/eco_check_empty.csv
	@mkdir -p $(CI_BUILD)
	$(SYNTH_UPDATE_FAULT) --classes $(FAULTS)/synth_update_classes.txt --out $(CI_BUILD)/synth_update.v
	grep -q "^  DFFHQNx1_ASAP7_75t_R " $(CI_BUILD)/synth_update.v
	! grep -q "^  AND2x2_ASAP7_75t_SL " $(CI_BUILD)/synth_update.v
	! $(SYNTH_UPDATE_FAULT) --classes $(FAULTS)/synth_update_bad_classes.txt --out $(CI_BUILD)/synth_update_bad.v

ci-flow:
	$(MAKE) --no-print-directory ci-flow-targets BUILD=$(CI_BUILD) SLICE_VIEWS=$(CI_BUILD)/flow-slice/views PLACE_QUICK=1

ci-flow-targets: $(FLOW_TARGETS) $(CHECK_TARGETS) $(EARLY_TARGETS)
	python3 scripts/vt_share.py $(SLICE)/1_synth.v
	python3 scripts/vt_share.py $(TOP)/1_synth.v

own-checks: $(CHECK_TARGETS)
	python3 scripts/reset_x.py
	python3 scripts/vt_share.py $(SLICE)/1_synth.v
	python3 scripts/vt_share.py $(TOP)/1_synth.v

# SCAN SHIFT
# A pattern is shifted through every chain of the placed slice, and of the top
# with each slice filled in from its own netlist. The slice is run again with
# one chain broken on purpose, which must fail on that chain. CI's quick
# placement has no chains worth shifting, so this runs only on the full
# placement.
SCAN_SLICE_DB ?= $(SLICE)/3_3_place.odb
SCAN_TOP_DB ?= $(TOP)/3_1_place.odb
SCAN_BUILD := $(BUILD)/checks/scan_shift

.PHONY: scan-shift
scan-shift: $(SCAN_SLICE_DB) $(SCAN_TOP_DB)
	python3 scripts/scan_shift.py --slice $(SCAN_SLICE_DB) --build $(SCAN_BUILD)/slice
	{ python3 scripts/scan_shift.py --slice $(SCAN_SLICE_DB) --fault open --build $(SCAN_BUILD)/slice_open || true; } \
	  | grep "never emerges"
	{ python3 scripts/scan_shift.py --slice $(SCAN_SLICE_DB) --fault enable --build $(SCAN_BUILD)/slice_enable || true; } \
	  | grep "never emerges"
	python3 scripts/scan_shift.py --slice $(SCAN_SLICE_DB) --top $(SCAN_TOP_DB) --build $(SCAN_BUILD)/top

# SIGN-OFF
# Every level from its sources to GDS, then the command and the project's own
# checks on the result. It takes hours and runs outside CI. A level that
# fails its sign-off run stops the target, so the misses are the next work.
# The top's levels check reads the slice's run from build/signoff, whatever
# build folder the flow used. It finds the slice's GDS among the files that
# the slice's run recorded by hash, and a run records only files inside the
# project, so the build folder must be build or a link under the project.
SIGNOFF_OUT := build/signoff
in_project = case "$(abspath $(1))" in $(CURDIR)/*) ;; *) echo "$(1) lies outside the project: the top's levels check cannot find its GDS; use a link under build/"; exit 1;; esac

.PHONY: signoff signoff-slice signoff-top signoff-eco-slice signoff-eco-top

signoff: signoff-slice signoff-top signoff-eco-slice signoff-eco-top scan-shift flat-timing scan-shift-eco flat-timing-eco own-checks
	python3 scripts/vt_share.py $(SLICE)/final.v
	python3 scripts/vt_share.py $(TOP)/final.v

signoff-slice: slice-final
	@$(call in_project,$(SLICE))
	signoff run signoff/lfnst_slice.toml -D slice=$(SLICE) --out $(SIGNOFF_OUT)/lfnst_slice

# The drop analysis feeds the top at the bump sites of the committed list,
# which must match the grid of the build being signed off.
signoff-top: top-gds
	openroad -python -exit flow/top/bumps.py $(TOP)/2_2_pdn.odb $(TOP)/reports/bumps.toml > $(TOP)/logs/bumps.log 2>&1
	cmp -s $(TOP)/reports/bumps.toml signoff/lfnst_top.bumps.toml || \
	  { echo "signoff/lfnst_top.bumps.toml does not match the grid of $(TOP): make top-bumps"; exit 1; }
	signoff run signoff/lfnst_top.toml -D slice_views=$(SLICE_VIEWS) -D top_build=$(TOP) --out $(SIGNOFF_OUT)/lfnst_top

# The ECO of each level on its signed-off database, after its post-route
# round, against the same limits with the updated kit's Liberty and
# extraction rules.
signoff-eco-slice: eco-slice
	signoff run signoff/lfnst_slice_eco.toml -D slice=$(SLICE) -D eco=$(ECO_SLICE_POST) -D kit_update=$(KIT_UPDATE) \
	  --out $(SIGNOFF_OUT)/lfnst_slice_eco

signoff-eco-top: eco-top
	signoff run signoff/lfnst_top_eco.toml -D top_build=$(TOP) -D eco=$(ECO_TOP_POST) -D eco_views=$(ECO_POST_VIEWS) \
	  -D kit_update=$(KIT_UPDATE) --out $(SIGNOFF_OUT)/lfnst_top_eco

clean: $(CLEAN_TARGETS)
	rm -rf $(BUILD)/stamps $(CI_BUILD)
