=======================
Top routing, first pass
=======================

``make route-weser_tsc`` took the top from its netlist through placement on
the routed partition's views, the clock trees, repair, global and detailed
routing on M2 to M7 and a timing ECO to the final database, with the
partition's GDS merged (flow of commit 39a7006). Each run from the netlist to
the merged GDS takes about 17 minutes on 8 threads. Fifteen runs led there,
and each change below fixed a fault that a run showed.

.. list-table::
   :header-rows: 1

   * - fault seen
     - fix
   * - The router found no access point for 354 pins of the three mirrored
       partitions (DRT-0073). The partition is 161.19 um tall, no whole
       number of M4 pitches, so mirrored on the 2.16 um grid its west-edge
       M4 pins lay between tracks.
     - The west row stands 1.89 um above the grid, the row offset that puts
       the mirrored pins on the tracks.
   * - Global routing overflowed (GRT-0116, congestion total 9,484): 570
       nets crossed the channel between the rows at x = 240 um. The
       mirrored partitions face their outputs into that channel.
     - The west row's first output stage stands south of each partition,
       under its pins, and each lane crosses the partition on M7, the one
       layer that the partitions leave free: congestion total 1,190, routed.
   * - Repair on the global routes inserted 10,779 buffers in 9,560 nets,
       most of them nets that cross a partition, for edge rates that no
       limit asks for, and global routing then failed (GRT-0232).
     - The hook after global routing repairs setup and hold only.
   * - Sign-off read 26 pins over the slew limit (up to 0.95 ns), behind
       hold buffers on long wires, and hold misses of up to 3.7 ps.
     - Slew and load are repaired after the hold repair that follows the
       tree, and an ECO after detailed routing repairs hold with the chains
       shifting, then setup and hold in the functional mode. With slew and
       load repair inside the ECO as well, it buffered 1,119 nets and the
       router's violations rose from 18 to 223, so that repair stays out of
       the ECO.
   * - The strip between tile 6 and the notch overflowed at its south end in
       four runs (congestion totals 2,322 to 4,775, up to 229% of capacity).
       About 40 ``lower_`` pins stood beside tile 6, and 330 cells of the
       lower merge's read mux, which carry no module name, sat in the strip.
     - The ``lower_`` pins span the notch's vertical edge south of the west
       row only (104 um), and the fan-in logic of the lower merge's
       registers joins the merge's region: congestion total 895, the
       tightest spot (110%) in the channel between the rows.
   * - Sign-off's shift mode timed ``reg_rst_n`` through the synchronizers'
       test bypass against ``clk``: removal and hold misses of up to 247 ps.
     - The shift constraints leave the resets' hold and removal untimed, as
       they stand still while the chains shift. A first fix that also bounded
       their setup to one core period cut the paths to the reset pipelines
       by 3.1 ns and was replaced.

   * - The spare check found 7 squares of 40 um with logic and no cluster
       near, in the channels and in the strip beside tile 6.
     - Clusters stand along every channel between two partitions and along
       the strip from one pitch above its south end (100 clusters, 2.90%).
   * - The ECO's repairs used HB hold cells, which the scan chain check could
       not follow, and 42 hold buffers stood outside the placement regions
       that had taken them in.
     - The ECO sets the flow's dont-use list and drops the regions first.
   * - Sign-off's drop analysis read 3.9% at the top's cells and 9.9% at the
       partitions, with M7 straps 40 um apart.
     - M7 straps every 10.8 um for each rail (3.80% at the partitions' terminals and 1.9% at the top's cells, still a miss).
   * - The input slices of tiles 4 to 6 are clocked up to 95 ps after the
       mean of the port registers at the slow corner, over sign-off's 50 ps.
     - Feeding the slices' clock gates from one stage higher in the tree left
       the input paths into slice 6 up to 12.7 ps short at global route, so
       it was taken back. Open.

Results of the last run, from the flow's reports at each stage and from the
sign-off command on the final layout:

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - detailed placement
     - +83.7
     - +17.5
     - +240.7
     - +3.7
   * - clock tree and repair
     - +0.8
     - +16.0
     - +245.7
     - +10.0
   * - global route and repair (congestion total 399, tightest spot 107%)
     - +0.2
     - +24.9
     - +217.2
     - +10.1
   * - routed, ECO, extracted
     - +0.6
     - +24.6
     - +239.1
     - +10.4
   * - sign-off, both modes
     - +18.2
     - 
     - 
     - +10.0

Flat timing of the final netlists, with the partition's parasitics under all
eight copies, reads +6.9 ps setup and +23.4 ps hold at the slow corner and
+244.7 ps setup and +8.1 ps hold at the fast corner in the functional mode,
and +501.8 ps setup and +8.1 ps hold in shift.

The tree reaches the top's own registers about 490 to 600 ps after the clock
pin at the slow corner, and the partitions' registers within the same
window through the insertion delay in their views. The skew between the
top's own registers on a path is 103.4 ps at the slow corner, over the
tree's bound of 30 ps, although the tree builder reported the bound as met.
The hold repair after the tree inserted about 5,400 hold buffers, mostly on
scan paths between registers whose clocks differ by that skew. Both stand as
misses.

Not run on the final layout: the top's DRC, which takes about 3.5 hours on
this machine. A first whole run on an earlier layout of this pass had
finished about 100 of its 658 windows when it was stopped for the layout
that followed. The whole run on this layout, DRC included, is in the
record *Top sign-off, drop and port clock skew*.
