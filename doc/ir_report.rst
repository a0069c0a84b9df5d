IR drop at 1.25 times peak power
================================

Mirid-RSC has one supply, 0.70 V at the typical corner, on VDD and VSS. The
top feeds it from the bump array over M9 and M8 down to the M6 supply pins of
its four lanes, and each lane carries it on to its cells and its nine
register files. The limit is 3% static drop on each rail at 1.25 times the
peak power, from the bump to the cell. The floorplan document (IR budget)
splits it between the levels, 2.0% for the top and 0.4% for a lane at peak,
so 2.5% and 0.5% at 1.25 times. Every figure here is from run 17, on its final
layouts, at the typical corner, unless it names release 1.0 (run 10) or
release 1.1 (run 12).

Sign-off's ``ir`` check joins each hardened lane into one node, so it never
sees the current that a lane's cells draw along its length cross the top's
straps. The project's own check, ``make flat-ir``, places each lane's grid,
cells and register-file pins into the top's grid and stands in for that part
of the top's drop. Its verdict is on the specification's power.

Peak workload
-------------

The specification does not name a peak workload in so many words. We take
the case that its throughput and staging sections size the engine for:
minimum tunneled segments (160 bytes, three beats) at line rate from many
flows spread over all four lanes, every segment merged into its flow's open
group, and one staging bank written while the other is read in every cycle.
The ring's banks are interleaved by beat address bit 0 and the write and read
addresses both advance by one. A beat that finds its bank being read waits a
cycle in the write holding register, and the two then alternate banks
(interface specification, Staging ring).

The top testbench's workload run (``+test=workload``) makes this case. It
sends 3,000 segments of 4 payload bytes from 64 flows, 16 in each lane, back
to back, so the walker takes one beat every cycle (1,000 beats per 1,000
cycles, 20% over the line rate of 833). Every segment after a flow's first
appends to that flow's group, and the 64 groups close only at the final
flush. Each lane takes one record every 12 cycles, where the lane's own bench
gives it one every 2 cycles.

We ran this workload on the final netlists of both levels and sampled the
eight staging SRAMs' enables just before each rising edge of ``core_clk``,
over the window that the bench measures its rate on (after 40 segments of
warm-up, up to the last beat received).

===========================================  ======  ========
cycles of the window (229.5 to 9,108.5 ns)    8,878
a bank written (``ce_in`` and ``we_in``)      8,878   100%
a bank read (``ce_in`` without ``we_in``)     8,878   100%
one bank written and the other read          8,878   100%
one bank both written and read                0       0%
===========================================  ======  ========

The four SRAMs of a bank agreed in every cycle.

Power at peak
-------------

Power is at the typical corner, from each level's final netlist with its
typical parasitics. Sign-off computes it for each level on that level's own
bench, and the top counts each lane with the lane's own run. The lane's
figures under the top's workload come from ``tests/power/lane_power.py``:
each lane's instance dumped from the gate-level run above, over the same
window, and read into sta with the lane's netlist, parasitics and functional
constraints. The clock is the tree of buffers, inverters and clock gates from
``core_clk``, which is also what sign-off counts as clock power.

Each lane under the top's workload, and the figure that sign-off counts for
every lane (its own run), in mW:

=========  ========  =========  =======  =====  =====  ==============  ============
lane       internal  switching  leakage  total  clock  register files  with limits
=========  ========  =========  =======  =====  =====  ==============  ============
u_lane0    49.77     3.41       1.17     54.35  0.80   52.00           81.35
u_lane1    49.77     3.40       1.17     54.35  0.80   52.00           81.35
u_lane2    49.78     3.42       1.17     54.37  0.80   52.00           81.37
u_lane3    49.77     3.41       1.17     54.35  0.80   52.00           81.35
own run    52.05     3.55       1.17     56.77  1.36   50.29           83.77
=========  ========  =========  =======  =====  =====  ==============  ============

The register files draw 96% of a lane under the top's workload. Their Liberty
power is mostly clock-pin energy, which is paid whether or not a file is
enabled, so the lane's six times lighter load at the top saves only the
logic and clock power: 2.4 mW a lane against 6.5 mW in its own run. A lane at
the top's peak counts 81.4 mW with the limits' power added, 2.9% below the
83.8 mW that sign-off takes.

The SRAM models' Liberty power and the specification's figures for the
memories (``[power] macro_mw`` in the limits) are of the same order, and
sign-off adds the figure on top of Liberty's.

======================  =====  ===================  ===================  =====================
memory                  count  Liberty, each        specification, each  sign-off counts, each
======================  =====  ===================  ===================  =====================
``fakeregfile_128x64``  36     5.79 (own run 5.59)  3.0                  8.59 (own run)
``fakeram_256x128``     8      2.86                 6.0                  8.86
======================  =====  ===================  ===================  =====================

