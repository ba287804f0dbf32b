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

**Status: the lane is signed off; the top is not.** The RTL is frozen, with
four changes since the freeze, each with its reason in its commit: the
assertions wait for their reset, the clock dividers load from a registered
full reset, the lane's ports land on registers (the top's sign-off timing at
the lanes' ingress pins), and the maintenance engine holds its message fields
while in reset (a failing testbench run). Eleven of the twelve testbench runs
pass. The workload run fails, because floods that leave one copy per window
reach 509.6 copies per kcycle against 800. The line rate is met exactly.

The lane's whole sign-off run on run lane-10, at the frozen outline of
169.128 x 85.590 um, ends SIGNOFF PASS with 27 checks: setup +57.2 ps at SS,
hold +2.8 ps at FF, die 14,475.7 um2 (`runs/signoff_lane_4.rst`).

The top routes to 0 router violations (run top-34). Partial sign-off runs
pass every item of the slack, electrical and clocks checks: slack and
electrical on run top-34 (setup +1.6 ps at SS, hold
+1.2 ps at FF), and clocks on run top-32, where the clock-pin slew at TT that
stayed open since top-22 now passes. The lanes' ingress pins, which missed
setup by 10.0 ps on top-30, carried hold cells that the repairs before the
route had added against estimated clock arrivals. The ECO now trims them on
the routed top while each pin keeps 10 ps of hold, and gives a clock pin far
along its leaf a buffer of its own (`runs/top_hold_trim.rst`). A reroute
stage routes the nets that the routing check's checker marks again, which
leaves 239 markers on top-34; the flow's router counts none of them. The
deck's DRC, on a fifth of the windows, finds 4 M3 corner faults on top-33:
three where the top's M3 enters the lanes' pin fringe and one between two of
a lane's own vias. Closing M3 over the lanes (run top-35) cost the ingress
window and was taken back; run top-36 rebuilds top-34 from the committed
flow, with the same reports at every stage. The
table channels are 30 um wide against 12 um, so the die misses its area goal.
The plan designs four RTL changes for 12 um, and their third review, which
counts tracks by the kit's spacing rules, leaves two blocking rows. None is
made. The top has had no whole sign-off run since top-18. `runs/` records
each run.

![Routed top, run top-34, with no router violation left](doc/images/hpe_top_routed.png)

## Targets and results

