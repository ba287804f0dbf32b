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

**Status: not signed off.** The RTL is frozen, with two changes since the
freeze, each with its reason in its commit: the assertions wait for their
reset, and the clock dividers load from a registered full reset. The testbench,
coverage and mutant checks pass, and both throughput goals are met exactly. The
lane is routed to GDS with its hand-off views, and its recorded whole sign-off
run (run again at commit daeca18) ends SIGNOFF OPEN on one item of `clocks`
(port skew of the first reset register, 59.7 ps against 47.1 ps), which stands
in `signoff/pending`. The top's table channels are 30 um wide, against the
plan's limit of 12 um. The plan now gives the changes for 12 um, two of them
to the RTL and not yet made (`runs/top_floorplan_2.rst`). The top now routes
to 0 router violations (run top-18):
the lane's abstract draws its pin edges as the lane's metal is, the ECO routes
its repairs to the end, and the grid's nested via arrays are removed. The
whole sign-off run of the top on run top-18 was stopped at landing before its
routing check ended (record "Whole sign-off run of the top on run
top-18"): LVS, parasitics, IR drop and 16 more checks pass; DRC failed on V5
spacing at the lanes' pins, with its open item taken out before the run on
the expectation that a clean route passes it; the constraint audit ran out
of time; slack (setup -36.9 ps at SS and hold -0.5 ps at FF at the lanes'
ingress pins), clocks and electrical (22 slew pins) are open; and the
routing check had found end-of-line keep-out markers at the lanes' pins. The
complete, recorded run on run top-13 ended SIGNOFF OPEN. The flow has moved
on to run top-19, which draws the lanes' V4 and V5 cuts in the abstract and
sizes the scan_mode buffers; it routes to 0 and has had no sign-off run.
`runs/` records each run.

![Routed top, run top-18, with no router violation left](doc/images/hpe_top_routed.png)

## Targets and results

Figures name the commit and the run that made them. Timing figures of the top
are the flow's own reports at the stage named, unless the row names a sign-off
run.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Copy rate, workload run | at least 800 copies per kcycle | 800 | 9b91f3b, whole lane sign-off run (`runs/signoff.csv`) | met |
| Window rate, line-rate run | at least 1,000 windows per kcycle | 1,000 | 9b91f3b, whole lane sign-off run | met |
| Coverage | 90% of lines and branches | 98.87% lines, 95.88% branches | 7d1d82f, coverage check `rtlfix-top` | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | 7d1d82f, mutant check `rtlfix-top` | met, five survivors listed |
| Lookup round trip | at most 7 `clk_tbl` cycles | 5 on every lane | 79f5380, `checks-round-trip` | met |
| Lane setup, func, SS | 0 ps | +10.8 ps | 9b91f3b, whole lane sign-off run on lane-8 | met |
| Lane hold, func, FF | 0 ps | +3.3 ps | 9b91f3b, whole lane sign-off run on lane-8 | met |
| Lane port skew | 47.1 ps | 59.7 ps (first reset register) | daeca18, whole lane sign-off run on lane-8 (`runs/signoff_lane_2.rst`) | open |
| Lane router violations, overflow | 0 | 0, 0 | 296153f, run lane-8 | met |
| Lane outline | near 2:1 at 58% | 169.128 x 85.590 um, 1.97; 58.0% at floorplan, 68.4% routed | 296153f, run lane-8, `check-lane-floorplan` | utilization open |
| Lane routing layers | M1 to M6 | M1 to M6 | run lane-8, `checks-layout` | met |
| SLVT share | at most 35% of cells | 4.0% of 554,007 cells in the block (lane 0.8%) | 0ed104b, run top-13, `checks-layout` | met |
| Scan chains | at most 1,200 flops | 1,044 (lane), 999 (top); every chain of both levels shifts its pattern through | runs lane-8 and top-13, `checks-scan` | met |
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels | 0ed104b, run top-13, `checks-layout` | open, plan change written, RTL change not made |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | 225be49, run top-10 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 0ed104b, run top-13, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short | 0d534d9, run top-18 (the same in top-19) | met |
| Top detailed route | 0 violations | 0 in the router's count, after the ECO's 1,404 hold buffers too; 305 on run top-15 | 0d534d9, run top-18; 72308b5, run top-19 | met in the router's count (see the routing check) |
| Top setup at global route, the flow's timer | 0 ps | -80.6 ps, TNS -6,453 ps (the flow's timer and sign-off's differ at the ports, `runs/top_route_5.rst`) | 0d534d9, run top-18 | open |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 833.1 ps, 899.0 ps (clk_tbl), 806.6 ps (clk_mnt) | 0ed104b, run top-13, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | skew 567.7 ps (clk_core at the generator), 151.2 ps (clk_tbl); crossing skew 575.4 ps at the generator, up to 107.5 ps in the lanes | 0ed104b, run top-13, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -40.2 ps at SS, hold -9.1 ps at FF; shift setup -53.1 ps at SS | 0ed104b, run top-13, `checks-flat-timing` | open |
| Static IR drop, top | 2% per rail | 0.41% VDD, 0.59% VSS (estimate: SRAMs as their views state) | 0d534d9, whole sign-off run on top-18 (the same on top-13) | met (estimate) |
| Top sign-off timing, func | 0 ps | setup -36.9 ps at SS (rx0_tvalid, 32 endpoints), hold -0.5 ps at FF (rx2_tvalid, 3 endpoints); no window meets both at the rx_tvalid pins | 0d534d9, whole sign-off run on top-18 | open |
| Top DRC | 0 | 351 V5 spacing and 3 M3 corner spacing faults on 464 of 2,320 windows, those shown at the lanes' east pins; run top-19: no top V5 cut within 33 nm of a lane's (a separation check of our own, not the deck) | 0d534d9, whole sign-off run on top-18; 72308b5, run top-19 | open |
| Top LVS | no short or open | none | 0d534d9, whole sign-off run on top-18 | met |
| Top routing check | no marker, short or open | end-of-line keep-out markers at every lane pin on M4 and M6 (434 a lane on the west edges in the first strip reported), which the router does not count; run top-13: 1,091 markers, 282 shorts, 1 open net | 0d534d9, whole sign-off run on top-18, stopped before the check ended | open |
| Top slew | 320 ps at SS | 22 pins over, worst 446 ps, 19 of them on the scan_mode net; 3 pins at 325.6 ps with the scan_mode buffers sized | 0d534d9, whole sign-off run on top-18; partial run on X1 (`runs/top_route_5.rst`) | open |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF OPEN (port skew); top: the whole run on top-18 was stopped before its routing, levels and record checks, with DRC failed and the constraint audit out of time; the complete run on top-13 ended SIGNOFF OPEN | daeca18, lane-8 (`runs/signoff_lane_2.rst`); 0d534d9, top-18 (`runs/signoff_top_4.rst`); 0ed104b, top-13 (`runs/signoff_top_3.rst`) | open |

What is closed: the specification, model and testbench, the RTL at full size
with its freeze, the lane from RTL to GDS and views with its recorded whole
sign-off run, the top's floorplan, placement, clock trees and global route at
30 um channels, its detailed route to no router violation with its LVS and
extraction, the top's GDS with a complete, recorded whole sign-off run on run
top-13, the scan flush of both levels, and the landing check. What is open:
the top's channel width against the plan, the lanes' pin edges (V5 spacing
at the pins, mended in the flow on run top-19 but not yet judged by the
deck, and end-of-line keep-out markers, for which an abstract change is
written but not run), the top's port timing, which needs the clock
insertion, skew and crossing skew brought to their budgets, the slew of one
hold buffer's net, flat timing, the lane's port skew and routed utilization
above 58%, and a complete whole sign-off run on the flow's present layout
(run top-19). Our own checks (flat timing, clock trees, crossing skew, top
floorplan) were last run on run top-13.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/`, `top/` |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `tests/cases/` | hand-worked windows with their expected copies; `tests/unit/` unit benches |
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
- OpenROAD (pictures), KLayout (GDS merge, and the lane abstract's pin edges),
  Verilator 5, Python 3 and GNU make,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock comparison, testbench, coverage and mutants, the lane flow through placement with its floorplan, scan and equivalence checks, and the early sign-off of both levels (`.ci/run` installs what it uses and calls it) |
| `tb/run_bench.sh [test ...]` | builds and runs the testbench alone |
| `make lane`, `make top` | each level from RTL to GDS, the lane with its views |
| `make views` | the hand-off views of both levels with their checks (`doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the checks of our own |
| `make checks` | the checks of our own (`doc/checks.rst`) |

`build/` is created by the flow. It is not part of the repository.

The landing check passed from a clean clone of commit 6585063 in 1,609 s
(27 minutes, on four cores beside a whole sign-off run), over the aim of 20
minutes. Most of it is the mutant check and the two early sign-off runs.
The commits after it change records, documents, the open items and the top's
sign-off patience, which the landing check reads only through the early
sign-off run.
