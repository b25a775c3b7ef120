Branch direction predictor
==========================

The predictor gives fetch a direction and a confidence bit for each of the
eight 4-byte slots of a 32-byte fetch block. It takes one block per cycle
and answers five cycles after the request. A path-based perceptron is the
main predictor. Where the perceptron is not confident, a per-slot chooser
picks between a gshare predictor and a local-history predictor. The branch
unit returns each resolved branch with the metadata that fetch kept, and
the predictor retrains its tables by read-modify-write in cycles that carry
no request.

The block is one flat level, ``predictor``, built in ASAP7 for a 1.071 ns
core clock at the slow corner. It ships in two floorplan revisions, A and B,
from the same RTL. Everything you can see at the ports and in the ring
registers, cycle by cycle, is given in the interface specification
(doc/interface.rst). This document explains how the block is built and why.

Names and sizes
---------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Top module
     - ``predictor``, parameter ``TABLES`` (number of weight tables, 10)
   * - Clocks
     - ``core_clk`` 1.071 ns, ``ring_clk`` 20 ns, asynchronous; both 10 ns
       in shift mode
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, active low, asserted asynchronously
   * - Modes
     - ``func`` and ``shift``
   * - SRAM macros
     - ``fakeregfile_128x64`` for the ten weight tables and the local
       histories, ``fakeregfile_64x64`` for gshare and the choosers, all
       1R1W, thirteen in all
   * - Ring packet width W
     - 44 bits, node number 5

The period of 1.071 ns is 933.7 MHz. It is at or above both the 933 MHz
target and half of the 1866.5 MHz LPDDR4X-3733 interface clock, to which
the core clock is locked 2:1.

``TABLES`` may be 6 to 10 and is set to 10 from the cell count of the
first synthesis and placement (see the run records). The metadata then
uses all 160 bits. It does not hold the chooser index, because that index
equals the gshare index XOR the low eight bits of the global history, both
of which it holds. The tables beyond the eighth fold a rotated copy of the
32-bit global history, since a history segment of four bits more per table
would need more history than is kept.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Work
   * - *k-1*
     - request
     - The request is on the ports and is captured at *E(k)* by flops with
       no logic in front.
   * - *k*
     - index
     - Restore mux, history shift, XOR folds of address, histories and
       caller signature into every index, read address to all thirteen
       macros. Metadata snapshot.
   * - *k+1*
     - read
     - Macros read. One-entry write forward. Each weight lane negates its
       row by its table's history bit, and facing tables are summed per
       slot. gshare and chooser counters selected. Local-counter lookup.
   * - *k+2*
     - sum
     - Remaining adder tree per slot, five pair sums to a 12-bit sum.
       Component directions added to the metadata.
   * - *k+3*
     - select
     - Perceptron sign and confidence, chooser fallback, response flops.
   * - *k+4*
     - response
     - ``response_*`` valid, straight from flops.

A training uses the same stages. It issues in an index cycle with no
request, reads its rows at the indexes in its metadata, decides in the
select stage, loads the write registers at the end of that stage, and its
writes land one cycle later.

Stage budget
~~~~~~~~~~~~

The slow-corner budget of a register-to-register stage is the period less
the setup uncertainty, 1071 - 32 = 1039 ps, from which the 5 % late derate
takes about 50 ps of cell and wire delay. The read stage is the tightest.
It starts at the macro's clock-to-data time of 218 ps on the typical-only
view, which the 10 % derate makes 240 ps, and then passes the forward mux,
the negation, a 9-bit add and a flop setup. The index stage carries the
restore mux, the comparison of the block number with the previous block's
successor (kept precomputed in a register), the history shift and a fold of
up to twelve terms, and then drives thirteen macro address pins, whose setup
is 50 ps (55 ps derated). A restore that replays a return reads the stack
entry below the restored pointer. That read goes through a copy of the
stack kept rotated by one entry, so it needs no decrement, and it is the
only place where the index path reads the stack array.

