====
Runs
====

Every layout run that decided something, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates and 5% derates in;
before the clock tree the clocks are ideal and the parasitics are those of
placement. Overflow is the global placer's final density overflow; no run has
reached global routing, so there is no routing overflow or DRC count yet.
Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - f852d08
     - seam_tile, TAPS = 4
     - global placement
     - -57.3
     - -334.5
     - +8.9
     - not kept
     - not routed
     - 5,398 (synthesis, at scan size)
     - *Partition placement: static inputs without a register*
   * - b4e9577
     - seam_tile, TAPS = 2
     - global placement
     - +30.8
     - 0
     - +14.7
     - 0.099
     - not routed
     - 4,119
     - *Partition placement: static inputs without a register*; *Partition synthesis and the choice of TAPS*
   * - b4e9577
     - weser_tsc (functional mode)
     - global placement and repair
     - +132.0
     - 0
     - +18.1
     - 0.084
     - not routed
     - 3,264
     - *Top placement from the partition's abstract*

The top's row also shows the flow's own view, in which ``scan_en`` is left
free: there the worst slack is -772.9 ps, from ``scan_en`` into the
partitions' scan flops (see the record).
