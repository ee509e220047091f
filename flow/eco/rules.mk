# KIT UPDATE
# The late kit update is derived from the installed kit at build time: the
# banned SLVT cells, Liberty without them, and M1 to M7 capacitance raised
# 10% in the layer RC and the extraction rules.
KIT_UPDATE := $(BUILD)/kit_update
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,banned_cells.txt banned_classes.txt setRC.tcl rcx_patterns.rules summary.txt lib/files.txt)
KIT_UPDATE_SOURCES := $(addprefix $(FLOW_HOME)/platforms/asap7/,setRC.tcl rcx_patterns.rules \
  $(foreach corner,SS TT FF,$(foreach library,AO_SLVT_$(corner)_nldm_211120.lib.gz INVBUF_SLVT_$(corner)_nldm_220122.lib.gz \
    OA_SLVT_$(corner)_nldm_211120.lib.gz SIMPLE_SLVT_$(corner)_nldm_211120.lib.gz SEQ_SLVT_$(corner)_nldm_220123.lib,lib/NLDM/asap7sc7p5t_$(library))))

.PHONY: kit-update eco-cost eco-cost-top

kit-update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: $(call stamps,flow/eco/kit_update.py) $(KIT_UPDATE_SOURCES)
	@mkdir -p $(KIT_UPDATE)
	python3 flow/eco/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(KIT_UPDATE) > $(KIT_UPDATE)/kit_update.log 2>&1 \
	  || { cat $(KIT_UPDATE)/kit_update.log; rm -f $(KIT_UPDATE_FILES); exit 1; }
	@head -1 $(KIT_UPDATE)/summary.txt

# Cost of the update on a routed level: timed with the kit, then with the
# banned cells swapped, the updated Liberty and parasitics extracted with
# the scaled rules. The slice's updated views are written from the swapped
# database and its new SPEF, and the top is timed on both sets of views.
# COST_DB, COST_SPEF and the COST_TOP_ names select another run's files.
COST_DB ?= $(SLICE)/final.odb
COST_SPEF ?= $(SLICE)/final.spef
COST_TOP_DB ?= $(TOP)/final.odb
COST_TOP_SPEF ?= $(TOP)/final.spef
COST_TOP_VIEWS ?= $(SLICE_VIEWS)
COST_OUT := $(BUILD)/eco_cost
COST_VIEWS := $(COST_OUT)/slice-views

# $(1) level, $(2) case, $(3) folder
cost_line = BUILD_DIR=$(COST_OUT)/$(3) COST_LEVEL=$(1) COST_CASE=$(2) KIT_UPDATE=$(KIT_UPDATE) SDC_MODE=func \
  $(OPENROAD) flow/eco/update_cost.tcl > $(COST_OUT)/$(3).log 2>&1 || { tail -20 $(COST_OUT)/$(3).log; exit 1; }

eco-cost: $(KIT_UPDATE_FILES)
	@mkdir -p $(COST_OUT) $(COST_VIEWS)/logs
	COST_DB=$(COST_DB) COST_SPEF=$(COST_SPEF) $(call cost_line,slice,base,slice-base)
	COST_DB=$(COST_OUT)/slice-base/swapped.odb $(call cost_line,slice,updated,slice-updated)
	ln -sf $(abspath $(COST_OUT))/slice-base/swapped.odb $(COST_VIEWS)/final.odb
	ln -sf $(abspath $(COST_OUT))/slice-updated/cost_updated.spef $(COST_VIEWS)/final.spef
	$(call openroad_stage_line,flow/slice/views.tcl,$(COST_VIEWS),4_views_slow)
	LIB_CORNER=FF $(call openroad_stage_line,flow/slice/views.tcl,$(COST_VIEWS),4_views_fast)
	@grep -h '^cost ' $(COST_OUT)/slice-base.log $(COST_OUT)/slice-updated.log
	python3 flow/eco/cost_compare.py $(COST_OUT)/slice-base/reports/cost_base.endpoints.csv \
	  $(COST_OUT)/slice-updated/reports/cost_updated.endpoints.csv | tee $(COST_OUT)/slice-compare.txt

