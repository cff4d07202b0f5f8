# ============================================================================
# tools.mk : commands of the synthesis, layout and equivalence tools
# ============================================================================
# Included by the Makefile, which sets THREADS, BUILD, RTL and the per-level
# settings. Every recipe runs from the project's root.

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
EQUIV_TOOL    := eqcheck
PICTURE_TOOL  := openroad
EXTRACT_TOOL  := openroad
SIGNOFF_TOOL  := signoff

# Versions go into every stage key, so that a new tool reruns the flow
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
                         $(EQUIV_TOOL) --version; $(SIGNOFF_TOOL) --version; \
                         $(EXTRACT_TOOL) -version)

ASAP7_LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
ss_libs        = $(sort $(foreach group,AO INVBUF OA SEQ SIMPLE,\
                   $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_2*.lib*)))
SS_LVT_LIBS   := $(call ss_libs,LVT)
SS_LIBS       := $(SS_LVT_LIBS) $(call ss_libs,SLVT)

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,LEVEL)
# ----------------------------------------------------------------------------
SYNTH_VT      ?= LVT
SYNTH_EFFORT  ?= medium

synthesize = $(call synthesize_in,$(1),$(BUILD)/$(1),$(RTL))

# $(call synthesize_in,LEVEL,OUT_DIR,RTL): the same settings on other sources
synthesize_in = mkdir -p $(2) && \
  SYNTH_RTL="$(3)" SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BLACKBOXES="$($(1).blackboxes)" \
  SYNTH_EXTRA_LIBS="$($(1).synth_views)" \
  $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout: $(call layout,LEVEL,SCRIPT,LOG)
# ----------------------------------------------------------------------------
# A level's own settings of the layout tool, if any, stand in
# tools/layout_LEVEL.tcl; its stages source them once the database is open.
layout_settings = $(wildcard tools/layout_$(1).tcl)

layout = $(call layout_in,$(1),$(BUILD)/$(1),$(2),$(3))

# $(call layout_in,LEVEL,DIR,SCRIPT,LOG): a level's script on another folder
layout_in = FLOW_LEVEL=$(1) FLOW_DIR=$(2) FLOW_SDC=constraints/$(1)_func.sdc \
  FLOW_NETLIST=$(2)/synth.v FLOW_TOOL_SETTINGS="$(call layout_settings,$(1))" \
  FLOW_EXTRACTOR=$(EXTRACT_TOOL) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(3) > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# ----------------------------------------------------------------------------
# Timing views: $(call views,LEVEL,CORNER)
# ----------------------------------------------------------------------------
views = $(call views_in,$(1),$(2),$(BUILD)/$(1))

# $(call views_in,LEVEL,CORNER,DIR)
views_in = VIEW_CORNER=$(2) FLOW_LEVEL=$(1) FLOW_DIR=$(3) FLOW_SDC=constraints/$(1)_func.sdc \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit flow/common/views.tcl \
  > $(3)/views_$(2).log 2>&1 || { tail -20 $(3)/views_$(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Picture: $(call picture,DEF,PNG,BLOCK_LEFS)
# ----------------------------------------------------------------------------
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(3)" QT_QPA_PLATFORM=offscreen \
  $(PICTURE_TOOL) -no_splash -exit flow/common/picture.tcl > $(2:.png=_picture.log) 2>&1 \
  || { tail -20 $(2:.png=_picture.log); exit 1; }

# ----------------------------------------------------------------------------
# GDS: $(call stream_gds,DEF,GDS,MORE_OPTIONS)
# ----------------------------------------------------------------------------
# KLayout streams the DEF with the kit's layer map and puts in the kit's
# cell layouts.
ASAP7_DIR     := /opt/orfs/flow/platforms/asap7
GDS_PYTHON    ?= $(or $(PYTHON_EXE),python3)

stream_gds = $(GDS_PYTHON) flow/common/gds.py --def $(1) --output $(2) \
  --tech $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,--lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef \
                    --gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(3) \
  > $(2:.gds=_gds.log) 2>&1 || { tail -20 $(2:.gds=_gds.log); rm -f $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence: $(call equivalence,LEVEL,NETLIST)
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Scan outputs
# are taken off the reference and off a copy of the netlist, and scan_en is
# held at 0, so that the stitched chains are compared in functional mode.
EQUIV_WALL    := 1200

empty         :=
space         := $(empty) $(empty)
comma         := ,
yaml_list      = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]
yaml_zeros     = {$(subst |, ,$(subst $(space),$(comma)$(space),$(foreach item,$(1),$(item):|0)))}

equivalence = set -e; \
  dir=$$(realpath -m $(BUILD))/$(1)/equiv; rm -rf $$dir; mkdir -p $$dir/in; \
  $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SS_LVT_LIBS),--lib $(lib)) \
    $(foreach box,$($(1).blackboxes),--blackbox $(box)) \
    $(foreach port,$($(1).scan_outputs),--remove-port $(port)) --ignore-assertions \
    --findings $$dir/in/findings.txt -o $$dir/in/ref.v $(RTL) > $$dir/ref.log 2>&1 \
    || { tail -20 $$dir/ref.log; exit 1; }; \
  sed $(foreach port,$($(1).scan_outputs),-e '/^    $(port),$$/d' \
    -e 's/^ output \(\[[0-9]*:0\] \)\?$(port);/ wire \1$(port);/') $(2) > $$dir/in/net.v; \
  cp -r $(BUILD)/$(1)/stages $$dir/in/stages; \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: $(call yaml_list,$(SS_LIBS))"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: $(call yaml_list,$($(1).clocks))"; \
    echo "hints: ['in/stages']"; \
    echo "constants: $(call yaml_zeros,$($(1).scan_enables))"; \
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L']"; \
    $(if $(filter 1,$(words $($(1).clocks))),,echo "control_rule: off";) \
    echo "budget_wall_s: $(EQUIV_WALL)"; } > $$dir/job.yaml; \
  cd $$dir && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
  || { tail -20 equiv.log; exit 1; }; tail -1 equiv.log

