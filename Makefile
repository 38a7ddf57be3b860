# Hoya-BFN block build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all model-test lint sim bench cases synth place signoff clean
all: place

# team tool commands (simulator, synthesis, place and route, equivalence)
include tools/*.mk

### reference model (model/)

model-test:
	$(PYTHON) model/test_bfn_model.py

# Regenerate the committed cases and fail if they differ from the model
cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code --stat tests/cases

### RTL lint and simulation (tb/)

### synthesis, floorplan and placement (flow/)

LEVEL ?= bfn_tile
LEVEL_BUILD = $(BUILD)/$(LEVEL)

RTL_bfn_tile = rtl/bfn_pkg.sv rtl/bfn_clock_gate.sv rtl/bfn_sync.sv $(sort $(wildcard rtl/bfn_tile*.sv)) \
               rtl/bfn_switch.sv rtl/bfn_park.sv rtl/bfn_lane_select.sv
SDC_bfn_tile = constraints/bfn_tile_func.sdc
CLOCKS_bfn_tile = core_clk

# The top reads each tile through its abstract and slow timing view.
TILE_VIEWS = $(BUILD)/bfn_tile/views
RTL_hoya_bfn = rtl/bfn_pkg.sv rtl/bfn_clock_gate.sv rtl/bfn_sync.sv rtl/bfn_config_ring.sv rtl/bfn_err_flags.sv \
               rtl/bfn_edge_in.sv rtl/bfn_edge_out.sv rtl/bfn_ctrl_bus.sv rtl/bfn_stage_ctrl.sv rtl/bfn_stage_ram.sv \
               rtl/hoya_bfn.sv
SDC_hoya_bfn = constraints/hoya_bfn_func.sdc
CLOCKS_hoya_bfn = core_clk ring_clk
MACRO_LIBS_hoya_bfn = $(ASAP7_NLDM)/fakeregfile_64x64.lib $(TILE_VIEWS)/bfn_tile_SS.lib
VIEWS_hoya_bfn = $(TILE_VIEWS)/bfn_tile.lef $(TILE_VIEWS)/bfn_tile_SS.lib $(TILE_VIEWS)/bfn_tile_FF.lib
# clock figures and reports shared by the top's stages
LEVEL_INPUTS_hoya_bfn = flow/hoya_bfn/report.tcl

# Every stage of both levels reads the place and route tool's own forms.
LAYOUT_INPUTS = $(sort $(wildcard flow/lib/*.tcl)) flow/$(LEVEL)/setup.tcl tools/layout.tcl $(SDC_$(LEVEL)) $(VIEWS_$(LEVEL)) \
                $(LEVEL_INPUTS_$(LEVEL))

# Run stage $(1) when the content of its inputs $(2), or of the stage $(3)
# before it, differs from that of its last run; $(4) names the command.
define stage
	@mkdir -p $(LEVEL_BUILD)/logs
	@set -o pipefail; \
	sum=$$(cat $(2) $(if $(3),$(LEVEL_BUILD)/$(3).stamp) | sha256sum | cut -c1-64); \
	if [ "$$sum" = "$$(cat $(LEVEL_BUILD)/$(1).stamp 2>/dev/null)" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  echo "$(LEVEL) $(1): running"; \
	  rm -f $(LEVEL_BUILD)/$(1).stamp; \
	  $(call $(4),$(1)) && echo $$sum > $(LEVEL_BUILD)/$(1).stamp; \
	fi
endef

.PHONY: floorplan pdn scan stitch cts route eco final eq eq-layout image
synth:
	$(call stage,synth,$(RTL_$(LEVEL)) $(SDC_$(LEVEL)) $(MACRO_LIBS_$(LEVEL)) tools/synth.tcl,,SYNTH_RUN)

floorplan: synth
	$(call stage,floorplan,$(LAYOUT_INPUTS) flow/$(LEVEL)/floorplan.tcl,synth,LAYOUT_RUN)

pdn: floorplan
	$(call stage,pdn,$(LAYOUT_INPUTS) flow/$(LEVEL)/pdn.tcl,floorplan,LAYOUT_RUN)

scan: pdn
	$(call stage,scan,$(LAYOUT_INPUTS) flow/$(LEVEL)/scan.tcl,pdn,LAYOUT_RUN)

place: scan
	$(call stage,place,$(LAYOUT_INPUTS) flow/$(LEVEL)/place.tcl,scan,LAYOUT_RUN)

stitch: place
	$(call stage,stitch,$(LAYOUT_INPUTS) flow/$(LEVEL)/stitch.tcl,place,LAYOUT_RUN)

cts: stitch
	$(call stage,cts,$(LAYOUT_INPUTS) flow/$(LEVEL)/cts.tcl,stitch,LAYOUT_RUN)

route: cts
	$(call stage,route,$(LAYOUT_INPUTS) flow/$(LEVEL)/route.tcl,cts,LAYOUT_RUN)

eco: route
	$(call stage,eco,$(LAYOUT_INPUTS) flow/$(LEVEL)/eco.tcl,route,LAYOUT_RUN)

# Write the final DEF and netlist, check the rules, merge the cells' layouts
# into the GDS, then write the views.
GDS_RUN = klayout -zz -rd layout_def=$(LEVEL_BUILD)/final/$(LEVEL).def -rd gds=$(LEVEL_BUILD)/final/$(LEVEL).gds \
            -rd platform=$(FLOW_HOME)/platforms/asap7 $(GDS_OPTIONS_$(LEVEL)) -r flow/lib/gds.py 2>&1 | tee $(LEVEL_BUILD)/logs/gds.log
# The top takes in the tile's layout. The staging memory's model has no
# layout, so its cell stays an empty abstract.
GDS_OPTIONS_hoya_bfn = -rd macros=$(BUILD)/bfn_tile/final/bfn_tile.gds -rd allow_empty=fakeregfile_*
GDS_INPUTS_hoya_bfn = $(BUILD)/bfn_tile/final/bfn_tile.gds
FINAL_RUN = $(LAYOUT_RUN) && $(GDS_RUN)
final: eco
	$(call stage,final,$(LAYOUT_INPUTS) flow/$(LEVEL)/final.tcl flow/lib/gds.py $(GDS_INPUTS_$(LEVEL)),eco,FINAL_RUN)
	@$(MAKE) --no-print-directory views LEVEL=bfn_tile

eq: synth
	$(call stage,eq,$(LEVEL_BUILD)/synth/$(LEVEL).v,synth,EQ_RUN)

EQ_STAGE ?= place
eq-layout: $(EQ_STAGE)
	$(call stage,eq_$(EQ_STAGE),$(LEVEL_BUILD)/$(EQ_STAGE).v,$(EQ_STAGE),EQ_LAYOUT_RUN)

# Draw the placed level from its DEF.
image: place
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEVEL_BUILD=$(LEVEL_BUILD) STAGE=place IMAGE=doc/images/$(LEVEL)_placed.png \
	  openroad -no_init -no_splash -exit flow/lib/image.tcl

# Draw the routed level from its final DEF.
.PHONY: image-final
image-final:
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEVEL_BUILD=$(LEVEL_BUILD) STAGE=final/$(LEVEL) IMAGE=doc/images/$(LEVEL).png RESOLUTION=0.2 \
	  openroad -no_init -no_splash -exit flow/lib/image.tcl

# Estimate the static drop from the bumps
.PHONY: ir
ir: place
	$(call stage,ir,$(LAYOUT_INPUTS) flow/$(LEVEL)/ir.tcl,place,LAYOUT_RUN)

# Write the tile's abstract and its slow, typical and fast views from the latest
# stage that the tile has saved, without running the tile's flow.
TILE_STAMPS = $(wildcard $(addprefix $(BUILD)/bfn_tile/,$(addsuffix .stamp,floorplan pdn scan place stitch cts route eco final)))
.PHONY: views tile-views picture
views:
	$(call stage,views,$(LAYOUT_INPUTS) flow/bfn_tile/views.tcl $(TILE_STAMPS),,VIEWS_RUN)

ifeq ($(LEVEL),hoya_bfn)
synth: tile-views
endif
tile-views:
	@$(MAKE) --no-print-directory views LEVEL=bfn_tile

# layout picture of the top's last saved stage
PICTURE_STAGE ?= place
picture:
	@mkdir -p doc/images
	LEVEL_BUILD=$(BUILD)/hoya_bfn LAYOUT_DEF=$(BUILD)/hoya_bfn/$(PICTURE_STAGE).def PICTURE=doc/images/hoya_bfn_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/hoya_bfn/picture.tcl

# small picture of the routed top for the README
.PHONY: picture-final
picture-final:
	@mkdir -p doc/images
	LEVEL_BUILD=$(BUILD)/hoya_bfn LAYOUT_DEF=$(BUILD)/hoya_bfn/final/hoya_bfn.def PICTURE=doc/images/hoya_bfn.png \
	  PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/hoya_bfn/picture.tcl

### sign-off and own checks (signoff/, scripts/)

SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

# Hold the placed tile to its floorplan and scan targets, and show that the
# check refuses a pin moved to the wrong edge.
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py bfn_tile $(BUILD)/bfn_tile/place.def
	@sed -E -f tests/cases/floorplan_bad.sed $(BUILD)/bfn_tile/place.def > $(BUILD)/bfn_tile/place_bad.def
	@if $(PYTHON) scripts/check_floorplan.py bfn_tile $(BUILD)/bfn_tile/place_bad.def > $(BUILD)/bfn_tile/place_bad.log; then \
	  echo "floorplan check passed a moved pin"; exit 1; \
	else \
	  echo "floorplan check refuses a moved pin: pass"; \
	fi

# Own checks run on the stage of each level that was saved last, or on the
# files given on the command line (TILE_NETLIST=... and so on).
stage_files = $(wildcard $(addprefix $(BUILD)/$(1)/,$(2)))
latest = $(if $(call stage_files,$(1),$(2)),$(firstword $(shell ls -t $(call stage_files,$(1),$(2)))))
ifeq ($(origin TILE_NETLIST),undefined)
TILE_NETLIST := $(call latest,bfn_tile,final/bfn_tile.v route.v cts.v place.v stitch.v)
endif
ifeq ($(origin TOP_NETLIST),undefined)
TOP_NETLIST := $(call latest,hoya_bfn,final/hoya_bfn.v route.v cts.v place.v stitch.v)
endif
ifeq ($(origin TILE_DEF),undefined)
TILE_DEF := $(call latest,bfn_tile,final/bfn_tile.def route.def cts.def place.def stitch.def)
endif
ifeq ($(origin TOP_DEF),undefined)
TOP_DEF := $(call latest,hoya_bfn,final/hoya_bfn.def route.def cts.def place.def stitch.def)
endif
TILE_LEF ?= $(BUILD)/bfn_tile/views/bfn_tile.lef
CHECKS = $(BUILD)/checks

.PHONY: checks checks-bad check-scan check-xreset check-gating check-vt check-utilization
.PHONY: check-scan-bad check-xreset-bad check-gating-bad check-vt-bad check-utilization-bad
checks: check-scan check-xreset check-gating check-vt check-utilization
checks-bad: check-scan-bad check-xreset-bad check-gating-bad check-vt-bad check-utilization-bad

# Shift a pattern through every chain of the tile and of the block.
check-scan:
	@status=0; \
	$(PYTHON) scripts/check_scan.py bfn_tile "$(TILE_NETLIST)" --simulator "$(CHECK_SIM)" --work $(CHECKS)/scan || status=1; \
	$(PYTHON) scripts/check_scan.py hoya_bfn "$(TOP_NETLIST)" --tile "$(TILE_NETLIST)" --simulator "$(CHECK_SIM)" \
	  --work $(CHECKS)/scan || status=1; \
	exit $$status

# Reset each level from an unknown state, in the RTL and in the netlists.
check-xreset:
	@status=0; \
	$(PYTHON) scripts/check_xreset.py bfn_tile --simulator "$(CHECK_SIM)" --work $(CHECKS)/xreset || status=1; \
	$(PYTHON) scripts/check_xreset.py hoya_bfn --simulator "$(CHECK_SIM)" --work $(CHECKS)/xreset || status=1; \
	$(PYTHON) scripts/check_xreset.py bfn_tile --netlist "$(TILE_NETLIST)" --simulator "$(CHECK_SIM)" \
	  --work $(CHECKS)/xreset || status=1; \
	$(PYTHON) scripts/check_xreset.py hoya_bfn --netlist "$(TOP_NETLIST)" --tile "$(TILE_NETLIST)" \
	  --simulator "$(CHECK_SIM)" --work $(CHECKS)/xreset || status=1; \
	exit $$status

check-gating:
	$(PYTHON) scripts/check_gating.py "$(TILE_NETLIST)" "$(TOP_NETLIST)"

check-vt:
	$(PYTHON) scripts/check_vt.py "$(TILE_NETLIST)" "$(TOP_NETLIST)"

check-utilization:
	@status=0; \
	$(PYTHON) scripts/check_utilization.py "$(TILE_DEF)" --floorplan $(BUILD)/bfn_tile/floorplan.def || status=1; \
	$(PYTHON) scripts/check_utilization.py "$(TOP_DEF)" --floorplan $(BUILD)/hoya_bfn/floorplan.def \
	  --lef "$(TILE_LEF)" || status=1; \
	exit $$status

# Edit $(2) with tests/cases/$(1).sed, run $(3) with the edited copy in place
# of BAD, and pass only when the check fails with the message $(4).
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@test -f "$(2)" || { echo "$(1): no input $(2)"; exit 1; }
	@sed -f tests/cases/$(1).sed "$(2)" > $(CHECKS)/bad/$(1)$(suffix $(2))
	@! cmp -s "$(2)" $(CHECKS)/bad/$(1)$(suffix $(2)) || { echo "$(1): the edit changed nothing"; exit 1; }
	@echo "$(1): running the check on $(CHECKS)/bad/$(1)$(suffix $(2))"
	@if $(subst BAD,$(CHECKS)/bad/$(1)$(suffix $(2)),$(3)) > $(CHECKS)/bad/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input, see $(CHECKS)/bad/$(1).log"; exit 1; \
	elif grep -q "$(4)" $(CHECKS)/bad/$(1).log; then \
	  grep -m 1 "$(4)" $(CHECKS)/bad/$(1).log; echo "$(1): refused as expected"; \
	else \
	  echo "$(1): failed without '$(4)', see $(CHECKS)/bad/$(1).log"; exit 1; \
	fi
endef

check-scan-bad:
	$(call expect_failure,scan_broken,$(TILE_NETLIST),$(PYTHON) scripts/check_scan.py bfn_tile BAD --simulator "$(CHECK_SIM)" --work $(CHECKS)/bad/scan,pattern does not reach scan_out)
	$(call expect_failure,scan_inverted,$(TILE_NETLIST),$(PYTHON) scripts/check_scan.py bfn_tile BAD --simulator "$(CHECK_SIM)" --work $(CHECKS)/bad/scan,odd number of inverters)

check-xreset-bad:
	$(call expect_failure,xreset_no_reset,$(TILE_NETLIST),$(PYTHON) scripts/check_xreset.py bfn_tile --netlist BAD --simulator "$(CHECK_SIM)" --work $(CHECKS)/bad/xreset,samples with unknown control outputs)

check-gating-bad:
	$(call expect_failure,gating_bypass,$(TILE_NETLIST),$(PYTHON) scripts/check_gating.py BAD "$(TOP_NETLIST)",block gating share)

check-vt-bad:
	$(call expect_failure,vt_slvt,$(TILE_NETLIST),$(PYTHON) scripts/check_vt.py BAD "$(TOP_NETLIST)",SLVT share .* over)

check-utilization-bad:
	$(call expect_failure,utilization_rows,$(BUILD)/bfn_tile/floorplan.def,$(PYTHON) scripts/check_utilization.py "$(TILE_DEF)" --floorplan BAD,utilization at the floorplan)

# Power ratios, static drop and flat timing of the whole block, on the same
# layouts as the checks above. Parasitics are extracted from each level's DEF
# once it is routed, else estimated from placement.
TILE_DATABASE ?= $(TILE_DEF:.def=.odb)
TOP_DATABASE ?= $(TOP_DEF:.def=.odb)
TILE_SPEF ?= $(CHECKS)/parasitics/bfn_tile.spef
TOP_SPEF ?= $(CHECKS)/parasitics/hoya_bfn.spef
BUMPS ?= $(BUILD)/hoya_bfn/bumps.csv
POWER_ARGS = --top-netlist "$(TOP_NETLIST)" --tile-netlist "$(TILE_NETLIST)" --top-spef $(TOP_SPEF) \
             --tile-spef $(TILE_SPEF) --rtl $(SIM_RTL) --bench $(SIM_BENCH)
IR_ARGS = --top-database "$(TOP_DATABASE)" --tile-database "$(TILE_DATABASE)" --top-spef $(TOP_SPEF) \
          --tile-spef $(TILE_SPEF) --activity $(CHECKS)/power/workload.saif --levels $(CHECKS)/power/levels_mw.csv
FLAT_ARGS = --tile-netlist "$(TILE_NETLIST)" --top-spef $(TOP_SPEF) --tile-spef $(TILE_SPEF)

.PHONY: check-parasitics check-power check-ir check-flat check-power-bad check-ir-bad check-flat-bad
check-parasitics:
	@mkdir -p $(CHECKS)/parasitics
	$(call parasitics,bfn_tile,$(TILE_DEF),$(TILE_SPEF),)
	$(call parasitics,hoya_bfn,$(TOP_DEF),$(TOP_SPEF),$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(TILE_LEF))

# Extract level $(1) from DEF $(2) into $(3), with extra LEFs $(4). A placed
# level is estimated in OpenROAD, because the timer's estimated SPEF carries
# wrong units.
define parasitics
	@echo "parasitics: $(1) from $(2)"
	@export CHECK_DEF="$(2)" CHECK_SPEF=$(3) CHECK_LEFS="$(4)"; \
	$(ANALYSIS_TIMER) flow/checks/parasitics.tcl > $(CHECKS)/parasitics/$(1).log 2>&1; \
	code=$$?; \
	if [ $$code -eq 3 ]; then \
	  CHECK_ESTIMATE=1 openroad -no_init -no_splash -exit -threads $(THREADS) flow/checks/parasitics.tcl \
	    >> $(CHECKS)/parasitics/$(1).log 2>&1; \
	  code=$$?; \
	fi; \
	grep "^parasitics:" $(CHECKS)/parasitics/$(1).log; \
	[ $$code -eq 0 ] || { tail -5 $(CHECKS)/parasitics/$(1).log; exit 1; }
endef

# Standard-cell power of the idle and quarter-load runs against full load
check-power: check-parasitics
	ACTIVITY_SIM="$(ACTIVITY_SIM)" ANALYSIS_TIMER="$(ANALYSIS_TIMER)" \
	  $(PYTHON) scripts/power_ratio.py $(POWER_ARGS) --out $(CHECKS)/power

# Drop of tile and top at 1.25 times the full load that check-power measures.
# It runs on that check's activity even where a ratio missed.
check-ir: check-parasitics
	-ACTIVITY_SIM="$(ACTIVITY_SIM)" ANALYSIS_TIMER="$(ANALYSIS_TIMER)" \
	  $(PYTHON) scripts/power_ratio.py $(POWER_ARGS) --out $(CHECKS)/power
	ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/ir_drop.py $(IR_ARGS) --bumps $(BUMPS) --out $(CHECKS)/ir

# Setup and hold of the top with all eight tiles, both modes, SS and FF
check-flat: check-parasitics
	ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/flat_timing.py --top-netlist "$(TOP_NETLIST)" $(FLAT_ARGS) \
	  --out $(CHECKS)/flat

check-power-bad: check-parasitics
	$(call expect_failure,power_tile_valid_cut,$(TOP_NETLIST),ACTIVITY_SIM="$(ACTIVITY_SIM)" ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/power_ratio.py $(subst "$(TOP_NETLIST)",BAD,$(POWER_ARGS)) --out $(CHECKS)/bad/power,workload: netlist run failed)

check-ir-bad: check-parasitics
	@test -f $(CHECKS)/power/levels_mw.csv || { echo "check-ir-bad: run check-ir first"; exit 1; }
	$(call expect_failure,ir_no_vss_bumps,$(BUMPS),ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/ir_drop.py $(IR_ARGS) --bumps BAD --out $(CHECKS)/bad/ir,no VSS bumps)

check-flat-bad: check-parasitics
	$(call expect_failure,flat_tile_unclocked,$(TOP_NETLIST),ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/flat_timing.py --top-netlist BAD $(FLAT_ARGS) --out $(CHECKS)/bad/flat,registers have no clock)

# Hold cells of the routed top by source and load
.PHONY: hold-cells hold-room hold-cell-table
HOLD_CELLS_TILE ?= 1100
HOLD_CELLS_TOP ?= 9310
HOLD_CELLS_BLOCK ?= 18110
hold-cells:
	@mkdir -p $(CHECKS)
	@set -o pipefail; status=0; \
	$(PYTHON) scripts/hold_cells.py "$(TILE_NETLIST)" --max-cells $(HOLD_CELLS_TILE) | tee $(CHECKS)/hold_cells_tile.txt \
	  || status=1; \
	tile=$$(sed -n 's/^Hold cells of bfn_tile: \([0-9]*\) .*/\1/p' $(CHECKS)/hold_cells_tile.txt); \
	test -n "$$tile" || { echo "hold cells: no count of the tile"; exit 1; }; \
	$(PYTHON) scripts/hold_cells.py "$(TOP_NETLIST)" --tile-netlist "$(TILE_NETLIST)" --max-cells $(HOLD_CELLS_TOP) \
	  --tile-cells $$tile --max-block $(HOLD_CELLS_BLOCK) | tee $(CHECKS)/hold_cells.txt || status=1; \
	exit $$status

