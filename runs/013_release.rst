Run 15: release 1.3 candidate, spare cells, hold at its cause and further DRC draws
===================================================================================

Run 15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
clone of commit 7305e6a and an empty build folder, with the sign-off command
at version 1.6d and the RTL frozen at bb53576. Beside it, sign-off's ``drc``
check ran on further draws of windows (``--seed``) on a development build of
the same commit with the same thread count, whose final DEF of each level
equals the release run's (``tests/metrics/drc_draws.py`` compares them).
Release 1.2's figures are run 14's, release 1.1's run 12's.

Result
------

The lane passed: SIGNOFF PASS with 29 checks, setup +98.7 ps at SS and hold
+10.2 ps at FF. The top failed one check, ``record``, and so gave SIGNOFF
FAIL with 29 checks passed:

.. code-block:: text

   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.017457, recorded as 0.052083 (within 0.02)
   SIGNOFF FAIL mirid_rsc (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt

Every timing check of the top passed, with +17.5 ps of setup at SS and
+6.6 ps of hold at FF, but setup fell by 34.6 ps against the recorded
+52.1 ps, past sign-off's bar of 2% of the period. The worst path runs from
the input ``dma_dsc_tready`` (budget 500 ps, counted from a register at
387 ps) to ``u_builder.u_payload.dma_pld_tvalid``, whose clock arrives at
339 ps, 48 ps before the mean. Hold repair put a delay cell
(``hold29871``, HB1xp67, 32 ps at SS) on that register's D pin, which every
path into it shares. In run 14 the same path read +59.2 ps with no hold
cell, its register clocked 49 ps before the input's reference then too, and
a trial build of the hold fixes without spare cells read +32 ps through a
hold cell in the same place. The cause is the hold cell on a shared pin, not
the tree. The miss stands in ``signoff/pending`` and
``runs/signoff.csv`` is not written again, because the figure is a
regression to remove, not a new level to record. Release 1.3 is therefore
not signed off, and release 1.2 (run 14, commit 971fd97) stays the last
signed-off release.

The run's summary (``build/signoff/summary.txt``), 15 of 16 steps passed in
135 minutes:

.. code-block:: text

   PASS rsc_lane-signoff   1365 s    FAIL mirid_rsc-signoff   4183 s
   PASS handoff              73 s    PASS views-readback       532 s
   PASS final-checks        531 s    PASS hold-buffers          22 s
   PASS flat-timing         107 s    PASS lane-power           371 s
   PASS flat-ir             117 s    (and lint, equivalence, views, IR
                                      sources, floorplan and RTL checks)
     VIEWS PASS mirid_rsc: 25200 port slacks within 5 ps better and 20 ps worse
     HOLD BUFFERS PASS rsc_lane: 238 of 14432 placed cells (1.6%), within 5%
     HOLD BUFFERS PASS mirid_rsc: 2962 of 71252 placed cells (4.2%), within 5%
     FLAT PASS func FF: setup 227.54 ps, hold 6.65 ps
     FLAT PASS func SS: setup 23.13 ps, hold 32.29 ps
   1 of 16 steps failed, 135 min

Figures against releases 1.1 and 1.2:

=====================================  ==================  ==================  ==================
figure                                 run 12 (1.1)        run 14 (1.2)        run 15
=====================================  ==================  ==================  ==================
lane setup, SS / hold, FF              +90.5 / +11.1 ps    +91.5 / +9.3 ps     +98.7 / +10.2 ps
top setup, SS / hold, FF               +52.1 / +7.2 ps     +55.1 / +6.9 ps     +17.5 / +6.6 ps
flat setup, SS / hold, FF              +52.9 / +5.8 ps     +55.1 / +2.4 ps     +23.1 / +6.7 ps
flat hold across the lane edge, FF     +22.6 ps            +25.6 ps            +24.1 ps
hold buffers, lane / top               229 / 2,404         473 / 2,939         238 / 2,962
top clock latency / skew / port skew   360 / 24 / 11 ps    379 / 21 / 10 ps    364 / 27 / 11 ps
flat insertion at SS, skew             323 to 401, 27 ps   338 to 419, 29 ps   317 to 402, 35 ps
lane / top cell area                   2,450 / 11,593 um2  2,465 / 11,564 um2  2,466 / 11,611 um2
views read-back, top / lane            not run             -14.9 to +0.8 /     -15.2 to +1.8 /
                                                           -0.6 to +0.3 ps     -5.6 to +0.3 ps
flat IR, specification basis, peak     1.55 / 1.66%        1.55 / 1.66%        1.55 / 1.66%
=====================================  ==================  ==================  ==================

Flat hold at FF came back above release 1.1's (+6.7 ps), while flat setup
fell with the top's (+23.1 ps). The worst flat paths of run 15 were not
listed path by path.

The M2 marker of release 1.1 (H1)
---------------------------------

Release 1.1's top showed M2.S.2 and M2.S.6 at 434.9, 71.7 um, in the margin
of a drawn window. The spot is two wires on adjacent M2 tracks over
``u_distributor._06651_`` (AO32x2):

=========================  ============  ==================  ===============
net                        track y (um)  wire x (um)         via at 434.889
=========================  ============  ==================  ===============
``net21030``               71.667        434.772 to 434.898  VIA23 up to M3
``u_distributor._01123_``  71.703        434.736 to 434.898  VIA12 on pin B2
=========================  ============  ==================  ===============

Both vias are the technology LEF's own. Their M2 pad is 28 by 18 nm, 5 nm
past the cut at each end along the track, so each pad reaches 5 nm past its
wire's end, to 434.903 um. In the stream each pad merges with its wire into
one 18 nm rectangle, 131 and 167 nm long, 18 nm apart, which M2.S.1 allows.

Sign-off cuts each window with a margin and keeps whole every shape that
touches the cut. Column 44's cut edge lies at x = 434.900 um, between the
wire ends and the pad ends, so the cut kept both pads and dropped both
wires. The two lone 28 nm pads then break M2.S.2 and M2.S.6, which in the
deck fire only where neither facing edge is 36 nm or longer. Clips of
release 1.1's stream with the deck reproduce this: a 4 by 4 um clip around
the spot has no M2 marker, and a clip whose west edge stands at 434.900 um
gives exactly release 1.1's marker. Sign-off judges only markers that
touch the window itself, so leaving it out was right.

The route's history at the spot is plain: ``route_drc.rpt`` is empty and
``check_wiring`` finds nothing at both levels of both releases, and the
pads are an ordinary pin access and layer change. None of the candidate
causes applies. The via onto the M1 pin is the library's own, its overhang
merges with the wire, and no repair round leaves a lone pad. Queries of
every M2 shape of release 1.1 and 1.2, both levels, found:

===============  ===============  ===================================  ==========================
layout           lone M2 pads     M2 pieces under 18 by 36 nm          flush pad pairs on a cut
===============  ===============  ===================================  ==========================
1.1 top          0 of 450,197     0 of 643,398                         3, the marker among them
1.2 top          0 of 448,223     0 of 642,465                         0
1.1 lane         0 of 111,982     0 of 79,205                          0
1.2 lane         0 of 112,181     0 of 79,194                          1, at 96.97, 17.95 um
===============  ===============  ===================================  ==========================

The router's technology LEF lacks the 25 nm short-edge spacing, but its
minimum area (0.000666 um2, 37 nm of 18 nm wire) makes it patch every pad
that would stand alone, and the shortest M2 piece in the lane is 37 nm. The
flow is left as it was. The queries were written for this diagnosis and are
not kept in the repository; each was seen to report a lone pad planted in a
copy of a DEF.

Further DRC draws
-----------------

Sign-off's ``drc`` ran on run 15's own draw of each level and on further
seeds (``signoff run signoff/LEVEL.toml --only drc --seed N``, each with its
own ``--out``), on the development build whose final DEFs equal run 15's.
Every draw passed with no marker outside the stock classes.
``tests/metrics/drc_draws.py`` counts the windows that the draws cover
together:

=====  ==============================  =================  ===================  ==========
level  draws (seeds)                   windows each       covered together     violations
=====  ==============================  =================  ===================  ==========
lane   run 15, 1 to 8                  36 of 110          84 (76.4%)           0
top    run 15, 1 and 2                 158 of 790         271 (34.3%)          0
=====  ==============================  =================  ===================  ==========

Stock markers, the classes that every routed stock block breaks too, summed
over the draws (a window drawn twice counts twice):

==================  ===========  ==========
rule                lane (9)     top (3)
==================  ===========  ==========
GATE.S.1                    209         176
LIG.LISD.S.7              5,824       2,040
LIG.S.4-5                20,534      35,633
LIG.SDT.S.8                   0          37
M1.S.2                   20,437      35,404
M4.S.3                      414         641
M4.S.4                      312         433
M4.S.5                    8,502      10,843
M5.S.5                    2,699       3,450
M8.S.6                        0         501
M8.S.8                        0         252
M9.S.6                        0       2,423
M9.S.8                        0         137
V0.S.1                    1,574       1,219
V1.S.4                       52         223
V2.M3.AUX.2              39,339      62,773
V4.M5.AUX.2              88,485     153,670
V5.M6.AUX.2              60,143      76,406
V6.M7.AUX.2                   0      67,594
V7.M8.AUX.2                   0     806,092
==================  ===========  ==========

Only three draws of the top could run beside the release run: a top draw
takes about 100 minutes on two cores, against 35 for a lane draw on one,
so the five further top draws that we aimed at were cut to two, and 66% of
the top's windows have not been drawn. The margins of the drawn windows
held one M2.S.2 and M2.S.6 pair, in the top's seed 2 at (434.875, 7.614;
434.903, 7.632), a 28 by 18 nm pad on the same cut edge x = 434.900 um as
release 1.1's marker. Sign-off did not count it, and the full stream at
that spot was not queried.

