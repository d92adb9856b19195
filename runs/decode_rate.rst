Decode-rate trials
==================

These trials set the AXI master's R buffers and read cap and the channel
decoders' switch. Each ran the testbench on a copy of the RTL, changed
only where the table says, with Verilator and the behavioral clock gate
and AND models of the testbench notes (Fanning-FBC testbench, Running by
hand). Cycles are the slower
port's mean cycles a sub-block from its ninth request on. A synthesis
figure is the top's cell count from ``make fbc-synth``, and the size count
beside it leaves out buffers and ties, as the sign-off's size check does.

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
in every channel (512 flops over the eight channels) would remove it, and
commit ``912a9ef`` adds it (Third queued word and R buffer depth, below).

The bench's late phases were then run at commit ``10812a4`` and on copies
of it whose ``fbc_dec_channel.sv`` and ``fbc_dec_lane.sv`` come from commit
``4de342d`` (before both changes), or whose channel comes from
``3b5cbf8`` and lane from ``4de342d`` (the channel's part alone). The
table gives the slower port's cycles a sub-block.

==============  ===============  ==============  ============  ===========
phase           before, seed 41  before, 1 to 4  channel only  ``10812a4``
==============  ===============  ==============  ============  ===========
late, 8         64.05            64.05 to 64.11  64.00         64.00
late, 54 to 60  64.07            64.04 to 64.09  64.00         64.00
==============  ===============  ==============  ============  ===========

On the copy before both changes, the late phases were the only phases of
the two runs that failed. The channel-only column covers seeds 41 and 1 to
4, so the late phases show the channel's part and not the lane's. Outside
the bench, 96 late tiles (the same rule and seed) at 384 requests a port
and 8 cycles failed on a channel-only copy at seeds 41, 2 and 3 (up to
64.01) and passed at seed 1, and the first 24 of them passed at all four.

Third queued word and R buffer depth
------------------------------------

The bench of commit ``7900ea5`` adds two phases with an L2 that answers
first the read whose latency ran out first: front tiles on both ports at
6 to 40 cycles, and port 1 reading two raw then two dense sub-blocks
beside a dense port at 13 to 52 cycles. It also adds switch phases, with
the oldest-first L2 at 8 and at 6 to 40 cycles, on tiles in which three
or four channels reach their last word at sample 61 or later. These trials
ran that bench on the RTL of ``12231c5`` (two queued words a channel), of
``912a9ef`` (three), and on copies of either with another R buffer depth
and read cap. Figures are at seeds 41, 1 and 2 unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 9 17 17 17 14 12

   * - R buffer, cap
     - queued words
     - front, 6 to 40
     - mixed in twos, 13 to 52
     - switch, 8 / 6 to 40
     - other phases
     - synthesis, size count
   * - 11, 28 (``12231c5``)
     - 2
     - 64.005 to 64.082, seeds 41 and 1 to 4
     - 64.446 to 64.893, seeds 41 and 1 to 4
     - 64.839 to 64.929 / 64.804 to 64.911, seeds 41 and 1 to 4
     - 64.00
     - 49,459 / 45,520
   * - 11, 28 (``912a9ef``)
     - 3
     - 64.141 to 64.261, seeds 41 and 1 to 4
     - 64.750 to 65.232, seeds 41 and 1 to 4
     - 64.000, seeds 41 and 1 to 4
     - 64.00, twelve runs pass at seed 41
     - 51,333 / 47,266
   * - 12, 24
     - 3
     - not recorded
     - not recorded
     - not recorded
     - mixed traffic at 60 cycles missed: 65.60 (one miss in four, 54 to
       60), 66.32 (one miss in four, 60), 66.36 (headers cached, 60)
     - not recorded
   * - 13, 26
     - 3
     - 64.000, 64.005, 64.016
     - 64.071 to 64.339
     - not recorded
     - pass at seeds 41 and 1 to 4
     - 53,234 / 48,963
   * - 13, 26
     - 2
     - 64.011 to 64.022
     - 64.107 to 64.268
     - 64.77 to 64.88
     - not recorded
     - not recorded
   * - 14, 28
     - 2
     - 64.000, seeds 41 and 1 to 4
     - 64.071, 64.000, 64.018, 64.000, 64.071 at seeds 41 and 1 to 4
     - not recorded
     - not recorded
     - not recorded
   * - 14, 28
     - 3
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 53,649 / 49,387
   * - 15
     - 3
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 55,120 / 50,706
   * - 16, 28
     - 2
     - 64.000, seeds 41 and 1 to 4
     - 64.000, seeds 41 and 1 to 4
     - as with 11 beats
     - not recorded
     - 54,302 / 49,949
   * - 16, 28
     - 3
     - not recorded
     - 64.054 at seed 3
     - not recorded
     - twelve runs pass at seed 41
     - not recorded

"Other phases" are the phases of the twelve runs that came before these
four. The L2's longest first-beat wait in the first-ready phases was 43 to
48 cycles on ``912a9ef`` and up to 57 with sixteen beats and two queued
words, inside the bound of 60.

The room on the die was measured by placing the top through its clock
stage on the partition's clock-stage views, from the same partition
database each time. The die is fixed at 295.92 x 147.96 um by the
specification's die-area goal of 43,785 um2. The east region's figure is
the floorplan check's utilization, whose band is 50 to 58%. Cell area is
OpenROAD's design area of the whole top at that stage, the partition
included. Synthesis area is the chip area of the top's netlist.

=====================================  ===========  ==============  ===============
RTL                                    east region  cell area at    synthesis area
                                                    clock (um2)     (um2)
=====================================  ===========  ==============  ===============
``12231c5``, 11 beats, 2 words         56.3%        33,817          9,847
``912a9ef``, 11 beats, 3 words         57.9%        34,153          10,134
13 beats, cap 26, 2 words              57.8%        34,128          not recorded
13 beats, cap 26, 3 words              59.3%        34,465          10,413
14 beats, cap 28, 3 words              not placed   not placed      10,509
15 beats, 3 words                      not placed   not placed      10,677
16 beats, cap 28, 2 words              not placed   not placed      10,507
=====================================  ===========  ==============  ===============

For comparison, run top-26 (RTL ``c4a1337``) read 56.2% in its east
region on its final database.

The third queued word lets a channel ask for the next stream's second
word while the old stream's last word still waits in the head, and the
switch phases went from 64.80 to 64.93 to 64.000. Its earlier prefetches
take more of the buffer port, where a lane also stores its R beats, and
both first-ready phases got slightly worse. With dense sub-blocks every
cycle of a lane's port is used (32 words written and 32 read in 64
cycles), so only the R buffer can take up a stretch in which the L2
returns one lane's beats faster. A first-ready L2 returns such a stretch
whenever one lane's reads drew the shorter latencies. A beat for the full
buffer then holds the R channel, and the other lane's beats and header
fills wait behind it. With the oldest-first L2 in their place, both
phases gave 64.000 on ``12231c5``.

