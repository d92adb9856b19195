Top to GDS at the frozen outline
================================

These runs took the top through placement, its clock tree, global and
detailed routing to the final database and GDS, on the partition's views
from its clock tree database (``make fbc-route VIEWS_STAGE=4_cts``), so
that the top could start while the partition was still routing.

Clock pin buffer
----------------

Run top-6 placed the earlier RTL in the new outline and built the clock
tree as before. The top's register and SRAM clock pins arrived at 104 /
363 / 422 ps (min / mean / max). The latest sink's path showed the port's
BUFx2 driving the wire to the first tree buffers and the encode clock gate,
which took 152 ps to the output of the first buffer, and a chain of four
delay buffers that balance the register tree against the gated branches::

    delaybuf_37_clk/Y   BUFx16f_ASAP7_75t_SL  out 152.1  at 168.7  14.8
    delaybuf_38_clk/Y   BUFx16f_ASAP7_75t_SL  out 177.1
    ...
    clkbuf_regs_0_clk/Y BUFx16f_ASAP7_75t_SL  out 244.2

On the same database, a BUFx6f SLVT buffer beside the pin that drives the
whole pin net brought the insertion to 74 / 290 / 348 ps, and a BUFx16f to
73 / 286 / 343 ps. The BUFx6f was kept at both levels.

scan_mode in the flow constraints
---------------------------------

Run top-7 (the frozen RTL, 42,830 cells) met hold after its tree and global
route, but global routing reported setup -201.2 ps on ``scan_mode`` through
the ``pix_ready`` clamp to its port, a port-to-port path through the clamps
that no mode has, because every mode holds ``scan_mode`` constant. The flow
constraints now hold ``scan_mode`` at 0, as ``func`` does. ``scan_en`` stays
free for the shift paths' hold.

Its detailed routing stopped at once::

    [ERROR DRT-0073] No access point for u_enc/cd_addr[10] (fbc_enc).

The partition sat at (4.05, 4.05) um, so its pins, on its own tracks, lay
18 nm off the top's. The partition now sits at (4.032, 4.032) um, and the
top's macros also have their corners on multiples of 0.048 um.

Supply pins at the bumps
------------------------

At the new origin the grid stage stopped with ``[ERROR PSM-0025] VDD_ENC
does not contain any terminals``. Only at y = 4.05 um, where the
partition's M7 pins reached the die's north edge, did the check find a
terminal on VDD_ENC (tried at y = 3.78, 3.954, 3.984, 4.032, 4.08, 4.128,
4.32 and 4.59 um). The grid stage now makes each pad's part of an M9 strap
a pin of its net, so every supply net has pins where the bumps land.

Results
-------

=======  ===================  ========  ========  ========  =========  ==========  ========
run      stage                setup     TNS       hold      overflow   DRC         area
                              (ps)      (ps)      (ps)                 markers     (um2)
=======  ===================  ========  ========  ========  =========  ==========  ========
top-6    placed               -6.5      --        -10.3     --         --          9,375
top-6    clock tree           -8.7      --        +2.7      --         --          10,077
top-7    placed               -10.8     -10.8     -10.3     --         --          9,766
top-7    clock tree           -22.4     -68.0     +5.5      --         --          10,515
top-7    global route         -201.2    -385.5    +5.8      0          --          10,540
top-7    detailed route       --        --        --        --         --          stopped: DRT-0073 at the partition's off-track pins
top-8    placed               -0.6      -4.3      -10.4     --         --          9,753
top-8    clock tree           -56.4     -170.1    +5.7      --         --          10,447
top-8    global route         -44.3     -109.9    +6.0      0          --          10,464
top-8    detailed route       +3.5      0         +0.5      --         0           10,464
top-8    final                +3.5      0         +0.5      --         0           10,464
top-9    global route         --        --        --        --         --          stopped: GRT-0116 in the west channel
top-10   placed               +8.4      0         -10.6     --         --          9,763
top-10   clock tree           -39.5     -104.6    +0.5      --         --          10,478
top-10   global route         -38.4     -114.3    +5.7      0          --          10,508
top-10   ECO (Vt swaps)       +4.2      0         -5.8      --         0           10,508
=======  ===================  ========  ========  ========  =========  ==========  ========

Run top-8
---------

Run top-8 is the frozen RTL with the partition's clock tree views, its
macros and the partition on the track grid, and the supply pins at the
bumps. The worst setup paths after the tree and global routing were
``scan_en`` into the partition's scan enable (-56.4 and -44.3 ps), timed at
the functional period by the flow constraints, where the sign-off
``scan_shift`` mode times them at 10 ns. The tree took 700 hold buffers and
global routing 102 more. The top's register and SRAM clock pins arrived at
58 / 305 / 355 ps after the tree.

Detailed routing took 77 minutes on eight threads and ended with no
marker and no antenna violation. On its SPEF, read for both corners, the
ECO stage found setup +3.5 ps (with ``scan_en`` held at 0) and hold +0.5
ps, so it changed nothing. Two attempts before that failed and were fixed
in the stage: extraction in the session that then routes dropped the
router's patches (550,655 violations in the ECO's detailed route of 458
nets), and extraction in the session annotated one corner only, which
read hold -21.6 ps.

On the final database the SLVT share is 5.6% (2,557 of 45,790 cells), the
scan shift simulation passes through all chains (628 s), and the
floorplan check finds the east region at 59.2% of its 17,208 um2, over the
58% limit, with the top's whole core outside the partition at 54.6%. The
top has no GDS yet, because the stream merges the partition's GDS, and no
sign-off run of it was made. Its final report still shows -40.2 ps on the
``scan_en`` path of the flow constraints.

The top's area counts its own cells and macros, without the partition.

Runs top-9 and top-10
---------------------

