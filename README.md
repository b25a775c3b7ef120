# Branch direction predictor

`predictor` is the branch direction predictor of an embedded application
core. It answers a 32-byte fetch block every cycle with eight directions,
eight confidence bits and 160 bits of metadata, five cycles after the
request, and retrains its tables from the branch unit's resolves in idle
cycles. A path-based perceptron of ten weight tables, with the caller's
signature folded into every index, is backed by gshare and a local-history
predictor under per-slot choosers. The block is built flat in ASAP7 for a
1.071 ns core clock (933.7 MHz), with thirteen SRAM macros.

![Routed layout](runs/figures/routed.png)

The specification is in [doc/specification.rst](doc/specification.rst),
the port-level behaviour in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).
The runs that gave the figures below are recorded in [runs/](runs/).

## Status

The block is **not signed off**. Revision A has been taken through scan
stitching, the clock tree, routing and the GDS, and the whole sign-off has
run on it; what it failed stands in `signoff/pending`. Revision B is not
started. The figures below come from the database built at commit f9d830f
and timed at commit 7c850ee (run route-10-a), and from the sign-off run on
it with the configuration and bench of commit 64f9e56. The SRAM macros have typical-only timing views, so
every timing and power figure that includes them is an estimate.

The RTL is frozen at commit f7deeae. From there on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5 % OCV, 32 ps uncertainty | 1.071 ns (933.7 MHz) | **missed**: setup WNS -28.9 ps, TNS -77.3 ps, 11 of 28,642 endpoints | route-10-a, sign-off run |
| Hold at SS and FF, 8 ps uncertainty | no violation | +4.1 ps (worst over both modes and corners) | route-10-a, sign-off run |
| Placed cells | about 50,000 | 49,214 standard cells (taps, fill and decap left out) and 13 macros | route-10-a |
| Starting utilization over the core less the keep-out | 48 % | 47.9 % | floorplan check |
| Outline, 3:2 with the long side north | | 187.11 x 124.74 um | place-10-c |
| North-east keep-out, a fifth wide and a third high, M1 to M4 blocked | | x 149.69 to 187.11, y 83.16 to 124.74 um | floorplan check |
| Core skew at every corner | 80 ps | 45.4 ps at SS, 34.8 ps at FF, 38.6 ps at TT | route-10-a, `check-clock` |
| Insertion delay at every corner | 350 ps | 319.8 ps at SS, 193.8 ps at FF, 239.3 ps at TT | route-10-a, `check-clock` |
| SLVT share of cells | at most 25 % | 0 % (LVT 4.6 %, RVT 95.4 %) | route-10-a, `check-vt` |
| Static IR drop per rail | 2 % | **missed**: 4.01 % on VDD, 4.05 % on VSS | route-10-a, sign-off run |
| Power at the workload | | 98.1 mW (estimate: SRAMs at their stated power) | route-10-a, sign-off run |
| Signals on M1 to M7, supply from M9 | | signals on M2 to M7 with M1 pin access, supply pins on M9 | route-10-a |
| Routing, DRC, LVS | clean | 0 router violations, `drc` and `lvs` pass | route-10-a, sign-off run |
| Scan: 8 chains, shift at 100 MHz | 7 on core_clk, 1 on ring_clk | 8 chains of 1,164 to 1,165 and 261 flops, shift passes on the final netlist | `check-scan` |
| No control output unknown after reset | | passes on the final netlist (Icarus) | `check-reset` |
| Request to directions | at most 5 cycles | 5 | bench `workload` |
| One prediction per cycle | 1 response per cycle | 1.0 | bench `burst` |
| Every request answered once | 1 response per request | 1.0 | bench `workload` |
| `resolve_ready` low with requests 3 in 4, a resolve every 5 | 0 cycles | 0, and 0 with the idle cycles in pairs | bench `workload` |
| Revision B by ECO | budgets of revision B | not started | |

The checks of the sign-off run on the routed revision A database
(`signoff run signoff/predictor.toml --record`, figures in
`runs/signoff.csv`):

