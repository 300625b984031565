Release 1.0
===========

Release 1.0 is commit ``5507cb1``. A fresh clone of it, with ``build/``
linked to an empty folder under ``/var/cache``, was built on this machine (15
cores, 48 GB) with ``make -k -j2 signoff``. The release bars were then
applied at each level with ``signoff run signoff/LEVEL.toml --release`` and a
folder of its own under ``--out``. Both levels give SIGNOFF PASS in the build
and under the release bars, and every own check passes.

The layouts are those signed off at ``cdb4cba`` as tile-route-8 and
top-route-9. The final DEF of each level and both netlists are equal byte for
byte to those builds, and so are the committed views, which the ``rebuilt``
group compares at both levels. The top's stages took 1.7 hours, against 2.6
for top-route-9 on the same inputs. The cause of that difference was not
looked into. A CI run at the lowest priority and the tile's release run ran
beside the top's ECO rounds.

Runs and wall times
-------------------

=====================================  ========  ===========  ==========================================
part                                   start     wall time    result
=====================================  ========  ===========  ==========================================
tile: synthesis to views               23:25     19.0 min     views equal the committed ones
tile: sign-off, ``-j 3``               23:44     28.8 min     SIGNOFF PASS, 29 groups
top: synthesis to views                23:25     2.0 h        floorplan from 23:44, on the tile's views
top: sign-off, ``-j 12``               01:26     20.0 min     SIGNOFF PASS, 31 groups
own checks                             01:23     12.9 min     all pass
``make -k -j2 signoff``, whole         23:25     2.34 h       exit status 0
tile: ``--release -j 3``               00:16     30.4 min     SIGNOFF PASS, 29 groups
top: ``--release -j 8``                01:37     28.8 min     SIGNOFF PASS, 31 groups
=====================================  ========  ===========  ==========================================

Times are UTC on 21 and 22 December 2026, from the make log, with a time
stamp on every line, and from the start and end of each ``signoff`` command.
The tile's release run was started once its sign-off had passed and ran
beside the top's build. The top's release
run was started once the own checks had ended and ran beside the last 9
minutes of the top's sign-off run. From the clone to the last verdict took
2 h 40 min, well inside the six hours set for it.

The top's stages add up to 6,103 s (1.7 h). Routing took 19.5 minutes and the
four ECO rounds 70 minutes. The first round stopped on DRT-1231 at the same
pin as in top-route-9 (``u_axi_regs.staging[21]``) and routed clean in its
second router session.

======================  ========  ======================  ========
top stage               time (s)  top stage               time (s)
======================  ========  ======================  ========
synth                   8         eco                     2,102
floorplan               10        eco2                    1,082
pdn                     107       eco3                    991
gpl                     173       eco4                    28
place                   50        vt and vt_apply         41
cts                     48        finish                  30
balance                 42        gds                     9
route                   1,172     abstracts, 3 corners    146
extractions, 4          64
======================  ========  ======================  ========

Verdicts and figures
--------------------

The top's run in ``make signoff`` (excerpt; the tile's run passes 29 groups
with lines of the same kind):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  bench        16 of 16 items passed, 455 s
   PASS  clocks       16 of 16 items passed, 471 s
   PASS  power        4 of 4 items passed, 476 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  routing      6 of 6 items passed, 732 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  drc          3 of 3 items passed, 1198 s
           note: the deck ran on 317 of the die's 1584 windows; --seed draws others
           note: 148089 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_bits_per_cycle=2 synth_cells=9475 die_area_um2=1.54e+05 core_area_um2=1.523e+05 cell_area_um2=2626 wire_length_um=4.7288e+05 power_mw=93.342 period_ns=1.25 setup_slack_ns=0.027425 hold_slack_ns=0.005 timed_endpoints=14286 exceptions=10 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS ashfall_npml: 31 passed; not applicable: frozen, antenna, faults

=================================  ============================  ============================
figure                             tile (``npml_tile``)          top (``ashfall_npml``)
=================================  ============================  ============================
setup, SS / TT / FF (ps)           +7.5 / +34.7 / +51.7          +27.4 / +69.7 / +85.6
hold, SS / TT / FF (ps)            +9.3 / +11.8 / +3.2           +13.3 / +8.4 / +5.0
clock-pin slew (ps)                23.6                          45.2
IR drop (%)                        0.07                          1.42
power at TT (mW)                   3.56                          93.34
die (um)                           73.44 x 72.36                 438.75 x 351.0
DRC                                0, 36 of 64 windows           0, 317 of 1,584 windows
synthesis cells                    22,433                        9,475
mutants, control                   100%, 95%                     100%, 90%
coverage, lines / branches         100% / 100%                   98.8% / 97.3%
=================================  ============================  ============================

