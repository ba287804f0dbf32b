Layout pass for four RTL faults
===============================

Four faults were seen at the ports and one in the lane's GDS: a table reset as
a lane starts a command hung the lane, random keys at line rate left 999.95
windows per kcycle, floods that leave one copy per window ran at one copy per
16 cycles, the design's assertions fired in shift mode, and the deck marked an
M3 corner fault (M3.S.6) inside the lane of run lane-10. Each fault got a
testbench case first (record "Testbench cases for four RTL faults"), then a
mend, and the lane and the top were laid out once with all of it (runs lane-11
and top-37).

RTL
---

============================ =========================================== ======================= ==============
Fault                        Mend                                        Case                    Before, after
============================ =========================================== ======================= ==============
hang after a table reset     the replicate unit keeps the loss of a      ``reset_table``, 32     lanes 2 and 6
at a command                 command in ``config_reset_seen`` until the  trials on every lane    hang; pass
                             walk finishes it (fb04e2b)
line rate, random keys       the store keeps nine slots (f05dd9a, then   ``line_rate``, 1,000    999.82;
                             six waiting and three flood slots, 97c8654) windows a lane          1,000.00
one-copy floods              one list word read for a one-word list      ``workload``, one- and  509.6; 800.0
                             (4afe2ee), the next list read under the     two-member lists
                             current walk and three flood windows held
                             (97c8654)
assertions in shift mode     functional assertions off while             ``reset_all``, two      fails at 633
                             ``scan_mode`` is 1 (8f95f3f)                shift trials            ns; pass
============================ =========================================== ======================= ==============

The flood fault had two causes. With the second word read only when needed
(4afe2ee), one-copy floods still gave 509.6, because each walk waited for its
own list word, read once the walk before it had ended. The lookup unit now
shows the record after the head, and the next window's first word is read into
the other buffer under the current walk. That gave 675.1. With a walk that starts
on a read-ahead word passing the other buffer on at once, it gave 754.7 with
two flood windows held, since a walk then waits until the egress has taken the
copy of the window two before it, and 800.0 with three. ``HELD_WINDOWS`` went
to 3 and ``WAIT_SLOTS`` back to 6, so the store keeps nine slots, which
unicast traffic at line rate fills whatever the split (record "Window
timeline"). All twelve bench runs pass on d9c0d58.

Lane
----

The ninth store slot made the lane 43,999 cells (40,528 at RTL freeze), 63.4% of
the frozen core at the floorplan. Global placement stopped at the target
density of 0.70 (GPL-0302, 72.7% in the placer's count), so it is now 0.76.

The first lane of this pass (run P1, seven waiting and two flood slots) had
its pins placed by the pin placer, which moved 486 of them from where the top
expects them. Its top (run P2) stopped at global route with 184 gcell edges
short in the east channel beside flow banks 5 and 6, 7.9% of the die over
capacity, where the committed flow at f691bb6 rebuilt with its own lane left
none. The pins are now frozen in ``flow/lane/pins.tcl``, and run top-37 routed
globally with no edge short.

============================= ============== ==============
Figure, the flow's timer      lane-10        lane-11
============================= ============== ==============
cells after synthesis         40,442         43,999
utilization, floorplan        58.9%          63.4%
utilization, placed           61.9%          66.5%
cell area routed              9,437 um2      10,343 um2 (74%)
setup WNS at SS               +63.8 ps       +39.4 ps
hold WNS at FF                +3.6 ps        +1.4 ps
router violations             0              0
netlist to views              about 10 min   5 min 13 s
============================= ============== ==============

The lane's own DRC (``make lane-drc``) runs the flow's deck on the whole lane in
five parts. On lane-11 the M3 part finds no marker of any M3 rule (5.6 minutes),
so the M3.S.6 fault of lane-10 is gone with the new route. The parts for V3 to
M6 find only the router's parallel-run and tip-to-tip patterns (M4.S.3 56,
M4.S.4 24, M4.S.5 4,216, M5.S.5 1,298) and five via-shape markers in the via
cells' own coordinates (V4.M5.AUX.2, V5.M6.AUX.2). The parts for V0 to M2 and
for V1 and V2 had not ended after an hour, on the enclosure rules of M1.

Top
---

Run top-37 is the committed top flow on lane-11 (39 minutes from synthesis to
GDS). The flow's timer ends at setup -98.9 ps (TNS -341.2 ps) at SS, at
u_lane5's egress pins ``tx5_tdata``, and at hold -13.8 ps at FF. The reroute
stage leaves 298 markers of the routing check's checker on 136 nets (239 on
top-34), and the router counts none. Cell area is 146,274 um2 (146,212 on
top-34).

The partial sign-off run on top-37 (below) failed four slack items, so a stage
12_fix now repairs the rerouted top on its extracted wires, with margins of 15
ps for setup and 5 ps for hold, and routes again only the nets that it changed.
Run top-38 is top-37 with that stage (4 minutes with the final stage and the
GDS): the flow's timer reads -49.9 ps (TNS -245.1 ps) at SS, still at u_lane5's
egress pins, and +7.0 ps of hold at FF. The repair resized 11 cells for setup,
and with the flow's hold margin at the ports it put in 540 hold buffers and
resized 341 cells. Cell area is 146,305 um2.

Sign-off
--------

