Mirid-RSC specification
=======================

Mirid-RSC is the receive segment coalescing engine of one port of a 400G
DPU. It sits between the receive packet buffer and the host DMA engine and
merges consecutive TCP segments of one tunneled flow (outer IPv6 and UDP,
VXLAN or Geneve, inner Ethernet, IPv6 and TCP) into groups, so that the
host's stack handles one large segment instead of many small ones. Every
frame still reaches the host in arrival order; the engine only adds a tag
to each frame and a descriptor for each closed group. The chip carries two
engines, one per port.

The ports, the record, verdict, descriptor and tag layouts, the register map
and the resets are specified in the interface specification. This document
covers how the engine is built and why it is sized as it is. The floorplan
and the power grid are derived in the floorplan document.

Data flow
---------

A frame goes through the engine in six steps. Take a 160-byte VXLAN segment
of flow F with sequence 1000 and 4 payload bytes.

1. The header walker takes its three beats from ``rx_`` at one beat a
   cycle, writes them into the staging ring, parses the headers as they
   pass and sums the payload and the TCP checksum.
2. After the last beat the walker hands a frame summary to the distributor.
   The distributor computes the CRC-32 of the flow key, which gives lane
   ``crc[1:0]`` and slot ``crc[8:2]``, pushes a frame queue entry and sends
   the 480-bit record to the link block of that lane's side as two 240-bit
   halves.
3. The link block rebuilds the record and sends it to the lane when it holds
   a credit.
4. The lane's merger reads slot and key, judges the record against the
   group in its slot and writes the slot back. Say the slot holds F with
   expected sequence 1000: the record is appended and the expected sequence
   becomes 1004. The verdict (append) returns to the link block and on to the
   builder.
5. The builder waits until the frame queue head is this frame and the
   lane's verdict queue holds its verdict, then reads the three beats from
   the ring and sends them on ``dma_pld_`` tagged APPEND with the group
   number.
6. When the group later closes (for example a PSH segment, the cap, another
   flow in the slot, or aging), the builder sends a two-beat descriptor on
   ``dma_dsc_`` after the group's last frame.

Frames the walker cannot parse skip steps 3 and 4 and leave tagged
UNPARSED. Frames that break the packing rules never leave.

Throughput
----------

The line rate sets the clock. At 400 Gb/s a minimum tunneled segment of 160
bytes takes 180 bytes of wire time with preamble and gap, so the port
carries 400e9 / (180 x 8) = 278 million segments a second. Each takes three
512-bit beats, which is 833 million beats a second, 0.833 beats a cycle at
1.0 GHz. A walker that takes one beat every cycle therefore has 20% in hand.
The testbench's workload measures this figure as ``rx_beats_per_kcycle``
(at least 833).

A lane takes one record every two cycles, while one flow at line rate sends
at most one record every three cycles (three beats a frame), so one lane
alone carries a single flow of long groups at line rate. The single-flow run
measures it as ``single_flow_beats_per_kcycle`` (at least 833).

Closes cost payload cycles only where the order between the streams asks
for them. A descriptor waits for the last frame of its own lane, which has
usually left already, and goes out on ``dma_dsc_`` while the payload goes
on. Where most records close another flow's group and open their own, as
with 1024 flows of minimum segments in random order, the line rate holds.
The testbench's close-heavy run measures that load as
``closes_beats_per_kcycle`` (at least 833). A group that its own frame
closes is different, because the next OPEN frame of its number may start
only after both beats of its descriptor, which follow the closing frame's
last beat. One flow with PSH on every k-th minimum segment is therefore
bounded at 3k payload beats in 3k + 2 cycles:

.. list-table::
   :header-rows: 1

   * - PSH on every
     - bound (beats per 1000 cycles)
   * - 2nd segment
     - 750
   * - 3rd segment
     - 818
   * - 4th segment
     - 857
   * - 8th segment
     - 923

