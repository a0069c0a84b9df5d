Run 19: release 1.5, revision 3 on a new layout of the top
==========================================================

Run 19 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit a0aae32 and an empty build folder, with the sign-off command
at version 1.6d. It builds the lane and revision 3's top from their RTL,
signs off both and runs every own check. Revision 2's ECO is no longer
built (it runs at commit 2acafe3).

The changes
-----------

Three faults of the top's RTL, seen at its ports, were mended, and the new
RTL was laid out again with the unchanged flow.

Descriptors and line rate
  A close was pushed into the descriptor queue when its frame was paired
  and released once every frame paired before it had left on ``dma_pld_``,
  a cycle after the last one, and the OPEN frame behind it then waited for
  both descriptor beats. With 1024 flows of minimum segments in random
  order, most records close another flow's group, and ``rx_tready`` was low
  for about a third of the cycles. Each lane now keeps the count of its last
  paired frame, so a close waits only for that frame, and a descriptor also
  waits for every OPEN frame paired before it to start, since that frame
  waits only for the descriptors queued ahead of it. The head descriptor
  goes out in the cycle its frame's last beat is accepted. Two read cycles
  were also lost to bank conflicts with the ring writes, which restarted a
  frame at a time when the frame queue was almost full. The walker now
  stops at 28 entries until 24 remain, and the payload stream holds three
  paired frames instead of two.

AHB slave in its own reset
  ``ahb_hreadyout`` followed the synchronized fab reset, so a fab reset
  alone stalled every master on the bus, and a write held across the reset
  completed without effect. The data phase is now tracked outside the fab
  reset: ``ahb_hreadyout`` is low only while a transfer addressed to the
  block waits for the registers, which then take it. With the core in
  reset as well, as at power-up, the tracking is cleared.

Snapshot across a core reset
  A core reset cleared the snapshot acknowledge, and the core then captured
  the counters again each cycle while the request stayed up, so the held
  words could change as the fab side loaded them. The acknowledge now
  follows the synchronized request without a reset. Each request takes one
  capture, held until the request falls, and an RTL assertion checks that.

The ``ID`` register and ``IDCODE`` give revision 3 (0x52534303 and
0x2A3C5001).

The layout scripts and settings did not change. The development build of
the same sources gave the same final DEF files as the release run (top
sha256 ``62f7e1f84a78688b``, lane ``4d34a569beb86133``, the lane's as in
releases 1.3 and 1.4).

Result
------

Both levels passed with the release bars:

.. code-block:: text

   SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The run's summary, 2 of 16 steps failed in 60 minutes:

.. code-block:: text

   PASS lint                            2 s
   PASS rsc_lane-eq-synth               7 s
   PASS views                         299 s
   PASS ir-sources                      8 s
   PASS rsc_lane-signoff              597 s
   PASS mirid_rsc-signoff            1968 s
   PASS handoff                        34 s
   FAIL views-readback                231 s
   PASS rsc_lane-floorplan-check        5 s
   PASS mirid_rsc-floorplan-check      21 s
   PASS rtl-checks                      1 s
   PASS final-checks                  233 s
   PASS hold-buffers                    9 s
   PASS flat-timing                    41 s
   PASS lane-power                    151 s
   FAIL flat-ir                         0 s

``flat-ir`` stopped at once on ``ModuleNotFoundError: No module named
'scipy'``, which the README lists among the flow's needs and which the
machine of this run lacked. After ``python3 -m pip install scipy`` the step
ran alone on the same build folder and passed in 36 s, with the figures of
release 1.4:

.. code-block:: text

   VDD  specification   0.94%     1.55%     1.55%     0.97%     0.15%   1.66%   2.12%   2.07%
   VSS  specification   1.10%     1.66%     1.66%     1.38%     0.15%   1.72%   2.26%   2.16%
   FLAT IR PASS top part within 2.0% at peak, top and lane within 3.0% at 1.25 x peak on both rails (specification basis)

``views-readback`` failed at the top on one port:

.. code-block:: text

   25200 port slacks compared with propagated clocks; gap from -21.6 to 1.1 ps
     worse by 21.6 ps: tms inp hold slow func propagated
     worse by 21.6 ps: tms inp hold slow mbist propagated
     worse by 21.6 ps: tms inp hold slow shift propagated
   VIEWS FAIL mirid_rsc: 0 slacks over 5 ps better, 3 over 20 ps worse, 0 not timed in the view
   VIEWS PASS rsc_lane: 12690 port slacks within 5 ps better and 20 ps worse

