# ============================================================================
# Makefile    Build flow of the Johor-MDE levels
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

LEVEL ?= mde_partition
BUILD ?= build

B       := $(BUILD)/$(LEVEL)
LOGS    := $(B)/logs
REPORTS := $(B)/reports

# ----------------------------------------------------------------------------
# Kit views, used where they lie
# ----------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_FLAVOURS := L R SL
LIB_GROUPS  := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
               SEQ_%_220123.lib SIMPLE_%_211120.lib.gz

# corner_libs CORNER: every flavour's cell libraries, LVT first
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS), \
              $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(group))))

SLOW_LIBS  := $(call corner_libs,SS)
FAST_LIBS  := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)
MACROS     := fakeram_256x128 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Flops without a scan twin, latches, and the kit's congestion bar on the
# smallest drive strengths. The full adder comes in one weak size that
# repair cannot grow, and its sum output set the slowest placed paths, so
# it is barred too. Synthesis maps to DFFHQN, which the floorplan swaps for
# SDFH, so layout bars the plain flops instead.
DONT_USE_COMMON := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* FAx1_* \
                   *x1p*_ASAP7* *xp*_ASAP7*

# The top's register pin reset synchronizer is written with an asynchronous
# clear, which only DFFASRHQN offers, so synthesis of the top may use it.
SYNTH_ALLOWED_mde_top := DFFASRHQN*
DONT_USE        := $(filter-out $(SYNTH_ALLOWED_$(LEVEL)),$(DONT_USE_COMMON)) SDF*

# The top bars the duty-cycle clock gates. Their enable setup is about
# 86 ps at SS against 46 ps for the plain ones, and repair chose them for
# the combiner's queue gates, whose enables come from partition 1 late in
# the cycle (run r063).
LAYOUT_DONT_USE_mde_top := ICGx*DC_*
LAYOUT_DONT_USE := $(DONT_USE_COMMON) DFFHQN* $(LAYOUT_DONT_USE_$(LEVEL))

KIT_VIEWS := $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Design inputs
# ----------------------------------------------------------------------------

# Each level reads its own constraints. SDC_FILE is exported, so a make
# of one level that starts a make of the other (ci, signoff) would pass its
# own file down if the environment could set it.
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TB_DIR    ?= tb
SDC_FILE  := constraints/$(LEVEL).sdc
SIGNOFF_TCL_DIR ?= /opt/signoff
SYNTH_EFFORT ?= high

# Share of the period that synthesis aims at. The top's own paths lost 20
# to 30 ps from the synthesis estimate to the routed layout, on a 35-bit
# sum in the combiner and on port paths (run r037), so the top aims 5% short.
SYNTH_AIM_mde_partition := 1.0
SYNTH_AIM_mde_top       := 0.95
SYNTH_AIM := $(SYNTH_AIM_$(LEVEL))

# Hardened blocks stay instances in the netlist of the level above
BLACKBOXES_mde_partition :=
BLACKBOXES_mde_top       := mde_partition
BLACKBOXES := $(BLACKBOXES_$(LEVEL))

# Manufacturability rules, derived from the kit
RULES_DIR ?= $(BUILD)/rules
RULES_TCL := $(RULES_DIR)/rules.tcl

export TOP := $(LEVEL)
export STAGE_DIR := $(B)
export REPORT_DIR := $(REPORTS)
export LEVEL THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export SLOW_LIBS FAST_LIBS TYPICAL_LIBS MACRO_LIBS DONT_USE LAYOUT_DONT_USE RTL_FILES SDC_FILE
export SIGNOFF_TCL_DIR SYNTH_EFFORT SYNTH_AIM RULES_TCL BLACKBOXES

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The top places, routes and times the partition by the views of the routed
# partition, its abstract LEF and one Liberty view for each corner, and
# merges the partition's GDS into its own. 'make views LEVEL=mde_partition'
# writes them, and runs here when they are missing. PARTITION_VIEWS can name
# the early abstract of 'make abstract LEVEL=mde_partition' instead.
# The manufacturability rules also set the top's reserved M7 tracks, and
# the top stitches its own scan chains alone, so every layout stage of the
# top depends on both. The top's scan enable crosses the die, and layout
# bounds its paths by the shift period of 5000 ps (SCAN_ENABLE_MAX_DELAY).
# Its picture is rendered wider, since the outline is 6:1 and the cells
# are drawn only from about five pixels a micron.
PARTITION_VIEWS ?= $(BUILD)/mde_partition/views
BLOCK_LEFS      :=
BLOCK_GDS       :=
BLOCK_SLOW_LIBS :=
BLOCK_FAST_LIBS :=
BLOCK_TYPICAL_LIBS :=
LEVEL_INPUTS    :=
SCAN_ENABLE_MAX_DELAY :=
IMAGE_WIDTH           := 1000
ifeq ($(LEVEL),mde_top)
SCAN_ENABLE_MAX_DELAY := 5000
IMAGE_WIDTH           := 4000
BLOCK_LEFS      := $(PARTITION_VIEWS)/mde_partition.lef
BLOCK_SLOW_LIBS := $(PARTITION_VIEWS)/mde_partition_SS.lib
BLOCK_FAST_LIBS := $(PARTITION_VIEWS)/mde_partition_FF.lib
BLOCK_TYPICAL_LIBS := $(PARTITION_VIEWS)/mde_partition_TT.lib
BLOCK_GDS       := $(BUILD)/mde_partition/final.gds
LEVEL_INPUTS    := $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_TYPICAL_LIBS) $(RULES_TCL) \
                   flow/scan_own_chains.tcl

$(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_TYPICAL_LIBS) &:
	$(MAKE) $(notdir $(PARTITION_VIEWS)) LEVEL=mde_partition

$(BLOCK_GDS):
	$(MAKE) final LEVEL=mde_partition
endif
export BLOCK_LEFS BLOCK_SLOW_LIBS BLOCK_FAST_LIBS BLOCK_TYPICAL_LIBS SCAN_ENABLE_MAX_DELAY IMAGE_WIDTH

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamp of its inputs. The stamp is rewritten only
# when a hash changes, so a new date alone never redoes a stage.
define stamp
	@mkdir -p $(LOGS) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FORCE:
.PHONY: FORCE synth floorplan macros grid place cts route eco final views check-rules image-routed image rules abstract clean ci
.SECONDARY:

# stage_inputs STAGE: scripts, settings, constraints and kit views of a
# layout stage
stage_inputs = flow/common.tcl flow/$(1).tcl $(wildcard flow/$(LEVEL)/$(1).tcl) $(SDC_FILE) $(KIT_VIEWS) \
               $(LEVEL_INPUTS) $(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SDC_FILE) $(KIT_VIEWS)

$(B)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_AIM) $(BLACKBOXES))

$(B)/synth.v: $(B)/synth.stamp
	$(call SYNTH_CMD,$(LOGS)/synth) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }

