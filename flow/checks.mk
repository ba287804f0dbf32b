# PROJECT CHECKS
# What the sign-off command does not measure, on the views that its runs leave: each level's
# final netlist and extracted parasitics, and the final DEFs that the configurations name.
# They are meant to run after the sign-off run of each level.
include tools/checks.mk

CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_LOGS := $(CHECKS_DIR)/logs
LANE_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/hpe_lane
TOP_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/hpe_top
LANE_FINAL_NETLIST ?= $(LANE_SIGNOFF_OUT)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
signoff_def = $(shell python3 -c 'import tomllib; print(tomllib.load(open("signoff/$1.toml", "rb"))["files"]["def"])')
LANE_FINAL_DEF := $(call signoff_def,hpe_lane)
TOP_FINAL_DEF := $(call signoff_def,hpe_top)
# The crossing-skew report of the hand-off, both corners in one file.
CROSSING_SKEW_REPORT := $(CHECKS_DIR)/hpe_top_crossing_skew.txt

# A run that hangs fails like one that stops.
CHECK_TIMEOUT := timeout 3600

# LIMITS
# The specification's targets that these checks hold the layout to, in ps unless named.
INSERTION_LIMITS := clk_core 595 clk_tbl 714 clk_mnt 714
SKEW_LIMIT := 100
CROSSING_SKEW_LIMIT := 100
SLVT_LIMIT_PCT := 35
ROUND_TRIP_LIMIT_CYCLES := 7
LANE_SIGNAL_METALS := 1 6
LANE_SUPPLY_METALS := 1 6
TOP_SIGNAL_METALS := 1 7
TOP_SUPPLY_METALS := 1 9

# FLAT TIMING
# $(call flat_run,SCRIPT,MODE,CORNER,LOG) runs one timing script on the flat engine.
corner_libs = $(if $(filter FF,$1),$(LIBS_FAST),$(LIBS_SLOW)) $(MACRO_LIBS)
flat_run = mkdir -p $(CHECK_LOGS) && echo "$1 $2 $3" && \
  CHECK_MODE=$2 CHECK_CORNER=$3 CHECK_LIBS="$(call corner_libs,$3)" CHECK_SDC=constraints/hpe_top.$2.sdc \
  FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_LANE_NETLIST=$(LANE_FINAL_NETLIST) \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$3.spef FLAT_LANE_SPEF=$(LANE_SIGNOFF_OUT)/parasitics/$3.spef \
  INSERTION_LIMITS="$(if $(filter SS,$3),$(INSERTION_LIMITS))" SKEW_LIMIT=$(SKEW_LIMIT) \
  CROSSING_SKEW_LIMIT=$(CROSSING_SKEW_LIMIT) CROSSING_REPORT=$(CHECKS_DIR)/crossing_skew.$3.txt \
  $(CHECK_TIMEOUT) $(CHECK_TIMER) scripts/$1.tcl > $4 2>&1 || { grep -E '^(CHECK|Error)' $4 || tail -n 5 $4; exit 1; }

FLAT_RUNS := func.SS func.FF shift.SS shift.FF
FLAT_TIMING_LOGS := $(foreach run,$(FLAT_RUNS),$(CHECK_LOGS)/flat_timing.$(run).log)
CLOCK_TREE_LOGS := $(CHECK_LOGS)/clock_tree.func.SS.log $(CHECK_LOGS)/clock_tree.func.FF.log
CROSSING_LOGS := $(CHECK_LOGS)/crossing_skew.func.SS.log $(CHECK_LOGS)/crossing_skew.func.FF.log
CLOCK_SLEW_LOGS := $(foreach run,$(FLAT_RUNS),$(CHECK_LOGS)/clock_slew.$(run).log)

$(CHECK_LOGS)/%.log: FORCE
	@$(call flat_run,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(word 3,$(subst ., ,$*)),$@)

.PHONY: checks-flat-timing checks-clock-tree checks-crossing-skew checks-clock-slew
checks-flat-timing: $(FLAT_TIMING_LOGS)
checks-clock-tree: $(CLOCK_TREE_LOGS)
checks-clock-slew: $(CLOCK_SLEW_LOGS)
checks-crossing-skew: $(CROSSING_LOGS)

