Fanning-FBC interface guide
===========================

Fanning-FBC has five interfaces: the pixel port from render output on the
west edge, two texture ports on the east edge, an AXI4 master to the L2 on
the north edge, and APB and the power handshake on the south edge. This
guide gives what you see at each of them. The tile format, the pipelines
and the power sequences are in the block plan.

Ports
-----

=====================  =====  ======  =======  ==================================================
port                   dir    width   clock    meaning
=====================  =====  ======  =======  ==================================================
``clk``                in     1                1.067 GHz
``pclk``               in     1                100 MHz, asynchronous to ``clk``
``rst_n``              in     1                reset of ``clk`` logic and ARESETn, active low
``presetn``            in     1                reset of the APB logic, active low
``scan_en``            in     1                scan shift enable
``scan_mode``          in     1                test mode: clamps open, encode clock on
``scan_in``            in     8                scan chain inputs
``scan_out``           out    8                scan chain outputs, bits 3:0 held at 0 unless ``scan_mode`` is 1
``pix_valid``          in     1       clk      a beat is offered
``pix_ready``          out    1       clk      the beat is taken when both are 1
``pix_data``           in     128     clk      four pixels, leftmost in bits 31:0
``pix_tile``           in     16      clk      tile index, held for all 64 beats
``texN_req_valid``     in     1       clk      a request is offered (N is 0 or 1)
``texN_req_ready``     out    1       clk      the request is taken when both are 1
``texN_req_tile``      in     16      clk      tile index
``texN_req_sub``       in     2       clk      sub-block
``texN_pix_valid``     out    1       clk      a pixel is offered, held with its data until taken
``texN_pix_ready``     in     1       clk      the pixel is taken when both are 1
``texN_pix_data``      out    32      clk      RGBA8 pixel
``axi_*``              both           clk      AXI4 master, below
``apb_*``              both           pclk     APB slave, below
``pwr_req``            in     1       clk      1 asks for the encode domain off
``pwr_ack``            out    1       clk      1 when the encode domain is clamped and stopped
=====================  =====  ======  =======  ==================================================

Every port is timed to ``clk`` or ``pclk`` as given and is driven and loaded
as a ``BUFx2_ASAP7_75t_R`` and 5 fF.

Pixel port
~~~~~~~~~~

A tile is 64 beats in raster order (block plan, Tile format).
``pix_tile`` is read at the first beat of each tile. Beats are counted from
the end of ``rst_n``, so the first beat after reset, and every 64th beat
after it, starts a tile.

``pix_ready`` is 0 while the encode domain is off, clamped or in reset,
before the configuration has crossed after either reset, and between
tiles while CTRL.ENABLE is 0 or a power-down is pending. It can stay 1
between tiles for up to three cycles after the first ``clk`` edge that
samples ``pwr_req`` at 1, and a tile that starts then is finished before
the power-down. It stays 1 for up to three cycles after ``rst_n`` falls,
and what is taken then is lost with the rest in progress. A tile that has
started is always taken to its end. Inside a tile ``pix_ready`` can fall
for a cycle at any time, and for longer while the lane that the next beat
needs has no free staging bank, so the source must hold each beat until it
is taken. The block takes a tile every 64 cycles while the L2 answers each
write within 36 cycles of its W handshake. The tile rate is the mean
spacing of tile starts over a run of tiles, these drops included.

Texture ports
~~~~~~~~~~~~~

Each port takes requests for one 8x8 sub-block and returns its 64 pixels
in raster order of the sub-block, one per handshake, in request order.
Ports 0 and 1 are independent. ``texN_req_ready`` is 0 during reset, while
the tag RAM is cleared after ``rst_n``, before the configuration has
crossed, while CTRL.ENABLE is 0, and while eight requests are in flight on
that port. It stays 1 for up to three cycles after ``rst_n`` falls, and
what is taken then is lost with the rest in progress.

