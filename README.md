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

![Routed top, run 8](runs/img/mirid_rsc_route.png)

*Routed top (run 8): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status

First full pass: both levels go from RTL to GDS through make, and both
signed off whole, every mode at SS, TT and FF, in run 8 at commit bb53576:
the lane SIGNOFF PASS (28 checks), the top SIGNOFF PASS (29 checks). The RTL is frozen
at that commit (see the specification, Outline and RTL freeze). The figures
below come from run 8 in [runs/](runs/index.rst) unless stated;
[signoff/pending](signoff/pending) lists what is open.

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +135.3 ps, hold +6.2 ps; top setup +37.4 ps, hold +7.4 ps | sign-off, run 8 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +43.1 ps, hold +6.2 ps (FF, inside the lanes), every mode | `make flat-timing`, run 8 |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 8 |
| scan shift | 100 MHz | met: shift setup +2.42 ns at SS | sign-off, run 8 |
| clock tree | skew within sign-off's port limits | top latency 378 ps, skew 30 ps (port skew 11 ps); lane 211 ps, 27 ps; flat 323 to 421 ps over all 33,751 flops of both levels at SS, skew 47 ps | sign-off and flat timing, run 8 |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 8 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, sign-off run 8 |
| lane rate | one record every 2 cycles with 2 credits and at depth 4 | 500 records per 1000 cycles in both | lane bench, sign-off run 8 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 8 |
| coverage | 90% of lines and branches | top 100% and 100%, lane 100% and 100% | sign-off run 8 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 20 of 20; lane 28 of 30 and 19 of 20 | sign-off run 8 |
| static IR drop at 1.25 x peak | 3% per rail: top 2.0%, lane 0.4% | top 1.51% (VDD), 1.33% (VSS); with the lane 1.88% of the 2.4% at peak; lane 0.373% (VDD), 0.288% (VSS) | sign-off run 8, at 434 mW in all (lane 84 mW) |
| SLVT share | at most 35% of cells | lane 2.9%, top 3.4% (final netlists) | `make final-checks`, run 8 |
| lane utilization at start of placement | 54% | 54.0% | `make final-checks`, run 8 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um; center 328.64 um; channels 10.8 um | sign-off, run 8 |
| cells | lane about 25,000; top about 16,000 of its own | lane 11,288; top 44,251 (89,368 in all levels) | synthesis, sign-off run 8 |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass | `make final-checks`, run 8 |

CI (`make test`, 26 minutes on a clean clone at commit 9a6ca4e) passes all
twelve steps: lint, bench, coverage and mutants of both levels, the
four-state checks on RTL, the lane's placement checks and equivalence, early
sign-off of both levels, the lane's floorplan check, and the whole flow of
both levels to GDS with the final-netlist checks.

Open and weak points, each in [runs/008](runs/008_signoff_pass.rst): the
top's own cell count is almost three times its estimate; hold repair adds
many buffers (most at the macros' inputs); the lanes count at the top with
the power of their own bench, which is about six times the per-lane load of
the top's workload; the floorplan IR estimate reads the top about three
times worse than sign-off and is left as a warning; the BIST fail branch is
excluded from RTL coverage and covered only by the gate-level BIST check;
two mutants survive in each bench.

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
- [runs/index.rst](runs/index.rst): the table of runs and their records.
- [tests/README.rst](tests/README.rst): the project's own checks.
- [tools/README.rst](tools/README.rst): the tools, their versions and which
  step each runs.

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), OpenROAD, Verilator,
the OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), and the sign-off
command `signoff`, which is the project's sign-off.

    make test          # what CI runs (see above)
    make mirid_rsc-final   # both levels to GDS, the lane first
    make handoff       # GDS, LEF, Liberty and SPEF of each corner, netlist and SDC of both levels
    make checks        # the project's own checks on RTL and final netlists
    make signoff       # the whole sign-off of both levels, the lane first
    make flat-timing   # flat timing across the hierarchy, after make signoff
    make sizing        # the lane at each metadata queue depth

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.
