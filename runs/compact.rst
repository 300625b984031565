Compact outline
===============

The compact outline is release 1.0's RTL in a 398.25 x 318.60 um die
(126,883 um2) instead of 438.75 x 351.0 um (154,001 um2). Its sizes, SRAM
stacks, pin bands and tile order are derived in ``doc/plan.rst`` (section
"Compact outline"); here are the runs that chose them and the build that was
judged. Every run is ``make OUTLINE=compact`` under ``build/compact``, with
the level's fixed thread count (8 for the tile, 12 for the top).

Runs that chose the outline
---------------------------

tile-compact-1: 81.00 x 64.80 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first tile had a core of 78.84 x 62.64 um, 58.0% of the synthesized cells.
It routed with setup +3.0 ps on its own extraction and needed no ECO. Two
things retired it:

* CI's floorplan check, which judges the starting utilization once the
  floorplan has made the flops scan flops, read it above its 58% +-1::

    FAIL  starting utilization: 59.3% of 4939 um2

  Release 1.0's tile reads 58.5% there. A core one step wider (79.92 um)
  gives 58.5% too, and an outline of 5,318.8 um2 within the tile's
  5,320 um2.
* A sign-off run of it, stopped when the tile was replaced, had found one
  corner-spacing marker that the router had not reported::

    fail rules/Corner_Spacing/M3: 1 ... net4777 and net4869 at 58.743 36.657 um

  The tile that replaced it passed the routing group (below), so that marker
  was not followed further.