| Check | Result |
|---|---|
| lock, design, bench, coverage, mutants | pass; one mutant survives (below) |
| gatesim | pass, every run on the synthesized and the final netlist from three random starts and from all ones |
| size, equiv, rtl, structure, crossings | pass |
| placement, macros, grid, routing, drc, lvs | pass |
| corners, parasitics, clocks, sdc, constrained, exceptions, goals | pass |
| power | pass, 98.1 mW |
| slack | **fail**: setup -28.9 ps at SS; listed in `signoff/pending` |
| electrical | **fail**: 3 pins at up to 321 ps against 320 ps of slew; listed |
| ir | **fail**: 4.01 % and 4.05 % against 2 %; listed |
| verdict | SIGNOFF FAIL; the run came before `signoff/pending` existed, and every failed item is now listed in it |

The run record is runs/signoff.rst. The die is 187.11 x 124.74 um and the
measured starting utilization over the core less the keep-out is 47.9 %.

Known weaknesses and open items:

* Setup misses by 28.9 ps on the routed block, on 11 endpoints. The worst
  path ends in a long wire with a slew of 171 ps, the next ones miss by
  10 ps or less, and all lie on the paths that placement repair covered
  (runs/placement-timing.rst). The post-route ECO stage that should mend
  them stops in repair on a routed database (runs/routing.rst), so it is
  not yet in the chain.
* Three pins exceed the 320 ps slew limit by up to 1 ps.
* Static IR drop is twice its limit. The workload draws 98.1 mW, about
  4.2 W/mm2, against the 1.6 W/mm2 at which the feed model was measured,
  so the mesh over the macro row or the bump pitch must change.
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
* The stage report of detailed routing times the block without wire
  parasitics; the final stage's report, on the extracted SPEF, is the one
  quoted.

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
lock,design,bench,coverage,mutants`. It takes about 20 minutes on 8
threads.

`make signoff` rebuilds every stage from a clean checkout to the GDS and
the hand-off views, runs the project's own checks and then the whole
sign-off, and records its figures in `runs/signoff.csv`. Its stages, the
own checks and the sign-off run have each been run from this tree, adding
up to about three hours on 8 threads, but the target has not yet been run
end to end as one command from a clean checkout.

| target | what it does |
|---|---|
| `make synth` | synthesis, `build/predictor/synth.v` |
| `make floorplan` | scan flop swap, floorplan and power grid |
| `make place` | placement with scan stitching and timing repair |
| `make cts` | clock tree with cloned clock gates, then repair |
| `make grt` | global routing and repair |
| `make route` | detailed routing, antenna check and fill |
| `make eco` | post-route repair on extracted parasitics (stops in repair on the routed database, so not yet in the chain) |
| `make final` | final database, DEF, netlist and SPEF |
| `make gds` | the GDS, streamed by KLayout |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make checks` | the own checks below, each also on a faulted input |
| `make image`, `make image-final` | pictures of the placed and routed block |
| `make early` | `signoff run --early` on the placed database |

The project's own checks cover what `signoff` does not measure:

| check | script | target |
|---|---|---|
| floorplan and scan targets (utilization, outline, keep-out, pins, macro row, chains, layers) | `scripts/check_floorplan.tcl` | `check-floorplan` |
| clock skew and insertion delay at every corner | `scripts/clock_skew.tcl` | `check-clock` |
| SLVT share of cells | `scripts/vt_share.tcl` | `check-vt` |
| cells disturbed by revision B | `scripts/disturbed.tcl` | `check-disturbed` |
| scan shift through every chain on the netlist | `scripts/scan_shift.tcl` | `check-scan` |
| four-state simulation after reset (Icarus) | `scripts/reset_xprop.tcl` | `check-reset` |

Each stage saves a database in `build/predictor` and is redone only when
the content of its inputs changes. Set `NUM_THREADS` to pin the thread
count; results repeat exactly only at a fixed count, and the recorded runs
use 8.
