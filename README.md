# Ditchlingbeacon-HPE

The overlay tunnel hairpin engine of a 400G SmartNIC, implemented in ASAP7 at
1.0625 GHz. VXLAN traffic between VMs on one host arrives from the packet
buffer as 128-byte header windows on eight lanes. Each lane parses the window,
looks up `{VNI, inner destination MAC}` in a two-choice hashed flow table, and
emits one copy per destination with a rebuilt outer header (IPv4 or IPv6, with
or without VLAN), with the outer header stripped for local delivery, or
unchanged to the exception port, with split-horizon on floods. A maintenance
engine takes in-band configuration windows, writes and reads the tables and
ages flow entries.

The block has two levels: the lane partition `hpe_lane`, hardened once and
placed eight times, and the top `hpe_top` with the 14 SRAMs, the lookup
crossbar, the table logic, the maintenance engine and the clock and reset
generation.

![Routed lane](doc/images/hpe_lane_routed.png)

**Status: neither level is signed off.** The RTL is frozen, with changes
since the freeze each made for a failing testbench run or sign-off item and
named in its commit. The latest RTL changes mend three faults seen at the
ports (`runs/fault_pass_3.rst`). On a fixed random key sequence line_rate
stalled a lane for 10 cycles (999.99 windows per kcycle), because the window
store's nine slots were sized from the longest lookup seen in a few runs. The
store now has eleven, sized from the longest wait that the bank arbitration
allows a lookup (Plan, section Store slots), and 400 key sequences pass.
Floods from lists that hold the source among four members of their first
word ran at 605.0 copies per kcycle, because the flood list read-ahead
guessed a one-word list and then waited for its dropped read. The read-ahead
now follows the length of the last list walked, and they run at 800.0 (1,000.0
with 8-beat copies). The design's assertions fired when shift mode ended with
the resets high, and now wait for the resets after a shift. All twelve
testbench runs pass. A review of the two plan changes (Design review, section
Review of the store sizing and the flood read-ahead) leaves open rows: floods
that alternate between list lengths run at 668.2 copies per kcycle (W1), aging
at its shortest interval and bursts of lookups to one bank still cost line
rate with eleven slots (W2, W3), and a flood window with no copy between
floods costs copy rate (W5). They and the misses that other seeds of the
testbench show are listed in `signoff/pending`.

The lane (run lane-15) has 49,499 cells against the 39,000 that the size check
allows (26,000 planned), and its sixteen scan chains hold 1,312 or 1,313
flops against 1,200, both because of the eleven-slot store. Its whole sign-off
run at abc5fe0 passes 26 checks and ends SIGNOFF OPEN on its size alone. The
lane's repair stage keeps delay cells off its port paths and aims its ready
and egress outputs at a tighter budget and a larger load than its SDC, so that
the top's paths from the lanes meet. The flow's DRC deck on the whole lane
finds only rules that stock blocks break.

The top's own cells are 41,387 against 24,000 (16,000 planned). Its whole
sign-off run on top-45 (116 minutes on twelve cores) passes 25 checks,
routing, DRC on the sampled windows, LVS, clocks, equivalence, gate-level
runs, coverage, mutants and IR drop among them, and fails slack on the hold of
three lane tx_tready pins at FF, by 1.4 ps at most. The repair stage now puts
a buffer ahead of each such pin, and on run top-46, the layout that the flow
now builds, a partial sign-off run passes slack (setup +19.5 ps at SS, hold
+0.03 ps at FF), electrical, LVS, equivalence, placement and the gate-level
runs. No whole run has been made on top-46. Size, the die area and the levels
check, which follows the lane, stay open. Flat timing misses setup at SS by
22.6 ps and hold at FF by 8.1 ps inside the lanes, and the clock insertion,
skew and crossing skew targets are missed. The table channels are 30 um wide
against 12 um, so the die misses its area goal. The plan designs four RTL
changes for 12 um, and their third review leaves two blocking rows. None is
made. `runs/` records each run.

![Routed top, run top-46](doc/images/hpe_top_routed.png)

## Targets and results

