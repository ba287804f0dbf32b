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
while in reset (a failing testbench run). All twelve testbench runs pass, and
both throughput goals are met exactly.

The lane's whole sign-off run on run lane-10, at the frozen outline of
169.128 x 85.590 um, ends SIGNOFF PASS with 27 checks: setup +57.2 ps at SS,
hold +2.8 ps at FF, die 14,475.7 um2 (`runs/signoff_lane_4.rst`).

The top routes to 0 router violations (run top-31). Partial sign-off runs on
runs top-27 to top-30 closed what top-25 left open: the scan link into the
maintenance reset synchronizer, the port buffer of `rst_core_n`, the slew
(every electrical item passes on top-29) and the reset ports' port skew
(passing on top-27 and top-29, whose clocks checks stay open on one clock
pin's slew at TT, 64.9 ps against 60 on top-29). Setup at SS still misses by 10.0 ps at the lanes'
ingress pins on top-30 (258 endpoints), with hold +6.4 ps at FF. The port budgets
count from the clock's mean arrival, which takes the lanes' clock pins ahead of
their own trees; the flow now clocks the reset ports' registers 30 ps after
that mean and the top's `clk_core` registers 40 ps after the balance target,
and the ingress and egress budgets now pull against each other
(`runs/top_port_registers.rst`). A reroute stage routes the nets that the
routing check's checker marks again, which takes its markers from 1,251 to
321 on top-31; the flow's router counts none of them. DRC has no verdict
since top-18. The table channels are 30 um wide against 12 um, so the die
misses its area goal; the plan now designs four RTL changes for 12 um, reworked
after their second review, which count each side of the west SRAM column at
74% of its tracks or less at every line. None is made or laid out. The top has no
whole sign-off run on its present layout. `runs/` records each run.

![Routed top, run top-31, with no router violation left](doc/images/hpe_top_routed.png)

## Targets and results

Figures name the commit and the run that made them. Timing figures of the top
are the flow's own reports at the stage named, unless the row names a sign-off
run.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Copy rate, workload run | at least 800 copies per kcycle | 800 | b37ffbf, landing check; 800 also in the whole lane sign-off run on lane-10 (`runs/signoff.csv`) | met |
| Window rate, line-rate run | at least 1,000 windows per kcycle | 1,000 | b37ffbf, landing check; whole lane sign-off run on lane-10 | met |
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
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels; at 12 um the column's wires fill its tracks (`runs/top_floorplan_2.rst`) | 0ed104b, run top-13, `checks-layout` (the same since) | open; the plan designs four RTL changes, reworked to answer their second review (Design review, section Second review of the table column changes), none made or laid out |
| Top die area | at most 198,700 um2 | 226,209 um2 (285.552 x 792.180 um) | b37ffbf, run top-25 | open, follows the channels |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | b37ffbf, run top-25 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 2126c5c, run top-23, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short | b37ffbf, run top-25 | met |
| Top detailed route | 0 violations | 0 in the router's count, after the ECO and the reroute stage too | 0b2ac69, run top-31 | met in the router's count (see the routing check) |
| Top setup, the flow's timer | 0 ps | -49.0 ps at the end (TNS -2,058.6 ps) at the egress outputs, hold +7.3 ps at FF; the flow's timer reads the egress outputs about 52 ps worse than sign-off's (top-27) | 0b2ac69, run top-31 | see the sign-off rows |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 800.9 ps (clk_core, at a reset register of the top), 796.7 ps (clk_tbl, at an SRAM), 756.8 ps (clk_mnt); 769.2, 772.3 and 762.7 ps on top-22 | db2c9b0, sign-off views of top-28 with lane-10, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | clk_core skew 556.9 ps at SS to the generator's scan lockup latch on the root, clk_tbl 123.6 ps at an SRAM; crossing skew 496.6 ps on the scan link from a clk_mnt lockup latch to a divider (mnt_phase now at a leaf) | db2c9b0 and 4080fe6, sign-off views of top-28 with lane-10, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -74.3 ps at SS at a lane's ingress register, hold -12.4 ps at FF; shift setup met at SS, hold -15.0 ps at FF | db2c9b0, sign-off views of top-28 with lane-10, `checks-flat-timing` | open |
| Static IR drop, top | 2% per rail | 0.41% VDD, 0.59% VSS (estimate: SRAMs as their views state) | 0d534d9, whole sign-off run on top-18 | met (estimate), not run since |
| Top sign-off timing | 0 ps | top-30: setup -10.0 ps at SS at the lanes' ingress pins (258 endpoints), hold +6.4 ps at FF; top-29: -9.7 ps and +6.9 ps; top-28: -35.2 ps; top-25: -25.9 ps on a scan link | 87a3d1b, partial sign-off run on top-30; 6e9157e, on top-29 (`runs/top_port_registers.rst`) | open |
| Top slew and port buffers | 320 ps at SS; a buffer at each switching port | every electrical item passes on top-29; worst slew 297.9 ps at SS on top-30 | 6e9157e, partial sign-off run on top-29; 87a3d1b, on top-30 | met |
| Top port skew and clock slew (`clocks`) | 47.1 ps func, 250 ps shift; 60 ps clock slew at TT | top-27: port skew passes at every corner in both modes (90.7 ps at SS on top-22); clock slew 65.3 ps at TT at one reset register; top-29: port skew passes, clock slew 64.9 ps at the same pin | d83dacf, partial sign-off run on top-27; 6e9157e, on top-29 | open on the clock slew |
| Top DRC | 0 | 351 V5 spacing and 3 M3 corner spacing faults on top-18, at the lanes' pins; the abstract now draws the lanes' cuts; the deck's run on top-22 was stopped with 122 of 464 windows done | 0d534d9, whole sign-off run on top-18; 10e8f43, top-22 | open |
| Top LVS | no short or open | none | 0d534d9, whole sign-off run on top-18 | met, not run since |
| Top routing check | no marker, short or open | 321 markers on the top's own wires by the routing check's checker run as our own check (1,251 before the reroute stage), none at the lanes' pins | 0b2ac69, run top-31 (`runs/top_route_7.rst`) | open |
| Sign-off | SIGNOFF PASS at both levels | lane: SIGNOFF PASS (lane-10); top: no whole run since top-18, whose run was stopped | 2545681, lane-10 (`runs/signoff_lane_4.rst`); 0d534d9, top-18 (`runs/signoff_top_4.rst`) | lane met; top open |

What is closed: the specification, model and testbench with most of its
listed gaps closed, the RTL at full size with its freeze and four reasoned
changes, the lane from RTL to GDS and views with its whole sign-off run
passing, the top's floorplan, placement, clock trees and routes at 30 um
channels to no router violation, the top's sign-off slew and port buffers,
its reset ports' port skew, the scan flush of both levels, the hand-off views
with their checks, and the landing check. What is open: the top's channel
width and die area against the plan (the RTL changes for 12 um are designed
and reworked after their second review, and not made), the top's setup at the lanes'
ingress pins (-10.0 ps on top-30), one clock pin's slew at TT, the markers
that the routing check's checker finds on the top's own wires, the top's DRC
since top-18, the clock insertion, skew and crossing skew through the
hierarchy, flat timing, the lane's routed utilization, and a whole sign-off
run of the top on its present layout (top-31).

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
- OpenROAD (pictures, and the detailed-route checker that picks the nets of the
  top's reroute stage), KLayout (GDS merge, and the lane abstract's pin edges),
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

The landing check runs the top's mutant run beside the other jobs. From a
clean clone of commit a57d619 it passed in 1,006 s (17 minutes) with the
default CI_CORES=8, beside a partial sign-off run on four cores, under the
aim of 20 minutes (1,039 s on commit aec3292 with no other run). It needs
about 5,600 core-seconds, most of them in the mutant run.
