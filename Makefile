SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := lane-place

include flow/asap7.mk
include tools/tools.mk

BUILD_DIR := build
SYNTH_DIR := $(BUILD_DIR)/synth
LANE_DIR := $(BUILD_DIR)/lane
export LANE_DIR

# RTL
COMMON_RTL := rtl/common/hpe_pkg.sv $(filter-out rtl/common/hpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

# Synthesis binds the clock wrappers (gate, mux, delay) to the kit's cells.
CELL_BINDINGS := $(sort $(wildcard flow/cells/*.sv))
SYNTH_COMMON_RTL := $(filter-out $(addprefix rtl/common/,$(notdir $(CELL_BINDINGS))),$(COMMON_RTL)) $(CELL_BINDINGS)
LANE_PARAMETERS ?=

# CONTENT STAMPS
# $(call stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the content of the files or
# the settings change, so that a stage reruns on content and not on dates.
stamp = mkdir -p $(dir $1) && { echo '$(strip $3)'; sha256sum $2; } > $1.new && \
  if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
# $(call synthesize,TOP,RTL,SDC,BLACKBOXES,PARAMETERS,MACRO_LIBS)
synthesize = mkdir -p $(SYNTH_DIR)/$1 && \
  SYNTH_TOP=$1 SYNTH_RTL="$2" SYNTH_SDC=$3 SYNTH_BLACKBOXES="$4" SYNTH_PARAMETERS="$5" \
  SYNTH_MACRO_LIBS="$6" SYNTH_NETLIST=$(SYNTH_DIR)/$1/synth.v SYNTH_REPORTS=$(SYNTH_DIR)/$1 \
  $(SYNTH) > $(SYNTH_DIR)/$1/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/$1/synth.log; exit 1; }

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk flow/asap7.mk

LANE_SDC := constraints/hpe_lane.func.sdc
LANE_NETLIST := $(SYNTH_DIR)/hpe_lane/synth.v
export LANE_NETLIST

$(SYNTH_DIR)/hpe_lane.sum: FORCE
	@$(call stamp,$@,$(SYNTH_COMMON_RTL) $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPTS),$(LANE_PARAMETERS))

$(LANE_NETLIST): $(SYNTH_DIR)/hpe_lane.sum
	$(call synthesize,hpe_lane,$(SYNTH_COMMON_RTL) $(LANE_RTL),$(LANE_SDC),,$(LANE_PARAMETERS),)

TOP_SDC ?= constraints/hpe_top.func.sdc
TOP_NETLIST := $(SYNTH_DIR)/hpe_top/synth.v
export TOP_SDC TOP_NETLIST

$(SYNTH_DIR)/hpe_top.sum: FORCE
	@$(call stamp,$@,$(SYNTH_COMMON_RTL) $(LANE_RTL) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPTS),$(LANE_PARAMETERS))

$(TOP_NETLIST): $(SYNTH_DIR)/hpe_top.sum
	$(call synthesize,hpe_top,$(SYNTH_COMMON_RTL) $(LANE_RTL) $(TOP_RTL),$(TOP_SDC),hpe_lane,$(LANE_PARAMETERS),$(MACRO_LIBS))

.PHONY: lane-synth top-synth
lane-synth: $(LANE_NETLIST)
top-synth: $(TOP_NETLIST)

# LANE LAYOUT
# Each stage reads the database of the one before and writes its own, as .odb and .def.
# A stage's stamp holds only the sections of the settings that it reads, so a change of
# placement settings restarts the flow at placement.
LANE_FLOW := flow/lane/common.tcl $(LANE_SDC) constraints/hpe_lane.shift.sdc tools/tools.mk flow/asap7.mk
settings_sections = awk -v wanted='$1' '/^\# [A-Z ]+$$/ { keep = index(":" wanted ":", ":" substr($$0, 3) ":") > 0 } keep' flow/lane/settings.tcl

define lane_stage
$(LANE_DIR)/$1.sum: $2 FORCE
	@mkdir -p $(LANE_DIR) && { $$(call settings_sections,$3); sha256sum flow/lane/$1.tcl $(LANE_FLOW) $2; } > $$@.new && \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LANE_DIR)/$1.odb: $(LANE_DIR)/$1.sum
	@mkdir -p $(LANE_DIR)/logs
	PNR_STAGE=$1 $$(PNR_STRICT) flow/lane/$1.tcl > $(LANE_DIR)/logs/$1.log 2>&1 || \
	  { tail -n 40 $(LANE_DIR)/logs/$1.log; exit 1; }
endef

$(eval $(call lane_stage,1_floorplan,$(LANE_NETLIST) flow/lane/pins.tcl,DESIGN:FLOORPLAN))
$(eval $(call lane_stage,2_pdn,$(LANE_DIR)/1_floorplan.odb,DESIGN:FLOORPLAN:POWER GRID))
$(eval $(call lane_stage,3_scan_swap,$(LANE_DIR)/2_pdn.odb,DESIGN:FLOORPLAN:SCAN))
$(eval $(call lane_stage,4_global_place,$(LANE_DIR)/3_scan_swap.odb,DESIGN:FLOORPLAN:PLACEMENT))
$(eval $(call lane_stage,5_scan_stitch,$(LANE_DIR)/4_global_place.odb flow/scan_stitch.tcl,DESIGN:FLOORPLAN:SCAN))
$(eval $(call lane_stage,6_detail_place,$(LANE_DIR)/5_scan_stitch.odb,DESIGN:FLOORPLAN:PLACEMENT))
$(eval $(call lane_stage,7_cts,$(LANE_DIR)/6_detail_place.odb,DESIGN:FLOORPLAN:CLOCK TREE))
$(eval $(call lane_stage,8_repair,$(LANE_DIR)/7_cts.odb,DESIGN:FLOORPLAN:TIMING REPAIR))
$(eval $(call lane_stage,9_global_route,$(LANE_DIR)/8_repair.odb,DESIGN:FLOORPLAN:TIMING REPAIR))
$(eval $(call lane_stage,10_detail_route,$(LANE_DIR)/9_global_route.odb,DESIGN:FLOORPLAN))
$(eval $(call lane_stage,11_eco,$(LANE_DIR)/10_detail_route.odb,DESIGN:FLOORPLAN:ECO))
$(eval $(call lane_stage,12_final,$(LANE_DIR)/11_eco.odb,DESIGN:FLOORPLAN:FINISH))

LANE_PICTURE := $(LANE_DIR)/reports/hpe_lane_placed.png
LANE_ROUTED_PICTURE := $(LANE_DIR)/reports/hpe_lane_routed.png

$(LANE_PICTURE): $(LANE_DIR)/6_detail_place.odb flow/lane/picture.tcl
	PICTURE_DEF=$(LANE_DIR)/6_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lane/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/logs/picture.log; exit 1; }

$(LANE_ROUTED_PICTURE): $(LANE_DIR)/12_final.odb flow/lane/picture.tcl
	PICTURE_DEF=$(LANE_DIR)/12_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lane/picture.tcl > $(LANE_DIR)/logs/picture_routed.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/logs/picture_routed.log; exit 1; }

# LANE DRC
# The flow's KLayout deck on the whole lane. Sign-off judges a sample of the
# lane's windows, and the router does not know the corner-to-corner rules. The
# deck's sections for the lane's layers, V0 to M6, run in parts side by side from
# run-time copies. The front-end sections judge the kit's cells alone, whose
# layout sign-off's LVS holds to the library's, and one of them had not ended
# after 45 minutes on the lane, so they are left out here. The part for V1 and V2
# runs flat in tiles, since in the deck's hierarchical mode it had not ended after
# three hours.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
LANE_DRC_DIR := $(LANE_DIR)/drc
LANE_DRC_GROUPS := V0:M1:M2 M3 V1:V2 V3:M4 M5:V4:V5:M6
LANE_DRC_TILED := V1:V2
LANE_DRC_PARTS := $(foreach group,$(LANE_DRC_GROUPS),$(LANE_DRC_DIR)/$(shell echo $(group) | tr 'A-Z:' 'a-z-'))

$(LANE_DRC_DIR)/parts.txt: $(DRC_DECK) scripts/drc_deck_parts.py
	mkdir -p $(LANE_DRC_DIR) && python3 scripts/drc_deck_parts.py $(DRC_DECK) $(LANE_DRC_DIR) $(LANE_DRC_GROUPS) \
	  $(addprefix --tiled ,$(LANE_DRC_TILED)) > $@

$(LANE_DRC_DIR)/%.lyrdb: $(LANE_DRC_DIR)/parts.txt $(LANE_DIR)/hpe_lane.gds
	klayout -b -r $(LANE_DRC_DIR)/$*.lydrc -rd in_gds=$(abspath $(LANE_DIR)/hpe_lane.gds) \
	  -rd report_file=$(abspath $@) > $(LANE_DRC_DIR)/$*.log 2>&1 || { tail -n 20 $(LANE_DRC_DIR)/$*.log; exit 1; }

# Rules that the sign-off command counts as broken by stock blocks too, as its DRC
# check named them on run lane-11. Their markers are counted and not judged.
DRC_STOCK_RULES := LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1 \
  V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2

.PHONY: lane-drc
lane-drc: $(addsuffix .lyrdb,$(LANE_DRC_PARTS))
	python3 scripts/drc_summary.py $^ --name hpe_lane --stock $(DRC_STOCK_RULES)

# LANE VIEWS
# GDS with the kit's cells, an abstract, and a timing model for each corner, each written
# in a session of its own from an SDC without driving cells.
LANE_GDS := $(LANE_DIR)/hpe_lane.gds
LANE_VIEW_SDC := $(LANE_DIR)/views/hpe_lane.func.sdc
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_GDS): $(LANE_DIR)/12_final.odb flow/lane/gds.py
	klayout -zz -r flow/lane/gds.py -rd design=$(LANE_DIR)/12_final.def -rd output=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  -rd cells="$(CELL_GDS)" > $(LANE_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/gds.log; exit 1; }

$(LANE_VIEW_SDC): $(LANE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(LANE_DIR)/hpe_lane_%.lib: $(LANE_DIR)/12_final.odb $(LANE_VIEW_SDC) flow/lane/views.tcl
	VIEW_CORNER=$* VIEW_SDC=$(LANE_VIEW_SDC) $(PNR) flow/lane/views.tcl > $(LANE_DIR)/logs/views_$*.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/logs/views_$*.log; exit 1; }

$(LANE_DIR)/views/hpe_lane.abstract.lef: $(LANE_DIR)/hpe_lane_slow.lib

# The abstract writer merges the pins' neighbourhood into one obstruction along each
# edge, which the top's wires into the pins then violate. Within this strip along the
# east and west edges, the obstructions on M4 to M6 are the lane's real metal, with its
# V4 and V5 cuts. The strip takes in the pins (84 nm deep) and the wires and vias
# behind them.
LANE_PIN_STRIP := 0.3

$(LANE_DIR)/hpe_lane.lef: $(LANE_DIR)/views/hpe_lane.abstract.lef $(LANE_GDS) flow/lane/abstract.py flow/abstract_common.py
	klayout -zz -r flow/lane/abstract.py -rd raw=$< -rd gds=$(LANE_GDS) -rd strip=$(LANE_PIN_STRIP) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd output=$@ > $(LANE_DIR)/logs/abstract.log 2>&1 || \
	  { tail -n 20 $(LANE_DIR)/logs/abstract.log; exit 1; }

LANE_VIEWS := $(LANE_GDS) $(LANE_DIR)/hpe_lane.lef $(LANE_DIR)/hpe_lane_slow.lib $(LANE_DIR)/hpe_lane_fast.lib

.PHONY: lane-floorplan lane-pdn lane-scan-swap lane-global-place lane-scan-stitch lane-place lane-picture
.PHONY: lane-cts lane-repair lane-global-route lane-detail-route lane-eco lane-final lane-views lane
lane-floorplan: $(LANE_DIR)/1_floorplan.odb
lane-pdn: $(LANE_DIR)/2_pdn.odb
lane-scan-swap: $(LANE_DIR)/3_scan_swap.odb
lane-global-place: $(LANE_DIR)/4_global_place.odb
lane-scan-stitch: $(LANE_DIR)/5_scan_stitch.odb
lane-place: $(LANE_DIR)/6_detail_place.odb $(LANE_PICTURE)
lane-picture: $(LANE_PICTURE) $(LANE_ROUTED_PICTURE)
lane-cts: $(LANE_DIR)/7_cts.odb
lane-repair: $(LANE_DIR)/8_repair.odb
lane-global-route: $(LANE_DIR)/9_global_route.odb
lane-detail-route: $(LANE_DIR)/10_detail_route.odb
lane-eco: $(LANE_DIR)/11_eco.odb
lane-final: $(LANE_DIR)/12_final.odb
lane-views: $(LANE_VIEWS)
lane: lane-views $(LANE_ROUTED_PICTURE)

include tools/equiv.mk

# CHECKS
.PHONY: check-lane-floorplan
check-lane-floorplan: $(LANE_DIR)/6_detail_place.odb
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/6_detail_place.def \
	  --settings flow/lane/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) --listed utilization

# Every lane port other than clocks and scan meets a register within two cells.
.PHONY: check-lane-ports
check-lane-ports: $(LANE_NETLIST)
	python3 scripts/port_registers.py --netlist $(LANE_NETLIST) --top hpe_lane --liberty $(LIBS_SLOW) \
	  --exempt 'clk_*' 'scan_*' --input-cells 2 --output-cells 1

# CLEAN
.PHONY: clean-lane clean-synth
clean-lane:
	rm -rf $(LANE_DIR)
clean-synth:
	rm -rf $(SYNTH_DIR)

-include flow/top/top.mk
-include flow/checks.mk
include flow/ci.mk
include flow/views.mk
