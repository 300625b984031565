Top clock tree and routing
==========================

Every run here is of the top ``ashfall_npml`` with the tiles as macros, at SS
with the 5% derate and the locked uncertainty, in ``func``, 6 threads.

Clock tree on the tree builder's own macro tree
-----------------------------------------------

The first clock tree (commit ``4db8977``, tile views written from the placed
tile) let the tree builder put the 16 tile clock pins on a macro tree of its
own and balance the registers against it. The placed tile's view has an
unbuffered clock net inside, so its clock-tree path read 1,074 ps, and the
builder delayed the top's registers to match. The AXI registers stayed at
about 100 ps, and repair met 916 endpoints that missed hold by up to 1.4 ns
before it stopped on RSZ-0060 (buffer limit).

On views written from the tile's clock tree (``TILE_CLOCK=propagated``), the
builder's macro tree spread the 16 tile clock pins from 326 to 426 ps, against
the 30 ps that the loop budget allows, and the AXI registers sat 520 ps ahead
of the core registers.

Own H-tree (top-cts-1)
----------------------

``flow/top_cts.tcl`` (commit ``d3c1132``) takes the tile clock pins off before
the tree builder runs and drives them from an H-tree of its own: a feeder at
the clock port, a root at the centre of the 16 pins and one buffer at the
centre of each quadrant, all BUFx12, with equal branches at each level. Delay
chains at the roots then balance the top's core registers to the tiles' flops
(pin arrival plus the tile's clock-tree path) and the AXI registers to the
core registers. On the routed tile's views (run tile-route-3):

.. code-block:: text

   tile flops at 660.4 ps (pins 434.9 + tile tree 225.4), top clk registers at 500.3, axi registers at 101.4
   after balance: tile flops 608.7, top clk registers 603.8, axi registers 602.1 ps
   tile clock pins: 382.1 to 384.5 ps, spread 2.4 ps
   cts: WNS 1.5 TNS 0.0 (ps)

These are estimates from placement parasitics. Skew over every register of
both levels is judged on flat timing with extracted parasitics.

top-route-1: pins without a path
--------------------------------

Detailed routing stopped at the end of its first pass on DRT-0255 at 17 nets.
Eleven were pins of the two set SRAMs, which are mirrored (MY) so that their
pins face the array. Their pins are M4 bars 24 nm high whose centres lay 12 nm
off the M4 track grid. The SRAM grid's last M5 strap pair also ran over the
pin edge. The other six were tile pins on M5 at a tile's north edge, under an
M6 strap of the top that ran along that edge.

Fixes, all in the floorplan and power grid scripts:

* SRAMs move up to the next M4 track, so that their pin centres are on it.
* The SRAM grid's straps start 1.2 um in, and end 2 um short of the pin edge.
* The top's M6 offset is chosen so that every strap pair keeps clear of every
  tile edge.

top-route-2: tiles off the track grid
-------------------------------------

The SRAM pins then routed, but the same six tile pins still had no path. The
column pitch of 85.32 um is 1,777.5 M5 tracks, so every other tile column sat
half a track off the top's grid, and the array's corner was off the M4 grid.
The column pitch is now 85.104 um (channels of 11.664 um), a whole number of
sites and M5 tracks, the row pitch stays 84.24 um, and the array's corner is on
both grids.

top-route-3
-----------

Commit ``28e9d00`` (tiles on the track grid and the M6 offset), with the
views of run tile-route-3, 6 threads. Its finishing stage was run again at
``008fb76``, as below.

=========================  =========================================
step                       result
=========================  =========================================
placement                  WNS -57.4 ps (placement parasitics)
clock tree                 tile pins spread 2.4 ps; WNS 0.3 ps
global route and repair    WNS 0.3 ps, hold repaired (45 buffers)
detailed route             0 violations after 4 passes, 48.6 min
extracted                  setup 19.9 ps at SS, hold -79.6 ps at FF
ECO                        repair changed nothing; database kept
=========================  =========================================

The hold misses sat between tile outputs (``dec_out``) and the top's
``gather_decisions`` registers. The repair inserted no buffer, since each fix
would have broken setup at SS on the same path.

The H-tree and delay-chain nets had been named after their buffers. A SPEF
reader takes ``NAME:N`` for pin N of the instance NAME, so those 34 clock
nets lost their inner nodes (1,130 SPEF warnings in flat timing), Verilator
refused the netlist of the scan simulation, and the sign-off command's gate
simulation stopped on the same names. The finishing stage now renames any net
that shares an instance's name, and it was run again on the same routed
database (``build/rename``). All figures below are from that database; the
extracted setup slack at SS then read 0.9 ps, against 19.9 ps with the clock
nets partly annotated.

Flat timing
-----------

``make flat-timing`` on the top (renamed) and tile-route-3, with both SPEFs:

=============  ==========  ==========  ==============  ============  ==========
mode, corner   setup (ps)  hold (ps)   loop setup      loop hold     skew (ps)
=============  ==========  ==========  ==============  ============  ==========
func, SS       -29.7       -30.4       -29.7           111.6         119.7
func, FF       126.2       -1.6        474.7           51.3          77.4
shift, SS      3,803.5     -30.4       \-              \-            \-
shift, FF      4,399.7     -1.6        \-              \-            \-
=============  ==========  ==========  ==============  ============  ==========

The worst loop edge is from tile 14 to tile 9 (``pm_out[4]`` to
``pm_obs[5]``), one of the three-pitch edges of the array, and it misses by
29.7 ps at SS. Skew over all 35,478 registers is 119.7 ps at SS, from the
tiles' flops (earliest 476.6 ps, ``u_tile_9``) to the traceback's address
registers beside the east SRAMs (latest 596.3 ps), against the 100 ps limit.
The top's tree was balanced on placement parasitics with the platform's clock
estimate, which put the tile pins at 382 ps; the routed H-tree is faster.

The scan shift simulation passes on the routed top: chains 0 to 3 of 8,340
flops through the tiles, chains 4 to 6 of 706 and chain 7 of 170 on the AXI
clock.

Sign-off
--------

The first full ``signoff run`` of the top read the database before the
renaming. Its DRC, bench, coverage and mutant groups stand: bench and coverage
pass (98.6% of lines, 97.2% of branches), mutants pass (100% and 95% in
control), and the deck found 136 markers of M4.S.2 (M4 spacing, 40 nm) at
x = 34.8 um, where the routes leave the pins of the mirrored set SRAMs, in the
317 of 1,584 windows that it ran on. Every other group was run again on the
renamed database (``--only``, every group but the function ones, the lock and
DRC):

.. code-block:: text

   setup_slack_func_SS_ns=0.000861  hold_slack_func_SS_ns=-0.030393
   hold_slack_func_FF_ns=-0.001646  clock_skew_ns=0.103  clock_latency_ns=0.550
   power_mw=92.77 (macros 82.43)  ir_drop_pct=1.557  router_violations=0
   utilisation_pct=59.3  wire_length_um=465958

Gate simulation, equivalence, RTL, crossings, placement, macros, grid,
routing, antenna, power, IR drop (from the bumps of the specification), LVS,
corners and parasitics pass. The misses:

* slack: hold at SS by 30.4 ps from ``read_data`` to ``u_axi_regs.snapshot``
  (11 endpoints), a path from the core clock to the AXI clock. Setup is met on
  the tile's views (0.9 ps); flat timing, above, is what judges the loop.
* clocks: one clock pin, ``u_best_state.delay_decisions[1]``, has a slew of
  70.7 ps at TT against 60 ps.
* electrical: 16 tile ``scan_en`` pins see a 2.33 ns slew, since the tile of
  this pass had its 2,109 SE pins on the port (fixed in the tile since).
* structure: the AXI response bits that are always 0 and the address,
  protection and strobe inputs that the register file ignores were not yet
  allowed; they are now, with the interface's reasons.
* levels: the tile does not pass.

What the next run changes
-------------------------

* Balance the tree on global-route parasitics, so that the top's registers
  are not delayed against an H-tree estimate that routing then beats.
* The worst loop edge and the ``pm_obs`` copy: ``pm_obs[5]`` is also the
  tile's own worst endpoint, so the copy register is to sit beside the
  compare logic rather than beside its output pins.
* The tile of this pass is tile-route-3; the top is to take the views of the
  tile that the flow now builds.

top-route-4
-----------

Commit ``b3218d5`` on the views of run tile-route-6, 6 threads, with the
fixes that top-route-3 called for: the tree balanced on global routes, the
SRAM clock pins on buffers of their own, M4 keep-outs along the SRAMs' edges,
and repair aiming 30 ps past zero at setup.

Clock tree on global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first global route of the same H-tree (one buffer a quadrant driving four
tiles) spread the 16 tile clock pins from 362 to 414 ps, against 2.2 ps on
placement parasitics. Within the north-west quadrant, tiles 9 and 10 arrived at
363 ps and tiles 6 and 4 at 408 and 414 ps: the router makes the quadrant's
net one Steiner tree, and the far pair hangs on its trunk. Every branch is now
a two-pin net from a buffer of its own at the branch point. With that, a trial
global route still read 40.8 ps, now between quadrants (the north-east tiles
near 366 ps, the north-west ones near 340 ps), since the branches take
different layers. The balance stage (``flow/top_balance.tcl``) routes the
placed tree once, adds BUFx2 stages ahead of the early tiles' buffers and sets
the delay chains, and the route stage starts from its database:

.. code-block:: text

   tile clock pins 331.4 to 372.2 ps (spread 40.8), tile flops at 553.3, top clk registers at 609.4, axi registers at 590.5
   tile clock pins: 16 delay stages of 23.3 ps, latest 372.2 ps
   core clock: registers at 609.4 ps against 576.6, stages of 23.3 ps, clk_delay 2 to 1, htree_delay 0 to 0
   (route stage, after repair)
   tile clock pins 361.2 to 376.3 ps (spread 15.1), tile flops at 572.8, top clk registers at 588.5, axi registers at 590.5

Editing clock nets and then repairing in one session stopped twice on
``EST-0104 inconsistent parasitics state``, once inside an incremental global
route and once after a second full one, so the balance is a stage of its own.

Loop wires and the tile's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Repair on global routes reached a worst setup slack of 31.1 ps on the tile's
views and added 737 hold buffers (through-bus outputs first). The path-metric
wires on global routes still ran up to 438.1 ps (tile 14 to tile 9, against
the 250 ps of the loop budget), yet the loop met on the views, since the
tile's ``pm_in`` constraints leave the rest. Taking one loop path apart showed
why the first pass met on the views and missed on flat timing: the view gave
``pm_in_3[4]`` a setup constraint of 389.7 ps, while the tile's own derated
path, with the port's delay at zero, needs 427.7 ps (591.1 ps to the
``pm_obs`` copy register against a capture clock at 188.1 ps, plus 24.7 ps of
setup). Dividing out the 5% derates gives 389.7 ps exactly, so
``write_timing_model`` leaves the SDC's derates out, and the top cannot
derate a constraint. That is the 30 ps between the first pass's hierarchical
and flat loop slacks. The views now carry the derated constraints
(``flow/abstract.tcl``); at SS the setup constraints of ``pm_in`` grew by
about 38 ps and the hold constraints by about 19 ps. This run placed and
routed on the old views, with 30 ps of repair margin standing in, and its
ECO and sign-off read the new ones.

