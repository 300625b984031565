Tile routing: signal pins on the supply straps
==============================================

Two detailed routes of the tile stopped short of a clean database for the same
reason. Both started from the tile's clock tree at SS with 5% OCV and the
locked uncertainty, in ``func``.

tile-route-1
------------

This run was made before commit ``2654d5c``, at the flow's default of 4 threads then.
After the clock tree the tile read a WNS of -4.8 ps and a TNS of -14.5 ps at
SS, with hold met. Detailed routing came down to about 16 violations and stayed
there over many iterations. The routing stage then stopped on its violation
check before it had written a database, so the run left no routed tile. The
stage now writes ``route_unfilled.odb`` ahead of the check.

tile-route-2
------------

Commit ``9ce95fe``, 8 threads. The tile's pm_out budget was 100 ps by then
(see the loop budget in the specification), and the clock tree step read:

.. code-block:: text

   cts: WNS -6.8 TNS -44.4 (ps)
   186.50 setup skew   (clock-gate enable, g_stage_gate[8])

Global routing had no overflow. Repair on the global routes ended at a WNS of
-21.3 ps over 13 endpoints and inserted 141 hold buffers, all on scan hops.
Detailed routing converged as follows and was stopped at the 20th iteration:

=========  ==========
iteration  violations
=========  ==========
0          2,982
1          424
2          222
3          21
4 to 16    14 to 12
17 to 19   13 to 11
=========  ==========

The last 11 were all on M5: 6 metal spacing and 5 shorts. A scan of the
database found 326 places where a signal pin of the north or south edge lies
within 0.2 um of an M5 supply strap, several of them overlapping it:

.. code-block:: text

   pm_in_1[11] x 41.28-41.304 y 72.276 near VSS strap 41.208-41.328 gap -0.048
   set_in[17]  x 29.568-29.592 y 72.276 near VDD strap 29.496-29.616 gap -0.048

The straps were built with ``-extend_to_boundary``, so they reached the die
edge where the pin placer had put M5 pins without knowing of them. No router
iteration can move a pin, so the run could not converge.

Fix
---

The straps now stop at the core edge, 1.08 um inside the die, and the pins at
the die edge are clear of them. The straps stay the tile's supply pins, which
the top reaches from M6 over the tile.

tile-route-3
------------

Commits ``d3c1132`` to ``ebe7368`` (the straps as above, then fill in all
three Vt flavours and the ECO stage), 8 threads. Detailed routing reached 0
violations in 16.5 minutes. Fill first stopped on DPL-0050, since the fill of
one Vt has no filler for another's implant; the routed database had been
kept, so fill ran again on it with all three flavours, as the routing stage
now does.

The extracted routing read a WNS of -1.4 ps at SS (TNS -3.2 ps, 4
endpoints) and a hold slack of 4.9 ps at FF. The ECO repaired those endpoints,
but its incremental reroute stopped on DRT-1231 at ``delta_p1[23]/SI``, a pin
that the repair had not touched, so the routed database stands as the ECO's
result (``reports/eco_status.txt``).

The tile was then written to GDS, and its LEF and one Liberty view a corner
were each written in an OpenROAD session of their own. The views give this
clock-tree insertion from the clock pin:

======  ==========  ==========
corner  min (ps)    max (ps)
======  ==========  ==========
SS      186         225
FF      112         136
======  ==========  ==========

Sign-off
--------

The first full ``signoff run`` of the tile read these figures:

.. code-block:: text

   setup_slack_func_SS_ns=-0.001232  hold_slack_func_FF_ns=0.002931
   clock_skew_ns=0.029  clock_latency_ns=0.223  drc_violations=0
   router_violations=0  power_mw=3.545  ir_drop_pct=0.066
   lines_percent=100  branches_percent=100  mutants_percent=100
   control_mutants_percent=95  utilisation_pct=66.7

Apart from the rows of the pending list, which still named this run's
predecessor and so failed as stale, every group passed but three:

* slack: setup at SS misses by 1.2 ps at ``pm_out[3]`` (3 of 62 output
  endpoints) and by 0.4 ps from ``pm_in_2[1]`` to ``pm_obs[5]``.
* electrical: ``scan_en`` reaches its 2,109 SE pins with no buffer tree (a
  slew of 28 ns), since repair skips a net under case analysis; and 55 inputs,
  the ``pm_in`` ports among them, meet logic with no buffer.
* record: nothing was recorded, since the run failed.

Both electrical misses are repaired in the placement script since: the case on
``scan_en`` is lifted while repair builds its tree, and every data input gets a
buffer. The input buffer takes 20 ps of the loop's unassigned margin (see the
loop budget in the specification). That tile is run tile-route-4, which the top
of this pass does not use yet.

Not checked
-----------

Neither run reached extraction, so no figure above is from extracted
parasitics, and no sign-off check was run on either.

tile-route-4
------------

