Ashfall-NPML integration notes
==============================

``ashfall_npml`` is a hard block of 398.25 x 318.60 um (126,882 um2) on ASAP7,
in the compact outline of release 1.1. It holds the sixteen trellis tiles
(``npml_tile``, 82.08 x 64.80 um each) in a four by four array, six SRAMs and
the top's own logic. The two set SRAMs are stacked at the north end of the
west core edge and the four decision SRAMs at the south end of the east core
edge. The block runs its core on ``clk`` at 800 MHz and its AXI4-Lite port on
``axi_clk`` at 400 MHz, and is fed from flip-chip bumps on its M9 straps. Its
ports, registers and protocols are specified in *Ashfall-NPML interface*.
These notes give what the SoC needs to place, clock, constrain, power, test
and assemble it.

Every figure names the run it comes from:

* Run compact-2 is the finished top of the compact outline, built from
  synthesis in a fresh clone at commit ``c56a3d3`` and taken after its fourth
  ECO round and SLVT stage. Its sign-off run, made at commit ``ac21ca0`` (the
  same build, with the top's views committed), times the top on the tile's
  views.
* Run tile-compact-2 is the finished tile of the same clone, with its sign-off
  run. Its sign-off runs at ``c56a3d3`` and ``ac21ca0`` both pass with equal
  figures.
* Flat timing of compact-2 times both finished levels flat, each with the
  SPEF of its own extraction.

The block is signed off in the compact outline at its current RTL. The top's
sign-off run of compact-2 at ``ac21ca0`` and the tile's run of tile-compact-2
both end in SIGNOFF PASS. The top's run passes 29 groups, and its lock,
frozen, antenna, faults and record groups are not applicable. The tile's run
passes 27 groups, with lock, frozen, macros, antenna, levels, faults and
record not applicable. Flat timing of compact-2 meets setup and hold at every
corner in both modes, and the 100 ps skew limit at every corner.

Pins
----

Every signal pin touches the block's outline. The west edge carries the
clocks, the resets, the samples, the AXI4-Lite port and scan, the east edge the
decisions, and the south and north edges the through bus. M4 and M5 pins are
24 nm wide and reach 84 nm into the block, and M6 and M7 pins are 32 nm wide and
reach 69 nm.

A row of the table holds the pins of one port on one edge and layer. Its place
is the centre of the first and the last pin along the edge, y on the west and
east edges and x on the south and north edges, in um from the block's lower
left corner. A port whose pins lie apart on one edge takes a row for each
group. The AXI inputs that the register file does not read (``s_axi_awaddr``
and ``s_axi_araddr`` bits 1 and 0, both ``prot`` inputs and ``s_axi_wstrb``)
sit together at the north end of the AXI pins and may be tied.

This table, the supply table and the SRAM table below are generated from the
finished database of run compact-2 and pasted unchanged. The command, from
the project root, is::

  PIN_DB=build/compact/ashfall_npml/final.odb PIN_OUT=pin_table.rst \
    openroad -exit -no_init scripts/pin_table.tcl

.. Signal pins

=====  ======================================  =========  ====  =====  =======  =======
edge   port                                    direction  pins  layer  from     to
=====  ======================================  =========  ====  =====  =======  =======
west   scan_in[7:2]                            input      6     M4     28.332   29.484
west   scan_en                                 input      1     M4     28.716   28.716
west   scan_out[7:2]                           output     6     M4     28.812   29.388
west   clk                                     input      1     M4     87.948   87.948
west   axi_clk                                 input      1     M4     88.044   88.044
west   smp_data0[5:0]                          input      6     M4     88.140   89.580
west   smp_data1[5:0]                          input      6     M4     88.236   89.676
west   rst_n                                   input      1     M4     88.332   88.332
west   smp_end                                 input      1     M4     88.428   88.428
west   smp_valid                               input      1     M4     88.908   88.908
west   axi_rst_n                               input      1     M4     89.196   89.196
west   smp_start                               input      1     M4     89.388   89.388
west   s_axi_awaddr[12:2]                      input      11    M4     154.572  160.908
west   s_axi_rdata[31:0]                       output     32    M4     154.668  163.116
west   s_axi_wdata[31:0]                       input      32    M4     154.764  163.980
west   s_axi_arready                           output     1     M4     154.956  154.956
west   s_axi_bvalid                            output     1     M4     155.340  155.340
west   s_axi_araddr[12:2]                      input      11    M4     155.532  164.076
west   s_axi_rvalid                            output     1     M4     155.916  155.916
west   s_axi_bresp[1:0]                        output     2     M4     156.396  161.292
west   s_axi_arvalid                           input      1     M4     156.684  156.684
west   s_axi_awvalid                           input      1     M4     158.700  158.700
west   s_axi_wvalid                            input      1     M4     159.084  159.084
west   s_axi_rresp[1:0]                        output     2     M4     159.756  162.060
west   s_axi_rready                            input      1     M4     160.140  160.140
west   s_axi_awready                           output     1     M4     160.620  160.620
west   s_axi_bready                            input      1     M4     161.100  161.100
west   s_axi_wready                            output     1     M4     162.636  162.636
west   s_axi_wstrb[3:0]                        input      4     M4     202.284  202.572
west   s_axi_awprot[2:0]                       input      3     M4     202.668  202.860
west   s_axi_awaddr[1:0]                       input      2     M4     202.956  203.052
west   s_axi_arprot[2:0]                       input      3     M4     203.148  203.340
west   s_axi_araddr[1:0]                       input      2     M4     203.436  203.532
west   scan_in[1:0]                            input      2     M6     215.952  219.280
west   scan_out[1:0]                           output     2     M6     218.640  219.408
east   dec_end                                 output     1     M4     209.964  209.964
east   dec_start                               output     1     M4     210.060  210.060
east   dec_bits[1:0]                           output     2     M4     210.156  210.348
east   dec_valid                               output     1     M4     210.252  210.252
south  thru_in_data[255:100], [39:10], [2:0]   input      189   M7     187.024  211.088
south  thru_in_data[99:40], [9:3]              input      67    M5     195.948  202.380
south  thru_in_valid                           input      1     M5     200.748  200.748
north  thru_out_data[255:100], [39:10], [2:0]  output     189   M7     187.024  211.088
north  thru_out_data[99:40], [9:3]             output     67    M5     195.948  202.380
north  thru_out_valid                          output     1     M5     202.284  202.284
=====  ======================================  =========  ====  =====  =======  =======

Clocks
------

``clk`` and ``axi_clk`` are one synchronous pair. The SoC divides ``axi_clk``
by two from the core clock and delivers both with their rising edges aligned
at the block's pins, so every rising edge of ``axi_clk`` falls on a rising
edge of ``clk``. The constraints create both clocks at their pins with rising
edges at 0, put them in no clock group and time every path between them as
synchronous over the 2.5 ns common period. Commands cross from the AXI side as
pulses one ``axi_clk`` cycle long, results come back as levels held until the
AXI side takes them, and status is read across directly, so no crossing has a
synchronizer and none is excepted from timing.

===========  ===========  ====================  =================  =====================
clock        period (ns)  pin                   uncertainty (ps)   derate
===========  ===========  ====================  =================  =====================
``clk``      1.25         west, M4, y 87.948    35 setup, 8 hold   5%, 10% on SRAM cells
``axi_clk``  2.5          west, M4, y 88.044    35 setup, 8 hold   5%, 10% on SRAM cells
===========  ===========  ====================  =================  =====================

The constraints take the two pins as exactly aligned. Any offset between them
must fit in the 8 ps of hold uncertainty. Beyond that, the thinnest crossing
from ``clk`` to ``axi_clk`` keeps 46.5 ps of hold at SS and 47.8 ps at FF
(``read_data[32]`` to ``u_axi_regs.snapshot[0]``), and the thinnest from
``axi_clk`` to ``clk`` keeps 153.6 ps at SS but only 30.8 ps at FF
(``entry_data[7]`` to ``u_set_engine.held_data[7]`` at SS, ``entry_data[28]``
to ``u_set_engine.held_data[28]`` at FF). An ``axi_clk`` that leads ``clk`` at
the pins therefore eats the FF margin first. These figures come from flat
timing of compact-2, queried on its netlists and SPEF at SS and FF.

Insertion delay
~~~~~~~~~~~~~~~

The sign-off run of compact-2 gives the clock arrival at each of the top's
own registers, midway between its early and late arrival, with the tiles as
views. Flat timing of compact-2 gives the late arrival (with the 5% derate)
at every register of both levels, tiles included. All figures are in ps from
the edge at the clock pin.

===========  ======  ======================================  =========================================
clock        corner  top's own registers (sign-off)          every register of both levels (flat)
===========  ======  ======================================  =========================================
``clk``      SS      561.5 to 643.2, mean 582.0 (2,118)      597.2 to 683.7 (35,478)
``clk``      TT      422.0 to 493.3, mean 438.5 (2,118)      448.6 to 534.9 (35,478)
``clk``      FF      343.3 to 408.1, mean 358.2 (2,118)      364.7 to 451.4 (35,478)
``axi_clk``  SS      580.0 to 595.0, mean 583.3 (170)        not reported
``axi_clk``  TT      417.9 to 431.2, mean 420.6 (170)        not reported
``axi_clk``  FF      322.4 to 335.2, mean 324.9 (170)        not reported
===========  ======  ======================================  =========================================

The flops of each tile spread over 50.4 ps at SS, 37.6 ps at TT and 30.7 ps
at FF (flat timing of compact-2, the same in every tile). The sixteen tile
clock pins lie between 376.6 and 392.6 ps at SS (16.0 ps, late arrival on the
top's extraction with the tiles as views, run compact-2). The six SRAM clock
pins are fed from the register tree and arrive between 624.0 and 652.7 ps at
SS (flat timing of compact-2), all six inside the registers' spread.

Skew
~~~~

The specification limits the core-clock skew to 100 ps across every register
of both levels. ``scripts/clock_skew.tcl`` measures it on the flat netlist of
both finished levels with their SPEF. It takes the arrival of the launching
edge at the clock pin of every ``clk`` register, with the late derate, and
reports the spread from the earliest to the latest. SRAM clock pins are listed
apart. The nominal figure is the same spread without the derate.

======  =========  ===========  ==========  =============================================
corner  registers  skew (ps)    nominal     earliest and latest register
======  =========  ===========  ==========  =============================================
SS      35,478     86.5         81.7        ``u_best_state.gather_decisions[19]`` 597.2,
                                            ``u_thru_bus.south_valid`` 683.7
TT      35,478     86.3         80.5        ``u_best_state.quarter_metric[45]`` 448.6,
                                            ``u_tile_5/u_adapt.delta_p2_13[1]`` 534.9
FF      35,478     86.7         83.1        ``u_best_state.quarter_metric[45]`` 364.7,
                                            ``u_tile_5/g_stage_gate[6].u_gate.enable``
                                            451.4
======  =========  ===========  ==========  =============================================

All figures are from flat timing of compact-2. ``axi_clk`` has no skew limit
of its own, and its 170 registers lie within 15.0 ps of each other at every
corner (sign-off run of compact-2).

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the AXI port and register file.
Both are active low and asynchronous at the pins, and each passes a two-flop
synchronizer on its own clock. Every register inside resets synchronously, so
both clocks must run while a reset is asserted. A reset pin must stay low for
at least four cycles of its clock. At power-up both resets may be released in
either order, because the AXI port takes no transfer until both domains are
out of reset.

========================  ==============================================================
event                     latency
========================  ==============================================================
pin released              the domain is out of reset from the cycle that starts at the
                          second rising edge that samples the pin high
pin asserted              the domain is in reset from the cycle that starts at the
                          second rising edge that samples the pin low
core reset to the tiles   two more ``clk`` cycles, within the four cycles that a sample
                          takes to reach the tiles
first sample accepted     the one on the pins in the first cycle out of core reset
========================  ==============================================================

A core reset alone drops every step in flight, and no decision of a step from
before it comes out after it. The tiles' sets, the active zone, ERRORS and
SECTORS return to their reset values, and after the reset only a new
``smp_start`` opens a sector. The AXI register file keeps its contents, and a
set-window access that waits for the core completes with SLVERR.

An AXI reset alone drops any transfer under way without a response. TARGET
returns to its reset value, which the detector takes at the next sector start,
and the staging and snapshot registers clear. The detector, the set engine
and the active zone go on undisturbed. *Ashfall-NPML interface* (Resets)
gives the cycle of each effect of both resets.

No port accepts a transfer while the logic behind it is in reset:

* Samples on the pins while the core is in reset are not accepted.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are gated by the
  synchronized core reset, so the AXI port takes no address or data while the
  core is in reset.
* The AXI ready and valid outputs are 0 from the cycle after the AXI domain
  enters reset, and the port takes transfers again once the domain is out of
  reset.
* The through bus has no reset and passes data through either reset.

The pin to first-stage paths are bounded to one period of their clock and
have no hold check, since the second stage absorbs any sampling edge.

Port budgets
------------

Every port delay counts from the clock at a reference register of the block,
the one whose arrival is nearest the mean of the top's own registers of that
clock (``u_best_state.quarter_metric[17]`` for ``clk`` and
``u_axi_regs.staging[29]`` for ``axi_clk`` at SS in the sign-off run of
compact-2). At the clock pin the SoC therefore sees each budget shifted by
the mean insertion delay of the table above. A maximum input delay is the
latest the SoC may deliver data to the pin, and a maximum output delay the
part of the cycle that the SoC takes after the pin. Every minimum is 0, so
inputs must hold until the reference register's clock edge.

The budgets in use (``func``, with the scan enable at 0) are in ps.

=======================================  ===========  =========  ==========
ports                                    clock        input max  output max
=======================================  ===========  =========  ==========
``smp_*``                                ``clk``      500
``dec_*``                                ``clk``                 560
``thru_in_*``                            ``clk``      625
``thru_out_*``                           ``clk``                 625
``s_axi_*`` inputs                       ``axi_clk``  1,000
``s_axi_*`` outputs                      ``axi_clk``             1,000
``scan_in[6:0]`` and ``scan_out[6:0]``   ``clk``      625        625
``scan_in[7]`` and ``scan_out[7]``       ``axi_clk``  1,250      1,250
=======================================  ===========  =========  ==========

In scan shift (``shift``, both clocks at 10 ns, scan enable at 1) every input
and output takes 5,000 ps on its clock. The resets are bounded by a maximum
delay from the pin to the synchronizer, 1,250 ps for ``rst_n`` and 2,500 ps for
``axi_rst_n`` in use and 10,000 ps for both in shift. ``scan_en`` is a
constant in each mode and is not timed.

Both modes assume the same environment at the pins:

* Every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R``.
* Every output drives 3.0 fF.

On these assumptions the sign-off run of compact-2 met setup by 31.2 ps at
SS and hold by 14.1 ps at SS and 5.0 ps at FF with the tiles as views, and flat
timing of compact-2 met setup by 17.9 ps at SS, 72.3 ps at TT and 82.4 ps at
FF and hold by 14.1 ps at SS, 9.6 ps at TT and 5.0 ps at FF.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on the M9 straps of
its mesh:

.. Supply pins

===  =====  ======  =====  ======  =======  =======  ================
net  layer  straps  width  pitch   first x  last x   y
===  =====  ======  =====  ======  =======  =======  ================
VDD  M9     19      1.600  21.600  8.280    397.080  1.071 to 317.529
VSS  M9     19      1.600  21.600  5.080    393.880  1.071 to 317.529
===  =====  ======  =====  ======  =======  =======  ================

The mesh carries power down to the tiles' M5 pins and the SRAMs' M4 pins. Its
straps, as built in the finished database of compact-2:

=====  ==========  ==========  ============  ==========
layer  direction   width (um)  spacing (um)  pitch (um)
=====  ==========  ==========  ============  ==========
M9     vertical    1.6         1.6           21.6
M8     horizontal  1.6         1.6           10.8
M7     vertical    0.544       0.544         10.8
M6     horizontal  0.288       0.096         5.4
M5     vertical    0.12        0.072         5.4
=====  ==========  ==========  ============  ==========

M1 and M2 carry the cell rails. M7 has no strap over the through-bus corridor,
and the SRAMs take M5 straps of their own. M8 runs at half the pitch of M9.
The outer VSS bump columns stand about 26 um in from the die's west and east
edges, where the SRAM stacks sit, so the stacks' ground current runs sideways
on M8 (``runs/compact.rst``).

Feed points
~~~~~~~~~~~

The IR analysis feeds each rail from flip-chip bumps on its M9 straps, as the
specification places them. Each rail has a bump on every second strap of its
own, 43.2 um apart in x, and every 43.2 um in y, and VSS is staggered from VDD
by one strap pair in x and half a pitch in y. On this die VSS therefore fits
nine columns and seven rows against VDD's ten and eight. A bump is a 16 um
pad, so it feeds its strap at its centre and 6 um either side along it. The
points are generated from the top's grid by ``scripts/feed_points.tcl`` into
``signoff/ashfall_npml.compact.power.toml``, and the sign-off run of
compact-2 used these points.

====  =====  ==================================  ==================================  ======
rail  bumps  bump centres in x                   bump centres in y                   points
====  =====  ==================================  ==================================  ======
VDD   80     8.28 to 397.08, every 43.2 (10)     8.0 to 310.4, every 43.2 (8)        240
VSS   63     26.68 to 372.28, every 43.2 (9)     29.6 to 288.8, every 43.2 (7)       189
====  =====  ==================================  ==================================  ======

The drop figures below hold for bumps at these points. With fewer bumps or
bumps placed otherwise, the IR analysis must be run again on the SoC's own
feed points.

IR drop
~~~~~~~

The 3% static drop allowed on each rail is shared, 2% at the top from the feed
points to the tile pins and its own cells, and 1% inside a tile from its M5
pins. The analysis is static with ideal supplies at the feed points, runs at
TT power and counts each SRAM at its Liberty power plus 2 mW.

======  ====  =====  ===============  ================================================  ==============
level   rail  share  drop             worst place                                       run
======  ====  =====  ===============  ================================================  ==============
top     VDD   2%     0.815%, 5.7 mV   ``u_traceback.g_bank[0].u_ram.u_macro``           compact-2
top     VSS   2%     1.536%, 10.7 mV  ``u_set_engine.u_lo_ram.u_macro``                 compact-2
tile    VDD   1%     0.063%, 0.44 mV  ``clkbuf_0_clk_regs`` (28.026, 38.07)             tile-compact-2
tile    VSS   1%     0.061%, 0.43 mV  ``clkload1`` (40.014, 39.42)                      tile-compact-2
======  ====  =====  ===============  ================================================  ==============

Adding the worst figures of both levels gives 0.88% on VDD and 1.60% on VSS
against the 3%.

The IR group was also run at FF power on compact-2 (``-D power_corner=FF``)
and read 0.785% on VDD (6.0 mV, at ``clkbuf_5_25_0_clk_regs``) and 1.274% on
VSS (9.8 mV, at ``u_set_engine.u_lo_ram.u_macro``) against FF's 0.77 V. That
run takes the top's own cells at FF and counts each tile at the 3.612 mW of
its TT run, as the sign-off command does for a hardened block, so the tiles'
extra 1.18 mW each at FF is left out of it.

Power by workload
~~~~~~~~~~~~~~~~~

The full sign-off runs give power at TT, on the activity of the bench run
``workload`` (7,790 ns, the ``sustain`` case of one 2,600-step sector at 2 bits
per cycle, with random through-bus traffic). Activity comes from a simulation
without cell delays, so glitch power is left out. The power group alone, run
with ``-D power_corner=SS`` or ``FF``, gives the other corners on the same
activity. For the tile (tile-compact-2):

======  ========  ========  =========  ========
corner  total     clock     leakage    energy
======  ========  ========  =========  ========
SS      3.15      0.89      0.254      24.5 nJ
TT      3.61      1.07      0.034      28.1 nJ
FF      4.79      1.45      0.021      37.3 nJ
======  ========  ========  =========  ========

The kit's SS corner is 0.63 V at 100 C, TT 0.70 V at 25 C and FF 0.77 V at
0 C, so leakage is highest at SS.

============  ==============  ========  ========  ========  =========  =========  ========
level         run             total     tiles     SRAMs     own cells  clock      energy
============  ==============  ========  ========  ========  =========  =========  ========
one tile      tile-compact-2  3.61                          3.61       1.07       28.1 nJ
whole block   compact-2       94.01     57.80     25.71     10.50      3.49       732.4 nJ
============  ==============  ========  ========  ========  =========  =========  ========

Power is in mW, and the clock column is the clock network's share as each
report gives it. The sign-off run of the top counts each tile at the 3.612 mW
of the tile's own run. Its SRAM share matches 13.71 mW from the SRAMs' Liberty
views (the power check's instance report) plus the 2 mW a macro of the
configuration. The SRAMs have typical views only, so their share is an
estimate. Leakage is 0.80 mW at the top, 0.77 mW of it in the SRAMs, and
0.034 mW in a tile.

The top's power group alone at SS and FF (compact-2, ``-D power_corner``)
gives 92.21 and 97.24 mW. Those runs still count each tile at the 3.612 mW of
its TT run and the SRAMs at their one view, so only the top's own cells (8.71
and 13.74 mW) change with the corner. With each tile at its own run of the
same corner, the whole block comes to:

======  =========  ==========  ========  ========
corner  own cells  16 tiles    SRAMs     total
======  =========  ==========  ========  ========
SS      8.71       50.35       25.71     84.77
TT      10.50      57.80       25.71     94.01
FF      13.74      76.71       25.71     116.15
======  =========  ==========  ========  ========

The SS and FF totals are sums of the runs named above, not the figure of one
run.

Layers, keep-outs and halo
--------------------------

The block uses every layer from M1 to M9 over its whole outline, so no track
is left for SoC routing across it. SoC signals that must cross from south to
north use the through bus. Above M9 the block draws nothing.

=========  ==============================================================
layer      use
=========  ==============================================================
M1, M2     cell rails, M2 also signal routing
M2 to M7   top signal routing, M6 and M7 over the tiles
M1 to M5   inside the tiles, with the tiles' power pins on M5
M1 to M4   inside the SRAMs, with their pins and supply bars on M4
M5 to M9   power straps, the M8 and M9 mesh across the whole block
=========  ==============================================================

Routed wire of run compact-2 by layer, in um: M2 109,482, M3 166,414,
M4 70,454, M5 69,884, M6 33,650, M7 39,003, none on M1, M8 or M9.

Inside the block:

* No cell row of the top lies within 2.16 um of a tile or an SRAM, and each
  SRAM also has a placement blockage 2.16 um beyond its outline.
* M4 blockages 16 nm wide run along both upright edges of each SRAM, open on
  its pin tracks, so that the router keeps wire ends 40 nm from its outline.
* The through-bus corridor on M7, 24.128 um wide from x 187.008 to 211.136 um,
  has no power strap.

Outside, the block asks for no halo. Its core sits 1.08 um inside the outline,
and its M9 straps end 1.071 um short of the south and north edges. The set
SRAMs sit 1.080 um inside the west edge and the decision SRAMs 1.090 um
inside the east edge. The SoC's shapes next to the edges were not checked against the
block (see `What was not analysed`_).

Through bus
-----------

256 data bits and a valid cross the block from the south edge to the north
edge in two register stages, one in each edge strip. The route between them
runs on M7 in a corridor over the tile array.

================  ===================================================================
property          value
================  ===================================================================
latency           data and valid on the pins in cycle ``c`` come out in cycle ``c + 2``
reset             none, both resets leave the stages alone
idle              ``thru_out_data`` holds its last value while the valid is low
flush             two cycles with ``thru_in_valid`` low
corridor          M7, x 187.008 to 211.136 um (24.128 um), from the floorplan of
                  run compact-2
pins              south ``thru_in_*`` and north ``thru_out_*``, x 187.024 to
                  211.088 um, on M5 and M7 (see the pin table)
budgets           625 ps in and 625 ps out on ``clk``
thinnest hold     +17.7 ps at SS (``u_thru_bus.south_data[145]`` to the scan input
                  of ``u_thru_bus.south_data[35]``), +5.1 ps at FF
                  (``u_thru_bus.south_data[246]`` to ``thru_out_data[246]``, from
                  the south stage to the north stage), flat timing of compact-2,
                  queried on its netlists and SPEF
================  ===================================================================

At the ``thru_out_*`` pins flat timing keeps at least 10.6 ps of hold at FF
(``thru_out_data[133]``). Flat timing takes its port reference among every
``clk`` register, tiles included, so its reference arrives later than the one
described in `Port budgets`_. With that reference, the sign-off run of
compact-2 keeps at least 40.1 ps of hold at every output at FF.

The data registers of each stage are clock-gated by the valid they belong to,
and the valid registers run on the free clock. The stage registers are scan
flops on the top's own chains, so the bus outputs toggle during scan shift.

Scan
----

The block has eight scan chains. Chains 0 to 3 run through the tiles
(``u_tile_N``), four tiles each, each tile's two chains in turn, and chains 4 to 6 hold the top's
own ``clk`` registers and chain 7 its ``axi_clk`` registers. No chain ends on
the first stage of a reset synchronizer, and the SRAMs are on no chain. The
block has no memory test logic.

=====  ==================================  ===========  ======  =============  =============================
chain  ports                               clock        length  polarity       through
=====  ==================================  ===========  ======  =============  =============================
0      ``scan_in[0]`` and ``scan_out[0]``  ``clk``      8,340   non-inverting  tiles 9, 6, 5, 7 (row 0)
1      ``scan_in[1]`` and ``scan_out[1]``  ``clk``      8,340   non-inverting  tiles 10, 4, 14, 13 (row 1)
2      ``scan_in[2]`` and ``scan_out[2]``  ``clk``      8,340   non-inverting  tiles 8, 11, 1, 15 (rows 2, 3)
3      ``scan_in[3]`` and ``scan_out[3]``  ``clk``      8,340   non-inverting  tiles 2, 0, 3, 12 (rows 2, 3)
4      ``scan_in[4]`` and ``scan_out[4]``  ``clk``      706     non-inverting  top
5      ``scan_in[5]`` and ``scan_out[5]``  ``clk``      706     non-inverting  top
6      ``scan_in[6]`` and ``scan_out[6]``  ``clk``      706     non-inverting  top
7      ``scan_in[7]`` and ``scan_out[7]``  ``axi_clk``  170     non-inverting  top
=====  ==================================  ===========  ======  =============  =============================

The tiles are listed in shift order, and array rows count from the north.
The lengths are those of the scan shift simulation of compact-2, which traced
35,648 scan flops, all on chains, and passed on every chain. A tile's chains
are 1,042 and 1,043 flops long, and its second chain inverts (scan shift
simulation of tile-compact-2), so each of chains 0 to 3 passes four
inversions.

Test settings:

* ``scan_en`` at 1 selects shift. It also drives the test enable of every
  clock gate, so every gated register shifts.
* Shift runs at 100 MHz on both clocks, with the edges aligned as in use.
* ``rst_n`` and ``axi_rst_n`` are held high (inactive) during shift. The
  simulation ran only that way.
* There is no other test pin. Capture uses the functional paths with
  ``scan_en`` at 0, which the ``func`` constraints time at 800 MHz and
  400 MHz.
* ``scan_en`` is a constant in both modes, so its change between shift and
  capture is not timed and must settle while the clocks are quiet.
* Every functional output toggles during shift, so the SoC must ignore the
  decision, through-bus and AXI outputs while ``scan_en`` is high.

SRAM cells to merge
-------------------

The six SRAMs are the kit's ``fakeram7_256x34`` (set store) and
``fakeram7_256x32`` (decision banks) abstracts, for which the kit has no
layout. The flow's GDS of the top therefore leaves the cells
``fakeram7_256x34`` and ``fakeram7_256x32`` empty, and the SoC merges the
memory layouts into them at assembly. Each instance is placed by its cell
origin and orientation, as below. ``MY`` is a mirror about the y axis, so the
set SRAMs' origin is at their east edge. In the netlist the instance names
are escaped identifiers (``\u_traceback.g_bank[0].u_ram.u_macro``).

.. SRAMs

===================================  ===============  ===========  ================  ================  ==============
instance                             master           orientation  lower left        cell origin       size
===================================  ===============  ===========  ================  ================  ==============
u_set_engine.u_hi_ram.u_macro        fakeram7_256x34  MY (FN)      1.080, 228.720    10.010, 228.720   8.930 x 42.000
u_set_engine.u_lo_ram.u_macro        fakeram7_256x34  MY (FN)      1.080, 275.136    10.010, 275.136   8.930 x 42.000
u_traceback.g_bank[0].u_ram.u_macro  fakeram7_256x32  R0 (N)       388.800, 140.400  388.800, 140.400  8.360 x 42.000
u_traceback.g_bank[1].u_ram.u_macro  fakeram7_256x32  R0 (N)       388.800, 94.272   388.800, 94.272   8.360 x 42.000
u_traceback.g_bank[2].u_ram.u_macro  fakeram7_256x32  R0 (N)       388.800, 47.808   388.800, 47.808   8.360 x 42.000
u_traceback.g_bank[3].u_ram.u_macro  fakeram7_256x32  R0 (N)       388.800, 1.632    388.800, 1.632    8.360 x 42.000
===================================  ===============  ===========  ================  ================  ==============

The sign-off run of compact-2 read the GDS with the SRAM cells empty and
took both SRAM masters as black boxes, checked as their LEF pins against the
block's wires. Its DRC ran on 263 of the die's 1,312 windows and found no
judged marker (152,160 markers lie in the 16 rules that stock blocks break too
and are not judged), and LVS passed. The spacing between the real memory
layouts and the block's routing at their pin edges can only be checked on the
merged layout, so DRC of the SRAM surroundings is part of the SoC's assembly
check.

What was not analysed
---------------------

* Coupling between levels. Each level is extracted alone, so flat timing
  grounds the coupling between the top's wires and the tiles' nets. It uses
  one set of extraction rules for both corners. Coupling to SoC wires near the
  block's edges was not analysed either.
* Antenna. The kit has no antenna rules, and the sign-off runs of both levels
  report the antenna group as not applicable.
* Scan beyond a zero-delay shift. The scan simulation is zero-delay and
  two-state, pulses both clocks from one source and checks shift only. Shift
  timing is covered by the ``shift`` constraints, and capture by ``func``.
* Dynamic IR drop, the tiles' current at FF in the IR drop at FF power, glitch power,
  and the SRAMs' power at SS and FF. Power and IR drop come from one workload
  with zero-delay activity, IR drop from its TT power, and the SRAMs have
  typical views only.
* The SRAMs' timing, which rests on the kit's typical views with a 10% derate
  at every corner.