Figures name the commit and the run that made them. Timing figures of the top
are the flow's own reports at the stage named, unless the row names a sign-off
run.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Copy rate, workload run | at least 800 copies per kcycle, from 16-member lists, from lists that leave one copy per window and from lists with the source among four members of a word | 800.0 in every part with 10-beat copies (16-member lists, one-member lists, two-member lists that hold the source, the source among four members of the first word, four tunnels), 1,000.0 with 8-beat copies | 8cfbc0c, `tb/run_bench.sh`; abc5fe0 and f87c131, the whole sign-off runs on lane-15 and top-45 (bench check, `runs/fault_pass_3.rst`) | met; lists of different lengths in turn 668.2 (review row W1) |
| Window rate, line-rate run | at least 1,000 windows per kcycle with keys drawn at random from 256 flows, and at most 8 cycles between accepted windows | 1,000.00, at most 8 cycles on every lane, 3,000 windows a lane on key sequence 33 (999.99 with nine slots); 400 further key sequences pass | 8cfbc0c, `tb/run_bench.sh`, review of the store sizing; abc5fe0 and f87c131, the whole sign-off runs on lane-15 and top-45 | met for random keys; bursts to one bank and aging at its shortest interval cost line rate (review rows W2, W3) |
| Coverage | 90% of lines and branches | 98.98% lines, 99.40% branches (the lane alone 98.61%, 99.48%) | f87c131, whole top sign-off run on top-45; abc5fe0, whole lane run on lane-15 | met |
| Mutants | 26 of 30, 14 of 20 in control | lane: 100% of 30, 17 of 20 in control, three survivors; top: 96.7% of 30, 17 of 20 in control, four survivors; none changes a port of the top (reasons in `signoff/pending`) | f87c131, whole top sign-off run on top-45; abc5fe0, whole lane run on lane-15 | met, survivors listed |
| Lookup round trip | at most 7 `clk_tbl` cycles | 5 on every lane | 2126c5c, `checks-round-trip` | met |
| Lane setup, func, SS | 0 ps | +39.3 ps | abc5fe0, whole lane sign-off run on lane-15 (`runs/fault_pass_3.rst`) | met |
| Lane hold, func, FF | 0 ps | +1.5 ps | abc5fe0, whole lane sign-off run on lane-15 | met |
| Lane port skew | 47.1 ps | 9.9 ps (16 of 16 clock items) | abc5fe0, whole lane sign-off run on lane-15 | met |
| Lane die area | at most 14,476 um2 | 14,475.7 um2 (169.128 x 85.590 um, frozen) | d9c0d58, run lane-11 | met |
| Lane router violations, overflow | 0 | 0, 0 | abc5fe0, run lane-15 | met |
| Lane outline | near 2:1 at 58%, judged at the floorplan | 1.98; 75.4% placed, 84% routed (the flow's cell area), with eleven store slots in the outline frozen for nine | abc5fe0, run lane-15, `check-lane-floorplan` | open: the store's eleven slots in the frozen outline |
| Instances | about 26,000 per lane and 16,000 at the top (the size check allows 39,000 and 24,000) | 49,499 per lane, 41,387 of the top's own, after synthesis (sign-off's count, buffers and ties aside) | abc5fe0, runs lane-15 and top-45, size check | open |
| Lane DRC, whole lane | no class of error beyond a stock block's | all five parts of the deck end, and none finds a marker beyond the rules that sign-off counts as stock (18,500 stock markers, 9,610 of them V2.M3.AUX.2); sign-off's sampled DRC passes | abc5fe0, run lane-15, `make lane-drc`; whole lane sign-off run | met |
| Lane routing layers | M1 to M6 | M1 to M6 | 2126c5c, run lane-9, `checks-layout` | met |
| SLVT share | at most 35% of cells | 5.1% of 623,968 cells in the block | da3b26c, runs top-46 and lane-15, `checks-layout` | met |
| Scan chains | at most 1,200 flops | lane: sixteen chains of 1,312 or 1,313 flops, because of the eleven-slot store and the lane's sixteen scan inputs; every chain of both levels shifts its pattern through (138 at the top, up to 1,313 flops) | da3b26c, runs lane-15 and top-46, `checks-scan`, `check-lane-floorplan` | open at the lane |
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels; at 12 um the column's wires fill its tracks (`runs/top_floorplan_2.rst`) | 0ed104b, run top-13, `checks-layout` (the same since) | open; the plan designs four RTL changes, none made or laid out, and their third review leaves two blocking rows (Design review, section Third review of the table column changes) |
| Top die area | at most 198,700 um2 | 226,209 um2 (285.552 x 792.180 um) | b37ffbf, run top-25 | open, follows the channels |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | b37ffbf, run top-25 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 2126c5c, run top-23, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short | abc5fe0, run top-45 (top-46 keeps its global route) | met |
| Top detailed route | 0 violations | 0 in the router's count, after the ECO, the reroute and the repair stage too | da3b26c, run top-46 | met in the router's count (see the routing check) |
| Top setup, the flow's timer | 0 ps | +15.6 ps at the end at SS (a lane's tx_tready pin behind the buffer that the repair stage puts ahead of it), hold +6.4 ps at FF; +20.8 ps on top-45 | da3b26c, run top-46 | met |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 804.0 ps (clk_core, at a reset register of the top; 773 to 778 ps in the lanes), clk_tbl 837.5 ps, clk_mnt 767.9 ps | da3b26c, sign-off views of top-46 with lane-15, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | clk_core skew 523.4 ps at SS to the generator's scan lockup latch on the root, clk_tbl 154.7 ps; crossing skew 494.2 ps on the scan link from a clk_mnt lockup latch to a divider | da3b26c, sign-off views of top-46 with lane-15, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -22.6 ps at SS at 177 endpoints inside the lanes and -6.7 ps at a clk_mnt reset synchronizer; func hold -8.1 ps at FF at 293 endpoints inside the lanes (the lane alone +1.5 ps), shift hold -9.3 ps; shift setup passes (+471.4 ps) | da3b26c, sign-off views of top-46 with lane-15, `checks-flat-timing` | open |
| Static IR drop, top | 2% per rail | 0.77% (estimate: SRAMs as their views state), 150.8 mW on the workload at TT | f87c131, whole top sign-off run on top-45 | met (estimate) |
| Top sign-off timing | 0 ps | every slack item passes on top-46: setup +19.5 ps at SS, hold +0.03 ps at FF (top-45: hold -1.4 ps at three lane tx_tready pins, setup +25.5 ps) | e713bae, partial sign-off run on top-46; f87c131, whole run on top-45 | met on top-46 (partial run) |
| Top slew and port buffers | 320 ps at SS; a buffer at each switching port | every electrical item passes on top-45 and top-46 | e713bae, partial sign-off run on top-46; f87c131, whole run on top-45 | met |
| Top port skew and clock slew (`clocks`) | 47.1 ps func, 250 ps shift; 60 ps clock slew at TT | every clocks item passes (port skew 44.1 ps, clock slew 52.1 ps) | f87c131, whole top sign-off run on top-45 | met |
| Top DRC | 0 | sign-off's DRC on 464 of 2,320 windows marks nothing beyond the rules that stock blocks break; the deck's M3 section on the whole die finds no marker | f87c131, whole top sign-off run on top-45; da3b26c, the M3 section on top-46 | met on the sampled windows |
| Top LVS | no short or open | none | e713bae, partial sign-off run on top-46; f87c131, whole run on top-45 | met |
| Top routing check | no marker, short or open | none; every routing item passes | f87c131, whole top sign-off run on top-45 (top-46 adds three buffers and their nets, and was not checked again) | met on top-45 |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF OPEN on lane-15, 26 checks pass, open on its size alone; top: SIGNOFF FAIL on top-45, 25 checks pass, three hold ends fail by 1.4 ps at most, open on its size, the die area and the levels check that follows the lane; on top-46, which mends the three ends, a partial run passes slack, electrical, LVS, equivalence, placement and the gate-level runs | abc5fe0, whole lane sign-off run on lane-15; f87c131, whole top sign-off run on top-45; e713bae, partial run on top-46 (`runs/fault_pass_3.rst`) | open at both levels |

