Testbench cases for four RTL faults
===================================

Four faults of the RTL passed every run of the testbench: a table reset that
hangs a lane when it meets the start of a configuration command, stalls of
the ingress under bank conflicts at line rate, floods that leave one copy per
window at 500 copies per kcycle, and assertions that fire in shift mode.
Commits 669f819, e54e6de, ed7756e and ae3e534 add a case for each to the
existing runs, because the sign-off bench takes at most twelve runs. Every
case failed on the RTL of f691bb6. Commits fb04e2b, 4afe2ee, f05dd9a and
8f95f3f on main change the RTL, and with them merged (25c03b4) three of the
cases pass. The one-copy floods still run at 509.6 copies per kcycle.

========================= ================================== ==================================
Run and case              RTL of f691bb6                     RTL of 8f95f3f (merge 25c03b4)
========================= ================================== ==================================
``reset_table``, 32       lanes 2 and 6 hang in trial 1      pass
trials after a command
``line_rate``, random     999.82 per kcycle, longest gap 12  1000.00 per kcycle, longest gap 8
keys                      cycles (lanes 0, 1, 4 and 5)       cycles on every lane
``workload``, one member  509.6 copies per kcycle            509.6 copies per kcycle
``workload``, two members 509.6 copies per kcycle            509.6 copies per kcycle
with the source
``reset_all``, shift mode ``a_phase_alternates`` fails       pass
========================= ================================== ==================================

Table reset at a command
------------------------

Every lane sends three tunnel windows and a command behind them, and
``rst_tbl_n`` falls 0 to 3 cycles after the command's last beat. The first
window is delayed by 0 to 7 cycles, which puts the windows in each phase of
each lane's tunnel slot. On f691bb6 lanes 2 and 6 stop in trial 1 (no delay,
reset 1 cycle after a ``COPIES`` read)::

  ERROR cycle 95744: no beat moved for 6000 cycles while copies are outstanding
  ERROR cycle 95744: lane 2 handle 4355 accepted at cycle 88948: 0 copies seen, waiting for reply to 0 of handle 4355 (last)

A trace of lane 0's replicate unit in a scratch copy shows the command's walk
starting in the cycle where the table side's reset reaches the core side. The
three copies fill the copy queue and its hold register, and their tunnel
answers in flight are dropped by the reset, so no copy leaves before the reset
is over. The walk can end on the reset only in a cycle with room for its
release beat, and there is none while the reset lasts. The configuration unit
lost the command in its reset, so no reply comes either, and the walk never
ends. Single trials on lane 0 alone with a ``SRC_MAC`` read, over each phase
and 0 to 40 cycles after the command, hang at two phases and 0 to 2 cycles
after it. A ``COPIES`` read and a tunnel write, tried in those two phases, hang
at the same points.

The case went through three versions:

- 48 trials on lane 0 alone, 0 to 5 cycles after the command. A scratch copy
  in which the replicate unit keeps a flag of a table reset seen during the
  walk, and ends the walk on it, passed them, and so did commit fb04e2b.
- 32 trials on lane 0 alone, 0 to 3 cycles after the command, to keep the
  landing check's time. Their offsets still take in the four hanging points
  of the single trials, and each kind of command meets one of them.
- 32 trials on every lane at once. The top's mutant check on the first version
  left the flag's set condition of ``u_lane2`` stuck (survivor 96, below),
  because only lane 0 met the reset. With that fault written into one lane at
  a time in a scratch copy of 8f95f3f, the run hangs for each of the eight
  lanes, and without it the run passes.

Line rate with random keys
--------------------------

``line_rate`` now sends 1,000 windows per lane to keys drawn from 256 flows
over 32 tunnels, and fails a gap of more than 8 cycles between two accepted
windows of a lane. On f691bb6 four lanes stall once::

  ERROR cycle 17270: 999.82 windows per kcycle (999.81 on random keys, 1000.00 on one key), below the required 1000
  ERROR cycle 17270: 12 cycles between two accepted windows of one lane, more than 8