One lane alone thus carries a single flow of minimum segments at line rate
when its groups hold four segments or more. The testbench's backlog run
offers such a flow at exactly line rate, five frames every 18 cycles, for
10,000 cycles from reset with PSH on every fourth segment, and again
without PSH after 6,000 cycles of the same flow at full input rate with PSH
on every third segment. Every frame offered must be taken, and
``line_rate_backlog_frames``, the most frames still waiting at the end of
either run, must be at most 8.

Record credit loop
~~~~~~~~~~~~~~~~~~

Records cross from a link block to its lane under credits. The loop has four
registers: the link block's send register, the lane's port register, the
lane's credit register (loaded in the cycle the merger takes the record,
straight from the port register when the queue is empty) and the link
block's credit register, which the send decision reads directly. A credit
sent at cycle 0 can therefore be used again at cycle 4. With two credits the
link sends at cycles 0 and 1, then 4 and 6, and so on, one record every two
cycles, so every queue depth from 2 to 4 gives the same sustained rate.
Depth sets only how long a lane absorbs a burst before it backpressures the
walker. The lane bench measures the rate with two credits and at the chosen
depth.

Same-flow loop
~~~~~~~~~~~~~~

A record two cycles behind another of its own flow must see the context that
the first wrote. The loop closes in two cycles around the register-file
write port. In the first cycle the slot is read and the record's own
figures are prepared: its next expected sequence (sequence plus length), its
checksum plain and byte-swapped, and a compare of its key and index with
the record in the write-back register. In the second cycle the read data
arrives about 240 ps into the cycle (218 ps and the 10% derate on the
typical-only view); a one-bit forwarding select chooses between it and the
write-back register, and the sequence compare, the 16-bit total and checksum
additions and the ACK and TSval compares finish before the write-back
register at the end of the cycle. SLVT cells may be used on this path.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - staging ring
     - 512 beats (32 KB)
     - eight 256 x 128 SRAMs in two banks; holds two of the largest frames
       (256 beats), so a frame never waits for its own space
   * - frame queue
     - 32 entries
     - covers the verdict latency (about 20 cycles from the last beat, six
       to seven minimum frames) with room for DMA stalls of about 70 cycles
       before ``rx_tready`` falls
   * - metadata queue
     - 4 entries
     - rate is the same for every depth from 2 (see the credit loop), and
       the depth sets how long a lane absorbs a stall
   * - lane verdict credits
     - 4 per lane
     - the verdict link's own loop of four registers at one verdict a cycle
       when aging closes come between records
   * - builder verdict credits
     - 4 per lane
     - the merged verdict link crosses the staging pair with registers at
       both ends
   * - descriptor queue
     - 4 descriptors
     - absorbs the closes of a burst while ``dma_dsc_tready`` is low
   * - group cap
     - 65,425 bytes
     - keeps the inner and outer 16-bit length fields of a Geneve frame with
       8 option bytes from wrapping

Sizes of each level
-------------------

The tables below give the cells, flops and standard-cell area of every unit
as synthesis builds it with the flow's settings. Synthesis optimizes across
unit borders but names each cell after the unit it lands in, so the figures
are read from the flat netlist ``build/LEVEL/synth.v``. Flop counts are exact,
because registers keep their RTL names, while a gate on a border may land on
either side. A unit's row includes the rows below it whose path begins with
it. Cells leave out the macros and the top's four lane instances. The macros
add 2,477 um2 to the lane and 11,008 um2 to the top. The tables are
generated by ``make unit-sizes UNIT_SIZES_FLAGS=--rst``
(``tests/metrics/unit_sizes.py``) from the synthesis of revision 4's RTL.
The lane's RTL is the one frozen at commit bb53576.

The lane, at a metadata queue depth of 4:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - macros
   * - level's own logic
     - 1,578
     - 52
     - 154
     -
   * - ``g_context[*].u_ram`` (x4)
     - 193
     - 0
     - 20
     - 4
   * - ``g_key[*].u_ram`` (x5)
     - 549
     - 0
     - 41
     - 5
   * - ``u_aging``
     - 899
     - 78
     - 113
     -
   * - ``u_bist``
     - 440
     - 28
     - 52
     -
   * - ``u_merger``
     - 3,431
     - 966
     - 564
     -
   * - ``u_meta_queue``
     - 2,924
     - 2,409
     - 727
     -
   * - ``u_verdict_out``
     - 1,274
     - 651
     - 249
     -
   * - total
     - 11,288
     - 4,184
     - 1,921
     - 9