Commit ``1eeb93f`` with the ECO fix of ``d9fd9fa``, built in a second build
folder so that the top of this pass kept the views of tile-route-3. Placement
added 109 input buffers and a buffer tree on ``scan_en``. The input buffers
took the loop's 20 ps, and routing again reached 0 violations. The extracted
routing missed setup by 3.0 ps at SS. The ECO's first try routed clean and then
failed the placement check, since an inverter that the repair had upsized had
stayed locked on top of an end cap. With only cells that keep their master
locked, the ECO routed clean and the finishing stage read a WNS of -0.3 ps.

The full sign-off run (``-D build=build/next``) read:

.. code-block:: text

   setup_slack_func_SS_ns=0.000176  hold_slack_func_FF_ns=0.008873
   clock_skew_ns=0.032  drc_violations=0  power_mw=3.558  ir_drop_pct=0.067
   utilisation_pct=67.3  cell_area_um2=3344

Every group passed except for one item of electrical: 19 outputs, ``scan_out``
and ``set_out`` among them, leave from a flop or a gate with no buffer between.
Placement now buffers every output that does not already leave from a buffer
or an inverter. ``pm_out`` leaves from its inverter and keeps it alone, since
the loop has no room for a second stage. That tile is run tile-route-5.

tile-route-5
------------

Commit ``3fca6d8`` (output buffers), in the second build
folder. Routing reached 0 violations, the ECO routed clean, and the full
sign-off run read:

.. code-block:: text

   setup_slack_func_SS_ns=-0.001993  hold_slack_func_FF_ns=-0.000954
   clock_skew_ns=0.032  drc_violations=0  power_mw=3.554  ir_drop_pct=0.067
   utilisation_pct=67.2  cell_area_um2=3341

Electrical now passes. Slack is the only group that fails: ``pm_out[9]``
misses its output budget at SS by 2.0 ps (2 of 62 outputs), and the path from
``pm_in_2[10]`` to ``pm_out[10]`` misses hold at FF by 0.95 ps. This is the
tile that the flow builds today; the top of this pass still uses
tile-route-3.

tile-route-6
------------

The flow of commit ``7ac5b04`` on a new build folder, 8 threads. Repair now
aims 10 ps past zero at setup (``setup_margin``), since tile-route-5 met its
budgets in the flow and then missed by 2.0 ps at sign-off. Stage times: global
placement 249 s, detailed placement 103 s, clock tree 160 s, global and
detailed route 2,343 s (0 violations), extraction 39 s.

The extracted routing met both checks before any ECO:

.. code-block:: text

   before the ECO: setup 7.5 ps, hold 2.6 ps
   no ECO: routed database meets setup and hold

The ECO stage stopped at that point on a ``return`` outside a procedure, which
no earlier run had reached; it now ends the session there. The full sign-off
run passed every group (``signoff run signoff/npml_tile.toml --record``):

.. code-block:: text

   setup_slack_ns=0.007461  hold_slack_ns=0.003162  clock_skew_ns=0.033
   drc_violations=0  power_mw=3.559  ir_drop_pct=0.067  utilisation_pct=67.2
   cell_area_um2=3341.6  wire_length_um=89981
   SIGNOFF PASS npml_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``. The views of this run are the ones
that top-route-4 is built on. The tile's clock tree inserts 184.5 to 227.6 ps
at SS, as its SS view gives it.

.. image:: img/npml_tile_route.png
   :width: 60%

*Run tile-route-6, M4 and M5 with the cell outlines.*

tile-route-7
------------

The flow of commit ``aff62c6`` on the build folder of tile-route-6, 8
threads. The tile's stages up to placement had been overwritten by a run at
another thread count, so the build reran from global placement. Its routed
database is tile-route-6's: the finished DEF is byte for byte the same, and
the extracted routing again read setup 7.5 ps and hold 2.6 ps before the ECO.
Stage times: global placement 243 s, detailed placement 134 s, clock tree
160 s, global and detailed route 45.6 min (0 violations).

What changed is around the database:

* The GDS now streams each cell from its own library alone (commit
  ``c19041b``). Every one of the 143 standard cells equals the kit's, where
  each had carried its LEF pins and outline on top of its GDS.
* Each corner's timing view carries the clock transition that the top's tree
  delivers at the tile clock pins (commit ``89fea9a``). At SS the clock tree
  paths moved from 184.5 to 227.6 ps to 203.9 to 247.0 ps.
* The views are committed under ``views/npml_tile`` and named under
  ``[[rebuilt]]``, and the limits now hold the outline goal of 5,320 um2.

