Run 21: release 1.7, revision 5 on a new layout of the top
==========================================================

Run 21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit b1145e0 and an empty build folder, with the sign-off command
at version 1.6d. It builds the lane and revision 5's top from their RTL,
signs off both and runs every own check.

The change
----------

One flow of 160-byte minimum segments offered at exactly line rate (five
frames every 18 cycles) was not carried. The staging ring gave a bank
conflict to the walker's write, and the builder's read waited a cycle.
Both the ring read and ``dma_pld_`` carry at most one beat a cycle, so the
lost read was never made up, and each pause of odd length in the writes put
the two on one bank again. With PSH on every fourth segment the block
settled at 757 beats per 1000 cycles, and the frames waiting in the receive
buffer grew by about 28 every 1000 cycles.

The read now goes first. A beat that arrives for the bank being read waits
one cycle in a write holding register (the beat, its address and a valid
flag, 522 flops) and is written when the read has moved to the other bank,
while a beat for the other bank is written at once. A read waits only when
the held beat and the arriving beat are both in its bank, which takes a
rewind of the write address over a dropped frame; the held beat is then
written first, so writes stay in order. Assertions in the ring check that a
held beat waits at most one cycle more and that no read is granted to an
address still held.

The top bench's single-flow test gained the backlog run that the new locked
goal ``bench_line_rate_backlog_frames`` (at most 8) reads. It offers one
flow at line rate for two windows of 10,000 cycles: PSH on every fourth
segment from a core reset, and no PSH after 6,000 cycles of the same flow
at full input rate with PSH on every third segment. The frames test gained
dropped frames between minimum segments at full rate, which reach the held
beat's wait and the read's wait (216 to 253 and 29 to 40 times on seeds 1
to 5, counted in a scratch run).

========================================  ===================  ===================
backlog run                               RTL of release 1.6   RTL of release 1.7
========================================  ===================  ===================
first window, frames waiting at the end   254                  1
first window, beats per 1000 cycles       757                  833
second window, frames waiting at the end  66                   1
second window, beats per 1000 cycles      813                  833
========================================  ===================  ===================

A scratch run of one flow of four-beat frames with PSH on every fourth
segment, which had reached 820 beats per 1000 cycles, now reaches 889, the
bound of the order between the streams.

The ``ID`` register and ``IDCODE`` give revision 5 (0x52534305 and
0x4A3C5001). The layout scripts and settings did not change. The
development build of the same sources gave the same final DEF files as the
release run (top sha256 ``5da40bf7110be8b5``, lane ``4d34a569beb86133``, the lane's
as in releases 1.3 to 1.6).

Result
------

Both levels passed with the release bars:

.. code-block:: text

   SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The top's ``record`` check read the figures that a development sign-off of
the same layout had written to ``runs/signoff.csv`` (23 of 23 within 2%),
and its goals include ``bench_line_rate_backlog_frames`` at 1. The run's
summary, 1 of 16 steps failed in 80 minutes:

.. code-block:: text

   PASS lint                            3 s
   PASS rsc_lane-eq-synth               8 s
   PASS views                         602 s
   PASS ir-sources                      9 s
   PASS rsc_lane-signoff              773 s
   PASS mirid_rsc-signoff            2469 s
   PASS handoff                        41 s
   FAIL views-readback                290 s
   PASS rsc_lane-floorplan-check        7 s
   PASS mirid_rsc-floorplan-check      30 s
   PASS rtl-checks                      1 s
   PASS final-checks                  305 s
   PASS hold-buffers                   11 s
   PASS flat-timing                    59 s
   PASS lane-power                    192 s
   PASS flat-ir                        57 s

``views-readback`` failed at the top on three outputs:

