# ============================================================================
# Makefile : synthesis, layout and checks of the tile and the top
# ============================================================================

THREADS ?= 4
BUILD   ?= build
LEVEL   ?= sgx_tile

TILE    := sgx_tile
TOP     := sgx_top
RTL     := $(sort $(wildcard rtl/*.sv))

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top is synthesized with the tile as a black box, with the timing
# models in synth_views if any; its layout reads the tile's routed views.
sgx_tile.stages        := floorplan place cts route
sgx_tile.blackboxes    :=
sgx_tile.clocks        := clk
sgx_tile.scan_enables  := scan_en
sgx_tile.scan_outputs  := scan_out

sgx_top.stages         := floorplan place global_route
sgx_top.blackboxes     := sgx_tile
sgx_top.synth_views    :=
sgx_top.blocks         := sgx_tile
sgx_top.clocks         := clk reg_clk
sgx_top.scan_enables   := scan_en
sgx_top.scan_outputs   := scan_out

include tools/tools.mk

# build/ may be a link to a cache folder that a new machine lacks
$(shell test -L $(BUILD) && mkdir -p "$$(readlink $(BUILD))")

.SECONDARY:
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route picture views check equiv early early-synth \
        floorplan-check ci clean

all: place

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their
# dates. Every stage rule runs on each call and first compares a hash of
# its input files (the stage before it included), the tool versions, the
# thread count and its settings with the key saved beside its output; the
# tool runs only where they differ. Outputs that come out equal leave the
# stages after them alone.
# $(call if_changed,KEY,FILES,WORDS,OUTPUT,COMMAND)
define if_changed
	@mkdir -p $(dir $(1))
	@key=$$({ sha256sum $(sort $(wildcard $(2))) /dev/null; \
	         echo '$(TOOL_VERSIONS) threads=$(THREADS) $(3)'; } | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(strip $(4)) is up to date"; \
	else \
	  echo "$(strip $(4))"; rm -f $(1); $(5) && echo $$key > $(1); \
	fi
endef

COMMON_TCL := $(filter-out flow/common/check.tcl flow/common/picture.tcl flow/common/views.tcl,\
                $(wildcard flow/common/*.tcl))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/%/synth.v: FORCE
	$(call if_changed,$(BUILD)/$*/synth.key,\
	  $(RTL) tools/synth.tcl flow/common/cells.tcl constraints/$*_*.sdc $($*.synth_views),\
	  vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) boxes=$($*.blackboxes),\
	  $@,$(call synthesize,$*))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each level lists its stages in order. flow/LEVEL/STAGE.tcl reads the
# database of the stage before it and writes STAGE.odb, STAGE.def and
# STAGE.v beside it. The other scripts in flow/LEVEL are helpers that every
# stage of the level may source, and count among each stage's inputs, as do
# the views of the blocks that the level holds.
# $(call layout_stage,LEVEL,STAGE,INPUT)
define layout_stage
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(3) $$(call block_views_done,$(1)) FORCE
	$$(call if_changed,$(BUILD)/$(1)/$(2).key,\
	  $(BUILD)/$(1)/$(3) $(COMMON_TCL) flow/$(1)/$(2).tcl $$(call level_helpers,$(1)) \
	  constraints/$(1)_*.sdc $$(call block_views,$(1)),,\
	  $$@,$$(call layout,$(1),flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log))
endef

block_views      = $(foreach block,$($(1).blocks),$(BUILD)/$(block)/views/$(block).lef \
                     $(foreach corner,ss ff,$(BUILD)/$(block)/views/$(block)_$(corner).lib))
block_views_done = $(foreach block,$($(1).blocks),$(BUILD)/$(block)/views/ss.done \
                     $(BUILD)/$(block)/views/ff.done)

level_helpers = $(filter-out $(foreach stage,$($(1).stages),flow/$(1)/$(stage).tcl),\
                  $(wildcard flow/$(1)/*.tcl))
stage_inputs  = synth.v $(addsuffix .odb,$(filter-out $(lastword $($(1).stages)),$($(1).stages)))

$(foreach level,$(TILE) $(TOP),\
  $(foreach pair,$(join $(call stage_inputs,$(level)),$(addprefix :,$($(level).stages))),\
    $(eval $(call layout_stage,$(level),$(lastword $(subst :, ,$(pair))),$(firstword $(subst :, ,$(pair)))))))

# Views for the level above: abstract LEF and a timing model per corner,
# from the routed database
$(BUILD)/%/views/ss.done: $(BUILD)/%/route.odb flow/common/views.tcl
	$(call views,$*,ss)
	touch $@

$(BUILD)/%/views/ff.done: $(BUILD)/%/route.odb flow/common/views.tcl
	$(call views,$*,ff)
	touch $@

$(BUILD)/%.png: $(BUILD)/%.odb flow/common/picture.tcl
	$(call picture,$(BUILD)/$*.def,$@)

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
synth:     $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
place:     $(BUILD)/$(LEVEL)/place.odb $(BUILD)/$(LEVEL)/place.png
cts:       $(BUILD)/$(LEVEL)/cts.odb
route:     $(BUILD)/$(LEVEL)/route.odb $(BUILD)/$(LEVEL)/route.png
stage-%:   $(BUILD)/$(LEVEL)/%.odb ; @:
picture:   $(BUILD)/$(LEVEL)/place.png
views:     $(BUILD)/$(LEVEL)/views/ss.done $(BUILD)/$(LEVEL)/views/ff.done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Placed design: constraints that match nothing, unconstrained endpoints,
# illegal cells and unconnected supplies
check: $(BUILD)/$(LEVEL)/place.odb
	$(call layout,$(LEVEL),flow/common/check.tcl,$(BUILD)/$(LEVEL)/check.log)
	@tail -1 $(BUILD)/$(LEVEL)/check.log

# Placed netlist against the RTL, in functional mode
equiv: $(BUILD)/$(LEVEL)/place.odb
	@$(call equivalence,$(LEVEL),$(BUILD)/$(LEVEL)/place.v)

# Constraints and taps against the sign-off limits: the placed DEF, or the
# netlist of a level that is not placed here
early: $(BUILD)/$(LEVEL)/place.odb
	@$(call signoff_early,$(LEVEL),$(BUILD)/$(LEVEL)/place.def)

early-synth: $(BUILD)/$(LEVEL)/synth.v
	@$(call signoff_early,$(LEVEL),$(BUILD)/$(LEVEL)/synth.v)

# Outline, pins, layers and scan chains against the floorplan's targets
floorplan-check: $(BUILD)/$(LEVEL)/place.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) \
	  --floorplan $(BUILD)/$(LEVEL)/floorplan.def --placed $(BUILD)/$(LEVEL)/place.def

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	$(MAKE) LEVEL=$(TILE) synth place check equiv floorplan-check early
	$(MAKE) LEVEL=$(TOP) synth early-synth

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
