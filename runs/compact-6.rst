Compact-6
=========

Compact-6 is the build of the RTL of ``5411667`` in release 1.2's physical
design, at both levels from synthesis, in a fresh checkout with ``build/`` on
an empty folder. It was started with ``make -k -j2 views-ashfall_npml
signoff-npml_tile SIGNOFF_FLAGS=--record`` at ``eee89e6`` (tile stages at 8
threads, the top's at 12). This record holds the tile and the top's stages
as far as they had come when it was written; the top is not finished.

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
once the tile's views were written. Detailed routing ended at 15:09. The
first ECO round's router stopped on a pin without access point (DRT-1231,
``u_reversal_buffer.buffer[188]`` scan enable), and its second router
session routed clean. The status files of the rounds that finished read
(``build/compact/ashfall_npml/reports/eco*_status.txt``):

=====  ==============================  ======================================
round  found                           mended
=====  ==============================  ======================================
eco    setup +36.6 ps, hold -9.2 ps    clock set again on extraction (204
                                       buffers), 593 nets rerouted in two
                                       router sessions
eco2   setup +9.6 ps, hold -7.6 ps     42 clock buffers, 206 nets rerouted
eco3   clock-pin slew at one pin,      1 slew buffer, 64 port-register
       port registers 685.4 ps         stages, 174 nets rerouted
       against a mean of 643.8
eco4   setup +51.7 ps, hold +2.9 ps    no driver resized, 22 nets rerouted
eco5   setup +72.4 ps, hold +5.1 ps    (running)
       at FF
=====  ==============================  ======================================

The SLVT stage and its extraction had also finished. The fifth round was
running at 17:18, when the build was stopped with the rest of the work on
the machine; the saved databases of the finished stages stay in the build
folder, and make keeps them while their inputs' content is unchanged.

What stays open
---------------

* The top's stages, views, sign-off and own checks.
* The IR drop at SS power, the release bars and a named release, as on
  compact-5.
