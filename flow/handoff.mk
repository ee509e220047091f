# HAND-OFF
# The files are copied from the level builds, which are prerequisites, so a
# missing one is built or stops the target. Sessions write only under
# $(HANDOFF_WORK), never into a level's build folder, so a hand-off can be
# made from another run's builds.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work

.PHONY: handoff handoff-base handoff-eco handoff-inputs clean-handoff

# Copies the first prerequisite.
handoff_copy = mkdir -p $(@D) && cp $< $@

# CONSTRAINTS
# Each mode is written out by the timer. The SDC sources the sign-off tool's
# procs and counts its port budgets from the register nearest the mean clock
# arrival, which only a session on the clocked layout can name, so a plain
# copy would be neither standalone nor fixed. The session reads the SS corner
# and the SPEF ahead of the SDC, as the view stages do.
define HANDOFF_SDC_TCL
source $::env(HANDOFF_SETTINGS)
if {[info exists ::env(KIT_UPDATE)]} {
  source flow/eco/eco.tcl
  source $platform/liberty_suppressions.tcl
  read_updated_cells SS
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
} else {
  source flow/common/load.tcl
}
if {$design eq "lfnst_top"} {
  read_liberty $slice_views/lfnst_slice_slow.lib
}
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
endef

# Make writes the script while it expands the recipe, so the folder is made
# in that expansion too.
$(HANDOFF_WORK)/write_sdc.tcl: flow/handoff.mk
	$(shell mkdir -p $(@D))$(file >$@,$(value HANDOFF_SDC_TCL))

# ONE LEVEL AT ONE STAGE
# $(1) stage (base or eco), $(2) design, $(3) build folder, $(4) folder of
# its LEF and Liberty (slow, typ, fast), $(5) slice views that it reads,
# $(6) settings, $(7) environment of its sessions, $(8) their extra inputs.
# The work folder links the final database and SPEF, so that the sessions
# read them as $build/final.* and write only there.
define handoff_level
$(1)_$(2)_OUT := $(HANDOFF)/$(1)/$(2)
$(1)_$(2)_WORK := $(HANDOFF_WORK)/$(1)/$(2)
$(1)_$(2)_FILES := $$(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .odb .def .v .lef \
  _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef _func.sdc _shift.sdc)
HANDOFF_INPUTS += $(3)/final.gds $(3)/final.odb $(3)/final.def $(3)/final.v $(3)/final.spef

$$($(1)_$(2)_OUT)/$(2).gds: $(3)/final.gds ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2).odb: $(3)/final.odb ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2).def: $(3)/final.def ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2).v: $(3)/final.v ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2).lef: $(4)/$(2).lef ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2)_ss.lib: $(4)/$(2)_slow.lib ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2)_tt.lib: $(4)/$(2)_typ.lib ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2)_ff.lib: $(4)/$(2)_fast.lib ; $$(handoff_copy)

# One extraction with the kit's single set of rules (the ECO's with the
# scaled rules) serves SS, TT and FF. The TT and FF names are hard links.
$$($(1)_$(2)_OUT)/$(2)_ss.spef: $(3)/final.spef ; $$(handoff_copy)
$$($(1)_$(2)_OUT)/$(2)_tt.spef $$($(1)_$(2)_OUT)/$(2)_ff.spef: $$($(1)_$(2)_OUT)/$(2)_ss.spef
	ln -f $$< $$@

$$($(1)_$(2)_WORK)/final.odb: $(3)/final.odb
	@mkdir -p $$(@D)/logs
	ln -sf $$(abspath $$<) $$@

$$($(1)_$(2)_WORK)/final.spef: $(3)/final.spef
	@mkdir -p $$(@D)/logs
	ln -sf $$(abspath $$<) $$@

$$($(1)_$(2)_OUT)/$(2)_%.sdc: $$(call stamps,$(HANDOFF_WORK)/write_sdc.tcl $(6) flow/common/load.tcl \
  constraints/$(2).sdc $(5) $(8) $$($(1)_$(2)_WORK)/final.odb $$($(1)_$(2)_WORK)/final.spef)
	@mkdir -p $$(@D)
	SDC_MODE=$$* HANDOFF_SDC=$$(abspath $$@) HANDOFF_SETTINGS=$(strip $(6)) $(7) \
	  $$(call openroad_stage_line,$(HANDOFF_WORK)/write_sdc.tcl,$$($(1)_$(2)_WORK),sdc_$$*)
	grep -q '^create_clock' $$@
endef

# TOP VIEWS
# One corner a session, as the slice's views: $(1) stage, $(2) slice views,
# $(3) environment, $(4) extra inputs.
define handoff_top_views
$(HANDOFF_WORK)/$(1)/lfnst_top/views/lfnst_top.lef $(HANDOFF_WORK)/$(1)/lfnst_top/views/lfnst_top_slow.lib \
$(HANDOFF_WORK)/$(1)/lfnst_top/views/lfnst_top_typ.lib $(HANDOFF_WORK)/$(1)/lfnst_top/views/lfnst_top_fast.lib &: \
  $$(call stamps,flow/top/views.tcl $(TOP_SETUP) constraints/lfnst_top.sdc $(4) \
  $(addprefix $(2)/lfnst_slice,_slow.lib _typ.lib _fast.lib) \
  $(HANDOFF_WORK)/$(1)/lfnst_top/final.odb $(HANDOFF_WORK)/$(1)/lfnst_top/final.spef)
	SLICE_VIEWS=$(2) $(3) $$(call openroad_stage_line,flow/top/views.tcl,$(HANDOFF_WORK)/$(1)/lfnst_top,views_slow)
	LIB_CORNER=TT SLICE_VIEWS=$(2) $(3) $$(call openroad_stage_line,flow/top/views.tcl,$(HANDOFF_WORK)/$(1)/lfnst_top,views_typ)
	LIB_CORNER=FF SLICE_VIEWS=$(2) $(3) $$(call openroad_stage_line,flow/top/views.tcl,$(HANDOFF_WORK)/$(1)/lfnst_top,views_fast)
