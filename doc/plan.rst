Ashfall-NPML design plan
========================

Ashfall-NPML is the sequence detector of one hard-disk read channel. It takes
equalized samples from the equalizer, two per 1.25 ns cycle, runs a radix-4,
16-state data-dependent noise-predictive Viterbi trellis, and hands out two
decided bits per cycle (1.6 Gb/s). It is built on ASAP7 as two levels: the
hardened tile ``npml_tile``, placed sixteen times as ``u_tile_0`` to
``u_tile_15`` (the number is the trellis state), and the top ``ashfall_npml``,
which holds sample distribution, traceback, set load and write-back, the AXI4-Lite
control port, the through bus and six SRAMs.

The detection method follows the noise-predictive maximum-likelihood detector
described in *International Magnetic Tape Storage Roadmap*, Section 2.5.4
(Advanced Sequence Detection Techniques), and the monic generalized
partial-response target of *Coding and Signal Processing for High Density
Granular Magnetic Recording Systems*, Section 2.3.2 (Generalized Partial
Response Equalizer). The NumPy model in ``model/`` is the bit-exact reference
for everything in this document. The ports and registers are specified in
*Ashfall-NPML interface*.

Trellis
-------

A bit is ``a`` (0 or 1) and enters the target as ``x = 2a - 1``. Step ``m``
takes the samples ``y(2m)`` (``smp_data0``) and ``y(2m+1)`` (``smp_data1``)
and two new bits. The state after step ``m`` holds the last four bits, newest
in bit 0:

=====  ===========
bit    value
=====  ===========
3      ``a(2m-2)``
2      ``a(2m-1)``
1      ``a(2m)``
0      ``a(2m+1)``
=====  ===========

The next state is ``s' = ((s << 2) | u) mod 16`` with ``u = {a(2m), a(2m+1)}``.
The predecessors of ``s'`` are ``(s' >> 2) + 4j`` for ``j`` = 0 to 3, and
``j = {a(2m-4), a(2m-3)}``. Branch ``4s' + j`` belongs to tile ``s'``, and
``j`` is its 2-bit decision. Tile ``s`` sends its path metric to tiles
``4(s mod 4)`` to ``4(s mod 4) + 3``.