The top:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - macros
   * - level's own logic
     - 3,778
     - 23
     - 190
     -
   * - ``u_bist_ctrl``
     - 48
     - 23
     - 9
     -
   * - ``u_builder``
     - 14,438
     - 7,069
     - 2,802
     -
   * - ``u_builder.g_lane[*].u_verdict_queue`` (x4)
     - 4,174
     - 2,588
     - 958
     -
   * - ``u_builder.u_dsc_stream``
     - 1,887
     - 779
     - 351
     -
   * - ``u_builder.u_frame_queue``
     - 1,931
     - 1,142
     - 434
     -
   * - ``u_builder.u_payload``
     - 5,877
     - 2,526
     - 1,015
     -
   * - ``u_builder.u_payload.u_frame_fifo``
     - 339
     - 148
     - 61
     -
   * - ``u_builder.u_payload.u_skid_fifo``
     - 2,799
     - 1,661
     - 601
     -
   * - ``u_core_rst_sync``
     - 3
     - 2
     - 1
     -
   * - ``u_ctrl_core``
     - 1,721
     - 598
     - 282
     -
   * - ``u_ctrl_fab``
     - 813
     - 377
     - 146
     -
   * - ``u_distributor``
     - 4,862
     - 827
     - 782
     -
   * - ``u_fab_rst_sync``
     - 3
     - 2
     - 1
     -
   * - ``u_link_east``
     - 3,338
     - 2,496
     - 840
     -
   * - ``u_link_east.lane[*].u_queue`` (x2)
     - 1,344
     - 1,294
     - 384
     -
   * - ``u_link_west``
     - 3,342
     - 2,496
     - 840
     -
   * - ``u_link_west.lane[*].u_queue`` (x2)
     - 1,344
     - 1,294
     - 384
     -
   * - ``u_staging``
     - 4,490
     - 1,065
     - 652
     - 8
   * - ``u_staging.g_slice[*].g_bank[*].u_ram`` (x8)
     - 2,048
     - 0
     - 194
     - 8
   * - ``u_staging.u_bist``
     - 696
     - 28
     - 81
     -
   * - ``u_tap``
     - 154
     - 46
     - 25
     -
   * - ``u_walker``
     - 9,955
     - 3,058
     - 1,621
     -
   * - ``u_walker.u_header``
     - 3,660
     - 1,210
     - 603
     -
   * - ``u_walker.u_payload``
     - 1,622
     - 107
     - 218
     -
   * - ``u_walker.u_summary``
     - 2,018
     - 946
     - 365
     -
   * - total
     - 46,945
     - 18,082
     - 8,191
     - 8

A level's own logic is mostly inverters that synthesis places behind unit
outputs. The kit's flop that has a scan twin (``DFFHQNx1``) has only an
inverted output, and every flop must store its RTL value, so a flop whose
value leaves its unit is followed by an inverter. At the top, 3,518 of the
3,758 cells of revision 1 were such inverters: 1,920 behind the link blocks' send registers,
733 behind the payload and descriptor output registers, 408 behind the ring
write data and 240 behind the distributor's half register. In the lane, 743
inverters follow registers of the merger and the verdict output, and about
330 XOR gates compare the key store's read data with the record.

