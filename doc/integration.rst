Integration notes
=================

These notes are for you if you place the predictor in the core and connect
fetch, the branch unit, the register ring and the power bumps to it. The
block ships in two revisions from the same RTL and netlist. Revision A has
the resolve bus on the west edge, and revision B, made from A by an ECO, has
it on the east half of the south edge. The port behaviour is in the
interface specification and the design is described in the specification.

Outline and pins
----------------

Both revisions are 187.11 x 124.74 um. Pins are 0.024 x 0.084 um on M5 on
the north and south edges and 0.084 x 0.024 um on M4 on the west edge, on
the die boundary.

.. list-table:: Revision A
   :header-rows: 1
   :widths: 22 28 50

   * - Edge
     - Span (um)
     - Ports, in order
   * - North
     - x 2.0 to 53.2
     - ``response_metadata[0]`` to ``[79]``, west to east
   * - North
     - x 53.2 to 88.6
     - ``request_valid``, ``request_kind``, ``request_address``
   * - North
     - x 88.6 to 147.7
     - ``response_valid``, ``response_taken``, ``response_confident``,
       ``response_metadata[80]`` to ``[159]``
   * - West
     - y 4.0 to 120.7
     - ``resolve_ready``, ``resolve_valid``, ``resolve_data[0]`` to
       ``[191]``, south to north
   * - South
     - x 4.0 to 91.6
     - ring ports, ``ring_clk``, ``ring_rst_n``, ``scan_enable``,
       ``scan_in``, ``scan_out``, ``core_rst_n``, ``core_clk``, west to east

.. list-table:: Revision B, where it differs from A
   :header-rows: 1
   :widths: 22 28 50

   * - Edge
     - Span (um)
     - Ports, in order
   * - West
     - none
     -
   * - South
     - x 95.58 to 178.96, 0.432 um pitch, M5
     - ``resolve_ready``, ``resolve_valid``, ``resolve_data[0]`` to
       ``[191]``, west to east

Every other pin is where revision A has it. The exact shapes of each
revision are in its abstract (``predictor.lef`` in its views folder).

The north-east corner, x 149.69 to 187.11 um and y 83.16 to 124.74 um, is
kept out for the core's droop detector. It holds no cells of the block and
no block wiring on M1 to M4, and no supply shapes on M1 to M4. The block's
M5 to M9 wiring and its M8 and M9 supply mesh do cross it, so the droop
detector must keep to M1 to M4.

Clocks and resets
-----------------

Drive ``core_clk`` from the core clock tree at 1.071 ns and ``ring_clk``
from the register ring at 20 ns. The two are asynchronous, and every
crossing between them is inside the block. In scan shift both clocks run
at 10 ns from the tester, ``scan_enable`` is 1, and the reset pins are held
inactive.

Each reset may be asserted at any time, alone, and must be held low for at
least four cycles of its clock. After ``core_rst_n`` rises, the block
answers requests from the fourth edge, gives full predictions from the
260th edge and accepts resolves from the 261st, and asks the ring for its
settings again.
Fetch does not need to wait for the sweep: responses in the sweep are valid
and say not taken. After ``ring_rst_n`` rises, the node takes a ring packet
from the fourth ``ring_clk`` edge and sends its reset settings to the core
as one update, while the core keeps predicting. The interface
specification gives the edges exactly (Resets).

Port budgets
------------

Budgets are at SS with 5 % OCV and 32 ps of setup uncertainty. Each counts
from the mean clock arrival at the block's registers, not from the clock
pin, so the chip's clock tree must balance ``core_clk`` at the block's pin
against the block's insertion delay, about 330 ps at SS. In the hand-off
SDC each budget names, as its ``-reference_pin``, the clock pin of the
register whose arrival lies nearest that mean at both SS and FF (A:
``u_datapath.g_slot[3].u_slot_adder.sum_pair[16]$_DFF_P_/CLK`` for
``core_clk`` and ``ring_out_data[42]$_SDFFE_PN0P_/CLK`` for
``ring_clk``), so your timer counts the budget from that pin's arrival at
each corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Revision A
     - Revision B
   * - ``request_*`` in
     - 429 ps
     - 429 ps
   * - ``response_*`` out
     - 450 ps
     - 536 ps
   * - ``resolve_valid``, ``resolve_data`` in
     - 482 ps
     - 590 ps
   * - ``resolve_ready`` out
     - 482 ps
     - 482 ps
   * - ``ring_*`` in and out
     - half the ring period
     - half the ring period
   * - ``scan_in``, ``scan_out``
     - half the chain's clock period
     - half the chain's clock period

