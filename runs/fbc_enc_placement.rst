Partition placement at the planned outline
==========================================

The partition was placed four times at the planned outline (132.03 x
113.94 um, banks as in its floorplan script) while its RTL changed. Each
run went through the whole flow with ``make fbc_enc-place``: synthesis,
floorplan, grid, scan swap, timing-driven global placement with port
buffers, chain stitching by location, ``repair_design``, setup repair at
SS and detailed placement. Timing is at SS with the flow constraints, 5%
OCV and 28 ps of setup uncertainty, and ideal clocks. Hold is shown at FF
with ideal clocks, so it means little before the tree is built.

Adders at the configuration inputs
----------------------------------

The first run missed setup by 135 ps. The worst path went from the
``cfg_body_base[10]`` port through a 30-bit ripple carry chain of
``MAJx2`` cells into ``g_tile[3].body[38]``::

    375.0  375.0 ^ input external delay
     16.7  397.0 ^ input2/Y (BUFx6f_ASAP7_75t_SL)
     27.6  432.5 v _49989_/Y (MAJx2_ASAP7_75t_SL)
    ...
     25.4 1014.7 ^ _50011_/Y (XOR2x2_ASAP7_75t_SL)
                 -134.9   slack (VIOLATED)

Only 232 endpoints failed: 60 on the tile body address and 80 on the tile
header address, both computed from the configuration ports in the cycle
of a tile's first beat, and 92 others within 4.4 ps. ABC sees no port
delay, so it maps an adder on a port path for area as soon as its own
critical path is longer, and timing repair cannot rebuild a ripple chain
into a prefix adder. The RTL now registers the configuration copy at the
partition's inputs, which removed the path.

Results
-------

=====  ===========  ========  ==========  ==========  ==========  =============
run    RTL          cells     WNS (ps)    TNS (ps)    hold (ps)   area (um2)
=====  ===========  ========  ==========  ==========  ==========  =============
1      first        52,900    -134.9      -13,521     -5.1        11,083 (74%)
2      second       53,521    -0.4        -1.6        -3.6        11,004 (73%)
3      third        56,527    +6.7        0           -5.8        11,388 (76%)
4      fourth       56,445    -0.4        -0.4        -3.3        11,390 (76%)
=====  ===========  ========  ==========  ==========  ==========  =============

The area counts cells and banks over the core, and the percentage is the
core's utilization. The cells are those of the synthesized netlist. Run 2
still computed the addresses from the ports, and its four failing
endpoints were the tile header address registers. Run 4, on which the top
was built, has one failing endpoint (-0.4 ps), from a packer's
``spare_full`` flag in ``fbc_enc_channel`` through the arbiter into the
``cd_hdr_addr`` output register. Fewer than 1% of the cells are SLVT.

The placement is not limited by timing but by area. At 73 to 76% the
core has no room left for the clock tree's hold buffers, as the clock tree
trial shows.

Not checked
-----------

Global routing was not run, so no congestion or overflow figure exists.
The layout picture shows an even density over the core apart from the
channel between the bank columns.
