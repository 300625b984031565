Compact-6
=========

Compact-6 is the build of the RTL of ``5411667`` in release 1.2's physical
design, at both levels from synthesis, in a fresh checkout with ``build/`` on
an empty folder. It was started with ``make -k -j2 views-ashfall_npml
signoff-npml_tile SIGNOFF_FLAGS=--record`` at ``eee89e6`` (tile stages at 8
threads, the top's at 12). The top's build was stopped in its fifth ECO
round and finished by ``make -k -j2 views-ashfall_npml`` at ``54fbb47``,
which kept every stage whose inputs' content was unchanged.

.. image:: img/ashfall_npml_compact6.png

The finished top of compact-6, M6 and M7 shown (``scripts/layout_image.py``
on its final DEF).

The fault
---------

A ``+4`` set-window write that a core reset cut just after the engine had
served it was written into the entry and answered SLVERR. The engine sets
its done flag and the SRAM enables at the edge after ``serve_write``, and
the SRAM takes the write one edge later. The sequencer's reset branch
cleared the done flag at that same edge, and the AXI side in WRITE_WAIT
samples the flag only at the next ``axi_clk`` edge. It then saw the flag
low and the core in reset, and answered SLVERR for a write that had landed.
With cycle 0 starting at the handshake edge on an idle engine, this happened
whenever the core entered reset in cycle 2, and behind a load whenever it
entered reset in the cycle after the waiting write was served.

The fix (``5411667``) keeps the done flag over a core reset. Every new
request clears it, in reset too, since the request pulse lasts two ``clk``
cycles and ends before the AXI side first samples the flag. ``serve_write``
and READ_DATA set it as before. An access answered SLVERR has therefore never
reached the entry, and one that the core served before the reset is answered
OKAY. A read is affected the same way, without harm before the fix: the cut
one cycle after its data was taken gave SLVERR and 0 where OKAY and the data
now come. *Ashfall-NPML interface* (Resets) gives the cycles.

Bench
-----

``core_reset_window_sweep`` (``eee89e6``) drops the core reset pin for six
cycles, falling in each cycle around a set-window access of entry 292 (set
4, never active or loaded): a ``+4`` write and a ``+0`` read, each on an
idle engine and behind a load of zone 5. ``core_reset`` carries it after a
core reset, since the sign-off tool takes twelve runs at most. On the set
engine of ``dde2db8`` it fails (Verilator 5.046 with the sign-off tool's
options, the bench of ``eee89e6``, by hand)::

   ERROR at edge 438 (core cycle 19): +4 write on an idle engine, reset pin low from cycle 0: SLVERR but entry 292 holds the written 0x3befc9675, expected its old 0x14d2c81a3
   ERROR at edge 2146 (core cycle 19): +4 write behind a load, reset pin low from cycle 28: SLVERR but entry 292 holds the written 0x3befc9675, expected its old 0x14d2c81a3
   BENCH FAIL core_reset_window_sweep: 2 errors

``core_reset`` fails with the same two errors there, and all twelve runs
pass with the fix. The responses by the cycle in which the pin falls (O for
OKAY, S for SLVERR; cycles count from the access's handshake edge):

==========================  ========  =====================  =====================
access                      pin low   set engine of          ``5411667``
                            from      ``dde2db8``
==========================  ========  =====================  =====================
``+4`` write, idle          -4 to 12  ``OOSSSOOOOOOOOOOOO``  ``OOSSOOOOOOOOOOOOO``
``+4`` write, behind load   20 to 36  ``SSSSSSSSSOOOOOOOO``  ``SSSSSSSSOOOOOOOOO``
``+0`` read, idle           -4 to 12  ``OOSSSSSOOOOOOOOOO``  ``OOSSSSOOOOOOOOOOO``
``+0`` read, behind load    22 to 38  ``SSSSSSSSSOOOOOOOO``  ``SSSSSSSSOOOOOOOOO``
==========================  ========  =====================  =====================

With the pin low from cycle -4 or -3 the core is in reset at the handshake,
so the port holds the transfer and takes it after the reset. On the old RTL
the write's extra S (pin low from cycle 0, and from 28 behind the load)
came with a written entry. Every read answered OKAY gave the entry's data
and snapshot, and every read answered SLVERR gave 0 and kept the snapshot,
on both RTLs.

CI on a clean clone of ``eee89e6`` with an empty HOME passed in 59.5 minutes
at the lowest priority beside this build. Its function runs give the top
99.6% of lines and 98.3% of branches, mutants 30 of 30 and 18 of 20 in
control (survivors 97 and 98, the same two changes of ``entry_data``), and
the tile 100% and 100%, 30 of 30 and 19 of 20 (survivor 103). The
four-state run there passes (0 unknown in 7,728 cycles): the done flag has
no reset now, and no output is unknown through it. The four proof targets
of ``formal/`` ended as ``formal/README.rst`` gives at ``eee89e6`` (19 tasks,
521 s).

Tile
----

The tile's stages ran from 14:04 to 14:30 (synthesis to views), and its
views equal the committed ones, those of compact-5, byte for byte.
Its sign-off with ``--record`` passed 28 groups at ``eee89e6`` (-j 3,
beside the top's stages, 7,010 s), and its recorded figures equal
compact-5's (setup +16.8 ps at SS, hold +6.7 ps at FF, 3,395.6 um2 of
cells, 3.64 mW at TT).

Top
---

The top's synthesis ran beside the tile's; its floorplan started at 14:30,
once the tile's views were written, and detailed routing ended at 15:09 with
0 violations. The first ECO round's router stopped on a pin without access
point (DRT-1231, ``u_reversal_buffer.buffer[188]`` scan enable), and its
second router session routed clean. The build was stopped at 17:18 in the
fifth round, with the rest of the work on the machine. ``make -k -j2
views-ashfall_npml`` at ``54fbb47`` finished it from the saved databases:
it ran the SLVT stage again, since the fifth round ends that stage's recipe
and its database is written only then, then the sixth round, the finish and
the views, from 19:07 to 19:42. The stages took 11,545 s at 12 threads in
all, from the floorplan to the views (11,617 s with the SLVT stage's two
runs; ``reports/runtime.txt``), against 7,087 s for compact-5. The status files and logs of the rounds read:

=====  ==============================  ======================================
round  found                           mended
=====  ==============================  ======================================
eco    setup +36.6 ps, hold -9.2 ps    clock set again on extraction (204
                                       buffers), 110 hold buffers, 593 nets
                                       rerouted in two router sessions
eco2   setup +9.6 ps, hold -7.6 ps     42 clock buffers, 63 hold buffers,
                                       206 nets rerouted
eco3   clock-pin slew at one pin,      1 slew buffer, 64 port-register
       port registers 685.4 ps         stages, 24 hold buffers, 174 nets
       against a mean of 643.8         rerouted
eco4   setup +51.7 ps, hold +2.9 ps    11 hold buffers, no driver resized,
                                       22 nets rerouted
vt     no path through a tile output   nothing
       below 15 ps at SS
eco5   setup +72.4 ps, hold +5.1 ps    217 hold buffers at the input ports,
       at FF                           315 nets rerouted
eco6   no H-tree input over 300 ps,    nothing, fifth round's database kept
       no clock pin over 60 ps at SS
=====  ==============================  ======================================

The first round had more to mend than on compact-5 (hold -9.2 ps against
-1.4), and the fourth repaired 11 hold misses where on compact-5 it found
nothing. The top's views were committed (``867df9d``) and ``signoff run
signoff/ashfall_npml.toml -D outline=compact -j 12 --record`` run at that
commit (48 minutes, beside ``make view-compare`` and ``make clock-pins``)::

   PASS  slack        36 of 36 items passed, 54 s
   PASS  clocks       16 of 16 items passed, 153 s
   PASS  ir           2 of 2 items passed, 2582 s
   PASS  drc          3 of 3 items passed, 2871 s
   SIGNOFF PASS ashfall_npml-compact: 30 passed; not applicable: frozen, antenna, faults, record

=========================  ==================  ==================  ============
figure                     compact-5           compact-6           limit
=========================  ==================  ==================  ============
setup, SS / TT / FF        +35.4 / +78.2 /     +37.2 / +69.9 /     0
                           +81.7 ps            +70.8 ps
hold, SS / TT / FF         +19.1 / +11.6 /     +14.5 / +9.8 /      0
                           +5.2 ps             +5.1 ps
clock-pin slew at TT       29.9 ps             36.6 ps             60 ps
port-register spread, SS   38.8 ps             38.5 ps             62.5 ps
IR VDD / VSS at TT         1.031 / 1.706%      1.032 / 1.706%      2%
power at TT                94.59 mW            94.97 mW            none
cell area                  2,751 um2           2,785 um2           none
wire                       501,560 um          501,255 um          none
synthesized cells          9,462               9,440               none
=========================  ==================  ==================  ============

The setup figures take the worse of register and output paths (at SS a
tile's ``scan_out`` to its port, at TT and FF ``core_rst_n`` to
``s_axi_wready``). Coverage at the top reads 99.6% of lines and 98.3% of
branches, mutants 30 of 30 and 18 of 20 in control (survivors 97 and 98, the
same two changes of ``entry_data``), and DRC 0 judged markers in 271 of
1,353 windows (212,020 stock markers in 18 rules, not judged).

Own checks, by ``make own-checks-run`` on the finished databases (beside the
power runs below; 0 failed):

* flat timing: setup +25.7 / +69.9 / +70.8 ps, hold +14.5 / +9.8 / +2.6 ps,
  loop setup +54.0 / +340.1 / +500.1 ps at SS / TT / FF, shift setup at least
  3,813.1 ps, skew 69.1 / 59.2 / 61.9 ps (at most 100);
* scan shift at both levels (tile chains of 1,042 and 1,043 flops, top chains
  of 8,340 x 4, 706 x 3 and 170), the four-state run (0 unknown in 7,728
  cycles), the final checks of both levels (channels 10.8 to 11.88 um, die
  aspect 1.2497);
* SLVT 6.2% of 436,635 cells (3.4% of the top's 19,131).

``make clock-pins`` reads the sixteen tile clock pins within 16.2 ps at SS
(372.6 to 388.8 ps), 16.3 ps at TT and 18.8 ps at FF (at most 30).
``make view-compare`` reads no class of tile output more than 5.2 ps easier
on the views than flat (``pm_out`` setup at FF), and ``set_out`` setup at
most 3.4 / 3.2 / 3.8 ps at SS / TT / FF.

Power and IR at SS and FF ran as the power and IR groups alone, each with
``-D power_corner`` and its own ``--out`` (the top at -j 2, the tile's power
group at -j 1). The top's run counts each tile at its TT power (3.638 mW);
the whole block takes the tile's own run at the corner in its place (3.169
mW at SS, 4.830 mW at FF, equal to compact-5's):

=======  ===========  ===========  ==============  ===================
corner   top run      top's own    whole block     IR VDD / VSS
                      cells
=======  ===========  ===========  ==============  ===================
SS       93.07 mW     9.16 mW      85.6 mW         1.270 / 2.104%
TT       94.97 mW     11.06 mW     95.0 mW         1.032 / 1.706%
FF       98.40 mW     14.49 mW     117.5 mW        0.858 / 1.413%
=======  ===========  ===========  ==============  ===================

The top's own cells are the rows of its ``power/instances.tsv`` that are
neither a tile nor an SRAM. At SS the VSS drop, 13.3 mV at decision bank 3,
reads over the top's 2% share (2.103% on compact-5), and that run ends in
SIGNOFF FAIL on ``ir``; sign-off judges IR at TT only, and with the tile's
0.061% the sum stays under the requirement's 3%.

Release bars
------------

``signoff run signoff/LEVEL.toml -D outline=compact --release`` at
``6c90c9e``, each with its own ``--out``, beside each other and the power
runs: the tile at -j 3 (111 minutes) and the top at -j 12 (58 minutes)::

   SIGNOFF PASS npml_tile-compact: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS ashfall_npml-compact: 31 passed; not applicable: frozen, antenna, faults

CI on a clean clone of ``6c90c9e`` with an empty HOME passed in 56.2 minutes
at the lowest priority beside those runs.

What stays open
---------------

* The IR drop at SS power, above.
* No release is named, though compact-6 passes the release bars at both
  levels.
