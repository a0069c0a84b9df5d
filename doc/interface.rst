Mirid-RSC interface specification
==================================

Mirid-RSC takes tunneled TCP over IPv6 frames from the receive packet buffer
on an AXI4-Stream input, merges consecutive segments of one flow into groups,
and streams every frame to the host DMA engine with a tag that says what was
done with it. A closed group gets a two-beat descriptor on a second stream.
This document gives everything seen at the ports and registers. Bit layouts
are also typed into ``rtl/rsc_pkg.sv``, which the RTL and the testbench share.

Top-level ports
---------------

All stream ports are sampled on the rising edge of ``core_clk``. The AHB
ports use ``fab_clk`` and the TAP uses ``tck``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock (1.0 GHz) and its active-low reset
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1, 1
     -
     - fabric clock (500 MHz) and its active-low reset
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - ``tck``
     - IEEE 1149.1 test access port
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tvalid``
     - in
     - 512, 64, 1, 1
     - ``core_clk``
     - receive stream from the packet buffer
   * - ``rx_tready``
     - out
     - 1
     - ``core_clk``
     - receive stream ready
   * - ``dma_pld_tdata``, ``dma_pld_tkeep``, ``dma_pld_tlast``, ``dma_pld_tuser``, ``dma_pld_tvalid``
     - out
     - 512, 64, 1, 29, 1
     - ``core_clk``
     - payload stream to DMA, every frame in arrival order
   * - ``dma_pld_tready``
     - in
     - 1
     - ``core_clk``
     - payload stream ready
   * - ``dma_dsc_tdata``, ``dma_dsc_tlast``, ``dma_dsc_tvalid``
     - out
     - 128, 1, 1
     - ``core_clk``
     - descriptor stream to DMA
   * - ``dma_dsc_tready``
     - in
     - 1
     - ``core_clk``
     - descriptor stream ready
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - ``core_clk``, ``fab_clk``
     - scan chains (see Test)

Receive stream
--------------

A frame is a run of beats ending in ``rx_tlast``. Byte 0 of the frame is
``rx_tdata[7:0]`` of its first beat, and ``rx_tkeep[i]`` qualifies byte
``i`` (``rx_tdata[8*i+7:8*i]``). Network fields are big-endian, so the first
byte of a field is its most significant byte. The stream must be packed:
every beat but the last has ``rx_tkeep`` all ones, and the last has
``rx_tkeep`` contiguous from bit 0 and not zero. A frame is at most 256 beats
(16,384 bytes).

A frame that breaks either rule is dropped. Its beats are taken at the normal
rate and discarded, nothing of it reaches DMA, and ``DROPPED_FRAMES`` counts
it. ``rx_tready`` falls when the staging ring or the frame queue has no room,
and is never high while ``core_rst_n`` is low.

Parsing
~~~~~~~

The walker reads the headers below at the offsets shown. Every check must
pass for the frame to be parsed. Any failure makes the frame *unparsed*: it
passes to DMA whole, tagged ``UNPARSED``, without a lane, and
``UNPARSED_FRAMES`` counts it.

.. list-table::
   :header-rows: 1

   * - header
     - offset (bytes)
     - checks and fields
   * - outer Ethernet
     - 0
     - EtherType at 12 is 0x86DD (no VLAN tag)
   * - outer IPv6
     - 14
     - version 6; payload length equals frame length minus 54; next header 17;
       source at 22, destination at 38
   * - UDP
     - 54
     - destination port 4789 (VXLAN) or 6081 (Geneve); source port at 54
   * - VXLAN
     - 62
     - flags byte 0x08; VNI at 66 (3 bytes); 8 bytes long
   * - Geneve
     - 62
     - version 0; option length L (4-byte words) of 0, 1 or 2; O bit 0;
       protocol 0x6558; VNI at 66; 8 + 4L bytes long
   * - inner Ethernet
     - 70 or 70 + 4L
     - EtherType 0x86DD
   * - inner IPv6
     - inner Ethernet + 14
     - version 6; payload length P not zero; next header 6; the frame ends
       exactly P bytes after this header
   * - TCP
     - inner IPv6 + 40 (called T)
     - data offset D of 5 or more, with T + 4D inside the frame

