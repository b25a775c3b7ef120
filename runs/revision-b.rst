Revision B by ECO (eco-b-10-a, eco-b-10-b)
==========================================

eco-b-10-a was B's first ECO run; it failed the slew limit at FF. The fix
went into eco-b-10-b, which the release was built from (last section).

eco-b-10-a
----------

eco-b-10-a is revision B built by ``make eco-b NUM_THREADS=8`` in the
checkout of route-10-b, from A's final database as route-10-b's first
build left it (before the copy of the ECO's choices, runs/closure-a.rst).
That database has the same cells, places, pins and clock tree as the
signed-off one and lacks only some of the router's patches, which B's ECO
removes with every other wire anyway. The ECO's cell choices were then
copied onto B's routed database and its views written by the rules of
commit 68dbb41 (``make gds-b`` and ``make checks-b timing-b`` with A's
final database held as it was), and ``signoff run
signoff/predictor_b.toml --record`` judged it. The ECO took 106 minutes, 89
of them in detailed routing.

The ECO
-------

::

   timing: eco_b_start setup WNS 14.8 ps, TNS 0.0 ps at slow, hold WNS 5.2 ps at fast
   eco_b: 194 resolve pins on M5 from x 95.580 to 178.956 um
   eco_b: 165 resolve inputs carried to their flops, 28 unread, longest 258.7 um (resolve_data[162])
   eco_b: resolve_ready from _49184_ over 140.1 um with 3 repeaters
   eco_b: 65 repeaters added, 575 cells moved and 575 resized, 834 nets to route again
   eco_b: wires of 50340 nets removed, 834 of them changed by the ECO
   timing: eco_b_grt setup WNS 9.7 ps, TNS 0.0 ps at slow, hold WNS 4.5 ps at fast
   timing: eco_b_grt_repaired setup WNS 9.7 ps, TNS 0.0 ps at slow, hold WNS 10.2 ps at fast
   eco_b: 36 hold buffers added on the new global routes
   timing: eco_b_routed setup WNS 8.1 ps, TNS 0.0 ps at slow, hold WNS 2.2 ps at fast
   eco: pass 1 swapped 17 and sized 0 cells on 2 paths, setup WNS 11.9 ps
   eco_b: 2 drivers made stronger for slew
   eco_apply: 19 cells swapped in place on the routed database
   timing: final setup WNS 11.9 ps, TNS 0.0 ps at slow, hold WNS 2.2 ps at fast

Global routing used 27.0 % of M2 to M7 with no overflow, and the detailed
route converged in seven passes (15,875, 1,828, 1,017, 31, 1, 1, 0
violations). The hold repair on the new global routes added 36 buffers,
and after extraction hold at FF kept 2.2 ps in the flow's report.

Own checks
----------

``check-disturbed-b`` against A's final database::

   disturbed: added       101   0.20 % (first hold18396, hold18395, hold18394)
   disturbed: resized     594   1.20 % (first _53373_, _53374_, _53393_)
   disturbed: moved       575   1.17 % (first hold16052, hold16053, hold16050)
   disturbed: share        pass 695 of 49321 instances added, resized or moved, 1.41 % against 4 %
   disturbed: flops_added  pass 0 flops added
   disturbed: clock_cells  pass 0 of 1114 clock tree cells changed
   disturbed: flop_moves   pass no flop moved against 10 um, 0 over it, 0 on another clock net

The count leaves fill, taps and decap out of the instances and of the base
alike. A cell that is both moved and resized counts once. The ECO placed
fill again, so 2,602 physical-only cells were added and 2,487 removed.

``check-clock-b`` on B's extraction::

   clock_skew: slow     late   skew      pass 47.1 ps
   clock_skew: slow     late   insertion pass 320.1 ps
   clock_skew: fast     late   skew      pass 33.5 ps
   clock_skew: typical  late   skew      pass 38.2 ps

Skew and insertion delay move by 0.5 and 1.3 ps at SS against A, from the
new clock wires.

Timing of the ports, from ``make timing-b`` on B's extraction::

   timing: eco_b_func resolve_inputs setup 36.4 ps at slow, hold 55.9 ps at fast
   timing: eco_b_func resolve_ready setup 80.7 ps at slow, hold 156.1 ps at fast
   timing: eco_b_func response setup 202.2 ps at slow, hold 50.0 ps at fast

The worst resolve input keeps 36.4 ps against the 590 ps budget, less than
the 67.8 ps that the review estimated on placement estimates, and
``resolve_ready`` keeps 80.7 ps at 482 ps (review rows U1 and U6). Scan
shift and the four-state reset simulation pass on B's netlist.

Sign-off
--------

``signoff run signoff/predictor_b.toml --record`` passed 28 checks and
failed one::

   FAIL  electrical   11 of 13 items passed, 230 s
        fail slew/func/FF: 7 pins over; worst u_datapath.u_local_counters.g_bank[4].u_bank_gate.u_icg_clone_32/SE 0.3249 ns (at most 0.32)
        fail slew/shift/FF: 7 pins over; ...
   PASS  slack        39 of 39 items passed, 234 s
   PASS  frozen       5 of 5 items passed, 288 s
   PASS  lvs          7 of 7 items passed, 573 s
   SIGNOFF FAIL predictor_b (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - A (route-10-b)
     - B (eco-b-10-a)
   * - setup WNS at SS (ps)
     - +14.8
     - +11.9
   * - hold WNS, both modes, SS and FF (ps)
     - +5.4
     - +5.6
   * - pins over the slew limit
     - 0
     - 7 at FF, up to 324.9 ps
   * - static drop VDD / VSS (%)
     - 1.26 / 1.38
     - 1.26 / 1.38
   * - placed cells
     - 49,308
     - 49,409
   * - signal wire (um)
     - 412,624
     - 441,931
   * - frozen logic, clock tree, outline, pins
     -
     - no change, the resolve pins excepted
   * - instances added, resized or moved
     -
     - 695, 1.41 % of 49,321

The seven pins are clock-gate SE inputs on one net from ``scan_enable``,
which has 65 loads on a BUFx24_ASAP7_75t_L, the largest buffer, already
LVT. The record first blamed the repair's corner. Reading the net showed
another cause: its slew comes from its wire, not from its driver. On B's
extraction the driver's output slew is 32 ps at SS and the pins' 306 ps,
after 100 ps of wire delay; on A's extraction the same pins read 293 ps at
SS and 281 ps at FF, while placement estimates put them at 103 ps. A's
repair judges estimates, so it never saw them, and a stronger driver does
not mend a wire. B's new route raised them by 5 %, and the sign-off read
them 9 % above this flow's own figure at FF. The fix, in eco-b-10-b, splits
such nets before B's route.

eco-b-10-b
----------

eco-b-10-b is B built by ``make eco-b NUM_THREADS=8`` in a clean checkout
of commit 9513651, from A's signed-off final database (route-10-b, its
stages reused by content hash). Before its route, the ECO now reads A's
extraction at both corners, takes every load within 15 % of the 320 ps
slew limit, and splits its net by place into groups of at most 16 loads,
each behind a BUFx6f_ASAP7_75t_L at the group's centre (review row U8).
The ECO took 96 minutes, 77 of them in detailed routing, with a peak of
23 GB.

::

   timing: eco_b_start setup WNS 14.8 ps, TNS 0.0 ps at slow, hold WNS 5.2 ps at fast
   eco_b: 165 resolve inputs carried to their flops, 28 unread, longest 258.7 um (resolve_data[162])
   eco_b: resolve_ready from _49184_ over 140.1 um with 3 repeaters
   eco_b: net net15831 split, 65 loads behind 5 buffers
   eco_b: net net15839 split, 27 loads behind 2 buffers
   eco_b: net net14930 split, 58 loads behind 4 buffers
   eco_b: 57 loads within 15 % of the slew limit, 11 split buffers added
   eco_b: wires of 50340 nets removed, 848 of them changed by the ECO
   timing: eco_b_grt setup WNS 3.5 ps, TNS 0.0 ps at slow, hold WNS 3.2 ps at fast
   timing: eco_b_grt_repaired setup WNS 3.5 ps, TNS 0.0 ps at slow, hold WNS 10.1 ps at fast
   eco_b: 49 hold buffers added on the new global routes
   timing: eco_b_routed setup WNS -9.9 ps, TNS -22.8 ps at slow, hold WNS 2.8 ps at fast
   eco: pass 1 swapped 62 and sized 0 cells on 8 paths, setup WNS 9.6 ps
   eco: pass 2 swapped 6 and sized 0 cells on 1 paths, setup WNS 10.9 ps
   eco_b: 0 drivers made stronger for slew
   slew: eco_b 0 pins over the limit
   eco_apply: 68 cells swapped in place on the routed database
   timing: final setup WNS 10.9 ps, TNS 0.0 ps at slow, hold WNS 2.8 ps at fast

Global routing used 27.0 % of M2 to M7 (M2 48.8 %) with no overflow, and
the detailed route converged in seven passes (15,659, 1,915, 1,098, 25, 2,
2, 0 violations). Routed, setup fell to -9.9 ps on eight paths, and the
post-route swaps to LVT took it to +10.9 ps.

The own checks ran in ``make signoff`` (run signoff-10-a, below)::

   disturbed: added       125   0.25 % (first hold18409, hold18408, hold18407)
   disturbed: resized     643   1.30 % (first _44206_, _44207_, _44208_)
   disturbed: moved       575   1.17 % (first hold16052, hold16053, hold16050)
   disturbed: share        pass 768 of 49321 instances added, resized or moved, 1.56 % against 4 %; 0 removed (0.00 %) not counted
   disturbed: flops_added  pass 0 flops added
   disturbed: clock_cells  pass 0 of 1114 clock tree cells changed
   disturbed: flop_moves   pass no flop moved against 10 um, 0 over it, 0 on another clock net
   clock_skew: slow     late   skew      pass 46.9 ps
   clock_skew: slow     late   insertion pass 319.6 ps
   clock_skew: fast     late   skew      pass 33.5 ps
   clock_skew: fast     late   insertion pass 191.4 ps
   clock_skew: typical  late   skew      pass 37.9 ps
   clock_skew: typical  late   insertion pass 237.3 ps
   vt_share: PASS SLVT 0.00 % of 49433 cells, limit 25 %
   read_views: corners    pass largest clock-to-output slow 713.5 ps, typical 513.9 ps, fast 401.0 ps
   read_views: PASS
   scan_shift: PASS
   reset_xprop: PASS

LVT takes 9.15 % of B's cells (4,522 of 49,433). The port timing, from
``flow/scripts/timing_b.tcl`` on B's extraction in a session of its own
(the commands of ``make timing-b``)::

   timing: eco_b_func resolve_inputs setup 51.4 ps at slow, hold 54.7 ps at fast
   timing: eco_b_func resolve_ready setup 78.2 ps at slow, hold 156.7 ps at fast
   timing: eco_b_func response setup 202.5 ps at slow, hold 50.4 ps at fast

The budgets that bind B's ports are those of B's own limits file, listed
ahead of the locked one. ``signoff run signoff/predictor_b.toml --only
timing -v`` on eco-b-10-b (its own ``--out``, on the checkout of run
signoff-10-a) passed the ``sdc`` items ``input_delay/func`` and
``output_delay/func`` at 3 corners, and its effective constraints at SS
hold::

   set_input_delay 0.590000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {...counter[213][0]$_DFFE_PP_/CLK}] [get_ports {resolve_data[0]}]
   set_output_delay 0.482000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {...}] [get_ports {resolve_ready}]
   set_output_delay 0.536000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {...}] [get_ports {response_valid}]

