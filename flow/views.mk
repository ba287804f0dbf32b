# HAND-OFF VIEWS
# Both levels' views for chip integration, gathered in build/views/NAME from the routed
# layouts, and each checked once against the layout it came from. Large files are hard
# links into the flows' folders.
VIEWS_DIR := $(BUILD_DIR)/views
LANE_VIEW_DIR := $(VIEWS_DIR)/hpe_lane
TOP_VIEW_DIR := $(VIEWS_DIR)/hpe_top
VIEW_CORNERS := slow fast
VIEW_MODES := func shift

# Largest difference in ps between the top's timing model and flat timing at any port.
# The model's tables interpolate slew and load, which gave up to 2.1 ps at SS on run top-18.
MODEL_TOLERANCE := 5

view_libs = $(if $(filter fast,$1),$(LIBS_FAST),$(LIBS_SLOW)) $(MACRO_LIBS)
view_log = { tail -n 20 $1; exit 1; }

# TOP ABSTRACT
# The abstract as written, with the floorplan's reserved M7 stripes beside it; abstract.py
# then draws the pin edges from the GDS and frees the stripes.
TOP_RAW_ABSTRACT := $(TOP_DIR)/views/hpe_top.abstract.lef
TOP_STRIPES := $(TOP_DIR)/views/hpe_top.reserved.txt
TOP_LEF := $(TOP_DIR)/hpe_top.lef
TOP_PIN_STRIP := 0.3

$(TOP_RAW_ABSTRACT) $(TOP_STRIPES) &: $(TOP_DIR)/13_final.odb flow/top/abstract.tcl
	mkdir -p $(dir $(TOP_RAW_ABSTRACT)) $(TOP_DIR)/logs
	$(PNR) flow/top/abstract.tcl > $(TOP_DIR)/logs/abstract_raw.log 2>&1 || $(call view_log,$(TOP_DIR)/logs/abstract_raw.log)

$(TOP_LEF): $(TOP_RAW_ABSTRACT) $(TOP_STRIPES) $(TOP_GDS) flow/top/abstract.py flow/abstract_common.py
	klayout -zz -r flow/top/abstract.py -rd raw=$(TOP_RAW_ABSTRACT) -rd gds=$(TOP_GDS) -rd strip=$(TOP_PIN_STRIP) \
	  -rd stripes=$(TOP_STRIPES) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd output=$@ \
	  > $(TOP_DIR)/logs/abstract.log 2>&1 || $(call view_log,$(TOP_DIR)/logs/abstract.log)

# TOP TIMING MODELS
# One session a corner, with the lanes' model of that corner, from an SDC without driving
# cells as for the lane. On run top-18 the top's model came out the same with them.
TOP_VIEW_SDC := $(TOP_DIR)/views/hpe_top.func.sdc

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TOP_DIR)/hpe_top_%.lib: $(TOP_DIR)/13_final.odb $(LANE_DIR)/hpe_lane_%.lib $(TOP_VIEW_SDC) flow/top/views.tcl
	mkdir -p $(TOP_DIR)/logs
	VIEW_CORNER=$* VIEW_SDC=$(TOP_VIEW_SDC) $(PNR) flow/top/views.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1 || \
	  $(call view_log,$(TOP_DIR)/logs/views_$*.log)

# FLAT TIMING
# Both levels' final netlists and parasitics, as the checks of our own read them.
flat_inputs = CHECK_MODE=func CHECK_CORNER=$(if $(filter fast,$1),FF,SS) CHECK_LIBS="$(call view_libs,$1)" \
  FLAT_TOP_NETLIST=$(TOP_DIR)/13_final.v FLAT_LANE_NETLIST=$(LANE_DIR)/12_final.v \
  FLAT_TOP_SPEF=$(TOP_DIR)/hpe_top.spef FLAT_LANE_SPEF=$(LANE_DIR)/hpe_lane.spef
FINAL_LAYOUTS := $(TOP_DIR)/13_final.odb $(LANE_DIR)/12_final.odb