Both runs follow the partition's new west pins (63.5 to 87.0 um at the
top) and were built on the partition's clock tree views of run enc-8.
Global routing of top-9 stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

All 297 congested cells lay at x < 20 um and y = 50 to 80 um, over the
west channel and the partition's edge, where the partition gives no
capacity. The global placer had spread the ``pix_*`` port buffers along
the channel, held apart by its 15% density limit, so that ``pix_data[10]``
was buffered at y = 18 um for a pin at y = 67 um, and 146 wires ran up the
4 um channel. The clock stage of the top now moves each west port buffer
beside its pin and legalises before the tree is built (146 buffers moved),
and run top-10 routed globally with no overflow.

Detailed routing of top-10 took 56 minutes on eight threads (peak 19.0 GB)
and ended with no marker. Its ECO stage read setup +4.2 ps (with
``scan_en`` held at 0) and hold -9.7 ps on the routed SPEF. The ECO swaps threshold flavours
only, since cells that it adds need new routing (see the partition's
record). Making 38 cells slower took hold to -5.8 ps, and the rest lies at
the inputs of the header cache's data bank, whose 50 ps input hold needs
delay cells. Top insertion after the tree was 58 / 309 / 379 ps at the
top's own register and SRAM clock pins (355 ps at most in top-8).

Run top-10 mixes two sets of partition views: every stage up to the ECO
read the clock tree views, and the final stage read the final ones, which
were written while the ECO ran (it had read its views at its start). A ``make`` from a clean checkout builds the top on the final views
throughout, which has not been run.

Run top-11
----------

Run top-11 is the top with the partition's scan outputs gated by
``scan_mode``, the new synthesis (42,842 cells), the leaf-buffer move and
the extended ECO stage, built with ``make fbc-gds`` from commit
``c401631`` (ECO files of ``2040ad9``) on the final views of run enc-8,
since enc-9's were not ready.

=======  ===================  ========  ========  ========  =========  ==========
run      stage                setup     TNS       hold      overflow   DRC
                              (ps)      (ps)      (ps)                 markers
=======  ===================  ========  ========  ========  =========  ==========
top-11   placed               -2.8      -51.9     -10.3     --         --
top-11   clock tree           -12.2     -16.3     +6.1      --         --
top-11   global route         -9.3      -14.1     +5.5      0          --
top-11   detailed route       +7.5      --        -1.3      --         0
top-11   ECO (Vt swaps)       +7.5      0         0.0       --         0
=======  ===================  ========  ========  ========  =========  ==========

The clock stage moved 146 west port buffers and 55 leaf buffers, and the
tree gave 58 / 296 / 367 ps at SS at the top's own clock pins, the
latest being the header cache's data bank. Detailed routing took 65
minutes (peak 19.3 GB) beside the partition's and ended with no marker.

