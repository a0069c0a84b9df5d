Runs
====

One row per run of the flow that decided something. WNS and TNS are setup at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, from the flow's own timing
after placement and scan stitching, with ideal clocks and estimated wires,
up to run 3. From run 4 on they come from sign-off on the routed layout
(func mode, extracted wires, propagated clocks), and hold is the worst at
FF. Hold, overflow and DRC are not judged before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 2d82e74
     - rsc_lane
     - placement, stitched
     - -273.9
     - -1258
     - not run
     - not run
     - not run
     - 4,427 (synthesis)
     - `trial netlist <001_trial_netlist.rst>`_
   * - 1
     - 2d82e74
     - mirid_rsc
     - placement, stitched
     - -45.7
     - not recorded
     - not run
     - not run
     - not run
     - 18,816 (synthesis)
     - `trial netlist <001_trial_netlist.rst>`_
   * - 2
     - 9fc63ed
     - rsc_lane
     - placement, stitched
     - +3.7
     - 0
     - not run
     - not run
     - not run
     - 4,954 (placed, with macros 2,594 of it)
     - `stitch without timing repair <002_stitch_repair.rst>`_
   * - 2
     - 9fc63ed
     - mirid_rsc
     - placement, stitched
     - -45.1
     - -258
     - not run
     - not run
     - not run
     - 58,603 (placed, with lanes and macros)
     - `stitch without timing repair <002_stitch_repair.rst>`_
   * - 3
     - dad5e75
     - rsc_lane
     - placement, stitched
     - +40.8
     - 0
     - not run
     - not run
     - not run
     - 4,398 (synthesis)
     - `synthesis margin <003_synthesis_margin.rst>`_
   * - 3
     - dad5e75
     - mirid_rsc
     - placement, stitched
     - -16.7
     - not recorded
     - not run
     - not run
     - not run
     - 18,836 (synthesis)
     - `synthesis margin <003_synthesis_margin.rst>`_
   * - 4
     - 4e22cce
     - rsc_lane
     - routed, final views
     - +135.3
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 2,652 (routed cells, sign-off)
     - `lane routed <004_lane_routed.rst>`_
   * - 5
     - 4e22cce
     - rsc_lane
     - whole sign-off
     - +135.3
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 2,652 (routed cells, sign-off)
     - `lane sign-off <005_lane_signoff.rst>`_
   * - 6
     - 4e22cce with the top's new stages
     - mirid_rsc
     - routed, GDS merged
     - +63.7
     - 0
     - +7.6 (FF)
     - 0
     - 1
     - 90,223 cells with taps and macros
     - `top routed <006_top_routed.rst>`_
   * - 7
     - 21529b9
     - rsc_lane
     - whole sign-off, PASS
     - +135.3
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 2,652 (routed cells, sign-off)
     - `first whole sign-off <007_first_whole_signoff.rst>`_
   * - 7
     - 21529b9
     - mirid_rsc
     - whole sign-off, FAIL (ir, electrical)
     - +30.2
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 12,373 (routed cells, sign-off)
     - `first whole sign-off <007_first_whole_signoff.rst>`_
   * - 8
     - bb53576
     - rsc_lane
     - whole sign-off, PASS
     - +135.3
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 2,652 (routed cells, sign-off)
     - `both levels signed off <008_signoff_pass.rst>`_
   * - 8
     - bb53576
     - mirid_rsc
     - whole sign-off, PASS
     - +37.4
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 12,315 (routed cells, sign-off)
     - `both levels signed off <008_signoff_pass.rst>`_
   * - 9
     - 28db243
     - rsc_lane
     - make signoff from an empty build, PASS
     - +90.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 2,450 (routed cells, sign-off)
     - `hold repair at its cause <009_hold_at_cause.rst>`_
   * - 9
     - 28db243
     - mirid_rsc
     - make signoff from an empty build, PASS
     - +47.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 11,597 (routed cells, sign-off)
     - `hold repair at its cause <009_hold_at_cause.rst>`_
   * - 10
     - ab9c661
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +90.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 2,450 (routed cells, sign-off)
     - `Release 1.0 <010_release.rst>`_
   * - 10
     - ab9c661
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS
     - +47.9
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 11,597 (routed cells, sign-off)
     - `Release 1.0 <010_release.rst>`_
   * - 11
     - 980a136
     - both
     - release: both sign-off runs PASS, lane power and flat IR failed on a script
     - +90.5, +52.1
     - 0
     - +11.1, +7.2 (FF)
     - 0
     - 0
     - 2,450; 11,593 (routed cells, sign-off)
     - `Release 1.1 <011_release.rst>`_
   * - 12
     - ca49b7f
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +90.5
     - 0
     - +11.1 (FF)
     - 0
     - 0
     - 2,450 (routed cells, sign-off)
     - `Release 1.1 <011_release.rst>`_
   * - 12
     - ca49b7f
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS
     - +52.1
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 11,593 (routed cells, sign-off)
     - `Release 1.1 <011_release.rst>`_
   * - 13
     - ad4e7a4, b3e4c65
     - both
     - read-back of the timing views of releases 1.0 and 1.1 and of a development build; no layout run
     -
     -
     -
     -
     -
     -
     - `views read back <012_release.rst>`_
   * - 14
     - 971fd97
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +91.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 2,465 (routed cells, sign-off)
     - `Release 1.2 <012_release.rst>`_
   * - 14
     - 971fd97
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS
     - +55.1
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 11,564 (routed cells, sign-off)
     - `Release 1.2 <012_release.rst>`_
   * - 15
     - 7305e6a
     - rsc_lane
     - release candidate: make signoff from a clean checkout and an empty build, PASS; eight further DRC draws
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.3 candidate <013_release.rst>`_
   * - 15
     - 7305e6a
     - mirid_rsc
     - release candidate: make signoff from a clean checkout and an empty build, FAIL on record (setup moved 34.6 ps); two further DRC draws
     - +17.5
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 11,611 (routed cells, sign-off)
     - `Release 1.3 candidate <013_release.rst>`_
   * - 16
     - f4c27bb
     - rsc_lane
     - release candidate: make signoff from a clean checkout and an empty build, PASS
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.3 <014_release.rst>`_
   * - 16
     - f4c27bb
     - mirid_rsc
     - release candidate: make signoff from a clean checkout and an empty build, FAIL on record (a pending row over nothing); eight further DRC draws on its layout
     - +39.6
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,611 (routed cells, sign-off)
     - `Release 1.3 <014_release.rst>`_
   * - 17
     - 80cf1c0
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.3 <014_release.rst>`_
   * - 17
     - 80cf1c0
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS
     - +39.6
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,611 (routed cells, sign-off)
     - `Release 1.3 <014_release.rst>`_
   * - 18
     - c01332a
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.4 <015_release.rst>`_
   * - 18
     - c01332a
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS (revision 1, release 1.3's layout)
     - +39.6
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,611 (routed cells, sign-off)
     - `Release 1.4 <015_release.rst>`_
   * - 18
     - 2acafe3
     - mirid_rsc_rev2
     - release: metal-only ECO on the base's routed database and its own sign-off, PASS
     - +39.6
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 11,611 (routed cells, sign-off)
     - `Release 1.4 <015_release.rst>`_
   * - 19
     - a0aae32
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.5 <016_release.rst>`_
   * - 19
     - a0aae32
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS (revision 3, new layout; views read-back over its bound at one port)
     - +49.1
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 11,702 (routed cells, sign-off)
     - `Release 1.5 <016_release.rst>`_
   * - 20
     - 09c3764
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.6 <017_release.rst>`_
   * - 20
     - 09c3764
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS (revision 4, new layout; views read-back over its bound at two ports)
     - +41.9
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 11,655 (routed cells, sign-off)
     - `Release 1.6 <017_release.rst>`_
   * - 21
     - b1145e0
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.7 <018_release.rst>`_
   * - 21
     - b1145e0
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS (revision 5, new layout; views read-back over its bound at three ports)
     - +34.7
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 12,302 (routed cells, sign-off)
     - `Release 1.7 <018_release.rst>`_
   * - 22
     - ba0431f
     - rsc_lane
     - release: make signoff from a clean checkout and an empty build, PASS (same layout as run 21)
     - +98.7
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 2,466 (routed cells, sign-off)
     - `Release 1.8 <019_release.rst>`_
   * - 22
     - ba0431f
     - mirid_rsc
     - release: make signoff from a clean checkout and an empty build, PASS (same layout as run 21; every own check passes)
     - +34.7
     - 0
     - +4.5 (FF)
     - 0
     - 0
     - 12,302 (routed cells, sign-off)
     - `Release 1.8 <019_release.rst>`_
