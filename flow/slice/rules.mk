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

.PHONY: slice-synth slice-trial slice-floorplan slice-place slice-route slice-final slice-views check-floorplan slice-early slice-image clean-slice

slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_5_gates.odb
slice-place: $(SLICE)/3_3_place.odb
slice-route: $(SLICE)/5_2_route.odb
slice-final: $(SLICE)/final.gds slice-views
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

# CLOCK TREE AND ROUTING
# From the tree on, each session holds SS and FF, so that hold is repaired at
# the fast corner. The router runs at a fixed thread count, because its result
# follows the count.
SLICE_CORNERS := flow/slice/settings.tcl flow/common/corners.tcl
SLICE_CLOCKING := flow/slice/clocking.tcl flow/common/query.tcl
SLICE_ROUTE_THREADS := 8

$(SLICE)/4_1_cts.odb: $(call stamps,flow/slice/cts.tcl $(SLICE_CORNERS) $(SLICE_CLOCKING) $(SLICE_TIMING) $(SLICE)/3_3_place.odb)
	$(call openroad_stage,flow/slice/cts.tcl,$(SLICE),4_1_cts)
	@grep -E '^4_1_cts(_tree)?: wns' $(SLICE)/logs/4_1_cts.log

$(SLICE)/5_1_grt.odb: $(call stamps,flow/slice/global_route.tcl $(SLICE_CORNERS) $(SLICE_CLOCKING) $(SLICE_TIMING) $(SLICE)/4_1_cts.odb)
	$(call openroad_stage,flow/slice/global_route.tcl,$(SLICE),5_1_grt)
	@grep -E '^5_1_grt(_first)?: wns|GRT-0096|Total' $(SLICE)/logs/5_1_grt.log | tail -6

# The router's session goes on to repair on the extracted routed wires and
# to route the changed nets (5_3_post_route).
$(SLICE)/5_2_route.odb $(SLICE)/5_3_post_route.odb &: $(call stamps,flow/slice/detail_route.tcl flow/common/post_route.tcl $(SLICE_CORNERS) $(SLICE_CLOCKING) $(SLICE_TIMING) $(SLICE)/5_1_grt.odb)
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	ROUTE_THREADS=$(SLICE_ROUTE_THREADS) $(call openroad_route_line,flow/slice/detail_route.tcl,$(SLICE),5_2_route)
	@grep -E 'DRT-0199|^5_2_route|^5_3_post_route' $(SLICE)/logs/5_2_route.log | tail -6

$(SLICE)/6_1_fill.odb: $(call stamps,flow/slice/fill.tcl $(SLICE_SETUP) $(SLICE)/5_3_post_route.odb)
	$(call openroad_stage,flow/slice/fill.tcl,$(SLICE),6_1_fill)

# The last setup misses are closed by threshold swaps on the routed wires.
$(SLICE)/6_2_close.odb: $(call stamps,flow/slice/close.tcl $(SLICE_CORNERS) $(SLICE_TIMING) $(SLICE)/6_1_fill.odb)
	$(call openroad_stage,flow/slice/close.tcl,$(SLICE),6_2_close)
	@grep -E '^close: [0-9]+ cells|^6_2_close(_start)?: wns' $(SLICE)/logs/6_2_close.log

