# LANDING CHECKS
# The test command of the README. Each sign-off run gets its own output folder,
# because a run empties its folder first.
CI_OUT := $(BUILD_DIR)/signoff
CI_CORES ?= 8

# Two jobs run at a time. The top's mutant run is the longest by far and keeps its cores
# busy, so it runs alone in a sign-off run of its own on all but a quarter of the cores.
# The other jobs follow one another on that quarter. The layout stages keep their own
# pinned thread counts, for about a minute.
CI_SIDE_CORES := $(shell echo $$(( $(CI_CORES) / 4 > 1 ? $(CI_CORES) / 4 : 1 )))
CI_MUTANT_CORES := $(shell echo $$(( $(CI_CORES) - $(CI_SIDE_CORES) > 1 ? $(CI_CORES) - $(CI_SIDE_CORES) : 1 )))

# The sign-off runs are kept off make's job server. A tool under the mutant run took a
# job slot and never gave it back, which held the other jobs until the mutant run ended.
CI_SIGNOFF := MAKEFLAGS= signoff

.PHONY: ci ci-jobs ci-lock ci-mutants ci-top-bench ci-lane-bench ci-lane-flow ci-early-lane ci-early-top
ci:
	$(MAKE) --no-print-directory --output-sync=target -j 2 ci-jobs

# The mutant run is named first, so that it starts first.
ci-jobs: ci-mutants ci-lock ci-top-bench ci-lane-flow ci-early-lane ci-early-top ci-lane-bench

ci-lock:
	$(CI_SIGNOFF) lock

ci-mutants:
	$(CI_SIGNOFF) run signoff/hpe_top.toml --only mutants -j $(CI_MUTANT_CORES) --out $(CI_OUT)/ci-mutants

ci-top-bench:
	$(CI_SIGNOFF) run signoff/hpe_top.toml --only lock,design,bench,coverage -j $(CI_SIDE_CORES) --out $(CI_OUT)/ci-top

ci-lane-bench:
	$(CI_SIGNOFF) run signoff/hpe_lane.toml --only lock,design,bench -j $(CI_SIDE_CORES) --out $(CI_OUT)/ci-lane

# Flow of the main partition through placement, its floorplan and scan targets,
# the equivalence of its last netlist with the RTL, and its port registers.
ci-lane-flow: check-lane-floorplan lane-equiv check-lane-ports

ci-early-lane: $(LANE_DIR)/6_detail_place.odb
	$(CI_SIGNOFF) run signoff/hpe_lane.toml --early $(LANE_DIR)/6_detail_place.def -j $(CI_SIDE_CORES) --out $(CI_OUT)/early-lane

ci-early-top: $(TOP_NETLIST)
	$(CI_SIGNOFF) run signoff/hpe_top.toml --early $(TOP_NETLIST) -j $(CI_SIDE_CORES) --out $(CI_OUT)/early-top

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
