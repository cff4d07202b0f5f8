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
sgx_tile.stages        := floorplan place cts route final
sgx_tile.blackboxes    :=
sgx_tile.clocks        := clk
sgx_tile.scan_enables  := scan_en
sgx_tile.scan_outputs  := scan_out

sgx_top.stages         := floorplan place cts global_route route final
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

.PHONY: all synth floorplan place cts route final gds picture views check equiv early scan-chain-fault \
        early-synth floorplan-check congestion ir-alignment ci ci-layout ci-function clean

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
	  constraints/$(1)_*.sdc $$(call block_views,$(1)) $$(call layout_settings,$(1)),,\
	  $$@,$$(call layout,$(1),flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log))
endef

block_views      = $(foreach block,$($(1).blocks),$(BUILD)/$(block)/views/$(block).lef \
                     $(foreach corner,ss ff,$(BUILD)/$(block)/views/$(block)_$(corner).lib))
block_views_done = $(foreach block,$($(1).blocks),$(BUILD)/$(block)/views/ss.done \
                     $(BUILD)/$(block)/views/ff.done)

level_helpers = $(filter-out $(foreach stage,$($(1).stages) eco,flow/$(1)/$(stage).tcl),\
                  $(wildcard flow/$(1)/*.tcl))
stage_inputs  = synth.v $(addsuffix .odb,$(filter-out $(lastword $($(1).stages)),$($(1).stages)))

$(foreach level,$(TILE) $(TOP),\
  $(foreach pair,$(join $(call stage_inputs,$(level)),$(addprefix :,$($(level).stages))),\
    $(eval $(call layout_stage,$(level),$(lastword $(subst :, ,$(pair))),$(firstword $(subst :, ,$(pair)))))))

# Views for the level above: abstract LEF and a timing model per corner,
# from the final database, each corner in a session of its own
$(BUILD)/%/views/ss.done: $(BUILD)/%/final.odb flow/common/views.tcl constraints/%_func.sdc
	$(call views,$*,ss)
	touch $@

$(BUILD)/%/views/ff.done: $(BUILD)/%/final.odb flow/common/views.tcl constraints/%_func.sdc
	$(call views,$*,ff)
	touch $@

$(BUILD)/%/views/tt.done: $(BUILD)/%/final.odb flow/common/views.tcl constraints/%_func.sdc
	$(call views,$*,tt)
	touch $@

# GDS from the final DEF and the kit's cell layouts
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/common/gds.py
	$(call stream_gds,$(BUILD)/$*/final.def,$@)

$(BUILD)/%.png: $(BUILD)/%.odb flow/common/picture.tcl
	$(call picture,$(BUILD)/$*.def,$@,$(call block_lefs,$(firstword $(subst /, ,$*))))

block_lefs = $(foreach block,$($(1).blocks),$(BUILD)/$(block)/views/$(block).lef)

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------
synth:     $(BUILD)/$(LEVEL)/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan.odb
place:     $(BUILD)/$(LEVEL)/place.odb $(BUILD)/$(LEVEL)/place.png
cts:       $(BUILD)/$(LEVEL)/cts.odb
route:     $(BUILD)/$(LEVEL)/route.odb $(BUILD)/$(LEVEL)/route.png
final:     $(BUILD)/$(LEVEL)/final.odb $(BUILD)/$(LEVEL)/final.gds $(BUILD)/$(LEVEL)/final.png
gds:       $(BUILD)/$(LEVEL)/final.gds
stage-%:   $(BUILD)/$(LEVEL)/%.odb ; @:
picture:   $(BUILD)/$(LEVEL)/place.png
views:     $(BUILD)/$(LEVEL)/views/ss.done $(BUILD)/$(LEVEL)/views/ff.done \
           $(BUILD)/$(LEVEL)/views/tt.done

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The top's GDS holds the tile's own layout under each of its instances.
$(BUILD)/$(TOP)/final.gds: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TILE)/final.gds flow/common/gds.py
	$(call stream_gds,$(BUILD)/$(TOP)/final.def,$@,\
	  --lef $(BUILD)/$(TILE)/views/$(TILE).lef --block $(BUILD)/$(TILE)/final.gds)

# Track use over the spine (47.52 um tall) from the global route's guides
$(BUILD)/$(TOP)/congestion.png: $(BUILD)/$(TOP)/global_route.odb flow/sgx_top/congestion_map.tcl
	tclsh flow/sgx_top/congestion_map.tcl $(BUILD)/$(TOP)/global_route.guide $@ 47.52

# Power sources under the nominal bump map, from the final layout's M9
# straps. Sign-off reads the committed copy, and holds it equal to this one.
$(BUILD)/$(TOP)/$(TOP).bumps.toml: $(BUILD)/$(TOP)/final.odb scripts/bump_map.py
	python3 scripts/bump_map.py --def $(BUILD)/$(TOP)/final.def --output $@

# Static drop of the top with the bump map moved against the die
ir-alignment: $(BUILD)/$(TOP)/$(TOP).bumps.toml
	python3 scripts/ir_alignment.py --def $(BUILD)/$(TOP)/final.def --threads $(THREADS)

congestion: $(BUILD)/$(TOP)/congestion.png

# The clock trunk alone, its cells and nets over the tiles' outlines
$(BUILD)/$(TOP)/trunk.png: export PICTURE_KEEP := ^(clk_trunk|clkbuf_trunk|clk$$)
$(BUILD)/$(TOP)/trunk.png: $(BUILD)/$(TOP)/final.odb flow/common/picture.tcl
	$(call picture,$(BUILD)/$(TOP)/final.def,$@,$(call block_lefs,$(TOP)))

# Drop maps of the sign-off runs: the tile, the top at the nominal bump map
# and at each moved map, on one scale a level so that releases compare
MAP_DIR := $(BUILD)/maps

drop-maps:
	@mkdir -p $(MAP_DIR); status=0; \
	$(GDS_PYTHON) scripts/drop_map.py --run $(SIGNOFF_DIR)/$(TILE) --def $(BUILD)/$(TILE)/final.def \
	  --title "$(TILE)" --scale-max 0.4 --output-prefix $(MAP_DIR)/$(TILE) || status=1; \
	$(GDS_PYTHON) scripts/drop_map.py --run $(SIGNOFF_DIR)/$(TOP) --def $(BUILD)/$(TOP)/final.def \
	  --title "$(TOP) nominal map" --scale-max 1.2 --output-prefix $(MAP_DIR)/$(TOP) || status=1; \
	for shift in x0_y12.5 x0_y25 x0_y37.5 x12.5_y0; do \
	  $(GDS_PYTHON) scripts/drop_map.py --run $(SIGNOFF_DIR)/ir_$$shift --def $(BUILD)/$(TOP)/final.def \
	    --title "$(TOP) map $$shift" --scale-max 1.2 --output-prefix $(MAP_DIR)/$(TOP)_$$shift || status=1; \
	done; exit $$status

