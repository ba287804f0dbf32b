# LANDING CHECKS
# The test command of the README. Each sign-off run gets its own output folder,
# because a run empties its folder first.
CI_OUT := $(BUILD_DIR)/signoff
CI_CORES ?= 8

.PHONY: ci ci-lock ci-bench ci-lane-flow ci-early
ci: ci-lock ci-bench ci-lane-flow ci-early

ci-lock:
	signoff lock

ci-bench:
	signoff run signoff/hpe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci-top
	signoff run signoff/hpe_lane.toml --only lock,design,bench -j $(CI_CORES) --out $(CI_OUT)/ci-lane

# Flow of the main partition through placement, its floorplan and scan targets,
# and the equivalence of its last netlist with the RTL.
ci-lane-flow: check-lane-floorplan lane-equiv

ci-early: $(LANE_DIR)/6_detail_place.odb $(TOP_NETLIST)
	signoff run signoff/hpe_lane.toml --early $(LANE_DIR)/6_detail_place.def -j $(CI_CORES) --out $(CI_OUT)/early-lane
	signoff run signoff/hpe_top.toml --early $(TOP_NETLIST) -j $(CI_CORES) --out $(CI_OUT)/early-top

# FULL SIGN-OFF
# Outside CI: every level from a clean checkout to GDS, the sign-off command on
# the lane and then on the top, whose levels check reads the lane's report, and
# the project's own checks. The checks run even when a level fails, and the
# target fails if any part failed. Each whole run writes its figures to
# runs/signoff.csv, which is then committed with the run's record.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-lane signoff-top
signoff:
	status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

signoff-lane: lane
	signoff run signoff/hpe_lane.toml --record -j $(SIGNOFF_CORES)

signoff-top: top
	signoff run signoff/hpe_top.toml --record -j $(SIGNOFF_CORES)