compact-gr-0: the top on tile-compact-1, to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This top had the order that ``scripts/tile_order.py`` found for the
81.00 um tile (worst edge 270.9 um) and every scan port in the south band.
It was stopped in detailed routing once the tile changed. On its global
routes, flat timing at SS in ``func`` (``make flat-timing
FLAT_TOP_STAGE=route_global``, SPEF from the route stage's estimate) read:

=====================  =========
item                   value
=====================  =========
loop setup             +52.7 ps
setup                  -35.8 ps (``core_rst_n`` to ``s_axi_wready``, before the ECO rounds)
hold                   -0.4 ps
skew                   107.1 ps (before the ECO's clock balance)
global-route overflow  0, after 5 extra iterations; 556,038 um
=====================  =========

The loop met the 25 ps that the outline needs at this point by a wide
margin.

compact-gr-1: the top on tile-compact-2, to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the 82.08 um tile and its own order (worst edge 273.0 um), flat timing
on global routes read loop setup +42.8 ps and one miss::

    Startpoint: u_tile_13/u_branch_metric.square_even[0][11]$_DFF_P_
    Endpoint: scan_out[1] (output port clocked by clk)
    ...
                            1281.9   data arrival time
    SETUP wns -51.6 tns -51.6 violations 1

Tile scan chain 1 ends at tile 13, in row 1 at the east side, and its port
was in the south-west corner, so eleven buffers crossed the die. Release 1.0
put each chain's ports at its row's height. Chains 0 and 1 now end in a band
of their own just below the set stack (0.65 to 0.69 of the west edge), and
chains 2 and 3, which end in row 3, keep the south band. The run was stopped
in detailed routing.

The build judged: compact-1
---------------------------

Tile-compact-2 (79.92 x 62.64 um core) routed with setup +3.1 ps on its own
extraction and needed no ECO; the finished tile reads +14.2 ps in the flow.
The top, compact-1, was built from synthesis on its views with the two scan
bands.

Global route
~~~~~~~~~~~~

The outline is taken at global route by three figures, each met:

=============================================  ===========================  ===================
figure                                         needed                       compact-1
=============================================  ===========================  ===================
flat loop setup at SS (``func``)               at least 25 ps               +42.6 ps
global-route overflow, every layer             none                         0 (after 1 extra iteration)
pins of clock, resets, samples and decisions   clear of the SRAM stacks     pass (floorplan check)
=============================================  ===========================  ===================

The same flat run read setup +5.9 ps, hold +19.9 ps, loop hold +177.3 ps and
a skew of 124.1 ps (574.7 to 698.8 ps, before the ECO's clock balance). The
router used 10.75% of its resources and 524,065 um of wire (``make
OUTLINE=compact route-congestion``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1127296        195735           17.36%             0 /  0 /  0
    M3             1359692        290087           21.33%             0 /  0 /  0
    M4             1038405        121041           11.66%             0 /  0 /  0
    M5             1026174        123380           12.02%             0 /  0 /  0
    M6             1313737         58991            4.49%             0 /  0 /  0
    M7             2102331         67140            3.19%             0 /  0 /  0
    Total          7967635        856374           10.75%             0 /  0 /  0

Plan B (79.92 x 65.88 um tiles in a 406.35 x 325.08 um die) was therefore
not built.

Detailed routing and ECO rounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing ended at setup -0.4 ps in the flow. Each ECO round of
release 1.0 ran again on this layout (``flow/eco_steps.tcl`` prepares each
one); their reports are ``build/compact/ashfall_npml/reports/eco*_status.txt``:

=====  ==================================  ===============================================  ==================
round  started at (setup / hold)           mended                                           routing
=====  ==================================  ===============================================  ==================
1      +6.3 / -1.7 ps                      clock balance, 136 buffers                       clean, 270 nets
2      +43.5 / +1.2 ps                     clock balance, 4 buffers                         clean, 16 nets
3      (clock-pin slew)                    no buffer needed; port registers in 66 stages    clean, 164 nets
4      +32.4 / +1.3 ps                     no clock driver resized (registers 596.7 to      clean, 12 nets
                                           682.9 ps at SS)
=====  ==================================  ===============================================  ==================

In round 1 the router stopped once on DRT-1231 (a pin without access point
on ``u_thru_bus.south_data[148]``, a net the round had not touched); the
round's own remedy released that net's wires and its second pass routed
clean.

Sign-off of compact-1
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ashfall_npml.toml -D outline=compact -j 12 --record``
on compact-1 (uncommitted views of that build) passed 29 groups and failed
one, IR::

    FAIL  ir           1 of 2 items passed, 514 s
            fail drop/VSS: 2.1237 % (at most 2), 14.9 mV at u_set_engine.u_lo_ram.u_macro (5.545, 295.92)

VDD read 1.17% (8.2 mV at a decision SRAM by the east edge). Setup was
+32.4 ps and hold +5.0 ps there. Sorted by drop, the six SRAMs head both
rails' lists, and on VSS the cells of the west and east strips follow at
10 to 11 mV, while the array reads under 7 mV. VDD has a bump column over
each SRAM stack (x = 8.28 and 397.08 um); VSS's outer columns are at 26.68
and 372.28 um, so the stacks' ground current crosses about 21 um of M8,
whose straps were 1.6 um wide at a 21.6 um pitch.

Grid trial on compact-1's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To judge a grid change without a new build, the top's power grid script was
run again on compact-1's finished database, with every VDD and VSS special
wire removed first, and the IR group judged on the result (``signoff run
... -D build=FOLDER --only power,ir``, a folder holding links to compact-1's
files and the regridded database). The same grid rebuilt so read the same
2.1237%, so the trial reproduces the build's grid.

============================  ==========  ==========  ==========  ==========
M8 straps                     VDD, TT     VSS, TT     VDD, FF     VSS, FF
============================  ==========  ==========  ==========  ==========
1.6 um at 21.6 um (built)     1.17%       2.12%       not run     not run
1.6 um at 10.8 um             0.81%       1.54%       0.78%       1.27%
3.2 um at 21.6 um             not run     not run     not run     not run
============================  ==========  ==========  ==========  ==========

The 3.2 um strap was not run, because pdngen limits M8 to 2.0 um
(PDN-0107).

FF figures are at FF power, against 0.77 V. Signals stop at M7, so the M8
pitch changes no routing resource. The compact outline takes M8 at 10.8 um
(``flow/ashfall_npml.cfg.tcl``), and the top was built again from synthesis
with it as compact-2.

The release build: compact-2
----------------------------

Compact-2 is the first build of the top with M8 at 10.8 um, and it is release
1.1's build. It was made in a fresh clone of ``c56a3d3`` with ``build/``
linked to an empty folder (``make -k -j2 signoff``, see
``runs/release-1.1.rst``). The tile came out as tile-compact-2 again: its
views equal the committed ones, and its sign-off figures equal those of its
first run. The top's stages took 2.2 hours from synthesis to its views.

Detailed routing ended at setup -0.4 ps in the flow, as on compact-1. The
four ECO rounds found and mended nearly what they did on compact-1
(``build/compact/ashfall_npml/reports/eco*_status.txt``):

=====  ==================================  ===============================================  ==================
round  started at (setup / hold)           mended                                           routing
=====  ==================================  ===============================================  ==================
1      +5.5 / -1.5 ps                      clock balance, 137 buffers                       clean, 278 nets
2      +43.5 / +1.1 ps                     clock balance, 4 buffers                         clean, 18 nets
3      (clock-pin slew)                    no buffer needed; port registers in 67 stages    clean, 167 nets
4      +31.8 / +1.3 ps                     7 hold buffers at scan inputs of ``errors``,     clean, 14 nets
                                           below the round's 5 ps margin; no clock driver
                                           resized (registers 597.9 to 684.3 ps at SS)
=====  ==================================  ===============================================  ==================

Round 1 stopped on DRT-1231 at the same pin as in compact-1
(``u_thru_bus.south_data[148]``) and routed clean in its second session. The
SLVT stage found no path through a tile output under its 15 ps and swapped
no cell.

Sign-off of compact-2
~~~~~~~~~~~~~~~~~~~~~

Both levels pass (``make -k -j2 signoff SIGNOFF_FLAGS=--record`` at
``ac21ca0``). The top's run, excerpt::

    PASS  ir           2 of 2 items passed, 664 s
    PASS  mutants      2 of 2 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1179 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ashfall_npml-compact: 29 passed; not applicable: lock, frozen, antenna, faults, record

IR now reads VSS 1.54% (10.7 mV) and VDD 0.82% at TT, the grid trial's
figures within 0.01%, and at FF power VSS 1.27% (9.8 mV of 0.77 V) and VDD
0.78%. The worst VSS point is still the ``lo`` set SRAM at the west edge.
Setup is +31.2 ps and hold +5.0 ps, against +32.4 and +5.0 on compact-1.

==================================  ====================  ====================
figure                              compact-1             compact-2
==================================  ====================  ====================
M8 pitch                            21.6 um               10.8 um
IR at TT, VDD / VSS                 1.17% / 2.12%         0.82% / 1.54%
sign-off setup / hold               +32.4 / +5.0 ps       +31.2 / +5.0 ps
power at TT                         94.00 mW              94.01 mW
wire length                         488,877 um            488,887 um
sign-off verdict                    FAIL (IR)             PASS, 29 groups
==================================  ====================  ====================

Flat timing of compact-2 meets setup and hold at every corner in both
modes, with the loop at +75.2 ps (SS), +349.4 ps (TT) and +501.1 ps (FF) and
a skew of 86.5 ps at SS. The sixteen tile clock pins lie between 376.6 and
392.6 ps at SS on the finished extraction (16.0 ps), read in one OpenROAD
session with the flow's clock report (``flow/top_clock.tcl``). The own checks pass,
and ``runs/release-1.1.rst`` has every figure of the release build.
