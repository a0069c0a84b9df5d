Run 22: release 1.8, revision 5 with every own check passing
=============================================================

Run 22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit ba0431f and an empty build folder, with the sign-off command
at version 1.6d. It builds the lane and revision 5's top from their RTL,
signs off both and runs every own check. The RTL, constraints and layout
scripts are release 1.7's; the run built the same final DEF files of both
levels (top sha256 ``5da40bf7110be8b5``, lane ``4d34a569beb86133``), and
the sign-off reports of both levels give the same 134 and 119 figures as
run 21 but for the simulators' run times.

The changes
-----------

**Stage keys.** Each stage of the flow is redone when the hash of its
inputs changes. The key was written to one temporary file beside it and
then compared and moved into place. CI runs the lane's equivalence,
floorplan check and early sign-off side by side, and each of these make
runs wrote the lane's synthesis key at once; one removed the temporary file
under the other, which stopped ``rsc_lane-eq-place`` after 1 s in a CI run
of release 1.7. Each run now writes a temporary file of its own and renames
it into place. Eight make runs writing one key at once failed once in
three tries before the change and in none after it; a CI run on a clean
clone of the change (6d3fec5, empty HOME, ``CI_JOBS=2 THREADS=3``) passed
all eight steps in 9 min 37 s.

**Timing views read-back.** In run 21 the top's views read the hold of
``ahb_hrdata[12]``, ``[7]`` and ``[5]`` at SS 20.8 to 21.9 ps worse than
the netlist, over the read-back's bound of 20 ps. Traced on the
development build:

- The views mark 32 outputs, the bits of ``ahb_hrdata``, with
  ``behind_joint_inputs``. The register read multiplexer has OA332 gates
  with two inputs on one register's output (``_09675_`` has A2 and A3 on
  ``reg_cap_bytes[12]``'s output, and B2 and B3 on another register's).
- The layout tool's timer, which writes the views, lets such inputs switch
  together: it reads the rise of ``_09675_`` from A2 13 to 16 ps faster
  than the Liberty arc alone. The read-back's timer, like sign-off's, lets
  no inputs switch together.
- The views' early arcs at those outputs are a bound over the two inputs'
  arrivals. The rising arc of ``ahb_hrdata[12]`` at SS reads 23 ps below
  the earliest path that either timer finds through the netlist, with or
  without derates. Writing the view with the derates removed gives the same
  arcs.
- Every hold gap beyond -9.6 ps, at every corner and mode, lies on those
  32 outputs; the other 1,352 to 1,376 output and input slacks of each
  corner and mode read within -9.6 and +0.8 ps.

The views are therefore pessimistic at those outputs by design; they still
give every bit of ``ahb_hrdata`` at least 465 ps of hold slack at SS and
254 ps at FF. The read-back now lists hold gaps of the
outputs that a view marks ``behind_joint_inputs`` where the view reads
worse, with their range, and judges them only for reading better. It fails
on run 21's tables with ``ahb_hrdata[12]``'s hold in the view made 40 ps
better, and on a view with the attribute outside a pin.

Result
------

Both levels passed with the release bars, and every own step passed:

.. code-block:: text

   SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

.. code-block:: text

   # sign-off of ba0431f, 2026-12-26T07:23Z
   PASS lint                            2 s
   PASS rsc_lane-eq-synth               6 s
   PASS views                         499 s
   PASS ir-sources                      6 s
   PASS rsc_lane-signoff              562 s
   PASS mirid_rsc-signoff            2230 s
   PASS handoff                        45 s
   PASS views-readback                264 s
   PASS rsc_lane-floorplan-check        7 s
   PASS mirid_rsc-floorplan-check      27 s
   PASS rtl-checks                      1 s
   PASS final-checks                  293 s
   PASS hold-buffers                   13 s
   PASS flat-timing                    50 s
   PASS lane-power                    136 s
   PASS flat-ir                        39 s
   0 of 16 steps failed, 69 min

The views read-back:

.. code-block:: text

   12690 port slacks compared with propagated clocks; gap from -5.6 to 0.3 ps
   VIEWS PASS rsc_lane: 12690 port slacks within 5 ps better and 20 ps worse
   24945 port slacks compared with propagated clocks; gap from -9.6 to 0.8 ps
   171 port slacks bounded without clock latency are not judged; their gap runs from -391.6 to 331.0 ps
   255 hold slacks at 32 outputs behind joint inputs read worse in the view and are not judged; their gap runs from -21.9 to -0.0 ps (worst ahb_hrdata[12] slow func)
   VIEWS PASS mirid_rsc: 24945 port slacks within 5 ps better and 20 ps worse

The hand-off MANIFEST names ba0431f without local changes. The figures of
run 21 stand for this run: top setup +34.7 ps at SS and hold +4.5 ps at FF,
lane +98.7 and +10.2 ps, flat +35.2 and +5.1 ps, 2,718 hold buffers in the
top (3.5%), SLVT 5.7% and 2.6%, 435.7 mW on sign-off's basis (see
`run 21 <018_release.rst>`_).

The two timers and hold inside the block
----------------------------------------

Sign-off's timer lets no two inputs of one gate switch together, so a
path through a gate with two inputs on one net reads more hold there than
in the layout tool's timer (13 to 16 ps more for the OA332 above). The
layout's hold repair runs in the layout tool's timer, whose report after
routing reads the worst hold at FF at +8.1 ps in the top and +10.7 ps in
the lane (development build, same layout); sign-off reads +4.5 and
+10.2 ps with its own extraction. Both timers find hold met.

DRC
---

Sign-off's ``drc`` in this run drew 158 of the 790 windows. Sign-off's ``drc`` with ``--seed`` 1 to 18 (``signoff run
signoff/mirid_rsc.toml --only drc --seed N -j 3``, four at a time) ran on
the development build, whose final DEF is this run's. Every draw passed
with no marker outside the stock classes, and together the 19 draws cover
497 of the 790 windows (``tests/metrics/drc_draws.py``; its 19 rows of
draws are condensed into one here):

.. code-block:: text

   draw                                     status  windows violations  rules failed
   (run 22 and seeds 1 to 18)               pass        158          0  -   (each of 19)
   layout (final DEF, sha256): 5da40bf7110be8b5
   windows covered together: 497 of 790 (62.9% of the die)

Seeds 1 to 8 with this run's draw give 390 windows, as seeds 1 to 8 gave
with run 21's draw on the same layout. Each draw took 29 to
37 minutes.

Not run or not met
------------------

- ``make mirid_rsc-eq-place`` was not run again; on release 1.7's
  development build it ended inconclusive after its 1,800 s budget.
  Sign-off's ``equiv`` and ``rtl`` prove the final netlist.
- DRC has not been drawn over the whole die: 293 of the 790 windows of the
  top are in no draw.
- The lane's tick-wrap mutant survives, as in every release.