ifeq ($(LEVEL),$(TOP))
final: $(BUILD)/$(TOP)/$(TOP).bumps.toml $(BUILD)/$(TOP)/congestion.png $(BUILD)/$(TOP)/trunk.png
endif

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A late change to a released design can be made as an ECO, named by
# ECO=NAME. Its RTL and testbench changes are patches in eco/NAME that make
# applies to a copy, and eco/NAME/registers.txt names the registers that
# they change. The ECO stage takes the resynthesized cones of those
# registers into the routed tile of the release. The top's own layout is not
# changed, and its GDS is merged again with the changed tile. $(ECO_DIR)
# then holds both levels as they are released.
.PHONY: eco eco-name eco-source eco-start-check eco-start-check-fault eco-start-hashes \
        eco-ir-alignment eco-equiv equiv-netlist

ECO          ?=
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES   = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_TILE     := $(ECO_DIR)/$(TILE)
ECO_TOP      := $(ECO_DIR)/$(TOP)
ECO_CONFIG   := signoff/$(TOP)_eco.toml
START_HASHES := eco/start.sha256

eco-name:
	@test -n "$(ECO)" && test -f eco/$(ECO)/registers.txt \
	  || { echo "ECO=NAME must name a folder eco/NAME with its patches and registers.txt"; exit 1; }

