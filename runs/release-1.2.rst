Release 1.2: perceptron-only fallback in metal only
===================================================

Release 1.2 changes one rule of the prediction on the released layouts of
both revisions: with CONTROL.perceptron 1 and CONTROL.gshare and
CONTROL.local both 0, a slot that the perceptron is not confident about is
taken when its sum is at least zero. The change is made from placed spare
cells, in metal and vias only. This record covers the bench change, the
rebuild of release 1.1's layouts, four designs of the netlist change and
their routed timing, the routing method, the masks, and the release run.

Bench
-----

The model and a new sequence in the ``ring_registers`` run hold each of
the sixteen settings of the three component enables and training, across
the sweep, a core reset and a CONTROL write that lands while requests are
in the pipeline, and check every response against the model. The bench
keeps twelve runs, the most the sign-off allows, so the sequence joins the
run whose subject is closest.

Run bench-12-old put release 1.1's RTL under the new bench
(``signoff run --only design,bench``). It fails at the first request
answered under the perceptron alone:

::

   FAIL  bench        14 of 16 items passed, 78 s
           fail run/test=ring_registers: BENCH FAIL, after: mismatch in core: core cycle 4223 (cycle 4120 after the core reset release), ...
           fail run/test=random,seed=1: BENCH FAIL, after: mismatch in core: core cycle 975 (cycle 872 after the core reset release), ...
     signal response_taken expected ...055 seen ...011

On the new RTL the bench, coverage (lines 557 of 557, branches 227 of
227) and mutants (29 of 30 caught, 20 of 20 in control logic) pass; the
survivor is release 1.1's, an SRAM read enable held high in idle cycles.

The released layouts
--------------------