Deeper buffers take up more of those stretches, but no setting held every
phase. Sixteen beats held both first-ready phases only with two queued
words, which miss the switch. A cap of 24 was too low for the older mixed
phases at 60 cycles. The east region has room for the third word or for
thirteen-beat buffers with a cap of 26, not both, and sixteen beats take
about 660 um2 more at synthesis than eleven (10,507 against 9,847 um2).
Commit ``912a9ef`` builds the third word. The R channel's hold with a
first-ready L2 stays a known miss, which the bench reports as
``FIGURE rhold_subblock_cycles`` for the sign-off's goal (commit
``b2e414b``).

Not run or not recorded:

- Of the deeper settings, only thirteen beats with a cap of 26 was placed,
  with two and with three queued words, and every placement stops at the
  clock stage. Fourteen, fifteen and sixteen beats have no layout.
- Fourteen and fifteen beats with the third word have synthesis figures
  only. Sixteen beats with it have bench figures only at seeds 41 and 3
  and no synthesis figure.
- No shuffled-phase or sweep figure was taken on ``912a9ef`` in these
  trials.
- The L2's longest wait was recorded only where it is given above.

Shared R buffer entries
-----------------------

With eleven beats a lane (``62b9af1``), a coded port beside one that
alternates raw and coded dense sub-blocks took 64.011 cycles a sub-block
with an L2 that answers every ID in order at a fixed 32 or 40 cycles. A
lane in a dense or raw sub-block uses every cycle of its buffer port, so
it stores a beat every four cycles; once the L2 had returned more of its
beats than eleven, its next beat held the R channel and the other lane's
buffer ran empty behind it. The same held the first-ready phases.

These trials ran on copies of that RTL with the bench of ``2572287``,
the three frontload runs at the seeds given (41 and 1 unless stated).
"Own + shared" is the entries a lane keeps for itself and those that
both lanes share through a list per lane. Synthesis area is the top's
chip area from the flow's synthesis script (10,134 um2 at ``62b9af1``).

=================================================  ============================  ==========
RTL                                                worst phase                   synthesis
=================================================  ============================  ==========
hold a lane's AR while its beat holds the channel  64.011, in order at 32        not run
hold a lane's AR while its buffer is full          72.93, oldest first at 40     not run
held lane's writes take the buffer port first      64.48, raw on one port        not run
13, 14, 16 beats a lane                            64.464, 64.375, 64.102        not run
28 beats a lane (the cap never holds RREADY)       64.000                        not run
spare of 6 lent to one lane at a time, 8 a lane    65.089, random at 44          10,152
one pool of 22, read by both lanes                 64.000                        10,750
own + shared 4 + 14, both may write own at once    64.000                        10,272
own + shared 4 + 12, 3 + 12, 2 + 14, 2 + 12        64.091 to 67.036              9,831 to
                                                                                 10,179
own + shared 2 + 16                                64.057, first ready 2 to 47   10,202
one write of own entries a cycle, RREADY from      64.091 at seed 2 (64.000 at   10,161 to
the shared entries alone: 3 + 15                   41, 1 and 5)                  10,172
the same, 3 + 14                                   64.036, 64.125 at seeds 2, 5  10,088
the same, 4 + 13                                   64.011 to 64.036 at seeds     not run
                                                   1, 3, 5
the same, 3 + 16                                   64.000 at seeds 41, 1, 2, 5   10,259
the same, 4 + 14 (``2572287``)                     64.000 at seeds 41, 1 to 7    10,175
=================================================  ============================  ==========

The pool of 22 held every phase, but its two 22-way read multiplexers took
616 um2 more than eleven beats a lane, and the top's east region was at
57.9% of its 58% ceiling in the last layout. With four entries of a
lane's own, the lanes read through four-way multiplexers, and one 14-way
multiplexer moves a shared head into its lane's entries. Four plus 14
holds the same 22 beats as before and came to 41 um2 more than eleven a
lane at synthesis, with 457 fewer cells (50,876). On it the twelve runs
pass at seed 41. With the shuffled phases added, seed 41 gave 64.00 in
each; seeds 1 to 4 missed in three of the five (up to 64.29). The sweep
at seeds 1 to 40 is in the testbench notes (Sweep).

Not run: the twelve runs at seeds other than 41 and 2 (the latter on the
3 + 14 trial), synthesis of the 4 + 13 trial, and any layout of the
trials other than ``2572287``.
