Lane microarchitecture
======================

A lane takes a window from the ingress into a slot of the window store, parses
it while the beats arrive, looks up its key on ``clk_tbl``, and turns the result
into copy descriptors. The rewrite builds each copy from its descriptor and the
stored window, and the egress sends it. The window's slot is freed when the
rewrite has read the last bytes of its last copy.

Units and their signals
-----------------------

Front end (core). ``hpe_lane_ingress`` writes each accepted beat into a free
slot of ``hpe_window_store``. ``hpe_lane_parser`` reads the same beats as they
arrive, and ``hpe_lane_hash`` computes the two lookup hashes and the UDP source
port from its fields. A window record leaves the front end a few cycles after
the last beat, in window order:

================= ===== ===================================================
Signal            Width Meaning
================= ===== ===================================================
``win_valid``     1     record valid (handshake with ``win_ready``)
``win_ready``     1
``win_slot``      4     store slot of the window
``win_kind``      2     ``window_kind_t``: VXLAN, configuration, exception, malformed
``win_key``       72    ``{vni, inner destination MAC}``
``win_hash_a``    10    hash A ``{bank, index}``
``win_hash_b``    10    hash B ``{bank, index}``
``win_sport``     16    UDP source port of tunnel copies
``win_offset``    7     inner offset in bytes
``win_length``    8     valid length in bytes (0 to 128)
``win_tuser``     32    ``tuser`` of the first beat
================= ===== ===================================================

The store has ``WAIT_SLOTS + HELD_WINDOWS`` slots of eight beats of 128 data
and 16 keep bits, and two combinational read ports, one for the rewrite
(``rd_a_slot``, ``rd_a_beat``, ``rd_a_data``, ``rd_a_keep``) and one for the
configuration unit (``rd_b_*``). A slot returns to the free list on
``free_valid`` with ``free_slot``. The front end also gives one-cycle pulses
``count_window`` and ``count_malformed``.

Back end (core and tbl). ``hpe_lane_lookup`` issues lookups of VXLAN windows,
at most two outstanding, and pairs responses with windows by tag.
``hpe_lane_replicate`` takes records in window order and produces copy
descriptors: it reads tunnel entries and flood words in the lane's slot,
decides split-horizon as each flood member enters its two-deep prefetch, and
keeps at most ``HELD_WINDOWS`` flood windows between the start of their list
walk and their last descriptor. ``hpe_lane_config`` sends configuration commands
to the top, answers the lane counters itself, keeps the lane's copies of the
global registers from the top's broadcasts, and returns replies and aborts to
the replicate unit. A copy descriptor is:

================= ===== ===================================================
Signal            Width Meaning
================= ===== ===================================================
``cd_valid``      1     descriptor valid (handshake with ``cd_ready``)
``cd_ready``      1
``cd_slot``       4     store slot of the window
``cd_kind``       3     0 tunnel, 1 local, 2 exception, 3 reply, 4 release
``cd_dest``       12    destination in ``tx_tuser[27:16]``
``cd_last``       1     the window's last copy; its slot is freed after it
``cd_handle``     16    descriptor handle
``cd_offset``     7     inner offset
``cd_length``     8     valid length
``cd_sport``      16    UDP source port
``cd_vni``        24    VNI
``cd_entry``      256   tunnel entry, or the data field of a reply
``cd_reply``      24    ``{opcode | 8'h80, tag, status}`` of a reply
================= ===== ===================================================

Rewrite and egress (core). ``hpe_lane_rewrite`` reads one store beat per cycle
through port A, builds the outer header from the descriptor and the lane's
``src_mac``, ``src_ipv4`` and ``src_ipv6`` (taken at the start of each copy),
shifts the inner frame to its byte position and computes the IPv4 header
checksum. It emits copies back to back, a beat per cycle, on ``ob_valid``,
``ob_ready``, ``ob_data``, ``ob_keep``, ``ob_user`` and ``ob_last``. It frees a
slot after it has read the last store beat of a descriptor with ``cd_last``.
``hpe_lane_egress`` is the AXI4-Stream master with a skid register on
``tx_tready``, and gives ``count_copy`` for each copy or reply that leaves.

Clock crossings in the lane
---------------------------

``clk_tbl`` rises on alternate ``clk_core`` edges. A ``clk_tbl`` toggle register
sampled by ``clk_core`` gives ``shared_edge_next``, which is high when the next
``clk_core`` edge is also a ``clk_tbl`` edge. Every ``clk_core`` register that
feeds a ``clk_tbl`` register is written only while ``shared_edge_next`` is low,
so it holds across the shared edge and the slow side samples each value once.
A ``clk_tbl`` value that the core side must act on once is taken only while
``shared_edge_next`` is low. The lane counters are core registers read by the
configuration unit, so they also change only while ``shared_edge_next`` is low.

Resets in the lane
------------------

``rst_core_n`` and ``rst_tbl_n`` arrive retimed from the top and pass through
two pipeline registers in their own domains. A copy of the core reset is taken
into the ``clk_tbl`` domain under the crossing rule above. It flushes the
lane's per-window ``clk_tbl`` state and marks lookups, tunnel reads and a
configuration command still in flight, so that their answers are dropped when
they arrive. The tags and slot bookkeeping themselves are reset only by
``rst_tbl_n``, so the top never holds more requests of a lane than it can.