A request for a tile whose rewrite has not completed returns 64 pixels of
unspecified value. A request taken after STATUS.ENC_BUSY was read as 0,
with the read started after the tile's last beat was taken, returns the
tile's new pixels. So does a request taken after the B handshake of the
tile's header write, as long as no other header write waits for AWREADY.

Each port returns one pixel a cycle for coded sub-blocks while the L2
answers reads within 60 cycles, and while the port misses the header cache
on at most three requests in four. The 60 cycles are the L2's own time from
the AR handshake to RVALID, jitter included. Cycles that a burst waits
behind beats that RREADY holds do not count. A port that misses on every
request, as when it reads one sub-block from each of a run of uncached
tiles, keeps that rate up to 40 cycles.

These rates need an L2 that keeps the order of each ID, returns each
burst whole and answers reads of different IDs in order, the ready read
with the oldest AR first, or the read that became ready first. With one
port reading coded sub-blocks whose substreams take four beats each and
the other alternating raw and such coded ones, the slower port took 64.00
cycles a sub-block under each of these orders in the testbench (commit
``2572287``, seeds 41 and 1 to 4).
Other orders are allowed (AXI4 master, below), but an L2 that picks among
the ready reads of different IDs at random can miss the rate in some
traffic, because it can return more of one lane's beats first than the
master holds. In the testbench's sweep over 40 seeds (commit
``2572287``), of its phases with such an L2 whose reads stayed within 60
cycles, 8 of 14 with whole bursts took more than 64 cycles, up to 64.72,
and 10 of 20 with interleaved beats, up to 67.34.

AXI4 master
~~~~~~~~~~~

The master has 40-bit addresses, 128-bit data and 4-bit IDs. It issues
only INCR bursts of 16-byte beats (AxSIZE 4) and never sets AxLOCK; AxCACHE
is 0011 and AxPROT 000.

========  ======  ============  ==================================================
channel   ID      length        use
========  ======  ============  ==================================================
AW, W     0       1 beat        body word
AW, W     1       1 beat        header, after all of the tile's body B responses
AR        0       1 to 4 beats  decoder lane 0 body reads
AR        1       1 to 4 beats  decoder lane 1 body reads
AR        2       1 beat        header cache fill
========  ======  ============  ==================================================

AWVALID, WVALID and ARVALID are 0 from the assertion of ``rst_n``
(ARESETn). The master keeps AXI4 ordering only per ID: you may reorder responses of
different IDs and interleave read data of different IDs. A write's W beat
is never offered before its AW. A response with SLVERR or DECERR sets the
matching sticky bit in STATUS, and the transfer is taken as done.

A decoder lane has at most 28 beats of body reads outstanding. Each beat
counts from its AR until the lane has stored it, so a lane's AR can wait
for R data of its earlier bursts even while ARREADY is 1. The master holds
four body beats for each lane and 14 more that either lane can take.
RREADY is 0 only while a body beat waits in the master because all 14 of
those are in use, and the beat offered then waits too, whatever its ID.
Up to four header fills (ARID 2) can be outstanding.

APB slave
~~~~~~~~~

APB3 with 12-bit addresses and 32-bit data. Every access has exactly one
wait state: PREADY is 0 in the first cycle of the access phase and 1 in the
second. While ``presetn`` holds the logic in reset, PREADY is 0. An access to an address not listed below reads 0, writes
nothing and answers PSLVERR = 1. A write to STATUS or ID changes nothing
and answers PSLVERR = 1.

Registers
---------

==========  ================  ======  ===============================================================
offset      register          access  fields
==========  ================  ======  ===============================================================
``0x000``   CTRL              RW      bit 0 ENABLE (reset 0): the pixel and texture ports may accept
``0x004``   CMD               W       bit 0 INVALIDATE: clear every header cache tag; bit 1
                                      CLEAR_ERRORS: clear the sticky bits registered on ``clk``
                                      when the command arrives there, up to 120 ns after the
                                      write (an error from a response close to the write may or
                                      may not stay); reads 0