# Show that the count refuses a tile over a lower bar
.PHONY: hold-cells-bad
hold-cells-bad:
	@if $(PYTHON) scripts/hold_cells.py "$(TILE_NETLIST)" --max-cells 900 > $(CHECKS)/hold_cells_bad.log 2>&1; then \
	  echo "hold-cells-bad: the count passed 900 cells"; exit 1; \
	else \
	  grep "at most 900: FAIL" $(CHECKS)/hold_cells_bad.log && echo "hold-cells-bad: refused as expected"; \
	fi

# Hold and setup room of the top's register groups, with the worst and the
# middle hold path of each class, on the top's routed repair stage at SS,
# TT and FF
hold-room:
	@mkdir -p $(CHECKS)
	set -o pipefail; LEVEL_BUILD=$(BUILD)/hoya_bfn STAGE=eco $(ANALYSIS_TIMER) flow/checks/hold_room.tcl \
	  | grep "^hold room:" | tee $(CHECKS)/hold_room.txt

# Hold room of every path that the tile's west registers launch, in both
# modes at FF with the common clock path that an earlier branch would take
# away, and the port registers' offsets at SS, TT and FF, on the tile's
# routed repair stage
.PHONY: west-room
west-room:
	set -o pipefail; LEVEL_BUILD=$(BUILD)/bfn_tile STAGE=eco $(ANALYSIS_TIMER) flow/checks/west_room.tcl \
	  | grep "^west room:"