Detailed routing with 40 nm keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route of this run was stopped after its first optimization
pass (84 minutes). It had come down from 5,023 to 1,287 violations, but 910 of
them were M4 spacing and did not move (925 after the first pass):

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     V6
   Metal Spacing        2      6     51      0    910      0      8      0      0

The M4 keep-outs along the SRAM edges were 40 nm wide. The technology LEF
counts M4 of 25 nm or wider as wide metal, which needs 72 nm from its
neighbours, and the wires into the SRAM pins run 24 nm beside the keep-out's
segments. The keep-outs are now 16 nm wide, which with the router's 24 nm
still holds wire ends 40 nm from the SRAM's obstruction. The route was started
again from the balanced database with the narrow keep-outs (6 threads), and
once more with no keep-outs at all (8 threads, in a separate folder) in case
the narrow ones also fail, and both now read the tile views with derated
constraints.

Detailed routing with 16 nm keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both routes reached 0 violations. With the narrow keep-outs (6 threads, the
flow's count) M4 spacing after the first pass fell from 925 to 16, and the
router took 75.7 minutes:

.. code-block:: text

   pass         violations   minutes
   initial      4,109        36.4
   1st          327          36.3
   2nd          147          1.9
   3rd          1            1.0
   4th          0            0.0

The route without keep-outs (8 threads) took 61.0 minutes to 0 violations;
it served only as a fallback and was not taken further. The route stage read a
worst setup slack of 31.1 ps on global-route parasitics, and 59% of the core
is cells.

Extraction and ECO
~~~~~~~~~~~~~~~~~~

On the extracted routing the top met setup by 1.5 ps and missed hold by
18.5 ps, on 15 endpoints from the core clock into the AXI registers
(``u_axi_regs.snapshot``). The two clocks come from two ports through trees of
their own, so no part of their paths is common, and the 5% derate on each tree
of nearly 600 ps opens about 60 ps between them. The first try of the ECO
inserted 17 hold buffers and then reported no net to reroute: repair had
already taken the wires of the nets that it split, and the ECO counted only
nets that still had wires, so it kept the routed database with its misses (the
same happened silently in top-route-3). It now counts every net of a new or
resized cell.

Flat timing before the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database went through the finishing stage in a folder of its own,
and ``make flat-timing`` read it with tile-route-6, both with SPEF:

=============  ==========  ==========  ==============  ============  ==========
mode, corner   setup (ps)  hold (ps)   loop setup      loop hold     skew (ps)
=============  ==========  ==========  ==============  ============  ==========
func, SS       -20.4       -18.5       +33.8           +141.1        129.7
func, FF       +125.9      -5.3        +499.7          +75.3         \\-
shift, SS      +3,836.9    -18.5       \\-              \\-            \\-
shift, FF      +4,412.9    -5.3        \\-              \\-            \\-
=============  ==========  ==========  ==============  ============  ==========

The loop now meets: its worst edge is again tile 14 to tile 9, at +33.8 ps,
against -29.7 ps in top-route-3. The setup misses run from tile 12's
``pm_obs`` register into the first stage of the best-state search (10
endpoints, worst ``u_best_state.quarter_index[6]``), which the top's own
timing on the tile's views read as met. The views' output arcs leave the derate
to the top, as their constraints did before, so they are the next thing to
check against the tile's own paths. The SS hold misses are the clock-to-AXI
paths that the ECO repairs. Skew grew to 129.7 ps: the top's own register tree
reaches the through-bus north stage at 458.1 ps and the tiles' flops run to
597.5 ps, so the tree's spread, not the balance of its mean, now sets the
skew.

The ECO with the corrected count inserted 17 hold buffers and began to reroute
their 36 nets. Its detailed route went through the whole die at the pace of a
first routing pass (70% after 25 minutes, 50 violations). It was stopped
unfinished at the end of that session; the routed database before the ECO is
the one that flat timing read.

.. image:: img/ashfall_npml_route4.png
   :width: 80%

*Run top-route-4 as routed, before its ECO: M6 and M7 with the cell and macro
outlines.*

The clock set again on extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals on the routed and extracted top (SS, late derate, tiles as views)
showed why the balance stage's aim had not held: global-route estimates had
read the tile clock pins 40 ps and the register tree 88 ps later than
extraction did (tile pins 361 to 376 ps against 313 to 339 ps, registers at a
mean of 589 ps against about 500 ps). Flat timing also places a tile's flops
219 to 228 ps (first) and 255 to 264 ps (last) behind its clock pin, where the
view states 184 to 228 ps; the view has neither derate nor clock input slew.
The top's registers spread from 458 to 575 ps, the earliest on branch nets
at the north and the latest at the south end of the best-state search.

The ECO (commit ``72fb425``) therefore sets the clock once more on the
extracted database before it repairs, and reroutes the new buffers' nets with
the repair's:

* tile clock pins: 10 BUFx2 stages ahead of the early tiles' H-tree buffers;
* a window of 90 ps (the 100 ps limit less 10) that holds the tiles' flops
  (548 to 606 ps, from the flat figures above) and the latest register; two
  more stages at the clock port put the window at 525 to 615 ps;
* 25 stages ahead of the leaf buffers whose registers still came before the
  window, and 6 ahead of single registers that hang on branch nets;
* one more stage at the AXI clock port, so that the AXI registers follow.

That made 44 clock buffers, and hold repair then inserted 9. The ECO rerouted
81 nets in 72.9 minutes to 0 violations (74, 55 and 55 violations after the
first three passes), 76.3 minutes in all. Its status file reads "ECO routed
clean".

Flat timing then met everywhere but one place: setup from tile 12's
``pm_obs[2]`` into ``u_best_state.quarter_index[6]`` missed by 5.2 ps at SS (2
endpoints), where the top read +16.8 ps on the tile's view. Skew over every
register was 90.0 ps at SS and 83.5 ps at FF. The views' clock-to-output arcs
depend on the output load alone, so the clock slew at the tile's pin, which
the H-tree sets at the top, does not reach them; this is the likely share of
the 22.0 ps, and it was not measured apart from the derate.

SLVT on paths from the tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stage after the ECO (``flow/top_vt.tcl``, commit ``986a401``) takes every
path through a tile output whose slack on the views is below 40 ps (the
22.0 ps above and a margin) and swaps its slowest cell outside the tile to the
SLVT flavour, round by round. Flavours share their layout apart from the
implant, so the routing stands. On top-route-4 it found 13 such paths (the
worst at +16.8 ps) and swapped one cell on each, 12 gates and a buffer, in one
round; no such path was left below 40 ps, and the worst hold on the views
stayed at +1.2 ps. A first version wrote the database it had extracted, which
had lost the router's patches (the DEF shrank from 47.2 to 38.1 MB). The stage
now chooses on the extracted copy and swaps in a fresh copy of the ECO's
database (``flow/top_vt_apply.tcl``), and the top finishes from it.

Flat timing of the finished top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on top-route-4's final database with tile-route-6, both
with SPEF:

=============  ==========  ==========  ==============  ============  ==========
mode, corner   setup (ps)  hold (ps)   loop setup      loop hold     skew (ps)
=============  ==========  ==========  ==============  ============  ==========
func, SS       +20.4       +5.1        +51.9           +157.5        90.0
func, FF       +115.7      +3.1        +498.3          +84.5         83.5
shift, SS      +3,834.3    +5.1        \-              \-            \-
shift, FF      +4,411.5    +3.1        \-              \-            \-
=============  ==========  ==========  ==============  ============  ==========

Every check of the script passes (``summary.txt`` of the run, verbatim):

.. code-block:: text

   timing.func.SS.txt kind=timing mode=func corner=SS parasitics=spef setup_wns=20.4 setup_tns=0.0 hold_wns=5.1 hold_tns=0.0 loop_setup=51.9 loop_hold=157.5 verdict=PASS
   timing.func.FF.txt kind=timing mode=func corner=FF parasitics=spef setup_wns=115.7 setup_tns=0.0 hold_wns=3.1 hold_tns=0.0 loop_setup=498.3 loop_hold=84.5 verdict=PASS
   timing.shift.SS.txt kind=timing mode=shift corner=SS parasitics=spef setup_wns=3834.3 setup_tns=0.0 hold_wns=5.1 hold_tns=0.0 loop_setup=8801.9 loop_hold=157.5 verdict=PASS
   timing.shift.FF.txt kind=timing mode=shift corner=FF parasitics=spef setup_wns=4411.5 setup_tns=0.0 hold_wns=3.1 hold_tns=0.0 loop_setup=9248.3 loop_hold=84.5 verdict=PASS
   skew.func.SS.txt kind=skew mode=func corner=SS parasitics=spef skew_late=90.0 skew_nominal=85.1 skew_limit=100.0 verdict=PASS
   skew.func.FF.txt kind=skew mode=func corner=FF parasitics=spef skew_late=83.5 skew_nominal=78.3 skew_limit=100.0 verdict=PASS

The loop's worst edge is tile 14 to tile 9 at SS (+51.9 ps). At SS the
earliest register is ``u_traceback.train_vector[0]`` at 523.5 ps and the
latest ``u_best_state.gather_decisions[0]`` at 613.5 ps: the top's own
registers now set both ends, inside the 90 ps window that the ECO aimed at.
The tiles' flops lie between 549.9 and 604.3 ps. The thinnest figure is hold
at FF, +3.1 ps on the through bus (``u_thru_bus.south_data[44]`` to
``thru_out_data[64]``).

.. image:: img/ashfall_npml_final4.png
   :width: 80%

*Run top-route-4 as finished (after its ECO and SLVT stage): M6 and M7 with
the cell and macro outlines.*

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/ashfall_npml.toml -j 6 --record`` on the finished top
(commit ``986a401``, tile-route-6's views and GDS) ended in SIGNOFF OPEN after
122 minutes: 28 groups pass, and DRC alone is open. Its figures are recorded in
``runs/signoff.csv``.

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 7343 s
           fail rule/M4.S.2: 136 of 'Min. horizontal spacing between M4 : 40nm' at (34.80, 186.20) in ashfall_npml, ...
           note: the deck ran on 317 of the die's 1584 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN ashfall_npml (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ===============================  ==========================
figure                 top-route-3                      top-route-4, finished
=====================  ===============================  ==========================
setup, SS (views)      met                              +49.2 ps
hold (views)           -30.4 ps (SS)                    +1.8 ps (FF), +4.9 ps (SS)
clock-pin slew         70.7 ps at TT (limit 60)         passes
tile scan_en slew      2.33 ns                          passes
static IR drop         1.56%                            1.46% (10.2 mV)
power                  \-                               93.1 mW
DRC (M4.S.2)           136 markers                      136 markers
=====================  ===============================  ==========================

Every M4.S.2 marker lies at the pin edge of an SRAM, 48 edges at x = 34.8 um
(the mirrored set SRAMs) and 100 at x = 403.6 um (the decision SRAMs), and
inside the SRAM's outline. The GDS shows the pair: the kit's SRAM abstracts
draw their VSS and VDD pins as M4 strips across the macro, each supply at a
0.768 um pitch, ending 48 nm inside the pin edge, and their signal pins as
24 nm stubs at that edge on a 0.528 um pitch. Where a pin's track meets a strip, the two ends are
24 nm apart against the 40 nm that the deck asks for (``rd_out[16]`` of the lo
set SRAM at y = 186.2 um is one). The same class of marker stood in
top-route-3 (136 at x = 34.8 um in the windows of that run), where it was
taken for wire ends. The 16 nm keep-outs along the SRAM edges stay, since
they cost nothing.

This record first put the markers down to the kit's abstracts, and that was
wrong. They came from our stream. ``flow/def2gds.py`` read the DEF with
KLayout's ``macro_resolution_mode = 1``, which draws every macro's LEF
geometry, so the SRAM cells carried their abstracts' pins and supply strips
as drawn metal, and the deck checked them as layout. The sign-off command
takes a macro with no GDS of its own as a black box: it checks our wires
against its LEF pins, and not the abstract's pins against each other. The
same mode had also drawn each standard cell's LEF pins and outline on top of
its GDS, and reading the tile's GDS after the kit's added every standard cell
a second time.

Stream with the SRAMs empty
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream now uses mode 2, which draws no LEF geometry (commit
``c19041b``). Each macro cell is filled from the first GDS that holds it, and
the SRAM cells stay empty for the memory layouts to be merged at assembly.
Streamed so, every one of the 143 standard cells in the tile equals the
kit's, the tile's own shapes are unchanged (214,428), and the top cell of
top-route-4 holds the same 210,325 shapes as before. Both levels were then
checked on the new GDS, each with its own ``--out``:

=====================  =========================  ==========================
run                    tile-route-6, restreamed   top-route-4, restreamed
=====================  =========================  ==========================
command                ``--only drc,lvs -j 4``    ``--only drc,lvs --seed 2 -j 5``
windows                36 of 64                   317 of 1,584
judged markers         0                          0
stock-rule markers     13,763 in 11 rules         148,666 in 16 rules
DRC time               804 s                      5,588 s
LVS                    pass (76 s)                pass (628 s)
=====================  =========================  ==========================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5588 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_256x34
           note: the deck ran on 317 of the die's 1584 windows; --seed draws others
           note: 148666 markers lie in 16 rules that stock blocks break too, and are not judged

top-route-5
-----------

The flow of commit ``fb8dcfa`` on a build folder that held top-route-4, at 10
threads, on the tile's views with the clock transition (tile-route-7). Every
stage reran from synthesis, since the views, the configuration and the
thread count had changed. Stage times: power grid 545 s, global placement
752 s, detailed placement 138 s, clock tree 174 s, balance 118 s, global and
detailed route 93.5 minutes (0 violations, 78.8 of them in detailed routing),
extraction 56 s, ECO 68.6 minutes, SLVT stage 95 s, finish 82 s. The tile's
sign-off run, flat timing and formal runs shared the machine, so these times
are longer than an idle machine gives.

With the views' clock tree paths now at 203.9 to 247.0 ps, the balance stage
aimed the top's registers 20 ps later than in top-route-4. On extraction the
register tree still came out early and wide:

.. code-block:: text

   before the ECO: setup -30.8 ps, hold -43.3 ps
   tile clock pins: 11 delay stages of 19.9 ps, latest 350.3 ps
   clock balance: tile flops 558.5 to 621.8 ps, registers 461.5 to 606.8 ps, stages of 19.9 ps
   clock balance: 1 stages at the port, window 536.8 to 626.8 ps, 1481 registers before it
   clock balance: 319 stages ahead of leaf buffers, 4 ahead of single registers, 0 leaf nets left early
   clock balance: 335 buffers

Hold repair then inserted 112 buffers, and the ECO rerouted 593 nets to 0
violations (500, 109, 108, 1 and 0 after its passes). The SLVT stage found 3
paths from tile outputs below its 15 ps (the worst at +6.3 ps) and swapped one
cell on each.

The finished top misses setup at SS on the views by 24.3 ps (TNS -271.4 ps),
where the ECO's own estimate read no miss. Every failing register is one of
the top's configuration registers (``adapt_en``, ``tap_h2``), captured early:

.. code-block:: text

   Startpoint: u_best_state.quarter_metric[1]$_DFF_P_
   Endpoint: adapt_en[5]$_SDFF_PP0_
                         541.5  541.5   clock network delay (propagated)
                         483.5 1733.5   clock network delay (propagated)
                         -24.3   slack (VIOLATED)

The capture clock of 483.5 ps (early derate) lies before the 536.8 ps at
which the ECO's window starts, so the balance left these registers early
although it reported none. The ECO predicts the window with the new buffers'
nets unextracted, and here the prediction and the extraction parted by more
than the 10 ps margin. The path also carries two of the new hold buffers,
which hold repair put on it because of the same skew. Hold meets (+5.3 ps).
The full sign-off run of this build has not been made; it would fail on
slack. The fix belongs in the ECO's clock balance, which must measure the
window on the extracted new nets before it repairs.

Flat timing of the finished top-route-5 (``make flat-timing`` at ``04a2db2``,
tile-route-7) confirms the miss and finds two more:

.. code-block:: text

   timing.func.SS.txt setup_wns=-24.3 setup_tns=-271.4 hold_wns=10.6 loop_setup=51.6 loop_hold=158.5 verdict=FAIL
   timing.func.TT.txt setup_wns=77.0 hold_wns=4.9 loop_setup=360.8 loop_hold=115.6 verdict=PASS
   timing.func.FF.txt setup_wns=93.3 hold_wns=-2.4 loop_setup=529.2 loop_hold=89.6 verdict=FAIL
   skew.func.SS.txt skew_late=100.9 skew_nominal=96.1 skew_limit=100.0 verdict=FAIL
   skew.func.TT.txt skew_late=95.6 verdict=PASS
   skew.func.FF.txt skew_late=96.4 verdict=PASS

=========================  ==========================  ==========================
figure (flat)              top-route-4, finished       top-route-5, finished
=========================  ==========================  ==========================
setup, SS                  +20.4 ps                    -24.3 ps (``adapt_en``)
hold, FF                   +3.1 ps                     -2.4 ps (``dec_valid`` port)
loop setup, SS             +51.9 ps                    +51.6 ps
skew, SS                   90.0 ps                     100.9 ps
=========================  ==========================  ==========================

The skew runs from 526.1 ps (``u_traceback.g_bank[1].u_ram.addr[4]``) to
627.0 ps (``u_best_state.gather_decisions[9]``), so the registers overshoot
the ECO's 536.8 to 626.8 ps window at both ends, by 10.7 and 0.2 ps. The
cross-tile loop is unchanged. The setup miss and the skew come from the cause
above, the clock window predicted on unextracted nets, and the next build must
check the window on extraction after the ECO's clock stages are routed. The
``adapt_en`` registers hang on leaf buffers 224 to 226 of the register tree,
which got no ECO stage, and the ``tap_h2`` endpoints are ``axi_clk``
registers on the AXI tree, so the early capture is not on a net that the ECO
added; why the balance read those leaves inside the window was not found in
this session. The
hold miss at the ``dec_valid`` port (its budget counts from a reference
register) was not analysed in this session; the top's own report on the views
read hold +5.3 ps.

.. image:: img/ashfall_npml_final5.png
   :width: 80%

*Run top-route-5 finished, M6 and M7 with the cell outlines
(``scripts/layout_image.py`` on its final DEF).*

The cause was found in top-route-6 below: the ECO's stages ahead of leaf
buffers rerouted the branch nets above them.

top-route-6: the ECO's clock stages measured on extraction
-----------------------------------------------------------

Top-route-5's routed database read on its own extraction and on the
extraction after its ECO showed where the early registers came from. The
capture clock of ``adapt_en[0]`` lost 36.5 ps in the wire from
``clkbuf_5_7__f_clk_regs`` to leaf buffer 226 (107.4 ps on route, 70.9 ps
after the ECO). The ECO had put a stage ahead of another load of that branch
net, so the router laid the whole branch net again, and on a shorter path.
That happened on every branch net with a new stage: the ECO moved 130
registers 20 to 40 ps earlier than it had counted, and left the launch
registers of ``adapt_en`` late, as counted.

Fixes (commits ``436ba21`` and ``b2b5cb7``, ``flow/top_eco_clock.tcl``):

* A stage goes behind the leaf buffer and takes the leaf's registers, so no
  wire above a leaf changes. The tree's dummy loads stay on the leaf buffer.
* Stages go in one round at a time, each counted on the live timing of the
  edited netlist (no new net is extracted yet), until no register lies
  before the window.
* A second ECO round, ``eco2``, reads the first round's database on its own
  extraction and adds what is still missing, with setup and hold repair on
  that extraction. It keeps the first round's database where nothing is left.

``flow/top_clock.tcl`` is an input of the clock tree stage, so the new code is
in a file of its own. The clock tree and balance databases rebuilt after the
first edit of that file were byte-identical to top-route-5's, and the routed
database of top-route-5 is top-route-6's.

.. code-block:: text

   eco, on route.spef
   clock balance: 1 stages at the port, window 536.8 to 626.8 ps, 1481 registers before it
   clock balance round 0: 220 stages, registers 480.5 to 623.8 ps
   ...
   clock balance round 4: 1 stages, registers 536.8 to 623.8 ps
   clock balance: 321 stages behind leaf buffers, 2 ahead of single registers, 0 registers left early
   ECO: rerouting 732 nets             (840, 118, 97 and 0 violations after the passes; 3,698 s)

   eco2, on the extraction of eco
   before the ECO: setup -22.9 ps, hold -20.8 ps
   clock balance: tile flops 566.6 to 627.1 ps, registers 539.7 to 628.1 ps, stages of 21.8 ps
   clock balance: 0 stages at the port, window 538.1 to 628.1 ps, 0 registers before it
   clock balance: 5 buffers            (tile clock pins)
   setup repair: 16 cells resized; hold repair: 43 buffers
   ECO: rerouting 133 nets             (276, 42, 39, 2, 2 and 0 violations; 3,337 s)

On extraction, every register of the first round lay inside its window. The
setup miss of ``adapt_en`` (-22.9 ps) remained after the first round: one of
the two stages ahead of single registers sat on the branch net of leaf 224,
and its reroute took 29 ps off that leaf's capture clock. The second round
mended it on extraction. The SLVT stage then found 2 paths from tile outputs
below its 15 ps and swapped one cell on each.

Flat timing of the finished top-route-6 (``make own-checks`` at ``4134853``,
tile-route-7) meets everything, in both modes and at every corner:

=========================  ==========================  ==========================
figure (flat)              top-route-5, finished       top-route-6, finished
=========================  ==========================  ==========================
setup, SS / TT / FF        -24.3 / +77.0 / +93.3 ps    +6.8 / +78.1 / +94.7 ps
hold, SS / TT / FF         +10.6 / +4.9 / -2.4 ps      +5.1 / +6.3 / +4.5 ps
loop setup, SS / TT / FF   +51.6 / +360.8 / +529.2 ps  +33.9 / +347.0 / +518.6 ps
loop hold, SS / TT / FF    +158.5 / +115.6 / +89.6 ps  +158.7 / +115.7 / +89.7 ps
skew, SS / TT / FF         100.9 / 95.6 / 96.4 ps      88.6 / 92.3 / 93.0 ps
=========================  ==========================  ==========================

The skew runs from 539.6 ps (``u_thru_bus.south_data[200]``) to 628.2 ps
(``u_best_state.gather_decisions[9]``) at SS. Scan shift (2 tile chains, 8
top chains), the four-state reset run and the final checks pass on it too.

Sign-off of top-route-6
~~~~~~~~~~~~~~~~~~~~~~~

The full run (``signoff run signoff/ashfall_npml.toml --record -j 10`` at
``4134853``, 62 minutes) failed one group, ``clocks``. DRC passed on a full
run of the top for the first time, so the stream fix holds (317 of 1,584
windows), and so did the outline goal (154,001 um2 against 154,100).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 118 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  corners      11 of 11 items passed, 123 s
   PASS  crossings    3 of 3 items passed, 125 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  lvs          7 of 7 items passed, 653 s
   PASS  exceptions   3 of 3 items passed, 1193 s
   FAIL  clocks       11 of 16 items passed, 1194 s
   PASS  constrained  19 of 19 items passed, 1194 s
   PASS  sdc          21 of 21 items passed, 1195 s
   PASS  bench        14 of 14 items passed, 1368 s
   PASS  macros       15 of 15 items passed, 1492 s
   PASS  power        4 of 4 items passed, 1494 s
   PASS  coverage     3 of 3 items passed, 1498 s
   PASS  routing      6 of 6 items passed, 1722 s
   PASS  rtl          6 of 6 items passed, 1866 s
   PASS  gatesim      20 of 20 items passed, 1870 s
   PASS  ir           2 of 2 items passed, 2177 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  drc          3 of 3 items passed, 3691 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ashfall_npml (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, faults, record
   fail port_skew/func/SS/clk: 0.065435 ns (at most 0.0625), thru_out_valid$_DFF_P_/CLK at 0.5859, mean 0.5205; 2 of 539 port registers over
   fail slew/func/TT: 199.81 ps (at most 60), u_best_state.delay_decisions[19]$_DFF_P_/CLK; 4 of 2288 pins over
   fail port_skew/func/TT/clk: 0.066446 ns (at most 0.0625), thru_out_valid$_DFF_P_/CLK at 0.4586, mean 0.3922; 2 of 539 port registers over
   fail port_skew/func/FF/clk: 0.066353 ns (at most 0.0625), thru_out_valid$_DFF_P_/CLK at 0.3869, mean 0.3205; 2 of 539 port registers over
   fail slew/shift/TT: 199.81 ps (at most 60), u_best_state.delay_decisions[19]$_DFF_P_/CLK; 4 of 2288 pins over

Two causes, both in the register tree:

* Clock-pin slew at TT over 60 ps at four registers: ``delay_decisions[19]``
  (199.8 ps), ``delay_decisions[49]`` (157.9), ``gather_decisions[20]``
  (66.9) and ``lo_set_in[5]`` (62.0). The first two were so on route
  already: ``delay_decisions[19]`` hangs directly on a long branch net of the
  tree (``wire11392`` drives 34.8 fF, with 9.6 ps at its output and 194 ps
  at that register). The other two rose in the first ECO round (to 105.8 and
  100.5 ps at SS on its extraction); their nets were not traced.
* The registers on port paths must lie within 62.5 ps (5% of the period) of
  their mean at every corner. The ECO's window is 90 ps wide, and
  ``thru_out_valid``, the latest register of the tree, lay 65.4 ps (SS) after
  the mean of the 539 port registers.

A third ECO round, ``eco3`` (``flow/top_eco3.tcl``, commit ``e475453``),
mends both on the second round's extraction. It buffers each register whose
clock-pin slew at SS exceeds 80 ps, which on top-route-6 picks exactly the four
that miss at TT (the stage outputs at 72 ps at SS read 48 ps at TT and pass).
It then raises the port registers' mean: each round, every leaf that holds a
port register below the mean gets a stage behind its leaf buffer, unless one
of its registers would pass the tree's latest. A dry run on the finished
top-route-6 moved the mean from 554.4 to 573.9 ps in two rounds, against a
latest port register at 621.4 ps, and so within the 52 ps that the round aims
at.

top-route-7: the third ECO round
--------------------------------

``eco3`` ran on top-route-6's second-round database (flow ``e475453``,
3,852 s at 10 threads beside the tile's sign-off run): 4 slew buffers, 54
stages behind leaf buffers in two rounds, one cell resized for setup and 60
hold buffers, 235 nets rerouted (359, 42, 36 and 0 violations).

.. code-block:: text

   clock-pin slew: lo_set_in[5]$_DFF_P_/CLK 90.7 ps
   clock-pin slew: u_best_state.delay_decisions[19]$_DFF_P_/CLK 202.4 ps
   clock-pin slew: u_best_state.delay_decisions[49]$_DFF_P_/CLK 159.6 ps
   clock-pin slew: u_best_state.gather_decisions[20]$_DFF_P_/CLK 91.4 ps
   port registers round 0: 540 registers, mean 554.4 ps, latest 621.4 ps, earliest 539.6 ps
   port registers round 2: 540 registers, mean 573.9 ps, latest 621.4 ps, earliest 568.8 ps
   port registers: 54 stages, latest 621.4 ps against a mean of 573.9

The sign-off groups that judge clocks and slack were run on the finished
top-route-7 (``signoff run signoff/ashfall_npml.toml --only
clocks,slack,electrical,rebuilt,corners,parasitics,sdc -j 6`` at ``788aa6a``;
a partial run, so no sign-off). ``clocks`` now passes, 16 of 16. Hold fails
at scan inputs, two endpoints at SS and one at TT and FF (shift gives the
same):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  parasitics   3 of 3 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 116 s
   FAIL  slack        30 of 36 items passed, 116 s
   fail hold/func/SS: -0.01425 ns (at least 0), u_thru_bus.south_valid$_DFF_P_/QN to u_thru_bus.south_data[72]$_DFF_P_/SI; 2 of 6832 endpoints miss, by 0.02576 ns in all
   fail hold/func/TT: -0.012812 ns (at least 0), lo_set_in[0]$_DFF_P_/QN to lo_set_in[5]$_DFF_P_/SI; 1 of 6832 endpoints miss, by 0.01281 ns in all
   fail hold/func/FF: -0.012982 ns (at least 0), lo_set_in[0]$_DFF_P_/QN to lo_set_in[5]$_DFF_P_/SI; 1 of 6832 endpoints miss, by 0.01298 ns in all
   PASS  corners      11 of 11 items passed, 116 s
   PASS  clocks       16 of 16 items passed, 254 s
   PASS  sdc          21 of 21 items passed, 254 s
   figures: period_ns=1.25 setup_slack_ns=0.006735 hold_slack_ns=-0.01425

Flat timing of top-route-7 (``make flat-timing`` at ``788aa6a``) gives the
same hold misses (-14.3, -12.8 and -13.0 ps at SS, TT and FF), setup +6.7 /
+64.8 / +82.5 ps, the loop +33.7 / +346.9 / +518.5 ps, and a skew of
112.6 ps at SS against 100 (81.3 ps at TT). The latest register is now
``lo_set_in[5]`` at 654.1 ps, where it was inside the 628 ps of the tree
before.

The worst endpoints are the scan inputs of ``lo_set_in[5]``, one of the
four registers that got a slew buffer, and of ``u_thru_bus.south_data[72]``,
a port register of the through bus. The round repaired hold with the new
buffers' nets unextracted. The slew buffer's input still sees the slow edge
of its branch net, so its real delay is likely longer than the repair
counted, and its clock arrives 26 ps after the tree's latest register. A
register on a long branch net needs its clock from a leaf near it instead,
which leaves the slow wire to a buffer input. The through-bus endpoint was
not traced. The next steps are that reconnection, a hold repair on the
extraction of the result (a round of the same kind as ``eco2``), and then a
full sign-off run of both levels on one commit.

top-route-8: the fourth ECO round
---------------------------------

The clock paths of both hold misses on top-route-7 were traced on its
finished database and extraction (``report_checks -format
full_clock_expanded`` at SS). The slew buffer of ``lo_set_in[5]`` was not the
slow stage. Its input net comes from ``clock_eco_319``, a BUFx2 stage of the
first ECO round that drives the slew buffers of ``lo_set_in[5]`` and
``u_best_state.gather_decisions[20]``, which lie far apart:

.. code-block:: text

    cap   slew  delay   time
    0.7    9.8   19.3  528.3 ^ clock_eco_315/Y (BUFx2_ASAP7_75t_L)
   19.0  123.8   64.7  593.0 ^ clock_eco_319/Y (BUFx2_ASAP7_75t_L)
    0.5   16.8   61.0  654.0 ^ clock_slew_0/Y (BUFx4_ASAP7_75t_L)
         16.8    0.0  654.0 ^ lo_set_in[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The capture clock of ``u_thru_bus.south_data[72]`` passes ``clock_port_10``,
one of the third round's port stages, whose output net had no wire when that
round repaired hold (11 loads, 65.2 ps of slew at SS on extraction).

The fourth round (``flow/top_eco4.tcl``) reads the third round's database
with its extraction. A register-tree buffer whose output edge is slower than
80 ps at SS becomes a BUFx4 in place, which keeps its nets and so their
extracted wires. Only ``clock_eco_319`` qualified. Setup and hold are then
repaired on that timing, with the ECO's margins of 5 ps.

.. code-block:: text

   clock driver clock_eco_319: 123.8 ps at SS, resized to BUFx4
   late register: 618.9 ps, u_best_state.flags[44]$_SDFF_PN0_/CLK, slew 8.8 ps
   late register: 622.8 ps, u_best_state.gather_decisions[20]$_DFF_P_/CLK, slew 13.8 ps
   late register: 629.9 ps, lo_set_in[5]$_DFF_P_/CLK, slew 14.1 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -14.250 | -14.250 | u_thru_bus.south_data[72]$_DFF_P_/SI
   final |       0 |       8 |            0 |    +0.0% |   5.040 |   0.000 | sectors[5]$_SDFFE_PN0P_/SI
   eco4: rerouting 18 nets

The registers of the session's timing then lie between 541.4 and 629.9 ps
at SS, where ``lo_set_in[5]`` was at 654.0 ps.

The round ran on top-route-7's third-round database at flow ``09d5a1d``
(3,627 s at 10 threads, 57 minutes of it in the router: 53, 23, 22 and 0
violations over four iterations). The SLVT stage, the finish and the views
followed, and the views were committed at ``4f10b16``.

Sign-off
~~~~~~~~

The full run with ``--record`` on top-route-8 (``signoff run
signoff/ashfall_npml.toml --record -j 8`` at ``d792231``, 81 minutes beside
the tile's run at the same commit) gives SIGNOFF PASS:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        36 of 36 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  clocks       16 of 16 items passed, 1461 s
   PASS  power        4 of 4 items passed, 1627 s
   PASS  bench        14 of 14 items passed, 2108 s
   PASS  routing      6 of 6 items passed, 2637 s
   PASS  ir           2 of 2 items passed, 2781 s
   PASS  mutants      2 of 2 items passed, 3295 s
   PASS  drc          3 of 3 items passed, 4610 s
           note: the deck ran on 317 of the die's 1584 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_bits_per_cycle=2 synth_cells=9442 die_area_um2=1.54e+05 core_area_um2=1.523e+05 cell_area_um2=2680.8 wire_length_um=4.6623e+05 power_mw=93.579 period_ns=1.25 setup_slack_ns=0.006805 hold_slack_ns=0.00309 timed_endpoints=14286 exceptions=10 excepted_endpoints=8 max_delays_ns=13.75
   SIGNOFF PASS ashfall_npml: 30 passed; not applicable: frozen, antenna, faults, record

=============================  ==============  ===============
figure                         top-route-7     top-route-8
=============================  ==============  ===============
setup, SS / TT / FF (ps)       +6.7 / +64.8 /  +6.8 / +65.5 /
                               +82.5           +83.2
hold, SS / TT / FF (ps)        -14.3 / -12.8 / +5.1 / +7.5 /
                               -13.0           +3.1
flat skew, SS / TT / FF (ps)   112.6 / 81.3 /  88.0 / 82.0 /
                               80.1            80.8
clock-pin slew at TT (ps)      pass            44.2
loop setup, SS (ps)            +33.7           +33.7
=============================  ==============  ===============

The hold figures are those of sign-off, and flat timing of top-route-8
(``make flat-timing FLAT_JOBS=3``) gives the same setup and hold at every
corner in both modes, the loop at +33.7 / +346.9 / +518.5 ps (hold +158.7 /
+115.7 / +89.7) and the skew above, with ``lo_set_in[5]`` still the latest
register at SS (628.8 ps) and ``u_traceback.slot[6]`` the earliest (540.8).
The own checks pass on the same databases: scan shift at both levels, the
four-state run, the SLVT share (6.5% of 427,168 cells) and the final checks.
