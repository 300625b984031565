Runs
====

``signoff.csv`` is written by the sign-off command itself
(``signoff run signoff/npml_tile.toml --record`` on run tile-route-6); the
command compares later runs with it.

RTL freeze
----------

The RTL was frozen at its state of commit ``cafccf2``. Since then it has
changed only for failing bench runs, each named in its commit: ``fe4ce09``
and ``0a76681`` (``axi_reset_set_write``, ``axi_reset_dropped_write``) and
``fbdc09b`` (``start_at_load_end``, ``axi_reset_window_read``) and
``5411667`` (``core_reset_window_sweep``), the last commit that touched
``rtl/``. The runs of the first full pass called for no
RTL change: the loop miss of top-route-3 came from the tile's timing views and the top's
clock tree, and the review cases S1 to S5 held on the design as it stands.
Line and branch coverage is 100% and 100% in the tile and 98.6% and 97.2% at
the top, and CI runs coverage at both levels. From here on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Table of runs
-------------

Every figure is at SS with the 5% derate and 35 ps of setup uncertainty, in
``func``, with ideal clocks and estimated parasitics unless a record says
otherwise. Hold, overflow and DRC are empty until a run reaches the clock tree
and routing. Area is the placed standard-cell area of the level, macros aside.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 12 8 9 6 8 6 9 20

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - tile-synth-1
     - 9c8bb6b
     - npml_tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,864
     - ``first-synthesis.rst``
   * - top-synth-1
     - 28fa0d8
     - ashfall_npml
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 1,309
     - ``first-synthesis.rst``
   * - tile-place-1
     - a46b169, no setup repair
     - npml_tile
     - placement
     - -283.3
     - -11,363
     - \-
     - \-
     - \-
     - 3,141
     - ``tile-placement-timing.rst``
   * - tile-place-ks
     - as tile-place-1, Kogge-Stone and Booth
     - npml_tile
     - placement
     - -309.6
     - -8,965
     - \-
     - \-
     - \-
     - \-
     - ``tile-placement-timing.rst`` (not adopted)
   * - tile-place-2
     - a46b169
     - npml_tile
     - placement
     - -5.9
     - -26.6
     - \-
     - \-
     - \-
     - 3,145
     - ``tile-placement-timing.rst``
   * - top-place-1
     - 28fa0d8
     - ashfall_npml
     - detailed placement (failed, DPL-0033)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``top-placement-loop.rst``
   * - top-place-2
     - 2600c67
     - ashfall_npml
     - placement
     - not trusted
     - not trusted
     - \-
     - \-
     - \-
     - 1,653 (own cells, taps aside)
     - ``top-placement-loop.rst``; loop wire 831 ps (default RC), 337 ps (M7 RC)
   * - tile-route-1
     - before 2654d5c
     - npml_tile
     - detailed route (no database kept)
     - -4.8 (clock tree)
     - -14.5 (clock tree)
     - met
     - 0
     - about 16
     - \-
     - ``tile-routing.rst``
   * - tile-route-2
     - 9ce95fe
     - npml_tile
     - detailed route (stopped at 11)
     - -21.3 (global route)
     - \-
     - met
     - 0
     - 11
     - \-
     - ``tile-routing.rst``; M5 pins on supply straps
   * - tile-route-3
     - ebe7368
     - npml_tile
     - GDS, views, full sign-off (FAIL)
     - -1.2 (sign-off)
     - -2.8 (sign-off)
     - 2.9 (FF)
     - 0
     - 0
     - 3,313
     - ``tile-routing.rst``; scan_en slew and input buffers open
   * - tile-route-4
     - 1eeb93f, d9fd9fa
     - npml_tile
     - GDS, views, full sign-off (FAIL)
     - 0.2 (sign-off)
     - 0
     - 8.9 (FF)
     - 0
     - 0
     - 3,344
     - ``tile-routing.rst``; 19 outputs without a buffer
   * - tile-route-5
     - 3fca6d8
     - npml_tile
     - GDS, views, full sign-off (FAIL)
     - -2.0 (sign-off)
     - -3.5 (sign-off)
     - -0.95 (FF)
     - 0
     - 0
     - 3,341
     - ``tile-routing.rst``; slack alone fails
   * - tile-route-6
     - 7ac5b04
     - npml_tile
     - GDS, views, full sign-off (PASS)
     - +7.5 (sign-off)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 3,342
     - ``tile-routing.rst``; SIGNOFF PASS
   * - tile-route-7
     - aff62c6
     - npml_tile
     - GDS, views, full sign-off (PASS)
     - +7.5 (sign-off)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 3,342
     - ``tile-routing.rst``; tile-route-6 rebuilt, new stream and views
   * - tile-route-8
     - 16b7cbc
     - npml_tile
     - rebuild from synthesis on an empty folder; GDS, views, full sign-off (PASS)
     - +7.5 (sign-off)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 3,342
     - ``tile-routing.rst``; views equal tile-route-7's byte for byte
   * - top-route-1
     - 1eeb93f
     - ashfall_npml
     - detailed route (DRT-0255)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``top-routing.rst``; SRAM and tile pins without a path
   * - top-route-2
     - d389058
     - ashfall_npml
     - detailed route (DRT-0255)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``top-routing.rst``; tiles off the track grid
   * - top-route-3
     - 28e9d00, finishing 008fb76
     - ashfall_npml
     - GDS, full sign-off
     - -29.7 (flat, SS)
     - -329.5 (flat, SS)
     - -30.4 (flat, SS)
     - 0
     - 0
     - \-
     - ``top-routing.rst``; loop -29.7 ps, skew 119.7 ps
   * - top-route-4
     - d0f2486
     - ashfall_npml
     - detailed route, extraction (first ECO stopped)
     - -20.4 (flat, SS)
     - -150.9 (flat, SS)
     - -18.5 (flat, SS)
     - 0
     - \-
     - \-
     - ``top-routing.rst``; loop +33.8 ps, skew 129.7 ps
   * - top-route-4, finished
     - d0f2486, ECO 72fb425, SLVT 986a401
     - ashfall_npml
     - ECO, SLVT stage, GDS, full sign-off
     - +20.4 (flat, SS)
     - 0.0 (flat, SS)
     - +3.1 (flat, FF)
     - 0
     - 136
     - \-
     - ``top-routing.rst``; loop +51.9 ps, skew 90.0 ps
   * - top-route-5
     - fb8dcfa
     - ashfall_npml
     - ECO, SLVT stage, GDS, views; flat timing
     - -24.3 (flat, SS)
     - -271.4 (flat, SS)
     - -2.4 (flat, FF)
     - 0
     - \-
     - \-
     - ``top-routing.rst``; skew 100.9 ps, 335 ECO clock buffers
   * - top-route-6
     - b2b5cb7
     - ashfall_npml
     - ECO in two rounds, SLVT stage, GDS, views; flat timing; full sign-off
     - +6.8 (flat, SS)
     - 0.0 (flat, SS)
     - +4.5 (flat, FF)
     - 0
     - \-
     - \-
     - ``top-routing.rst``; skew 88.6 ps; sign-off fails clocks
   * - top-route-7
     - e475453
     - ashfall_npml
     - ECO round 3, SLVT stage, GDS, views; flat timing; partial sign-off
     - +6.7 (flat, SS)
     - 0.0 (flat, SS)
     - -14.3 (flat, SS)
     - 0
     - \-
     - \-
     - ``top-routing.rst``; clocks pass, hold misses at scan inputs
   * - top-route-8
     - 09d5a1d
     - ashfall_npml
     - ECO round 4, SLVT stage, GDS, views; flat timing; full sign-off at d792231
     - +6.8 (flat, SS)
     - 0.0 (flat, SS)
     - +3.1 (flat, FF)
     - 0
     - 0
     - \-
     - ``top-routing.rst``; SIGNOFF PASS (30 groups); skew 88.0 ps
   * - top-route-9
     - e093094
     - ashfall_npml
     - rebuild from synthesis after the AXI fixes, 12 threads; four ECO rounds, SLVT stage, GDS, views; flat timing; full sign-off at cdb4cba
     - +20.4 (flat, SS)
     - 0.0 (flat, SS)
     - +0.8 (flat, FF)
     - 0
     - 0
     - 2,626
     - ``top-routing.rst``; SIGNOFF PASS (30 groups); skew 85.7 ps
   * - release-1.0
     - 5507cb1
     - npml_tile
     - fresh clone on an empty folder, ``make -k -j2 signoff``, then ``--release``
     - +7.5 (sign-off)
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - 3,342
     - ``release-1.0.rst``; SIGNOFF PASS (29 groups), release bars PASS (29); DEF equal to tile-route-8's
   * - release-1.0
     - 5507cb1
     - ashfall_npml
     - the same build, on that tile
     - +20.4 (flat, SS)
     - 0.0 (flat, SS)
     - +0.8 (flat, FF)
     - 0
     - 0
     - 2,626
     - ``release-1.0.rst``; SIGNOFF PASS (31 groups), release bars PASS (31); DEF equal to top-route-9's
   * - tile-compact-1
     - b465380
     - npml_tile
     - compact outline, 81.00 x 64.80 um: synthesis to views, partial sign-off
     - +3.0 (own extraction)
     - 0.0
     - \-
     - 0
     - 1 (sign-off)
     - \-
     - ``compact.rst``; retired: starting utilization 59.3%, one M3 corner-spacing marker
   * - compact-gr-0
     - b465380
     - ashfall_npml
     - compact outline on tile-compact-1, to global route; flat timing on its routes
     - -35.8 (flat, SS)
     - \-
     - -0.4 (flat, SS)
     - 0
     - \-
     - \-
     - ``compact.rst``; loop +52.7 ps; stopped in detailed routing
   * - tile-compact-2
     - c2f8aea
     - npml_tile
     - compact outline, 82.08 x 64.80 um: synthesis to views, full sign-off
     - +6.8 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 3,348
     - ``compact.rst``; SIGNOFF PASS; 5,318.8 um2
   * - compact-gr-1
     - c2f8aea
     - ashfall_npml
     - on tile-compact-2, to global route; flat timing on its routes
     - -51.6 (flat, SS)
     - -51.6 (flat, SS)
     - \-
     - 0
     - \-
     - \-
     - ``compact.rst``; loop +42.8 ps; ``scan_out[1]`` across the die; stopped
   * - compact-1
     - 57fb7ca
     - ashfall_npml
     - on tile-compact-2, synthesis to views, four ECO rounds, SLVT stage; full sign-off
     - +32.4 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 2,648
     - ``compact.rst``; IR fails: VSS 2.12% at the set SRAMs; 29 groups pass
   * - release-1.1 (tile-compact-2)
     - c56a3d3, sign-off ac21ca0
     - npml_tile
     - fresh clone on an empty folder, ``make -k -j2 signoff``, then ``--release``
     - +6.8 (sign-off)
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 3,348
     - ``release-1.1.rst``; SIGNOFF PASS; views equal to tile-compact-2's
   * - release-1.1 (compact-2)
     - c56a3d3, sign-off ac21ca0
     - ashfall_npml
     - the same build, on that tile: M8 at 10.8 um, four ECO rounds, SLVT stage; full sign-off, flat timing
     - +17.9 (flat, SS)
     - 0.0 (flat, SS)
     - +5.0 (flat, FF)
     - 0
     - 0
     - 2,649
     - ``compact.rst``, ``release-1.1.rst``; SIGNOFF PASS (29 groups); IR 1.54% VSS; loop +75.2 ps; skew 86.7 ps
   * - tile-compact-3
     - a06df61, sign-off 1d80ce5
     - npml_tile
     - 83.16 x 64.80 um with 20 spare clusters, views at each tile's transitions: synthesis to views, full sign-off
     - +16.9 (sign-off)
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 3,395
     - ``compact-3.rst``; SIGNOFF PASS with ``--record``; 5,388.8 um2
   * - compact-3
     - bc90696
     - ashfall_npml
     - on tile-compact-3, 403.22 x 322.65 um with 25 spare clusters: synthesis to views, four ECO rounds, SLVT stage, port-hold round; full sign-off
     - +30.5 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 2,770
     - ``compact-3.rst``; IR fails: VSS 2.14% at the decision SRAMs; 29 groups pass; flat loop +41.5 ps
   * - tile-compact-4
     - 7f24a67, sign-off f466c96 and d574ca6
     - npml_tile
     - fresh clone: as tile-compact-3, an output's last buffer moved to its port
     - +16.8 (sign-off)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,396
     - ``compact-4.rst``; SIGNOFF PASS with ``--record``; ``--release`` passes at f466c96
   * - compact-4
     - 7f24a67, sixth round 5cabe44, sign-off f466c96 and d574ca6
     - ashfall_npml
     - fresh clone, on tile-compact-4: M8 at 5.4 um, five ECO rounds and SLVT stage, then a sixth round for two clock slews
     - +31.1 (sign-off)
     - 0
     - -23.6 (sign-off, FF)
     - 0
     - 0
     - 2,792
     - ``compact-4.rst``; IR 1.706% VSS; before round six 27 groups pass (slews fail); after it hold fails
   * - tile-compact-5
     - 92ee94d, sign-off 9388dcb
     - npml_tile
     - fresh checkout: as tile-compact-4, views equal to its own
     - +16.8 (sign-off)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,396
     - ``compact-5.rst``; SIGNOFF PASS with ``--record``; ``--release`` passes at 83ccc0c
   * - compact-5
     - 9388dcb, sign-off 83ccc0c
     - ashfall_npml
     - fresh checkout, on tile-compact-5: RTL of fbdc09b (set engine and AXI port repairs), H-tree feeder repeater built with the tree, six ECO rounds and SLVT stage
     - +35.4 (sign-off)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0
     - 2,751
     - ``compact-5.rst``; SIGNOFF PASS with ``--record``, 30 groups; ``--release`` passes at a4669b7; flat loop +53.4 ps; round six found nothing
   * - tile-compact-6
     - eee89e6, sign-off eee89e6
     - npml_tile
     - fresh checkout, empty build folder: as tile-compact-5, views equal to its own
     - +16.8 (sign-off)
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 3,396
     - ``compact-6.rst``; SIGNOFF PASS with ``--record``, 28 groups; ``--release`` passes at 6c90c9e
   * - compact-6
     - eee89e6, finished 54fbb47, sign-off 867df9d
     - ashfall_npml
     - fresh checkout, empty build folder, on tile-compact-6: RTL of 5411667 (set-window done flag kept over a core reset), six ECO rounds and SLVT stage; stopped in the fifth round and finished from the saved databases
     - +37.2 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - 2,785
     - ``compact-6.rst``; SIGNOFF PASS with ``--record``, 30 groups; ``--release`` passes at 6c90c9e; flat loop +54.0 ps; round six found nothing