eco-cost-top: $(KIT_UPDATE_FILES)
	@mkdir -p $(COST_OUT)
	@test -f $(COST_VIEWS)/views/lfnst_slice_fast.lib || { echo "make eco-cost first: no updated slice views"; exit 1; }
	SLICE_VIEWS=$(COST_TOP_VIEWS) COST_DB=$(COST_TOP_DB) COST_SPEF=$(COST_TOP_SPEF) $(call cost_line,top,base,top-base)
	SLICE_VIEWS=$(COST_TOP_VIEWS) COST_DB=$(COST_OUT)/top-base/swapped.odb $(call cost_line,top,updated,top-own)
	SLICE_VIEWS=$(COST_VIEWS)/views COST_DB=$(COST_OUT)/top-base/swapped.odb $(call cost_line,top,updated,top-updated)
	@grep -h '^cost ' $(COST_OUT)/top-base.log $(COST_OUT)/top-own.log $(COST_OUT)/top-updated.log
	for case in own updated; do python3 flow/eco/cost_compare.py $(COST_OUT)/top-base/reports/cost_base.endpoints.csv \
	  $(COST_OUT)/top-$$case/reports/cost_updated.endpoints.csv > $(COST_OUT)/top-$$case-compare.txt || exit 1; done
	@cat $(COST_OUT)/top-updated-compare.txt

# ECO
# The kit update on each level's routed database, as a stage of its own that
# reads the base databases and writes a new build folder. Each level's base
# wires are first extracted with the updated rules, in a session apart, and
# the slice's views from its ECO feed the top's. The ECO's detailed route takes
# about as much memory as the level's own route (34.3 GB for the slice, 39.3 GB
# for the top at four threads), so it waits for the route lock. The slice's
# route runs at the base routes' eight threads, and the top's at four, whose
# peak leaves no room for more.
ECO_SLICE := $(BUILD)/eco-slice
ECO_TOP := $(BUILD)/eco-top
ECO_VIEWS := $(ECO_SLICE)/views
ECO_SLICE_ROUTE_THREADS := 8
ECO_TOP_ROUTE_THREADS := 4
ECO_COMMON := flow/eco/eco.tcl flow/common/query.tcl $(KIT_UPDATE_FILES)

.PHONY: eco eco-slice eco-top

eco: eco-slice eco-top
eco-slice: $(ECO_SLICE)/final.gds $(ECO_VIEWS)/lfnst_slice.lef $(ECO_VIEWS)/lfnst_slice.gds $(ECO_SLICE)/reports/eco_check.txt \
  $(ECO_SLICE)/synth.v
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/reports/eco_check.txt $(ECO_TOP)/synth.v

# The base's synthesized netlist with each banned cell on its twin, which the
# ECO's sign-off reads as the synthesized netlist: the base's own holds cells
# that the updated Liberty lacks. $(1) base netlist, $(2) output.
ECO_SYNTH_INPUTS := flow/eco/synth_update.py $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/banned_classes.txt
eco_synth = @mkdir -p $(@D)/logs; python3 flow/eco/synth_update.py --banned $(KIT_UPDATE)/banned_cells.txt \
  --classes $(KIT_UPDATE)/banned_classes.txt --netlist $(1) --out $(2) > $(@D)/logs/eco_synth.log \
  || { cat $(@D)/logs/eco_synth.log; rm -f $(2); exit 1; }

$(ECO_SLICE)/synth.v: $(call stamps,$(ECO_SYNTH_INPUTS) $(SLICE)/1_synth.v)
	$(call eco_synth,$(SLICE)/1_synth.v,$@)

$(ECO_TOP)/synth.v: $(call stamps,$(ECO_SYNTH_INPUTS) $(TOP)/1_synth.v)
	$(call eco_synth,$(TOP)/1_synth.v,$@)

# Runs an ECO session: $(1) script, $(2) build folder, $(3) base database, $(4) log name.
eco_line = ECO_START=$(3) ECO_SPEF=$(2)/start.spef KIT_UPDATE=$(KIT_UPDATE) \
  $(call openroad_route_line,$(1),$(2),$(4))

