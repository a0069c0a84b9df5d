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

![Routed top, run 12](runs/img/mirid_rsc_route.png)

*Routed top (run 12): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status: Release 1.1

Release 1.1 is commit ca49b7f. One `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a clean checkout and an empty build folder
(run 12 in [runs/](runs/index.rst)) built both levels to GDS, ran the
sign-off command with its release bars on the lane and then the top, wrote
the hand-off set and ran every check of the project's own, the flat IR
check included. It gave SIGNOFF PASS for the lane (30 checks) and the top
(31 checks), with the planted design faults caught at both levels, and all
13 steps passed in 98 minutes (`build/signoff/summary.txt`).
[signoff/pending](signoff/pending) holds no row. The RTL is frozen at commit
bb53576 (see the specification, Outline and RTL freeze). Release 1.1 changes
the top's power grid (floorplan document, Power grid), adds the flat IR
check, and splits the benches' run dispatch so that CI builds them faster.
The figures below come from run 12 unless stated. Commits after ca49b7f
change only documents and run records.

Static IR drop is judged in two parts. Sign-off's `ir` check joins each
hardened lane into one node, so it cannot see the drop along a lane. The
project's own check, `make flat-ir`, places each lane's grid, cells and
register-file pins into the top's grid and stands in for that part, on the
specification's memory power ([IR report](doc/ir_report.rst)).

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +90.5 ps, hold +11.1 ps; top setup +52.1 ps, hold +7.2 ps | sign-off, run 12 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +52.9 ps, hold +5.8 ps, every mode; across the lanes' pin edge hold +22.6 ps at FF | flat timing in `make signoff`, run 12 |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 12 |
| scan shift | 100 MHz | met: shift setup +2.41 ns at SS in flat timing | flat timing, run 12 |
| clock tree | skew within sign-off's port limits | top latency 360 ps, skew 24 ps (port skew 11 ps); lane 213 ps, 24 ps; flat 323 to 401 ps over all 33,751 flops at SS, skew 27 ps | sign-off and flat timing, run 12 |
| hold repair | (own target) under 5% of placed cells | lane 229 of 14,347 (1.6%), top 2,404 of 71,293 (3.4%) | `make hold-buffers`, run 12 |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 12 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, sign-off run 12 |
| lane rate | at least 500 records per 1000 cycles | 500 (also with two credits and late credits) | lane bench, sign-off run 12 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 12 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with no exclusion | sign-off run 12 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 | sign-off run 12 |
| planted design faults | each caught by its named check | lane 3 of 3, top 3 of 3 (same-flow bypass, byte cap off by one both ways, OPEN frame before earlier descriptors, caught by the directed run `own_close`) | sign-off `faults`, run 12 |
| power at peak | (estimate: SRAMs typical only) | specification's basis (each memory at its figure, the top's workload): 191.4 mW, each lane 29.4 mW. Sign-off's basis: top 432 mW with each lane at its own run's 83.8 mW | `make flat-ir` and sign-off, run 12 ([IR report](doc/ir_report.rst)) |
| static IR drop | 3% a rail at 1.25 x peak: top 2.0% and lane 0.4% at peak | specification's basis, flat: top 1.55% (VDD), 1.66% (VSS) at peak; with each lane's own drop 2.12% and 2.29% at 1.25 x. Sign-off's `ir` (lanes joined, sign-off's basis): top 1.06%, 1.06%, lane 0.375%, 0.288% | `make flat-ir` and sign-off, run 12 |
| SLVT share | at most 35% of cells | lane 3.1%, top 4.2% (final netlists) | `make signoff`, run 12 |
| lane utilization at start of placement | 54% | 54.0% | `make signoff`, run 12 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um (9,041 um2); center 328.64 um; channels 10.8 um | sign-off goals, run 12 |
| cells | about 116,000 placed instances | 128,681 placed (top 71,293 and four lanes of 14,347, without taps, fill and decap); synthesis: lane 11,288, top 44,251 of its own | sign-off run 12, `make unit-sizes` |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass; the benches' BIST runs fail in a named macro | `make signoff` and sign-off, run 12 |
| hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, scan description, IR figures | `build/handoff`, 28 files and a MANIFEST of the commit. Release 1.0's read-back found the top's views 13 to 50 ps better than sign-off at the inputs (open, see below) | `make handoff`, run 12; read-back in run 10 |

CI (`make test`) passed all eleven steps in 34 minutes (33 min 53 s) on a
clean clone of commit 980a136 with an empty HOME, against 51 minutes for
release 1.0. The lane bench step took 397 s and the top's 503 s; the build
of both levels and the final-netlist checks (874 s) are now the longest
step. A sign-off run shared the machine during that CI run. CI is still over
its 20-minute aim. Commit ca49b7f changes only a test script that CI does
not run.

Open, each in [runs/011](runs/011_release.rst) or [runs/010](runs/010_release.rst):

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
- The top's timing views read the inputs 13 to 50 ps better than sign-off,
  setup and hold alike, in the read-back of run 10; the outputs agree within
  15 ps. The views were not read back in release 1.1, and the integration
  notes still ask for 50 ps of margin at the inputs.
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

    make test          # what CI runs (see above)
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
