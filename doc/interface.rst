Interface specification
=======================

The hairpin engine takes 128-byte header windows of VXLAN packets on eight
lanes, looks up the inner destination and emits one copy per destination with
a rebuilt outer header, with the outer header stripped, or unchanged to the
exception port. This note gives everything that is seen at the ports of
``hpe_top`` and of ``hpe_lane`` and the in-band registers, fully enough to build
a reference model and a testbench from. Constants, table formats and the hash
functions are also written in ``rtl/common/hpe_pkg.sv``, which the RTL and the
model share.

Byte order
----------

A window or copy is a sequence of bytes. Byte ``n`` travels in beat ``n / 16``
on ``tdata[8*(n%16)+7 : 8*(n%16)]``, with ``tkeep[n%16]`` set when the byte is
valid. Multi-byte header fields are big-endian on the wire (network order), so
byte 12 of a window is the high byte of the EtherType. Where this note writes a
field as a bit vector, bit 0 is the least significant bit.

Top ports
---------

All data ports are on ``clk_core``. ``L`` is 0 to 7.

============================= ===== ===== =====================================================
Port                          Dir   Width Description
============================= ===== ===== =====================================================
``clk_core``                  in    1     1.0625 GHz functional clock
``scan_clk``                  in    1     200 MHz scan shift clock
``rst_core_n``                in    1     lane core reset, active low, synchronous to ``clk_core``
``rst_tbl_n``                 in    1     table reset, active low, synchronous to ``clk_core``
``rst_mnt_n``                 in    1     maintenance reset, active low, synchronous to ``clk_core``
``scan_mode``                 in    1     1 in scan shift mode (clock source is ``scan_clk``)
``scan_en``                   in    1     scan shift enable
``scan_in``                   in    170   chain inputs: bits ``20L+c`` feed lane ``L`` chain ``c``, bits 160 to 169 the top chains
``scan_out``                  out   170   chain outputs, numbered as ``scan_in``
``rxL_tvalid``                in    1     ingress AXI4-Stream, west edge
``rxL_tready``                out   1
``rxL_tdata``                 in    128
``rxL_tkeep``                 in    16
``rxL_tuser``                 in    32    ``[15:0]`` descriptor handle, ``[31:16]`` source port
``rxL_tlast``                 in    1
``txL_tvalid``                out   1     egress AXI4-Stream, east edge
``txL_tready``                in    1
``txL_tdata``                 out   128
``txL_tkeep``                 out   16
``txL_tuser``                 out   32    see `Egress tuser`_
``txL_tlast``                 out   1
============================= ===== ===== =====================================================

``scan_in`` and ``scan_out`` are declared in the RTL and connected by the scan
insertion after synthesis. In the RTL ``scan_out`` is driven low.

Ports and port identifiers
--------------------------

A port identifier is 16 bits. Bit 15 set means a tunnel endpoint, with the
tunnel table index in bits 7:0. Bit 15 clear means a local VM port, with the
port number in bits 11:0. Bits 14:12 are zero. ``16'hffff`` is reserved as the
flood list terminator. The source port in ``rx_tuser[31:16]``, the flood list
members and the exception port register use this format.

Ingress
-------

A window is the sequence of beats up to and including the beat with
``tlast``. Only ``tuser`` of the first beat is used. A window of exactly eight
beats is processed. Any other window (``tlast`` early, or missing on beat 8) is
malformed: it is dropped, counted in ``MALFORMED``, and produces one release
beat (see `Copies`_) with the handle of its first beat. The ingress never
resynchronizes in any other way, so the rest of a window cut by a core reset
ends as a malformed window at its ``tlast``.

The valid length of a window is the number of set ``tkeep`` bits counted from
byte 0 up to the first clear bit (0 to 128). Bytes after the first clear bit
are ignored by the parser and are not part of any rebuilt copy.

``rx_tready`` is low while the lane's core side or lookup side is in reset, and
while the window store has no free slot. No beat is accepted while
``rx_tready`` is low.