synth: $(B)/synth.v

# ----------------------------------------------------------------------------
# Layout stages, each from the checkpoint before it
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS = $(call stage_inputs,floorplan) flow/scan_swap.tcl $(B)/synth.v
MACROS_INPUTS    = $(call stage_inputs,macros) $(B)/floorplan.odb
GRID_INPUTS      = $(call stage_inputs,grid) $(B)/macros.odb
PLACE_INPUTS     = $(call stage_inputs,place) flow/padding.tcl flow/scan_stitch.tcl $(B)/grid.odb $(RULES_TCL)

$(B)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_DONT_USE))
$(B)/macros.stamp: $(MACROS_INPUTS) FORCE
	$(call stamp,$(MACROS_INPUTS),$(LAYOUT_DONT_USE))
$(B)/grid.stamp: $(GRID_INPUTS) FORCE
	$(call stamp,$(GRID_INPUTS),$(LAYOUT_DONT_USE))
$(B)/place.stamp: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(LAYOUT_DONT_USE))

$(B)/%.odb: $(B)/%.stamp
	$(call PNR_CMD,flow/$*.tcl,$(LOGS)/$*.log) > /dev/null 2>&1 || { tail -30 $(LOGS)/$*.log; exit 1; }

floorplan: $(B)/floorplan.odb
macros: $(B)/macros.odb
grid: $(B)/grid.odb
place: $(B)/place.odb

# ----------------------------------------------------------------------------
# Clock tree, routing and final database
# ----------------------------------------------------------------------------

# Both levels repair their last misses on the routed database, with
# extracted parasitics, and their final stage starts from that repair
# (runs r040 and r063).
FINAL_SOURCE_mde_partition := eco
FINAL_SOURCE_mde_top       := eco
FINAL_SOURCE := $(FINAL_SOURCE_$(LEVEL))
export FINAL_SOURCE EXTRACT_CMD

# Spare-cell groups are added to the routed layout of a level, named by
# SPARE_START_<level>, which then goes on to the same final stage (see
# 'Spare cells' below).
SPARES ?=
ifeq ($(SPARES),1)
SPARE_START  := $(SPARE_START_$(LEVEL))
FINAL_SOURCE := spares_route
export SPARE_START

SPARES_INPUTS       = $(call stage_inputs,spares) flow/$(LEVEL)/place.tcl flow/padding.tcl $(SPARE_START) \
                      $(dir $(SPARE_START))scan_chains.tsv $(RULES_TCL)
SPARES_ROUTE_INPUTS = $(call stage_inputs,spares_route) flow/$(LEVEL)/place.tcl flow/$(LEVEL)/route.tcl \
                      flow/clock_report.tcl flow/parasitics.tcl flow/extract.tcl $(B)/spares.odb $(RULES_TCL)

$(B)/spares.stamp: $(SPARES_INPUTS) FORCE
	$(call stamp,$(SPARES_INPUTS),$(LAYOUT_DONT_USE))
$(B)/spares_route.stamp: $(SPARES_ROUTE_INPUTS) FORCE
	$(call stamp,$(SPARES_ROUTE_INPUTS),$(LAYOUT_DONT_USE))

.PHONY: spare-cells spare-route
spare-cells: $(B)/spares.odb
spare-route: $(B)/spares_route.odb
endif

CTS_INPUTS   = $(call stage_inputs,cts) flow/padding.tcl flow/clock_report.tcl $(B)/place.odb $(RULES_TCL)
ROUTE_INPUTS = $(call stage_inputs,route) flow/padding.tcl flow/clock_report.tcl flow/clock_layers.tcl $(B)/cts.odb $(RULES_TCL)
ECO_INPUTS   = $(call stage_inputs,eco) flow/padding.tcl flow/parasitics.tcl flow/extract.tcl $(B)/route.odb \
               $(RULES_TCL)
FINAL_INPUTS = $(call stage_inputs,final) flow/clock_report.tcl flow/parasitics.tcl flow/extract.tcl \
               $(B)/$(FINAL_SOURCE).odb

$(B)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(LAYOUT_DONT_USE))
$(B)/route.stamp: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(LAYOUT_DONT_USE))
$(B)/eco.stamp: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(LAYOUT_DONT_USE))
$(B)/final.stamp: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(LAYOUT_DONT_USE))

cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.odb $(B)/final.gds

# The GDS is merged by KLayout from the final DEF and the kit's cell
# layouts, with the platform's layer map. The SRAMs have no layout. At the
# top the partition's own GDS takes the place of its abstract.
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

$(B)/final.gds: $(B)/final.odb flow/gds_merge.py $(BLOCK_GDS)
	$(PIN) klayout -zz -rd design=$(TOP) -rd def_file=$(B)/final.def -rd lyt=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd blocks="$(BLOCK_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ -r flow/gds_merge.py > $(LOGS)/gds.log 2>&1 || \
	    { tail -20 $(LOGS)/gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Views of the routed level
# ----------------------------------------------------------------------------

# Abstract LEF and one Liberty view for each corner, from the final database
# and its parasitics, each written in a session of its own.
VIEW_DIR     := $(B)/views
VIEW_CORNERS := SS TT FF
VIEW_LIBS_SS  = $(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
VIEW_LIBS_TT  = $(call corner_libs,TT) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)
VIEW_LIBS_FF  = $(FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)
VIEW_INPUTS   = flow/views.tcl $(wildcard flow/$(LEVEL)/grid.tcl) $(RULES_TCL) $(SDC_FILE) $(B)/final.odb \
                $(LEVEL_INPUTS)

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	VIEW=$* VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$(VIEW_LIBS_$*)" \
	    $(call PNR_CMD,flow/views.tcl,$(LOGS)/views_$*.log) > /dev/null 2>&1 || { tail -30 $(LOGS)/views_$*.log; exit 1; }

$(VIEW_DIR)/$(TOP).lef: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR)
	VIEW=lef VIEW_DIR=$(VIEW_DIR) VIEW_LIBS="$(VIEW_LIBS_SS)" \
	    $(call PNR_CMD,flow/views.tcl,$(LOGS)/views_lef.log) > /dev/null 2>&1 || { tail -30 $(LOGS)/views_lef.log; exit 1; }

views: $(VIEW_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)

# ----------------------------------------------------------------------------
# Rule check and picture of the routed level
# ----------------------------------------------------------------------------

# The check reads the level's own abstract too, for R3 on it, and at the
# top the partition's.
check-rules: $(B)/final.odb $(VIEW_DIR)/$(TOP).lef $(RULES_TCL)
	@python3 scripts/mfg_rules.py check --level $(patsubst mde_%,%,$(LEVEL)) --def $(B)/final.def \
	    $(foreach lef,$(BLOCK_LEFS),--lef $(lef)) --lef $(VIEW_DIR)/$(TOP).lef \
	    --rules $(RULES_DIR)/rules.json > $(REPORTS)/final_rules.rpt; \
	    status=$$?; cat $(REPORTS)/final_rules.rpt; exit $$status

