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

The picture shows the final database of run full-12 without its wires:
standard cells in grey, clock tree cells in green, the clock root (the
clk_core port buffer, the divider and the clock muxes) in red, the SRAM
macros in blue and the pins in orange on the die edge. The eight page buffers
stand in one row in PHY order with the framer at its center, the descriptor
caches at the ends of the north band, the AXI and AHB pins on the north edge,
the PHY pins on the south edge and the codec pins on the east edge.

## Status

The head of main is signed off by run full-12 (runs/full_12.rst). `make
signoff SIGNOFF_ARGS=--record` gives SIGNOFF PASS with 28 checks, the lock
among them (frozen, antenna, rebuilt, levels, faults and record have nothing
to judge), and all eight of the project's own checks pass. Full-12 took run
full-11's databases up to global route and ran the later stages at commits
27b5c34 and 114edc9. The flow inputs of its stages differ from the head's
only in comments, and up to global route also in the form of the crossing
query's result. The bench at the head has one case that full-12's sign-off
did not run: in `+test=directed`, an invalid opcode decoded while the erase
before it is still on the NAND bus. Sign-off's design, bench, coverage and
mutants checks pass at the head with the figures below; its gate-level
simulation has not run the case, because full-12's final netlist was not
kept. The picture above and the targets below are of full-12. It is not a release: `signoff run --release` was not
run on it, and the Jihlava-NFC integration notes describe release 1.2.

**RTL.** Five behaviours differ from release 1.2. Each change is listed with
its reason in the Jihlava-NFC plan (section RTL freeze) and has a test in the
bench (section Verification).

- Host reads open at a core or q reset are completed on the AXI port, and
  their beats are dropped.
- ACTIVE falls after the last CODE 6 record of an abort, also when that
  record is taken in the abort's last cycle.
- Data writes issued before a core or q reset keep their responses, so
  records keep their order and the CODE 4 second record. A record still in
  the completion writer when an abort begins is written with CODE 6.
- An operation waits for rb_n of its chip enable before its first word, so
  no command reaches a die that an abort left busy.
- The AXI master has sixteen write tracking entries, at most eight of them
  for data bursts, so a record never waits for a data response to free an
  entry.

The bench's read_bound check holds a page read's record to 5 clk_h in one
case that the interface exempts, a record waiting behind two other records'
write beats, so it is stricter than the interface (the plan, section
Verification).

**Hold repair.** From the clock tree on, every repair session loads one
corner and one mode as sign-off does, with a 5 ps margin, and the scan
chains are reordered by clock leaf once the tree is built (the Jihlava-NFC
plan, section Hold repair). Full-12 has 3,463 hold buffers, where release
1.2 has 11,853. Of the 270 cells that the tree stage's shift-mode session at
FF adds, 269 are on paths from input ports into scan flop D pins, which get
8.4 to 8.7 ps less common-path credit under scan_clk than in functional
mode (runs/full_11.rst).

**Crossings.** The clock report (scripts/clock_report.py, run by `make
signoff`), the tree script, the ECO's clock step and the skew stage take
their crossing sets from flow/crossing_pairs.tcl. It gives every register
pair between clk_core and a divided clock that a timed path joins, in both
directions, and the report fails where any pair is over 80 ps. In full-12
the worst pair is 74 ps for clk_h and 73 ps for clk_q at SS, with none of
the 49,769 pairs over 80 ps. Release 1.2 misses the target: over every pair
its clk_h crossing is 85.3 ps at SS, with 90 of 31,513 pairs over 80 ps
(run ref-12, a rebuild of release 1.2 from empty, runs/ref_12.rst).

The tree script balances the leaves on the placement estimate, while the
router takes some clk_h wires round the page buffers. The ECO therefore
starts with a clock step on the routed database and its extracted wires
(flow/eco_clock.tcl). A last stage after the ECO (flow/skew.tcl) swaps clock
buffer flavors, which share one layout, where a leaf or an SRAM clock pin
still ends late or a crossing is over its aim, and repairs the last hold
misses at FF the same way. The Jihlava-NFC plan (section Crossing aims)
gives the rules.

The hand-off has timing models for every port: a max and a min model at SS
and at FF, whose arcs scripts/model_arcs.tcl takes from flat timing, and
chip-level constraints for the divided-clock ports
(constraints/jihlava_nfc_instance.sdc). `make signoff` compares the models
with flat timing port by port (scripts/check_models.py): 2,516 setup and hold
checks a corner, all within -1.0 to +0.9 ps in full-12. The Jihlava-NFC
integration notes (section Timing models) give the rules for a chip timer.

The pending list holds one row, a fault of the installed timer. OpenSTA's
write_timing_model writes no arcs for the ports on clk_h and clk_q, whose
clocks are generated inside the block, and writes its arcs without the
SDC's derates, which read the clk_core ports 18 to 56 ps better than flat
timing at SS on release 1.1's database. On full-12's final database the
tool's SS model carries arcs on 148 of its 1,338 pins and on no port of
clk_h or clk_q. scripts/model_arcs.tcl stands in for its arcs and
scripts/check_models.py checks the result.

