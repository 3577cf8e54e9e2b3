cts-1: stock clock tree
=======================

Commit 8215101, ``make cts`` with the stock tree builder settings
(``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``, BUFx24
root and sink buffers, platform wire RC) on the placed database of place-1.
The run was stopped in timing repair. Its first repair line:

.. code-block:: text

   [INFO RSZ-0094] Found 2510 endpoints with setup violations.
      Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  | Worst
        0* | ... | -586.678 |  -317978.0 |  -849023.9 |   2510 | u_sector_framer.u_host_job.store\[0\]\[0\]$_DFFE_PP_/D

Diagnosis
---------

We rebuilt the same tree in build/cts_dev with BUFx12 buffers and the M5 clock
wire setting (trial 1, our divider and mux cells already in SLVT) and
measured the insertion of every register at SS, the mean of early and late
arrival:

========= ========= ============= ======
clock     insertion range         skew
========= ========= ============= ======
clk_core  403       364 to 437    73
clk_h     742       710 to 798    88
clk_q     706       657 to 733    76
========= ========= ============= ======

The divided clocks land 340 ps after clk_core, and every crossing is timed at
one clk_core period, hence the 2,510 failing endpoints. The expanded clock
path of a clk_h register shows the cause. The port net clk_core feeds the
clk_core mux and the two divider flops. The tree builder takes the mux as a
macro sink, with the whole clk_c tree as its insertion delay, and balances the
divider flops against it with a chain of delay buffers
(``[INFO CTS-0036] inserted 16 delay buffers``, named ``delaybuf_*_clk_core``),
so the divider is clocked at about 240 ps and its trees start from there:

.. code-block:: text

   2203.91 ^ delaybuf_15_clk_core/Y (BUFx12_ASAP7_75t_L)
   2242.57 ^ u_clock_reset.u_divider.u_flop_h/CLK (DFFHQNx1_ASAP7_75t_SL)
   2320.28 ^ u_clock_reset.u_mux_h.u_cell/Y (AO22x2_ASAP7_75t_SL)
   2570.12 ^ u_axi_master.m_axi_wdata[56]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Two more faults showed in the same paths:

* The tree builder moves the three clock muxes from their places beside the
  clock pin to the middle of their trees. The port net, and each divider
  output, then runs about 70 um unbuffered, with 110 to 177 ps of slew at the
  mux and the divider flop.
* The clk_c tree alone takes about 270 ps from its mux, seven BUFx12 levels,
  so clk_core was above its 350 ps limit before any padding.

Fix
---

The tree as designed in cts-2: the delay chain and the other buffers on the
port net are removed, the root cells go back beside the pin, the leaf
clusters are made smaller, and each clock is padded at its root to its aim.