Port budgets
~~~~~~~~~~~~

Every budget-bearing input is captured by a flop with no logic in front of
it and every budget-bearing output comes from a flop, so the remaining time
at each port is wire and buffering only. Revision B's tighter budgets then
cost only wire. Port delays count from the mean clock arrival at the
registers, so the insertion delay of the tree cancels, and the time left
inside is counted from the flop's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Interface
     - Budget A
     - Budget B
     - Time left inside (A)
   * - Request input
     - 429 ps
     - 429 ps
     - 610 ps to the capture flops
   * - Resolve input
     - 482 ps
     - 590 ps
     - 557 ps
   * - Response output
     - 450 ps
     - 536 ps
     - 589 ps from the clock
   * - ``resolve_ready`` output
     - 482 ps
     - 482 ps
     - 557 ps, one AND gate included
   * - Ring ports
     - 10 ns
     - 10 ns
     - half the ring period

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Table
     - Store
     - Rows x bits
     - Row content
   * - Weights, one per table
     - fakeregfile_128x64
     - 128 x 64
     - eight signed weights, one per slot, held in -127 to +127
   * - Local histories
     - fakeregfile_128x64
     - 128 x 64
     - eight 8-bit slot histories
   * - gshare
     - fakeregfile_64x64
     - 64 x 64
     - per slot byte, four 2-bit counters
   * - Choosers
     - fakeregfile_64x64
     - 64 x 64
     - per slot byte, four 2-bit counters
   * - Local counters
     - flops, eight banks
     - 8 x 256 x 2
     - one 2-bit counter per entry

The weights are held in -127 to +127, so a negated weight never leaves the
8-bit range. A pair sum then needs 9 bits and a slot sum of ten weights
12 bits (at most 1270 in magnitude), and neither can overflow.

Histories and call-context stack
--------------------------------

Global history (32 bits) and path history (16 bits) are speculative, and
every update is made in the index stage from the request stream, where it
is known. The bit shifted in for the previous block is 1 when the new
request is not the previous block's sequential successor. That is the
direction that fetch actually took. The call-context stack pushes a
signature of the block address on a call and pops on a return, as in the
call-aliasing study (Neural network branch predictor reducing function call
branch aliasing, section 3), and its top signature is XORed into every
weight index. The top entry is kept in a register, so the index path never
reads the stack through the pointer mux.

A mispredicted resolve restores, from its metadata, the histories, the
stack pointer and the top signature that indexed the mispredicted block.
It then replays the resolved branch's own call or return, because the
corrected path did execute it, and makes the resolved direction the block's
history bit for the next request. The pushed signature is the block's
address fold, which the metadata already holds as the local-history row.
Deeper stack entries that a wrong path overwrote are not restored, which
costs accuracy only. The restore acts from the first cycle in which the
resolve is offered, even while ``resolve_ready`` is low, because fetch has
already been redirected and the correct-path requests must be indexed from
the restored state. Every speculative update happens in the index stage, so
no request already past it changes the state again.

The request interface carries no redirect, and only fetch knows which slots
hold branches. The predictor therefore cannot tell which requests fetch
discards. Such requests stay in the speculative state until the next
mispredict restore, which costs accuracy but not correctness (see the
integration notes).

Training
--------

Resolves enter a queue with valid/ready. Fetch always wins the read ports,
and a training issues in any index cycle with no request, also in
consecutive cycles. A training that issues in cycle *c* writes at the end
of cycle *c+4*, so up to three older trainings can still be in flight when
a training reads its rows. Each training therefore takes the results of
every older training in flight on the same row and byte of each table:

* local histories, gshare and chooser bytes, and local counters at its
  read, because the older training's new values do not depend on its
  decision and are known one cycle after the older training's own read;
* perceptron weights at its decision, where its sum is corrected by the
  weight changes of each older training that shares a row and byte, with
  saturation included, and its new bytes start from the older training's
  new bytes.

