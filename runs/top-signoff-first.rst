======================================
Top sign-off, drop and port clock skew
======================================

The sign-off command ran every check, DRC included, on the routed top of the
39a7006 flow (the layout that ``make route-weser_tsc`` builds at commit
6f0021d as well, since no layout script changed in between), with 12 jobs and
``--record``. The run took 79 minutes, most of it in DRC. Every
check passed but four, and each of those stands in signoff/pending:

::

    OPEN  equiv        5 of 6 items passed
    OPEN  rtl          5 of 6 items passed
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.095199 ns (at most 0.05),
            u_slice6.main_beat[20]$_DFF_P_/CLK at 0.6388, mean 0.5436
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7957 % (at most 2), 26.6 mV at u_tile2
            fail drop/VSS: 3.7767 % (at most 2), 26.4 mV at u_tile7
    PASS  drc          3 of 3 items passed
            note: the deck ran on 658 of the die's 3290 windows
            note: 198071 markers lie in 15 rules that stock blocks break
            too, and are not judged
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row
            weser_tsc:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL weser_tsc (not signed off): 26 passed; failed: record;
    open: equiv, rtl, ir, clocks

The record item failed only on its own pending row, which had said that no
whole run was recorded; the row is removed and the figures are committed.
DRC, LVS, routing, placement, slack at every corner in both modes (+18.2 ps
setup at SS, +10.0 ps hold at FF), slew and load, crossings, the testbench,
coverage, mutants and gate-level simulation passed. The two equivalence items
are the partitions' 64 stitched scan inputs, which the command's table of
inserted scan can't name; they were tried again with the command at 1.6d and
gave the same error.

Clean checkout
==============

``make -k -j2 signoff`` then ran on a clean checkout of commit bc733aa with
``SIGNOFF_CORES=10``, from synthesis to both sign-off runs and every project
check, in 2 hours 22 minutes. Both layouts came out as before (27,541 top
cells, the same slack, drop and skew figures), ``seam_tile`` ended in SIGNOFF
PASS with its recorded figures matched, and ``weser_tsc`` in SIGNOFF OPEN
(26 passed, the record among them; open: equiv, rtl, ir, clocks). make
stopped with an error at one target alone, the top's own register skew
(103.4 ps at SS, over the tree's 30 ps bound), which signoff/pending lists.
In that run the mutant check's proof of one control mutant of the top (number
94) did not finish, so it counted as a survivor where the first run had set
it aside by rule; the check passed in both.

Drop at the partitions
======================

The drop check read 3.80% on VDD and 3.78% on VSS, each at a partition, over
the top's 2.0%. Its analysis joins a partition's whole 72.6 mW to one node
that is tied to the centre of each of the partition's 30 supply pins, and
those pins are M6 straps across the whole 115 um width. The current therefore
enters the top's grid along the partition's centre line and flows through the
one or two M7 straps there. The partition draws it over its whole area.

The same analysis was repeated outside the command on the final layout, with
the partitions' current alone, the kit's resistances and the same feed
points:

.. list-table::
   :header-rows: 1

   * - case
     - worst drop (VDD)
   * - as sign-off: pins whole, M7 straps 0.544 um every 10.8 um
     - 3.79%
   * - M7 straps widened to 1.632 um on the same vias
     - 2.75%
   * - grid rebuilt with M7 straps 2.16 um every 10.8 um
     - 2.72%
   * - grid rebuilt with M7 straps 1.08 um every 5.4 um
     - 2.29%
   * - grid rebuilt with M7 straps 3.24 um every 10.8 um
     - 2.26%
   * - pins cut into 10.8 um pieces, M7 straps as built
     - 0.70% (VSS 0.70%)

Wider M7 straps do not reach 2.0%, because most of the drop lies in the
partition's own M6 pins between the centre line and the M7 straps. Cutting the
pins, with the same metal, takes it to 0.70%. The grid is kept as it is, the
sign-off item is listed as a fault of the command's model (a 'tool:' row), and
``make check-drop-weser_tsc`` stands in for it. That check cuts the pins into
pieces one strap pitch long, gives each copy the power of the partition's own
recorded run, and fails above the limit; at four times that power it fails
with 2.80%, as its bad-input twin shows.

The top's own cells read at most 1.89% on VDD and 2.00% (14.0 mV) on VSS in
the sign-off analysis, the worst of them on the partitions' centre lines. With
the pins cut and the top's cells at the per-cell power of the same sign-off
run, they read 1.34% on VDD and 1.85% on VSS. That case used the sign-off
run's per-cell figures and is a diagnosis only: the project's check leaves the
top's cells to the sign-off analysis.

Port clock skew
===============

The clock check failed on the spread of the port registers' clocks: 95.2 ps
from their mean at SS, against 50 ps. The late registers are those of the
input slice of tile 6, behind its two clock gates. The slice's 71 registers
stand beside their pins along 91 um of the north edge, with both gates at the
west end, and the tree builder feeds each gated branch from a leaf net and
then needs three buffer levels behind the gate. Slices 4 and 5 are within
about 20 ps.

The same fault costs hold buffers. On the final layout the path from
``tile6_tdata[31]`` into the slice passes 18 hold buffers and still has
124.3 ps of hold slack at FF, and it meets setup at SS by 0.6 ps.

Six attempts were made, and none was kept:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - feed the slices' gates from one tree level higher (earlier pass)
     - slice 6's inputs 12.7 ps short of setup at global route
   * - even out the routed tree with the router's tree repair (earlier pass)
     - no change in the port skew
   * - place each clock gate at the centre of its registers before the tree
     - slice 6 within 24 ps, but slice 5 up to 146 ps late (placement
       estimate)
   * - feed late gates from higher tree levels after the tree, up to three
       levels
     - slice 6 from 94 ps to about 20 ps late, but setup at global route
       -44.5 ps on 8 paths from the register bus into the partitions,
       against +0.2 ps without the change at the same thread count
   * - as above, through a new buffer beside the upper net's driver
     - slice 6 later with each round (94 ps, then 107 ps); stopped
   * - a tree skew bound of 62 ps in place of 30 ps, the limit that the tree
       builder's own message (CTS-0911) said would leave it room
     - tree skew 119.7 ps in place of 158.3 ps, but slice 6 still up to
       80 ps late (placement estimate)

The last four started from the placed top of the same flow. The port skew stays listed in signoff/pending
with its figures.

Figures of the run
==================

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +18.2 ps
   * - hold slack, FF
     - +10.0 ps
   * - port registers' clock skew (SS, TT, FF)
     - 95.2, 72.1, 59.0 ps against 50 ps
   * - drop, sign-off (VDD, VSS)
     - 3.80%, 3.78% against 2.0%
   * - drop with the partitions' current along their pins
     - 0.70%, 0.70% (``make check-drop-weser_tsc``)
   * - DRC
     - clean on 658 windows
   * - power at the workload (TT)
     - 591.3 mW, of which 580.7 mW in the eight partitions
   * - wire length, vias
     - 574,660 um, 299,824

Not run here: the routed top's views are built by ``make views-weser_tsc``
from the same layout and were not compared with anything.
