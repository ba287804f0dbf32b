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
named in its commit. The latest changes mend four faults seen at the ports: a table
reset as a lane starts a command hung the lane, random keys at line rate left
999.82 windows per kcycle, floods that leave one copy per window ran at 509.6
copies per kcycle, and the design's assertions fired in shift mode. All twelve
testbench runs pass on them, with one-copy floods at 800.0 and random-key line
rate at 1,000.00 (`runs/fault_pass.rst`).

The lane and the top were laid out again with these changes (runs lane-11 and
top-37). The lane's pins are now frozen with its outline, since the pin placer
moved them with the netlist and the top's global route then overflowed. The
window store's ninth slot makes the lane 43,981 cells against the 39,000 that
the size check allows (26,000 planned), so the lane's whole sign-off run
cannot pass it. The top's own cells are 41,387 against 24,000 (16,000 planned).
Both misses stand in `signoff/pending`.

The lane's whole sign-off run on lane-11 passes slack (setup +48.7 ps at SS,
hold +1.0 ps at FF), electrical, clocks, DRC on its sampled windows, LVS,
equivalence, the testbench, coverage and mutants, 25 checks in all. It ends
SIGNOFF FAIL on the gate-level reset_table run from a random start, which the
RTL fails from that start too, with the cause not yet traced, and its size
is open. The flow's DRC deck on the whole lane finds no M3 marker, so the M3
corner fault inside lane-10 is gone with the new route, and four of its five
parts find nothing beyond the rules that stock blocks break. The part for V1
and V2 had not ended after 100 minutes.

Run top-37 routes to no router violation and no gcell edge short. Its partial
sign-off run passes every electrical item and fails four slack items: setup at
an egress output and a lane pin, and hold at FF on one scan link in both
modes. A new stage repairs the rerouted top on its extracted wires. On top-38
it mended the egress output and the hold, but its hold repair put buffers back on the lanes'
ingress paths, which then missed setup by 13.1 ps. Without the margin at the
ports (top-39) every slack item passes but one: setup misses by 8.9 ps at
u_lane5's tx_tready pin, where the repair changed nothing. The deck's
M3 section finds 10 corner faults over the whole die of top-37, all where the
top's M3 meets a lane's own M3 in the lane's pin fringe, and sign-off's DRC on
a fifth of the windows marks 6 of them. The routing check's checker leaves
298 markers after the reroute stage.

The table channels are 30 um wide against 12 um, so the die misses its area
goal. The plan designs four RTL changes for 12 um, and their third review,
which counts tracks by the kit's spacing rules, leaves two blocking rows. None
is made. The top has had no whole sign-off run since top-18. `runs/` records
each run.

![Routed top, run top-39](doc/images/hpe_top_routed.png)

## Targets and results

