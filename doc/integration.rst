Integration notes
=================

These notes are for you if you place the predictor in the core and connect
fetch, the branch unit, the register ring and the power bumps to it. The
port behaviour is in the interface specification and the design is
described in the specification.

Clocks and resets
-----------------

Drive ``core_clk`` from the core clock tree at 1.071 ns and ``ring_clk``
from the register ring at 20 ns. The two are asynchronous, and every
crossing between them is inside the block. Each reset may be asserted at any
time and must be held low for at least four cycles of its clock. Either
reset may be applied alone.

After ``core_rst_n`` rises, the block answers requests from the fourth
edge, gives full predictions and accepts resolves from the 260th edge, and
asks the ring for its settings again. Fetch does not need to wait for the
sweep: responses in the sweep are valid and say not taken.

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

Power
-----

The block's supply pins are on M9. The static IR-drop figure assumes that
each supply is fed from bumps on a 50 um pitch for each rail, with 16 um
pads, and each feed is modelled as the M9 strap segments under a pad.
Place the bumps on that pitch over the block, or allow for a larger drop.
The block's share of the 2 % drop limit is its own, since the block is
signed off flat.

Views
-----

``make views`` writes the block's views for integration into
``build/predictor/views``: the GDS, an abstract LEF, a Liberty timing model
for each corner (slow, fast and typical), the netlist, the SPEF and the
constraints of both modes. Each timing model is written in a session that
loads its own corner only, and without the port driver of the block's own
constraints, so that the chip level adds its own. The clock insertion delay
inside the block is about 330 ps at the slow corner, and the port budgets
count from the mean clock arrival at the registers, so the chip's clock
tree must balance ``core_clk`` at the block's pin against that latency.

The SRAM macros have typical-only timing views, so the slow and fast models
are estimates on the paths through them.

Revisions
---------

Revision A has the resolve bus on the west edge. Revision B moves it to the
east half of the south edge with the same RTL and netlist, and is reached by
an ECO on the routed revision A database. Both revisions ship.
