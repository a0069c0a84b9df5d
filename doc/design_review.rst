Design review
=============

The plan was reviewed against the requirements twice before and during the
trial netlist. Each finding below states the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run
that covers it. Test names are bench runs (``test=NAME``) of the top bench
``mirid_rsc_tb`` or the lane bench ``rsc_lane_tb``; runs are records under
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flow Y lands in the slot of open group G. A single disposition must
       either drop G's descriptor or mislabel Y's frame, and an aging close
       with no record shifts every later verdict of the lane by one.
     - serious
     - Verdict carries ``close_prev`` with the closing group's fields, the
       record's own disposition, and ``no_record`` for aging closes.
     - top ``merge_rules``, ``aging``; lane ``collisions``, ``aging``
       (passing)
   * - R2
     - A 128-bit descriptor cannot hold the group fields and a group number,
       so an aging close cannot be matched to its group.
     - serious
     - Two-beat descriptor ending on ``tlast``; group named by lane and
       index, the same number in the payload tag.
     - top scoreboard on every descriptor and tag field, every run
       (passing)
   * - R3
     - The builder cannot rebuild ``tlast`` and ``tkeep`` of a 60-byte frame
       or of a long frame with a short last beat, nor tell a bypass frame
       from a lane frame still waiting.
     - serious
     - Frame queue in arrival order holding end beat, last-beat keep and
       lane or bypass; unpacked frames are dropped and counted.
     - top ``frames`` (odd lengths, unparsed, dropped frames) and
       ``merge_rules`` (passing)
   * - R4
     - At queue depth 2 a credit loop of five to seven cycles gives at most
       2/5 records a cycle.
     - serious
     - Credit loop of four registers, counted in the interface
       specification.
     - lane ``rate_depth2``, ``rate`` (500 records per 1000 cycles); top
       ``single_flow`` (997 beats per 1000 cycles) (passing)
   * - R5
     - A 17-bit total lets a group reach 65,536 bytes, and the 16-bit IPv6
       payload length wraps.
     - serious
     - 16-bit total and a cap register clamped (now at 65,425, see S4).
     - top ``caps`` cases in the ``merge_rules`` run (cap reached exactly
       and one byte over), ``registers`` (clamp) (passing)
   * - R6
     - Valid bits in the register files survive a core reset and start
       unknown, so a segment after a reset joins a group whose frames were
       lost.
     - serious
     - 128 valid flops per lane, cleared by reset.
     - top ``reset_domains`` with its random resets; lane ``reset``; four-state
       reset check of the RTL and of the final netlists of both levels
       (passing, run 8)
   * - R7
     - A synchronously reset TAP with ``tck`` stopped keeps a random
       instruction and can start BIST during traffic.
     - serious
     - TAP reset asynchronously by ``trst_n``; BIST runs only while
       ``test_mode`` is 1.
     - top ``tap_bist``; four-state reset check with ``tck`` stopped, on
       the RTL and the final top netlist (passing, run 8)
   * - R8
     - A beat offered in the first cycle of a core reset is taken by
       resetting logic, and the walker parses the rest of that frame as a
       new one.
     - serious
     - Ready, valid and credit outputs forced low by the asynchronously
       asserted reset; the walker drops beats through the first ``tlast``.
     - top ``reset_domains`` with its random resets, ``reset_crossing``
       (passing)
   * - R9
     - The signals crossing the core-side staging macro were undercounted at
       1,330 against 1,312 M6 tracks.
     - serious
     - Record halves over two cycles, a narrow configuration bus, repeaters
       in the pair channels; about 1,000 signals against M6 plus the channel.
     - crossing list in the floorplan document; first global route of the
       top (1,098 and 1,228 nets at the two cuts, no gcell edge without a
       free track)
   * - R10
     - The same-flow loop as first ordered (read, select, compare, add,
       write-back) is about 1,200 ps at SS.
     - serious
     - Additions and folds computed before the read returns, key compared
       against the write-back register a cycle early, one-bit select after
       the read.
     - placed and routed timing of the lane at SS (run 3, and the routed
       lane at +40 ps); lane ``same_flow`` (passing)
   * - R11
     - The top's IR share of 1.8% is below what 15 bumps per rail give at
       about 2.8 W/mm2.
     - serious
     - Split moved to top 2.0% and lane 0.4%; wide M8 and M9, dense M7;
       grid checked at the floorplan with an estimated current map.
     - sign-off ``ir`` on the final layouts: top 1.51% (VDD) and 1.33%
       (VSS), lane 0.373% and 0.288%, at 434 mW in all (run 8)
   * - R12
     - At 224 x 42 um the lanes come out at 56% to 65% utilization.
     - minor
     - Outline taken from the measured area at the first synthesis.
     - runs 1 to 3 in ``runs/`` (lane outline from the measured area,
       54.0% at the start of placement)
   * - R13
     - BIST done and fail crossed in separate synchronizers, so a status
       capture can read done without a fail that came a cycle later.
     - minor
     - Only done is synchronized; fail is held data read after done.
     - top ``tap_bist`` on RTL and netlists, with a stuck read bit in a
       staging macro and in a lane register file (passing, run 9); memory
       BIST of the final netlists through the TAP, clean and with a stuck
       read bit in each of the 44 macros in turn (passing, run 9)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A segment with a corrupted payload and a correct FCS is appended,
       because only the payload is summed and the header with the TCP
       checksum is skipped. The descriptor's checksum agrees with the
       corrupted bytes and the host accepts them.
     - serious
     - The walker checks the inner TCP checksum over pseudo-header, header
       and payload; a failing segment has its eligible bit cleared, closes
       the group in its slot and is bypassed with its header.
     - top ``merge_rules`` and ``frames`` (bad checksum inside an open
       group) (passing)
   * - S2
     - The top's IR analysis sees each lane only through its views and
       could leave out the 108 mW of lane register-file power.
     - serious
     - The top's analysis takes each lane's power from the lane's own
       sign-off run, which includes its register files; the total analyzed
       at the top is compared with the sum of all levels at the first full
       sign-off.
     - sign-off ``power`` and ``ir`` at both levels (run 8): the top
       analyzes 434 mW, which is the top's own 50 mW, 48 mW that the limits
       add to its staging macros and four lanes at their own run's 84 mW
       (77 mW of it in the register files)
   * - S3
     - With ``dma_dsc_tready`` low, an OPEN frame that reuses group number
       5 reaches the DMA before the descriptor that closes the old group 5.
     - serious
     - The first beat of an OPEN frame waits until every earlier descriptor
       has been accepted.
     - top ``own_close`` (OPEN frame behind a close of the same group
       with ``dma_dsc_tready`` low, also a step of ``backpressure``)
       (passing)
   * - S4
     - The cap of 65,503 bytes fits the inner IPv6 length only. A Geneve
       frame with 8 option bytes has 110 bytes of headers inside the outer
       IPv6 payload, so groups over 65,425 bytes wrap the outer length.
     - serious
     - Cap maximum and clamp set to 65,425 bytes.
     - top ``registers`` (clamp), ``caps`` cases in the ``merge_rules`` run
       (a group landing exactly on 65,425) (passing)
   * - S5
     - Duplicate pure ACKs match key, sequence, ACK and TSval and are merged,
       so the host sees one ACK instead of four and fast retransmit never
       starts.
     - serious
     - Zero-length segments are never merged; the workload's minimum
       segments carry 4 payload bytes.
     - top ``merge_rules`` (zero-length segments); lane ``collisions``
       (passing)