# TOP MODEL CHECK
# Port slacks of the flat design and of the model, each port at 0 ps against clk_core.
VIEW_CHECKS := $(VIEWS_DIR)/checks

$(VIEW_CHECKS)/port_timing.flat.%.txt: $(FINAL_LAYOUTS) $(TOP_VIEW_SDC) scripts/port_timing.tcl scripts/flat_design.tcl
	mkdir -p $(VIEW_CHECKS)
	$(call flat_inputs,$*) CHECK_SDC=$(TOP_VIEW_SDC) PORT_DESIGN=flat PORT_TIMING=$@ \
	  $(PNR) scripts/port_timing.tcl > $(VIEW_CHECKS)/port_timing.flat.$*.log 2>&1 || \
	  $(call view_log,$(VIEW_CHECKS)/port_timing.flat.$*.log)

$(VIEW_CHECKS)/port_timing.model.%.txt: $(TOP_DIR)/hpe_top_%.lib scripts/port_timing.tcl
	mkdir -p $(VIEW_CHECKS)
	PORT_DESIGN=model PORT_MODEL=$< FLAT_TOP_NETLIST=$(TOP_DIR)/13_final.v PORT_WORK=$(VIEW_CHECKS) PORT_TIMING=$@ \
	  $(PNR) scripts/port_timing.tcl > $(VIEW_CHECKS)/port_timing.model.$*.log 2>&1 || \
	  $(call view_log,$(VIEW_CHECKS)/port_timing.model.$*.log)

$(VIEW_CHECKS)/model_timing.%.log: $(VIEW_CHECKS)/port_timing.flat.%.txt $(VIEW_CHECKS)/port_timing.model.%.txt scripts/model_check.py
	python3 scripts/model_check.py --flat $(word 1,$^) --model $(word 2,$^) --corner $* \
	  --tolerance $(MODEL_TOLERANCE) > $@.new 2>&1 || { tail -n 5 $@.new; exit 1; }
	mv $@.new $@

# LEF CHECKS
# Every pin of each abstract against the pin shapes of its GDS, and the top's stripes free.
$(VIEW_CHECKS)/lef_pins.hpe_lane.log: $(LANE_DIR)/hpe_lane.lef $(LANE_GDS) scripts/lef_pins.py
	mkdir -p $(VIEW_CHECKS)
	python3 scripts/lef_pins.py --lef $< --gds $(LANE_GDS) > $@.new 2>&1 || { tail -n 5 $@.new; exit 1; }
	mv $@.new $@

$(VIEW_CHECKS)/lef_pins.hpe_top.log: $(TOP_LEF) $(TOP_GDS) $(TOP_STRIPES) scripts/lef_pins.py
	mkdir -p $(VIEW_CHECKS)
	python3 scripts/lef_pins.py --lef $< --gds $(TOP_GDS) --free $(TOP_STRIPES) > $@.new 2>&1 || \
	  { tail -n 5 $@.new; exit 1; }
	mv $@.new $@

# CROSSING SKEW
# The report is a view: a pair over the limit leaves the report standing and is judged
# by make checks. A run that prints no verdict has not run, and fails.
CROSSING_SKEW_VIEW_LIMIT := 100

$(TOP_VIEW_DIR)/hpe_top_crossing_skew_%.txt: $(FINAL_LAYOUTS) scripts/crossing_skew.tcl scripts/clock_arrivals.tcl scripts/flat_design.tcl
	mkdir -p $(TOP_VIEW_DIR) $(VIEW_CHECKS)
	$(call flat_inputs,$*) CHECK_SDC=$(TOP_SDC) CROSSING_SKEW_LIMIT=$(CROSSING_SKEW_VIEW_LIMIT) CROSSING_REPORT=$@.new \
	  $(PNR) scripts/crossing_skew.tcl > $(VIEW_CHECKS)/crossing_skew.$*.log 2>&1 || true
	grep -q '^CHECK crossing_skew \(PASS\|FAIL\)' $(VIEW_CHECKS)/crossing_skew.$*.log || \
	  $(call view_log,$(VIEW_CHECKS)/crossing_skew.$*.log)
	grep '^CHECK crossing_skew' $(VIEW_CHECKS)/crossing_skew.$*.log
	mv $@.new $@

