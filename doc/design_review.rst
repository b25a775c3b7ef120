Design review
=============

The plan was reviewed before design work began, by reviewers who had no
part in it and were given only the requirements and the plan. Each finding
below came with a failing case. The plan was changed as the fix says, and
each finding names the bench run or flow run that covers it. Bench runs are
the ``+test=`` names of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Requests A and B in consecutive cycles. B is indexed with A's "any
       slot taken" bit, which exists only in A's select stage, three
       cycles later. A restore and the requests in flight then disagree
       on the history.
     - high
     - Every speculative update is made in the index stage from the
       request stream. The previous block's bit is 1 when the new request
       is not its sequential successor. The metadata records the state
       that indexed the block.
     - bench run ``history``
   * - R2
     - A loop branch resolves twice with a backlog. Both trainings read
       row X before the first writes, so both write from the old weights
       and local history, and one update is lost.
     - high
     - Each training takes the results of every older training in flight
       on the same row and byte. The read on the edge of a write takes a
       copy of the last write instead of the macro.
     - bench runs ``same_row``, ``random``
   * - R3
     - ``core_rst_n`` falls while ``resolve_valid`` and ``resolve_ready``
       are high, and the transfer completes into a queue being cleared. A
       request in the first cycle after release is taken by an unreset
       input flop and then cleared.
     - high
     - ``resolve_ready`` and ``ring_out_valid`` pass an AND gate with the
       first ordinary reset flop, so both are low from *E'(1)*. The
       interface specification states the first edge after each reset
       release at which each port takes a transfer.
     - bench runs ``core_reset``, ``ring_reset``
   * - R4
     - Event counters behind closed gates keep old or random values
       through a core reset. A core reset during a ring counter read
       clears the snapshot while the ring samples it.
     - high
     - A gate whose bank has a reset is opened by that reset. Data held
       for a crossing has no reset and is loaded only by its handshake.
     - sign-off gate simulation from random and all-ones starts; bench
       runs ``ring_registers`` (core reset during a counter read) and
       ``ring_reset`` (ring reset during a settings update)
   * - R5
     - Two facing weights at -128, both negated, give +256 in a 9-bit pair
       sum, and eight of them give +1024 in an 11-bit slot sum, so a wrong
       sign stays confident.
     - medium
     - Weights saturate at -127 and +127.
     - bench run ``saturation``
   * - R6
     - Call P pushes into entry 5, and block M is mispredicted. On the
       wrong path a return pops and a call overwrites entry 5. The restore
       brings the pointer back but not P's signature.
     - medium
     - The restore also writes the metadata's signature into the top entry.
     - bench run ``restore``
   * - R7
     - The sequential requests sent after a taken prediction are discarded
       by fetch, but they have already shifted the history and pushed a
       call's signature.
     - high
     - None in the predictor. The request interface has no redirect and
       only fetch knows which slots hold branches. The history is defined
       as that of the request stream, and the next mispredict restore
       repairs it. The integration notes state the accuracy cost.
     - bench run ``history``; integration notes
   * - R8
     - The clock buffers take the first threshold voltage named. At SS an
       RVT tree is about 1.27 times slower than LVT, which puts the
       insertion delay near 365 ps against the 350 ps limit.
     - high
     - LVT clock buffers with the M5 wire model, root near the die centre,
       300 ps planned.
     - clock-tree run cts-10-a with ``scripts/clock_skew.tcl``: 332.4 ps
       of insertion and 44.2 ps of skew at SS on estimated parasitics, after
       the clock gates were cloned to the leaves (runs/clock-tree.rst); on
       the routed block route-10-b the same script in ``make signoff`` read
       318.8 ps and 46.6 ps at SS (runs/closure-a.rst)
   * - R9
     - Eleven macros with 14 um channels need 176 um, wider than a die of
       about 176 um at 48 %. The keep-out was written as 37 x 41 um instead
       of a fifth and a third.
     - medium
     - Channels of 10 to 12 um keep the row near 160 um and within 90 % of
       the width, and the chooser leaves the row if it must. The keep-out
       is computed from the outline.
     - floorplan check script in CI, on every placed database (row of
       157.96 um against 168.40 um allowed in place-10-c and route-10-b)
   * - R10
     - The macros alone put about 2.3 W/mm2 on the row, and one feed point
       per bump was measured at 2.7 % drop at 1.6 W/mm2.
     - medium
     - Each feed is modelled as the M9 strap segments under a bump pad, at
       a pitch given in the integration notes, with the densest mesh over
       the row.
     - sign-off ``ir`` check: route-10-a read 4.01 % on VDD and 4.05 % on
       VSS at 98.1 mW. Its drop map showed a bowl between the bumps over
       the macro row, where macro current ran along M6 to M7 straps 21.6 um
       apart, and hot spots at the SRAM clock buffers, where the VSS strap
       fell in the macro halo. With M7 at the M6 pitch, M8 and M9 at 2 um
       every 6 um and no halo, route-10-b reads 1.26 % and 1.38 %
       (runs/power-grid.rst)
   * - R11
     - The local counters need about 2,480 um2, 62 % of a 93 x 43 um
       south-east quarter before repair, and revision B then adds 194 pins
       and their repeaters on the same edge.
     - medium
     - The counter banks spread along the south band, and a 5 um lane
       along the east half of the south edge stays free of cells.
     - density map of each placement run in its reports (route-10-b:
       median 0.50, 90th percentile 0.55, maximum 0.62 in 10 um bins), the
       routed picture in the README, and the lane checked free by
       ``check-floorplan``; revision B's count of disturbed instances
       (eco-b-10-b: 768, 1.56 %)
   * - R12
     - A loop branch resolves after its next iteration was predicted. The
       local history has moved, so the re-read local counter agrees with
       gshare and the chooser is not trained.
     - medium
     - The metadata carries the eight local and eight gshare directions.
       The local counter trained is still the re-read one.
     - bench run ``loop_chooser``

