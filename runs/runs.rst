Runs
====

Every figure is at SS (0.63 V, 100 C) with 5 % derates on cells and nets,
10 % on the macros' typical-only views and 32 ps of setup uncertainty; hold
is at FF with 8 ps. Placement and clock-tree runs use parasitics estimated
from placement, global-route runs those of the global route, and routed
runs extracted parasitics. Placement runs have ideal clocks. The macros
have typical-only timing views, so every timing figure is an estimate.
Cell counts leave out taps, fill and decap.

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 9 11 9 9 9 10 11

   * - Run
     - TABLES
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - place-08-a
     - 8
     - placement
     - -437.6
     - -179,145
     - +5.2
     - not run
     - not run
     - 42,085
     - 6,360
   * - place-08-b
     - 8
     - placement
     - -432.8
     - -276,408
     - +13.5
     - not run
     - not run
     - 42,334
     - 6,396
   * - place-08-c
     - 8
     - placement
     - -163.9
     - -21,338
     - +9.2
     - not run
     - not run
     - 42,523
     - 6,513
   * - place-08-d
     - 8
     - placement
     - -6.5
     - -25
     - +0.2
     - not run
     - not run
     - 41,525
     - 6,389
   * - place-08-e
     - 8
     - placement
     - -10.8
     - -51
     - +5.7
     - not run
     - not run
     - 41,940
     - 6,407
   * - place-10-a
     - 10
     - placement
     - -5.7
     - -11
     - +8.6
     - not run
     - not run
     - 45,662
     - 6,861
   * - place-10-b
     - 10
     - placement
     - -2.9
     - -6.6
     - +6.7
     - not run
     - not run
     - 45,547
     - 6,852
   * - place-10-c
     - 10
     - placement
     - -3.2
     - -15.0
     - +8.3
     - 0
     - not run
     - 45,658
     - 6,861
   * - cts-10-a
     - 10
     - clock tree
     - -1.9
     - -7.9
     - +12.6
     - not run
     - not run
     - 49,143
     - 7,377
   * - grt-10-a
     - 10
     - global route
     - -1.8
     - -6.5
     - +10.4
     - 0
     - not run
     - 49,214
     - 7,385
   * - route-10-a
     - 10
     - routed, extracted
     - -28.9
     - -77.3
     - +0.6
     - 0
     - 0
     - 49,214
     - 7,385
   * - cts-10-b
     - 10
     - clock tree
     - +3.2
     - 0
     - +12.6
     - not run
     - not run
     - 49,225
     - 7,389
   * - grt-10-b
     - 10
     - global route
     - +30.1
     - 0
     - +10.2
     - 0
     - not run
     - 49,308
     - 7,398
   * - route-10-b
     - 10
     - routed, extracted
     - +14.8
     - 0
     - +5.2
     - 0
     - 0
     - 49,308
     - 7,398
   * - eco-b-10-a
     - 10
     - revision B, routed, extracted
     - +11.9
     - 0
     - +2.2
     - 0
     - 0
     - 49,409
     - 7,424
   * - eco-b-10-b
     - 10
     - revision B, routed, extracted
     - +10.9
     - 0
     - +2.8
     - 0
     - 0
     - 49,433
     - 7,426
   * - place-11-a
     - 10
     - placement, with spares
     - -10.5
     - -63.6
     - +11.5
     - 0
     - not run
     - 46,111
     - 6,929
   * - cts-11-a
     - 10
     - clock tree
     - +26.7
     - 0
     - +14.0
     - not run
     - not run
     - 50,108
     - 7,482
   * - grt-11-a
     - 10
     - global route
     - +28.7
     - 0
     - +10.6
     - 0
     - not run
     - 50,185
     - 7,493
   * - route-11-a
     - 10
     - routed, extracted
     - +13.2
     - 0
     - +6.5
     - 0
     - 0
     - 50,185
     - 7,493
   * - fallback-12-a1
     - 10
     - metal ECO, extracted
     - -58.3
     - see record
     - +6.4
     - 0
     - not run
     - 50,185
     - 7,493
   * - fallback-12-a2
     - 10
     - metal ECO, extracted
     - -73.3
     - see record
     - +6.8
     - 0
     - not run
     - 50,185
     - 7,493
   * - fallback-12-a3
     - 10
     - metal ECO, extracted
     - +13.3
     - 0
     - +6.8
     - 0
     - not run
     - 50,185
     - 7,493
   * - fallback-12-a4
     - 10
     - metal ECO, extracted
     - +13.2
     - 0
     - +6.8
     - 0
     - 0
     - 50,185
     - 7,493
   * - signoff-12-a
     - 10
     - metal ECO, sign-off
     - +13.2
     - 0
     - +6.8
     - 0
     - 29 corner spacing
     - 50,185
     - 7,493
   * - signoff-12-b
     - 10
     - metal ECO, sign-off
     - +12.1
     - 0
     - +8.0
     - 0
     - 29 corner spacing
     - 50,246
     - 7,520
   * - fallback-12-a5
     - 10
     - metal ECO, extracted
     - +13.0
     - 0
     - +5.9
     - 0
     - 0
     - 50,185
     - 7,493
   * - fallback-12-b5
     - 10
     - metal ECO, extracted
     - +11.7
     - 0
     - +7.7
     - 0
     - 0
     - 50,246
     - 7,520
   * - release-12-a
     - 10
     - metal ECO, sign-off
     - +13.0
     - 0
     - +5.9
     - 0
     - 0
     - 50,185
     - 7,493
   * - release-12-b
     - 10
     - metal ECO, sign-off
     - +11.7
     - 0
     - +7.7
     - 0
     - 0
     - 50,246
     - 7,520
   * - signoff-12-a2
     - 10
     - metal ECO, sign-off
     - +13.0
     - 0
     - +5.9
     - 0
     - 0
     - 50,185
     - 7,493
   * - signoff-12-b2
     - 10
     - metal ECO, sign-off
     - +11.7
     - 0
     - +7.7
     - 0
     - 0
     - 50,246
     - 7,520

