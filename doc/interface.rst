Predictor interface
===================

This page gives everything that can be seen at the ports of ``predictor``
and in its ring registers, cycle by cycle, so that a model built from it
matches the block exactly. The reasons behind the choices are in the
specification.

Cycle numbering
---------------

All core-side behaviour is stated in ``core_clk`` cycles. Edge *E(k)* is a
rising edge of ``core_clk`` and cycle *k* is the time from *E(k)* to
*E(k+1)*. An input is *sampled at E(k)* when it is the value held during
cycle *k-1*. A flop output loaded at *E(k)* is seen in cycle *k*.

Ring-side behaviour is stated the same way in ``ring_clk`` cycles, with
edges *R(k)*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.071 ns (933.7 MHz). 10 ns in shift mode.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 20 ns, asynchronous to ``core_clk``. 10 ns in
       shift mode.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted asynchronously.
   * - ``request_valid``
     - in
     - 1
     - core
     - A fetch request is offered. There is no ready. Every request taken
       is answered exactly once.
   * - ``request_address``
     - in
     - 48
     - core
     - Address of the 32-byte fetch block. Bits [4:0] are ignored.
   * - ``request_kind``
     - in
     - 2
     - core
     - 00 none, 01 the block ends in a call, 10 the block ends in a return,
       11 reserved and treated as 00.
   * - ``response_valid``
     - out
     - 1
     - core
     - Response in cycle *j* for the request sampled at *E(j-4)*, which
       was offered five cycles earlier.
   * - ``response_taken``
     - out
     - 8
     - core
     - Predicted direction of each slot, bit *s* for slot *s*.
   * - ``response_confident``
     - out
     - 8
     - core
     - Perceptron confidence of each slot.
   * - ``response_metadata``
     - out
     - 160
     - core
     - State that indexed the block. Fetch keeps it and returns it with
       each resolve.
   * - ``resolve_valid``
     - in
     - 1
     - core
     - A resolved branch is offered.
   * - ``resolve_data``
     - in
     - 192
     - core
     - The resolve, laid out as below.
   * - ``resolve_ready``
     - out
     - 1
     - core
     - The predictor accepts a resolve at the next edge. A transfer is
       ``resolve_valid`` and ``resolve_ready`` both high at an edge.
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - A ring packet arrives from the previous ring node.
   * - ``ring_in_data``
     - in
     - 44
     - ring
     - The packet (W = 44).
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - A packet leaves for the next ring node.
   * - ``ring_out_data``
     - out
     - 44
     - ring
     - The packet.
   * - ``scan_enable``
     - in
     - 1
     - both
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 8
     - both
     - Scan chain inputs. Chain 7 is the ``ring_clk`` chain.
   * - ``scan_out``
     - out
     - 8
     - both
     - Scan chain outputs. Tied low in the RTL. The flow stitches the
       chains, and in functional mode each output then shows the inverted
       state of the last flop of its chain, a flop with a reset, so it is
       known from the reset on but carries no function.

Timing budgets at the ports (functional mode) are in the specification,
section Port budgets. Every input except the resets is sampled by a flop with
no logic in front of it, and every output except ``resolve_ready`` and
``ring_out_valid`` comes straight from a flop. Those two pass one AND gate
with the first ordinary flop of their domain's reset synchronizer, so they
are low from *E'(1)* (see Resets).

Resets
------

Each reset pin is synchronized to its own clock. Let *E'(1)* be the first
edge of the domain's clock after its reset pin falls. The internal reset of
the domain is asserted from *E'(2)* and released four edges after the pin
rises. ``resolve_ready`` (or ``ring_out_valid``) is low from *E'(1)*, so the
last resolve that can be accepted is sampled at *E'(1)*, and it is then
dropped by the reset. Every other output flop is cleared at *E'(3)*, and an
input sampled at *E'(2)* or later is ignored until the release. A request
sampled before *E'(2)* whose response has not left by *E'(3)* gets none.

Core reset alone
~~~~~~~~~~~~~~~~

