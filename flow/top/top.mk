# TOP LAYOUT
# Each stage reads the database of the one before and writes its own, as .odb and .def.
# The lanes enter as the abstract and slow-corner timing view of the placed lane.
TOP_DIR := $(BUILD_DIR)/top
LANE_LEF ?= $(LANE_DIR)/hpe_lane.lef
LANE_LIB_SLOW ?= $(LANE_DIR)/hpe_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_DIR)/hpe_lane_fast.lib
export TOP_DIR LANE_LEF LANE_LIB_SLOW LANE_LIB_FAST

# A stage's stamp holds only the sections of the settings that it reads, so a change of
# placement settings restarts the flow at placement.
TOP_FLOW := flow/top/common.tcl $(TOP_SDC) tools/tools.mk flow/asap7.mk
TOP_VIEWS := $(TOP_NETLIST) $(LANE_LEF) $(LANE_LIB_SLOW)
top_settings_sections = awk -v wanted='$1' '/^\# [A-Z ]+$$/ { keep = index(":" wanted ":", ":" substr($$0, 3) ":") > 0 } keep' flow/top/settings.tcl

define top_stage
$(TOP_DIR)/$1.sum: $2 FORCE
	@mkdir -p $(TOP_DIR) && { $$(call top_settings_sections,$3); sha256sum flow/top/$1.tcl $(TOP_FLOW) $2; } > $$@.new && \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP_DIR)/$1.odb: $(TOP_DIR)/$1.sum
	@mkdir -p $(TOP_DIR)/logs
	$$(PNR) flow/top/$1.tcl > $(TOP_DIR)/logs/$1.log 2>&1 || \
	  { tail -n 40 $(TOP_DIR)/logs/$1.log; exit 1; }
endef

$(eval $(call top_stage,1_floorplan,$(TOP_VIEWS),DESIGN:FLOORPLAN:HOST DMA RESERVATION))
$(eval $(call top_stage,2_place_macros,$(TOP_DIR)/1_floorplan.odb,DESIGN:FLOORPLAN:SRAM COLUMNS))
$(eval $(call top_stage,3_pdn,$(TOP_DIR)/2_place_macros.odb,DESIGN:FLOORPLAN:HOST DMA RESERVATION:POWER GRID))
$(eval $(call top_stage,4_scan_swap,$(TOP_DIR)/3_pdn.odb,DESIGN:FLOORPLAN:SCAN))
$(eval $(call top_stage,5_global_place,$(TOP_DIR)/4_scan_swap.odb,DESIGN:FLOORPLAN:PLACEMENT))
$(eval $(call top_stage,6_scan_stitch,$(TOP_DIR)/5_global_place.odb flow/scan_stitch.tcl,DESIGN:FLOORPLAN:SCAN))
$(eval $(call top_stage,7_detail_place,$(TOP_DIR)/6_scan_stitch.odb,DESIGN:FLOORPLAN:PLACEMENT))

$(eval $(call top_stage,8_cts,$(TOP_DIR)/7_detail_place.odb $(LANE_LIB_SLOW),DESIGN:FLOORPLAN:MODES:CLOCK TREE))
$(eval $(call top_stage,9_repair,$(TOP_DIR)/8_cts.odb $(LANE_LIB_FAST),DESIGN:MODES:TIMING REPAIR))
$(eval $(call top_stage,10_global_route,$(TOP_DIR)/9_repair.odb flow/top/route_check.tcl,DESIGN:FLOORPLAN:MODES:TIMING REPAIR:ROUTING))
$(eval $(call top_stage,11_detail_route,$(TOP_DIR)/10_global_route.odb flow/top/route_check.tcl,DESIGN:FLOORPLAN:MODES:ROUTING:DETAILED ROUTE))
$(eval $(call top_stage,12_eco,$(TOP_DIR)/11_detail_route.odb flow/top/trim.tcl,DESIGN:MODES:CLOCK TREE:TIMING REPAIR:DETAILED ROUTE:ECO))
$(eval $(call top_stage,12_reroute,$(TOP_DIR)/12_eco.odb flow/top/route_markers.tcl,DESIGN:FLOORPLAN:REROUTE))
$(eval $(call top_stage,12_fix,$(TOP_DIR)/12_reroute.odb flow/top/trim.tcl,DESIGN:MODES:TIMING REPAIR:DETAILED ROUTE:ECO:FIX))
$(eval $(call top_stage,13_final,$(TOP_DIR)/12_fix.odb,DESIGN:MODES:FILL))

