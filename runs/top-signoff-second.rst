==========================
Top sign-off, second pass
==========================

Both levels were rebuilt with ``make`` at commit 3c4c839, on the RTL with the
full-scale flags, the bridge's reset stages and the partitions' scan chains
(commit 26bd986), with the top's clock trunk, its balance on extracted wires,
the last timing pass of the ECO, the denser M5 straps and the partition's
supply pins in pieces. The sign-off command then ran its timing, layout and
logic groups on the top and its timing, drop and routing checks on the
partition, each with its own out folder. DRC, LVS and the function checks
were not run on these layouts, so this is not a whole run.

Sign-off
========

Every check that ran passed at both levels. The goals check reported only
that ``bench_row_cycles`` needs the bench, which these runs left out::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=9880 die_area_um2=3.235e+05 core_area_um2=3.21e+05 cell_area_um2=3816.8
      wire_length_um=5.6454e+05 power_mw=12.873 period_ns=1 setup_slack_ns=0.026268 hold_slack_ns=0.004505

Its report gives the port registers' spread as port_skew_ns = 0.0324 and the
worst drop as ir_drop_pct = 1.349.

The equivalence and RTL checks now prove the partitions' 64 scan inputs,
which the top's RTL connects, so their two 'tool:' rows are gone. The drop at
the top is 1.35%, against 3.80% in the first pass.

Project checks
==============

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - result
     - cause
   * - flat timing
     - hold -5.2 ps (SS), -4.1 ps (FF), ``u_lower_merge.out_data[7]`` to
       ``lower_tdata[7]`` and the like
     - Flat, the clock's mean arrival takes in the partitions' registers,
       which the trunk balances at the midpoint of their views' insertion
       (159 ps). They arrive later, so the output ports' hold reference moves
       later. The top alone passes these paths.
   * - the top's clock tree
     - 53.5 ps (SS) and 51.4 ps (FF) between registers on a path, over 50 ps
     - The balance times the taps at SS only, and the worst pairs lie between
       the column link stages and the sequencer, and between the output paths
       and the lower merge.
   * - the top's spares
     - 2.88% of cell area; 6 of 116 squares with logic lack a cluster
     - The partitions grew 2 um with the full-scale flags, the strips by
       tiles 6 and 7 narrowed, and 93 clusters found a free row where 100 did.
   * - the partition's clock tree
     - 30.1 ps at SS, over 30 ps
     - The tree builder's own bound, missed by 0.1 ps on the rebuilt
       partition.
   * - drop with the partitions' current along their pins
     - 0.59% VDD, 0.64% VSS: pass
     -
   * - scan shift, reset check, SLVT, outline
     - pass
     -

In the first pass of this session the top's spares took 4.38% of its cell
area. The balance hook had cleared dont_touch on every instance, and repair
then gave each spare input a tie cell of its own (1,395 more). The hook now
releases only the tree's cells (commit 4578eac), and the share is 2.88%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first pass (ccf6f93)
     - this pass (3c4c839)
   * - setup, func, SS
     - +18.2 ps
     - +26.3 ps
   * - hold, FF
     - +10.0 ps
     - +4.5 ps
   * - port registers from their mean, SS
     - 95.2 ps
     - 32.4 ps
   * - drop at the partitions (sign-off)
     - 3.80% VDD, 3.78% VSS
     - 1.35% at worst
   * - top cells, hold buffers
     - 27,541, about 6,300
     - 24,385, 6,714
   * - top's own register skew, SS
     - 103.4 ps
     - 53.5 ps

Not run on these layouts: DRC, LVS, the bench, coverage, mutants and gate
simulation in the sign-off command, the partition's whole run, and the record
check. The partition's whole run on the new RTL is needed before the top's
levels check can pass.
