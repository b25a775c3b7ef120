# Branch direction predictor

`predictor` is the branch direction predictor of an embedded application
core. It answers a 32-byte fetch block every cycle with eight directions,
eight confidence bits and 160 bits of metadata, five cycles after the
request, and retrains its tables from the branch unit's resolves in idle
cycles. A path-based perceptron of ten weight tables, with the caller's
signature folded into every index, is backed by gshare and a local-history
predictor under per-slot choosers. The block is built flat in ASAP7 for a
1.071 ns core clock (933.7 MHz), with thirteen SRAM macros. It ships in two
floorplan revisions from the same RTL: A with the resolve bus on the west
edge, and B, made from A's routed database by an ECO, with the bus on the
east half of the south edge.

![Routed layout of revision A](runs/figures/routed.png)

Revision B, with the resolve pins on the east half of the south edge and
their repeaters in the lane along it, is in
[runs/figures/routed-b.png](runs/figures/routed-b.png).

The specification is in [doc/specification.rst](doc/specification.rst),
the port-level behaviour in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).
The runs that gave the figures below are recorded in [runs/](runs/).

## Release 1.0 and status

Release 1.0 is commit 0458e70, tagged `v1.0`. Both revisions are
**signed off** on it:

* `make signoff NUM_THREADS=8`, one command on a clean checkout of
  0458e70 (run signoff-10-b, runs/release-1.0.rst), gave SIGNOFF PASS for
  revision A (28 checks) and then for revision B (29 checks, frozen
  included), with every own check passing; A's own checks each also fail
  on their faulted inputs. Its build folder held the stages of runs
  route-10-b (A, runs/closure-a.rst) and eco-b-10-b (B,
  runs/revision-b.rst), whose inputs equal 0458e70's, so make reused them
  by content hash. Those stages were built by `make signoff` (A) and
  `make eco-b` (B) from clean checkouts of earlier commits with the same
  stage inputs. The command has not run from an empty build folder as one
  piece; by the stage times (A's stages 188 minutes, B's ECO 96, the views,
  checks and both sign-offs 68) that would take about six hours.
* `signoff run --release` on the same checkout and build gave SIGNOFF PASS
  for `signoff/predictor.toml` (29 checks) and for
  `signoff/predictor_b.toml` (30 checks), the record of `runs/signoff.csv`
  compared in both.

Nothing stands in `signoff/pending`. What is not signed off, or holds only
as an estimate, is in the list of weaknesses below: the figures through
the SRAM macros rest on typical-only views, the macro power is counted
twice over, and hold keeps only about 5 ps at FF. The figures below come
from runs route-10-b and eco-b-10-b as judged in signoff-10-b.

The RTL is frozen at commit f7deeae. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message. The SRAM macros have typical-only timing views, so every
timing and power figure that includes them is an estimate.

| Target | Specification | Revision A (route-10-b) | Revision B (eco-b-10-b) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5 % OCV, 32 ps uncertainty | 1.071 ns (933.7 MHz) | setup WNS +14.8 ps, both modes | setup WNS +10.9 ps, both modes |
| Hold at SS and FF, 8 ps uncertainty | no violation | +5.4 ps (worst over both modes and corners) | +4.9 ps |
| Port budgets, from the mean clock arrival | request 429, response 450 (536 in B), resolve 482 (590 in B), ready 482 ps | met in the sign-off | met; worst resolve input +51.4 ps, `resolve_ready` +78.2 ps, responses +202.5 ps |
| Placed cells | about 50,000 | 49,308 standard cells (taps, fill and decap left out) and 13 macros | 49,433 and 13 macros |
| Starting utilization over the core less the keep-out | 48 % | 47.9 % | as A |
| Outline, 3:2 with the long side north | | 187.11 x 124.74 um, ratio 1.500 | as A (frozen) |
| North-east keep-out, a fifth wide and a third high, M1 to M4 blocked | | x 149.69 to 187.11, y 83.16 to 124.74 um | as A (frozen) |
| Core skew at every corner | 80 ps | 46.6 ps at SS, 35.0 ps at FF, 39.1 ps at TT | 46.9 ps at SS, 33.5 ps at FF, 37.9 ps at TT |
| Insertion delay at every corner | 350 ps | 318.8 ps at SS, 192.7 ps at FF, 238.2 ps at TT | 319.6 ps at SS, 191.4 ps at FF, 237.3 ps at TT |
| SLVT share of cells | at most 25 % | 0 % (LVT 7.7 %, RVT 92.3 %) | 0 % (LVT 9.15 %, RVT 90.85 %) |
| Static IR drop per rail | 2 % | 1.26 % on VDD, 1.38 % on VSS at 98.2 mW | 1.26 % on VDD, 1.38 % on VSS at 98.3 mW |
| Signals on M1 to M7, supply from M9 | | signals on M2 to M7 with M1 pin access, supply pins on M9 | as A |
| Routing, DRC, LVS | clean | 0 router violations, `drc` and `lvs` pass | the same |
| Scan: 8 chains, shift at 100 MHz | 7 on core_clk, 1 on ring_clk | 8 chains of 1,164 to 1,165 and 261 flops, shift passes on the final netlist | shift passes |
| No control output unknown after reset | | passes on the final netlist (Icarus) | passes |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 303.6 ps at FF | no pin over; worst slew 293.3 ps at SS, 289.6 ps at FF |
| Instances added, resized or moved by the ECO; frozen items | at most 4 %; no flop added, flops within 10 um | | 768 of 49,321 (1.56 %), no flop added or moved, no clock cell changed, frozen check passes |
| Request to directions | at most 5 cycles | 5 (bench `workload`) | same RTL |
| One prediction per cycle | 1 response per cycle | 1.0 (bench `burst`) | same RTL |
| Every request answered once | 1 response per request | 1.0 (bench `workload`) | same RTL |
| `resolve_ready` low with requests 3 in 4, a resolve every 5 | 0 cycles | 0, and 0 with the idle cycles in pairs (bench `workload`) | same RTL |