With every egress ready and no configuration traffic, each lane accepts a
window every 8 cycles, at any aging interval, as long as the keys stay within
what the flow banks serve. The limit is counted on the lookups of all lanes'
VXLAN windows, by hash A for banks 0 to 3 and by hash B for banks 4 to 7:
no bank gets more than 24 lookups in any 16 consecutive ``clk_tbl`` cycles,
nor more than one per ``clk_tbl`` cycle over any longer span. Random keys stay
within it. Beyond it, ``rx_tready`` can drop for some cycles while lookups wait
at a bank.

Parser
------

The parser reads the first valid bytes of the window:

1. Bytes 0 to 11 are the outer MACs, bytes 12 and 13 the EtherType.
2. EtherType ``16'h88b5`` at bytes 12 and 13 marks a configuration window
   (`Configuration`_) when the valid length is at least 14. It is not
   recognized behind a VLAN tag. The command bytes are taken as stored,
   whatever their ``tkeep``.
3. EtherType ``16'h8100`` is one VLAN tag. The next EtherType is then at bytes
   16 and 17. A second tag (``8100`` or ``88a8``) is not parsed.
4. ``16'h0800`` is IPv4. Version must be 4, IHL at least 5, protocol 17, the
   MF flag and fragment offset zero. Options (IHL up to 15) are skipped. The
   header checksum is not checked.
5. ``16'h86dd`` is IPv6. Version must be 6 and next header 17. Extension headers
   are not parsed.
6. The UDP destination port must be 4789.
7. The VXLAN flags byte must have bit 3 (the I flag) set. Other flag bits and
   the reserved bytes are ignored. The VNI is bytes 4 to 6 of the VXLAN header.
8. The inner Ethernet header starts right after the VXLAN header, at the inner
   offset (50 to 94). Its 14 bytes must lie within the valid length, which
   means valid length at least inner offset plus 14.

A window that fails any rule from 3 on, or whose EtherType is none of the
above, is an exception window. The key of a VXLAN window is
``{vni[23:0], inner_dmac[47:0]}`` (72 bits).

Hashes
------

``hash_a(key)`` and ``hash_b(key)`` are bits 9:0 of a CRC-16 over the 72 key
bits, most significant bit first, without reflection or final inversion. Hash A
uses polynomial ``16'h1021`` with initial value ``16'hffff``, hash B polynomial
``16'h8005`` with initial value 0. Bits 9:8 select the bank within the half and
bits 7:0 the index: hash A addresses banks 0 to 3, hash B banks 4 to 7.