ROUTED_IMAGE := doc/images/$(LEVEL)_routed.png

$(ROUTED_IMAGE): $(B)/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	IMAGE_DEF=$(B)/final.def IMAGE_RAW=$(B)/final.png $(call IMAGE_CMD,flow/image.tcl,$(LOGS)/image_routed.log)
	convert $(B)/final.png -colors 16 -strip $@

image-routed: $(ROUTED_IMAGE)

# ----------------------------------------------------------------------------
# Manufacturability rules
# ----------------------------------------------------------------------------

$(RULES_DIR)/rules.stamp: scripts/mfg_rules.py FORCE
	@mkdir -p $(RULES_DIR)
	$(call stamp,scripts/mfg_rules.py,)

$(RULES_TCL): $(RULES_DIR)/rules.stamp
	python3 scripts/mfg_rules.py derive --out $(RULES_DIR)

rules: $(RULES_TCL)

# ----------------------------------------------------------------------------
# Abstract of a hardened level
# ----------------------------------------------------------------------------

# The abstract LEF and a Liberty view for each corner, SS and FF, from the
# checkpoint named by ABSTRACT_SOURCE, before the level is routed. Each
# view is written in a session of its own.
ABSTRACT_SOURCE ?= place
ABSTRACT_DIR    := $(B)/abstract
ABSTRACT_INPUTS  = flow/abstract.tcl $(SDC_FILE) $(KIT_VIEWS) $(LEVEL_INPUTS) $(RULES_TCL) \
                   $(B)/$(ABSTRACT_SOURCE).odb
export ABSTRACT_SOURCE ABSTRACT_DIR

$(ABSTRACT_DIR)/$(LEVEL)_%.lib: $(ABSTRACT_INPUTS)
	@mkdir -p $(ABSTRACT_DIR) $(LOGS)
	ABSTRACT_CORNER=$* $(call PNR_CMD,flow/abstract.tcl,$(LOGS)/abstract_$*.log) > /dev/null 2>&1 || \
	    { tail -30 $(LOGS)/abstract_$*.log; exit 1; }

$(ABSTRACT_DIR)/$(LEVEL).lef: $(ABSTRACT_DIR)/$(LEVEL)_SS.lib

abstract: $(ABSTRACT_DIR)/$(LEVEL).lef $(ABSTRACT_DIR)/$(LEVEL)_SS.lib $(ABSTRACT_DIR)/$(LEVEL)_FF.lib $(ABSTRACT_DIR)/$(LEVEL)_TT.lib

# ----------------------------------------------------------------------------
# Picture of the placed level
# ----------------------------------------------------------------------------

# The picture is rendered from the DEF and cut to 16 colours for the
# repository.
IMAGE_FILE ?= doc/images/$(LEVEL)_placed.png
export IMAGE_DEF := $(B)/place.def
export IMAGE_RAW := $(B)/place.png

$(IMAGE_FILE): $(B)/place.odb flow/image.tcl
	@mkdir -p $(dir $@)
	$(call IMAGE_CMD,flow/image.tcl,$(LOGS)/image.log)
	convert $(IMAGE_RAW) -colors 16 -strip $@

image: $(IMAGE_FILE)

clean:
	rm -rf $(B)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each level's sources and bench, its flow as far as it goes, the early
# sign-off of its constraints, and the project's own floorplan and rules
# checks, which pass or stand open through signoff/pending.
PARTITION_SETTINGS := $(foreach stage,floorplan macros grid place,--settings flow/mde_partition/$(stage).tcl)

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Clock gates of the window pipes
# ----------------------------------------------------------------------------

# The bench runs below on the RTL with its clock-gate watch compiled in,
# which reaches inside the partitions and so stays out of the sign-off
# bench. A window pipe's gated clocks must stop once its partition has had
# no candidate beat for 64 cycles.
GATECHECK_DIR   := $(BUILD)/gatecheck
GATECHECK_TESTS ?= pause errors mix_a
GATECHECK_RTL   ?= $(RTL_FILES)

.PHONY: gatecheck
gatecheck:
	@rm -rf $(GATECHECK_DIR) && mkdir -p $(GATECHECK_DIR)
	@status=0; \
	for test in $(GATECHECK_TESTS); do \
	    log=$(GATECHECK_DIR)/$$test.log; \
	    $(call SIM_RUN,mde_tb,$(call SIM_DEFINE,GATE_CHECK) $(GATECHECK_RTL) $(SRAM_MODELS) \
	        $(TB_DIR)/ICGx2_ASAP7_75t_L.sv $(TB_DIR)/mde_tb.sv +test=$$test +seed=1) > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^gatecheck: [1-9]' $$log; then \
	        echo "gatecheck: $$test passed, $$(grep '^gatecheck:' $$log | cut -d' ' -f2-)"; \
	    else \
	        grep -m5 'ERROR' $$log; echo "gatecheck: $$test failed, simulator exit $$code, log $$log"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "GATECHECK PASS"; else echo "GATECHECK FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Proof attempts of the mutant survivors
# ----------------------------------------------------------------------------

# Every attempt listed in tests/cases/proofs/attempts.tsv runs on its own
# copy of the RTL under build/proofs, patched with its mutant, at most five
# at once and each pinned to one core of CPUS. The target fails when an
# attempt errs or its result differs from the one the specification states.
# PROOF_ONLY names one attempt, or several separated by commas. Not in CI.
PROOF_ONLY ?=

.PHONY: proofs
proofs: CPUS = 10-14
proofs:
	@PROOF_SIM='$(PROOF_SIM)' PROOF_LIBS='$(PROOF_LIBS)' taskset -c $(CPUS) python3 scripts/proof_attempts.py \
	    --cpus $(CPUS) --build $(BUILD)/proofs $(if $(PROOF_ONLY),--only $(PROOF_ONLY))

# ----------------------------------------------------------------------------
# Reset check in four states
# ----------------------------------------------------------------------------

