Lane microarchitecture
======================

A lane takes a window from the ingress into a slot of the window store, parses
it while the beats arrive, looks up its key on ``clk_tbl``, and turns the result
into copy descriptors. The rewrite builds each copy from its descriptor and the
stored window, and the egress sends it. The window's slot is freed when the
rewrite has read the last bytes of its last copy.

Units and their signals
-----------------------

Front end (core). Every ``rx`` input goes straight into ``hpe_lane_rx_slice``, a
register slice of two entries beside the pins, which passes one beat per cycle
to the front end and drives ``rx_tready`` from a register. ``hpe_lane_ingress``
takes a free slot of ``hpe_window_store`` as its spare before the next window
starts, so the first beat never waits for the free list, and writes each beat of
the window that it takes from the slice into that slot. ``hpe_lane_parser``
reads the same beats as they arrive, and ``hpe_lane_hash`` computes the two
lookup hashes and the UDP source port from its fields. A window record leaves
the front end a few cycles after the last beat, in window order:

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

The store has eleven slots of eight beats of 128 data and 16 keep bits,
``WAIT_SLOTS`` = 8 plus ``HELD_WINDOWS`` = 3 (plan, section Store slots), and a
window can take any free slot. The store has two combinational read ports, one
for the rewrite (``rd_a_slot``, ``rd_a_beat``, ``rd_a_data``, ``rd_a_keep``)
and one for the configuration unit (``rd_b_*``). A slot returns to the free
list on ``free_valid`` with ``free_slot``. The front end also gives one-cycle
pulses ``count_window`` and ``count_malformed``.

Back end (core and tbl). ``hpe_lane_lookup`` issues lookups of VXLAN windows,
at most two outstanding, and pairs responses with windows by tag. Besides the
record at the head of its queue it shows the list pointer of the record after
it (``rs_next_flood``), with ``rs_next_flood_valid`` high when that record's
lookup has returned a flood. ``hpe_lane_replicate`` takes records in window
order and produces copy descriptors: it reads tunnel entries and flood words in
the lane's slot, decides split-horizon as each flood member enters its
two-deep prefetch, and keeps at most ``HELD_WINDOWS`` flood windows between the
start of their list walk and their last descriptor. ``hpe_lane_config`` sends
configuration commands to the top, answers the lane counters itself, keeps the
lane's copies of the global registers from the top's broadcasts, and returns
replies and aborts to the replicate unit.

Copy queue (core and tbl). Descriptors wait in a queue of three entries in
copy order, with one hold register in front of it. A tunnel copy also takes
one of two tunnel entry registers on the table side, in the same order, and
its entry is read into that register in the lane's tunnel slot, the oldest
waiting copy first. Other descriptors take no tunnel register. A register is
free again when the rewrite takes its copy, and it can be written anew at the
same edge.

Flood walks (core and tbl). A list word holds four members, and the replicate
unit reads list words into three flood-word buffers. During a walk one buffer
holds the walk's current word, one its next word, and the third, the spare,
the first word of the next flood window's list. In each flood slot the unit
reads for the current word first, then for the next word, then for the spare:

- The next word is read once the current word has arrived without the list's
  end. As the walk leaves a word, the word after the next is read into the
  buffer that it leaves, where the next word has already arrived without the
  end.
- The spare reads the next flood window's first word as soon as that window's
  lookup has returned a flood and the spare is free, whatever the length of the
  current list. It keeps the word until that window's walk starts.

A walk starts on the word read ahead for it and hands one of the two other
buffers to the flood window after it in the same cycle. No read depends on the
length of an earlier list. A word read for a walk that has ended is dropped
when it arrives.

A copy descriptor is:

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
``hpe_lane_egress`` is the AXI4-Stream master. Its output registers load
through a clock gate, and a skid register in front of them keeps ``ob_ready``
free of ``tx_tready``. It gives ``count_copy`` for each copy or reply that
leaves.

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

Port registers
--------------

Every lane input other than the clocks and scan ports meets a register within
two cells, and every output comes from a register through at most an inverter
(``make check-lane-ports`` on the synthesized lane). This keeps the lane's own
setup and hold times at each pin small, so that the top's wire to the pin can
meet both at every corner.

====================================================== ============================================= =============
Inputs                                                 First registers                               Cells
====================================================== ============================================= =============
``rx_tdata``, ``rx_tkeep``, ``rx_tuser``, ``rx_tlast`` ``u_rx_slice.landing_beat``, on a clock gate  0
                                                       opened by the registered ``rx_tready``
``rx_tvalid``                                          ``u_rx_slice.landing_valid``                  1
``tx_tready``                                          the enable of ``u_egress.u_output_gate``,     2
                                                       ``tx_tvalid``, ``skid_valid``, ``count_copy``
``lk_rsp_*``, ``cf_rsp_*``                             the lookup result and configuration response  0, and 1
                                                       registers                                     on each valid
``tn_rsp_*``, ``fl_rsp_*``                             the two tunnel and three flood answer         0
                                                       buffers, the arrival flags
``tf_slot``                                            ``tn_req_valid``, ``fl_req_valid``            2
``rst_core_n``, ``rst_tbl_n``                          ``u_reset.core_stage``, ``u_reset.tbl_stage`` 0
====================================================== ============================================= =============

The slice holds the older beat in its skid register whenever both registers
are full, so a beat that the front end does not take is kept while the next
one lands. ``rx_tready`` is high only while the skid register is empty, and
also falls from the first stage of either lane reset. Windows therefore reach
the front end one cycle after the pins, with no loss of rate.

``tx_tready`` cannot end on one register, because an AXI4-Stream master must
change its beat in the cycle after a transfer. It reaches only the enable of
the output clock gate and the last gate in front of three flops, and all else
in front of them is worked out from registers.

The table-side answer data land on two registers each, one per answer buffer,
and ``tf_slot`` on the two request flags, each with no more than two cells in
front. These ports have 1,255 ps of the ``clk_tbl`` period outside the lane.

Resets in the lane
------------------

``rst_core_n`` and ``rst_tbl_n`` each come from a register of their own at the
top, one for each lane, and pass through two pipeline registers in their own
domains. A copy of the core reset is taken into the ``clk_tbl`` domain under
the crossing rule above. It flushes the lane's per-window ``clk_tbl`` state and
marks lookups, tunnel reads and a configuration command still in flight, so
that their answers are dropped when they arrive. The tags and slot bookkeeping themselves are reset only by
``rst_tbl_n``, so the top never holds more requests of a lane than it can.