$(SLICE)/final.odb $(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef &: $(call stamps,flow/slice/final.tcl $(SLICE_CORNERS) $(SLICE_TIMING) $(SLICE)/6_2_close.odb)
	$(call openroad_stage,flow/slice/final.tcl,$(SLICE),6_final)
	@grep -E '^final: wns' $(SLICE)/logs/6_final.log

# GDS
# The flow's own stream script merges the cell layouts into the DEF, with a
# run-time copy of its layer file whose LEF paths count from the DEF's
# folder. The memories have no layout and stay empty cells, as in the flow.
SLICE_KIT := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(SLICE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_KIT)/lef/fakeram_256x128.lef $(SLICE_KIT)/lef/fakeram_256x64.lef
SLICE_CELL_GDS := $(foreach vt,R L SL,$(SLICE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final.gds: $(call stamps,$(SLICE)/final.def)
	@mkdir -p $(SLICE)/gds $(SLICE)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_KIT)/KLayout/asap7.lyt \
	  --output $(SLICE)/gds/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lfnst_slice -rd in_def=$(SLICE)/final.def \
	  -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(SLICE)/gds/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(SLICE)/logs/6_gds.log 2>&1 || { tail -20 $(SLICE)/logs/6_gds.log; rm -f $@; exit 1; }

# VIEWS
# Abstract, GDS and a Liberty view a corner of the routed slice, for the top.
# The quick flow has no routed slice and writes them from placement.
SLICE_VIEWS_FROM := $(if $(filter 1,$(PLACE_QUICK)),3_3_place,final)
SLICE_VIEWS_SPEF := $(if $(filter 1,$(PLACE_QUICK)),,$(SLICE)/final.spef)
SLICE_VIEW_LINE = VIEWS_FROM=$(SLICE_VIEWS_FROM) $(1) $(call openroad_stage_line,flow/slice/views.tcl,$(SLICE),$(2))

# The abstract's M6 supply pins are cut into pieces between the top's M7
# straps. The top's drop analysis draws a block's power at the middle of each
# pin shape, and on whole 192 um straps it put the four slices' load on one
# column (VDD 1.72% at the middle of u_slice0). The gaps stay clear of every
# strap, so the top's via arrays are the same as on the whole straps.
SLICE_CUT_LINE = python3 scripts/cut_supply_pins.py $(1) $(1) > $(2) 2>&1 || { cat $(2); exit 1; }

$(SLICE)/views/lfnst_slice.lef $(SLICE)/views/lfnst_slice_slow.lib $(SLICE)/views/lfnst_slice_typ.lib $(SLICE)/views/lfnst_slice_fast.lib &: $(call stamps,flow/slice/views.tcl scripts/cut_supply_pins.py flow/top/pdn.tcl $(SLICE_SETUP) $(SLICE_TIMING) $(SLICE)/$(SLICE_VIEWS_FROM).odb $(SLICE_VIEWS_SPEF))
	@mkdir -p $(SLICE)/logs
	$(call SLICE_VIEW_LINE,,4_views_slow)
	$(call SLICE_VIEW_LINE,LIB_CORNER=TT,4_views_typ)
	$(call SLICE_VIEW_LINE,LIB_CORNER=FF,4_views_fast)
	$(call SLICE_CUT_LINE,$(SLICE)/views/lfnst_slice.lef,$(SLICE)/logs/4_views_cut.log)

$(SLICE)/views/lfnst_slice.gds: $(SLICE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

ifneq ($(SLICE_VIEWS_FROM),3_3_place)
slice-views: $(SLICE)/views/lfnst_slice.gds
endif

check-floorplan: $(SLICE)/3_3_place.odb
	openroad -python -exit scripts/check_floorplan.py --settings flow/slice/settings.tcl \
	  --start $(SLICE)/2_1_floorplan.odb --placed $(SLICE)/3_3_place.odb 2>&1 | tee $(SLICE)/reports/check_floorplan.txt
	grep -q '^FLOORPLAN PASS' $(SLICE)/reports/check_floorplan.txt

slice-early: $(SLICE)/3_3_place.odb
	signoff run signoff/lfnst_slice.toml --early $(SLICE)/3_3_place.odb --out $(SLICE)/early

slice-image: $(SLICE)/final.odb
	openroad -python -exit flow/slice/route_image.py $(SLICE)/final.odb $(SLICE)/reports/slice_routed.png

clean-slice:
	rm -rf $(SLICE)

FLOW_TARGETS += slice-place
CHECK_TARGETS += check-floorplan
EARLY_TARGETS += slice-early
CLEAN_TARGETS += clean-slice