Minimum delays are 0 at every port, with 8 ps of hold uncertainty. Ports
are timed with a BUFx2 driver and a 4 fF load.

Fetch
-----

Fetch sends one request per block it fetches and may send one in every
cycle. There is no ready. Keep each response's 160-bit metadata with the
block and return it unchanged in the resolve of every branch of that block.

The predictor cannot see a redirect. Requests that fetch sends after a
taken prediction and then discards still shift the speculative global and
path histories and can push or pop the call-context stack. The next
mispredict restore repairs that state. Until then predictions lose some
accuracy but stay well formed. If fetch sends no request down a path that
it already knows to be wrong, this cost disappears.

Branch unit
-----------

Return every resolved branch, including those that were predicted
correctly, so that the tables train. Fill ``resolve_data`` as the interface
specification lays it out. The fields beyond the metadata are the slot, the
outcome, the mispredicted bit and the kind of the resolved branch itself
(call, return or other). Bits [191:167] are reserved and ignored. Set
the mispredicted bit for every branch that redirected fetch, whether the
direction or the target was wrong, because it restores the histories and
the call-context stack to the state that indexed the block.

Resolves may be offered in every cycle. ``resolve_ready`` falls only when
the training queue is full, which happens only when fetch leaves fewer idle
cycles than resolves for a long stretch.

Register ring
-------------

The predictor is node 5. Its registers are listed in the interface
specification. A counter read returns the last completed snapshot, so
write SNAPSHOT and poll STATUS[1] before you read the counters.

After a core reset, STATUS[2] rises one ring cycle before STATUS[0] marks
the resend, so the core has the ring's settings again once two reads of
STATUS, in different ring cycles, both show STATUS[2] high and STATUS[0]
low.

Scan
----

There are eight chains. Chains 0 to 6 hold the ``core_clk`` flops (1,164
or 1,165 each) and chain 7 the 261 ``ring_clk`` flops. Each shifts in on
``scan_in[n]`` and out on ``scan_out[n]`` at the rising edge of its clock
while ``scan_enable`` is 1. The scan flops have only an inverted output,
so every chain inverts the data at each stage. The four reset synchronizer
flops are not scanned.

Power
-----

The block's supply pins are VDD and VSS on M9, and its mesh on M8 and M9
covers the whole die. The static drop figure rests on this feed: each rail
has bumps on a 50 um pitch, VDD at x and y of 25 um plus multiples of 50 um
and VSS at multiples of 50 um, which is 8 VDD and 6 VSS bumps over the
block, each with a 16 um pad, and each feed is modelled as the M9 strap
segments under its pad. Place the bumps on that pattern, or allow for a
larger drop.

The limit of 2 % per rail is the block's own share, from the M9 feed points
to the cells and macro pins. The drop above M9, in the bumps, the package
and any redistribution layer, belongs to the chip and adds to it.

Views
-----

``make views`` writes revision A's views into
``build/predictor_fallback/views``, and ``make views-b`` writes revision
B's into ``build/predictor_b_fallback/views``:
the GDS, an abstract LEF, a Liberty timing model for each corner (slow,
fast and typical), the netlist, the SPEF, the constraints of both modes as
``func.sdc`` and ``shift.sdc`` (B's functional file holds B's budgets), and
the spare cell list ``spares.csv``. The kit has one set of extraction
rules, so one SPEF serves every corner.

The constraints are written by the timer once the project's constraints
are read on the final database with its extraction. They hold SDC commands
only, in ps and fF, with every port budget on the reference pin given
under Port budgets. ``make check-sdc`` fails a file that holds anything
else, and reads each file back on the final netlist and SPEF at SS and FF:
the worst setup and hold slack of each mode equal those of the project's
constraints within 1 ps, and ``make check-sdc-signoff`` compares them with
the sign-off's own figures in the same way. The kit's clock-gate Liberty
gives the CLK to GCLK fall arc a ``when`` condition which a gate held open
(``scan_enable`` at 1 in shift mode) makes true, and OpenSTA then drops the
rising edge through the gate. The sign-off and these checks read a copy
without that condition; a timer that reads the kit's file unchanged leaves
the gated registers untimed in shift mode.