endef

# BASE
HANDOFF_INPUTS :=
HANDOFF_SLICE_VIEWS := $(addprefix $(SLICE_VIEWS)/lfnst_slice,.lef _slow.lib _typ.lib _fast.lib)
HANDOFF_ECO_SETUP := flow/eco/eco.tcl $(KIT_UPDATE_FILES)

$(eval $(call handoff_level,base,lfnst_slice,$(SLICE),$(SLICE_VIEWS),,flow/slice/settings.tcl,,))
$(eval $(call handoff_level,base,lfnst_top,$(TOP),$(HANDOFF_WORK)/base/lfnst_top/views,$(HANDOFF_SLICE_VIEWS),\
  flow/top/settings.tcl,SLICE_VIEWS=$(SLICE_VIEWS),))
$(eval $(call handoff_top_views,base,$(SLICE_VIEWS),,))
HANDOFF_INPUTS += $(HANDOFF_SLICE_VIEWS)
HANDOFF_BASE_FILES := $(base_lfnst_slice_FILES) $(base_lfnst_top_FILES)

# ECO
# The ECO of record is each level's post-route round. The slice's views come
# from its round and feed the top's. Every session of an
# ECO build reads the cells of the kit update.
HANDOFF_ECO_VIEWS := $(addprefix $(ECO_POST_VIEWS)/lfnst_slice,.lef _slow.lib _typ.lib _fast.lib)

$(eval $(call handoff_level,eco,lfnst_slice,$(ECO_SLICE_POST),$(ECO_POST_VIEWS),,flow/slice/settings.tcl,\
  KIT_UPDATE=$(KIT_UPDATE),$(HANDOFF_ECO_SETUP)))
$(eval $(call handoff_level,eco,lfnst_top,$(ECO_TOP_POST),$(HANDOFF_WORK)/eco/lfnst_top/views,$(HANDOFF_ECO_VIEWS),\
  flow/top/settings.tcl,SLICE_VIEWS=$(ECO_POST_VIEWS) KIT_UPDATE=$(KIT_UPDATE),$(HANDOFF_ECO_SETUP)))
$(eval $(call handoff_top_views,eco,$(ECO_POST_VIEWS),KIT_UPDATE=$(KIT_UPDATE),$(HANDOFF_ECO_SETUP)))
HANDOFF_INPUTS += $(HANDOFF_ECO_VIEWS)

# The change list goes out with the ECO check that passed on it.
$(HANDOFF)/eco/lfnst_slice/eco_changes.csv: $(ECO_SLICE_POST)/eco_changes.csv $(ECO_SLICE_POST)/reports/eco_check.txt ; $(handoff_copy)
$(HANDOFF)/eco/lfnst_top/eco_changes.csv: $(ECO_TOP_POST)/eco_changes.csv $(ECO_TOP_POST)/reports/eco_check.txt ; $(handoff_copy)
$(HANDOFF)/eco/lfnst_slice/eco_check.txt: $(ECO_SLICE_POST)/reports/eco_check.txt ; $(handoff_copy)
$(HANDOFF)/eco/lfnst_top/eco_check.txt: $(ECO_TOP_POST)/reports/eco_check.txt ; $(handoff_copy)
HANDOFF_ECO_FILES := $(eco_lfnst_slice_FILES) $(eco_lfnst_top_FILES) \
  $(addprefix $(HANDOFF)/eco/,$(foreach level,lfnst_slice lfnst_top,$(level)/eco_changes.csv $(level)/eco_check.txt))
HANDOFF_INPUTS += $(foreach folder,$(ECO_SLICE_POST) $(ECO_TOP_POST),$(folder)/eco_changes.csv $(folder)/reports/eco_check.txt)

# MANIFEST
# Size, md5 and path of every file that the target assembled, the builds it
# came from and the commit of the flow: $(1) files, $(2) stages.
define handoff_manifest
	@{ echo "Macrame-LFNST hand-off, make $@"; \
	  echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  $(if $(filter base,$(2)),echo "base slice: $(SLICE) with views $(SLICE_VIEWS)"; echo "base top: $(TOP)";) \
	  $(if $(filter eco,$(2)),echo "eco slice: $(ECO_SLICE_POST)"; echo "eco top: $(ECO_TOP_POST)"; echo "kit update: $(KIT_UPDATE)";) \
	  echo "corners: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C; the memories have a typical view only"; \
	  echo "parasitics: one extraction a level serves SS, TT and FF (the ECO's with the kit update's rules)"; \
	  echo "constraints: func and shift, written by the timer from the final database and SPEF; times in ps"; \
	  echo; \
	  echo "size md5 file"; \
	  for file in $(sort $(1)); do \
	    echo "$$(stat -c %s $$file) $$(md5sum < $$file | cut -d' ' -f1) $${file#$(HANDOFF)/}"; \
	  done; } > $(HANDOFF)/MANIFEST.txt
	@echo "$(words $(1)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"
endef

handoff: $(HANDOFF_BASE_FILES) $(HANDOFF_ECO_FILES)
	$(call handoff_manifest,$^,base eco)

handoff-base: $(HANDOFF_BASE_FILES)
	$(call handoff_manifest,$^,base)

handoff-eco: $(HANDOFF_ECO_FILES)
	$(call handoff_manifest,$^,eco)

# The build files that the hand-off copies, for holding them with make -o.
handoff-inputs:
	@printf '%s\n' $(sort $(HANDOFF_INPUTS))

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

CLEAN_TARGETS += clean-handoff