The release bars pass at both levels: ``record`` finds every figure within
its bar of ``runs/signoff.csv`` (15 of 15 items at the tile, 16 of 16 at the
top).

Own checks
----------

``make signoff`` runs them in a make of its own once both levels are
finished (``own-checks``):

=============================  ===============================================================
check                          result
=============================  ===============================================================
four-state reset simulation    PASS, 7,728 cycles, 0 unknown on top-level outputs and clock-gate enables
flat timing, ``func``          SS setup +20.4, hold +13.2, loop +46.6 / 153.1, skew 80.4 ps
                               TT setup +69.7, hold +8.4, loop +343.9 / 110.9, skew 79.7 ps
                               FF setup +85.6, hold +0.8, loop +503.1 / 85.7, skew 85.7 ps
flat timing, ``shift``         setup at least 3,780.2 ps, hold as ``func``; PASS
scan shift, tile               2 chains (1,042 and 1,043), 2,085 flops, PASS
scan shift, top                8 chains (8,340 x 4, 706 x 3, 170), 35,648 flops, PASS
final check, tile and top      0 failed at each level
SLVT share                     6.6% of 426,433 cells (limit 28%)
=============================  ===============================================================

These are the figures of cdb4cba's flat timing and own checks, value for
value.

Large views
-----------

GDS, netlist and SPEF are not committed. Those of the release build, from
``build/LEVEL/views``:

==========================  ============  ================================================================
file                        bytes         SHA-256
==========================  ============  ================================================================
``npml_tile.gds``           29,645,810    dc448e20b3423287207c727ed74b6888705d0e62232beb7ba2cffa8f93daa421
``npml_tile.v``             3,818,677     4692d9c6fb8ccd914ddf8031e32a0caca38da660174745a491d601fe45e5528e
``npml_tile.spef``          32,195,053    409f629761238fb0425d88b23e5a22aa3420e48d10c4cc74cfef4a9c05538438
``ashfall_npml.gds``        76,094,016    22d501b80b0e0228a254b99152daed40cc309196ca1e08d2fc82b475459ca123
``ashfall_npml.v``          10,366,640    7151a31f22d62d491b303d8f13b8fdcbfd9221582f295841b6d1c19ef61dd2bf
``ashfall_npml.spef``       28,788,838    4f8200e36686a0f5a8127a9f308327ecef034568997181ccacde4dff19e7c2bf
==========================  ============  ================================================================

The netlists repeat from build to build. The GDS and the SPEF carry the time
at which they were written, so their sums change with every build. Outside
their date lines both SPEF files equal those of tile-route-8 and top-route-9.
The GDS files were compared with those builds by size only, which is the
same.

Two faults found on the way
---------------------------

Two fresh runs before this one stopped short, and each led to a change:

* At ``0fe4413``, make found no rule for the flat-timing views and the final
  checks' reports on the empty folder, because those targets name the
  finished databases. ``4bd286d`` runs the own checks in a make of their own
  once both levels are finished. That run was stopped after 12 minutes.
* At ``4bd286d``, the build went through to the top's sign-off, where
  ``rebuilt`` failed on both SDC views. The DEF was equal to top-route-9's,
  and the views differed only in the order of the derate lines of the SRAM
  cells, which ``write_sdc`` lists by address. ``5507cb1`` sorts those
  lines (``flow/view_sdc.tcl``) and commits the top's SDC views in that
  order. The tile's release run of that build passed (29 groups). The run
  was stopped once the cause was known.

What stays open
---------------

* Tile mutant 103 is proved equivalent at the top's ports by two proofs, the
  tile's in the cycles that carry a step and the top's consumer proof. The
  induction over cycles that joins them is argued, not proved
  (``formal/README.rst``).
* IR drop uses the TT power, and the SRAMs' power comes from their single
  typical view at every corner.
* The weaknesses listed in the README stand: zero-delay scan simulation,
  flat timing without coupling between the levels, one clock transition in
  the tile's views, ECO rounds aimed at this design's misses, and an ECO
  round that gives up keeps its input database.

Rebuilding and checking the release
-----------------------------------

.. code-block:: text

   git clone REPOSITORY ashfall && cd ashfall && git checkout 5507cb1
   ln -s /var/cache/SOME_EMPTY_FOLDER build
   make -k -j2 signoff
   signoff run signoff/npml_tile.toml --release -j 3 --out build/signoff/release_npml_tile
   signoff run signoff/ashfall_npml.toml --release -j 8 --out build/signoff/release_ashfall_npml