The layout adds groups of spare cells after global placement, for changes
in metal alone (floorplan document, Spare cells), so the tables above leave
them out. Each group holds 13 cells of 1.254 um2, one of them a flop.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - groups
     - cells
     - area (um2)
   * - lane
     - ``u_merger``
     - 5
     - 65
     - 6.3
   * - lane
     - ``u_aging``
     - 3
     - 39
     - 3.8
   * - lane
     - ``u_meta_queue``
     - 1
     - 13
     - 1.3
   * - lane
     - ``u_verdict_out``
     - 1
     - 13
     - 1.3
   * - lane
     - ``u_bist``
     - 1
     - 13
     - 1.3
   * - lane
     - total
     - 11
     - 143
     - 13.8
   * - top
     - ``u_ctrl_fab``
     - 6
     - 78
     - 7.5
   * - top
     - ``u_ctrl_core``
     - 4
     - 52
     - 5.0
   * - top
     - ``u_tap``
     - 4
     - 52
     - 5.0
   * - top
     - ``u_bist_ctrl``
     - 2
     - 26
     - 2.5
   * - top
     - ``u_walker``
     - 13
     - 169
     - 16.3
   * - top
     - ``u_builder``
     - 14
     - 182
     - 17.6
   * - top
     - ``u_distributor``
     - 4
     - 52
     - 5.0
   * - top
     - ``u_link_east``
     - 3
     - 39
     - 3.8
   * - top
     - ``u_link_west``
     - 3
     - 39
     - 3.8
   * - top
     - ``u_staging``
     - 1
     - 13
     - 1.3
   * - top
     - total
     - 54
     - 702
     - 67.7

With four lanes that is 98 groups, 1,274 cells and 122.9 um2.

With four lanes the engine has 92,097 cells and 34,818 flops at synthesis.
The metadata queue depth changes only the lane:

.. list-table::
   :header-rows: 1

   * - META_DEPTH
     - lane cells
     - flops
     - area (um2)
   * - 2
     - 9,919
     - 3,221
     - 1,567
   * - 3
     - 10,913
     - 3,703
     - 1,773
   * - 4
     - 11,288
     - 4,184
     - 1,921

Where the flops are
~~~~~~~~~~~~~~~~~~~

About three quarters of the flops (26,750 of 34,818, with each lane
counted) sit in the queues and pipeline registers below. Each is sized
by a credit loop, a latency or a frame size, as derived after the table.

.. list-table::
   :header-rows: 1

   * - structure
     - as built
     - flops
     - needed
   * - builder frame queue
     - 32 x 35 bits
     - 1,142
     - about 10 entries for full rate, the rest for DMA stalls
   * - builder verdict queues
     - 4 x 160 bits, one per lane
     - 647 each
     - 4 for one verdict a cycle, 2 for records alone
   * - descriptor queue
     - 4 x 157 bits and a 128-bit output register
     - 779
     - 4
   * - skid queue
     - 3 x 552 bits
     - 1,661
     - 3
   * - link send registers
     - 480 bits, one per lane
     - 480 each
     - one record per lane
   * - link verdict queues
     - 4 x 160 bits, one per lane
     - 647 each
     - 4 for one verdict a cycle, 2 for records alone
   * - walker beat register
     - one beat with keep and payload masks
     - 642
     - as built
   * - walker header registers
     - outer, tunnel and inner fields
     - 1,210
     - 224 fewer
   * - walker summary
     - 726-bit holding register and 5 x 43-bit results
     - 946
     - 224 fewer in the holding register, 3 results
   * - lane metadata queue
     - port register and 4 x 480 bits
     - 2,409
     - 2 entries for rate, and one register fewer at any depth
   * - lane verdict output
     - 3 x 160 bits and the 160-bit link register
     - 651
     - 2 entries for records, 3 with aging closes between them
   * - staging ring
     - 512 beats in eight SRAMs
     - 1,034 (read data and write holding register)
     - more than 256 beats, so 512

Frame queue
  A frame holds its entry from the distributor's push, about five cycles
  after its last beat, until it is paired with its verdict, about 20 cycles
  after the last beat. At one minimum frame every three cycles that is five
  entries, and the walker keeps four more free for the frames already inside
  the distributor (``fq_almost_full``), so about 10 entries carry full rate
  while DMA takes every beat. Once the queue holds 28 entries, the walker
  stops until it has drained to 24. The other 22 hold minimum frames while
  ``dma_pld_tready`` is low, about 22 x 3.6 = 80 cycles at line rate before
  ``rx_tready`` falls, in line with the stall allowance of the Sizes table.
  The 35 bits are the handle, end address, last byte index, payload offset
  and lane. Note that the handle always equals the previous frame's end
  address plus one, because the walker writes frames back to back and
  rewinds over a dropped one.

