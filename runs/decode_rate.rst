Decode-rate trials
==================

These trials set the AXI master's R buffers and read cap and the channel
decoders' switch. Each ran the testbench on a copy of the RTL, changed
only where the table says, with Verilator and the behavioral clock gate
and AND models of tb/README.rst (Running by hand). Cycles are the slower
port's mean cycles a sub-block from its ninth request on. A synthesis
figure is the top's cell count from ``make fbc-synth``.

R buffers and read cap
----------------------

A beat for a full R buffer holds the R channel, and the other lane's beats
wait behind it. The first mends sized the buffers and the cap against the
traffic of the frontload runs, with an L2 that answers in order or oldest
ready first:

==========================================  ==========================================
RTL                                         result
==========================================  ==========================================
eight beats, cap 24 (``517e8a4``)           a coded port beside one alternating raw
                                            and coded sub-blocks: up to 66.20
twelve beats, cap 24                        64.00 up to 40 cycles, 64.01 to 64.02 at 60
nine beats, cap 28                          64.14 with one port alternating raw and
                                            coded sub-blocks
ten beats, caps 26 to 30                    64.00 with caps 28 to 30, missed with 26
                                            and 27
eleven beats, caps 26 to 30                 64.00 (``c4a1337`` keeps 11 and 28)
==========================================  ==========================================

An L2 that picks among the ready reads of different IDs at random
(shuffled phases, ``+shuffled``) then took the RTL of ``10812a4`` to 64.01
to 68.16 at seed 41, and the sweep (``+test=sweep``, seeds 1 to 40) missed
in 51 of its 53 phases with reordered IDs, up to 77.20. Every in-order and
oldest-first phase of the sweep held 64.00. The trials below, on the bench
of ``10812a4`` and the sweep of ``408ab12``, looked for a mend inside the
size limit of 51,000 cells:

===============================================  ====================  ===========  ==========
RTL                                              shuffled phases,      sweep,       synthesis
                                                 seeds 41, 1, 2 on     160 phases   (cells)
                                                 (some more)
===============================================  ====================  ===========  ==========
11 beats a lane, cap 28 (as built)               miss, up to 69.46     51 missed    49,459
one pool of 22 beats for both lanes              64.00                 19 missed,   55,883
(``f1dfc9f``)                                                          up to 67.40
pool of 19 / 16 beats                            miss, up to 64.39 /   --           --
                                                 67.89
pool of 64 beats                                 --                    0 missed     --
room reserved for every owed beat, 28 a lane     64.00                 --           64,169
room reserved, 24 / 20 / 16 a lane               miss, up to 64.59 /   --           --
                                                 69.84 / 79.17
11 beats, cap 20 or 24; 12 beats, cap 28         miss                  --           --
writes ahead of the channels' prefetches while   miss, up to 67.44     --           --
the R buffer is full (or always)
===============================================  ====================  ===========  ==========

Only buffers that never drop RREADY held 64.00 everywhere, and they need
room for 28 beats a lane. Built from flops, with a read multiplexer that
grows with them, they put the top at 64,169 cells. The shared pool, whose
every entry both lanes can read, doubled the multiplexers and still
missed. Commit ``98fbedc`` keeps the eleven-beat buffers, and the
shuffled phases stay out of the sign-off's runs as known misses.

Channel decoders' switch
------------------------

These trials used a master with 32-beat R buffers, so that only the
switch showed, and an experiment bench that read 300 coded sub-blocks a
port with every header cached and the L2 at a fixed latency, oldest ready
first, at seeds 1 to 4. The late tiles reach their last word at pixel 60
or later in three or more channels. The worst tiles have two or more
channels at pixel 61 or later and one that needs its second word at
pixel 2.

=========================  ================  =====================  ================
tiles, L2 latency          before            tail moves up at once  both changes
                                             (``3b5cbf8``)          (``ff5f9bb``)
=========================  ================  =====================  ================
ordinary sizes, 8, 40,     64.007 to 64.010  64.000                 64.000
54 to 60
late, 8, 40, 54 to 60      64.093 to 64.117  64.000 to 64.007       64.000
worst, 8                   64.357 to 64.433  64.003 to 64.027       64.000 to 64.021
=========================  ================  =====================  ================

A trace of the worst tiles at seed 1 showed the wait that is left. Three
channels moved into their last word at pixel 61 and asked for the next
stream's second word at 62. The grants came at 62, 63 and pixel 0, and
the third channel in line needed its word at pixel 2. A third queued word
in every channel (512 flops over the eight channels) would remove it. The
bench's late phases cover ``3b5cbf8``; ``ff5f9bb`` is covered only by a
trial of 96 late tiles, which failed at up to 64.01 with ``3b5cbf8``
alone (testbench notes, Decode rate).
