# Mirid-RSC

Mirid-RSC is a receive segment coalescing engine for tunneled TCP over IPv6,
one per port of a 400G DPU. It takes frames from the receive packet buffer
on a 512-bit AXI4-Stream, parses outer Ethernet, IPv6, UDP, VXLAN or Geneve,
inner Ethernet, IPv6 and TCP, and merges consecutive segments of one flow
into groups in four lanes of 128 flows each. Every frame goes on to the host
DMA engine in arrival order with a tag, and each closed group gets a
descriptor. It is built in ASAP7 at 1.0 GHz as a long 8:1 strip: a top with
the header walker, distributor, link blocks, a 32 KB staging ring in eight
SRAMs, the descriptor builder, AHB-Lite control, a TAP and memory BIST, and a
lane partition with nine register files, hardened once and placed four
times.

![Routed top, runs 21 and 22](runs/img/mirid_rsc_route.png)

*Routed top (runs 21 and 22, one layout): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status: Release 1.8 (revision 5)

Release 1.8 is commit ba0431f (run 22 in
[runs/](runs/index.rst)): `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
from a clean clone and an empty build folder gave SIGNOFF PASS for the lane
and the top with the release bars, and all 16 of the run's steps passed
([run record](runs/019_release.rst)). The hand-off MANIFEST names ba0431f
without local changes. Commits after ba0431f change documents and run
records only.

Release 1.8 is release 1.7's design, revision 5, built again with two
changes outside it, and the run gave the same final DEF files of both
levels and the same sign-off figures as release 1.7's run 21:

- CI: side-by-side make runs wrote one stage key at once, and one removed
  the other's temporary file, which failed a CI step of release 1.7. Each
  run now writes its own.
- The timing views' read-back: the top's views mark the 32 bits of
  `ahb_hrdata` `behind_joint_inputs`, where the read multiplexer has gates
  with two inputs on one net. The layout tool's timer, which writes the
  views, lets those inputs switch together, so the views' early arcs there
  are a bound, and hold reads up to 21.9 ps worse than the netlist timed
  without that effect. The read-back now lists those gaps and judges them
  only for reading better; every other port reads within -9.6 and +0.8 ps.

Revision 5 (releases 1.7 and 1.8) is a new layout of the top from
repaired RTL. The staging ring now lets the payload stream's read go first, and a beat that arrives for
the bank being read waits one cycle in a write holding register, so ring
writes no longer cost the payload stream reads that it could not make up.
One flow of minimum segments offered at exactly line rate is now taken
whole after any earlier load. `ID` reads 0x52534305 and `IDCODE`
0x4A3C5001 ([interface](doc/interface.rst), Revisions). Revisions 3 and 4
(releases 1.5 and 1.6) brought descriptors that leave as soon as the order
between the streams allows, the AHB slave's wait in its own reset, a whole
snapshot across a core reset and a transfer that waits through a fab reset
whatever the core reset does, and revision 5 keeps them. The lane is the
same as in releases 1.3 to 1.8. Revision 2, a metal-only ECO on release
1.3's layout, is built and signed off by `make signoff` at commit 2acafe3
(tag v1.4); its patch and scripts stay in the tree
([eco/README.rst](eco/README.rst)).

The figures below come from run 22 (release 1.8), whose layouts and
sign-off figures equal run 21's (release 1.7).

Static IR drop is judged in two parts. Sign-off's `ir` check joins each
hardened lane into one node, so it cannot see the drop along a lane. The
project's own check, `make flat-ir`, places each lane's grid, cells and
register-file pins into the top's grid and stands in for that part, on the
specification's memory power ([IR report](doc/ir_report.rst)).

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +98.7 ps, hold +10.2 ps; top setup +34.7 ps, hold +4.5 ps | sign-off, run 22 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +35.2 ps, hold +5.1 ps, every mode; across the lanes' pin edge hold +14.8 ps at FF | flat timing in `make signoff`, run 22 |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 22 |
| scan shift | 100 MHz | met: shift setup +2.43 ns at SS in flat timing | flat timing, run 22 |
| clock tree | skew within sign-off's port limits | top latency 377 ps (core_clk; tck 361 ps), skew 39 ps (port skew 12 ps); lane 211 ps, 27 ps; flat 333 to 433 ps over all 34,373 flops at SS, skew 47 ps | sign-off and flat timing, run 22 |
| hold repair | (own target) under 5% of placed cells | lane 238 of 14,432 (1.6%), top 2,718 of 77,015 (3.5%); release 1.6 had 2,358 at the top | `make hold-buffers`, run 22, and `make hold-arrivals` on the same layout |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 22 |
| one flow into one lane | at least 833 beats per 1000 cycles | 997 (release 1.4: 929) | top bench `test=single_flow`, sign-off run 22 |
| one flow at exactly line rate | every frame offered is taken: at most 8 frames waiting after 10,000 cycles of minimum segments at five frames in 18 cycles, PSH on every 4th segment from reset, and without PSH after a full-rate burst | 1 frame in both windows, 833 beats per 1000 cycles (release 1.6's RTL: 254 and 66 frames, 757 and 813) | top bench `test=single_flow`, sign-off run 22 |
| line rate when groups close often | at least 833 beats per 1000 cycles with 1024 flows of minimum segments in random order; for one flow, the bound of the order between the streams | 1024 flows 913, 512 flows 943 (release 1.4: 621, 705); one flow with PSH on every 2nd, 4th and 8th segment 750, 857 and 923, each at its bound (release 1.4: 666, 774, 827) | top bench `test=closes`, sign-off run 22 |
| lane rate | at least 500 records per 1000 cycles | 500 (also with two credits and late credits) | lane bench, sign-off run 22 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 22 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with no exclusion | sign-off run 22 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 | sign-off run 22 |
| planted design faults | each caught by its named check | lane 3 of 3, top 3 of 3 (same-flow bypass, byte cap off by one both ways, OPEN frame ahead of earlier descriptors, caught by the directed run `own_close`) | sign-off `faults`, run 22 |
| power at peak | (estimate: SRAMs typical only) | specification's basis (each memory at its figure, the top's workload): 195.1 mW, each lane 29.4 mW. Sign-off's basis: top 435.7 mW with each lane at its own run's 83.8 mW | `make flat-ir` and sign-off, run 22 ([IR report](doc/ir_report.rst)) |
| static IR drop | 3% a rail at 1.25 x peak: top 2.0% and lane 0.4% at peak | specification's basis, flat: top 1.55% (VDD), 1.66% (VSS) at peak; with each lane's own drop 2.12% and 2.26% at 1.25 x. Sign-off's `ir` (lanes joined, sign-off's basis): top 1.11%, 1.19%, lane 0.354%, 0.282% | `make flat-ir` and sign-off, run 22 |
| SLVT share | at most 35% of cells | lane 2.6%, top 5.7% (final netlists) | `make signoff`, run 22 |
| lane utilization at start of placement | 54% | 54.1% | `make signoff`, run 22 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um (9,041 um2); center 328.64 um; channels 10.8 um | sign-off goals, run 22 |
| DRC | the deck's rules, stock classes apart | no marker outside the stock classes in any draw: top 19 draws covering 497 of 790 windows (62.9%) of revision 5's layout; lane 17 draws covering 93 of 110 (84.5%) of its layout, unchanged since release 1.3 | sign-off `drc` in run 22 and `--seed` draws 1 to 18 on the same layout ([run record](runs/019_release.rst)); the lane's draws in runs 15 and 17 |
| cells | about 116,000 placed instances | 134,743 placed (top 77,015 and four lanes of 14,432, without taps, fill and decap, spare cells included); synthesis: lane 11,288, top 46,945 of its own. Spare cells apart from these, 13 a group: lane 143 in 11 groups (merger 5, aging scanner 3, metadata queue, verdict output and BIST 1 each), top 702 in 54 groups (register block 6, counters 4, TAP 4, BIST control 2, walker 13, builder 14, distributor 4, link blocks 3 each, staging 1), 1,274 with four lanes ([specification](doc/spec.rst)) | sign-off run 22, `make unit-sizes`, `flow/lib/spares.tcl` |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass; the benches' BIST runs fail in a named macro | `make signoff` and sign-off, run 22 |
| hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, scan description, IR figures | `build/handoff`, 34 files, with a MANIFEST of the commit, without local changes; the top has a Liberty view for each mode and corner | `make handoff`, run 22 |
| timing views against their netlists | (own target) at every port, corner and mode at most 5 ps better and 20 ps worse, with the clock propagated | met: top within -9.6 and +0.8 ps at 24,945 port slacks, lane within -5.6 and +0.3 ps at 12,690. Listed, not judged: 171 port slacks bounded without clock latency, and 255 hold slacks at the 32 `ahb_hrdata` outputs behind joint inputs, where the views read up to 21.9 ps worse (pessimistic; at least 254 ps of hold slack left) | `make views-readback` in `make signoff`, run 22 |

CI (`make test`) passed all eight steps in 8 min 43 s on a clean clone of
commit 5c6431c (release 1.8 with its record) with an empty HOME and
`CI_JOBS=2 THREADS=3`, beside other runs (release 1.4's figure, alone on
the machine with the defaults, was 9 min 14 s). The top bench (523 s) and
the lane bench (204 s) are the longest steps. Release 1.7's CI run had failed on
two make runs writing one stage key at once, which commit 6d3fec5 mended.

Open, each in [runs/019](runs/019_release.rst), [runs/018](runs/018_release.rst), [runs/017](runs/017_release.rst), [runs/016](runs/016_release.rst), [runs/015](runs/015_release.rst), [runs/014](runs/014_release.rst), [runs/013](runs/013_release.rst), [runs/012](runs/012_release.rst), [runs/011](runs/011_release.rst) or [runs/010](runs/010_release.rst):

- The top's timing views read the hold of the 32 `ahb_hrdata` outputs up
  to 21.9 ps worse than the netlist, since their early arcs are a bound
  for gate inputs that switch together. The read-back lists those gaps and
  does not judge them. Sign-off's timer does not let inputs switch
  together; hold inside the top is met in both timers (+4.5 ps in
  sign-off, +8.1 ps in the layout tool's report after routing).
- Sign-off's DRC on revision 5's top has covered 62.9% of its windows in
  19 draws, with no marker outside the stock classes. The lane's layout
  is release 1.3's (same DEF), whose 17 draws covered 84.5% of its windows.
  The rest of each die has not been drawn.
- Top IR drop on sign-off's power. With each memory at its Liberty power
  plus the specification's figure and each lane at its own bench, the flat
  check reads the top's part at 4.30% (VDD) and 4.63% (VSS) at peak, over
  2.0%. It is printed and not judged, since the specification's basis is
  the figure of record. The bump array and the spacing of M8 and M9 limit
  it.
- The top's hold buffers number 2,718 on revision 5's layout (release 1.6:
  2,358). 779 of them sit behind `rx_tdata`, where the receive inputs meet
  the walker's registers, 607 between the staging ring's write holding
  register and the SRAMs' write data pins, which need 50 ps of hold and are
  reached from a gated clock, and 259 inside the distributor.
- Sizes: the metadata queue is deeper than the rate needs and one register
  deeper than its credits can fill, and the other structures listed in the
  specification could shrink; none was resized after the freeze.
- One mutant survives in the lane (the tick-wrap compare, reached only after
  4.2 million cycles).
- Read with an ideal clock at their pin, the views take the smallest or
  largest clock-tree delay of their level off each check, and read the
  inputs up to 50 ps better than sign-off's count and the outputs up to
  36 ps worse (run 13). This is printed by the read-back and not judged;
  the integration notes say to use the views with propagated clocks.
- The top's `make mirid_rsc-eq-place` ended inconclusive after its 1,800 s
  budget on the development build of release 1.7, with no relation found
  for 1,419 registers of the RTL (as on release 1.3's; revisions 3 and 4
  were not tried). Neither CI nor `make signoff` uses it; sign-off's
  `equiv` and `rtl` prove the top's final netlist.
- Not analyzed: current density and electromigration, dynamic drop, and
  the memories' power beyond their typical-only views.

## Documents

- [doc/spec.rst](doc/spec.rst): the design, its data flow, sizes, clocks,
  resets and test.
- [doc/interface.rst](doc/interface.rst): everything seen at the ports and
  registers.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, pins, the east-west
  crossing and the power grid.
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  tests that cover them.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/ir_report.rst](doc/ir_report.rst): static IR drop at 1.25 times
  peak power, with power by level and kind.
- [runs/index.rst](runs/index.rst): the table of runs and their records.
- [tests/README.rst](tests/README.rst): the project's own checks.
- [tools/README.rst](tools/README.rst): the tools, their versions and which
  step each runs.

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
the OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), Python 3.11 with
NumPy and SciPy (`python3 -m pip install scipy` for `make flat-ir`), and the
sign-off command `signoff`, which is the project's sign-off.

    make test          # what CI runs (see below)
    make pictures      # after a sign-off run: copies the layout and IR pictures into runs/img
    make mirid_rsc-final   # both levels to GDS, the lane first
    make handoff       # after the sign-off runs: build/handoff with GDS, LEF, Liberty, SPEF, netlist, SDC a mode, scan chains, IR figures, MANIFEST
    make handoff-readback  # once: the top's hand-off views read back at their port budgets
    make checks        # the project's own checks on RTL and final netlists
    make signoff       # the sign-off: both levels built, signed off (lane first) and every own check, one summary
    make flat-timing   # flat timing across the hierarchy, after the sign-off runs
    make hold-arrivals # the top's hold buffers by the registers they join, with clock arrivals at FF
    make lane-power    # each lane's power under the top's workload, after the sign-off runs
    make flat-ir       # the top's IR drop with the lanes' grids and cells in place, after lane-power
    make unit-sizes    # cells, flops and area of each unit
    make sizing        # the lane at each metadata queue depth

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.

## Where each check runs

CI (`make test`, run by `.ci/run` on a clean clone) runs what must hold at
every landing. `make signoff` builds both levels to GDS from a clean
checkout and runs the sign-off command and every check of the project's
own on them.

| check | CI | `make signoff` |
|---|---|---|
| locked limits, design description, benches with mutants and coverage (`make LEVEL-bench`) | both levels | in the sign-off command's run of each level |
| lane flow through placement, with its constraint, macro and supply checks (`make rsc_lane-place-check`) | yes | every stage of both levels to GDS |
| equivalence of the placed lane with the RTL (`make rsc_lane-eq-place`) | yes | the sign-off command's `equiv` and `rtl` on the final netlists |
| early sign-off (`make LEVEL-early`) | both levels | the whole sign-off command |
| floorplan and scan targets (`make LEVEL-floorplan-check`) | lane | both levels |
| lint (`make lint`), lane synthesis equivalence (`make rsc_lane-eq-synth`) | no | yes |
| four-state reset on the RTL (`make rtl-checks`) | no | yes |
| final netlists: four-state reset, scan flush, BIST sweep, Vt mix, utilization (`make final-checks`) | no | yes |
| hold buffers, flat timing, lane power, flat IR, views read-back | no | yes |

CI runs its eight steps four at a time, each with `THREADS` (4) threads:
the two benches beside the lane's flow and the top's synthesis, then the
early sign-off of each level. Each step's log is in `build/ci/`.