Findings on the first full pass
-------------------------------

These came from reading the records of run 8, the first pass that signed
off both levels. Each has a run record with its figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Hold repair is a sixth of the placed cells: 2,669 of 16,692 in the
       lane and 12,812 of 79,988 at the top. Counted by class, 1,448 and
       8,204 sit on scan links between flops of different clock leaves,
       884 on the lane's inputs and 2,886 on the top's receive inputs, and
       repair padded ends that already met its margin.
     - moderate
     - Chains regrouped by clock leaf after the tree, hold repair at missed
       ends only and with the kit's delay cells, the lane's functional
       inputs given the 30 ps least delay of the top's link registers, and
       8 ps more hold in hand at the register files in the flow.
     - ``make hold-buffers`` and flat timing, run 9: 229 hold buffers in
       the lane (1.6%) and 2,334 at the top (3.3%), hold +11.1 and +7.8 ps,
       flat +7.7 ps
   * - F2
     - ``make signoff`` ran the command and the floorplan checks but not
       the project's own checks, so no single run said whether the block
       was signed off.
     - moderate
     - ``make signoff`` builds every level to its views, runs the command on
       the lane and the top and every own check, and writes one summary.
     - run 9, from an empty build folder
   * - F3
     - The sizes are far from the plan (lane 11,288 cells against 25,000,
       top 44,251 against 16,000) and the specification does not say where
       the top's cells go.
     - minor
     - A size table of every unit with the derivation of each large queue
       in the specification. Structures deeper than the rate needs are
       listed with their savings and left as they are, since each changes
       a checked rate or allowance and the frozen outline.
     - ``make unit-sizes``; open items in the specification
   * - F4
     - The memory models never return a wrong word, so BIST cannot fail in
       a bench, the BIST fail branch was excluded from coverage, and the
       read enable and a comparator bit survived as mutants.
     - moderate
     - A read-fault hook in the models, set by a package of the benches;
       the BIST runs of both benches expect a fail in a named macro.
       Coverage exclusions removed.
     - lane ``bist``, top ``tap_bist``, sign-off run 9: coverage 100%
       without exclusions, mutants lane 29 of 30 and top 30 of 30; the
       lane's tick-wrap compare survives (4.2 million cycles)
   * - F5
     - The floorplan IR estimate reads the top at 4.13% against sign-off's
       1.51%, for no known reason.
     - serious
     - Cause found: sign-off's analysis joins each lane into one node, the
       estimate spreads a lane's current along its pins. The estimate is
       the better model and reads the top over its 2.0% budget. Open.
     - run 9 record and the floorplan document
   * - F6
     - The records give slacks but not the paths behind them.
     - minor
     - The three worst setup and hold paths of each level in func mode at
       the binding corner, with the units they cross and their depth.
     - run 9 record (``tests/timing/worst_paths.py``)