The lane's whole run with ``--record`` on lane-11 took 99 minutes on four cores
beside the top's flow and partial runs. It ends SIGNOFF FAIL: 25 checks pass,
size is open on its listed row, and gatesim fails on reset_table from a random
start, a failure that the RTL shows from the same start (below). Its figures
are the ``hpe_lane`` rows of ``signoff.csv``::

  OPEN  size         1 of 2 items passed
          fail cells: 43981 cells (at most 39000), buffers and ties aside; 26000 planned
  PASS  slack        30 of 30 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 153 windows; --seed draws others
          note: 22395 markers lie in 11 rules that stock blocks break too, and are not judged
  FAIL  gatesim      22 of 24 items passed
          fail synth/test=reset_table: fails from seed1, seed2, seed3: BENCH FAIL: 12 errors
          in run reset_table, after: ERROR cycle 90950: lane 1 handle 2396 accepted at cycle
          90883: copy 0 is wrong: beat 1 tdata 00483b9a69dae8ab... where 581313b86e3d2db6...
          is expected
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF FAIL hpe_lane (not signed off): 25 passed; failed: gatesim; open: size

============================= ============== ==============
Sign-off figure               lane-10        lane-11
============================= ============== ==============
setup slack, SS               +57.2 ps       +48.7 ps
hold slack, FF                +2.8 ps        +1.0 ps
cells after synthesis         40,979         43,999
cell area                     9,391 um2      10,298 um2
power                         7.14 mW        7.24 mW
============================= ============== ==============

The gate-level failure also comes from the RTL. Built with the bench's own
options and run with the gate-level runs' random start (seeds 1 to 3), the RTL
gives the same 12 errors, while a start of zeros passes. The tunnel writes of
the two runs are the same, one clk_tbl edge apart, so the random start puts
``clk_tbl`` in the other phase against the trials of the table reset just
after a command. The windows sent as the reset ends then leave with the same
beat 1 on lanes 1 to 5. The cause is not yet traced. The trials were written
after the bench's gate-level runs were last made, which passed on lane-10.

The lane's own equivalence proof of its placed netlist gives no answer at
600 s (the landing check), 900 s with the resets named and 1,500 s on six
threads. It finds no relation for 15 bits of ``u_config.cf_req_data`` and no
difference at a port. Sign-off's equivalence check passes (5 of 5 items).

The top's partial run on top-37 (slack, electrical, clocks) took 37 minutes to
its slack check::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        32 of 36 items passed
          fail output_setup/func/SS: -0.01849 ns, u_lane5/tx_tdata[40] to tx5_tdata[40]
          fail setup/func/SS: -0.008937 ns, tx5_tready to u_lane5/tx_tready; 3 of 26764 endpoints
          fail hold/func/FF: -0.011454 ns, u_flow_bank4.result_entry[30]/QN to
          u_flow_bank5.result_entry[26]/SI; 4 of 26901 endpoints
          fail hold/shift/FF: the same path

On top-38 the partial run (slack and electrical, 33 minutes) passes the
egress output and both hold items, and fails setup at the lanes' ingress
pins::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        35 of 39 items passed
          fail setup/func/SS: -0.013071 ns (at least 0), rx6_tkeep[1] to u_lane6/rx_tkeep[1];
          49 of 26764 endpoints miss, by 0.2766 ns in all
  figures: setup_slack_ns=-0.013071 hold_slack_ns=0.006889

The three other failed items were the pending rows of the misses that top-38
mended. The stage's hold repair had applied the flow's early margin at the
ports, so it put hold buffers back on ingress paths that the ECO had trimmed.
Run top-39 repairs hold without that margin (398 hold buffers, 122 cells
resized; the flow's timer reads -49.9 ps, TNS -243.3 ps, and +7.0 ps of hold).

On top-39 the same partial run (33 minutes) passes 35 of the 36 slack items
and every electrical item. The one left is setup at u_lane5's ``tx_tready``
pin, 6 endpoints, which the repair stage did not change::

  PASS  electrical   13 of 13 items passed
  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.008929 ns (at least 0), tx5_tready to u_lane5/tx_tready;
          6 of 26764 endpoints miss, by 0.02654 ns in all
  figures: setup_slack_ns=-0.008929 hold_slack_ns=0.006889

======================== ============ ============ ============
Sign-off, top            top-37       top-38       top-39
======================== ============ ============ ============
slack items passing      32 of 36     35 of 39     35 of 36
worst setup, SS          -18.5 ps     -13.1 ps     -8.9 ps
worst hold, FF           -11.5 ps     +6.9 ps      +6.9 ps
electrical               13 of 13     13 of 13     13 of 13
======================== ============ ============ ============

The clocks check on top-38 had not ended when this record was written, and no
DRC run has judged top-38 or top-39; the repair stage changes only the cells
and nets that it touches.

The checks of our own on the sign-off views of top-37 and lane-11:

================== ===================================== =====================
Check              top-37 with lane-11                   top-34 with lane-10
================== ===================================== =====================
insertion, SS      784.0 ps ``clk_core``                 788.3 ps
skew ``clk_core``  497.7 ps SS, 334.3 ps FF               550.0 ps, 365.5 ps
skew ``clk_tbl``   142.1 ps SS, 124.4 ps FF               118.2 ps SS
crossing skew      451.1 ps SS, 301.9 ps FF               494.5 ps, 331.0 ps
flat func SS       -65.9 ps at tx5_tdata[40]              -32.2 ps
flat func FF hold  -11.4 ps at u_flow_bank5 SI            -7.9 ps
flat shift SS      -1,719.5 ps at u_lane1 SI (2 ends)     met
flat shift FF hold -11.4 ps                               -11.2 ps
================== ===================================== =====================

The shift setup miss inside lane 1 is not traced; the lane's own sign-off
timing passes shift mode.

Not run
-------

The top's whole sign-off run and its levels check on lane-11, the clocks check
on top-37 to top-39 to its end, DRC on top-38 and top-39, the checks of our own
on the views of top-38 and top-39, the hand-off views, and the deck's V1 and
V2 part on the lane to its end.