The view reads the hold of ``tms`` at SS 21.6 ps worse than the netlist
(4,902.7 against 4,924.3 ps), and 10.6 ps worse at FF. With a reference
register in place of the propagated clock the two agree within 0.1 ps, so
the gap lies in how the view carries the ``tck`` tree to the TAP's state
register, not in the data path, which runs through eight buffers from the
pin. The next gaps are ``ahb_hrdata[14]`` and ``ahb_hrdata[8]`` hold at SS,
-18.7 and -15.7 ps. The view is pessimistic there, so a chip timed with it
is safe, but the bound is not met and stays open. Release 1.4's layout read
back within -15.0 ps.

Figures
-------

=======================================  ====================  ====================
figure                                   run 18 (release 1.4)  run 19 (release 1.5)
=======================================  ====================  ====================
receive rate, 1024 flows of closes       621 (bench before)    913
receive rate, 512 flows                  705 (bench before)    943
one flow, PSH every 2nd, 4th, 8th        666, 774, 827         750, 857, 923
one flow, long groups                    929                   997
workload                                 1000                  1000
top setup SS / hold FF (sign-off)        +39.6 / +6.0 ps       +49.1 / +8.3 ps
flat setup SS / hold FF                  +43.1 / +6.0 ps       +49.1 / +5.1 ps
flat hold across the lanes' pin edge     +23.9 ps              +21.8 ps
top clock latency / skew                 364 / 28 ps           401 (tck), 391 (core_clk) / 27 ps
flat core_clk insertion at SS            317 to 402 ps         343 to 435 ps
top placed cells                         71,252                72,207
top synthesized cells / flops            44,251 / 17,460       44,815 / 17,560
top hold buffers                         2,962 (4.2%)          2,000 (2.8%)
top SLVT share                           3.5%                  4.4%
top wire length                          732.8 mm              774.6 mm
top power, sign-off's basis              431.5 mW              432.0 mW
top IR drop, sign-off ``ir`` VDD / VSS   1.00 / 1.04%          1.01 / 1.11%
=======================================  ====================  ====================

The rates of run 18 are those of the new bench on the previous RTL
(simulator, seed 1), since run 18's bench had no close-heavy run. The 2,000
hold buffers at the top (``make hold-arrivals`` on the development build,
same layout) sit mostly behind the receive inputs (912 on ``rx_tdata``,
132 on ``rx_tkeep``) and on the walker's header-to-summary paths (278). The
skid queue's entry-to-head path, which took 442 in run 18, took 38.

DRC
---

Sign-off's ``drc`` in the run drew 158 of the top's 790 windows and found no
marker outside the stock classes. Four further draws on the development
build, whose final DEF is the release's (``signoff run signoff/mirid_rsc.toml
--only drc --seed N``, seeds 1 to 4, each with its own ``--out``), passed
too, and ``tests/metrics/drc_draws.py`` gives their cover (its draw folders are named here by run and seed):

.. code-block:: text

   draw                                     status  windows violations  rules failed
   run 19                                   pass        158          0  -
   seed 1                                   pass        158          0  -
   seed 2                                   pass        158          0  -
   seed 3                                   pass        158          0  -
   seed 4                                   pass        158          0  -
   layout (final DEF, sha256): 62f7e1f84a78688b
   windows covered together: 330 of 790 (41.8% of the die)

The other 460 windows of the top have not been drawn. The lane's layout is
that of release 1.3, whose 17 draws covered 84.5% of its windows.

Not run or open
---------------

- The views' read-back of the top is over its bound at ``tms`` (above).
- One flow of four-beat frames with PSH on every 4th segment reached 820
  beats per 1000 cycles in a scratch run during the repair, against the
  889 that the order rules allow. The payload stream still loses read
  cycles to the ring writes there. The bench keeps to minimum segments.
- A transfer that waits across a fab reset while ``core_rst_n`` is low too
  completes without effect, as the interface specification states.
- ``make mirid_rsc-eq-place`` was not run on revision 3.
- The IR report keeps the figures of run 17, which the flat check of run 19
  repeats on the specification's basis.
- CI ran on a clean clone of a0aae32 with an empty HOME beside the release
  run (``CI_JOBS=2 THREADS=3``): 8 of 8 steps passed in 8 min 34 s.