Findings on release 1.0
-----------------------

These came from reading the IR report, the integration notes, the views'
read-back and the CI time of release 1.0 (run 10) against the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Both grid analyses count each memory at its model's Liberty power
       plus the specification's figure, because sign-off adds
       ``[power] macro_mw`` to Liberty. The specification gives the memories'
       power for IR analysis as those figures alone, so the release gave no
       drop on the specification's own basis (a lane counts 84 mW against
       about 29 mW).
     - serious
     - The figure of record is the specification's basis: each memory at
       its figure in place of Liberty, the logic and clock of both levels
       at the top's peak workload. Sign-off's basis stays beside it as the
       upper bound.
     - ``make flat-ir`` in ``make signoff``, run 12; IR report
   * - G2
     - Sign-off's ``ir`` check joins each hardened lane into one node and
       passes at 1.51%, while the flow's own estimate of the lanes' far ends
       read 4.13% with no verdict.
     - serious
     - A step of ``make signoff`` with a verdict per rail: the lanes' grids
       and cells placed into the top's, the top's part within 2.0% at peak
       and the sum with each lane's own drop within 3% at 1.25 times peak.
       It fails on the release 1.0 layout.
     - ``make flat-ir``, runs 11 and 12 (the release 1.0 layout fails at 2.58% and
       2.69%)
   * - G3
     - The release 1.0 grid had no margin at the lanes' ends: 2.26% of the
       2.58% at lane 2's east end was M8 and M9 along the strip, beyond
       the outermost VDD bump, with 0.23% under the pad, 0.08% down to the
       lane's pins and 0.13% in the lane.
     - serious
     - M8 and M9 straps of 0.48 um at 1.12 um (43% of each layer a rail
       against 31%), M7 at 1.36 um over the lanes, each pad fed over every
       strap under it. No overflow, slack unchanged within a few ps.
     - run 12 (before and after table)
   * - G4
     - Release 1.0's read-back found the top's views 13 to 50 ps better
       than sign-off at the inputs, setup and hold alike, and the lane's
       views were not read back at all.
     - serious
     - Each view is read back against the netlist and SPEF it was written
       from, in the same wrapper, ports and mode constraints, one corner
       and mode a session. With the clock propagated from the pin, release
       1.0's views read within -14.9 and +0.6 ps of their netlists in the
       functional and BIST modes, apart from the lane's ``cfg_timeout`` and the top's
       shift mode (G5). The 13 to 50 ps was the reference: sign-off counts
       every budget from one register near the mean arrival, while an ideal
       clock at a view's pin takes the smallest or the largest clock-tree
       delay of the level off each check. The split, port by port, is in
       the run record.
     - run 13 (split of release 1.0's gap)
   * - G5
     - Propagated, three places were outside 5 ps better and 20 ps worse:
       the lane's ``cfg_timeout`` inputs up to 13 ps better in hold, and in
       scan shift the top's view had no arcs from ``scan_in`` and read the
       AHB and ``tdi`` ports up to 236 ps worse.
     - serious
     - ``cfg_timeout``: repair had left 15 to 19 fF of port wire ahead of
       each input's first cell, which a view can give only as lumped pin
       capacitance; each lane input's first cell now stands at its pin,
       with the repairs kept off the pin's net. Shift: the top gets a view
       for each test mode. The AHB gap was the read-back's own netlist
       side, whose timer passes no edge through a clock gate whose test
       enable is held at 1; it now frees those enables. ``make
       views-readback`` is a step of ``make signoff`` with those bounds,
       and fails on release 1.0's and 1.1's views. The top's
       ``ahb_hrdata`` outputs later read up to 21.9 ps worse in hold
       (run 21): the views mark them ``behind_joint_inputs``, since
       the layout tool's timer lets two inputs on one net switch together
       and bounds their early arcs for it. Those gaps are listed and judged
       only for reading better.
     - ``make views-readback``, runs 13, 14 and 22
   * - G6
     - Neither builder fault (the OPEN frame's wait dropped in whole, or for
       the close of its own group number) is caught by the directed step of
       ``backpressure``. Both first fail in its random-ready part, so the
       step does not show the case it was written for.
     - moderate
     - A run ``own_close`` of that step alone, with two more checks from
       the ordering rules at the end of the descriptor stall. Both
       ``[[fault]]`` entries name it. The random resets moved into
       ``reset_domains``, since a bench lists twelve runs at most.
     - top ``own_close``, sign-off ``faults`` in runs 12 and 14 (both
       caught at cycle 161)
   * - G7
     - CI took 51 minutes against its 20-minute aim. The lane bench alone
       took 20, because one C++ function held every run of the bench.
     - moderate
     - Each bench picks its run with one ``if`` a run, so the simulator
       splits the run block into functions that compile in parallel. Every
       step of CI stays.
     - lane bench step 1,374 to 372 s, top 855 to 569 s; CI time in the
       README

Findings on release 1.2
-----------------------

These came from reading release 1.2's records (run 14) as a team taking the
block for tapeout would: its DRC markers, its hold repair, its hand-off
MANIFEST, its base layout and its CI time.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Release 1.1's top stream showed M2.S.2 and M2.S.6 at 434.9, 71.7 um
       (a via's 28 nm M2 pad 18 nm from another), in the margin of a drawn
       window, so it was not judged. If the layout held such pads, any
       window not drawn could hold more.
     - serious
     - The marker is made by the window cut, not by the layout. Two wires
       on adjacent tracks end at x = 434.898 um in a VIA12 and a VIA23
       whose M2 pads reach 5 nm further. The cut edge at 434.900 keeps the
       pads and drops the wires, leaving two lone pads 18 nm apart. In the
       full stream each pad merges with its wire, which the rules allow.
       A query of every M2 shape of both releases at both levels found no
       lone via pad and no M2 piece under 36 nm along its track, since
       the router's minimum-area rule patches every pad that would stand
       alone. The flow is unchanged.
     - run 15: the cause; runs 15 and 17: further draws of sign-off's
       ``drc`` at both levels with their coverage (no marker outside the
       stock classes)
   * - H2
     - Release 1.2 doubled the lane's hold buffers (229 to 473), added 535
       at the top (2,404 to 2,939) and lowered flat hold at FF from +5.8 to
       +2.4 ps, with no known cause.
     - moderate
     - Lane: each input's first cell at its pin was kept whole from the
       tree on, so hold repair could no longer size it to a delay cell and
       put one behind it instead (244 on the inputs). The first cells are
       now freed for hold repair alone, to the route stage's margin, and
       stay at their pins: 238 hold buffers, 4 of them on the inputs.
       Top: hold repair on the global routes now leaves 30 ps of setup on
       each path that it delays, which took back the 35 ps that one delay
       cell on a shared D pin had cost (setup +39.6 ps). The top still
       takes 2,962 hold buffers against 2,404. ``make hold-arrivals``
       shows where: 449 on the skid queue's entries into its head
       register (7 in release 1.1), since the tree builder put a buffer
       ahead of the head's clock gate and clocked it 5 to 8 ps after the
       entries at FF, and 187 on the distributor's ``frame`` to
       ``half_data`` mux, whose registers are clocked within 4 ps. That
       part of the finding is open.
       ``tests/metrics/hold_buffers.py`` groups every hold buffer by the
       path that it repairs.
     - ``make hold-buffers``, ``make hold-arrivals`` and flat timing,
       runs 15 and 17 (groups before and after in the records); open at
       the top

   * - H3
     - The release 1.2 MANIFEST named its commit "with local changes",
       because the final stage wrote the layout pictures into
       ``runs/img`` of the checkout that it built.
     - moderate
     - The flow writes pictures under ``build/LEVEL/img`` only, and
       ``make pictures`` copies them into ``runs/img`` for a commit.
     - MANIFESTs of runs 15 and 17
   * - H4
     - CI took about 34 minutes against its 20-minute aim, and ran the
       final-netlist checks, which need a routed build of both levels.
     - moderate
     - CI runs the benches with mutants and coverage, the lane's flow
       through placement with its checks and equivalence, the floorplan
       and scan check and the early sign-off of both levels, four steps
       side by side. Lint, synthesis equivalence and the netlist checks
       run in ``make signoff``. The README says where each check runs.
     - CI time and commit in the README: 9 min 14 s alone on the machine
   * - H5
     - The base layout had no spare cells and the flow no ECO stage, so no
       fix after tapeout could be made in metal alone.
     - serious
     - ``flow/lib/spares.tcl`` places groups of 13 cells (two NAND2, two
       NOR2, two inverters, AOI21, OAI21, AO22, a buffer, a flop and two
       tie cells) in free room after global placement, by unit: 11 groups
       in the lane and 54 at the top, about 1% of each level's cells.
       Inputs and the flop's clock are tied low, outputs are open, and the
       spares are kept from every repair and every scan chain. The ECO
       stage (``flow/mirid_rsc/eco.tcl``, ``eco/README.rst``) makes
       revision 2 on release 1.3's routed top: seven spares, 20 nets
       rerouted, M8 and M9 unchanged. It runs at commit 2acafe3, since
       revisions 3 and 4 are new layouts, which place the same spare groups.
     - sign-off's ``equiv``, ``rtl``, ``structure``, ``lvs`` and
       ``gatesim``, scan flush, X check and utilization in runs 15 and 17;
       revision 2's own sign-off with its ``frozen`` table and the ID bench
       on both revisions in run 18
