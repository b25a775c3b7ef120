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

The spare cell groups are marked in magenta. Revision B, with the resolve
pins on the east half of the south edge and their repeaters in the lane
along it, is in
[runs/figures/routed-b.png](runs/figures/routed-b.png).

The specification is in [doc/specification.rst](doc/specification.rst),
the port-level behaviour in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).
The runs that gave the figures below are recorded in [runs/](runs/).

## Release 1.1 and status

Release 1.1 is commit 62ddc86, tagged `v1.1`. It adds 59 groups of spare
cells for metal-only fixes, removes the unloaded placement buffers at
their cause, and hands off constraints and timing models that a chip
team's tools can read and that are compared with the block. The RTL and
the locked limits are release 1.0's. Release 1.0 (commit 0458e70, tagged
`v1.0`) stays buildable from its tag.

Both revisions are **signed off** on 62ddc86:

* `make signoff NUM_THREADS=8`, one command on a clean checkout of
  62ddc86 (run signoff-11-b, runs/release-1.1.rst), gave SIGNOFF PASS for
  revision A (28 checks) and then for revision B (29 checks), with every
own check passing and A's each failing on its faulted input, in 82
minutes with `runs/signoff.csv` unchanged. Its
  build folder held the stages of route-11-a and eco-b-11-a, whose inputs
  equal 62ddc86's, so make reused them by content hash; those stages were
  built on 8 threads from the same inputs (A through every stage, B by
  `make eco-b` on A's new final database).
* `signoff run --release` on the same checkout and build gave SIGNOFF
  PASS for `signoff/predictor.toml` (29 checks) and for
  `signoff/predictor_b.toml` (30 checks), the record of `runs/signoff.csv`
  compared in both.

Nothing stands in `signoff/pending`. The figures below come from runs
route-11-a and eco-b-11-a as judged in signoff-11-a (A) and the sign-off
of eco-b-11-a (B), whose figures stand in `runs/signoff.csv`.

The RTL is frozen at commit f7deeae. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message. The SRAM macros have typical-only timing views, so every
timing and power figure that includes them is an estimate.

| Target | Specification | Revision A (route-11-a) | Revision B (eco-b-11-a) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5 % OCV, 32 ps uncertainty | 1.071 ns (933.7 MHz) | setup WNS +13.2 ps, both modes | setup WNS +11.9 ps, both modes |
| Hold at SS and FF, 8 ps uncertainty | no violation | +6.5 ps (worst over both modes and corners) | +7.9 ps |
| Port budgets, from the mean clock arrival | request 429, response 450 (536 in B), resolve 482 (590 in B), ready 482 ps | met in the sign-off | met in the sign-off |
| Placed cells | about 50,000 | 50,185 standard cells, 649 of them spares (taps, fill and decap left out), and 13 macros | 50,246 and 13 macros |
| Starting utilization over the core less the keep-out | 48 % | 47.9 %, 48.3 % with the spares | as A |
| Outline, 3:2 with the long side north | | 187.11 x 124.74 um, ratio 1.500 | as A (frozen) |
| North-east keep-out, a fifth wide and a third high, M1 to M4 blocked | | x 149.69 to 187.11, y 83.16 to 124.74 um | as A (frozen) |
| Core skew at every corner | 80 ps | 60.1 ps at SS, 44.3 ps at FF, 49.7 ps at TT | 63.3 ps at SS, 48.1 ps at FF, 53.2 ps at TT |
| Insertion delay at every corner | 350 ps | 330.5 ps at SS, 202.4 ps at FF, 248.4 ps at TT | 335.0 ps at SS, 206.8 ps at FF, 252.7 ps at TT |
| SLVT share of cells | at most 25 % | 0 % (LVT 6.0 %, RVT 94.0 %) | 0 % (LVT 7.6 %, RVT 92.4 %) |
| Static IR drop per rail | 2 % | 1.41 % on VDD, 1.37 % on VSS at 98.1 mW | 1.41 % on VDD, 1.38 % on VSS at 98.2 mW |
| Signals on M1 to M7, supply from M9 | | signals on M2 to M7 with M1 pin access, supply pins on M9 | as A |
| Routing, DRC, LVS | clean | 0 router violations, `drc` and `lvs` pass | the same |
| Scan: 8 chains, shift at 100 MHz | 7 on core_clk, 1 on ring_clk | 8 chains of 1,164 to 1,165 and 261 flops, shift passes on the final netlist | shift passes |
| No control output unknown after reset | | passes on the final netlist (Icarus) | passes |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 281.3 ps at SS, 260.9 ps at FF | no pin over; worst slew 282.4 ps at SS, 264.9 ps at FF |
| Spare cells, each type within reach | about 1 % of the cells; about 25 um, closer where fixes are likely | 59 groups, 649 cells (1.3 %); every type within 25 um, and 20 um over the index, queue, adder and select region, 1.3 um to spare | the same 649, unmoved |
| Instances added, resized or moved by the ECO; frozen items | at most 4 %; no flop added, flops within 10 um | | 807 of 50,198 (1.61 %), no flop added or moved, no clock cell changed, spares unchanged, frozen check passes |
| Request to directions | at most 5 cycles | 5 (bench `workload`) | same RTL |
| One prediction per cycle | 1 response per cycle | 1.0 (bench `burst`) | same RTL |
| Every request answered once | 1 response per request | 1.0 (bench `workload`) | same RTL |
| `resolve_ready` low with requests 3 in 4, a resolve every 5 | 0 cycles | 0, and 0 with the idle cycles in pairs (bench `workload`) | same RTL |

The sign-off runs (`signoff run signoff/predictor.toml --record` on
route-11-a, signoff-11-a, and `signoff run signoff/predictor_b.toml
--record` on eco-b-11-a):

| Check | Revision A (route-11-a) | Revision B (eco-b-11-a) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass; one mutant survives (below) | pass |
| gatesim | pass, every run on the synthesized and the final netlist from three random starts and from all ones | pass |
| size, equiv, rtl, structure, crossings | pass | pass |
| placement, macros, grid, routing, drc, lvs | pass | pass |
| corners, parasitics, slack, clocks, sdc, constrained, exceptions, goals | pass | pass |
| electrical | pass | pass |
| power, ir | pass, 98.1 mW, 1.41 % worst drop | pass, 98.2 mW, 1.41 % |
| frozen | not applicable | pass: logic, clock tree, outline and pins unchanged but for the resolve pins |
| verdict | all 28 pass (size, equiv and gatesim in a second run, after `synth.v` was made; runs/release-1.1.rst) | SIGNOFF PASS, 29 passed |

The worst setup and hold path of each mode and revision, with what limits
each, are in runs/paths-1.1.rst.

Known weaknesses and open items:

* The power and drop figures count each SRAM twice over: the kit's Liberty
  charges 5.17 mW a macro for its clock pins, and the limits add the
  specification's 1.4 or 0.9 mW on top, so the macros take 84.4 of the
  98.1 mW, where the specification's figures give 17.2 mW. The drop passes
  even so (runs/power-grid.rst, doc/integration.rst).
* Hold at FF keeps 6.5 ps in A and 7.9 ps in B. The post-route ECO does
  not repair hold, because `repair_timing` crashes on a routed database
  read from disk; it swaps cells to LVT for setup and mends slew only.
* The timing models hold one clock-to-output delay per edge, the latest,
  so their output hold is optimistic by up to 76.1 ps at SS and 31.0 ps at
  FF (`resolve_ready`), and they time the asynchronous inputs as setup
  arcs, up to 246.7 ps optimistic. `check-model` lists these results by
  cause and passes them; the integration notes tell the chip team what to
  allow. The models' clock-to-output arcs carry no derate.
* The hand-off SDC names one reference register for both corners, where
  the sign-off picks one per corner; on route-11-a the two differ by at
  most 0.25 ps at a port.
* The flow's stages read the kit's clock-gate Liberty, whose `when`
  condition drops the rising edge through a gate held open, so the flow
  times shift mode with the gated registers untimed; the sign-off, the
  hand-off SDC, its checks and `make paths` read the mended copy. The
  post-route ECO stages read their SPEF without `-corner` in two-corner
  sessions, so their fast-corner parasitics are not the extraction's; the
  final stage, `make paths` and `make timing-b` read it for each corner.
* The congestion report at placement routes without slack priority: on
  route-11-a's placement the timing-driven global route stopped with
  GRT-0229 over the gshare macro. The global-route stage itself is
  timing-driven and ran clean.
* The flow's own slew figure at FF on wire-dominated nets lies about 9 %
  under the sign-off's (runs/revision-b.rst), so B's ECO splits nets with a
  15 % margin on A's extraction.
* The detailed router does not route a few changed nets on a routed
  database incrementally; it takes up the whole block. The ECOs therefore
  keep cell widths (A) or route the whole block again (B).
* The spare groups sit on rows alone, so a metal fix that needs two cells
  of one type takes the second from the next group, up to 44 um away. The
  spare flop has its clock tied low and no tree, so a fix that uses it
  must join it to a leaf and meet the skew.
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
the same for revision B from A's final database (`make signoff-b`). On 8
threads revision A's stages take about an hour, B's ECO 43 minutes, and
the views, own checks and both sign-offs 82 minutes (run signoff-11-b,
with every stage already built for the same inputs).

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