The checks of the sign-off runs in run signoff-10-b (`signoff run
signoff/predictor.toml --record` and `signoff run signoff/predictor_b.toml
--record`, from `make signoff` on commit 0458e70; figures in
`runs/signoff.csv`):

| Check | Revision A (route-10-b) | Revision B (eco-b-10-b) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass; one mutant survives (below) | pass |
| gatesim | pass, every run on the synthesized and the final netlist from three random starts and from all ones | pass |
| size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, routing, drc, lvs | pass | pass |
| corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals | pass | pass |
| electrical | pass | pass |
| power, ir | pass, 98.2 mW, 1.38 % worst drop | pass, 98.3 mW, 1.38 % |
| frozen | not applicable | pass: logic, clock tree, outline and pins unchanged but for the resolve pins |
| verdict | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `--release` | SIGNOFF PASS, 29 passed (record compared) | SIGNOFF PASS, 30 passed (record compared) |

Known weaknesses and open items:

* The power and drop figures count each SRAM twice over: the kit's Liberty
  charges 5.17 mW a macro for its clock pins, and the limits add the
  specification's 1.4 or 0.9 mW on top, so the macros take 84.4 of the
  98.2 mW, where the specification's figures give 17.2 mW. The drop passes
  even so (runs/power-grid.rst).
* Hold at FF keeps only 5.4 ps in A and 4.9 ps in B. The post-route ECO
  does not repair hold, because `repair_timing` crashes on a routed
  database read from disk; it swaps cells to LVT for setup and mends slew
  only. B repairs hold on its new global routes, before its detailed route.
* The flow's own slew figure at FF on wire-dominated nets lies about 9 %
  under the sign-off's (runs/revision-b.rst), so B's ECO splits nets with a
  15 % margin on A's extraction. A's repair judges slew on estimates, which
  put one such net at 103 ps where extraction reads 293 ps; A passes at
  303.6 ps against 320 ps.
* The detailed router does not route a few changed nets on a routed
  database incrementally; it takes up the whole block. The ECOs therefore
  keep cell widths (A) or route the whole block again (B).
* 36 BUFx2 buffers that timing-driven global placement added drive
  nothing. They sat on the nets into scan-in pins as scan insertion
  chained them; the scan stitch by location then moved those pins to other nets.
  They serve no function. Removing them after the stitch is a change to
  A's placement stage, which redoes every stage after it, and has not been
  made.
* The DRC deck ran on 50 of the die's 247 windows, and LVS traces the
  metal to the pins with the SRAMs as black boxes (the kit has no LVS
  deck).
* One mutant survives: it holds an SRAM read enable high in idle cycles,
  which changes nothing at the ports, so no test can catch it.
* The model and the bench were written by one author from the
  specification, so a misreading shared by both would not be found.
* The bench runs the ring clock at 19.992 ns (within 1 % of 20 ns) so that
  no ring edge falls within 50 ps of a core edge; the crossings are seen at
  three phases only, and no metastability is modelled.
