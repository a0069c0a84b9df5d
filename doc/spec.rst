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
alone carries a single flow at line rate. The single-flow run measures it as
``single_flow_beats_per_kcycle`` (at least 833).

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
     - set after the first synthesis, 2 to 4 entries
     - rate is the same for every depth (see the credit loop)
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