Hold repair (H2)
----------------

``tests/metrics/hold_buffers.py`` now groups each hold buffer by the path
that it repairs (final layouts):

======  ==========================  =========  =========  =========
level   path                        1.1        1.2        1.3
======  ==========================  =========  =========  =========
lane    inputs                      6          244        4     
lane    register to register        16         18         21    
lane    scan links                  80         83         82    
lane    to register files           127        128        131   
lane    all                         229        473        238    
top     receive and other inputs    1,156      1,200      1,135 
top     top to lane pins            0          0          0     
top     lane pins to top            0          0          1       
top     register to register        628        1,012      1,189 
top     scan links                  599        724        580   
top     rest (output ports)         21         3          57      
top     all                         2,404      2,939      2,962  
======  ==========================  =========  =========  =========

**Lane.** In release 1.1, hold repair in the tree stage sized 150 of the
input buffers to HB1 or HB2 delay cells where they stood (94 and 44 on
``meta_data`` alone). Release 1.2 put each input's first cell at its pin and
kept it whole from the tree on, so the same repair could no longer size it
and put a delay cell behind it, for example ``meta_data[440] -> port_buf2404
-> hold3625 -> u_meta_queue.port_data[440]``: 224 on ``meta_data``, 14 on
``cfg_cap_segs`` and 6 on ``scan_in``. The first cells are now freed for
each hold repair alone, and the 533 registers behind the link inputs get
the route stage's 12 ps in the tree stage, so that their first cells are
sized once, in place (commit 77a82c0). The cells stay at their pins, and the
largest input port net is 0.97 fF in sign-off's FF parasitics (1.44 fF in
release 1.2, 19.6 fF in 1.1).