Verdict queues of the builder and the link blocks
  The merged link from a link block to the builder is a loop of four
  registers: the builder's credit register, the link block's credit
  register, its verdict output register and the head register of the
  builder's queue. A slot freed at cycle 0 is filled again at cycle 4, so
  four credits carry one verdict a cycle for a lane and two carry one every
  other cycle. The lane's own verdict link is also a loop of four registers
  (lane output, link queue, link credit register, lane credit register).
  Records need at most one verdict every two cycles from a lane, and a
  single flow at line rate one every three, so two credits would carry
  them. The other two let aging closes come between records at one a cycle.

Descriptor queue
  A descriptor waits from its pairing until the last frame that its lane
  paired before it has left on ``dma_pld_`` (an append and close waits for
  its own frame), and until every OPEN frame paired before it has offered
  its first beat, since that frame waits for the descriptors queued ahead of
  it alone. It then takes two cycles on ``dma_dsc_``, the first in the cycle
  its frame's last beat is accepted. If every minimum frame closes a group,
  one close every 3.6 cycles, up to four descriptors are queued at once
  behind an append and close, which waits about 10 cycles, and a full queue
  holds back the pairing of a closing verdict. Four entries are therefore
  what a close per frame needs. The 149 bits are the descriptor, and 8 more
  hold the frame count and the OPEN frame count that it waits for.

Skid queue
  The payload stream reads the ring into four beat slots. A slot is taken
  at the read grant and freed when DMA accepts the beat, and the two cycles
  of read latency, the output register and the registered slot count make a
  loop of four cycles. Four slots give one beat a cycle, while three would give 0.75,
  below the line rate of 0.833. When DMA stalls, one beat sits in the output
  register and three more can arrive, so the skid queue needs exactly three
  entries. Each carries the 512-bit beat and 40 bits of beat information, of
  which the 32 bits of tag and descriptor count are the same for every beat
  of a frame.

Link send registers
  The distributor sends a record as two 240-bit halves on consecutive
  cycles. The link block keeps the first half until the second arrives, and
  the pair is the send register that drives the lane's 480-bit record port,
  where it may wait for a credit. Each link block has one for each of its
  lanes. The distributor sends at most one record every two cycles in all,
  so a single send register per link block would carry the same rate if a
  record never had to wait for its credit.

Walker
  The beat register holds one beat with its keep and payload masks, which
  the ring write, the header capture and the payload sum all read. The header
  registers hold the outer fields of beat 0 (292 bits), the tunnel header
  tail and the last 46 bytes of beat 1 (396 bits), because the inner headers
  straddle beats 1 and 2, and the inner fields cut at beat 2 (522 bits). The
  summary's holding register keeps one frame's fields, so that the header
  registers can take the next frame at once. Without it a minimum frame's
  first beat would wait about three cycles for the distributor. The result
  queue covers one-beat frames at one a cycle (four in flight and one for
  the registered ready), while minimum tunneled frames need three. The
  256 bits of outer addresses are registered twice only to feed the
  distributor's CRC, whose outer share is 32 bits, so the header and holding
  registers are each 224 bits wider than they need to be.

Metadata queue
  As the credit loop shows, two credits carry one record every two cycles,
  and a deeper queue only absorbs longer stalls of the merger. The lane
  holds every record first in its port register and moves it into a queue
  entry when the merger does not take it at once. A record is sent only with
  a credit, so at most ``META_DEPTH`` records are in the lane, and one of
  the ``META_DEPTH`` + 1 record registers is always empty. The queue
  therefore has one 480-bit register more than its credits can fill, at any
  depth.

Lane verdict output
  A record reserves its verdict entry when it issues, two cycles before it
  pushes, and records issue every other cycle, so two entries carry records
  at full rate. An aging close claims an entry only in its decision cycle,
  and the third entry lets it push between two records.

