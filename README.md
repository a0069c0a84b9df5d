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

![Placed top, run 3](runs/img/mirid_rsc_place.png)

*Placed top (run 3): lanes 0 and 1 at the west end, 2 and 3 at the east,
the staging pairs as full-height walls around the core.*

## Status

Trial netlist: the whole design at full size, synthesized and placed at
1.0 GHz at both levels, and the lane also routed with its hand-off views.
Nothing is signed off yet. The lane's whole sign-off run (run 5) passed
every check but two: the mutation score, which is on the pending list, and
the record of its figures, which a run with `--record` then wrote. The top's
clock tree and routing, its GDS and its whole sign-off run are the next
pass. Figures below come from commit dad5e75, run 3 in
[runs/](runs/index.rst), unless stated.

| target | specification | measured | from |
|---|---|---|---|
| core clock, placed, SS with 5% OCV | 1.0 GHz, WNS no worse than -50 ps at placement | lane +40.8 ps, top -16.7 ps | run 3, flow timing, ideal clocks |
| core clock, routed lane, sign-off | 1.0 GHz in func, shift and mbist at SS, TT and FF | setup +135 ps, hold +6.2 ps; routing, electrical and clock checks pass | run 4, sign-off with `--only` |
| fabric clock | 500 MHz | met at placement (+276 ps) | run 2 (fab_clk paths unchanged since) |
| scan shift | 100 MHz | not timed yet | |
| receive throughput, many flows | at least 833 beats per 1000 cycles | 1000 | top bench `test=workload`, RTL, commit 7f693d8 |
| one flow into one lane | at least 833 beats per 1000 cycles | 929 | top bench `test=single_flow`, RTL, commit 7f693d8 |
| lane rate | one record every 2 cycles with 2 credits and at depth 4 | 500 records per 1000 cycles in both | lane bench `test=rate_depth2`, `test=rate`, RTL, commit 7f693d8 |
| verdict latency | at most 8 cycles | 5 cycles | lane bench `test=latency`, RTL, commit 7f693d8 |
| mutants caught | at least 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 20 of 20; lane 28 of 30 and 19 of 20 | CI on a clean clone, commit e01de33 |
| SLVT share | at most 35% of cells | lane 1.2%, top 3.1% | synthesis, run 3 |
| lane utilization at start of placement | 54% | 54.0% | run 3, floorplan check |
| outline | 8:1 strip | 781.92 x 97.74 um (8.0:1); lane 214.65 x 42.12 um | run 3 |
| static IR drop at 1.25 x peak | top 2.0%, lane 0.4% per rail | lane 0.373% (VDD), 0.288% (VSS) | lane: sign-off, run 5, on the lane bench's peak workload |
| | | top 1.42% (VDD) | top: floorplan estimate from the plan's power figures, not sign-off |
| cells | lane about 25,000; top about 16,000 of its own | lane 11,297; top 44,263 | synthesis, run 3 |

CI (`make test`, 16 minutes on a clean clone at commit e01de33) passes all
nine steps: lint, bench and mutants of both levels, the lane's placement
checks, equivalence of its synthesized and placed netlists, early sign-off
of both levels, and the lane's floorplan check. Open items are listed with
their reasons in [signoff/pending](signoff/pending).
The top is well over its cell estimate (see [run 1](runs/001_trial_netlist.rst));
the lane is under it, even at the largest queue depth.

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

    make test          # what CI runs: bench, lane through placement, equivalence, early sign-off, floorplan check
    make rsc_lane-place mirid_rsc-place
    make sizing        # the lane at each metadata queue depth
    make signoff       # every level to GDS and the whole sign-off (not yet complete)

`build/` holds every result and is never committed; a stage is redone when
the content of its inputs changes.