# Delay, area and leakage of the library's hold cells
hold-cell-table:
	@mkdir -p $(CHECKS)
	set -o pipefail; $(PYTHON) scripts/hold_cell_table.py | tee $(CHECKS)/hold_cell_table.txt

# Hold both routed levels to their floorplan and scan targets
check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py bfn_tile $(BUILD)/bfn_tile/final/bfn_tile.def --chains 4 --max-utilization 70
	$(PYTHON) scripts/check_floorplan.py hoya_bfn $(BUILD)/hoya_bfn/final/hoya_bfn.def --lef $(TILE_LEF) --chains 33

# Feed points of the tile's supply pins under the top's M7 straps; sign-off
# compares this file with the committed signoff/bfn_tile.feed.toml.
.PHONY: tile-feed
tile-feed:
	$(PYTHON) scripts/tile_feed_points.py $(BUILD)/bfn_tile/final/bfn_tile.def $(BUILD)/hoya_bfn/final/hoya_bfn.def \
	  $(BUILD)/bfn_tile/feed.toml

# Hand-off views of both levels: GDS, routed DEF and database, netlists, the
# abstracts and timing views, extracted parasitics and the constraints.
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: block-views handoff-sdc
	@mkdir -p $(HANDOFF)/bfn_tile $(HANDOFF)/hoya_bfn $(CHECKS)/parasitics
	$(call parasitics,bfn_tile,$(BUILD)/bfn_tile/final/bfn_tile.def,$(HANDOFF)/bfn_tile/bfn_tile.spef,)
	$(call parasitics,hoya_bfn,$(BUILD)/hoya_bfn/final/hoya_bfn.def,$(HANDOFF)/hoya_bfn/hoya_bfn.spef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(TILE_LEF))
	cp $(BUILD)/bfn_tile/final/bfn_tile.gds $(BUILD)/bfn_tile/final/bfn_tile.def $(BUILD)/bfn_tile/final/bfn_tile.odb \
	  $(BUILD)/bfn_tile/final/bfn_tile.v \
	  $(TILE_VIEWS)/bfn_tile.lef $(TILE_VIEWS)/bfn_tile_SS.lib $(TILE_VIEWS)/bfn_tile_TT.lib $(TILE_VIEWS)/bfn_tile_FF.lib \
	  $(HANDOFF)/bfn_tile/
	cp $(BUILD)/hoya_bfn/final/hoya_bfn.gds $(BUILD)/hoya_bfn/final/hoya_bfn.def $(BUILD)/hoya_bfn/final/hoya_bfn.odb \
	  $(BUILD)/hoya_bfn/final/hoya_bfn.v \
	  $(BLOCK_VIEWS)/hoya_bfn.lef $(BLOCK_VIEWS)/hoya_bfn_SS.lib $(BLOCK_VIEWS)/hoya_bfn_TT.lib $(BLOCK_VIEWS)/hoya_bfn_FF.lib \
	  $(HANDOFF)/hoya_bfn/
	rm -f $(HANDOFF)/bfn_tile/*.sdc $(HANDOFF)/hoya_bfn/*.sdc
	cp $(HANDOFF_SDC)/bfn_tile_*.sdc $(HANDOFF)/bfn_tile/
	cp $(HANDOFF_SDC)/hoya_bfn_*.sdc $(HANDOFF)/hoya_bfn/
	@echo "handoff: views in $(HANDOFF)"

# Constraints that stand without the sign-off installation: the flow's own,
# with the register that at_mean_arrival chose in a session of each corner
# on the routed level and its parasitics written out. A mode whose
# registers are alike at every corner gets one file, else one a corner.
HANDOFF_SDC = $(CHECKS)/handoff_sdc
HANDOFF_CORNERS = SS TT FF
TILE_FINAL_DEF = $(BUILD)/bfn_tile/final/bfn_tile.def
TOP_FINAL_DEF = $(BUILD)/hoya_bfn/final/hoya_bfn.def
TOP_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(TILE_LEF)
TOP_MACRO_LIBS = $(ASAP7_NLDM)/fakeregfile_64x64.lib $(TILE_VIEWS)/bfn_tile_{corner}.lib

# Write the constraints of level $(1) in mode $(2) from DEF $(3) and SPEF
# $(4), with macro abstracts $(5) and views $(6).
define handoff_sdc
	@rm -f $(HANDOFF_SDC)/$(1)_$(2).sdc $(HANDOFF_SDC)/$(1)_$(2)_*.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  written=$(HANDOFF_SDC)/corners/$(1)_$(2)_$$corner.sdc; \
	  CHECK_CORNER=$$corner CHECK_DEF=$(3) CHECK_SPEF=$(4) CHECK_LEFS="$(5)" CHECK_LIBERTY="$(subst {corner},$$corner,$(6))" \
	  CHECK_SDC=constraints/$(1)_$(2).sdc CHECK_RESULT=$$written \
	    $(ANALYSIS_TIMER) flow/checks/handoff_sdc.tcl > $${written%.sdc}.log 2>&1 || \
	    { tail -5 $${written%.sdc}.log; exit 1; }; \
	  grep "^handoff-sdc: .* reference" $${written%.sdc}.log; \
	done
	@cd $(HANDOFF_SDC)/corners; \
	alike=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  cmp -s <(grep -v "^# Reference registers" $(1)_$(2)_$(firstword $(HANDOFF_CORNERS)).sdc) \
	    <(grep -v "^# Reference registers" $(1)_$(2)_$$corner.sdc) || alike=0; \
	done; \
	if [ $$alike = 1 ]; then \
	  sed "s/^# Reference registers measured at .*/# Reference registers measured at $(HANDOFF_CORNERS) alike/" \
	    $(1)_$(2)_$(firstword $(HANDOFF_CORNERS)).sdc > ../$(1)_$(2).sdc; \
	  echo "handoff-sdc: $(1) $(2): alike at $(HANDOFF_CORNERS), one file"; \
	else \
	  cp $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(2)_$(corner).sdc) ..; \
	  echo "handoff-sdc: $(1) $(2): the corners differ, one file a corner"; \
	fi