The one read that meets a write on the same edge takes the bytes from a
copy of the last write instead of the macro. Two trainings of one row
therefore give the same result as training one resolve at a time, and the
result does not depend on the macro's behaviour when a read and a write
meet on one row. Spacing the trainings four cycles apart instead was
rejected, because then two adjacent idle cycles can take only one training,
and a request pattern of three in four with its idle cycles paired gives a
training every eight cycles against a resolve every five.

A request indexed in cycle *c+4* or later sees the training, and a request
indexed earlier does not. The perceptron, gshare, local and chooser rules
are those of the interface specification. The chooser trains on the
component directions recorded in the metadata, because the local history
may have moved on by the time a loop branch resolves. The local counter
trained is the one that the re-read local history selects.

Throughput
~~~~~~~~~~

With requests in three cycles of four there is one idle cycle in four,
wherever it falls, and each idle cycle can take a training. That is a
training rate of 1/4 against a resolve rate of 1/5, so the queue drains and
``resolve_ready`` never falls. With a request in every cycle,
training waits and ``resolve_ready`` falls once eight resolves are held.
The resolve accepted on the edge where it falls is kept in a ninth entry.
Nothing is lost.

``resolve_ready`` is a flop output. Its next value is computed from the
count held in the current cycle, the training issued in it, and the
current value of ``resolve_ready`` itself, which stands for the transfer
that may complete at the coming edge. The capture flops cannot hold, so the
ninth entry is what makes this one-cycle-late ready safe.

Sweep
~~~~~

After the core reset is released, a 256-cycle sweep writes every row of
every macro and every local counter to its initial value. The local counter
banks are 256 entries deep and each bank takes one write a cycle, so they
set the sweep's length. During the sweep, requests are answered with every
slot not taken and not confident, and ``resolve_ready`` stays low.

Register ring
-------------

A node on the core's register ring, clocked by ``ring_clk``, holds the
enables, the training threshold and copies of the event counters. Settings
cross to the core clock by a four-phase request and acknowledge handshake
on two-flop synchronizers, with the data held stable in a register that
only the handshake loads (a qualified crossing). Counters are copied into a
held snapshot in the core and read back the same way. Held data has no
reset, so a reset on one side never changes it under the other side's
capturing edge.

A ring reset alone returns the ring registers to their reset values and
sends them to the core as one update. A core reset alone clears the core
state and runs the sweep again, and the core serves no crossing request
until the sweep has ended. Its 256 cycles (274 ns) exceed the time that the
ring needs to finish a capture already under way and withdraw its request,
so a handshake broken by a core reset never loads a half-old snapshot. When
the ring sees the core running again, it resends its settings.

Clocks, resets and test
-----------------------