The ECO starts from release 1.1's final layout of each revision, rebuilt
by make from the committed flow rather than archived, because the
repository holds no routed database or GDS. A clean checkout of 5867e41
(whose stage inputs equal 62ddc86's) with an empty build folder built A
from synthesis to its GDS in 50 minutes and B's ECO in 57 minutes on 8
threads. B's first attempt was stopped by the kernel for memory at 22 GB,
beside other runs, and was run again alone. Both final DEFs give release
1.1's checksums, which ``eco/base.sha256`` keeps:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - COMPONENTS section (SHA-256, first 16)
     - Whole final.def (SHA-256, first 16)
   * - A
     - 4b05517d9f32783f
     - c9a4081a2b2a9161
   * - B
     - cba0d3c376e62bba
     - 091904f7a8f8a03e

A copy of A's DEF with one cell moved by 54 nm stops the flow
(``check-base``).

Four designs of the change
--------------------------

All four were run on revision A with 4 threads and timed after routing on
the extraction, at SS for setup and FF for hold. The block's worst slack
before the change is +13.2 ps setup and +6.5 ps hold, and the response
direction flops have 53.6 to 149.4 ps of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 8 12 12 10

   * - Run
     - Design
     - Setup WNS (ps)
     - Hold (ps)
     - Worst response D (ps)
     - Worst through the fallback (ps)
     - Slew misses
   * - fallback-12-a1
     - an AO22 at each ``response_taken`` D pin, ``taken | (alone & sign)``
     - -58.3
     - +6.4
     - -58.3
     - not reported
     - 0
   * - fallback-12-a2
     - the fallback widened, NAND2 and AO22 at the fallback gates
     - -73.3
     - +6.8
     - -73.3
     - -73.3
     - 3
   * - fallback-12-a3
     - the same, with the spares at the fallback gates' loads
     - +13.3
     - +6.8
     - +17.5
     - +133.3
     - 6
   * - fallback-12-a4
     - as a3, with buffer spares feeding the far signals and the sweep
       term on the AO22's second pair
     - +13.2
     - +6.8
     - +53.0
     - +63.5
     - 0

Design a1 put a gate on every path into the direction flops, the paths of
the confidence among them: the AO22x1 drove 6.6 fF at 109 ps of slew and
took 105 ps on slot 7. The change was moved to the fallback, which reaches
each slot's mux from one fallback gate with 286 to 452 ps of setup slack.

Design a2 put the spares beside the fallback gates. Slot 3's gate lies at
(105.3, 87.8) um and its load at (73.8, 28.6) um, so the AO22x1 now drove
that wire (22.4 fF, 356 ps of slew, 183 ps), and the perceptron-only term
came from the sweep flag through five stages and 140 um of wire. Its
timing before routing had shown no loss, because the stage read the
released SPEF after estimating the changed nets, and the timer then gave
those nets no wire at all. The edit stage now merges the estimate of the
changed nets into the released SPEF, with its units converted; on a2's
edit that read slot 1 at +2.7 ps, against +54.1 ps before.

Design a3 took the AO22 to each fallback gate's load, so the gate keeps
driving its own wire. The NAND2 of slot 1 then took the sign from
``net14425`` (a BUFx2 with 23 loads on the slot's limiting paths) 40 um
away, which cost that flop 36 ps, and the perceptron-only net, one NOR2 and
one buffer for eight loads spread over 60 um, broke the slew limit at five
NAND2 pins (up to 352 ps).

Design a4 feeds every signal that travels far through buffer spares: one
beside the nearest pin of the source net, so the net's own loads see only
a short stub, and one at the centre of each cluster of loads. The
perceptron-only term is decoded from the three static enable registers,
and the sweep term, the existing gate of the confidence, enters on the
AO22's second pair, so it passes one cell. It uses 29 spares and changes
63 nets on A and on B.

Routing
-------

Three methods were tried for routing the changed nets on the routed block.

Method 1, a scratch layout (runs fallback-12-a4 to signoff-12-b). The ECO
wrote a scratch layout in which every routed net but the changed ones was a
special net of its own shapes (segments, vias and patches), routed the
changed nets there, and copied their new wires onto the edited database. A
held net that blocked a changed one was handed back and routed with them.
On A the first round left three violations, all at spare output pins under
other nets' M2, and the second round, with ``_05164_``,
``clknet_leaf_30_core_clk_regs`` and ``u_datapath.chooser_macro_row[0]``
routed again, was clean by the router's count: 66 nets in 5 minutes 48
seconds of detailed routing, and every other wire unchanged. The sign-off
then found 29 corner spacing violations on each revision between new and
held wires (release runs below): the router kept the new wires clear of
the fixed shapes by the spacing rules but did not apply the corner spacing
rule to them.

Method 2, the router's checker on the final database, with the held nets
in violation handed back (commit 682f473). On A the session was stopped by
the kernel at 38.8 GB, beside B's ECO; on B the checker found one
violation between two changed nets (``net14421`` and ``fallback_sign_1_0``),
which routing them again would not change. It was taken out again.

Method 3, the changed nets routed in the block itself (commit d12c52e).
Every other net keeps release 1.1's wires and global routing guides as
routed nets of the block, so the router's checker judges the new wires
against all of them by every rule. Only the changed nets get new guides: a
global route of the whole edited block runs in a session of its own and
writes the guides of the changed nets, and the routing session puts them
in place of their old ones; that global route sees the other nets' wires
as used capacity and routes only the changed nets (no overflow). The first
try gave no new guides; the router then kept every wire but left the 29
new nets, which had no guides, unrouted, and the final stage stopped on
them. With the guides, on A (run fallback-12-a5, 8 threads) the router's
first pass over the block took 7 minutes 30 seconds and left 457
violations, and three more passes left 59, 47 and none, in 15 minutes 38
seconds at a peak of 21.8 GB. Of release 1.1's 50,698 nets, 61
have other wires than 1.1's: the 34 changed nets that existed before and
27 that the router moved to make room. 14 of those are clock nets: the
clock ports' nets, the roots and first levels of both trees, and
``clknet_leaf_30_core_clk_regs`` beside the change; the tree's cells and
sinks are unchanged, and the final stage's skew report gives the worst
setup pair's source latency at SS as 331.4 ps, against 330.0 ps by
method 1. The sign-off's
``frozen`` counts 88 nets rerouted, the new nets among them. On that
database ``signoff run --only routing,drc,frozen`` found no routing
violation and no DRC violation in the 50 windows that the deck draws, and
``frozen`` passed; the two rows of ``signoff/pending`` were then reported
as having nothing left under them, and were removed.

Revision B's ECO of release 1.0 had found the router taking up the whole
block, after a global route had given every net new guides and cells had
moved. Here, with the unchanged nets' guides kept, it does not.

The masks of A, release 1.2 against release 1.1 (``check-masks``):

::

   compare_masks: layers that differ: M1 19/0, M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
   compare_masks: pass, no layer below M1 differs, 13 metal or via layers differ

Every layer below M1 (wells, fins, gates, active, selects, LIG, LISD, V0)
is the same, and so are M8, M9, V7 and V8. M1 and V1 change because the
router reaches the spare pins with short M1 segments.

Equivalence
-----------

``equiv`` of the sign-off compared the edited netlist of design a2 with the
new RTL as synthesized and passed in 20 s; release 1.1's layout fails the
same comparison on exactly the eight ``response_taken`` registers. The
release runs below prove each revision's final netlist.

Release runs of method 1
------------------------

These release runs are ``make signoff NUM_THREADS=8`` in a clean checkout
whose build folder was empty when the 1.1 layouts above were rebuilt in
it. Make reused those stages by content hash and built the rest.

signoff-12-a1, at commit 986269e, made A's ECO (two rounds: the first
left three violations against ``_05164_``, ``clknet_leaf_30_core_clk_regs``
and ``u_datapath.chooser_macro_row[0]``, which the second routed again),
wrote the views and passed every own check, each with its faulted input,
in 54 minutes to the verdict. The sign-off passed 27 checks and failed two:

::

   FAIL  drc          3 of 5 items passed, 436 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (81.64, 90.08) in predictor; stock blocks have none
           fail rule/M3.S.6: 12 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (102.48, 87.45) in predictor, (105.36, 90.48) in predictor, (97.41, 105.40) in predictor and 9 more; stock blocks have none
   FAIL  routing      5 of 7 items passed, 546 s
           fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _01540_ and spare_26_low at 111.517 98.181 um, _30300_ and fallback_idle_0_local at 99.744 82.521 um, _40633_ and fallback_direction_7 at 81.642 90.081 um
           fail rules/Corner_Spacing/M3: 26 in .../routing/violations.txt: _01178_ and fallback_idle_0_local at 88.083 98.381 um, _02388_ and fallback_direction_4 at 87.579 97.374 um, _04907_ and _33262_ at 105.363 90.480 um and 23 more

Every violation lies between a new wire and a held one. The held shapes
in the scratch layout equal the released wires (checked on ``net15377``,
segment by segment), so the detailed router keeps the new wires clear of
fixed shapes by the spacing rules but does not apply the corner spacing
rule to them. The router's own checker, run on the final database alone,
finds the same 29 among its violations that involve a changed net.

The next attempt, at commit 682f473, ran that checker at the end of the
final stage and handed the held nets in violation back for another round.
On A the session was stopped by the kernel at 38.8 GB, beside B's ECO; on
B the checker found, besides violations against held nets, one between
two changed nets (``net14421`` and ``fallback_sign_1_0``), which routing
them again would not change. The hand-back was taken out again, and the
misses stand in ``signoff/pending`` with their figures.

signoff-12-a and signoff-12-b are the release runs. ``make signoff
NUM_THREADS=8`` started at commit facc81d; commit 0712de8, which adds only
``signoff/pending``, was pulled into the checkout before the sign-off
step read it, so the run is 0712de8's. To let both ECOs run at once, B's
ECO was started beside it with ``make build/predictor_b_fallback/final.gds``,
and B's views, checks and sign-off with ``make signoff-b``, both in the
same build folder; the first make was stopped when it came to
``signoff-b`` itself. A's ECO took about 18 minutes (two rounds), B's about the
same (two rounds, with ``u_datapath.u_local_counters.g_bank[5].bank_clock_clone_26``,
``_20833_`` and ``net15417`` routed again in the second), and the views,
own checks and sign-off of each revision about 45 minutes side by side.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A (signoff-12-a)
     - B (signoff-12-b)
   * - Verdict
     - SIGNOFF OPEN, 27 passed; open: routing, drc
     - SIGNOFF OPEN, 27 passed; open: routing, drc
   * - Setup WNS at SS, hold WNS at FF
     - +13.2 ps, +6.8 ps (1.1: +13.2, +6.5)
     - +12.1 ps, +8.0 ps (1.1: +11.9, +7.9)
   * - ``frozen`` against the 1.1 layout
     - pass; 0 cells added, removed, resized or moved; 66 nets rerouted
     - pass; the same figures
   * - Corner spacing (routing; drc in 50 windows)
     - 3 on M2 and 26 on M3; 1 M2.S.6 and 12 M3.S.6
     - 2 on M2, 26 on M3 and 1 on M4; 2 M2.S.6 and 6 M3.S.6
   * - Skew and insertion at SS (own check)
     - 59.6 ps, 330.1 ps
     - 63.1 ps, 335.1 ps
   * - Power, worst static drop
     - 98.1 mW, 1.41 %
     - 98.2 mW, 1.41 %
   * - Masks that differ from 1.1
     - M1 to M7, V1 to V6
     - M1 to M7, V1 to V6
   * - Disturbed against A's 1.2 database
     -
     - 807 of 50,198 (1.61 %)

Every own check passed on both revisions with its faulted input failing:
floorplan, spares (placed and final, with the 29 used spares listed),
the checksum gate, the used-spare fault cases, masks, clock, threshold
voltage, disturbed cells, scan shift, reset, views, hand-off SDC (with the
read-back against the sign-off) and the timing models. The reach of the
spares left, a figure now, is 23.3 to 26.6 um for the untouched types and
41.0 to 42.9 um for the buffer, NAND2 and mux near the select logic,
whose nearest spares the change used. ``make ci`` passed on 0712de8 in a
fresh clone in 13.5 minutes.

The make stopped at A's ``check-sdc-signoff``, whose read-back still
looked for release 1.1's views folder (``sdc_readback: FAIL files``); B's
twin passed every mode and corner. Commit 74ad873 points A's at the 1.2
views and reran it in the same checkout (it writes the views again first): every mode gives the sign-off's worst slacks within 1 ps at SS and FF, and the report moved by 2 ps fails.

The 1.2 layouts of these runs are replaced by those of method 3 below.

Release runs of method 3
------------------------

fallback-12-a5 is A's ECO by method 3 at commit d12c52e, and
fallback-12-b5 B's at commit c38de3b, both ``make fallback`` (or
``fallback-b``) with ``NUM_THREADS=8`` in the development build folder,
whose 1.1 layouts are the rebuilt ones above (``eco/base.sha256``). The
route stage of commit d12c52e on B stopped in the router's third pass with
DRT-1231, a pin without access point, on the scan enable input of
``u_datapath.landing_chooser_row[4]``, whose net ``net15175`` (23 pins)
the change does not touch. Commit c38de3b hands such a pin's net back: the
route stage runs again with that net's wires removed and the net routed
with the changed ones. On B the second round passed (385, 52, 43 and no
violations after the four passes). Timing after routing, on the block's
own extraction at SS and FF:

