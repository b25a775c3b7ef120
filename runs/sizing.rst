Sizing the weight tables
========================

The plan estimated about 50,000 placed cells at eight weight tables, and
allowed six to ten tables to be chosen from the first synthesis. The first
synthesis and placement came out well below that estimate, so ``TABLES``
was raised to ten, the largest size allowed.

Runs
----

Both runs use the project flow (``make place``) at SS with the 5 % derates,
32 ps of setup uncertainty and scan flops swapped in.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - TABLES
     - Synthesized cells
     - Flops
     - Placed cells
     - Cell area (um2)
     - Macros
   * - place-08-b (first full RTL)
     - 8
     - 38,736
     - 8,085
     - 42,334
     - 6,396
     - 11
   * - place-10-b (final)
     - 10
     - 43,333
     - 8,414
     - 45,547
     - 6,852
     - 13

Placed cells exclude taps, as the sign-off placement check counts them.
The synthesis log line was::

   synth: top predictor, parameters TABLES 8, target 850 ps
   synth: 38736 cells, 8085 flops, 30 clock gates, 11 macros

Choice
------

Each table adds a macro, a negating lane, its share of the pair adders and
forwarding, and seven bits of metadata in every pipeline stage and queue
entry. Ten tables were the only size that could bring the count near
50,000, and the measured difference is 3,213 placed cells for the two
added tables, about 1,600 each. Ten tables gave 45,547 cells, the nearest
to 50,000 of the allowed sizes. The metadata was laid out again so that ten tables
fit 160 bits (the chooser index is no longer stored), and gshare and the
chooser moved to the south band so that the macro row still fits within
90 % of the die width (157.96 um of 168.40 um allowed).

The gap to 50,000 is not closed by adding logic. The flop count is 8,414
against the plan's estimate of 9,600, mainly because the queue entries hold
only the 115 bits that training reads.