# ----------------------------------------------------------------------------
# Sign-off before routing: $(call signoff_early,LEVEL,FILE)
# ----------------------------------------------------------------------------
signoff_early = $(SIGNOFF_TOOL) run signoff/$(1).toml --early $(2) \
  > $(BUILD)/$(1)/early.log 2>&1 || { tail -30 $(BUILD)/$(1)/early.log; exit 1; }; \
  tail -1 $(BUILD)/$(1)/early.log

# ----------------------------------------------------------------------------
# Simulation: $(call simulate,BENCH,FILES,LOG,PASS_LINE)
# ----------------------------------------------------------------------------
# Four states from unknown, netlists without their specify blocks. A run
# passes only when the simulator exits 0 and the bench printed its pass line.
SIM_TOOL      := poppy
SIM_SEED      ?= 1

simulate = printf '%s\n' $(2) > $(3:.log=.f) && \
  $(SIM_TOOL) sim -f $(3:.log=.f) --top $(1) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify \
  > $(3) 2>&1 && grep -q '^$(4)' $(3)

# ----------------------------------------------------------------------------
# Flat timing: $(call flat_timing,OUT_DIR,SDC_DIR,MODES,CORNERS[,BUILD_DIR])
# ----------------------------------------------------------------------------
# The top with its eight tiles in the router, one session a mode and corner.
# Until the top is routed, a first session estimates its wires from its last
# placed stage. A session passes only when it printed its pass line.
flat_timing = mkdir -p $(1) && \
  FLAT_BUILD=$(or $(5),$(BUILD)) FLAT_OUT=$(1) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/top_parasitics.tcl \
  > $(1)/top_parasitics.log 2>&1 || { tail -5 $(1)/top_parasitics.log; exit 1; }; \
  tail -1 $(1)/top_parasitics.log; status=0; \
  for mode in $(3); do for corner in $(4); do \
    log=$(1)/$${mode}_$${corner}.log; \
    FLAT_BUILD=$(or $(5),$(BUILD)) FLAT_OUT=$(1) FLAT_SDC_DIR=$(2) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
    grep '^NOTE\|^FLAT\|^PATH' $$log; \
    grep -q "^FLAT TIMING PASS $$mode $$corner" $$log || { grep -q '^FLAT TIMING FAIL' $$log || tail -5 $$log; status=1; }; \
  done; done; exit $$status

# ----------------------------------------------------------------------------
# Clock trunk of the top
# ----------------------------------------------------------------------------
# $(call trunk_arrivals,OUT_DIR,PARASITICS,DEF): the top's tile clock pins,
# each mode and corner in a session of its own
trunk_arrivals = mkdir -p $(1) && status=0; \
  for mode in func shift; do for corner in ss ff; do \
    log=$(1)/$${mode}_$${corner}.log; \
    TRUNK_BUILD=$(BUILD) TRUNK_MODE=$$mode TRUNK_CORNER=$$corner TRUNK_PARASITICS=$(2) TRUNK_DEF=$(3) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/trunk_arrivals.tcl > $$log 2>&1; \
    grep '^TILE\|^FIGURE\|^TRUNK' $$log; \
    grep -q "^TRUNK ARRIVALS PASS $$mode $$corner" $$log || { grep -q '^TRUNK ARRIVALS FAIL' $$log || tail -5 $$log; status=1; }; \
  done; done; exit $$status

