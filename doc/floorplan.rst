Mirid-RSC floorplan
===================

Mirid-RSC is laid out as a strip eight times longer than it is tall, with the
receive packet buffer along its south edge and the DMA engine along its north
edge. Two copies of the lane partition ``rsc_lane`` are stacked at each end,
and the shared logic and the staging buffer fill the center. Every lane faces
its pins towards the center, so the four lane links are short. The long wires
of the design are the ones that cross the staging macros between the core and
the link blocks.

.. image:: ../runs/img/mirid_rsc_place.png

The scripts are in ``flow/``. ``flow/common.tcl`` reads the kit, the macro
views and the wire estimates, and each level keeps its settings, floorplan,
pins, power grid, placement and grid analysis in ``flow/rsc_lane/`` and
``flow/mirid_rsc/``. Every object is found by query, so the scripts follow the
netlist as long as the instance names of the specification stay. The figures
below come from the first synthesis of the full RTL. Those that rest on the
macros' typical views or on the lane's abstract are estimates.

Lane partition
--------------

Size
~~~~

The lane is sized so that cells, taps and register files fill 54% of its
core at the start of placement, which is how sign-off counts utilization.
The start of placement comes after the scan swap, so the flops count at the
size of their scan twins (``SDFHx1`` is 0.073 um2 larger than ``DFFHQNx1``).

====================  =======  ========
item                  count    um2
====================  =======  ========
logic cells           7,771    745
flops, as scan flops  4,144    1,511
taps and end caps     1,764    51
register files        9        2,528
total                          4,835
core at 54.3%                  8,907
====================  =======  ========

The height is set by the top (see Outline below). With a core of 154 rows
(41.58 um) and one row of margin at each long edge, the lane is 214.65 x
42.12 um, and its core is 214.22 x 41.58 um. A lower lane would make the row
of register files too hard to cross (see Routing across the files), and a
taller one would stretch the whole strip at 8:1.

Register files
~~~~~~~~~~~~~~

The nine ``fakeregfile_128x64`` (8.36 x 33.6 um, every pin on the west edge
on M4) stand in one row at the lane's outer end, flush with the south edge of
the core. They alternate MY and R0, so that each pair faces its pins into one
channel and the last file faces the logic to the east. A file sits at a
multiple of the M4 pitch (0.048 um) in y, or its pins miss the tracks.

========  ========================  ===========  ======
position  instance                  orientation  x (um)
========  ========================  ===========  ======
1         ``g_context[3]``          MY           0.22
2         ``g_key[0]``              R0           19.39
3         ``g_key[1]``              MY           27.76
4         ``g_key[2]``              R0           46.93
5         ``g_key[3]``              MY           55.30
6         ``g_key[4]``              R0           74.47
7         ``g_context[0]``          MY           82.84
8         ``g_context[1]``          R0           102.01
9         ``g_context[2]``          MY           110.38
========  ========================  ===========  ======

Context file 3 is the age store. Only the aging scanner reads it and the
merger writes 16 bits of it, about 48 signals in all against about 200 for
the other files, so it goes to the far end.
The other three context files sit next to the merger, whose wires to them are
the widest in the lane, and the key store sits between.

Each channel between facing files is 10.8 um wide. Rows keep a halo of
1.08 um from every file, which leaves 8.64 um of rows. The files need about
50 ps of hold at every corner, which takes about five ``BUFx2`` at each
input. A file has 80 driven inputs (64 write data bits, two 7-bit addresses
and two enables, with the write mask tied high), so a file needs up to 400
buffers or 29 um2. A soft blockage 2.16 um wide beside each pin edge (73 um2 a
file) keeps global placement out of that strip, while the legalizer and the
later repairs may still use it.

Routing across the files
~~~~~~~~~~~~~~~~~~~~~~~~

The files block M1 to M4, and M5 runs north-south, so only M6 crosses the row
over the files, and M2, M4 and M6 cross in the strip above it. Every signal
of a file that is not served from its own channel crosses all the files
between that channel and the logic, which is about 900 signals at the east
end of the row. Three measures make this routable.

- The strip above the files has no rows but the top three, so that M2 there
  is free of rails and cells (7.2 um, about 460 tracks on M2, M4 and M6). The
  three rows stay because a DEF reader, sign-off among them, takes the
  bounding box of the rows as the core.
- M6 power straps are sparse (see Power grid), which leaves about 450 of the
  525 M6 tracks over a file to signals.
- Context file 3 stands at the far end, and the lane is 42.12 um tall.