Runs place-08-a and place-08-b were on the first complete RTL, place-08-e
on the RTL with trainings issued back to back, and the place-10 runs on the
final RTL. place-10-c (commit d4b036a) adds the scan chains stitched by
location, and cts-10-a, grt-10-a and route-10-a (commit f9d830f, the
final database timed at commit 7c850ee) continue from it; the die is
187.11 x 124.74 um. Its trial global route after placement had no
overflow. The overflow of grt-10-a is that of its first global route;
the reroute after repair reported no congestion.

cts-10-b, grt-10-b and route-10-b are revision A built by ``make signoff``
from a clean checkout (runs/closure-a.rst), with repair margins at the
tree and at global route, the post-route ECO in the chain and the wider
supply mesh. Their placement equals place-10-c to the last figure, since
neither the grid nor the margins reach placement.

place-11-a to route-11-a are release 1.1's revision A: the same RTL,
floorplan and grid, with 59 spare groups (649 cells, counted among the
placed cells) fixed before global placement and the scan inputs freed
until the stitch (runs/release-1.1.rst).

fallback-12-a1 to a4 are four designs of release 1.2's metal-only change
on release 1.1's revision A, on 4 threads; the cells and their places are
release 1.1's. Their DRC column is the router's own count of the changed
nets; the sign-off of the same design in release run signoff-12-a1 found
29 corner spacing violations that the router had not held the new wires
to (runs/release-1.2.rst). fallback-12-a5 and fallback-12-b5 route the
changed nets in the block itself, on 8 threads; release-12-a and
release-12-b are ``signoff run --release`` on their databases, whose DRC
column is the sign-off's (routing and the deck's 50 windows).
signoff-12-a2 and signoff-12-b2 are ``make signoff`` as one command from
an empty build folder at commit c38de3b, with the same databases.

Records
-------

* sizing.rst: the cell count and the choice of ten tables.
* placement-timing.rst: from -438 ps to -2.9 ps at placement.
* mutants-netlist-reading.rst: the bench failing on the netlist as Yosys
  reads it, and the RTL change that cured it.
* clock-tree.rst: from 445 ps of insertion and 100 ps of skew to 332 ps
  and 44 ps, by clock gates cloned to the leaves.
* routing.rst: the lost first route, route-10-a, its timing on extracted
  parasitics and the post-route repair that did not run yet.
* post-route-eco.rst: why route-10-a missed setup, the stage-by-stage gap
  to the extraction, and the ECO by threshold-voltage swaps.
* power-grid.rst: the drop of route-10-a by cause (power by group, the
  clock gates, the drop maps) and the grid that took it under 2 %.
* closure-a.rst: route-10-b from a clean checkout, the sign-off that lost
  the router's patches, and the sign-off of the corrected build.
* revision-b.rst: eco-b-10-a, revision B by ECO on A's final database, its
  own checks and its sign-off with seven slew misses at FF; eco-b-10-b, the
  same with the nets near the slew limit split before the route.
* release-1.0.rst: signoff-10-a, ``make signoff`` as one command for A and
  then B on the stages of route-10-b and eco-b-10-b.
* release-1.1.rst: route-11-a with the spare cells, its sign-off
  signoff-11-a, eco-b-11-a and the release runs.
* paths-1.1.rst: the worst setup and hold paths of each mode and revision,
  and what skew and SLVT would give on release 1.0's worst path.
* release-1.2.rst: the perceptron-only fallback in metal only: the bench
  on release 1.1's RTL, the rebuilt 1.1 layouts, four designs of the
  change, three methods of routing the changed nets, the masks, the
  release runs and the document corrections made after the release.
