Mutation check fails on the RTL as Yosys reads it
=================================================

The first run of the sign-off mutation check on the complete RTL stopped
before drawing any mutant, because the bench failed on the unmutated design
as Yosys reads it, while it passed on the RTL itself.

What the tool printed
---------------------

From ``signoff run signoff/predictor.toml --only lock,design,bench,coverage,mutants``::

   PASS  bench        16 of 16 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 52 s
   ERROR mutants      0 of 1 items passed, 161 s
           error run: with no mutant on, run test=workload of predictor_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL, after: mismatch in core:
           core cycle 653 (cycle 550 after the core reset release)

From the workload run on that netlist::

   signal response_taken expected ...0004 seen ...0000

Every run that trains the tables failed a few dozen cycles after the first
training. The burst run, which never trains, passed.

Diagnosis
---------

The RTL and the Yosys netlist were simulated side by side on the same
stimulus, comparing all 326 named registers of the netlist every cycle. The
first difference was the gshare byte written by the first training (0x95
in the RTL, 0x15 in the netlist), one cycle after the counter step.

The RTL stepped the selected 2-bit counter by a part-select write at a
variable base (``byte[2*select +: 2] = ...``). Yosys lowers that to a mask
and a select at a negative base, which is correct by the language standard,
since the in-range bits of a partly out-of-range select must be returned.
Verilator 5.046 returns the wrong bits for such a select, so the netlist
simulation cleared the counter whenever the select was not 0. A minimal
case of the construct alone reproduced it: correct in Icarus on both
readings and in Verilator on the RTL, wrong in Verilator on the netlist.

Fix
---

The two counter steps (gshare and chooser) place the stepped field by a
mask and a left shift instead. A Yosys SAT miter proved the old and new
blocks equal, and an exhaustive run over all 2,048 inputs found no
difference. The netlist then has no negative-base select.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - bench on the RTL
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - bench on the RTL as Yosys reads it
     - 1 of 12 runs pass
     - 12 of 12 runs pass
   * - sign-off mutants
     - error, no mutant drawn
     - pass, 4 survivors

Of the four survivors, three concerned trainings in consecutive cycles at
the weight limits. The saturation run then gained bursts of back-to-back
trainings at +127 and -127, which catch two of them; one remains and is
listed in the README. The fourth only holds an SRAM read enable high in
idle cycles, which changes nothing at the ports.
