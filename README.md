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

![Routed top, run 17](runs/img/mirid_rsc_route.png)

*Routed top (run 17): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status: Release 1.4 (revision 2)

Release 1.4 is commit 2acafe3, tagged v1.4 (run 18 in
[runs/](runs/index.rst)): `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
from a clean clone of c01332a and an empty build folder gave SIGNOFF PASS
for the lane, the base top and revision 2 with the release bars, and every
own step of the run passed. The clone was fast-forwarded to 2acafe3, which
changes only revision 2's recorded power, before revision 2's `record`
check read it ([run record](runs/015_release.rst)). Both hand-off MANIFESTs
name 2acafe3 without local changes, and revision 2's also names the base
layout and the patch. Commits after 2acafe3 change documents and run
records only.
The RTL of revision 1 is frozen at commit bb53576 (see the specification,
Outline and RTL freeze).

Revision 2 reads 0x52534302 in the `ID` register and 0x1A3C5001 in the
TAP's `IDCODE`, and changes nothing else ([interface](doc/interface.rst),
Revisions). It is made in metal alone on release 1.3's routed top, whose
layout the same commit rebuilds: `eco/rev2.patch` goes into a copy of the
sources, synthesis of the copy and a comparison of every endpoint's fan-in
cone give three changed endpoints, and the ECO stage wires the new logic
onto seven spare cells and routes the changed nets again
([eco/README.rst](eco/README.rst)). Sign-off's `frozen` check found no cell
added, removed, moved or resized, 20 of 74,699 nets rerouted (0.027%), and
M8, M9, V7 and V8 unchanged; the wires that changed lie on M1 to M7. The
lane is the same in both revisions.

The figures below come from run 18. Where the two revisions differ, a row
gives both; every other top figure holds for both revisions, since they
share every cell and differ in 20 nets (revision 2's sign-off reads the
same worst slacks, IR drop and power, 431.5 mW). The layout pictures are release
1.3's (run 17), which is revision 1 and, to the eye, revision 2.

Static IR drop is judged in two parts. Sign-off's `ir` check joins each
hardened lane into one node, so it cannot see the drop along a lane. The
project's own check, `make flat-ir`, places each lane's grid, cells and
register-file pins into the top's grid and stands in for that part, on the
specification's memory power ([IR report](doc/ir_report.rst)).

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +98.7 ps, hold +10.2 ps; top setup +39.6 ps, hold +6.0 ps in both revisions (revision 2: +6.015 ps against +6.013 ps) | sign-off, run 18 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +43.1 ps, hold +6.0 ps, every mode; across the lanes' pin edge hold +23.9 ps at FF | flat timing in `make signoff`, run 18, both revisions |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 18 |
| scan shift | 100 MHz | met: shift setup +2.41 ns at SS in flat timing | flat timing, run 18 |
| clock tree | skew within sign-off's port limits | top latency 364 ps, skew 28 ps (port skew 12 ps); lane 211 ps, 27 ps; flat 317 to 402 ps over all 33,751 flops at SS, skew 34 ps | sign-off and flat timing, run 18 |
| hold repair | (own target) under 5% of placed cells | lane 238 of 14,432 (1.6%), top 2,962 of 71,252 (4.2%); release 1.1 had 229 and 2,404 (where the top's extra buffers sit: [run record](runs/014_release.rst)) | `make hold-buffers`, run 18, and `make hold-arrivals` on run 17 |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 18 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, sign-off run 18 |
| lane rate | at least 500 records per 1000 cycles | 500 (also with two credits and late credits) | lane bench, sign-off run 18 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 18 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with no exclusion | sign-off run 18 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 | sign-off run 18 |
| planted design faults | each caught by its named check | lane 3 of 3, top 3 of 3 (same-flow bypass, byte cap off by one both ways, OPEN frame before earlier descriptors, caught by the directed run `own_close`) | sign-off `faults`, run 18 (base only) |
| power at peak | (estimate: SRAMs typical only) | specification's basis (each memory at its figure, the top's workload): 191.0 mW, each lane 29.4 mW. Sign-off's basis: top 431.5 mW with each lane at its own run's 83.8 mW | `make flat-ir` and sign-off, run 18 ([IR report](doc/ir_report.rst)) |
| static IR drop | 3% a rail at 1.25 x peak: top 2.0% and lane 0.4% at peak | specification's basis, flat: top 1.55% (VDD), 1.66% (VSS) at peak; with each lane's own drop 2.12% and 2.26% at 1.25 x. Sign-off's `ir` (lanes joined, sign-off's basis): top 1.00%, 1.04%, lane 0.354%, 0.282% | `make flat-ir` and sign-off, run 18 |
| SLVT share | at most 35% of cells | lane 2.6%, top 3.5% (final netlists) | `make signoff`, run 18 |
| lane utilization at start of placement | 54% | 54.1% | `make signoff`, run 18 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um (9,041 um2); center 328.64 um; channels 10.8 um | sign-off goals, run 18 |
| DRC | the deck's rules, stock classes apart | no marker outside the stock classes in any draw: lane 17 draws covering 93 of 110 windows (84.5%), top 9 draws covering 376 of 790 (47.6%) | sign-off `drc` in run 17 and `--seed` draws on the same layouts ([run record](runs/014_release.rst)); run 18 drew the default windows again on both revisions, with no marker outside the stock classes |
| cells | about 116,000 placed instances | 128,980 placed (top 71,252 and four lanes of 14,432, without taps, fill and decap, spare cells included); synthesis: lane 11,288, top 44,251 of its own. Spare cells apart from these, 13 a group: lane 143 in 11 groups (merger 5, aging scanner 3, metadata queue, verdict output and BIST 1 each), top 702 in 54 groups (register block 6, counters 4, TAP 4, BIST control 2, walker 13, builder 14, distributor 4, link blocks 3 each, staging 1), 1,274 with four lanes ([specification](doc/spec.rst)) | sign-off run 18, `make unit-sizes`, `flow/lib/spares.tcl` |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass; the benches' BIST runs fail in a named macro | `make signoff` and sign-off, run 18 |
| hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, scan description, IR figures | `build/handoff`, 34 files, and revision 2 in `build/handoff/rev2`, 34 files with the lane's; each with a MANIFEST of the commit, without local changes, and revision 2's names the base DEF and the patch; the top has a Liberty view for each mode and corner | `make handoff`, run 18 |
| timing views against their netlists | (own target) at every port, corner and mode at most 5 ps better and 20 ps worse, with the clock propagated | top within -15.0 and +1.7 ps at 25,200 port slacks in each revision, lane within -5.6 and +0.3 ps at 12,690; 171 port slacks bounded without clock latency listed, not judged | `make views-readback` in `make signoff`, run 18 |
| revision 2 by metal-only ECO | (own target) no cell added, removed, moved or resized; under 0.1% of nets rerouted; `ID` and `IDCODE` read anew | 0 cells changed; 7 spares wired; 20 of 74,699 nets rerouted (0.027%); wires on M1 to M7, M8 and M9 unchanged; the ID bench reads 0x52534302 and 0x1A3C5001 on revision 2 and fails on exactly those values on revision 1 | sign-off `frozen` and `goals`, `make rev2-checks`, run 18 ([run record](runs/015_release.rst)) |

CI (`make test`) passed all eight steps in 9 min 14 s on a clean clone of
commit f12cfcb with an empty HOME, alone on the machine (9 min 22 s with
the package step of `.ci/run`), against 33 min 53 s for release 1.1. The two
benches run side by side with the lane's flow and the top's synthesis; the
top bench (554 s) and the lane bench (388 s) are the longest steps.

Open, each in [runs/015](runs/015_release.rst), [runs/014](runs/014_release.rst), [runs/013](runs/013_release.rst), [runs/012](runs/012_release.rst), [runs/011](runs/011_release.rst) or [runs/010](runs/010_release.rst):

- The top's hold buffers stay at 2,962 (release 1.1: 2,404), while flat
  hold at FF is +6.0 ps (release 1.1: +5.8 ps). 442 more sit on the skid
  queue's entry-to-head path, because the tree builder put a buffer ahead
  of the head register's clock gate and clocked it 5 to 6 ps after the
  entries; 184 more pad the distributor's record mux, whose registers are
  clocked within 4 ps, for a cause not measured. The fix belongs to the next
  base layout.
- Sign-off's DRC has covered 47.6% of the top's windows (nine draws) and
  84.5% of the lane's (seventeen), with no marker outside the stock classes.
  The M2 markers seen in the margins of drawn windows come from the window
  cut, not the layout (run records 15 and 17).
- Top IR drop on sign-off's power. With each memory at its Liberty power
  plus the specification's figure and each lane at its own bench, the flat
  check reads the top's part at 4.30% (VDD) and 4.63% (VSS) at peak, over 2.0%. It is printed and
  not judged, since the specification's basis is the figure of record. The
  bump array and the spacing of M8 and M9 limit it.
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
- The top's `make mirid_rsc-eq-place` runs since the commits after
  release 1.3 (the wrapper now removes `scan_out` as the last port on its own
  line, and the top names its resets), but on the development build of
  release 1.3 it ended inconclusive after its 1,800 s budget, with no
  relation found between the registers. Neither CI nor `make signoff` uses
  it; sign-off's `equiv` and `rtl` prove the top's final netlist.
- Revision 2 ran neither the planted faults, whose patches name the
  original sources, nor the hold buffer, Vt mix, utilization and floorplan
  checks, whose cells and places sign-off's `frozen` check found equal to
  the base's. Its DRC covers the windows of run 18's draw only.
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
    make handoff       # after the sign-off runs: build/handoff with GDS, LEF, Liberty, SPEF, netlist, SDC a mode, scan chains, IR figures, MANIFEST; revision 2's in build/handoff/rev2
    make handoff-readback  # once: the top's hand-off views read back at their port budgets
    make checks        # the project's own checks on RTL and final netlists
    make signoff       # the sign-off: the lane, the top and revision 2 built, signed off (lane first) and every own check, one summary
    make flat-timing   # flat timing across the hierarchy, after the sign-off runs
    make hold-arrivals # the top's hold buffers by the registers they join, with clock arrivals at FF
    make lane-power    # each lane's power under the top's workload, after the sign-off runs
    make flat-ir       # the top's IR drop with the lanes' grids and cells in place, after lane-power
    make rev2-eco      # revision 2: eco/rev2.patch on a copy of the sources, its synthesis and the ECO on the routed top
    make rev2-views    # revision 2's views, under build/rev2/mirid_rsc/views
    make rev2-checks   # revision 2's netlist: four-state reset, scan flush, BIST sweep, ID bench, change against the base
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
| revision 2: ECO, sign-off with its frozen table, final-netlist checks, ID bench on both revisions, flat timing, flat IR, hand-off and read-back (`make rev2-checks` and the steps above) | no | yes |

CI runs its eight steps four at a time, each with `THREADS` (4) threads:
the two benches beside the lane's flow and the top's synthesis, then the
early sign-off of each level. Each step's log is in `build/ci/`.