With the lane 40.23 um tall and the files in their plain order, 8% of the lane
asked the first global route for more tracks than routing can fill, up to
138% at the east end of the row. With the three measures no gcell edge is left
without free tracks.

Pins
~~~~

Every pin stands on the east edge of the R0 cell, which faces the center in
every copy because the east lanes are placed MY. Each interface gets its own
stretch of the edge, in proportion to its pin count, and the pins use M4 and
M6 at one track apart. The 41.1 um of edge hold 857 M4 and 642 M6 tracks, so
the 708 pins fill less than half of them.

=========  ===========================================  ====  ===========
group      ports                                        pins  y (um)
=========  ===========================================  ====  ===========
test       ``scan_*``, ``test_mode``, ``bist_*``         13    0.5 to 1.3
config     ``cfg_*``                                     49    1.3 to 4.1
verdict    ``vrd_*``                                     162   4.1 to 13.5
clock      ``core_clk``, ``lane_rst_n``                  2     13.5 to 13.6
record     ``meta_*``                                    482   13.6 to 41.6
=========  ===========================================  ====  ===========

The record takes the north two thirds of every lane. In the west pair the
record pins of lane 1 then lie just south of the channel between the lanes
and those of lane 0 near the north edge, so the two record registers of the
link block spread over its full height.

Power grid
~~~~~~~~~~

The lane has its own grid on M1 to M6, and its supply pins are the M6 straps,
on which the top's M7 lands.

=====  ===========================  =========  ==========
layer  use                          width um   pitch um
=====  ===========================  =========  ==========
M1     rails                        0.018      0.54
M2     rails                        0.018      0.54
M5     straps                       0.12       2.16
M5     straps over each file        0.12       1.08
M6     straps and supply pins       0.288      5.4
=====  ===========================  =========  ==========

The pitch is that of a VDD and VSS pair. The dense M5 over the files takes
their current off their M4 pins.

Each M6 pin strap is described by pieces of 10.8 um (140 shapes for VDD and
160 for VSS) rather than by one shape. The top's grid analysis draws a
block's current at the middle of each of its supply pin shapes, so with one
shape a strap each lane drew its 120 mA at one column of vias, and the top
read 12.1% of drop there (run 7). The metal is one strap either way.

Top level
---------

Outline
~~~~~~~

The height comes from two lanes and the channel between them, and the width
is eight times the height. With the lanes at 42.12 um and a channel of 10.8
um, the core needs 352 rows (95.04 um), and a margin of 1.35 um makes the die
97.74 um tall and 781.92 um long. The center between the lanes' inner edges,
less a channel of 10.8 um on each side, is 328.6 um.

The lane height follows from this chain. At a fixed lane area, a lower lane
is longer, and the lanes then take more of the strip. At 40.23 um the core
between the staging pairs would have been 56 um wide, less than the builder
and the walker need, as well as the files being hard to cross. At 42.12 um it
is 106 um.

=======================  ================  ==========
block                    x (um)            width um
=======================  ================  ==========
lanes 0 and 1            1.19 to 215.84    214.65
channel                  215.84 to 226.64  10.8
west link block          226.64 to 251.48  24.84
staging pair 0           251.48 to 294.60  43.13
staging pair 1           294.68 to 337.75  43.07
core                     337.75 to 444.15  106.40
staging pair 2           444.15 to 487.28  43.13
staging pair 3           487.30 to 530.42  43.13
east link block          530.42 to 555.28  24.86
channel                  555.28 to 566.08  10.8
lanes 2 and 3            566.08 to 780.73  214.65
=======================  ================  ==========

Lanes 0 and 2 stand at y = 54.14 um and lanes 1 and 3 at y = 1.54 um, which
leaves 10.49 um between each stacked pair. Their y positions are multiples of
0.192 um, so that their pins on M4 and M6 meet the top's tracks.

The link blocks are sized for the two link registers of their lanes (about
2,500 flops, 1,300 um2 of cells) at about 55%. The channels beside them hold rows,
so the link logic can spread into them.

Staging macros
~~~~~~~~~~~~~~

The eight ``fakeram_256x128`` (16.72 x 84 um) are full-height walls. Pair k
holds beat bits [128k+127:128k] of both banks, bank 0 to the west in MY and
bank 1 to the east in R0, so both face their pins into the 9.69 um channel
between them. The channel holds the read register and mux of the slice, the
BIST compare of its two macros and the hold buffers at 276 inputs. The macros
stand in the middle of the core's height, which leaves 5.5 um above and
below. Those strips have no rows, so they carry only wires (see Crossing).
Repeaters for the crossing therefore stand in the pair channels and in the
link blocks and the core.

