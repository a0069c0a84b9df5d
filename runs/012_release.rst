Runs 13 and 14: the timing views read back against their netlists
=================================================================

Run 13 is a set of read-backs, ``tests/handoff/views_readback.py``, of the
views of release 1.0 (build of run 10), release 1.1 (build of run 12) and a
development build of the changes below (flow and views of commit ad4e7a4,
built with ``THREADS=8``). Run 14 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of commit 971fd97 and an empty
build folder, with the sign-off command at version 1.6d and the RTL frozen
at bb53576. A first release run at ad4e7a4 was stopped after the lane's
sign-off had passed, once the read-back's clock-gate fault (item 3 below)
was found, and started again at 971fd97; commits between the two change
only the read-back.

The read-back
-------------

Each level's Liberty view is timed in a wrapper with the ports of its
netlist, and the netlist with the SPEF written with the view, one corner and
mode a session, under the mode's own constraints (``constraints/LEVEL/MODE.sdc``,
with the driving cell and loads of sign-off). Three readings are taken:

- *propagated*: the clock propagated from the block's clock pin on both
  sides, so the budgets count from the clock at the pin. This is how a chip
  times the block once its own tree is built, and it is judged: at every
  port, corner and mode the view may read at most 5 ps better and 20 ps
  worse than the netlist, and every port slack that the netlist times must
  be timed in the view.
- *ideal*: an ideal clock on both sides. Shown, not judged.
- *reference*: the netlist with the budgets as sign-off counts them, from
  the register nearest the mean clock arrival, against the view read at its
  pin with an ideal clock. This is how release 1.0's read-back compared.
  Shown, not judged.

The reset inputs, and the scan outputs outside shift mode, are bounded with
``set_max_delay -ignore_clock_latency``. A view's arcs include the clock
tree, which such a bound leaves out in the netlist, so their gap is the
tree's latency (-382 to +331 ps). They are listed by the check and not
judged (171 port slacks at the top, none at the lane).

G4: where release 1.0's 13 to 50 ps came from
---------------------------------------------

With the clock propagated, release 1.0's views read like their netlists in
the functional and BIST modes: the top within -14.9 and +0.6 ps at every
port (the view never more than 0.6 ps better), the lane within -0.8 and
+0.2 ps except its ``cfg_timeout`` inputs (below). The 13 to 50 ps was the reference. The split below is port by port
(functional mode, range over each group's ports): the gap between the view
read with an ideal clock and sign-off's count, the view's own part (view
against netlist, both with an ideal clock) and the reference's part (netlist
with an ideal clock against sign-off's count):

======  ====  =====  ======  ==============  ==============  ==============
group   way   check  corner  gap             view part       reference part
======  ====  =====  ======  ==============  ==============  ==============
rx      in    setup  SS      +40.1 to +44.4  -14.5 to +11.0  +33.4 to +58.8
rx      in    hold   SS      +49.5 to +49.7  -8.8 to -0.1    +49.7 to +58.3
rx      in    setup  FF      +22.8 to +25.0  -22.6 to +1.5   +23.4 to +47.5
rx      in    hold   FF      +38.0 to +38.1  +0.1 to +7.4    +30.6 to +37.9
dma     in    setup  SS      +44.4 to +44.5  -34.8 to +1.2   +43.2 to +79.3
dma     in    hold   SS      +49.4 to +49.5  -4.0 to +4.7    +44.8 to +53.5
ahb     in    setup  FF      +11.8 to +12.3  -30.7 to -0.4   +12.5 to +43.0
ahb     in    hold   FF      +15.6 to +16.0  -5.2 to -3.4    +19.2 to +21.0
rx      out   setup  SS      -0.2            -11.4           +11.2
dma     out   hold   SS      -5.4 to -4.5    -8.7 to +7.0    -11.8 to +3.8
======  ====  =====  ======  ==============  ==============  ==============

Sign-off counts every budget from one register near the mean arrival. An
ideal clock at the view's pin instead takes the view's clock-tree delay off
each check: the smallest over all the level's sinks for setup, the largest
for hold (209.6 and 243.0 ps for ``core_clk`` at FF). Both make the inputs
read better, by the distance from those extremes to the reference
register. The view's own part is the spread of the tree: one clock-tree
delay a pin stands for registers whose latencies differ by up to 50 ps.
With the clock propagated, each arc carries its own register's latency, and
the part disappears.

G5: what remained, and its causes
---------------------------------

Propagated, release 1.1's views (run 12's build) failed the bounds in three
places. Each was followed through one port's paths (``--trace``):

