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

![Routed top, run 9](runs/img/mirid_rsc_route.png)

*Routed top (run 9): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status

Signed off: one `make signoff` from an empty build folder, in run 9 at
commit 28db243 (67 minutes at eight threads), built both levels to GDS and
their hand-off views and gave SIGNOFF PASS for the lane (28 checks) and the
top (29 checks), every mode at SS, TT and FF, and every check of the
project's own passed (`build/signoff/summary.txt`). The RTL is frozen at
commit bb53576 (see the specification, Outline and RTL freeze). The figures
below come from run 9 in [runs/](runs/index.rst) unless stated;
[signoff/pending](signoff/pending) holds no row.

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +90.5 ps, hold +11.1 ps; top setup +47.9 ps, hold +7.8 ps | sign-off, run 9 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +48.8 ps, hold +7.7 ps, every mode; across the lanes' pin edge hold +21.9 ps at FF | flat timing in `make signoff`, run 9 |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 9 |
| scan shift | 100 MHz | met: shift setup +2.42 ns at SS in flat timing | flat timing, run 9 |
| clock tree | skew within sign-off's port limits | top latency 358 ps, skew 25 ps (port skew 12 ps); lane 213 ps, 24 ps; flat 320 to 400 ps over all 33,751 flops at SS, skew 29 ps | sign-off and flat timing, run 9 |
| hold repair | (own target) under 5% of placed cells | lane 229 of 14,347 (1.6%), top 2,334 of 71,255 (3.3%); run 8 had 16.0% at both | `make hold-buffers`, run 9 |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 9 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, sign-off run 9 |
| lane rate | at least 500 records per 1000 cycles | 500 (also with two credits and late credits) | lane bench, sign-off run 9 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 9 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with no exclusion | sign-off run 9 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 | sign-off run 9 |
| static IR drop at 1.25 x peak | 3% per rail: top 2.0%, lane 0.4% | sign-off: top 1.51% (VDD), 1.28% (VSS), lane 0.375%; floorplan estimate of the top 4.13%, 3.94% (open, see below) | sign-off run 9 at 432 mW; estimate of run 8 |
| SLVT share | at most 35% of cells | lane 3.1%, top 4.2% (final netlists) | `make signoff`, run 9 |
| lane utilization at start of placement | 54% | 54.0% | `make signoff`, run 9 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um (9,041 um2); center 328.64 um; channels 10.8 um | sign-off goals, run 9 |
| cells | about 116,000 placed instances | 128,643 placed (top 71,255 and four lanes of 14,347, without taps, fill and decap); synthesis: lane 11,288, top 44,251 of its own | sign-off run 9, `make unit-sizes` |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass; the benches' BIST runs fail in a named macro | `make signoff` and sign-off, run 9 |

CI (`make test`) passes all eleven steps in 34 minutes on a clean clone at
commit c8235eb: lint, bench, coverage and mutants of both levels, the
four-state checks on RTL, the lane's placement checks and equivalence, early
sign-off of both levels, the lane's floorplan check, and the whole flow of
both levels to GDS with the final-netlist checks. Later commits change only
documents and records.

Open, each in [runs/009](runs/009_hold_at_cause.rst):

- Top IR drop. Sign-off's analysis joins each lane into one node, so a lane
  conducts like an ideal wire there. This is a limit of the sign-off
  command for a top with hardened blocks, which no pending row can hold
  because the check itself passes. The floorplan estimate, which spreads
  each lane's current along its pins, stands in and reads 4.13% and 3.94%,
  over the top's 2.0% at the power analyzed (conservative: each lane at its
  own bench's load). Closing it needs a change of plan.
- Sizes: the metadata queue is deeper than the rate needs and one register
  deeper than its credits can fill, and the other structures listed in the
  specification could shrink; none was resized after the freeze.
- One mutant survives in the lane (the tick-wrap compare, reached only after
  4.2 million cycles).
- The top's receive inputs keep 1,133 hold cells: their locked budgets have
  a least delay of 0 at the mean clock arrival.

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
    make signoff       # the sign-off: both levels built, signed off (lane first) and every own check, one summary
    make flat-timing   # flat timing across the hierarchy, after the sign-off runs
    make unit-sizes    # cells, flops and area of each unit
    make sizing        # the lane at each metadata queue depth

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.
