Aging run on the bank-first sweep
=================================

On commit 0aa0435 the sweep sends visit n of a pass to bank n mod 8 and index
n div 8, and takes an interval of 0 or 1 as 2. The aging run, written for
address order, failed at its first read-back, while the other eleven runs
passed. Its test entries sat at addresses 0 to 15 of bank 0, which the new
order reaches only by visit 120, so the replies showed entries that the sweep
had not yet visited::

  ERROR cycle 4183: lane 6 handle c012 accepted at cycle 3870: copy 0 is wrong: beat 2 tdata 5b2c0000400000800000000000000000 where 5b2c0000000000000000000000000000 is expected
  BENCH FAIL: 12 errors in run aging

The model now derives the address of each visit and the interval in force,
and the run places and times its entries by visit:

- Phases 1 and 2 keep 16 test entries at visits 0 to 15, which are indices 0
  and 1 of every bank, with banks 4 to 7 reached through hash B.
- Phase 1 is paused after its first visits and resumed. A resume that restarts
  at visit 0 ages entries 0 to 3 twice.
- Phase 2 adds an entry at visit 48, which its sweep must not reach at an
  interval of 2 and would reach at 1.
- Phase 3 places its 32 entries at indices 32 * bank + 2 to 32 * bank + 5, so
  that the sweep takes them from visit 16 to visit 1839, about where address
  order took the old ones. It runs about twice as long and must end after
  1,824 to 2,072 visits.
- Phase 4 makes its passes in visit order and waits exactly one interval per
  visit after the enable's reply, without the 16 spare ``clk_mnt`` cycles it had.

Visits per phase, read from the engine's sweep in a probe of the simulation
(a copy of the testbench, not kept):

========================== ============================ ============================
Phase                      old run on the RTL before    new run on 0aa0435
                           0aa0435
========================== ============================ ============================
1: limit 2, interval 4     47                           10, then 35 after the resume
2: limit 15, interval 0    62 (at least 16 needed)      31 (16 to 48 allowed)
3: limit 3, interval 1     1,912 (1,810 to 2,065)       1,956 (1,824 to 2,072)
4: one pass, short pass,   2,076, 92 and 4,124          2,054, 70 and 4,102
two passes
Run length                 85,961 cycles, 5.1 s         113,209 cycles, 5.8 s
========================== ============================ ============================

Each of these changes, made in a scratch copy of the RTL or the model, fails
the new run: the old visit order (address n at visit n), the old interval rule
(0 taken as 1, 1 as 1), 0 alone taken as 1 (phase 2), 1 alone taken as 1 (phase 3), a
resume that restarts at visit 0, a maintenance reset that keeps the sweep's
place, a first visit 32 ``clk_mnt`` cycles late, and the model's visit order or
interval rule changed back. All twelve runs pass with the new run, in 24.7 s.

A first visit 16 ``clk_mnt`` cycles late still passes, because the reply of the
enable and the pause command leave about 12 cycles of sweep beyond the wait.
The four-state simulator also runs the new aging run to its pass. It reports the
engine's ``read_data_holds`` assertion at every ``clk_mnt`` edge up to 1.85 us,
about the first table read, and it does so on the config run as well.