The full sign-off run (``signoff run signoff/npml_tile.toml -j 4 --record``,
91 minutes beside the top's build) passed every group, with the same figures
as tile-route-6, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  drc          3 of 3 items passed, 5390 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.007461 hold_slack_ns=0.003162 die_area_um2=5314.1
     power_mw=3.5589 cell_area_um2=3341.6 wire_length_um=89981
   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna,
   levels, faults, record

The release bars were then applied once to the same database
(``signoff run signoff/npml_tile.toml --release -j 12``, commit ``ff0ee78``,
whose flow differs from ``aff62c6`` only in ``flow/abstract.tcl``, which
writes the tile's views byte for byte as before). It passed in 23.6 minutes,
and the record check found every figure within its bar of
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS npml_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The tile at later commits
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's database did not change after tile-route-7. Later commits changed
its ECO script (``flow/eco.tcl``, input and output names for the top's ECO
rounds) and the extraction script; the tile's ECO stage reran with an
identical database (``eco.odb`` byte for byte the same, since the tile meets
setup and hold on extraction and its ECO only copies the routed database).
The full sign-off run at ``b2b5cb7`` (``signoff run signoff/npml_tile.toml
--record -j 4``, 72 minutes beside the top's ECO) passed every group with the
same figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 16 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 130 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  electrical   13 of 13 items passed, 401 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  corners      11 of 11 items passed, 402 s
   PASS  slack        30 of 30 items passed, 402 s
   PASS  equiv        5 of 5 items passed, 781 s
   PASS  rtl          5 of 5 items passed, 1250 s
   PASS  routing      6 of 6 items passed, 1951 s
   PASS  exceptions   3 of 3 items passed, 2078 s
   PASS  constrained  19 of 19 items passed, 2078 s
   PASS  clocks       10 of 10 items passed, 2078 s
   PASS  sdc          20 of 20 items passed, 2079 s
   PASS  bench        13 of 13 items passed, 2695 s
   PASS  power        3 of 3 items passed, 2742 s
   PASS  crossings    2 of 2 items passed, 2746 s
   PASS  coverage     3 of 3 items passed, 2791 s
   PASS  ir           2 of 2 items passed, 2802 s
   PASS  gatesim      20 of 20 items passed, 4219 s
   PASS  drc          3 of 3 items passed, 4254 s
   PASS  mutants      2 of 2 items passed, 4318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_bits_per_cycle=2 synth_cells=22433 die_area_um2=5314.1 core_area_um2=5003.9 cell_area_um2=3341.6 wire_length_um=89981 power_mw=3.5589 period_ns=1.25 setup_slack_ns=0.007461 hold_slack_ns=0.003162 timed_endpoints=8510 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The release bars were applied again at ``e475453`` (``signoff run
signoff/npml_tile.toml --release -j 4``, 71 minutes beside the top's third
ECO round), on the same database:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4269 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS npml_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The full run with ``--record`` was made once more at ``d792231``, the commit
of the top's signed-off run, on the same database (``signoff run
signoff/npml_tile.toml --record -j 3``, 84 minutes beside the top's run).
Every figure equals the earlier runs':

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1409 s
   PASS  clocks       10 of 10 items passed, 4202 s
   PASS  gatesim      20 of 20 items passed, 4799 s
   PASS  drc          3 of 3 items passed, 4861 s
   PASS  mutants      2 of 2 items passed, 4942 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_bits_per_cycle=2 synth_cells=22433 die_area_um2=5314.1 core_area_um2=5003.9 cell_area_um2=3341.6 wire_length_um=89981 power_mw=3.5589 period_ns=1.25 setup_slack_ns=0.007461 hold_slack_ns=0.003162 timed_endpoints=8510 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

tile-route-8
------------

The machine was replaced, and its build folder came back empty. We rebuilt the
tile from synthesis with the flow of ``16b7cbc`` (``make views-npml_tile``, 8
threads), whose tile inputs equal those of tile-route-6. The build took 34.5
minutes, beside the clean-clone CI run: route 1,450 s, placement 212 s, clock
tree 108 s, and under a minute for each other stage. The six committed views
(LEF, Liberty at SS, TT and FF, SDC of both modes) equal the rebuilt ones byte
for byte, so the flow repeats exactly at its thread count.

The full sign-off run (``signoff run signoff/npml_tile.toml --record -j 3``, 43
minutes beside the top's routing) passed every group with the figures of
tile-route-7:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 982 s
   PASS  clocks       10 of 10 items passed, 1738 s
   PASS  power        3 of 3 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 2532 s
   PASS  mutants      2 of 2 items passed, 2581 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_bits_per_cycle=2 synth_cells=22433 die_area_um2=5314.1 core_area_um2=5003.9 cell_area_um2=3341.6 wire_length_um=89981 power_mw=3.5589 period_ns=1.25 setup_slack_ns=0.007461 hold_slack_ns=0.003162 timed_endpoints=8510 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS npml_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The release bars at ``83a9c38`` on the same database (``signoff run
signoff/npml_tile.toml --release -j 3``, 41 minutes beside the top's release
run) pass as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2436 s
   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS npml_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
