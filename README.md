# Branch direction predictor

`predictor` is the branch direction predictor of an embedded application
core. It answers a 32-byte fetch block every cycle with eight directions,
eight confidence bits and 160 bits of metadata, five cycles after the
request, and retrains its tables from the branch unit's resolves in idle
cycles. A path-based perceptron of ten weight tables, with the caller's
signature folded into every index, is backed by gshare and a local-history
predictor under per-slot choosers. The block is built flat in ASAP7 for a
1.071 ns core clock (933.7 MHz), with thirteen SRAM macros.

![Placed layout](runs/figures/placed.png)

The specification is in [doc/specification.rst](doc/specification.rst),
the port-level behaviour in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).
The runs that gave the figures below are recorded in [runs/](runs/).

## Status

The block is **not signed off**. This is the trial netlist: the RTL, the
testbench and the flow through placement are in place, and the clock tree,
routing, GDS, the full sign-off run and revision B are still to come. The
figures below come from commit 43046ac and the runs named in the last
column (records in `runs/`). The SRAM macros have typical-only timing
views, so every timing figure is an estimate, and placement timing uses
ideal clocks and estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5 % OCV, 32 ps uncertainty | 1.071 ns (933.7 MHz) | setup WNS -2.9 ps, TNS -6.6 ps at placement (goal at this stage: at least -54 ps) | place-10-b |
| Hold at FF, 8 ps uncertainty | no violation | +6.7 ps at placement, before the clock tree | place-10-b |
| Placed cells | about 50,000 | 45,547 at ten weight tables, plus 13 macros | place-10-b, sizing |
| Starting utilization over the core less the keep-out | 48 % | 47.9 % | place-10-b |
| Outline, 3:2 with the long side north | | 187.11 x 124.74 um | place-10-b |
| North-east keep-out, a fifth wide and a third high, M1 to M4 blocked | | x 149.69 to 187.11, y 83.16 to 124.74 um, floorplan check passes | place-10-b |
| SLVT share of cells | at most 25 % | 0 % (LVT 1.2 %, RVT 98.8 %) | place-10-b |
| Request to directions | at most 5 cycles | 5 | bench `workload` |
| One prediction per cycle | 1 response per cycle | 1.0 | bench `burst` |
| Every request answered once | 1 response per request | 1.0 | bench `workload` |
| `resolve_ready` low with requests 3 in 4, a resolve every 5 | 0 cycles | 0 | bench `workload` |
| Core skew, insertion delay | 80 ps, 350 ps | not measured: no clock tree yet | |
| Static IR drop per rail | 2 % | not measured: no routed database yet | |
| Scan shift, 8 chains | 100 MHz | flops swapped, chains not stitched yet | |
| Routing on M1 to M7, DRC, LVS | clean | not run yet; a trial global route had no overflow | place-10-b |
| Revision B by ECO | budgets of revision B | not started | |

What `signoff` judged so far, on the RTL of commit 43046ac and the bench of commit 9701879:

| Check | Result |
|---|---|
| lock, design, bench | pass, all 12 runs |
| coverage | pass (bars of 90 % of lines and branches) |
| mutants | pass, 2 survivors (below) |
| `--early` on the placed database (sdc, constrained, exceptions, taps) | pass, SIGNOFF PARTIAL |
| crossings, on the placed netlist (a trial configuration pointing `files.odb` at `3_place.odb`) | pass, 7 of 7 |

Known weaknesses and open items:

* Two mutants survive the mutation check of commit 9701879. One sticks a
  select at 0 in table 9's read-stage forward of a weight that an older
  training in flight has moved (`rtl/weight_lane.sv` line 199); the
  saturation run's bursts at the weight limits caught two others of this
  kind but not this one, so it still needs a better test. The other holds
  an SRAM read enable high in idle cycles, which changes nothing at the
  ports, so no test can catch it.
* The placed timing rests on setup repair; the RTL paths that repair hides
  are listed in runs/placement-timing.rst as work for the next pass.
* The model and the bench were written by one author from the
  specification, so a misreading shared by both would not be found.
* The bench runs the ring clock at 19.992 ns (within 1 % of 20 ns) so that
  no ring edge falls within 50 ps of a core edge; the crossings are seen at
  three phases only, and no metastability is modelled.
* No bench run yet measures `resolve_ready` when the idle cycles of a
  three-in-four request pattern come in pairs (design review T1); the
  workload run keeps the idle cycle in a fixed place.
* The TABLES parameter may be 6 to 10, but only 10 is built and tested.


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
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply fail the run), the floorplan and scan check on the
placed database and on a faulted copy that must fail it, `signoff run
--early` on the placed database, and `signoff run --only
lock,design,bench,mutants`. It takes about 20 minutes on 8 threads.

Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis, `build/predictor/synth.v` |
| `make floorplan` | scan flop swap, floorplan and power grid |
| `make place` | placement with timing repair, reports in `build/predictor/reports` |
| `make image` | the placed layout as a PNG |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan check |

Each stage saves a database in `build/predictor` and is redone only when
the content of its inputs changes. Set `NUM_THREADS` to pin the thread
count; results repeat exactly only at a fixed count.