# Checks an ECO's change list against the DEFs: $(1) base folder, $(2) ECO folder. It is a
# target of its own, so that a failed check leaves the ECO's database in place.
eco_check = python3 scripts/eco_check.py --banned $(KIT_UPDATE)/banned_cells.txt --base $(1)/final.def \
  --eco $(2)/final.def --changes $(2)/eco_changes.csv > $(2)/reports/eco_check.txt || { cat $(2)/reports/eco_check.txt; exit 1; }

# Streams an ECO's DEF as the base flows do: $(1) design, $(2) folder, $(3) LEF files, $(4) cell layouts.
define eco_gds
	@mkdir -p $(2)/gds $(2)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_KIT)/KLayout/asap7.lyt \
	  --output $(2)/gds/klayout.lyt --lef-files $(abspath $(3)) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(abspath $(4))" -rd seal_file= -rd out_file=$(2)/final.gds \
	  -rd tech_file=$(2)/gds/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(2)/logs/eco_gds.log 2>&1 || { tail -20 $(2)/logs/eco_gds.log; rm -f $(2)/final.gds; exit 1; }
endef

$(ECO_SLICE)/start.spef: $(call stamps,flow/eco/extract.tcl $(KIT_UPDATE)/rcx_patterns.rules $(SLICE)/final.odb)
	@mkdir -p $(ECO_SLICE)/logs
	ECO_START=$(SLICE)/final.odb KIT_UPDATE=$(KIT_UPDATE) $(call openroad_stage_line,flow/eco/extract.tcl,$(ECO_SLICE),eco_extract)

$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef $(ECO_SLICE)/eco_changes.csv &: \
  $(call stamps,flow/eco/slice_eco.tcl $(ECO_COMMON) flow/slice/settings.tcl flow/slice/clocking.tcl $(SLICE_TIMING) \
  $(SLICE)/final.odb $(ECO_SLICE)/start.spef)
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	ROUTE_THREADS=$(ECO_SLICE_ROUTE_THREADS) $(call eco_line,flow/eco/slice_eco.tcl,$(ECO_SLICE),$(SLICE)/final.odb,eco)
	@grep -E '^eco_(start|slice):|DRT-0199' $(ECO_SLICE)/logs/eco.log | tail -3

$(ECO_SLICE)/reports/eco_check.txt: $(call stamps,scripts/eco_check.py $(KIT_UPDATE)/banned_cells.txt $(SLICE)/final.def \
  $(ECO_SLICE)/final.def $(ECO_SLICE)/eco_changes.csv)
	$(call eco_check,$(SLICE),$(ECO_SLICE))
	@tail -1 $@

$(ECO_SLICE)/final.gds: $(call stamps,$(ECO_SLICE)/final.def)
	$(call eco_gds,lfnst_slice,$(ECO_SLICE),$(SLICE_LEFS),$(SLICE_CELL_GDS))

# Views one corner a session, with the cells of the kit update.
ECO_VIEW_LINE = $(1) KIT_UPDATE=$(KIT_UPDATE) $(call openroad_stage_line,flow/eco/views.tcl,$(ECO_SLICE),$(2))

$(ECO_VIEWS)/lfnst_slice.lef $(ECO_VIEWS)/lfnst_slice_slow.lib $(ECO_VIEWS)/lfnst_slice_typ.lib $(ECO_VIEWS)/lfnst_slice_fast.lib &: \
  $(call stamps,flow/eco/views.tcl scripts/cut_supply_pins.py flow/top/pdn.tcl $(ECO_COMMON) flow/slice/settings.tcl $(SLICE_TIMING) $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef)
	$(call ECO_VIEW_LINE,,eco_views_slow)
	$(call ECO_VIEW_LINE,LIB_CORNER=TT,eco_views_typ)
	$(call ECO_VIEW_LINE,LIB_CORNER=FF,eco_views_fast)
	$(call SLICE_CUT_LINE,$(ECO_VIEWS)/lfnst_slice.lef,$(ECO_SLICE)/logs/eco_views_cut.log)