1. **The lane's** ``cfg_timeout`` **inputs, up to 13.0 ps better in hold.**
   Setup repair had moved each input's first cell (``rebuffer27``, an
   inverter) 80 um in, next to its logic, behind 15 to 19 fF of port wire.
   ``cfg_timeout[8]`` at SS, functional mode: in the netlist the driving
   cell sees the wire's resistance and arrives with a 103 ps slew at the
   pin, 53.2 ps after the input delay, and the register's hold slack is
   +2.5 ps. The view gives the wire as 16.6 fF lumped on the pin (41.8 ps,
   88 ps slew) and reads +15.6 ps. A Liberty pin has no resistance, so the
   cause is the layout: commit c293d14 puts each input's first cell at its
   pin and keeps the repairs off the pin's net. Input port wires are now
   1.5 fF at most.
2. **The top in scan shift: no arcs from** ``scan_in`` **(108 port slacks),
   and the AHB and** ``tdi`` **ports up to 236 ps worse.** The top had one
   view, written with scan held at its functional values. Commit 5296bd1
   writes a view for each test mode beside the functional one
   (``mirid_rsc_shift_CORNER.lib``, ``mirid_rsc_mbist_CORNER.lib``), from
   the mode's constraints without the driving cell.
3. **With those views, the AHB ports still read up to 195 ps worse in
   shift.** Here the netlist side was wrong. ``ahb_hrdata[27]`` at SS: the
   view's least clock-to-output is 429 ps, from
   ``u_ctrl_fab.counters[1][27]`` behind clock gate
   ``u_ctrl_fab.clockgate$_19``; the netlist found no path through that
   register in shift mode and gave 601 ps from an ungated one. The read-back
   timer passes no clock edge through a clock gate whose test enable is held
   at 1, as ``scan_en`` holds them all in shift, while the layout tool's
   timer, which writes the views, times those registers. Commit b3e4c65
   moves each clock gate's test enable to a net of its own in the netlist
   before the constraints are read. The gates are open in shift either way.
   The same fault had hidden 7,752 of the lane's port slacks in shift and
   BIST, which are now compared too.

The reference part is not a fault of the views, and the views' clock-tree
delays are left as written: moving them to the reference register's latency
was tried on release 1.0's views and made the outputs 11 to 66 ps
pessimistic in the reference reading, because one delay a pin serves the
inputs or the outputs, not both.

Before and after
----------------

Propagated reading, judged slacks, range over corners and both checks (ps,
view minus netlist). Before: release 1.1's views (run 12's build), read with
the first read-back (d151b01: one top view for every mode, no clock-gate
fix), so its shift rows hold items 2 and 3. After: the development build,
read with the read-back at b3e4c65; run 14 below gives the same figures.

======  ======  ====  =====================  ============================  ==============
level   group   way   mode                   before                        after
======  ======  ====  =====================  ============================  ==============
top     rx      in    func, shift, mbist     -5.2 to +0.3                  -4.7 to +0.7
top     dma     in    func, shift, mbist     -0.8 to +0.1                  -3.7 to +0.6
top     dma     out   func, shift, mbist     -0.8 to +0.5                  -1.5 to +0.8
top     ahb     in    func, mbist            -0.6 to +0.5                  -0.6 to +0.6
top     ahb     in    shift                  -138.3 to 0.0                 -0.6 to +0.6
top     ahb     out   func, mbist            -14.9 to +0.1                 -14.9 to +0.1
top     ahb     out   shift                  -235.9 to -0.1                -14.9 to +0.1
top     tck     in    shift                  -29.1 to -0.4                 -4.5 to 0.0
top     scan    in    shift                  not in the view (108)         -1.0 to +0.8
top     scan    out   shift                  -2.2 to 0.0                   -1.8 to +0.7
lane    cfg     in    func, shift, mbist     -12.8 to +13.0                -0.3 to +0.3
lane    other   all   func, shift, mbist     -0.8 to +0.2                  -0.6 to +0.2
======  ======  ====  =====================  ============================  ==============