Pins
~~~~

===========================================================================================  =====  ======  ==============
ports                                                                                        edge   layers  x or y (um)
===========================================================================================  =====  ======  ==============
``rx_tdata[255:0]``, ``rx_tkeep[31:0]``                                                      south  M5, M7  337.8 to 385.6
``core_clk``, ``core_rst_n``, ``rx_tlast``, ``rx_tvalid``, ``rx_tready``                     south  M5, M7  385.6 to 396.3
``rx_tdata[511:256]``, ``rx_tkeep[63:32]``                                                   south  M5, M7  396.3 to 444.2
``dma_pld_tdata[255:0]``, ``dma_pld_tkeep[31:0]``                                            north  M5, M7  337.8 to 375.0
``dma_dsc_*``, ``dma_pld_tuser``, ``dma_pld_tlast``, ``dma_pld_tvalid``, ``dma_pld_tready``  north  M5, M7  375.0 to 406.9
``dma_pld_tdata[511:256]``, ``dma_pld_tkeep[63:32]``                                         north  M5, M7  406.9 to 444.2
``ahb_*``, ``fab_clk``, ``fab_rst_n``, TAP, ``scan_*``, ``test_mode``                        west   M4, M6  44.2 to 53.6
===========================================================================================  =====  ======  ==============

The low half of the beat goes to pairs 0 and 1 and the high half to pairs 2
and 3, so each half of the receive and payload buses stands on the side of its
pairs. The west pins stand in the channel between lanes 0 and 1, whose wires
lead to the control block and the TAP in the west link block.

Crossing
~~~~~~~~

Over the core-side macro of pair 1 (bank 1 of slice 1) everything between the
core and the west link block crosses, and the same holds for pair 2 on the
east side. The list below is for the west side, from the RTL.

===========================================================  ========================  =====
signals                                                      from, to                  bits
===========================================================  ========================  =====
``west_half_data``, ``west_half_valid``, ``west_half_lane``  distributor to link       242
``west_lane_ready``                                          link to distributor       2
``west_vrd_data``, ``west_vrd_valid``, ``west_vrd_lane``     link to builder           162
``west_vrd_credit``                                          builder to link           2
bank write data of slices 0 and 1 (arriving or held beat)   staging to slices         512
read words of slices 0 and 1                                 slices to builder         256
bank rows, enables and writes, read bank, read gate enable   staging to slices         22
BIST control, address and data, mismatch of four macros      staging BIST              16
``scan_in[15:8]``, ``scan_out[15:8]``                        west edge to lanes 2, 3   16
``scan_en``, ``test_mode``                                   west edge to the east     2
top chains, out and back along their bands                   scan flops                14
``cfg_valid``, ``cfg_addr``, ``cfg_data``                    control to east link      19
counter events                                               core to control           8
BIST run, done and fail                                      BIST control, lanes 2, 3  7
lane reset copies                                            reset synchronizer        3
total                                                                                  1,283
===========================================================  ========================  =====

The cut over the middle of that macro offers 1,312 M6 tracks, less 96 under
the sparse M6 straps, and 381 M2, 286 M4 and 202 M6 tracks in the strips above
and below. The first global route of the placed top (``flow/mirid_rsc/crossing.tcl``)
counts the nets whose guides pass the cut.

=====  ==========  ======  ============  ======
layer  over macro  tracks  beside macro  tracks
=====  ==========  ======  ============  ======
M2     0           0       248           381
M4     0           0       202           286
M6     729         1,216   124           202
=====  ==========  ======  ============  ======

That is 1,234 nets at the west cut and 1,383 at the east cut. Placement puts
part of the builder's payload path and its output registers beside the
pairs, so some read data crosses twice, once as the staging read word and
once as a builder net or a ``dma_pld_tdata`` port net. The global route ends
with 1,875 gcell edges above the adjusted capacity and none without free
tracks, so the crossing fits.

Power grid
~~~~~~~~~~

The supply comes only from bumps in a 50 um staggered array, VDD and VSS
alternating, which gives two rows along the strip at y = 23.87 and 73.87 um,
15 bumps a row and 15 a rail. The south row starts at x = 28.46 um and the
north row 25 um further east (``flow/mirid_rsc/bumps.tcl``).

