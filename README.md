# Jihlava-NFC

Jihlava-NFC is the four-channel NAND flash DMA sequencer of a client PCIe SSD
controller. Firmware links 32-byte descriptors in host memory and rings a
doorbell over AHB-Lite. The block fetches the descriptors over a 128-bit AXI4
master, runs each one as NV-DDR3 command, address and data words on the 64-bit
PHY word port of its channel, and moves page data through per-channel
ping-pong buffers and one shared sector framer (randomizer and CRC-32 on 64
bits per cycle) that streams codewords to and from the LDPC codec. It is one
flat block in ASAP7 with a 1.0 GHz core clock, two divided clocks, 12 SRAM
macros and about 82,000 placed cells.

![routed layout](doc/layout.png)

The picture shows the routed database of run full-4 without its wires:
standard cells in grey, clock tree cells in green, the clock root (the
clk_core port buffer, the divider and the clock muxes) in red, the SRAM
macros in blue and the pins in orange on the die edge. doc/place.png shows the placed
design of run place-1 with its macros: descriptor caches at the ends of the
north band, the eight page buffers in one row in PHY order with the framer at
its center, PHY pins on the south edge and codec pins east.

**Status.** The design is not signed off: the whole `signoff run` gives
SIGNOFF FAIL, and every miss stands in `signoff/pending` with its figure. RTL
freeze is declared at commit 6b548d6, with the outline below (the
Jihlava-NFC plan, section RTL freeze). `make signoff` builds the design from
synthesis to GDS and runs the sign-off and the project's own checks.

The reference run is full-4 (runs/full_4.rst), built stage by stage as the
Makefile does, in its own work folder, and judged by `signoff run -D
work=build/flow_d`. Sign-off passes 24 checks there, among them DRC, LVS,
routing, static IR drop, equivalence with the synthesized netlist, gatesim,
crossings, coverage and mutants, and the slack check meets setup in both
modes at every corner and hold in functional mode. The open items, each in
`signoff/pending`:

- data slew: 32 pins over 320 ps at SS, worst 339 ps;
- hold in shift mode at FF: -5.5 ps on 34 AXI read-data input paths;
- clock-pin slew at TT: 16 pins on one clk_h leaf over 60 ps, worst 177 ps;
- the rtl check: 2,615 registers that it cannot match to the RTL (all 721
  outputs are proved equal, and gatesim passes);
- crossing skew (the project's clock report): 105.1 ps between clk_core and
  clk_h, 80.2 ps between clk_core and clk_q, against 80 ps.

The timing views (`make views`) were not written for full-4, and `make
signoff` has not yet been run end to end from a clean checkout.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +28.3 ps worst over both modes and all corners | full-4 |
| hold | met at every corner | functional mode met (+0.6 ps at FF); shift mode -5.5 ps at FF | full-4 |
| uncertainty | setup 3% of each period, hold 10 ps | in both SDCs; the sdc check passes | full-4 |
| port budgets | codec 400 ps, AXI/AHB 1,000 ps, PHY 1,600 ps | in the SDC through at_mean_arrival; port-register skew passes | full-4 |
| insertion | clk_core 300 to 350 ps, divided 360 to 420 ps, every sink | mean clk_core 345, clk_h 385, clk_q 377; sinks 328 to 364, 372 to 445 and 356 to 411 (SPEF, SS), so each clock has sinks outside its window, not met | full-4 |
| skew | 80 ps within each clock and at crossings | within: 36, 73, 54 ps; crossings: 105.1 ps (clk_h), 80.2 ps (clk_q), not met | full-4 |
| SLVT share | at most 32% of cells | 9.1% at the floorplan, 3.3% final | full-4 |
| outline | 2:1, long edges north and south, 53% starting utilization | die 288.468 x 146.07 um, core 284.148 x 141.75 um, 53.0% start, 55.9% final | full-4 |
| routing layers | M1 to M7 signals, M8 and M9 power | signals M2 to M7, grid M8 and M9; routing check passes | full-4 |
| static IR drop | within 2% per rail | 1.24% VDD, 1.36% VSS at 84.2 mW, fed at the bumps | full-4 |
| throughput | 6,400 MB/s over the four PHY ports | 7,174 MB/s | full-4 (bench) |
| lane rate | 2,048 beats in 2,048 consecutive core cycles | met | `+test=lane_rate` |
| read completion | record address at most 5 clk_h after the last codec beat | met | `+test=directed` |
| size | about 50,000 placed cells, 12 macros | 81,952 placed cells, 12 macros | full-4 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | full-4 |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95.0% (19 of 20) | full-4 |
| sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF FAIL, the misses listed above | full-4 |

Figures of runs full-1 to full-4 are in runs/table.rst. The cell count is over
the requirements' estimate because an ASAP7 flop has no enable, so every
stored bit of the queues and crossing FIFOs costs a flop and a hold mux (run
record synth-1), and the tree and hold repair add about 14,000 cells. Three
mutants survive; the Jihlava-NFC plan (section Verification) lists them.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with pytest. `make model` also needs the Debian package
rumur.

## Test command

    bash .ci/run

which installs pytest and runs `make ci`: the pytest suite, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early`
on the placed database and scripts/check_floorplan.py.

## Building

| target | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | ORFS stages in build/flow, each saving its database; `eco` repairs slew, capacitance and hold in both modes on the extracted routed wires and routes the changes |
| `make layout-image` | the routed picture of cells, clock tree, macros and pins from the final database |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF, both mode SDCs written from the final database, the pin table and the clock and timing reports for integration, in build/flow/views |
| `make signoff` | every stage, the views, the whole `signoff run` and beside it the project's own checks: the views read back, scan shift and four-state simulations of the final netlist, the clock report, the Vt share and utilization, the floorplan check and the feed points (`SIGNOFF_ARGS=--record` for a reference run) |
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
| flow/ | ORFS configuration, hooks, floorplan, grid, scan insertion |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks (scan shift, four-state, floorplan, clocks, Vt share, feed points) |
| model/ | Python reference model and the Murphi models |
| doc/ | plan, interface, units, design review, protocol models, integration notes |
| runs/ | run table and records |