On the routed SPEF, the ECO found 134 input pins over 0.32 ns of slew and
made one cell slower for hold. Its additions (buffers on ``scan_in[5]``,
``scan_in[6]`` and ``scan_mode``, slew repair that left 89 pins over on
the estimate, 42 new or resized cells and 81 nets) went to detailed
routing twice, and each try stopped in its third pass on flop pins that
no edit had touched::

    [ERROR DRT-1231] Pin u_pwr.state_q\[1\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_dec1.taken_hdr_base\[10\]$_DFF_P_/D does not have access point

and, with the nets of both flops taken up::

    [ERROR DRT-1231] Pin u_dec0.g_channel\[3\].u_channel.spare_word\[25\]$_DFF_P_/SI
      does not have access point

The second try was run by hand, with both cells named, since the stage's
loop then took up only the first pin of a try (since corrected). As every
try stops on other pins after 30 to 40 minutes, the stage keeps to the
threshold swaps, and the slew misses and the bare scan inputs stay open.
Repair before detailed routing, with margin, is the next step for both.

Run top-12
----------

Run top-12 is the top built again on the final views and GDS of run
enc-9, to try the repairs that moved ahead of detailed routing: a buffer
on every port that meets logic directly, placed after the chains are
stitched, and slew repair at global routing with a 30% margin. It was made
with ``make fbc-gds`` from commit ``c347d82`` (43,525 cells after
synthesis, since the top keeps the earlier array mapping).

=======  ===================  ========  ========  ========  =========  ==========
run      stage                setup     TNS       hold      overflow   DRC
                              (ps)      (ps)      (ps)                 markers
=======  ===================  ========  ========  ========  =========  ==========
top-12   placed               +1.5      0         -11.6     --         --
top-12   clock tree           -16.0     -42.7     +6.0      --         --
top-12   global route         -12.7     -28.2     +6.3      0          --
top-12   detailed route       +2.2      --        +4.4      --         0
top-12   ECO (Vt swaps)       +2.2      0         +4.4      --         0
=======  ===================  ========  ========  ========  =========  ==========

Placement buffered nine ports: ``scan_in[4]`` to ``scan_in[7]``,
``scan_mode``, and ``scan_out[0]`` to ``scan_out[3]``, which the scan
output gates drive. Global routing's repair found 40 slew violations
against 0.224 ns (0.32 ns less 30%), resized 18 cells and added 51
buffers. Detailed routing took 71 minutes on eight threads (peak 19.6 GB)
and ended with no marker. The ECO made no swap. Its own count on the
routed SPEF still read 13 input pins over 0.32 ns, but the sign-off run
found none::

    electrical slew/func/SS pass 0 pins over; worst _48027_/A 0.2801 ns (at most 0.32)
    electrical port_buffers pass 0 ports meet logic with no buffer or pad between
    slack setup/func/SS pass 0.002926 ns (at least 0)
    slack hold/func/FF pass 0.004362 ns (at least 0)
    clocks slew/func/TT pass 24.391 ps (at most 60); 0 of 9156 pins over

=============================  ==============  ==============
sign-off item                  top-11          top-12
=============================  ==============  ==============
slew over 0.32 ns at SS        38 pins         0 (0.280 ns)
bare ports                     6               0
setup at SS                    +7.5 ps         +2.9 ps
hold at FF                     +0.03 ps        +4.4 ps
=============================  ==============  ==============

Every check of the whole sign-off run passed but ``levels``, since enc-9's
own run failed, and four pending rows that no longer failed. The tree
here is the one of ``c347d82``, before branch buffers were moved to their
loads; a top with that change has not been built.

Run top-13
----------

Run top-13 is the top built on the final views and GDS of run enc-10 with
``make fbc-gds`` from commit ``5554299``, the first top with the branch
buffer moves. It reached final and GDS with no marker, and its ECO made 22
cells faster but left setup at -4.9 ps. A sign-off run of the timing and
clock groups alone (``--only timing,clocks``) failed twice::

    fail setup/func/SS: -0.004896 ns (at least 0), axi_arready to u_axi.lane_owed_q[9]$_SDFF_PN0_/D; 1 of 19005 endpoints miss
    fail slew/func/SS: 56 pins over; worst _74993_/A 0.3845 ns (at most 0.32), _74982_/A 0.3845 ns (at most 0.32)

The setup path ran from ``axi_arready`` through ten gates to the owed-beat
count of the AXI master, because the count added the new burst's length
after ``ar_load``, which ``axi_arready`` decides. The RTL now forms both
sums first and lets ``ar_load`` select between them (``52a5cf6``). On the
synthesized netlist the worst path from ``axi_arready`` went from
-14.1 ps to +98.2 ps at SS with ideal clocks.

Of the slew misses, 23 were the inputs of the buffers of constant AXI
outputs (``axi_arsize``, ``axi_arcache`` and the rest). Synthesis gives
each constant value one tie cell, so one ``TIELOx1`` drove 92 of them
across the north edge (the worst, ``_74993_``, traced to it). The top's
floorplan now gives every load of a constant a tie cell of its own
(``5726910``, ``519685d``). The other 33 were scan enable pins of decoder
lane 1's channel 2, up to 0.339 ns; the one traced hangs on a ``BUFx5``
with 80 loads. The ECO now swaps the driver of such a net to a faster
flavour (``2deb8b5``), which on top-13's routed database took the ECO's
own count from 119 to 85 pins. The run was not taken further.

Run top-14
----------

Run top-14 tried those changes from commit ``6c9b658`` and the tie fix of
``519685d``, on enc-10's views again, up to global routing only:

=======  ===================  ========  ========  ========  =========
run      stage                setup     TNS       hold      overflow
                              (ps)      (ps)      (ps)
=======  ===================  ========  ========  ========  =========
top-13   clock tree           -15.6     --        +6.0      --
top-13   global route         -20.1     --        +6.0      0
top-14   placed               -0.1      -0.1      -10.5     --
top-14   clock tree           -0.4      -0.4      +5.9      --
top-14   global route         +0.2      0         -0.2      0
=======  ===================  ========  ========  ========  =========

The floorplan placed 96 ``TIELOx1`` and 9 ``TIEHIx1`` cells
(RSZ-0042). The first try placed them beside their loads, where those of
the banks' tied inputs lay over the banks, and the grid stage's connection
check stopped on them (PSM-0069); they are now left to global placement.

Runs top-15 and top-16
----------------------

Both runs use the resized outline (commit ``c72a626``), 295.92 x 147.96
um, whose east region is 129.762 um wide instead of 118.908 um. Run
top-15 placed the top on the views of enc-13's placed database, to try
the floorplan before the partition was routed: the east region placed at
49.8% of its 19,130 um2 and the floorplan check passed. Run top-16 is the
top built on enc-13's final views and GDS in the same work tree, with the
ECO script of ``801681c``.

=======  ===================  ========  ========  ========  =========
run      stage                setup     TNS       hold      overflow
                              (ps)      (ps)      (ps)
=======  ===================  ========  ========  ========  =========
top-15   placed               -0.5      -0.5      -11.1     --
top-16   placed               +0.2      0         -11.5     --
top-16   clock tree           -2.9      -7.7      +6.0      --
top-16   global route         -3.4      -6.3      +6.0      0
top-16   ECO                  +6.4      0         +2.0      --
=======  ===================  ========  ========  ========  =========

The stages up to global routing took 12 minutes on four threads.
Detailed routing took 60 minutes on eight threads (17.3 GB in use during
its first passes), and its passes read 14,679, 1,578, 844, 14, 2, 2 and
0 violations. The ECO made 11 cells faster and 10 slower::

    eco: before, setup -1.2 ps, hold -1.2 ps
    eco: 1 drivers made faster for slew, 21 input pins over 0.320 ns
    eco: after, setup 6.4 ps, hold 2.0 ps

The 21 pins are scan enable pins of the AXI master's registers, on one
branch of 65 loads behind a ``BUFx5`` (SLVT after the swap), whose input
already has 141 ps of slew. They reach 0.303 to 0.325 ns at SS after
extraction. Global routing's repair, which aims 30% under the limit on
estimated parasitics, had not split the branch. The top's flow constraints now limit fanout to 32, so
that repair splits such nets before routing. Placed with that limit on
the same netlist and views, in a scratch folder, the top had no signal
net over 32 loads (383 in top-16, up to 135) and 389 more cells, with
setup -0.9 ps and TNS -8.4 ps after legalisation. It has not been taken
further.

On the final database the floorplan check finds the east region at
53.8% of 19,130 um2, against 60.0% of 17,208 um2 in top-12, and the
top's whole core outside the partition at 49.9%.

Top stages of the closing flow on enc-13's views
------------------------------------------------

Before the closing run, the top's stages from synthesis to global routing
ran by hand in a scratch clone on enc-13's final views, with the current
grid (2.0 um partition straps), scan enable tree and clock stage. The grid
stage, placement and tree built without error, and the scan enable tree
gave 502 buffers with 87.6 ps of worst slew. Global routing ended at setup
-22.8 ps. With ``scan_en`` held at 0, as every sign-off mode holds it, the
worst path was ``clamp_open`` to ``pix_ready`` at -16.7 ps::

     352.6 ^ clamp_open$_SDFFE_PN0P_/CLK (behind delaybuf_41 to delaybuf_45)
     491.8 v place3280/Y (BUFx24_ASAP7_75t_SL, 65 loads)
     602.3 v place3279/Y (BUFx24_ASAP7_75t_SL, 41 loads)
     774.6 v wire5682/Y (BUFx12f_ASAP7_75t_SL)
     855.1 v u_clamp.g_bit[231].u_and/Y (AND2x4_ASAP7_75t_SL)
     880.6 v pix_ready (out), required 863.9

The clamp register sits on the ungated register tree, which the tree
builder had padded with five delay buffers (105 ps) to match the gated
subtrees. The top's clock stage now removes every delay buffer of its
tree (46) before the banks are hung, and timing repair takes the skew
that is left. On the same placement:

==================================  ===============  ===============
figure                              with padding     without
==================================  ===============  ===============
insertion at the clock stage (ps)   398.0            348.8
  (max, placement parasitics)
clock stage setup / hold (ps)       -17.4 / +6.0     -3.1 / +6.0
global route setup / hold (ps)      -22.8 / +6.0     -2.9 / +6.1
same, scan_en at 0 (ps)             -16.7 / --       -0.1 / +2.6
area at global route (um2)          33,306           33,220
==================================  ===============  ===============

The stage's own setup figure is the flow constraints' ``scan_en`` to the
partition's ``scan_en`` pin, which the flow leaves free for the shift
paths' hold and which no sign-off mode times at the functional period
(the partition's clock now arrives about 25 ps earlier, since the encode
clock gate hangs on the port's net). The partition's pin is the earliest
clock pin of the top (34.6 ps), so the minimum above is that pin.

Run top-17: the closing run's top
---------------------------------

Run top-17 was built by ``make signoff`` at ``84da694`` on enc-14's final
views and GDS, beside the partition's sign-off run. Synthesis to the clock
stage took 7 minutes, global routing 4, detailed routing 50 minutes on
eight threads and the ECO, fill and views 4 minutes.

=============================  ===============  ===============
figure                         top-16           top-17
=============================  ===============  ===============
scan enable                    repair buffers   tree, 502 buffers,
                                                88.9 ps, fanout 20
tree delay buffers             kept             40 removed
clock stage insertion max      389.8            338.1
  (ps, placement parasitics)
clock stage setup / hold (ps)  -2.9 / +6.0      -5.7 / +6.0
global route setup / hold      -3.4 / +6.0      -1.0 / +5.4
detailed route markers         -> 0             14,669 -> 0
ECO before (ps)                --               -10.4 / +2.9
ECO cells                      --               17 setup swaps
final setup / hold (ps)        +6.4 / +2.0      +24.5 / +2.9
=============================  ===============  ===============

The stage figures before the ECO include the flow constraints' free
``scan_en`` at the functional period, which no sign-off mode times. The
top's views now carry the partition's tree in their clock arcs: 164.2 to
327.4 ps at SS, rise, without derate. The partition's latest sink in the
flat check, at 365.1 ps with the 5% derate, is the item that keeps the
flat insertion open.

Run top-18: the previous closing run's top
------------------------------------------

Run top-18 was built by ``make signoff RUN=enc-15+top-18`` at ``16840d9``,
in a fresh clone with ``build/`` empty, on enc-15's final views and GDS,
beside the partition's sign-off run. Synthesis ran at the start of the
make; the floorplan to the clock stage took 8 minutes, global routing 4,
detailed routing 1 h 9 min on eight threads (with the machine shared by
a CI run and OpenSTA sessions for part of it) and the ECO, fill and views
5 minutes.

=============================  ===============  ===============
figure                         top-17           top-18
=============================  ===============  ===============
clock stage insertion max      338.1            341.4
  (ps, placement parasitics)
clock stage setup / hold (ps)  -5.7 / +6.0      -4.2 / +5.5
global route setup / hold      -1.0 / +5.4      -5.4 / +5.8
detailed route markers         14,669 -> 0      14,301 -> 0
ECO before (ps)                -10.4 / +2.9     +15.5 / +1.9
ECO cells                      17 setup swaps   2 slew, 1 hold swap
final setup / hold (ps)        +24.5 / +2.9     +15.5 / +2.5
input pins over 0.32 ns after  0                37
  the ECO (flow's view)
=============================  ===============  ===============

The ECO reported 37 input pins over 0.32 ns and, since it adds no cells,
made their driver's flavour faster and stopped. All 37 are on one net,
``net3268``: the placement repair buffer ``place3269`` (``BUFx10``, SLVT
after the ECO) drives 116 loads (53 ``OA211x2``, 51 ``NAND2x1`` and
others) within 11 x 10 um at (246.7 to 257.5, 109.1 to 119.3) um, from
``u_dec0``'s channel 0 ``position[4]`` register, the select of the
channel's shifter. Its slew at ``_50777_/A``, read again on the same
databases:

==============================================  ==========
parasitics (SS)                                 slew (ps)
==============================================  ==========
placement estimate (top-18's global route db)   169.2
global routing estimate (same, routed again)    215.6
extracted, flow's OpenROAD session              313.6
sign-off, SS / TT / FF                          313.6 /
                                                315.2 /
                                                332.7
==============================================  ==========

Global routing's repair aims at 246 ps (the limit less its 30% margin),
so the 215.6 ps estimate left the net whole, and extraction read 1.45
times the estimate on this dense net, more than the 25% that the margin
was set from (run enc-9). The sign-off fails it at FF only. Top-17 had
the same structure pass at 0.270 ns. The fix belongs before routing: a
fanout limit for such nets in the top's repair, or a margin that covers
the ratio seen here, judged at global route. It was not made in this
session.

The routed layout is ``fbc_route.png``.

A fanout limit for the top, judged at global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow constraints now set ``set_max_fanout 64``, so that the
placement and global routing repairs split nets over 64 loads. The trial
ran the top's flow from its floorplan to global routing in a scratch
clone on enc-15's views, with top-18's inputs and the limit added:

==============================  ===============  ===============
figure                          top-18           with the limit
==============================  ===============  ===============
nets over 64 loads at global    44 (up to 135)   0
  routing
placement repair buffers        9 in 4 nets      16 in 8 nets
placement setup / hold (ps)     +1.6 / -11.5     +13.2 / -10.7
clock stage setup / hold (ps)   -4.2 / +5.5      +0.9 / +6.0
global route setup / hold (ps)  -5.4 / +5.8      0.0 / +6.0
global route area (um2)         33,221           33,222
==============================  ===============  ===============

``net3268`` is now two loads of a buffer tree, and three of the new
64-load nets read 147 to 163 ps at their worst load on the global
routing estimate; at the 1.45 ratio seen on ``net3268`` they would come
to about 240 ps extracted. A limit of 32, tried for the scan enable in
top-16, would bind the 246 nets over 32 loads that top-16's placement had;
64 binds the 44 that exceed it here. The trial stopped at global
routing, so no routed or signed figure exists with the limit, and the
closing run enc-15/top-18 does not include it.

Hold at the top's inputs, flat against alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of top-18 with enc-15 missed hold in ``scan_shift`` at FF by
0.5 ps, where the top alone passed with +2.5 ps. Both levels' final
netlists and SS and FF parasitics were read again in OpenSTA with the
flat check's own loading, and the worst hold path of every input port was
listed. Only four ports lie under 8 ps, all on the AXI write response,
and every one ends in ``u_axi``:

==============  ==================  ================
port            endpoint            flat hold (ps)
==============  ==================  ================
axi_bid[1]      b_id_q[1]           -0.5
axi_bid[3]      b_id_q[3]           -0.4
axi_bvalid      b_valid_q           0.0
axi_bid[2]      b_id_q[2]           +0.0
axi_bresp[1]    body_b_error        +8.6
==============  ==================  ================

The budget counts from the mean clock arrival at the port registers, and
its reference pin is ``u_dec0.staged_hdr_addr[3]`` in the top alone and
``u_dec1.hreq_count[3]`` (132.0 ps at FF) in the flat design, about 3 ps
apart. The clock stage had repaired these paths to its 6 ps margin on the
top's own view, and after routing the top alone read +2.5 ps there.
In ``func`` the worst input lies at +10.8 ps and the flat worst at +1.8
ps inside the partition.

The top's flow constraints now give its ``clk`` inputs (texture, AXI,
power handshake and the top's scan inputs) a minimum input delay of -10
ps, so repair works against 10 ps more. Pixel inputs, which end in the
partition, keep the partition's own margin. The clock stage of
``c0da2c4`` on top-18's placed database, in a scratch clone with enc-15's
views:

=============================  ===============  ===============
figure (clock stage)           top-18           with the margin
=============================  ===============  ===============
hold endpoints found failing   552              559
hold buffers inserted          280              302
setup / hold (ps)              -4.2 / +5.5      -4.2 / +6.0
area (um2)                     33,194           33,204
=============================  ===============  ===============

The -4.2 ps setup path starts at ``scan_en``, which the flow constraints
leave free for shift hold, and the ECO judges setup with it held at 0.
The margin was not routed here.

Run top-19: the closing run's top
---------------------------------

Run top-19 was built by ``make signoff RUN=enc-16+top-19`` at ``dcfbce2``,
in a fresh clone with ``build/`` empty, on enc-16's final views and GDS,
beside the partition's sign-off run. Against top-18 its flow constraints
split nets over 64 loads before routing and repair the top's own ``clk``
inputs against 10 ps of hold margin. The floorplan to the clock stage
took 14 minutes, global routing 5, detailed routing 1 h 6 min on eight
threads and the ECO, fill and views 5 minutes.

=============================  ===============  ===============
figure                         top-18           top-19
=============================  ===============  ===============
clock stage insertion max      341.4            363.2
  (ps, placement parasitics)
clock stage setup / hold (ps)  -4.2 / +5.5      -0.8 / +5.8
global route setup / hold      -5.4 / +5.8      +0.4 / +6.0
detailed route markers         14,301 -> 0      14,975 -> 0
ECO before (ps)                +15.5 / +1.9     -7.8 / +1.3
ECO cells                      2 slew, 1 hold   16 setup, 1 hold
                               swap             swaps
final setup / hold (ps)        +15.5 / +2.5     +7.5 / +3.4
input pins over 0.32 ns after  37               0
  the ECO (flow's view)
largest signal fanout          116              65 (one net)
sign-off worst data-pin slew   0.333 ns (FF)    0.248 ns (FF)
=============================  ===============  ===============

The fanout limit removed the cause of top-18's slew miss: no net keeps a
hundred loads in a small box, and the worst data pin at sign-off is
``_54611_/A2`` at 0.248 ns, 72 ps under the limit. One net of 65 loads is
left, one over the flow's limit, which repair did not split. Setup is
thinner than in top-18 (+7.5 against +15.5 ps), after the ECO began 7.8
ps short and met it with 16 threshold swaps. The clock stage's maximum
of 363.2 ps on placement parasitics was not traced to its pin here; the
extracted flat insertion of the top's own sinks is 315.1 ps at most
(``signoff.rst``).

The routed layout is ``fbc_route.png``.

Run top-20: the closing run's top
---------------------------------

Run top-20 was built by ``make signoff RUN=enc-17+top-20`` at ``7b1dc25``,
in a fresh clone with ``build/`` empty, on enc-17's final views and GDS,
beside the partition's sign-off run. The top's own flow is top-19's; only
the partition's views differ, with its tree about 22 ps earlier on
average. The floorplan to the clock stage took 13 minutes, global routing
4, detailed routing 1 h 8 min on eight threads and the ECO, fill and
views 5 minutes.

=============================  ===============  ===============
figure                         top-19           top-20
=============================  ===============  ===============
clock stage insertion max      363.2            334.5
  (ps, placement parasitics)
clock stage setup / hold (ps)  -0.8 / +5.8      -3.8 / +5.9
global route setup / hold      +0.4 / +6.0      +0.5 / +6.2
detailed route markers         14,975 -> 0      14,742 -> 0
ECO before (ps)                -7.8 / +1.3      +6.3 / +1.9
ECO cells                      16 setup and 1   1 hold swap
                               hold swaps
final setup / hold (ps)        +7.5 / +3.4      +6.3 / +2.7
sign-off setup / hold (ps)     +7.5 / +3.4      +6.6 / +2.7
sign-off worst data-pin slew   0.248 ns (FF)    0.237 ns (SS)
sign-off port skew SS          43.4 ps          33.6 ps
flat insertion, top's sinks    315.1            295.1
  max (ps, extracted)
=============================  ===============  ===============

The top met setup before its ECO this time, and the ECO only slowed one
cell for hold. The worst setup path is the AXI read-address register
behind ``axi_arready``, 6.6 ps inside. The top's own sinks arrive 20 ps
earlier than in top-19 and its port skew fell by 9.8 ps, though its tree
builder had the same input apart from the partition's views and the
placement that followed from them. This was not traced further. The
routed layout is ``fbc_route.png``.

Run top-21: the closing run's top
---------------------------------

Run top-21 was built by ``make signoff RUN=enc-18+top-21`` at ``4f80c24``,
in a fresh clone with ``build/`` empty, on enc-18's final views and GDS,
beside the partition's sign-off run. The top's own flow is top-20's; only
the partition's views differ. The floorplan to the clock stage took 10
minutes, global routing 5, detailed routing 1 h 1 min on eight threads
and the ECO, fill and views 6 minutes.

=============================  ===============  ===============
figure                         top-20           top-21
=============================  ===============  ===============
clock stage insertion max      334.5            358.4
  (ps, placement parasitics)
clock stage setup / hold (ps)  -3.8 / +5.9      -6.6 / +5.9
global route setup / hold      +0.5 / +6.2      -4.1 / +6.0
detailed route markers         14,742 -> 0      14,299 -> 0
ECO before (ps)                +6.3 / +1.9      +0.9 / +4.2
ECO cells                      1 hold swap      none
final setup / hold (ps)        +6.3 / +2.7      +0.9 / +4.2
sign-off setup / hold (ps)     +6.6 / +2.7      +0.9 / +4.2
sign-off worst data-pin slew   0.237 ns (SS)    0.255 ns (SS)
sign-off port skew SS          33.6 ps          40.1 ps
=============================  ===============  ===============

The top's tree came out later than top-20's with the same flow. At the
clock stage its latest sink was 23.9 ps later and its mean 4.6 ps later,
while the header cache's data bank stayed where it was (325.2 against
327.1 ps). The worst setup path now runs from the header writer's
``serve_update_q`` to that bank's write data, 0.9 ps inside, and the
port skew grew by 6.5 ps at ``u_body_writer.g_slot[0].addr_q[11]``. The
partition's view is the only input that changed, and its insertion from
its pin moved by +0.6 ps at the minimum, +2.3 ps at the mean and -20.2
ps at the maximum. How the top's tree builder used it was not traced, and
the global route's -4.1 ps was left to the repair, which met it without
the ECO. The routed layout is ``fbc_route.png``.

Run top-22: the closing run's top
---------------------------------

Run top-22 was built by ``make signoff RUN=enc-19+top-22`` at ``fac9069``,
in a fresh clone with ``build/`` empty, on enc-19's final views and GDS,
which are enc-18's. Its clock stage gives each SRAM bank a ``BUFx8``
SLVT buffer of its own at its clock pin, fed one level above the nearest
leaf net, where top-21 hung each bank directly on that leaf net
(``fbc_clock_trial.rst``, Bank clock pins). The clock stage and global
routing reproduced that record's trial exactly. The floorplan to the
clock stage took 10 minutes, global routing 4, detailed routing 1 h 4
min on eight threads and the ECO, fill and views 5 minutes.

=============================  ===============  ===============
figure                         top-21           top-22
=============================  ===============  ===============
clock stage insertion max      358.4            358.4
  (ps, placement parasitics)
header cache data bank clock   325.2            265.8
  at the clock stage (ps)
clock stage setup / hold (ps)  -6.6 / +5.9      -6.6 / +6.0
global route setup / hold      -4.1 / +6.0      -2.9 / +6.3
hold repair cells at global    1,138            592
  routing
detailed route markers         14,299 -> 0      14,229 -> 0
ECO before (ps)                +0.9 / +4.2      +16.6 / +4.5
ECO cells                      none             none
final setup / hold (ps)        +0.9 / +4.2      +16.6 / +4.5
sign-off setup / hold (ps)     +0.9 / +4.2      +16.6 / +4.5
data bank's worst input        +0.9             +101.1
  setup slack, sign-off (ps)
sign-off worst data-pin slew   0.255 ns (SS)    0.250 ns (SS)
sign-off port skew SS          40.1 ps          39.0 ps
sign-off clock slew TT         35.2 ps          31.3 ps
=============================  ===============  ===============

Detailed routing needed five passes (14,229, 1,660, 842, 26 and 0
markers). The paths into the header cache's data bank, which set top-21's
+0.9 ps, now have +101.1 ps, since the bank's clock comes early, as the
plan asks, and hold repair put no delay cell on its inputs. The worst
setup paths are now the decoder's ``first`` into lane 0's ``stream``
register (+16.6 ps) and the ``axi_arready`` port into ``axi_araddr``
(+17.1 ps), both among top-21's next worst (+11.5 and +19.8 ps there).
The top's own latest sinks, the body writer's slot registers, are where
they were, and the step that moves them is recorded as a trial
(``fbc_clock_trial.rst``, Gated subtrees at the top). The routed layout
is ``fbc_route.png``.

Run top-23: the top of the closing attempt enc-20/top-23
--------------------------------------------------------

Run top-23 was built by ``make signoff RUN=enc-20+top-23`` at
``a122197``, in a fresh clone with ``build/`` empty, on enc-20's final
views and GDS. Its SRAMs are clocked through their wrappers' own gates,
and its clock stage cuts the gates by cluster and lets them drive their
branches, leaves out the builder's dummy loads, hangs each bank's gate
one level above the leaf net nearest its clock pin, and sizes the leaf
cells for 30 ps of slew at SS (Clock and SRAM power). Global routing took
the same course as the trial top-23t, which stood on enc-20t's clock-stage
views. Detailed routing took 59 min on eight threads with 14,185, 1,525,
771, 19, 4, 4 and 0 markers.

=============================  ===============  ===============
figure                         top-22           top-23
=============================  ===============  ===============
clock stage insertion (ps)     34.6 / 294.8     34.6 / 274.0
  min / mean / max             / 358.4          / 304.4
clock stage setup / hold (ps)  -6.6 / +6.0      +0.2 / +5.4
global route setup / hold      -2.9 / +6.3      -0.1 / +6.0
detailed route markers         14,229 -> 0      14,185 -> 0
ECO before (ps)                +16.6 / +4.5     +13.2 / +1.7
ECO cells                      none             one hold swap
final setup / hold (ps)        +16.6 / +4.5     +13.2 / +4.5
sign-off setup / hold (ps)     +16.6 / +4.5     +13.2 / +5.3
sign-off port skew SS (ps)     39.0             19.7
sign-off clock slew TT (ps)    31.3             27.8
sign-off worst data-pin slew   0.250 ns (SS)    0.234 ns (SS)
hold repair cells              592              355
area (um2)                     10,414           9,997
``power_mw`` (whole block)     90.30            58.76
``clock_power_mw``             6.29             3.16
=============================  ===============  ===============

The top's own checks all pass, its three goals of release 1.4 among them
(``clock_power_mw`` 3.16 against 4.72, ``power_mw`` 58.76 against 85.8,
``port_skew_ns`` 19.7 against 39.0 ps). It is not signed off, because its
``levels`` check finds the partition's run failed::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fbc_enc: build/signoff/fbc_enc/report.json says FAIL
    SIGNOFF FAIL fbc (not signed off): 27 passed; failed: levels

The port skew halved. Top-22's worst port register was the body writer's
``g_slot[0].addr_q[11]``, 39.0 ps after the mean at SS, behind one of the
two gated subtrees of 180 registers that the top's clock stage now cuts
by cluster. In top-23 the worst port register is the header writer's
``state_q[1][0]``, 19.7 ps before the mean.

Trial enc-22t/top-24t: the mended RTL at its clock stage
---------------------------------------------------------

The RTL changed after enc-20/top-23 to mend defects found at the ports
(block plan, RTL freeze). Both levels were built from synthesis to their
clock stage on the outline of release 1.3, the partition's views taken from
its clock stage, to measure the new area before the next closing run.

The top's clock stage stopped on its scan enable tree::

    scan enable: scan_en 10210 loads, 545 buffers in 4 levels (311 before), worst fanout 20 (64 before),
      worst load slew 337.4 ps at u_enc/scan_en, worst buffer input slew 336.0 ps at scan_enable_buffer_544/A
    Error: clock.tcl, 42 scan enable: slew of 337.4 ps is over the aim of 150.0 ps

The tree's source is the port's input buffer, which ``buffer_ports`` had
made an HB3xp67 delay cell. It drove the 143 um wire towards the root's
first repeater and the partition's pin. The tree builder now gives the
port's buffer at least a repeater's strength (BUFx8) and sizes it with the
tree. The stage then passed, with the worst scan enable pin at 87.4 ps.

=============================  ===============  ===============
figure                         enc-20 / top-23  enc-22t / top-24t
=============================  ===============  ===============
synthesized cells              56,653 / 42,983  61,470 / 47,438
partition area at its clock    --               12,844 um2,
  stage (OpenROAD)                              56.3% of the core
partition lanes 0 to 3 at its  --               54.8, 60.4, 55.6,
  clock stage (%, band 50-58)                   54.3
top east region at its clock   --               54.2%
  stage (band 50-58)
clock stage setup / hold (ps)  +2.0 / +5.9      +0.3 / +5.9
  partition
clock stage setup / hold (ps)  +0.2 / +5.4      -11.4 / +5.6
  top
=============================  ===============  ===============

Lane 1 of the partition is over the floorplan's band by 2.4 points at the
clock stage, with the partition as a whole at 56.3%. The new output
register behind each packer and the raw hold added 2,244 flops to the
partition (7.6% of its cell area at synthesis). The die cannot grow, since
the specification's die area goal holds it to 43,785 um2, and the east
region has no room to give (54.2%). Lane 1's stripe holds about 260 um2
more than the mean of the four, partly cells of lanes 0, 2 and 3 placed in
it. The lanes must be balanced, and the split between the partition and the
east region set again, before the next closing run.

The lanes were then balanced at the partition's global placement. A
partial placement blockage over a lane's stripe lowers the density that
the global placer may put there, and the flow drops it before legalisation,
as the top does for its channel. Each trial ran from the floorplan to the
clock stage on enc-22t's netlist:

====================================  ======================  ===============  ============
stripes held (density the global      lanes 0 to 3 at the     partition at     setup / hold
placer may use)                       clock stage (%)         its clock stage  (ps)
====================================  ======================  ===============  ============
none (enc-22t)                        54.8, 60.4, 55.6, 54.3  56.3%            +0.3 / +5.9
lane 1 at 94%                         55.5, 58.6, 56.3, 54.9  56.3%            -0.1 / +5.5
lane 1 at 88%                         56.3, 56.3, 57.3, 55.6  56.4%            +2.0 / +5.7
lane 1 at 88%, lane 2 at 96%          56.4, 56.6, 56.3, 55.6  56.3%            +0.1 / +5.8
====================================  ======================  ===============  ============

The last is taken into the flow (``sparse_stripes`` in the partition's
settings). Every lane then lies inside the band with 1.4 points to spare
at the clock stage. The outline is left as it is.

Both levels were then taken through global routing with the flow as it
stands after run enc-21, whose global routing stage cuts each leaf clock
net that strays more than 5 um beyond its registers (run enc-23t: the
partition from its floorplan with the lanes held back, on enc-22t's
netlist; the top's stage run on top-24t's clock stage database):

=============================  ===============  ===============
figure at global routing       enc-23t          top-24t
=============================  ===============  ===============
setup / hold (ps)              -0.8 / +6.0      -3.1 / +6.0
leaf clock nets straying       0                0
  more than 5 um
worst clock-pin slew SS / FF   47.3 / 29.8      47.8 / 29.0
  (ps, routed estimate)
area (um2)                     12,859           10,638
lanes 0 to 3 (%)               56.5, 56.7,      --
                               56.4, 55.7
=============================  ===============  ===============

No leaf net strayed in the balanced partition, so the cut added no cell.
Neither level was routed in detail. Detailed routing and the ECO repair
the last few ps of setup in every earlier run (enc-20 went from +0.1 ps at
global routing to +16.3 ps in sign-off).

The sign-off's logic checks that read the final netlist were then run on
these global routing databases, copied in place of the final ones, to
find what the RTL mends ask of the configuration before the closing run.
The crossing check failed at the top on one entry::

    FAIL  crossings    8 of 9 items passed, 62 s
            fail other/rst_n: rst_n, axi_awvalid, axi_wvalid, axi_arvalid: matches no crossing that an earlier entry has not taken

That entry named the new gates that hold the AXI4 valids low during
ARESETn, which the search does not count as a crossing, since a port is no
endpoint. With the entry removed, the reset scheme passes with the gates
in place. Then at both levels ``size``, ``structure``, ``crossings`` and
``gatesim`` (every run on the synthesized netlist and on the stand-in,
from three random starts and all ones) passed:

======================  ======================  ======================
check                   fbc_enc (enc-23t)       fbc (top-24t)
======================  ======================  ======================
size                    61,462 cells, pass      47,433 cells, pass
structure               6 of 6                  7 of 7
crossings               2 of 2                  8 of 8
gatesim                 20 of 20                24 of 24
======================  ======================  ======================

The equivalence checks (``equiv``, ``rtl``) were not run, since a
stand-in database is not the netlist that a closing run proves.

The partition's port skew was estimated on enc-23t's global routing, as
each port register's clock arrival at SS against the mean of the
pixel-input and compressed-data registers (362 of the 516 that sign-off
counts), and compared with enc-21's database by the same script:

=============================  ==================  ===================
port register arrival (ps)     enc-21              enc-23t
=============================  ==================  ===================
mean                           275.0               276.5
earliest (``in_tile[3]``)      -22.8               -26.9
latest                         +24.4               +44.0
                               (``cd_strb[4]``)    (``cd_data[79]``)
=============================  ==================  ===================

The compressed-data registers sit behind the arbiter's bus clock gate.
On the mended RTL their branch reaches the gate 24 ps later (280.4 against
256.1 ps), through a deeper balancing buffer, and the gate's cluster
buffer adds 38 ps for ten registers. The sign-off of enc-21 read 23.6 ps,
within 2 ps of this estimate. At 44 ps the mended partition would be near
the specification's 46.85 ps and far over release 1.4's goal of 21.44 ps,
so the clock stage must bring these registers closer to the mean before
the closing run.

A trial (enc-23u) then fed each of the bus gate's six copies from the
input of the buffer that drove it after the tree was built, one level
nearer the root, and ran the clock stage and global routing again on
enc-23t's placement. Setup was 0.0 ps and hold +6.0 ps at global routing,
but the port registers then spread from 24.9 ps before to 28.8 ps after
their mean, which fell to 261.2 ps: one level is too coarse, because the
copies' buffers differ in delay, and ``pix_ready`` became the latest. The
change was not taken into the flow. A fix must choose, for each gate of
port registers, the tree net whose arrival brings its registers to the
mean, and delay the early pixel input gate as well.
