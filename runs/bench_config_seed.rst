Config run with seed 12
=======================

With ``BENCH_PLUSARGS="+seed=12"`` the config run reached the script's 120 s
limit and left an empty log, on 9b34245 as on 26d7599. The fault is in the
testbench. The design is not involved, because the run stops advancing
simulated time inside one bench function.

Cause
-----

A debugger attached to the running simulation showed it inside
``fresh_key``, called from ``test_config``. A scratch copy of the bench that
prints every call of ``fresh_key`` with the number of free places in its range
ends as follows::

  TRACE cycle 35 fresh_key bank -1 low 0 high 255 free 1021
  TRACE   -> place 0
  ...
  TRACE cycle 4313 fresh_key bank 0 low 0 high 0 free 0

The run writes flow address 0 with a key whose place A is 0, taken from
``fresh_key(0, 0, 0)``. With seed 12 one of the sixteen world flows of
``standard_world`` had drawn place 0 at cycle 35, so no fresh key for that
place was left, and ``fresh_key`` drew keys forever at cycle 4313. Neither
watchdog could fire, because both run at ``clk_core`` edges, which no longer
came.

The empty log has a second cause. The script sends the output to a file, so
stdout is fully buffered, and the kill at the time limit drops what the buffer
holds. In a scratch copy of the old bench that reports an error just before
the endless draw, the log stayed empty (0 bytes), while the same run on a
terminal showed the line.

Changes
-------

- ``fresh_key`` counts the free places in its range first, and ends the run
  with an error when none is left (80d39b2). On the old config run this gives
  ``ERROR cycle 4313: no free place A left in bank 0 at indexes 0 to 0`` and
  ``BENCH FAIL: 1 errors in run config``.
- The config run marks place 0 as taken before the world is built and draws
  the key for address 0 with ``key_at`` directly (c2c14aa). The draw takes the
  same random numbers as before, so every seed whose world leaves place 0 free
  sends the same stimulus.
- ``error`` flushes stdout after each message (d02396d). With it, the scratch
  copy above keeps its error line in the log after the kill.

Results
-------

Seeds 1 to 20 of the config run, each with a 120 s limit:

============ ============================= =============================
Seed         Bench of 9b34245              Bench of d02396d
============ ============================= =============================
1, 3, 5 to   pass                          pass, with the same output
11, 13 to 20
2            fails, copy 0 of handle a034  the same
             with tuser 400da034
4            fails, copy 0 of handle 6049  the same
             with 9 beats
12           no output in 120 s            pass, 570 windows and 826
                                           copies in 8,313 cycles
============ ============================= =============================

Seeds 2 and 4 fail as listed in ``signoff/pending`` (row
``bench_config_seed``). The fourteen default runs of ``tb/run_bench.sh`` pass
on d02396d in 33.1 s, with the same checked windows, copies, cycles and
figures as the bench of 9b34245. The config run with seed 12 also ends in
BENCH PASS in the four-state simulator (570 windows, 1,034 copies, 8,665
cycles), with the firings of ``read_data_holds`` that ``signoff/pending``
lists (row ``bench_four_state_asserts``).

Not run: the sign-off command's bench, coverage and mutant checks, and seeds
beyond 20.