The headers of a parsed frame therefore end within the first three beats
(192 bytes at most). The fields of a parsed frame are:

- payload offset: T + 4D, and payload length P - 4D (may be zero);
- timestamp: when D is 8 and bytes T+20 to T+23 are 01 01 08 0A, TSval is
  bytes T+24 to T+27; otherwise TSval is 0;
- eligible bit: the timestamp layout above (D of 8 with 01 01 08 0A) holds *and* the TCP checksum is
  correct, that is, the ones' complement sum over the pseudo-header
  (source, destination, upper-layer length P, next header 6), the TCP header
  and the payload is 0xFFFF;
- payload checksum: the 16-bit ones' complement sum of the payload as
  big-endian 16-bit words from its first byte, an odd last byte padded with
  a zero byte. It is formed as a 32-bit sum folded until it fits 16 bits, so
  it is 0x0000 only for an all-zero payload.

A segment with a wrong TCP checksum is still delivered, but it is never
merged and it closes any group in its slot, so the host sees its header
and rejects it.

Distribution
~~~~~~~~~~~~

The flow hash is the standard CRC-32 of IEEE 802.3 (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final inversion) over these 73 bytes,
in this order: outer IPv6 source (16), outer IPv6 destination (16), outer UDP
source port (2), VNI (3), inner IPv6 source (16), inner IPv6 destination (16),
inner TCP source port (2), inner TCP destination port (2). Multi-byte fields
are taken in network order. The lane is ``crc[1:0]`` and the flow index is
``crc[8:2]``. The group number is ``{lane, index}`` (9 bits).

Segment record
~~~~~~~~~~~~~~

The walker sends each parsed frame to its lane as a 480-bit record. Fields
are listed from the most significant bit. ``handle`` is the ring address of
the frame's first beat.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - inner IPv6 source
     - [479:352]
   * - inner IPv6 destination
     - [351:224]
   * - inner TCP source port
     - [223:208]
   * - inner TCP destination port
     - [207:192]
   * - flow CRC-32
     - [191:160]
   * - sequence number
     - [159:128]
   * - acknowledgment number
     - [127:96]
   * - TSval
     - [95:64]
   * - window
     - [63:48]
   * - payload length
     - [47:34]
   * - payload checksum
     - [33:18]
   * - handle
     - [17:9]
   * - TCP flags (CWR ... FIN)
     - [8:1]
   * - eligible
     - [0]

The key is bits [479:160]. Two flows are told apart by the whole key, so
flows that share an index but differ anywhere in the key never merge.

Merging
-------

Each lane keeps 128 slots, one per flow index. A slot is either empty or
holds an open group with its key and context: next expected sequence, ACK,
window, TSval, total payload length, segment count, payload checksum, the
first frame's handle and the time of its last update.

A record R is *mergeable* when merging is enabled (``CTRL.MERGE_EN``), its
eligible bit is set, its flags contain ACK, no flag other than ACK and PSH is
set, and its payload length is not zero. Zero-length segments, such as
duplicate ACKs, are never merged, because the host's TCP must see every one
of them.

R *continues* the group in its slot when the slot is open, the keys are
equal, R is mergeable, R's sequence equals the expected sequence, and R's ACK
and TSval do not go back (``R.ack - ack`` and ``R.tsval - tsval``, taken as
signed 32-bit numbers, are zero or more). R *fits* when the total length plus
R's length is at most ``CAP_BYTES`` and the segment count plus one is at most
``CAP_SEGS``.

Every record gets exactly one verdict, decided in this order:

1. The slot is open and R continues and fits. R is appended: the expected
   sequence becomes R's sequence plus its length, ACK, window and TSval take
   R's values, the total and count grow, and the checksum folds in R's
   checksum (byte-swapped when the old total is odd). If R has PSH, or the
   new total equals ``CAP_BYTES``, or the new count equals ``CAP_SEGS``, the
   disposition is *append and close* and the slot becomes empty, with cause
   PSH (which wins) or CAP. Otherwise it is *append*.