$(ECO_VIEWS)/lfnst_slice.gds: $(ECO_SLICE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The top reads the slice's ECO views in place of the base views.
ECO_TOP_VIEWS := $(addprefix $(ECO_VIEWS)/lfnst_slice,.lef _slow.lib _fast.lib)
ECO_TOP_LEFS := $(filter-out %/lfnst_slice.lef,$(TOP_LEFS)) $(ECO_VIEWS)/lfnst_slice.lef

$(ECO_TOP)/start.spef: $(call stamps,flow/eco/extract.tcl $(KIT_UPDATE)/rcx_patterns.rules $(TOP)/final.odb)
	@mkdir -p $(ECO_TOP)/logs
	ECO_START=$(TOP)/final.odb KIT_UPDATE=$(KIT_UPDATE) $(call openroad_stage_line,flow/eco/extract.tcl,$(ECO_TOP),eco_extract)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/eco_changes.csv &: \
  $(call stamps,flow/eco/top_eco.tcl $(ECO_COMMON) flow/top/settings.tcl flow/top/stage.tcl $(TOP_TIMING) \
  $(ECO_TOP_VIEWS) $(TOP)/final.odb $(ECO_TOP)/start.spef)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	ROUTE_THREADS=$(ECO_TOP_ROUTE_THREADS) SLICE_VIEWS=$(ECO_VIEWS) $(call eco_line,flow/eco/top_eco.tcl,$(ECO_TOP),$(TOP)/final.odb,eco)
	@grep -E '^eco_(start|top):|DRT-0199' $(ECO_TOP)/logs/eco.log | tail -3

$(ECO_TOP)/reports/eco_check.txt: $(call stamps,scripts/eco_check.py $(KIT_UPDATE)/banned_cells.txt $(TOP)/final.def \
  $(ECO_TOP)/final.def $(ECO_TOP)/eco_changes.csv)
	$(call eco_check,$(TOP),$(ECO_TOP))
	@tail -1 $@

$(ECO_TOP)/final.gds: $(call stamps,$(ECO_TOP)/final.def $(ECO_VIEWS)/lfnst_slice.gds)
	$(call eco_gds,lfnst_top,$(ECO_TOP),$(ECO_TOP_LEFS),$(SLICE_CELL_GDS) $(ECO_VIEWS)/lfnst_slice.gds)

# POST-ROUTE ROUND
# Each level's ECO is followed by a post-route round on its routed and
# extracted database (flow/eco/slice_post.tcl, flow/eco/top_post.tcl), in a
# build folder of its own, whose database is the ECO of record: sign-off,
# flat timing, scan shift and the hand-off read it. The top's ECO is repaired
# on the slice ECO's views, and the top's round on the views of the slice's
# round. The round's detailed route takes up the whole level, at the base
# routes' thread count, so it should not run beside another route.
ECO_SLICE_POST := $(BUILD)/eco-slice-post
ECO_TOP_POST := $(BUILD)/eco-top-post
ECO_POST_VIEWS := $(ECO_SLICE_POST)/views
ECO_POST_ROUTE_THREADS := 8
ECO_POST_COMMON := flow/eco/post.tcl $(ECO_COMMON)

.PHONY: eco-slice-post eco-top-post
eco-slice: eco-slice-post
eco-top: eco-top-post
eco-slice-post: $(ECO_SLICE_POST)/final.gds $(ECO_POST_VIEWS)/lfnst_slice.lef $(ECO_POST_VIEWS)/lfnst_slice.gds \
  $(ECO_SLICE_POST)/reports/eco_check.txt $(ECO_SLICE_POST)/synth.v
eco-top-post: $(ECO_TOP_POST)/final.gds $(ECO_TOP_POST)/reports/eco_check.txt $(ECO_TOP_POST)/synth.v

# Runs a round: $(1) script, $(2) its folder, $(3) base folder, $(4) ECO folder.
post_line = ROUTE_THREADS=$(ECO_POST_ROUTE_THREADS) POST_BASE=$(3)/final.odb POST_START=$(4)/final.odb \
  POST_SPEF=$(4)/final.spef POST_CHANGES=$(4)/eco_changes.csv KIT_UPDATE=$(KIT_UPDATE) \
  $(call openroad_route_line,$(1),$(2),eco_post)

$(ECO_SLICE_POST)/final.odb $(ECO_SLICE_POST)/final.def $(ECO_SLICE_POST)/final.v $(ECO_SLICE_POST)/final.spef \
  $(ECO_SLICE_POST)/eco_changes.csv &: $(call stamps,flow/eco/slice_post.tcl $(ECO_POST_COMMON) flow/slice/settings.tcl \
  flow/slice/clocking.tcl $(SLICE_TIMING) $(SLICE)/final.odb $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef \
  $(ECO_SLICE)/eco_changes.csv)
	@mkdir -p $(ECO_SLICE_POST)/logs $(ECO_SLICE_POST)/reports
	$(call post_line,flow/eco/slice_post.tcl,$(ECO_SLICE_POST),$(SLICE),$(ECO_SLICE))
	@grep -E '^(post_start|eco_slice_post):|DRT-0199' $(ECO_SLICE_POST)/logs/eco_post.log | tail -3

# The round changes no cell of the synthesized netlist's.
$(ECO_SLICE_POST)/synth.v: $(ECO_SLICE)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_SLICE_POST)/reports/eco_check.txt: $(call stamps,scripts/eco_check.py $(KIT_UPDATE)/banned_cells.txt $(SLICE)/final.def \
  $(ECO_SLICE_POST)/final.def $(ECO_SLICE_POST)/eco_changes.csv)
	$(call eco_check,$(SLICE),$(ECO_SLICE_POST))
	@tail -1 $@