The fault also shows with 600 and 1,500 windows per lane, whose keys are
drawn in another order, in fewer lanes. A seventh lookup-wait slot in the
window store, in a scratch copy and in commit f05dd9a, gives 1000.00 with no
gap over 8 cycles.

Floods of one copy
------------------

After its unchanged first part, the workload run sends 24 windows per lane to
a one-member list and 24 to a two-member list whose other member is the
source, each copy 10 beats. Both parts measure 509.6 copies per kcycle, on
f691bb6 and on 8f95f3f alike::

  ERROR cycle 5598: 509.6 copies per kcycle from one-member lists, below the required 800
  ERROR cycle 6046: 509.6 copies per kcycle from two-member lists that skip the source, below the required 800

A trace of lane 0's replicate unit on 8f95f3f, taken with a ``$display`` in a
scratch copy, shows one walk every 16 cycles. The walk starts, requests its
first word 2 cycles later in the lane's own slot, and the word arrives 9 cycles
after the request. The copy's descriptor follows in the next cycle, the walk
state is idle 2 cycles later, and the next walk starts in the cycle after. A
walk starts only from the idle state, so every window pays the whole flood
read. The figure is the same before and after commit 4afe2ee, and
``HELD_WINDOWS`` = 3 in a scratch copy gave the same 509.6. The case stays in
the run and fails it.

Shift mode
----------

``reset_all`` begins with 100 ``scan_clk`` cycles at 200 MHz with random scan
data, the functional resets held low, then the same with them held high, each
ended by a full reset asserted before shift mode ends. On f691bb6 the second
trial stops the simulator::

  [633000] %Error: hpe_lane_reset.sv:94: Assertion failed in hpe_tb.dut.u_lane0.u_reset.a_phase_alternates: 'assert' failed.

The trial with the resets low passes on f691bb6 in this simulator. On 8f95f3f
both pass.

Run time and other checks
-------------------------

The sign-off command's bench check passes 15 of its 16 items and fails
``run/test=workload``. Its runs took 25.3 s together on 25c03b4 (load about
4) and 30.9 s on the final cases (load about 7), against its 40 s.
``tb/run_bench.sh`` took 24.3 s on f691bb6 and 28.6 s on the final cases with
the RTL of 8f95f3f (load about 7).
``reset_table`` grew from 88,334 to 125,606 cycles, ``line_rate`` from 2,613
to 17,471, ``workload`` from 4,539 to 6,247 and ``reset_all`` from 13,493 to
14,881. The later figures are from the RTL of 8f95f3f and the earlier from
f691bb6. All twelve runs together grew from about 309,000 to 365,000 cycles,
by 18%.

On 25c03b4 the top's coverage and mutant checks stop with an error, because
with no mutant on the workload run fails::

  ERROR mutants      0 of 1 items passed, 177 s
          error run: with no mutant on, run test=workload of hpe_tb does not pass on the RTL as Yosys reads it

In a scratch copy of c9630d1 (the first version of the reset case) in which
the workload run's two new checks only print, both pass:

- coverage: 99.06% of lines (1,683 of 1,699) and 99.37% of branches (783 of
  788);
- mutants (``-j 3``, 1,601 s): 29 of 30, and 15 of 20 in control. Survivors
  13 (``!beat_extra`` stuck at 1 in ``u_lane2.u_front``), 92
  (``entry_flying`` of the crossbar set by its reset), 96 (the replicate
  unit's ``config_reset_seen`` never set in ``u_lane2``), 102 (``toggle_seen``
  of ``u_lane7`` inverted), 105 (``flood_wanted_buffer`` of ``u_lane0``) and
  110 (``head_arriving`` of ``u_lane4``).

Not checked: gate-level runs, the lane's own mutant check, and the mutant
check on the final version of the reset case. The four-state simulator, run
on ``reset_all``, reports ``read_data_holds`` of ``hpe_maint`` from the first
reset on and ``a_phase_alternates`` at a core reset release, on f691bb6 with
the run as it was before these cases. On 8f95f3f with the cases it reports the
same, and ``a_phase_alternates`` also at the release of the full reset after
the second shift trial. It was not used to judge the cases.
