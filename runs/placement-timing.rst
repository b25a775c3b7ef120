Timing at placement
===================

The target at placement is a setup WNS within 5 % of the period (at least
-54 ps) at SS, with scan flops swapped in and clock gates in. The first
placement of the complete RTL missed it by about 380 ps. The final run,
place-10-b, meets it at -2.9 ps.

First runs
----------

place-08-a and place-08-b reported::

   timing: 3_place setup WNS -437.6 ps, TNS -179144.8 ps at slow, hold WNS 5.2 ps at fast
   top -> top                                                         21     -437.6
   top -> u_ring                                                      28     -387.9
   u_datapath -> top                                                   3     -316.3

Two causes were found in the paths.

* Synthesis. Yosys's default ABC mapping relaxes every path up to the delay
  of the worst one, so adders and counters next to deep logic became ripple
  chains. A 32-bit counter alone mapped to 325 ps, and to 1,096 ps beside a
  deep path. A delay-oriented ABC script of the flow's own, run flat with a
  target of 850 ps, took the placed WNS of an earlier snapshot from -470 to
  -49 ps. Running ABC per module made the counters faster but the whole
  design slower (-516 ps against -439 ps), so synthesis stays flat.
* Constraints. ``scan_enable`` had an input delay in functional mode, which
  timed its buffer tree into every scan flop's SE pin as a functional path.
  It is static in that mode, so it is now bounded by a maximum delay of one
  core period, like the resets, with the hold check dropped.

With both, place-08-c reached -163.9 ps.

Repair at placement
-------------------

Before setup repair, place-10-b's paths were grouped by RTL unit:

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 38

   * - Start to end
     - Endpoints
     - Worst (ps)
     - Cause
   * - training_control to table_datapath
     - 51
     - -250
     - one weight-forward select flop drives about 70 loads through five
       buffers before the merge and add
   * - table_datapath to table_datapath
     - 15
     - -190
     - the request's landing-row compare is made in the read stage, ahead
       of the byte merge and the pair add
   * - training_control to core_registers
     - 19
     - -180
     - the training event enables a 32-bit counter increment in the same
       cycle
   * - table_datapath, weight_lane to slot_adder
     - 66
     - -129
     - forward compare, merge, then the pair-sum carry
   * - reset_synchronizer to table_datapath
     - 16
     - -99
     - one synchronized reset flop drives thousands of loads
   * - index_unit to index_unit
     - 5
     - -75
     - the 43-bit successor increment

Every port was given its own buffer, and placement gained a setup repair
(sizing, buffering and swaps to LVT; SLVT is not loaded) before detailed
placement::

   timing: 3_1_global_place setup WNS -250.0 ps, TNS -14335.0 ps at slow, hold WNS 6.6 ps at fast
   timing: 3_place setup WNS -2.9 ps, TNS -6.6 ps at slow, hold WNS 6.7 ps at fast
   cells: 3_place 45547 cells, 8414 flops, 30 clock gates, 8198 buffers and inverters, 3915 taps
   cells: 3_place threshold voltage RVT 98.8 %, LVT 1.2 %, SLVT 0.0 %
   density: 3_place 10 um bins, median 0.49, 90th percentile 0.55, maximum 0.61

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - place-08-a
     - place-10-b
   * - Setup WNS
     - -437.6 ps
     - -2.9 ps
   * - Setup TNS
     - -179,145 ps
     - -6.6 ps
   * - Hold WNS (FF)
     - +5.2 ps
     - +6.7 ps
   * - Placed cells
     - 42,085
     - 45,547
   * - LVT share
     - 0 %
     - 1.2 %

A trial global route of place-10-b used 21.1 % of M2 to M7 with no
overflow. Its remaining failing endpoints are THRESHOLD to one
``response_taken`` flop and three weight-forward paths.

Still open
----------

The repair hides RTL structure that the clock tree and routing will expose
again. The causes in the table above are RTL work for the next pass: make
the forwarding compares a cycle earlier and register them, replicate the
forward selects per lane, duplicate the core reset flop per unit, and
precompute the counter increments and the successor. Clocks are ideal and
parasitics are estimated, and the macros have typical-only views, so these
figures are estimates.
