Scan enable tree on the placed databases
========================================

Run top-16's sign-off failed one item: 21 scan enable pins of
``u_axi.g_lane[1]`` reached 0.3257 ns of slew at SS against the limit of
0.32 ns. Slew repair before routing had built the net's distribution, and
one ``BUFx5`` branch of 65 loads was left whole. A flow-wide
``set_max_fanout 32`` split that branch in a placement trial, but it also
bound every other net of the top.

``flow/lib/scan_enable.tcl`` now builds the scan enable distribution as a
tree by location. It removes the repair buffers below the port, keeps the
port's input buffer as the source, and bisects the loads along the longer
side into groups of at most 20 within 30 um, the span growing by 30 um a
level. Each group gets an LVT buffer at its centroid, sized from its pin
and wire load and upsized while its net's slew is over the aim. Repeaters
stand at most 60 um apart on the root, and a hardened block's pin
(``u_enc/scan_en``) hangs on the source net. New cells are legalized
with every other cell locked.

Both columns of each level use the same placed database, with placement
parasitics and the flow constraints, commit ``79d630f``.

==========================  ===============  ===============  ===============  ===============
figure                      enc-13 before    enc-13 after     top-16 before    top-16 after
==========================  ===============  ===============  ===============  ===============
scan enable loads           11,971           11,971           9,351            9,351
tree buffers                373              637              266              502
worst fanout                79               20               119              20
worst SE pin slew (ps)      217.1            88.6             312.4            88.0
setup WNS (ps)              +3.9             +3.9             +0.2             +6.4
hold WNS (ps)               -9.2             -9.2             -11.5            -11.5
==========================  ===============  ===============  ===============  ===============

The slews are the worst over the two loaded corners, SS and FF. The
top's 502 buffers take 55 um2, and legalization moved no cell more than
7.8 um. With the tree, no scan enable net has more than 20 loads, so the
fanout limit was taken out of the top's flow constraints. The top's placed
database still has 246 other nets over 32 loads, the worst at 211.9 ps of
slew at placement, and none of them failed in top-16's sign-off.

The top's clock stage calls the tree right after the west port buffers
are moved. The partition's clock stage does not yet call it, because the
partition of the closing run was already in detailed routing, and its
repair-built distribution (217 ps at placement) passed enc-13's sign-off.
In the partition the call must come after ``split_clock_gate``, since the
copied gate's ``SE`` pin joins the original gate's net 130 um away (200.4 ps
after the tree with the call placed before the split, 132.3 ps after it).

Tried and left out:

- Groups cut at the median with the upper-level span handled wrongly
  looped and were stopped after 19 minutes.
- Grouping above the leaves by count alone gave 187 ps behind a
  ``BUFx24``, because wire resistance dominates on long nets.
- The partition's pin hung at a leaf missed setup by 247 ps.
- A root at the tree's centroid, driven by the port buffer, saw 166 ps at
  its input, and a root beside the port gave 365 ps at its far loads.

Run top-17 was the first routed run with the tree. Its sign-off gave
0.262, 0.257 and 0.270 ns as the worst data-pin slew at SS, TT and FF in
every mode (runs/fbc_route.rst).

In the partition
----------------

Run enc-14's sign-off then failed on the partition's repair-built
distribution: the input buffer ``input214`` (``BUFx16f``) drove 20 repair
buffers across the block, and six of their inputs reached 0.4247 ns at
FF (``place4683/A`` the worst), against 0.32 ns. Enc-13 had passed with
the same structure at 0.277 ns, so the margin of that structure depended
on placement.

From ``1ad6cd2`` the partition's clock stage builds the same tree, right
after the wide clock gates are split, so that the copies' ``SE`` pins are
on it. The scratch trial of that stage on enc-14's placed database
logged (placement parasitics, SS)::

    scan enable: scan_en drives 12045 loads through 373 buffers, fanout up to 79
    scan enable:   11769 SDFHx1_ASAP7_75t_L/SE
    scan enable:   276 ICGx1_ASAP7_75t_SL/SE
    scan enable: scan_en 12045 loads, 642 buffers in 4 levels (373 before), worst fanout 20 (79 before), worst load slew 89.1 ps at g_lane[2].u_lane.g_channel[2].u_channel.cost[7][2]$_SDFFCE_PN0P_/SE, worst buffer input slew 137.1 ps at scan_enable_buffer_634/A

The routed figure comes from the closing run (runs/signoff.rst).
