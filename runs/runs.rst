====
Runs
====

Every layout run that decided something, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates and 5% derates in;
before the clock tree the clocks are ideal and the parasitics are those of
placement, and after routing they are extracted. Overflow is the global
placer's final density overflow at placement and the global router's overflow
after routing; DRC counts the router's violations. Area is the standard-cell
area without macros, fill and tap cells.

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
   * - a6a62f8
     - seam_tile, TAPS = 2, one-row gap in the macro columns
     - global placement
     - +36.9
     - 0
     - +14.8
     - 0.099
     - not routed
     - 4,119
     - *Partition routing, first pass*
   * - 5fd2686
     - seam_tile
     - routed, extracted (slow setup, fast hold)
     - +52.3 (sign-off +61.0)
     - 0
     - +8.1 (sign-off +8.2)
     - 0
     - 0
     - 4,247
     - *Partition routing, first pass*
   * - a6a62f8
     - weser_tsc (functional mode)
     - global placement and repair
     - +142.2
     - 0
     - +16.7
     - 0.085
     - not routed
     - 2,947
     - *Top placement from the partition's abstract*
   * - 5111b31
     - seam_tile, rebuilt from a clean build
     - routed, extracted (slow setup, fast hold)
     - +52.3 (sign-off +61.0)
     - 0
     - +8.1 (sign-off +8.2)
     - 0
     - 0
     - 4,247
     - *Partition routing, first pass* (figures unchanged)
   * - 39a7006
     - weser_tsc
     - routed, ECO, extracted
     - +0.6 (sign-off +18.2)
     - 0
     - +10.4 (sign-off +10.0)
     - 399 (the router's congestion total)
     - 0 (DRC deck not run)
     - 4,066
     - *Top routing, first pass*
   * - 6f0021d, with the slices' clock gates fed from higher tree levels (not kept)
     - weser_tsc
     - global route
     - -44.5
     - -128.8
     - +10.1
     - not kept
     - not routed
     - not kept
     - *Top sign-off, drop and port clock skew*
   * - ccf6f93 (layout of the 39a7006 flow)
     - weser_tsc
     - whole sign-off run, recorded
     - +18.2 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 399 (as above)
     - 0 (router); DRC deck clean on 658 windows
     - 4,066
     - *Top sign-off, drop and port clock skew*
   * - ae7384d (RTL of 8d2ab57 and 72953c5, partition of bc733aa)
     - weser_tsc (functional mode)
     - global placement and repair
     - +89.2
     - 0
     - +17.0
     - 0.085
     - not routed
     - 2,963
     - *Top RTL: bridge reset stages and partition scan chains*
   * - f4141ae, with the clock trunk and a hold margin of -1 ps (run *trunk*)
     - weser_tsc
     - clock trunk and repair
     - -27.7
     - -73.0
     - -4.0 (FF)
     - not kept
     - not routed
     - not kept
     - *Top clock trunk and hold padding*
   * - f4141ae, run *trunk*
     - weser_tsc
     - global route, balanced again
     - +12.2
     - 0
     - +3.4 (FF)
     - 222 (the router's congestion total)
     - not routed
     - not kept
     - *Top clock trunk and hold padding*
   * - f4141ae, run *trunk*, nets of the trunk renamed
     - weser_tsc
     - routed, ECO, extracted; sign-off timing only
     - +30.1 (sign-off +23.0)
     - 0
     - -5.3 (sign-off +9.3)
     - 222 (as above)
     - 0 (router); DRC deck not run
     - 4,008
     - *Top clock trunk and hold padding*
   * - f4141ae with M5 straps every 5.4 um in the top and the partition's
       supply pins in pieces (NUM_CORES=4, ECO without a setup margin; not
       kept)
     - weser_tsc
     - routed, ECO, extracted; sign-off drop, slack, load, grid and macros
     - +1.1 (sign-off -2.0)
     - 0 (sign-off -2.0)
     - +11.5
     - 704 (the router's congestion total)
     - 0 (DRC deck not run)
     - not kept
     - *Top supply drop*
   * - the same with the ECO aiming at 5 ps of setup slack
     - weser_tsc
     - routed, ECO, extracted; sign-off drop, slack, load, clocks, routing,
       grid, macros and placement
     - +10.6 (sign-off +7.7)
     - 0
     - +11.5 (sign-off +10.9)
     - 704 (as above)
     - 0 (router); DRC deck not run
     - 4,126
     - *Top supply drop*
   * - f742de3, new RTL (run *new RTL*)
     - weser_tsc
     - routed, ECO, extracted; sign-off timing only
     - +38.3 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 366 tracks over the adjusted capacity, all free
     - 0 (router); DRC deck not run
     - 3,955
     - *Top clock trunk and hold padding*
   * - f742de3, trunk balanced on extracted wires, ECO at 5 ps (not kept)
     - weser_tsc
     - routed, ECO, extracted; sign-off timing only
     - +28.6 (sign-off)
     - 0
     - -5.1 (FF, sign-off)
     - 366 tracks over the adjusted capacity, all free
     - 0 (router); DRC deck not run
     - 3,659
     - *Top clock trunk and hold padding*
   * - f742de3, estimates from the extraction rules, ECO at 5 ps (not kept)
     - weser_tsc
     - routed by hand past the global route gate, ECO, extracted; sign-off timing only
     - +51.7 (sign-off)
     - 0
     - -6.7 (FF, sign-off)
     - 163 tracks over the adjusted capacity, all free
     - 0 (router); DRC deck not run
     - 3,403
     - *Top clock trunk and hold padding*
   * - f742de3, trunk balanced on extracted wires, ECO at 15 ps (run *extracted balance*)
     - weser_tsc
     - routed, ECO, extracted; sign-off timing only
     - +30.2 (sign-off)
     - 0
     - +0.9 (FF, sign-off)
     - 366 tracks over the adjusted capacity, all free
     - 0 (router); DRC deck not run
     - 3,843
     - *Top clock trunk and hold padding*
   * - 16c5eb1 with the A1 patch and ECO script
     - seam_tile A1 (metal-only respin of A0)
     - ECO from spare cells, rerouted, extracted
     - +9.2 (sign-off +18.8)
     - 0
     - +9.5 (FF) (sign-off +8.5)
     - not kept
     - 0 (router); DRC deck not run
     - 4,247 (no cell added)
     - *Partition respin A1 from spare cells*
   * - 3a8cc2b (run *3a8cc2b*)
     - weser_tsc
     - routed, ECO, extracted; sign-off slack, clocks and electrical only
     - +31.1 (sign-off)
     - 0
     - -0.8 (FF, sign-off)
     - not read
     - 0 (router); DRC deck not run
     - 3,905
     - *Top clock trunk and hold padding*
   * - 3a8cc2b, ECO with the last pass on OpenROAD's extraction (run *last pass*)
     - weser_tsc
     - routed, ECO, extracted; sign-off slack, clocks and electrical only
     - +30.5 (sign-off)
     - 0
     - +2.7 (FF, sign-off)
     - not read
     - 0 (router); DRC deck not run
     - 3,906
     - *Top clock trunk and hold padding*
   * - 3c4c839
     - seam_tile
     - routed and extracted; sign-off slack, clocks, electrical, drop and
       routing only
     - +75.0 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - not read
     - 0 (router); DRC deck not run
     - 4,384
     - *Top sign-off, second pass*
   * - 3c4c839
     - weser_tsc
     - routed, ECO with the last pass, extracted; sign-off timing, layout and
       logic groups
     - +26.3 (sign-off)
     - 0
     - +4.5 (FF, sign-off)
     - not read
     - 0 (router); DRC deck not run
     - 3,817
     - *Top sign-off, second pass*
   * - d417566
     - seam_tile
     - routed, extracted; sign-off logic, layout, decks and timing groups
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *Both levels, third pass*
   * - b82556a
     - weser_tsc
     - routed, ECO with output hold pads, extracted; sign-off timing, layout
       and LVS
     - +60.0 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 2,293 tracks over the adjusted capacity at global route, free tracks
       left
     - 0 (router); DRC deck passes (658 windows)
     - 3,879
     - *Both levels, third pass*
   * - 8e04881
     - seam_tile
     - rebuilt from a clean checkout, equal DEF; whole sign-off run, OPEN
       (mutants)
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *Whole sign-off runs and a clean rebuild*
   * - 8e04881
     - seam_tile_a1
     - rebuilt from a clean checkout, equal DEF; whole sign-off run, OPEN
       (mutants)
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *Whole sign-off runs and a clean rebuild*
   * - 8e04881
     - weser_tsc
     - rebuilt from a clean checkout, equal DEF; whole sign-off run, OPEN
       (levels: the partition's run is open)
     - +60.0 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,879
     - *Whole sign-off runs and a clean rebuild*
   * - b916ca1
     - seam_tile
     - release run from a clean checkout (make signoff); OPEN (mutants)
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *First release run and its two fixes*
   * - b916ca1
     - seam_tile_a1
     - release run; OPEN (mutants)
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *First release run and its two fixes*
   * - b916ca1
     - weser_tsc
     - release run; OPEN (levels: the partition's run is open)
     - +60.0 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,879
     - *First release run and its two fixes*
   * - b916ca1
     - weser_tsc_a1
     - release run; FAIL (drop 3.86%, A1 partition LEF with whole straps)
     - +60.0 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,879
     - *First release run and its two fixes*
   * - a40be60
     - seam_tile
     - release run 1.0 from a clean checkout (make signoff); PASS
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *Release run of release 1.0*
   * - a40be60
     - seam_tile_a1
     - release run 1.0; PASS
     - +67.8 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes
     - 4,389
     - *Release run of release 1.0*
   * - a40be60
     - weser_tsc
     - release run 1.0; PASS
     - +60.0 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,879
     - *Release run of release 1.0*
   * - a40be60
     - weser_tsc_a1
     - release run 1.0; OPEN (frozen, a 'tool:' row)
     - +60.0 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,879
     - *Release run of release 1.0*
   * - 0ae560b
     - seam_tile, mended frame alignment and dead band
     - routed, extracted (flow's report); project clock check fails (37.2 ps
       on a path)
     - +64.9
     - 0
     - +9.5
     - not read
     - 0 (router)
     - not read
     - *Frame alignment and dead band mends, both levels again*
   * - da0df12
     - seam_tile
     - make signoff at da0df12; PASS
     - +60.5 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (41 windows)
     - 4,471
     - *Release run at da0df12*
   * - da0df12
     - seam_tile_a1
     - make signoff at da0df12; PASS
     - +60.5 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (41 windows)
     - 4,471
     - *Release run at da0df12*
   * - da0df12
     - weser_tsc
     - make signoff at da0df12; FAIL (gatesim, mended in 4c1bcb9)
     - +27.8 (sign-off)
     - 0
     - +3.1 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,876
     - *Release run at da0df12*
   * - da0df12
     - weser_tsc_a1
     - make signoff at da0df12; stopped before its end
     - +27.8 (sign-off's figure checks, working build)
     - 0
     - +3.1 (FF, same run)
     - not read
     - not judged
     - 3,876
     - *Release run at da0df12*
   * - 1cefe52
     - seam_tile
     - make signoff at 1cefe52; PASS
     - +60.5 (sign-off)
     - 0
     - +7.2 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (41 windows)
     - 4,471
     - *Release run of release 1.1*
   * - 1cefe52
     - seam_tile_a1
     - make signoff at 1cefe52; PASS
     - +60.5 (sign-off)
     - 0
     - +6.9 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (41 windows)
     - 4,471
     - *Release run of release 1.1*
   * - 1cefe52
     - weser_tsc
     - make signoff at 1cefe52; PASS
     - +27.8 (sign-off)
     - 0
     - +3.1 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,876
     - *Release run of release 1.1*
   * - 1cefe52
     - weser_tsc_a1
     - make signoff at 1cefe52; OPEN (frozen, a 'tool:' row)
     - +27.8 (sign-off)
     - 0
     - +3.1 (FF, sign-off)
     - not read
     - 0 (router); DRC deck passes (658 windows)
     - 3,876
     - *Release run of release 1.1*

In the flow's own view of the top, in which ``scan_en`` is left free, the
worst slack is -772.9 ps at b4e9577 and -779.3 ps at a6a62f8, from
``scan_en`` into the partitions' scan flops (see the record).