The UDP source port of a tunnel copy is ``{2'b11, crc[13:0]}``, where ``crc`` is
the CRC-16 with polynomial ``16'h1021`` and initial value ``16'h1d0f`` over the
120 bits ``{inner_dmac, inner_smac, vni}``.

Tables
------

Flow entry (128 bits, 2,048 entries, bank ``b`` index ``i`` at address ``{b, i}``):

======= ===============================================================
Bits    Field
======= ===============================================================
47:0    inner destination MAC
71:48   VNI
73:72   action: 0 tunnel, 1 local VM, 2 flood, 3 drop
81:74   tunnel index
93:82   VM port
101:94  flood list pointer
105:102 age
126:106 reserved, written as zero
127     valid
======= ===============================================================

A lookup hits when a valid entry with an equal key is found at hash A in banks
0 to 3 or at hash B in banks 4 to 7. If both hit, the entry of half A is used.

Tunnel entry (256 bits, 256 entries):

======= ===============================================================
Bits    Field
======= ===============================================================
47:0    outer destination MAC
63:48   VLAN tag control information
64      VLAN tag present
65      outer IPv6 (else IPv4)
71:66   reserved
79:72   TTL or hop limit
127:80  reserved
255:128 destination address (IPv4 in 159:128)
======= ===============================================================

Flood word (64 bits, 256 words): four members, member ``k`` in bits
``16k+15:16k``, member 0 first. A list starts at the word that the flow entry
points to and runs through the following words until a ``16'hffff`` member, or
to the end of the fourth word (16 members), whichever comes first. Word
addresses wrap from 255 to 0.

Copies
------

Each processed window produces, in order, its copies on the egress of its own
lane. Copies of successive windows of one lane leave in window order, and a
configuration reply takes its window's place in that order. Lanes are
independent.

======================= ===================================================================================
Window and result       Copies
======================= ===================================================================================
malformed               one release beat
exception               one exception copy: the window's 8 beats with data and ``tkeep`` as received
configuration           one reply (`Configuration`_), or a release beat after a maintenance reset
VXLAN, lookup miss      one exception copy
hit, action tunnel      one tunnel copy to the entry's tunnel index
hit, action local       one local copy to the entry's VM port
hit, action drop        one release beat
hit, action flood       one copy per list member in list order, skipping every member equal to the
                        source port (split-horizon): tunnel members get tunnel copies, VM members local
                        copies; a release beat if no copy remains
======================= ===================================================================================

The inner frame is the window's valid bytes from the inner offset on. A local
copy is the inner frame alone. A tunnel copy is a new outer header followed by
the inner frame:

- Ethernet: destination MAC from the tunnel entry, source MAC from
  ``SRC_MAC``, then ``8100`` and the entry's tag control if the entry has a VLAN
  tag, then EtherType ``0800`` or ``86dd``.
- IPv4 (20 bytes): ``45``, ``00``, total length (36 plus inner frame length),
  identification ``0000``, ``4000`` (DF), TTL from the entry, protocol 17,
  header checksum, source ``SRC_IPV4``, destination from the entry.
- IPv6 (40 bytes): version 6, traffic class 0, flow label ``{4'h0, udp source
  port}``, payload length (16 plus inner frame length), next header 17, hop
  limit from the entry, source ``SRC_IPV6``, destination from the entry.
- UDP (8 bytes): source port from the entropy hash, destination 4789, length
  (16 plus inner frame length), checksum 0.
- VXLAN (8 bytes): ``08 00 00 00``, the window's VNI (3 bytes), ``00``.

The outer header is 50, 54, 70 or 74 bytes, so a copy has at most 10 beats.
Tunnel copies, local copies and replies have ``tkeep`` set from byte 0 to
their last byte, with data bytes beyond it driven as zero. An exception copy
keeps the received ``tkeep`` and data of all eight beats. Every copy has
``tlast`` on its last beat. A release beat is one beat with ``tkeep`` zero,
``tdata`` zero, ``tlast`` set and ``tx_tuser`` kind 0.

Egress tuser
~~~~~~~~~~~~

``tx_tuser`` is constant over the beats of a copy.

======= ==================================================================================
Bits    Field
======= ==================================================================================
15:0    descriptor handle of the window
27:16   destination: tunnel index or VM port; the exception port's bits 11:0 for an
        exception copy; zero for a reply or a release beat
29:28   kind: 0 tunnel copy, 1 local copy, 2 exception copy, 3 configuration reply
30      last: the window's last copy or its release beat; the packet buffer may free the
        payload after this beat
31      release: the window produced no copy and this beat carries no data
======= ==================================================================================

Every window that is accepted ends in exactly one copy or release beat with
bit 30 set, unless a core reset of its lane removes it first. A window lost to
a reset produces no beat, and the packet buffer is expected to reclaim its
handle after the reset.

Configuration
-------------

A configuration window (EtherType ``88b5``) carries one command:

======= =====================================================================
Bytes   Field
======= =====================================================================
0-11    MACs (the reply swaps them)
12-13   ``88b5``
14      opcode: 1 read, 2 write, 3 insert, 4 delete
15      tag, returned in the reply
16      table: 0 flow, 1 tunnel, 2 flood, 3 register
17      reserved, ignored
18-21   address, big-endian
22-23   reserved, ignored
24-55   data, 256 bits, big-endian (byte 24 holds bits 255:248)
======= =====================================================================

A table entry occupies the low bits of the data field (flow entry in 127:0,
flood word in 63:0), and the other bits are ignored on a write and zero in a
reply. A flow address is ``{bank[2:0], index[7:0]}``. Insert and delete take a
flow entry, whose key selects the place. Where both places hold the key, place
A is used. Insert and delete on any other table answer status 3.

The reply is a 4-beat copy of kind 3 (64 bytes): bytes 0 to 5 the command's
source MAC, 6 to 11 its destination MAC, 12 and 13 ``88b5``, 14 the opcode with
bit 7 set, 15 the tag, 16 the status, 17 to 23 zero, 24 to 55 the data, 56 to
63 zero. Status: 0 done, 1 both slots taken, 2 not found, 3 bad opcode, table
or address (a write to ``STATUS`` included). The data of a reply with a
non-zero status is zero.

================ ============================================================================
Command          Effect and reply data
================ ============================================================================
read             the entry or register, right-aligned in the data field
write            writes the entry or register; reply data zero. A flow write also clears the
                 entry's hit bit. A tunnel or flood write updates both copies in one
                 ``clk_tbl`` cycle
insert           reads both places of the key. An entry with an equal valid key is overwritten
                 there, else the entry goes to place A if it is invalid, else to place B if
                 it is invalid, else status 1 and nothing is written. The stored entry has
                 valid set and age zero. Reply data holds the address in bits 10:0. An
                 insert or delete also clears the entry's hit bit
delete           finds the valid entry with an equal key and writes the entry as zero
                 (status 0, address in data bits 10:0), or answers status 2
================ ============================================================================

Registers (table 3):

======= ================== ==== ============================================================
Address Name               Bits Description
======= ================== ==== ============================================================
0x00    ``SRC_MAC``        48   outer source MAC of tunnel copies
0x01    ``SRC_IPV4``       32   outer IPv4 source address
0x02    ``SRC_IPV6``       128  outer IPv6 source address
0x03    ``EXCEPTION_PORT`` 16   port identifier of exception copies
0x04    ``AGE_CONTROL``    32   ``[0]`` sweep enable, ``[7:4]`` age limit, ``[31:16]`` interval
0x05    ``STATUS``         32   read only, ``[0]`` flow banks still clearing
0x10    ``MALFORMED``      32   lane counter, read only: malformed windows
0x11    ``LOST``           32   lane counter, read only: windows dropped after a table reset
0x12    ``EXCEPTIONS``     32   lane counter, read only: exception copies
0x13    ``WINDOWS``        32   lane counter, read only: windows accepted, malformed and
                                configuration windows included; a read counts its own window
0x14    ``COPIES``         32   lane counter, read only: copies and replies emitted, release
                                beats not counted; a read does not count its own reply
======= ================== ==== ============================================================

Data bits above a register's width are ignored and read as zero. Registers
0x00 to 0x05 are global and reset by ``rst_tbl_n`` to zero. The lane counters
belong to the lane that carries the command, are answered by that lane, and are
reset by its ``rst_core_n``; a write to them answers status 3, as does any other
address. A register write takes effect for copies whose windows are accepted
after its reply has left the egress; for windows already accepted the order is
free.

Aging. While ``AGE_CONTROL[0]`` is set, the sweep visits the flow entries one
every ``interval`` ``clk_mnt`` cycles (an interval of 0 or 1 is taken as 2), and
wraps after 2,048 visits. Visit n of a pass goes to the flow address whose bank
(address bits 10:8) is n mod 8 and whose index (bits 7:0) is n div 8, so the
sweep takes addresses 0x000, 0x100, 0x200 up to 0x700, then 0x001, 0x101 and
so on. A command in progress delays the next visit, so the interval is a
minimum. An invalid entry is left unchanged. A valid entry whose
hit bit is set gets age 0 and its hit bit cleared. Otherwise its age rises by
one, and when its age reaches or passes the limit the entry's valid bit and age
are cleared and its other fields kept. A limit of 0 is taken as 15. A lookup
hit sets the entry's hit bit in the cycle of its bank read. Bits 3:1 and 15:8
of ``AGE_CONTROL`` have no effect, and they are stored and read back as
written.

Clearing ``AGE_CONTROL[0]`` pauses the sweep, and setting it again resumes at
the next visit. A table or maintenance reset restarts it at visit 0 (address 0). The
first visit comes at most one interval after the enable takes effect.

Where requests meet
-------------------

- A lookup and a maintenance write to the same flow entry: the maintenance
  slot is served first in a cycle where both ask. A lookup whose bank read
  comes after the write sees the new entry. Windows accepted after the reply
  to the write has left the egress see the new entry, windows whose lookup was
  answered before the command window was accepted see the old one, and in
  between the order is free.
- Two tunnel or flood copies during a write: both copies are written in the
  same ``clk_tbl`` cycle, so every read returns either the old or the new entry
  whole, never a mix of halves. Copies of windows accepted before the reply to
  a tunnel or flood write has left the egress may each show the old or the new
  entry, in any order.
- Aging against a hit: the sweep reads and clears the hit bit in one cycle. A
  hit in a later cycle counts for the next pass.
- Insert against the clear sweep after ``rst_tbl_n``: commands wait until every
  bank has cleared, so an insert never meets the sweep.
- Insert of one key from two lanes: commands are served one at a time, lanes in
  round-robin order. The second finds the first's entry and overwrites it
  (status 0). Which lane goes first is free.
- Configuration windows from several lanes: one at a time, round-robin among
  lanes, one command outstanding per lane.
- Lookups of one flow entry from several lanes in the same cycle are served by
  one bank read.

Resets
------

The three resets are synchronous, active low, timed to ``clk_core`` at the top
ports, and must be held low for at least 32 ``clk_core`` cycles. Each is
retimed into its own domain at the top by two registers and distributed
through reset pipeline registers.

========== ===========================================================================================
Reset      Effect
========== ===========================================================================================
rst_core_n Every lane's core side is cleared, and windows held are discarded without copies or
           release beats. ``rx_tready`` is low from the fifth and ``tx_tvalid`` from the sixth
           ``clk_core`` edge after ``rst_core_n`` falls at the port. The lane's ``clk_tbl`` state
           of those windows (flood members, prefetched tunnel entries, lookup tags, a command
           waiting for its reply) is flushed, and responses still in flight are dropped. Lane
           counters clear. Tables, registers and other lanes' configuration commands are not
           affected.
rst_tbl_n  The crossbar, arbiters, lane lookup sides and ``hpe_maint`` are reset, and the global
           registers clear. Every flow bank then writes zero to its 256 entries and clears their
           hit bits, one per ``clk_tbl`` cycle. Lookups meanwhile answer miss, and configuration
           commands wait until every bank has finished. ``rx_tready`` is low from the tenth
           ``clk_core`` edge after ``rst_tbl_n`` falls at the port. Windows whose lookup response
           or configuration command was lost are dropped, counted in ``LOST``, and end in a
           release beat. Windows accepted before the reset ended may still carry the global
           register values from before it. Tunnel and flood tables keep their contents.
rst_mnt_n  The command in progress is aborted without a reply: the lane that sent it emits a release
           beat for that window. Tables and registers keep their contents.
========== ===========================================================================================

Windows held through a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until ``rst_core_n`` reaches a lane's egress, the lane goes on with the copies
of its held windows in their normal order. The copy on the port when the reset
takes effect stops at any beat and is never finished. A configuration command
of a removed window is still carried out at the top if all its words had
reached it, and otherwise it is not. The window gets no reply either way. A
register write carried out this way is broadcast to every lane like any other,
the lanes in reset included, so the lanes' copies agree with a later read of
the register. A lane counter read of a removed window is not answered.

A lane looks up its data windows in window order, with at most two lookups
outstanding. When ``rst_tbl_n`` is asserted, the data windows that a lane
holds therefore fall into three groups:

- windows whose lookup was answered before the reset keep their own outcome,
- windows whose lookup was outstanding are lost, at most two for each lane,
- the remaining windows are looked up after the reset and miss, unless a
  later command has written their entry. Once a window of a lane has been
  looked up after the reset, every later window of that lane has too.

A lane loses at most one configuration command to a table reset, the one it
is sending or waiting on. Its later commands wait for the clear sweep and are
carried out on the cleared tables.

A lost command may have been carried out before the reset or not at all. A
lost tunnel or flood write has therefore landed whole, in both copies, or not
at all, and a read tells which. A flow or register write that was carried out
before the reset is cleared by it, also when its reply leaves the egress after
the reset began, and a lost one leaves zero whichever way it went. A lane
counter read that the reset meets is either lost, with a release beat counted
in ``LOST``, or answered after the sweep with the counters of that time.

The engine carries out one command at a time, so ``rst_mnt_n`` aborts at most
one command. An aborted command may already have taken effect, and then it
has taken effect whole. For a register write this includes the broadcast,
which reaches every lane before the abort, so windows accepted after the
release beat of the aborted command use the new value. A command whose reply
has started is not aborted, and its reply is sent whole. Commands that wait at
the top or in a lane are carried out after the reset.

Lane ports
----------

``hpe_lane`` has the ingress and egress ports of one lane (named ``rx_*`` and
``tx_*``) and the following. Every signal between a lane and the top other than
the data ports, clocks, resets and scan is launched and captured by registers
on ``clk_tbl``. Cycle ``n`` below is the ``clk_tbl`` cycle that follows edge
``n``.

================== ===== ===== ==================================================================
Port               Dir   Width Description
================== ===== ===== ==================================================================
``clk_core``       in    1     core clock (``scan_clk`` in shift mode)
``clk_tbl``        in    1     table clock (``scan_clk`` in shift mode)
``rst_core_n``     in    1     core reset, retimed at the top and driven by one register of the
                               top for each lane, synchronous to ``clk_core``
``rst_tbl_n``      in    1     table reset, retimed at the top and driven by one register of the
                               top for each lane, synchronous to ``clk_tbl``
``scan_mode``      in    1
``scan_en``        in    1
``scan_in``        in    20    twenty chains of at most 1,200 flops
``scan_out``       out   20
``lk_req_valid``   out   1     lookup request
``lk_req_tag``     out   2     returned with the response; at most two requests outstanding
``lk_req_key``     out   72
``lk_req_hash_a``  out   10    ``{bank, index}`` in half A
``lk_req_hash_b``  out   10    ``{bank, index}`` in half B
``lk_rsp_valid``   in    1     lookup response, in any order between tags
``lk_rsp_tag``     in    2
``lk_rsp_hit``     in    1
``lk_rsp_action``  in    2
``lk_rsp_tunnel``  in    8
``lk_rsp_vm_port`` in    12
``lk_rsp_flood``   in    8
``tf_slot``        in    1     the lane's tunnel and flood slot: high in cycle ``n`` allows a
                               request in cycle ``n+1``
``tn_req_valid``   out   1     tunnel read, only in a cycle allowed by ``tf_slot``
``tn_req_index``   out   8
``tn_rsp_valid``   in    1     tunnel data in cycle ``n+5`` for a request in cycle ``n+1``
``tn_rsp_data``    in    256   shared by the four lanes of a half
``fl_req_valid``   out   1     flood read, same slot and timing as the tunnel read
``fl_req_index``   out   8
``fl_rsp_valid``   in    1
``fl_rsp_data``    in    64
``cf_req_valid``   out   1     configuration command words
``cf_req_first``   out   1
``cf_req_last``    out   1
``cf_req_data``    out   64
``cf_rsp_valid``   in    1     replies, aborts and register broadcasts
``cf_rsp_first``   in    1
``cf_rsp_last``    in    1
``cf_rsp_data``    in    64
================== ===== ===== ==================================================================

Every lane input other than the clocks and scan ports goes to a register
through at most two cells, and every lane output comes from a register.
``rx_tready`` is a register output, and a beat taken at ``rx`` reaches the
window store one ``clk_core`` cycle later at the earliest. ``tx_tready``
reaches the egress output registers only through the enable of their clock
gate.

A lookup request in cycle ``n`` is answered at the earliest in cycle ``n+4``, so
the round trip from the lane's request register to its result register is 5
``clk_tbl`` cycles without bank conflicts, against 7 allowed. The top holds up
to two requests of each lane. The other response fields are ignored when
``lk_rsp_hit`` is 0.

``tf_slot`` rises once every 4 cycles for each lane, in the lane's fixed slot
(lane number modulo 4). The top leaves out a strobe when it gives that slot to
a maintenance write. A tunnel or flood request is never refused once made, and
its data returns exactly 4 cycles later.

Configuration words. The lane answers every command on table 3 with an address
above 0x05 itself, and sends every other command to the top. A command is five
words: word 0 is ``{opcode, tag, table, 8'h00, address[31:0]}`` from bit 63
down, and words 1 to 4 are data bits 255:192 down to 63:0. ``cf_req_first``
marks word 0 and ``cf_req_last`` word 4. A word with ``cf_req_first`` discards
any incomplete command of that lane. The lane sends a new command only after
the previous one was answered or aborted. A table reset can still lose a
command after its reply has arrived, until the reply's copy starts at ``tx``.
Response word 0 is ``{type, opcode |
8'h80, tag, status, address[31:0]}`` with type 0 for a reply (words 1 to 4
carry the data), 1 for a register broadcast (all lanes; address and data of the
register written) and 2 for an abort (one word).
