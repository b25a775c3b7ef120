Clock tree
==========

The targets are 80 ps of skew and 350 ps of insertion delay over the core's
flops, at every corner. The plan put the tree at about 300 ps with LVT
buffers and the M5 wire model. The first trees built by the tree builder
from the placed database came out at about 445 ps, and the structure that
meets both targets needed three changes: clock gates cloned to the leaves,
the clock port buffered at its pin, and the few flops that the builder left
on early leaves moved to leaves near the median.

Every figure here is a slow-corner late arrival from the ``core_clk`` port
on parasitics estimated from placement, taken from the tree before timing
repair. The port's driving cell from the constraints (BUFx2) is counted in.
The trials ran from the placed database of commit e5893f3 with
``NUM_THREADS=4``; the stage run cts-10-a used the flow as committed with
``NUM_THREADS=8``.

First trees
-----------

The tree builder puts every clock gate on a tree of its own, and each gate
drives one bank (up to 813 flops across the die). The path to a flop behind
the sum-stage gate read::

     2   18.5  146.0   72.2   72.2 ^ core_clk (in)
     2    6.2   22.1   52.5  124.7 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
     4   16.5   28.3   35.4  160.1 ^ clkbuf_1_1__f_core_clk/Y (BUFx12_ASAP7_75t_L)
     2    5.2   15.1   41.1  201.2 ^ clkbuf_leaf_5_core_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.8   31.1   31.6  232.8 ^ u_datapath.u_sum_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
     2   13.3   23.9   36.6  269.4 ^ clkbuf_0_u_datapath.g_slot[0].u_slot_adder.sum_clock/Y (BUFx12_ASAP7_75t_L)
     2   11.0   26.3   39.6  309.0 ^ clkbuf_1_0_0_u_datapath.g_slot[0].u_slot_adder.sum_clock/Y (BUFx8_ASAP7_75t_L)
    14   45.0   60.4   44.8  353.8 ^ clkbuf_2_1__f_u_datapath.g_slot[0].u_slot_adder.sum_clock/Y (BUFx12_ASAP7_75t_L)
    20   16.3   29.8   79.6  433.5 ^ clkbuf_leaf_10_u_datapath.g_slot[0].u_slot_adder.sum_clock/Y (BUFx12_ASAP7_75t_L)

Four buffer levels follow the gate, and the ungated flops were padded with
five delay buffers (about 125 ps) to match. A first attempt also hung the
SRAM clock pins straight on the nearest leaf net. Each pin loads 25 fF, as
much as fifty flops, and the SRAMs were then clocked at up to 679 ps. Every
SRAM now gets a buffer of its own, fed from the net that feeds its nearest
leaf buffer.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Tree
     - Core flops (ps)
     - Skew (ps)
     - Finding
   * - stock builder, BUFx12/8/4, leaf clusters of 20 within 30 um
     - 340 to 445
     - about 100
     - four levels after each gate, padded ungated branches
   * - BUFx24 and BUFx16f added, larger clusters, or level balancing
     - 147 to 490
     - 290 to 310
     - the builder no longer balanced the gated trees against the free ones
   * - gates cloned to at most 32 flops, each clone with its own tree
     - 300 to 400
     - about 100
     - two or three levels still built under each clone
   * - gates cloned to at most 16 flops, tree built on the port nets only
     - 260 to 388
     - about 128
     - clusters without a span limit, slew of 126 to 151 ps at the far flops
   * - as above with a 12 um span and the port buffered at its pin
     - 280 to 341
     - about 60
     - 1,291 clones
   * - at most 24 flops within 24 um, ICGx5, port buffered
     - 248 to 335
     - 84
     - 771 clones, one flop on an early leaf at 248 ps

The last structure is the one kept. The measurement script read::

   clock_skew: slow     late     8151     248.4     332.4    84.0
   clock_skew: slow     late   skew      FAIL 84.0 ps

The single early flop (``read_select_row_hit`` of table 9) sat on a leaf
that the builder had left at the second level, near the root. Moving it to
the nearest leaf near the median gave::

   clock_skew: slow     late     8151     288.2     332.4    44.2
   clock_skew: slow     early    8151     249.8     285.6    35.9

The flow now moves every flop on a leaf more than 40 ps ahead of the median
leaf, and hangs each SRAM buffer on a leaf near the median.

Not checked here
----------------

These figures rest on estimated parasitics. The figures of the routed
block come from the same script on extracted parasitics and are in the
routing record.
