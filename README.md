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

![Routed top, run 10](runs/img/mirid_rsc_route.png)

*Routed top (run 10): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status: Release 1.0

Release 1.0 is commit ab9c661. One `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a clean checkout and an empty build folder
(run 10 in [runs/](runs/index.rst)) built both levels to GDS, ran the
sign-off command with its release bars on the lane and then the top, wrote
the hand-off set and ran every check of the project's own. It gave SIGNOFF
PASS for the lane (30 checks) and the top (31 checks), with the planted
design faults caught at both levels, and all 12 steps passed in 132 minutes
(`build/signoff/summary.txt`). [signoff/pending](signoff/pending) holds no
row. The RTL is frozen at commit bb53576 (see the specification, Outline
and RTL freeze). The figures below come from run 10 unless stated, and
equal those of run 9, since the layout did not change. Commits after
ab9c661 change only documents and run records.

| target | specification | measured | from |
|---|---|---|---|
| core clock, sign-off, SS with 5% OCV, hold at FF | 1.0 GHz in func, shift and mbist | lane setup +90.5 ps, hold +11.1 ps; top setup +47.9 ps, hold +7.8 ps | sign-off, run 10 |
| core clock, flat across the hierarchy | 1.0 GHz | setup +48.8 ps, hold +7.7 ps, every mode; across the lanes' pin edge hold +21.9 ps at FF | flat timing in `make signoff`, run 10 |
| fabric clock and tck | 500 MHz, 100 MHz | met in every mode (in the top's slack above) | sign-off, run 10 |
| scan shift | 100 MHz | met: shift setup +2.42 ns at SS in flat timing | flat timing, run 10 |
| clock tree | skew within sign-off's port limits | top latency 357 ps, skew 25 ps (port skew 12 ps); lane 213 ps, 24 ps; flat 320 to 400 ps over all 33,751 flops at SS, skew 29 ps | sign-off and flat timing, run 10 |
| hold repair | (own target) under 5% of placed cells | lane 229 of 14,347 (1.6%), top 2,334 of 71,255 (3.3%) | `make hold-buffers`, run 10 |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, sign-off run 10 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, sign-off run 10 |
| lane rate | at least 500 records per 1000 cycles | 500 (also with two credits and late credits) | lane bench, sign-off run 10 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, sign-off run 10 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, with no exclusion | sign-off run 10 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 30 of 30 and 20 of 20; lane 29 of 30 and 20 of 20 | sign-off run 10 |
| planted design faults | each caught by its named check | lane 3 of 3, top 3 of 3 (same-flow bypass, byte cap off by one both ways, OPEN frame before earlier descriptors) | sign-off `faults`, run 10 |
| power at peak | (estimate: SRAMs typical only) | top 432 mW with each lane at its own run's 83.8 mW; each lane 54.4 mW by Liberty under the top's workload (81.4 mW with 3 mW a register file) | sign-off and `make lane-power`, run 10 ([IR report](doc/ir_report.rst)) |
| static IR drop | 3% a rail at 1.25 x peak: top 2.5%, lane 0.5% (2.0% and 0.4% at peak) | sign-off at peak: top 1.51% (VDD), 1.28% (VSS), lane 0.375%, 0.288%; at 1.25 x the sums are 2.36% and 1.96%. Floorplan estimate of the top 4.13%, 3.94% at peak (open, see below) | sign-off run 10; estimate in the `ir` stage of run 10 |
| SLVT share | at most 35% of cells | lane 3.1%, top 4.2% (final netlists) | `make signoff`, run 10 |
| lane utilization at start of placement | 54% | 54.0% | `make signoff`, run 10 |
| outline | 8:1 strip, channels at most 12 um | 781.92 x 97.74 um (76,425 um2, 8.0:1); lane 214.65 x 42.12 um (9,041 um2); center 328.64 um; channels 10.8 um | sign-off goals, run 10 |
| cells | about 116,000 placed instances | 128,643 placed (top 71,255 and four lanes of 14,347, without taps, fill and decap); synthesis: lane 11,288, top 44,251 of its own | sign-off run 10, `make unit-sizes` |
| scan, four-state reset, BIST | every chain flushes; no unknown control output; BIST of 44 macros finds an injected fault | 4 lane chains and 24 top chains flush; pass; 45 runs pass; the benches' BIST runs fail in a named macro | `make signoff` and sign-off, run 10 |
| hand-off | GDS, LEF, Liberty, netlists, SPEF, SDC, scan description, IR figures | `build/handoff`, 28 files and a MANIFEST of the commit; the top's views read back at their port budgets: outputs within 15 ps of sign-off's port slacks, inputs 13 to 50 ps optimistic (open) | `make handoff` in run 10, `make handoff-readback` once |

CI (`make test`) passed all eleven steps in 36 minutes on the landing of
commit b9804f9; the release changes the hand-off, the stream merge and the
documents, which CI builds through the final-netlist checks.

Open, each in [runs/010](runs/010_release.rst):

- Top IR drop. Sign-off's analysis joins each lane into one node, so a lane
  conducts like an ideal wire there. This is a limit of the sign-off
  command for a top with hardened blocks, which no pending row can hold
  because the check itself passes. The floorplan estimate, which spreads
  each lane's current along its pins, stands in and reads 4.13% and 3.94%
  at peak, over the top's 2.0%, and about 5.6% bump to lane cell at 1.25
  times peak against the 3% limit. Lane power under the top's own workload
  is only 2.8% below what sign-off counts, because the register files'
  Liberty power is clock-pin energy. Closing it needs a change of plan
  ([IR report](doc/ir_report.rst)).
- Sizes: the metadata queue is deeper than the rate needs and one register
  deeper than its credits can fill, and the other structures listed in the
  specification could shrink; none was resized after the freeze.
- One mutant survives in the lane (the tick-wrap compare, reached only after
  4.2 million cycles).
- The top's receive inputs keep 1,133 hold cells: their locked budgets have
  a least delay of 0 at the mean clock arrival.
- The top's timing views read the inputs 13 to 50 ps better than sign-off,
  setup and hold alike, in the read-back of run 10; the outputs agree within
  15 ps. The cause is not settled (the derates are in the views; the
  timer's use of their clock-tree delays is a likely part), so the
  integration notes ask for 50 ps of margin at the inputs.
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
the OpenROAD flow scripts' ASAP7 platform (`$FLOW_HOME`), and the sign-off
command `signoff`, which is the project's sign-off.

    make test          # what CI runs (see above)
    make mirid_rsc-final   # both levels to GDS, the lane first
    make handoff       # after the sign-off runs: build/handoff with GDS, LEF, Liberty, SPEF, netlist, SDC a mode, scan chains, IR figures, MANIFEST
    make handoff-readback  # once: the top's hand-off views read back at their port budgets
    make checks        # the project's own checks on RTL and final netlists
    make signoff       # the sign-off: both levels built, signed off (lane first) and every own check, one summary
    make flat-timing   # flat timing across the hierarchy, after the sign-off runs
    make lane-power    # each lane's power under the top's workload, after the sign-off runs
    make unit-sizes    # cells, flops and area of each unit
    make sizing        # the lane at each metadata queue depth

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.