::

   A  timing: fallback setup WNS 13.0 ps, TNS 0.0 ps at slow, hold WNS 5.9 ps at fast
   B  fallback: round 1 stopped on pins without access: u_datapath.landing_chooser_row\[4\]$_DFF_P_/SE; their nets are routed again
   B  timing: fallback setup WNS 11.7 ps, TNS 0.0 ps at slow, hold WNS 7.7 ps at fast
   A, B  slew: fallback 0 pins over the slew limit, 0 over the capacitance limit

Of B's 50,759 released nets, 58 have other wires than 1.1's: the 34 whose
pins changed, ``net15175``, which was handed back, and 23 that the router
moved, 15 of them clock nets: A's 14 and one leaf net.

release-12-a and release-12-b are ``signoff run signoff/predictor.toml
--release`` and ``signoff run signoff/predictor_b.toml --release`` on
those databases, in the same build folder, each with its own ``--out``,
at commit c38de3b with the record files of this section not yet committed.
A's database was made by d12c52e's route stage, which differs from
c38de3b's only in the hand-back, which A did not need. Each took about 11
minutes:

::

   PASS  frozen       6 of 6 items passed, 166 s
   PASS  drc          3 of 3 items passed, 573 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS predictor: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 157 s
   PASS  drc          3 of 3 items passed, 569 s
   PASS  routing      6 of 6 items passed, 597 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS predictor_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A (release-12-a)
     - B (release-12-b)
   * - Verdict
     - SIGNOFF PASS with ``--release``, 30 passed
     - SIGNOFF PASS with ``--release``, 30 passed
   * - Setup WNS at SS, hold WNS at FF
     - +13.0 ps, +5.9 ps (1.1: +13.2, +6.8)
     - +11.7 ps, +7.7 ps (1.1: +11.9, +7.9)
   * - ``frozen`` against the 1.1 layout
     - pass; 0 cells added, removed, resized or moved; 88 nets rerouted
     - pass; 0 cells added, removed, resized or moved; 87 nets rerouted
   * - Routing and DRC (50 windows)
     - no violation
     - no violation
   * - Power, worst static drop
     - 98.1 mW, 1.41 %
     - 98.2 mW, 1.41 %