$(ECO_SRC)/patched: $(RTL) $(wildcard tb/*.sv*) $(wildcard eco/$(ECO)/*) | eco-name
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/patched

# Synthesis with the release's settings
$(ECO_TILE)/synth.v: $(ECO_SRC)/patched FORCE
	$(call if_changed,$(ECO_TILE)/synth.key,\
	  $(ECO_RTL) tools/synth.tcl flow/common/cells.tcl constraints/$(TILE)_*.sdc,\
	  vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT),\
	  $@,$(call synthesize_in,$(TILE),$(ECO_TILE),$(ECO_RTL)))

# Cones of the changed registers in the new netlist
$(ECO_TILE)/cones.tcl: $(ECO_TILE)/synth.v eco/$(ECO)/registers.txt scripts/eco_cones.py | eco-name
	python3 scripts/eco_cones.py --netlist $< --registers eco/$(ECO)/registers.txt \
	  $(addprefix --liberty ,$(SS_LIBS)) --prefix $(ECO) --output $@

# The patch on the routed tile
$(ECO_TILE)/final.odb: $(BUILD)/$(TILE)/final.odb $(ECO_TILE)/cones.tcl FORCE
	$(call if_changed,$(ECO_TILE)/final.key,\
	  $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TILE)/final.spef $(ECO_TILE)/cones.tcl $(COMMON_TCL) \
	  flow/$(TILE)/eco.tcl constraints/$(TILE)_*.sdc \
	  $(call layout_settings,$(TILE)),,\
	  $@,ECO_START=$(BUILD)/$(TILE) ECO_NAME=$(ECO) \
	  $(call layout_in,$(TILE),$(ECO_TILE),flow/$(TILE)/eco.tcl,$(ECO_TILE)/eco.log))

$(ECO_TILE)/views/%.done: $(ECO_TILE)/final.odb flow/common/views.tcl constraints/$(TILE)_func.sdc
	$(call views_in,$(TILE),$*,$(ECO_TILE))
	touch $@

# The top as built, its GDS merged with the changed tile. The final DEF,
# which sign-off and the hand-off read as the released layout, is a copy.
$(ECO_TOP)/linked: $(BUILD)/$(TOP)/final.odb
	mkdir -p $(ECO_TOP)
	for file in $(filter-out %/final.gds %/final.def %.key,$(wildcard $(BUILD)/$(TOP)/*)); do \
	  [ -f $$file ] && ln -sfn ../../$(TOP)/$$(basename $$file) $(ECO_TOP)/$$(basename $$file); \
	done; true
	cp $(BUILD)/$(TOP)/final.def $(ECO_TOP)/final.def
	touch $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/linked $(ECO_TILE)/final.gds $(ECO_TILE)/views/ss.done flow/common/gds.py
	$(call stream_gds,$(ECO_TOP)/final.def,$@,\
	  --lef $(ECO_TILE)/views/$(TILE).lef --block $(ECO_TILE)/final.gds)

# An ECO starts from the databases of the release. eco/start.sha256 holds
# the hashes of the release's final DEF files, relative to the build
# folder, as make eco-start-hashes writes them from $(BUILD).
eco-start-check: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TOP)/final.odb
	cd $(BUILD) && sha256sum --strict -c $(abspath $(START_HASHES))

eco-start-hashes: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TOP)/final.odb
	{ echo "# Written by make eco-start-hashes: final DEF files, relative to the build folder"; \
	  cd $(BUILD) && sha256sum $(TILE)/final.def $(TOP)/final.def; } > $(START_HASHES).new
	mv $(START_HASHES).new $(START_HASHES)
	cat $(START_HASHES)

# A start DEF with one component moved, which the check must find
eco-start-check-fault: $(BUILD)/$(TILE)/final.odb
	@dir=$(ECO_DIR)/start-fault; rm -rf $$dir; mkdir -p $$dir/$(TILE) $$dir/$(TOP); \
	sed '0,/ PLACED ( [0-9]* / s/ PLACED ( \([0-9]*\) / PLACED ( 1\1 /' $(BUILD)/$(TILE)/final.def \
	  > $$dir/$(TILE)/final.def; \
	ln -s $(abspath $(BUILD))/$(TOP)/final.def $$dir/$(TOP)/final.def; \
	if ( cd $$dir && sha256sum --strict -c $(abspath $(START_HASHES)) ) > $$dir/fault.log 2>&1; then \
	  echo "moved cell: not found"; exit 1; \
	fi; \
	cat $$dir/fault.log; \
	grep -q '^$(TILE)/final.def: FAILED$$' $$dir/fault.log || { echo "moved cell: failed for another reason"; exit 1; }

# The patched tile's final netlist against the changed RTL, in functional
# mode, as the placed netlist is proved in CI
eco-equiv: $(ECO_TILE)/final.odb
	@$(MAKE) BUILD=$(ECO_DIR) RTL="$(ECO_RTL)" LEVEL=$(TILE) NETLIST=$(ECO_TILE)/final.v equiv-netlist

equiv-netlist:
	@$(call equivalence,$(LEVEL),$(NETLIST))

# Static drop of the top with the changed tile, the bump map moved as for
# the release. The ECO's own sign-off configuration of the top comes with
# its patches.
eco-ir-alignment: $(ECO_TOP)/linked | eco-name
	python3 scripts/ir_alignment.py --config $(ECO_CONFIG) --def $(ECO_TOP)/final.def \
	  --work $(ECO_TOP)/ir --threads $(THREADS)

eco: $(ECO_TILE)/final.odb $(ECO_TILE)/final.gds $(ECO_TILE)/final.png \
     $(foreach corner,ss ff tt,$(ECO_TILE)/views/$(corner).done) $(ECO_TOP)/final.gds

# ----------------------------------------------------------------------------
# Bench checks
# ----------------------------------------------------------------------------
# The runs of the design's bench and of the counter clear with the counter
# and table bus checkers bound into the design, and the runs of the clear
# on faulty copies of the RTL. Sign-off refuses a bench that reaches inside
# the design, so the checkers run here only.
.PHONY: bench-checks bench-fault

BENCH_DIR     := $(BUILD)/bench
CLEAR_CASES   := tests/cases/counter_clear
TILE_MODULES  := sgx_icg sgx_sync sgx_rst_sync sgx_merge_node sgx_merge_tree sgx_beat_fifo \
                 sgx_tile_regs sgx_route sgx_grant sgx_benes sgx_port_out sgx_tile
TOP_MODULES   := $(TILE_MODULES) sgx_reset_pipe sgx_stream_in sgx_bcast sgx_act_pipe \
                 sgx_regport_front sgx_regport_core sgx_regport sgx_top
TOP_BENCH     := sgx_model_pkg.sv sgx_bench_pkg.sv sgx_tb.sv
TILE_BENCH    := sgx_model_pkg.sv sgx_clear_tb.sv
CHECKERS      := sgx_counter_checks.sv
DESIGN_RUNS   := workload random,seed=1 gather_stall,seed=2 core_reset reg_reset handshake_reset \
                 registers edges equal whole_pass pressure,seed=3 order
PORT_CLEAR_RUNS := clear_idle clear_reset clear_window clear_procedure clear_decode clear_reset_phases
TILE_CLEAR_RUNS := clear_traffic clear_saturated
SHIFT_CASES   := tests/cases/shift_mode
SHIFT_BENCH   := sgx_model_pkg.sv sgx_bench_pkg.sv sgx_shift_tb.sv
SHIFT_RUN     := shift
SHIFT_DEPTHS  := 4 2
CHECKED_RUNS  := $(words $(DESIGN_RUNS) $(PORT_CLEAR_RUNS) $(TILE_CLEAR_RUNS) $(SHIFT_DEPTHS))

# $(call bench_files,RTL_DIR,MODULES,BENCH_FILES): bench files lie in tb/,
# and a word of BENCH_FILES that starts with + is an option, such as a
# define of the bench
bench_files = $(foreach module,$(2),$(1)/$(module).sv) $(addprefix tb/,$(filter-out +%,$(3))) \
  $(filter +%,$(3)) +incdir+tb
bench_depth = +define+SGX_TOP_MERGE_DEPTH=$(1)

# $(call bench_cells,COPY,RTL_DIR): models of the kit cells in the RTL
bench_cells = mkdir -p $(BENCH_DIR)/$(1) && \
  $(call cell_models,$(BENCH_DIR)/$(1)/cells.v,$(2)/sgx_icg.sv)

# $(call bench_copy,COPY,PATCH): rtl/ with one fault, which must apply
# without fuzz
bench_copy = rm -rf $(BENCH_DIR)/$(1) && mkdir -p $(BENCH_DIR)/$(1) && \
  cp -r rtl $(BENCH_DIR)/$(1) && \
  patch -d $(BENCH_DIR)/$(1) -p1 -s --fuzz=0 --no-backup-if-mismatch < $(2) && \
  $(call bench_cells,$(1),$(BENCH_DIR)/$(1)/rtl)

# $(call bench_run,COPY,RTL_DIR,BENCH,MODULES,BENCH_FILES,RUN): one run,
# which must pass; a run such as random,seed=1 gives +test=random +seed=1
bench_log = $(BENCH_DIR)/$(1)/$(subst $(comma),_,$(2)).log
bench_run = $(call simulate,$(3),$(BENCH_DIR)/$(1)/cells.v $(call bench_files,$(2),$(4),$(5)) \
  +test=$(subst $(comma), +,$(6)) +period_ns=0.937,$(call bench_log,$(1),$(6)),BENCH PASS)

# $(call bench_miss,COPY,BENCH,MODULES,BENCH_FILES,RUN,EXPECTED): one run
# on a faulty copy, which must fail with the message given
bench_miss = if ( $(call bench_run,$(1),$(BENCH_DIR)/$(1)/rtl,$(2),$(3),$(4),$(5)) ); then \
    echo "$(1) $(5): not found"; exit 1; \
  fi; \
  found=$$(grep -m 1 '$(6)' $(call bench_log,$(1),$(5))); \
  [ -n "$$found" ] || { echo "$(1) $(5): failed for another reason"; \
                        tail -5 $(call bench_log,$(1),$(5)); exit 1; }; \
  echo "$(1) $(5): $$found"

# Every run of the design's bench and of the clear on rtl/ and tb/, with
# the checkers bound, and the run of shift mode with the top's merge tree
# at a depth of 4 and of 2, each in a folder of its own
bench-checks: FORCE
	@rm -rf $(BENCH_DIR)/checked; $(call bench_cells,checked,rtl)
	@$(foreach depth,$(SHIFT_DEPTHS),rm -rf $(BENCH_DIR)/depth-$(depth); $(call bench_cells,depth-$(depth),rtl);)
	@passed=0; \
	$(foreach run,$(DESIGN_RUNS) $(PORT_CLEAR_RUNS),\
	  if ( $(call bench_run,checked,rtl,sgx_tb,$(TOP_MODULES),$(TOP_BENCH) $(CHECKERS),$(run)) ); \
	  then echo "$(run): PASS"; passed=$$((passed + 1)); else echo "$(run): FAIL"; fi;) \
	$(foreach run,$(TILE_CLEAR_RUNS),\
	  if ( $(call bench_run,checked,rtl,sgx_clear_tb,$(TILE_MODULES),$(TILE_BENCH),$(run)) ); \
	  then echo "$(run): PASS"; passed=$$((passed + 1)); else echo "$(run): FAIL"; fi;) \
	$(foreach depth,$(SHIFT_DEPTHS),\
	  if ( $(call bench_run,depth-$(depth),rtl,sgx_shift_tb,$(TOP_MODULES),$(SHIFT_BENCH) $(CHECKERS) $(call bench_depth,$(depth)),$(SHIFT_RUN)) ); \
	  then echo "$(SHIFT_RUN) at depth $(depth): PASS"; passed=$$((passed + 1)); \
	  else echo "$(SHIFT_RUN) at depth $(depth): FAIL"; fi;) \
	echo "bench-checks: $$passed of $(CHECKED_RUNS) runs passed"; \
	[ $$passed -eq $(CHECKED_RUNS) ]

# Copies with one fault each, and the message that each run must fail with:
#   no clear            every run of the clear, each on its own checks
#   lost beat at clear  the runs of the tile bench, and the counter checker
#                       in clear_window
#   tbl_we twice        the table bus checker in the runs of the register port
#   checks in shift     the run of shift mode, at the top's merge depths of
#                       4 and 2, on the design's own network assertions
# The copy without the clear holds the register block of Release 1.0, and
# the copy with the checks in shift the assertion enables of Release 1.3.
# clear_idle and clear_reset cannot place a clear at a counted beat, and the
# doubled strobe leaves every documented count, so those runs find the later
# faults only through the checkers.
bench-fault: FORCE
	@$(call bench_copy,no-clear,$(CLEAR_CASES)/no_clear.patch)
	@$(call bench_copy,lost-beat,$(CLEAR_CASES)/lost_beat.patch)
	@$(call bench_copy,strobe-twice,$(CLEAR_CASES)/table_we_twice.patch)
	@$(call bench_copy,checks-in-shift,$(SHIFT_CASES)/checks_in_shift.patch)
	@$(call bench_miss,no-clear,sgx_tb,$(TOP_MODULES),$(TOP_BENCH),clear_idle,register 011 read)
	@$(call bench_miss,no-clear,sgx_tb,$(TOP_MODULES),$(TOP_BENCH),clear_reset,register 011 read)
	@$(call bench_miss,no-clear,sgx_tb,$(TOP_MODULES),$(TOP_BENCH),clear_window,outside)
	@$(call bench_miss,no-clear,sgx_tb,$(TOP_MODULES),$(TOP_BENCH),clear_procedure,expected 0000)
	@$(call bench_miss,no-clear,sgx_tb,$(TOP_MODULES),$(TOP_BENCH),clear_decode,expected 0000)
	@$(call bench_miss,no-clear,sgx_tb,$(TOP_MODULES),$(TOP_BENCH),clear_reset_phases,clear across a register reset)
	@$(call bench_miss,no-clear,sgx_clear_tb,$(TILE_MODULES),$(TILE_BENCH),clear_traffic,clear at a counted beat: register)
	@$(call bench_miss,no-clear,sgx_clear_tb,$(TILE_MODULES),$(TILE_BENCH),clear_saturated,clear of a saturated counter at a counted beat: register)
	@$(call bench_miss,lost-beat,sgx_clear_tb,$(TILE_MODULES),$(TILE_BENCH),clear_traffic,clear at a counted beat: register)
	@$(call bench_miss,lost-beat,sgx_clear_tb,$(TILE_MODULES),$(TILE_BENCH),clear_saturated,clear of a saturated counter at a counted beat: register)
	@$(call bench_miss,lost-beat,sgx_tb,$(TOP_MODULES),$(TOP_BENCH) $(CHECKERS),clear_window,expected 0001)
	@$(call bench_miss,strobe-twice,sgx_tb,$(TOP_MODULES),$(TOP_BENCH) $(CHECKERS),clear_window,at a second edge)
	@$(call bench_miss,strobe-twice,sgx_tb,$(TOP_MODULES),$(TOP_BENCH) $(CHECKERS),clear_procedure,at a second edge)
	@$(call bench_miss,strobe-twice,sgx_tb,$(TOP_MODULES),$(TOP_BENCH) $(CHECKERS),clear_decode,at a second edge)
	@$(call bench_miss,strobe-twice,sgx_tb,$(TOP_MODULES),$(TOP_BENCH) $(CHECKERS),clear_reset_phases,at a second edge)
	@$(foreach depth,$(SHIFT_DEPTHS),\
	  $(call bench_miss,checks-in-shift,sgx_shift_tb,$(TOP_MODULES),$(SHIFT_BENCH) $(CHECKERS) $(call bench_depth,$(depth)),$(SHIFT_RUN),: network );)

# ----------------------------------------------------------------------------
# Pin compatibility
# ----------------------------------------------------------------------------
# The tile's outline and pins, in its DEF and its abstract, and the top's
# outline, ports and pin places must stay those of Release 1.1. The
# manifests were written by scripts/pin_check.py --write from the layouts
# that Release 1.1 handed off.
.PHONY: pin-check pin-check-fault

PIN_CASES     := tests/cases/release_1.1
PIN_FAULT     := bcast_coord[0]

# $(call pin_check,LEVEL,DEF,MORE_OPTIONS)
pin_check = python3 scripts/pin_check.py --level $(1) --def $(2) --manifest $(PIN_CASES)/$(1)_pins.txt $(3)

pin-check:
	@status=0; \
	$(call pin_check,$(TILE),$(BUILD)/$(TILE)/final.def,--lef $(BUILD)/$(TILE)/views/$(TILE).lef) \
	  || status=1; \
	$(call pin_check,$(TOP),$(BUILD)/$(TOP)/final.def) || status=1; \
	exit $$status

# A copy of the tile's DEF with one pin moved east by one M3 track, which
# the check must name
pin-check-fault: FORCE
	@dir=$(BUILD)/pin-check-fault; rm -rf $$dir; mkdir -p $$dir; \
	awk -v pin='$(PIN_FAULT)' \
	  '/^TRACKS X .* LAYER M3 ;/ { step = $$7 + 0 } \
	   /^PINS / { pins = 1 } \
	   /^END PINS/ { pins = 0 } \
	   pins && $$1 == "-" { moving = ($$2 == pin) } \
	   moving && step > 0 && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 += step; moving = 0; moved = 1 } \
	   { print } \
	   END { exit !moved }' $(BUILD)/$(TILE)/final.def > $$dir/$(TILE).def \
	  || { echo "moved pin: $(PIN_FAULT) not moved"; exit 1; }; \
	if ( $(call pin_check,$(TILE),$$dir/$(TILE).def,--lef $(BUILD)/$(TILE)/views/$(TILE).lef) ) \
	     > $$dir/fault.log 2>&1; then \
	  echo "moved pin: not found"; exit 1; \
	fi; \
	cat $$dir/fault.log; \
	grep -qF 'difference: def pin $(PIN_FAULT) port 1 place: ' $$dir/fault.log \
	  && grep -q '^PIN CHECK FAIL $(TILE): 1 differences$$' $$dir/fault.log \
	  || { echo "moved pin: failed for another reason"; exit 1; }

# The tile's placed chains with one forked: the chain check must fail
scan-chain-fault: $(BUILD)/$(TILE)/place.odb
	SCAN_CHAINS="0 7" $(call layout,$(TILE),flow/common/scan_fault.tcl,$(BUILD)/$(TILE)/scan_fault.log)
	@grep -h 'scan chain fault\|forked chain found\|SCAN CHAIN FAULT' $(BUILD)/$(TILE)/scan_fault.log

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
	python3 scripts/check_floorplan.py --level $(LEVEL) $(addprefix --lef ,$(call block_lefs,$(LEVEL))) \
	  --floorplan $(BUILD)/$(LEVEL)/floorplan.def --placed $(BUILD)/$(LEVEL)/place.def

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------
# Netlists are taken as the flow left them, final.v or else route.v, and a
# missing one fails the check. The kit has Verilog models of its RVT cells
# only, so the LVT and SLVT models are written from Liberty at each run.
.PHONY: scan-sim scan-sim-fault xprop xprop-fault

SIM_DIR       := $(BUILD)/sim
netlist        = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/route.v)
level_netlists = $(call netlist,$(1)) $(foreach block,$($(1).blocks),$(call netlist,$(block)))

cell_models = python3 scripts/cell_models.py $(foreach lib,$(SS_LIBS),--liberty $(lib)) \
  $(foreach file,$(2),--source $(file)) --output $(1)

# $(call scan_check,LEVEL,DIR,NETLISTS)
scan_check = rm -rf $(2) && mkdir -p $(2) && \
  python3 scripts/scan_chains.py --top $(1) --package $(2)/scan_chains_pkg.sv \
    --order $(2)/order.txt $(3) && \
  $(call cell_models,$(2)/cells.v,$(3)) && \
  { $(call simulate,$(1)_scan_tb,$(2)/cells.v $(3) $(2)/scan_chains_pkg.sv \
      tests/scan/scan_shift.sv tests/scan/$(1)_scan_tb.sv,$(2)/scan.log,SCAN PASS); \
    status=$$?; grep '^chain\|^SCAN' $(2)/scan.log || tail -20 $(2)/scan.log; exit $$status; }

# $(call xprop_check,LEVEL,DIR,FILES)
xprop_check = echo "$(2)"; rm -rf $(2) && mkdir -p $(2) && \
  $(call cell_models,$(2)/cells.v,$(3)) && \
  { $(call simulate,$(1)_xprop_tb,$(2)/cells.v $(3) tests/xprop/$(1)_xprop_tb.sv,\
      $(2)/xprop.log,XPROP PASS); \
    status=$$?; grep 'unknown after\|^traffic\|^XPROP' $(2)/xprop.log || tail -20 $(2)/xprop.log; \
    exit $$status; }

# Shift through every chain, the top's with the tile netlist in it
scan-sim: scan-sim-$(TILE) scan-sim-$(TOP)

scan-sim-%: FORCE
	@$(call scan_check,$*,$(SIM_DIR)/scan/$*,$(call level_netlists,$*))

# Tile netlist copies with one fault each, which the check must find
scan-sim-fault: scan-sim-$(TILE)
	@dir=$(SIM_DIR)/scan-fault; rm -rf $$dir; mkdir -p $$dir; \
	for pair in 'swap-scan-input:^SCAN CHAINS FAIL' 'hold-scan-enable:^SCAN FAIL'; do \
	  fault=$${pair%%:*}; expected=$${pair#*:}; \
	  python3 tests/scan/fault_netlist.py --fault $$fault --netlist $(call netlist,$(TILE)) \
	    --order $(SIM_DIR)/scan/$(TILE)/order.txt --output $$dir/$$fault.v || exit 1; \
	  if ( $(call scan_check,$(TILE),$$dir/$$fault,$$dir/$$fault.v) ) > $$dir/$$fault.log 2>&1; then \
	    echo "$$fault: not found"; exit 1; \
	  fi; \
	  grep 'FAIL' $$dir/$$fault.log; \
	  grep -q "$$expected" $$dir/$$fault.log || { echo "$$fault: failed for another reason"; exit 1; }; \
	done

# Control outputs after reset: the top's RTL, the tile's RTL and netlist
xprop: xprop-$(TILE) xprop-$(TOP)

xprop-$(TOP): FORCE
	@$(call xprop_check,$(TOP),$(SIM_DIR)/xprop/$(TOP),$(RTL))

xprop-$(TILE): FORCE
	@status=0; \
	( $(call xprop_check,$(TILE),$(SIM_DIR)/xprop/$(TILE)_rtl,$(RTL)) ) || status=1; \
	( $(call xprop_check,$(TILE),$(SIM_DIR)/xprop/$(TILE)_netlist,$(call netlist,$(TILE))) ) \
	  || status=1; \
	exit $$status

# A copy of the stream input without the reset of its skid flag
xprop-fault: FORCE
	@dir=$(SIM_DIR)/xprop-fault; rm -rf $$dir; mkdir -p $$dir; \
	sed '/skid_full <= 1.b0;/d' rtl/sgx_stream_in.sv > $$dir/sgx_stream_in.sv; \
	if cmp -s rtl/sgx_stream_in.sv $$dir/sgx_stream_in.sv; then echo "no reset removed"; exit 1; fi; \
	if ( $(call xprop_check,$(TOP),$$dir/run,\
	       $(filter-out rtl/sgx_stream_in.sv,$(RTL)) $$dir/sgx_stream_in.sv) ) > $$dir/fault.log 2>&1; then \
	  echo "removed reset: not found"; exit 1; \
	fi; \
	grep 'unknown after\|FAIL' $$dir/fault.log; \
	grep -q '^stream_ready .*FAIL' $$dir/fault.log || { echo "failed for another reason"; exit 1; }

# ----------------------------------------------------------------------------
# Model checking
# ----------------------------------------------------------------------------
# The Murphi models of the link messages, of the tile's grant pipeline and
# of the register port's handshake, run outside CI. Each is translated to a
# C verifier and run on THREADS threads. A model fails on any error, deadlock
# or progress violation, and on a run longer than five minutes.
.PHONY: model model-fault

MODEL_DIR     := $(BUILD)/model
MODEL_TIMEOUT := 300

# $(call model_check,MODEL,DIR)
model_check = echo "$(2)"; rm -rf $(2) && mkdir -p $(2) && \
  { command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }; } && \
  rumur --threads $(THREADS) --output $(2)/verifier.c $(1) > $(2)/rumur.log 2>&1 && \
  cc -O2 -mcx16 -o $(2)/verifier $(2)/verifier.c -lpthread && \
  { timeout $(MODEL_TIMEOUT) $(2)/verifier > $(2)/model.log 2>&1; \
    status=$$?; \
    if [ $$status -eq 124 ]; then echo "timed out after $(MODEL_TIMEOUT) s"; fi; \
    sed -n '/error trace for the error/{n;n;s/^[[:space:]]*/error: /;p;}' $(2)/model.log; \
    grep 'No error found\|error(s) found\|states, .* rules fired' $(2)/model.log; \
    [ $$status -eq 0 ] && grep -q 'No error found' $(2)/model.log; }

