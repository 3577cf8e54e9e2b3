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

The picture shows the final database of run full-8 without its wires:
standard cells in grey, clock tree cells in green, the clock root (the
clk_core port buffer, the divider and the clock muxes) in red, the SRAM
macros in blue and the pins in orange on the die edge. The eight page buffers
stand in one row in PHY order with the framer at its center, the descriptor
caches at the ends of the north band, the AXI and AHB pins on the north edge,
the PHY pins on the south edge and the codec pins on the east edge.

## Status

The design is signed off. The reference run is full-8 (runs/full_8.rst):
`make signoff SIGNOFF_ARGS=--record` at commit 68136fe gives SIGNOFF PASS
(27 checks pass; lock, frozen, antenna, rebuilt, levels, faults and record
are not applicable in the clone), and every one of the project's own checks
passes, the clock report among them. The run was made in full-6's clean
clone with its build folder kept: make redid only the stages whose inputs'
content had changed since full-6 (the ECO ran in full-7 at inputs equal to
68136fe's, and the skew stage, the final stage, the views and the sign-off
in full-8). In the working checkout, with the recorded figures and the empty
pending list, `signoff run --only lock` passes.

Closed in full-8, against full-6:

- clk_h's insertion window: 370 to 415 ps (371 to 442 in full-6), and with
  it the crossing skew between clk_core and clk_h: 76.9 ps (112.3),
- clock slew: every clock pin within 60 ps at TT (27.5 ps worst; one pin at
  74.3 ps in full-6).

The tree script balances the leaves on the placement estimate, which draws
each wire straight, while the router took two clk_h wires round channel 2's
and channel 3's page buffers. The ECO therefore starts with a clock step on
the routed database and its extracted wires (flow/eco_clock.tcl): late
leaves lose delay buffers of their own chains, crossings over their aim are
closed from the other end by the clk_core leaf's flavor, and a clock pin
with a slow edge gets a buffer of its own. A last stage after the ECO
(flow/skew.tcl) closes what the ECO's routes moved, without routing, by
swapping cells between flavors, which share one layout; it also repaired
three scan inputs that the ECO's last route had left at -0.1 to 1.5 ps of
hold at FF. The Jihlava-NFC plan (section Crossing aims) gives the rules.

Also met, as in full-6: clk_core's window (304 to 349 ps) and clk_q's (364
to 396 ps), the skew within each clock (45, 44 and 33 ps), the clk_q
crossing (66 ps), setup in both modes at every corner (+21.4 ps at SS),
hold at every corner (+3.0 ps at FF in both modes), data slew, the frozen
outline, the rtl check, DRC, LVS, routing, static IR drop, power,
equivalence, gatesim, crossings, coverage and mutants, and the project's
scan shift, four-state, views, Vt share, floorplan and feed point checks.

The pending list is empty. What the reference run leaves thin is listed in
its record: hold at FF has 3.0 ps of margin, the worst crossing (76.9 ps)
is 3 ps inside its limit, and four clk_h leaves on a repair buffer of the
tree net end at up to 415 ps with no delay buffer of their own. No run has
built every stage in one go from an empty folder at 68136fe.

RTL freeze is declared at commit 6b548d6 with the outline below (the
Jihlava-NFC plan, section RTL freeze). Two RTL changes followed it with their
reasons, listed in that section. Commits after 68136fe change only documents,
run records, the recorded figures and the pending list.

## Targets

Figures are from run full-8 (commit 68136fe) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +21.4 ps worst over both modes and all corners | full-8 |
| hold | met at every corner | +3.0 ps at FF in functional and in shift mode | full-8 |
| uncertainty | setup 3% of each period, hold 10 ps | in both SDCs; the sdc check passes | full-8 |
| port budgets | codec 400 ps, AXI/AHB 1,000 ps, PHY 1,600 ps | in the SDC through at_mean_arrival; port-register skew passes | full-8 |
| insertion | clk_core 300 to 350 ps, divided 360 to 420 ps, every sink | clk_core 304 to 349, clk_h 370 to 415, clk_q 364 to 396 ps (SPEF, SS) | full-8 |
| skew | 80 ps within each clock and at crossings | within: 45, 44, 33 ps; crossings 76.9 ps (clk_h) and 66.4 ps (clk_q) | full-8 |
| clock slew | 60 ps at TT on clock pins | 27.5 ps worst | full-8 |
| data slew | 320 ps at SS | 0 pins over | full-8 |
| SLVT share | at most 32% of cells | 11.6% at the floorplan, 6.9% final | full-8 |
| outline | 2:1, long edges north and south, 53% starting utilization, frozen die 288.468 x 146.07 um | die 288.468 x 146.07 um (42,136.5 um2); 53.0% start, 56.0% final | full-8 |
| routing layers | M1 to M7 signals, M8 and M9 power | signals M2 to M7, grid M8 and M9; routing check passes | full-8 |
| static IR drop | within 2% per rail | 1.25% VDD, 1.38% VSS at 87.0 mW, fed at the bumps | full-8 |
| throughput | 6,400 MB/s over the four PHY ports | 7,174 MB/s (workload), 7,891 MB/s from the worst start | full-8 (bench) |
| lane rate | 2,048 beats in 2,048 consecutive core cycles | met | `+test=lane_rate` |
| read completion | record address at most 5 clk_h after the last codec beat | met | `+test=directed` |
| size | about 50,000 placed cells (estimate), 12 macros | 68,441 synthesized (sign-off's count), 81,782 final (11,853 of them hold buffers), 12 macros | full-8 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.1% of branches | full-8 |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95.0% (19 of 20) | full-8 |
| sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF PASS | full-8 |

Figures of all runs are in runs/table.rst. The cell count is over the
requirements' estimate because an ASAP7 flop has no enable, so every stored
bit of the queues and crossing FIFOs costs a flop and a hold multiplexer, and
the tree and hold repair add about 13,000 cells (run full-8). The Jihlava-NFC plan
(section Measured size) gives the cells by unit and by flow step, and lists
the three surviving mutants (section Verification).

## Release

Release 1.1 is commit 52179a5, as built by run full-8 and judged by
`signoff run --release`, which gives SIGNOFF PASS (runs/release_1_1.rst
lists the commands, verdicts and the views with their checksums). The
Jihlava-NFC integration notes give its pin table, insertion, timing by clock
pair, supply figures and views. Release 1.0 (commit 6d54426, run full-5,
runs/release_1_0.rst) was not signed off.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
the ASAP7 platform, Yosys with read_slang, OpenROAD, OpenSTA (sta), Verilator, Icarus Verilog,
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
| `make views` | GDS, LEF, Liberty (a max and a min model at SS and at FF, every port's arcs from flat timing), netlist, SPEF, both mode SDCs written from the final database, the chip-level constraints of a model instance, the pin table and the clock and timing reports for integration, in build/flow/views |
| `make signoff` | every stage, the views, the whole `signoff run` and beside it the project's own checks: the views read back, the timing models against flat timing, scan shift and four-state simulations of the final netlist, the clock report, the Vt share and utilization, the floorplan check and the feed points (`SIGNOFF_ARGS=--record` for a reference run) |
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
| constraints/ | SDC of the func and shift modes, and the chip-level constraints of a model instance |
| flow/ | ORFS configuration, hooks, floorplan, grid, scan insertion, clock tree, ECO |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| scripts/ | the project's own checks and reports (scan shift, four-state, floorplan, clocks, Vt share, feed points, views, timing models, cell counts, hold chains) |
| model/ | Python reference model and the Murphi models |
| doc/ | plan, interface, units, design review, protocol models, integration notes |
| runs/ | run table and records |