signoff-12-a2 and signoff-12-b2 are ``make signoff NUM_THREADS=8`` as one
command, in a clean clone of commit c38de3b whose build folder was an
empty folder when it started (06:56 UTC). Its detailed route of A's 1.1
layout was held (SIGSTOP) for 24 minutes while fallback-12-b5's router
ran, so that no two detailed routes ran at once on the 47 GB machine. A
first such run, at d12c52e, was stopped after 20 minutes, when B's route
stopped on DRT-1231. By 09:06 it had rebuilt A's 1.1 layout, which gave the released
checksums (``fallback: build/predictor/final.def is release 1.1's revision
A (4b05517d...)``), made A's ECO in one round, to a final DEF equal to
fallback-12-a5's (SHA-256 2e18d2ecfe544808 for both), written the views
and passed every own check of A with its faulted input:

::

   compare_masks: layers that differ: M1 19/0, M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
   compare_masks: pass, no layer below M1 differs, 13 metal or via layers differ
   clock_skew: slow     late   skew      pass 61.0 ps
   clock_skew: slow     late   insertion pass 331.4 ps
   clock_skew: fast     late   skew      pass 45.1 ps
   clock_skew: fast     late   insertion pass 203.1 ps
   clock_skew: typical  late   skew      pass 50.5 ps
   clock_skew: typical  late   insertion pass 249.2 ps
   vt_share: PASS SLVT 0.00 % of 50185 cells, limit 25 %
   check_spares: used     pass 29 named in build/predictor_fallback/spares_used.txt, 29 used: ...
   model_compare: PASS 2738 of 3186 results within 10.0 ps at slow, fast, typical, listed latest 439, asynchronous 9

