Fanning-FBC block plan
======================

Fanning-FBC is the lossless framebuffer compressor and decompressor of one
render-output slice of a mobile GPU. Render output writes 16x16 RGBA8 tiles
into it, and it stores each tile in memory as a compressed body and a
128-bit header. Texture reads ask it for 8x8 sub-blocks, and it returns the
original pixels. The block is built in ASAP7 for 1.067 GHz at the SS corner
(0.63 V, 100 C). It was planned at about 51,000 cells and has 12 SRAM
macros. The partition synthesizes to 61,470 cells (run enc-22t). The top
synthesizes to 51,333 at commit ``912a9ef``, which is 47,266 by the
sign-off's size count (buffers and ties left out) against the limit of
51,000. Its encoder sits in a power domain that the SoC switches off
while render output idles.

This plan is the block's specification. The ports, registers and ordering
rules that a user sees are in the Fanning-FBC interface guide.

Levels and domains
------------------

============  ===========  ==================  =====================================================
level         module       supply              contents
============  ===========  ==================  =====================================================
top           ``fbc``      VDD, always on      pixel-port buffers, clamps, power controller, APB
                                               registers, configuration crossing, AXI4 master, body
                                               and header writers, header cache, two decoder lanes
partition     ``fbc_enc``  VDD_ENC, switched   pixel input register and steering, encoder lanes,
                                               staging SRAMs, output arbiter
============  ===========  ==================  =====================================================

``fbc_enc`` is hardened on its own and placed in the west of the top as a
macro with its own region, grid and abstract. Every output of the
partition crosses into VDD through an AND2 clamp in ``fbc_iso_clamp``. The
partition keeps no state across a power cycle and has no asynchronous
state. ``ENC_LANES`` in ``fbc_pkg`` is 4.

Clocks and resets
-----------------

=========  =======  ==============  ===============================================
clock      port     period          registers
=========  =======  ==============  ===============================================
``clk``    clk      0.937 ns        everything but the APB registers
``pclk``   pclk     10 ns           APB slave, register file, its side of crossings
scan       both     10 ns           every scan flop while ``scan_en`` is 1
=========  =======  ==============  ===============================================

``pclk`` is asynchronous to ``clk``. The encode domain's clock is ``clk``
after the always-on clock gate in ``fbc_pwr_ctrl``.

Both resets are active low and asynchronous at their pins. Each is
synchronized by a ``fbc_reset_sync`` of two flops into its own clock, and
every flop of the block is reset synchronously or not at all, because the
ASAP7 scan flops have no asynchronous reset. ``rst_n`` also holds AWVALID,
WVALID and ARVALID low through a gate from its assertion, as ARESETn must,
because their registers clear only once the synchronized reset arrives.

===========  ==================  ======================================================
reset        minimum length      effect
===========  ==================  ======================================================
``rst_n``    64 ``clk`` cycles   every ``clk`` register, the AXI4 port (it is ARESETn),
                                 the partition; the tag RAM is then cleared
``presetn``  4 ``pclk`` cycles   the APB register file and the ``pclk`` side of the
                                 crossings
===========  ==================  ======================================================

``rst_n`` alone leaves the APB registers as they are. ``presetn`` alone
leaves the ``clk`` logic running. In both cases the configuration crossing
keeps transferring the register set, and the pixel and texture ports stay
not ready until a copy made after the reset has arrived. After ``presetn``
that is the first transfer (at most 120 ns). After ``rst_n`` the first
transfer can carry a copy loaded before the reset ended, so the ``clk``
side does not count it, and the pixel port opens on the second, at most
69.4 ns after ``rst_n`` rises. The texture ports also wait for the tag RAM
to be cleared, about 245 ns. Because ``presetn`` clears CTRL.ENABLE, the ports then stay not
ready until software sets it again. A tile that was in progress when
``presetn`` was asserted still finishes at the bases that were captured at
its first beat.

The minimum lengths cover the reset synchronizer (two cycles), the
partition reset pipeline (two cycles) and the handshake of the crossing,
which needs no reset on the far side because it is a four-phase handshake
that resumes from any state of its partner. At power-on both resets are
asserted together, and the ``pclk`` side holds an unknown request until
``presetn`` has reached it, which takes up to three ``pclk`` cycles (30 ns).
``rst_n`` is therefore held for 64 ``clk`` cycles (60 ns), so the ``clk``
side never leaves reset while its partner's request is still unknown. A
shorter ``rst_n`` at power-on lets the ``clk`` side copy a random register
set.

Modes
-----

================  =========================================  ==========================================
mode              meaning                                    held in timing
================  =========================================  ==========================================
``func``          encode and decode running                  ``scan_en`` = 0, ``scan_mode`` = 0
``func_encoff``   encode domain off, clamps on, decode       as ``func``, clamp enable register = 1
``scan_shift``    shift at 100 MHz on both clocks            ``scan_en`` = 1, ``scan_mode`` = 1
================  =========================================  ==========================================

The partition has the modes ``func`` and ``scan_shift``. ``scan_mode``
opens the clamps and forces the encode clock gate on, so both domains shift
and capture together.

Tile format
-----------

Pixels and tiles
~~~~~~~~~~~~~~~~

A pixel is 32 bits: R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24.
A tile is 16x16 pixels, sent over the pixel port as 64 beats of 128 bits in
raster order. Beat ``b`` holds row ``b/4`` and columns ``4*(b%4)`` to
``4*(b%4)+3``, with the leftmost pixel in bits 31:0. Sub-block ``s`` (0 to
3) is the 8x8 quarter at row ``8*(s/2)`` and column ``8*(s%2)``, so beat
``b`` belongs to sub-block ``2*(b/32) + (b%4)/2``. Inside a sub-block, pixel
``p`` (0 to 63) sits at row ``p/8`` and column ``p%8``.

Memory layout
~~~~~~~~~~~~~

Tile ``t`` has a 1 KiB body slot at ``body_base + 1024*t`` and a 16-byte
header at ``hdr_base + 16*t``. Addresses are 40 bits, ``body_base`` is a
multiple of 1024 and ``hdr_base`` a multiple of 16. In the body slot,
substream ``c`` (0 Y, 1 Co, 2 Cg, 3 A) of sub-block ``s`` has a fixed 64-byte
slot at offset ``256*s + 64*c``. A raw sub-block fills its 256 bytes at
``256*s`` with its 64 pixels in order, pixel ``p`` at byte ``4*p``.

Header
~~~~~~

The header is one 128-bit little-endian word.

===========================  =========================================================
bits                         field
===========================  =========================================================
``5*(4*s+c)+4 : 5*(4*s+c)``  end offset of substream ``c`` of sub-block ``s``, in
                             4-byte units, 0 to 16
``80+s``                     mode of sub-block ``s``: 0 coded, 1 raw
127:84                       zero
===========================  =========================================================

A raw sub-block has all four of its end offsets at 16. A decoder takes any
end offset above 16 as 16 and reads zeros past the end offset of a
substream, so a corrupt header still gives 64 pixels. It ignores bits
127:84, and for a raw sub-block it ignores the end offsets.

Substream coding
~~~~~~~~~~~~~~~~

Each channel of a coded sub-block is one bit stream, packed from bit 0 of
byte 0 upward. Fields are written least significant bit first.

1. The pixel is transformed by YCoCg-R, with integer arithmetic and
   arithmetic right shifts:
   ``Co = R - B``, ``t = B + (Co >> 1)``, ``Cg = G - t``, ``Y = t + (Cg >> 1)``.
   Y and A are 8 bits unsigned. Co and Cg are 9 bits two's complement, from
   -255 to 255. The inverse is ``t = Y - (Cg >> 1)``, ``G = Cg + t``,
   ``B = t - (Co >> 1)``, ``R = B + Co``.
2. Each sample ``x`` of the channel is predicted from its left neighbour
   ``a``, its upper neighbour ``b`` and its upper-left neighbour ``c`` in the
   same sub-block. Pixel 0 is predicted as 0, the rest of row 0 as ``a``, and
   the rest of column 0 as ``b``. Every other sample uses the median edge
   predictor: ``min(a,b)`` if ``c >= max(a,b)``, ``max(a,b)`` if
   ``c <= min(a,b)``, else ``a + b - c``. Co and Cg are compared as signed
   values.
3. The residual ``e = x - pred`` is reduced modulo ``2^B`` into the range
   ``-2^(B-1)`` to ``2^(B-1)-1``, where ``B`` is 8 for Y and A and 9 for Co
   and Cg. It is folded to ``m = 2e`` for ``e >= 0`` and ``m = -2e-1``
   otherwise, so ``m`` is from 0 to ``2^B - 1``. The decoder reverses this
   and adds modulo ``2^B``; Co and Cg are then sign-extended from 9 bits.
   A corrupt stream can give ``m`` up to 1023 (``q`` of 7 and ``k`` of 7); the
   decoder unfolds all of it before the modular add. The inverse transform
   keeps the low 8 bits of R, G and B.
4. Each row of the sub-block is one group of eight samples. The group's
   Rice parameter ``k`` (0 to 7) is written as a 3-bit field immediately
   before the group's first code.
5. A sample with ``q = m >> k`` below 8 is coded as ``q`` zeros, a one, and
   the low ``k`` bits of ``m``, which is ``q + 1 + k`` bits. Because the
   stream is packed from the lowest bit, the zeros of the prefix are counted
   from the low end of the decoder's window. A sample with
   ``q`` of 8 or more is coded as eight zeros followed by ``m`` in ``B``
   bits, which is ``8 + B`` bits.
6. ``k`` is the value from 0 to 7 that gives the fewest bits for the group;
   of equal ones the smallest is taken.

A substream is therefore ``8*3`` bits of parameters plus its codes. The
cheapest ``k`` never costs more than ``k`` = 7, so a substream is 88 to 600
bits for Y and A and 88 to 728 bits for Co and Cg, and at most 11.375 bits
a sample. Its end offset is ``ceil(bits/32)``. If any of the four
substreams of a sub-block is longer than 512 bits, the sub-block is stored
raw instead, and all of its end offsets are 16.

Because the parameter comes right before the first code of its group, the
channel decoder finds it at a known place: in a group's first cycle it
reads ``k`` from the first three bits of its window and the code after
them, and shifts by ``3 + length``. It therefore advances one sample a cycle
across every group and sub-block boundary.

Body writes
~~~~~~~~~~~

Every body write is one 16-byte beat to a 16-byte aligned address in the
substream's slot. Word ``w`` of substream ``c`` of sub-block ``s`` goes to
``256*s + 64*c + 16*w``. Its strobes cover the bytes below ``4*end``, so a
coded substream writes ``ceil(end/4)`` words and never a byte past its end
offset. A raw sub-block writes 16 words with all strobes set. Every
strobed bit past the end of the stream is zero, up to ``4*end`` bytes. Body writes use AWID 0 and header writes
AWID 1, so the L2 keeps the order of all body writes.

If a sub-block turns out raw, some of its coded words may already have
been written. The lane writes no further coded word of that sub-block, and
its raw words enter the compressed-data bus only after every coded word of
the sub-block has left it. The lane's later coded words wait until its last
raw word has left, because the next sub-block of a lane can belong to a tile
with the same index. With one AWID for the body, the raw words are
therefore written after the coded ones, and memory ends with the raw data.

A tile's body ends with at most 64 beats of data (four raw sub-blocks). A
coded tile of ``n`` body beats needs ``n + 1`` write cycles with its header,
so the 64-cycle tile rate holds for coded tiles of at most 63 body beats,
while the L2 answers each write within 36 cycles of its W handshake. A
sub-block of noise passes 512 bits late, after up to 14 coded words have
been written, so a raw tile can take about 120 body writes and runs slower
than the rate. The bench counts the final memory image, not the writes.

Encode path
-----------

Steering and staging
~~~~~~~~~~~~~~~~~~~~

The pixel input register in ``fbc_enc`` takes a beat whenever ``pix_valid``
and ``pix_ready`` are both 1. At a tile's first beat it captures
``pix_tile``, computes the tile's body address ``body_base + 1024*t`` and
header address ``hdr_base + 16*t`` from the configuration, and gives the tile
a 2-bit sequence tag. Beat ``b`` is steered to lane ``s`` of its sub-block.

Each lane has two ``fakeram7_128x64`` staging banks and fills one with a
sub-block while it codes the other. A write buffer turns the two beats of a
sub-block row into four 64-bit writes; word ``w`` of the bank holds pixels
``2w`` (bits 31:0) and ``2w+1``. ``pix_ready`` falls when the lane that the
next beat needs has no free bank, or at a tile boundary while
``tile_hold`` is 1.

Lane pipeline
~~~~~~~~~~~~~

The lane reads one word every second cycle and codes one pixel a cycle.
The stages are the bank read (two cycles through the wrapper's output
register), YCoCg-R, prediction with a one-row line buffer per channel, and
the residual fold. Then each of the four ``fbc_enc_channel`` units adds the
code length of the residual for all eight values of ``k`` into eight
accumulators while it stores the group's residuals, picks ``k`` at the end
of the row, and codes the stored group in the next eight cycles while the
next group arrives. Its packer gathers codes into 128-bit words, and each
full word moves with its slot address and strobes into the channel's output
register, which the arbiter serves. A sub-block's flush waits only for a
word that cannot move in the same step.

A coded sub-block takes 64 cycles in a lane. A raw one also re-reads its
32 words from the staging bank, which takes 32 more cycles, so 96 in all.

Compressed-data bus
~~~~~~~~~~~~~~~~~~~

``fbc_enc_arbiter`` serves the 16 channels' output registers and four raw paths, one word a
cycle, round-robin among lanes. Each word carries its 40-bit address
(bits 39:4), data, strobes, the tile's header address and sequence tag,
and on the last word of a finished substream (or of a raw sub-block) its
end offset and mode. At the top the bus passes the clamps into a register
that loads only with the clamped valid, and ``fbc_body_writer`` turns each
word into one AXI4 write.

Header writer
~~~~~~~~~~~~~

``fbc_hdr_writer`` collects the end offsets and modes of a tile from the
last words, by sequence tag, up to four tiles at once. Tiles complete in
order, because each lane codes its sub-blocks in order. When all 16
substreams of a tile are known and every body write accepted before the
last of them has its B response, the header is written. Its B response
updates the header cache. The tile is then complete, and STATUS.ENC_BUSY
falls once no other tile is in progress.

Decode path
-----------

Requests and fetch
~~~~~~~~~~~~~~~~~~

Each ``fbc_dec_lane`` takes requests (``tile``, ``sub``), in order, and
captures the bases at acceptance. It looks the header up in the shared
``fbc_hdr_cache`` and then reads each substream's used bytes as one burst
of ``ceil(end/4)`` beats (none for an end offset of 0), or four 4-beat bursts
for a raw sub-block, into a slot of its ``fakeram_256x64`` fetch buffer. The
buffer has eight 256-byte slots, so up to eight requests are in flight. In
a slot, substream ``c`` sits at words ``8c`` to ``8c+7``; raw data fills
words 0 to 31 in pixel order.

The buffer's one port serves reads first: the raw path of the head
request, then the channels' prefetches, then the raw path reading ahead
into the next request. It writes R data otherwise. Among the channels, a
prefetch whose word is next under the window (the channel's queue is empty
or holds only the next stream's first word) goes first, Co and Cg ahead of
Y and A, and the rest take turns. The AXI master's R buffer, where a
lane's beats wait while its port is busy reading, has four entries for
each lane and 14 that both lanes share.

The master issues a lane's AR only while the lane owes at most 28 beats
with that burst. A beat is owed from its AR until it leaves the R buffer.
The L2 may answer all IDs in order and return each burst whole, so without
this cap one lane can queue several sub-blocks of reads ahead of the
other's.

A lane stores at most a beat every two cycles, and none while its port
reads: at the start of a coded sub-block whose substreams carry most of
their bits in the first rows, the four channels take the port in most
cycles for about 20 cycles, and a raw sub-block reads a word every two
cycles. With dense sub-blocks every cycle of the port is used (32 words
written and 32 read in 64 cycles), so only the R buffer can take up a
stretch in which the L2 returns one lane's beats faster than that. An L2
in order does so once one lane's reads went out ahead of the other's, and
one that answers the first ready read or reorders IDs whenever one lane's
reads drew the shorter latencies.

A lane's beat goes into its own four entries while it has none in the
shared ones, and otherwise into the lowest free shared entry, behind the
lane's last beat there; one beat a cycle moves from the shared entries
into its lane's own. So a lane that the L2 serves ahead takes up to 18
entries, and the other lane's beats behind its beats still pass. The
master's R input register holds a beat, with RREADY at 0, only while all
14 shared entries are in use, and the header fills wait behind it then.

Channel decoders
~~~~~~~~~~~~~~~~

Four ``fbc_dec_channel`` units, one per channel, decode in lockstep, one
sample a cycle. Each holds a bit window fed by its prefetch and closes two
one-cycle loops. The unpacker counts the leading zeros of the window (up
to eight) and shifts by the code length (``lz + 1 + k``, or ``8 + B`` for an
escape, plus 3 in a group's first cycle) before the next code. The
reconstruction adds the residual to the prediction from the sample that it
reconstructed the cycle before. ``fbc_inv_ycocg`` turns the four samples
into RGBA8. A raw sub-block bypasses the decoders and returns two pixels
from each word.

Each channel queues three prefetched words behind the word under its
window. When the window moves into the head word, the entries behind it
move up at the same edge, so a switch to the next sub-block finds the new
stream's first word in the head and starts without an idle cycle. A
channel asks for its next word while the last entry is free, so it asks
for the new stream's second word while the old stream's last word still
waits in the head. The first codes of a stream are long (an escape of up
to 20 bits, then the group's codes), so a channel can need that word at
its third sample.

The third entry is there because three or four channels can reach their
old stream's last word at sample 61 or later. The four channels share one
buffer read a cycle, and a word arrives two cycles after its grant. With
two entries their second-word requests would queue at the port, and the
third or fourth in line would stall at sample 2 or 3. The third entry
costs 512 flops over the eight channels.

A lane returns one pixel a cycle for coded sub-blocks, and for raw
sub-blocks on one lane. This holds with both lanes busy on substreams that
are all near 64 bytes, where each lane writes up to 32 words and reads up
to 32 in 64 cycles, every cycle of its port, and with one lane reading raw
sub-blocks between coded ones. Raw sub-blocks on both lanes at once need
every cycle of both buffer ports and take more than 64 cycles each. The
L2 orders under which it holds are under Rate and read latency.

Rate and read latency
~~~~~~~~~~~~~~~~~~~~~

The rate above holds for L2 read latencies of up to 60 cycles, counted as
the L2's own time from the AR handshake to RVALID of the first beat, jitter
included, with an L2 that keeps each ID in order, returns each burst
whole and answers reads of different IDs in order, the ready read with
the oldest AR first or the read that became ready first. Cycles that a
burst
waits behind beats that RREADY holds do not count. It holds as long as a
lane misses the header cache on at most three requests in four. A lane
that misses on every request keeps it up to 40 cycles. No part of the lane
needs a minimum latency, and the bench checks the range at 10 to 16 and at
54 to 60 cycles.

The table gives the slower port's cycles a sub-block in the bench's phases
that return one lane's beats ahead of the other's, at commit ``2572287``
and seeds 41 and 1 to 4 (Fanning-FBC testbench, Decode rate), with every
header cached. "Mixed" is one port alternating raw and coded sub-blocks,
or two of each in turn, beside a coded port.

====================================  ===================================  ==================
L2 order and latency                  traffic                              cycles a sub-block
====================================  ===================================  ==================
in order, 32 and 40 cycles            mixed, either port                   64.000
read ready first, 6 to 40 cycles      dense and front tiles, both ports    64.000
read ready first, 13 to 52 cycles     mixed in twos on port 1              64.000
read ready first, 2 to 47 cycles      mixed on port 1                      64.000
ready IDs at random, 44 cycles        mixed in twos on port 0              64.000
====================================  ===================================  ==================

An L2 that picks among the ready reads of different IDs at random can
still return more than 18 beats of one lane first, and some traffic then
misses the rate even within 60 cycles. In the testbench's sweep over
seeds 1 to 40 at ``2572287``, of the phases whose longest wait stayed
within 60 cycles, 8 of 14 with whole bursts missed (up to 64.72 cycles a
sub-block) and 10 of 20 with interleaved beats (up to 67.34). Holding the
rate there needs room for every owed beat, 28 a lane, which is over the
size limit (Fanning-FBC testbench, Sweep and Known misses).

The upper end is set by the read cap, not by the fetch buffer, whose eight
slots would cover several hundred cycles. At one sub-block in 64 cycles a
lane takes at most 16 beats, one every four cycles. A four-beat burst is
issued only while the lane owes at most 24 beats, so about 26 are owed on
average, and each beat may take about 104 cycles from its AR to leaving the
R buffer. About 8 cycles of that are fixed: the AR register, the R input
register, the R buffer, two buffer writes a beat and two cycles for each
earlier beat of the burst. The rest is the L2's latency, the waits behind
the other lane's beats and the time a beat spends in the R buffer. An L2
that answers in order holds every read behind a late one, so the top of a
latency spread counts rather than its mean.

The header cache takes two misses per lane at a time, so a lane's next
fill goes out while the one before is pending. A fill's beat can still
wait on the R channel behind a body beat while the 14 shared entries are
in use. With a miss on every request the fills alone set the pace, which
gives the shorter limit above.

The R buffer's depth is needed at every latency. A burst arrives at a beat
a cycle, and the lane stores at most a beat every two cycles, so each
burst lands on what is left of the one before. The measured rates are in
the testbench notes (Fanning-FBC testbench, Read latency, Mixed traffic and
Decode rate), and the trials behind the depth and the cap in the run
records (Decode-rate trials).

Header cache and coherence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The cache is direct mapped on the header address. Entry ``addr[11:4]``
holds the header in ``fakeram_256x128`` and the tag ``addr[39:12]`` with a
valid bit (bit 28) in ``fakeram7_256x32``. It serves lookups from both lanes
in turn.

- After ``rst_n``, and after CMD.INVALIDATE, the cache writes all 256 tags
  invalid (256 cycles). The texture ports are not ready during the first;
  lookups wait during the second.
- A miss reads the header over AXI4 (ARID 2). Each lane has two request
  slots: the later one looks up while the older one's fill is pending and
  the addresses differ, and answers wait for the older one, so each lane
  gets its headers in request order. A fill that returns SLVERR or
  DECERR gives the lane its data but is not installed, and sets
  STATUS.FILL_ERR.
- The cache is written only by fills and by the block's own header writes.
  A header write's B response with OKAY updates a matching entry, and one
  with an error invalidates it.
- A miss to a header whose write is outstanding waits for that write's B
  response.
- A fill to an address that a header write was issued to while the fill was
  pending returns its data to the lane but is not installed. So is a fill
  that was pending when CMD.INVALIDATE was given.

A texture read of a tile whose rewrite is in progress returns 64 pixels
and never hangs, but their values are unspecified. A texture read issued
after STATUS.ENC_BUSY has been seen at 0 following the tile's last beat
returns the new pixels. For a surface that another slice has written, give
CMD.INVALIDATE and wait for STATUS.INVALIDATE_BUSY to fall first.

Power sequencing
----------------

``fbc_pwr_ctrl`` owns the clamp enable register, the encode clock gate, the
partition reset and ``pwr_ack``. ``rst_n`` puts it in the off state (clamps
on, encode clock stopped, partition in reset, ``pwr_ack`` = 1), so the block
never opens the clamps onto a partition that may be unpowered. It leaves
the off state only by the power-up sequence, when ``pwr_req`` is 0.

Power-up, from ``pwr_req`` falling with ``pwr_ack`` = 1:

1. The encode clock runs, and the partition is held in reset for 16 cycles.
2. The clamps open while reset still holds, for 4 cycles.
3. Reset is released, ``pwr_ack`` falls and the pixel port may become ready.

``pwr_ack`` falls 21 cycles after the first ``clk`` edge that samples
``pwr_req`` at 0.

Power-down, from ``pwr_req`` rising with ``pwr_ack`` = 0:

1. The pixel port finishes the tile in progress and then holds ``pix_ready``
   low.
2. The lanes drain, and every body and header write is answered. The
   partition's idle output is read while the clamps are still open.
3. The clamp register is set, then the partition is put in reset and its
   clock gated off, then ``pwr_ack`` rises.

If ``pwr_req`` falls again before step 3, the controller returns to running.
Once the clamps are set, ``pwr_ack`` rises first and a power-up follows. The
SoC raises ``pwr_req`` only while ``pwr_ack`` is 0. ``pix_ready`` is
low whenever the partition is off, clamped or in reset. Decoding runs
throughout.

Configuration crossing
----------------------

The APB registers live on ``pclk``. ``fbc_cfg_crossing`` copies the whole
register set to ``clk`` with a four-phase request/acknowledge handshake,
over and over: the ``pclk`` side loads a held copy, raises its request, and
the ``clk`` side takes the held copy and acknowledges. One round takes two
synchronizer delays each way, under 120 ns. A copy with ENABLE = 0 leaves
the bases as they were, because it can fall between two base writes, so
work taken while the ports close still uses the set in which ENABLE was 1.
Status (ENC_BUSY, the other busy bits and the sticky errors) crosses back
to ``pclk`` as one copy, taken at both edges of the acknowledge, so a read
never shows a tile done without its errors. The copy is at most about
58 ns old when it is read. Commands (CMD) travel as
toggle bits in the register set, and their busy bits read 1 until the
``clk`` side returns the matching toggle.

Unit interfaces
---------------

Signals listed here are the boundaries between units built separately.
All are on ``clk``; ``rst_n`` below means the synchronized reset of the
unit's domain.

Partition ``fbc_enc``
~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ==========================================================
signal                     dir    meaning
=========================  =====  ==========================================================
``clk``                    in     the gated encode clock
``rst_n``                  in     synchronous reset from ``fbc_pwr_ctrl``, active low
``scan_en``                in     scan shift enable, also the clock gates' test enable
``scan_in[3:0]``           in     partition chains
``scan_out[3:0]``          out    partition chains (tied 0 before stitching)
``pix_valid``              in     pixel port
``pix_ready``              out    pixel port, registered
``pix_data[127:0]``        in     pixel port
``pix_tile[15:0]``         in     pixel port
``tile_hold``              in     1: start no new tile
``cfg_body_base[39:10]``   in     configuration copy
``cfg_hdr_base[39:4]``     in     configuration copy
``cd_valid``               out    compressed-data bus word, registered
``cd_ready``               in     top accepts the word
``cd_addr[39:4]``          out    body word address
``cd_data[127:0]``         out    word
``cd_strb[15:0]``          out    byte strobes
``cd_hdr_addr[39:4]``      out    the tile's header address
``cd_tag[1:0]``            out    the tile's sequence tag
``cd_last``                out    last word of a substream, or of a raw sub-block
``cd_raw``                 out    with ``cd_last``: the sub-block is raw
``cd_end[4:0]``            out    with ``cd_last``: end offset (16 for raw)
``idle``                   out    no beat, tile or word held anywhere, registered
=========================  =====  ==========================================================

``cd_addr[9:8]`` gives the sub-block and ``cd_addr[7:6]`` the substream of a
coded word. Every output is a register with a synchronous reset.

Decoder lane ``fbc_dec_lane``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ======  ===================================================
signal                                   dir     meaning
=======================================  ======  ===================================================
``clk``, ``rst_n``, ``scan_en``           in
``port_enable``                          in      1: the texture port may accept requests
``tex_req_valid/ready``,                 in/out  texture request port
``tex_req_tile[15:0]``,
``tex_req_sub[1:0]``
``tex_pix_valid/ready``,                 out/in  texture pixel port
``tex_pix_data[31:0]``
``cfg_body_base[39:10]``,                in      configuration copy, captured per request
``cfg_hdr_base[39:4]``
``hdr_req_valid/ready``,                 out/in  header lookup
``hdr_req_addr[39:4]``
``hdr_rsp_valid``,                       in      header, in request order, always accepted
``hdr_rsp_data[127:0]``
``ar_valid/ready``, ``ar_addr[39:4]``,   out/in  body read; the master adds ARID, size and burst
``ar_len[1:0]``
``r_valid/ready``, ``r_data[127:0]``,    in/out  body data from the lane's R buffer
``r_resp[1:0]``, ``r_last``
``fetch_error``                          out     one-cycle pulse on an R error
``idle``                                 out     no request held
=======================================  ======  ===================================================

Floorplan
---------

The outline is a 2:1 rectangle. The partition takes the west, the top's
logic the east, and a top-owned corridor along the south edge under the
partition carries the clock root, the encode clock gate and the clamp
enable to the west channel.

=====================  ==========================  ===================================================
region                 place (um)                  contents
=====================  ==========================  ===================================================
west channel           x 0 to 4.032                pixel-port buffers, the ``pix_ready`` clamp
south corridor         x 0 to 162.090,             clock pin and root, encode clock gate, clamp
                       y 0 to 4.032                enable route
``fbc_enc``            x 4.032 to 162.090,         four lane stripes, lane 0 at the north; each
                       y 4.032 to 147.942          stripe has its staging pair at the west with pins
                                                   east, then the datapath, then its packers at the
                                                   east edge
clamp column           x 162.090 to 166.158        clamps, first registers of the compressed-data bus
east region            x 166.158 to 295.92         AXI4 master and writers under the north edge,
                                                   header cache macros in the middle, decoder lane 0
                                                   north-east and lane 1 south-east beside their
                                                   fetch buffers, APB and power control at the south
=====================  ==========================  ===================================================

Every macro corner, the partition's included, lies on a multiple of
0.048 um, so that the macros' M4 pins meet the M4 tracks and the M5 tracks
cross them. Detailed routing finds no path into pins that lie off the
tracks.

Sizes
~~~~~

The first estimate was 51,000 cells at 0.15 um2 each, plus 10% for the
clock tree and repair, about 8,500 um2, with 6,049 um2 of macros. At 54%
the core would be 26,900 um2, about 236 x 118 um with room for hold
buffers. The design came out larger. At RTL freeze the outline was sized
from the area that the clock-tree stage of each level measured (runs enc-4
and top-5), with 3% more for routing repair, which gave a die of
290.52 x 145.26 um and a partition of 163.512 x 141.21 um.

That sizing gave the top 54% over all of its area outside the partition,
the channel, corridor and column included, which hold few cells. The east
region came out at 60.0% after routing (run top-12, with the top at 54.6%
outside the partition), while the partition held 53.2% (run enc-10). The
outline is therefore sized again from the routed area of each region,
standard cells and macros without fill, tap and decap:

=====================  ===============  ===============  ==================
region                 routed area      area at 54%      size (um)
                       (um2)            (um2)
=====================  ===============  ===============  ==================
``fbc_enc``            12,237           22,661           158.058 x 143.91
east region            10,325           19,120           129.762 x 147.96
=====================  ===============  ===============  ==================

The partition's figure is 53.2% of its 23,001 um2 core in run enc-10, and
the east region's is 60.0% of its 17,208 um2 in run top-12. For a die of
height ``H`` on a 2:1 outline, the partition's core is ``H - 4.59`` um high
(the corridor and one row at each edge) and the east region's ``H - 0.54``
um. The widths then add up as::

    2H = 4.032 + 22,661 / (H - 4.59) + 4.068 + 19,120 / (H - 0.54)

where 4.032 and 4.068 um are the west channel and the clamp column. The
sum holds at ``H`` = 147.95 um, which the row height (0.27 um) rounds to
147.96 um, and the placement site (0.054 um) gives a width of 295.92 um.
The partition's width, 158.058 um, is its area at 54% over its 143.37 um
core, on the site grid, and the east region takes the rest.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit ``d89d687``. Its last changes each came from
a failing test: synchronous resets on the encoder channel's cost
accumulators and the decoder channel's sample line, which the four-state
isolation check of the synthesized netlists found carrying unknowns into
``cd_valid`` and into returned pixels, and the decoder's read cap with the
six-beat R buffer, which the frontload run needed to reach 64 cycles a
sub-block. Any later change of ``rtl/`` needs a reason from a report, a
review or a failing test, and is recorded with it.

These changes have landed since:

=============  ==================================================  ==========================================
commit         change                                              reason
=============  ==================================================  ==========================================
``994a0a1``    the partition's scan outputs pass only in test      the isolation simulation of the final
               mode                                                netlists
``52a5cf6``    the AXI master forms both owed-beat sums ahead of   sign-off of run top-13 missed setup by
               ``ar_load``, which only selects between them        4.9 ps from ``axi_arready`` to
                                                                   ``lane_owed_q[9]`` through ten gates
``50c71e1``    each SRAM wrapper clocks its macro through a clock  release 1.3's power report
               gate enabled by ``ce``
``3b56a63``    a configuration copy with ENABLE = 0 keeps the      the ``apb`` run: a tile and a request took
               bases                                               a half-written base set
``bcbe302``    the first configuration copy after ``rst_n`` does   the ``resets`` run: the ports opened on a
               not count as synced                                 copy made before the reset ended
``fac18ea``    ENC_BUSY crosses in the status copy with the        the ``errors`` run: STATUS showed a tile
               error bits                                          done without its write error
``6553c84``    ``rst_n`` gates AWVALID, WVALID and ARVALID         every run: a valid stayed 1 for up to three
                                                                   edges of ARESETn
``1759629``    a lane's coded words wait for its last raw word     the ``stress`` run: a tile index sent twice
                                                                   ended with neither copy in memory
``9e46ebf``    an output register behind each packer               the ``stress`` run: coded tiles of 56 to 63
                                                                   beats took 64.31 cycles
``517e8a4``    an eight-beat R buffer a lane                       the ``frontload`` runs: three header misses
``b97e881``    two header cache request slots a lane               in four took up to 65.07 cycles a sub-block
``ea64105``    a raw read ahead into the next request yields the   the ``frontload`` runs' mixed-traffic
               buffer port to the channels' prefetches             phases: a lane alternating raw and coded
                                                                   sub-blocks took 64.40 cycles a sub-block
``c4a1337``    eleven-beat R buffers and a read cap of 28 beats a  the same phases: beside that lane, a coded
               lane                                                port took up to 66.20 cycles
``3b5cbf8``    a channel's queued tail word moves up at the edge   the ``frontload`` runs' late-switch phases:
               of every move into the window                       64.05 cycles a sub-block at seed 41
``ff5f9bb``    prefetches of the word next under the window are    a trial of 96 late-switch tiles outside the
               granted first, Co and Cg ahead of Y and A           bench: up to 64.01 with ``3b5cbf8`` alone
``912a9ef``    a third queued word in every decoder channel; a     the ``frontload`` runs' switch phases:
               prefetch goes first while the queue is empty or     64.804 to 64.929 cycles a sub-block with
               holds only the next stream's first word             two queued words (``12231c5``)
``2572287``    R buffer entries: four a lane and 14 shared by      the ``frontload`` runs' phases with an L2
               both lanes, in place of eleven a lane               in order at 32 and 40 cycles: a coded
                                                                   port took 64.011 cycles beside a mixed
                                                                   one
=============  ==================================================  ==========================================

The ``52a5cf6`` change keeps the module's function. Yosys's ``equiv_simple`` proved
the new module equal to the old one, with the clock gate cell as a black
box, and the bench passes on it.

Pins
~~~~

Pins lie over the top's own area, because the partition's abstract blocks
M1 to M7. The pixel port is on the west edge inside the west channel, the
texture ports on the east edge, the AXI4 port on the north edge east of
the partition, and APB, power handshake, resets and scan on the south edge
east of the partition. Pins on the west and east edges use M4, and those
on the north and south edges M5, because the M6 and M7 straps reach the
outline. The ``clk`` pin sits on the south edge at x = 150 um, so the
far-west staging banks and the far north-east registers are about equally
far from it, and the partition's clock pin lies just above it.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. The partition's grid uses M1 and M2 rails, M5
and M6 straps and M7 straps, which are its VDD_ENC and VSS pins. The top
adds M8 and M9 over the whole die, with straps of each net at an 8 um
pitch. They are 1.6 um wide over the top's own area and 2.0 um wide over
the partition. VDD_ENC straps lie only over the partition, and VDD
reaches the west channel on M8. Bumps sit on a 40 um
grid, alternating power and ground, with VDD_ENC bumps only over the
partition. Each bump is taken as a 16 um pad, and the feed points for
sign-off are the M9 points under each pad.

The limit of 3% at 1.25 times the power of full-rate encode plus decode is
2.4% at the workload's power, because static drop scales with current. It
is split as 0.5% inside the partition and 1.9% at the top. SRAM power for
IR is taken as 1.5 mW per ``fakeram7_128x64``, 3.0 mW for the
``fakeram_256x128``, 2.0 mW per ``fakeram_256x64`` and 1.2 mW for the
``fakeram7_256x32``.

Each rail must keep 5% of its budget to spare, so the drop at the top
must read 1.80% or less. Sign-off takes the partition as one load of
81.6 mA, tied to the middle and both ends of each of its 18 VDD_ENC M7
pins. With 1.6 um straps the eight VDD_ENC bumps share that current
about evenly (8.7 to 11.4 mA each). The table splits the drop by the
part of the path, as the power lost there over the load current, in mV.

=====================  ===============  ===============
part of the path       1.6 um straps    2.0 um straps
=====================  ===============  ===============
M9 straps              7.31             5.15
M8 straps              1.51             1.21
partition's M7 pins    3.78             3.30
V8 arrays              0.30             0.28
V7 arrays              0.27             0.25
total                  13.18            10.18
=====================  ===============  ===============

M9 is thin (0.401 ohm per square in sign-off), so most of the drop lies
in it, and the via arrays take under 5%. The partition's M8 and M9 straps
are therefore 2.0 um wide, the maximum width of both layers, with 2.0 um
between them (the wide-metal spacing is 1.0 um). They keep the top grid's
pitch, and each partition VSS strap on M8 shares its north edge with the
top VSS strap that it meets at the east edge (17 bridges). At the top
grid's offset, the bridges' edges missed the top straps' by 38 nm, which
broke the deck's 40 nm minimum edge length (M8.L.1) at three bridges.
With 2.0 um straps over the whole die, the grid stage stops because it cannot fill the west channel and the
south corridor with VSS (PDN-0179), so the top's own straps stay at 1.6 um.

Moving bump sites to VDD_ENC does not serve. With ten of the sixteen
sites over the partition on VDD_ENC (1.6 um straps), VDD_ENC read 1.63%,
but VSS at the partition rose from 1.42% to 1.81%, because VSS also
returns the partition's current. The sites keep alternating.

The drop at the top was measured with the sign-off drop check, at the
workload's 91.4 mW, on a copy of run top-16's final database whose supply
shapes were removed and built again by the grid stage. Only the
partition's M8 and M9 straps, their vias and the bump pins differ from
the original. The split by layer and the bump trial come from the check's
own solver script, run alone on such copies with the same power and feed
points, and the split from its network written out and solved again.

=========  ===================  ===================
rail       top-16, 1.6 um       regridded, 2.0 um
=========  ===================  ===================
VDD        1.78% (12.5 mV)      1.78% (12.5 mV)
VSS        1.64% (11.5 mV)      1.63% (11.4 mV)
VDD_ENC    1.88% (13.2 mV)      1.45% (10.2 mV)
=========  ===================  ===================

VDD and VSS peak at the fetch buffers on the east edge, beyond the last
bump column, so the wider straps over the partition hardly change them
(VSS moves from 1.639% to 1.632%). On the same copy the sign-off grid
check and the router's rule check, which holds the supply wires to the
technology LEF's widths and spacings, pass. The DRC deck ran on the grid
at the top grid's M8 offset and, beside the rules that stock blocks
also break, found only those M8.L.1 markers. It has
not run on the final offset, whose 34 joins on M8 were checked to have
no edge step under 40 nm.

The figure moves with where the M8 straps cross the M9 straps under the
feed points. With the partition's M8 straps 0.2 um further north,
VDD_ENC read 1.56%. The margin to 1.80% covers that, but a grid that
moves the straps must be measured again.

Clock tree
~~~~~~~~~~

Insertion delay is at most 350 ps from the ``clk`` pin to every register
and SRAM clock pin in both domains, at SS. The farthest sinks are about
230 um from the pin, and a repeated M5 line costs about 0.6 ps/um, so the
wire alone takes about 140 ps. The tree uses SLVT buffers and gates. Its
nets route on M5 to M7, and the tree builder gives its upper levels a
rule of twice the spacing at the default width. Wider trunk wires are not
used, because the kit allows only widths from a table on M2 to M7 (0.024
and then 0.12 um on M5, 0.032 and then 0.16 um on M6 and M7), and a rule
of twice the default width left 8,228 markers on M5 that detailed routing
did not clear (run enc-14's first try). After the tree is built, each leaf buffer
is moved to the middle of its registers and each branch buffer above it to
the middle of its loads, because the builder leaves them at their branch
points, up to 60 um away, which cost clock-pin slew at TT and insertion.
At both levels a BUFx6f
SLVT buffer beside the ``clk`` pin drives the tree's root, because the
port's BUFx2 alone took about 120 ps to drive that wire. The top's
encode clock gate stands beside the pin on the port's own net, next to
that buffer, so that the partition's tree starts one buffer earlier. The
top's tree keeps no delay buffers: they padded its ungated registers by
105 ps to match the gated subtrees, and timing repair takes the skew that
is left (run top-17). SRAM clock pins are taken
off the macro tree and hung on the register tree up to 40 ps early, so
their 50 ps input hold needs few delay cells. Each SRAM wrapper clocks its
macro through a clock gate of its own, enabled by the macro's ``ce``, so
that the macro sees a clock edge only in a cycle that accesses it. The
macros' views charge the internal power of the clock pin on every edge,
enabled or not, and in the workload the staging banks are enabled in 28%
of the time, the fetch buffers in 31 to 33% and the header cache in 3 and
10% (Clock and SRAM power, Baseline). The gate stands at the macro's clock
pin and is fed one level above the leaf net nearest to that pin, so it
takes the place of a bank buffer. The top's banks are 42 to 84 um tall
with their clock pins at the far end from their origin, and hung directly
on a leaf net the header cache's data bank was clocked about 30 ps after
its registers, through 64 ps of wire (Clock tree trial on the placed top,
Bank clock pins). Clock gates
(``fbc_clock_gate``, an ICG with its test enable on ``scan_en``) sit at each
pipeline group, and each gate's enable is forced on while its domain is in
reset. The banks' gates are the exception, because a macro holds no state
that a reset must reach.

The last cell before each set of sinks (a leaf buffer, or a bank's gate)
is sized after the tree is built, to the smallest SLVT cell that keeps its
output slew within 30 ps at SS. The tree builder used its root buffer, a
BUFx16f, for most leaves, and in run enc-19 the partition's 1,217 BUFx16f
buffers clocked 8.6 registers each and drew 6.4 of its 10.6 mW of clock
power. The levels above stay as the builder balanced them, because sizing
them too took the latest register about 47 ps later (Clock and SRAM
power).

Leaf nets route with the signals on M2 to M7, and the global router can
take one far around a full row. After the partition's first global route,
each leaf net whose route strays more than 5 um beyond its pins is cut
into clusters within 15 um, each driven by a copy of its buffer, and the
stage stops if one still strays after repair (Partition to GDS, run
enc-21).

The 350 ps are split at the partition's ``clk`` pin. The top's share,
from its ``clk`` pin through the encode clock gate to the partition's pin,
is at most 35 ps. The partition's share is at most 300 ps from its pin to
its latest sink, so that 15 ps of the 350 stay for the difference between
a level's estimate and its extracted tree, which moved by up to 25 ps
with small changes of the tree builder's input. The top's own sinks are
held to 335 ps from its pin for the same reason. The partition's timing
views are written from its routed database with the tree propagated, so
its clock-to-output and setup arcs carry its insertion, and the top's
timing sees the partition's registers where they are clocked.

The partition's port skew is judged on each register at its ports
against the mean of them all. The tree builder balances a gate's clock pin
with the registers around it, not with the ports, so after the tree is
sized each gate whose port registers lie more than 12 ps from that mean
is moved. A late gate is fed from the input of the buffer that drove it,
and an early one gets up to three delay cells in front of its clock pin.
On the mended RTL's placement this moved one copy of the arbiter's bus
gate and one of the pixel input gate, and the port registers came within
14.4 ps of their mean at global routing, against 28.2 ps early to 42.7 ps
late before (Top to GDS at the frozen outline, trial enc-23w/enc-23x).

The tree is also shortened where the builder leaves long paths. At both
levels each clock gate whose registers spread over a box of more
than 60 um half perimeter is copied, before the tree is built, once for
each cluster of its registers within such a box, so that no gated
subtree crosses the block (60 of the partition's 202 gates, 74 copies,
on run enc-14's placement; the copies share the gate's cell, clock, enable and
test enable). A gate of more than 80 registers is cut the same way until
each part is within 80. Each gate then drives its branch buffers itself,
resized to ICGx2, ICGx3 or ICGx5 by their count, in place of the root
buffer that the builder puts beside it. That root added 21 to 23 ps to
every gated register, and the ungated registers were padded to match.
On run enc-16's placement the latest register moved from 334.2 to 306.3
ps at the clock stage (Clock tree trial on the placed partition, Gate
roots on enc-16's placement). In the partition, delay buffers that
no register needs are removed, and each net that then feeds only leaf buffers
and gates over more than 50 um of half perimeter is cut into clusters
within 50 um, and every cluster but the largest gets a copy of the net's
driver, fed from the same net as the driver. The global router joins a
net's pins by a shortest Steiner tree, not from its driver. In run enc-17
one such net of 14 leaves was routed 160 um long round its driver, and
its registers were the partition's latest, at 305.9 ps (Clock tree trial
on the placed partition, Wide leaf-level nets). The builder's dummy loads
are left out at both levels. They took 122 um2 of the partition in run
enc-15 and did not make its tree faster, and the top's 835 drew 0.58 mW
in run top-22.

Power
~~~~~

The block's power at the workload is mostly its SRAMs' and its clock
network's. The macros' views charge the internal power of the clock pin
on every edge, so each SRAM is clocked through its wrapper's own gate and
sees an edge only in a cycle with ``ce`` high, which is 28% of the time for
the staging banks, 31 to 33% for the fetch buffers and 3 and 10% for the
header cache. The clock tree's leaf cells are sized to their loads, the
top's gates drive their own branches, and no dummy loads are kept (Clock
tree above). Registers that hold their value are gated where a group
loads together; the SRAM wrappers' read registers are the largest group
still clocked in every cycle (Clock and SRAM power, Gating coverage).

==============================  =================  =================
power at TT, workload (mW)      release 1.3        enc-24/top-26
==============================  =================  =================
partition                       56.56              37.82
partition clock network         10.61              5.61
block                           90.30              59.77
top's clock network             6.29               3.40
==============================  =================  =================

The enc-24/top-26 figures are from its sign-off runs. Global routing cuts
each leaf clock net that strays from its registers, so the sized leaf
cells keep the clock-pin slew at 32.6 ps at TT in the partition.

Timing budgets
~~~~~~~~~~~~~~

Registers bound every interface: port inputs and outputs, SRAM outputs,
the partition's outputs before the clamps, and the top's side right after
them. The one-cycle loops of ``fbc_dec_channel`` are the critical paths. No
multicycle path is planned. Setup is checked at SS with 5% OCV and 28 ps of
uncertainty, hold at SS and FF with 8 ps. At most 28% of cells are SLVT.

======================  ==========  ===================================================
interface               budget      inside the block (937 ps less budget and 28 ps)
======================  ==========  ===================================================
pixel port (west)       375 ps      534 ps
texture ports (east)    420 ps      489 ps
AXI4 (north)            515 ps      394 ps
power handshake         330 ps      579 ps
APB (``pclk``)          5 ns        4,972 ps
======================  ==========  ===================================================

The partition's own ports are budgeted from the top's side. Its pixel
inputs and ``pix_ready`` get 435 ps outside it, the top's 375 ps plus 60 ps
for the west channel's buffers and clamp. Its inputs from top registers
(configuration, ``tile_hold``, ``rst_n``, ``cd_ready``) get 375 ps. Its
registered outputs (the compressed-data bus and ``idle``) get 656 ps, which
leaves 70% of the cycle to the clamps and the top's first registers.

The flow repairs three groups of ports against more than the sign-off
constraints ask, because the routed or flat design moved them by a few
picoseconds. The partition's pixel inputs keep 25 ps of hold margin (flat
timing of run top-11), its compressed-data outputs 15 ps of setup margin
(run enc-15 signed off at +3.7 ps there), and the top's own ``clk`` inputs
10 ps of hold margin (flat timing of run top-18 read 3 ps less than the
top alone). The hand-off constraints carry none of these margins.

Scan
----

Every flop is a scan flop (SDFH), swapped from DFFHQN by the flow after
the floorplan and stitched by location after global placement. Each chain
lies in one domain and on one clock: chains 0 to 3 in the partition, 4 to
6 on ``clk`` at the top and 7 on ``pclk``. No chain ends on a synchronizer's
first stage.

The top's ``scan_en`` reaches its 9,351 loads through a tree by location,
built in the clock stage before the clock tree. Its loads are split along
the longer side into groups of at most 20 within 30 um, each group gets
an LVT buffer at its centroid, and the groups are grouped again up to the
port's input buffer, with every slew under 150 ps at SS on placement
parasitics. The partition's ``scan_en`` (12,045 loads, with the copied
gates' test enables) gets the same tree in its clock stage, after the
gates are copied, because slew repair left its input buffer driving
inputs at 0.425 ns in run enc-14.

Other nets are left to the flow's repairs, which aim 30% under the
0.32 ns slew limit at global routing. Dense nets of many loads read
well above that estimate once extracted (a 116-load net at 1.45 times it
in run top-18), so the top's flow constraints also split every net of
more than 64 loads before routing.

Verification
------------

The Python model in ``model/`` encodes and decodes the format bit-exactly,
and ``model/gen_cases.py`` writes the bench's vectors into ``tests/cases/``.
The bench (``tb/fbc_tb.sv``) holds an AXI4 memory with random latency,
back-pressure and error responses. It checks every header and body byte
against the model and every returned pixel against the original.

Vector files
~~~~~~~~~~~~

Each case set ``NAME`` has these files, one hexadecimal value a line:

=====================  ===================================================
file                   contents
=====================  ===================================================
``NAME_count.hex``     the number of tiles ``N``
``NAME_tile.hex``      ``N`` tile indices
``NAME_pix.hex``       ``64*N`` beats of 128 bits, tile after tile
``NAME_hdr.hex``       ``N`` headers of 128 bits
``NAME_body.hex``      ``64*N`` words of 128 bits: the body slot, 16 bytes a line
``NAME_strb.hex``      ``64*N`` masks of 16 bits: the bytes that the block writes
=====================  ===================================================