Verdicts of run 13:

.. code-block:: text

   release 1.0 (run 10's build), read-back at b3e4c65:
   VIEWS FAIL rsc_lane: 81 slacks over 5 ps better, 0 over 20 ps worse, 0 not timed in the view
   VIEWS FAIL view slow shift exited 1 (.../mirid_rsc_view_slow_shift.log); view slow mbist exited 1 ...
     (release 1.0 has no test-mode views of the top)
   release 1.0, first read-back (d151b01):
   VIEWS FAIL rsc_lane: 81 slacks over 5 ps better, 0 over 20 ps worse, 0 not timed in the view
   VIEWS FAIL mirid_rsc: 0 slacks over 5 ps better, 192 over 20 ps worse, 108 not timed in the view
   release 1.1 (run 12's build), first read-back (d151b01):
   VIEWS FAIL rsc_lane: 81 slacks over 5 ps better, 0 over 20 ps worse, 0 not timed in the view
   VIEWS FAIL mirid_rsc: 0 slacks over 5 ps better, 192 over 20 ps worse, 108 not timed in the view
   development build, read-back at ad4e7a4 (test-mode views, before the clock-gate fix):
   VIEWS PASS rsc_lane: 4938 port slacks within 5 ps better and 20 ps worse
   VIEWS FAIL mirid_rsc: 0 slacks over 5 ps better, 162 over 20 ps worse, 0 not timed in the view
   development build, read-back at b3e4c65:
   VIEWS PASS rsc_lane: 12690 port slacks within 5 ps better and 20 ps worse
   VIEWS PASS mirid_rsc: 25200 port slacks within 5 ps better and 20 ps worse

The largest remaining gap, -14.9 ps at ``ahb_hrdata`` in hold at SS, is on
the safe side: the view reads worse.

Run 14: release run at ad4e7a4
------------------------------

Run 14 (commit 971fd97) gave SIGNOFF PASS for the lane (29 checks) and
the top (30 checks), with the planted design faults caught at both levels
and every figure within 2% of the recorded ones (sign-off's ``record``), so
``runs/signoff.csv`` was not written again. Sign-off's ``lock`` check was
not applicable in this run, because the clean clone stood in a folder
beside no copy of the locked limits; ``signoff lock`` run in the working
copy of the same commit gave ``LOCK PASS`` (0 of 2 locked files missing or
changed). All 14 steps passed in 134 minutes, the
read-back included.

Sign-off figures against run 12 (release 1.1):

=====================================  ==================  ==================
figure                                 run 12              run 14
=====================================  ==================  ==================
lane setup, SS / hold, FF              +90.5 / +11.1 ps    +91.5 / +9.3 ps
top setup, SS / hold, FF               +52.1 / +7.2 ps     +55.1 / +6.9 ps
lane clock latency / skew (SS)         213 / 24 ps         214 / 26 ps
top clock latency / skew / port skew   360 / 24 / 11 ps    379 / 21 / 10 ps
lane cell area                         2,450 um2           2,465 um2
top cell area                          11,593 um2          11,564 um2
top power, sign-off's basis            432.05 mW           432.29 mW
IR, sign-off (top VDD / VSS)           1.06 / 1.06%        1.02 / 1.10%
IR, sign-off (lane VDD / VSS)          0.375 / 0.288%      0.354 / 0.283%
=====================================  ==================  ==================

The lane's layout changed with its inputs' first cells at the pins, and its
hold slack fell by 1.8 ps; the worst hold path was not compared with run
12's. The top was built again on the new lane views, and its tree came out
19 ps longer.

The step summary:

.. code-block:: text

   # sign-off of 971fd97, 2026-12-24T15:11Z
   PASS views                         507 s
   PASS ir-sources                     12 s
   PASS rsc_lane-signoff             1187 s
   PASS mirid_rsc-signoff            3800 s
   PASS handoff                        94 s
   PASS views-readback                521 s
   PASS rsc_lane-floorplan-check       15 s
   PASS mirid_rsc-floorplan-check      51 s
   PASS rtl-checks                      3 s
   PASS final-checks                 1184 s
   PASS hold-buffers                   26 s
   PASS flat-timing                   104 s
   PASS lane-power                    450 s
   PASS flat-ir                        90 s
     IR SOURCES PASS signoff/mirid_rsc.sources.toml is this build's
     SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
     SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt
     SCAN PASS build/handoff/rsc_lane/rsc_lane_scan.json: 4 chains of 1046 to 1046 cells, 4184 in all
     IR PASS build/handoff/rsc_lane/rsc_lane_ir.csv: 83.82 mW, worst drop 0.3536% (0.442% at 1.25 times)
     SCAN PASS build/handoff/mirid_rsc/mirid_rsc_scan.json: 24 chains of 377 to 2430 cells, 34122 in all
     IR PASS build/handoff/mirid_rsc/mirid_rsc_ir.csv: 432.3 mW, worst drop 1.105% (1.381% at 1.25 times)
     MANIFEST PASS build/handoff/MANIFEST: 34 files of 971fd97 with local changes
     MANIFEST PASS build/handoff/MANIFEST: 34 files of 971fd97 with local changes
     VIEWS PASS rsc_lane: 12690 port slacks within 5 ps better and 20 ps worse
     VIEWS PASS mirid_rsc: 25200 port slacks within 5 ps better and 20 ps worse
     SCAN PASS rsc_lane: 4 chains of 1046 to 1046 flops shift through
     SCAN PASS mirid_rsc: 24 chains of 377 to 2430 flops shift through
     BIST PASS mirid_rsc sweep: 45 runs (clean, then 44 with one faulty macro), every fault reported by its own engine alone
     VT PASS build/rsc_lane/final.v: SLVT is 3.0% of cells, at most 35%
     VT PASS build/mirid_rsc/final.v: SLVT is 5.2% of cells, at most 35%
     UTILIZATION PASS build/rsc_lane/place.def: 54.0% at the start of placement, 55.3% with repair, within 53% to 55% at the start
     HOLD BUFFERS PASS rsc_lane: 473 of 14611 placed cells (3.2%), within 5%
     HOLD BUFFERS PASS mirid_rsc: 2939 of 70820 placed cells (4.1%), within 5%
     FLAT PASS func SS: setup 55.06 ps, hold 32.78 ps
     FLAT PASS func FF: setup 235.44 ps, hold 2.42 ps
     FLAT PASS 6 sessions, every slack positive
     POWER PASS 4 lanes over 8878 cycles, lane power 54.39 to 54.42 mW, write one bank and read the other in 100.0% of cycles
     FLAT IR PASS top part within 2.0% at peak, top and lane within 3.0% at 1.25 x peak on both rails (specification basis)
   0 of 14 steps failed, 134 min

Own checks of run 14 against run 12: hold buffers rose from 229 to 473 in
the lane (3.2% of its cells) and from 2,404 to 2,939 at the top (4.1%), and
flat hold at FF fell from +5.8 to +2.4 ps; both pass, and their causes were
not analyzed. The flat IR check reads as in run 12 (1.55% and 1.66% at peak,
2.12% and 2.26% with the lanes' own drop at 1.25 times). The hand-off
``MANIFEST`` lists 34 files; it notes local changes, which are the two
layout pictures that the final stage writes into the clone.
