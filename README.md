# Jihlava-NFC

Jihlava-NFC is the four-channel NAND flash DMA sequencer of a client PCIe SSD
controller. Firmware links 32-byte descriptors in host memory and rings a
doorbell over AHB-Lite. The block fetches the descriptors over a 128-bit AXI4
master, runs each one as NV-DDR3 command, address and data words on the 64-bit
PHY word port of its channel, and moves page data through per-channel
ping-pong buffers and one shared sector framer (randomizer and CRC-32 on 64
bits per cycle) that streams codewords to and from the LDPC codec. It is one
flat block in ASAP7 with a 1.0 GHz core clock, two divided clocks, 12 SRAM
macros and about 68,000 placed cells.

![placed layout](doc/place.png)

The picture is the placed design of run place-1: descriptor caches at the ends
of the north band, the eight page buffers in one row in PHY order with the
framer at its center, PHY pins on the south edge, codec pins east.

**Status.** The design is not signed off, and RTL freeze is not declared. The
RTL passes its bench, coverage, mutants and the early sign-off checks, and the
placed design meets timing with ideal clocks. The clock trees are built (run
cts-2) with every clock's mean insertion in its window and setup met, but the
project's clock report fails on skew. Global routing has run (route-1);
detailed routing, GDS and the whole `signoff run` have not been reached, so there is no `signoff/pending`
list yet; the open items are:

- hold after the tree: -42.9 ps at one register; the tree database holds
  20,342 hold buffers (the tool's message counts only its last pass, 10,422),
  about 10,000 of them on scan inputs, far above the plan's 3,433 to 7,785
  (cts-2); at global route (route-1, 0 overflow) setup was +2.65 ps
  and hold met after 3,989 more buffers, almost all on scan inputs;
- skew within the divided clocks and at the crossings: 100 to 130 ps in the
  project's clock report against 80 ps (cts-2, estimated wires);
- static IR drop: only an estimate on the placed design (place-1);
- detailed routing, fill, GDS, DRC, LVS, power and the signed IR drop: not
  reached;
- the scan shift simulation has run on a placed netlist only.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +72.1 ps with ideal clocks (place-2); +1.1 ps after the tree, hold -42.9 ps (cts-2) | place-2, cts-2 |
| divided clocks | clk_h 500 MHz, clk_q 250 MHz, synchronous | every clock pair positive at placement | place-2 |
| uncertainty | setup 3% of each period, hold 10 ps | in both SDCs, signoff sdc check passes | early on place-1 |
| port budgets | codec 400 ps, AXI/AHB 1,000 ps, PHY 1,600 ps | in the SDC through at_mean_arrival, met at placement | place-1 |
| insertion | clk_core 300 to 350 ps, divided 360 to 420 ps | clk_core 339, clk_h 380, clk_q 388 (flow estimate, M5 clock wires); 364, 420, 443 in the project's report (platform wire RC) | cts-2 |
| skew | 80 ps within each clock and at crossings | 100 to 130 ps (project's report, estimated wires), not met | cts-2 |
| SLVT share | at most 32% of cells | 4.9% placed, 3.8% after the tree | place-1, cts-2 |
| outline | 2:1, long edges north and south, 53% starting utilization | core 284.04 x 142.02 um, 53.0% | place-1 |
| routing layers | M1 to M7 signals, M8 and M9 power | flow settings and grid, checked by scripts/check_floorplan.py | place-1 |
| static IR drop | within 2% per rail | estimate 4.29% VDD at the unbuffered clock muxes, 0.91% elsewhere; not signed | place-1 |
| throughput | 6,400 MB/s over the four PHY ports | 7,175 MB/s | `+test=workload` |
| lane rate | 2,048 beats in 2,048 consecutive core cycles | met | `+test=lane_rate` |
| read completion | record address at most 5 clk_h after the last codec beat | met | `+test=directed` |
| size | about 50,000 placed cells, 12 macros | 67,471 placed cells (place-2), 88,436 after the tree and hold repair (cts-2), 12 macros, OPQ_DEPTH 4 | place-2, cts-2 |
| coverage | 90% of lines and branches | 98.6% of lines, 98.0% of branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 85.0% (17 of 20) | signoff mutants |
| sign-off | `signoff run` gives SIGNOFF PASS | not run whole | |

The placement figures come from commits 34534cb and 4e5f847, the tree from
8215101 with the scripts now in flow/, and the bench, coverage and mutant
figures from commit 1cc4315 (`signoff run --only
lock,design,bench,coverage,mutants`). Five mutants survive; the Jihlava-NFC plan (section Verification) lists
them. The cell count is over the requirements' estimate because an ASAP7
flop has no enable, so every stored bit of the queues and crossing FIFOs costs
a flop and a hold mux (run record synth-1).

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | ORFS stages in build/flow, each saving its database |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and both SDCs in build/flow/views |
| `make signoff` | the whole `signoff run` and the project's own checks |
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
| scripts/ | the project's own checks (scan shift, four-state, floorplan, clocks, Vt share) |
| model/ | Python reference model and the Murphi models |
| doc/ | plan, interface, units, design review, protocol models, integration notes |
| runs/ | run table and records |