=====  ========================================  ========  ========
layer  use                                       width um  pitch um
=====  ========================================  ========  ========
M1     rails                                     0.018     0.54
M2     rails                                     0.018     0.54
M5     straps in the center                      0.12      2.16
M5     straps over each staging macro            0.12      1.08
M6     sparse straps                             0.288     10.8
M7     straps over the center and the channels   0.544     5.4
M7     straps over the lanes                     0.544     1.36
M8     straps along the strip                    0.48      1.12
M9     straps under the bumps                    0.48      1.12
=====  ========================================  ========  ========

M8 and M9 carry only power, and the top routes its signals on M2 to M7. Their
straps stay under 0.5 um wide, where the spacing table asks only 0.04 um, so
at 0.08 um apart each rail covers 43% of both layers. Wider straps need 1 um
between them, and the 1.6 um straps of release 1.0 covered only 31% a rail.
The lanes draw most of the block's current, at the strip's two ends,
where the outermost bump of one rail or the other lies more than 50 um from
the edge, so M7 runs at a quarter of the center's pitch over the lanes and
lands on every piece of their M6 pins. That pattern keeps 2.7 um clear of
both ends of a lane, because the router reaches the lane's pins from M7 too.
M6 is sparse over the whole top, since it carries the crossing over the
staging area. The center's cells draw too little current for the longer M5
runs to matter. Vias between M6 and M7, and M7 and M8, have a cut pitch of
0.078 um, and those between M8 and M9 of 0.114 um, to keep the via arrays
inside the V6 to V8 spacing.

IR budget
~~~~~~~~~

The limit is 3% static drop on each rail at 1.25 times the peak power. Drop is
linear in current, so this is 2.4% at the peak. The two levels add, so the
top gets 2.0% (bumps to lane pins and top cells) and each lane 0.4% (its pins
to its cells). The drop is judged at the typical corner, so the budgets are
14.0 mV for the top and 2.8 mV for a lane of the 0.70 V supply.

The power of record is the specification's basis: each memory at the
specification's figure (3 mW a register file, 6 mW a staging SRAM) and the
logic of both levels at the top's peak workload, 191.4 mW in all and
29.4 mW a lane. Sign-off's basis, which adds the figure to each memory's
Liberty power and counts each lane at its own bench, gives 432 mW and is
kept beside it (IR report, Power basis).

Sign-off's analysis joins each lane into one node, so the top's own check
``make flat-ir`` stands in for the lanes' part: it places the lanes' grids,
cells and register-file pins into the top's grid and solves each rail fed
at the bumps. Figures at peak, run 12 (IR report, Static drop):

