# EQUIVALENCE OF THE PLACED LANE
# eqcheck proves the netlist of detailed placement, chains stitched, equal to the RTL in
# functional mode, guided by the inner stages of the synthesis that made it. The RTL is
# read as synthesis reads it, with the kit's clock gate bound in its wrapper. scan_out is
# taken off both sides, since the RTL ties it low and the chains drive it. eqcheck
# refuses inputs behind a symbolic link or in its own folder, so it runs in the real
# build folder with its inputs one folder below. Only exit 0 is a proof: 2 (no answer)
# can hide a real fault. No answer counts as a miss, and it stops the target unless
# signoff/pending lists it as lane_equiv; a difference (exit 1) always stops it.
LANE_EQUIV_NETLIST := $(LANE_DIR)/6_detail_place.v
LANE_EQUIV_BUDGET := 600
LANE_EQUIV_THREADS := 2
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

.PHONY: lane-equiv
lane-equiv: $(LANE_DIR)/6_detail_place.odb tools/equiv.mk tools/equiv_netlist.py
	@work=$$(realpath $(LANE_DIR))/equiv && rm -rf $$work && mkdir -p $$work/inputs && \
	gatesyn ref --top hpe_lane $(addprefix --lib ,$(LIBS_SLOW)) $(addprefix -G ,$(LANE_PARAMETERS)) \
	  --remove-port scan_out --findings $$work/findings.txt --threads $(LANE_EQUIV_THREADS) \
	  -o $$work/inputs/reference.v $(SYNTH_COMMON_RTL) $(LANE_RTL) > $$work/reference.log 2>&1 || \
	  { tail -n 20 $$work/reference.log; exit 1; } && \
	python3 tools/equiv_netlist.py --remove-port scan_out $(LANE_EQUIV_NETLIST) $$work/inputs/netlist.v && \
	cp -r $(SYNTH_DIR)/hpe_lane/stages $$work/inputs/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'hpe_lane'"; \
	  echo "verilog_design2_top: 'hpe_lane'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(LIBS_SLOW)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_tbl']"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(LANE_EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(LANE_EQUIV_BUDGET)"; \
	  echo "report_json: report.json"; } > $$work/job.yaml && \
	status=0 && { cd $$work && timeout $$(( $(LANE_EQUIV_BUDGET) + 300 )) eqcheck --config job.yaml > eqcheck.log 2>&1; } || \
	status=$$?; tail -n 2 $$work/eqcheck.log; \
	if [ $$status -eq 2 ] && grep -q '^lane_equiv ' $(CURDIR)/signoff/pending; then \
	  echo "lane-equiv: MISS, no answer (exit 2), listed in signoff/pending as lane_equiv"; exit 0; fi; \
	if [ $$status -ne 0 ]; then echo "lane-equiv: not proved (exit $$status), see $$work/eqcheck.log"; exit 1; fi