The six bits of branch ``(s', j)`` are ``a(2m-4)`` to ``a(2m+1)``, that is
``{j[1], j[0], s'[3], s'[2], s'[1], s'[0]}``.

We build ``PRED_ORDER`` = 2: a three-tap target and a two-tap predictor, so
target memory plus predictor order is four bits and the trellis has 16 states.
Order 3 would need 44-bit set entries, and eight sets would then need 22,528
bits against the 17,408 bits of the two 256x34 SRAMs. Order 1 (four-tap target,
one-tap predictor) fits the memories but is not built; the tile size at order 2
is recorded in the first-synthesis run record.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``>>`` is an arithmetic
shift (floor). "Round half up" of ``v / 2^k`` is ``(v + 2^(k-1)) >> k``.
``sat_N`` clamps to the signed N-bit range, ``usat_N`` to 0 to ``2^N - 1``.

Target
~~~~~~

The TARGET register holds the main-tap amplitude ``A`` (6 bits, unsigned, in
sample LSBs) and ``g1``, ``g2`` (8 bits each, signed, value/64). The top forms
the tap levels once per sector:

* ``h0 = A``
* ``h1 = (A * g1 + 32) >> 6`` (8 bits)
* ``h2 = (A * g2 + 32) >> 6`` (8 bits)

The ideal sample is ``yi(k) = h0 x(k) + h1 x(k-1) + h2 x(k-2)``. For branch
``(s', j)`` of step ``m``:

* ``yi(2m+1) = h0 x(s'[0]) + h1 x(s'[1]) + h2 x(s'[2])``
* ``yi(2m)   = h0 x(s'[1]) + h1 x(s'[2]) + h2 x(s'[3])``
* ``yi(2m-1) = h0 x(s'[2]) + h1 x(s'[3]) + h2 x(j[0])``
* ``yi(2m-2) = h0 x(s'[3]) + h1 x(j[0]) + h2 x(j[1])``

The tap levels used by a step are those formed when its sector started, so a
TARGET write takes effect at the next sector start.

Noise
~~~~~

Samples are 6-bit signed. The tile keeps the two samples of the previous step of
the same sector. For each of the four positions ``n(k) = sat_8(y(k) - yi(k))``.
In the first step of a sector, ``n(2m-2)`` and ``n(2m-1)`` are forced to 0 in
every branch, for the metric and for the update. Samples from before the sector
then add no noise (the history is not cleared to zero, because a zero sample
against a nonzero ideal level is large false noise).

Whitened error and branch metric
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch has a predictor set of 34 bits:

========  ======  =========================================
field     bits    meaning
========  ======  =========================================
``p1``    9:0     first tap, signed, value/256
``p2``    19:10   second tap, signed, value/256
``w``     27:20   inverse variance, unsigned, 256/sigma^2
``lam``   33:28   log variance, unsigned
========  ======  =========================================

For sample ``k`` of the step (``k = 2m`` and ``k = 2m+1``):

1. ``P(k) = p1 * n(k-1) + p2 * n(k-2)`` (19 bits, exact)
2. ``e(k) = sat_8(n(k) - ((P(k) + 128) >> 8))``
3. ``q(k) = (w * e(k)^2 + 16) >> 5`` (unsigned, up to 17 bits)

The branch metric is ``bm = min(q(2m) + q(2m+1) + 2 * lam, 1023)``. One
predictor set serves both samples of the step. A unit of ``bm`` is 1/8 of
``e^2 / sigma^2``, and ``lam`` is ``8 ln(sigma^2)`` on the same scale, so the
metric is the negative log-likelihood of a Gaussian error up to a constant.

Add-compare-select
~~~~~~~~~~~~~~~~~~

Path metrics are 12 bits, modulo 4096. Candidate ``j`` of tile ``s'`` carries
``pm_j`` (the metric of predecessor ``(s' >> 2) + 4j``) and ``bm_j``.
Candidate ``b`` beats candidate ``a`` when
``wrap12(pm_b - pm_a) + (bm_b - bm_a) < 0``, where ``wrap12`` takes the 12-bit
difference as signed. On a tie the lower index wins. The winner ``j*`` is the
candidate that beats every lower index and is not beaten by any higher one. The
new metric is ``(pm_j* + bm_j*) mod 4096`` and the decision is ``j*``.

Every state is reached from every state in two steps, so the metrics of one step
lie within 2 x 1023 = 2046 of each other and the 12-bit difference is exact. We
never compare the sums ``pm + bm`` directly, because candidates can lie up to
3 x 1023 apart. The six differences ``bm_b - bm_a`` are formed in the metric
pipeline, off the loop.

In the first step of a sector all predecessor metrics count as equal, so the
comparison uses ``bm`` alone and the new metric is ``bm_j*``. No start penalty
is used. If a known start state is ever added, the penalty on the other states
must stay at or below 1,024 to keep the spread bound.

Adaptation
~~~~~~~~~~

After each step, the tile that holds the best state (the least path metric
after the step, by the wraparound compare, ties to the lower state) adapts its
winning branch ``j*``, from that branch's own values of the step. The other
fifteen tiles leave their sets alone. Their winners lie on paths that the
detector will not choose, and training every tile's winner on them pulls ``w``
towards 0 on most branches: in the model, that rule gave 4% to 13% wrong bits
even without noise, against none with the best state alone. With ``sgn(e)`` =
+1, 0 or -1:

* ``S1 = sgn(e(2m)) n(2m-1) + sgn(e(2m+1)) n(2m)``
* ``S2 = sgn(e(2m)) n(2m-2) + sgn(e(2m+1)) n(2m-1)``
* ``dp1 = (S1 + 8) >> 4``, ``dp2 = (S2 + 8) >> 4`` (``MU_P`` = 4)
* ``v = min(q(2m) + q(2m+1), 511)``
* ``dw = ((16 - v) + 4) >> 3`` (``MU_W`` = 3), from -62 to +2

When the update is written, it is added to the set as it stands then:

* ``p1 = sat_10(p1 + dp1)``, ``p2 = sat_10(p2 + dp2)``
* ``w = usat_8(w + dw)``
* ``lam = LOGVAR[w >> 3]`` from the new ``w``

``LOGVAR[i]`` is ``round(8 ln(256 / (8i + 4)))``:

==========  ===============================================
index       values
==========  ===============================================
0 to 7      33, 24, 20, 18, 16, 14, 13, 12
8 to 15     11, 10, 9, 8, 8, 7, 6, 6
16 to 23    5, 5, 4, 4, 4, 3, 3, 2
24 to 31    2, 2, 2, 1, 1, 1, 0, 0
==========  ===============================================

The steady state of ``w`` is ``E[w e^2] = 256``, that is ``w = 256/sigma^2``.

Reset contents of every set, active and shadow: ``p1 = p2 = 0``, ``w = 64``,
``lam = 11``.

Update timing
~~~~~~~~~~~~~

Let step ``m`` evaluate its add-compare-select in cycle ``A`` (its metric
register loads at the end of ``A``). Its update is written at the end of cycle
``A + 4``. The metric pipeline reads the set of a step in cycle ``A - 7``. An
update is therefore seen by every step whose ``A`` is at least 12 cycles later,
and two updates of one branch in flight both count. Inside a sector cycles and
steps are the same, so step ``m`` is first seen by step ``m + 12``.

A step whose samples are on the pins in cycle ``c`` has ``A = c + 12``. The
model takes the cycle pattern of the pins and uses these numbers, so gaps
between sectors are modelled exactly.

Sectors
-------

A sector opens on a cycle with ``smp_valid`` and ``smp_start`` high while no
sector is open, and every cycle from then on is a step until the step that
carries ``smp_end``. Inside a sector ``smp_valid`` must stay high. A cycle with
it low still counts as a step with the samples on the pins, and is counted as a
protocol error. The rules for markers in the wrong place are in
*Ashfall-NPML interface*.

A sector is at least 256 steps long. Sectors may follow each other with no gap.

Tile
----

Pipeline
~~~~~~~~

The sample group reaches the tile in cycle ``c + 4``. The tile then spends eight
register stages on the metric, so that the add-compare-select of the step is in
cycle ``c + 12``. The stage split is set by timing and is not visible at the
ports, but the set read must stay in cycle ``A - 7``. A planned split is:

=======  ===================================================================
cycle    work
=======  ===================================================================
c+4      tile input registers; ideal levels and the eight noise values
c+5      set read; predictor products (16 multiplies of 10 x 8 bits)
c+6      product sums, round, whitened errors
c+7      squares of the eight errors
c+8      ``w`` times square, round
c+9      sums, ``2 lam``, saturation to 10 bits
c+10     six metric differences; winner for the start step
c+11     add-compare-select operands in place
c+12     add-compare-select (cycle ``A``)
=======  ===================================================================

Each stage is clock-gated by the valid bit of the data it holds. The valid bits
themselves are on the free-running clock, so the pipeline drains after a sector
with no further samples. Registers with a reset sit on an ungated clock, or
their gate is also enabled while reset is asserted.

The deltas ``dp1``, ``dp2`` and ``dw`` of all four branches are formed in the
metric pipeline, travel with the step to cycle ``A``, are selected by ``j*`` in
``A + 1`` and added in ``A + 4``. The top drives ``adapt_en`` of the tile that
holds the best state in cycle ``A + 3``, and only that tile writes.

Sets
~~~~

Each tile holds two banks of four predictor sets (4 x 34 bits each) and a bank
select bit. The active bank feeds the metric pipeline and the shadow bank is on
the set chain. A swap toggles the select bit, so no set is copied. Each step
carries the number of the bank it read, and its update is written into that
bank, so updates still in flight at a swap go to the old set, before its
write-back.

The shadow banks of the eight tiles in columns 0 and 1 form one 34-bit shift
chain, served by SRAM ``lo``, in the order 9, 6, 4, 10, 8, 11, 0, 2. Columns 2
and 3 form the other, served by SRAM ``hi``, in the order 5, 7, 13, 14, 1, 15,
12, 3. Every hop is then one tile pitch. Inside a tile a shift moves
``set_in`` into branch 0, branch ``j`` into ``j + 1``, and branch 3 out on
``set_out``. Chain position ``c`` is ``4k + j``, where ``k`` is the tile's
place in its chain, and SRAM address ``set x 32 + c`` holds it. A ``set_copy``
pulse copies the four active sets into the shadow bank in one cycle.

The loop
~~~~~~~~

The add-compare-select loop is one cycle: ``pm`` register in tile ``p``,
``pm_out``, top-level wire, ``pm_in_j`` of tile ``s``, four-way exact compare,
select, ``pm`` register. The six pairwise compares and the four additions run
side by side, so the loop holds one 12-bit subtract, one 13-bit add or compare,
the winner logic and a 4:1 select. ``pm_out`` is driven straight from its
register and feeds only the four loop sinks. A second register copy drives
``pm_obs`` for the top's best-state search, so no extra load sits on the loop
nets.

Loop budget at the slow corner, between register clock pins, with ideal clocks:

==============================================================  =====
part                                                            ps
==============================================================  =====
clock-to-Q and output inverter to ``pm_out``                    100
top-level wire, worst edge (3 pitches, repeated on M6/M7)       250
input buffer at ``pm_in_j``                                     20
``pm_in_j`` to the ``pm`` register's D pin, with setup          650
setup uncertainty                                               35
5% derate on the data path                                      55
skew between tile clock pins (H-tree target)                    30
OCV on the unshared clock branches                              25
total                                                           1165
==============================================================  =====

The scan flop has only QN, so an inverter sits between the ``pm`` register and
``pm_out``. After the tile's first clock tree the pair took 86 ps at SS, and the
register's clock came 11 ps after the tile's mean, against the 80 ps first
allowed here. The first part therefore takes 100 ps out of the 125 ps that the
table left unassigned. Every data input of a block meets a buffer first, which
the sign-off rules ask for, so ``pm_in_j`` takes 20 ps more, and 85 ps remain.

The tile's ``pm`` port delays are derived from this table once the tile's clock
tree is built, by adding its measured insertion delay on both sides. Until then
they are the table's figures against an ideal clock. The constraints do this by
counting every port delay from the mean clock arrival at the tile's registers.
The routed tile of run tile-route-6 has this insertion delay, from the clock pin
to the register clock pins, as its timing views give it:

======  ===============  ===============
corner  earliest (ps)    latest (ps)
======  ===============  ===============
SS      184 (rise)       228 (rise)
TT      138 (rise)       170 (rise)
FF      111 (rise)       138 (rise)
======  ===============  ===============

The tile's timing views carry the setup and hold constraints of its inputs
with the derate of the tile's constraints, since the timing model writer
leaves derates out. Without that the top read each ``pm_in`` constraint about
38 ps easier at SS than the paths inside the tile.

Both sides of a loop edge carry the same tree, so it cancels on the loop, and
the H-tree's spread between tile clock pins is what remains. Hold on the loop needs no
repair, and the top never puts hold cells on a ``pm`` net.

Top
---

Sample distribution
~~~~~~~~~~~~~~~~~~~

Input registers sit at the west edge (cycle ``c + 1``), followed by two tree
stages (``c + 2``, ``c + 3``) with equal depth to every tile, and the tile input
registers (``c + 4``). Samples, the step valid, the start flag, the swap flag
and the tap levels travel together. The sample registers have no reset. The
sector logic after the input registers decides which cycles are steps.

Decisions and traceback
~~~~~~~~~~~~~~~~~~~~~~~

Each tile registers its 2-bit decision (valid in ``A + 1``). The best-state
search is a 16-way minimum of the ``pm_obs`` values with the wraparound compare
(tie: lower state) in two register stages, a 4-way minimum per quadrant of the
array in ``A + 1`` and the final 4-way minimum in ``A + 2``. Its result drives
the tiles' ``adapt_en`` in ``A + 3`` and the traceback. The top gathers the
32-bit vector (bits ``2s+1:2s`` from tile ``s``) near the east strip and delays
it so that vector and best state of a step reach the write port together.

Four 256x32 single-port SRAMs hold the vectors. Blocks are 256 cycles long and
follow a free-running counter that starts at core reset, so block boundaries run
freely across sectors. A step on the pins in cycle ``c`` (counted from the first
cycle after reset in which a sample is accepted) has block ``c div 256`` and
address ``c mod 256``. Only steps inside a sector are written. In each block
period bank P is written, bank P-1 is trained from the best state at its last
address, bank P-2 waits for its start state (which the training of P-1 delivers
when it reaches address 0), and bank P-3 is decoded from address 255 down to 1.
Training starts in the cycle after the block's last write.

A traceback through a step: the state after step ``k`` is ``t``, the decision
of tile ``t`` at ``k`` is ``j``, and the state after step ``k-1`` is
``(t >> 2) + 4j``. The bits of step ``k`` are ``t[1]`` (earlier) and ``t[0]``.
At each sector end ``e`` the traced state after step ``e`` is replaced by the
best state at ``e``, both in training and in decoding. Each bank keeps a small
record of its block: whether a sector was open at address 0, the address of a
sector start, the address of a sector end and its best state. A sector is at
least 256 steps long, so a block holds at most one of each.

Decoded bits come out in reverse and pass one 256 x 2-bit buffer that is read and
then written at the same address each cycle, with the address direction
alternating each block. The latency from the pins to ``dec_*`` is the same for
every step and is given in *Ashfall-NPML interface*. The testbench asserts that no
bank ever sees two accesses in one cycle.

Set load and write-back
~~~~~~~~~~~~~~~~~~~~~~~

Two 256x34 single-port SRAMs, ``lo`` and ``hi``, hold the chains' 32 branches
of all eight sets. A set moves in 32 shifts. A zone switch loads the new set into
the shadows, swaps shadow and active at the next sector start, and then writes
the old adapted set back from the shadows, starting 24 cycles after the start
sample so that every update in flight has landed. An active-set valid flag,
cleared by core reset and by an AXI write to the active zone's set, and set
when a loaded set is swapped in, gates every write-back, so reset contents and
stale sets are never written. The write-back command copies the active sets
into the shadows and writes them back while the active sets stay in use. The
engine has the SRAMs while it shifts, and the set-window accesses that reach
them wait. Set words are 34 bits, so an AXI read of the low word snapshots the
whole entry and an AXI write of the high word commits it with the staged low
word. *Ashfall-NPML interface* gives the outcome of every meeting of a switch
request, a write-back, a sector start and an AXI access.

Control
~~~~~~~

An AXI4-Lite slave with 32-bit data on ``axi_clk`` holds the register file.
``axi_clk`` is synchronous to ``clk`` at half its rate, and every path between
the two clocks is timed. Commands pass from the AXI domain to the core as
pulses one ``axi_clk`` cycle long, which the core turns into one-cycle pulses
by an edge detector. A toggle would go out of step when one domain is reset
alone; a pulse register resets to 0 and cannot make a false command. Results
come back as levels held until the AXI side takes them, and status is read
across directly.

Through bus
~~~~~~~~~~~

256 data bits and a valid cross the block from south to north in two register
stages, the first at the south edge and the second at the north edge. The route
between them runs on M7 over the tile array. The stages have no reset, so a
detector reset drops no transfer, and they flush in two cycles while
``thru_in_valid`` is low.

Wrappers
~~~~~~~~

SRAMs, clock gates (the kit's ICG) and reset synchronizers sit behind wrapper
modules. Internal registers use a synchronous reset or none, because the kit's
scan flops have no asynchronous reset. The kit's SRAM simulation model ORs new
write data into the stored word, so we supply our own model with plain
overwrite and name it for sign-off.

Clocks and resets
-----------------

===========  ========  =========================================================
clock        period    use
===========  ========  =========================================================
``clk``      1.25 ns   core, tiles, SRAMs, through bus
``axi_clk``  2.5 ns    AXI4-Lite and register file, synchronous to ``clk``
both         10 ns     in ``shift`` mode
===========  ========  =========================================================

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each
passes a two-flop synchronizer on its own clock and acts synchronously inside.
The tiles get the synchronized core reset through registered stages.

``clk`` enters on the west edge. The top builds an H-tree over the 4 x 4 array
to the 16 tile clock pins, which sit at one point on every tile because all
tiles keep orientation R0. The H-tree aims at 30 ps between tile clock pins,
which the loop budget counts on. The limit is 100 ps of skew across all
registers of both levels, measured on flat timing. The SRAM clock pins are taken
off before the top's tree is built and hung on the register tree after it, each
on a buffer of its own beside the leaf buffer of the nearest register, so that
no register's leaf net carries an SRAM.

The H-tree is built of BUFx12: a feeder beside the clock port, a root at the
centre of the 16 pins, one buffer at the centre of each quadrant, and one
buffer for each tile beside its quadrant's buffer. The branches of a level are
equal in length, and each branch is a two-pin net from a buffer of its own at
the branch point, because the router makes a net with several sinks a Steiner
tree whose shared trunk reaches the sinks at different times. The branches
still take different layers, so the tile branches are set again on a trial
global route, with BUFx2 stages ahead of the tiles that arrive early. The
tree builder makes the top's register trees of both clocks without the
tiles. The tiles' flops sit behind the tile's own tree, whose insertion delay
the tile's timing view gives as its clock-tree path. Delay chains of BUFx2 at
the root of the core register tree bring the top's registers to the tiles'
flops, and a chain at the root of ``axi_clk`` brings the AXI registers to the
core registers, since both clocks are edge aligned at the pins. The top's
registers aim at the middle of the tiles' register arrivals, that is the tile
clock pins plus the mean of the earliest and latest clock-tree paths of the
tile's timing view. The chains are set on placement parasitics when the tree
is built and set again on the global routes, where the H-tree's upper-layer
wires are known.

Global-route estimates read both trees later than extraction does (run
top-route-4: the tile clock pins by 40 ps, the register tree by 88 ps), so the
ECO sets the clock once more on the extracted top before it repairs. Early
tile branches get BUFx2 stages, and the top's core registers are brought into
a window of 90 ps, the 100 ps skew limit less 10, that holds every tile flop
and the latest register: stages at the clock port move them all, and stages
ahead of a leaf buffer, or ahead of a single register on a branch net, move
the early ones. The tiles' flops are placed in that window by flat timing's
figures, 219 to 264 ps behind the clock pin at SS (run top-route-4), since
the view's 184 to 228 ps carry neither the derate nor the clock slew that the
H-tree delivers. For the same reason the view's clock-to-output arcs, whose
tables depend on the output load alone, read paths from the tiles early
(22.0 ps on tile 12's ``pm_obs[2]`` in run top-route-4): every path from a
tile output keeps 40 ps of slack on the views, by SLVT cells where it falls
short.

Scan chains are stitched by location after placement: two chains in each tile
and chains of the top's own registers, kept apart by clock. No chain ends on a
synchronizer's first stage. Shift runs at 100 MHz on both clocks, with
``scan_en`` held at 1.

Floorplan
---------

The die is a rectangle with width to height 1.25, with the tile array in the
middle and four strips around it:

* west: sample input registers, AXI, control, the two set SRAMs;
* east: decision gathering, best-state search, the four decision SRAMs,
  traceback and output;
* south and north: the two through-bus stages.

Tile placement (row 0 at the north, column 0 at the west):

=====  =====  =====  =====  =====
row    col 0  col 1  col 2  col 3
=====  =====  =====  =====  =====
0      9      6      5      7
1      10     4      14     13
2      8      11     1      15
3      2      0      3      12
=====  =====  =====  =====  =====

With this order every path-metric edge spans at most 3 tile pitches
(Manhattan), against 6 for row-major order, and each ``pm_out`` net with its
four sinks fits in a box of at most 4 pitches of half-perimeter. The tile outline
is sized at 58% starting utilization from the first synthesis, and the channels
between tiles are at most 12 um.

Main sizes
~~~~~~~~~~

The first synthesis gives the sizes (record ``runs/first-synthesis.rst``):

* Cells: a tile maps to 22,433 cells against the requirements' estimate of
  22,000, and the top's own logic to 9,442 cells against their estimate of
  13,000. The planned size of the top's own logic is therefore 9,442 cells,
  and no logic is added to reach the earlier estimate. Sixteen tiles and the
  top give 368,370 cells, which meets the requirements' 365,000 for the whole
  design. The AXI fixes of ``fe4ce09`` and ``0a76681`` bring the top to 9,497
  cells (synthesis of run top-route-9), and the whole design to 368,425. The locked figures of the sign-off configuration (44,000 cells a
  tile and 26,000 at the top) only bound its size check and stay as they are.
* Tile: 2,864 um2 of cells at 58% gives a core of 71.28 x 70.20 um (57.2%,
  each side rounded up to whole 1.08 um steps) and an outline of
  73.44 x 72.36 um.
* Channels: every tile sits on the top's routing tracks, so its pins are on
  them too. The column pitch is therefore a whole number of 0.432 um steps
  (sites of 0.054 um and M5 tracks of 0.048 um), and the row pitch a whole
  number of 2.16 um steps (rows of 0.27 um and M4 tracks of 0.048 um). The
  widest such channels under 12 um are 11.664 um between columns and 11.88 um
  between rows, so the pitch is 85.104 um by column and 84.24 um by row.
* Array: 4 x 73.44 + 3 x 11.664 = 328.75 um wide and 325.08 um high.
* South and north strips: one channel (11.88 um). A through-bus stage is 257
  scan flops, about 187 um2 at 50% density, against 287 um2 of strip under the
  corridor.
* Die height: array, two strips and the core margins, 351.0 um. Die width:
  1.25 times that, 438.75 um, which leaves west and east strips of 53.9 um.
* Corridor: 257 wires x 0.064 um / 0.75 = 21.9 um, plus one M7 strap of
  clearance each side: 24.1 um, on the channel between columns 1 and 2.
* SRAMs: ``lo`` and ``hi`` stacked at the array's mid-height in the west strip,
  mirrored so their pins face column 0; the four decision banks in the east
  strip, pins facing the array.

The loop wire of the plan's budget assumed a pitch of about 100 um; at 85 um
the worst edge of 3 pitches is about 255 um pin to pin.

Tiles route on M1 to M5 with power pins on M5 straps. The top routes signals on
M1 to M7, M6 and M7 running over the tiles, and puts power on M8 and M9 with
M6 and M7 straps down to the tiles' M5. The through bus takes one M7 corridor of
about 24 um with no M7 power straps inside it, because 257 wires at the 64 nm
pitch fill 16.4 um and the global router leaves about 75% of each layer usable.

Power
-----

The IR-drop limit of 3% per rail is shared: 1% inside a tile from its M5 pins,
2% at the top from the feed points to the tile pins and its own cells. Each SRAM
counts at 2 mW.

The block is fed by flip-chip bumps over its M8/M9 mesh. Each rail has a bump
on every second M9 strap pair, which is a 43.2 um pitch in x, and every 43.2 um
in y, starting 8 um inside the die. VSS is staggered from VDD by one strap pair
(21.6 um) in x and by half a pitch in y. A bump is a 16 um pad, so it feeds its
strap at three points, at its centre and 6 um either side along the strap.
This gives 80 bumps a rail on the 438.75 x 351.0 um die. The feed points for
the sign-off command are generated from this rule on the top's power grid
(``make feed-points``). SLVT cells are at most 28% of all cells of both levels; LVT and
RVT are free.

Compact outline
---------------

Release 1.0 puts square tiles in a die of width to height 1.25, so the array
is square and the west and east strips are 53.9 um wide at about 10% use. The
compact outline is the same RTL with tiles of about the die's own aspect, so
that the array nearly fills the width and the strips shrink to what the SRAMs
and the top's own logic need. The specification's die area goal is at most
132,100 um2. Release 1.1 took the compact outline, and release 1.0's square
one is now built only from its own commit. The flow keeps the outline as a
parameter (``OUTLINE``, built under ``build/OUTLINE``), and the sign-off
command judges it under its own name (``npml_tile-compact``,
``ashfall_npml-compact``).

Sizes
~~~~~

The grid is release 1.0's: tile sides in 1.08 um steps with a 1.08 um margin,
column pitch in 0.432 um steps, row pitch in 2.16 um steps, channels at most
12 um and 1.08 um of core margin at the top. The compact sizes are those of
the floorplan stage (``reports/floorplan_sizes.txt``) for release 1.2's tile,
which is one 1.08 um step wider than release 1.1's to hold the spare cells.

=========================  =================================  =================================
size                       release 1.0                        compact
=========================  =================================  =================================
tile core                  71.28 x 70.20 um                   81.00 x 62.64 um
starting utilization       58.5%                              57.7%
tile outline               73.44 x 72.36 um (5,314 um2)       83.16 x 64.80 um (5,389 um2)
column pitch, channel      85.104 um, 11.664 um               95.040 um, 11.880 um
row pitch, channel         84.240 um, 11.880 um               75.600 um, 10.800 um
array                      328.75 x 325.08 um                 368.28 x 291.60 um
south and north strips     11.88 um                           14.04 and 14.85 um
west and east strips       53.9 um                            16.2 and 16.6 um
die                        438.75 x 351.0 um (154,001 um2)    403.22 x 322.65 um (130,098 um2)
=========================  =================================  =================================

* Tile: the starting utilization is that of the synthesized cells once the
  floorplan has made their flops scan flops, as the floorplan check measures
  it before placement. Release 1.1's core of 74 x 58 steps (79.92 x 62.64 um)
  gave 58.5%. Release 1.2 adds spare cells, about 1.2% more cell area, so the
  core grows one step to 75 x 58 steps (81.00 x 62.64 um). The synthesized
  cells fill 57.7% of it, and the outline of 5,389 um2 is within the tile's
  goal of 5,390 um2.
* Pitches: 83.16 um and the widest channel under 12 um on the 0.432 um grid
  give 95.04 um by column; 64.80 um and 10.80 um on the 2.16 um grid give
  75.60 um by row. The array is 4.97 um wider than release 1.1's.
* West and east strips: sized from the array's height, the die would keep
  release 1.1's 398.25 x 318.60 um, and the strips would shrink to 13.6 and
  14.2 um, which leaves 1.4 um of rows beside the set SRAMs. We size the width
  from release 1.1's strips instead, 16.389 um each with the array centred:
  368.28 + 2 x (16.389 + 1.08) = 403.22 um. The array snaps down to the
  0.432 um grid, so the strips come out at 16.2 um west and 16.6 um east, and
  the rows beside the stacks are release 1.1's.
* Die: the height is the width over 1.25, rounded up to a row, 322.65 um. That
  is 130,098 um2, 1.5% under the goal of 132,100 um2.
* South and north strips: the array sits on the 2.16 um grid, so they come
  out at 14.04 um (south) and 14.85 um (north), more than the 12.42 um that
  eight rows of VDD bumps need (8 + 43.2 x 7 = 310.4 um, at least 8 um inside
  the die). A through-bus stage (187 um2 at 50%) fits under the corridor's
  300 um2.
* Corridor: the same 24.1 um on M7, at x 189.5 to 213.6 um over the channel
  between columns 1 and 2 and the tiles beside it.

SRAM stacks and pin bands
~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM is 8.36 um (decision banks) or 8.93 um (set memories) wide, and its
rows are cut 2.16 um around it. A stack in the middle of a 16 um strip would
leave about 3 um of rows on each side, too little for the set engine, the
hold buffers and the clock feeder. The stacks therefore sit flush with the
core's west and east edges, with their pins facing the array:

* West, at the north end: ``lo`` at y 279.2 um and ``hi`` at 232.8 um
  (mirrored). Their pin edge is 7.3 um from the array, with 4.0 um of rows
  between the SRAM halo and the tiles' halo.
* East, at the south end: the four decision banks from y 1.6 to 182.4 um,
  8.2 um from the array, with 5.0 um of rows.

The pin bands lie clear of the stacks. On the west edge, from the south, as
fractions of the core height: ``scan_en`` and the scan ports of chains 2 to 7
0 to 0.09, ``clk``, ``axi_clk``, the resets and ``smp_*`` 0.10 to 0.28, the
AXI port 0.30 to 0.64, the scan ports of chains 0 and 1 0.65 to 0.69, and the
set stack above 0.70. Tile scan chains 0 and 1 end in rows 0 and 1, and 2 and
3 in row 3, so each port lies near its chain's end. With every scan port in
the south band, ``scan_out[1]`` missed its mission-mode budget by 51.6 ps on
global routes (tile 13, at the north-east, drove it across the die). On the
east edge the decision stack takes 0 to 0.58 and ``dec_*`` lie at 0.66 to
0.86. The input registers and the
clock feeder so keep the whole strip width between the edge and the array.
The floorplan check fails any pin of ``clk``, ``axi_clk``, the resets,
``smp_*`` or ``dec_*`` that lies beside an SRAM's halo with less than 10 um
between the die edge and the halo (``make OUTLINE=compact
check-floorplan-broken`` moves ``clk`` beside the set stack and sees it fail).

Tile order
~~~~~~~~~~

Against release 1.0 the column pitch grows by 9.9 um and the row pitch shrinks
by 8.6 um, so the order was solved again, and once more for release 1.2's
wider tile. ``scripts/tile_order.py`` places each tile's
``pm_in_j`` pins on the edge that faces their drivers, as the tile floorplan
does, and measures every path-metric edge from the middle of the ``pm_out``
span to the middle of the ``pm_in_j`` span. It ranks orders by their worst
edge, then by the sum of all 64, then by the set chains' hops and how far
east the set chains enter and leave. It refuses an order with a set chain hop
of more than one column and one row, which the floorplan check fails. Its run with seed 5 and 10 starts gives
(seeds 6 and 7 with 30 starts find no better worst edge):

=====================================  ===============  ==================
order                                  worst edge (um)  set chain hops
=====================================  ===============  ==================
release 1.0's, at its own pitches      270.5            longest 158 um
release 1.0's, at the compact pitches  294.8            longest 159 um
compact, release 1.1's tile            273.0            longest 235 um
compact, release 1.2's tile            276.0            longest 236 um
=====================================  ===============  ==================

=====  =====  =====  =====  =====
row    col 0  col 1  col 2  col 3
=====  =====  =====  =====  =====
0      9      6      7      5
1      10     4      14     13
2      2      8      1      3
3      0      11     12     15
=====  =====  =====  =====  =====

The pins face as in release 1.0: ``pm_in_0`` south, ``pm_in_1`` north,
``pm_in_2`` west and ``pm_in_3`` east. The set chains and the tile scan
chains keep the RTL's order, which follows release 1.0's rows and column
pairs, so a set chain hop is now up to one row pitch and one column pitch
(170.64 um between tile origins with release 1.2's tile). The floorplan check
takes this bound from the pitches as placed. Set data move one hop a cycle, and scan
shifts at 10 ns.

At release 1.2's pitches the search finds no order better than release 1.1's,
whose worst edge grows from 273.0 to 276.0 um, against release 1.0's 270.5 um
measured alike. The loop budget's wire line grows in proportion, from 250 to
255 ps (252 ps in release 1.1). The first build of
81.00 x 64.80 um tiles in another order (worst edge 270.9 um) read a flat
loop slack of +52.7 ps at SS on its global routes, against the 25 ps that
the outline needs there (run compact-gr-0, ``runs/compact.rst``).

Power
~~~~~

The bump rule above gives VDD ten columns of eight rows (80 bumps) on the
compact die, and VSS, staggered by half a pitch, nine columns of seven rows
(63 bumps, against 80 in release 1.0). The feed points are generated from
the compact top's grid into ``signoff/ashfall_npml.compact.power.toml``
(``make OUTLINE=compact feed-points``). IR drop is judged on these points at
TT power, as in release 1.0, and once more at FF power, where it is stated
against FF's 0.77 V supply.

VSS's outer bump columns stand 26.68 um from the die's west edge and 30.94 um
from its east edge (25.97 um in release 1.1), where the SRAM stacks sit flush with the core, while VDD
has a column over each stack. The stacks' ground current therefore runs
sideways on M8 to the nearest VSS column. With release 1.0's M8 straps (1.6 um
at a 21.6 um pitch), the sign-off run of compact-1 read VSS 2.12% at TT
(14.9 mV at the north-west SRAM, against the top's 2%) and VDD 1.17%. The
compact grid puts its M8 straps at half that pitch (10.8 um), which is power
only: signals stop at M7. On compact-1's routed database with only the grid
rebuilt so, VSS read 1.54% (10.7 mV) and VDD 0.81% at TT, and VSS 1.27% and
VDD 0.78% of 0.77 V at FF power (``runs/compact.rst``). A wider strap was not
an option: pdngen limits M8 to 2.0 um. Plan B's die was not taken for this: by
the same rule its VSS columns stand 26.68 and 34.07 um from its west and
east edges, no nearer its SRAM stacks (reasoned from the rule, not run).

Release 1.2's die is 4.97 um wider, and the bump rule counts its columns from
the west edge, so the east VSS column moved from 25.97 to 30.94 um inside the
east edge. On compact-3, built on the 10.8 um M8 pitch, VSS read 2.14% at TT
(15.0 mV at decision bank 3, the south-east SRAM) and VDD 1.36%. Release 1.2
halves the M8 pitch once more, to 5.4 um, with the straps 1.6 um wide and 1.08
um apart, which keeps the 1.0 um that the wide-metal spacing rule asks
between straps over 1 um wide. The bumps stay where the rule puts them.
Compact-4, built so from synthesis, reads VSS 1.706% (11.9 mV, at the same
SRAM) and VDD 1.032% at TT (sign-off).

Plan taken
~~~~~~~~~~

Plan A is taken, with the M8 pitch above. Its top met each figure that
could have sent the outline to plan B (``runs/compact.rst``):

===============================================  ===========================  ==============================
figure                                           needed                       plan A
===============================================  ===========================  ==============================
global-route overflow, strips, stacks, corridor  none                         0 on every layer (compact-1)
pins of clock, resets, samples and decisions     clear of the SRAM stacks     pass (floorplan check)
flat loop setup at SS after global route         at least 25 ps               +42.6 ps (compact-1)
IR on the compact die's own bumps, TT            at most 2%                   1.54% on VSS (compact-2)
===============================================  ===========================  ==============================

IR was the one figure that plan A first missed (2.12% on compact-1), and its
cause lay in the strips' M8 rather than in the outline, so plan B was not
built. The finished top, compact-2, is release 1.1.

Spare cells
-----------

Release 1.2 puts spare cells into the base layers of both levels, so that a
logic change after tape-out can be made in metal alone. Each cluster holds
the cells such a change most often needs:

=========================  =====  ====================================
cell                       count  use
=========================  =====  ====================================
``INVx1``                  2      inversion, polarity fixes
``NAND2x1``, ``NOR2x1``    2 + 2  gating, any two-input function
``AOI22x1``, ``OAI22x1``   1 + 1  a mux or a two-term select
``XOR2x1``                 1      parity, comparison bits
``BUFx3``                  1      repowering a patched net
``DFFHQNx1``               2      a pipeline or state bit
``TIELOx1``                1      holds every input of the cluster
=========================  =====  ====================================

All are LVT, like the synthesized logic. The flops are ``DFFHQNx1``, the
register that synthesis gives before the floorplan swaps the registers for
scan flops, so that neither the scan stitcher nor the scan shift check counts
them as chain flops. Every input of a cluster, clock pins included, is held
by the cluster's own tie-low cell, and every output is left open. A cluster is
13 cells and 1.62 um2 by the LEF outlines (about 1.75 um2 by the kit's
Liberty areas).

* Tile: a 5 x 4 grid of clusters over the 81.00 x 62.64 um core, 16.2 um
  apart in x and 15.7 um in y, so that no row position of the core is more
  than about 11 um in a straight line (16 um of routing) from a cluster. That
  is 20 clusters, 260 cells and 32 um2 a tile, about 1.2% of the tile's cell
  area and 0.6 points of its starting utilization.
* Top: clusters along the west and east strips, the corridor between columns
  1 and 2 and the two bus stages under the corridor, where the top's own
  logic lies. Along each region they stand at most 2 x sqrt(22^2 - (w/2)^2)
  apart for a region w wide, so that no row position of those regions is more
  than 25 um from one. The spare stage reports the farthest position it
  finds and stops if any lies beyond 25 um.
* Placement: the spare stage runs after the power grid and before global
  placement. It places each cluster on free rows nearest its grid point, in a
  window of 8 um over at most three rows, clear of placed cells, blockages,
  macro halos (the rows are cut there) and the strap via stacks from V2 up,
  so that every spare pin stays reachable on M2 and M3. The cells are FIRM and
  dont_touch, and so are their tie nets, so placement, scan, the clock tree,
  repair and the ECO rounds leave them alone. The spare flops are on no chain
  and no clock net.
* Checks: the placement stage's ``check_setup`` guard, flat timing, the skew
  check and the view compare each set aside exactly the instances of the
  stage's listing (``spares.csv``) and still fail on any other register
  without a clock. ``scripts/spare_table.tcl`` reads the finished database,
  fails if a listed cell has moved, changed or lost its tie, and writes the
  level's table (instance, cell, location, orientation, cluster) into the
  hand-off views.

A metal-only change takes the nearest cluster's cells. For each cell used,
its inputs are cut from the tie net and wired to the new logic, and its
output drives the patched net. Spare flops need the clock net of their
neighbours brought to their clock pin, and the patched net's timing is then
closed by the same ECO round as any other change.