so 590 ps on the resolve inputs, 482 ps on ``resolve_ready`` and 536 ps on
the responses are applied. That run passed 7 of its 8 checks; its verdict was
SIGNOFF FAIL because ``electrical`` failed on the same two stale pending
rows as below.

The sign-off in run signoff-10-a passed every check but one item pair:
the slew rows in ``signoff/pending`` now had nothing under them, which the
sign-off fails until they are removed. The worst slew is 289.6 ps at FF
(a clock-gate SE pin on a split net) and 293.3 ps at SS (the scan-out
buffer of chain 0, driven by a flop), against 320 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - A (route-10-b)
     - B (eco-b-10-a)
     - B (eco-b-10-b)
   * - setup WNS at SS (ps)
     - +14.8
     - +11.9
     - +10.9
   * - hold WNS, both modes, SS and FF (ps)
     - +5.4
     - +5.6
     - +4.9
   * - worst slew against 320 ps (ps)
     - 303.6 at FF
     - 324.9 at FF
     - 293.3 at SS, 289.6 at FF
   * - static drop, worst rail (%)
     - 1.38
     - 1.38
     - 1.38
   * - placed cells
     - 49,308
     - 49,409
     - 49,433
   * - signal wire (um)
     - 412,624
     - 441,931
     - 442,267
   * - instances added, resized or moved
     -
     - 695, 1.41 %
     - 768, 1.56 %