endef

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad
handoff-sdc:
	@for file in $(TILE_FINAL_DEF) $(TOP_FINAL_DEF) $(TILE_SPEF) $(TOP_SPEF); do \
	  test -f $$file || { echo "handoff-sdc: no $$file (parasitics come from make check-parasitics)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_SDC)/corners
	$(call handoff_sdc,bfn_tile,func,$(TILE_FINAL_DEF),$(TILE_SPEF),,)
	$(call handoff_sdc,bfn_tile,shift,$(TILE_FINAL_DEF),$(TILE_SPEF),,)
	$(call handoff_sdc,hoya_bfn,func,$(TOP_FINAL_DEF),$(TOP_SPEF),$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
	$(call handoff_sdc,hoya_bfn,shift,$(TOP_FINAL_DEF),$(TOP_SPEF),$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
	@echo "handoff-sdc: constraints in $(HANDOFF_SDC)"

# Time both levels at SS and FF in both modes under the hand-off
# constraints and under the flow's, and hold every port's setup and hold
# slack alike. The bad case counts the tile's budgets from a register far
# from the mean.
HANDOFF_SDC_ARGS = --tile-def $(TILE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) --tile-spef $(TILE_SPEF) \
                   --top-spef $(TOP_SPEF) --top-lefs "$(TOP_MACRO_LEFS)" --top-libs "$(TOP_MACRO_LIBS)" \
                   --handoff $(HANDOFF_SDC)
check-handoff-sdc:
	ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_SDC_ARGS) \
	  --out $(CHECKS)/handoff_sdc_timing

check-handoff-sdc-bad:
	$(call expect_failure,handoff_sdc_far_reference,$(firstword $(wildcard $(HANDOFF_SDC)/bfn_tile_func_SS.sdc) $(HANDOFF_SDC)/bfn_tile_func.sdc),ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/check_handoff_sdc.py $(HANDOFF_SDC_ARGS) --file BAD --levels tile --modes func --corners SS --out $(CHECKS)/bad/handoff_sdc,hand-off [-0-9.]* ps)

### pins of the hand-off views (scripts/lef_pins.py)

# Hold the tile's and the block's abstracts to release 1.3's pins, pin
# order and outlines, which tests/cases/pins_1_3_*.txt keep, and show that
# the comparison refuses a tile pin moved by 0.1 um.
.PHONY: check-pins check-pins-bad
check-pins:
	@status=0; \
	$(PYTHON) scripts/lef_pins.py compare $(TILE_LEF) --table tests/cases/pins_1_3_bfn_tile.txt --label tile || status=1; \
	$(PYTHON) scripts/lef_pins.py compare $(BLOCK_VIEWS)/hoya_bfn.lef --table tests/cases/pins_1_3_hoya_bfn.txt \
	  --label block || status=1; \
	exit $$status

check-pins-bad:
	$(call expect_failure,pins_moved,$(TILE_LEF),$(PYTHON) scripts/lef_pins.py compare BAD --table tests/cases/pins_1_3_bfn_tile.txt --label tile,pin west_data_i.5. differs)

### block views and their check (flow/hoya_bfn/views.tcl, scripts/check_views.py)

# Write the block's abstract and its slow, typical and fast views from the
# routed top, one corner a session, then give the abstract a supply port at
# each bump and read it back.
BLOCK_VIEWS = $(BUILD)/hoya_bfn/views
.PHONY: block-views check-views check-views-bad
block-views:
	@test -f $(BUILD)/hoya_bfn/final/hoya_bfn.odb || { echo "block-views: no routed top in $(BUILD)/hoya_bfn/final"; exit 1; }
	@mkdir -p $(BLOCK_VIEWS)
	@set -o pipefail; $(BLOCK_VIEWS_RUN)
	$(PYTHON) flow/hoya_bfn/bump_pins.py $(BLOCK_VIEWS)/hoya_bfn_straps.lef $(BUMPS) $(BLOCK_VIEWS)/hoya_bfn.lef
	@set -o pipefail; CHECK_LEF=$(BLOCK_VIEWS)/hoya_bfn.lef CHECK_TOP=hoya_bfn CHECK_BUMPS=$(BUMPS) \
	  openroad -no_init -no_splash -exit flow/checks/abstract.tcl 2>&1 | tee $(BLOCK_VIEWS)/abstract.log

# Hold the tile's views to the routed tile and the block's views to flat
# timing of the routed block, at SS, TT and FF, and show that the check
# refuses a view whose setup and hold arcs are swapped at one port.
VIEWS_ARGS = --tile-netlist "$(TILE_NETLIST)" --top-netlist "$(TOP_NETLIST)" --tile-spef $(TILE_SPEF) \
             --top-spef $(TOP_SPEF) --tile-lib "$(TILE_VIEWS)/bfn_tile_{corner}.lib" \
             --block-lib "$(BLOCK_VIEWS)/hoya_bfn_{corner}.lib"
check-views:
	ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/check_views.py $(VIEWS_ARGS) --out $(CHECKS)/views

check-views-bad:
	$(call expect_failure,views_setup_hold_swapped,$(TILE_VIEWS)/bfn_tile_SS.lib,ANALYSIS_TIMER="$(ANALYSIS_TIMER)" $(PYTHON) scripts/check_views.py $(VIEWS_ARGS) --tile-lib BAD --levels tile --corners SS --out $(CHECKS)/bad/views,setup ctrl_i\[383\].*optimistic by)

# Rebuild every level to GDS, then run the sign-off command on the tile and
# the top and every own check. All of them run; the target fails if any did.
# The sign-off runs record their figures in runs/signoff.csv.
SIGNOFF_FLAGS ?= --record -j 4
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final LEVEL=bfn_tile THREADS=8
	$(MAKE) --no-print-directory final LEVEL=hoya_bfn THREADS=8
	$(MAKE) --no-print-directory tile-feed
	@status=0; \
	signoff run signoff/bfn_tile.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hoya_bfn.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks check-floorplan-final check-power check-ir check-flat block-views \
	  check-views check-pins hold-cells handoff check-handoff-sdc || status=1; \
	echo "signoff: own checks and sign-off runs done, status $$status"; \
	exit $$status

# Release runs of both levels on the signed-off layouts, against the
# figures that make signoff recorded
.PHONY: release
release:
	@status=0; \
	signoff run signoff/bfn_tile.toml --release -j 4 || status=1; \
	signoff run signoff/hoya_bfn.toml --release -j 4 || status=1; \
	exit $$status

# Function groups of both levels
signoff-function:
	signoff run signoff/bfn_tile.toml --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff/bfn_tile_function
	signoff run signoff/hoya_bfn.toml --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff/hoya_bfn_function

# Constraints of both levels on the placed tile and the synthesized top
signoff-early: place
	signoff run signoff/bfn_tile.toml --early $(BUILD)/bfn_tile/place.def
	$(MAKE) --no-print-directory synth LEVEL=hoya_bfn
	signoff run signoff/hoya_bfn.toml --early $(BUILD)/hoya_bfn/synth/hoya_bfn.v

# Continuous integration: the README's test command
ci: model-test cases signoff-function place eq
	$(MAKE) --no-print-directory eq-layout EQ_STAGE=place
	$(MAKE) --no-print-directory check-floorplan signoff-early
	@echo "ci: all steps passed"

clean:
	rm -rf $(BUILD)/*

### power guide tables (doc/power.rst)

# Tables and drop maps of the power guide, from what check-power and check-ir
# left in $(CHECKS). Run both first on the same layout, else the tables are
# refused. Sign-off drops are taken only from whole runs of this layout.
SIGNOFF_TILE_REPORT ?= build/signoff/bfn_tile/report.json
SIGNOFF_TOP_REPORT ?= build/signoff/hoya_bfn/report.json

.PHONY: power-tables
power-tables:
	@mkdir -p $(CHECKS)
	-$(PYTHON) scripts/check_gating.py "$(TILE_NETLIST)" "$(TOP_NETLIST)" > $(CHECKS)/gating.log 2>&1
	$(PYTHON) scripts/power_tables.py --power $(CHECKS)/power --ir $(CHECKS)/ir --gating $(CHECKS)/gating.log \
	  --tile-def "$(TILE_DEF)" --top-def "$(TOP_DEF)" \
	  --lef "$(TILE_LEF)" $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --signoff-tile $(SIGNOFF_TILE_REPORT) --signoff-top $(SIGNOFF_TOP_REPORT) \
	  --images doc/images --out doc/power_tables.rst

### scan chain table (doc/integration.rst)

# Table of the block's scan chains for the integration notes, from the
# stitch reports of the routed block and tile. The tile's report must be the
# one that the block was stitched against, else the table is refused.
SCAN_REPORT ?= $(BUILD)/hoya_bfn/scan_chains.txt
TILE_SCAN_REPORT ?= $(BUILD)/bfn_tile/scan_chains.txt

.PHONY: scan-table
scan-table:
	$(PYTHON) scripts/scan_table.py $(SCAN_REPORT) --tile-report $(TILE_SCAN_REPORT) --out doc/scan_chains.rst

### spare cells (doc/spare_cells.rst)

# Table of both levels' spare groups for the integration notes, from the
# routed layouts and the groups that placement recorded.
.PHONY: spare-table check-spares-bad
spare-table:
	$(PYTHON) scripts/spare_table.py --tile-def $(TILE_FINAL_DEF) --tile-record $(BUILD)/bfn_tile/reports/spares.txt \
	  --top-def $(TOP_FINAL_DEF) --top-record $(BUILD)/hoya_bfn/reports/spares.txt --lef $(TILE_LEF) \
	  --out doc/spare_cells.rst

# Show that the size checks refuse a tile whose spares lost their prefix and
# so count with the logic, and that the gating check refuses a spare flop on
# the free-running clock.
check-spares-bad:
	$(call expect_failure,spares_renamed,$(TILE_DEF),$(PYTHON) scripts/check_utilization.py BAD --floorplan $(BUILD)/bfn_tile/floorplan.def,spare cells 0.00% of the cell area)
	$(call expect_failure,spares_renamed,$(TILE_DEF),$(PYTHON) scripts/check_floorplan.py bfn_tile BAD --chains 4 --max-utilization 70,FAIL  spare cells 0.0 um2)
	$(call expect_failure,spare_flop_ungated,$(TILE_NETLIST),$(PYTHON) scripts/check_gating.py BAD "$(TOP_NETLIST)",spare flops not on a leaf clock gate)