The masks that change are those of method 1: M1 to M7 and V1 to V6;
every layer below M1, and M8, M9, V7 and V8, is release 1.1's. The
reach of the spares left is unchanged from method 1 (23.3 to 26.6 um for
the untouched types, 41.0 to 42.9 um for the buffer, NAND2 and mux near
the select logic). A's sign-off then gave SIGNOFF PASS, 29 checks passed
(``record`` is not judged with ``--record``), and ``check-sdc-signoff``
passed. B's 1.1 layout, rebuilt by revision B's ECO of release 1.1 in
the same command, gave the released checksums (``fallback:
build/predictor_b/final.def is release 1.1's revision B
(cba0d3c3...)``), and B's ECO stopped in its first round on the same pin
as fallback-12-b5 (``u_datapath.landing_chooser_row\[4\]$_DFF_P_/SE``)
and went on to the second, which was clean. B's final DEF equals
fallback-12-b5's (SHA-256 d01dd19368a95a6e for both). B's own checks all
passed with their faulted inputs failing, and its sign-off gave SIGNOFF
PASS, 29 checks passed; ``check-sdc-signoff-b`` passed. The command ended
at 11:18 UTC with exit status 0, after 261 minutes (24 of them the hold
above); its largest process took 23.7 GB.

::

   SIGNOFF PASS predictor: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS predictor_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   compare_masks: layers that differ: M1 19/0, M2 20/0, V1 21/0, V2 25/0, M3 30/0, V3 35/0, M4 40/0, V4 45/0, M5 50/0, V5 55/0, M6 60/0, V6 65/0, M7 70/0
   disturbed: share        pass 807 of 50198 instances added, resized or moved, 1.61 % against 4 %; 0 removed (0.00 %) not counted
   clock_skew: slow     late   skew      pass 63.3 ps
   clock_skew: slow     late   insertion pass 335.6 ps
   vt_share: PASS SLVT 0.00 % of 50246 cells, limit 25 %