``core_clk`` and ``ring_clk`` are asynchronous. Each reset is asserted
asynchronously at two asynchronous-clear flops and released through them.
Their output then passes two ordinary flops of the same domain, and that
delayed reset drives every synchronous reset and every reset-opened clock
gate. The AND gates on ``resolve_ready`` and ``ring_out_valid`` take the
first of the two ordinary flops, so these outputs are low from the first
edge after the reset pin falls (*E'(1)*), one edge before the internal
reset. No asynchronous edge therefore reaches a live output or the data
input of a synchronous flop inside its setup window. Every flop but the four
asynchronous ones has a synchronous reset or none, so it maps to a scan flop
(ASAP7 has no scan flop with an asynchronous reset).

In shift mode ``scan_enable`` is 1, both clocks run at 10 ns from the
tester and the reset pins are held inactive. There are eight chains, seven
on ``core_clk`` and one on ``ring_clk``. No chain mixes domains or ends on a
synchronizer's first stage. The four reset synchronizer flops are the only
unscanned flops. The scan ports stand in the RTL with the outputs tied low,
and the flow swaps and stitches the flops.

Clock gates (ICG cells behind the ``clock_gate`` wrapper, test enable on
``scan_enable``) gate each local-counter bank, each queue entry, the wide
pipeline banks and the counters. A gate whose bank has a reset is also
opened by that reset, or the bank would keep its old or random value.

The clock tree is built from LVT buffers with the M5 wire model and its
root near the die centre. An RVT tree was estimated at about 365 ps of
insertion delay against the 350 ps limit, and the LVT tree is planned at
300 ps. Each clock port is buffered at its pin, so the port's driver sees
one buffer input and that buffer drives the wire to the root.

The tree is built only to the clock gates and the ungated flops. Before it
is built, the flow clones every clock gate by location, so that each clone
drives at most 24 flops within 24 um and sits in the middle of them. A gate
drives up to 813 flops across the die, and with a subtree of its own it put
three or four buffer levels after the gate, which took the insertion delay
to about 400 ps. With clones the gates are the leaves of the tree, and
gated and ungated flops end at the same depth. The clones share their
gate's enable and test enable, so the logic is unchanged.

The SRAM clock pins load 25 fF each. Each SRAM gets a clock buffer of its
own beside its pins, fed from the net that feeds the nearest ungated leaf
buffer, so the SRAM is clocked at the depth of the flops that launch its
address and data, and no leaf net carries the SRAM's load.

Floorplan
---------

The outline is set from the first synthesis at 48 % starting utilization,
counted as the area of the standard cells and the macros over the core less
the keep-out, with the scan-replaced netlist, as a 3:2 rectangle with the
long side north. The keep-out for the core's droop
detector takes the north-east corner, a fifth of the width and a third of
the height, as a hard placement blockage with M1 to M4 blocked and no
rails. It is 1/15 of the core.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - North band
     - Request and response flops under their pins, the index unit with
       histories and call stack in the middle, the final adder stage and
       select, west of the keep-out.
   * - Macro row
     - Eleven macros, R0 and MY so that their pins face 10 to 12 um
       channels. The ten weight tables in facing pairs from the west, then
       the local history at the east end. The lane logic sits in the
       channels.
   * - South band
     - gshare and chooser macros below the middle of the row, training
       queue and sequencer in the middle, local counter banks
       spread along the band beside the local-history macro's channel,
       ring node, crossings and reset synchronizers in the west beside
       their pins. A 5 um lane along the east half of the south edge is
       kept free of cells by a soft blockage, for revision B's repeaters.

Each pair of weight macros faces one channel, where the lane logic negates,
adds the pair per slot and forms the byte-masked write. Only the indexes,
the training controls and 8 x 9-bit partial sums per pair cross the row.
The macros are 8.36 um wide, so the eleven in the row with six channels of
11 um take about 158 um, which must stay within 90 % of the die width.
The plan placed gshare and the chooser at the east end of the row. With ten
weight tables the row would then be about 180 um, wider than the die, so
both move to the south band, where their counters feed the select stage
through the middle of the row. The row extends east of
0.8 W, so its top edge stays below the keep-out, which begins at 2/3 H.

At ten tables the scan netlist has 6,597 um2 of cells and 3,558 um2 of
macros, which at 48 % over the core less the keep-out gives a die of
187.11 x 124.74 um with a 1.08 um core margin. The keep-out then spans x
149.69 to 187.11 um and y 83.16 to 124.74 um. The macro row runs from y
45.36 to 78.96 um, flush with the east edge of the core, because centred it
would leave less than 14 um at each end and rows that short beside a macro
get no taps. gshare and the chooser face each other across a channel below
the middle of the row, from y 12.96 um.

Pins by edge, revision A:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - North, west four-fifths
     - ``request_*``, ``response_*``
   * - West
     - ``resolve_*``
   * - South, west half
     - ``ring_*``, ``scan_*``, clocks and resets, with ``core_clk`` at the
       east end, nearest the die centre

In revision B the resolve ports move to the east half of the south edge.

Spare cells
-----------

Once the base layers are made, a late fix can change only metal and vias,
so the block carries groups of unused cells for it. Each group is one row
of ten spares and a tie cell, named ``spare_NN_TYPE`` with the tie cell
``spare_NN_tie`` and its net ``spare_NN_low``:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Type
     - Cell
     - Use in a fix
   * - ``inv``
     - INVx2, RVT
     - inversion, and the select of the mux
   * - ``buf``
     - BUFx4, RVT
     - rebuffering a long or heavily loaded net
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1, RVT
     - gating and qualifying a control
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1, RVT
     - index hash and history fold terms
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1, RVT
     - enable and priority terms in one stage
   * - ``mux``
     - AO22x1, RVT
     - 2:1 mux with ``inv`` on the select, because the kit has no mux cell
   * - ``flop``
     - DFFHQNx1, RVT
     - one added register stage

RVT is the logic's default, and a fix in metal cannot change a cell's
threshold voltage. Every input of a group is tied low by its tie cell, and
no output drives anything, until a fix uses the spare. The fix then lists
the spares it used, and the spare check allows exactly those (release
1.2, below). The spare flop's clock is tied low, so it has no
clock tree and stays outside the scan chains.

The groups sit on a staggered grid, which brings every point of the
standard-cell area within half the pitch of a group's centre in Manhattan
distance. A group's outer cells stand up to 3 um from its centre. The pitch
is 44 um over the block, which puts each type within 25 um of every point,
and 32 um in a box from x 0 to 110 um and y 18 to 124.74 um, which puts
each type within 20 um there. That box holds 90 % of the named cells of the
index unit and the restore path, the resolve queue and training control,
the slot adders and the select stage on the placement of release 1.0, where
late fixes are likeliest. Where the macros, the keep-out and the die edge
leave a point beyond reach, placement adds a group at that point. No group
lies in the keep-out, on a macro or its halo, or in revision B's repeater
lane.

The groups are placed and fixed at the start of placement, before timing
driven global placement and repair, and every spare but the flop, and every
tie net, is marked dont_touch, so no later stage moves, resizes, uses or
removes them. The flop is fixed without dont_touch, because the clock tree
builder stops on a dont_touch flop. Revision B's ECO leaves them as they
are.

Power
-----

Rails are on M1 with M2 followpins. Straps on M5 and M6 run over the logic
and the macros, whose supply pins are on M4. A mesh on M8 and M9 is fed
from the top, with the block's supply pins on M9. Signals use M1 to M7
only. The keep-out gets no M1 to M4 supply shapes.

Static drop is held to 2 % of the supply on each rail, with each 128 x 64
macro at 1.4 mW and each 64 x 64 macro at 0.9 mW, which is 17.2 mW for the
thirteen. The eleven in the row give 15.4 mW, and on the row's area of
about 160 x 34 um that is about 2.8 W/mm2 before any logic is counted.
Over a macro's own footprint the density is about 5 W/mm2 for a 128 x 64
macro, so the M5 and M6 straps and their vias over each macro are sized for
that figure rather than the row average. A single feed point per bump was
measured on this kit at 2.7 % drop at 1.6 W/mm2, so each feed is modelled
as the M9 strap segments under a bump pad, at the bump pitch given in the
integration notes, and the M8 and M9 mesh is densest over the row. The 2 %
limit is the block's own, from the bumps to the cells and macro pins.

Threshold voltages
------------------

Logic is RVT by default, with LVT on the clock tree and on critical paths.
SLVT is held to at most 25 % of the cells.

RTL freeze
----------

The RTL is frozen at commit f7deeae. The first full pass through scan
stitching, the clock tree, routing and the GDS closed timing with repair
and asked for no RTL change; the only fixes it called for were in the flow
(the chain ends and the clock structure). From here on an RTL change needs
a reason from a report, a review finding or a failing test, written in its
commit message, and revision B uses the same RTL.

Revision B
----------

Revision B is revision A with the resolve bus moved from the west edge to
the east half of the south edge. It is made by an ECO on revision A's
routed database (``make eco-b``), so the RTL, the macros, the keep-out, the
north and south-west pins and the clock tree are those of revision A. No
flop is added, and every clock cell keeps its place and size. At most 4 %
of the instances may be added, resized or moved.

Resolve pins
~~~~~~~~~~~~

The 194 resolve pins take the east half of the south edge on M5, the layer
of the other south pins, and leave the west half unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Order, west to east
     - ``resolve_ready``, ``resolve_valid``, ``resolve_data[0]`` to
       ``resolve_data[191]``
   * - Layer and pin shape
     - M5, 0.024 x 0.084 um, on the die edge
   * - Pitch
     - 0.432 um, nine M5 tracks
   * - Span
     - x 95.580 to 178.956 um, starting 2 um east of the die centre

The bus runs from west to east, so ``resolve_ready`` and the low data bits
are nearest the capture flops in the west, and the 25 reserved bits
(``resolve_data[191:167]``), which drive nothing, take the far east end and
need no wire. Bits 116, 131 and 132 are not read either and are only
moved.

Routes to the flops
~~~~~~~~~~~~~~~~~~~

Revision A placed the resolve capture flops beside their old pins, in the
column west of the macro row, so B's nets cross most of the die. The flops
stay where A put them. Each input net runs west along the middle of the
free lane (y 3.58 um) to its west end at x 93.58 um, on west below the
gshare macro to its flop's column, and north to the flop. ``resolve_ready``
runs from its gate above weight table 0 south to the lane and then east to
its pin. The figures below are measured on revision A's final database
(build/predictor_b/logs/resolve_ports_a.txt) and in the ECO's log
(build/predictor_b/logs/eco_b.log).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value (A's database)
   * - Capture flops
     - 165, x 1.2 to 43.3 um (median 4.6 um), y 16.2 to 100.4 um
   * - ``resolve_ready`` flop and gate
     - ``u_queue.ready_flop`` at (37.0, 83.7) um, reset gate
       (OR2 and inverter) beside it
   * - Path length, inputs
     - 86.6 um (``resolve_valid``) to 258.7 um (``resolve_data[162]``),
       median 191.1 um
   * - Path length, ``resolve_ready``
     - 140.1 um from its gate to the pin
   * - Repeater
     - BUFx4_ASAP7_75t_L, at least one every 70 um along the path, the
       first next to the pin
   * - Layers
     - M2 to M7 as in revision A, the repeaters on the lane's rows

The port buffer and hold buffers that revision A put between each pin and
its flop (1 to 5 a net, 574 in all) become the repeaters. They are resized
to the repeater cell and spread evenly along the path, and a net gets new
repeaters only where it has fewer buffers than its length needs. LVT is
used because RVT repeaters left the three longest nets 12 ps short of setup
on placement estimates (build/predictor_b/logs/eco_b_rvt_estimate.log).
The output buffer of ``resolve_ready`` moves next to its pin, and three new
repeaters carry the gate's output to it. The gate's other loads keep their
short wire.

Budgets
~~~~~~~

An input's budget counts from the late arrival of the clock at the
reference register of the mean arrival, and the capture flop's early clock
arrival ends the window. At SS, with the 5 % derates, the worst resolve
input of revision A's database, ``resolve_data[162]``, keeps the following
for its pin, wire and repeaters:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``resolve_data[162]``, SS
     - A
     - B
   * - Period
     - 1071 ps
     - 1071 ps
   * - Late clock arrival at the reference register
     - 301.0 ps
     - 301.0 ps
   * - Input budget
     - 482 ps
     - 590 ps
   * - Early clock arrival at the capture flop
     - 251.0 ps
     - 251.0 ps
   * - Setup uncertainty
     - 32 ps
     - 32 ps
   * - Setup of the capture flop (SDFHx1)
     - 31.6 ps
     - 31.6 ps
   * - Left for pin, wire and repeaters
     - 475.4 ps
     - 367.4 ps

Over the other capture flops the window in B is about 354 to 371 ps. The
longest net, ``resolve_data[162]`` at 258.7 um, takes about 277 ps with
four LVT repeaters on placement estimates (BUFx4 stages of 63 to 65 ps on
M4 at SS), which leaves about 77 ps. The worst input on those estimates is
``resolve_data[146]``, with five stages, at +67.8 ps. These figures come
from A's database and extraction; the routed B gives the real ones.

``resolve_ready`` keeps its budget of 482 ps, which leaves 557 ps after the
setup uncertainty. The reset gate path from its launching flop to the
gate's output takes 303 ps in A (clock to output 93 ps, reset buffer
54 ps, OR2 78 ps, inverter 78 ps), which leaves about 252 ps for the wire,
the repeaters and the output buffer. On placement estimates with three
repeaters the path keeps +69.8 ps.

Hold is checked at FF and SS with no input delay and 8 ps of uncertainty.
The repeaters lengthen every resolve path, so hold gains in B. The
shortest, ``resolve_valid`` (86.6 um, five repeaters), keeps about 48 ps on
placement estimates, against 13.1 ps in A. Elsewhere the new routes move
every path a little, and A's worst hold slack is only a few picoseconds,
so hold is repaired on the new global routes with A's 10 ps global-route
margin before the detailed route.

B starts from revision A's final database, so every miss of A that the ECO
does not touch is also a miss of B. A post-route round of threshold-voltage
swaps runs on B's own extraction, as in A.

Every net is routed again, and a net whose slew comes from its wire is not
mended by a stronger driver after the route. Before the route, the ECO
therefore reads revision A's extraction at both corners and splits the net
of every load within 15 % of the 320 ps slew limit: its loads are divided
by place into groups of at most 16, each behind an LVT buffer
(BUFx6f_ASAP7_75t_L) at the group's centre. The margin covers the 5 % that
B's route added to such a net and the 9 % by which the sign-off read it
above this flow's figure at FF (review row U8). On A's final database this
splits three nets, the ``scan_enable`` nets of the clock gates among them,
with 11 buffers.

Flops and disturbed instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No flop moves, so every flop stays on its own leaf, and no clock cell is
touched. The disturbed count of scripts/disturbed.tcl counts every logic
instance added, resized or moved against revision A, with fill, taps and
decap left out of both the count and the base.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Instances of revision A, fill, taps and decap left out
     - 49,227
     - 100 %
   * - Buffers moved and resized into repeaters
     - 575
     - 1.17 %
   * - Repeaters added
     - 65
     - 0.13 %
   * - Split buffers added
     - 11
     - 0.02 %
   * - Flops moved or added, clock cells changed
     - 0
     - 0 %
   * - Disturbed instances
     - 651
     - 1.32 %
   * - Limit
     - 1,969
     - 4 %

The counts are those of the ECO's log before routing (the split buffers
from run eco-b-10-b, the rest from A's previous database, which gave the
same repeaters). Hold buffers and the post-route swaps add to them, so the
figure that counts is that of ``make checks-b`` on B's final database: 768
instances, 1.56 %, in run eco-b-10-b.
Fill is removed and placed again by the ECO, so it is left out on both
sides of the share.

