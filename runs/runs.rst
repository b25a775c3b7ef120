Runs
====

Every figure is at SS (0.63 V, 100 C) with 5 % derates on cells and nets,
10 % on the macros' typical-only views and 32 ps of setup uncertainty, on
parasitics estimated from placement; hold is at FF with 8 ps. No run has
reached global routing yet, so overflow and DRC counts are not available.
The macros have typical-only timing views, so every timing figure is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 9 11 9 9 9 10 11

   * - Run
     - TABLES
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - place-08-a
     - 8
     - placement
     - -437.6
     - -179,145
     - +5.2
     - not run
     - not run
     - 42,085
     - 6,360
   * - place-08-b
     - 8
     - placement
     - -432.8
     - -276,408
     - +13.5
     - not run
     - not run
     - 42,334
     - 6,396
   * - place-08-c
     - 8
     - placement
     - -163.9
     - -21,338
     - +9.2
     - not run
     - not run
     - 42,523
     - 6,513
   * - place-08-d
     - 8
     - placement
     - -6.5
     - -25
     - +0.2
     - not run
     - not run
     - 41,525
     - 6,389
   * - place-08-e
     - 8
     - placement
     - -10.8
     - -51
     - +5.7
     - not run
     - not run
     - 41,940
     - 6,407
   * - place-10-a
     - 10
     - placement
     - -5.7
     - -11
     - +8.6
     - not run
     - not run
     - 45,662
     - 6,861
   * - place-10-b
     - 10
     - placement
     - -2.9
     - -6.6
     - +6.7
     - not run
     - not run
     - 45,547
     - 6,852

Runs place-08-a and place-08-b were on the first complete RTL, place-08-e
on the RTL with trainings issued back to back, and the place-10 runs on the
final RTL. place-10-b is the run that the README quotes; its die is
187.11 x 124.74 um.

Records
-------

* sizing.rst: the cell count and the choice of ten tables.
* placement-timing.rst: from -438 ps to -2.9 ps at placement.
* mutants-netlist-reading.rst: the bench failing on the netlist as Yosys
  reads it, and the RTL change that cured it.