$(ECO_SLICE_POST)/final.gds: $(call stamps,$(ECO_SLICE_POST)/final.def)
	$(call eco_gds,lfnst_slice,$(ECO_SLICE_POST),$(SLICE_LEFS),$(SLICE_CELL_GDS))

POST_VIEW_LINE = $(1) KIT_UPDATE=$(KIT_UPDATE) $(call openroad_stage_line,flow/eco/views.tcl,$(ECO_SLICE_POST),$(2))

$(ECO_POST_VIEWS)/lfnst_slice.lef $(ECO_POST_VIEWS)/lfnst_slice_slow.lib $(ECO_POST_VIEWS)/lfnst_slice_typ.lib \
  $(ECO_POST_VIEWS)/lfnst_slice_fast.lib &: $(call stamps,flow/eco/views.tcl scripts/cut_supply_pins.py flow/top/pdn.tcl \
  $(ECO_COMMON) flow/slice/settings.tcl $(SLICE_TIMING) $(ECO_SLICE_POST)/final.odb $(ECO_SLICE_POST)/final.spef)
	$(call POST_VIEW_LINE,,eco_views_slow)
	$(call POST_VIEW_LINE,LIB_CORNER=TT,eco_views_typ)
	$(call POST_VIEW_LINE,LIB_CORNER=FF,eco_views_fast)
	$(call SLICE_CUT_LINE,$(ECO_POST_VIEWS)/lfnst_slice.lef,$(ECO_SLICE_POST)/logs/eco_views_cut.log)

$(ECO_POST_VIEWS)/lfnst_slice.gds: $(ECO_SLICE_POST)/final.gds
	@mkdir -p $(@D)
	cp $< $@

ECO_POST_TOP_VIEWS := $(addprefix $(ECO_POST_VIEWS)/lfnst_slice,.lef _slow.lib _fast.lib)
ECO_POST_TOP_LEFS := $(filter-out %/lfnst_slice.lef,$(TOP_LEFS)) $(ECO_POST_VIEWS)/lfnst_slice.lef

$(ECO_TOP_POST)/final.odb $(ECO_TOP_POST)/final.def $(ECO_TOP_POST)/final.v $(ECO_TOP_POST)/final.spef \
  $(ECO_TOP_POST)/eco_changes.csv &: $(call stamps,flow/eco/top_post.tcl $(ECO_POST_COMMON) flow/top/settings.tcl \
  flow/top/stage.tcl $(TOP_TIMING) $(ECO_POST_TOP_VIEWS) $(TOP)/final.odb $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef \
  $(ECO_TOP)/eco_changes.csv)
	@mkdir -p $(ECO_TOP_POST)/logs $(ECO_TOP_POST)/reports
	SLICE_VIEWS=$(ECO_POST_VIEWS) $(call post_line,flow/eco/top_post.tcl,$(ECO_TOP_POST),$(TOP),$(ECO_TOP))
	@grep -E '^(post_start|eco_top_post):|DRT-0199' $(ECO_TOP_POST)/logs/eco_post.log | tail -3

