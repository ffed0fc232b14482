==================================
Continuous integration, first pass
==================================

The continuous integration's script ran on a clean checkout of commit 0cfb6b8
with an empty home folder, two stages at a time, in 16 minutes. Every check
passed; the sign-off command's verdict is PARTIAL because each call runs only
some checks. The lock check has nothing to compare outside the development
tree and says so. Excerpts of the sign-off command's output::

    seam_tile  lock, design, bench, mutants
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        12 of 12 items passed, 203 s
            note: tested through a level above, as weser_tsc_tb.dut.u_tile0, ...
    PASS  mutants      2 of 2 items passed, 674 s
    figures: bench_row_cycles=512

    weser_tsc  lock, design, bench, mutants
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        13 of 13 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 945 s
    figures: bench_row_cycles=512

    seam_tile  early, on the placed DEF
    PASS  placement    2 of 2 items passed, 12 s
    PASS  exceptions   3 of 3 items passed, 139 s
    PASS  constrained  19 of 19 items passed, 140 s
    PASS  sdc          20 of 20 items passed, 140 s
    figures: timed_endpoints=23500 exceptions=4 excepted_endpoints=0

    weser_tsc  early, on the synthesized netlist
    PASS  exceptions   3 of 3 items passed, 74 s
    PASS  constrained  12 of 12 items passed, 74 s
            note: there is no Liberty yet for seam_tile (...), so its paths,
            unconstrained endpoints and unclocked registers were not judged
    PASS  sdc          21 of 21 items passed, 75 s
    figures: exceptions=14 excepted_endpoints=378 max_delays_ns=1

The mutant draws caught 26 of 30 over all modules and 18 of 20 in control
logic at the partition, and 28 of 30 and 19 of 20 at the top. The placed
partition's netlist was proved equal to the RTL (mode replace, registers free,
``scan_en`` held at 0), and its floorplan and scan check passed every item.

The top's early run in CI reads the synthesized netlist, so the partitions'
paths are not judged there. The same run on the placed top with the
partition's first views (``make early-weser_tsc-placed``, commit b4e9577)
passed lock, placement, sdc, constrained and exceptions with those paths in.
