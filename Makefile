# ----------------------------------------------------------------------------
# Makefile : Timis-IRC implementation flow
# ----------------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS     ?= 4
LANES       ?=
SYNTH_DELAY ?= 700
STOP_AFTER  ?=

PYTHON_EXE ?= python3

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
# A session at a pinned thread count: the placer, the resizer and the router
# repeat exactly only at a fixed count, so each slice stage from placement on
# runs at the count of the build that was signed off, whatever THREADS says
OPENROAD_AT = openroad -exit -no_splash -threads $(1)
# Wall time and peak memory of a stage, beside its log
TIMED    = /usr/bin/time -v -o $(basename $(1)).time
YOSYS    := yosys

SLICE := build/irc_slice
TOP   := build/irc_top

FLOW_LIB  := flow/lib/flow.tcl flow/lib/kit.tcl flow/lib/scan.tcl
CLOCK_LIB := flow/lib/clock.tcl
VIEWS_LIB := flow/lib/views.tcl
RTL_FILES := $(sort $(filter-out rtl/irc_clock_gate.sv,$(wildcard rtl/*.sv))) flow/cells/irc_clock_gate.sv

# The slice reads only its own sources, so that a change at the top leaves
# its database alone
SLICE_RTL := $(sort $(filter-out rtl/irc_clock_gate.sv,$(shell grep -o '"rtl/[a-z0-9_]*\.sv"' designs/irc_slice.json | tr -d '"'))) flow/cells/irc_clock_gate.sv

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and settings, and is rewritten
# only when that hash changes, so a stage reruns on content and not on dates
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Stream out
# ============================================================================

KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef
SLICE_LEFS := $(KIT_LEFS) $(SRAM_LEFS)

# The GDS of a level from its final DEF: a run-time copy of the kit's layer
# technology with absolute LEF paths, then the kit's merge script. The
# fakerams have no layout and stay empty cells.
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	    --output $(2)/klayout.lyt --lef-files $(3) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
	    -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(2)/6_final.part.gds -rd tech_file=$(2)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1
	@! grep -E '^\[ERROR' $(2)/logs/6_gds.log
	mv $(2)/6_final.part.gds $@
endef

# ============================================================================
# Slice
# ============================================================================

# Thread counts of the slice's stages: those of the signed-off rev A build
# (runs/slice_trim.rst sections 3 and 4, runs/slice_eco.rst sections 3 and 4,
# runs/slice_eco_trim.rst section 3) and of rev B's trim session
# (runs/slice_eco_trim.rst). The routing passes need about 48 GB at 12.
T_PLACE     := 4
T_CTS       := 6
T_GRT       := 7
T_DRT       := 12
T_FINAL     := 8
T_ECO_FIX   := 4
T_ECO_ROUTE := 12
T_TRIM      := 8
T_B_TRIM    := 6
T_B_ROUTE   := 8

SLICE_SETUP := flow/irc_slice/setup.tcl $(FLOW_LIB)
SLICE_FUNC  := constraints/irc_slice.func.sdc
SLICE_SHIFT := constraints/irc_slice.shift.sdc

$(SLICE)/stamps/synth: FORCE
	$(call stamp,$(SLICE_RTL) flow/synth.tcl flow/lib/kit.tcl,LANES=$(LANES) SYNTH_DELAY=$(SYNTH_DELAY))

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	@mkdir -p $(SLICE)/logs
	DESIGN=irc_slice OUT_DIR=$(SLICE) LANES="$(LANES)" SYNTH_DELAY=$(SYNTH_DELAY) \
	MACROS="fakeram_256x128 fakeram7_64x256" BLACKBOXES="" KEEP_MODULES="" \
	RTL_FILES="$(SLICE_RTL)" \
	$(YOSYS) -c flow/synth.tcl > $(SLICE)/logs/1_synth.log
	@cat $(SLICE)/reports/synth_summary.txt

$(SLICE)/stamps/floorplan: $(SLICE)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/floorplan.tcl $(SLICE_FUNC))

$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	$(call TIMED,$(SLICE)/logs/2_floorplan.log) $(OPENROAD) flow/irc_slice/floorplan.tcl 2>&1 | tee $(SLICE)/logs/2_floorplan.log | grep -E 'FLW|ERROR'

$(SLICE)/stamps/place: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/place.tcl $(SLICE_FUNC),STOP_AFTER=$(STOP_AFTER))

$(SLICE)/3_place.odb: $(SLICE)/stamps/place
	STOP_AFTER=$(STOP_AFTER) $(call TIMED,$(SLICE)/logs/3_place.log) $(call OPENROAD_AT,$(T_PLACE)) flow/irc_slice/place.tcl 2>&1 | tee $(SLICE)/logs/3_place.log | grep -E 'FLW|ERROR'
	@if [ "$(STOP_AFTER)" = global_place ]; then cp $(SLICE)/3_global_place.odb $@; fi

$(SLICE)/stamps/cts: $(SLICE)/3_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) $(CLOCK_LIB) flow/irc_slice/clock.tcl $(SLICE_FUNC) $(SLICE_SHIFT))

$(SLICE)/4_cts.odb: $(SLICE)/stamps/cts
	$(call TIMED,$(SLICE)/logs/4_cts.log) $(call OPENROAD_AT,$(T_CTS)) flow/irc_slice/clock.tcl 2>&1 | tee $(SLICE)/logs/4_cts.log | grep -E 'FLW|ERROR'

$(SLICE)/stamps/global_route: $(SLICE)/4_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/route.tcl $(SLICE_FUNC))

$(SLICE)/5_global_route.odb: $(SLICE)/stamps/global_route
	$(call TIMED,$(SLICE)/logs/5_global_route.log) $(call OPENROAD_AT,$(T_GRT)) flow/irc_slice/route.tcl 2>&1 | tee $(SLICE)/logs/5_global_route.log | grep -E 'FLW|ERROR'

$(SLICE)/stamps/route: $(SLICE)/5_global_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/detail_route.tcl)

$(SLICE)/5_route.odb: $(SLICE)/stamps/route
	$(call TIMED,$(SLICE)/logs/5_route.log) $(call OPENROAD_AT,$(T_DRT)) flow/irc_slice/detail_route.tcl 2>&1 | tee $(SLICE)/logs/5_route.log | grep -E 'FLW|ERROR'

# Fill and extraction (final.tcl), then the timing ECO on the extracted route
# (eco.tcl: repair, legalization, route of every signal net), which writes
# the database, netlist and parasitics again in place, and the trim of that
# route (trim.tcl: flavour swaps, a few added buffers, their nets routed;
# fill and extraction; a last flavour swap). Each phase leaves a marker in
# phases/, so that a failed phase is run again from its own start (the
# phases take about five hours in all), and each group of phases has a stamp
# of its own scripts, so that a change to the trim does not route the slice
# again. Each phase reads what the one before it wrote.
SLICE_PHASES := $(SLICE)/phases

$(SLICE)/stamps/final: $(SLICE)/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/final.tcl $(SLICE_FUNC) $(SLICE_SHIFT))

$(SLICE)/stamps/eco: FORCE
	$(call stamp,$(SLICE_SETUP) flow/irc_slice/eco.tcl flow/lib/revb.tcl $(CLOCK_LIB) $(SLICE_FUNC) $(SLICE_SHIFT))

$(SLICE)/stamps/trim: FORCE
	$(call stamp,$(SLICE_SETUP) flow/irc_slice/trim.tcl flow/lib/revb.tcl flow/lib/trim.tcl $(SLICE_FUNC) $(SLICE_SHIFT))

$(SLICE_PHASES)/fill: $(SLICE)/stamps/final
	@mkdir -p $(@D)
	$(call TIMED,$(SLICE)/logs/6_final.log) $(call OPENROAD_AT,$(T_FINAL)) flow/irc_slice/final.tcl 2>&1 | tee $(SLICE)/logs/6_final.log | grep -E 'FLW|ERROR'
	touch $@

$(SLICE_PHASES)/repair: $(SLICE_PHASES)/fill $(SLICE)/stamps/eco
	ECO_PHASE=repair $(call TIMED,$(SLICE)/logs/6_eco_repair.log) $(call OPENROAD_AT,$(T_ECO_FIX)) flow/irc_slice/eco.tcl 2>&1 | tee $(SLICE)/logs/6_eco_repair.log | grep -E 'FLW|ERROR'
	touch $@

$(SLICE_PHASES)/route: $(SLICE_PHASES)/repair
	ECO_PHASE=route $(call TIMED,$(SLICE)/logs/6_eco_route.log) $(call OPENROAD_AT,$(T_ECO_ROUTE)) flow/irc_slice/eco.tcl 2>&1 | tee $(SLICE)/logs/6_eco_route.log | grep -E 'FLW|ERROR'
	touch $@

$(SLICE_PHASES)/trim: $(SLICE_PHASES)/route $(SLICE)/stamps/trim
	ECO_PHASE=trim $(call TIMED,$(SLICE)/logs/6_eco_trim.log) $(call OPENROAD_AT,$(T_TRIM)) flow/irc_slice/trim.tcl 2>&1 | tee $(SLICE)/logs/6_eco_trim.log | grep -E 'FLW|ERROR'
	touch $@

$(SLICE_PHASES)/finish: $(SLICE_PHASES)/trim
	ECO_PHASE=finish $(call TIMED,$(SLICE)/logs/6_eco_finish.log) $(call OPENROAD_AT,$(T_TRIM)) flow/irc_slice/trim.tcl 2>&1 | tee $(SLICE)/logs/6_eco_finish.log | grep -E 'FLW|ERROR'
	touch $@

$(SLICE_PHASES)/swap: $(SLICE_PHASES)/finish
	ECO_PHASE=swap $(call TIMED,$(SLICE)/logs/6_eco_swap.log) $(call OPENROAD_AT,$(T_TRIM)) flow/irc_slice/trim.tcl 2>&1 | tee $(SLICE)/logs/6_eco_swap.log | grep -E 'FLW|ERROR'
	touch $@

$(SLICE)/6_final.odb: $(SLICE_PHASES)/swap
	test -f $@
	touch $@

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(call stream,irc_slice,$(SLICE),$(SLICE_LEFS),$(KIT_GDS))

# Timing views of the routed slice, one corner per session
$(SLICE)/stamps/abstract: $(SLICE)/6_final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE)/6_final.spef $(SLICE_SETUP) $(VIEWS_LIB) $(SLICE_FUNC))

$(SLICE)/irc_slice.lef: $(SLICE)/stamps/abstract
	status=0; pids=""; \
	for corner in SS TT FF; do \
	    echo "source flow/irc_slice/setup.tcl; source flow/lib/views.tcl; write_block_views irc_slice $(SLICE) $(SLICE_FUNC) $$corner $(SLICE)/6_final.odb" > $(SLICE)/views_$$corner.tcl; \
	    (CORNER=$$corner $(OPENROAD) $(SLICE)/views_$$corner.tcl > $(SLICE)/logs/views_$$corner.log 2>&1) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -hE 'FLW|ERROR' $(SLICE)/logs/views_*.log; \
	exit $$status

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice gds-slice abstract-slice
synth-slice:     $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice:     $(SLICE)/3_place.odb
cts-slice:       $(SLICE)/4_cts.odb
route-slice:     $(SLICE)/5_route.odb
final-slice:     $(SLICE)/6_final.odb
gds-slice:       $(SLICE)/6_final.gds
abstract-slice:  $(SLICE)/irc_slice.lef

# ============================================================================
# Top
# ============================================================================

TOP_SETUP := flow/irc_top/setup.tcl $(FLOW_LIB)
# The slice's timing views, which every timed stage of the top reads: a
# change of them alone leaves the floorplan's database as it was, so each
# such stage's stamp names them too
SLICE_TIMING = $(wildcard $(SLICE)/irc_slice_*.lib)

# Thread counts of the top's stages, pinned as the slice's are; the
# detailed route took 17.5 GB at 12 (runs/top_trunk.rst)
T_TOP       := 8
T_TOP_DRT   := 12
TOP_FUNC  := constraints/irc_top.func.sdc
TOP_SHIFT := constraints/irc_top.shift.sdc

$(TOP)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/lib/kit.tcl,SYNTH_DELAY=$(SYNTH_DELAY))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	DESIGN=irc_top OUT_DIR=$(TOP) LANES="" SYNTH_DELAY=$(SYNTH_DELAY) \
	MACROS="fakeram7_64x256 fakeram_256x128" BLACKBOXES="irc_slice" KEEP_MODULES="" \
	RTL_FILES="$(RTL_FILES)" \
	$(YOSYS) -c flow/synth.tcl > $(TOP)/logs/1_synth.log
	@cat $(TOP)/reports/synth_summary.txt

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(SLICE)/irc_slice.lef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(wildcard $(SLICE)/irc_slice_*.lib) $(TOP_SETUP) flow/irc_top/floorplan.tcl $(TOP_FUNC))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call TIMED,$(TOP)/logs/2_floorplan.log) $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E 'FLW|ERROR'

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_TIMING) $(TOP_SETUP) flow/irc_top/place.tcl $(TOP_FUNC))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call TIMED,$(TOP)/logs/3_place.log) $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log | grep -E 'FLW|ERROR'

$(TOP)/stamps/cts: $(TOP)/3_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_TIMING) $(TOP_SETUP) $(CLOCK_LIB) flow/irc_top/clock.tcl flow/irc_top/restitch.tcl flow/irc_top/trunk.tcl $(TOP_FUNC) $(TOP_SHIFT))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call TIMED,$(TOP)/logs/4_cts.log) $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/clock.tcl 2>&1 | tee $(TOP)/logs/4_cts.log | grep -E 'FLW|ERROR'

$(TOP)/stamps/global_route: $(TOP)/4_cts.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_TIMING) $(TOP_SETUP) flow/irc_top/route.tcl $(TOP_FUNC))

$(TOP)/5_global_route.odb: $(TOP)/stamps/global_route
	$(call TIMED,$(TOP)/logs/5_global_route.log) $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/route.tcl 2>&1 | tee $(TOP)/logs/5_global_route.log | grep -E 'FLW|ERROR'

$(TOP)/stamps/route: $(TOP)/5_global_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_SETUP) flow/irc_top/detail_route.tcl)

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call TIMED,$(TOP)/logs/5_route.log) $(call OPENROAD_AT,$(T_TOP_DRT)) flow/irc_top/detail_route.tcl 2>&1 | tee $(TOP)/logs/5_route.log | grep -E 'FLW|ERROR'

# Fill and extraction, then the timing ECO on the extracted route: repair
# with every corner and both modes loaded, legalization, and the route of
# every signal net again on its guides, which writes the database, netlist
# and parasitics again in place. Each phase leaves a marker in phases/, as
# the slice's do.
$(TOP)/stamps/final: $(TOP)/5_route.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_TIMING) $(TOP_SETUP) flow/irc_top/final.tcl flow/irc_top/eco.tcl flow/lib/revb.tcl $(TOP_FUNC) $(TOP_SHIFT))

TOP_PHASES := $(TOP)/phases

$(TOP_PHASES)/fill: $(TOP)/stamps/final
	@mkdir -p $(@D)
	$(call TIMED,$(TOP)/logs/6_final.log) $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/final.tcl 2>&1 | tee $(TOP)/logs/6_final.log | grep -E 'FLW|ERROR'
	touch $@

$(TOP_PHASES)/repair: $(TOP_PHASES)/fill
	ECO_PHASE=repair $(call TIMED,$(TOP)/logs/6_eco_repair.log) $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/eco.tcl 2>&1 | tee $(TOP)/logs/6_eco_repair.log | grep -E 'FLW|ERROR'
	touch $@

$(TOP_PHASES)/route: $(TOP_PHASES)/repair
	ECO_PHASE=route $(call TIMED,$(TOP)/logs/6_eco_route.log) $(call OPENROAD_AT,$(T_TOP_DRT)) flow/irc_top/eco.tcl 2>&1 | tee $(TOP)/logs/6_eco_route.log | grep -E 'FLW|ERROR'
	touch $@

$(TOP)/6_final.odb: $(TOP_PHASES)/route
	test -f $@
	touch $@

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds
	$(call stream,irc_top,$(TOP),$(SLICE_LEFS) $(SLICE)/irc_slice.lef,$(KIT_GDS) $(SLICE)/6_final.gds)

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top gds-top
synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top:     $(TOP)/3_place.odb
cts-top:       $(TOP)/4_cts.odb
route-top:     $(TOP)/5_route.odb
final-top:     $(TOP)/6_final.odb
gds-top:       $(TOP)/6_final.gds

# ============================================================================
# Hand-off views
# ============================================================================

# Rev A is the layout that the rules above build. Rev B, the second stepping,
# is a timing-only ECO of rev A's routed database that its own flow writes
# into build/irc_slice_revb and build/irc_top_revb under the same file names
# (make revb-slice, make revb-top below). REV=B takes what that flow has left
# in those folders and stops on the first file that is missing. Rev B's mode
# constraints (10 ps hold uncertainty, 100 ps data-net transition) are taken
# from constraints/LEVEL.revb.MODE.sdc.
REV ?= A
ifeq ($(REV),A)
REV_SUFFIX :=
REV_SDC    :=
else ifeq ($(REV),B)
REV_SUFFIX := _revb
REV_SDC    := .revb
else
$(error REV must be A or B)
endif

CORNERS := SS TT FF
MODES   := func shift

SLICE_SOURCE := build/irc_slice$(REV_SUFFIX)
TOP_SOURCE   := build/irc_top$(REV_SUFFIX)
HANDOFF      := build/handoff
SLICE_OUT    := $(HANDOFF)/irc_slice$(REV_SUFFIX)
TOP_OUT      := $(HANDOFF)/irc_top$(REV_SUFFIX)
HANDOFF_LIB  := flow/lib/handoff.tcl $(FLOW_LIB)

SLICE_SOURCES := $(addprefix $(SLICE_SOURCE)/,6_final.odb 6_final.gds 6_final.v 6_final.spef irc_slice.lef \
                 $(CORNERS:%=irc_slice_%.lib))
TOP_SOURCES   := $(addprefix $(TOP_SOURCE)/,6_final.odb 6_final.gds 6_final.v 6_final.spef)
SLICE_VIEWS   := $(addprefix $(SLICE_SOURCE)/,irc_slice.lef $(CORNERS:%=irc_slice_%.lib))
SLICE_MODES   := $(MODES:%=constraints/irc_slice$(REV_SDC).%.sdc)
TOP_MODES     := $(MODES:%=constraints/irc_top$(REV_SDC).%.sdc)

SLICE_HANDOFF := $(addprefix $(SLICE_OUT)/irc_slice,.gds .lef .v $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) $(MODES:%=.%.sdc))
TOP_HANDOFF   := $(addprefix $(TOP_OUT)/irc_top,.gds .lef .v $(CORNERS:%=_%.lib) $(CORNERS:%=_%.spef) $(MODES:%=.%.sdc))

# The hand-off reads finished layouts and builds none: its stamps hash the
# source files, so the layout rules stay out of the chain and a missing file
# stops the rule
define need_files
	@for file in $(1); do \
	    [ -f $$file ] || { echo "$$file is missing: build the level of rev $(REV) first"; exit 1; }; \
	done
endef

$(HANDOFF)/stamps/irc_slice$(REV_SUFFIX): FORCE
	$(call need_files,$(SLICE_SOURCES) $(SLICE_MODES))
	$(call stamp,$(SLICE_SOURCES) $(HANDOFF_LIB) $(SLICE_MODES))

$(HANDOFF)/stamps/irc_top$(REV_SUFFIX): FORCE
	$(call need_files,$(TOP_SOURCES) $(SLICE_VIEWS) $(TOP_MODES))
	$(call stamp,$(TOP_SOURCES) $(SLICE_VIEWS) $(HANDOFF_LIB) $(TOP_MODES))

# One OpenROAD session of flow/lib/handoff.tcl: $(1) level, $(2) task,
# $(3) corner, $(4) mode
define handoff_session
	@mkdir -p $(@D) $(HANDOFF)/logs
	LEVEL=$(1) SOURCE=build/$(1)$(REV_SUFFIX) SLICE_SOURCE=$(SLICE_SOURCE) OUT=$(@D) TASK=$(2) CORNER=$(3) MODE=$(4) \
	SDC=constraints/$(1)$(REV_SDC).$(4).sdc $(OPENROAD) flow/lib/handoff.tcl 2>&1 | tee $(HANDOFF)/logs/$(notdir $@).log | grep -E 'FLW|ERROR'
endef

# Files of either level: GDS, netlist, SPEF and the mode constraints. The
# kit has one set of RC rules for every corner, so each corner's SPEF is the
# flow's one extraction.
define level_handoff
$(2)/$(1).gds: $(3)
	@mkdir -p $$(@D)
	cp build/$(1)$(REV_SUFFIX)/6_final.gds $$@

$(2)/$(1).v: $(3)
	@mkdir -p $$(@D)
	cp build/$(1)$(REV_SUFFIX)/6_final.v $$@

$(2)/$(1)_%.spef: $(3)
	@mkdir -p $$(@D)
	cp build/$(1)$(REV_SUFFIX)/6_final.spef $$@

$(2)/$(1).%.sdc: $(3)
	$$(call handoff_session,$(1),sdc,SS,$$*)

$(2)/SHA256SUMS: $(4)
	cd $(2) && sha256sum $$(notdir $(4)) > SHA256SUMS
endef

$(eval $(call level_handoff,irc_slice,$(SLICE_OUT),$(HANDOFF)/stamps/irc_slice$(REV_SUFFIX),$(SLICE_HANDOFF)))
$(eval $(call level_handoff,irc_top,$(TOP_OUT),$(HANDOFF)/stamps/irc_top$(REV_SUFFIX),$(TOP_HANDOFF)))

# The slice's abstract and Liberty are the views that the top was built on
$(SLICE_OUT)/irc_slice.lef: $(HANDOFF)/stamps/irc_slice$(REV_SUFFIX)
	@mkdir -p $(@D)
	cp $(SLICE_SOURCE)/irc_slice.lef $@

$(SLICE_OUT)/irc_slice_%.lib: $(HANDOFF)/stamps/irc_slice$(REV_SUFFIX)
	@mkdir -p $(@D)
	cp $(SLICE_SOURCE)/irc_slice_$*.lib $@

# The top's Liberty one corner per session, since with several corners loaded
# the fast view takes the slow delays; the slow session writes the abstract
$(TOP_OUT)/irc_top_%.lib: $(HANDOFF)/stamps/irc_top$(REV_SUFFIX)
	$(call handoff_session,irc_top,liberty,$*,func)

$(TOP_OUT)/irc_top.lef: $(TOP_OUT)/irc_top_SS.lib
	@test -f $@ || { echo "$@ was not written by the SS session"; rm -f $<; exit 1; }

.PHONY: handoff handoff-slice handoff-top
handoff-slice: $(SLICE_OUT)/SHA256SUMS
handoff-top:   $(TOP_OUT)/SHA256SUMS
handoff:       handoff-slice handoff-top

# ============================================================================
# Rev B: hold and transition ECO on rev A
# ============================================================================

# Rev B starts from rev A's final databases, which the rules above build and
# leave as they are
SLICE_B   := build/irc_slice_revb
TOP_B     := build/irc_top_revb
REVB_LIB  := flow/lib/revb.tcl $(FLOW_LIB)
SLICE_B_SDC := constraints/irc_slice.revb.func.sdc constraints/irc_slice.revb.shift.sdc $(SLICE_FUNC) $(SLICE_SHIFT)
TOP_B_SDC   := constraints/irc_top.revb.func.sdc constraints/irc_top.revb.shift.sdc $(TOP_FUNC) $(TOP_SHIFT)

$(SLICE_B)/stamps/trim: $(SLICE)/6_final.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE)/6_final.spef $(REVB_LIB) flow/lib/trim.tcl flow/irc_slice/revb.tcl $(SLICE_B_SDC))

$(SLICE_B)/7_revb_trim_placed.odb: $(SLICE_B)/stamps/trim
	@mkdir -p $(SLICE_B)/logs
	ECO_PHASE=trim $(call TIMED,$(SLICE_B)/logs/7_revb_trim.log) $(call OPENROAD_AT,$(T_B_TRIM)) flow/irc_slice/revb.tcl 2>&1 | tee $(SLICE_B)/logs/7_revb_trim.log | grep -E 'FLW|ERROR'

$(SLICE_B)/7_revb_trim.odb: $(SLICE_B)/7_revb_trim_placed.odb
	ECO_PHASE=route $(call TIMED,$(SLICE_B)/logs/7_revb_route.log) $(call OPENROAD_AT,$(T_B_ROUTE)) flow/irc_slice/revb.tcl 2>&1 | tee $(SLICE_B)/logs/7_revb_route.log | grep -E 'FLW|ERROR'

$(SLICE_B)/6_final.odb: $(SLICE_B)/7_revb_trim.odb
	ECO_PHASE=finish $(call TIMED,$(SLICE_B)/logs/7_revb_finish.log) $(call OPENROAD_AT,$(T_B_ROUTE)) flow/irc_slice/revb.tcl 2>&1 | tee $(SLICE_B)/logs/7_revb_finish.log | grep -E 'FLW|ERROR'
	ECO_PHASE=swap $(call TIMED,$(SLICE_B)/logs/7_revb_swap.log) $(call OPENROAD_AT,$(T_B_ROUTE)) flow/irc_slice/revb.tcl 2>&1 | tee $(SLICE_B)/logs/7_revb_swap.log | grep -E 'FLW|ERROR'

$(SLICE_B)/6_final.gds: $(SLICE_B)/6_final.odb
	$(call stream,irc_slice,$(SLICE_B),$(SLICE_LEFS),$(KIT_GDS))

# Timing views of the rev B slice, one corner per session
$(SLICE_B)/irc_slice.lef: $(SLICE_B)/6_final.odb $(SLICE_SETUP) $(VIEWS_LIB) $(SLICE_B_SDC)
	status=0; pids=""; \
	for corner in SS TT FF; do \
	    echo "source flow/irc_slice/setup.tcl; source flow/lib/views.tcl; write_block_views irc_slice $(SLICE_B) constraints/irc_slice.revb.func.sdc $$corner $(SLICE_B)/6_final.odb" > $(SLICE_B)/views_$$corner.tcl; \
	    (CORNER=$$corner $(OPENROAD) $(SLICE_B)/views_$$corner.tcl > $(SLICE_B)/logs/views_$$corner.log 2>&1) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -hE 'FLW|ERROR' $(SLICE_B)/logs/views_*.log; \
	exit $$status

$(TOP_B)/stamps/repair: $(TOP)/6_final.odb $(SLICE_B)/irc_slice.lef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP)/6_final.spef $(wildcard $(SLICE_B)/irc_slice_*.lib) $(REVB_LIB) flow/irc_top/revb.tcl $(TOP_B_SDC))

$(TOP_B)/7_revb_repair.odb: $(TOP_B)/stamps/repair
	@mkdir -p $(TOP_B)/logs
	ECO_PHASE=repair $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/revb.tcl 2>&1 | tee $(TOP_B)/logs/7_revb_repair.log | grep -E 'FLW|ERROR'

$(TOP_B)/6_final.odb: $(TOP_B)/7_revb_repair.odb
	ECO_PHASE=route $(call OPENROAD_AT,$(T_TOP)) flow/irc_top/revb.tcl 2>&1 | tee $(TOP_B)/logs/7_revb_route.log | grep -E 'FLW|ERROR'

$(TOP_B)/6_final.gds: $(TOP_B)/6_final.odb $(SLICE_B)/6_final.gds
	$(call stream,irc_top,$(TOP_B),$(SLICE_LEFS) $(SLICE_B)/irc_slice.lef,$(KIT_GDS) $(SLICE_B)/6_final.gds)

.PHONY: revb-slice revb-top
revb-slice: $(SLICE_B)/6_final.gds $(SLICE_B)/irc_slice.lef
revb-top:   $(TOP_B)/6_final.gds

# ============================================================================
# Checks
# ============================================================================

# The check must pass on the placed slice and fail on each bad case; each
# case is a target of its own, so that make -j runs them side by side
FLOORPLAN_CASES := $(patsubst tests/cases/%.tcl,case-%,$(wildcard tests/cases/floorplan_*.tcl))
PLACE_CASES     := $(patsubst tests/cases/%.tcl,case-%,$(wildcard tests/cases/place_*.tcl))

.PHONY: check-floorplan check-floorplan-slice $(FLOORPLAN_CASES)
check-floorplan: check-floorplan-slice $(FLOORPLAN_CASES)

check-floorplan-slice: $(SLICE)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan.log | grep -E 'CHK|ERROR'

$(FLOORPLAN_CASES): case-%: $(SLICE)/3_place.odb
	if CASE=tests/cases/$*.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/logs/check_$*.log 2>&1; then \
	    echo "check_floorplan passed the bad case $*"; exit 1; \
	fi
	grep -E '^\[ERROR CHK' $(SLICE)/logs/check_$*.log

.PHONY: check-floorplan-top
check-floorplan-top: $(TOP)/3_place.odb
	LEVEL=irc_top $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log | grep -E 'CHK|ERROR'

# Static drop of the top's grid at sign-off's load, on the floorplan as it
# stands (no stage is rebuilt for it)
.PHONY: grid-drop-top
grid-drop-top:
	$(OPENROAD) scripts/grid_drop.tcl 2>&1 | tee $(TOP)/logs/grid_drop.log | grep -E 'FLW-007|Worstcase IR|Percentage|ERROR'

# The top's IR load against the sum of the levels' power, from both levels'
# sign-off reports; the check must fail on the case with unloaded slices
.PHONY: check-load
check-load:
	$(PYTHON_EXE) scripts/check_load.py
	if $(PYTHON_EXE) scripts/check_load.py --top tests/cases/load_unloaded_slices/irc_top \
	        --block tests/cases/load_unloaded_slices/irc_slice; then \
	    echo "check_load passed the unloaded case"; exit 1; \
	fi

# The placement stage must stop on each damaged design of tests/cases
.PHONY: check-place-stops $(PLACE_CASES)
check-place-stops: $(PLACE_CASES)

$(PLACE_CASES): case-%: $(SLICE)/2_floorplan.odb
	if CASE=tests/cases/$*.tcl $(OPENROAD) flow/irc_slice/place.tcl > $(SLICE)/logs/stop_$*.log 2>&1; then \
	    echo "placement went on after $*"; exit 1; \
	fi
	grep -E "^\[ERROR $$(sed -n 's/^set expected //p' tests/cases/$*.tcl)\]" $(SLICE)/logs/stop_$*.log

# The committed slice pin order must equal the one in the slice's abstract,
# and the stale copy in tests/cases must fail. PIN_SOURCE may name a DEF of
# the slice instead. The abstract is read as it is and not rebuilt here.
PIN_ORDER  := flow/irc_slice/pin_order.txt
PIN_SOURCE ?= $(SLICE)/irc_slice.lef

.PHONY: pin-order check-pin-order
pin-order:
	python3 scripts/pin_order.py $(PIN_SOURCE) --output $(PIN_ORDER)

check-pin-order:
	@mkdir -p build/logs
	python3 scripts/pin_order.py $(PIN_SOURCE) --check $(PIN_ORDER)
	if python3 scripts/pin_order.py $(PIN_SOURCE) --check tests/cases/pin_order_stale.txt > build/logs/pin_order_stale.log; then \
	    echo "check-pin-order passed the stale copy tests/cases/pin_order_stale.txt"; exit 1; \
	fi
	grep -E '^PIN ORDER FAIL' build/logs/pin_order_stale.log

# Rev B against rev A at each level: changed cells, moves, macros, grid,
# hold-buffer area and SLVT share
OPENROAD_PYTHON := openroad -python -exit -no_splash

.PHONY: check-eco
check-eco: $(SLICE_B)/6_final.odb $(TOP_B)/6_final.odb
	status=0; \
	$(OPENROAD_PYTHON) scripts/eco_check.py $(SLICE)/6_final.odb $(SLICE_B)/6_final.odb | tee $(SLICE_B)/logs/eco_check.log || status=1; \
	$(OPENROAD_PYTHON) scripts/eco_check.py $(TOP)/6_final.odb $(TOP_B)/6_final.odb | tee $(TOP_B)/logs/eco_check.log || status=1; \
	exit $$status

# The check must fail on each damaged copy of rev A's top from tests/cases
.PHONY: check-eco-fails
check-eco-fails: $(TOP)/6_final.odb
	@mkdir -p $(TOP)/logs
	for case in tests/cases/eco_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^set expected "\(.*\)"$$/\1/p' $$case); \
	    echo "read_db $(TOP)/6_final.odb; source $$case; write_db $(TOP)/$$name.odb" > $(TOP)/$$name.tcl; \
	    $(OPENROAD) $(TOP)/$$name.tcl > $(TOP)/logs/$$name.log 2>&1; \
	    if $(OPENROAD_PYTHON) scripts/eco_check.py $(TOP)/6_final.odb $(TOP)/$$name.odb > $(TOP)/logs/check_$$name.log 2>&1; then \
	        echo "eco_check passed the bad case $$name"; exit 1; \
	    fi; \
	    grep -E "^FAIL  $$expected" $(TOP)/logs/check_$$name.log; \
	    rm $(TOP)/$$name.odb; \
	done

# The guards of each level's rev B flow on a small design of their own: each
# case of tests/cases/revb_*.tcl spoils it for the levels that it names, and
# the level's guard must report the expected message
REVB_CASES := $(wildcard tests/cases/revb_*.tcl)

.PHONY: check-revb-guards
check-revb-guards:
	@mkdir -p build/revb_cases/logs
	@[ -n "$(REVB_CASES)" ] || { echo "no case tests/cases/revb_*.tcl"; exit 1; }
	for case in $(REVB_CASES); do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^set expected "\(.*\)"$$/\1/p' $$case); \
	    levels=$$(sed -n 's/^set levels *{\(.*\)}$$/\1/p' $$case); \
	    [ -n "$$expected" ] && [ -n "$$levels" ] || { echo "$$case names no levels or expected message"; exit 1; }; \
	    for level in $$levels; do \
	        log=build/revb_cases/logs/$${name}_$$level.log; \
	        if ! CASE=$$case LEVEL=$$level $(OPENROAD) tests/revb/run_case.tcl > $$log 2>&1; then \
	            grep -E '^REVB CASE|^Error' $$log || tail -n 5 $$log; exit 1; \
	        fi; \
	        grep -E '^REVB CASE PASS' $$log; \
	        grep "^\[$$expected\]" $$log || { echo "$$name on $$level: no [$$expected] in $$log"; exit 1; }; \
	    done; \
	done

# Constraints and taps ahead of routing, for each level with a configuration
.PHONY: early early-slice early-top
early: early-slice early-top

early-slice: $(SLICE)/3_place.odb
	@ls signoff/irc_slice.toml > /dev/null
	signoff run signoff/irc_slice.toml --early $(SLICE)/3_place.odb

early-top: $(TOP)/1_synth.v
	@ls signoff/irc_top.toml > /dev/null
	signoff run signoff/irc_top.toml --early $(TOP)/1_synth.v

# The slice through global placement with its checks, the top's synthesis
# and both early runs, as one graph: the top and the placement cases run
# beside the slice's stages, and the floorplan cases beside its early run.
# Each job's output is held until it ends, and a failure leaves the other
# checks running.
FLOW_JOBS ?= 8

.PHONY: ci-flow
ci-flow:
	$(MAKE) -j $(FLOW_JOBS) --keep-going --output-sync=target STOP_AFTER=global_place \
	    place-slice check-place-stops check-floorplan synth-top early-slice early-top

# ============================================================================
# CI
# ============================================================================

# The set that .ci/run calls at every landing
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks; takes hours
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash scripts/signoff.sh