* The TABLES parameter may be 6 to 10, but only 10 is built and tested.
* The hand-off timing models were read back for their ports and corner
  order only; their values were not compared with a flat timing at the
  chip level.
* The stage scripts share a preamble, revision B's functional constraints
  repeat revision A's with two budgets changed, and the fill step stands in
  three stage scripts.

## Tools

You need the flow tools installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off. `jq` is used by the Makefile.

## Use

The test command, which the CI runs, is

    make ci

It runs the flow through placement with its checks (an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an
unconnected supply or a cell without a load fail the run), the floorplan
and scan check and the spare cell check on the placed database and on
faulted copies that must fail them, `signoff run --early` on the placed
database, and `signoff run --only lock,design,bench,coverage,mutants`. It takes about 20 minutes on 8
threads.

`make signoff` rebuilds every stage of revision A from a clean checkout to
the GDS and the hand-off views, runs the project's own checks and then the
whole sign-off, records its figures in `runs/signoff.csv`, and then does
the same for revision B from A's final database (`make signoff-b`). From
nothing, revision A took about three hours on 8 threads (runs/closure-a.rst)
and B's ECO takes about 100 minutes more. With every stage already built
for the same inputs (run signoff-10-b), the command took 68 minutes: the
views, the own checks and the two sign-off runs.

| target | what it does |
|---|---|
| `make synth` | synthesis, `build/predictor/synth.v` |
| `make floorplan` | scan flop swap, floorplan and power grid |
| `make place` | spare cell groups, placement with scan stitching and timing repair |
| `make cts` | clock tree with cloned clock gates, then repair |
| `make grt` | global routing and repair |
| `make route` | detailed routing, antenna check and fill |
| `make eco` | post-route swaps to LVT on the block's own extraction, copied onto the routed database |
| `make final` | final database, DEF, netlist and SPEF |
| `make gds` | the GDS, streamed by KLayout |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC written by the timer, spare list |
| `make paths`, `make paths-b` | worst setup and hold path of each mode from the final database |
| `make checks` | the own checks below, each also on a faulted input |
| `make image`, `make image-final` | pictures of the placed and routed block |
| `make early` | `signoff run --early` on the placed database |
| `make eco-b` | revision B: pins moved, repeaters placed, the block routed again, swaps, final views |
| `make gds-b`, `make views-b`, `make image-b` | revision B's GDS, hand-off views and layout picture |
| `make checks-b`, `make timing-b` | revision B's own checks and its timing in both modes |
| `make signoff-b` | revision B's own checks and its whole sign-off |

The project's own checks cover what `signoff` does not measure:

| check | script | target |
|---|---|---|
| floorplan and scan targets (utilization, outline, keep-out, pins, macro row, chains, layers) | `scripts/check_floorplan.tcl` | `check-floorplan` |
| clock skew and insertion delay at every corner | `scripts/clock_skew.tcl` | `check-clock`, `check-clock-b` |
| SLVT share of cells | `scripts/vt_share.tcl` | `check-vt`, `check-vt-b` |
| cells disturbed by revision B | `scripts/disturbed.tcl` | `check-disturbed` (faulted copies of A), `check-disturbed-b` |
| scan shift through every chain on the netlist | `scripts/scan_shift.tcl` | `check-scan`, `check-scan-b` |
| four-state simulation after reset (Icarus) | `scripts/reset_xprop.tcl` | `check-reset`, `check-reset-b` |
| hand-off views read back into OpenROAD and KLayout, with the timing models' corner order | `scripts/read_views.tcl`, `scripts/read_gds.py` | `check-views`, `check-views-b` |
| spare cells: complete groups, fixed, inputs tied, outputs open, outside the keep-out and lane, each type within reach, unchanged since placement | `scripts/check_spares.tcl` | `check-spares` (placed, in `make ci`), `check-spares-final`, `check-spares-b` |
| no cell but a spare or tie cell without a load | the placement stage's `check_loads` | in `make place`; its faulted input in `check-spares` |
| hand-off SDC holds SDC commands only, and gives the worst slacks of the project's constraints and of the sign-off within 1 ps | `scripts/check_sdc.py`, `scripts/sdc_readback.tcl` | `check-sdc`, `check-sdc-signoff` and their B twins |
| timing models against the flat block, per port and corner, 10 ps | `scripts/model_compare.tcl` | `check-model`, `check-model-b` |

Each stage saves a database in `build/predictor` and is redone only when
the content of its inputs changes. Set `NUM_THREADS` to pin the thread
count; results repeat exactly only at a fixed count, and the recorded runs
use 8.
