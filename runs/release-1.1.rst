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

eco-b-11-a
----------

eco-b-11-a is ``make eco-b`` on route-11-a's final database, on 8
threads, beside A's views, checks and sign-off. It took 43 minutes to the
final database (detailed route 32 minutes, peak 23 GB)::

   eco_b: 194 resolve pins on M5 from x 95.580 to 178.956 um
   eco_b: 165 resolve inputs carried to their flops, 28 unread, longest 261.9 um (resolve_data[164])
   eco_b: 9 loads within 15 % of the slew limit, 4 split buffers added
   eco_b: 35 repeaters and 4 split buffers added, 723 cells moved and 723 resized, 958 nets to route again
   timing: eco_b_grt_repaired setup WNS -14.6 ps, TNS -25.6 ps at slow, hold WNS 10.2 ps at fast
   eco_b: 22 hold buffers added on the new global routes
   timing: eco_b_routed setup WNS -10.8 ps, TNS -39.5 ps at slow, hold WNS 4.4 ps at fast
   timing: eco_b setup WNS 11.9 ps, TNS 0.0 ps at slow, hold WNS 4.4 ps at fast
   timing: final setup WNS 11.9 ps, TNS 0.0 ps at slow, hold WNS 7.9 ps at fast

The ECO scripts are release 1.0's. The spares are fixed and dont_touch, so
the ECO's legalization, repair and swaps pass them by; B's own checks find
them unchanged against A's placed database::

   check_spares: frozen   pass 0 of 649 spares of build/predictor/3_place.odb moved, resized or removed, 649 now
   disturbed: share        pass 807 of 50198 instances added, resized or moved, 1.61 % against 4 %; 0 removed (0.00 %) not counted
   clock_skew: slow     late   insertion pass 335.0 ps
   model_compare: PASS 2740 of 3186 results within 10.0 ps at slow, fast, typical, listed latest 437, asynchronous 9
   SIGNOFF PASS predictor_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spares count among the instances as in A; none is disturbed. Setup is
+11.9 ps, hold +7.9 ps at FF, the worst slew 282.4 ps at SS and 264.9 ps
at FF, the drop 1.41 % on VDD and 1.38 % on VSS at 98.2 mW. The record
of both revisions in ``runs/signoff.csv`` was committed as 62ddc86.

signoff-11-b, the release
-------------------------

signoff-11-b is ``make signoff NUM_THREADS=8``, one command, in a clean
checkout of commit 62ddc86 (release 1.1, tagged ``v1.1``) whose build
folder held the stages of route-11-a and eco-b-11-a. No stage input
differed, so every stage was reused by content hash; the command wrote A's
views, ran A's own checks, ``signoff run signoff/predictor.toml
--record`` and ``check-sdc-signoff``, then the same for B. It took 82
minutes, from 17:49 to 19:11, with an exit status of 0::

   check_spares: PASS
   check-sdc: constraints/func.sdc and the faulted shift.sdc are not SDC, and the faulted func.sdc fails constraints, macros and ports
   model_compare: PASS 2738 of 3186 results within 10.0 ps at slow, fast, typical, listed latest 439, asynchronous 9
   check-model: the faulted model fails request_valid's setup and response_valid's edge
   SIGNOFF PASS predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sdc_readback: signoff     pass hand-off against sign-off: setup +13.17 ps against +13.17 ps (project constraints +13.17 ps), hold +31.82 ps against +31.70 ps (project constraints +31.70 ps)
   check-sdc-signoff: each mode's hand-off SDC gives the sign-off's worst slacks within 1 ps, and a report moved by 2 ps fails
   disturbed: share        pass 807 of 50198 instances added, resized or moved, 1.61 % against 4 %; 0 removed (0.00 %) not counted
   model_compare: PASS 2740 of 3186 results within 10.0 ps at slow, fast, typical, listed latest 437, asynchronous 9
   SIGNOFF PASS predictor_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the figures of signoff-11-a and of B's sign-off again,
so ``runs/signoff.csv`` did not change. Every own check of A also failed on
its faulted input, as ``make checks`` requires.

``signoff run --release`` ran on the same checkout and build, each with its
own ``--out``, A beside the ``make signoff`` run and B after A's release
run, so that no more than two sign-off runs stood at once::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS predictor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS predictor_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole rebuild was not run as one piece from an empty build folder in
this series. Its parts took, on 8 threads: synthesis to the power grid
about 12 minutes, placement 7, the tree, global route, detailed route and
final stages about 45, revision B's ECO 43, and the views, checks and both
sign-offs 82, so about three hours in all. Release 1.0's ``make signoff``
from an empty build folder took 126 minutes.

``make ci`` through ``.ci/run``, with an empty HOME, on a clean clone of
commit aa8acd1, passed in 10 minutes (``ci: 5 passed, 0 failed``).