# $(call trunk_cells,DB,SPEF,CORNER,LOG): arrivals at each trunk cell, a
# diagnosis that the record of the trunk quotes, not a check
trunk_cells = TRACE_DB=$(1) TRACE_SPEF=$(2) REPORT_CORNER=$(3) FLOW_LEVEL=$(TOP) \
  FLOW_DIR=$(BUILD)/$(TOP) FLOW_SDC=constraints/$(TOP)_func.sdc \
  $(LAYOUT_TOOL) -threads 1 -no_splash -exit scripts/trunk_cells.tcl > $(4) 2>&1 \
  && grep '^clkbuf_trunk' $(4) || { tail -5 $(4); exit 1; }

# ----------------------------------------------------------------------------
# Level figures: $(call level_figures,LEVELS,CORNERS,LOG_DIR,DEF)
# ----------------------------------------------------------------------------
# Each level and corner in a session of its own; DEF, if given, replaces the
# level's routed layout.
level_figures = mkdir -p $(3) && status=0; \
  for level in $(1); do for corner in $(2); do \
    log=$(3)/$${level}_$${corner}.log; \
    FIGURES_BUILD=$(BUILD) FIGURES_LEVEL=$$level FIGURES_CORNER=$$corner FIGURES_DEF=$(4) \
    $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/level_figures.tcl > $$log 2>&1; \
    grep '^NOTE\|^FIGURE\|^LEVEL' $$log; \
    grep -q "^LEVEL FIGURES PASS $$level $$corner" $$log || { grep -q '^LEVEL FIGURES FAIL' $$log || tail -5 $$log; status=1; }; \
  done; done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off: $(call handoff_netlist,ODB,NETLIST), $(call handoff_views,LEVEL,
# CORNER,DIR), $(call handoff_sdc,LEVEL,MODE,BLOCKS,SDC),
# $(call handoff_readback,LEVEL,BLOCKS,HANDOFF_DIR,LOG)
# ----------------------------------------------------------------------------
# The netlist keeps every cell, taps, fill and decap included. The views of
# a level with blocks read the blocks' views from the build folder. The
# read-back passes only when its session printed its pass line.
handoff_netlist = HANDOFF_DB=$(1) HANDOFF_NETLIST=$(2) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/handoff_netlist.tcl \
  > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }

handoff_views = VIEW_CORNER=$(2) VIEW_DIR=$(3) FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) \
  FLOW_SDC=constraints/$(1)_func.sdc \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/handoff_views.tcl \
  > $(3)/views_$(2).log 2>&1 || { tail -20 $(3)/views_$(2).log; exit 1; }

handoff_sdc = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_BUILD=$(BUILD) HANDOFF_BLOCKS="$(3)" HANDOFF_SDC=$(4) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/handoff_sdc.tcl > $(4:.sdc=.log) 2>&1; \
  grep -q '^HANDOFF SDC PASS $(1) $(2)$$' $(4:.sdc=.log) || { tail -5 $(4:.sdc=.log); exit 1; }

handoff_readback = HANDOFF_LEVEL=$(1) HANDOFF_BLOCKS="$(2)" HANDOFF_DIR=$(3) \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/handoff_readback.tcl > $(4) 2>&1; \
  grep '^NOTE\|^HANDOFF' $(4) || tail -5 $(4); \
  grep -q '^HANDOFF READBACK PASS $(1)$$' $(4)

# ----------------------------------------------------------------------------
# Cell census: $(call cell_census,LEVEL,CORNER,REPORT)
# ----------------------------------------------------------------------------
# One session a level and corner on the final database. It passes only when
# it printed its pass line.
cell_census = log=$(3:.txt=.log); \
  test -f $(BUILD)/$(1)/final.odb \
    || { echo "CELL CENSUS FAIL $(1) $(2): no database $(BUILD)/$(1)/final.odb"; exit 1; }; \
  CENSUS_CORNER=$(2) CENSUS_REPORT=$(3) FLOW_LEVEL=$(1) FLOW_DIR=$(BUILD)/$(1) \
  FLOW_SDC=constraints/$(1)_func.sdc \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit scripts/cell_census.tcl > $$log 2>&1; \
  grep '^CELL CENSUS' $$log || tail -5 $$log; \
  grep -q "^CELL CENSUS PASS $(1) $(2):" $$log
