==========================
Both levels, third pass
==========================

Both levels were rebuilt with ``make`` on the RTL of commit 26bd986, the
partition at commit d417566 and the top at commit b82556a, to close the
project checks that the second pass left open: the partition's clock tree
(30.1 ps), the top's own register skew (53.5 ps at SS, 51.4 ps at FF), flat
hold on the merges' output ports and the spread of the top's spare clusters.
The respin A1 was built again on the new partition. The whole layout of each
level takes about five minutes on eight threads.

Partition
=========

**Clock tree.** The tree builder reported its tree balanced well inside the
bound, and routing then spread it::

    [WARNING CTS-0912] The tree of clk has a skew of 16.3 ps, and routing may add 17.0 ps. That passes -max_skew.
    FAIL: seam_tile slow clk: skew between registers on a path 30.9 ps, over 30 ps

A tighter bound (25 ps, commit 31c429f) left the routed tree at 30.9 ps. The
tree's wire estimate takes M5, and the router was free to take any layer for
the clock. With the clock routed on M5 and M6 (``CLOCK_ROUTING_LAYERS``,
commit d417566) the routed tree keeps 25.5 ps at SS and 18.0 ps at FF.

**Respin hooks.** The floorplan's dead-logic removal dropped the low sum's
registers of bits 7:0, which A0 does not read (72 instances removed, 20 now).
They are kept from the floorplan on (``KEEP_CELLS``). The scan swap
releases them, because a dont_touch instance can be neither replaced nor
stitched::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance u_interpolator.sum_low\[0\]\[0\]$_DFFE_PP_
    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance u_interpolator.sum_low\[0\]\[9\]$_DFFE_PP_

**Spare check.** Repair now drives five spare flops' scan enable through a
CKINVDCx16 pair, which the spare check did not trace as an inverter. It now
takes clock inverters and buffers too, and passes (44 spare flops on the 8
chains, on clock leaves and on scan_en).

Respin A1
=========

With the kept registers, the ECO takes the low sum's zero flag from their D
nets instead of rebuilding it from the products.

.. list-table::
   :header-rows: 1

   * - change
     - spare gates, second pass
     - spare gates, this pass
   * - rounding, lane 0
     - 51 and a flop
     - 19 and a flop
   * - rounding, lane 1
     - 48 and a flop
     - 19 and a flop
   * - tracker
     - 9 and 2 flops
     - 9 and 2 flops
   * - left
     - 200 gates, 40 flops
     - 261 gates, 40 flops

The A1 partition meets setup by +62.1 ps at SS and hold by +9.1 ps at FF in
the flow's report on the extracted layout, the same as A0.

The direct proof of its netlist against the patched RTL had ended
inconclusive ("no relation between the registers was found"). The A1
synthesis ladder, which guides the proof, names an instance for each
register, and the four new registers live in spare flops of other names
(``spare_13_flop`` for ``u_interpolator.truncate[0]`` and so on), so four of
its lines pointed at nothing. The recipe now rewrites those lines from the
ECO log (``flow/seam_tile/eco_a1_registers.tsv``), and the proof ends
EQUIVALENT (exit 0) in about 25 s. Nothing in the ladder is believed by the
proof. With two lanes' flops swapped in the ladder it ends inconclusive, and
with a spare gate's hold and advance inputs swapped it ends NOT-EQUIVALENT.

Top
===

**Clock balance.** The balance had timed its taps at SS only, with each
partition counted at the midpoint of its view's earliest and latest clock
paths. Each partition's view now carries its registers' mean clock arrival
and count beside it (173.5 ps at SS and 107.1 ps at FF for 5,687 registers),
and the balance sums both corners. With equal weights the fast corner came
within bounds and the slow one did not, because the partitions' trees and the
top's BUFx4 delay chains scale differently between the corners. Weighing the
fast corner half brought both under 50 ps. The top's leaves are built to
20 ps.

.. list-table::
   :header-rows: 1

   * - balance
     - skew on a path, SS
     - skew on a path, FF
   * - SS only, midpoint insertion (second pass)
     - 53.5 ps
     - 51.4 ps
   * - SS + FF, mean insertion
     - 52.2 ps
     - 40.1 ps
   * - SS + FF / 2, mean insertion (kept)
     - 49.8 ps
     - 48.5 ps