The ECO then removes every signal and clock wire and routes the block again
from new global routes, because the detailed router, given a routed block
with a few hundred changed nets, worked over the whole block anyway and
ended its first pass with more violations than a first route. Cells, pins
and the clock tree cells keep their places and sizes, so the wires come out
close to A's, but the clock nets are routed again too, so each flop's clock
arrival moves a little. ``check-clock-b`` measures skew and insertion delay
on B's extraction, and the sign-off times B on its own.
On the new extraction the post-route swaps of revision A run again
(threshold voltage only), and each swap counts as a resized instance.
``make checks-b`` counts the final database against revision A with
scripts/disturbed.tcl, and checks the flop moves, the added flops, the
clock cells and the macros in the same run. It also measures skew and
insertion delay at every corner with scripts/clock_skew.tcl on B's
database and extraction, against the 80 ps and 350 ps of revision A.

Building and checking revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B's make rules are in flow/revision_b.mk and write to build/predictor_b.
``A_FINAL`` names revision A's final database, which must have its SPEF
beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``eco-b``
     - final.odb, .def, .v and .spef from A's final database
   * - ``gds-b``, ``views-b``
     - the GDS, and the views of ``make views`` with B's constraints
   * - ``timing-b``
     - setup at SS and hold at FF in both modes, on the extraction
   * - ``checks-b``
     - disturbed count, clock skew, scan shift and reset checks
   * - ``signoff-b``
     - ``signoff run signoff/predictor_b.toml --record``