Each timing model is written in a session that loads its own corner only,
because with several corners loaded the fast model takes the slow corner's
clock-to-output delays. The models are written from a copy of the
functional constraints without their ``set_driving_cell`` and ``set_load``
lines, so no arc holds the block's assumed BUFx2 driver or 4 fF port load,
and you add your own drivers and loads at the chip level. Each input
carries instead the slew that the BUFx2 driver gives it at that corner,
kept in the views folder as ``slews_CORNER.sdc``. ``write_timing_model``
leaves the derates out of the setup and hold arcs, so their values are
replaced with the margins measured under the constraints' derates (5 % on
cells and nets, 10 % on the SRAMs). The clock-to-output arcs are written
without derates, and your own derates apply to them as to any cell. The
cell's area in each model is the block's outline, 187.11 x 124.74 um
(23,340.1 um2), where ``write_timing_model`` writes the sum of the cell
areas.

``make check-model`` times each model in a wrapper against the flat block
(netlist and SPEF) under the functional constraints at every corner,
relative to the clock ports, and fails if any port's setup or hold slack
differs by more than 10 ps. The tolerance stands above the 7.2 ps that the
table interpolation and rise and fall give without derates, and below the
8 ps hold uncertainty. On revision A the clocked inputs agree within 3 ps
and the outputs' setup within 7 ps. Two differences are listed and
counted but do not fail, because one Liberty arc cannot carry them:

* Output hold. The model keeps one clock-to-output delay per clock edge,
  the latest, so hold at an output is timed on the latest path too. The
  model's output hold is optimistic by up to 76.1 ps at SS, 31.0 ps at FF
  and 47.2 ps at TT (all on ``resolve_ready``), and by 10 to 23 ps on most
  other outputs at SS. Allow that margin when you budget output hold at the
  chip level.
* The asynchronous inputs ``core_rst_n``, ``ring_rst_n`` and
  ``scan_enable``. The block bounds them by ``set_max_delay
  -ignore_clock_latency`` of one core period, while the model holds them as
  setup arcs with the clock latency inside the block taken off, up to
  246.7 ps optimistic at SS. Time these inputs against the
  ``set_max_delay`` in ``func.sdc``, not against the model.

``make check-views`` and ``make check-views-b`` read the views back: the
netlist links against the kit's views, the SPEF annotates every driver
that has a load, both constraint files read without a warning, the
abstract has the netlist's ports, each timing model has the block's cell
with every port, the models' largest clock-to-output delays fall from slow
to typical to fast, and KLayout reads the GDS with one top cell of the
abstract's size. The drivers without a load are listed by kind: on
revision A, 33 unread inputs, 31 clock tree dummy loads and the 590 spare
outputs.

The models carry no power. Budget the block's supply network for the
power at which its 2 % drop was signed off, 98.1 mW for revision A at the
bench workload at TT (run signoff-11-a). That figure counts each SRAM
twice: the kit's Liberty charges 5.17 mW a macro for its clock pins, and
the sign-off adds the specification's 1.4 or 0.9 mW a macro on top, so
the thirteen macros take 84.4 mW and the logic, registers and clock 13.7
mW. For the chip's average power, plan about 33 mW, the block with the
macros at the specification's figures alone (a trial on route-10-a,
runs/power-grid.rst). Both figures rest on typical-only SRAM views, so
they are estimates, and neither covers scan shift or a workload busier
than the bench's.

Spare cells
-----------

Each revision's views hold ``spares.csv``, the block's spare cells with
their instance name, master, the lower-left corner of each in um, its
orientation, whether it is used and, for a used one, its function. The
specification gives the mix, the pitch and the naming. Revision B keeps
A's spares in place.

To make a metal-only fix, pick the spares of the type you need nearest the
logic to change, from the list. In the netlist, disconnect each input you
use from its group's tie net (``spare_NN_low``) and connect it to the
signal, and connect the output to the net it must drive. Leave every
unused input on the tie net. An unused spare then stays tied, and the tie
cell keeps driving the inputs left on it. Route only the changed nets, on
M1 to M7 as the block's signals, and keep the base layers of the cells
unchanged: no cell may be added, removed, moved or swapped. The spare flop's
clock pin is tied low; for a register stage, connect its CLK to a leaf of
the ``core_clk`` tree near it, whose skew the fix must then meet. Every
spare but the flop is dont_touch in the database, so clear that mark on
the cells you use before a tool edits them.

Release 1.2 change
------------------

