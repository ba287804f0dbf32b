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

![Routed lane, run lane-16](doc/images/hpe_lane_routed.png)

**Status: neither level is signed off.** The RTL is frozen, with changes
since the freeze each made for a failing testbench run or sign-off item and
named in its commit. The latest RTL changes mend four rate faults seen at the
ports (`runs/fault_pass_4.rst`):

- Bursts of lookups to one bank. With the lanes in step and three windows a
  lane to one bank before the next, a lane stalled once in a few thousand
  windows (999.88 to 999.95 windows per kcycle), because a bank's round robin
  let later requests pass one that had just missed its pointer. Each bank now
  grants its oldest request.
- Aging at an interval of 2. The sweep visited the 256 entries of one bank in a
  row and left that bank half of its cycles, the mean load of lookups (999.30
  to 999.97). The sweep now visits the banks in turn, and an interval below 2
  is taken as 2.
- Floods whose lists differ in length from window to window ran at 670.5 to
  778.9 copies per kcycle, because the list read-ahead guessed each walk's
  length. The replicate unit now reads lists into three word buffers and
  guesses nothing.
- A flood window that leaves no copy made the next copy wait a whole copy time
  (754.2 against 780.5). The copy queue now has a third entry, and tunnel
  copies have two entry registers of their own.

Line rate is stated for keys within a limit that the plan derives and the
Interface specification gives (no bank more than 24 lookups in any 16
`clk_tbl` cycles, nor more than one per cycle over a longer span). Random keys
stay within it. The burst part of `line_rate` sends traffic at that limit and
holds 1,000 windows per kcycle on eight key draws. Bursts of four or more
windows a bank exceed the limit and stall a lane on some draws. The wait of a
lookup in the lane for one of its two tags is measured, not bounded by
derivation (`signoff/pending`, row `store_sizing`). All twelve testbench runs
pass.

The lane (run lane-16) has twenty scan chains of 1,060 or 1,061 flops, since
sixteen were over the limit of 1,200, and 50,160 cells against the 39,000 that
the size check allows (26,000 planned). Its constraints now take the
`clk_tbl` arrivals that the top's trees give, which mends flat hold inside the
lanes. Its whole sign-off run at 4053124 passes 26 checks, with setup +84.6 ps
and hold +2.0 ps, and ends SIGNOFF FAIL on the record check alone besides its
open size, because the run's new figures were not yet in `runs/signoff.csv`. A
partial run at 41fcc47 with `--record` wrote the figures that moved (a run
with `--record` writes them and does not compare them); the exceptions
figures (40 excepted endpoints, recorded as 32) were not renewed. The flow's DRC deck on the whole lane finds only rules that stock
blocks break.

The top's own cells are 41,640 against 24,000 (16,000 planned). Its whole
sign-off run on top-47 at 3e35ad6 (125 minutes on twelve cores) passes 26
checks, slack (setup +22.2 ps at SS, hold +0.8 ps at FF), electrical, clocks,
routing, DRC on the sampled windows, LVS, equivalence, gate-level runs,
coverage, mutants and IR drop among them, and ends SIGNOFF OPEN on its size,
the die-area goal and the levels check, which follows the lane. A later
testbench part (da00df8) catches one of its four surviving mutants: partial
runs at f74de6a on the present testbench pass bench, coverage and the
gate-level runs, and mutants with 29 of 30 and 18 of 20 caught. Flat timing
now passes hold at FF and in shift mode, and misses setup at SS by 16.3 ps at
lane ingress ends and 19.4 ps at a `clk_mnt` reset synchronizer. The clock
insertion, skew and crossing skew targets are missed. The table channels are
30 um wide against 12 um, so the die misses its area goal. The plan designs
four RTL changes for 12 um, and their third review leaves two blocking rows.
None is made. `runs/` records each run.

![Routed top, run top-47](doc/images/hpe_top_routed.png)

## Targets and results

