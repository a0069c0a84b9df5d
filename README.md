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

![Routed top, run 14](runs/img/mirid_rsc_route.png)

*Routed top (run 14): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status: Release 1.2

Release 1.2 is commit 971fd97. One `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a clean checkout and an empty build folder
(run 14 in [runs/](runs/index.rst)) built both levels to GDS, ran the
sign-off command with its release bars on the lane and then the top, wrote
the hand-off set and ran every check of the project's own, the views'
read-back included. It gave SIGNOFF PASS for the lane (29 checks) and the top
(30 checks), with the planted design faults caught at both levels, and all
14 steps passed in 134 minutes (`build/signoff/summary.txt`). Sign-off's
`lock` check was not applicable in that clone; `signoff lock` on the same
commit passed.
[signoff/pending](signoff/pending) holds no row. The RTL is frozen at commit
bb53576 (see the specification, Outline and RTL freeze). Release 1.2 reads
every hand-off timing view back against its netlist in `make signoff`, gives
the top a view for each mode, and puts each lane input's first cell at its
pin. The figures below come from run 14 unless stated. Commits after 971fd97
change only documents and run records.

Static IR drop is judged in two parts. Sign-off's `ir` check joins each
hardened lane into one node, so it cannot see the drop along a lane. The
project's own check, `make flat-ir`, places each lane's grid, cells and
register-file pins into the top's grid and stands in for that part, on the
specification's memory power ([IR report](doc/ir_report.rst)).

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +91.5 ps, hold +9.3 ps; top setup +55.1 ps, hold +6.9 ps | sign-off, run 14 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +55.1 ps, hold +2.4 ps, every mode; across the lanes' pin edge hold +25.6 ps at FF | flat timing in `make signoff`, run 14 |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 14 |
| scan shift | 100 MHz | met: shift setup +2.39 ns at SS in flat timing | flat timing, run 14 |
| clock tree | skew within sign-off's port limits | top latency 379 ps, skew 21 ps (port skew 10 ps); lane 214 ps, 26 ps; flat 338 to 419 ps over all 33,751 flops at SS, skew 29 ps | sign-off and flat timing, run 14 |
| hold repair | (own target) under 5% of placed cells | lane 473 of 14,611 (3.2%), top 2,939 of 70,820 (4.1%) | `make hold-buffers`, run 14 |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 14 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, sign-off run 14 |
| lane rate | at least 500 records per 1000 cycles | 500 (also with two credits and late credits) | lane bench, sign-off run 14 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 14 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with no exclusion | sign-off run 14 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 | sign-off run 14 |
| planted design faults | each caught by its named check | lane 3 of 3, top 3 of 3 (same-flow bypass, byte cap off by one both ways, OPEN frame before earlier descriptors, caught by the directed run `own_close`) | sign-off `faults`, run 14 |
| power at peak | (estimate: SRAMs typical only) | specification's basis (each memory at its figure, the top's workload): 191.6 mW, each lane 29.4 mW. Sign-off's basis: top 432.3 mW with each lane at its own run's 83.8 mW | `make flat-ir` and sign-off, run 14 ([IR report](doc/ir_report.rst)) |
| static IR drop | 3% a rail at 1.25 x peak: top 2.0% and lane 0.4% at peak | specification's basis, flat: top 1.55% (VDD), 1.66% (VSS) at peak; with each lane's own drop 2.12% and 2.26% at 1.25 x. Sign-off's `ir` (lanes joined, sign-off's basis): top 1.02%, 1.10%, lane 0.354%, 0.283% | `make flat-ir` and sign-off, run 14 |
| SLVT share | at most 35% of cells | lane 3.0%, top 5.2% (final netlists) | `make signoff`, run 14 |
| lane utilization at start of placement | 54% | 54.0% | `make signoff`, run 14 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um (9,041 um2); center 328.64 um; channels 10.8 um | sign-off goals, run 14 |
| cells | about 116,000 placed instances | 129,264 placed (top 70,820 and four lanes of 14,611, without taps, fill and decap); synthesis: lane 11,288, top 44,251 of its own. Spare cells apart from these, 13 a group: lane 143 in 11 groups (merger 5, aging scanner 3, metadata queue, verdict output and BIST 1 each), top 702 in 54 groups (register block 6, counters 4, TAP 4, BIST control 2, walker 13, builder 14, distributor 4, link blocks 3 each, staging 1), 1,274 with four lanes ([specification](doc/spec.rst)) | sign-off run 14, `make unit-sizes`, `flow/lib/spares.tcl` |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass; the benches' BIST runs fail in a named macro | `make signoff` and sign-off, run 14 |
| hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, scan description, IR figures | `build/handoff`, 34 files and a MANIFEST of the commit; the top has a Liberty view for each mode and corner | `make handoff`, run 14 |
| timing views against their netlists | (own target) at every port, corner and mode at most 5 ps better and 20 ps worse, with the clock propagated | top within -14.9 and +0.8 ps at 25,200 port slacks, lane within -0.6 and +0.3 ps at 12,690; 171 port slacks bounded without clock latency listed, not judged | `make views-readback` in `make signoff`, run 14 |

CI (`make test`) passed all eleven steps in 34 minutes (33 min 53 s) on a
clean clone of commit 980a136 with an empty HOME, against 51 minutes for
release 1.0. The lane bench step took 397 s and the top's 503 s; the build
of both levels and the final-netlist checks (874 s) are now the longest
step. A sign-off run shared the machine during that CI run. CI is still over
its 20-minute aim. Commit ca49b7f changes only a test script that CI does
not run.

Open, each in [runs/012](runs/012_release.rst), [runs/011](runs/011_release.rst) or [runs/010](runs/010_release.rst):

- Top IR drop on sign-off's power. With each memory at its Liberty power
  plus the specification's figure and each lane at its own bench, the flat
  check reads the top's part at 4.30% (VDD) and 4.63% (VSS) at peak, over
  2.0%. It is printed and not judged, since the specification's basis is
  the figure of record. The bump array and the spacing of M8 and M9 limit
  it.
- Sign-off's DRC ran on 158 of the die's 790 windows. One M2.S.2 and M2.S.6
  marker lay in a window's margin and was not judged (runs 11 and 12).
- Sizes: the metadata queue is deeper than the rate needs and one register
  deeper than its credits can fill, and the other structures listed in the
  specification could shrink; none was resized after the freeze.
- One mutant survives in the lane (the tick-wrap compare, reached only after
  4.2 million cycles).
- The top's receive inputs keep 1,133 hold cells: their locked budgets have
  a least delay of 0 at the mean clock arrival.
- Read with an ideal clock at their pin, the views take the smallest or
  largest clock-tree delay of their level off each check, and read the
  inputs up to 50 ps better than sign-off's count and the outputs up to
  36 ps worse (run 13). This is printed by the read-back and not judged;
  the integration notes say to use the views with propagated clocks.
- Hold margins fell in release 1.2 on the new lane layout: hold buffers
  rose to 473 in the lane and 2,939 at the top (from 229 and 2,404), and
  flat hold at FF fell from +5.8 to +2.4 ps. Both pass; their causes were
  not analyzed. The IR report still quotes run 12, whose flat figures run
  14 repeats within 0.03%.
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

