======================
Release run at da0df12
======================

``make -k -j2 signoff SIGNOFF_CORES=7`` ran in a fresh clone beside the
project's locked limits, with an empty build folder. The clone was made at
commit ed2b876, which held the partitions' rows of runs/signoff.csv from their
whole runs in the working build, and it was moved on to commit da0df12 while
the partitions' sign-off ran and before any stage of the top began. Commit
da0df12 adds only the tops' rows of that table. Every stage that the run made
therefore read the content of da0df12. The run built both levels and A1 of
both from the RTL to GDS, and its partition, top and A1 partition DEFs equal
those of the working build byte for byte. It ended after 8,813 s (2 h 27 min)
with exit code 2, for the two top runs. No other run shared the machine until
the top's sign-off began, and from then on the checks of the mend below did.
The top's DRC took 4,831 s on 7 jobs, against 8,139 s in the release run of
release 1.0.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - configuration
     - verdict
     - not passed
   * - seam_tile
     - SIGNOFF PASS
     - none, 29 checks passed
   * - seam_tile_a1
     - SIGNOFF PASS
     - none, 30 checks passed (the frozen check among them)
   * - weser_tsc
     - SIGNOFF FAIL
     - gatesim, 12 of 24 items; 30 checks passed (the level check among
       them)
   * - weser_tsc_a1
     - not judged
     - the run was stopped 5 minutes after it began, to leave the machine
       to the checks of the mend below

::

    SIGNOFF PASS seam_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS seam_tile_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL weser_tsc (not signed off): 30 passed; failed: gatesim; not applicable: frozen, antenna, faults

The top's gatesim failed on the final netlist from two of its four start
states, in every run, at the same check of tile 4::

    FAIL  gatesim      12 of 24 items passed, 1764 s
            fail final/test=workload: fails from seed2, seed3: %Error: tile_output.sv:684: Assertion failed in weser_tsc_tb.dut.u_u_tile4.u_tile_output: 'assert' failed.

The check is the go handshake (``go |-> ready``), and it fired at 3 ns, before
the first reset had reached the tile. Each RTL check armed at the first clock
edge with its reset low. From these random start states tile 4's reset
register came up low and then took a high value from the top's reset pipeline,
so the check armed on a reset that never was, while the sequencer's random go
met a tile that was not ready. The checks now arm once their reset has been low
for 8 cycles (commit 4c1bcb9). A real reset holds a tile's reset low for at
least the 20 cycles of its minimum length, while the random start values of
the reset path can hold it low only for fewer cycles than the path has stages
(6 on the way to a tile) before a high value. Both synthesized netlists are unchanged by the mend, byte for byte, so
every layout of this run stands. On the mended RTL, the top's gatesim check
alone passes, 24 of 24 items from every start state, and CI's checks of both
levels pass (see below).

Figures
=======

The partitions' figures equal those of their whole runs in the working build,
from which runs/signoff.csv was written. The top's figures come from this
run's checks where they ended, and from the figure checks of the working build
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (sign-off)
     - seam_tile
     - seam_tile_a1
     - weser_tsc
   * - setup slack, func, SS
     - +60.5 ps
     - +60.5 ps
     - +27.8 ps
   * - hold slack, FF
     - +7.2 ps
     - +6.9 ps
     - +3.1 ps
   * - port registers from their mean
     - 9.7 ps
     - 9.7 ps
     - 37.5 ps
   * - setup slack, shift, SS
     -
     -
     - +536.4 ps
   * - static drop, VDD and VSS
     - 0.40%, 0.44%
     - 0.40%, 0.44%
     - 1.09%, 1.40%
   * - power
     - 72.85 mW
     - 72.85 mW
     - 596.09 mW
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - DRC and router violations
     - 0 and 0 (41 of 204 windows)
     - 0 and 0 (41 of 204 windows)
     - 0 and 0 (658 of 3,290 windows)

Each partition's mutant figure counts its partition bench. By the top's
testbench alone it is 25 of 30 (83.3%), one under the bar, as the runs' notes
say. The four survivors are the reset value of the output side's pending
commit, bit 3 of the tracker's held host offset, the row store's accepted flag
of bank 1 set at reset and its guard bank reset to 2, all described in
*Weser-TSC verification*, section Mutants.

Project checks
==============

Every project check of ``make signoff`` passed, and every bad-input twin
failed as it must:

.. code-block:: text

    scan shift: all 8 chains passed in 1508 cycles
    scan shift: all 9 chains passed in 12772 cycles
    reset check: every control output known for 400 cycles after reset
    flat func slow setup: wns 25.4 ps, tns 0.0 ps
    flat func fast hold: wns 9.0 ps, tns 0.0 ps
    flat shift fast hold: wns 9.0 ps, tns 0.0 ps
    ok: seam_tile slow clk: skew between registers on a path 24.9 ps, at most 30 ps
    ok: weser_tsc alone slow clk: skew between registers on a path 46.0 ps, at most 50 ps
    ok: weser_tsc alone fast clk: skew between registers on a path 40.8 ps, at most 50 ps
    ok: spares of seam_tile take 52.0 um2 of 4470.6 um2 of standard cells, 1.16%, at most 3.0% (fill, decap and taps left out)
    ok: spares of weser_tsc take 108.7 um2 of 3875.8 um2 of standard cells, 2.80%, at most 3.0% (fill, decap and taps left out)
    ok: seam_tile: 1796 of 28967 cells SLVT, 6.2%, at most 25.0%
    ok: weser_tsc: 1123 of 24954 cells SLVT, 4.5%, at most 25.0%
    ok: drop: VDD 0.58% (4.1 mV) at u_tile7 (604.7730, 373.4970), at most 2.0%
    ok: drop: VSS 0.64% (4.5 mV) at u_tile5 (219.8610, 202.5270), at most 2.0%
    ok: the A1 top's DEF is the A0 top's, byte for byte
    xor: 17 layers compared, none differs
    xor: 18 layers compared, none differs

The A1 partition's proof against the patched RTL gave EQUIVALENT with exit
code 0. The ECO took 19 spare gates and a flop for each rounding lane and 9
gates and 2 flops for the tracker, and left 261 gates and 40 flops of the 352
spare cells, as on the layouts of release 1.0.

Not run
=======

The A1 top's whole run, a whole sign-off run of either top on commit 4c1bcb9,
and a ``--release`` run of the sign-off command. On commit 4c1bcb9, whole runs
of both partitions in the working build gave SIGNOFF PASS (29 and 30 checks
passed, the record check among them). The run built both hand-off
folders, but with the top not signed off they are not for release.
