===================================
First release run and its two fixes
===================================

``make -k -j2 signoff SIGNOFF_CORES=6`` ran in a fresh clone of commit
b916ca1, beside the project's locked limits, with an empty build folder. It
built both levels and A1 of both from the RTL to GDS, ran the sign-off command
on all four configurations and every project check with its bad-input twin,
and built both hand-off folders. It ended after 18,176 s (5 h 3 min) with exit
code 2, because the A1 top's sign-off run failed. Other runs shared the
machine for most of that time.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - configuration
     - verdict
     - not passed
   * - seam_tile
     - SIGNOFF OPEN
     - mutants, 25 of 30 (bar 26), listed
   * - seam_tile_a1
     - SIGNOFF OPEN
     - mutants, 25 of 30, listed
   * - weser_tsc
     - SIGNOFF OPEN
     - levels, because the partition's run is open
   * - weser_tsc_a1
     - SIGNOFF FAIL
     - ir (failed); frozen ('tool:' row) and levels (open)

The figures of the three open runs equal those of the whole runs on the same
layouts (run record *Whole sign-off runs and a clean rebuild*): setup +67.8 ps
and hold +8.6 ps at the partition, +60.0 ps and +5.0 ps at the top, drop
0.44% and 1.23%, power 72.75 mW and 594.56 mW, DRC clean at both levels (the
top's 658 windows in 10,778 s), and the record check passed in each run. Lock
passed, because the clone stood beside the locked limits.

Every project check of ``make signoff`` passed, and every bad-input twin
failed as it must: scan shift of 8 and 9 chains, the reset check, flat timing
(setup +40.0 ps at SS, hold +1.6 ps at FF), clock trees, spares (44 and 92
clusters), targets, the drop with the partitions' current along their pins,
the A1 proof, the layer XOR at both levels (17 and 18 layers, none differs)
and the A1 top's DEF compare. The hand-off folders hold, for A0 and A1 of
both levels, the GDS, LEF, Liberty at SS, TT and FF, the netlist, the SPEF
and the SDC of both modes, with their checksums.

A1 top: drop from the A1 partition's views
==========================================

The A1 top failed the drop check::

    FAIL  ir           0 of 2 items passed, 2722 s
            fail drop/VDD: 3.856 % (at most 2), 27 mV at u_tile1 (219.834, 373.497)
            fail drop/VSS: 3.7096 % (at most 2), 26 mV at u_tile7 (604.746, 373.113)
    SIGNOFF FAIL weser_tsc_a1 (not signed off): 29 passed; failed: ir; open: frozen, levels; not applicable: antenna, faults

These are the figures that the first pass read at the partitions, before the
partition's LEF gave its supply straps as the pieces on which the top's M7
straps land (run record *Top supply drop*). The Makefile wrote the
A1 partition's views with a copy of the A0 rule that did not pass the top's
strap pitch and width, so the A1 LEF kept whole straps (658 rectangles,
against 1,198 in A0's). The A1 top had not had a whole run before, so this
was not seen. One rule now writes the views of both revisions (commit
c4ecae3), and the A1 views cut their supply pins into 600 pieces as A0's do.
The A1 top was then checked again with ``--only ir``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - A1 top, sign-off drop
     - release run (b916ca1)
     - after the fix (c4ecae3)
   * - VDD
     - 3.86%
     - 1.03%
   * - VSS
     - 3.71%
     - 1.23%

The drop check alone on the A1 top, with the new A1 views, in 1,923 s::

    PASS  ir           2 of 2 items passed, 1923 s
    SIGNOFF PARTIAL weser_tsc_a1 (not signed off): 1 passed; not run: ...

Making the A1 views again also rebuilt the A0 top in the working build. Its
DEF came out equal byte for byte to the release run's.

Partition mutants: a bench at the partition's pins
==================================================

Four of the partition's five surviving mutants change no output of the
partition from reset (*Weser-TSC verification*, section Mutants). A check
with the configuration's ``patience`` at 10 left the sign-off command's
proofs of them at the same limits (20 s and 13 s of CPU) and the same 25 of
30. The fifth, the test enable of the column transmit's clock gate held high,
changes ``col_tx_data`` while ``col_tx_valid`` is 0, at the partition's pins
but at no port of the top. *Weser-TSC interface* now states that the transmit
data holds between words, and a partition bench checks it at the partition's
pins as an extra bench of the partition and of A1 (commit 33748f2). It catches
that mutant, so both partitions reach 26 of 30. The sign-off command counts an
extra bench for coverage and mutants, but not at a release, where the figure
stays 25 of 30.

``signoff run signoff/seam_tile.toml -j 4`` at commit 33748f2, on the same
layout::

    PASS  mutants      2 of 2 items passed, 6689 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS seam_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 6,711 s on 4 jobs beside the release run and the continuous
integration. Every figure equals the release run's. It is the partition's
first SIGNOFF PASS.

Not run
=======

A release run at the head, the A1 partition's whole run with the partition
bench, and whole runs of both tops with a passing partition run. The top's
level check reads the partition's whole run, so ``weser_tsc`` can pass only
in a run after a partition run that passes.
