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

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
YOSYS    := yosys

SLICE := build/irc_slice
TOP   := build/irc_top

FLOW_LIB  := $(sort $(wildcard flow/lib/*.tcl))
RTL_FILES := $(sort $(filter-out rtl/irc_clock_gate.sv,$(wildcard rtl/*.sv))) flow/cells/irc_clock_gate.sv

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
# Slice
# ============================================================================

SLICE_SETUP := flow/irc_slice/setup.tcl $(FLOW_LIB)
SLICE_FUNC  := constraints/irc_slice.func.sdc

$(SLICE)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/lib/kit.tcl,LANES=$(LANES) SYNTH_DELAY=$(SYNTH_DELAY))

$(SLICE)/1_synth.v: $(SLICE)/stamps/synth
	@mkdir -p $(SLICE)/logs
	DESIGN=irc_slice OUT_DIR=$(SLICE) LANES="$(LANES)" SYNTH_DELAY=$(SYNTH_DELAY) \
	MACROS="fakeram_256x128 fakeram7_64x256" BLACKBOXES="" KEEP_MODULES="" \
	RTL_FILES="$(RTL_FILES)" \
	$(YOSYS) -c flow/synth.tcl > $(SLICE)/logs/1_synth.log
	@grep -A4 'cells$$' $(SLICE)/reports/synth_summary.txt || true

$(SLICE)/stamps/floorplan: $(SLICE)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/floorplan.tcl $(SLICE_FUNC))

$(SLICE)/2_floorplan.odb: $(SLICE)/stamps/floorplan
	$(OPENROAD) flow/irc_slice/floorplan.tcl 2>&1 | tee $(SLICE)/logs/2_floorplan.log | grep -E 'FLW|ERROR'

$(SLICE)/stamps/place: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) flow/irc_slice/place.tcl $(SLICE_FUNC),STOP_AFTER=$(STOP_AFTER))

$(SLICE)/3_place.odb: $(SLICE)/stamps/place
	STOP_AFTER=$(STOP_AFTER) $(OPENROAD) flow/irc_slice/place.tcl 2>&1 | tee $(SLICE)/logs/3_place.log | grep -E 'FLW|ERROR'
	@if [ "$(STOP_AFTER)" = global_place ]; then cp $(SLICE)/3_global_place.odb $@; fi

# Timing views of the placed slice, one corner per session
$(SLICE)/stamps/abstract: $(SLICE)/3_place.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_SETUP) $(SLICE_FUNC))

$(SLICE)/irc_slice.lef: $(SLICE)/stamps/abstract
	for corner in SS TT FF; do \
	    echo "source flow/irc_slice/setup.tcl; write_block_views irc_slice $(SLICE) $(SLICE_FUNC) $$corner $(SLICE)/3_place.odb" > $(SLICE)/views_$$corner.tcl; \
	    CORNER=$$corner $(OPENROAD) $(SLICE)/views_$$corner.tcl 2>&1 | tee $(SLICE)/logs/views_$$corner.log | grep -E 'FLW|ERROR'; \
	done

.PHONY: synth-slice floorplan-slice place-slice abstract-slice
synth-slice:     $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
place-slice:     $(SLICE)/3_place.odb
abstract-slice:  $(SLICE)/irc_slice.lef

# ============================================================================
# Top
# ============================================================================

TOP_SETUP := flow/irc_top/setup.tcl $(FLOW_LIB)
TOP_FUNC  := constraints/irc_top.func.sdc

$(TOP)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/lib/kit.tcl,SYNTH_DELAY=$(SYNTH_DELAY))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs
	DESIGN=irc_top OUT_DIR=$(TOP) LANES="" SYNTH_DELAY=$(SYNTH_DELAY) \
	MACROS="fakeram7_64x256 fakeram_256x128" BLACKBOXES="irc_slice" KEEP_MODULES="" \
	RTL_FILES="$(RTL_FILES)" \
	$(YOSYS) -c flow/synth.tcl > $(TOP)/logs/1_synth.log
	@grep -A4 'cells$$' $(TOP)/reports/synth_summary.txt || true

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(SLICE)/irc_slice.lef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(wildcard $(SLICE)/irc_slice_*.lib) $(TOP_SETUP) flow/irc_top/floorplan.tcl $(TOP_FUNC))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(OPENROAD) flow/irc_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E 'FLW|ERROR'

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$(filter-out FORCE,$^) $(TOP_SETUP) flow/irc_top/place.tcl $(TOP_FUNC))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(OPENROAD) flow/irc_top/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log | grep -E 'FLW|ERROR'

.PHONY: synth-top floorplan-top place-top
synth-top:     $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top:     $(TOP)/3_place.odb

# ============================================================================
# Checks
# ============================================================================

# The check must pass on the placed slice and fail on each bad case
.PHONY: check-floorplan
check-floorplan: $(SLICE)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(SLICE)/logs/check_floorplan.log | grep -E 'CHK|ERROR'
	for case in tests/cases/floorplan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/logs/check_$$name.log 2>&1; then \
	        echo "check_floorplan passed the bad case $$name"; exit 1; \
	    fi; \
	    grep -E '^\[ERROR CHK' $(SLICE)/logs/check_$$name.log; \
	done

# The placement stage must stop on each damaged design of tests/cases
.PHONY: check-place-stops
check-place-stops: $(SLICE)/2_floorplan.odb
	for case in tests/cases/place_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^set expected //p' $$case); \
	    if CASE=$$case $(OPENROAD) flow/irc_slice/place.tcl > $(SLICE)/logs/stop_$$name.log 2>&1; then \
	        echo "placement went on after $$name"; exit 1; \
	    fi; \
	    grep -E "^\[ERROR $$expected\]" $(SLICE)/logs/stop_$$name.log; \
	done

# Constraints and taps ahead of routing, for each level with a configuration
.PHONY: early
early:
	@ls signoff/irc_slice.toml signoff/irc_top.toml > /dev/null
	signoff run signoff/irc_slice.toml --early $(SLICE)/3_place.odb
	signoff run signoff/irc_top.toml --early $(TOP)/1_synth.v

.PHONY: ci-flow
ci-flow:
	$(MAKE) place-slice STOP_AFTER=global_place
	$(MAKE) check-place-stops
	$(MAKE) check-floorplan STOP_AFTER=global_place
	$(MAKE) early STOP_AFTER=global_place

# ============================================================================
# CI
# ============================================================================

# The set that .ci/run calls at every landing
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh
