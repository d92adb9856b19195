Design review
=============

The plan was reviewed before design work by engineers who had no part in
it and worked only from the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show.
A second review of the plan added the cases S1 to S5, and the bench's
frontload run found B1 in the built design. The table keeps the
failing case, its severity, the fix now in the block plan or the interface
guide, and the bench run or flow run that covers it. Bench runs are named
by their ``+test=`` argument (Fanning-FBC testbench, Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Both decoder lanes at 2:1 compression need about 18 R beats per 64
       cycles. With the fetch-buffer port strictly alternating, a lane stores
       one beat in four cycles, and an L2 that returns each burst whole holds
       the shared R channel at that rate, so each lane takes about 72 cycles
       a sub-block. A sub-block whose first rows cost 12 bits a sample stalls
       even alone.
     - The fetch buffer's port is given by demand with three prefetched
       words queued per channel, the AXI4 master keeps an R buffer of four
       beats a lane and 14 shared ones (B1), and bursts are at most four
       beats. Raw sub-blocks on both lanes at once are stated as slower.
     - ``workload`` (subblock_cycles with both lanes busy and an L2 that
       never interleaves IDs), and ``frontload`` after the fix of B1, at
       L2 read latencies of 40 to 46, 10 to 16 and 54 to 60 cycles; an L2
       that reorders IDs at random is open (B1)
   * - R2
     - serious
     - A lane misses on tile T and issues the fill. The header writer then
       writes T's new header, whose B returns before the fill's R. The
       update finds no entry, and the fill installs the old header, so later
       reads decode the new body with old offsets.
     - A fill to an address that a header write was issued to while the fill
       was pending is not installed.
     - ``race``
   * - R3
     - serious
     - At power-up every partition flop is unknown. Output registers without
       reset, or registers behind a clock gate whose enable is unknown in
       reset, stay unknown when the clamps open, and the top's boundary
       registers capture them.
     - Every partition output is a register with a synchronous reset, every
       clock gate's enable is forced on in reset, and the top's registers
       after the clamps load only with the clamped valid.
     - the isolation check and the X-after-reset check
       (``scripts/run_isolation.sh``, ``scripts/run_xreset.sh``), ``power``
   * - R4
     - serious
     - ``rst_n`` alone returns the ``clk`` copy of the configuration to its
       reset values while APB still reads the programmed ones, so the next
       tile goes to the wrong address. An AXI4 burst cut by ``rst_n`` leaves
       the L2 waiting for W beats.
     - The crossing transfers the register set continuously, the ports stay
       not ready until a transfer after either reset has completed, and
       ``rst_n`` is ARESETn.
     - ``resets``
   * - R5
     - serious
     - The tag RAM's valid bits are not cleared by any reset, so the first
       texture request after power-on can hit on garbage.
     - After ``rst_n`` the cache writes 256 invalid tags, and the texture
       ports are not ready until it has.
     - ``resets`` (first request after reset), the X-after-reset check
   * - R6
     - serious
     - The ``pix_ready`` clamp in the west channel takes its enable from the
       east, but the partition spans the full height and its abstract blocks
       M1 to M7, and M8 and M9 carry power only, so the net has no route.
     - A top-owned corridor along the south edge under the partition carries
       the clamp enable and the clock root.
     - the floorplan check in CI, which holds the corridor, and the top's
       detailed routing with no marker from run top-8 on
   * - R7
     - serious
     - With the clock pin near the partition's south-east corner, the far-west
       staging SRAM is 225 um away, and the insertion delay comes to 330 to
       370 ps against the cap of 350 ps.
     - The clock pin is near the middle of the south edge, the tree uses
       SLVT buffers and gates, the encode clock gate sits beside the pin, SRAM
       clocks are up to 40 ps early, and the split is set from a trial.
     - the run record "Clock tree trial on the placed partition", then the flat
       insertion check (``scripts/check_clock.tcl``) on each routed pair of
       levels; the closing run enc-24/top-26 reads 327.2 ps at the latest
       sink, 22.8 ps inside the cap
   * - R8
     - minor
     - ``pwr_ack`` was defined as clamped and idle, but the partition's idle
       output reads 0 once clamped.
     - Idle is read before the clamps are set.
     - ``power``
   * - R9
     - minor
     - A fill answered with SLVERR is cached, and a header write with an error
       response still updates the cache.
     - Error fills are not installed, and an error B invalidates a matching
       entry.
     - ``errors``
   * - R10
     - minor
     - A header with a small end offset makes a channel wait for bits never
       fetched, and one above 16 spills into another slot.
     - Offsets above 16 are read as 16 and zeros are read past the end offset.
     - ``corrupt``
   * - R11
     - minor
     - Sixteen 64-byte substreams are 64 body writes plus the header, which
       is 65 write cycles a tile.
     - The 64-cycle rate is stated for tiles of at most 63 body beats.
     - ``stress`` (tile rate of the 64-beat raw tiles)
   * - R12
     - minor
     - Both regions sit above 54% at the estimate, and hold buffers at the
       SRAM inputs would add about 3%.
     - The outline is sized per region at RTL freeze from the routed area,
       and early SRAM clocks cut the hold buffers.
     - the outline resized from the routed areas of runs enc-10 and top-12 (the plan's Sizes
       section), the region utilization check on every routed pair (lane 1
       at 56.6% against 58% in enc-19 and enc-18, 57.0% in enc-17; the
       top's east region at 58.1% in top-28, over the band and listed as
       a miss), the
       hold-buffer count in the run table, and the top's banks on clock
       buffers of their own, which took its hold repair cells from 1,138 to
       592 at global routing (run record "Clock tree trial on the placed top",
       Bank clock pins)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Another slice rewrites a tile whose header this block has cached. The
       tag still matches, so the block decodes the new body with the old
       header, and nothing but ``rst_n`` clears the entry.
     - CMD.INVALIDATE clears all 256 tags, keeps pending fills from being
       installed, and reports completion in STATUS.INVALIDATE_BUSY. Software
       gives it before reading a surface that another agent wrote.
     - ``race``
   * - S2
     - serious
     - Coded words of a sub-block that then turns raw are still outstanding
       when its raw words are written to the same addresses. With different
       IDs, or a coded word that wins the bus after a raw one, memory ends
       with a coded word among the pixels.
     - No coded word of a raw sub-block enters the bus after its first raw
       word, and every body write uses AWID 0.
     - ``stress`` (raw and mixed tiles with an L2 that reorders across IDs)
   * - S3
     - serious
     - ``rst_n`` while the encode rail is off either opens the clamps onto an
       unpowered partition or starts a power-down that waits for an idle
       output that is clamped low, so ``pwr_ack`` never rises.
     - The power controller resets to the off state (clamps on, clock
       stopped, ``pwr_ack`` = 1) and leaves it only by the power-up sequence.
     - ``power``
   * - S4
     - serious
     - ``presetn`` alone in mid-tile returns the bases to their reset values,
       the crossing copies them, and the rest of the tile and the tiles after
       it are written over unrelated memory.
     - The bases are captured per tile and per texture request, and
       CTRL.ENABLE, reset to 0, keeps both ports from starting new work until
       software has programmed the bases.
     - ``resets``
   * - S5
     - serious
     - Software cannot tell when a rewritten tile may be read, because the
       rewrite ends at the header's B response, which no port or register
       shows.
     - STATUS.ENC_BUSY is 1 from a tile's first beat until its header's B
       response, and reading a tile after it has been seen at 0 returns the
       new pixels.
     - ``race``

Found by the bench
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - item
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - Both lanes decode coded sub-blocks whose substreams are near 64
       bytes, and the L2 answers every ID in order with bursts whole. Each
       lane issues the reads of all its headed slots at once, so the R
       channel returns one lane's data for several sub-blocks in a row. A
       beat for that lane's full four-beat R buffer holds the channel, the
       other lane's port idles and its decoder waits, and the starved lane
       then frees no slot and issues no AR. The lanes take turns in long
       runs at 92 cycles a sub-block, with the fetch-buffer port idle for 32
       cycles of each.
     - The master issues a lane's AR only while the lane owes at most 28
       beats with it, counted until each beat leaves the R buffer. The R
       buffer has four entries a lane and 14 that both lanes share, so a
       lane that the L2 serves ahead takes up to 18 and the other lane's
       beats still pass; RREADY falls only while all 14 shared entries are
       in use. This covers an L2 in order, oldest AR first or first ready,
       within 60 cycles. With an L2 that picks among ready reads of
       different IDs at random, a lane can still owe more than 18 beats
       that arrive first, and some traffic misses; room for every owed
       beat (28 a lane) is over the size limit, so that case stays open
       (block plan, Rate and read latency).
     - ``frontload`` (subblock_cycles of the slower lane, at most 64): one
       port alternating raw and coded sub-blocks beside a coded port with
       an L2 in order at 32 and 40 cycles, and the first-ready phases
       (front and dense tiles, raw and coded in turn and two of each),
       which also print ``rhold_subblock_cycles`` for the sign-off's goal;
       the random case by the shuffled phases (``+shuffled``) and the
       ``sweep`` test, which miss at up to 64.29 and 67.34 cycles within
       60 cycles (commit ``2572287``)