``0x008``   STATUS            R       bit 0 ENC_BUSY, bit 1 INVALIDATE_BUSY, bit 2 CLEAR_BUSY,
                                      bit 3 ENC_ON, bit 4 BODY_WRITE_ERR, bit 5 HDR_WRITE_ERR,
                                      bit 6 FILL_ERR, bit 7 FETCH_ERR, bit 8 CFG_SYNCED
``0x010``   BODY_BASE_LO      RW      bits 31:10 of ``body_base``; bits 9:0 read 0
``0x014``   BODY_BASE_HI      RW      bits 7:0 are bits 39:32 of ``body_base``
``0x018``   HDR_BASE_LO       RW      bits 31:4 of ``hdr_base``; bits 3:0 read 0
``0x01C``   HDR_BASE_HI       RW      bits 7:0 are bits 39:32 of ``hdr_base``
``0x020``   ID                R       ``0x46424301``
==========  ================  ======  ===============================================================

Every register resets to 0 by ``presetn`` except ID. ``rst_n`` resets none
of them, but clears the sticky bits, which live on ``clk``.

STATUS bits:

- ENC_BUSY is 1 from a tile's first beat until its header's B response
  has updated the header cache, which waits for a running CMD.INVALIDATE,
  while any tile is in progress.
- INVALIDATE_BUSY and CLEAR_BUSY are 1 from the CMD write until the ``clk``
  side has done the command.
- ENC_ON is 1 while the encode domain runs unclamped.
- The four error bits are sticky. BODY_WRITE_ERR and HDR_WRITE_ERR come from
  B responses, FILL_ERR and FETCH_ERR from R responses of header fills and
  body reads.
- CFG_SYNCED is 1 once the ``clk`` side holds a copy of the registers made
  after the last reset of either domain.

STATUS is a copy made on ``clk`` and carried over the crossing. A read that
starts at least 200 ns after an event shows it. ENC_BUSY and the error bits
come from the same copy, so a read that shows a tile done also shows its
errors.

Requests that meet
------------------

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
write to a base register while CTRL.ENABLE is 1   ignored, PSLVERR = 1; clear ENABLE first
write to CTRL.ENABLE = 0 inside a tile            the tile finishes; the next tile waits for ENABLE = 1
``presetn`` alone inside a tile                   as ENABLE = 0: the ports stop taking new work within
                                                  35 ns, and work started before then finishes at
                                                  the bases held before the reset
``rst_n`` alone                                   every tile in progress is lost, the tag RAM is cleared,
                                                  outstanding AXI4 transfers are abandoned (ARESETn)
``pwr_req`` rising inside a tile                  the tile finishes, then the domain drains and is clamped
``pwr_req`` falling before ``pwr_ack`` rises      power-down is abandoned and encoding resumes;
                                                  once the clamps are set, ``pwr_ack`` rises first
                                                  and a power-up follows
``rst_n`` while the encode domain is off          the domain stays off and ``pwr_ack`` stays 1
header write and a pending fill, same address     the fill's data goes to the lane and is not cached
miss to a header whose write is outstanding       the miss waits for that write's B response
CMD.INVALIDATE with fills pending                 those fills are not cached
fill with SLVERR or DECERR                        data to the lane, not cached, FILL_ERR set
header write B with an error                      a matching entry is invalidated, HDR_WRITE_ERR set
body read with an error                           the data is used as returned, FETCH_ERR set
texture read of a tile being rewritten            64 pixels of unspecified value
corrupt header                                    end offsets above 16 read as 16, zeros past each
                                                  end offset; 64 pixels
both texture ports, same tile                     each port returns the tile; the order between ports is free
both lanes missing in one cache entry             each fill is handled alone; the last to return is cached
================================================  ==========================================================

Power handshake
---------------

``pwr_ack`` is 1 after ``rst_n`` (the off state). Lower ``pwr_req`` only with
VDD_ENC stable, and raise it only while ``pwr_ack`` is 0. The sequences are
in the block plan (Power sequencing). ``pwr_req`` is sampled
on ``clk``.