model:
	@$(call model_check,model/sgx_messages.m,$(MODEL_DIR)/messages)
	@$(call model_check,model/sgx_pipeline.m,$(MODEL_DIR)/pipeline)
	@$(call model_check,model/sgx_regport.m,$(MODEL_DIR)/regport)

# $(call model_fault,NAME,MODEL,SED,EXPECTED)
model_fault = dir=$(MODEL_DIR)/fault/$(1); rm -rf $$dir; mkdir -p $$dir; \
  sed $(3) model/sgx_$(2).m > $$dir/sgx_$(2).m; \
  if cmp -s model/sgx_$(2).m $$dir/sgx_$(2).m; then echo "$(1): no fault written"; exit 1; fi; \
  if ( $(call model_check,$$dir/sgx_$(2).m,$$dir/run) ) > $$dir/fault.log 2>&1; then \
    echo "$(1): not found"; exit 1; \
  fi; \
  found=$$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;}' $$dir/run/model.log); \
  echo "$(1): $$found"; \
  [ "$$found" = "$(4)" ] || { echo "$(1): failed for another reason"; exit 1; }

# Model copies with one fault each, which the model checker must find: a
# broadcast credit counter one above the beat FIFO's entries, a PE that
# returns during its pass and holds pe_dst_ready while pe_ret_ready is low,
# the advance ignoring a lane held by a lower lane of its port, a port credit
# counter starting at 6 against 5 entries, and a register access launched
# without the core side's armed bit.
beat_credit_fault     = -e 's/^  BEAT_CREDITS : 1;/  BEAT_CREDITS : 2;/'
pe_return_fault       = -e 's/pe\[t\]\[p\].receiving & port_fifo\[t\]\[p\].count > 0/& \& returns[t][p].count < MERGE_DEPTH/' \
                        -e 's/ & !pe\[t\]\[p\].receiving & pe\[t\]\[p\].sent < RESULTS/ \& pe[t][p].sent < RESULTS/'