What is closed: the specification, model and testbench, with the three RTL
faults of the latest pass mended and each held by a testbench case, the
throughput goals of the testbench's runs, the RTL at full size, the lane from
RTL to GDS and views with every check of its whole run but its size, the
flow's DRC deck on the whole lane, the top's floorplan, placement, clock trees
and routes at 30 um channels, and every check of the top's whole run on top-45
but slack (three hold ends, mended on top-46), size, die area and levels:
electrical, clocks, routing, DRC on the sampled windows, LVS, equivalence,
gate-level runs, coverage, mutants and IR drop. The scan flush of both levels
and the landing check pass as well. What is open: both levels' instance
counts, the lane's utilization and scan chain length against the
specification, the top's channel width and die area (the RTL changes for
12 um are designed, with two blocking rows in their third review, and not
made), the clock insertion, skew and crossing skew through the hierarchy, flat
timing (setup at SS and hold at FF inside the lanes), the review rows W1 to W3
and W5 on the store sizing and the flood read-ahead, and a whole sign-off run
of top-46, the layout that the flow now builds.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/`, `top/` |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `tests/cases/` | hand-worked windows with their expected copies; `tests/unit/` unit benches; `tests/timeline/` the probe of the lane's window timeline |
| `constraints/` | SDC of each level for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts of each level, make includes, the checks of our own |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | plan, interface specification, lane microarchitecture, lane layout, checks, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `scripts/` | floorplan and layout checks and the scripts of our own checks |

## Tools needed

- `signoff` (version 1.6d here), the project's sign-off command. Only a whole
  run ending in SIGNOFF PASS signs a level off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions.
- OpenROAD (pictures, and the detailed-route checker that picks the nets of the
  top's reroute stage), KLayout (GDS merge, and the lane abstract's pin edges),
  Verilator 5, Python 3 and GNU make,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock comparison, testbench, coverage and mutants, the lane flow through placement with its floorplan, scan and equivalence checks, and the early sign-off of both levels (`.ci/run` installs what it uses and calls it) |
| `tb/run_bench.sh [test ...]` | builds and runs the testbench alone |
| `tests/timeline/run_timeline.sh [traffic seed windows]` | measures the lane's window timeline alone and at line rate (plan, section Window timeline) |
| `make lane`, `make top` | each level from RTL to GDS, the lane with its views |
| `make lane-drc` | the flow's DRC deck on the whole routed lane, in parts (`doc/checks.rst`) |
| `make views` | the hand-off views of both levels with their checks (`doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the checks of our own |
| `make checks` | the checks of our own (`doc/checks.rst`) |

`build/` is created by the flow. It is not part of the repository.

The landing check runs the top's mutant run beside the other jobs. From a
clean clone of commit 8afcb03 it passed in 941 s (about 16 minutes) with the
default CI_CORES=8, within the aim of 20 minutes. It had taken 1,044 s on
9212eef, 1,295 s on 6e3e2a0 and 1,422 s on 313a861.