$(ECO_TOP_POST)/synth.v: $(ECO_TOP)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_POST)/reports/eco_check.txt: $(call stamps,scripts/eco_check.py $(KIT_UPDATE)/banned_cells.txt $(TOP)/final.def \
  $(ECO_TOP_POST)/final.def $(ECO_TOP_POST)/eco_changes.csv)
	$(call eco_check,$(TOP),$(ECO_TOP_POST))
	@tail -1 $@

$(ECO_TOP_POST)/final.gds: $(call stamps,$(ECO_TOP_POST)/final.def $(ECO_POST_VIEWS)/lfnst_slice.gds)
	$(call eco_gds,lfnst_top,$(ECO_TOP_POST),$(ECO_POST_TOP_LEFS),$(SLICE_CELL_GDS) $(ECO_POST_VIEWS)/lfnst_slice.gds)

# Pictures of each level's ECO changes, for the run records.
.PHONY: eco-images
eco-images: $(ECO_SLICE_POST)/final.odb $(ECO_SLICE_POST)/eco_changes.csv $(ECO_TOP_POST)/final.odb $(ECO_TOP_POST)/eco_changes.csv
	openroad -python -exit flow/eco/change_image.py $(ECO_SLICE_POST)/final.odb $(ECO_SLICE_POST)/eco_changes.csv \
	  $(ECO_SLICE_POST)/reports/slice_eco_changes.png
	openroad -python -exit flow/eco/change_image.py $(ECO_TOP_POST)/final.odb $(ECO_TOP_POST)/eco_changes.csv \
	  $(ECO_TOP_POST)/reports/top_eco_changes.png

# FLAT TIMING AND SCAN SHIFT AFTER THE ECO
# As flat-timing and scan-shift, on both levels' ECO netlists after their
# post-route rounds: flat timing
# with the ECO's SPEFs and the kit update's Liberty, and the scan shift on the
# final netlists, whose chains carry the ECO's hold buffers. The kit update's
# Liberty is first given as an empty folder, where flat timing must fail.
FLAT_ECO_BUILD := $(BUILD)/checks/flat_timing_eco
FLAT_ECO_INPUTS := --slice-netlist $(ECO_SLICE_POST)/final.v --slice-spef $(ECO_SLICE_POST)/final.spef \
  --top-netlist $(ECO_TOP_POST)/final.v --top-spef $(ECO_TOP_POST)/final.spef

.PHONY: flat-timing-eco scan-shift-eco
flat-timing-eco: $(ECO_SLICE_POST)/final.v $(ECO_SLICE_POST)/final.spef $(ECO_TOP_POST)/final.v $(ECO_TOP_POST)/final.spef $(KIT_UPDATE_FILES)
	@mkdir -p $(FLAT_ECO_BUILD)/empty_kit
	{ python3 scripts/flat_timing.py $(FLAT_ECO_INPUTS) --kit-update $(FLAT_ECO_BUILD)/empty_kit \
	  --out $(FLAT_ECO_BUILD)/no_kit || true; } | grep "FLAT TIMING FAIL"
	python3 scripts/flat_timing.py $(FLAT_ECO_INPUTS) --kit-update $(KIT_UPDATE) --out $(FLAT_ECO_BUILD)/run

scan-shift-eco: $(ECO_SLICE_POST)/final.v $(ECO_TOP_POST)/final.v
	python3 scripts/scan_shift.py --slice $(ECO_SLICE_POST)/final.v --build $(BUILD)/checks/scan_shift_eco/slice
	python3 scripts/scan_shift.py --slice $(ECO_SLICE_POST)/final.v --top $(ECO_TOP_POST)/final.v \
	  --build $(BUILD)/checks/scan_shift_eco/top
