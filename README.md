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

The picture shows the final database of run full-6 without its wires:
standard cells in grey, clock tree cells in green, the clock root (the
clk_core port buffer, the divider and the clock muxes) in red, the SRAM
macros in blue and the pins in orange on the die edge. The eight page buffers
stand in one row in PHY order with the framer at its center, the descriptor
caches at the ends of the north band, the AXI and AHB pins on the north edge,
the PHY pins on the south edge and the codec pins on the east edge.

## Status

The design is not signed off. The reference run is full-6 (runs/full_6.rst):
`make signoff SIGNOFF_ARGS=--record` on a clean checkout with an empty build
folder, at commit 01f286a. It gives SIGNOFF FAIL: 24 checks pass, and
slack, clocks and goals fail. Slack and goals failed only on pending rows
that nothing failed under any more, and those rows are gone; the clocks
check fails on one clock pin. Judged again on full-6's databases with the
new pending list (`signoff run --only lock,clocks,slack,goals`), lock and
slack pass and clocks is open on its pending row; goals cannot be judged
alone there, since it needs the bench and size figures.

Closed in full-6:

- hold in shift mode at FF (+4.4 ps; -9.3 ps in full-5), since the ECO's
  shift-mode sessions now time the registers behind the clock gates,
- the frozen outline: die 288.468 x 146.07 um = 42,136.5 um2,
- clk_core's insertion window (305 to 349 ps) and clk_q's (363 to 396 ps),
  the skew within each clock (44, 71 and 33 ps) and the clk_q crossing
  (66 ps),
- setup in both modes at every corner (+16.5 ps at SS), hold in functional
  mode at every corner (+5.0 ps at FF), data slew (0 pins over 320 ps),
- the rtl check, DRC, LVS, routing, static IR drop, power, equivalence,
  gatesim, crossings, coverage and mutants, and the project's scan shift,
  four-state, views, Vt share, floorplan and feed point checks.

Open, each in `signoff/pending` with its figure:

- clock slew at TT: 74.3 ps against 60 ps on one clock pin,
  u_axi_master.m_axi_wdata[34];
- the clock report: clk_h's latest sinks at 442 ps (window 360 to 420) and
  the crossing skew between clk_core and clk_h, 112 ps against 80 ps.

Both come from the clk_h leaves in the pocket east of channel 3's first page
buffer. Their tree buffer stands 57 um west, and the straight leg between
them runs through the 2.16 um gap between the page buffers and the
descriptor caches, which the tree script counts as clear; the route goes
round the macros (run record cts-9). This is the fifth tree attempt (cts-2
clustering, full-2 to full-4 leaf balancing and aims, full-5 bounded leaves
and crossing aims, full-6 SLVT clk_core tree and fine root step, with the
cts-9 trials on the pocket). The cts-9 trials closed that gap to the leaf
test and relayed the blocked leaves: at global route the pocket's flops went
from 461 to 428 ps and the crossing from 110 to 74 ps, but descriptor cache
3's pin moved from 417 to 445 ps, and driving that pin from south of the
page buffers brought it to 413 ps but left another clk_h flop at 447 ps.
Neither trial was kept, and neither was routed.

RTL freeze is declared at commit 6b548d6 with the outline below (the
Jihlava-NFC plan, section RTL freeze). Two RTL changes followed it with their
reasons, listed in that section. Commits after 01f286a change only documents
and run records.

## Targets

Figures are from run full-6 (commit 01f286a) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +16.5 ps worst over both modes and all corners | full-6 |
| hold | met at every corner | +5.0 ps at FF in functional mode, +4.4 ps at FF in shift mode | full-6 |
| uncertainty | setup 3% of each period, hold 10 ps | in both SDCs; the sdc check passes | full-6 |
| port budgets | codec 400 ps, AXI/AHB 1,000 ps, PHY 1,600 ps | in the SDC through at_mean_arrival; port-register skew passes | full-6 |
| insertion | clk_core 300 to 350 ps, divided 360 to 420 ps, every sink | clk_core 305 to 349, clk_h 371 to 442, clk_q 363 to 396 ps (SPEF, SS); clk_h not met | full-6 |
| skew | 80 ps within each clock and at crossings | within: 44, 71, 33 ps; crossings 112.3 ps (clk_h, not met) and 66.1 ps (clk_q) | full-6 |
| clock slew | 60 ps at TT on clock pins | 74.3 ps on one pin, not met; every other pin within | full-6 |
| data slew | 320 ps at SS | 0 pins over | full-6 |
| SLVT share | at most 32% of cells | 11.6% at the floorplan, 6.9% final | full-6 |
| outline | 2:1, long edges north and south, 53% starting utilization, frozen die 288.468 x 146.07 um | die 288.468 x 146.07 um (42,136.5 um2); 53.0% start, 56.0% final | full-6 |
| routing layers | M1 to M7 signals, M8 and M9 power | signals M2 to M7, grid M8 and M9; routing check passes | full-6 |
| static IR drop | within 2% per rail | 1.25% VDD, 1.38% VSS at 87.0 mW, fed at the bumps | full-6 |
| throughput | 6,400 MB/s over the four PHY ports | 7,174 MB/s (workload), 7,891 MB/s from the worst start | full-6 (bench) |
| lane rate | 2,048 beats in 2,048 consecutive core cycles | met | `+test=lane_rate` |
| read completion | record address at most 5 clk_h after the last codec beat | met | `+test=directed` |
| size | about 50,000 placed cells (estimate), 12 macros | 68,441 synthesized (sign-off's count), 81,732 final (11,795 of them hold buffers), 12 macros | full-6 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | full-6 |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95.0% (19 of 20) | full-6 |
| sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF FAIL, the misses listed above | full-6 |

Figures of all runs are in runs/table.rst. The cell count is over the
requirements' estimate because an ASAP7 flop has no enable, so every stored
bit of the queues and crossing FIFOs costs a flop and a hold multiplexer, and
the tree and hold repair add about 13,000 cells (run full-6). The Jihlava-NFC plan
(section Measured size) gives the cells by unit and by flow step, and lists
the three surviving mutants (section Verification).

## Release

Release 1.0 is commit 6d54426 as built and judged by run full-5, and the
views that its `make views` wrote (runs/release_1_0.rst lists them with
their checksums). It is not signed off: `make signoff` gave SIGNOFF FAIL and
`signoff run --release` gave SIGNOFF FAIL on the same three checks, and its
open items (full-5's) are listed in runs/release_1_0.rst. The Jihlava-NFC
integration notes give the release's pin table, insertion, timing by clock
pair, supply figures and views. Run full-6 came after release 1.0 and
closes its shift-mode hold and outline misses; no new release was cut from
it.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `skew`, `final` | ORFS stages in build/flow, each saving its database; `eco` trims the clock leaves on the extracted routed wires, then repairs slew, capacitance and hold in both modes and routes the design again; `skew` swaps clock buffer flavors where a leaf still ends late or on a crossing over its aim, keeping each swap only where no mode and corner loses slack under its floor |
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