# XCHECK_VIEW=rtl runs the RTL, XCHECK_VIEW=netlist the netlists of mde_top
# and mde_partition on the PDK cell models, those of synthesis or of the
# stage that XCHECK_STAGE names.
XCHECK_VIEW  ?= rtl
XCHECK_STAGE ?= synth
XCHECK_DIR  := $(BUILD)/xcheck/$(XCHECK_VIEW)
XCHECK_LOG  := $(XCHECK_DIR)/sim.log
XCHECK_TOP  := mde_reset_check_tb
SRAM_MODELS := $(sort $(wildcard sim/*.sv))

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                  SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)
XCHECK_NETLISTS := $(BUILD)/mde_top/$(XCHECK_STAGE).v $(BUILD)/mde_partition/$(XCHECK_STAGE).v

XCHECK_INPUTS_rtl      = $(RTL_FILES) $(SRAM_MODELS) $(TB_DIR)/ICGx2_ASAP7_75t_L.sv $(TB_DIR)/$(XCHECK_TOP).sv
XCHECK_INPUTS_netlist  = $(XCHECK_NETLISTS) $(SRAM_MODELS) $(CELL_MODELS) $(TB_DIR)/$(XCHECK_TOP).sv
XCHECK_SOURCES_rtl     = $(XCHECK_INPUTS_rtl)
XCHECK_SOURCES_netlist = $(XCHECK_DIR)/mde_top.v $(XCHECK_DIR)/mde_partition.v $(SRAM_MODELS) \
                         $(CELL_MODELS) $(TB_DIR)/$(XCHECK_TOP).sv
XCHECK_RUN_rtl     = SIM_RUN
XCHECK_RUN_netlist = GATE_SIM_RUN

# The PDK has Verilog models of its RVT cells only. Netlist copies get the
# LVT and SLVT cells renamed to their RVT twins, which have the same function.
.PHONY: xcheck
xcheck:
	@test -n "$(XCHECK_RUN_$(XCHECK_VIEW))" || { echo "XCHECK FAIL: unknown view $(XCHECK_VIEW)"; exit 1; }
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_INPUTS_$(XCHECK_VIEW)); do \
	    test -f $$file || { echo "XCHECK FAIL: missing $$file"; exit 1; }; \
	done
	@if [ $(XCHECK_VIEW) = netlist ]; then \
	    for level in mde_top mde_partition; do \
	        sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $(BUILD)/$$level/$(XCHECK_STAGE).v > $(XCHECK_DIR)/$$level.v || exit 1; \
	        newer=$$(find $(RTL_FILES) -newer $(BUILD)/$$level/$(XCHECK_STAGE).v | head -3 | xargs); \
	        test -z "$$newer" || echo "xcheck: note: $(BUILD)/$$level/$(XCHECK_STAGE).v is older than $$newer"; \
	    done; \
	fi
	@$(call $(XCHECK_RUN_$(XCHECK_VIEW)),$(XCHECK_TOP),$(XCHECK_SOURCES_$(XCHECK_VIEW))) > $(XCHECK_LOG) 2>&1; \
	status=$$?; \
	grep '^xcheck:' $(XCHECK_LOG); \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_LOG); then \
	    echo "XCHECK PASS: $(XCHECK_VIEW), log $(XCHECK_LOG)"; \
	else \
	    tail -20 $(XCHECK_LOG) | grep -v '^xcheck:'; \
	    echo "XCHECK FAIL: $(XCHECK_VIEW), simulator exit $$status, log $(XCHECK_LOG)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Equivalence with the RTL
# ----------------------------------------------------------------------------

# The netlist of EQUIV_STAGE, the last stage of the flow, is proved equal to
# the RTL. EQUIV_STAGE=synth takes the synthesized netlist, and
# EQUIV_NETLIST any other netlist of the level. The synthesis stages of the
# level guide the proof. At the top the partition is compared at its pins,
# since it has a proof of its own at its own level.
EQUIV_STAGE   ?= place
EQUIV_NETLIST ?=
EQUIV_SOURCE  := $(or $(EQUIV_NETLIST),$(if $(filter synth,$(EQUIV_STAGE)),$(B)/synth.v,$(B)/$(EQUIV_STAGE).odb))

EQUIV_REGISTERS :=

.PHONY: equiv
equiv: $(EQUIV_SOURCE) $(B)/synth.v $(BLOCK_LEFS) $(EQUIV_REGISTERS)
	@$(call EQUIV_RUN,$(EQUIV_SOURCE))

# ----------------------------------------------------------------------------
# Scan shift on the netlist of a layout stage
# ----------------------------------------------------------------------------

# Every chain of LEVEL is shifted with a pseudo-random pattern longer than
# the chain and compared at its scan output, on the netlist of
# SCANSHIFT_STAGE with the PDK cell models. Lengths and inversions are read
# from the chain files of the layout flow. At the top the partitions run on
# their own netlist of the same stage. Where the flow writes no netlist of
# the stage, one is written from its database into build/LEVEL/scanshift.
# Its LVT and SLVT cells run as their RVT twins, as in the reset check.
#
# SCANSHIFT_BREAK=CHAIN:POSITION moves the scan input of the flop at
# POSITION of one of the level's own chains onto the scan input of the flop
# before it, in a copy of the netlist, so that chain must fail.
SCANSHIFT_STAGE  ?= place
SCANSHIFT_BREAK  ?=
SCANSHIFT_DIR    := $(B)/scanshift
SCANSHIFT_LOG    := $(SCANSHIFT_DIR)/sim.log
SCANSHIFT_TOP    := mde_scan_shift_tb
SCANSHIFT_LEVELS := $(LEVEL) $(BLACKBOXES)

SCANSHIFT_ARGS_mde_partition := +chains=$(B)/scan_chains.tsv
SCANSHIFT_ARGS_mde_top       := +chains=$(B)/scan_chains.tsv \
                                +partition_chains=$(BUILD)/mde_partition/scan_chains.tsv \
                                $(call SIM_DEFINE,SCAN_SHIFT_TOP)

SCANSHIFT_INPUTS  := $(foreach level,$(SCANSHIFT_LEVELS),$(BUILD)/$(level)/$(SCANSHIFT_STAGE).odb \
                     $(BUILD)/$(level)/scan_chains.tsv) $(SRAM_MODELS) $(CELL_MODELS) $(TB_DIR)/$(SCANSHIFT_TOP).sv
SCANSHIFT_SOURCES := $(foreach level,$(SCANSHIFT_LEVELS),$(SCANSHIFT_DIR)/sim_$(level).v) \
                     $(SRAM_MODELS) $(CELL_MODELS) $(TB_DIR)/$(SCANSHIFT_TOP).sv
SCANSHIFT_BREAK_CHAIN    := $(word 1,$(subst :, ,$(SCANSHIFT_BREAK)))
SCANSHIFT_BREAK_POSITION := $(word 2,$(subst :, ,$(SCANSHIFT_BREAK)))

# Netlist of a stage database, with one scan input moved when a flop is named
define SCANSHIFT_NETLIST_TCL
read_db $::env(SCANSHIFT_DB)

if {$::env(SCANSHIFT_FLOP) ne ""} {
    set block   [ord::get_db_block]
    set flop    [$block findInst $::env(SCANSHIFT_FLOP)]
    set skipped [$block findInst $::env(SCANSHIFT_SKIPPED)]
    if {$flop eq "NULL" || $skipped eq "NULL"} {
        error "scan shift: $::env(SCANSHIFT_FLOP) or $::env(SCANSHIFT_SKIPPED) is not in the database"
    }
    set scan_input [$flop findITerm SI]
    set bypass     [[$skipped findITerm SI] getNet]
    $scan_input disconnect
    $scan_input connect $bypass
    puts "scan shift: [$flop getName] now shifts from [$bypass getName]"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCANSHIFT_NETLIST)
endef

$(SCANSHIFT_DIR):
	@mkdir -p $@

$(SCANSHIFT_DIR)/netlist.tcl: Makefile | $(SCANSHIFT_DIR)
	$(file >$@,$(value SCANSHIFT_NETLIST_TCL))

.PHONY: scanshift
scanshift: $(SCANSHIFT_DIR)/netlist.tcl
	@test -n "$(SCANSHIFT_ARGS_$(LEVEL))" || { echo "SCANSHIFT FAIL: unknown level $(LEVEL)"; exit 1; }
	@rm -f $(SCANSHIFT_LOG) $(SCANSHIFT_DIR)/sim_*.v
	@for file in $(SCANSHIFT_INPUTS); do \
	    test -f $$file || { echo "SCANSHIFT FAIL: missing $$file"; exit 1; }; \
	done
	@for level in $(SCANSHIFT_LEVELS); do \
	    db=$(BUILD)/$$level/$(SCANSHIFT_STAGE).odb; \
	    log=$(BUILD)/$$level/scanshift/netlist.log; \
	    netlist=$(BUILD)/$$level/$(SCANSHIFT_STAGE).v; \
	    mkdir -p $(BUILD)/$$level/scanshift; \
	    if [ ! -f $$netlist ] || [ $$db -nt $$netlist ]; then \
	        netlist=$(BUILD)/$$level/scanshift/$(SCANSHIFT_STAGE).v; \
	        if [ ! $$netlist -nt $$db ]; then \
	            SCANSHIFT_DB=$$db SCANSHIFT_NETLIST=$$netlist SCANSHIFT_FLOP= SCANSHIFT_SKIPPED= \
	            $(call PNR_CMD,$(SCANSHIFT_DIR)/netlist.tcl,$$log) > /dev/null 2>&1 || \
	            { rm -f $$netlist; echo "SCANSHIFT FAIL: no netlist from $$db, log $$log"; exit 1; }; \
	        fi; \
	    fi; \
	    if [ $$level = $(LEVEL) ] && [ -n "$(SCANSHIFT_BREAK)" ]; then \
	        names=$$(awk -F'\t' -v chain='$(SCANSHIFT_BREAK_CHAIN)' -v position='$(SCANSHIFT_BREAK_POSITION)' \
	            '$$1 == chain && $$2 == position - 1 { skipped = $$4 } \
	             $$1 == chain && $$2 == position + 0 && $$4 !~ /^scan_out/ { flop = $$4 } \
	             END { if (flop != "" && skipped != "") print flop, skipped }' $(B)/scan_chains.tsv); \
	        test -n "$$names" || { echo "SCANSHIFT FAIL: no flop after another at $(SCANSHIFT_BREAK)"; exit 1; }; \
	        netlist=$(SCANSHIFT_DIR)/$(SCANSHIFT_STAGE)_broken.v; \
	        SCANSHIFT_DB=$$db SCANSHIFT_NETLIST=$$netlist SCANSHIFT_FLOP="$${names% *}" SCANSHIFT_SKIPPED="$${names#* }" \
	        $(call PNR_CMD,$(SCANSHIFT_DIR)/netlist.tcl,$(SCANSHIFT_DIR)/broken.log) > /dev/null 2>&1 || \
	        { echo "SCANSHIFT FAIL: no broken copy, log $(SCANSHIFT_DIR)/broken.log"; exit 1; }; \
	        grep '^scan shift:' $(SCANSHIFT_DIR)/broken.log; \
	    fi; \
	    sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' $$netlist > $(SCANSHIFT_DIR)/sim_$$level.v || exit 1; \
	done
	@started=$$(date +%s); \
	$(call GATE_SIM_RUN,$(SCANSHIFT_TOP),$(SCANSHIFT_SOURCES) $(SCANSHIFT_ARGS_$(LEVEL))) > $(SCANSHIFT_LOG) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - started )); \
	grep '^scanshift:' $(SCANSHIFT_LOG); \
	if [ $$status -eq 0 ] && grep -q '^SCANSHIFT PASS' $(SCANSHIFT_LOG); then \
	    echo "SCANSHIFT PASS: $(LEVEL) at $(SCANSHIFT_STAGE), $$seconds s, log $(SCANSHIFT_LOG)"; \
	else \
	    tail -20 $(SCANSHIFT_LOG) | grep -v '^scanshift:'; \
	    echo "SCANSHIFT FAIL: $(LEVEL) at $(SCANSHIFT_STAGE), simulator exit $$status, log $(SCANSHIFT_LOG)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------------

# The top and every partition copy are linked as netlists, each with its
# own parasitics, and timed under the top's constraints in one session per
# corner. A missing input, an unannotated net, a negative slack, or a clock
# insertion or skew over the limits fails the target. Nothing is built
# first, so FLAT_* can name other netlists and parasitics of the levels.
FLAT_DIR               ?= $(BUILD)/flat
FLAT_MODE              ?= func
FLAT_SDC               ?= constraints/mde_top.sdc
FLAT_TOP_NETLIST       ?= $(BUILD)/mde_top/final.v
FLAT_TOP_SPEF          ?= $(BUILD)/mde_top/final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/mde_partition/final.v
FLAT_PARTITION_SPEF    ?= $(BUILD)/mde_partition/final.spef
FLAT_CORNERS           := SS FF
FLAT_LIBS_SS            = $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF            = $(FAST_LIBS) $(MACRO_LIBS)
FLAT_PREFIX            := $(FLAT_DIR)/flat$(if $(filter-out func,$(FLAT_MODE)),_$(FLAT_MODE))

# flat_run CORNER: one session, its report and worst paths
flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(FLAT_MODE) FLAT_SDC=$(FLAT_SDC) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
           FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SRAM_CELLS="$(MACROS)" \
           FLAT_REPORT=$(FLAT_PREFIX)_$(1).rpt FLAT_PATHS=$(FLAT_PREFIX)_$(1)_paths.rpt \
           $(call FLAT_CMD,flow/flat_timing.tcl,$(FLAT_PREFIX)_$(1).log)

.PHONY: flat
flat:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(foreach corner,$(FLAT_CORNERS),$(FLAT_PREFIX)_$(corner).rpt $(FLAT_PREFIX)_$(corner)_paths.rpt)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	    $(call flat_run,$(corner)) || status=1; \
	    if [ -s $(FLAT_PREFIX)_$(corner).rpt ]; then \
	        cat $(FLAT_PREFIX)_$(corner).rpt; \
	    else \
	        tail -20 $(FLAT_PREFIX)_$(corner).log; status=1; \
	    fi;) \
	if [ $$status -eq 0 ]; then \
	    echo "FLAT PASS: $(FLAT_MODE), reports $(FLAT_PREFIX)_SS.rpt and $(FLAT_PREFIX)_FF.rpt"; \
	else \
	    echo "FLAT FAIL: $(FLAT_MODE), reports and logs in $(FLAT_DIR)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Scan enable settling time
# ----------------------------------------------------------------------------

# Every path from scan_en of the routed level, with its case analysis
# lifted, is held to the settling time SCAN_ENABLE_BOUND at SS and timed
# for hold at FF. The partition is timed alone, with the chip's budget and
# the top's tree in front of its pin (SCAN_ENABLE_OUTSIDE), and the top
# flat with the partition's netlist and parasitics. Nothing is built first.
SCAN_ENABLE_DIR     ?= $(B)/scan_enable
SCAN_ENABLE_BOUND   ?= 5000
SCAN_ENABLE_OUTSIDE_mde_partition := 4000
SCAN_ENABLE_OUTSIDE_mde_top       :=
SCAN_ENABLE_OUTSIDE ?= $(SCAN_ENABLE_OUTSIDE_$(LEVEL))
SCAN_ENABLE_CORNERS := SS FF
SCAN_ENABLE_LIBS_SS  = $(SLOW_LIBS) $(MACRO_LIBS)
SCAN_ENABLE_LIBS_FF  = $(FAST_LIBS) $(MACRO_LIBS)

# scan_enable_run CORNER: one session, its report, worst paths and exit code
scan_enable_run = SCAN_ENABLE_LEVEL=$(LEVEL) SCAN_ENABLE_CORNER=$(1) SCAN_ENABLE_BOUND=$(SCAN_ENABLE_BOUND) \
                  SCAN_ENABLE_OUTSIDE=$(SCAN_ENABLE_OUTSIDE) SCAN_ENABLE_SDC=$(SDC_FILE) \
                  SCAN_ENABLE_NETLIST=$(B)/final.v SCAN_ENABLE_SPEF=$(B)/final.spef \
                  SCAN_ENABLE_PARTITION_NETLIST=$(BUILD)/mde_partition/final.v \
                  SCAN_ENABLE_PARTITION_SPEF=$(BUILD)/mde_partition/final.spef \
                  SCAN_ENABLE_LIBS="$(SCAN_ENABLE_LIBS_$(1))" \
                  SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$(1).rpt SCAN_ENABLE_PATHS=$(SCAN_ENABLE_DIR)/$(1)_paths.rpt \
                  $(call FLAT_CMD,flow/scan_enable_timing.tcl,$(SCAN_ENABLE_DIR)/$(1).log); \
                  echo $$? > $(SCAN_ENABLE_DIR)/$(1).exit

.PHONY: scan-enable
scan-enable:
	@rm -rf $(SCAN_ENABLE_DIR) && mkdir -p $(SCAN_ENABLE_DIR)
	@$(foreach corner,$(SCAN_ENABLE_CORNERS),$(call scan_enable_run,$(corner));)
	@python3 scripts/scan_enable_verdict.py --level $(LEVEL) \
	    $(foreach corner,$(SCAN_ENABLE_CORNERS),--session $(SCAN_ENABLE_DIR)/$(corner).rpt \
	    $(SCAN_ENABLE_DIR)/$(corner)_paths.rpt $$(cat $(SCAN_ENABLE_DIR)/$(corner).exit))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each level takes its groups on its routed repair, before fill, since the
# final stage does nothing but fill, extraction and views. Each builds
# into build/spares. The spare top
# is placed, timed and merged with the spare partition's views and GDS.
# The synthesized netlists, their stamps and stages are those of the
# levels without spares, linked in, since synthesis is not run again. The
# stages are copied, not linked: the equivalence checker takes no hints
# through a symbolic link. They are copied once the levels are built, so
# that a build from empty finds them.
SPARE_BUILD := $(BUILD)/spares
SPARE_START_mde_partition := $(BUILD)/mde_partition/eco.odb
SPARE_START_mde_top       := $(BUILD)/mde_top/eco.odb
SPARE_TARGETS ?= final views

SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) SPARES=1 \
             SPARE_START_mde_partition=$(SPARE_START_mde_partition) SPARE_START_mde_top=$(SPARE_START_mde_top)
SPARE_TOP_SOURCES = ROUTED_IMAGE=doc/images/mde_top_spares_routed.png

.PHONY: spare-links spare-partition spare-top
spare-links:
	@mkdir -p $(SPARE_BUILD)/mde_partition $(SPARE_BUILD)/mde_top
	@ln -sfn ../rules $(SPARE_BUILD)/rules
	@for level in mde_partition mde_top; do \
	    for item in synth.stamp synth.v; do \
	        ln -sfn ../../$$level/$$item $(SPARE_BUILD)/$$level/$$item; \
	    done; \
	    if [ -L $(SPARE_BUILD)/$$level/synth_stages ]; then rm -f $(SPARE_BUILD)/$$level/synth_stages; fi; \
	    rsync -a --delete $(BUILD)/$$level/synth_stages/ $(SPARE_BUILD)/$$level/synth_stages/; \
	done

spare-partition:
	$(MAKE) LEVEL=mde_partition final views
	$(MAKE) LEVEL=mde_top synth
	$(MAKE) spare-links
	$(SPARE_MAKE) LEVEL=mde_partition $(SPARE_TARGETS)

# SPARE_TARGETS names what each spare level builds, its final database
# and views by default; 'make spare-top SPARE_TARGETS=scanshift' runs a
# check at the top, with the spare partition built first.
spare-top:
	$(MAKE) LEVEL=mde_partition final views
	$(MAKE) LEVEL=mde_top final views
	$(MAKE) spare-links
	$(SPARE_MAKE) LEVEL=mde_partition final views
	$(SPARE_MAKE) LEVEL=mde_top $(SPARE_TOP_SOURCES) $(SPARE_TARGETS)

# Pictures of the spare cells over the start's cells, the whole partition
# and the top region of the top
SPARE_PICTURE_LEFS = $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS) $(SPARE_BUILD)/mde_partition/views/mde_partition.lef,--lef $(lef))
SPARE_PICTURES := doc/images/mde_partition_spares.png doc/images/mde_top_spares.png

doc/images/mde_partition_spares.png: scripts/eco_picture.py $(SPARE_BUILD)/mde_partition/final.def
	python3 scripts/eco_picture.py --start $(BUILD)/mde_partition/eco.def --eco $(SPARE_BUILD)/mde_partition/final.def \
	    $(SPARE_PICTURE_LEFS) --scale 5 --new-name spare --out $(SPARE_BUILD)/mde_partition_spares.svg
	convert $(SPARE_BUILD)/mde_partition_spares.svg -colors 16 -strip $@

doc/images/mde_top_spares.png: scripts/eco_picture.py $(SPARE_BUILD)/mde_top/final.def
	python3 scripts/eco_picture.py --start $(BUILD)/mde_top/eco.def --eco $(SPARE_BUILD)/mde_top/final.def \
	    $(SPARE_PICTURE_LEFS) --scale 5 --window 330 468 --new-name spare --out $(SPARE_BUILD)/mde_top_spares.svg
	convert $(SPARE_BUILD)/mde_top_spares.svg -colors 16 -strip $@

.PHONY: spare-pictures
spare-pictures: $(SPARE_PICTURES)

# The project's layout checks of both spare levels, on the databases built:
# each start against its level without spares, the floorplan targets with
# the utilization judged at the level's floorplan, the rules, the SLVT
# share and the spare report.
SPARE_PARTITION := $(SPARE_BUILD)/mde_partition
SPARE_TOP       := $(SPARE_BUILD)/mde_top
SPARE_PARTITION_LEF := $(SPARE_PARTITION)/views/mde_partition.lef
PARTITION_FLOORPLAN_SETTINGS := $(foreach stage,floorplan grid place,--settings flow/mde_partition/$(stage).tcl)

.PHONY: spare-checks
spare-checks:
	python3 scripts/start_check.py --start $(BUILD)/mde_partition/eco.def --released $(BUILD)/mde_partition/final.def
	python3 scripts/start_check.py --start $(BUILD)/mde_top/eco.def --released $(BUILD)/mde_top/final.def
	python3 scripts/check_floorplan.py --level partition --def $(SPARE_PARTITION)/final.def \
	    --floorplan-def $(BUILD)/mde_partition/floorplan.def $(PARTITION_FLOORPLAN_SETTINGS) \
	    --rules $(RULES_DIR)/rules.json
	python3 scripts/check_floorplan.py --level top --def $(SPARE_TOP)/final.def \
	    --floorplan-def $(BUILD)/mde_top/floorplan.def --lef $(SPARE_PARTITION_LEF) \
	    $(foreach stage,floorplan grid place,--settings flow/mde_top/$(stage).tcl) --rules $(RULES_DIR)/rules.json
	python3 scripts/mfg_rules.py check --level partition --def $(SPARE_PARTITION)/final.def \
	    --lef $(SPARE_PARTITION_LEF) --rules $(RULES_DIR)/rules.json
	python3 scripts/mfg_rules.py check --level top --def $(SPARE_TOP)/final.def \
	    --lef $(SPARE_PARTITION_LEF) --lef $(SPARE_TOP)/views/mde_top.lef --rules $(RULES_DIR)/rules.json
	python3 scripts/vt_share.py $(SPARE_PARTITION)/final.def
	python3 scripts/vt_share.py $(SPARE_TOP)/final.def
	python3 scripts/spare_report.py --level partition --def $(SPARE_PARTITION)/final.def \
	    --settings flow/mde_partition/spares.tcl
	python3 scripts/spare_report.py --level top --def $(SPARE_TOP)/final.def --lef $(SPARE_PARTITION_LEF) \
	    --settings flow/mde_top/spares.tcl --settings flow/mde_top/place.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view that chip integration takes, in one folder with a manifest.
# The views are taken from the databases that sign-off judged, the spare
# levels. A level is built here only when its final views are missing, so
# that a changed flow script never re-routes a level between sign-off and
# hand-off. The copies follow a content stamp of those outputs. Earlier
# releases are handed off from the commits that the README names.
RELEASE         ?= 1.6
HANDOFF_DIR     := $(BUILD)/handoff/$(RELEASE)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_MODES   := func shift
TOP_BUILD_1.6   := $(SPARE_BUILD)/mde_top
TOP_MAKE_1.6    := $(MAKE) spare-top
PARTITION_BUILD_1.6 := $(SPARE_BUILD)/mde_partition
PARTITION_MAKE_1.6  := $(MAKE) spare-partition
TOP_BUILD       := $(TOP_BUILD_$(RELEASE))
PARTITION_BUILD := $(PARTITION_BUILD_$(RELEASE))

# level_outputs FOLDER LEVEL: final database, GDS, netlist, parasitics and views
level_outputs = $(addprefix $(1)/,final.odb final.gds final.v final.spef views/$(2).lef \
                $(foreach corner,$(VIEW_CORNERS),views/$(2)_$(corner).lib))

# ASAP7 has one set of RC rules for every corner, so each level hands off
# one SPEF, named for the corners it serves.
RC_CORNERS := SS_TT_FF

HANDOFF_TOP       := mde_top.gds mde_top.lef $(foreach corner,$(VIEW_CORNERS),mde_top_$(corner).lib) \
                     mde_top.v mde_top_$(RC_CORNERS).spef $(foreach mode,$(HANDOFF_MODES),mde_top_$(mode).sdc)
HANDOFF_PARTITION := mde_partition.lef $(foreach corner,$(VIEW_CORNERS),mde_partition_$(corner).lib) \
                     mde_partition.v mde_partition_$(RC_CORNERS).spef
HANDOFF_RULES     := rules.json
HANDOFF_FILES     := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOP) $(HANDOFF_PARTITION) $(HANDOFF_RULES))

# Level outputs
$(HANDOFF_WORK)/levels.stamp: FORCE
	@test -n "$(TOP_BUILD)" || { echo "handoff: release '$(RELEASE)' is not built by this commit"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@ls $(call level_outputs,$(PARTITION_BUILD),mde_partition) > /dev/null 2>&1 || $(PARTITION_MAKE_$(RELEASE))
	@ls $(call level_outputs,$(TOP_BUILD),mde_top) > /dev/null 2>&1 || $(TOP_MAKE_$(RELEASE))
	$(call stamp,$(call level_outputs,$(PARTITION_BUILD),mde_partition) $(call level_outputs,$(TOP_BUILD),mde_top),$(RELEASE))

# Copies
$(HANDOFF_DIR)/mde_top.gds: $(HANDOFF_WORK)/levels.stamp
	cp $(TOP_BUILD)/final.gds $@
$(HANDOFF_DIR)/mde_top.v: $(HANDOFF_WORK)/levels.stamp
	cp $(TOP_BUILD)/final.v $@
$(HANDOFF_DIR)/mde_top_$(RC_CORNERS).spef: $(HANDOFF_WORK)/levels.stamp
	cp $(TOP_BUILD)/final.spef $@
$(HANDOFF_DIR)/mde_top.lef: $(HANDOFF_WORK)/levels.stamp
	cp $(TOP_BUILD)/views/mde_top.lef $@
$(HANDOFF_DIR)/mde_partition.v: $(HANDOFF_WORK)/levels.stamp
	cp $(PARTITION_BUILD)/final.v $@
$(HANDOFF_DIR)/mde_partition_$(RC_CORNERS).spef: $(HANDOFF_WORK)/levels.stamp
	cp $(PARTITION_BUILD)/final.spef $@
$(HANDOFF_DIR)/mde_partition.lef: $(HANDOFF_WORK)/levels.stamp
	cp $(PARTITION_BUILD)/views/mde_partition.lef $@
$(HANDOFF_DIR)/mde_top_%.lib: $(HANDOFF_WORK)/levels.stamp
	cp $(TOP_BUILD)/views/$(@F) $@
$(HANDOFF_DIR)/mde_partition_%.lib: $(HANDOFF_WORK)/levels.stamp
	cp $(PARTITION_BUILD)/views/$(@F) $@
$(HANDOFF_DIR)/rules.json: $(RULES_TCL)
	@mkdir -p $(HANDOFF_DIR)
	cp $(RULES_DIR)/rules.json $@

# Constraints of each mode, as the timer writes them on the routed top
$(HANDOFF_DIR)/mde_top_%.sdc: $(HANDOFF_WORK)/levels.stamp flow/handoff.tcl constraints/mde_top.sdc
	MODE=$* HANDOFF_SDC=constraints/mde_top.sdc HANDOFF_OUT=$@ \
	    HANDOFF_DB=$(TOP_BUILD)/final.odb HANDOFF_SPEF=$(TOP_BUILD)/final.spef \
	    HANDOFF_BLOCK_LEF=$(PARTITION_BUILD)/views/mde_partition.lef \
	    HANDOFF_BLOCK_SLOW_LIB=$(PARTITION_BUILD)/views/mde_partition_SS.lib \
	    HANDOFF_BLOCK_FAST_LIB=$(PARTITION_BUILD)/views/mde_partition_FF.lib \
	    $(call PNR_CMD,flow/handoff.tcl,$(HANDOFF_WORK)/sdc_$*.log) > /dev/null 2>&1 || \
	    { tail -30 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# Checks of the layout, the abstract and the timing views
HANDOFF_CHECKED := $(addprefix $(HANDOFF_DIR)/,mde_top.gds mde_top.lef mde_top_SS.lib mde_top_TT.lib mde_top_FF.lib \
                   mde_partition_SS.lib mde_partition_TT.lib mde_partition_FF.lib)

# handoff_check ARGUMENTS: one check, its lines added to the report
handoff_check = $(PIN) python3 scripts/handoff_check.py $(1) >> $@.new || { cat $@.new; exit 1; }

$(HANDOFF_WORK)/checks.rpt: $(HANDOFF_CHECKED) scripts/handoff_check.py scripts/mfg_rules.py $(RULES_TCL)
	@rm -f $@.new
	@$(call handoff_check,layout --gds $(HANDOFF_DIR)/mde_top.gds --name mde_top --block mde_partition \
	    --allow-empty '$(GDS_ALLOW_EMPTY)')
	@$(call handoff_check,abstract --lef $(HANDOFF_DIR)/mde_top.lef --name mde_top --rules $(RULES_DIR)/rules.json)
	@$(foreach level,mde_top mde_partition,$(call handoff_check,timing --name $(level) \
	    --slow $(HANDOFF_DIR)/$(level)_SS.lib --typical $(HANDOFF_DIR)/$(level)_TT.lib \
	    --fast $(HANDOFF_DIR)/$(level)_FF.lib);)
	@cat $@.new && mv $@.new $@

# Manifest, rewritten when a view or the commit changes
$(HANDOFF_WORK)/commit.stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)
	@{ git rev-parse HEAD; if [ -n "$$(git --no-optional-locks status --porcelain)" ]; then echo dirty; fi; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_WORK)/checks.rpt $(HANDOFF_WORK)/commit.stamp scripts/manifest.py
	python3 scripts/manifest.py --dir $(HANDOFF_DIR) --release $(RELEASE) --out $@ $(HANDOFF_TOP) $(HANDOFF_PARTITION) $(HANDOFF_RULES)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST
	@cat $<

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Both levels from a clean build to GDS, the whole sign-off of each, the
# partition first since the top's check of levels reads its run, and the
# project's own checks. The spare levels follow, each with its own
# sign-off and the same checks. It runs outside CI. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv from the same runs.
SIGNOFF_FLAGS ?=
PARTITION_LEF := $(BUILD)/mde_partition/views/mde_partition.lef

signoff:
	$(MAKE) LEVEL=mde_partition final views
	signoff run signoff/mde_partition.toml $(SIGNOFF_FLAGS)
	$(MAKE) LEVEL=mde_top final views
	signoff run signoff/mde_top.toml $(SIGNOFF_FLAGS)
	python3 scripts/mfg_rules.py check --level partition --def $(BUILD)/mde_partition/final.def \
	    --lef $(PARTITION_LEF) --rules $(RULES_DIR)/rules.json
	python3 scripts/mfg_rules.py check --level top --def $(BUILD)/mde_top/final.def \
	    --lef $(PARTITION_LEF) --lef $(BUILD)/mde_top/views/mde_top.lef \
	    --rules $(RULES_DIR)/rules.json
	python3 scripts/vt_share.py $(BUILD)/mde_partition/final.def
	python3 scripts/vt_share.py $(BUILD)/mde_top/final.def
	$(MAKE) LEVEL=mde_partition scanshift SCANSHIFT_STAGE=final
	$(MAKE) LEVEL=mde_top scanshift SCANSHIFT_STAGE=final
	$(MAKE) xcheck
	$(MAKE) xcheck XCHECK_VIEW=netlist
	$(MAKE) gatecheck
	$(MAKE) flat
	$(MAKE) LEVEL=mde_partition scan-enable
	$(MAKE) LEVEL=mde_top scan-enable
	python3 scripts/ir_total.py $(BUILD)/signoff/mde_partition/report.json $(BUILD)/signoff/mde_top/report.json
	$(MAKE) spare-top
	signoff run signoff/mde_partition_spares.toml $(SIGNOFF_FLAGS)
	signoff run signoff/mde_top_spares.toml $(SIGNOFF_FLAGS)
	$(MAKE) spare-checks
	$(MAKE) spare-partition SPARE_TARGETS="scanshift SCANSHIFT_STAGE=final"
	$(MAKE) spare-top SPARE_TARGETS="scanshift SCANSHIFT_STAGE=final"
	$(MAKE) spare-top SPARE_TARGETS="xcheck XCHECK_VIEW=netlist XCHECK_STAGE=final"
	$(MAKE) spare-top SPARE_TARGETS="flat"
	$(MAKE) spare-partition SPARE_TARGETS=scan-enable
	$(MAKE) spare-top SPARE_TARGETS=scan-enable
	$(MAKE) spare-partition SPARE_TARGETS="equiv EQUIV_STAGE=final"
	$(MAKE) spare-top SPARE_TARGETS="equiv EQUIV_STAGE=final"
	python3 scripts/ir_total.py $(BUILD)/signoff/mde_partition_spares/report.json \
	    $(BUILD)/signoff/mde_top_spares/report.json

.PHONY: signoff
