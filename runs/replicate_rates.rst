Flood rate with mixed list lengths and with copyless windows
============================================================

Two flood cases missed the copy rate on the RTL of 26d7599. The figures below
come from stimulus kept outside the repository, built on the bench's own tasks,
on all eight lanes with 78-byte inner frames and every egress always ready.
The bench's ``workload`` run now holds both cases in its parts ``mixed_ab``,
``mixed_aab``, ``mixed_abb`` and ``zero_copy_round`` (record "Line rate under
bursts and aging, mixed flood lists and copyless windows"):

- Mixed lengths. List A holds three tunnels (IPv6 with a tag) and the window's
  source in its first word, with the end marker opening its second word. List
  B holds one such tunnel. Windows take A and B in the orders A B, A A B and
  A B B. An A window gives three copies and a B window one.
- Copyless windows. List C holds three tunnels, list D only the window's
  source and list E one tunnel, taken in turn. A round is three copies, one
  release beat and one copy, which is 41 cycles of egress at 10 beats a copy
  and 33 at 8.

Commit d3c450c gives tunnel copies two entry registers of their own behind a
copy queue of three entries. A release no longer takes one of the two places
ahead, and the read goes to the oldest waiting copy after the take of the same
edge. Commit c78654f reads flood lists into three word buffers, with a spare
for the next window's first word, and drops the length of the last list, so
no read ahead is dropped or held back by a wrong guess. Commit 43031d3 reads
the three-entry arrays through four-place views, which the lint rules of
synthesis asked for, and gives every rate of c78654f below.

================================ ============ ============ ============ ==============
Case (copies per kcycle)         26d7599      d3c450c      c78654f      egress limit
================================ ============ ============ ============ ==============
A B, 10-beat copies              669.7        669.7        800.0        800.0
A A B, 10-beat copies            778.0        778.0        800.0        800.0
A B B, 10-beat copies            711.8        711.8        800.0        800.0
A B, 8-beat copies               670.7        not run      1,000.0      1,000.0
A A B, 8-beat copies             781.1        not run      1,000.0      1,000.0
A B B, 8-beat copies             713.2        not run      1,000.0      1,000.0
C D E, 10-beat copies            750.0        780.5        780.5        780.5
C D E, lane 0 alone              750.0        780.5        780.5        780.5
C D E, 8-beat copies             800.0        not run      938.1        969.7
================================ ============ ============ ============ ==============

The mixed cases on c78654f give 800.0 with bench seeds 1 to 9 and with the
source fixed at each of the four places (seeds 2 to 5). With 8-beat copies C D
E stays below the egress limit, because four tunnel reads in 33 cycles leave
almost no slack in the lane's tunnel slot, once in 8 cycles. No requirement
states that case.

All twelve bench runs pass on d3c450c, c78654f and 43031d3 with the figures of
26d7599 (``workload`` 800.0 in each 10-beat part and 1,000.0 with 8-beat
copies, ``line_rate`` 1,000.00). ``workload``, ``flood``, ``backpressure``,
``reset_core``, ``reset_table`` and ``reset_all`` also pass with seeds 2 to 9,
and ``line_rate``, ``parser``, ``banks``, ``aging`` and ``reset_maint`` with
seeds 2 to 5, on c78654f and on 43031d3. The unit testbenches of the
replicate unit and of the lane pass on both.

Synthesis of the lane (``make lane-synth``), before any repair:

=============================== ============ ============ ============ ============
Figure                          26d7599      d3c450c      c78654f      43031d3
=============================== ============ ============ ============ ============
registers                       21,005       21,125       21,212       21,212
cells                           49,517       49,540       50,071       49,894
area (um2)                      8,524.3      8,555.7      8,603.5      8,596.7
worst ``clk_core`` slack into   +174.2       +175.2       +173.0       +163.6
the replicate unit (ps)
=============================== ============ ============ ============ ============

The slack comes from static timing of each synthesized netlist at SS with the
lane's SDC and no wires. Synthesis closes every path by sizing in its own
estimate. On 43031d3 its tightest paths, at 3.0 and 3.2 ps, run from the
egress copy count into the lane counters and from the queue head to the clock
gate of the third queue entry. On c78654f the tightest, at 0.03 ps, ran from
the rewrite's beat counter through the descriptor handshake into the third
queue entry. On 26d7599 the tightest, at 1.4 ps, lay inside the rewrite.

Not done: no layout or sign-off run of these commits. ``config`` with
``+seed=4`` fails on c78654f and 43031d3 and passes on 26d7599. A copy of lane 3 takes the
flow entry from before a flow write and the tunnel entry from after a tunnel
write that lands later, which the bench offers as no outcome. ``config`` with
``+seed=2`` fails on both. Neither seed is one of the bench's runs.
