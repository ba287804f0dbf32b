Integration notes
=================

``hpe_top`` is the NIC's one hairpin engine. It takes header windows from the
packet buffer on eight ingress lanes at the west edge and returns copies on
eight egress lanes at the east edge. Clocks, resets and scan enter at the south
edge. The ports, window and copy formats, the in-band configuration and the
reset effects are specified in the Interface specification, sections Top ports
to Resets, and are not repeated here.

Each lane accepts a window every 8 ``clk_core`` cycles and emits a copy of up
to 10 beats at least every 10 cycles while the egress is ready. The block
therefore carries 1,062.5 M windows/s and, at the worst copy length, 850 M
copies/s.

Clocks
------

============ ========== ============================ ==================================================
Port         Frequency  Source                       Requirement
============ ========== ============================ ==================================================
``clk_core`` 1.0625 GHz chip PLL                     the 30 ps setup and 8 ps hold uncertainty must
                                                     cover the PLL jitter at the port
``scan_clk`` 200 MHz    chip test controller         used only with ``scan_mode`` high, for shift
============ ========== ============================ ==================================================

The block divides ``clk_core`` by 2 and by 4 itself, so no divided clock enters
it. The insertion delay from the ``clk_core`` port is at most 595 ps to
``clk_core`` registers and 714 ps to registers on the divided clocks, and the
Liberty models give the measured values for the chip's clock balancing.

Port timing is budgeted against the mean clock arrival in the block. The chip
may use 425 ps of the period before the block's inputs (``rx*`` and
``tx*_tready``) and 470 ps after its outputs (``rx*_tready`` and ``tx*``), with
minimum delays of 0 ps. The block is timed with every input driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

Resets
------

``rst_core_n``, ``rst_tbl_n`` and ``rst_mnt_n`` are active low and synchronous
to ``clk_core`` at the port, so ``clk_core`` must run while they are asserted.
Each must be held low for at least 32 ``clk_core`` cycles.

The chip may assert and release the three resets in any order, alone or
together. What each does alone is given in the Interface specification, section
Resets. Note that a core reset drops the windows held in the lanes without a
beat, and the packet buffer must reclaim their descriptor handles afterwards.

For functional operation ``scan_mode`` and ``scan_en`` are tied low.

Floorplan, bumps and routing
----------------------------

The planned die is about 202 x 588 um (width by height), with ``u_lane0`` at
the north. It is derived from the planned lane outline and will change with the
lane's measured size. The final outline comes with the LEF abstract.

- Bumps. We assume the chip's bumps at a 50 um pitch with VDD and VSS
  alternating. The block's M8 and M9 mesh is fed at those positions. The
  floorplan will state them with coordinates, and the chip team must confirm
  them before the power grid is fixed.
- Static drop. The block keeps its drop within 3% per rail from its bumps, 2% in
  the top and 1% in a lane. The drop from the package to the bumps is outside
  this budget.
- Host DMA bus. One third of the M7 tracks over the whole block is left free
  for the chip's host DMA bus, which runs north to south across it. The free
  tracks form regular stripes, planned as 40 tracks of every 120 at the 64 nm
  M7 pitch, and the LEF abstract shows them as free of obstruction. The block
  uses M1 to M7 elsewhere, and M8 and M9 for power only.

Scan
----

The block has 72 scan chains, 64 in the lanes (eight per lane) and 8 in the
top. ``scan_in[8L+c]`` and ``scan_out[8L+c]`` are chain ``c`` of lane ``L``,
and bits 64 to 71 are the top chains. In shift mode (``scan_mode`` and
``scan_en`` high) every flop, the clock dividers included, shifts on
``scan_clk``. The chain lengths are set after the first synthesis, and the
netlist delivered with the views fixes them.

Hand-off views
--------------

================================== =================================================================
View                               Contents
================================== =================================================================
GDS                                ``hpe_lane`` and ``hpe_top``, the top merged with the lanes
LEF abstracts                      ``hpe_lane`` and ``hpe_top``, with pins, obstructions and the
                                   free M7 stripes
Liberty timing models              both levels, every functional clock, at SS and FF
Netlists                           both levels, after scan insertion and routing
SPEF                               both levels, per corner
SDC                                both levels, per mode (``func`` and ``shift``)
Crossing-skew report               skew at every ``clk_core`` to ``clk_tbl`` or ``clk_mnt`` register
                                   pair, through the hierarchy
================================== =================================================================

Status
------

Nothing has been delivered yet. The views are produced by the flow, and no run
of the flow has been recorded so far. Sign-off is pending at both levels, so
every figure in these notes is a planned value or a target, not a measurement.
