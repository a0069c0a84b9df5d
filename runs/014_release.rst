Runs 16 and 17: release 1.3
===========================

Run 17 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit 80cf1c0 and an empty build folder, with the sign-off command
at version 1.6d and the RTL frozen at bb53576. Run 16 was the same command
at commit f4c27bb, which carries the flow change below. It built the same
layouts (equal final DEFs at both levels) and failed only on the pending
list, as described below. Beside both runs, sign-off's ``drc`` check ran on
further draws of windows (``--seed``) on a development build of f4c27bb with
the same thread count, whose final DEFs equal those of runs 16 and 17
(``tests/metrics/drc_draws.py`` compares them). The lane's final DEF also
equals run 15's, so its draws on run 15's layout stand for this release.
Release 1.2's figures are run 14's, release 1.1's run 12's.

Result
------

Both levels passed with the release bars, and every own step of the run
passed:

.. code-block:: text

   SIGNOFF PASS rsc_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS mirid_rsc: 30 passed; not applicable: lock, frozen, antenna, rebuilt

The lane's layout is run 15's, with setup +98.7 ps at SS and hold +10.2 ps
at FF. The top reads +39.6 ps of setup at SS and +6.0 ps of hold at FF, and
its ``record`` check passed all 17 items against ``runs/signoff.csv``
(setup recorded at +52.1 ps, within sign-off's bar of 20 ps). The run's
summary (``build/signoff/summary.txt``):

.. code-block:: text

   PASS rsc_lane-signoff   1168 s    PASS mirid_rsc-signoff   3499 s
   PASS handoff              71 s    PASS views-readback       432 s
   PASS final-checks        676 s    PASS hold-buffers          19 s
   PASS flat-timing          96 s    PASS lane-power           321 s
   PASS flat-ir              62 s    (and lint, equivalence, views, IR
                                      sources, floorplan and RTL checks)
     VIEWS PASS mirid_rsc: 25200 port slacks within 5 ps better and 20 ps worse
     HOLD BUFFERS PASS rsc_lane: 238 of 14432 placed cells (1.6%), within 5%
     HOLD BUFFERS PASS mirid_rsc: 2962 of 71252 placed cells (4.2%), within 5%
     FLAT PASS func FF: setup 227.42 ps, hold 6.04 ps
     FLAT PASS func SS: setup 43.07 ps, hold 33.46 ps
   0 of 16 steps failed, 118 min

Run 16
~~~~~~

Run 16 gave SIGNOFF PASS for the lane and SIGNOFF FAIL for the top on one
item of ``record``, with every other check passed:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail pending/setup_slack_ns: nothing fails under the pending row mirid_rsc:record:setup_slack_ns: remove the row
   SIGNOFF FAIL mirid_rsc (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt

Its commit still listed run 15's setup miss in ``signoff/pending``. The
fix brought setup back within the recorded figure's bar, so the row stood
over nothing, and sign-off fails such a row. Commit e60e819 removed it, and
run 17 repeated the release from a clean clone. Run 16's figures, own steps
included, equal run 17's.

Setup at the top: the cause and the fix
---------------------------------------

Run 15 lost 35 ps of the top's setup through one delay cell. Hold repair on
the global routes had put ``hold29871`` (HB1xp67, 32 ps at SS) on the D pin
of ``u_builder.u_payload.dma_pld_tvalid`` to pad a hold path from the input
``dma_pld_tready``, and the setup path from ``dma_dsc_tready`` into the same
pin went through it. That register is clocked early at SS and late at FF
against the ports' reference register (at FF, 249.1 ps against 211.5 ps),
so one cell served hold on one input and cost setup on the other. Hold
repair kept setup above zero but no higher.

The route stage's hold repair now leaves 30 ps of setup on each path that
it delays (``repair_hold 12 30`` in ``flow/mirid_rsc/route.tcl``, commit
f4c27bb; the lane's calls are unchanged). On run 15's tree the same repair
then reached the same hold margin with the same 2,962 cells, left the
shared D pin on its own AO32 gate, and the global routes read +36.5 ps of
setup in place of +7.8 ps (the trial's hold slack at that pin was +23.0 ps
at FF against +21.9 ps with the cell). The top's setup at SS is +39.6 ps at sign-off (recorded
+52.1 ps, bar 20 ps), on the path from ``dma_pld_tready`` to the enable of
the skid queue's entry gate:

.. code-block:: text

   slack ps | startpoint | endpoint | units crossed | cells | launch ps | capture ps
   +39.6 | dma_pld_tready | u_builder.u_payload.u_skid_fifo.g_entry[1].g_used.u_gate.u_icg | u_builder.u_payload | 8 | port | 177.6
   +40.9 | dma_pld_tready | u_builder.u_payload.u_skid_fifo.g_entry[0].g_used.u_gate.u_icg | u_builder.u_payload | 8 | port | 177.3

(``tests/timing/worst_paths.py`` on sign-off's func SS setup report.)

Figures
-------

=====================================  ==================  ==================  ==================
figure                                 run 12 (1.1)        run 14 (1.2)        run 17 (1.3)
=====================================  ==================  ==================  ==================
lane setup, SS / hold, FF              +90.5 / +11.1 ps    +91.5 / +9.3 ps     +98.7 / +10.2 ps
top setup, SS / hold, FF               +52.1 / +7.2 ps     +55.1 / +6.9 ps     +39.6 / +6.0 ps
flat setup, SS / hold, FF              +52.9 / +5.8 ps     +55.1 / +2.4 ps     +43.1 / +6.0 ps
flat hold across the lane edge, FF     +22.6 ps            +25.6 ps            +23.9 ps
hold buffers, lane / top               229 / 2,404         473 / 2,939         238 / 2,962
top clock latency / skew / port skew   360 / 24 / 11 ps    379 / 21 / 10 ps    364 / 28 / 12 ps
flat insertion at SS, skew             323 to 401, 27 ps   338 to 419, 29 ps   317 to 402, 34 ps
lane / top cell area                   2,450 / 11,593 um2  2,465 / 11,564 um2  2,466 / 11,611 um2
views read-back, top / lane            not run             -14.9 to +0.8 /     -15.0 to +1.7 /
                                                           -0.6 to +0.3 ps     -5.6 to +0.3 ps
flat IR, specification basis, peak     1.55 / 1.66%        1.55 / 1.66%        1.55 / 1.66%
=====================================  ==================  ==================  ==================

Every own step passed: views read-back, the final-netlist checks (four-state
reset, scan flush of 4 lane and 24 top chains, the BIST sweep of 45 runs, Vt
mix with SLVT at 2.6% and 3.5%, lane utilization 54.1% at the start of
placement), hold buffers, flat timing in all six sessions, lane power and
flat IR (top 1.55% and 1.66% at peak, 2.12% and 2.26% at 1.25 times with
each lane's own drop, specification basis). Sign-off's ``ir`` reads the top
at 1.00% and 1.04% and the lane at 0.354% and 0.282%; the power of record is
191.0 mW on the specification's basis and 431.5 mW on sign-off's.

DRC (H1)
--------

The cause of release 1.1's M2 marker is in run 15's record: sign-off's
window cut at x = 434.900 um kept two via pads whose wires end 2 nm short
of it, and a query of every M2 shape of releases 1.1 and 1.2 found no lone
pad in the layouts. The flow is unchanged at that spot. Sign-off's ``drc`` ran on the release's own draw of each level
and on further seeds (``signoff run signoff/LEVEL.toml --only drc --seed N``,
each with its own ``--out``): eight further draws of the top and
sixteen of the lane. The lane's seeds 1 to 8 ran on run 15's development build,
whose lane DEF equals this release's; ``tests/metrics/drc_draws.py`` found
one layout (final DEF sha256 ``dea2a23f61383970`` for the top,
``4d34a569beb86133`` for the lane) across every draw of a level. Every
draw passed with no marker outside the stock classes:

=====  ==============================  =================  ===================  ==========
level  draws (seeds)                   windows each       covered together     violations
=====  ==============================  =================  ===================  ==========
lane   run 17, 1 to 16                 36 of 110          93 (84.5%)           0
top    run 17, 1 to 8                  158 of 790         376 (47.6%)          0
=====  ==============================  =================  ===================  ==========

Stock markers, the classes that every routed stock block breaks too, summed
over the draws (a window drawn twice counts twice):

==================  ===========  ===========
rule                lane (17)    top (9)
==================  ===========  ===========
GATE.S.1                    495          550
LIG.LISD.S.7             10,954        4,500
LIG.S.4-5                37,925      105,998
LIG.SDT.S.8                   0          103
M1.S.2                   37,878      105,332
M4.S.3                      776        1,950
M4.S.4                      594        1,305
M4.S.5                   15,941       34,619
M5.S.5                    5,142       10,387
M8.S.6                        0        1,503
M8.S.8                        0          756
M9.S.6                        0        7,087
M9.S.8                        0          400
V0.S.1                    2,950        3,182
V1.S.4                      107          647
V2.M3.AUX.2              72,933      190,088
V4.M5.AUX.2             166,577      457,279
V5.M6.AUX.2             113,037      228,099
V6.M7.AUX.2                   0      195,692
V7.M8.AUX.2                   0    2,353,521
==================  ===========  ===========

Sign-off judges only the markers that touch a drawn window. In the margins
outside them, four top draws (seeds 4, 5, 7 and 8) held one more M2.S.2 and
M2.S.6 pair, at (434.875, 47.376; 434.903, 47.394), on the same cut edge
x = 434.900 um. The full stream there holds two M2 wires on adjacent tracks,
18 nm apart, that end at 434.898 um in a VIA23 each, whose 28 nm pads reach
434.903 um; merged, they are wires of 725 and 131 nm, which the rules allow.
The cut keeps the pads and drops the wires, as in run 15's record: it is
the window cut, not the layout. No lane draw held an M2
marker.

The windows are not drawn evenly: 9 draws of 158 windows cover
47.6% of the top's windows, where independent even draws would cover
87%, and 17 draws of 36 cover 84.5% of the lane's, against
100%. The rest of each die has not been drawn.

Hold repair (H2)
----------------

The lane is as in run 15: 238 hold buffers, 4 of them on its inputs, whose
first cells are sized in place again (run 15's record gives the groups of
releases 1.1, 1.2 and 1.3). The top's groups by repaired path are run 15's,
since the setup fix changed which cells hold repair sized and not how many
buffers it added: inputs 1,135, register to register 1,189, scan links 580,
output ports 57, from the lanes' pins 1 (release 1.1: 1,156, 628, 599, 21
and 0).

``make hold-arrivals`` (``tests/metrics/hold_arrivals.tcl`` and
``hold_arrivals.py``, new) takes the worst hold path through each of the
top's hold buffers at FF, with the fast corner alone loaded and the views'
fast parasitics, and groups the buffers by the registers that they join.
Beside release 1.1's layout (run 12's build, read with today's
constraints), the groups that moved most:

=====================================  =====================================  ===  =======  ===============  ===============
start                                  end                                    pin  buffers  launch, capture  1.1: buffers,
                                                                                   (1.3)    ps (1.3)         launch, capture
=====================================  =====================================  ===  =======  ===============  ===============
port ``rx_tdata``                      ``u_walker``                           D    992      port, 211.8      982, port, 208.1
``u_skid_fifo`` entries                ``u_skid_fifo`` head                   D    449      207.7, 215.7     7, 211.6, 215.2
``u_walker.u_header``                  ``u_walker.u_summary``                 D    210      209.4, 213.0     365, 208.1, 212.1
``u_distributor``                      ``u_distributor``                      D    200      211.5, 207.6     16, 206.4, 214.6
``u_walker.u_summary``                 ``u_distributor``                      D    141      210.0, 211.5     119, 212.0, 205.1
``u_staging`` read words               ``u_skid_fifo``                        D    111      212.0, 216.9     79, 212.9, 215.0
``u_link_west`` queues                 ``u_link_west`` queues                 SI   55       212.5, 214.6     16, 208.9, 210.4
``u_ctrl_core``                        ``u_ctrl_core``                        D    35       214.4, 216.4     4, 210.2, 215.2
=====================================  =====================================  ===  =======  ===============  ===============

(medians of the clock arrivals at the launching and capturing registers;
``u_skid_fifo`` is ``u_builder.u_payload.u_skid_fifo``.)

Two groups carry most of the rise of 558:

- **The skid queue's head, 442 more.** The skid queue behind the payload
  read is a flop FIFO of two stored entries and a head register, each
  552 bits wide behind its own clock gate. The head takes an entry's word
  through a mux, a short path. In release 1.1 the three gated branches were
  clocked within 0.3 ps of each other at FF (route parasitics); in this
  layout the head's is 5 to 6 ps later than the entries' (214.7 against
  208.3 and 209.6 ps, the mean register at 210.2 ps), so each bit of the
  entry-to-head path needs a delay cell. The tree builder balanced the
  head's shallower gated subtree (three levels against four) with one
  more buffer ahead of its gate: ``clkbuf_leaf_5_core_clk``, a BUFx12 with a
  fanout of one, which brings the gate's clock pin in at 229.3 ps against
  203.0 and 203.4 ps for the entries' gates at SS. It overshoots by about
  6 ps. The head is the latest register of the top after the tree.
- **The distributor's record mux, 184 more.** 187 of the 200 are on
  ``frame`` to ``half_data``, a 2-to-1 mux of the record's halves between
  two registers of one unit. Their capture is 4 ps earlier than the
  launch, so skew does not make them: the buffers pad the mux path to the
  repair's margin (10 ps after the tree, 12 ps on the global routes). That
  release 1.1 needed none points at a shorter placement of the two
  registers, which was not measured.

The walker's input groups stay at about 1,130 buffers, since the locked
budgets give the receive inputs a least delay of 0 at the mean clock
arrival. The worst flat hold paths at FF are inside the counter block and
at the payload outputs:

.. code-block:: text

   slack ps | startpoint | endpoint | units crossed | cells | launch ps | capture ps
   +6.0 | u_ctrl_core.counters[2][2]$_DFFE_PP_ | u_ctrl_core.snap_counters[65]$_DFFE_PP_ | u_ctrl_core | 1 | 208.6 | 247.6
   +8.0 | u_ctrl_core.counters[1][10]$_DFFE_PP_ | u_ctrl_core.snap_counters[42]$_DFFE_PP_ | u_ctrl_core | 1 | 210.9 | 250.6
   +9.0 | ahb_hwrite | u_ctrl_fab.data_write$_DFFE_PP_ | u_ctrl_fab | 2 | port | 127.6
   +9.1 | u_builder.u_payload.dma_pld_tdata[338]$_DFF_P_ | dma_pld_tdata[338] | u_builder.u_payload | 1 | 209.9 | port

(``tests/timing/worst_paths.py --ps`` on the flat check's func FF hold
report.) The first two are scan links from a counter to the snapshot
register beside it, whose gated branch is clocked 39 ps later; each already
has a delay cell, and the margin left is that of the repair's estimate less
what extraction and the views add. Flat hold at FF, +6.0 ps, is above
release 1.1's +5.8 ps.

A trial on this layout's placement with ``repair_clock_tree`` after the tree
(laypnr's own command, which evens out a standing tree by rounds) took
2,853 hold buffers to the global routes, 109 fewer, with setup at
+54.4 ps there; the skew of ``core_clk`` moved only from 47.0 to 46.1 ps at
that stage, and the head's branch stayed the latest. It was not taken into
the flow, and the trial's scripts are not kept. The fix at the cause is to end the head gate's extra buffer or
to match the entries' branches to it; release 1.4 is a change in metal
alone on this layout, so it would come with the next base layout.

Spare cells (H5)
----------------

As in run 15: 11 groups of 13 cells in the lane (143 cells) and 54 at the
top (702), 1.0% of each level's placed cells, with inputs and the flops'
clocks tied low and outputs open; the table by unit is in run 15's record.
Sign-off's ``equiv``, ``rtl``, ``structure``, ``lvs`` and ``gatesim``, the
scan flush, the X check and the lane's utilization at the start of placement
(54.1%) passed in run 17.

Hand-off provenance (H3) and CI (H4)
------------------------------------

The flow writes its pictures under ``build/LEVEL/img`` and ``make pictures``
copies them into ``runs/img``. Run 17's MANIFEST opens with ``# hand-off of
80cf1c0cd95f4653c30f6c83119a3a4282bd3c4d, without local changes``, and
``git status`` in its clone was clean after the run. The pictures in
``runs/img`` were then copied from that clone with ``make pictures``.

CI alone on the machine: ``.ci/run`` on a clean clone of commit f12cfcb,
with an empty HOME and nothing else running, passed its eight steps in
9 min 14 s (``make ci``; 9 min 22 s with the package step). The longest
steps were the top bench (554 s) and the lane bench (388 s), which run
beside the lane's flow through placement (27 s), its equivalence (11 s),
floorplan check (16 s) and early sign-off (103 s), and the top's synthesis
(22 s) and early sign-off (144 s). The landing CI of that commit took
585 s.

Not checked, and open
---------------------

- The top's hold buffers stay at 2,962 against release 1.1's 2,404: 442 more
  at the skid queue's head, from a tree buffer ahead of its gate, and 184
  more on the distributor's record mux, whose cause was not measured.
- Sign-off's ``drc`` has covered 47.6% of the top's windows over nine
  draws and 84.5% of the lane's over seventeen; the rest has not been drawn.
- The M2 queries of run 15's diagnosis are not in the repository.
- The top's ``make mirid_rsc-eq-place`` could not run at this commit. The
  commits after it (d4e0710, 8c8c7a3) mend the wrapper's port removal and
  name the top's resets; on the development build it then ran and ended
  inconclusive after its 1,800 s budget, with no relation found between
  the registers. Neither CI nor ``make signoff`` uses it; sign-off's
  ``equiv`` and ``rtl`` prove the top's final netlist.
- Carried over: sign-off-basis flat IR over 2%, M8 and M9 stock spacing
  classes, no right-sizing after the freeze, the lane's tick-wrap mutant,
  the receive inputs' hold cells, and no EM or dynamic drop analysis.