Release 1.2 changes one rule of the prediction, in metal and vias only, on
release 1.1's layout of each revision. With CONTROL.perceptron 1 and
CONTROL.gshare and CONTROL.local both 0, a slot that the perceptron is not
confident about is now taken when its sum is at least zero (interface
specification, Prediction). No port is added, removed or moved, and every
port's timing comes from the same flops as in 1.1. Only the value of
``response_taken`` changes, and only in that setting. The views of
release 1.2 are written again from the changed databases, so use them in
place of 1.1's. If you hold scan capture patterns made on release 1.1,
make them again, since the response flops capture the new function.

The change uses spare cells that were already placed. No cell is added,
removed, moved or resized, the fill is the same, and the clock tree is
untouched. ``spares.csv`` in each revision's views marks the spares used,
with their function, and ``build/predictor_fallback/spares_used.txt``
(``build/predictor_b_fallback`` for B) lists them as the ECO wrote them.

Both revisions use the same 29 spares, because the ECO finds them by
query and B moved no cell in this logic:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spares
     - Function
   * - ``spare_01_nand2``, ``spare_01_nor2``
     - gshare or local enabled, and the perceptron alone enabled, beside
       the enable registers
   * - ``spare_01_buf``, ``spare_58_buf``, ``spare_22_buf``
     - the perceptron-only setting, buffered at its source and to the
       slot spares
   * - ``spare_07_buf``, ``spare_16_buf``, ``spare_26_buf``
     - perceptron off or sweep (the existing gate of the confidence),
       buffered at its source and to the slot spares
   * - ``spare_NN_nand2`` of groups 21, 25, 22, 07, 26, 30, 17 and 20
     - slots 0 to 7: the inverted AND of the perceptron-only setting and
       the slot's sign
   * - ``spare_NN_mux`` (AO22) of the same groups
     - slots 0 to 7: the slot's new fallback direction, inverted, in place
       of the fallback gate's output
   * - ``spare_06_buf``, ``spare_21_buf``, ``spare_20_buf``,
       ``spare_24_buf``, ``spare_25_buf``
     - the sign of slots 1, 2, 4, 5 and 6, buffered beside its copy

The ECO changes 63 nets on each revision: the new nets, all named
``fallback_*``, and the nets whose pins changed (the eight fallback gate
outputs, the sign copies, the enables, the confidence gate's net and the
tie nets of the groups used). The list is ``eco_nets.txt`` in each ECO's
folder. The detailed router routes them in the block among release 1.1's
wires, and moves a few unchanged nets to make room: on A, 27 nets, 14 of
them clock nets (the clock ports' nets, the roots and first levels of both
trees, and a leaf net beside the change), whose cells and sinks stay as
they are; on B, 23, 15 of them clock nets. The sign-off's ``frozen`` check counts every net whose wires
differ from 1.1's (88 on A). A net that the router had to route again
because one of its pins had no access is listed in
``eco_access_pins.txt`` (one on B, the scan enable net of
``u_datapath.landing_chooser_row[4]``).

Every mask below M1 (wells, fins, gates, active, selects, LIG, LISD and
V0) is release 1.1's, and so are M8, M9, V7 and V8. M1 to M7 and V1 to V6
differ, so thirteen metal and via masks change: the new routes use M2 to
M7 and reach the spare pins with short M1 segments (``make check-masks``
and ``check-masks-b``; runs signoff-12-a2 and signoff-12-b2).