Second review
-------------

A second reading of the plan against the requirements raised five more
cases. All five held for the plan as it stood, and the design was changed
at the cause.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two trainings of one branch start in consecutive idle cycles with a
       sum of +20 at a threshold of 20. The first raises every weight, but
       the second forms its sum before those weights exist, sees 20 again
       and trains a second time. Trained one at a time it would see 28 and
       leave the weights alone.
     - high
     - The younger training's sum is corrected at its decision by the
       weight changes of every older training in flight that shares a row
       and byte, saturation included, and its new bytes start from the
       older training's new bytes.
     - bench runs ``same_row`` (with 126 cases of two trainings of one row
       two cycles apart, each with the sum at the threshold so that one
       table's step decides), ``random``
   * - S2
     - With the queue at seven and a request every cycle, resolve R8
       transfers, and ``resolve_ready`` is still high in the next cycle
       because the ready flop cannot yet see R8. R9 transfers too and sits
       in capture flops that cannot hold, so the next edge overwrites it.
     - high
     - A ninth entry behind the capture flops takes the resolve accepted
       on the edge where ready falls, and the ready rule counts the
       transfer that may complete at the coming edge.
     - bench run ``queue_full``
   * - S3
     - The ring requests a counter read and the core acknowledges. A core
       reset then clears the acknowledge while the ring's request is still
       high, and after release the core serves the old request again and
       reloads the snapshot while the ring captures it.
     - high
     - Four-phase handshakes, and the core serves no crossing request
       until the 256-cycle sweep has ended, which gives the ring time to
       finish its capture and withdraw the old request.
     - bench run ``ring_registers``
   * - S4
     - ``core_rst_n`` falls just before a clock edge. The synchronizer's
       flops clear at once, so the AND gate drops ``resolve_ready`` at an
       arbitrary time in the cycle, and the synchronous resets of the
       response flops change inside their setup window.
     - high
     - The reset synchronizer's output passes two ordinary flops. The
       second drives every synchronous reset and reset-opened clock gate,
       and the first drives both output AND gates, so ``resolve_ready`` and
       ``ring_out_valid`` are low from *E'(1)*, one edge before the
       internal reset. The paths are then timed like any other.
     - bench runs ``core_reset`` (``resolve_ready`` low from *E'(1)*) and
       ``ring_reset`` (``ring_out_valid`` low from the first edge after the
       pin); sign-off ``crossings`` (reset scheme) and ``slack``
   * - S5
     - A block that ends in a return is indexed and pops the stack, and the
       return's target was mispredicted. The restore brings back the state
       from before the pop, but nothing replays the pop, so the corrected
       path is indexed one stack entry too deep.
     - high
     - The resolve carries the resolved branch's kind and its block's
       address bits. After the restore, a resolved call pushes that
       block's signature and a resolved return pops.
     - bench run ``restore``

Review of the changed plan
--------------------------

The specification and interface, as changed after the first two reviews,
were given with the requirements to a reviewer who had no part in them. At
that time trainings were spaced four cycles apart instead of forwarded.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Every aligned group of four cycles holds three requests, but the idle
       cycles fall in pairs (cycles 3 and 4, 11 and 12). With trainings
       four cycles apart only one of each pair takes a training, which is
       one every eight cycles against a resolve every five, and
       ``resolve_ready`` falls after about 90 cycles.
     - high
     - Trainings issue in consecutive idle cycles, with forwarding between
       trainings in flight as in R2 and S1.
     - bench run ``workload``, whose second phase sends six requests and
       two idle cycles in every eight with a resolve every five cycles and
       measures ``resolve_ready`` low for 0 cycles
       (``resolve_ready_low_cycles_paired``), and trainings in consecutive
       cycles in ``same_row`` and ``random``
   * - T2
     - The requirements accept six to ten weight tables, but the metadata
       layout fits only eight, and the history fold is not defined beyond
       table 7.
     - medium
     - The metadata no longer holds the chooser index, which equals the
       gshare index XOR the low history bits, so ten tables fit 160 bits.
       Tables 8 and 9 fold a rotated copy of the global history. The
       measured cell count set ``TABLES`` to 10, and gshare and the chooser
       moved to the south band to keep the row within the die.
     - sizing run record; bench runs at ten tables
   * - T3
     - A restore that replays a call forms the pushed signature from
       address bits, which adds three terms in front of the index fold, and
       one that replays a return reads the stack through the pointer mux,
       both on the index path.
     - medium
     - The pushed signature is the metadata's local-history row, straight
       from a flop. The replayed pop reads a copy of the stack kept
       rotated by one entry. The stage budget names both.
     - placement timing run
   * - T4
     - ``resolve_ready`` passed an AND gate with the second ordinary reset
       flop, so it stayed high through the cycle after *E'(1)*, and a
       resolve was accepted at *E'(2)*, the edge at which the internal
       reset asserts.
     - medium
     - The AND gate takes the first ordinary reset flop, so
       ``resolve_ready`` and ``ring_out_valid`` are low from *E'(1)*.
     - bench runs ``core_reset``, ``ring_reset``
   * - T5
     - With a request in every cycle the queue fills, and a mispredicted
       resolve waits for ``resolve_ready``. Fetch is already redirected, so
       the correct-path blocks are indexed from the wrong history, and the
       late restore then rolls back their updates.
     - medium
     - A mispredicted resolve restores from the first edge at which it is
       offered, whether or not it is accepted, and not again when it is
       accepted.
     - bench runs ``queue_full``, ``restore``
   * - T6
     - In revision B the resolve pins move to the east half of the south
       edge, but ``resolve_ready`` keeps its 482 ps budget from a flop that
       may move only 10 um.
     - medium
     - The ready flop and its gate stay where revision A placed them, and
       three repeaters carry the gate's output to the pin (review row U6).
     - ``resolve_ready`` path in ``timing-b`` and sign-off on eco-b-10-a,
       and again on eco-b-10-b (+78.2 ps at 482 ps)
   * - T7
     - The requirements ask for a queue eight deep, and the rule lets nine
       resolves be held.
     - low
     - None. ``resolve_ready`` falls once eight are held, and the ninth
       entry takes the resolve accepted on that edge, as S2 requires.
     - bench run ``queue_full``
   * - T8
     - The power density over a macro's own footprint is about 5 W/mm2,
       1.8 times the row average used in the plan.
     - low
     - The straps over the macros are sized for the footprint figure.
     - sign-off ``ir`` check on route-10-b, worst point beside an SRAM
       clock buffer at 1.38 % (runs/power-grid.rst)

Review of revision B
--------------------

The plan of revision B (specification, Revision B) and its ECO script were
read against the requirements by a reviewer who had no part in them, with
the cases worked on revision A's database and extraction and on the ECO's
placement step timed with placement estimates. Seven findings came back.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The plan's window for the resolve inputs, 404 to 444 ps in B, took
       each flop's late capture arrival against the 278.7 ps mean. The
       timer launches from the reference register's late arrival and
       captures at the flop's early arrival. For ``resolve_data[162]``
       that is 1071 + 251.0 - 32 - 31.6 - (301.0 + 590) = 367.4 ps.
     - medium
     - The budget table now follows the timer: 475.4 ps in A and 367.4 ps
       in B for the worst input, about 354 to 371 ps over the others.
     - revision B ECO run eco-b-10-a, ``timing-b`` and sign-off
   * - U2
     - The ECO removes every wire, the clock nets' too, and routes the
       block again, while the plan said each flop's clock arrival stays
       as in A.
     - high
     - The clock tree's cells keep their places, sizes and sinks, which is
       what the requirements freeze, but its nets are routed again. The
       plan now says so, and skew and insertion delay are measured on B's
       own extraction. Keeping the clock wires was not possible, because
       the detailed router takes up the whole block on a routed database.
     - ``check-clock-b`` and sign-off ``clocks`` on eco-b-10-a
   * - U3
     - After the new route nothing repairs hold, and the post-route swaps
       to LVT make short paths faster. Revision A's hold slack at FF is
       0.6 ps in the flow's report.
     - high
     - Hold is repaired on the new global routes with a 10 ps margin
       before the detailed route, and only the new buffers move.
     - ``timing-b`` and sign-off ``slack`` on eco-b-10-a
   * - U4
     - B starts from a database that failed setup (-28.9 ps in A), and the
       plan did not say so.
     - high
     - The plan states that every untouched miss of A is also B's, and B
       repeats A's post-route swaps on its own extraction. A now starts B
       from its new final database.
     - sign-off ``slack`` on eco-b-10-a
   * - U5
     - The disturbed count of 640 (1.30 %) was taken before the route;
       the hold buffers and the post-route swaps come on top.
     - low
     - The figure that counts is that of ``check-disturbed-b`` on B's final
       database.
     - ``check-disturbed-b`` on eco-b-10-a
   * - U6
     - T6 stayed open: A did not place the ready flop and its gate in the
       south-west. The worst launch to ``resolve_ready`` is the early reset
       flop at (44.0, 24.0) um, about 60 um south of the gate at (36.9,
       84.2) um, from which the net then runs 140.1 um to its pin.
     - low
     - None needed on placement estimates: +69.8 ps at SS with three
       repeaters after the gate. If the routed B falls short, the gate can
       be cloned next to the pin, since it is not a flop.
     - ``resolve_ready`` path in ``timing-b`` on eco-b-10-a
   * - U7
     - Nine resolve nets (``resolve_data[101]`` and eight more) run north
       straight across weight table 0, so their planned lengths assume a
       crossing over the macro.
     - low
     - None: no repeater lands inside the macro, and the router crosses it
       on M5 and above.
     - routed lengths in eco-b-10-a

Five cases found no fault: the longest input net (``resolve_data[162]``,
258.7 um, +76.9 ps on placement estimates), hold on the shortest new path
(``resolve_valid``, +47.7 ps at FF), flop moves (none, so every flop stays
on its leaf), the 4 % base (49,227 instances with fill, decap and taps left
out on both sides) and the responses at 536 ps (``response_metadata[121]``
at +189.8 ps in A).

Found after the review
~~~~~~~~~~~~~~~~~~~~~~

Two faults came to light in later runs, not in the review, and five more
in a reading of release 1.0's hand-off as the chip team reads it (U10 to
U14).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U8
     - B's first ECO run (eco-b-10-a) failed the slew limit at FF on seven
       clock-gate SE pins, up to 324.9 ps against 320 ps, on one
       ``scan_enable`` net of 65 loads driven by a BUFx24. The net's slew
       comes from its wire: the driver's output reads 32 ps and the pins
       306 ps at SS. On A's extraction the same pins read 293 ps at SS,
       while placement estimates put them at 103 ps, so A's repair, which
       judges estimates, never saw them, and a stronger driver cannot mend
       them. B's new route raised them by 5 %, and the sign-off read them
       9 % above this flow's figure at FF.
     - high
     - Before its route, B finds every load within 15 % of the slew limit
       at either corner on A's extraction and splits its net by place
       into groups of at most 16 loads, each behind an LVT buffer at the
       group's centre: 3 nets and 11 buffers.
     - sign-off ``electrical`` on eco-b-10-b
   * - U9
     - The hand-off timing models held the block's assumed BUFx2 port
       driver in every arc: ``set_drive 0`` does not take away a driving
       cell that the constraints set. A's slow model gave a clock tree path
       of 313.8 ps, 278.4 ps without the driver, and clock-to-output delays
       35 ps long, which hides hold misses at the chip level.
     - medium
     - The models are written from a copy of the functional constraints
       without their ``set_driving_cell`` lines. The read-back also orders
       the models by their largest clock-to-output delay, and its faulted
       copy, whose fast model holds the slow delays, must fail it.
     - ``check-views`` and ``check-views-b`` in ``make signoff``
   * - U10
     - The hand-off constraints did not read outside this machine.
       ``views/func.sdc`` and ``shift.sdc`` were copies of the project's
       files, which source the sign-off command's script by an absolute
       path and call ``at_mean_arrival``. A chip team's timer fails on the
       ``source``, and every port budget with it.
     - high
     - Each mode's hand-off SDC is written by the timer once the project's
       constraints are read on the final database with its extraction, as
       plain SDC in ps and fF. Every port budget names the register clock
       pin nearest the mean arrival as its ``-reference_pin``. A check
       fails on any line that is not an SDC command (it fails
       ``constraints/func.sdc`` with 77 faults), and each written SDC is
       read back on the final netlist and SPEF at SS and FF: the worst
       setup and hold slack of each mode must equal the sign-off's within
       1 ps.
     - ``check-sdc``, ``check-sdc-signoff`` and their B twins, with a
       faulted SDC that must fail; run signoff-11-a
   * - U11
     - The timing models were never compared with the block. The read-back
       checked ports and corner order only, so a setup arc without the
       clock tree or a clock-to-output from the wrong edge passed it. Their
       ``area`` was the cell area, 10,883 um2, where the block takes
       23,340 um2.
     - medium
     - For each revision and corner the model is timed in a wrapper and
       the flat block with its SPEF under the same boundary constraints,
       and each port's worst setup and hold slack are compared. The
       tolerance, its basis and every port beyond it with its cause are in
       the integration notes. The model's area is set to the outline.
     - ``check-model`` and ``check-model-b``, with a faulted model that must
       fail; run signoff-11-a
   * - U12
     - 36 BUFx2 that timing-driven global placement put in front of scan
       inputs drove nothing once the stitch joined each SI to a neighbour's
       QN. The read-back of A's SPEF counted 102 drivers without a load: 33
       unread inputs, 33 clock tree dummy loads and the 36 buffers.
     - low
     - Placement frees every SI before global placement, so no buffer is
       put in front of one, and the stage stops on any cell but a spare or
       a tie cell whose outputs drive no load.
     - The placement stage's own check, and ``check-spares``, whose
       unloaded buffer must fail it; run route-11-a
   * - U13
     - No path was shown. The records gave the worst slacks only.
     - low
     - The worst setup path at SS and the worst hold path at FF of each
       mode are reported from each revision's final database, and the
       record gives them with what limits each, and what the clock skew and
       SLVT would give on release 1.0's worst path.
     - ``make paths`` and ``make paths-b``; runs/paths-1.1.rst
   * - U14
     - The sign-off adds ``power.macro_mw`` to what each macro's Liberty
       states, and the kit's view cannot be replaced by the specification's
       figure, so the drop is judged at more power than the specification
       gives.
     - low
     - None: the limits stay as they are. The drop passes at the higher
       power, and the integration notes give both figures.
     - ``ir`` in the sign-off; run signoff-11-a

Release 1.2 change
------------------

Release 1.2 changes the function in metal only (the perceptron-only
fallback, see the specification). Before it was drawn, its plan (the
logic, the spares chosen and the nets reconnected) was given to one
reviewer with no part in it, who worked cases at the sweep, at each reset,
during a settings update, in scan shift and capture, and in timing at both
corners. The reviewer evaluated every slot's cone of the released netlist
against the old and the new rule, with the plan's connections spliced in,
and found the logic right. The faults it found are C1 to C5. E1 to E4 come
from a reading of release 1.1 as the chip team reads it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan drove the decoded setting from a NOR2x1 to the eight slot
       gates, which lie in nine groups on a 32 um grid: at least 139 um of
       wire and 28 fF, about 400 ps of rise time at SS against the 320 ps
       limit. The stage stopped only on setup and hold.
     - high
     - Every signal that travels far reaches the slot spares through
       BUFx4 spares, one beside the nearest pin of its net and one at the
       centre of each cluster of loads. The ECO stops on any new pin over
       the slew or capacitance limit before routing, on estimates of the
       changed nets, and after routing, on their extraction.
     - ``electrical`` in the sign-off; the edit stage's own count;
       runs fallback-12-a4, signoff-12-a and signoff-12-b, and
       fallback-12-a5, fallback-12-b5, release-12-a and release-12-b
   * - C2
     - The spares and their tie nets are dont_touch, and the database
       refuses a connection change on either.
     - medium
     - The ECO clears the mark on each spare it uses and on that spare's
       tie net, and sets both again after the edit.
     - ``check-spares-final`` and ``check-spares-b`` with the ECO's list
   * - C3
     - The plan took the sign of slots 4 to 6 from the sign registers'
       QN pins (SDFHx1), which also launch the confidence paths of those
       slots, and checked only the ``response_taken`` pins. The extra
       load slows those paths by 5 to 28 ps.
     - medium
     - The sign comes from a buffered copy wherever one exists
       (``net14419`` to ``net14426`` on A), through a BUFx4 spare beside
       its nearest pin where it travels far, and the stage reports all
       sixteen response D pins before and after.
     - the endpoint reports of runs fallback-12-a4, signoff-12-a,
       signoff-12-b, fallback-12-a5 and fallback-12-b5
   * - C4
     - Nothing in the plan proved the edited netlist against the new RTL:
       two sign copies with neighbouring names could be swapped unseen.
     - medium
     - ``equiv`` compares each revision's ECO netlist with the new RTL as
       synthesized, and ``rtl`` with the RTL. Release 1.1's layout fails
       ``equiv`` against the new RTL on exactly the eight
       ``response_taken`` registers.
     - ``equiv``, ``rtl`` and ``gatesim`` in the sign-off of both
       revisions
   * - C5
     - Scan capture sees the new function: with CONTROL 0x01, a sum of +5
       and THRESHOLD 20, ``response_taken[0]`` captures 1 where 1.1
       captured 0.
     - low
     - None needed in the block: capture is functional mode with
       ``scan_enable`` 0, which ``equiv`` proves, and the project keeps no
       capture patterns. A chip team that holds 1.1 patterns must
       regenerate them; the integration notes say so.
     - ``equiv``; integration notes, ECO section
   * - E1
     - The README said that release 1.1 is tagged ``v1.1`` and 1.0 stays
       buildable from its tag, but tags do not land with the repository:
       ``git checkout v1.1`` fails.
     - low
     - The README's release table gives each release's commit and the
       rebuild as ``git checkout COMMIT && make signoff``, and claims no
       tag.
     - README
   * - E2
     - The flow's stages read the kit's clock-gate Liberty, so shift mode
       times the gated registers as untimed, and the post-route ECO stages
       read the SPEF without ``-corner``.
     - medium
     - The metal-only ECO reads the mended clock-gate Liberty and the
       SPEF for each corner, as the sign-off does. The older stages are
       kept as they are, because they rebuild release 1.1's layout, and
       stay listed in the README.
     - the ECO stages of runs signoff-12-a, signoff-12-b,
       fallback-12-a5 and fallback-12-b5, which read the mended copy;
       README
   * - E3
     - The worst setup paths run with 36 to 78 ps of skew against them,
       from clones of the read and landing gates on other branches than
       the sum gate clones (runs/paths-1.1.rst).
     - low
     - None in 1.2, since the clock tree is frozen. It stays in the
       README as the lever for a faster grade.
     - README
   * - E4
     - Hold keeps 6.5 ps (A) and 7.9 ps (B) with no post-route hold
       repair, and a metal-only change can mend hold only with spare
       buffers.
     - medium
     - The ECO times its new paths for hold at FF on placement estimates
       before it routes them, and stops on a miss. The new logic lies on
       the fallback branch, whose shortest paths already run through the
       fallback gates.
     - the edit stage's endpoint report; ``slack`` in the sign-off

Found in the release runs
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The detailed router keeps the ECO's new wires clear of the held
       nets' shapes by the spacing rules but not by the corner spacing
       rule: 29 violations on A (3 on M2, 26 on M3), each between a new
       wire and a held one.
     - high
     - Fixed. The changed nets are now routed in the block itself, with
       new guides for them alone, so that every other net stays a routed
       net of the block and the router's checker holds the new wires to
       every rule against it. The router moved 27 unchanged nets to make
       room, 14 of them clock nets: the clock ports' nets, the roots and first
       levels of both trees, and a leaf net beside the change. Handing the held nets
       back to the router had run out of memory on A and left a violation
       between two changed nets on B.
     - ``routing`` and ``drc`` in the sign-off; runs signoff-12-a1,
       signoff-12-a and signoff-12-b (the misses), fallback-12-a5 and the
       release runs signoff-12-a2 and signoff-12-b2 (none)
