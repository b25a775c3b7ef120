Routing
=======

Revision A was routed from the global-route database grt-10-a on M2 to M7
(M1 for pin access) with ``NUM_THREADS=8``. Global routing used 24.5 % of
the resources with no overflow, and its repair left setup at -1.8 ps and
hold at +10.4 ps on global-route parasitics, so detailed routing started
from there.

First detailed route (lost)
---------------------------

The first detailed route ran to its end in about 70 minutes, and then
filler placement stopped the stage::

   [INFO DRT-0180] Post processing.
   [INFO ANT-0002] Found 0 net violations.
   [ERROR DPL-0050] No fillers found for LVTN.

Rows beside LVT cells need LVT fill, and the list held RVT masters only.
The stage wrote its database only at the end, so the routing was lost and
had to be run again. The fill list now takes the LVT twin of every fill and
decap master, and the routed database is written before the antenna check
and fill, so that a later step can no longer lose it.

Second detailed route (route-10-a)
----------------------------------

The second run took 77 minutes on 8 threads and converged in seven
iterations of the router::

   [INFO DRT-0199]   Number of violations = 15289.
   [INFO DRT-0199]   Number of violations = 1719.
   [INFO DRT-0199]   Number of violations = 904.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The signal wires total 412,490 um with 573,287 vias, all on M2 to M7
(M2 102,648 um, M3 137,443 um, M4 101,338 um, M5 30,528 um, M6 38,679 um,
M7 1,852 um). ``check_antennas`` found nothing, since the kit's technology
LEF has no antenna rules. Fill and decap cells close every gap in the rows.

Timing on extracted parasitics
------------------------------

The stage's own timing line read setup +92.9 ps and hold -16.2 ps. Those
figures had no wire parasitics at all: ``extract_parasitics`` fills the
database, but the timer takes extracted values only from a SPEF. The final
stage now writes the SPEF and reads it back, and then reads::

   timing: final setup WNS -28.9 ps, TNS -77.3 ps at slow, hold WNS 0.6 ps at fast

The sign-off run on the same database gave the same worst path::

   fail setup/func/SS: -0.028929 ns (at least 0), u_datapath.g_table_6.u_weight_lane_6.read_row[1]$_DFF_P_/QN
        to u_datapath.sum_train_pair[34]$_DFF_P_/D; 11 of 28642 endpoints miss, by 0.07725 ns in all

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - global route, after repair (grt-10-a)
     - -1.8
     - -6.5
     - +10.4
   * - routed, extracted (route-10-a)
     - -28.9
     - -77.3
     - +0.6

The worst path ends in a 25 fF wire from an XNOR2x2 to its flop, with a
slew of 171 ps at the flop's input, and the next ten endpoints miss by 10 ps
or less. These are wire-limited paths that a post-route repair can mend by
buffering and sizing. The route stage's own timing line still lacks the
read-back (changing it would run the 77-minute stage again); the final
stage's line is the one quoted.

Clock tree after routing
------------------------

``scripts/clock_skew.tcl`` on the final database with the extracted SPEF::

   clock_skew: slow     late     8151     274.4     319.8    45.4
   clock_skew: fast     late     8151     159.0     193.8    34.8
   clock_skew: typical  late     8151     200.8     239.3    38.6
   clock_skew: PASS

Insertion delay is 319.8 ps and skew 45.4 ps at the slow corner, against
350 ps and 80 ps.

Post-route repair
-----------------

The ECO stage is written but is not yet in the chain, so the final
database is the routed one. Two attempts on the routed database failed:

* With incremental global routing started before repair, ``repair_timing``
  stopped because it rebuilds each changed net from global routes, which a
  routed database does not hold::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_datapath.g_table_6.u_weight_lane_6.read_row\[1\]$_DFF_P_/QN' and net '_06728_'

* With repair first and incremental global routing after it, OpenROAD
  crashed in a pin swap, inside the global router's net callback
  (``grt::GlobalRouter::addDirtyNet`` from ``rsz::SwapPinsMove::swapPins``).

The 11 setup misses therefore stand open in the sign-off run.