advance_fault         = -e 's/beat_clear := !lane_conflict & /beat_clear := /' -e 's/done := !conflict & /done := /'
port_credit_fault     = -e 's/^  PORT_CREDITS : 5;/  PORT_CREDITS : 6;/'
armed_fault           = -e 's/launch := request_sync & armed & /launch := request_sync \& /'

model-fault: FORCE
	@$(call model_fault,beat-credit,messages,$(beat_credit_fault),beat FIFO overflow)
	@$(call model_fault,pe-return,messages,$(pe_return_fault),deadlock)
	@$(call model_fault,advance,pipeline,$(advance_fault),advance drops a pending lane)
	@$(call model_fault,port-credit,pipeline,$(port_credit_fault),port FIFO overflow)
	@$(call model_fault,armed,regport,$(armed_fault),acknowledge of another access)

# ----------------------------------------------------------------------------
# Sign-off scripts
# ----------------------------------------------------------------------------
# Checks that the sign-off command leaves to the project, on the levels as
# they were last built; a missing input fails them.
.PHONY: flat-timing level-figures trunk-arrivals trunk-cells trunk-arrivals-fault signoff-scripts signoff-scripts-fault

FAULT_DIR := $(BUILD)/scripts-fault
final_def  = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/route.def)

# The top with its eight tiles, in both modes at both corners, on the flow's
# parasitics; make signoff gives it those of the sign-off runs.
FLAT_PARASITICS ?= flow
flat-timing: export FLAT_PARASITICS := $(FLAT_PARASITICS)
flat-timing:
	@$(call flat_timing,$(BUILD)/flat_timing,constraints,func shift,ss ff)