Let *E(1)* be the first ``core_clk`` edge at which the first synchronizer
flop captures the risen ``core_rst_n`` (the first edge after the rise, or
the next one if the rise falls inside that edge's setup window).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Edge or cycle
     - What happens
   * - *E'(1)*, the first edge after the pin falls
     - ``resolve_ready`` low.
   * - *E'(2)*
     - Internal core reset asserted. Requests are ignored and get no
       response.
   * - *E'(3)*
     - ``response_valid`` low, and every flop with a reset cleared.
   * - While internal reset is asserted
     - Histories, call stack, queue, pipeline, core settings (to their
       reset values), counters and the training state are cleared.
       Requests sampled in this time get no response.
   * - *E(4)*
     - Internal core reset released. A request sampled at *E(4)* or later
       is taken and answered.
   * - cycles 4 to 259
     - Table sweep. Every row of every SRAM and every local counter is
       written with its initial value. A request sampled at *E(4)* to
       *E(259)* is answered with every slot not taken and not confident,
       and with metadata whose component direction fields are zero.
   * - *E(260)*
     - ``resolve_ready`` rises. The first resolve can be sampled at
       *E(261)*. A request sampled at *E(260)* or later gets a full
       prediction.

A core reset alone does not change the ring registers. When the sweep ends
the ring sees the core come back and sends its settings again (see
Crossings). Until then the core uses the reset values of CONTROL and
THRESHOLD. Counters restart from zero.

Ring reset alone
~~~~~~~~~~~~~~~~

Let *R(1)* be the first ``ring_clk`` edge at which the first synchronizer
flop captures the risen ``ring_rst_n``. The
internal ring reset is released at *R(4)*. A packet sampled at *R(4)* or
later is taken. ``ring_out_valid`` is low from the first edge after the pin
falls until the first packet leaves. CONTROL and THRESHOLD return to their reset
values and are sent to the core as one settings update. The counter copies
read back as zero until the next snapshot. The core keeps running, and keeps
the settings it had until the update arrives.

Fetch request and response
--------------------------

A request sampled at *E(k)* is *indexed* in cycle *k* and answered with
``response_valid`` high in cycle *k+4*, which is five cycles after the cycle
in which the request was offered. Requests may arrive in every cycle.
While ``response_valid`` is low, ``response_taken``, ``response_confident``
and ``response_metadata`` keep the last response's values, which a reset
clears at *E'(3)*.

Indexing
~~~~~~~~

Let *A* = ``request_address[47:5]`` be the block number and write *a[i]* for
``request_address[i]``. The predictor keeps a 32-bit global history *G*
(bit 0 is the newest), a 16-bit path history *P* (bit 0 newest), the block
number *N* of the last request indexed, a 16-entry call-context stack with a
4-bit pointer *SP* and its top signature *TOP*, and a pending direction *D*
with a flag *Dv*.

When a request is indexed, in this order:

1. A mispredict restore in the same cycle is applied first (see Restore).
2. The direction bit of the previous block is *D* if *Dv* is set, else 1
   when *A* differs from *N+1* (43-bit, wrapping) and 0 when it equals it.
   *Dv* is cleared.
3. *G* = {*G*\ [30:0], direction bit}. *P* = {*P*\ [13:0], *a*\ [6:5]}.
4. The indexes below are formed from the new *G*, *P* and *TOP*. The
   metadata records them with the new *G* and *P*, *SP* and *TOP*.
5. *N* = *A*. Then a call (kind 01) pushes sig(*A*) and a return (kind 10)
   pops.

After reset *G*, *P*, *N*, *SP*, *TOP*, every stack entry and *Dv* are zero.

Hash functions (XOR of equal-width fields, ``^``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Definition
   * - address fold, 7 bits
     - f7 = *a*\ [11:5] ^ *a*\ [18:12] ^ *a*\ [25:19]
   * - address fold, 8 bits
     - f8 = *a*\ [12:5] ^ *a*\ [20:13] ^ *a*\ [28:21]
   * - signature sig(A)
     - f7 of that block's address
   * - history fold of table *t*, *t* up to 7
     - h7(*t*) = XOR of the 7-bit fields of *G*\ [4t+3:0], zero-extended at
       the top to a multiple of 7 bits
   * - history fold of tables 8 and 9
     - h7(8) is the same fold of {*G*\ [27:0], *G*\ [31:28]}, and h7(9) of
       {*G*\ [23:0], *G*\ [31:24]}
   * - path fold
     - p7 = *P*\ [6:0] ^ *P*\ [13:7] ^ {5'b0, *P*\ [15:14]}
   * - weight index of table *t*
     - f7 ^ h7(*t*) ^ p7 ^ *TOP*
   * - local-history row
     - f7
   * - gshare index, 8 bits
     - f8 ^ *G*\ [7:0]; row = bits [7:2], counter select = bits [1:0]
   * - chooser index, 8 bits
     - f8; row = bits [7:2], counter select = bits [1:0]. It equals the
       gshare index XOR *G*\ [7:0], so the metadata does not hold it.

Table *t* uses history bit *x(t)* = *G*\ [t] of the new *G* as its sign: its
weights are added where *x(t)* is 1 and subtracted where it is 0.

Call-context stack
~~~~~~~~~~~~~~~~~~

A push sets *SP* = *SP*\ +1 (4 bits, wrapping, so the oldest entry is
overwritten), writes the signature into entry *SP* and sets *TOP* to it. A
pop sets *SP* = *SP*-1 and *TOP* = the entry now at *SP*. *TOP* always
equals entry *SP*.

Prediction
~~~~~~~~~~

The tables are read in their state after every training that is
*visible* to the request (see Training). For slot *s* (0 to 7):

* Perceptron sum *y(s)* = sum over tables of +w or -w by *x(t)*, where w is
  the signed byte *s* of the table's row. *y(s)* lies within
  ±127·TABLES (±1270 at ten tables).
* The perceptron is confident when CONTROL.perceptron is 1 and
  \|\ *y(s)*\ \| > THRESHOLD. Then the slot is taken when *y(s)* >= 0.
* Otherwise the chooser counter of byte *s* (at the chooser index's row
  and select) picks gshare when it is 2 or 3, and local when it is 0 or 1.
  If the picked component is disabled in CONTROL the other one is used.
* If both are disabled and CONTROL.perceptron is 1, a slot that is not
  confident is taken when *y(s)* >= 0, as a confident one is, so the
  perceptron's own prediction of a weak branch is seen at the port. If all
  three are disabled the slot is not taken. Releases before 1.2 answer a
  slot that is not confident as not taken whenever gshare and local are
  both disabled.
* The gshare direction is the gshare counter of byte *s* (at its row and
  select) being 2 or 3. The local direction is local counter bank *s*,
  entry *h*, being 2 or 3, where *h* is byte *s* of the local-history row.
* ``response_confident[s]`` is the perceptron confidence.

Counter *j* of byte *s* occupies bits [8s+2j+1 : 8s+2j] of a 64-bit row.
Weight *s* and local history *s* occupy bits [8s+7 : 8s]. A local history's
bit 0 is its newest outcome.

The enables and THRESHOLD used are those in force in the core in cycle
*k+3*.

Metadata
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7t+6 : 7t]
     - weight index of table *t*, for *t* below TABLES (10)
   * - [69 : 7·TABLES]
     - zero (no bits at ten tables)
   * - [76:70]
     - local-history row
   * - [84:77]
     - gshare index
   * - [116:85]
     - *G* after step 3
   * - [132:117]
     - *P* after step 3
   * - [136:133]
     - *SP* when indexed (before the request's own push or pop)
   * - [143:137]
     - *TOP* when indexed
   * - [151:144]
     - local direction of each slot
   * - [159:152]
     - gshare direction of each slot

During the sweep the two direction fields are zero.

Resolve
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``resolve_data`` bits
     - Field
   * - [159:0]
     - metadata returned as fetch received it
   * - [162:160]
     - slot of the resolved branch
   * - [163]
     - outcome, 1 taken
   * - [164]
     - mispredicted: direction or target was wrong and fetch was redirected
   * - [166:165]
     - kind of the resolved branch itself: 00 other, 01 call, 10 return,
       11 treated as 00
   * - [191:167]
     - reserved, ignored

Acceptance and ``resolve_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``resolve_ready`` comes from a flop. Let *Q(k)* be the number of resolves
held in cycle *k*: accepted at *E(k)* or earlier and not yet issued to
training. With *I(k)* = 1 when a training issues in cycle *k*,
``resolve_ready`` in cycle *k+1* is 1 when *Q(k)* - *I(k)* + ``resolve_ready``
in cycle *k* is at most 8, and 0 otherwise. It is also 0 during internal
core reset and the sweep. So ``resolve_ready`` falls once eight resolves are
held, and the resolve that was accepted in the same edge is kept in a ninth
entry. No accepted resolve is ever lost.

Mispredict restore
~~~~~~~~~~~~~~~~~~

A resolve is *offered* at *E(k)* when ``resolve_valid`` is sampled high at
*E(k)*. Once offered it must stay offered, unchanged, until it is accepted.
A resolve with bit 164 set restores in cycle *k* after the first edge *E(k)*
at which it is offered, whether or not that edge accepts it, and not again
when a later edge accepts it. The restore comes before the request indexed
in cycle *k* (if any) is indexed:

1. *G* and *P* from the metadata, *SP* from the metadata, and entry *SP*
   and *TOP* from the metadata's signature.
2. A resolved call pushes the metadata's local-history row, which is the
   signature of the resolved branch's block. A resolved return pops.
3. *D* = outcome bit, *Dv* = 1.

*N* is not changed by the restore. Only the pointer and the top entry are
restored, so a deeper entry that a wrong path overwrote stays as it is.
A resolve is *first offered* at *E(k)* when it is offered at *E(k)* and,
at *E(k-1)*, ``resolve_valid`` was low, or a resolve was accepted, or the
internal core reset was asserted in cycle *k-1*. An offer at an edge that
begins a cycle of internal core reset restores nothing.

Training
~~~~~~~~

Resolves are trained in the order accepted. A training *issues* in cycle
*c* when, in cycle *c*, the queue holds a resolve accepted at *E(c-1)* or
earlier, no request is indexed and the sweep is over. Trainings may issue
in consecutive cycles. A request always wins. If CONTROL.training is 0 in
cycle *c*, the resolve is removed and nothing is written. Otherwise, for
slot *s* and outcome *o*, all at the indexes in the metadata and with the
tables in their state after every older training:

* The perceptron sum *y(s)* is recomputed from the tables, with *x(t)* =
  bit *t* of the metadata's *G*. When *y(s)* >= 0 differs from *o*, or
  \|\ *y(s)*\ \| <= THRESHOLD, every weight *s* moves one step: +1 where
  *x(t)* equals *o*, -1 where it differs, held within -127 and +127.
* The gshare counter moves toward *o* (2-bit saturating).
* *h* = byte *s* of the local-history row as read now. Local counter bank
  *s*, entry *h*, moves toward *o* (2-bit saturating). Byte *s* of the row
  becomes {*h*\ [6:0], *o*}.
* When the metadata's gshare and local directions of slot *s* differ, the
  chooser counter moves up when the gshare direction equals *o* and down
  otherwise (2-bit saturating).

THRESHOLD is taken from cycle *c+3*. Every table write of the training
lands at *E(c+5)*.

A training that issues in cycle *c* is *visible* to every request indexed
in cycle *c+4* or later and to every later training, even one that issues
in cycle *c+1*, and to no request indexed before cycle *c+4*. The result
is the same as training one resolve at a time, in order.

Initial values written by the sweep: weights 0, local histories 0, gshare
counters 1, choosers 2, local counters 1.

Register ring
-------------

Packet
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``ring_*_data`` bits
     - Field
   * - [43:40]
     - node number; the predictor is node 5
   * - [39]
     - write (1) or read (0)
   * - [38]
     - served: set by the node that answered the packet
   * - [37:32]
     - register address
   * - [31:0]
     - write data, or read data once served

A packet sampled at *R(k)* leaves with ``ring_out_valid`` high in cycle
*k+1*. When it is valid, addressed to node 5 and not yet served, the node
serves it: a write updates the register and leaves the packet's data as
written, a read replaces the data with the register's value, and both set
bit 38. Any other packet leaves unchanged. A cycle with no packet in gives
a cycle with ``ring_out_valid`` low, and ``ring_out_data`` then keeps its
last value. An address with no register reads zero and ignores writes, and
is still served.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CONTROL
     - rw
     - 0x1F
     - [0] perceptron, [1] gshare, [2] local, [3] training, [4] counting
       enables; others read zero
   * - 0x01
     - THRESHOLD
     - rw
     - 20
     - [9:0] perceptron training and confidence threshold; others read
       zero
   * - 0x02
     - STATUS
     - ro
     - 0
     - [0] settings update in progress, [1] snapshot in progress, [2] core
       running (synchronized)
   * - 0x03
     - SNAPSHOT
     - wo
     -
     - writing 1 to bit 0 requests a counter snapshot; reads zero
   * - 0x04
     - REQUESTS
     - ro
     - 0
     - requests taken
   * - 0x05
     - RESOLVES
     - ro
     - 0
     - resolves accepted
   * - 0x06
     - MISPREDICTS
     - ro
     - 0
     - accepted resolves with the mispredicted bit
   * - 0x07
     - TRAININGS
     - ro
     - 0
     - trainings whose perceptron update condition held, whether or not
       saturation left every weight unchanged

The counters are 32 bits, wrap, and are cleared by a core reset. Each
counts its events in the core cycle in which they happen, while
CONTROL.counting is in force in that cycle: a request in its index cycle
*k*, a resolve in the cycle *k* after the edge *E(k)* that accepted it, and
a training in its cycle *c+3* when its perceptron update condition holds.
A snapshot loaded at the end of a cycle holds every event of the cycles
before that one. Registers 0x04 to 0x07
read the values of the last completed snapshot.

Crossings
~~~~~~~~~

Two four-phase handshakes cross between the domains, each with a request
from the ring and an acknowledge from the core. Each request and
acknowledge is a flop output, passed through two flops of the receiving
clock, and the receiving logic acts on the second flop's output. "Core
running" crosses the same way. The data is held in a register that only
the handshake loads, and the receiving side copies it only while the
handshake tells it the data is stable. Below, "sees" means that the second
synchronizer flop is high in that cycle, and each action loads its flops at
the end of that cycle.

* Settings: a write to CONTROL or THRESHOLD, a ring reset and the core
  coming back from a reset each mark an update pending. When no handshake
  is in progress, the ring loads both registers into the held copy and
  raises its request. The core copies them into its own settings at the
  edge after it sees the request, and acknowledges. The ring drops the
  request when it sees the acknowledge, and the core then drops its
  acknowledge. A further write during an update makes one more update.
* Snapshot: a write to SNAPSHOT marks a snapshot pending. The ring raises
  its request when no snapshot handshake is in progress. The core copies
  the four counters into the held snapshot at the edge after it sees the
  request, and acknowledges. The ring copies the snapshot into registers
  0x04 to 0x07 when it sees the acknowledge, and drops its request.

The exact register transfers follow. Names ending in ``_seen`` are the
second synchronizer flops, which have no reset.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - At the end of each cycle out of its domain's reset
   * - ring
     - ``settings_pending`` is set by a served write to 0x00 or 0x01 and by
       the first cycle in which ``running_seen`` is high after a cycle in
       which it was low. It is cleared when a settings request is raised,
       unless also set in that cycle. It is 1 after a ring reset.
   * - ring
     - When ``settings_pending`` and not ``settings_request`` and not
       ``settings_ack_seen``: ``settings_held`` = {THRESHOLD, CONTROL} as
       they are in this cycle, ``settings_request`` = 1.
   * - ring
     - When ``settings_request`` and ``settings_ack_seen``:
       ``settings_request`` = 0.
   * - ring
     - ``snapshot_pending`` is set by a served write to 0x03 with bit 0 set,
       and cleared when a snapshot request is raised, unless also set in
       that cycle. It is 0 after a ring reset. When
       ``snapshot_pending`` and not ``snapshot_request`` and not
       ``snapshot_ack_seen``: ``snapshot_request`` = 1.
   * - ring
     - When ``snapshot_request`` and ``snapshot_ack_seen``: registers 0x04 to
       0x07 = ``snapshot_held``, ``snapshot_request`` = 0.
   * - core
     - When running, ``settings_request_seen`` and not ``settings_ack``:
       core settings = ``settings_held``, ``settings_ack`` = 1. When
       ``settings_ack`` and not ``settings_request_seen``: ``settings_ack``
       = 0.
   * - core
     - When running, ``snapshot_request_seen`` and not ``snapshot_ack``:
       ``snapshot_held`` = the four counters as they are in this cycle,
       ``snapshot_ack`` = 1. When ``snapshot_ack`` and not
       ``snapshot_request_seen``: ``snapshot_ack`` = 0.

STATUS[0] is ``settings_pending`` or ``settings_request`` or
``settings_ack_seen``. STATUS[1] is the same for the snapshot. STATUS[2] is
``running_seen``. A ring reset clears both requests and the counter copies.
A core reset clears both acknowledges, the core settings (to the reset
values of CONTROL and THRESHOLD) and running. Neither reset changes a held
register.

* The core serves neither request while in reset or during the sweep.
  "Core running" is high in the core from *E(260)* and is synchronized to
  the ring, where it is STATUS[2]. The ring marks a settings update
  pending in the cycle after it sees core running rise.
* STATUS[0] is high from the write (or reset, or core return) that marks a
  settings update until the ring sees the acknowledge fall with nothing
  pending. STATUS[1] is the same for snapshots.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Prediction read against a training write on one row
     - The prediction sees the training when indexed in cycle *c+4* or
       later, else not. Never a mixture.
   * - Two trainings of one row
     - Trained in order, also when they issue in consecutive cycles. The
       second sees the first's writes, so the result equals training them
       one at a time.
   * - Restore against a request in the same cycle
     - The restore is applied first and the request is indexed with the
       restored state and *D*.
   * - Mispredicted resolve offered while ``resolve_ready`` is low
     - It restores after the edge at which it is first offered, and not
       again when it is accepted.
   * - Restore against a training
     - Independent: the restore changes only the index state.
   * - Request against training issue
     - The request wins the read ports. The training waits.
   * - Resolve and request accepted at the same edge
     - Both are taken. The resolve's restore acts before the request is
       indexed.
   * - Resolve offered in the first cycle after a core reset
     - Not accepted: ``resolve_ready`` stays low until *E(260)*.
   * - Request in the first cycles after a core reset
     - Sampled at *E(3)* or earlier: ignored. At *E(4)*: taken, answered as
       a sweep response.
   * - Ring packet in the first cycles after a ring reset
     - Sampled at *R(3)* or earlier: dropped. At *R(4)*: taken.
   * - Settings changed while training runs
     - Each training uses the THRESHOLD in force in cycle *c+3* and the
       training enable in force in cycle *c*. Each prediction uses the
       settings in force in cycle *k+3*.
   * - A counter read while a snapshot is in progress
     - Returns the last completed snapshot.
   * - Two snapshot requests while one is in progress
     - One more snapshot is taken after it.
   * - Core reset during a ring handshake
     - The core drops its acknowledge. The ring completes or withdraws its
       request as the four phases require, and the core serves nothing
       until the sweep ends. A snapshot then served holds the counters
       since the reset.