# GATHERING
link_view = mkdir -p $(dir $2) && ln -f $1 $2

$(LANE_VIEW_DIR)/hpe_lane.gds: $(LANE_GDS)
	$(call link_view,$<,$@)
$(LANE_VIEW_DIR)/hpe_lane.lef: $(LANE_DIR)/hpe_lane.lef
	$(call link_view,$<,$@)
$(LANE_VIEW_DIR)/hpe_lane_%.lib: $(LANE_DIR)/hpe_lane_%.lib
	$(call link_view,$<,$@)
$(LANE_VIEW_DIR)/hpe_lane.v: $(LANE_DIR)/12_final.odb
	$(call link_view,$(LANE_DIR)/12_final.v,$@)
# ASAP7 has one set of extraction rules, so both corners take the same parasitics.
$(LANE_VIEW_DIR)/hpe_lane_%.spef: $(LANE_DIR)/12_final.odb
	$(call link_view,$(LANE_DIR)/hpe_lane.spef,$@)
$(LANE_VIEW_DIR)/hpe_lane.%.sdc: constraints/hpe_lane.%.sdc
	mkdir -p $(dir $@) && cp $< $@

$(TOP_VIEW_DIR)/hpe_top.gds: $(TOP_GDS)
	$(call link_view,$<,$@)
$(TOP_VIEW_DIR)/hpe_top.lef: $(TOP_LEF)
	$(call link_view,$<,$@)
$(TOP_VIEW_DIR)/hpe_top_%.lib: $(TOP_DIR)/hpe_top_%.lib
	$(call link_view,$<,$@)
$(TOP_VIEW_DIR)/hpe_top.v: $(TOP_DIR)/13_final.odb
	$(call link_view,$(TOP_DIR)/13_final.v,$@)
$(TOP_VIEW_DIR)/hpe_top_%.spef: $(TOP_DIR)/13_final.odb
	$(call link_view,$(TOP_DIR)/hpe_top.spef,$@)
$(TOP_VIEW_DIR)/hpe_top.%.sdc: constraints/hpe_top.%.sdc
	mkdir -p $(dir $@) && cp $< $@

VIEW_FILES := \
  $(addprefix $(LANE_VIEW_DIR)/,hpe_lane.gds hpe_lane.lef hpe_lane.v) \
  $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEW_DIR)/hpe_lane_$(corner).lib $(LANE_VIEW_DIR)/hpe_lane_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(LANE_VIEW_DIR)/hpe_lane.$(mode).sdc) \
  $(addprefix $(TOP_VIEW_DIR)/,hpe_top.gds hpe_top.lef hpe_top.v) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/hpe_top_$(corner).lib $(TOP_VIEW_DIR)/hpe_top_$(corner).spef \
    $(TOP_VIEW_DIR)/hpe_top_crossing_skew_$(corner).txt) \
  $(foreach mode,$(VIEW_MODES),$(TOP_VIEW_DIR)/hpe_top.$(mode).sdc)
VIEW_CHECK_LOGS := $(VIEW_CHECKS)/lef_pins.hpe_lane.log $(VIEW_CHECKS)/lef_pins.hpe_top.log \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/model_timing.$(corner).log)

# Intermediate files of the pattern rules stay, so that a later call does not redo them.
.PRECIOUS: $(TOP_DIR)/hpe_top_%.lib $(VIEW_CHECKS)/port_timing.flat.%.txt $(VIEW_CHECKS)/port_timing.model.%.txt

.PHONY: views
# The crossing-skew verdicts are shown with the checks of the views, though they do not
# stop the target.
views: $(VIEW_FILES) $(VIEW_CHECK_LOGS)
	@grep -h '^CHECK' $(VIEW_CHECK_LOGS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/crossing_skew.$(corner).log)

.PHONY: clean-views
clean-views:
	rm -rf $(VIEWS_DIR)