# SLVT share, utilization, clock latency and skew of each level
level-figures:
	@$(call level_figures,$(TILE) $(TOP),ss ff,$(BUILD)/figures,)

# Arrivals at the top's eight tile clock pins, at most 5 ps apart in each
# mode and corner; make signoff gives it the sign-off run's parasitics. The
# fault case weakens tile 7's tap buffer in a copy of the layout.
trunk-arrivals:
	@$(call trunk_arrivals,$(BUILD)/trunk_arrivals,$(FLAT_PARASITICS),)

# Arrivals at each cell of the trunk on sign-off's parasitics, at SS and FF:
# a diagnosis for the record, not a check
trunk-cells:
	@mkdir -p $(BUILD)/trunk_arrivals; for corner in ss ff; do \
	  spef=$(SIGNOFF_DIR)/$(TOP)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	  $(call trunk_cells,$(BUILD)/$(TOP)/final.odb,$$spef,$$corner,$(BUILD)/trunk_arrivals/cells_$$corner.log) || exit 1; \
	done

trunk-arrivals-fault: FORCE
	@rm -rf $(FAULT_DIR)/trunk; mkdir -p $(FAULT_DIR)/trunk; \
	sed 's/clkbuf_trunk_eee BUFx12f_ASAP7_75t_SL/clkbuf_trunk_eee BUFx2_ASAP7_75t_SL/' \
	  $(BUILD)/$(TOP)/final.def > $(FAULT_DIR)/trunk/final.def; \
	cmp -s $(BUILD)/$(TOP)/final.def $(FAULT_DIR)/trunk/final.def && { echo "trunk fault: no cell swapped"; exit 1; }; \
	if ( $(call trunk_arrivals,$(FAULT_DIR)/trunk,flow,$(FAULT_DIR)/trunk/final.def) ) \
	  > $(FAULT_DIR)/trunk/arrivals.log 2>&1; then echo "weak trunk tap: not found"; exit 1; fi; \
	grep '^TRUNK ARRIVALS FAIL' $(FAULT_DIR)/trunk/arrivals.log; \
	grep -q '^TRUNK ARRIVALS FAIL func ss: tile clock pins' $(FAULT_DIR)/trunk/arrivals.log \
	  || { echo "weak trunk tap: failed for another reason"; exit 1; }; \
	echo "trunk-arrivals-fault: the weak tap was found"