What full-12 leaves thin: hold at FF has 4.3 ps of margin, the crossings 6
and 7 ps, and its stages up to global route were not run again at the head
of main.

RTL freeze is declared at commit 6b548d6 with the outline below (the
Jihlava-NFC plan, section RTL freeze), which lists every later RTL change
with its reason.

## Targets

Figures are from run full-12 (sign-off at commit 114edc9) unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, 5% OCV | setup +36.7 ps worst over both modes and all corners | full-12 |
| hold | met at every corner | +4.3 ps at FF in functional mode, +4.5 ps in shift mode | full-12 |
| uncertainty | setup 3% of each period, hold 10 ps | in both SDCs; the sdc check passes | full-12 |
| port budgets | codec 400 ps, AXI/AHB 1,000 ps, PHY 1,600 ps | in the SDC through at_mean_arrival; port-register skew passes | full-12 |
| insertion | clk_core 300 to 350 ps, divided 360 to 420 ps, every sink | clk_core 308 to 344, clk_h 374 to 403, clk_q 367 to 399 ps (SPEF, SS) | full-12 |
| skew | 80 ps within each clock and at crossings | within: 37, 29, 32 ps; crossings over every register pair 74 ps (clk_h) and 73 ps (clk_q), none over 80 ps | full-12 |
| clock slew | 60 ps at TT on clock pins | 24.1 ps worst | full-12 |
| data slew | 320 ps at SS | 0 pins over | full-12 |
| SLVT share | at most 32% of cells | 9.3% at the floorplan, 5.7% final | full-12 |
| outline | 2:1, long edges north and south, 53% starting utilization, frozen die 288.468 x 146.07 um | die 288.468 x 146.07 um (42,136.5 um2); 53.4% start, 54.9% final | full-12 |
| routing layers | M1 to M7 signals, M8 and M9 power | signals M2 to M7, grid M8 and M9; routing check passes | full-12 |
| static IR drop | within 2% per rail | 1.25% VDD, 1.63% VSS at 87.0 mW, fed at the bumps | full-12 |
| throughput | 6,400 MB/s over the four PHY ports | 7,174 MB/s (workload), 7,891 MB/s from the worst start | full-12 (sign-off's bench) |
| lane rate | 2,048 beats in 2,048 consecutive core cycles | met | `+test=lane_rate` |
| read completion | record address at most 5 clk_h after the last codec beat, absent contention | at most 4 clk_h over 5 records, with write responses up to 260 clk_h late and two channels | `+test=directed +then=read_bound` (full-12, sign-off's bench) |
| size | about 50,000 placed cells in the requirements (an estimate); specified by unit at the measured 74,667 (hierarchical synthesis, run units-1), 12 macros | 70,025 synthesized (sign-off's count), 74,916 placed (3,463 of them hold buffers), 12 macros | full-12 |
| coverage | 90% of lines and branches | 99.35% of lines, 98.78% of branches | full-12 |
| mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95.0% (19 of 20) | full-12 |
| sign-off | `signoff run` gives SIGNOFF PASS | SIGNOFF PASS | full-12 |
| timing models | every port, agreeing with flat timing | 2,516 port checks a corner within -1.0 to +0.9 ps (SS) and -0.5 to +0.5 ps (FF) | full-12 |

Figures of all runs are in runs/table.rst. The cell count is over the
requirements' estimate because an ASAP7 flop has no enable, so every stored
bit of the queues and crossing FIFOs costs a flop and a hold multiplexer,
and the tree, the hold buffers and repair add the rest. The Jihlava-NFC plan
(section Measured size) gives the cells by unit and by flow step, and lists
the three surviving mutants (section Verification).

## Release

Release 1.2 is commit f9d669b (flow inputs of 68136fe), as built by run full-9 and judged by
`signoff run --release`, which gives SIGNOFF PASS (runs/release_1_2.rst
lists the commands, verdicts and the views with their checksums). Against
release 1.1 it adds timing models for every port, a max and a min model a
corner, with the chip-level constraints of a model instance, and the check
of the models against flat timing. The Jihlava-NFC integration notes give
its pin table, insertion, timing by clock pair, timing models, supply
figures and views. Release 1.1 (commit 52179a5, run full-8,
runs/release_1_1.rst) has the same databases and models for the clk_core
ports only. Release 1.0 (commit 6d54426, run full-5, runs/release_1_0.rst)
was not signed off. The RTL repairs and the crossing work after release 1.2
are signed off by run full-12 but not released.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `skew`, `final` | ORFS stages in build/flow, each saving its database; `eco` trims the clock leaves on the extracted routed wires, then repairs slew, capacitance and hold in both modes and routes the design again; `skew` swaps clock buffer flavors where a leaf or an SRAM clock pin still ends late, or a leaf ends a crossing over its aim, keeping each swap only where no mode and corner loses slack under its floor |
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
