Run 20: release 1.6, revision 4 on a new layout of the top
==========================================================

Run 20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit 09c3764 and an empty build folder, with the sign-off command
at version 1.6d. It builds the lane and revision 4's top from their RTL,
signs off both and runs every own check.

The change
----------

The AHB slave tracked the data phase of a transfer outside the fab reset,
so that a transfer addressed to the block during that reset waits and then
lands on the registers. The tracking flop was cleared, though, while the
fab reset and the synchronized ``core_active`` were both low. A core reset
that overlapped a fab reset therefore ended a waiting data phase, and
``ahb_hreadyout = rst_n || !data_phase`` completed it with OKAY three
``fab_clk`` edges after ``core_rst_n`` fell, while the registers were still
in reset. The write was lost.

The flop now has no reset. It follows the address phase at every rising
edge of ``fab_clk`` with ``ahb_hready`` at 1, which a bus gives in its own
reset, so it is known after power-up, and a waiting transfer holds through
any fab reset and lands after it. A bus that takes ``ahb_hready`` from this
slave alone must give one such edge during the fab reset at power-up, which
the interface specification (Resets) states. The four-state reset check of
the RTL and both netlists still passes.

The top bench's ``fab_reset_bus`` step, which also runs in
``reset_domains``, gained a write to ``CAP_SEGS`` held in its data phase
through a fab reset while ``core_rst_n`` falls and rises, with the core
reset first or after the address phase and either reset released first,
each case twice. On the previous slave every such write was lost (32 errors
in each of seeds 1 to 6); on the repaired one the step passes.

The ``ID`` register and ``IDCODE`` give revision 4 (0x52534304 and
0x3A3C5001). The layout scripts and settings did not change. The
development build of the same sources gave the same final DEF files as the
release run (top sha256 ``3a721f00b615d007``, lane ``4d34a569beb86133``,
the lane's as in releases 1.3 to 1.5).

Result
------

Both levels passed with the release bars:

.. code-block:: text

   SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The run's summary, 1 of 16 steps failed in 64 minutes:

.. code-block:: text

   PASS lint                            3 s
   PASS rsc_lane-eq-synth               7 s
   PASS views                         242 s
   PASS ir-sources                      8 s
   PASS rsc_lane-signoff              566 s
   PASS mirid_rsc-signoff            2157 s
   PASS handoff                        40 s
   FAIL views-readback                251 s
   PASS rsc_lane-floorplan-check        5 s
   PASS mirid_rsc-floorplan-check      24 s
   PASS rtl-checks                      1 s
   PASS final-checks                  285 s
   PASS hold-buffers                   13 s
   PASS flat-timing                    51 s
   PASS lane-power                    145 s
   PASS flat-ir                        42 s

``views-readback`` failed at the top on two ports:

.. code-block:: text

   25200 port slacks compared with propagated clocks; gap from -36.6 to 0.8 ps
     worse by 36.6 ps: dma_pld_tready inp hold slow shift propagated
     worse by 24.2 ps: dma_pld_tready inp hold typical shift propagated
     worse by 21.7 ps: tms inp hold slow func propagated
     worse by 21.7 ps: tms inp hold slow mbist propagated
     worse by 21.7 ps: tms inp hold slow shift propagated
   VIEWS FAIL mirid_rsc: 0 slacks over 5 ps better, 5 over 20 ps worse, 0 not timed in the view
   VIEWS PASS rsc_lane: 12690 port slacks within 5 ps better and 20 ps worse

The ``tms`` gap is that of release 1.5. The new one is ``dma_pld_tready``
in scan shift at SS and TT. Traced on the development build at SS, the
netlist's worst hold path from that port runs through the input buffer and
six cells to ``u_builder.u_payload.slot_free``. Its clock arrives 393.2 ps
after the pin and the flop's hold time is 8.1 ps, while the data arrives at
132.1 ps, so the path asks 269.3 ps at the pin before uncertainty. The shift
view's hold arc at the pin asks 302.2 ps. The view is pessimistic there, so a chip timed with it is
safe, but the bound is not met and stays open. The cause inside the view
writer was not found.

A development sign-off on commit fbb7092, with the bench and documents
then uncommitted, had already shown one more miss, in ``final-checks``: the
netlist BIST sweep read the new ``IDCODE`` against the old value in its
bench. Commit f8af2a1 gave the bench the new value, and the release run's
sweep passed all 45 runs.

Figures
-------

=======================================  ====================  ====================
figure                                   run 19 (release 1.5)  run 20 (release 1.6)
=======================================  ====================  ====================
top setup SS / hold FF (sign-off)        +49.1 / +8.3 ps       +41.9 / +5.8 ps
flat setup SS / hold FF                  +49.1 / +5.1 ps       +44.3 / +5.8 ps
flat hold across the lanes' pin edge     +21.8 ps              +13.2 ps
top core_clk latency / skew              391 / 27 ps           369 / 26 ps
flat core_clk insertion at SS            343 to 435 ps         324 to 426 ps
top placed cells                         72,207                71,193
top synthesized cells / flops            44,815 / 17,560       44,732 / 17,560
top hold buffers                         2,000 (2.8%)          2,358 (3.3%)
top SLVT share                           4.4%                  4.5%
top wire length                          774.6 mm              755.6 mm
top power, sign-off's basis              432.0 mW              432.0 mW
top IR drop, sign-off ``ir`` VDD / VSS   1.01 / 1.11%          0.99 / 1.02%
=======================================  ====================  ====================

The bench's rates did not change (1024 flows of closes 913, single flow
997, workload 1000 beats per 1000 cycles). The flop changed in one module,
but synthesis and placement moved the whole top, as a new layout does.
``make hold-arrivals`` on the development build (same layout) puts 844 hold
buffers behind ``rx_tdata`` (912 in run 19), 309 between entries of the
verdict queues (none), 212 on the paths to the ``dma_pld_`` outputs (none)
and 31 on the walker's header-to-summary paths (278).

DRC
---

Sign-off's ``drc`` in the run drew 158 of the top's 790 windows and found no
marker outside the stock classes. Four further draws on the development
build, whose final DEF is the release's (``signoff run signoff/mirid_rsc.toml
--only drc --seed N``, seeds 1 to 4, each with its own ``--out``), passed
too, and ``tests/metrics/drc_draws.py`` gives their cover (its draw folders are named here by run and seed):

.. code-block:: text

   draw                                     status  windows violations  rules failed
   run 20                                   pass        158          0  -
   seed 1                                   pass        158          0  -
   seed 2                                   pass        158          0  -
   seed 3                                   pass        158          0  -
   seed 4                                   pass        158          0  -
   layout (final DEF, sha256): 3a721f00b615d007
   windows covered together: 324 of 790 (41.0% of the die)

The other 466 windows of the top have not been drawn. The lane's layout is
that of release 1.3, whose 17 draws covered 84.5% of its windows.

Not run or open
---------------

- The views' read-back of the top is over its bound at ``dma_pld_tready``
  in shift and at ``tms`` (above).
- The top's DRC draws cover 41.0% of its windows (above).
- ``make mirid_rsc-eq-place`` was not run on revision 4.
- The IR report keeps the figures of run 17, which the flat check of run 20
  repeats on the specification's basis.
- CI ran on a clean clone of 09c3764 with an empty HOME beside the release
  run (``CI_JOBS=2 THREADS=3``): 8 of 8 steps passed in 9 min 1 s.
