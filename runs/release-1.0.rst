Release 1.0 sign-off runs (signoff-10-a, signoff-10-b)
======================================================

signoff-10-a
------------

signoff-10-a is ``make signoff NUM_THREADS=8``, one command, in a clean
checkout of commit f2f7a3e whose build folder held the stages of runs
route-10-b (revision A) and eco-b-10-b (revision B). Every stage's inputs
were unchanged, so make reused them by content hash and ran what it does
not hash: A's hand-off views (written again, now without the port driver,
review row U9), A's own checks, ``signoff run signoff/predictor.toml
--record``, then B's views, B's own checks and ``signoff run
signoff/predictor_b.toml --record``. It took 65 minutes, from 02:59 to
04:05, with an exit status of 2 from B's sign-off.

Revision A
----------

::

   read_views: corners    pass largest clock-to-output slow 620.4 ps, typical 444.0 ps, fast 344.7 ps
   read_views: PASS
   check-views: the faulted copy fails corners, lef and sdc
   PASS  electrical   13 of 13 items passed, 223 s
   PASS  drc          3 of 3 items passed, 929 s
   SIGNOFF PASS predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals route-10-b's: ``runs/signoff.csv`` kept each of A's
rows. Setup +14.8 ps, hold +5.4 ps at FF, worst slew 303.6 ps at FF, drop
1.26 % on VDD and 1.38 % on VSS at 98.2 mW.

Revision B
----------

::

   disturbed: share        pass 768 of 49321 instances added, resized or moved, 1.56 % against 4 %; 0 removed (0.00 %) not counted
   clock_skew: slow     late   skew      pass 46.9 ps
   clock_skew: slow     late   insertion pass 319.6 ps
   vt_share: PASS SLVT 0.00 % of 49433 cells, limit 25 %
   read_views: PASS
   FAIL  electrical   13 of 15 items passed, 207 s
        fail pending/slew/func/FF: nothing fails under the pending row predictor_b:electrical:slew/func/FF: remove the row
        fail pending/slew/shift/FF: nothing fails under the pending row predictor_b:electrical:slew/shift/FF: remove the row
   SIGNOFF FAIL predictor_b (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

B's slew passes on every pin (worst 293.3 ps at SS on the scan-out buffer
of chain 0, 289.6 ps at FF on a clock-gate SE pin of a split net), so the
two rows that listed eco-b-10-a's miss had nothing under them, and the
sign-off fails a row under which nothing fails. The rows were removed in
the next commit, which changes no stage input. Setup +10.9 ps, hold +4.9
ps at FF, drop 1.26 % on VDD and 1.38 % on VSS at 98.3 mW; frozen logic,
clock tree, outline and pins pass with 0 changes.

The check ``check-vt-b`` was added to ``make checks-b`` after this run; its
figure above is from ``scripts/vt_share.tcl`` run alone on B's final
database.

signoff-10-b, the release
-------------------------

signoff-10-b is ``make signoff NUM_THREADS=8``, one command, in a clean
checkout of commit 0458e70 (release 1.0, tagged ``v1.0``), with the same
build folder. No stage input had changed, so every stage was reused by
content hash again; the command ran the views, the own checks (with
``check-vt-b`` now among B's) and both sign-off runs in 68 minutes, from
04:08 to 05:17, with an exit status of 0::

   read_views: PASS
   check-views: the faulted copy fails corners, lef and sdc
   SIGNOFF PASS predictor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   disturbed: share        pass 768 of 49321 instances added, resized or moved, 1.56 % against 4 %; 0 removed (0.00 %) not counted
   vt_share: PASS SLVT 0.00 % of 49433 cells, limit 25 %
   read_views: PASS
   SIGNOFF PASS predictor_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the same figures as signoff-10-a, so ``runs/signoff.csv``
did not change.

Then ``signoff run --release`` ran on the same checkout and build, each
with its own ``--out``. The first two attempts, started beside the
``make signoff`` run, were stopped by the kernel's out-of-memory killer
after 20 minutes: three sign-off runs at about 11 GB each and their tools
exceeded the machine's 47 GB. They ran again with at most two sign-off
runs at once::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS predictor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS predictor_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs pass with nothing open: no row stands in
``signoff/pending``. Commit 0458e70 was then tagged ``v1.0``.
