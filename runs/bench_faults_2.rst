Testbench cases for three more RTL faults
=========================================

Three faults seen at the ports passed every run of the testbench on 1fdf391:
a lane that stalls its ingress under some random key sequences at line rate,
floods whose list holds the source among four members of its first word, and
an assertion that fires when shift mode ends with the functional resets high.
Commits 6b516a2, a16442b and c2b3a78 add a case for each to an existing run,
since the sign-off bench takes at most twelve runs. Each case fails on the RTL
of 1fdf391, and the three runs stay in the bench as listed misses in
``signoff/pending`` until the RTL is mended.

======================== ============================= ===============================
Run and case             Bench of 1fdf391              Bench with the cases (c2b3a78)
======================== ============================= ===============================
``line_rate``            1000.00 per kcycle, gap 8     999.99 per kcycle, gap 10
                         cycles, 1,000 windows a lane  cycles (lane 0), 3,000 windows
``workload``, source in  not run                       605.0 copies per kcycle
the first word, IPv6
``workload``, four       not run                       800.0 copies per kcycle
tunnels
``workload``, source in  not run                       608.1 copies per kcycle
the first word, IPv4
``reset_all``, resets    not run                       ``a_phase_alternates`` fails
high through the shift
======================== ============================= ===============================

Line rate with random keys
--------------------------

``line_rate`` sent 1,000 windows per lane, and its key sequence never stalled a
lane on 1fdf391. The run now sends 3,000 windows per lane, with keys from a
generator of their own. Of seeds 1 to 80 (``+key_seed=N``, 2.3 s each), seeds
33, 35 and 66 stall a lane once. The run keeps seed 33::

  lane 0: 3036 windows, 125.0 per kcycle on random keys, 125.0 on the shared key, 125.0 in all, longest gap 10 cycles
  ERROR cycle 33276: 999.99 windows per kcycle (999.99 on random keys, 1000.00 on one key), below the required 1000
  ERROR cycle 33276: 10 cycles between two accepted windows of one lane, more than 8

The sequence fails only with the run's other stimulus as it stands, because the
places of the 256 flows come from the bench's main generator. A change before
the key draw can therefore hide the stall, and the seed search is then to be
repeated on the RTL of 1fdf391.

Source among four members of a word
-----------------------------------

A fourth part of ``workload`` gives each lane four lists, one for each place of
the source in the first word beside tunnels 32 to 34 (IPv6 with a tag), with
the end marker in the second word. The windows carry 78 inner bytes, so each
gives three 10-beat copies, and a lane's windows take its four lists in turn.
Every lane measures 75.6 copies per kcycle::

  lane 0: 90 copies in cycles 9293 to 10482, 75.6 per kcycle
  ERROR cycle 10486: 605.0 copies per kcycle from lists with the source among four members of a word, below the required 800

Lists of four tunnels without the source reach 800.0, so the measurement can
reach the figure. With the source written into those lists in place of tunnel
35, in a scratch copy of the bench, they fall to 601.7 and fail. With tunnels
32 to 34 rewritten as IPv4 without a tag, the first lists give 8-beat copies
at 608.1 per kcycle.

Shift mode with the resets high
-------------------------------

``reset_all`` now ends with a third shift, in which ``scan_mode`` and
``scan_en`` fall while the three resets are high, and the full reset of 32
cycles starts four ``clk_core`` cycles later. The world is then written again,
every lane sends six windows, and lane 0 reads its counters. On 1fdf391 the
simulator stops at the first ``clk_core`` edge after shift mode ends::

  cycle 15218: shift mode ends with the resets high
  [14336000] %Error: hpe_lane_reset.sv:95: Assertion failed in hpe_tb.dut.u_lane0.u_reset.a_phase_alternates: 'assert' failed.

With that assertion commented out in a scratch copy of the RTL, the run passes
(17,826 cycles), so the traffic after the reset agrees with the model.

Run time and what was not checked
---------------------------------

``tb/run_bench.sh`` took 20.2 s for the twelve runs on 1fdf391 and 22.1 s with
the cases. ``line_rate`` went from 1.11 to 2.38 s (17,471 to 33,477 cycles),
``workload`` from 0.41 to 0.80 s (5,971 to 13,513 cycles) and ``reset_all``
from 0.82 to 0.85 s, where it now stops at the assertion. The sign-off
command's bench check on d9053a2 took 19.5 s of simulation for all runs and
reads open on the three runs at both levels::

  OPEN  bench        13 of 16 items passed, 34 s

Not run: coverage, mutants and gate-level runs, which need every run to pass
with no fault inserted, so they fail until the RTL is mended. No mended RTL
was tried, so the new workload and line-rate checks have not been seen to
pass on a design that meets them.