# SCAN SHIFT
# Cell models come from the kit's Liberty. The clock gates, which those leave out, and the
# cells without logic come from tb/models.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_MODELS := $(SCAN_DIR)/cells.v tb/models/asap7_extra_cells.v

$(SCAN_DIR)/cells.v: $(LIBS_SLOW)
	mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$(LIBS_SLOW),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(SCAN_DIR)/cells.log 2>&1 || { tail -n 5 $(SCAN_DIR)/cells.log; exit 1; }

.PHONY: checks-scan
checks-scan: $(CHECK_LOGS)/scan_flush.lane.log $(CHECK_LOGS)/scan_flush.top.log

$(CHECK_LOGS)/scan_flush.lane.log: $(SCAN_MODELS) FORCE
	mkdir -p $(CHECK_LOGS)
	{ python3 scripts/scan_chains.py --top hpe_lane --netlist $(LANE_FINAL_NETLIST) --out $(SCAN_DIR)/lane_chains.txt && \
	  $(CHECK_TIMEOUT) $(CHECK_GATE_SIM) $(SCAN_MODELS) $(LANE_FINAL_NETLIST) tb/checks/hpe_scan_tb.sv --top hpe_scan_tb \
	    +define+SCAN_CHAINS=$$(wc -l < $(SCAN_DIR)/lane_chains.txt) +chains=$(SCAN_DIR)/lane_chains.txt; } \
	  > $@ 2>&1 || { grep -E '^CHECK' $@ || tail -n 5 $@; exit 1; }

$(CHECK_LOGS)/scan_flush.top.log: $(SCAN_MODELS) FORCE
	mkdir -p $(CHECK_LOGS)
	{ python3 scripts/scan_chains.py --top hpe_top --netlist $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST) \
	    --out $(SCAN_DIR)/top_chains.txt --require 'u_clock_gen\.tbl_divider' 'u_clock_gen\.mnt_divider' && \
	  $(CHECK_TIMEOUT) $(CHECK_GATE_SIM) $(SCAN_MODELS) tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
	    $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) tb/checks/hpe_scan_tb.sv --top hpe_scan_tb +define+SCAN_TOP \
	    +define+SCAN_CHAINS=$$(wc -l < $(SCAN_DIR)/top_chains.txt) +chains=$(SCAN_DIR)/top_chains.txt; } \
	  > $@ 2>&1 || { grep -E '^CHECK' $@ || tail -n 5 $@; exit 1; }

# RTL SIMULATIONS
# Four-state runs of the top's RTL: control outputs after the resets, and the lookup round
# trip of every lane.
CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hpe_top.json"))["files"]))') \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv +incdir+tb/checks

.PHONY: checks-reset checks-round-trip
checks-reset: $(CHECK_LOGS)/reset_unknowns.log
checks-round-trip: $(CHECK_LOGS)/lookup_round_trip.log

$(CHECK_LOGS)/reset_unknowns.log: FORCE
	mkdir -p $(CHECK_LOGS)
	$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_RTL) tb/checks/hpe_reset_x_tb.sv --top hpe_reset_x_tb \
	  +window=tests/cases/ipv4_tunnel.hex > $@ 2>&1 || { grep -E '^CHECK' $@ || tail -n 5 $@; exit 1; }

$(CHECK_LOGS)/lookup_round_trip.log: FORCE
	mkdir -p $(CHECK_LOGS)
	$(CHECK_TIMEOUT) $(CHECK_SIM) $(CHECK_RTL) tb/checks/hpe_round_trip_tb.sv --top hpe_round_trip_tb \
	  +window=tests/cases/ipv4_tunnel.hex +limit=$(ROUND_TRIP_LIMIT_CYCLES) > $@ 2>&1 || \
	  { grep -E '^CHECK' $@ || tail -n 5 $@; exit 1; }

# LAYOUT TARGETS
# The floorplan checks of CI, now on the final layouts, with the share of SLVT cells and the
# metal layers of the routing.
.PHONY: checks-layout
checks-layout: $(CHECK_LOGS)/slvt_share.log $(CHECK_LOGS)/routing_layers.lane.log \
  $(CHECK_LOGS)/routing_layers.top.log $(CHECK_LOGS)/lane_floorplan.log $(CHECK_LOGS)/top_floorplan.log

