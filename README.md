# Jihlava-NFC

Jihlava-NFC is the four-channel NAND flash DMA sequencer of a client PCIe SSD
controller. Firmware links 32-byte descriptors in host memory and rings a
doorbell over AHB-Lite. The block fetches the descriptors over a 128-bit AXI4
master, runs each one as NV-DDR3 command, address and data words on the 64-bit
PHY word port of its channel, and moves page data through per-channel
ping-pong buffers and one shared sector framer (randomizer and CRC-32 on 64
bits per cycle) that streams codewords to and from the LDPC codec. It is one
flat block in ASAP7 with a 1.0 GHz core clock, two divided clocks and 12 SRAM
macros.

![routed layout](doc/layout.png)

The picture shows the final database of run full-5 without its wires:
standard cells in grey, clock tree cells in green, the clock root (the
clk_core port buffer, the divider and the clock muxes) in red, the SRAM
macros in blue and the pins in orange on the die edge. The eight page buffers
stand in one row in PHY order with the framer at its center, the descriptor
caches at the ends of the north band, the AXI and AHB pins on the north edge,
the PHY pins on the south edge and the codec pins on the east edge.

## Status

The design is not signed off. The reference run is full-5 (runs/full_5.rst):
`make signoff SIGNOFF_ARGS=--record` on a clean checkout with an empty build
folder, at commit 6d54426. It gives SIGNOFF FAIL: 24 checks pass, and
slack, clocks and goals fail. The clocks check failed only on a pending row
that nothing failed under any more, and that row is gone.

Closed in full-5:

- the rtl check, which matches every register of the RTL in the netlist
  (57 of its 37,203 compare points rest on random simulation, not proof),
- data slew (0 pins over 320 ps at SS, 32 in full-4), by the ECO stage,
- clock-pin slew (27 ps worst at TT against 60 ps, 16 pins over in full-4),
- hold in functional mode at every corner (+4.7 ps at FF),
- setup in both modes at every corner (+1.9 ps at SS),
- clk_q's insertion window and skew (371 to 413 ps, 42 ps),
- DRC, LVS, routing, static IR drop, power, equivalence, gatesim, crossings,
  coverage and mutants, and the project's scan shift, four-state, views,
  Vt share, floorplan and feed point checks.

Open, each in `signoff/pending` with its figure:

- hold in shift mode at FF: -9.3 ps on 69 PHY input paths into the port
  registers behind the cycle generators' clock gates, which the ECO's
  shift-mode repair does not see;
- die area: 42,168 um2 against the frozen 42,136 to 42,137 um2, since the
  floorplan sized the core afresh from the new synthesis. flow/floorplan.py
  now sets the frozen core, which has not been routed yet;
- the clock report: clk_core 323 to 358 ps (window 300 to 350), clk_h 348 to
  432 ps (window 360 to 420) with 84 ps skew, and crossing skew of 100 ps
  between clk_core and clk_h and 83 ps between clk_core and clk_q, against
  80 ps. This is the fourth tree attempt (cts-2 clustering, full-2 to full-4
  leaf balancing and aims, full-5 bounded leaves and crossing aims). The
  causes of full-5's misses are found (run record cts-7), and the tree at
  HEAD removes the late clk_h leaf and cuts both crossing skews to about
  55 ps at global route, but it still puts the latest clk_core sink about
  5 ps over its window and has not been routed.

RTL freeze is declared at commit 6b548d6 with the outline below (the
Jihlava-NFC plan, section RTL freeze). Two RTL changes followed it with their
reasons, listed in that section. Commits after 6d54426 change the floorplan
(frozen core) and the clock tree script (run cts-8), so `make signoff` at HEAD
builds a different layout from full-5's, which no run has yet routed.

## Targets

