Release 1.1 runs (route-11-a, eco-b-11-a, signoff-11-a, signoff-11-b)
=======================================================================

Release 1.1 adds spare cell groups for metal-only fixes, removes the
unloaded placement buffers at their cause, and writes hand-off constraints
and timing models that a chip team's tools can read. The RTL and the locked
limits are those of release 1.0. Revision A was rebuilt through every stage
on 8 threads, and revision B made again by its ECO on A's new final
database.

route-11-a
----------

route-11-a is ``make place``, ``make route`` and ``make final gds`` on
commit 7a2ff2b and the two commits after it (the final stage of eb14a32
reads the SPEF once per corner; no earlier stage's input differs). The
synthesized netlist equals release 1.0's byte for byte, and the floorplan
and power grid are rebuilt unchanged.

Placement now starts by placing and fixing the spare groups, then frees
every SI before timing-driven global placement::

   spares: 52 groups on the grid, 7 more to bring every point within reach
   spares: 59 groups of 10 cells and a tie cell, 649 cells, pitch 44.0 um and 32.0 um in 1 hot boxes
   scan: 8410 scan inputs freed until the chains are stitched
   check: every cell drives a load but 590 spares
   check_spares: reach    pass 7182 points, every type within 25.0 um (20.0 um in the hot boxes) with 1.3 um to spare

The first placement run stopped in its congestion report with GRT-0229, an
edge usage of 65,535 over the gshare macro, in a global route that gave
nets priority by slack. The same placement routed with no overflow when the
route was not timing-driven, and still stopped with the spares deleted, so
the fault follows the placement, not the spares. The congestion report now
routes without slack priority; the stage's own global route, later, is
timing-driven as before and ran clean.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - route-10-b (release 1.0, stages rebuilt from 917ff6a)
     - route-11-a, with spares
     - route-11-a less the spares
   * - Starting utilization over the core less the keep-out
     - 47.9 %
     - 48.3 %
     - 47.9 %
   * - Utilization after placement
     - 49.9 %
     - 50.2 %
     - 49.8 %
   * - Placed cells (taps, fill and decap left out)
     - 49,308
     - 50,185
     - 49,536
   * - Setup at placement, ideal clocks
     - -3.2 ps
     - -10.5 ps
     -
   * - Setup and hold at global route
     - +30.1 ps, +10.2 ps
     - +28.7 ps, +10.6 ps
     -
   * - Setup and hold, final, in the sign-off
     - +14.8 ps, +5.4 ps
     - +13.2 ps, +6.5 ps
     -
   * - Detailed route
     - 0 violations, 26 minutes
     - 0 violations, 27 minutes
     -

The spares take 81.7 um2, 0.39 % of the core less the keep-out. The
starting utilization with them is the floorplan's 47.9 % plus that share;
the floorplan check measures the floorplan before placement and reads
47.9 %.

Drivers without a load
~~~~~~~~~~~~~~~~~~~~~~

The read-back of release 1.0's SPEF counted 102 drivers without a load,
sorted by what they are::

   read_views: spef       pass .../final.spef annotates every loaded driver (102 drivers have no load: 33 input ports, 33 clock tree dummy loads, 36 BUFx2_ASAP7_75t_R outputs)

The 36 BUFx2 are gone in route-11-a. The 33 input ports are the unread
inputs that the sign-off lists too (``request_address[4:0]``, the 32-byte
block offset, and 28 bits of ``resolve_data`` that training does not use).
The 33 dummy loads are cells that the clock tree builder adds to balance
its branches; their outputs are left open by design. The spare outputs are
left open and have no net, so they are not drivers, and the tie cells each
drive their group's inputs.

signoff-11-a
------------

``signoff run signoff/predictor.toml --record`` on route-11-a, beside
revision B's ECO, ran every group but three in 12 minutes. size, equiv and
gatesim stopped because ``build/predictor/synth.v`` was missing (the
build folder had been seeded with release 1.0's synthesis, which had not
copied it). After ``make build/predictor/synth.v`` they ran alone::

   PASS  structure    7 of 7 items passed, 27 s
   PASS  electrical   13 of 13 items passed, 159 s
   PASS  ir           2 of 2 items passed, 690 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  gatesim      24 of 24 items passed, 223 s

With the spares, setup is +13.2 ps at SS and hold +6.5 ps at FF, the
worst slew 281.3 ps at SS (scan-out buffer of chain 0) and 260.9 ps at
FF, the drop 1.41 % on VDD and 1.37 % on VSS at 98.1 mW, and the core
skew 57.6 ps with port skew 29.6 ps. The own clock check reads skew 60.1
ps and insertion 330.5 ps at SS, 44.3 and 202.4 ps at FF, 49.7 and 248.4
ps at TT. The spare flops have their clocks tied; neither the early run
nor the whole sign-off asked for an entry for them.