The changed paths are the eight fallback inputs of the slots' muxes and
the sixteen response flops behind them. Their worst setup slack at SS and
hold slack at FF, on release 1.1's extraction and on release 1.2's (runs
fallback-12-a5 and fallback-12-b5; figures in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pin (setup / hold)
     - A, 1.1
     - A, 1.2
     - B, 1.1
     - B, 1.2
   * - ``response_taken[0]/D``
     - 63.5 / 107.4
     - 63.8 / 131.0
     - 78.3 / 103.0
     - 77.7 / 127.0
   * - ``response_taken[1]/D``
     - 53.6 / 83.4
     - 52.3 / 108.7
     - 64.2 / 83.4
     - 63.4 / 113.9
   * - ``response_taken[2]/D``
     - 87.8 / 103.2
     - 82.7 / 117.6
     - 64.8 / 106.7
     - 62.7 / 103.3
   * - ``response_taken[3]/D``
     - 149.4 / 118.0
     - 155.6 / 122.9
     - 158.0 / 108.7
     - 162.4 / 113.4
   * - ``response_taken[4]/D``
     - 61.5 / 91.1
     - 56.7 / 91.7
     - 57.7 / 92.1
     - 54.3 / 92.6
   * - ``response_taken[5]/D``
     - 74.8 / 62.8
     - 72.7 / 95.7
     - 78.8 / 62.2
     - 76.9 / 93.0
   * - ``response_taken[6]/D``
     - 137.9 / 61.6
     - 135.1 / 61.4
     - 137.3 / 62.3
     - 133.8 / 62.5
   * - ``response_taken[7]/D``
     - 122.6 / 87.1
     - 121.9 / 109.1
     - 114.2 / 93.1
     - 112.7 / 113.1
   * - ``response_confident[0]/D``
     - 79.5 / 139.4
     - 79.6 / 139.2
     - 88.8 / 134.1
     - 87.9 / 134.1
   * - ``response_confident[1]/D``
     - 72.4 / 153.3
     - 71.0 / 153.1
     - 85.9 / 141.3
     - 85.6 / 141.6
   * - ``response_confident[2]/D``
     - 122.3 / 120.2
     - 120.8 / 120.2
     - 92.5 / 137.0
     - 92.4 / 137.1
   * - ``response_confident[3]/D``
     - 209.3 / 127.9
     - 210.8 / 127.5
     - 216.3 / 121.1
     - 216.2 / 121.3
   * - ``response_confident[4]/D``
     - 124.7 / 109.5
     - 122.6 / 109.5
     - 122.6 / 108.5
     - 121.4 / 108.8
   * - ``response_confident[5]/D``
     - 85.9 / 104.6
     - 81.9 / 105.2
     - 88.9 / 103.0
     - 85.9 / 103.1
   * - ``response_confident[6]/D``
     - 126.1 / 108.9
     - 122.8 / 109.5
     - 127.3 / 108.7
     - 126.2 / 109.0
   * - ``response_confident[7]/D``
     - 160.1 / 96.7
     - 159.9 / 101.0
     - 158.5 / 95.8
     - 155.3 / 100.1
   * - ``_63323_/B``
     - 402.7 / 107.4
     - 157.8 / 131.0
     - 421.6 / 103.0
     - 165.2 / 127.0
   * - ``_63254_/B``
     - 418.1 / 83.4
     - 177.5 / 108.7
     - 426.6 / 83.4
     - 177.0 / 113.9
   * - ``_63161_/B``
     - 418.3 / 103.2
     - 139.9 / 134.0
     - 417.8 / 106.7
     - 143.2 / 135.4
   * - ``_63091_/B``
     - 286.6 / 146.9
     - 221.3 / 158.3
     - 318.7 / 133.9
     - 238.8 / 149.1
   * - ``_63034_/B``
     - 370.5 / 100.3
     - 97.4 / 134.6
     - 378.6 / 99.6
     - 95.8 / 134.6
   * - ``_62978_/A2``
     - 452.4 / 62.8
     - 183.7 / 105.7
     - 459.8 / 62.2
     - 180.9 / 105.8
   * - ``_62907_/B``
     - 430.1 / 77.8
     - 141.2 / 117.2
     - 435.0 / 78.9
     - 133.8 / 124.6
   * - ``_75383_/B1``
     - 401.3 / 87.1
     - 130.8 / 128.2
     - 395.4 / 93.1
     - 123.9 / 131.0

The fallback inputs lose slack, since the new logic lies on them, but keep
95.8 ps or more, above the block's worst path, which the change does not
touch (+13.0 ps on A, +11.7 ps on B). The response flops stay within
5.1 ps of release 1.1's slack, since none is now limited by the fallback;
the lowest of the sixteen is 52.3 ps on A's slot 1. Hold at FF on these
pins is 61.4 ps or more. The table is written by
``scripts/endpoint_table.py`` from the endpoint reports of each ECO's edit
stage (on release 1.1's extraction) and final stage (on 1.2's).

The routes of the changed nets do not meet the corner spacing rule
against some held wires (about thirty on each revision), which the
sign-off's routing check lists; until they are mended, 1.2 is not signed
off (README).

Estimates
---------

The SRAM macros have typical-only timing views, which the sign-off derates
by 10 % at the slow and fast corners, so every timing figure on a path
through a macro, and the slow and fast timing models there, are estimates.
The SRAMs' power is that of the kit's views plus the specification's
figure for each macro, so the power and drop figures are estimates too.
