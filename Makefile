FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
FLOW := flow
PYTHON ?= python3
THREADS := 6

export TMPDIR := /tmp
export FLOW_HOME PLATFORM_DIR

LAYOUT_THREADS := 14
# The partition's first ECO was chosen from trials run two at a time at 7
# threads each, and the router's result depends on the thread count, so the
# stage keeps that count.
ECO_THREADS_izoard_sw := 7
OPENROAD = openroad -no_init -no_splash -exit -threads
YOSYS = yosys -q
STAMP = $(PYTHON) scripts/stamp.py

PARTITION := izoard_sw
TOP := izoard_mre
LEVELS := $(PARTITION) $(TOP)
MACROS := fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46
CORNERS := slow typical fast

DESIGN_$(PARTITION) ?= designs/$(PARTITION).json
DESIGN_$(TOP) ?= designs/$(TOP).json
SDC_$(PARTITION) ?= $(FLOW)/$(PARTITION)/place.sdc
SDC_$(TOP) ?= $(FLOW)/$(TOP)/place.sdc
ABSTRACT_SDC := $(FLOW)/$(PARTITION)/abstract.sdc

.PHONY: all synth place stitch cts groute route eco final partition-views views abstract bumps grid-estimate ci-flow check-floorplan check-floorplan-case ci clean-flow FORCE
.PHONY: signoff-bench signoff-coverage signoff-early model model-test machine
.DELETE_ON_ERROR:
.SECONDARY:

all: place

# PLATFORM LIBRARIES
LIB_DIR := $(BUILD)/platform/lib
VIEW_DIR := $(BUILD)/views
CORNER_slow := SS
CORNER_typical := TT
CORNER_fast := FF
cell_libs = $(foreach vt,$(2),$(foreach group,AO_$(vt)_$(CORNER_$(1))_nldm_211120 \
  INVBUF_$(vt)_$(CORNER_$(1))_nldm_220122 OA_$(vt)_$(CORNER_$(1))_nldm_211120 \
  SIMPLE_$(vt)_$(CORNER_$(1))_nldm_211120 SEQ_$(vt)_$(CORNER_$(1))_nldm_220123,$(LIB_DIR)/asap7sc7p5t_$(group).lib))
CELL_LIBS := $(foreach corner,$(CORNERS),$(call cell_libs,$(corner),LVT SLVT))
VIEWS := $(MACROS:%=$(VIEW_DIR)/%.lib)

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# MACRO POWER VIEWS
views: $(VIEWS)

$(BUILD)/stamps/view_%: FORCE
	@$(STAMP) $@ scripts/write_power_view.py $(PLATFORM_DIR)/lib/NLDM/$*.lib

$(VIEW_DIR)/%.lib: $(BUILD)/stamps/view_%
	@mkdir -p $(@D)
	$(PYTHON) scripts/write_power_view.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# STAGES
# Every stage hashes its inputs into a stamp that is rewritten only when their
# content changes, so make reruns a stage on new content and never on a touch.
COMMON_TCL := $(FLOW)/common/platform.tcl
STAGE_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD) FLOW_DIR=$(FLOW) LIB_DIR=$(LIB_DIR) VIEW_DIR=$(VIEW_DIR) \
  SDC_FILE=$(SDC_$(1)) THREADS=$(or $(2),$(THREADS))
RUN_STAGE = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
  { env $(call STAGE_ENV,$(1),$(5)) $(4) $(OPENROAD) $(or $(5),$(THREADS)) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
  { tail -n 20 $(BUILD)/$(1)/logs/$(2).log; false; }; }

rtl_files = $(if $(wildcard $(DESIGN_$(1))),$(shell $(PYTHON) scripts/design_files.py $(DESIGN_$(1))))
PARTITION_VIEWS := $(CORNERS:%=$(BUILD)/$(PARTITION)/abstract/$(PARTITION)_%.lib)
PARTITION_LEF := $(BUILD)/$(PARTITION)/abstract/$(PARTITION).lef
SYNTH_EXTRA_$(PARTITION) :=
SYNTH_EXTRA_$(TOP) := $(BUILD)/$(PARTITION)/abstract/$(PARTITION)_slow.lib
ABSTRACT_$(PARTITION) :=
ABSTRACT_$(TOP) := $(PARTITION_LEF) $(PARTITION_VIEWS)

# LAYOUT
# Stitching, the clock tree, routing and streaming run on fourteen threads and
# time the slow and the fast corner. The top's stages from the tree on read
# the partition's views written from its own tree or routing, as set by
# PARTITION_VIEW_STAGE.
LAYOUT_TCL := $(FLOW)/common/layout.tcl $(FLOW)/common/report.tcl $(FLOW)/common/floorplan_util.tcl $(COMMON_TCL)
LAYOUT_LIBS := $(call cell_libs,slow,LVT SLVT) $(call cell_libs,fast,LVT SLVT)
PARTITION_VIEW_STAGE ?= final
PARTITION_VIEW_DIR := $(BUILD)/$(PARTITION)/views
PARTITION_TIMING_VIEWS := $(CORNERS:%=$(PARTITION_VIEW_DIR)/$(PARTITION)_%.lib)
PARTITION_ARRIVALS := $(CORNERS:%=$(PARTITION_VIEW_DIR)/$(PARTITION)_%_arrival.txt)
STITCH_EXTRA_$(TOP) := $(BUILD)/$(PARTITION)/scan_chains.txt
BALANCE_TCL_$(TOP) := $(FLOW)/$(TOP)/clock_balance.tcl
LAYOUT_VIEWS_$(TOP) := $(PARTITION_TIMING_VIEWS) $(PARTITION_ARRIVALS)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fake.*
LEF_EXTRA_$(TOP) := $(PARTITION_LEF)
GDS_EXTRA_$(TOP) := $(BUILD)/$(PARTITION)/final.gds
PICTURE_INPUTS_$(TOP) := $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(PARTITION)/final_outlines.txt
PICTURE_OPTIONS_$(TOP) := -rd partition_def=$(BUILD)/$(PARTITION)/final.def \
  -rd partition_boxes=$(BUILD)/$(PARTITION)/final_outlines.txt

