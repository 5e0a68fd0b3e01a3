# Top-level flow, included by the Makefile

TOP := hsc_top
TOP_DIR := build/$(TOP)
TOP_JSON ?= design.json
ifneq ($(wildcard $(TOP_JSON)),)
TOP_FILES ?= $(call design_field,$(TOP_JSON),files)
TOP_INCLUDES ?= $(call design_field,$(TOP_JSON),inc)
TOP_DEFINES ?= $(call design_field,$(TOP_JSON),defines)
else
TOP_FILES ?= $(sort $(wildcard rtl/*.sv))
TOP_INCLUDES ?=
TOP_DEFINES ?=
endif

# The tiles and SRAMs are black boxes at this level, so the tile's own files
# are read only for its ports.
TOP_RTL := $(filter-out $(filter-out rtl/hsc_pkg.sv rtl/hsc_clock_gate.sv,$(TILE_FILES)),$(filter rtl/%,$(TOP_FILES)))
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# Tile views
# The floorplan takes the tile's abstract and its measured cell area at
# global placement. TILE_LEF can point at another abstract of the same size
# while the tile is not yet hardened.
TILE_LEF ?= $(TILE_DIR)/$(TILE).lef
TILE_LIB_DIR ?= $(TILE_DIR)
TILE_AREA_ODB ?= $(TILE_DIR)/3_1_gpl.odb
TILE_VIEWS = $(TILE_LEF) $(wildcard $(TILE_AREA_ODB) $(TILE_LIB_DIR)/$(TILE)_ss.lib $(TILE_LIB_DIR)/$(TILE)_ff.lib)

# Top settings
TOP_ABC ?= speed
TOP_SYNTH_ARGS ?=
TOP_SDC := constraints/hsc_top_func.sdc
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_TCL := flow/top/settings.tcl flow/top/layer_rc.tcl $(COMMON_TCL)
TOP_ENV = THREADS=$(TOP_THREADS) HSC_TOP=$(TOP) HSC_REPORTS=$(TOP_REPORTS) HSC_SDC=$(TOP_SDC) \
  HSC_TILE_LEF=$(TILE_LEF) HSC_TILE_LIB_DIR=$(TILE_LIB_DIR) HSC_TILE_ODB=$(TILE_AREA_ODB)

.PHONY: top top-synth top-floorplan top-pdn top-gpl top-place floorplan-check clean-top
top: top-place
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-gpl: $(TOP_DIR)/3_1_gpl.odb
top-place: $(TOP_DIR)/3_place.odb

# Synthesis
$(TOP_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TILE_FILES) flow/top/synth.tcl flow/yosys/synth.tcl flow/common/platform.tcl \
	  scripts/synth_report.py -- \
	  "inc=$(TOP_INCLUDES)" "defines=$(TOP_DEFINES)" "abc=$(TOP_ABC)" "args=$(TOP_SYNTH_ARGS)" \
	  "clock=$(CLOCK_PS)" "yosys=$(YOSYS_VERSION)" "platform=$(FLOW_HOME)"

$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth
	@HSC_TOP=$(TOP) HSC_FILES="$(TOP_RTL)" HSC_INCLUDES="$(TOP_INCLUDES)" HSC_DEFINES="$(TOP_DEFINES)" \
	  HSC_TILE_FILES="$(TILE_FILES)" HSC_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	  HSC_ABC=$(TOP_ABC) HSC_SYNTH_ARGS="$(TOP_SYNTH_ARGS)" HSC_CLOCK_PS=$(CLOCK_PS) \
	  HSC_REPORTS=$(TOP_REPORTS) HSC_NETLIST=$@.partial \
	  $(RUN_STAGE) synth $(TOP_LOGS)/1_synth.log $(YOSYS) -c flow/top/synth.tcl
	@mv $@.partial $@
	@python3 scripts/synth_report.py $(TOP_REPORTS)/synth_stat.txt $(TOP_REPORTS)/synth_cells.txt

# Floorplan, scan swap, macros, taps and pins
$(TOP_STAMPS)/floorplan: FORCE $(TOP_DIR)/synth.v
	@test -f $(TILE_LEF) || { echo "no tile abstract at $(TILE_LEF): harden the tile or set TILE_LEF"; exit 1; }
	@$(STAMP) $@ $(TOP_DIR)/synth.v $(TILE_VIEWS) flow/top/floorplan.tcl $(TOP_TCL) $(TOP_SDC) \
	  scripts/scan_swap.tcl scripts/scan_util.tcl scripts/port_registers.tcl -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/1_floorplan.odb: $(TOP_STAMPS)/floorplan
	@$(TOP_ENV) HSC_NETLIST=$(TOP_DIR)/synth.v HSC_OUT=$@ \
	  $(RUN_STAGE) floorplan $(TOP_LOGS)/2_floorplan.log $(OPENROAD) -no_init -exit flow/top/floorplan.tcl

# Power grid
$(TOP_STAMPS)/pdn: FORCE $(TOP_DIR)/1_floorplan.odb
	@$(STAMP) $@ $(TOP_DIR)/1_floorplan.odb flow/top/pdn.tcl $(TOP_TCL) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/2_pdn.odb: $(TOP_STAMPS)/pdn
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/1_floorplan.odb HSC_OUT=$@ \
	  $(RUN_STAGE) pdn $(TOP_LOGS)/3_pdn.log $(OPENROAD) -no_init -exit flow/top/pdn.tcl

# Global placement
$(TOP_STAMPS)/gpl: FORCE $(TOP_DIR)/2_pdn.odb
	@$(STAMP) $@ $(TOP_DIR)/2_pdn.odb $(TILE_VIEWS) flow/top/global_place.tcl flow/top/scan_stitch.tcl \
	  scripts/scan_trace.tcl scripts/scan_util.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/3_1_gpl.odb: $(TOP_STAMPS)/gpl
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/2_pdn.odb HSC_OUT=$@ \
	  $(RUN_STAGE) gpl $(TOP_LOGS)/4_gpl.log $(OPENROAD) -no_init -exit flow/top/global_place.tcl

# Repair, detailed placement, reports and picture
$(TOP_STAMPS)/place: FORCE $(TOP_DIR)/3_1_gpl.odb
	@$(STAMP) $@ $(TOP_DIR)/3_1_gpl.odb $(TILE_VIEWS) flow/top/place.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/3_1_gpl.odb HSC_OUT=$@ \
	  $(RUN_STAGE) place $(TOP_LOGS)/5_place.log $(OPENROAD) -no_init -exit flow/top/place.tcl

# Hold both levels' placed databases to the floorplan targets, and the top's
# scan chains to the scan rules
floorplan-check: $(TILE_DIR)/3_1_gpl.odb $(TOP_DIR)/3_1_gpl.odb
	@THREADS=$(THREADS) HSC_IN=$(TILE_DIR)/3_1_gpl.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	@THREADS=$(THREADS) HSC_IN=$(TOP_DIR)/3_1_gpl.odb HSC_TILE_ODB=$(TILE_AREA_ODB) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	@HSC_IN=$(TOP_DIR)/3_1_gpl.odb HSC_TILE_ODB=$(TILE_AREA_ODB) $(OPENROAD) -no_init -exit scripts/scan_check.tcl

# Show that the scan check rejects broken copies of the placed top
.PHONY: top-scan-selftest
top-scan-selftest: $(TILE_DIR)/3_1_gpl.odb $(TOP_DIR)/3_1_gpl.odb
	@scripts/scan_check_selftest.sh $(TOP_DIR)/3_1_gpl.odb $(TILE_AREA_ODB)

# Via stacks on every supply rail of the spine and beside the SRAMs
.PHONY: rail-stacks
rail-stacks: $(TOP_DIR)/2_pdn.odb
	@HSC_IN=$< $(OPENROAD) -no_init -exit scripts/rail_stacks.tcl

clean-top:
	rm -rf $(TOP_DIR)

# ---- Top clock tree, routing, final layout and views ----
TILE_GDS ?= $(TILE_DIR)/final.gds
TOP_VIEWS_SDC := constraints/hsc_top_views.sdc
TOP_SPEF := $(TOP_DIR)/final.spef

.PHONY: top-cts top-grt top-route top-final top-views
top-cts: $(TOP_DIR)/4_cts.odb
top-grt: $(TOP_DIR)/5_grt.odb
top-route: $(TOP_DIR)/5_route.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
top-views: $(TOP_DIR)/$(TOP).lef $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP)_ff.lib

# Clock tree, repair at both corners
$(TOP_STAMPS)/cts: FORCE $(TOP_DIR)/3_place.odb
	@$(STAMP) $@ $(TOP_DIR)/3_place.odb $(TILE_VIEWS) flow/top/cts.tcl scripts/clock_gates.tcl scripts/clock_groups.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/3_place.odb HSC_OUT=$@ \
	  $(RUN_STAGE) cts $(TOP_LOGS)/6_cts.log $(OPENROAD) -no_init -exit flow/top/cts.tcl

# Global routing and repair with its parasitics
$(TOP_STAMPS)/grt: FORCE $(TOP_DIR)/4_cts.odb
	@$(STAMP) $@ $(TOP_DIR)/4_cts.odb $(TILE_VIEWS) flow/top/grt.tcl scripts/clock_gates.tcl scripts/clock_groups.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/5_grt.odb: $(TOP_STAMPS)/grt
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/4_cts.odb HSC_OUT=$@ \
	  $(RUN_STAGE) grt $(TOP_LOGS)/7_grt.log $(OPENROAD) -no_init -exit flow/top/grt.tcl
	@grep -E "^Total  |GRT-0018|^slow|^fast" $(TOP_LOGS)/7_grt.log | tail -n 4

# Fill and the main rounds of detailed routing
$(TOP_STAMPS)/route: FORCE $(TOP_DIR)/5_grt.odb
	@$(STAMP) $@ $(TOP_DIR)/5_grt.odb flow/top/route.tcl $(TOP_TCL) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/5_droute.odb: $(TOP_STAMPS)/route
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/5_grt.odb HSC_OUT=$@ \
	  $(RUN_STAGE) route $(TOP_LOGS)/7_route.log $(OPENROAD) -no_init -exit flow/top/route.tcl
	@grep -E "^Total|DRT-0199|router_violations" $(TOP_LOGS)/7_route.log | tail -n 6

# Repair rounds over the kept wires, antennas and opens
$(TOP_STAMPS)/route_repair: FORCE $(TOP_DIR)/5_droute.odb
	@$(STAMP) $@ $(TOP_DIR)/5_droute.odb flow/top/route_repair.tcl $(TOP_TCL) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/5_route.odb: $(TOP_STAMPS)/route_repair
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/5_droute.odb HSC_OUT=$@ \
	  $(RUN_STAGE) route_repair $(TOP_LOGS)/7_route_repair.log $(OPENROAD) -no_init -exit flow/top/route_repair.tcl
	@grep -E "DRT-0199|router_violations" $(TOP_LOGS)/7_route_repair.log | tail -n 4

# Resizing ECO on the routed database, when TOP_RESIZE_ECO is 1
# It sizes and buffers with the routed top's own extraction and routes every
# signal wire again along the guides (run tile-07), so it costs a detailed
# route of the top and has not yet run there.
TOP_RESIZE_ECO ?= 0
TOP_ECO_MARGIN ?= 10
ifeq ($(TOP_RESIZE_ECO),1)
TOP_ECO_IN := $(TOP_DIR)/5_0_resize.odb
else
TOP_ECO_IN := $(TOP_DIR)/5_route.odb
endif

.PHONY: top-resize
top-resize: $(TOP_DIR)/5_0_resize.odb

$(TOP_STAMPS)/resize: FORCE $(TOP_DIR)/5_route.odb
	@$(STAMP) $@ $(TOP_DIR)/5_route.odb $(TILE_VIEWS) flow/top/extract.tcl flow/top/eco_resize.tcl \
	  scripts/routed_eco.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)" "margin=$(TOP_ECO_MARGIN)"

$(TOP_DIR)/5_0_resize.odb: $(TOP_STAMPS)/resize
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/5_route.odb HSC_SPEF=$(TOP_DIR)/5_route.spef \
	  $(RUN_STAGE) extract $(TOP_LOGS)/7_extract.log $(OPENROAD) -no_init -exit flow/top/extract.tcl
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/5_route.odb HSC_SPEF=$(TOP_DIR)/5_route.spef HSC_OUT=$@ \
	  HSC_ECO_MARGIN=$(TOP_ECO_MARGIN) \
	  $(RUN_STAGE) resize $(TOP_LOGS)/7_resize.log $(OPENROAD) -no_init -exit flow/top/eco_resize.tcl
	@grep -E "^ECO|worst slack" $(TOP_LOGS)/7_resize.log | tail -n 8

# Timing ECO on the routed database, threshold swaps
.PHONY: top-eco
top-eco: $(TOP_DIR)/5_1_eco.odb

$(TOP_STAMPS)/eco: FORCE $(TOP_ECO_IN)
	@$(STAMP) $@ $(TOP_ECO_IN) $(TILE_VIEWS) flow/top/eco.tcl scripts/vt_swap.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/5_1_eco.odb: $(TOP_STAMPS)/eco
	@$(TOP_ENV) HSC_IN=$(TOP_ECO_IN) HSC_OUT=$@ \
	  $(RUN_STAGE) eco $(TOP_LOGS)/7a_eco.log $(OPENROAD) -no_init -exit flow/top/eco.tcl
	@grep -E "^ECO: round|ECO: .* cells" $(TOP_LOGS)/7a_eco.log

# Supply mesh in line with the bumps, on the routed database
.PHONY: top-mesh
top-mesh: $(TOP_DIR)/5_2_mesh.odb

$(TOP_STAMPS)/mesh: FORCE $(TOP_DIR)/5_1_eco.odb
	@$(STAMP) $@ $(TOP_DIR)/5_1_eco.odb flow/top/mesh.tcl $(COMMON_TCL) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TOP_DIR)/5_2_mesh.odb: $(TOP_STAMPS)/mesh
	@$(TOP_ENV) HSC_IN=$(TOP_DIR)/5_1_eco.odb HSC_OUT=$@ \
	  $(RUN_STAGE) mesh $(TOP_LOGS)/7b_mesh.log $(OPENROAD) -no_init -exit flow/top/mesh.tcl
	@grep -E "^Mesh:|PSM-0040" $(TOP_LOGS)/7b_mesh.log

# Final database, GDS with the tiles, netlist and parasitics
$(TOP_STAMPS)/final: FORCE $(TOP_DIR)/5_2_mesh.odb
	@$(STAMP) $@ $(TOP_DIR)/5_2_mesh.odb $(TILE_VIEWS) $(TILE_GDS) flow/top/finish.tcl $(TOP_TCL) $(TOP_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)" "klayout=$(shell klayout -v)"

$(TOP_DIR)/final.odb: $(TOP_STAMPS)/final
	@$(TOP_ENV) HSC_TILE_GDS=$(TILE_GDS) HSC_IN=$(TOP_DIR)/5_2_mesh.odb HSC_OUT=$@ HSC_GDS=$(TOP_DIR)/final.gds \
	  $(RUN_STAGE) final $(TOP_LOGS)/8_final.log $(OPENROAD) -no_init -exit flow/top/finish.tcl

$(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_SPEF): $(TOP_DIR)/final.odb ;

# Abstract and timing views, one corner a session
$(TOP_STAMPS)/views: FORCE $(TOP_DIR)/final.odb
	@$(STAMP) $@ $(TOP_DIR)/final.odb $(TOP_SPEF) $(TILE_VIEWS) flow/top/views.tcl $(TOP_TCL) $(TOP_VIEWS_SDC) -- \
	  "threads=$(TOP_THREADS)" "openroad=$(OPENROAD_VERSION)"

TOP_VIEWS_ENV = $(TOP_ENV) HSC_IN=$(TOP_DIR)/final.odb HSC_SPEF=$(TOP_SPEF) HSC_VIEWS_SDC=$(TOP_VIEWS_SDC)

$(TOP_DIR)/$(TOP).lef: $(TOP_STAMPS)/views
	@$(TOP_VIEWS_ENV) HSC_CORNER=slow HSC_LEF=$@ \
	  $(RUN_STAGE) abstract $(TOP_LOGS)/9_abstract.log $(OPENROAD) -no_init -exit flow/top/views.tcl

$(TOP_DIR)/$(TOP)_ss.lib: $(TOP_STAMPS)/views
	@$(TOP_VIEWS_ENV) HSC_CORNER=slow HSC_LIB=$@ \
	  $(RUN_STAGE) views-ss $(TOP_LOGS)/10_views_ss.log $(OPENROAD) -no_init -exit flow/top/views.tcl

$(TOP_DIR)/$(TOP)_ff.lib: $(TOP_STAMPS)/views
	@$(TOP_VIEWS_ENV) HSC_CORNER=fast HSC_LIB=$@ \
	  $(RUN_STAGE) views-ff $(TOP_LOGS)/11_views_ff.log $(OPENROAD) -no_init -exit flow/top/views.tcl

# Supply feed points for the top's sign-off, from its final mesh
.PHONY: bump-sources
bump-sources: $(TOP_DIR)/5_2_mesh.odb
	@HSC_IN=$< HSC_OUT=signoff/hsc_top_power.toml $(OPENROAD) -no_init -exit scripts/bump_sources.tcl
