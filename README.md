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
east half of the south edge. Release 1.2 changes one rule of the
prediction on both revisions' released layouts, in metal only, from spare
cells.

![Routed layout of revision A](runs/figures/routed.png)

Release 1.1's layout of A, which release 1.2 keeps but for its wiring; the
spare cell groups are marked in magenta. Revision B, with the resolve
pins on the east half of the south edge and their repeaters in the lane
along it, is in
[runs/figures/routed-b.png](runs/figures/routed-b.png).

![Release 1.2 change on revision A](runs/figures/eco-1.2-a.png)

Release 1.2's change on A: the 29 spare cells it uses in cyan, and a red
line from each changed net's driver to each of its loads (run
signoff-12-a2, `make image-fallback`; B's, from run fallback-12-b5, is
[runs/figures/eco-1.2-b.png](runs/figures/eco-1.2-b.png), `make image-b`).

The specification is in [doc/specification.rst](doc/specification.rst),
the port-level behaviour in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).
The runs that gave the figures below are recorded in [runs/](runs/).

## Releases

A tag does not land with the repository, so each release is named by its
commit. Rebuild one with `git checkout COMMIT && make signoff` on a clean
checkout.

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 0458e70 | revision A and revision B by ECO, signed off |
| 1.1 | 62ddc86 | 59 groups of spare cells, hand-off SDC written by the timer, timing models compared with the block |
| 1.2 | c38de3b | perceptron-only fallback (interface specification, Prediction), made in metal only on 1.1's layouts of both revisions |

## Release 1.2 and status

With CONTROL.perceptron 1 and CONTROL.gshare and CONTROL.local both 0, a
slot that the perceptron is not confident about is now taken when its sum
is at least zero. The RTL and bench change is the patch
`eco/fallback.patch`, applied by make to a copy of release 1.1's `rtl/` and
`tb/`, which stay as they are so that make rebuilds the released layouts.
`make signoff` rebuilds both revisions' 1.1 layouts, stops if either
differs from the released checksums in `eco/base.sha256`, and then makes
the change from spare cells with no cell added, removed, moved or resized
(runs/release-1.2.rst, doc/specification.rst, section Release 1.2 change).

Release 1.2 is signed off on both revisions by `signoff run --release`:
SIGNOFF PASS for `signoff/predictor.toml` and for
`signoff/predictor_b.toml`, 30 checks passed each (runs release-12-a and
release-12-b at commit c38de3b, on the ECO databases of runs
fallback-12-a5 and fallback-12-b5 in the development build folder;
runs/release-1.2.rst). The ECO routes the changed nets in the block
itself, among release 1.1's wires, so that the router holds the new wires
to every rule against the kept ones; the first method, which routed them
among the other nets held as fixed shapes, left 29 corner spacing
violations on each revision (runs signoff-12-a and signoff-12-b at commit
0712de8, SIGNOFF OPEN). `make signoff NUM_THREADS=8` from an empty build
folder, as one command, gave SIGNOFF PASS for A and then for B, 29 checks
each, with every own check passing and each faulted input failing (runs
signoff-12-a2 and signoff-12-b2 in a clean clone of commit c38de3b, 261
minutes, exit 0). Both rebuilt 1.1 layouts gave the released checksums, and
both ECOs gave final DEFs equal to those that release-12-a and
release-12-b judged; `signoff run --release` on that checkout and build
gave SIGNOFF PASS again for both revisions, 30 checks each.

* `equiv` proves each revision's ECO netlist against the new RTL as
  synthesized, and `rtl` against the RTL; release 1.1's layout fails
  `equiv` on exactly the eight `response_taken` registers. The new bench
  sequence fails on release 1.1's RTL (run bench-12-old) and passes on
  1.2's, with coverage of every line and branch and the mutant bars met.
* `frozen` against each revision's 1.1 layout passes: base layers, clock
  tree, outline, pins, pin order and ports, with 0 cells added, removed,
  resized or moved, and 88 nets rerouted on A and 87 on B. Besides the 63
  changed nets, the router moved 27 nets on A and 23 on B, 14 and 15 of
  them clock nets near the roots of the trees, whose cells and sinks stay.