Release 1.1's signoff/predictor_b.toml froze logic, the clock tree, the
outline and the pins against A's final database, with the resolve pins
excepted. From release 1.2 it judges B's changed database against B's own
release 1.1 layout (see below), and what B keeps of A is counted by the
project's disturbed-cell check against A's database of the same release.
It reads B's port budgets from signoff/predictor_b.limits.toml ahead of
A's limits.

Release 1.2 change
------------------

Release 1.2 changes one rule of the prediction after the base layers of
both revisions are made. With CONTROL.perceptron 1 and CONTROL.gshare and
CONTROL.local both 0, a slot that the perceptron is not confident about is
taken when its sum is at least zero, where release 1.1 answered it not
taken (interface specification, Prediction). Nothing else changes: the
confidence, training, the metadata, the counters and every port.

In the RTL the select stage takes the perceptron's sign in every slot when
it is the only component enabled and the sweep is over:

.. code-block:: systemverilog

   assign perceptron_only = perceptron_enable & ~gshare_enable & ~local_enable & ~select_sweep;
   assign decided = confident | {8{perceptron_only}};
   assign taken = (decided & perceptron_taken) | (~decided & fallback_taken);

The RTL and testbench of release 1.1 stay in ``rtl/`` and ``tb/``, because
make rebuilds the released layouts from them. The change is the patch
``eco/fallback.patch``, which make applies to a copy in
``build/fallback_source``, and the sign-off reads that copy.