Figures name the commit and the run that made them. Timing figures of the top
are the flow's own reports at the stage named, unless the row names a sign-off
run.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Copy rate, workload run | at least 800 copies per kcycle, from 16-member lists and from lists that leave one copy per window | 800.0 from 16-member lists, 800.0 from one-member lists and 800.0 from two-member lists that hold the source | d9c0d58, `tb/run_bench.sh`; the lane's whole sign-off run on lane-11 (bench check, `runs/fault_pass.rst`) | met |
| Window rate, line-rate run | at least 1,000 windows per kcycle with keys drawn at random from 256 flows, and at most 8 cycles between accepted windows | 1,000.00, at most 8 cycles on every lane | d9c0d58, `tb/run_bench.sh`; the lane's whole sign-off run on lane-11 | met |
| Coverage | 90% of lines and branches | 98.96% lines, 99.38% branches | 313a861, landing check; passes also in the whole lane sign-off run on lane-11 (d9c0d58) | met |
| Mutants | 26 of 30, 14 of 20 in control | lane: 29 of 31 caught (1 hung, 1 equivalent), 16 of 20 in control, four survivors listed; top: 29 of 30, 16 of 20 in control, five survivors listed | d9c0d58, whole lane sign-off run on lane-11; 313a861, the top's mutant check in the landing check | met, survivors listed |
| Lookup round trip | at most 7 `clk_tbl` cycles | 5 on every lane | 2126c5c, `checks-round-trip` | met |
| Lane setup, func, SS | 0 ps | +48.7 ps | d9c0d58, whole lane sign-off run on lane-11 (`runs/fault_pass.rst`) | met |
| Lane hold, func, FF | 0 ps | +1.0 ps | d9c0d58, whole lane sign-off run on lane-11 | met |
| Lane port skew | 47.1 ps | within it (16 of 16 clock items) | d9c0d58, whole lane sign-off run on lane-11 | met |
| Lane die area | at most 14,476 um2 | 14,475.7 um2 (169.128 x 85.590 um, frozen) | d9c0d58, run lane-11 | met |
| Lane router violations, overflow | 0 | 0, 0 | d9c0d58, run lane-11 | met |
| Lane outline | near 2:1 at 58%, judged at the floorplan | 1.98; 63.4% at the floorplan, 66.5% placed, 74% routed (the flow's cell area) | d9c0d58, run lane-11, `check-lane-floorplan` | open: the store's ninth slot in the frozen outline |
| Instances | about 26,000 per lane and 16,000 at the top (the size check allows 39,000 and 24,000) | 43,981 per lane, 41,387 of the top's own, after synthesis (sign-off's count, buffers and ties aside) | d9c0d58, runs lane-11 and top-37, size check | open |
| Lane DRC, whole lane | no class of error beyond a stock block's | no marker beyond the rules that sign-off counts as stock in four of the deck's five parts (V0 to M2, M3, V3 to M4, M5 to M6), so the M3.S.6 fault inside lane-10 is gone; the V1 to V2 part had not ended after 100 minutes | f4dafd9, run lane-11, `make lane-drc` | open until the last part ends |
| Lane routing layers | M1 to M6 | M1 to M6 | 2126c5c, run lane-9, `checks-layout` | met |
| SLVT share | at most 35% of cells | 3.8% of 526,561 cells in the block | 2126c5c, runs top-22 and lane-9, `checks-layout` | met |
| Scan chains | at most 1,200 flops | 1,066 (lane), 1,000 (top); every chain of both levels shifts its pattern through | 2126c5c, runs lane-9 and top-22, `checks-scan` | met |
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels; at 12 um the column's wires fill its tracks (`runs/top_floorplan_2.rst`) | 0ed104b, run top-13, `checks-layout` (the same since) | open; the plan designs four RTL changes, none made or laid out, and their third review leaves two blocking rows (Design review, section Third review of the table column changes) |
| Top die area | at most 198,700 um2 | 226,209 um2 (285.552 x 792.180 um) | b37ffbf, run top-25 | open, follows the channels |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | b37ffbf, run top-25 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 2126c5c, run top-23, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short (184 on run P2, whose lane pins the pin placer had moved) | d9c0d58, run top-37 | met |
| Top detailed route | 0 violations | 0 in the router's count, after the ECO and the reroute stage too | d9c0d58, run top-37 | met in the router's count (see the routing check) |
| Top setup, the flow's timer | 0 ps | -49.9 ps at the end (TNS -243.3 ps) at u_lane5's egress pins, hold +7.0 ps at FF (top-37 before the repair stage: -98.9 ps, -13.8 ps); the flow's timer reads the egress outputs worse than sign-off's | bb5f6ee, run top-39 | see the sign-off rows |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 784.0 ps (clk_core, at a reset register of the top; 755 to 760 ps in the lanes); 788.3 ps on top-34 | d9c0d58, sign-off views of top-37 with lane-11, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | clk_core skew 497.7 ps at SS to the generator's scan lockup latch on the root, clk_tbl 142.1 ps; crossing skew 451.1 ps on the scan link from a clk_mnt lockup latch to a divider | d9c0d58, sign-off views of top-37 with lane-11, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -65.9 ps at SS at an egress output, hold -11.4 ps at FF on a scan link; shift setup -1,719.5 ps at two scan inputs inside lane 1 (not traced), hold -11.4 ps at FF | d9c0d58, sign-off views of top-37 with lane-11, `checks-flat-timing` | open |
| Static IR drop, top | 2% per rail | 0.41% VDD, 0.59% VSS (estimate: SRAMs as their views state) | 0d534d9, whole sign-off run on top-18 | met (estimate), not run since |
| Top sign-off timing | 0 ps | top-39: 35 of 36 slack items pass; setup -8.9 ps at SS at the lane pin u_lane5/tx_tready (6 endpoints), hold +6.9 ps at FF; top-38: -13.1 ps at 49 ingress pins; top-37: four items fail (-18.5 ps at an egress output, -8.9 ps, hold -11.5 ps at FF in both modes); top-34: every item passed | bb5f6ee, partial sign-off run on top-39; 7415238, on top-38; d9c0d58, on top-37 (`runs/fault_pass.rst`) | open |
| Top slew and port buffers | 320 ps at SS; a buffer at each switching port | every electrical item passes on top-37, top-38 and top-39 | bb5f6ee, partial sign-off run on top-39 | met |
| Top port skew and clock slew (`clocks`) | 47.1 ps func, 250 ps shift; 60 ps clock slew at TT | every clocks item passed on top-32; not run to its end on top-37 to top-39 | a5f2240, partial sign-off run on top-32 | open on the present layout |
| Top DRC | 0 | 10 M3 corner faults (M3.S.6) over the whole die of top-37 by the deck's M3 section, all within 0.1 um inside a lane's east edge where the top's M3 meets the lane's own; none inside a lane; sign-off's DRC on 464 of 2,320 windows marks 6 of them and nothing else beyond the rules that stock blocks break | d9c0d58, run top-37, sign-off DRC run and the deck's M3 section as our own check | open |
| Top LVS | no short or open | none | 0d534d9, whole sign-off run on top-18 | met, not run since |
| Top routing check | no marker, short or open | 298 markers on 136 nets by the routing check's checker, run as our own check after the reroute stage (239 on top-34) | d9c0d58, run top-37 | open |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF FAIL on lane-11 (gatesim on reset_table from a random start; size open); top: no whole run since top-18, whose run was stopped; the partial run on top-37 fails 4 of 36 slack items | d9c0d58, whole lane sign-off run on lane-11, partial runs on top-37; 0d534d9, top-18 (`runs/signoff_top_4.rst`) | open at both levels |