**Flat hold at the output ports.** Flat timing read the upper merge's outputs
3.5 ps short in shift at FF, where the top alone read +9.2 ps::

    Startpoint: u_upper_merge.out_data[93]$_DFF_P_
    Endpoint: upper_tdata[93] (output port clocked by clk)
       0.3  383.5 ^ u_upper_merge.out_data[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       2.5  437.5 ^ u_tile3/u_seam_tracker.band_gain[26][6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
             -3.5   slack (VIOLATED)

Flat, the ports' reference register lies in a partition, whose registers'
mean arrival comes 12.5 ps after the top's own at FF. The ECO's last pass,
which times both corners in one session, read the same ends over 30 ps. It
now pads paths to output ports ahead of the port's buffer to 40 ps in its own
view (326 ends in the first round). A version that computed the flat
reference's shift inside the ECO's session got -13.3 ps there, against
+12.5 ps measured on the routed top alone, and was dropped unexplained.

**Spares.** Clusters now stand across the 9.4 um strip beside tile 6 and
along the strip between the notch and tiles 3 and 7, and the top's pitch is
44 um. At 40 um the spread passed and the share was 3.03%.

Figures
=======

.. list-table::
   :header-rows: 1

   * - check
     - second pass (3c4c839)
     - this pass (b82556a)
   * - partition's tree, skew on a path, SS / FF
     - 30.1 / 20.0 ps
     - 25.5 / 18.0 ps
   * - top's registers, skew on a path, SS / FF
     - 53.5 / 51.4 ps
     - 49.8 / 48.5 ps
   * - flat hold, func / shift, FF
     - -4.1 / -4.5 ps
     - +1.6 / +1.7 ps
   * - flat setup, func, SS
     - not kept
     - +40.0 ps
   * - top's spares, share and squares without a cluster near
     - 2.88%, 6
     - 2.80%, 0
   * - top's cells, hold buffers
     - 24,385, 6,714
     - 24,510, 6,993
   * - own drop check at the top, VSS
     - 0.64%
     - 0.64%

Sign-off on these layouts, each group in its own out folder:

* ``seam_tile``, groups logic, layout, decks and timing: 21 checks pass,
  DRC and LVS among them (setup +67.8 ps, hold +8.6 ps, drop 0.44%).
* ``weser_tsc`` at b82556a: slack (42 items), clocks (16), electrical,
  parasitics, placement, grid, routing, power and drop pass (setup +60.0 ps
  at SS, hold +5.0 ps at FF, shift setup +472.0 ps, port registers within
  29.3 ps of their mean, drop 1.03%). In a run of the decks alone LVS passes
  (7 items) and DRC passes on the 658 of 3,290 windows that the command
  draws, in 2 hours 39 minutes on 5 jobs::

      PASS  drc          3 of 3 items passed, 9514 s
          note: the deck ran on 658 of the die's 3290 windows; --seed draws others
          note: 223486 markers lie in 15 rules that stock blocks break too, and are not judged

  The logic group (size, structure, crossings, equivalence, RTL match), sdc,
  constrained, exceptions, corners and macros pass in a third run.
* Scan shift (9 chains), spares, SLVT, the drop with the partitions' current
  along their pins and the layer XOR of the A1 top against A0 (18 layers, none
  differs) pass at the top.
* ``seam_tile_a1``, groups logic, layout (without power and drop) and decks
  and timing: 20 checks pass, frozen (7 items), equivalence with the A1
  synthesis, the RTL check, DRC and LVS among them. The project's proof of the
  A1 final netlist against the patched RTL passes, once the synthesis ladder
  names the spare flops that hold the four new registers.

The layouts were built twice from the same commits: after a change to the
tool include, the partition's DEF came out byte for byte the same and the
top's DEF too. Not run on these layouts: the whole sign-off command at either
level, so the levels, goals, faults and record checks have not run, nor the
gate-level simulation of the final netlists. The continuous integration ran
the bench, coverage and mutant checks of both levels on the RTL and bench of
commit 6c78893.