The layout is changed in metal and vias only, from spare cells, on
release 1.1's final layout of each revision. No cell is added, removed,
moved or resized. In the netlist each slot's mux chooses between the sign
and a fallback direction, which reaches it from one fallback gate per slot
(the cell that reads both component directions of the slot). The change
widens that fallback rather than the mux:

* *alone* = perceptron_enable & ~gshare_enable & ~local_enable, decoded
  from a NAND2 and a NOR2 spare beside the three enable registers.
* *idle* = ~perceptron_enable | select_sweep, the existing gate of the
  confidence.
* For each slot, a NAND2 spare forms ~(*alone* & sign), and an AO22 spare,
  both pairs of which take the fallback gate's inverted output, forms
  ~fallback & (~(*alone* & sign) | *idle*). It takes the place of that
  output at its one load.
* A signal that travels far reaches these spares through BUFx4 spares: one
  beside the nearest pin of the signal's net, so that the net's own loads
  see only a short stub, and one at the centre of each cluster of loads.

With *alone* at 1 and *idle* at 0 both fallback components are off, so
the old fallback is 0 and the slot follows its sign whether confident or
not. The fallback arrives early, with 286 ps or more of setup slack at SS
on release 1.1's layout of A, so the new gates stay off the paths that
carry the confidence and the sign, which limit the select stage. The ECO finds every object by query (registers by their RTL names,
the fallback gates by the two metadata bits they read, the spares nearest
each gate), so it runs unchanged on both revisions, and writes the spares
it used with their function. The integration notes list them.

Each revision's ECO starts from release 1.1's final layout of that
revision, which make rebuilds from the committed flow. The checksums of
its final DEF, whole and its COMPONENTS section, are kept in
``eco/base.sha256``, and the flow stops before the ECO if a rebuild gives
other ones. Committing the released databases was ruled out, because the
repository holds no routed database or GDS.