The whole block at peak, by level and kind, in mW. The first row is Liberty
alone, the second puts the specification's figures in place of the
memories' Liberty power, the third is sign-off's way (Liberty and the figure)
with the lanes at the top's peak, and the last is what sign-off analyzed for
the top's IR drop.

==================================================  =========  ==========  ===========  ======  =====
basis                                               top logic  top clock   staging      lanes   total
==================================================  =========  ==========  ===========  ======  =====
Liberty, top's workload                             21.19      4.39        22.90        217.4   265.9
specification's memory figures                      21.19      4.39        48.00        117.4   191.0
Liberty and figures, lanes at the top's workload    21.19      4.39        70.90        325.4   421.9
sign-off, lanes at their own run                    21.19      4.39        70.90        335.1   431.5
==================================================  =========  ==========  ===========  ======  =====

The top's logic, clock and staging figures are sign-off's, from the top's own
run of the same workload on its final netlist. The second row is the
specification's basis, which the drop below takes as its record, and the
last row sign-off's, which its ``ir`` check analyzed.

Power basis
-----------

The specification gives each memory's power for IR analysis as a figure,
3 mW for a 128x64 register file and 6 mW for a 256x128 SRAM, which the limits
hold as ``[power] macro_mw``. The memory models here are stand-ins whose
Liberty power is mostly clock-pin energy, so we take the specification's
basis as the figure of record:
each memory at its figure in place of its Liberty power, and the logic and
clock of both levels at the top's peak workload, with each lane as ``make
lane-power`` measures it. That is 191.0 mW for the block, 29.4 mW a lane.

Sign-off adds the limits' ``[power] macro_mw`` to Liberty instead, and counts
each lane with its own bench, whose load is six times heavier than the top's.
Its 432 mW is kept beside the record as an upper bound: it counts every
memory at its Liberty power and the figure together, and every lane at a
workload the lane never sees at the top.

Models
------

Three analyses of the top's grid are given. All take the kit's sheet and via
resistances and feed each rail at the same points on M9, five on each strap
under a bump's 16 um pad (1,035 a rail).

- Sign-off's ``ir`` check joins each lane into one node, tied through 1 mOhm
  to each of its pin shapes, so a lane conducts like an ideal wire and draws
  its current where the top's grid is strongest. The lane's own check solves
  the lane fed at its pins.
- ``make flat-ir`` (``tests/power/flat_ir.py``) reads both final DEFs and
  places each lane's supply wires, cells and register-file pins into the
  top's grid. Every cell draws its current on its rail, every memory over its
  pins, and each rail is solved as one network. The top's part is the worst
  drop at the lanes' pins and the top's cells, and each lane's own drop is
  solved with the lane fed where the top's vias land on its pins. The same
  check also solves the network with each lane joined into one node, as
  sign-off does, which it calls the joined model.
- The floorplan estimate (``flow/mirid_rsc/ir.tcl``) draws each lane's
  current at its pin pieces after a quick placement, on sign-off's power. It
  stays in the flow as a warning.

Static drop
-----------

Drop at peak in percent of 0.70 V. The flat model's top part runs from the
bumps to the lanes' pins and the top's cells, and its "bump to cell" figure
is the worst drop at any cell with the lanes in place. The sum adds each
lane's own worst drop to the top's part, as the shared budget does.

=====================================  =============  ======  ======  ==============
figure                                 basis          VDD     VSS     limit at peak
=====================================  =============  ======  ======  ==============
top, flat: bumps to lane pins and top  specification  1.55    1.66    2.0
lane's own, flat                       specification  0.15    0.15    0.4
sum                                    specification  1.70    1.81    2.4
bump to cell, flat                     specification  1.66    1.72    2.4
top, joined model                      specification  0.95    0.98
top, flat                              sign-off       4.30    4.63
lane's own, flat                       sign-off       0.43    0.39
bump to cell, flat                     sign-off       4.61    4.80
top, joined model                      sign-off       1.15    1.20
top, sign-off ``ir``                   sign-off       1.00    1.04
lane, sign-off ``ir``                  sign-off       0.354   0.282   0.4
=====================================  =============  ======  ======  ==============

At 1.25 times peak every drop is 1.25 times as large, since the network is
linear and its only sources are the currents (a lane rerun at 1.25 times its
power read a ratio of 1.250). On the specification's basis the sum is then
2.12% on VDD and 2.26% on VSS, and bump to cell 2.07% and 2.16%, against 3%.
``make flat-ir`` passes on both rails. On sign-off's basis the flat sum at
1.25 times is 5.9% and 6.3%, over the limit, and sign-off's own check passes.

The flat top part is 3.7 times the joined model's on sign-off's basis and
1.6 times on the specification's. A lane's M6 pins carry current lengthwise at about 7
ohm a square, against 0.9 for the top's M8 now, so a lane cannot conduct like
the ideal node that sign-off takes, and the flat model is the better one.

Where the drop is
-----------------