Staging ring
  A frame is read only after its verdict, so the largest frame of 256 beats
  must fit whole, and a ring of 256 beats would take it only when empty. The
  SRAMs hold 256 words, so two banks (512 beats) are the smallest ring
  above that, and they let a largest frame be written while the one before
  it is read. The ring is as wide as a beat, and 512 flops register the read
  data of the four 128-bit slices. The write holding register (a beat, its
  address and a valid flag, 522 flops) lets a beat that finds its bank being
  read wait one cycle. A read lost to a write could never be made up,
  because both the ring read and ``dma_pld_`` carry at most one beat a cycle.

In short, the metadata queue is both deeper than the rate needs and one
register deeper than its credits can fill. The verdict queues of the builder
and the link blocks are twice as deep as records alone need, for aging
closes between records, and the lane's verdict output has one entry for the
same reason. The frame queue is about three times as deep as full rate
needs, for the stall allowance. The walker carries the outer addresses at
full width twice where a 32-bit CRC share would do, and its result queue is
deep enough for one-beat frames. The descriptor queue, the skid queue and
the staging ring are as deep and as wide as their derivations, and so are
the send registers as long as a record may wait in them for its credit.

None of these structures has been resized since the RTL freeze, so the
design still carries them. The largest savings, measured by synthesis of a
copy with the one change, would be a metadata queue of two entries (1,369
cells a lane, 5,476 in all), verdict credits of two at the builder (1,294)
or at the lanes (1,353), a frame queue of 16 entries (851), and the outer
addresses reduced to their CRC share in the walker (about 540, estimated).
Each changes a rate, a stall allowance or an interface budget that the
testbenches check, and the lane's outline was fixed from this content, so
each needs the benches, mutants, coverage and a new floorplan. They are
listed as open items.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func, mbist)
     - period (shift)
     - runs
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - walker, distributor, link blocks, lanes, staging, builder, core side
       of control, BIST engines
   * - ``fab_clk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave and registers
   * - ``tck``
     - 10 ns
     - 10 ns
     - TAP

The three clocks are asynchronous to each other. Setup uncertainty is 30 ps
on ``core_clk`` and 50 ps on ``fab_clk`` and ``tck``, hold uncertainty 10 ps.
Timing is signed off at the kit's SS corner (0.63 V, 100 C) for setup and at
SS, TT and FF for hold, with 5% OCV on cells and nets and 10% on the SRAMs,
which have only a typical view.

Each reset is asserted asynchronously and released through ``rsc_rst_sync``
in its own domain. All other flops use synchronous reset, because the kit's
scan flops have no reset pin. The TAP is reset asynchronously by
``trst_n`` and is not on a scan chain. Each lane gets a registered copy of
the synchronized core reset, one cycle later than the top, which is why a
link block waits until the third cycle after its reset before it sends.

The minimum reset lengths of the interface specification follow from what
each reset must clear. A core reset must reach every synchronous-reset flop
at least once, including the lanes' copy one cycle later, and must stay
visible long enough for the fabric side to see ``core_active`` fall through
its synchronizer (two ``fab_clk`` cycles, 4 ns). Sixteen ``core_clk`` cycles
cover both with margin. A fabric reset of sixteen ``fab_clk`` cycles lets the
core side see the configuration request fall and drop its acknowledge
before the fabric side starts again. ``trst_n`` acts asynchronously, and two
``tck`` cycles cover the run request's fall into ``core_clk``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - what is timed
   * - ``func``
     - 0
     - 0
     - all three clocks at speed
   * - ``shift``
     - 1
     - 1
     - every chain at 100 MHz
   * - ``mbist``
     - 0
     - 1
     - BIST engines driving all 44 macros at 1.0 GHz

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - configuration request
     - ``fab_clk``
     - ``core_clk``
     - two-flop synchronizer
   * - configuration word
     - ``fab_clk``
     - ``core_clk``
     - held data, taken after the synchronized request
   * - configuration acknowledge
     - ``core_clk``
     - ``fab_clk``
     - two-flop synchronizer
   * - snapshot request and acknowledge
     - both ways
     - both ways
     - two-flop synchronizers
   * - captured counters
     - ``core_clk``
     - ``fab_clk``
     - held data, taken after the synchronized acknowledge
   * - ``core_active``
     - ``core_clk``
     - ``fab_clk``
     - two-flop synchronizer
   * - BIST run request
     - ``tck``
     - ``core_clk``
     - two-flop synchronizer
   * - BIST done
     - ``core_clk``
     - ``tck``
     - two-flop synchronizer
   * - BIST fail
     - ``core_clk``
     - ``tck``
     - held data, sampled in Capture-DR after done

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
   * - key store
     - ``fakeregfile_128x64`` (1R1W)
     - 5 a lane
     - 128 flows x 320 bits
   * - context store
     - ``fakeregfile_128x64`` (1R1W)
     - 3 a lane
     - 128 flows x 192 bits (169 used: the group state the merger reads)
   * - age store
     - ``fakeregfile_128x64`` (1R1W)
     - 1 a lane
     - 128 flows x 64 bits (16 used: the time of the last update)
   * - staging ring
     - ``fakeram_256x128`` (single port)
     - 8
     - two banks of four, 256 x 512 bits each