.. code-block:: text

   25200 port slacks compared with propagated clocks; gap from -21.9 to 0.8 ps
     worse by 21.9 ps: ahb_hrdata[12] out hold slow func propagated
     worse by 21.9 ps: ahb_hrdata[12] out hold slow mbist propagated
     worse by 20.9 ps: ahb_hrdata[7] out hold slow func propagated
     worse by 20.9 ps: ahb_hrdata[7] out hold slow mbist propagated
     worse by 20.8 ps: ahb_hrdata[5] out hold slow func propagated
     worse by 20.8 ps: ahb_hrdata[5] out hold slow mbist propagated
   VIEWS FAIL mirid_rsc: 0 slacks over 5 ps better, 6 over 20 ps worse, 0 not timed in the view
   VIEWS PASS rsc_lane: 12690 port slacks within 5 ps better and 20 ps worse

Traced on the development build at SS, the netlist's earliest path to
``ahb_hrdata[12]`` reaches the pin 514.3 ps after the clock edge, with the
constraints' early derate of 0.95 on every cell. The view's arc gives
481.1 ps in the same wrapper. A trial that wrote the views from constraints
without any derate gave the same delay arcs, so the writer does not fold
the derate into them, while its constraint arcs at the inputs changed by
up to 43 ps and then read that much better than the netlist (11,160 port
slacks over 5 ps better). The trial
was withdrawn and the cause of the 21.9 ps is not found. The views are
pessimistic there, so a chip timed with them is safe, but the bound is not
met and stays open. The ``dma_pld_tready`` and ``tms`` gaps of run 20 are
gone on this layout.

The development sign-off before the release, on commit 4891bcd with the
bench then uncommitted, failed one check of the top: the backlog run had
been a bench run of its own, a thirteenth, and sign-off takes at most
twelve. The run went into the single-flow test (c8d3691), and a sign-off of
the design and bench checks then passed.

Figures
-------

=======================================  ====================  ====================
figure                                   run 20 (release 1.6)  run 21 (release 1.7)
=======================================  ====================  ====================
top setup SS / hold FF (sign-off)        +41.9 / +5.8 ps       +34.7 / +4.5 ps
flat setup SS / hold FF                  +44.3 / +5.8 ps       +35.2 / +5.1 ps
flat hold across the lanes' pin edge     +13.2 ps              +14.8 ps
top core_clk latency / skew              369 / 26 ps           377 / 39 ps
flat core_clk insertion at SS            324 to 426 ps         333 to 433 ps
top placed cells                         71,193                77,015
top synthesized cells / flops            44,732 / 17,560       46,945 / 18,082
top hold buffers                         2,358 (3.3%)          2,718 (3.5%)
top SLVT share                           4.5%                  5.7%
top wire length                          755.6 mm              823.8 mm
top power, sign-off's basis              432.0 mW              435.7 mW
top IR drop, sign-off ``ir`` VDD / VSS   0.99 / 1.02%          1.11 / 1.19%
=======================================  ====================  ====================

Of the 360 more hold buffers, 607 now stand between the holding register
and the SRAMs' write data pins, which ask 50 ps of hold and are reached from
a gated clock, while the verdict queues need 243 fewer and ``rx_tdata`` 65
fewer (``make hold-arrivals`` on the development build, against run 20's
layout). The crossing over the core-side staging macros carries 1,234 nets
at the west cut and 1,383 at the east (1,098 and 1,228 before), since the
write data of both banks now cross, with 1,875 gcell edges over the
adjusted capacity at the first global route and none without free tracks.
Detailed routing ended with no violation.

Not run or not met
------------------

- ``make mirid_rsc-eq-place`` ran on the development build and ended
  inconclusive after its 1,800 s budget (1,419 registers of the RTL without
  a relation found). Sign-off's ``equiv`` and ``rtl`` prove the final netlist.
- The views read-back stays over its bound, as above.
- DRC: sign-off's ``drc`` in this run and ``--seed`` draws 1 to 8 on the
  development build's identical layout (same DEF) covered 390 of the 790
  windows (49.4%, ``tests/metrics/drc_draws.py``), each draw passing with no
  marker outside the stock classes. The rest of the die has not been drawn.