* The mask comparison passes on both revisions: no layer below M1
  differs, and M1 to M7 with V1 to V6 do, on both revisions (signoff-12-a2, signoff-12-b2) do; it fails on a copy with one cell moved.
  The spare check passes with the 29 used spares listed, and fails on its
  faulted inputs.
* Every own check passes on both revisions, each faulted input fails its
  check (runs signoff-12-a2 and signoff-12-b2), and `make ci` passes through `.ci/run` with an empty HOME (12.5 minutes on da995f5).
* Both 1.1 layouts are rebuilt from the committed flow in an empty build
  folder and give the released checksums.

| Target | Specification | Revision A (release-12-a; own checks signoff-12-a2) | Revision B (release-12-b; own checks signoff-12-b2) |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5 % OCV, 32 ps uncertainty | 1.071 ns (933.7 MHz) | setup WNS +13.0 ps | setup WNS +11.7 ps |
| Hold at SS and FF, 8 ps uncertainty | no violation | +5.9 ps at FF | +7.7 ps at FF |
| Port budgets, from the mean clock arrival | request 429, response 450 (536 in B), resolve 482 (590 in B), ready 482 ps | met in the sign-off | met in the sign-off |
| Metal-only change on release 1.1's layout | no cell added, removed, moved or resized | `frozen` passes (base layers, clock tree, outline, pins, pin order, ports); every mask below M1 unchanged, M1 to M7 and V1 to V6 changed (`check-masks`) | `frozen` passes against B's 1.1 layout; masks as A (`check-masks-b`) |
| Spare cells used by the change | | 29 of 649, listed with their function in `spares.csv` | the same 29 |
| Placed cells | about 50,000 | 50,185 standard cells, 649 of them spares (taps, fill and decap left out), and 13 macros, as release 1.1 | 50,246 and 13 macros, as release 1.1 |
| Starting utilization over the core less the keep-out | 48 % | 47.9 %, 48.3 % with the spares (release 1.1's placement) | as A |
| Outline, 3:2 with the long side north | | 187.11 x 124.74 um, ratio 1.500 | as A (frozen) |
| North-east keep-out, a fifth wide and a third high, M1 to M4 blocked | | x 149.69 to 187.11, y 83.16 to 124.74 um | as A (frozen) |
| Core skew at every corner | 80 ps | 61.0 ps at SS, 45.1 ps at FF, 50.5 ps at TT | 63.3 ps at SS, 48.0 ps at FF, 53.1 ps at TT |
| Insertion delay at every corner | 350 ps | 331.4 ps at SS, 203.1 ps at FF, 249.2 ps at TT | 335.6 ps at SS, 207.3 ps at FF, 253.3 ps at TT |
| SLVT share of cells | at most 25 % | 0 % (LVT 6.0 %, RVT 94.0 %) | 0 % (LVT 7.6 %, RVT 92.4 %) |
| Static IR drop per rail | 2 % | 1.41 % on the worst rail at 98.1 mW | 1.41 % on the worst rail at 98.2 mW |
| Signals on M1 to M7, supply from M9 | | signals on M2 to M7 with M1 pin access, supply pins on M9 | as A |
| Routing, DRC, LVS | clean | no routing violation, no DRC violation in the 50 windows that the deck draws, `lvs` passes | the same |
| Scan: 8 chains, shift at 100 MHz | 7 on core_clk, 1 on ring_clk | shift passes through every chain on the final netlist | shift passes |
| No control output unknown after reset | | passes on the final netlist (Icarus) | passes |
| Instances added, resized or moved against A; frozen items | at most 4 %; no flop added, flops within 10 um | | 807 of 50,198 (1.61 %) against A's 1.2 database, no flop added or moved, no clock cell changed |
| Request to directions | at most 5 cycles | 5 (bench `workload`) | same RTL |
| One prediction per cycle | 1 response per cycle | 1.0 (bench `burst`) | same RTL |
| `resolve_ready` low with requests 3 in 4, a resolve every 5 | 0 cycles | 0 (bench `workload`) | same RTL |

The sign-off runs (`signoff run signoff/predictor.toml --release` and
`signoff run signoff/predictor_b.toml --release`):

| Check | Revision A (release-12-a) | Revision B (release-12-b) |
|---|---|---|
| lock, design, bench, coverage, mutants | pass; coverage 100 % of lines and branches; mutants 29 of 30 and 20 of 20 in control logic | pass |
| gatesim | pass, every run on the synthesized and the final netlist | pass |
| size, equiv, rtl, structure, crossings | pass; `equiv` against the new RTL as synthesized | pass |
| frozen | pass against release 1.1's layout of A: 0 cells added, removed, resized or moved, 88 nets rerouted | pass against B's 1.1 layout, 87 nets rerouted |
| placement, macros, grid, lvs | pass | pass |
| routing, drc | pass, no violation | pass, no violation |
| corners, parasitics, slack, clocks, sdc, constrained, exceptions, electrical, goals, record | pass | pass |
| power, ir | pass, 98.1 mW, 1.41 % worst drop | pass, 98.2 mW, 1.41 % |
| verdict | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults | SIGNOFF PASS, 30 passed; the same four not applicable |

The changed paths, with their slack at SS before and after the change, are
in runs/release-1.2.rst and the integration notes. The worst setup paths
of both revisions and A's worst hold path are those of release 1.1
(runs/paths-1.1.rst); B's worst hold path at FF is now a scan connection
in the resolve queue, `u_queue.captured_valid` to `u_queue.entry_data[4]`
(+7.7 ps), where release 1.1's was the chooser macro's write data
(+7.9 ps).

Known weaknesses and open items:

* The ECO's detailed router works over the whole block and moves a few
  unchanged nets to make room for the new wires: 27 on A and 23 on B, 14
  and 15 of them clock nets near the roots of the trees, and it can stop
  on a pin without access (DRT-1231), whose net is then routed again with
  the changed ones (one on B, listed in `eco_access_pins.txt`). Wire type
  FIXED does not hold a routed net, and holding the other nets as fixed
  shapes instead left the new wires without the corner spacing rule
  against them (runs/release-1.2.rst, three methods).
* The ECO's timing before routing rests on placement estimates of the
  changed nets; after routing it is the block's own extraction.
* The flow's older stages, which rebuild release 1.1's layouts, still read
  the kit's clock-gate Liberty, whose `when` condition drops the rising
  edge through a gate held open, so they time shift mode with the gated
  registers untimed, and the post-route ECO of 1.1 reads its SPEF without
  `-corner`. They stay as they are, because the released layouts are
  rebuilt from them. The 1.2 ECO, the final stage, the sign-off, the
  hand-off SDC and its checks read the mended copy and a SPEF for each
  corner.
* Hold at FF keeps 5.9 ps in A and 7.7 ps in B. No hold repair runs
  after routing, and a metal-only change could mend hold only with spare
  buffers; the 1.2 change adds no path shorter than the one it joins, and
  its new paths keep 61 ps of hold or more.
* The worst setup paths run with 36 to 78 ps of clock skew against them,
  from clones of the read and landing gates on other branches than the sum
  gate clones (runs/paths-1.1.rst). The clock tree is frozen in 1.2; this
  is the lever for a faster grade.
* The power and drop figures count each SRAM twice over: the kit's Liberty
  charges 5.17 mW a macro for its clock pins, and the limits add the
  specification's 1.4 or 0.9 mW on top. The drop passes even so.
* The timing models hold one clock-to-output delay per edge, the latest,
  so their output hold is optimistic (up to 76.1 ps at SS on
  `resolve_ready` in release 1.1), and they time the asynchronous inputs as
  setup arcs. `check-model` lists these results by cause and passes them.
* The congestion report at placement routes without slack priority
  (GRT-0229 on release 1.1's placement); the global-route stage itself is
  timing-driven.
* The spare groups sit on rows alone; after 1.2 the reach of the spares
  left is a figure, not a bar: a type whose spare nearest the select logic
  is used is now up to 43 um away there (`check-spares-final`).
* The DRC deck ran on 50 of the die's 247 windows, and LVS traces the
  metal to the pins with the SRAMs as black boxes (the kit has no LVS
  deck).
* One mutant survives: it holds an SRAM read enable high in idle cycles,
  which changes nothing at the ports, so no test can catch it.
* The model and the bench were written by one author from the
  specification, so a misreading shared by both would not be found; the
  1.2 sequence was added by an author other than the RTL change's.
* The bench runs the ring clock at 19.992 ns (within 1 % of 20 ns) so that
  no ring edge falls within 50 ps of a core edge; the crossings are seen at
  three phases only, and no metastability is modelled.
* The TABLES parameter may be 6 to 10, but only 10 is built and tested.
* The bench compares `response_taken`, `response_confident` and
  `response_metadata` only while `response_valid` is high, and
  `ring_out_data` only while `ring_out_valid` is high, so the rule that
  these outputs keep their last values in between (interface
  specification, Fetch request and response, and Packet) is not checked.
* The stage scripts share a preamble, the metal-only ECO's three stage
  scripts too, revision B's functional constraints repeat revision A's with
  two budgets changed, the fill step stands in three stage scripts, and two
  distance helpers of the change's script repeat one loop.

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
release 1.1's layout, checks its checksums, makes release 1.2's ECO on it,
writes the hand-off views, runs the project's own checks and then the
whole sign-off, records its figures in `runs/signoff.csv`, and then does
the same for revision B (`make signoff-b`). On 8 threads, from an empty
build folder, the whole command took 261 minutes at commit c38de3b, 24 of
them held while another route ran, and its largest process took 23.7 GB
(runs signoff-12-a2 and signoff-12-b2, runs/release-1.2.rst).

| target | what it does |
|---|---|
| `make synth` | synthesis of release 1.1's RTL, `build/predictor/synth.v` |
| `make floorplan` | scan flop swap, floorplan and power grid |
| `make place` | spare cell groups, placement with scan stitching and timing repair |
| `make cts` | clock tree with cloned clock gates, then repair |
| `make grt` | global routing and repair |
| `make route` | detailed routing, antenna check and fill |
| `make eco` | post-route swaps to LVT on the block's own extraction, copied onto the routed database |
| `make final` | release 1.1's final database, DEF, netlist and SPEF |
| `make gds` | release 1.1's GDS, streamed by KLayout |
| `make fallback-source`, `make fallback-synth` | release 1.2's RTL and bench (the patch applied to a copy) and its synthesis |
| `make fallback`, `make fallback-b` | release 1.2's metal-only ECO of A and of B, to the GDS, in `build/predictor_fallback` and `build/predictor_b_fallback` |
| `make views` | release 1.2's hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC written by the timer, spare list |
| `make paths`, `make paths-b` | worst setup and hold path of each mode from the final database |
| `make checks` | the own checks below, each also on a faulted input |
| `make image`, `make image-final` | pictures of the placed and routed block |
| `make image-fallback`, `make image-b` | pictures of release 1.2's change on A and on B: used spares and changed nets |
| `make early` | `signoff run --early` on the placed database |
| `make eco-b` | revision B of release 1.1: pins moved, repeaters placed, the block routed again, swaps, final views |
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
| spare cells: complete groups, fixed, inputs tied and outputs open but for the spares that the ECO lists, outside the keep-out and lane, each type within reach (a figure once spares are used), unchanged since placement | `scripts/check_spares.tcl` | `check-spares` (placed, in `make ci`), `check-spares-final`, `check-spares-b`, `check-spares-used` (faulted copies and lists) |
| release 1.1's layout rebuilt exactly: SHA-256 of the final DEF and its COMPONENTS section | `check_base` in `flow/fallback.mk` | before each ECO, and `check-base` on a faulted copy |
| masks: no layer below M1 differs between release 1.1's and 1.2's GDS, and the layers that differ | `scripts/compare_masks.py` | `check-masks`, `check-masks-b` |
| no cell but a spare or tie cell without a load | the placement stage's `check_loads` | in `make place`; its faulted input in `check-spares` |
| hand-off SDC holds SDC commands only, and gives the worst slacks of the project's constraints and of the sign-off within 1 ps | `scripts/check_sdc.py`, `scripts/sdc_readback.tcl` | `check-sdc`, `check-sdc-signoff` and their B twins |
| timing models against the flat block, per port and corner, 10 ps | `scripts/model_compare.tcl` | `check-model`, `check-model-b` |

Each stage saves a database in `build/predictor` and is redone only when
the content of its inputs changes. Set `NUM_THREADS` to pin the thread
count; results repeat exactly only at a fixed count, and the recorded runs
use 8.
