Testbench trials across resets
==============================

The testbench had no trial in which a register, flow or flood write of a new
value met a core or maintenance reset, no write of any kind met a table reset
in the shorter ``reset_table`` trials, and no core or table reset met a
register broadcast or a lane counter read. Three mutants of the lane also
survived the lane's own mutant check. Commits ba6fadc, 0db61ef and ae21b5e add
trials for these to ``reset_core``, ``reset_table`` and ``reset_maint``, and
commit 7020c29 settles in the Interface specification (section Resets) the
outcomes that it had left open. The RTL is unchanged.

Lane mutants
------------

The lane's mutant check (``signoff run signoff/hpe_lane.toml --only mutants
-j 4``) ran on commit 0db61ef in 4 min 47 s::

  PASS  mutants      2 of 2 items passed, 286 s
        note: survivor 91 (control): rtl/lane/hpe_lane_replicate.sv:628: u_reset.core_rst_tbl_n stuck at 1 in 'if (!core_rst_tbl_n) begin', in the logic of u_replicate.tunnel_arrived
        note: survivor 95 (control): rtl/lane/hpe_lane_replicate.sv:544: u_replicate.tunnel_wanted inverted

It caught 30 of 30 mutants and 18 of 20 in control, against 17 of 20 on
lane-10, and the same again on commit a2c653f (5 min 10 s). Mutant 102 (the ``STATE_WORD0`` match inverted in the logic of
``config_abort``) is now caught by ``reset_maint``. It clears the abort flag
one ``clk_tbl`` cycle after the abort arrives, so an aborted command that must
wait for room in the copy queue leaves as a reply with the header of the
command before it. The new trials stop lane 5's egress behind 4 to 6 tunnel
copies and abort a read at 8 to 31 cycles after its window. In a scratch copy
with the mutant written into the RTL, the three trials with five copies ahead
and the abort 15, 18 and 24 cycles after the window failed, and the others did
not reach the case.

The two survivors change no top port that the testbench sees:

- Mutant 91 lets ``tunnel_arrived`` take a tunnel answer that is in flight at
  the first ``clk_tbl`` edge of the lane's core reset. The core side has been
  in reset for at least one ``clk_core`` cycle by then, and the flag only
  acts on a copy entry that is waiting for its read, which the reset has
  cleared. In ``reset_core`` of commit ba6fadc such an answer was in flight at
  that edge 4 times.
- Mutant 95 inverts ``tunnel_wanted``. The register then toggles on every
  shared edge, so ``clk_tbl`` samples the right level there, except at the
  first table edge of a core reset that enters on a core-only edge, where a
  read is requested in the lane's own slot. The reset drops its answer, and
  the top's tunnel copy has no other effect of a read. With the mutant written
  into a scratch copy, lane 0 made 13 tunnel requests during its core reset in
  ``reset_core`` of commit ba6fadc, against 9 without it, and the run passed.
  Only the lane's ``tn_req_valid`` port shows the extra read, and no bench of
  the lane watches that port.

Writes across resets
--------------------

Each write of a new value is read back after the reset. The scoreboard holds a
write that the reset may have stopped as uncertain until that read: copies may
use either value of such a register, and the read may show the entry or the
register from before or after the write, whole. The model then keeps what the
read showed, and a window uses it. A flow or register write that a table reset
meets is taken as cleared or as carried out after the sweep, and a lost one as
cleared.

Each new check was seen to fail on a fault written into a scratch copy of the
RTL, and the testbench of commit 1ba7949 passed the same faults:

============================================================ ================ ================
Fault                                                        1ba7949          ae21b5e
============================================================ ================ ================
``hpe_maint`` sends a register broadcast one ``clk_mnt``     passes           ``reset_maint``
cycle late, after the register is written                                     fails
A lane drops register broadcasts while its core reset is on  passes           ``reset_core``
                                                                              fails
Tunnel copy B leaves the table reset one ``clk_tbl`` cycle   passes           ``reset_table``
late                                                                          fails
A lane counter read answered as a core reset begins keeps    passes           ``reset_core``
the configuration unit busy through the reset                                 hangs
============================================================ ================ ================

The first fault is the case that the specification now rules out: an aborted
register write that took effect must have reached the lanes. With the RTL as it
stands, 7 maintenance resets of ``reset_maint`` fell in the engine's
``BROADCAST`` state, 4 of them in the new trials, and the run passed.
In ``reset_core`` 31 broadcast words reached lane 0 during its core reset, and
in ``reset_table`` a table reset cut 2 broadcasts.

Run time
--------

Measured with ``--only bench,coverage -j 4`` on the top and ``--only bench
-j 4`` on the lane, beside other runs on the machine. Simulation is the sum of
the twelve runs' wall-clock times, and cycles the sum of their simulated
``clk_core`` cycles. Commit a2c653f drives the same stimulus as ae21b5e.

============================== =========== =========== ===========
Figure                         1ba7949     ae21b5e     a2c653f
============================== =========== =========== ===========
Top bench check                117.4 s     119.1 s     139.2 s
Top coverage check             125.3 s     131.1 s     143.3 s
Top simulation                 24.7 s      25.8 s      31.1 s
Lane bench check               73.3 s      78.7 s      not run
Lane simulation                24.7 s      28.0 s      not run
Simulated cycles               259,551     309,261     309,261
``reset_core`` cycles          22,068      39,309      39,309
``reset_maint`` cycles         21,698      45,531      45,531
``reset_table`` cycles         79,698      88,334      88,334
============================== =========== =========== ===========

The wall-clock figures move by a fifth with the load of the machine: ``aging``,
which did not change, took 7.0, 6.6 and 8.4 s in the three top runs. The
simulated cycles do not, and the twelve runs now simulate 19% more of them, all
in the three reset runs.

Coverage stays at 99.05% of lines and 99.10% of branches. The top's mutant
check (``--only mutants -j 4``) ran on commit ae21b5e in 20 min 23 s and caught
29 of 30 mutants and 16 of 20 in control, as the landing check of b37ffbf did,
with the survivors that ``signoff/pending`` lists for the top.

Not checked
-----------

- Each kind of write meets its reset in every third cycle of the command's
  trip (every fifth in ``reset_table``), not in every cycle.
- A flow or register write that waits for its reply when a table reset begins
  and whose reply leaves after the reset has ended passes whether the read
  shows it or zero, because the specification lets a command carried out
  before the reset reply late. A fault that drops such a write when it is
  carried out after the sweep would pass. In the new trials every such write
  had its reply or its release beat while the reset was on, so the case did
  not arise.
- The lane counter reads across a table reset were not seen to fail on a fault
  of their own: a fault that clears the counters on a table reset was caught
  first by the older reads of ``LOST``.
- The gate-level runs of the bench were not run on these commits.