What is closed: the specification, model and testbench, with the four RTL
faults of the latest pass mended and each held by a testbench case, the
throughput goals with random keys and one-copy floods, the RTL at full size,
the lane from RTL to GDS and views with its slack, clocks, DRC on sampled
windows, LVS, equivalence, coverage and mutants passing in its whole run, the
lane's own M3 wiring on the whole lane, the top's floorplan, placement, clock
trees and routes at 30 um channels to no router violation and no gcell edge
short, the top's slew and port buffers, the scan flush of both levels, and the
landing check. What is open: both levels' instance counts against the
specification, the lane's gate-level reset_table run from a random start and
its utilization, the top's sign-off timing (8.9 ps of setup at one lane pin), the top's channel width and die
area (the RTL changes for 12 um are designed, with two blocking rows in their
third review, and not made), the M3 corner faults in the lanes' pin fringe,
the markers of the routing check's checker, the clock insertion, skew and
crossing skew through the hierarchy, flat timing, and a whole sign-off run of
the top.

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
clean clone of commit 313a861 it passed in 1,422 s (24 minutes) with the
default CI_CORES=8, beside the last 13 minutes of the lane's whole sign-off run,
two partial runs of the top and a DRC run, over the aim of 20 minutes; its mutant
run took 1,339 s. The testbench's cases for four RTL faults added 18% to its
simulated cycles. From a clean clone of commit 6e3e2a0 it passed in 1,295 s
with only its own jobs on the machine, still over the aim; its mutant run took
1,215 s. It took 1,118 s on commit da9cb53 and 1,462 s on 09623a3.