The context word of the plan is 256 bits in four register files. The
group state fills three of them, so the fourth holds each slot's age and has
its read port to itself: the aging scanner reads one open slot's age every
cycle without taking the merger's read slots, and reads the group state only
for a group it closes, in a cycle the merger leaves free. The merger writes
the age with the rest of the context and never reads it, which also keeps
the age compare off the merger's read-data path.

Each macro sits behind a wrapper (``rsc_ram_1r1w_128x64``,
``rsc_ram_sp_256x128``) that holds its BIST multiplexer. The kit ships no
usable model of the register file, so the project's own
``models/fakeregfile_128x64.sv`` gives it: a registered read of the old
contents, also when one address is read and written in the same cycle. The
kit's model of the single-port SRAM ORs written data into the old word, so
``models/fakeram_256x128.sv`` replaces it for simulation.

Test
----

Every flop on ``core_clk`` and ``fab_clk`` except the reset synchronizers is
swapped for a scan flop after the floorplan and stitched by location after
the first global placement, four chains a lane and eight at the top (seven
on ``core_clk``, one on ``fab_clk``). Chains stay in one clock, so no chain
needs a lockup latch between domains, and no chain ends on a synchronizer's
first stage. The lanes' reset copies are cleared by the asynchronously
asserted core reset, so they belong to the reset distribution and stay off
the chains with the synchronizers and the TAP.

``scan_en`` and ``test_mode`` open every clock gate written in the RTL through
its test enable. Those gates front wide data registers (queue entries, record
and output registers), which then load every cycle in test mode. That is
harmless in memory BIST, because the BIST engines, their status and every
valid and control flop run on the free clock, and a core reset must follow
BIST before traffic. The gates that synthesis infers carry the enables of
counters and state registers, the BIST engines' among them, so they get
``scan_en`` alone: with ``test_mode`` on them, BIST would find its own
address counter loading every cycle.

Memory BIST has one March C- engine per lane for its nine register files
and one for the eight staging SRAMs. The TAP starts them with
``BIST_RUN`` while ``test_mode`` is 1 and reads done and fail with
``BIST_STATUS``. A TAP left in any state cannot take the macros away from
traffic, because ``test_mode`` is 0 in functional operation.

Outline and RTL freeze
----------------------

The RTL is frozen at commit bb53576. Both levels signed off whole on it in
run 8, so from here an RTL change needs a reason from a sign-off or check
report, a review finding or a failing test, and the run records name it.

The outline follows from the lanes' 54% utilization at the start of
placement and the 8:1 strip, as the floorplan document derives it. These
figures come from the sign-off runs of run 8.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 781.92 x 97.74 um, 76,425 um2 (8.0:1)
   * - core
     - 779.54 x 95.04 um, 74,088 um2
   * - lane, four placed
     - 214.65 x 42.12 um, 9,041 um2, at 54.0% at the start of placement
   * - center, between the lanes' inner channels
     - 328.64 x 95.04 um
   * - channels between stacked lanes, and between lanes and center
     - 10.8 um (at most 12 um)