``--record`` wrote both revisions' figures to ``runs/signoff.csv``, which
is committed with this record. In the same checkout and build, ``signoff
run signoff/predictor.toml --release`` (its own ``--out``, beside B's
stages) gave ``SIGNOFF PASS predictor: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, and after the command had ended ``signoff run
signoff/predictor_b.toml --release`` gave ``SIGNOFF PASS predictor_b: 30
passed; not applicable: antenna, rebuilt, levels, faults``.

Document corrections
--------------------

After the release, the port behaviour of release 1.2 was compared with the
interface specification, the specification and the integration notes. The
RTL met the requirements in every case, and six places in the documents
were wrong or silent. Only the documents changed, so no RTL, test, script
or figure of the release changed and no run was made.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Document, section
     - Before
     - After
   * - Specification, Clocks, resets and test
     - the reset delayed by both ordinary flops drives the AND gates on
       ``resolve_ready`` and ``ring_out_valid``, which would leave
       ``resolve_ready`` high in cycle *E'(1)*
     - the AND gates take the first ordinary flop (``early_reset_n`` of
       the reset synchronizer), so both outputs are low from *E'(1)*
   * - Integration notes, Clocks and resets
     - accepts resolves from the 260th edge
     - ``resolve_ready`` rises at *E(260)*, so resolves are accepted from
       the 261st
   * - Interface specification, Training
     - the local counter and chooser rules left the limits open
     - both are 2-bit saturating, as the gshare rule already said
   * - Interface specification, Registers
     - THRESHOLD's row gave bits [9:0] only
     - the other bits read zero
   * - Integration notes, Register ring
     - silent on when the core runs on the ring's settings after a core
       reset
     - STATUS[2] rises one ring cycle before STATUS[0] marks the resend,
       so two reads of 4 in different ring cycles are needed
   * - Interface specification, Fetch request and response
     - silent on the response outputs between responses
     - they keep the last response's values, and a reset clears them at
       *E'(3)*

Review row S4 now gives the same scheme as row T4, with the bench runs
``core_reset`` and ``ring_reset`` as cover. The RTL lines read for each
item are ``early_reset_n`` in the reset synchronizer and its two AND gates
(resolve queue, ring node), the saturating counter step in the table datapath and the local counters, the
THRESHOLD read in the ring node, ``settings_mark`` in the ring node and
the response registers in the select stage. The bench asserts the first
two items in ``core_reset`` and ``ring_reset`` (``resolve_ready low from
E'(1)``, ``first resolve accepted at E(261)``), checks the saturation
through its model on every response and training, reads THRESHOLD back
after writing ones to bits [31:10], and compares every STATUS read with
its model. It compares ``response_taken``, ``response_confident`` and
``response_metadata`` only while ``response_valid`` is high, so the last
item is not checked.

A second reading found the fault of the first item in two more places, and
markup in the interface specification that a renderer does not show as
written. docutils 0.19 gave 21 warnings and one error for that file. Only
the documents changed, and the markup fix changes no word of the text.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Document, section
     - Before
     - After
   * - Interface specification, Ports
     - ``resolve_ready`` and ``ring_out_valid`` pass an AND gate with the
       internal reset, which Resets defines as asserted from *E'(2)*
     - the AND gate takes the first ordinary flop of the domain's reset
       synchronizer, so both are low from *E'(1)*
   * - Design review, row R3
     - the same AND gate with the internal reset
     - the AND gate takes the first ordinary reset flop, as in rows S4
       and T4
   * - Interface specification, Indexing and Training
     - emphasis written directly against a bit select (``*G*[30:0]``), a
       ``+1`` or an absolute-value bar was not recognized, so stray
       asterisks showed and whole phrases were set in italics
     - each such emphasis is set off by an escaped space
       (``*G*\ [30:0]``)
   * - Interface specification, Prediction
     - the last line of the first bullet was not indented, which ended the
       list and ran the second bullet into a paragraph
     - the line is indented with its bullet
   * - Interface specification, Crossings
     - no blank line between the Snapshot bullet and the next paragraph
     - a blank line

After the change docutils parses every document in doc/ and runs/ with no
warning, and a walk of each parsed tree finds no asterisk left in the text
outside literals. The RTL line read for the first two rows is
``early_reset_n`` (``third_stage``) in the reset synchronizer, which feeds
the AND gates in the resolve queue and the ring node.