**Top.** The top's placement was the same in releases 1.1 and 1.2; only the
lanes' views changed, their insertion delay at SS by about 3 ps. From them
the tree builder made another top tree, with its root buffer 45 um from the
``core_clk`` port, which moved the top's registers about 12 ps later
(sign-off latency 360 to 379 ps). The worst flat hold paths at FF of
release 1.2 were the payload outputs, launched from the ``u_payload``
registers behind their clock gate at about 211 ps in both releases and
captured at the output ports' reference register, which moved 3.5 ps later
with the mean arrival:

================================  ======================  ======  ======  =======  =====
start                             end                     launch  data    capture  slack
================================  ======================  ======  ======  =======  =====
``u_payload.dma_pld_tkeep[5]``    ``dma_pld_tkeep[5]``    211.06  255.22  246.92   +2.42
``u_payload.dma_pld_tdata[246]``  ``dma_pld_tdata[246]``  211.39  255.70  246.92   +2.90
``u_payload.dma_pld_tdata[243]``  ``dma_pld_tdata[243]``  211.87  256.24  246.92   +3.44
================================  ======================  ======  ======  =======  =====

(ps at FF, release 1.2; capture includes -4.12 ps of common path. In release
1.1 the worst was ``dma_pld_tdata[243]``, launched at 210.43 ps, +5.78 ps.)
The new tree also moved hold repair between units: buffers ahead of
``u_builder`` registers rose from 121 to 883 and of its scan inputs from 318
to 429.

With the spare cells in place the top's tree changed again, and the
top's hold buffers stayed at 2,962 (4.2% of its placed cells), above
release 1.1's 2,404. The lanes' pins were clocked within 1.5 ps of each
other (161.4 to 162.9 ps), so the lane delay of commit ad4995f did not act.
The buffers ahead of each unit's registers (input, register, scan and
output paths together, from the final DEFs) show where the count moved:

====================  =====  =====  =====
endpoint unit         1.1    1.2    1.3
====================  =====  =====  =====
``u_walker``          1,522  1,226  1,376
``u_builder``         121    883    570
``u_builder`` scan    318    429    280
``u_distributor``     136    92     342
other units           5      12     37
other scan inputs     284    295    302
output ports          21     3      57
====================  =====  =====  =====

A buffer that reaches registers of several units counts in each.