$(CHECK_LOGS)/slvt_share.log: FORCE
	mkdir -p $(CHECK_LOGS)
	python3 scripts/slvt_share.py --lane $(LANE_FINAL_DEF) --top $(TOP_FINAL_DEF) --limit $(SLVT_LIMIT_PCT) \
	  > $@ 2>&1 || { tail -n 2 $@; exit 1; }

$(CHECK_LOGS)/routing_layers.lane.log: FORCE
	mkdir -p $(CHECK_LOGS)
	python3 scripts/routing_layers.py --def $(LANE_FINAL_DEF) --lef $(TECH_LEF) \
	  --signal $(LANE_SIGNAL_METALS) --supply $(LANE_SUPPLY_METALS) > $@ 2>&1 || { tail -n 2 $@; exit 1; }

$(CHECK_LOGS)/routing_layers.top.log: FORCE
	mkdir -p $(CHECK_LOGS)
	python3 scripts/routing_layers.py --def $(TOP_FINAL_DEF) --lef $(TECH_LEF) $(MACRO_LEFS) \
	  --signal $(TOP_SIGNAL_METALS) --supply $(TOP_SUPPLY_METALS) > $@ 2>&1 || { tail -n 2 $@; exit 1; }

# The floorplan checks print no CHECK line of their own, so their last line is taken.
$(CHECK_LOGS)/lane_floorplan.log: FORCE
	mkdir -p $(CHECK_LOGS)
	python3 scripts/check_floorplan.py --def $(LANE_FINAL_DEF) --settings flow/lane/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) > $@ 2>&1 && status=0 || status=$$?; \
	  echo "CHECK lane_floorplan $$([ $$status = 0 ] && echo PASS || echo FAIL): $$(tail -n 1 $@)" >> $@; \
	  [ $$status = 0 ] || { grep '^FAIL' $@; exit 1; }

$(CHECK_LOGS)/top_floorplan.log: FORCE
	mkdir -p $(CHECK_LOGS)
	python3 scripts/check_top_floorplan.py --def $(TOP_FINAL_DEF) --settings flow/top/settings.tcl \
	  --lef $(TECH_LEF) $(MACRO_LEFS) $(LANE_LEF) > $@ 2>&1 && status=0 || status=$$?; \
	  echo "CHECK top_floorplan $$([ $$status = 0 ] && echo PASS || echo FAIL): $$(tail -n 1 $@)" >> $@; \
	  [ $$status = 0 ] || { grep '^FAIL' $@; exit 1; }

# ALL
# Every check runs, whatever the others give, and the summary decides.
CHECK_TARGETS := checks-flat-timing checks-clock-tree checks-crossing-skew checks-clock-slew checks-scan \
  checks-reset checks-round-trip checks-layout
ALL_CHECK_LOGS = $(FLAT_TIMING_LOGS) $(CLOCK_TREE_LOGS) $(CROSSING_LOGS) $(CLOCK_SLEW_LOGS) \
  $(CHECK_LOGS)/scan_flush.lane.log $(CHECK_LOGS)/scan_flush.top.log $(CHECK_LOGS)/reset_unknowns.log \
  $(CHECK_LOGS)/lookup_round_trip.log $(CHECK_LOGS)/slvt_share.log $(CHECK_LOGS)/routing_layers.lane.log \
  $(CHECK_LOGS)/routing_layers.top.log $(CHECK_LOGS)/lane_floorplan.log $(CHECK_LOGS)/top_floorplan.log

.PHONY: checks
checks:
	rm -rf $(CHECK_LOGS)
	-$(MAKE) -k $(CHECK_TARGETS)
	-cat $(CHECKS_DIR)/crossing_skew.SS.txt $(CHECKS_DIR)/crossing_skew.FF.txt > $(CROSSING_SKEW_REPORT)
	python3 scripts/checks_summary.py --pending signoff/pending $(ALL_CHECK_LOGS) | tee $(CHECKS_DIR)/summary.txt

# A failed check keeps its log, which the summary reads.
.PRECIOUS: $(ALL_CHECK_LOGS)