The worst lane cell on each rail is a register file at a corner of the strip:
``u_lane2/g_context[3]`` at the east end (772.2, 54.4) on VDD and
``u_lane1/g_context[3]`` at the west end (1.4, 1.8) on VSS. The east end lies
54 um past the outermost VDD bump (727.6, 23.9) and the west end 53 um before
the first VSS bump (53.5, 73.9), and the lanes draw most of the current
there. The flat check splits that cell's drop along its current's path, by
the nearest node of each level, on the specification's basis (percent at
peak):

============================================  ==========  ==========  ==========  ==========
part                                          VDD run 10  VDD run 17  VSS run 10  VSS run 17
============================================  ==========  ==========  ==========  ==========
bump, M9 and vias to M8 under the pad         0.23        0.04        0.18        0.04
M8 and M9 along the strip                     2.26        1.48        2.40        1.56
M7 and vias down to the lane's pin            0.06        0.01        0.03        0.01
lane's M6 pin along its length                0.02        0.00        0.05        0.00
lane's grid to the cell                       0.13        0.13        0.10        0.12
bump to cell                                  2.70        1.66        2.75        1.72
============================================  ==========  ==========  ==========  ==========

Nearly all of it is in M8 and M9, spreading out from the bumps and running
lengthwise to the strip's ends, so release 1.1 changed the grid there
(floorplan document, Power grid):

- M8 and M9 straps of 0.48 um at a pair pitch of 1.12 um. Straps under
  0.5 um need only the narrow spacing, so each rail covers 43% of both layers
  against 31% with the 1.6 um straps, whose width asks 1 um between them.
- M7 at 1.36 um over the lanes, tied to every piece of their pins and up to
  M8. It carries the lanes' current north and south from the bump rows and
  took the lanes' part down to 0.01%.
- Each pad feeds every strap wholly under it at five heights over its middle
  13 um, where release 1.0 took three points on three straps.

Global route ends with no overflow, M7 at 14.6% of its tracks (the lanes'
M7 straps took 45% of the layer's tracks, which the top's signals hardly
used), and timing moved by a few picoseconds (run 12). Run 17 repeats
the split within 0.01%. The picture shows both
rails' drop over M1 to M6 on the specification's basis, VDD above and VSS
below, from blue (none) to red (2.0%):

.. image:: ../runs/img/mirid_rsc_ir.png

On sign-off's basis the top reads 4.3% and 4.6%. What limits it is the
bump array, which puts one bump of a rail every 100 um along each row and
the outermost one 53 um from an end, with each lane pair drawing 120 mA at
sign-off's power, and M8 and M9 at the density the spacing rules allow. No
change of the grid alone brings that basis within 2%.

Worst points
------------

=====  ====  =============  =====================================================================
level  rail  basis          worst point (um)
=====  ====  =============  =====================================================================
top    VDD   specification  lane 2's pin at (777.8, 80.7), 1.55%; top cell ``clkbuf_0_fab_clk`` at
                            (1.3, 50.5), in the channel between lanes 0 and 1, 0.97%
top    VSS   specification  lane 1's pin at (4.1, 3.8), 1.66%; top cell ``port_buf22324`` at
                            (1.3, 50.2), beside it, 1.38%
lane   VDD   specification  ``u_lane0/g_context[3]`` at (1.4, 54.4), 0.15%
lane   VSS   specification  ``u_lane3/clkbuf_leaf_32_core_clk`` at (659.9, 33.4), 0.15%
=====  ====  =============  =====================================================================

Not analyzed
------------

- Current density and electromigration on the straps and vias. Sign-off
  writes every segment's current to ``build/signoff/LEVEL/ir/NET.current.csv``
  and judges none of it.
- Dynamic drop. Every figure is static, from average power, and the
  activity came from simulations without cell delays, so glitch power is
  left out too.
- The SRAMs' power. Both memory models have a typical Liberty view only, so
  their power does not follow the corner, and their current is drawn at
  their pins as one static figure. The specification's per-macro figures
  stand in for the real macros' power, which is not known.
- The pad and its stack above M9. Both models feed M9 at points under the
  pad, so the bump's own resistance is not counted. In the flat model a
  cell's current reaches its rail between the two nearest strap crossings,
  and a memory's is spread evenly over the grid's vias on its pins.

Reproducing
-----------

The lanes' power and the staging figures come from ``make lane-power``
(``tests/power/lane_power.py``, about 5 minutes), which also writes each
lane's instance power for the flat check. ``make flat-ir`` then takes about
two minutes and writes ``build/checks/ir/summary.txt``, ``flat_ir.json`` and
the picture ``drop.png``, which is copied to ``runs/img/mirid_rsc_ir.png``.
It needs Python with NumPy and SciPy. Both follow a whole sign-off run of
both levels, since they read sign-off's instance power.
The power and sign-off's drop of each level are from
``build/signoff/LEVEL/report.json``, ``power/instances.tsv`` and
``ir/NET.voltage.csv``.
