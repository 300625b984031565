Release 1.1
===========

Release 1.1 is commit ``ac21ca0``: release 1.0's RTL in the compact outline,
a 398.25 x 318.60 um die (126,882 um2 as the sign-off command measures it)
on tiles of 82.08 x 64.80 um. Its build is compact-2 on tile-compact-2
(``runs/compact.rst``). A fresh clone, with ``build/`` linked to an empty
folder under ``/var/cache``, was built on this machine (15 cores, 48 GB) with
``make -k -j2 signoff``. Both levels give SIGNOFF PASS, every own check
passes, and ``signoff run signoff/LEVEL.toml --release`` gives SIGNOFF PASS
at both levels (the tile 28 groups, the top 30, ``record`` within its bars at
both).

How the run went
----------------

The clone was made at ``c56a3d3``, which made the compact outline the
default but did not yet hold the top's views of this build, since compact-2
had not been built before. ``make -k -j2 signoff`` built both levels from
synthesis to views there. The tile's sign-off passed (28 groups, its views
equal to the committed ones). When the top's views were written, the top's
sign-off stopped at once on ``rebuilt`` (no committed views to compare) and
the make was stopped. The top's views were committed as ``ac21ca0``, which
changes no input of any stage (the views, the supply bumps' header line,
``SIGNOFF_FLAGS`` in the Makefile and the run table), and the clone was
moved to it. ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` then found every
stage up to date, ran the sign-off command at both levels with ``--record``
and ran the own checks. The figures it wrote to ``runs/signoff.csv`` are
committed after the release. The release bars were applied at ``ac21ca0``
to the same build, with the record as committed there. Its top rows were
compact-1's figures, and ``record`` found compact-2's within their bars
(setup +31.2 against +32.4 ps, power 94.01 against 94.00 mW, wire 488,887
against 488,877 um).

A first start of the make at 18:45 was stopped after two minutes and started
again on an empty folder at 18:48, because the log's time stamps came in
blocks from a buffered filter.

Runs and wall times
-------------------

=====================================  ========  ===========  ==========================================
part                                   start     wall time    result
=====================================  ========  ===========  ==========================================
tile: synthesis to views               18:48     24 min       views equal the committed ones
tile: sign-off, ``-j 3``, at c56a3d3   19:12     37 min       SIGNOFF PASS, 28 groups
top: synthesis to views                18:48     2.6 h        floorplan from 19:12, on the tile's views
make at ``c56a3d3``, whole             18:48     2.6 h        stopped at the top's sign-off, own checks cut
tile: sign-off with ``--record``       21:28     34 min       SIGNOFF PASS, 27 groups, record written
own checks                             21:28     14 min       all pass
top: sign-off with ``--record``        22:03     20 min       SIGNOFF PASS, 29 groups, record written
make at ``ac21ca0``, whole             21:28     55 min       exit status 0
tile: ``--release -j 3``               22:04     34 min       SIGNOFF PASS, 28 groups
top: ``--release -j 8``                22:26     28 min       SIGNOFF PASS, 30 groups
=====================================  ========  ===========  ==========================================

Times are UTC on 22 December 2026, from the make logs, with a time stamp on
every line, and from the start and end of each ``signoff`` command. The
tile's release run ran beside the top's sign-off, and the top's began once
the top's sign-off had passed. From the first start of the make to the last
verdict took 4 h 9 min (18:45 to 22:54), inside the six hours set for it.

The top's stages add up to 7,917 s (2.2 hours), against 6,103 s for release
1.0's build. Routing took 24 minutes and the four ECO rounds 97 minutes. The
fourth round had 7 hold buffers to place and 14 nets to reroute, where
release 1.0's had none, and took 19 minutes against half a minute.

======================  ========  ======================  ========
top stage               time (s)  top stage               time (s)
======================  ========  ======================  ========
synth                   8         eco                     2,292
floorplan               12        eco2                    1,229
pdn                     70        eco3                    1,162
gpl                     124       eco4                    1,129
place                   52        vt and vt_apply         42
cts                     64        finish                  29
balance                 28        gds                     8
route                   1,457     abstracts, 3 corners    143
extractions, 4          68
======================  ========  ======================  ========

Verdicts and figures
--------------------

The top's run in ``make signoff SIGNOFF_FLAGS=--record`` at ``ac21ca0``
(excerpt; the tile's run passes 27 groups with lines of the same kind, and
``lock`` is not applicable in a clone that has no lock beside it):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 46 s
   PASS  clocks       16 of 16 items passed, 136 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  bench        16 of 16 items passed, 461 s
   PASS  routing      6 of 6 items passed, 525 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 1113 s
   PASS  drc          3 of 3 items passed, 1179 s
           note: the deck ran on 263 of the die's 1312 windows; --seed draws others
           note: 152160 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ashfall_npml-compact: 29 passed; not applicable: lock, frozen, antenna, faults, record

=================================  ============================  ============================
figure                             tile (``npml_tile``)          top (``ashfall_npml``)
=================================  ============================  ============================
setup, SS / TT / FF (ps)           +6.8 / +36.5 / +51.8          +31.2 / +72.3 / +82.4
hold, SS / TT / FF (ps)            +19.9 / +11.4 / +2.3          +14.1 / +9.6 / +5.0
clock-pin slew (ps)                27.8                          57.4
IR drop at TT (%)                  0.063                         0.82 (VDD), 1.54 (VSS)
power at TT (mW)                   3.61                          94.01
die (um)                           82.08 x 64.80                 398.25 x 318.60
DRC                                0, 36 of 63 windows           0, 263 of 1,312 windows
synthesis cells                    22,433                        9,475
mutants, control                   100%, 95%                     100%, 90%
coverage, lines / branches         100% / 100%                   98.8% / 97.3%
=================================  ============================  ============================

Own checks
----------

``make signoff`` runs them in a make of their own once both levels are
finished (``own-checks``). ``make view-compare`` was run after it on the same
build.

=============================  ===============================================================
check                          result
=============================  ===============================================================
four-state reset simulation    PASS, 7,728 cycles, 0 unknown on top-level outputs and clock-gate enables
flat timing, ``func``          SS setup +17.9, hold +14.1, loop +75.2 / 183.0, skew 86.5 ps
                               TT setup +72.3, hold +9.6, loop +349.4 / 126.8, skew 86.3 ps
                               FF setup +82.4, hold +5.0, loop +501.1 / 92.7, skew 86.7 ps
flat timing, ``shift``         setup at least 3,751.5 ps, hold as ``func``; PASS
scan shift, tile               2 chains (1,042 and 1,043), 2,085 flops, PASS
scan shift, top                8 chains (8,340 x 4, 706 x 3, 170), 35,648 flops, PASS
final check, tile and top      0 failed at each level (pin bands clear of the SRAM stacks, set
                               chain hops at most 169.3 um, channels 10.8 to 11.664 um)
SLVT share                     6.3% of 427,590 cells (limit 28%)
views against flat timing      done; setup through a tile output at most 37.1 ps easier on the views than flat at SS, pin by pin (``set_out``; ``pm_out`` 30.6)
=============================  ===============================================================

Against release 1.0
-------------------

Release 1.0's figures are those of its record (``runs/release-1.0.rst``) and
of top-route-9, whose layout it repeats.

==================================  ==============================  ==============================
figure                              release 1.0 (square)            release 1.1 (compact)
==================================  ==============================  ==============================
die                                 438.75 x 351.0 um, 154,001 um2  398.25 x 318.60 um, 126,882 um2
core area (um2)                     152,300                         125,339
tile outline                        73.44 x 72.36 um, 5,314 um2     82.08 x 64.80 um, 5,319 um2
west and east strips                53.9 um                         16.2 and 16.6 um
top wire length (um)                472,879                         488,887
power, whole block SS / TT / FF     84.3 / 93.3 / 115.3 mW          84.8 / 94.0 / 116.2 mW
loop setup, flat SS / TT / FF       +46.6 / +343.9 / +503.1 ps      +75.2 / +349.4 / +501.1 ps
setup, flat SS / TT / FF            +20.4 / +69.7 / +85.6 ps        +17.9 / +72.3 / +82.4 ps
hold, flat SS / TT / FF             +13.2 / +8.4 / +0.8 ps          +14.1 / +9.6 / +5.0 ps
top sign-off setup / hold           +27.4 / +5.0 ps                 +31.2 / +5.0 ps
tile sign-off setup SS / hold FF    +7.5 / +3.2 ps                  +6.8 / +2.3 ps
skew, flat SS / TT / FF             80.4 / 79.7 / 85.7 ps           86.5 / 86.3 / 86.7 ps
IR drop at TT, VDD / VSS            1.42% / 1.22%                   0.82% / 1.54%
IR drop at FF power, VDD / VSS      not run                         0.78% / 1.27% of 0.77 V
cells, 16 tiles and the top         426,433                         427,590
SLVT share                          6.6%                            6.3%
top stages, synthesis to views      1.7 h                           2.2 h
``make -k -j2 signoff``             2.34 h                          2.6 h to the views, then 55 min
==================================  ==============================  ==============================

Whole-block power at SS and FF is the sum of the top's own cells from its
power group alone at that corner, each tile from its own run at that corner
and the SRAMs at their one typical view (25.71 mW). The top's runs themselves
count each tile at its TT run. IR at FF power is the IR group alone on the
top at FF (``-D power_corner=FF``), with the tiles at their TT power.

Large views
-----------

GDS, netlist and SPEF are not committed. Those of the release build, from
``build/compact/LEVEL/views``:

==========================  ============  ================================================================
file                        bytes         SHA-256
==========================  ============  ================================================================
``npml_tile.gds``           29,712,576    d8045753cf72b38efc1bfda74c71d3b45a62f904f0a0c77657ac19d633286fe3
``npml_tile.v``             3,820,359     a0db0af217dab764014dd6a4a6c6978f3f451eedb6849ccca1b4df14d8816795
``npml_tile.spef``          32,115,183    4d9934db71d5a01b700c17503f5f95b4bf8c48229f4b4d4cbe7fe8405e11a772
``ashfall_npml.gds``        65,088,562    cc4c480e5ae5b729076a55b3ccef9499a36d0622e419f2cd340b49d751a90ff9
``ashfall_npml.v``          6,576,594     be67132db733675e931d9cc2d8cee28f33c3d7d5b22aa6008bc18923bf2e38a6
``ashfall_npml.spef``       28,075,787    aca66b92dd2925ef7bbf50a6fd84f24634b211da1f185f50dee2e9d3d1f0fc8c
==========================  ============  ================================================================

The netlists repeat from build to build. The GDS and the SPEF carry the time
at which they were written, so their sums change with every build.

What stays open
---------------

* The compact tile's margins, +6.8 ps of setup at SS and +2.3 ps of hold at
  FF, are 0.7 and 0.9 ps under release 1.0's tile. They are where the flow
  put them on the new outline.
* The compact top has 80 VDD bumps and 63 VSS bumps under the
  specification's bump rule, since VSS's staggered rows and columns fit fewer
  times into the smaller die.
* The clock transition in the tile's views is release 1.0's tree's mean
  (run top-route-4) and was not measured again on compact-2.
* Release 1.0's layout has not been built whole from main since the outline
  became a parameter. CI takes it through the top's floorplan.
* Tile mutant 103 is proved equivalent at the top's ports by two proofs
  joined by an argued induction (``formal/README.rst``).
* IR drop counts the SRAMs at their single typical view at every corner.
* The weaknesses listed in the README stand.

Rebuilding and checking the release
-----------------------------------

.. code-block:: text

   git clone REPOSITORY ashfall && cd ashfall && git checkout ac21ca0
   ln -s /var/cache/SOME_EMPTY_FOLDER build
   make -k -j2 signoff
   signoff run signoff/npml_tile.toml --release -j 3 --out build/signoff/release_npml_tile
   signoff run signoff/ashfall_npml.toml --release -j 8 --out build/signoff/release_ashfall_npml

Release 1.0 is rebuilt the same way from ``5507cb1``. Its layout also
builds from main with ``make OUTLINE=square``, but no sign-off of it has been
run from main (README, Use).