signoff-scripts: flat-timing level-figures trunk-arrivals
	$(MAKE) LEVEL=$(TOP) floorplan-check

# Copies of the inputs with one fault each, which each script must find: the
# core clock tightened to 600 ps, the tile's parasitics without the first
# net, the sign-off's parasitics asked of a build without them, the tile's
# buffers and inverters swapped to SLVT, and the last tile moved 3 um east.
signoff-scripts-fault: FORCE
	@rm -rf $(FAULT_DIR); mkdir -p $(FAULT_DIR)/constraints; \
	sed 's/-period 937 /-period 600 /' constraints/$(TOP)_func.sdc > $(FAULT_DIR)/constraints/$(TOP)_func.sdc; \
	cp constraints/$(TOP)_common.sdc $(FAULT_DIR)/constraints; \
	if ( $(call flat_timing,$(FAULT_DIR)/flat_timing,$(FAULT_DIR)/constraints,func,ss) ) \
	  > $(FAULT_DIR)/flat_timing.log 2>&1; then echo "tightened clock: not found"; exit 1; fi; \
	grep '^FLAT TIMING FAIL' $(FAULT_DIR)/flat_timing.log; \
	grep -q '^FLAT TIMING FAIL func ss: setup slack -[1-9][0-9][0-9]\.' $(FAULT_DIR)/flat_timing.log \
	  || { echo "tightened clock: failed for another reason"; exit 1; }; \
	mkdir -p $(FAULT_DIR)/build/$(TILE); \
	ln -s $(abspath $(BUILD))/$(TOP) $(FAULT_DIR)/build/$(TOP); \
	ln -s $(abspath $(BUILD))/$(TILE)/final.v $(FAULT_DIR)/build/$(TILE)/final.v; \
	awk '/^\*D_NET/ && !dropped { skip = 1 } !skip { print } /^\*END/ && skip { skip = 0; dropped = 1 }' \
	  $(BUILD)/$(TILE)/final.spef > $(FAULT_DIR)/build/$(TILE)/final.spef; \
	if ( $(call flat_timing,$(FAULT_DIR)/flat_timing_spef,constraints,func,ss,$(FAULT_DIR)/build) ) \
	  > $(FAULT_DIR)/flat_timing_spef.log 2>&1; then echo "missing net: not found"; exit 1; fi; \
	grep '^FLAT TIMING FAIL' $(FAULT_DIR)/flat_timing_spef.log; \
	grep -q '^FLAT TIMING FAIL func ss: [1-9][0-9]* loaded drivers without parasitics' \
	  $(FAULT_DIR)/flat_timing_spef.log || { echo "missing net: failed for another reason"; exit 1; }; \
	if ( export FLAT_PARASITICS=signoff; $(call flat_timing,$(FAULT_DIR)/flat_timing_signoff,constraints,func,ff,$(FAULT_DIR)/build) ) \
	  > $(FAULT_DIR)/flat_timing_signoff.log 2>&1; then echo "no sign-off parasitics: not found"; exit 1; fi; \
	grep '^FLAT TIMING FAIL' $(FAULT_DIR)/flat_timing_signoff.log; \
	grep -q '^FLAT TIMING FAIL func ff: missing input, no sign-off parasitics' \
	  $(FAULT_DIR)/flat_timing_signoff.log || { echo "no sign-off parasitics: failed for another reason"; exit 1; }; \
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ ((BUF|HB|INV)[A-Za-z0-9]*_ASAP7_75t)_L / \1_SL /' \
	  $(call final_def,$(TILE)) > $(FAULT_DIR)/$(TILE)_slvt.def; \
	if ( $(call level_figures,$(TILE),ss,$(FAULT_DIR)/figures,$(FAULT_DIR)/$(TILE)_slvt.def) ) \
	  > $(FAULT_DIR)/level_figures.log 2>&1; then echo "SLVT buffers: not found"; exit 1; fi; \
	grep '^LEVEL FIGURES FAIL' $(FAULT_DIR)/level_figures.log; \
	grep -q '^LEVEL FIGURES FAIL $(TILE) ss: SLVT share' $(FAULT_DIR)/level_figures.log \
	  || { echo "SLVT buffers: failed for another reason"; exit 1; }; \
	awk '$$3 == "$(TILE)" && index($$2, "[7") { $$7 += 3000 } { print }' \
	  $(BUILD)/$(TOP)/place.def > $(FAULT_DIR)/$(TOP)_moved.def; \
	if python3 scripts/check_floorplan.py --level $(TOP) $(addprefix --lef ,$(call block_lefs,$(TOP))) \
	     --floorplan $(FAULT_DIR)/$(TOP)_moved.def --placed $(FAULT_DIR)/$(TOP)_moved.def \
	     > $(FAULT_DIR)/floorplan_check.log 2>&1; then echo "moved tile: not found"; exit 1; fi; \
	grep '^FLOORPLAN CHECK FAIL' $(FAULT_DIR)/floorplan_check.log; \
	grep -q 'FAIL: channel of 12' $(FAULT_DIR)/floorplan_check.log \
	  || { echo "moved tile: failed for another reason"; exit 1; }

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
# Cells by kind, hold delay cells by endpoint class and the clock trees of
# both levels, from their final databases, one report a level and corner.
.PHONY: census

census:
	@status=0; \
	for level in $(TILE) $(TOP); do for corner in ss ff; do \
	  ( $(call cell_census,$${level},$${corner},$(BUILD)/$${level}/census_$${corner}.txt) ) || status=1; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Both levels' databases, GDS, views, netlists, parasitics and constraints,