=====  ====  ======  ==========================  ========================
level  net   budget  flat, specification basis   sign-off's ``ir`` check
=====  ====  ======  ==========================  ========================
top    VDD   2.0%    1.55%                       1.06% (sign-off's basis)
top    VSS   2.0%    1.66%                       1.06% (sign-off's basis)
lane   VDD   0.4%    0.15%                       0.375% (sign-off's basis)
lane   VSS   0.4%    0.17%                       0.288% (sign-off's basis)
=====  ====  ======  ==========================  ========================

The worst points are the lanes' pins at the strip's two ends, beyond the
outermost bump of each rail, and nearly all of their drop runs in M8 and M9
along the strip (IR report, Where the drop is). That is why release 1.1 made
M8 and M9 as dense as their spacing rules allow and put dense M7 over the
lanes. On sign-off's basis the flat top reads 4.3% and 4.6%, which the bump
array and those spacing rules keep over 2%.

The floorplan estimate (``flow/mirid_rsc/ir.tcl``) stays in the flow as a
warning. It spreads the logic power by area after a quick placement, draws
each lane's current at its pin pieces on sign-off's power, and read 2.72%
and 2.68% on the new grid. It also writes the feed points for sign-off's
``power.sources``, five on each M9 strap wholly under a bump's 16 um pad,
which ``make signoff/mirid_rsc.sources.toml`` copies into the configuration.

Placement
---------

Both levels are placed at the slow corner with 5% OCV and the 1.0 GHz clock
of their flow constraints: timing-driven global placement, electrical repair
and detailed placement, with a database after global placement and after
detailed placement.

=========  =============  =======================  ============
level      utilization    WNS before/after stitch  TNS ps
=========  =============  =======================  ============
rsc_lane   54.0%, 55.3%   +46.8 / +40.8            0
mirid_rsc  76.5%, 79.1%   -6.1 / -16.7             not recorded
=========  =============  =======================  ============

These come from run 3 of the run records, with ideal clocks and
estimated wires at the slow corner. Utilization is given at the start and at
the end of placement, and the top's counts the lanes and staging macros.
Synthesis keeps 100 ps of setup margin on ``core_clk`` paths, without which
placement started every path at zero slack. The placement scripts report the
test ports (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) as a path
group of their own. The flow constraints bound them to half the shift period,
and sign-off times them in shift mode at 10 ns.

The top's worst paths after the stitch are in the walker's header capture
(``u_walker.final_header_half``) and the builder's skid queue
(``u_builder.u_payload.u_skid_fifo.head``), both about 16 ps short. The
configuration bus to the east link block, which missed by 29 ps in the first
placement, has a register stage on the way since run 2.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later release can change
logic in metal alone. ``flow/lib/spares.tcl`` places them right after global
placement, from a list of units and group counts in each level's
``place.tcl``. Every group holds the same 13 RVT cells, 1.254 um2 in all:

=================  ===================  =====
cell               kind                 count
=================  ===================  =====
``NAND2x1``        NAND2                2
``NOR2x1``         NOR2                 2
``INVx1``          inverter             2
``AOI21x1``        AND-OR-invert        1
``OAI21x1``        OR-AND-invert        1
``AO22x1``         mux, with one INVx1  1
``BUFx2``          buffer               1
``DFFHQNx1``       flop                 1
``TIELOx1``        tie low              1
``TIEHIx1``        tie high             1
=================  ===================  =====

The kit has no 2-to-1 mux, so an ``AO22x1`` with one of the group's
inverters on the select stands in for it. The kit bars the xp sizes from the
flow, and the spares keep to the same cells as the rest of the layout. Cells
are named ``spare_UNIT_N_KIND`` (for example ``spare_ctrl_fab_2_nor2_1``), and
their tie net ``spare_UNIT_N_low``.

Every input of a group, the flop's D and clock pins included, is tied to the
group's ``TIELOx1``, and every output is left open. The ``TIEHIx1`` is left
open as well, to supply a constant 1 in a change such as a new ID value. The
spares and their tie nets are set dont_touch, so that no repair resizes,
buffers or removes them. The flop is the exception, because the tree builder
stops on a dont_touch flop (ODB-0370). Its clock pin is tied low, so no clock
reaches it and the tree builder never takes it as a sink. It is a plain
``DFFHQNx1`` created after the scan swap, so the stitch, which takes only
the flops that the swap marked, leaves it off the chains.

The groups of each unit are spread over its cells. The script sorts the
unit's cells by x, cuts them into as many slices of equal count as the unit
has groups, and puts each group in the free bin nearest to the slice's
median cell. Bins are twelve rows square (3.24 um), and a bin takes one group
only if it touches no macro or placement blockage and keeps twice a group's
area free after it. Detailed placement then legalizes the spares with the
other cells. Their places are listed in ``build/LEVEL/reports/spares.rpt``.

The groups are densest where the next release is most likely to change the
logic: the register block and counters (``u_ctrl_fab``, ``u_ctrl_core``),
the TAP and the BIST control at the top, and the merger and the aging scanner
in the lane. Spares add about 1% to each level's cells.

=========  ======================================================  ======  =====  =====
level      units and groups                                        groups  cells  um2
=========  ======================================================  ======  =====  =====
rsc_lane   ``u_merger`` 5, ``u_aging`` 3, ``u_meta_queue`` 1,      11      143    13.8
           ``u_verdict_out`` 1, ``u_bist`` 1
mirid_rsc  ``u_ctrl_fab`` 6, ``u_ctrl_core`` 4, ``u_tap`` 4,       54      702    67.7
           ``u_bist_ctrl`` 2, ``u_walker`` 13, ``u_builder`` 14,
           ``u_distributor`` 4, ``u_link_east`` 3,
           ``u_link_west`` 3, ``u_staging`` 1
=========  ======================================================  ======  =====  =====

At the top, the register block and the TAP stand in the channel between
lanes 0 and 1 and at the west link block, so their spares do too.

Running it
----------

``make rsc_lane-place`` and ``make mirid_rsc-place`` run synthesis,
floorplan, scan swap, placement and scan stitch. ``flow/rsc_lane/ir.tcl`` and
``flow/mirid_rsc/ir.tcl`` give the grid estimates, ``flow/mirid_rsc/crossing.tcl``
the crossing at the first global route, and ``flow/lib/picture.tcl`` the
pictures in ``runs/img/``.
