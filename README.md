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
run passes every check but one item of `clocks` (port skew of the first reset
register, 59.7 ps against 47.1 ps), which stands in `signoff/pending`. The
top's table channels are 30 um wide, against the plan's limit of 12 um. The
complete, recorded whole sign-off run of the top on run top-13 ends SIGNOFF
OPEN: 21 checks pass, and routing, DRC, LVS, parasitics, slack, clocks,
electrical and levels are open, every miss with its figure in
`signoff/pending`. Its detailed route had stopped at 1,260 violations; the
flow now keeps the top's cells back from the lanes' corners and calls the
router again, and stops at 305 (run top-15), 264 of them on the lanes' east
pins; run top-15 has had a partial sign-off run of its timing only. `runs/`
records each run.

![Routed top, run top-15, with 305 router violations left](doc/images/hpe_top_routed.png)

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
| Lane port skew | 47.1 ps | 59.7 ps (first reset register) | 9b91f3b, whole lane sign-off run | open |
| Lane router violations, overflow | 0 | 0, 0 | 296153f, run lane-8 | met |
| Lane outline | near 2:1 at 58% | 169.128 x 85.590 um, 1.97; 58.0% at floorplan, 68.4% routed | 296153f, run lane-8, `check-lane-floorplan` | utilization open |
| Lane routing layers | M1 to M6 | M1 to M6 | run lane-8, `checks-layout` | met |
| SLVT share | at most 35% of cells | 4.0% of 554,007 cells in the block (lane 0.8%) | 0ed104b, run top-13, `checks-layout` | met |
| Scan chains | at most 1,200 flops | 1,044 (lane), 999 (top); every chain of both levels shifts its pattern through | runs lane-8 and top-13, `checks-scan` | met |
| Top channels | at most 12 um | 29.592 and 29.936 um for the two table channels | 0ed104b, run top-13, `checks-layout` | open, plan change needed |
| M7 reservation | one third of the tracks | 1,502 of 4,462 (33.7%) | 225be49, run top-10 | met |
| Top routing layers | M1 to M7, M8 and M9 for supplies | signals M1 to M7, supplies M1 to M9 | 0ed104b, run top-13, `checks-layout` | met |
| Top global route | no overflow | no gcell edge short | c07bdbe, run top-14 (the same in top-15) | met |
| Top detailed route | 0 violations | 305 (264 on the lanes' east pins); 1,260 on run top-13 | 9e4d614, run top-15 | open |
| Top setup at global route | 0 ps | -26.8 ps, TNS -1,513 ps | c07bdbe, run top-14 (the same in top-15) | open |
| Insertion delay through the hierarchy, SS | 595 ps (clk_core), 714 ps (divided) | 833.1 ps, 899.0 ps (clk_tbl), 806.6 ps (clk_mnt) | 0ed104b, run top-13, `checks-clock-tree` | open |
| Skew, crossing skew | 100 ps | skew 567.7 ps (clk_core at the generator), 151.2 ps (clk_tbl); crossing skew 575.4 ps at the generator, up to 107.5 ps in the lanes | 0ed104b, run top-13, `checks-clock-tree`, `checks-crossing-skew` | open |
| Flat timing | 0 ps | func setup -40.2 ps at SS, hold -9.1 ps at FF; shift setup -53.1 ps at SS | 0ed104b, run top-13, `checks-flat-timing` | open |
| Static IR drop, top | 2% per rail | 0.41% VDD, 0.59% VSS (estimate: SRAMs as their views state) | 0ed104b, complete whole sign-off run on top-13 | met (estimate) |
| Top sign-off timing, func | 0 ps | setup -31.8 ps at SS (tx2_tready), hold -16.6 ps at FF (rx2_tvalid); run top-15: setup -15.1 ps (rst_tbl_n), hold -18.2 ps at FF (rx0_tlast) | 0ed104b, complete whole sign-off run on top-13; 9e4d614, partial run (slack, electrical) on top-15 | open |
| Top DRC | 0 | 157 markers on 464 of 2,320 windows | 0ed104b, complete whole sign-off run on top-13 | open |
| Top LVS | no short or open | 160 shorts, 1 open net | 0ed104b, complete whole sign-off run on top-13 | open |
| Top routing check | no marker, short or open | 1,091 markers, 282 shorts, 1 open net | 0ed104b, complete whole sign-off run on top-13 | open |
| Top slew | 320 ps at SS | 7 pins over, worst 489.8 ps; none over on run top-15 | 0ed104b, complete whole sign-off run on top-13; 9e4d614, partial run on top-15 | open |
| Sign-off | SIGNOFF PASS at both levels | lane: FAIL (a stale open item and port skew); top: SIGNOFF OPEN, 21 checks passed, 8 open | 9b91f3b, lane-8; 0ed104b, top-13 (`runs/signoff_top_3.rst`) | open |

What is closed: the specification, model and testbench, the RTL at full size
with its freeze, the lane from RTL to GDS and views with its recorded whole
sign-off run, the top's floorplan, placement, clock trees and global route at
30 um channels, the top's GDS with a complete, recorded whole sign-off run on
it (run top-13), the scan flush of both levels, and the landing check. What is
open: the top's channel width against the plan, its detailed route (305
violations on the lanes' pins in run top-15) and with it its DRC, LVS and
extraction, the top's port timing and clock insertion, skew and crossing
skew, flat timing, the lane's port skew and routed utilization above 58%, and
a whole sign-off run on the flow's present layout (run top-15).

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
- OpenROAD (pictures), KLayout (GDS merge), Verilator 5, Python 3 and GNU make,
  and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock comparison, testbench, coverage and mutants, the lane flow through placement with its floorplan, scan and equivalence checks, and the early sign-off of both levels (`.ci/run` installs what it uses and calls it) |
| `tb/run_bench.sh [test ...]` | builds and runs the testbench alone |
| `make lane`, `make top` | each level from RTL to GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each level, and the checks of our own |
| `make checks` | the checks of our own (`doc/checks.rst`) |

`build/` is created by the flow. It is not part of the repository.

The landing check passed from a clean clone of commit 210ea43 in 1,614 s
(27 minutes, on four cores beside our own checks), over the aim of 20 minutes.
Most of it is the mutant check and the two early sign-off runs.