# Each level takes a second ECO pass on the first one's own extraction (eco2):
# in the fourth pass the partition's first left 5 setup, 7 hold and 5 slew
# misses, mostly beside the cells that it had added, and in the fifth its
# route of every net moved the slack that its delay cells had fixed (setup
# -6.7 ps, hold -9.3 ps, 25 slew pins); the top's left 3 hold endpoints at
# -0.2 ps and one slew pin.
# The partition takes a third pass (eco3) on the second one's extraction:
# in the fourteenth pass the second left four hold endpoints at FF (down to
# -19.3 ps), 72 port registers clocked more than 47.15 ps before the mean
# at SS, and a ground drop of 0.331% under two clock buffers on one rail.
# A fourth (eco4) mends what the third's route left, and a fifth (eco5),
# which routes nothing, swaps to SLVT the leaf clock buffers of port
# registers whose input hold is short (fifteenth pass: one endpoint at
# -2.6 ps at SS in sign-off).
ECO_LAST_$(PARTITION) := eco5
ECO_LAST_$(TOP) := eco2

define level_rules
$(BUILD)/$(1)/stamps/synth: $(call cell_libs,slow,LVT) $(VIEWS) $(SYNTH_EXTRA_$(1)) FORCE
	@$(STAMP) $$@ $(DESIGN_$(1)) $(call rtl_files,$(1)) $(FLOW)/common/synth.tcl \
	  $(FLOW)/common/clock_gate.v $(FLOW)/$(1)/setup.tcl\#SYNTHESIS $(VIEWS) $(SYNTH_EXTRA_$(1)) \
	  PLATFORM=$(PLATFORM_DIR) THREADS=$(THREADS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	env TOP=$(1) OUT_DIR=$(BUILD)/$(1) FLOW_DIR=$(FLOW) RTL_FILES="$(call rtl_files,$(1))" \
	  SYNTH_LIBS="$(call cell_libs,slow,LVT)" MACRO_LIBS="$(VIEWS)" PARTITION_LIBS="$(SYNTH_EXTRA_$(1))" \
	  ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_area.script \
	  $(YOSYS) -l $(BUILD)/$(1)/logs/synth.log -c $(FLOW)/common/synth.tcl
	$(PYTHON) scripts/cell_report.py $(1) $(BUILD)/$(1)/reports/synth_stat.json \
	  > $(BUILD)/$(1)/reports/synth_cells.txt
	cat $(BUILD)/$(1)/reports/synth_cells.txt

$(BUILD)/$(1)/stamps/scan: $(BUILD)/$(1)/synth.v $(call cell_libs,slow,LVT SLVT) $(ABSTRACT_$(1)) FORCE
	@$(STAMP) $$@ $$< $(FLOW)/common/scan.tcl $(COMMON_TCL) $(FLOW)/$(1)/setup.tcl\#SCAN $(VIEWS) $(ABSTRACT_$(1))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/stamps/scan
	$(call RUN_STAGE,$(1),scan,$(FLOW)/common/scan.tcl)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/scan.odb $(ABSTRACT_$(1)) FORCE
	@$(STAMP) $$@ $$< $(FLOW)/$(1)/floorplan.tcl $(COMMON_TCL) \
	  $(FLOW)/common/floorplan_util.tcl $(FLOW)/$(1)/setup.tcl\#FLOORPLAN $(ABSTRACT_$(1))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$(call RUN_STAGE,$(1),floorplan,$(FLOW)/$(1)/floorplan.tcl)

$(BUILD)/$(1)/stamps/grid: $(BUILD)/$(1)/floorplan.odb FORCE
	@$(STAMP) $$@ $$< $(FLOW)/$(1)/grid.tcl $(COMMON_TCL) $(FLOW)/common/floorplan_util.tcl \
	  "$(FLOW)/$(1)/setup.tcl#POWER GRID" $(ABSTRACT_$(1))

$(BUILD)/$(1)/grid.odb: $(BUILD)/$(1)/stamps/grid
	$(call RUN_STAGE,$(1),grid,$(FLOW)/$(1)/grid.tcl)

$(BUILD)/$(1)/stamps/global: $(BUILD)/$(1)/grid.odb $(call cell_libs,slow,LVT SLVT) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/$(1)/global_place.tcl $(COMMON_TCL) $(FLOW)/common/report.tcl \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT $(ABSTRACT_$(1))

$(BUILD)/$(1)/global.odb: $(BUILD)/$(1)/stamps/global
	$(call RUN_STAGE,$(1),global_place,$(FLOW)/$(1)/global_place.tcl)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/global.odb FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/$(1)/place.tcl $(COMMON_TCL) $(FLOW)/common/report.tcl \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT $(ABSTRACT_$(1))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place
	$(call RUN_STAGE,$(1),place,$(FLOW)/$(1)/place.tcl)

$(BUILD)/$(1)/stamps/stitch: $(BUILD)/$(1)/place.odb $(STITCH_EXTRA_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/stitch.tcl $(LAYOUT_TCL) \
	  $(FLOW)/$(1)/setup.tcl\#SCAN "$(FLOW)/$(1)/setup.tcl#SCAN CHAINS" $(FLOW)/$(1)/setup.tcl\#PLACEMENT \
	  $(ABSTRACT_$(1)) $(STITCH_EXTRA_$(1))

$(BUILD)/$(1)/stitch.odb: $(BUILD)/$(1)/stamps/stitch
	$(call RUN_STAGE,$(1),stitch,$(FLOW)/common/stitch.tcl,,$(LAYOUT_THREADS))

$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/stitch.odb
	@test -s $$@

$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/stitch.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/$(1)/cts.tcl $(LAYOUT_TCL) $(BALANCE_TCL_$(1)) \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(LAYOUT_VIEWS_$(1))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/stamps/cts
	$(call RUN_STAGE,$(1),cts,$(FLOW)/$(1)/cts.tcl,,$(LAYOUT_THREADS))

$(BUILD)/$(1)/stamps/groute: $(BUILD)/$(1)/cts.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/groute.tcl $(LAYOUT_TCL) \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(FLOW)/$(1)/setup.tcl\#ROUTING \
	  $(LAYOUT_VIEWS_$(1))

$(BUILD)/$(1)/groute.odb: $(BUILD)/$(1)/stamps/groute
	$(call RUN_STAGE,$(1),groute,$(FLOW)/common/groute.tcl,,$(LAYOUT_THREADS))

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/groute.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/route.tcl $(LAYOUT_TCL) \
	  "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" \
	  $(FLOW)/$(1)/setup.tcl\#ROUTING "$(FLOW)/$(1)/setup.tcl#DETAILED ROUTE" $(LAYOUT_VIEWS_$(1))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/stamps/route
	$(call RUN_STAGE,$(1),route,$(FLOW)/common/route.tcl,,$(LAYOUT_THREADS))

$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/route.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/eco.tcl $(LAYOUT_TCL) $(BALANCE_TCL_$(1)) \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(FLOW)/$(1)/setup.tcl\#ROUTING "$(FLOW)/$(1)/setup.tcl#DETAILED ROUTE" \
	  $(FLOW)/$(1)/setup.tcl\#ECO \
	  $(LAYOUT_VIEWS_$(1))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/stamps/eco
	$(call RUN_STAGE,$(1),eco,$(FLOW)/common/eco.tcl,,$(or $(ECO_THREADS_$(1)),$(LAYOUT_THREADS)))

$(BUILD)/$(1)/stamps/eco2: $(BUILD)/$(1)/eco.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/eco.tcl $(LAYOUT_TCL) $(BALANCE_TCL_$(1)) \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(FLOW)/$(1)/setup.tcl\#ROUTING "$(FLOW)/$(1)/setup.tcl#DETAILED ROUTE" \
	  $(FLOW)/$(1)/setup.tcl\#ECO $(if $(filter $(1),$(PARTITION)),"$(FLOW)/$(1)/setup.tcl#ECO SECOND PASS") \
	  $(LAYOUT_VIEWS_$(1)) ECO_SOURCE=eco

$(BUILD)/$(1)/eco2.odb: $(BUILD)/$(1)/stamps/eco2
	$(call RUN_STAGE,$(1),eco2,$(FLOW)/common/eco.tcl,ECO_SOURCE=eco ECO_STAGE=eco2,$(LAYOUT_THREADS))

# A third pass (eco3) delays early port register branches, moves listed
# clock buffers off a shared rail, puts delay chains where the second
# pass's extraction leaves hold short, and routes only its changes.
$(BUILD)/$(1)/stamps/eco3: $(BUILD)/$(1)/eco2.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/eco.tcl $(LAYOUT_TCL) $(BALANCE_TCL_$(1)) \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(FLOW)/$(1)/setup.tcl\#ROUTING "$(FLOW)/$(1)/setup.tcl#DETAILED ROUTE" \
	  $(FLOW)/$(1)/setup.tcl\#ECO "$(FLOW)/$(1)/setup.tcl#ECO THIRD PASS" \
	  $(LAYOUT_VIEWS_$(1)) ECO_SOURCE=eco2

$(BUILD)/$(1)/eco3.odb: $(BUILD)/$(1)/stamps/eco3
	$(call RUN_STAGE,$(1),eco3,$(FLOW)/common/eco.tcl,ECO_SOURCE=eco2 ECO_STAGE=eco3,$(or $(ECO3_THREADS_$(1)),$(LAYOUT_THREADS)))

# A fourth pass (eco4) mends what the third pass's route of every net left
# (fifteenth pass: 5 hold endpoints, setup -4.8 ps), with delay chains and
# SLVT swaps.
$(BUILD)/$(1)/stamps/eco4: $(BUILD)/$(1)/eco3.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/eco.tcl $(LAYOUT_TCL) $(BALANCE_TCL_$(1)) \
	  $(FLOW)/$(1)/setup.tcl\#PLACEMENT "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(FLOW)/$(1)/setup.tcl\#ROUTING "$(FLOW)/$(1)/setup.tcl#DETAILED ROUTE" \
	  $(FLOW)/$(1)/setup.tcl\#ECO "$(FLOW)/$(1)/setup.tcl#ECO FOURTH PASS" \
	  $(LAYOUT_VIEWS_$(1)) ECO_SOURCE=eco3

$(BUILD)/$(1)/eco4.odb: $(BUILD)/$(1)/stamps/eco4
	$(call RUN_STAGE,$(1),eco4,$(FLOW)/common/eco.tcl,ECO_SOURCE=eco3 ECO_STAGE=eco4,$(LAYOUT_THREADS))

# A fifth pass (eco5) swaps leaf clock buffers to their SLVT twins and
# routes nothing (flow/common/eco_leaves.tcl).
$(BUILD)/$(1)/stamps/eco5: $(BUILD)/$(1)/eco4.odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/eco_leaves.tcl $(LAYOUT_TCL) \
	  "$(FLOW)/$(1)/setup.tcl#ECO FIFTH PASS" $(LAYOUT_VIEWS_$(1)) ECO_SOURCE=eco4

$(BUILD)/$(1)/eco5.odb: $(BUILD)/$(1)/stamps/eco5
	$(call RUN_STAGE,$(1),eco5,$(FLOW)/common/eco_leaves.tcl,ECO_SOURCE=eco4 ECO_STAGE=eco5,$(LAYOUT_THREADS))

$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/$(ECO_LAST_$(1)).odb $(LAYOUT_LIBS) $(LAYOUT_VIEWS_$(1)) FORCE
	@$(STAMP) $$@ $$< $(SDC_$(1)) $(wildcard $(FLOW)/$(1)/*.sdc) $(FLOW)/common/final.tcl $(LAYOUT_TCL) \
	  "$(FLOW)/$(1)/setup.tcl#CLOCK TREE" $(FLOW)/$(1)/setup.tcl\#ROUTING $(LAYOUT_VIEWS_$(1)) ECO_SOURCE=$(ECO_LAST_$(1))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/final
	$(call RUN_STAGE,$(1),final,$(FLOW)/common/final.tcl,ECO_SOURCE=$(ECO_LAST_$(1)),$(LAYOUT_THREADS))

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_outlines.txt: $(BUILD)/$(1)/final.odb
	@test -s $$@

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $(GDS_EXTRA_$(1))
	mkdir -p $(BUILD)/$(1)/logs
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef) \
	  $(LEF_EXTRA_$(1))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	  -rd in_files="$(CELL_GDS) $(GDS_EXTRA_$(1))" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; false; }
	! grep -q "ERROR\|WARN.*[Vv]ia" $(BUILD)/$(1)/logs/gds.log

# Labels need a Qt platform, which klayout -zz lacks.
$(BUILD)/$(1)/reports/layout.png: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final_outlines.txt \
  $(PICTURE_INPUTS_$(1)) scripts/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd gds=$$< -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd boxes=$(BUILD)/$(1)/final_outlines.txt $(PICTURE_OPTIONS_$(1)) -rd run=$$$$(git rev-parse --short HEAD) \
	  -rd png=$$@ -r scripts/layout_image.py

$(BUILD)/$(1)/reports/routing.png: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final_outlines.txt $(PICTURE_INPUTS_$(1)) \
  scripts/routing_image.py
	QT_QPA_PLATFORM=offscreen klayout -z -rd gds=$$< -rd boxes=$(BUILD)/$(1)/final_outlines.txt \
	  $(PICTURE_OPTIONS_$(1)) -rd run=$$$$(git rev-parse --short HEAD) -rd png=$$@ -r scripts/routing_image.py
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# Each Liberty view is written in a session with one corner loaded, from an
# SDC without set_driving_cell, so the clock port's driver stays out of the arcs.
# Its setup and hold arcs then take the margins measured with the derates.
ABSTRACT_DIR := $(BUILD)/$(PARTITION)/abstract

$(BUILD)/$(PARTITION)/stamps/abstract: $(BUILD)/$(PARTITION)/place.odb $(CELL_LIBS) FORCE
	@$(STAMP) $@ $< $(ABSTRACT_SDC) $(wildcard $(FLOW)/$(PARTITION)/*.sdc) $(FLOW)/common/abstract.tcl $(COMMON_TCL) \
	  $(FLOW)/common/check_margins.tcl scripts/handoff_liberty.py

$(PARTITION_LEF): $(BUILD)/$(PARTITION)/stamps/abstract
	$(call RUN_STAGE,$(PARTITION),abstract_lef,$(FLOW)/common/abstract.tcl,CORNER=none)

$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/stamps/abstract
	$(call RUN_STAGE,$(PARTITION),abstract_$*,$(FLOW)/common/abstract.tcl,CORNER=$* SDC_FILE=$(ABSTRACT_SDC))

abstract: $(PARTITION_LEF) $(PARTITION_VIEWS)

# PARTITION VIEWS FOR LAYOUT
# The same script writes the views from a later stage, with the clocks
# propagated: the top's tree and routing use them, and so does sign-off.
# The top is built with the LEF written at placement. The LEF written again
# from the later stage must match it but for the SLVT implant obstructions,
# which appear once repair has used SLVT cells and which no top-level route
# or check reads.
$(BUILD)/$(PARTITION)/stamps/views: $(BUILD)/$(PARTITION)/$(PARTITION_VIEW_STAGE).odb $(CELL_LIBS) FORCE
	@$(STAMP) $@ $< $(ABSTRACT_SDC) $(wildcard $(FLOW)/$(PARTITION)/*.sdc) $(FLOW)/common/abstract.tcl $(LAYOUT_TCL) \
	  $(FLOW)/common/check_margins.tcl scripts/handoff_liberty.py SOURCE=$(PARTITION_VIEW_STAGE)

$(PARTITION_VIEW_DIR)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/stamps/views
	$(call RUN_STAGE,$(PARTITION),views_lef,$(FLOW)/common/abstract.tcl,CORNER=none \
	  ABSTRACT_SOURCE=$(PARTITION_VIEW_STAGE) ABSTRACT_DIR=$(PARTITION_VIEW_DIR))
	sed '/LAYER SLVT[NP] ;/{N;d}' $(PARTITION_LEF) > $@.placed
	sed '/LAYER SLVT[NP] ;/{N;d}' $@ | cmp - $@.placed

$(PARTITION_VIEW_DIR)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/stamps/views
	$(call RUN_STAGE,$(PARTITION),views_$*,$(FLOW)/common/abstract.tcl,CORNER=$* SDC_FILE=$(ABSTRACT_SDC) \
	  ABSTRACT_SOURCE=$(PARTITION_VIEW_STAGE) ABSTRACT_DIR=$(PARTITION_VIEW_DIR))

$(PARTITION_VIEW_DIR)/$(PARTITION)_%_arrival.txt: $(PARTITION_VIEW_DIR)/$(PARTITION)_%.lib
	@test -s $@

partition-views: $(PARTITION_VIEW_DIR)/$(PARTITION).lef $(PARTITION_TIMING_VIEWS) $(PARTITION_ARRIVALS)

# BUMPS
# The bump lists of both levels are committed, and regenerated from the top's grid here.
bumps: $(BUILD)/$(TOP)/grid.odb
	$(call RUN_STAGE,$(TOP),bump_map,scripts/bump_map.tcl)
	tail -n 1 $(BUILD)/$(TOP)/logs/bump_map.log

# GRID ESTIMATE
# The static drop of the partition's supply at the top, from the placed
# database and the committed bump sources, to compare grid options before
# routing. The hardened partition draws its whole power from one instance;
# 79.0 mW is its fourth-pass sign-off power. The top's own cells take their
# power from func.sdc's clocks and the tool's default activity. An estimate:
# sign-off's ir check is the judge.
GRID_ESTIMATE_NET ?= VDD_SW
GRID_ESTIMATE_POWER ?= u_sw=79.0
grid-estimate: $(BUILD)/$(TOP)/place.odb
	$(call RUN_STAGE,$(TOP),grid_estimate,scripts/grid_estimate.tcl,ODB=$< SOURCES=$(FLOW)/$(TOP)/bumps.toml \
	  NET=$(GRID_ESTIMATE_NET) POWER='$(GRID_ESTIMATE_POWER)' SDC=$(FLOW)/$(TOP)/func.sdc REPORT=$(BUILD)/$(TOP)/reports/grid_estimate_$(GRID_ESTIMATE_NET).csv)
	tail -n 3 $(BUILD)/$(TOP)/logs/grid_estimate.log

# TARGETS
synth: $(LEVELS:%=$(BUILD)/%/synth.v)

place: $(LEVELS:%=$(BUILD)/%/place.odb)

stitch: $(LEVELS:%=$(BUILD)/%/stitch.odb)

cts: $(LEVELS:%=$(BUILD)/%/cts.odb)

groute: $(LEVELS:%=$(BUILD)/%/groute.odb)

route: $(LEVELS:%=$(BUILD)/%/route.odb)

eco: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(ECO_LAST_$(level)).odb)

final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/reports/layout.png \
  $(BUILD)/$(level)/reports/routing.png) \
  $(PARTITION_VIEW_DIR)/$(PARTITION).lef $(PARTITION_TIMING_VIEWS)

# The run records name the machine and the tools' versions.
machine:
	@mkdir -p $(BUILD)
	scripts/machine.sh | tee $(BUILD)/machine.txt

ci-flow: $(BUILD)/$(PARTITION)/global.odb
	$(call RUN_STAGE,$(PARTITION),ci_checks,$(FLOW)/common/ci_checks.tcl)
	$(PYTHON) scripts/scan_log.py $(BUILD)/$(PARTITION)/logs/ci_checks.log

# Both levels are checked even when the first fails, the partition first,
# since the top's utilization counts the partition's cells.
check-floorplan: $(LEVELS:%=$(BUILD)/%/place.odb)
	@status=0; \
	$(foreach level,$(LEVELS),rm -f $(BUILD)/$(level)/reports/check_floorplan.txt; \
	  { $(call RUN_STAGE,$(level),check_floorplan,scripts/check_floorplan.tcl); } || status=1; \
	  cat $(BUILD)/$(level)/reports/check_floorplan.txt || status=1;) \
	exit $$status

# The bad case must make the check fail, each of its faults in its own check,
# and a pass here is the error.
CASE_REPORT := $(BUILD)/$(PARTITION)/reports/check_floorplan_case.txt
check-floorplan-case: $(BUILD)/$(PARTITION)/place.odb
	rm -f $(CASE_REPORT)
	! ( $(call RUN_STAGE,$(PARTITION),check_floorplan_case,scripts/check_floorplan.tcl,CHECK_CASE=tests/cases/floorplan_bad.tcl) )
	cat $(CASE_REPORT)
	grep -q "^FAIL macro-orientation" $(CASE_REPORT)
	grep -q "^FAIL keep-outs" $(CASE_REPORT)
	grep -q "^FAIL pin-sides" $(CASE_REPORT)

# SIGN-OFF IN CI
# The sign-off command compares the lock, checks design.json and runs the
# bench and its mutants at both levels, then holds each level's constraints
# to its limits on the placed database.
SIGNOFF = signoff run -j 4
signoff-bench:
	$(SIGNOFF) signoff/$(PARTITION).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_$(PARTITION)
	$(SIGNOFF) signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_$(TOP)

signoff-coverage:
	@status=0; \
	$(foreach level,$(LEVELS),$(SIGNOFF) signoff/$(level).toml --only coverage --out $(BUILD)/signoff/coverage_$(level) || status=1;) \
	exit $$status

# The partition is not routed here, so the top's early run reads the views written from its placement.
signoff-early: $(LEVELS:%=$(BUILD)/%/place.odb)
	$(SIGNOFF) signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/place.odb --out $(BUILD)/signoff/early_$(PARTITION)
	$(SIGNOFF) signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place.odb --out $(BUILD)/signoff/early_$(TOP) \
	  -D partition_views=$(ABSTRACT_DIR)

# MODELS
model:
	$(MAKE) -C model model

model-test:
	$(MAKE) -C model test

CI_TARGETS := model-test signoff-bench signoff-coverage ci-flow check-floorplan check-floorplan-case signoff-early

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); echo "PASS $$target"; \
	  else failed=$$((failed + 1)); echo "FAIL $$target"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(LEVELS:%=$(BUILD)/%) $(BUILD)/stamps $(VIEW_DIR)

FORCE:

# PROJECT CHECKS
# The project's own sign-off scripts. They run after both levels have signed off, so that build/signoff holds
# each level's parasitics, and every check runs even when an earlier one fails.
CHECK_DIR := $(BUILD)/checks
FINAL_NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)/final.v
FINAL_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/final.v
FINAL_ODB_$(PARTITION) ?= $(BUILD)/$(PARTITION)/final.odb
FINAL_ODB_$(TOP) ?= $(BUILD)/$(TOP)/final.odb
SCAN_CHAINS_$(PARTITION) ?= $(BUILD)/$(PARTITION)/scan_chains.txt
SCAN_CHAINS_$(TOP) ?= $(BUILD)/$(TOP)/scan_chains.txt
FLAT_SPEF_DIR := $(CHECK_DIR)/flat_spef
PARASITICS ?= $(FLAT_SPEF_DIR)
TIMING_MODES := func iso shift
FLAT_TIMING = timeout 3600 env LIB_DIR=$(FLAT_LIB_DIR) VIEW_DIR=$(VIEW_DIR) sta -no_init -no_splash -exit scripts/flat_timing.tcl
UTILIZATION = timeout 600 $(OPENROAD) $(THREADS) scripts/utilization.tcl
# Sign-off draws the partition's current along the line through its centre; this estimate spreads it over the
# partition's via arrays (scripts/ir_spread.py), with the partition's power from its sign-off run.
IR_SPREAD = env LEVEL=$(TOP) BUILD_DIR=$(BUILD) FLOW_DIR=$(FLOW) LIB_DIR=$(LIB_DIR) VIEW_DIR=$(VIEW_DIR) \
  $(PYTHON) scripts/ir_spread.py --odb $(FINAL_ODB_$(TOP)) --sources $(FLOW)/$(TOP)/bumps.toml \
  --sdc $(FLOW)/$(TOP)/func.sdc

.PHONY: checks check-scan check-reset check-isolation check-flat-timing check-utilization check-ir-spread checks-case

checks: check-scan check-reset check-isolation check-flat-timing check-utilization check-ir-spread

check-scan:
	@status=0; \
	$(PYTHON) scripts/scan_shift.py --top $(PARTITION) --netlist $(FINAL_NETLIST_$(PARTITION)) \
	  --chains $(SCAN_CHAINS_$(PARTITION)) --work $(CHECK_DIR)/scan_$(PARTITION) || status=1; \
	$(PYTHON) scripts/scan_shift.py --top $(TOP) --netlist $(FINAL_NETLIST_$(TOP)) --netlist $(FINAL_NETLIST_$(PARTITION)) \
	  --chains $(SCAN_CHAINS_$(TOP)) --work $(CHECK_DIR)/scan_$(TOP) || status=1; \
	exit $$status

check-reset:
	@status=0; \
	$(PYTHON) scripts/reset_check.py --work $(CHECK_DIR)/reset_rtl || status=1; \
	$(PYTHON) scripts/reset_check.py --netlist $(FINAL_NETLIST_$(TOP)) --netlist $(FINAL_NETLIST_$(PARTITION)) \
	  --work $(CHECK_DIR)/reset_final || status=1; \
	exit $$status

check-isolation:
	$(PYTHON) scripts/isolation_check.py --top-netlist $(FINAL_NETLIST_$(TOP)) \
	  --partition-netlist $(FINAL_NETLIST_$(PARTITION)) --work $(CHECK_DIR)/isolation

# Each mode's whole report stays in its log, and the terminal shows the slack and the verdict.
# Sign-off's extraction of each level, merged into one file a corner.
$(FLAT_SPEF_DIR)/%.spef: $(BUILD)/signoff/$(TOP)/parasitics/%.spef $(BUILD)/signoff/$(PARTITION)/parasitics/%.spef scripts/merge_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/merge_spef.py --top $< --partition $(word 2,$^) --instance u_sw --output $@

# The kit's clock gates make their clock arc depend on "(ENA) + (!ENA * SE)", which OpenSTA reads as unknown while
# the enable is unknown, even with SE held at 1: in shift it then drops every gated register's clock (in the sixth
# pass 39,885 endpoints went untimed and 2,619 of the partition's 23,964 registers were timed). The flat check reads
# the sequential libraries with that condition taken off the gates' clock arcs, which is the arc in every mode where
# the gate passes the clock; the flow and its views read the kit's libraries as they are.
FLAT_LIB_DIR := $(CHECK_DIR)/lib
FLAT_LIBS := $(patsubst $(LIB_DIR)/%,$(FLAT_LIB_DIR)/%,$(CELL_LIBS))

$(FLAT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/gate_arc_lib.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gate_arc_lib.py $< $@

check-flat-timing: $(FLAT_LIBS) $(VIEWS) $(FLAT_SPEF_DIR)/SS.spef $(FLAT_SPEF_DIR)/FF.spef
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(TIMING_MODES); do \
	  MODE=$$mode TOP_NETLIST=$(FINAL_NETLIST_$(TOP)) PARTITION_NETLIST=$(FINAL_NETLIST_$(PARTITION)) \
	    PARASITICS="$(PARASITICS)" $(FLAT_TIMING) > $(CHECK_DIR)/flat_timing_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|worst slack|no parasitics|unconstrained endpoints" $(CHECK_DIR)/flat_timing_$$mode.log || status=1; \
	done; \
	exit $$status

# The partition goes first, since the top's figures are the engine's and add the partition's.
check-ir-spread:
	$(IR_SPREAD) --report $(BUILD)/signoff/$(PARTITION)/report.json --work $(CHECK_DIR)/ir_spread

check-utilization:
	@rm -rf $(CHECK_DIR)/utilization
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach level,$(PARTITION) $(TOP),LEVEL=$(level) ODB=$(FINAL_ODB_$(level)) FIGURES_DIR=$(CHECK_DIR)/utilization \
	  $(UTILIZATION) > $(CHECK_DIR)/utilization_$(level).log 2>&1 || status=1; \
	  grep -E "^(utilization|slvt|PASS|FAIL)" $(CHECK_DIR)/utilization_$(level).log || status=1;) \
	exit $$status

# Each bad input must make its script fail, for the reason that its grep names; a pass is the error. The timing
# case reads the synthesized netlists, the parasitics case the final netlists with the top's extraction alone, and
# the Vt case the partition's final database.
CASE_DIR := $(CHECK_DIR)/cases
CASE_NETLIST_$(PARTITION) ?= $(BUILD)/$(PARTITION)/synth.v
CASE_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/synth.v
checks-case: $(FLAT_LIBS) $(CELL_LIBS) $(VIEWS)
	@mkdir -p $(CASE_DIR)
	! $(PYTHON) scripts/scan_shift.py --top scan_chain_skip --netlist tests/cases/scan_chain_skip.v \
	  --chains tests/cases/scan_chain_skip.chains --work $(CASE_DIR)/scan > $(CASE_DIR)/scan.log 2>&1
	cat $(CASE_DIR)/scan.log
	grep -q "^FAIL scan-shift: chain 0: [0-9]* of [0-9]* bits wrong" $(CASE_DIR)/scan.log
	! $(PYTHON) scripts/reset_check.py --replace tests/cases/reset_sync_stuck.sv --work $(CASE_DIR)/reset \
	  > $(CASE_DIR)/reset.log 2>&1
	cat $(CASE_DIR)/reset.log
	grep -q "^FAIL reset-check: tap0_dec_valid is unknown" $(CASE_DIR)/reset.log
	! $(PYTHON) scripts/isolation_check.py --replace tests/cases/iso_clamp_open.sv --work $(CASE_DIR)/isolation \
	  > $(CASE_DIR)/isolation.log 2>&1
	cat $(CASE_DIR)/isolation.log
	grep -q "^FAIL isolation-check: mir0 is not held low" $(CASE_DIR)/isolation.log
	! $(PYTHON) scripts/gate_arc_lib.py tests/cases/asap7sc7p5t_SEQ_gate_case.lib $(CASE_DIR)/gate_case.lib \
	  > $(CASE_DIR)/gate_arc.log 2>&1
	cat $(CASE_DIR)/gate_arc.log
	grep -q "^gate-arc-lib: .*: 1 clock gates, but no clock arc with the condition" $(CASE_DIR)/gate_arc.log
	! MODE=func SDC=tests/cases/flat_timing_tight.sdc TOP_NETLIST=$(CASE_NETLIST_$(TOP)) \
	  PARTITION_NETLIST=$(CASE_NETLIST_$(PARTITION)) PARASITICS=none $(FLAT_TIMING) > $(CASE_DIR)/flat_timing.log 2>&1
	grep -E "^(PASS|FAIL)|worst slack" $(CASE_DIR)/flat_timing.log
	grep -q "^FAIL flat-timing func: slow setup slack is -" $(CASE_DIR)/flat_timing.log
	@mkdir -p $(CASE_DIR)/top_spef_only
	cp $(BUILD)/signoff/$(TOP)/parasitics/SS.spef $(BUILD)/signoff/$(TOP)/parasitics/FF.spef $(CASE_DIR)/top_spef_only
	! MODE=func TOP_NETLIST=$(FINAL_NETLIST_$(TOP)) PARTITION_NETLIST=$(FINAL_NETLIST_$(PARTITION)) \
	  PARASITICS=$(CASE_DIR)/top_spef_only $(FLAT_TIMING) > $(CASE_DIR)/flat_spef.log 2>&1
	grep -E "^FAIL|drivers" $(CASE_DIR)/flat_spef.log
	grep -q "^FAIL flat-timing func: [0-9]* drivers have no parasitics" $(CASE_DIR)/flat_spef.log
	! MODE=func SDC=tests/cases/flat_arrival_skew.sdc TOP_NETLIST=$(FINAL_NETLIST_$(TOP)) \
	  PARTITION_NETLIST=$(FINAL_NETLIST_$(PARTITION)) $(FLAT_TIMING) > $(CASE_DIR)/flat_arrival.log 2>&1
	grep -E "^FAIL|^arrival clk" $(CASE_DIR)/flat_arrival.log
	grep -q "^FAIL flat-timing func: clk SS: the mean register arrival of $(PARTITION) is" $(CASE_DIR)/flat_arrival.log
	! LEVEL=$(PARTITION) ODB=$(FINAL_ODB_$(PARTITION)) FIGURES_DIR=$(CASE_DIR)/utilization \
	  CHECK_CASE=tests/cases/vt_all_slvt.tcl $(UTILIZATION) > $(CASE_DIR)/utilization.log 2>&1
	grep -E "^(utilization|slvt|PASS|FAIL)" $(CASE_DIR)/utilization.log
	grep -q "^FAIL utilization $(PARTITION): SLVT share" $(CASE_DIR)/utilization.log
	! $(IR_SPREAD) --partition-mw 400 --nets VDD_SW --work $(CASE_DIR)/ir_spread > $(CASE_DIR)/ir_spread.log 2>&1
	cat $(CASE_DIR)/ir_spread.log
	grep -q "^ir-spread VDD_SW: .* over 2.0%" $(CASE_DIR)/ir_spread.log

# HAND-OFF VIEWS
# The top's views for chip integration, written from its final database. Each Liberty view is timed in a session
# with one corner loaded, under the layout's constraints, in which scan_en is free, so that it holds the arcs of
# both the functional and the shift paths. Its setup and hold arcs then take the margins measured in the same
# session with the derates, which the model builder sets aside, and its supply pins are rewritten as power and
# ground pins. Each mode's SDC is written from its sources with all three corners loaded, with every object named,
# each budget's reference register resolved and every reason kept, beside the arrival of each clock at each
# corner. The SPEF files are the sign-off run's own extraction of each level, so a sign-off run must come first.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/$(TOP)/handoff
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_TCL := $(FLOW)/common/handoff.tcl
HANDOFF_SPEF := $(foreach level,$(LEVELS),$(CORNERS:%=$(HANDOFF_DIR)/$(level)_%.spef))
HANDOFF_LIBS := $(CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SDCS := $(TIMING_MODES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_CLOCKS := $(TIMING_MODES:%=$(HANDOFF_DIR)/$(TOP)_%_clocks.csv)
HANDOFF_VIEWS := $(LEVELS:%=$(HANDOFF_DIR)/%.gds) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(LEVELS:%=$(HANDOFF_DIR)/%.v) \
  $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_CLOCKS) $(HANDOFF_DIR)/$(TOP).upf $(HANDOFF_DIR)/$(TOP)_bumps.csv
HANDOFF_RUN = commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow scripts || echo ' with changes'), \
  $(BUILD)/$(TOP)/final.odb $$(sha256sum $(BUILD)/$(TOP)/final.odb | cut -c1-12), \
  $(BUILD)/$(PARTITION)/final.odb $$(sha256sum $(BUILD)/$(PARTITION)/final.odb | cut -c1-12)

.PHONY: handoff handoff-readback handoff-case handoff-checks-case signoff iso-power

$(BUILD)/$(TOP)/stamps/handoff: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef $(CELL_LIBS) $(VIEWS) $(PARTITION_TIMING_VIEWS) FORCE
	@$(STAMP) $@ $< $(wildcard $(FLOW)/$(TOP)/*.sdc) $(HANDOFF_TCL) $(FLOW)/common/check_margins.tcl scripts/handoff_sdc.tcl \
	  $(LAYOUT_TCL) $(VIEWS) $(PARTITION_TIMING_VIEWS)

$(HANDOFF_DIR)/$(TOP).lef: $(BUILD)/$(TOP)/stamps/handoff
	$(call RUN_STAGE,$(TOP),handoff_lef,$(HANDOFF_TCL),CORNER=none HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_WORK)/$(TOP)_%.lib: $(BUILD)/$(TOP)/stamps/handoff
	$(call RUN_STAGE,$(TOP),handoff_$*,$(HANDOFF_TCL),CORNER=$* HANDOFF_DIR=$(HANDOFF_WORK))

$(HANDOFF_WORK)/$(TOP)_%_checks.csv: $(HANDOFF_WORK)/$(TOP)_%.lib
	@test -s $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/$(TOP)_%.lib $(HANDOFF_WORK)/$(TOP)_%_checks.csv scripts/handoff_liberty.py
	$(PYTHON) scripts/handoff_liberty.py $< $@ --checks $(HANDOFF_WORK)/$(TOP)_$*_checks.csv

$(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP)_%_clocks.csv: $(BUILD)/$(TOP)/stamps/handoff
	$(call RUN_STAGE,$(TOP),handoff_$*,$(HANDOFF_TCL),CORNER="$(CORNERS)" MODE=$* SDC_FILE=$(FLOW)/$(TOP)/$*.sdc \
	  HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: $(BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_bumps.csv: $(FLOW)/$(TOP)/bumps.csv
	@mkdir -p $(@D)
	cp $< $@

# The power intent is checked against the final netlists and the LEF, and the hand-off copy names the clamp
# cells that the netlist holds.
$(HANDOFF_DIR)/$(TOP).upf: doc/power_intent.upf $(FINAL_NETLIST_$(TOP)) $(FINAL_NETLIST_$(PARTITION)) \
  $(HANDOFF_DIR)/$(TOP).lef scripts/handoff_upf.py
	@mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) scripts/handoff_upf.py --intent $< --top-netlist $(FINAL_NETLIST_$(TOP)) \
	  --partition-netlist $(FINAL_NETLIST_$(PARTITION)) --lef $(HANDOFF_DIR)/$(TOP).lef --output $@ \
	  --report $(HANDOFF_REPORTS)/upf.txt

define handoff_spef
$(HANDOFF_DIR)/$(1)_$(2).spef: $(BUILD)/signoff/$(1)/parasitics/$(CORNER_$(2)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# READ-BACK
# The views are read as the chip would read them: the LEF and one corner's Liberty in a netlist of the block alone,
# timed under each mode's SDC. Flat timing of both final netlists with the merged extraction, under the same SDC,
# is the reference, and the report gives the difference at the worst port of each interface.
READBACK = env LIB_DIR=$(LIB_DIR) HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) \
  $(OPENROAD) 4 scripts/handoff_readback.tcl
HANDOFF_ABSTRACT := $(foreach mode,$(TIMING_MODES),$(CORNERS:%=$(HANDOFF_WORK)/abstract_$(mode)_%.csv))
HANDOFF_FLAT := $(TIMING_MODES:%=$(HANDOFF_WORK)/flat_%.csv)

$(HANDOFF_WORK)/abstract_%.csv: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_CLOCKS) $(CELL_LIBS) \
  scripts/handoff_readback.tcl scripts/handoff_ports.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@ $(READBACK) \
	  > $(HANDOFF_WORK)/abstract_$*.log 2>&1 || { grep -v "^\[INFO\|^  " $(HANDOFF_WORK)/abstract_$*.log | tail -n 20; false; }
	tail -n 1 $(HANDOFF_WORK)/abstract_$*.log

$(HANDOFF_WORK)/flat_%.csv: $(HANDOFF_DIR)/$(TOP)_%.sdc $(CELL_LIBS) $(VIEWS) $(foreach corner,$(CORNERS),$(FLAT_SPEF_DIR)/$(CORNER_$(corner)).spef) \
  scripts/handoff_flat.tcl scripts/handoff_ports.tcl
	@mkdir -p $(@D)
	MODE=$* SDC=$< TOP_NETLIST=$(FINAL_NETLIST_$(TOP)) PARTITION_NETLIST=$(FINAL_NETLIST_$(PARTITION)) \
	  PARASITICS=$(FLAT_SPEF_DIR) LIB_DIR=$(LIB_DIR) VIEW_DIR=$(VIEW_DIR) REPORT=$@ \
	  timeout 3600 sta -no_init -no_splash -exit scripts/handoff_flat.tcl > $(HANDOFF_WORK)/flat_$*.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/flat_$*.log; false; }
	tail -n 1 $(HANDOFF_WORK)/flat_$*.log

$(HANDOFF_REPORTS)/readback.txt: $(HANDOFF_ABSTRACT) $(HANDOFF_FLAT) scripts/handoff_compare.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_compare.py --abstract $(HANDOFF_ABSTRACT) --flat $(HANDOFF_FLAT) \
	  --csv $(HANDOFF_REPORTS)/readback.csv --report $@ --run "$(HANDOFF_RUN)"

$(HANDOFF_REPORTS)/pins.txt: $(HANDOFF_DIR)/$(TOP).lef $(FLOW)/$(TOP)/bumps.csv scripts/handoff_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_pins.py --lef $< --bumps $(FLOW)/$(TOP)/bumps.csv --csv $(HANDOFF_REPORTS)/pins.csv \
	  --report $@

handoff-readback: $(HANDOFF_REPORTS)/readback.txt $(HANDOFF_REPORTS)/pins.txt

handoff: $(HANDOFF_VIEWS) handoff-readback

# ISO POWER
# The always-on domain's power in iso, over the first rail-off spell of the power test, for the integration notes.
# Sign-off has no rail that is off, so the partition still counts with its own run's power: the always-on figure is
# power_mw less that, or the sum of power/instances.tsv without u_sw.
iso-power: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.gds
	signoff run -j 4 signoff/$(TOP)_iso_power.toml --only power --out $(BUILD)/signoff/iso_power

# The truncated Liberty must stop the read-back, and a pass here is the error.
handoff-case: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_func_clocks.csv $(CELL_LIBS)
	@mkdir -p $(HANDOFF_WORK)/case
	! env MODE=func CORNER=slow HANDOFF_LIB=tests/cases/handoff_truncated.lib REPORT=$(HANDOFF_WORK)/case/abstract.csv \
	  $(subst WORK_DIR=$(HANDOFF_WORK),WORK_DIR=$(HANDOFF_WORK)/case,$(READBACK)) > $(HANDOFF_WORK)/case/readback.log 2>&1
	grep "^FAIL" $(HANDOFF_WORK)/case/readback.log
	grep -q "^FAIL handoff-readback: block Liberty can't be read" $(HANDOFF_WORK)/case/readback.log

# A margins file that leaves check arcs without a derated value must stop the Liberty view, and a pass here is
# the error.
handoff-checks-case: $(HANDOFF_WORK)/$(TOP)_slow.lib
	@mkdir -p $(HANDOFF_WORK)/case
	! $(PYTHON) scripts/handoff_liberty.py $< $(HANDOFF_WORK)/case/$(TOP)_slow.lib \
	  --checks tests/cases/handoff_derate_missing.csv > $(HANDOFF_WORK)/case/checks.log 2>&1
	cat $(HANDOFF_WORK)/case/checks.log
	grep -q "^handoff_liberty: [0-9]* check arcs of .* have no margin in tests/cases/handoff_derate_missing.csv" \
	  $(HANDOFF_WORK)/case/checks.log

# SIGN-OFF
# Both levels are built to GDS, then signed off, the partition first, since the top's run needs its verdict.
# A whole run takes hours, and the verdict is the last line of each level's run (OPEN exits 0). The project's
# checks read the parasitics that these runs leave in build/signoff, and the hand-off views come last. Every
# step runs even when an earlier one fails, and the last line then names the steps that failed. The sign-off
# runs have lines of their own, apart from the calls of make, so that make -n only prints them.
SIGNOFF_WHOLE = signoff run -j 8 --record
SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt

signoff:
	+@mkdir -p $(BUILD)/signoff && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	scripts/machine.sh | tee $(BUILD)/machine.txt
	$(MAKE) --no-print-directory -k final || echo layout >> $(SIGNOFF_FAILED)
	$(SIGNOFF_WHOLE) signoff/$(PARTITION).toml --out $(BUILD)/signoff/$(PARTITION) || echo $(PARTITION) >> $(SIGNOFF_FAILED)
	$(SIGNOFF_WHOLE) signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) || echo $(TOP) >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k checks || echo checks >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k handoff || echo handoff >> $(SIGNOFF_FAILED)
	@test ! -s $(SIGNOFF_FAILED) || { echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; false; }