# PICTURES
TOP_PICTURE := $(TOP_DIR)/reports/hpe_top_placed.png
TOP_ROUTED_PICTURE := $(TOP_DIR)/reports/hpe_top_routed.png

$(TOP_PICTURE): $(TOP_DIR)/7_detail_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/7_detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/picture.log; exit 1; }

$(TOP_ROUTED_PICTURE): $(TOP_DIR)/13_final.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP_DIR)/13_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/top/picture.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/picture_routed.log; exit 1; }

# GDS
# The top's DEF with the kit's cell layouts and the lane's own GDS. The SRAMs have no
# layout in the kit and stay empty cells, which sign-off takes as black boxes.
LANE_GDS ?= $(LANE_DIR)/hpe_lane.gds
TOP_GDS := $(TOP_DIR)/hpe_top.gds
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_GDS): $(TOP_DIR)/13_final.odb $(LANE_GDS) flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd design=$(TOP_DIR)/13_final.def -rd output=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_LEF)" \
	  -rd cells="$(TOP_CELL_GDS)" -rd blocks=$(LANE_GDS) > $(TOP_DIR)/logs/gds.log 2>&1 || \
	  { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }

.PHONY: top-floorplan top-place-macros top-pdn top-scan-swap top-global-place top-scan-stitch top-place top-picture
.PHONY: top-cts top-repair top-global-route top-detail-route top-eco top-reroute top-fix top-final top-gds top
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-place-macros: $(TOP_DIR)/2_place_macros.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan-swap: $(TOP_DIR)/4_scan_swap.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-scan-stitch: $(TOP_DIR)/6_scan_stitch.odb
top-place: $(TOP_DIR)/7_detail_place.odb $(TOP_PICTURE)
top-picture: $(TOP_PICTURE) $(TOP_ROUTED_PICTURE)
top-cts: $(TOP_DIR)/8_cts.odb
top-repair: $(TOP_DIR)/9_repair.odb
top-global-route: $(TOP_DIR)/10_global_route.odb
top-detail-route: $(TOP_DIR)/11_detail_route.odb
top-eco: $(TOP_DIR)/12_eco.odb
top-reroute: $(TOP_DIR)/12_reroute.odb
top-fix: $(TOP_DIR)/12_fix.odb
top-final: $(TOP_DIR)/13_final.odb
top-gds: $(TOP_GDS)
# Sign-off times the top at the typical corner too, so the lane's typical view is made
# with the others.
top: $(TOP_GDS) $(TOP_ROUTED_PICTURE) $(LANE_DIR)/hpe_lane_typical.lib

# DROP ESTIMATE
# On the placed top, and with top-ir-final on the filled one.
.PHONY: top-ir top-ir-final
top-ir: $(TOP_DIR)/7_detail_place.odb flow/top/ir_drop.tcl flow/top/settings.tcl
	$(PNR) flow/top/ir_drop.tcl > $(TOP_DIR)/logs/ir_drop.log 2>&1 || \
	  { tail -n 40 $(TOP_DIR)/logs/ir_drop.log; exit 1; }

top-ir-final: $(TOP_DIR)/13_final.odb flow/top/ir_drop.tcl flow/top/settings.tcl
	IR_STAGE=13_final $(PNR) flow/top/ir_drop.tcl > $(TOP_DIR)/logs/ir_drop_final.log 2>&1 || \
	  { tail -n 40 $(TOP_DIR)/logs/ir_drop_final.log; exit 1; }

# The sign-off configuration takes its supply sources from the bumps over the final die.
.PHONY: top-power-sources
top-power-sources: top-ir-final
	python3 scripts/power_sources.py --bumps $(TOP_DIR)/reports/bumps.txt --config signoff/hpe_top.toml

# CHECKS
.PHONY: check-top-floorplan
check-top-floorplan: $(TOP_DIR)/5_global_place.odb
	python3 scripts/check_top_floorplan.py --def $(TOP_DIR)/5_global_place.def \
	  --settings flow/top/settings.tcl --lef $(TECH_LEF) $(MACRO_LEFS) $(LANE_LEF)

# CLEAN
.PHONY: clean-top
clean-top:
	rm -rf $(TOP_DIR)
