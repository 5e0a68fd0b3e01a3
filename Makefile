# Ricaurte-HSC implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := tile

# Tools and shared settings
THREADS ?= 8
# Each level's stages run at a pinned thread count, because placement and
# routing repeat exactly only at one count. THREADS serves the checks.
TILE_THREADS ?= 8
TOP_THREADS ?= 12
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
YOSYS ?= yosys
OPENROAD ?= openroad
STAMP := scripts/stamp.sh
RUN_STAGE := scripts/run_stage.sh
COMMON_TCL := $(sort $(wildcard flow/common/*.tcl))
YOSYS_VERSION = $(shell $(YOSYS) -V)
OPENROAD_VERSION = $(shell $(OPENROAD) -version)
CLOCK_PS := 888.89

# A stage reruns when the content of its inputs changes. Its stamp is
# rebuilt on every run and rewritten only for a new hash.
.PHONY: FORCE
FORCE:

# Read the design's top and files from its JSON once that exists
design_field = $(shell python3 scripts/design_field.py $(1) $(2))

# Tile sources
TILE := hsc_tile
TILE_DIR := build/$(TILE)
TILE_JSON ?= designs/$(TILE).json
ifneq ($(wildcard $(TILE_JSON)),)
TILE_TOP ?= $(call design_field,$(TILE_JSON),top)
TILE_FILES ?= $(call design_field,$(TILE_JSON),files)
TILE_INCLUDES ?= $(call design_field,$(TILE_JSON),inc)
TILE_DEFINES ?= $(call design_field,$(TILE_JSON),defines)
else
TILE_TOP ?= hsc_tile
TILE_FILES ?= rtl/hsc_pkg.sv rtl/hsc_clock_gate.sv rtl/hsc_qw_rom.sv $(sort $(wildcard rtl/hsc_tile_*.sv)) rtl/hsc_tile.sv
TILE_INCLUDES ?=
TILE_DEFINES ?=
endif

# Tile settings
# The ABC script named area maps for delay with sizing. With Booth
# multipliers it left the tile 26 ps short of the clock before placement,
# against 312 ps with the speed script.
TILE_ABC ?= area
TILE_SYNTH_ARGS ?= -booth
TILE_UTILIZATION ?= 0.58
TILE_MIN_HEIGHT ?= 86
TILE_DENSITY ?= 0.65
TILE_SDC := constraints/hsc_tile_func.sdc
TILE_LOGS := $(TILE_DIR)/logs
TILE_REPORTS := $(TILE_DIR)/reports
TILE_STAMPS := $(TILE_DIR)/stamps
TILE_ENV = THREADS=$(TILE_THREADS) HSC_TOP=$(TILE_TOP) HSC_REPORTS=$(TILE_REPORTS) HSC_SDC=$(TILE_SDC)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-gpl tile-place clean-tile
.PHONY: tile-bitslice-check tile-scan-check tile-bitslice-selftest
tile: tile-place
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/1_floorplan.odb
tile-pdn: $(TILE_DIR)/2_pdn.odb
tile-gpl: $(TILE_DIR)/3_1_gpl.odb
tile-place: $(TILE_DIR)/3_place.odb

# Synthesis
$(TILE_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TILE_FILES) flow/yosys/synth.tcl flow/common/platform.tcl scripts/synth_report.py -- \
	  "top=$(TILE_TOP)" "inc=$(TILE_INCLUDES)" "defines=$(TILE_DEFINES)" "abc=$(TILE_ABC)" \
	  "args=$(TILE_SYNTH_ARGS)" "clock=$(CLOCK_PS)" "yosys=$(YOSYS_VERSION)" "platform=$(FLOW_HOME)"

$(TILE_DIR)/synth.v: $(TILE_STAMPS)/synth
	@HSC_TOP=$(TILE_TOP) HSC_FILES="$(TILE_FILES)" HSC_INCLUDES="$(TILE_INCLUDES)" HSC_DEFINES="$(TILE_DEFINES)" \
	  HSC_ABC=$(TILE_ABC) HSC_SYNTH_ARGS="$(TILE_SYNTH_ARGS)" HSC_CLOCK_PS=$(CLOCK_PS) \
	  HSC_REPORTS=$(TILE_REPORTS) HSC_NETLIST=$@.partial \
	  $(RUN_STAGE) synth $(TILE_LOGS)/1_synth.log $(YOSYS) -c flow/yosys/synth.tcl
	@mv $@.partial $@
	@python3 scripts/synth_report.py $(TILE_REPORTS)/synth_stat.txt $(TILE_REPORTS)/synth_cells.txt

# Floorplan, scan swap, pins, taps and ties
$(TILE_STAMPS)/floorplan: FORCE $(TILE_DIR)/synth.v
	@$(STAMP) $@ $(TILE_DIR)/synth.v flow/tile/floorplan.tcl $(COMMON_TCL) $(TILE_SDC) \
	  scripts/scan_swap.tcl scripts/scan_util.tcl -- \
	  "utilization=$(TILE_UTILIZATION)" "height=$(TILE_MIN_HEIGHT)" "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/1_floorplan.odb: $(TILE_STAMPS)/floorplan
	@$(TILE_ENV) HSC_NETLIST=$(TILE_DIR)/synth.v HSC_UTILIZATION=$(TILE_UTILIZATION) HSC_MIN_HEIGHT=$(TILE_MIN_HEIGHT) \
	  HSC_OUT=$@ $(RUN_STAGE) floorplan $(TILE_LOGS)/2_floorplan.log $(OPENROAD) -no_init -exit flow/tile/floorplan.tcl

# Power grid
$(TILE_STAMPS)/pdn: FORCE $(TILE_DIR)/1_floorplan.odb
	@$(STAMP) $@ $(TILE_DIR)/1_floorplan.odb flow/tile/pdn.tcl $(COMMON_TCL) -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/2_pdn.odb: $(TILE_STAMPS)/pdn
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/1_floorplan.odb HSC_OUT=$@ \
	  $(RUN_STAGE) pdn $(TILE_LOGS)/3_pdn.log $(OPENROAD) -no_init -exit flow/tile/pdn.tcl

# Bit-slice and global placement, scan stitching
$(TILE_STAMPS)/gpl: FORCE $(TILE_DIR)/2_pdn.odb
	@$(STAMP) $@ $(TILE_DIR)/2_pdn.odb flow/tile/global_place.tcl $(COMMON_TCL) $(TILE_SDC) \
	  scripts/bitslice_place.tcl scripts/scan_stitch.tcl scripts/scan_util.tcl scripts/utilization.tcl -- \
	  "density=$(TILE_DENSITY)" "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/3_1_gpl.odb: $(TILE_STAMPS)/gpl
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/2_pdn.odb HSC_DENSITY=$(TILE_DENSITY) HSC_OUT=$@ \
	  $(RUN_STAGE) gpl $(TILE_LOGS)/4_gpl.log $(OPENROAD) -no_init -exit flow/tile/global_place.tcl

# Repair, detailed placement and reports
$(TILE_STAMPS)/place: FORCE $(TILE_DIR)/3_1_gpl.odb
	@$(STAMP) $@ $(TILE_DIR)/3_1_gpl.odb flow/tile/place.tcl $(COMMON_TCL) $(TILE_SDC) scripts/utilization.tcl -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/3_place.odb: $(TILE_STAMPS)/place
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/3_1_gpl.odb HSC_OUT=$@ \
	  $(RUN_STAGE) place $(TILE_LOGS)/5_place.log $(OPENROAD) -no_init -exit flow/tile/place.tcl
	@$(TILE_BITSLICE_CHECK)
	@$(TILE_SCAN_CHECK)

# Checks of the placed tile
TILE_BITSLICE_CHECK = HSC_IN=$(TILE_DIR)/3_place.odb \
  $(RUN_STAGE) bitslice-check $(TILE_LOGS)/6_bitslice_check.log $(OPENROAD) -no_init -exit scripts/bitslice_check.tcl \
  && grep -E "^(Bit-slice|BITSLICE)" $(TILE_LOGS)/6_bitslice_check.log
TILE_SCAN_CHECK = HSC_IN=$(TILE_DIR)/3_place.odb \
  $(RUN_STAGE) scan-check $(TILE_LOGS)/7_scan_check.log $(OPENROAD) -no_init -exit scripts/scan_check.tcl \
  && grep -E "^(Scan check|SCAN)" $(TILE_LOGS)/7_scan_check.log

tile-bitslice-check: $(TILE_DIR)/3_place.odb
	@$(TILE_BITSLICE_CHECK)

.PHONY: tile-bitslice-final
tile-bitslice-final: $(TILE_DIR)/final.odb
	@HSC_IN=$< $(RUN_STAGE) bitslice-check-final $(TILE_LOGS)/11_bitslice_check_final.log \
	  $(OPENROAD) -no_init -exit scripts/bitslice_check.tcl \
	  && grep -E "^(Bit-slice|BITSLICE)" $(TILE_LOGS)/11_bitslice_check_final.log

tile-scan-check: $(TILE_DIR)/3_place.odb
	@$(TILE_SCAN_CHECK)

# Show that the bit-slice check rejects a moved register
tile-bitslice-selftest: $(TILE_DIR)/3_place.odb
	@scripts/bitslice_selftest.sh $(TILE_DIR)/3_place.odb

clean-tile:
	rm -rf $(TILE_DIR)

# Tile abstract from global placement, for the top's floorplan before the
# tile is hardened
.PHONY: tile-early-lef
tile-early-lef: $(TILE_DIR)/$(TILE)_gpl.lef

$(TILE_STAMPS)/abstract_early: FORCE $(TILE_DIR)/3_1_gpl.odb
	@$(STAMP) $@ $(TILE_DIR)/3_1_gpl.odb flow/tile/abstract_early.tcl -- "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/$(TILE)_gpl.lef: $(TILE_STAMPS)/abstract_early
	@HSC_IN=$(TILE_DIR)/3_1_gpl.odb HSC_OUT=$@ \
	  $(RUN_STAGE) abstract-early $(TILE_LOGS)/4a_abstract_early.log $(OPENROAD) -no_init -exit flow/tile/abstract_early.tcl

# ---- Tile clock tree, routing, final layout and views ----
TILE_VIEWS_SDC := constraints/hsc_tile_views.sdc
TILE_SPEF := $(TILE_DIR)/final.spef

.PHONY: tile-cts tile-route tile-final tile-views
tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-final: $(TILE_DIR)/final.odb $(TILE_DIR)/final.gds
tile-views: $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_ff.lib $(TILE_DIR)/$(TILE)_tt.lib

# Clock tree, repair at both corners
$(TILE_STAMPS)/cts: FORCE $(TILE_DIR)/3_place.odb
	@$(STAMP) $@ $(TILE_DIR)/3_place.odb flow/tile/cts.tcl $(COMMON_TCL) $(TILE_SDC) scripts/utilization.tcl \
	  scripts/clock_gates.tcl -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/4_cts.odb: $(TILE_STAMPS)/cts
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/3_place.odb HSC_OUT=$@ \
	  $(RUN_STAGE) cts $(TILE_LOGS)/8_cts.log $(OPENROAD) -no_init -exit flow/tile/cts.tcl

# Global and detailed routing, fill
$(TILE_STAMPS)/route: FORCE $(TILE_DIR)/4_cts.odb
	@$(STAMP) $@ $(TILE_DIR)/4_cts.odb flow/tile/route.tcl $(COMMON_TCL) $(TILE_SDC) scripts/utilization.tcl -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/5_route.odb: $(TILE_STAMPS)/route
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/4_cts.odb HSC_OUT=$@ \
	  $(RUN_STAGE) route $(TILE_LOGS)/9_route.log $(OPENROAD) -no_init -exit flow/tile/route.tcl
	@grep -E "GRT-0096|^Total|DRT-0199|Router violations|slvt_pct" $(TILE_LOGS)/9_route.log | tail -n 8

# Timing ECO on the routed database, threshold swaps only
.PHONY: tile-eco
tile-eco: $(TILE_DIR)/5_1_eco.odb

$(TILE_STAMPS)/eco: FORCE $(TILE_DIR)/5_route.odb
	@$(STAMP) $@ $(TILE_DIR)/5_route.odb flow/tile/eco.tcl scripts/vt_swap.tcl $(COMMON_TCL) $(TILE_SDC) -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

$(TILE_DIR)/5_1_eco.odb: $(TILE_STAMPS)/eco
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/5_route.odb HSC_OUT=$@ \
	  $(RUN_STAGE) eco $(TILE_LOGS)/9a_eco.log $(OPENROAD) -no_init -exit flow/tile/eco.tcl
	@grep -E "^ECO|worst slack" $(TILE_LOGS)/9a_eco.log

# Final database, GDS, parasitics and sign-off timing, then the checks
$(TILE_STAMPS)/final: FORCE $(TILE_DIR)/5_1_eco.odb
	@$(STAMP) $@ $(TILE_DIR)/5_1_eco.odb flow/tile/finish.tcl $(COMMON_TCL) $(TILE_SDC) scripts/utilization.tcl \
	  scripts/bitslice_check.tcl scripts/bitslice_place.tcl scripts/scan_check.tcl scripts/scan_trace.tcl scripts/scan_util.tcl -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)" "klayout=$(shell klayout -v)"

$(TILE_DIR)/final.odb: $(TILE_STAMPS)/final
	@$(TILE_ENV) HSC_IN=$(TILE_DIR)/5_1_eco.odb HSC_OUT=$@ HSC_GDS=$(TILE_DIR)/final.gds \
	  $(RUN_STAGE) final $(TILE_LOGS)/10_final.log $(OPENROAD) -no_init -exit flow/tile/finish.tcl
	@HSC_IN=$@ $(RUN_STAGE) bitslice-check-final $(TILE_LOGS)/11_bitslice_check_final.log \
	  $(OPENROAD) -no_init -exit scripts/bitslice_check.tcl \
	  && grep -E "^(Bit-slice|BITSLICE)" $(TILE_LOGS)/11_bitslice_check_final.log
	@HSC_IN=$@ $(RUN_STAGE) scan-check-final $(TILE_LOGS)/12_scan_check_final.log \
	  $(OPENROAD) -no_init -exit scripts/scan_check.tcl \
	  && grep -E "^(Scan check|SCAN)" $(TILE_LOGS)/12_scan_check_final.log

$(TILE_DIR)/final.gds $(TILE_DIR)/final.v $(TILE_SPEF): $(TILE_DIR)/final.odb ;

# Abstract and timing views, one corner a session
$(TILE_STAMPS)/views: FORCE $(TILE_DIR)/final.odb
	@$(STAMP) $@ $(TILE_DIR)/final.odb $(TILE_SPEF) flow/tile/views.tcl $(COMMON_TCL) $(TILE_VIEWS_SDC) -- \
	  "threads=$(TILE_THREADS)" "openroad=$(OPENROAD_VERSION)"

TILE_VIEWS_ENV = THREADS=$(TILE_THREADS) HSC_IN=$(TILE_DIR)/final.odb HSC_SPEF=$(TILE_SPEF) HSC_VIEWS_SDC=$(TILE_VIEWS_SDC)

$(TILE_DIR)/$(TILE).lef: $(TILE_STAMPS)/views
	@$(TILE_VIEWS_ENV) HSC_CORNER=slow HSC_LEF=$@ \
	  $(RUN_STAGE) abstract $(TILE_LOGS)/13_abstract.log $(OPENROAD) -no_init -exit flow/tile/views.tcl

$(TILE_DIR)/$(TILE)_ss.lib: $(TILE_STAMPS)/views
	@$(TILE_VIEWS_ENV) HSC_CORNER=slow HSC_LIB=$@ \
	  $(RUN_STAGE) views-ss $(TILE_LOGS)/14_views_ss.log $(OPENROAD) -no_init -exit flow/tile/views.tcl

$(TILE_DIR)/$(TILE)_ff.lib: $(TILE_STAMPS)/views
	@$(TILE_VIEWS_ENV) HSC_CORNER=fast HSC_LIB=$@ \
	  $(RUN_STAGE) views-ff $(TILE_LOGS)/15_views_ff.log $(OPENROAD) -no_init -exit flow/tile/views.tcl

# The typical view serves the top's power and clock-slew checks
$(TILE_DIR)/$(TILE)_tt.lib: $(TILE_STAMPS)/views
	@$(TILE_VIEWS_ENV) HSC_CORNER=typical HSC_LIB=$@ \
	  $(RUN_STAGE) views-tt $(TILE_LOGS)/16_views_tt.log $(OPENROAD) -no_init -exit flow/tile/views.tcl
# ---- end of tile clock tree, routing, final layout and views ----

# Top level
-include flow/top/top.mk

# Checks run on every landing
.PHONY: ci
ci:
	@THREADS=$(THREADS) scripts/ci.sh

# Own checks by simulation
# The scan simulation traces and shifts every chain of the routed databases.
# The reset simulation runs the RTL in four states, the netlist variants the
# synthesized and the routed netlists of both levels.
.PHONY: scan-sim scan-sim-selftest reset-x reset-x-netlist reset-x-final reset-x-selftest
scan-sim: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	@scripts/scan_shift_sim.sh $^

scan-sim-selftest: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	@scripts/scan_shift_sim.sh --selftest $^

reset-x:
	@tests/reset_x/run.sh

reset-x-netlist: $(TOP_DIR)/synth.v $(TILE_DIR)/synth.v
	@tests/reset_x/run.sh --netlist $^

reset-x-final: $(TOP_DIR)/final.v $(TILE_DIR)/final.v
	@tests/reset_x/run.sh --netlist $^

reset-x-selftest:
	@tests/reset_x/run.sh --selftest

# Flat timing across both levels, clock arrival across the tile ports and
# the SLVT share of each level and of the whole block
.PHONY: flat-timing flat-selftest slvt-share
FLAT_INPUTS = $(TOP_DIR)/final.v $(TOP_SPEF) $(TILE_DIR)/final.v $(TILE_SPEF) $(TOP_DIR)/final.odb $(TILE_DIR)/final.odb

flat-timing: $(FLAT_INPUTS)
	@JOBS=2 THREADS=2 scripts/flat_timing.sh run

flat-selftest: $(FLAT_INPUTS)
	@JOBS=2 THREADS=2 scripts/flat_timing.sh selftest

slvt-share: $(TILE_DIR)/final.odb $(TOP_DIR)/final.odb
	@HSC_TILE_ODB=$(TILE_DIR)/final.odb HSC_TOP_ODB=$(TOP_DIR)/final.odb \
	  $(OPENROAD) -no_init -exit scripts/slvt_share.tcl

# Timing views against the layout at the ports, each level at each corner
.PHONY: views-check views-check-selftest
VIEWS_ENV = THREADS=2 HSC_TILE_DIR=$(TILE_DIR) HSC_TOP_DIR=$(TOP_DIR)
VIEWS_INPUTS = $(TILE_DIR)/final.v $(TILE_SPEF) $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_ff.lib \
  $(TILE_DIR)/$(TILE)_tt.lib $(TOP_DIR)/final.v $(TOP_SPEF) $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP)_ff.lib

views-check: $(VIEWS_INPUTS)
	@$(VIEWS_ENV) sta -no_init -no_splash -exit scripts/views_check.tcl

views-check-selftest: $(TILE_DIR)/final.v $(TILE_SPEF) $(TILE_DIR)/$(TILE)_ss.lib
	@$(VIEWS_ENV) HSC_VIEWS_ROLE=selftest sta -no_init -no_splash -exit scripts/views_check.tcl

# Both levels to GDS and views, then sign-off and the own checks
.PHONY: signoff
signoff:
	@$(MAKE) THREADS=$(THREADS) tile tile-cts tile-route tile-final tile-views
	@$(MAKE) THREADS=$(THREADS) top top-cts top-route top-final top-views
	@THREADS=$(THREADS) scripts/signoff_all.sh
