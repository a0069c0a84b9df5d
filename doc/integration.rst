Integration notes
=================

These notes are for the chip team that places Mirid-RSC between the receive
packet buffer and the host DMA engine. The block is a long strip with the
receive stream on its south edge, the DMA streams on its north edge, and AHB
and test on its west edge. The chip carries two engines, one per port.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the checkout into
``build/LEVEL/views/``. Each timing view is written in a session with its
corner alone, from constraints without a driving cell (the functional mode,
``constraints/mirid_rsc/views.sdc``), so the chip's own drivers count once.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, lanes merged in
     - ``build/mirid_rsc/views/mirid_rsc.gds``
   * - abstract
     - ``build/mirid_rsc/views/mirid_rsc.lef``
   * - timing views
     - ``build/mirid_rsc/views/mirid_rsc_{slow,typical,fast}.lib``
   * - netlist with scan
     - ``build/mirid_rsc/views/mirid_rsc.v`` and ``build/rsc_lane/views/rsc_lane.v``
   * - parasitics
     - ``build/mirid_rsc/views/mirid_rsc_{slow,typical,fast}.spef`` and the
       lane's in ``build/rsc_lane/views/``
   * - constraints as read
     - ``build/mirid_rsc/views/mirid_rsc.sdc``; the modes' sources are
       ``constraints/mirid_rsc/{func,shift,mbist}.sdc``
   * - IR report
     - the top's sign-off run, ``build/signoff/mirid_rsc/ir/``

The SRAMs ship without a layout, so their cells are empty in the GDS. The
kit has one RC set, so the three SPEF files of a level are equal.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``core_rst_n`` enter on the south edge at the
walker; ``fab_clk`` (500 MHz), ``fab_rst_n``, ``tck`` and ``trst_n`` on the
west edge. The three clocks may come from unrelated sources. Each reset may
be asserted at any time and released asynchronously; it must stay low for
at least its minimum length (interface specification, Resets).

The DMA engine must be reset together with the block, from the same
``core_rst_n``. A core reset cuts any frame or descriptor in progress on the
DMA streams and forgets every open group, so frames of a group opened before
the reset never get a descriptor. The DMA drops a partial transfer on reset
and treats groups that were open at the reset as abandoned.

The receive packet buffer may go on sending through a core reset. The block
holds ``rx_tready`` low while in reset and then discards beats up to and
including the first ``rx_tlast``, so a frame cut by the reset is lost whole.

Software
--------

Out of reset merging and aging are off and every record is bypassed. To
start, write ``CAP_BYTES``, ``CAP_SEGS`` and ``TIMEOUT`` if the reset values
do not suit, then set ``CTRL.MERGE_EN`` and ``CTRL.AGE_EN``, and poll
``STATUS.CFG_BUSY`` until it reads 0. Counters are read by writing
``SNAPSHOT``, polling ``STATUS.SNAP_BUSY`` and then reading the counter
registers, which all come from one cycle.

Test
----

Scan chains, the TAP instructions and BIST are given in the interface
specification, Test. ``test_mode`` and ``scan_en`` must be 0 in functional
operation. BIST takes the macros from traffic, so run it only with
``test_mode`` at 1 and no traffic.