Figures name the commit and the run that made them. Timing figures of the top
are the flow's own reports at the stage named, unless the row names a sign-off
run.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Copy rate, workload run | at least 800 copies per kcycle, from 16-member lists and from lists that leave one copy per window | 800.0 from 16-member lists; 509.6 from one-member lists and 509.6 from two-member lists that hold the source | 25c03b4, `tb/run_bench.sh` and the sign-off command's bench check (`runs/bench_faults.rst`) | open |
| Window rate, line-rate run | at least 1,000 windows per kcycle with keys drawn at random from 256 flows, and at most 8 cycles between accepted windows | 1,000.00, at most 8 cycles on every lane | 25c03b4, `tb/run_bench.sh` and the sign-off command's bench check | met |
| Coverage | 90% of lines and branches | 99.05% lines, 99.10% branches | b37ffbf, landing check | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 (top); 30 of 30, 18 of 20 (lane) | b37ffbf, landing check, and ae21b5e, top's mutant check; 0db61ef, lane's mutant check (`runs/bench_resets.rst`) | met, survivors listed |
| Lookup round trip | at most 7 `clk_tbl` cycles | 5 on every lane | 2126c5c, `checks-round-trip` | met |
| Lane setup, func, SS | 0 ps | +57.2 ps | 2545681, whole lane sign-off run on lane-10 (`runs/signoff_lane_4.rst`) | met |
| Lane hold, func, FF | 0 ps | +2.8 ps | 2545681, whole lane sign-off run on lane-10 | met |
| Lane port skew | 47.1 ps | within it (16 of 16 clock items) | 2545681, whole lane sign-off run on lane-10 | met |
| Lane die area | at most 14,476 um2 | 14,475.7 um2 (169.128 x 85.590 um) | 2545681, whole lane sign-off run on lane-10 | met |
| Lane router violations, overflow | 0 | 0, 0 | 1cadb99, run lane-10 | met |
| Lane outline | near 2:1 at 58%, judged at the floorplan | 1.98; 58.9% at the floorplan, 61.9% placed, 67.7% routed (the flow's cell area) | 1cadb99, run lane-10, `check-lane-floorplan`; `runs/lane_utilization.rst` | met at the floorplan, routed figure open |
| Lane routing layers | M1 to M6 | M1 to M6 | 2126c5c, run lane-9, `checks-layout` | met |
| SLVT share | at most 35% of cells | 3.8% of 526,561 cells in the block | 2126c5c, runs top-22 and lane-9, `checks-layout` | met |
| Scan chains | at most 1,200 flops | 1,066 (lane), 1,000 (top); every chain of both levels shifts its pattern through | 2126c5c, runs lane-9 and top-22, `checks-scan` | met |
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels; at 12 um the column's wires fill its tracks (`runs/top_floorplan_2.rst`) | 0ed104b, run top-13, `checks-layout` (the same since) | open; the plan designs four RTL changes, none made or laid out, and their third review leaves two blocking rows (Design review, section Third review of the table column changes) |
| Top die area | at most 198,700 um2 | 226,209 um2 (285.552 x 792.180 um) | b37ffbf, run top-25 | open, follows the channels |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | b37ffbf, run top-25 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 2126c5c, run top-23, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short | b37ffbf, run top-25 | met |
| Top detailed route | 0 violations | 0 in the router's count, after the ECO and the reroute stage too | 368e7ca, run top-34 | met in the router's count (see the routing check) |
| Top setup, the flow's timer | 0 ps | -37.1 ps at the end (TNS -1,129.1 ps) at the egress outputs, hold +8.7 ps at FF; the lanes' ingress pins +14.6 ps; the flow's timer reads the egress outputs about 52 ps worse than sign-off's (top-27) and the ingress pins up to 7 ps better (top-32) | 368e7ca, run top-34 | see the sign-off rows |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 788.3 ps (clk_core, at a reset register of the top; 757 to 766 ps in the lanes), 771.0 ps (clk_tbl, at an SRAM), 745.5 ps (clk_mnt); 800.9, 796.7 and 756.8 ps on top-28 | 368e7ca, sign-off views of top-34 with lane-10, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | clk_core skew 550.0 ps at SS to the generator's scan lockup latch on the root, clk_tbl 118.2 ps at an SRAM; crossing skew 494.5 ps on the scan link from a clk_mnt lockup latch to a divider | 368e7ca, sign-off views of top-34 with lane-10, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -32.2 ps at SS at a lane's ingress register and -44.3 ps at a clk_mnt reset synchronizer, hold -7.9 ps at FF; shift setup met at SS, hold -11.2 ps at FF (top-28: -74.3, -12.4 and -15.0 ps) | 368e7ca, sign-off views of top-34 with lane-10, `checks-flat-timing` | open |
| Static IR drop, top | 2% per rail | 0.41% VDD, 0.59% VSS (estimate: SRAMs as their views state) | 0d534d9, whole sign-off run on top-18 | met (estimate), not run since |
| Top sign-off timing | 0 ps | top-34: every slack item passes, setup +1.6 ps at SS (a reset port into a clk_mnt synchronizer; +12.4 ps at the lanes' ingress pins), hold +1.2 ps at FF; top-32: +0.1 ps and +7.6 ps; top-33: -5.4 ps and -1.6 ps; top-30: -10.0 ps at the lanes' ingress pins | 368e7ca, partial sign-off run on top-34; a5f2240, on top-32; 830b697, on top-33 (`runs/top_hold_trim.rst`) | met on top-34 |
| Top slew and port buffers | 320 ps at SS; a buffer at each switching port | every electrical item passes on top-32 and top-34 | a5f2240, partial sign-off run on top-32; 368e7ca, on top-34 | met |
| Top port skew and clock slew (`clocks`) | 47.1 ps func, 250 ps shift; 60 ps clock slew at TT | top-32: every clocks item passes, port skew at every corner in both modes and the clock-pin slew at TT (64.9 ps on top-29 at u_reset_gen.lane_rst_tbl_n[0], which now has a clock buffer of its own) | a5f2240, partial sign-off run on top-32 | met on top-32 |
| Top DRC | 0 | 4 M3 corner faults in 464 of 2,320 windows on top-33, three where the top's M3 enters the lanes' pin fringe and one between two of a lane's own vias; 5 on top-31; the V5 faults of top-18 are gone | 830b697, sign-off DRC run on top-33; 0b2ac69, on top-31 | open; closing M3 over the lanes cost the ingress window on top-35 and was taken back |
| Top LVS | no short or open | none | 0d534d9, whole sign-off run on top-18 | met, not run since |
| Top routing check | no marker, short or open | 239 markers on the top's own wires by the routing check's checker run as our own check (about 1,250 before the reroute stage), none at the lanes' pins | 368e7ca, run top-34 (`runs/top_route_7.rst`) | open |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS (lane-10); top: no whole run since top-18, whose run was stopped; partial runs on top-32 and top-34 pass slack, electrical and clocks | 2545681, lane-10 (`runs/signoff_lane_4.rst`); 0d534d9, top-18 (`runs/signoff_top_4.rst`) | lane met; top open |

What is closed: the specification, model and testbench with most of its
listed gaps closed, the RTL at full size with its freeze and four reasoned
changes, the lane from RTL to GDS and views with its whole sign-off run
passing, the top's floorplan, placement, clock trees and routes at 30 um
channels to no router violation, the top's sign-off timing, slew, port
buffers, port skew and clock-pin slew in partial runs, the scan flush of both
levels, the hand-off views with their checks, and the landing check. What is
open: the top's channel width and die area against the plan (the RTL changes
for 12 um are designed, with two blocking rows in their third review, and not
made), the markers that the routing check's checker finds on the top's own
wires, the top's DRC (M3 corner faults at the lanes' pin fringe, and one
inside the lane), the clock insertion, skew and crossing skew through the
hierarchy, flat timing, the lane's routed utilization, and a whole sign-off
run of the top on its present layout.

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
| `make views` | the hand-off views of both levels with their checks (`doc/integration.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the checks of our own |
| `make checks` | the checks of our own (`doc/checks.rst`) |

`build/` is created by the flow. It is not part of the repository.

The landing check runs the top's mutant run beside the other jobs. From a
clean clone of commit da9cb53 it passed in 1,118 s (19 minutes) with the
default CI_CORES=8, beside a partial sign-off run and the top's flow on four
cores each, and from commit 09623a3 in 1,462 s beside the top's flow alone,
over the aim of 20 minutes; its mutant run took 963 s and 1,092 s. It took
1,006 s on commit a57d619, before the testbench's reset trials added 19% to
its simulated cycles. It needs about 5,900 to 6,800 core-seconds, most of
them in the mutant run.