2. The slot is open and rule 1 does not hold. The group is closed first
   (``close_prev`` with the group's fields), with the first cause that
   applies: DISABLED (merging off), OTHER_FLOW (keys differ), NOT_MERGEABLE
   (R not mergeable), SEQUENCE, NOT_MERGEABLE (ACK or TSval went back), CAP.
   R is then treated as in rule 3.
3. The slot is empty. R opens a group when it is mergeable, has no PSH, its
   length is less than ``CAP_BYTES`` and ``CAP_SEGS`` is 2 or more. The group
   starts with count 1, total and checksum from R, and expected sequence R's
   sequence plus its length. Otherwise R is bypassed.

A closed group of one segment is possible (opened, then closed by another
record or by aging).

Two records of one flow can follow each other every two cycles, and the
second always sees the context that the first wrote.

Aging
~~~~~

A free-running 16-bit tick counter in each lane advances every 64 cycles of
``core_clk``. An open group whose last update is more than ``TIMEOUT`` ticks
old, with ``CTRL.AGE_EN`` set, is closed with cause AGING and a verdict with
``no_record`` set. The scanner visits every open slot at least once every
256 cycles while the lane is busy, so a group closes at most 320 cycles
after its timeout, provided the lane's verdicts are being taken. Ages are
kept modulo 65,536 ticks and count while ``AGE_EN`` is 0, so a group that
has waited longer than that when aging is switched on may close up to one
wrap late. When a record for a slot arrives in the same cycles as the
scanner's decision on that slot, the record wins: the aging close is
dropped, and the record is judged against the group as it stands.

Verdict
~~~~~~~

Each lane returns verdicts in the order it took records, with aging closes
between them. Fields from the most significant bit:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``close_prev``
     - [159]
     - the group that held this slot before the record closes, with the
       fields below; 0 for *append and close*, whose own close the
       disposition says
   * - ``no_record``
     - [158]
     - an aging close with no record; ``close_prev`` is also 1, and
       ``disp`` and ``handle`` are 0
   * - ``disp``
     - [157:156]
     - 0 bypass, 1 open, 2 append, 3 append and close
   * - ``index``
     - [155:149]
     - flow index of the slot
   * - ``cause``
     - [148:146]
     - close cause: 0 none, 1 OTHER_FLOW, 2 SEQUENCE, 3 NOT_MERGEABLE,
       4 CAP, 5 PSH, 6 AGING, 7 DISABLED
   * - ``total_len``
     - [145:130]
     - closing group's total payload length
   * - ``seg_count``
     - [129:114]
     - closing group's segment count
   * - ``csum``
     - [113:98]
     - closing group's payload checksum
   * - ``ack``, ``window``, ``tsval``
     - [97:66], [65:50], [49:18]
     - closing group's latest ACK, window and TSval
   * - ``first_handle``
     - [17:9]
     - handle of the closing group's first frame
   * - ``handle``
     - [8:0]
     - handle of the record's own frame

The closing fields are zero when nothing closes. For *append and close* they
describe the group including R.

Payload stream
--------------

Every frame that is not dropped leaves on ``dma_pld_`` in arrival order,
byte for byte, with the ``tkeep`` and ``tlast`` it arrived with. Its tag on
``dma_pld_tuser`` is the same on every beat of the frame.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``group``
     - [8:0]
     - ``{lane, index}``; 0 for an unparsed frame
   * - ``tag``
     - [11:9]
     - 0 UNPARSED, 1 BYPASS, 2 OPEN, 3 APPEND, 4 APPEND_CLOSE
   * - ``pld_offset``
     - [19:12]
     - byte offset of the TCP payload; 0 for an unparsed frame
   * - ``handle``
     - [28:20]
     - ring address of the frame's first beat

Frames tagged APPEND and APPEND_CLOSE carry payload for their group; the host
takes their bytes from ``pld_offset`` on. An OPEN frame's header is the
group's header.

Descriptor stream
-----------------

A closed group gets a descriptor of two beats, the second with
``dma_dsc_tlast``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [8:0]
     - group number
   * - 0
     - [11:9]
     - close cause
   * - 0
     - [20:12]
     - first frame's handle
   * - 0
     - [31:21]
     - zero
   * - 0
     - [47:32]
     - segment count
   * - 0
     - [63:48]
     - total payload length
   * - 0
     - [79:64]
     - payload checksum (ones' complement sum, not inverted)
   * - 0
     - [95:80]
     - window
   * - 0
     - [127:96]
     - ACK
   * - 1
     - [31:0]
     - TSval
   * - 1
     - [127:32]
     - zero

Order between the streams
~~~~~~~~~~~~~~~~~~~~~~~~~

The two streams have separate ready signals, so the rules below fix what the
DMA can rely on.

- A group's descriptor is offered only after the last beat of the group's
  last frame has been accepted on ``dma_pld_``.
- The first beat of an OPEN frame is offered only in a cycle after the one
  in which the last beat of every descriptor offered before it was accepted.
  A group number is reused only by an
  OPEN frame, so the DMA never sees a new group before the old group of that
  number is finished.
- An aging close is offered once every frame that its lane judged before it
  has left on ``dma_pld_``. The builder may hold it longer, until every frame
  paired with a verdict before it, in any lane, has left.
- Descriptors of one lane leave in the order their groups closed in that
  lane. Between lanes the order is free, so a DMA matches a descriptor to its
  group by group number and first handle.
- A close caused by a record (``close_prev``) may be offered after the first
  beats of that record's own frame, except when that frame is OPEN.

Staging ring
~~~~~~~~~~~~

Frames are stored whole in a ring of 512 beats before they leave, in two
banks (beat address bit 0). A frame's handle is the ring address of its
first beat. Handles start at 0 after every core reset and advance over the
beats of every frame that is not dropped, so dropped frames and the frame
discarded after a reset take no handle.

The payload stream's read goes first. A beat that arrives for the bank
being read waits in a one-beat write holding register and is written in the
next cycle, when the read has moved to the other bank, so the ring writes
cost the payload stream no reads. A read waits one cycle only when the held
beat and the arriving beat are both in its bank, which happens only after a
dropped frame has rewound the write address.

Registers
---------

The registers are on the AHB-Lite slave, word-addressed by
``ahb_haddr[11:2]``. Every access is taken as a 32-bit access whatever
``ahb_hsize`` says. There are no wait states outside a fab reset (see
Resets), and ``ahb_hresp`` is always OKAY. Unlisted addresses read as zero
and ignore writes. Bits outside the listed fields read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - by revision (see Revisions)
     - design identifier: [31:8] 0x525343 (``RSC`` in ASCII), [7:0] the
       revision (see Revisions)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``MERGE_EN``, [1] ``AGE_EN``
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x0100
     - [14:0] aging timeout in ticks of 64 core cycles
   * - 0x00C
     - ``CAP_BYTES``
     - RW
     - 65425
     - [15:0] group payload cap; a written field value above 65425 stores
       65425
   * - 0x010
     - ``CAP_SEGS``
     - RW
     - 64
     - [15:0] group segment cap
   * - 0x014
     - ``STATUS``
     - RO
     - 0
     - [0] ``CFG_BUSY``, [1] ``SNAP_BUSY``
   * - 0x018
     - ``SNAPSHOT``
     - WO
     -
     - writing bit 0 as 1 captures all counters; reads as 0
   * - 0x020 to 0x03C
     - counters
     - RO
     - 0
     - see below

The cap of 65425 bytes keeps the merged frame inside both the inner and the
outer 16-bit length fields: a Geneve frame with 8 option bytes carries 110
bytes of headers inside its outer IPv6 payload, and 65,535 - 110 = 65,425.

Configuration and counters cross between clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes and the walker use ``core_clk`` copies of ``CTRL``, ``TIMEOUT``,
``CAP_BYTES`` and ``CAP_SEGS``. A write to any of them marks the
configuration changed. The whole configuration then moves to ``core_clk`` in
one request and acknowledge handshake, with the data held stable in
``fab_clk`` flops, and ``CFG_BUSY`` reads 1 until the acknowledge returns.
A write while a transfer is running updates the register at once, and a
second transfer follows the first, so the core always ends with the last
value written. A record uses the configuration present when it enters its
lane's merger, except that the merger reads ``CAP_BYTES`` and ``CAP_SEGS``
in two successive cycles, so a record judged while a cap changes can have
its fit checked against the old value and its opening against the new.
The four values are not changed atomically at the lanes, so software that
changes caps under traffic must accept one record judged with a mix of old
and new values.

The counters count in ``core_clk``, are 32 bits wide and wrap. A write to
``SNAPSHOT`` captures all eight in the same ``core_clk`` cycle and returns
them in one handshake; ``SNAP_BUSY`` reads 1 until the handshake has
returned to idle, a few cycles after the counters arrive, and the counter
registers keep the previous snapshot (0 before the first) until the new
values arrive, which is before ``SNAP_BUSY`` falls. Event
pulses are registered before they count, so an event in the capture cycle or
the cycle before it is in the next snapshot. A write to ``SNAPSHOT`` while
``SNAP_BUSY`` is 1 is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - counter
     - counts
     - when
   * - 0x020
     - ``RX_FRAMES``
     - frames taken whole and not dropped
     - when the walker passes the frame to the distributor, which waits
       while the frame queue is full
   * - 0x024
     - ``DROPPED_FRAMES``
     - frames dropped for packing or length
     - when the frame's last beat has been taken
   * - 0x028
     - ``UNPARSED_FRAMES``
     - frames sent without a lane
     - when the walker passes the frame to the distributor, which waits
       while the frame queue is full
   * - 0x02C
     - ``RECORDS``
     - records sent to lanes
     - when the record is sent towards its lane
   * - 0x030
     - ``MERGED_SEGMENTS``
     - frames tagged APPEND or APPEND_CLOSE
     - when the frame's first beat is accepted on ``dma_pld_``
   * - 0x034
     - ``GROUPS_CLOSED``
     - descriptors sent
     - when the descriptor's last beat is accepted
   * - 0x038
     - ``AGING_CLOSES``
     - descriptors with cause AGING
     - when the descriptor's last beat is accepted
   * - 0x03C
     - ``VERDICT_ERRORS``
     - verdicts whose handle did not match the frame they were paired with
     - when the frame is paired with its verdict

Resets
------

Each clock has its own active-low reset, asserted asynchronously.
``core_rst_n`` and ``fab_rst_n`` are released through a two-flop
synchronizer in their domain; ``trst_n`` resets the TAP asynchronously, as
IEEE 1149.1 requires, and is released while ``tck`` is stopped or ``tms`` is
high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - walker, distributor, link blocks, lanes, staging, builder, counters,
       the ``core_clk`` copies of the configuration, BIST engines
   * - ``fab_rst_n``
     - 16 ``fab_clk`` cycles
     - AHB slave and all registers
   * - ``trst_n``
     - 2 ``tck`` cycles
     - TAP controller (to Test-Logic-Reset) and its BIST run request

While ``core_rst_n`` is low, ``rx_tready``, ``dma_pld_tvalid`` and
``dma_dsc_tvalid`` are 0, from the cycle it falls. ``rx_tready`` rises after
the third rising edge of ``core_clk`` that follows the rise of
``core_rst_n``, when the release meets the synchronizer's setup time.

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is 1, as AHB-Lite requires,
except in the data phase of a transfer addressed to the block. Such a
transfer waits with ``ahb_hreadyout`` at 0 until after the second rising
edge of ``fab_clk`` that follows the rise of ``fab_rst_n``, when the release
meets the synchronizer's setup time, and then completes on the registers as
they stand after the reset. ``core_rst_n`` has no part in this, whether it
falls or rises during the fab reset or stays low throughout.

The slave tracks the data phase with a flop that no reset clears. It takes
a known state at the first rising edge of ``fab_clk`` at which ``ahb_hready``
is 1, which a bus gives in its own reset, because the master then drives
IDLE and every slave drives HREADYOUT high. A bus that takes ``ahb_hready``
from this slave alone must therefore hold it at 1 for at least one rising
edge of ``fab_clk`` while ``fab_rst_n`` is low at power-up. Without that
edge, ``ahb_hreadyout`` can stay 0 (unknown in simulation) until
``fab_rst_n`` rises, and the flop's power-up state can then complete a
write that no master issued.

A core reset loses every frame in the ring and every open group. The valid
bits of all slots are cleared, so no group continues across a reset. After
the reset the walker discards beats up to and including the first
``rx_tlast``. A frame being sent on ``dma_pld_`` is cut without ``tlast``,
and a descriptor may be cut after its first beat; the DMA engine is reset
with the block and drops such a partial transfer.

A reset of one domain alone:

- ``core_rst_n`` alone: the registers keep their values. The core copies of
  the configuration go to their reset values while in reset, and the fabric
  side sends the current configuration again once the reset ends, which
  ``CFG_BUSY`` shows from at most 8 ``fab_clk`` cycles after ``core_rst_n``
  rises until the transfer is done. Counters restart from zero. The frame
  discarded after the reset counts in no counter. A snapshot in flight
  returns one whole capture, the counters as they stood when its request
  reached ``core_clk``: the counts from before the reset, or zeros if the
  request arrived during it.
- ``fab_rst_n`` alone: the registers return to their reset values and that
  configuration is sent to the core after the reset. Traffic is not stopped.
  A transfer in flight is abandoned and the core keeps its last values until
  the new one arrives. A snapshot in flight is abandoned, and the counter
  registers read 0 until the next one. ``CFG_BUSY`` reads 1 until the reset
  configuration has reached the core.
- ``trst_n`` alone: any BIST run stops; traffic is not affected.

Test
----

Scan chains
~~~~~~~~~~~

Every flop on ``core_clk`` and ``fab_clk`` is on a scan chain, except the
reset synchronizers and the TAP. With ``scan_en`` at 1, the chains shift on
``core_clk`` and ``fab_clk`` at up to 100 MHz. ``scan_en`` and ``test_mode``
also open every clock gate.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - ``scan_in[4l+c]`` to ``scan_out[4l+c]``, lane ``l`` chain ``c``
     - ``core_clk``
     - lane ``l``
   * - ``scan_in[22:16]``
     - ``core_clk``
     - top
   * - ``scan_in[23]``
     - ``fab_clk``
     - top

Each lane has the ports ``scan_in[3:0]`` and ``scan_out[3:0]`` for its own
four chains.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that loads
``IDCODE`` in Test-Logic-Reset. ``tdo`` changes on the falling edge of
``tck`` and reads 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, by revision; the version field [31:28] is the revision
       less one (see Revisions)
   * - ``BIST_RUN``
     - 0100
     - 1 bit; Update-DR sets the run request to the value shifted in, and
       Capture-DR reads it back; Test-Logic-Reset clears it
   * - ``BIST_STATUS``
     - 0101
     - 10 bits, captured in Capture-DR: [4:0] done, [9:5] fail (a fail bit
       reads 0 while its done bit is 0)
   * - ``BYPASS``
     - 1111, and every other code
     - 1 bit

There are five BIST engines: 0 to 3 in the lanes (nine register files each)
and 4 for the staging buffer (eight SRAMs). The run request is synchronized
into ``core_clk``, and the engines run while it and ``test_mode`` are both
1: a run starts when the later of the two rises, which clears done and
fail, and a fall of either stops the engines and clears done. A core reset
stops a run, and it starts again after the reset if the request and
``test_mode`` are still 1. Each of the five engines runs March C- over every
word of its macros:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0).
An engine sets done at the end and sets its fail bit on any mismatch. With
N words in each of its macros an engine sets done 10N + 2 ``core_clk``
cycles after it starts (1,282 cycles for a lane, 2,562 for the staging
buffer). ``BIST_STATUS`` reads done as 0 at any Capture-DR less than
10N + 2 ``core_clk`` cycles after the Update-DR of ``BIST_RUN`` that raised
the request, and as 1 at any Capture-DR more than 10N + 62 cycles after it,
with ``tck`` running at 100 MHz in between. Done crosses to ``tck`` through
a synchronizer, so when ``tck`` is slower or stopped, three rising edges of
``tck`` must also come between those 10N + 62 cycles and the rising edge in
Capture-DR. Fail is held data and is valid once done reads 1.
BIST overwrites the macros and test mode loads the registers behind the
clock gates every cycle, so a core reset must follow a BIST run before
traffic resumes.

Revisions
---------

The revision is read from the ``ID`` register over AHB and from ``IDCODE``
through the TAP. Revision 2 changes these two values and nothing else at
any port or register. Revision 3 is a new layout of the top. Its
descriptors leave as soon as the order between the streams allows, the AHB
slave holds ``ahb_hreadyout`` low in its own reset only for a transfer that
waits for the registers, and a snapshot in flight at a core reset returns
one whole capture (see Resets). Revision 4 is a new layout of the top in
which a transfer waiting in a fab reset completes on the registers whatever
``core_rst_n`` does meanwhile (see Resets). Revision 5 is a new layout of
the top in which the ring writes cost the payload stream no reads, so one
flow of minimum segments at line rate is taken whole after any earlier load
(see Staging ring). The lane is the same in all five.

.. list-table::
   :header-rows: 1

   * - revision
     - releases
     - ``ID`` (0x000)
     - ``IDCODE``
   * - 1
     - 1.0 to 1.3
     - 0x52534301
     - 0x0A3C5001
   * - 2
     - 1.4, a metal-only change on release 1.3's layout
     - 0x52534302
     - 0x1A3C5001
   * - 3
     - 1.5
     - 0x52534303
     - 0x2A3C5001
   * - 4
     - 1.6
     - 0x52534304
     - 0x3A3C5001
   * - 5
     - 1.7 and 1.8
     - 0x52534305
     - 0x4A3C5001

Lane partition
--------------

The lane ``rsc_lane`` is placed four times as ``u_lane0`` to ``u_lane3``.
All its ports are registered inside it, and the top registers each link on
its side.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``lane_rst_n``
     - in
     - 1, 1
     - clock, and a registered copy of the synchronized core reset
   * - ``meta_valid``, ``meta_data``
     - in
     - 1, 480
     - record link
   * - ``meta_credit``
     - out
     - 1
     - one pulse for each freed queue entry
   * - ``vrd_valid``, ``vrd_data``
     - out
     - 1, 160
     - verdict link
   * - ``vrd_credit``
     - in
     - 1
     - one pulse for each verdict that the top has taken
   * - ``cfg_merge_en``, ``cfg_age_en``, ``cfg_timeout``, ``cfg_cap_bytes``, ``cfg_cap_segs``
     - in
     - 1, 1, 15, 16, 16
     - configuration
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 1
     - memory BIST, on ``core_clk``; ``bist_start`` is the run level

The link block starts with ``META_DEPTH`` record credits and the lane with
``LANE_VRD_CREDITS`` verdict credits. A record is sent only with a credit,
and a credit pulse is never sent while its sender is in reset. The link
block sends nothing before the third cycle after its own reset ends, because
the lane's reset ends one cycle after the top's.

The record credit loop has four registers, so two credits carry one record
every two cycles:

1. the link block's send register drives ``meta_valid``;
2. the lane's port register;
3. the lane's credit register, loaded in the cycle its merger takes the
   record (from the port register when the queue is empty, else from the
   queue head);
4. the link block's credit register, which its send decision reads directly.

The verdict link has its own loop: the lane's verdict output register
drives ``vrd_valid``, the link block registers it, frees the entry later and
returns ``vrd_credit`` from a register, which the lane registers and may
spend in the same cycle. With ``LANE_VRD_CREDITS`` of 4, the link sustains
one verdict every two cycles as long as a credit returns within eight
cycles of its verdict.

A record reaches its verdict on ``vrd_valid`` at most 8 cycles after
``meta_valid``, when the lane is not busy with an earlier record.