The walker's are the receive inputs, whose locked budgets have a least
delay of 0 at the mean clock arrival. The builder's and distributor's
counts change with each new top tree (release 1.2's came from a 3 ps change
in the lanes' views, release 1.3's from the spares' effect on placement),
which points at the balance of their gated branches against the registers
that feed them. That was not followed path by path. A trial build of the
hold fixes without spares took 2,271 at the top, with the lane delay
acting, and flat hold at FF of +7.65 ps; with spares the same flow takes
2,962. The top's hold count is not brought to its cause, and it is open.

Spare cells (H5)
----------------

``flow/lib/spares.tcl`` runs after global placement at both levels. It
splits the core into bins of 12 rows square, takes each unit's cells from
the global placement, and puts one group into the nearest bin that keeps
three times a group's area free, away from macros and blockages. A group
holds 13 RVT cells: two NAND2x1, two NOR2x1, two INVx1, AOI21x1, OAI21x1,
AO22x1 (with an inverter on the select it stands in for the 2-to-1 mux that
the kit lacks), BUFx2, DFFHQNx1, TIELOx1 and TIEHIx1. Every input, the
flop's D and clock included, is tied to the group's TIELO, outputs and the
TIEHI are left open, and every spare but the flop and every tie net is kept
from repair. The flops are left free because the tree builder stops on a
fixed flop, and their clock pins are tied low, so no tree reaches them. The
scan stitch takes only the swapped scan flops, so no spare is on a chain.

=========  =========================================  ======  =====  ======
level      unit                                       groups  cells  um2
=========  =========================================  ======  =====  ======
lane       ``u_merger``                               5       65     6.3
lane       ``u_aging``                                3       39     3.8
lane       ``u_meta_queue``, ``u_verdict_out``,       3       39     3.8
           ``u_bist``, one each
lane       all                                        11      143    13.8
top        ``u_ctrl_fab`` (AHB registers, ID)         6       78     7.5
top        ``u_ctrl_core`` (counters)                 4       52     5.0
top        ``u_tap``                                  4       52     5.0
top        ``u_bist_ctrl``                            2       26     2.5
top        ``u_walker``                               13      169    16.3
top        ``u_builder``                              14      182    17.6
top        ``u_distributor``                          4       52     5.0
top        ``u_link_east``, ``u_link_west``           6       78     7.5
top        ``u_staging``                              1       13     1.3
top        all                                        54      702    67.7
=========  =========================================  ======  =====  ======

That is 1.0% of each level's placed cells, and 1,274 cells on the die with
four lanes. The lane's utilization at the start of placement is 54.1%
(54.0% in release 1.2).

Hand-off provenance (H3) and CI (H4)
------------------------------------

The flow writes its pictures under ``build/LEVEL/img`` and ``make pictures``
copies them into ``runs/img``, so a release run leaves its clone clean.
Run 15's MANIFEST opens with ``# hand-off of 7305e6acf5dd2fc54a1e0cef26cb291e15755925,
without local changes``, and ``git status`` in its clone was clean after
the run.

CI now runs the benches with mutants and coverage, the lane's flow through
placement with its checks and equivalence, the lane's floorplan and scan
check, the top's synthesis and the early sign-off of both levels, four steps
at a time. ``.ci/run`` on a clean clone of 5b1a8ac with an empty HOME passed
all eight steps in 12 min 22 s, while run 15's last steps shared the
machine; the first trial of the new order took 10 min 7 s beside the
development builds of this release. The benches are the longest steps (top
741 s, lane 674 s), and the early sign-off of the top took 254 s. CI was
not measured alone on the machine.

Not checked, and open
---------------------

- The top's ``record`` check fails on setup (+17.5 ps against +52.1 ps
  recorded), so the top is not signed off and release 1.3 is not made.
  The fix is to keep hold repair off the shared D pin of
  ``dma_pld_tvalid`` (or to clock ``u_payload`` nearer the mean), then a new
  release run.
- The top's hold buffers stay at 2,962 against release 1.1's 2,404, and the
  builder's and distributor's share was not traced to its cause.
- Sign-off's ``drc`` covered 34.3% of the top's windows over three draws,
  not the five further draws aimed at; the lane's coverage is in the table.
- The M2 queries of the diagnosis are not in the repository.
- The top's ``make mirid_rsc-eq-place`` cannot run: the equivalence wrapper
  misses ``scan_out`` when it is the last port on its own line, and the top
  needs its resets named. Neither CI nor ``make signoff`` runs it; sign-off's
  ``equiv`` and ``rtl`` prove the top's final netlist.
- CI was measured beside the release run, not alone on the machine.
- Carried over: sign-off-basis flat IR over 2%, M8 and M9 stock spacing
  classes, no right-sizing after the freeze, the lane's tick-wrap mutant,
  the receive inputs' hold cells, and no EM or dynamic drop analysis.