Figures name the commit and the run that made them. Timing figures of the top
are the flow's own reports at the stage named, unless the row names a sign-off
run.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Copy rate, workload run | at least 800 copies per kcycle, from 16-member lists, from lists that leave one copy per window, from lists with the source among four members of a word and from lists of different lengths in turn; 780.5 with a window that leaves no copy in each round of three | 800.0 in every part with 10-beat copies (16-member lists, one-member lists, two-member lists that hold the source, the source among four members of the first word, four tunnels, lists of three copies and of one copy in the orders AB, AAB and ABB), 1,000.0 with 8-beat copies, 780.5 in the rounds with a copyless window; 8 of 140 other bench seeds leave a one-copy part at 789.5 to 797.1 | 4053124, `tb/run_bench.sh`; 3e35ad6 and 4053124, the whole sign-off runs on top-47 and lane-16 (bench check) | met for the run's own order; the seed gaps listed (`bench_one_copy_seeds`) |
| Window rate, line-rate run | at least 1,000 windows per kcycle and at most 8 cycles between accepted windows, for keys within the stated limit, at any aging interval | 1,000.00 and at most 8 cycles in each part: random keys (key sequence 33 and 100 others), bursts of three windows a bank (24 lookups in 12 cycles, draws 1 to 8), and random keys with the sweep at intervals 1 and 2 (sequences 33 and 1 to 4) | 3e35ad6, `tb/run_bench.sh` and the sweeps of `runs/fault_pass_4.rst`; 3e35ad6, the whole top sign-off run on top-47 (bench check) | met within the key limit; bursts of four or more windows a bank stall a lane on 1 to 3 of 8 draws |
| Coverage | 90% of lines and branches | 98.57% lines, 98.83% branches (the lane alone 98.01%, 98.66%) | 3e35ad6, whole top sign-off run on top-47; 41fcc47, lane partial run | met |
| Mutants | 26 of 30, 14 of 20 in control | lane: 90% of 30, 18 of 20 in control, five survivors; top: 96.7% of 30, 18 of 20 in control, three survivors (17 of 20 in the whole run, before the flood run's new part caught survivor 105); reasons for each survivor in `signoff/pending` | f74de6a, top partial run on the present testbench; 3e35ad6, whole top sign-off run on top-47; 41fcc47, lane partial run | met, survivors listed |
| Lookup round trip | at most 7 `clk_tbl` cycles | 5 on every lane | 98b34de, `checks-round-trip` | met |
| Lane setup, func, SS | 0 ps | +84.6 ps | 4053124, whole lane sign-off run on lane-16 | met |
| Lane hold, func, FF | 0 ps | +2.0 ps | 4053124, whole lane sign-off run on lane-16 | met |
| Lane port skew | 47.1 ps | 11.0 ps (16 of 16 clock items) | 4053124, whole lane sign-off run on lane-16 | met |
| Lane die area | at most 14,476 um2 | 14,475.7 um2 (169.128 x 85.590 um, frozen) | d9c0d58, run lane-11 (the same since) | met |
| Lane router violations, overflow | 0 | 0, 0 | 4053124, run lane-16 | met |
| Lane outline | near 2:1 at 58%, judged at the floorplan | 1.98; 76.2% placed, 87% routed (the flow's cell area), with eleven store slots in the outline frozen for nine | 4053124, run lane-16, `check-lane-floorplan` | open: the store's eleven slots in the frozen outline |
| Instances | about 26,000 per lane and 16,000 at the top (the size check allows 39,000 and 24,000) | 50,160 per lane, 41,640 of the top's own, after synthesis (sign-off's count, buffers and ties aside) | 4053124 and 3e35ad6, runs lane-16 and top-47, size check | open |
| Lane DRC, whole lane | no class of error beyond a stock block's | all five parts of the deck end, and none finds a marker beyond the rules that sign-off counts as stock (17,908 stock markers, 9,610 of them V2.M3.AUX.2); sign-off's sampled DRC passes | 4053124, run lane-16, `make lane-drc`; whole lane sign-off run | met |
| Lane routing layers | M1 to M6 | M1 to M6 | 98b34de, run lane-16, `checks-layout` | met |
| SLVT share | at most 35% of cells | 5.2% of 672,237 cells in the block | 98b34de, runs top-47 and lane-16, `checks-layout` | met |
| Scan chains | at most 1,200 flops | lane: twenty chains of 1,060 or 1,061 flops; every chain of both levels shifts its pattern through (170 at the top, up to 1,061 flops) | 910130e, run lane-16, `check-lane-floorplan`; 98b34de, `checks-scan` | met |
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels; at 12 um the column's wires fill its tracks (`runs/top_floorplan_2.rst`) | 0ed104b, run top-13, `checks-layout` (the same since) | open; the plan designs four RTL changes, none made or laid out, and their third review leaves two blocking rows (Design review, section Third review of the table column changes) |
| Top die area | at most 198,700 um2 | 226,209 um2 (285.552 x 792.180 um) | b37ffbf, run top-25 (the same since) | open, follows the channels |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | b37ffbf, run top-25 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 98b34de, run top-47, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short | 4053124, run top-47 | met |
| Top detailed route | 0 violations | 0 in the router's count, after the ECO, the reroute and the repair stage too | 4053124, run top-47 | met in the router's count (see the routing check) |
| Top setup, the flow's timer | 0 ps | +23.2 ps at SS, hold +6.3 ps at FF, at the end | 4053124, run top-47 | met |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 820.6 ps (clk_core, at a scan lockup latch of the top; 800 to 807 ps in the lanes), clk_tbl 853.8 ps, clk_mnt 790.0 ps | 98b34de, sign-off views of top-47 with lane-16, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | clk_core skew 527.0 ps at SS to the generator's scan lockup latch on the root, clk_tbl 135.6 ps; crossing skew 484.9 ps on the scan link from a clk_mnt lockup latch to a divider | 98b34de, sign-off views of top-47 with lane-16, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -16.3 ps at SS at 341 lane ingress ends fed from the `rx` ports and -19.4 ps at a clk_mnt reset synchronizer; func hold at FF +2.1 ps and shift mode at both corners pass (top-46 with lane-15: hold -8.1 ps) | 98b34de, sign-off views of top-47 with lane-16, `checks-flat-timing` | hold met; setup open |
| Static IR drop, top | 2% per rail | 0.80% (estimate: SRAMs as their views state), 154.7 mW on the workload at TT | 3e35ad6, whole top sign-off run on top-47 | met (estimate) |
| Top sign-off timing | 0 ps | every slack item passes: setup +22.2 ps at SS, hold +0.8 ps at FF | 3e35ad6, whole top sign-off run on top-47 | met |
| Top slew and port buffers | 320 ps at SS; a buffer at each switching port | every electrical item passes | 3e35ad6, whole top sign-off run on top-47 | met |
| Top port skew and clock slew (`clocks`) | 47.1 ps func, 250 ps shift; 60 ps clock slew at TT | every clocks item passes (port skew 38.1 ps, clock slew 58.4 ps) | 3e35ad6, whole top sign-off run on top-47 | met |
| Top DRC | 0 | sign-off's DRC on 464 of 2,320 windows marks nothing beyond the rules that stock blocks break; the deck's M3 section on the whole die finds no marker | 3e35ad6, whole top sign-off run on top-47; 4053124, the M3 section on top-47 | met on the sampled windows |
| Top LVS | no short or open | none | 3e35ad6, whole top sign-off run on top-47 | met |
| Top routing check | no marker, short or open | none; every routing item passes | 3e35ad6, whole top sign-off run on top-47 | met |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF FAIL on lane-16 on its record check alone, 26 checks pass, size open, and its figures since recorded by partial runs; top: SIGNOFF OPEN on top-47, 26 checks pass, open on its size, the die-area goal and the levels check that follows the lane | 4053124, whole lane sign-off run on lane-16; 41fcc47, lane partial run with `--record`; 3e35ad6, whole top sign-off run on top-47 (`runs/fault_pass_4.rst`) | open at both levels |

What is closed: the specification, model and testbench, with the four rate
faults of the latest pass mended and each held by a testbench part, the
throughput goals of the testbench's runs within the stated key limit, the RTL
at full size, the lane from RTL to GDS with every check of its whole run but
its record (since renewed) and its size, the flow's DRC deck on the whole lane,
the scan chain limit at both levels, flat hold, the top's floorplan, placement,
clock trees and routes at 30 um channels, and every check of the top's whole
run on top-47 but size, die area and levels. The scan flush of both levels and
the landing check pass as well. What is open: both levels' instance counts,
the lane's utilization against the specification, the top's channel width and
die area (the RTL changes for 12 um are designed, with two blocking rows in
their third review, and not made), the clock insertion, skew and crossing skew
through the hierarchy, flat setup at SS, line rate beyond the key limit
(bursts of four or more windows a bank), the wait of a lookup for a tag, which
only runs measure, a lane whole run that passes its record check (its exceptions figures are not yet recorded), and the
hand-off views of the present layouts, which were not made again.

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