Figures are from run full-5 (commit 6d54426) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +1.9 ps worst over both modes and all corners | full-5 |
| hold | met at every corner | functional mode met (+4.7 ps at FF); shift mode -9.3 ps at FF on 69 PHY inputs, not met | full-5 |
| uncertainty | setup 3% of each period, hold 10 ps | in both SDCs; the sdc check passes | full-5 |
| port budgets | codec 400 ps, AXI/AHB 1,000 ps, PHY 1,600 ps | in the SDC through at_mean_arrival; port-register skew passes | full-5 |
| insertion | clk_core 300 to 350 ps, divided 360 to 420 ps, every sink | clk_core 323 to 358, clk_h 348 to 432, clk_q 371 to 413 ps (SPEF, SS); clk_core and clk_h not met | full-5 |
| skew | 80 ps within each clock and at crossings | within: 35, 84, 42 ps; crossings 99.5 ps (clk_h) and 82.9 ps (clk_q); not met | full-5 |
| clock slew | 60 ps at TT on clock pins | 27 ps worst | full-5 |
| data slew | 320 ps at SS | 0 pins over | full-5 |
| SLVT share | at most 32% of cells | 11.6% at the floorplan, 6.0% final | full-5 |
| outline | 2:1, long edges north and south, 53% starting utilization, frozen die 288.468 x 146.07 um | die 288.684 x 146.07 um (42,168 um2), 0.216 um over the frozen width, not met; 53.0% start, 56.3% final | full-5 |
| routing layers | M1 to M7 signals, M8 and M9 power | signals M2 to M7, grid M8 and M9; routing check passes | full-5 |
| static IR drop | within 2% per rail | 1.24% VDD, 1.42% VSS at 86.5 mW, fed at the bumps | full-5 |
| throughput | 6,400 MB/s over the four PHY ports | 7,174 MB/s (workload), 7,891 MB/s from the worst start | full-5 (bench) |
| lane rate | 2,048 beats in 2,048 consecutive core cycles | met | `+test=lane_rate` |
| read completion | record address at most 5 clk_h after the last codec beat | met | `+test=directed` |
| size | about 50,000 placed cells (estimate), 12 macros | 68,453 synthesized, 67,622 placed, 83,644 final (13,948 of them hold buffers), 12 macros | full-5 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | full-5 |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95.0% (19 of 20) | full-5 |
| sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF FAIL, the misses listed above | full-5 |

Figures of all runs are in runs/table.rst. The cell count is over the
requirements' estimate because an ASAP7 flop has no enable, so every stored
bit of the queues and crossing FIFOs costs a flop and a hold multiplexer, and
the tree and hold repair add about 16,000 cells. The Jihlava-NFC plan
(section Measured size) gives the cells by unit and by flow step, and lists
the three surviving mutants (section Verification).

## Release

Release 1.0 is commit 6d54426 as built and judged by run full-5, and the
views that its `make views` wrote (runs/release_1_0.rst lists them with
their checksums). It is not signed off: `make signoff` gave SIGNOFF FAIL and
`signoff run --release` gave SIGNOFF FAIL on the same three checks. The open items above are part
of the release and stand in `signoff/pending`. The Jihlava-NFC integration
notes give the release's pin table, insertion, timing by clock pair, supply
figures and views.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. `make model` also needs the Debian package
rumur.

## Test command

    bash .ci/run

which installs pytest where it is missing and runs `make ci`: the pytest
suite, `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement, `signoff run --early` on the placed database and
scripts/check_floorplan.py.

## Building

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | ORFS stages in build/flow, each saving its database; `eco` repairs slew, capacitance and hold in both modes on the extracted routed wires and routes the design again |
| `make layout-image` | the routed picture of cells, clock tree, macros and pins from the final database |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF, both mode SDCs written from the final database, the pin table and the clock and timing reports for integration, in build/flow/views |
| `make signoff` | every stage, the views, the whole `signoff run` and beside it the project's own checks: the views read back, scan shift and four-state simulations of the final netlist, the clock report, the Vt share and utilization, the floorplan check and the feed points (`SIGNOFF_ARGS=--record` for a reference run) |
| `make unit-cells` | cells and flops by unit, from the flow's synthesis with the hierarchy kept |
| `make power-sources` | the sign-off feed points, generated from the bump pattern and the grid |
| `make model` | the Murphi models of the descriptor protocol |
| `make ir-estimate` | OpenROAD static IR on the placed database |

A stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench and its models |
| constraints/ | SDC of the func and shift modes |
| flow/ | ORFS configuration, hooks, floorplan, grid, scan insertion, clock tree, ECO |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks and reports (scan shift, four-state, floorplan, clocks, Vt share, feed points, views, cell counts) |
| model/ | Python reference model and the Murphi models |
| doc/ | plan, interface, units, design review, protocol models, integration notes |
| runs/ | run table and records |