# with the power virus and the drop reports of the sign-off runs that read
# the same layouts, and a manifest of each level. The read-back then opens
# every view: netlists, LEF, Liberty, SPEF and SDC in the timer, one session
# a level, and the GDS in KLayout. A missing or unreadable view fails.
.PHONY: handoff handoff-build handoff-fault

HANDOFF_DIR   ?= $(BUILD)/handoff
SIGNOFF_DIR   ?= $(BUILD)/signoff
ALIGNMENT_DIR ?= $(BUILD)/$(TOP)/ir
HANDOFF_WORK   = $(HANDOFF_DIR)/work

# $(call handoff_check,DIR)
handoff_check = mkdir -p $(1)/logs && status=0; \
  $(GDS_PYTHON) scripts/handoff_check.py --handoff $(1) || status=1; \
  $(foreach level,$(TILE) $(TOP),\
    { $(call handoff_readback,$(level),$($(level).blocks),$(1),$(1)/logs/readback_$(level).log); } \
      || status=1;) \
  echo "HANDOFF $$( [ $$status -eq 0 ] && echo PASS || echo FAIL) $(1)"; exit $$status

# The release hands off both levels from the build folder, with the sign-off
# runs sgx_tile and sgx_top. The runs name their inputs by the paths of the
# configurations, under build/.
RUN_SUFFIX    ?=
RUN_BUILD     ?= build

handoff: handoff-build

handoff-build:
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_WORK)/$(TILE) $(HANDOFF_WORK)/$(TOP)
	$(foreach level,$(TILE) $(TOP),\
	  $(call handoff_netlist,$(BUILD)/$(level)/final.odb,$(HANDOFF_WORK)/$(level)/$(level)_physical.v);)
	$(foreach corner,ss ff tt,$(call handoff_views,$(TOP),$(corner),$(HANDOFF_WORK)/$(TOP));)
	$(foreach level,$(TILE) $(TOP),$(foreach mode,func shift,\
	  $(call handoff_sdc,$(level),$(mode),$($(level).blocks),$(HANDOFF_WORK)/$(level)/$(level)_$(mode).sdc);))
	@status=0; \
	python3 scripts/handoff.py --build $(BUILD) --signoff $(SIGNOFF_DIR) --alignment $(ALIGNMENT_DIR) \
	  --work $(HANDOFF_WORK) --output $(HANDOFF_DIR) --run-suffix "$(RUN_SUFFIX)" --run-build $(RUN_BUILD) \
	  || status=1; \
	( $(call handoff_check,$(HANDOFF_DIR)) ) || status=1; \
	exit $$status

# Copies of the hand-off with one fault each, which the read-back must find:
# the tile's LEF removed, and the reference pin taken off the first port
# budget of the top's functional SDC
handoff-fault: FORCE
	@dir=$(HANDOFF_DIR)-fault; rm -rf $$dir; mkdir -p $$dir; \
	cp -al $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP) $$dir || exit 1; \
	rm $$dir/$(TILE)/$(TILE).lef || exit 1; \
	if ( $(call handoff_check,$$dir) ) > $$dir/fault.log 2>&1; then echo "removed LEF: not found"; exit 1; fi; \
	grep 'FAIL' $$dir/fault.log; \
	grep -q '^HANDOFF READBACK FAIL $(TOP): missing view .*/$(TILE).lef$$' $$dir/fault.log \
	  || { echo "removed LEF: failed for another reason"; exit 1; }
	@dir=$(HANDOFF_DIR)-fault-sdc; sdc=$(TOP)/$(TOP)_func.sdc; rm -rf $$dir; mkdir -p $$dir; \
	cp -al $(HANDOFF_DIR)/$(TILE) $(HANDOFF_DIR)/$(TOP) $$dir || exit 1; \
	rm $$dir/$$sdc || exit 1; \
	awk '!done && /^set_input_delay .* -reference_pin / { sub(/ -reference_pin \[get_pins \{[^}]*\}\]/, ""); done = 1 } \
	     { print } END { exit !done }' $(HANDOFF_DIR)/$$sdc > $$dir/$$sdc \
	  || { echo "budget without reference: no reference taken off"; exit 1; }; \
	if ( $(call handoff_check,$$dir) ) > $$dir/fault.log 2>&1; then echo "budget without reference: not found"; exit 1; fi; \
	grep 'FAIL' $$dir/fault.log; \
	grep -q '^HANDOFF READBACK FAIL $(TOP): $(TOP)_func.sdc has a budget without a reference: ' $$dir/fault.log \
	  || { echo "budget without reference: failed for another reason"; exit 1; }

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS by the flow from rtl/, the sign-off of the tile and of
# the top with it, and every project script on the built levels. The top's
# sign-off reads the tile's views and the report of its sign-off run. The
# configurations read build/, so a run with BUILD elsewhere is refused. A
# failing step does not stop the ones after it, and the target fails at the
# end. A release is the same run under the release bars, at which nothing
# may stand open, and its final DEF files must then equal the hashes in
# eco/start.sha256 that a later ECO starts from. It compares its figures
# with the record that the last make signoff wrote, so it does not record
# them itself.
.PHONY: signoff release

SIGNOFF_FLAGS   ?= --record
SIGNOFF_SCRIPTS := flat-timing level-figures trunk-arrivals scan-sim xprop floorplan-check ir-alignment \
                   drop-maps bench-checks pin-check

release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) eco-start-check || { echo "eco-start-check: FAIL"; status=1; }; \
	echo "make release: $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

signoff:
	@[ "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" ] \
	  || { echo "make signoff: the sign-off configurations read build/, not $(BUILD)"; exit 1; }
	@status=0; \
	$(MAKE) LEVEL=$(TILE) final views || status=1; \
	$(MAKE) LEVEL=$(TOP) final || status=1; \
	signoff run signoff/$(TILE).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) LEVEL=$(TOP) FLAT_PARASITICS=signoff $$target || { echo "$$target: FAIL"; status=1; }; \
	done; \
	echo "make signoff $(SIGNOFF_FLAGS): $$( [ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: ci-layout ci-function

ci-layout:
	$(MAKE) LEVEL=$(TILE) synth place check equiv floorplan-check early
	$(MAKE) scan-chain-fault
	$(MAKE) LEVEL=$(TOP) synth early-synth xprop-$(TOP)

# The bench at both levels, with the runs of the counter clear; coverage
# and mutants once, at the top, whose RTL holds every module of the tile too
ci-function:
	signoff run signoff/$(TILE).toml --only lock,design,bench \
	  --out $(BUILD)/signoff/ci-$(TILE) -j $(THREADS)
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci-$(TOP) -j $(THREADS)

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(TOP)
