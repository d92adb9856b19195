Partition to GDS at the frozen outline
=======================================

These runs took ``fbc_enc`` from the outline sized for 54% through the
clock tree, global and detailed routing to the final database and GDS.
Runs enc-5 to enc-7 were made with ``make fbc_enc-route`` and the later
stages, on four threads up to global routing and eight for detailed
routing.

Outline
-------

Run enc-5 placed the netlist of the earlier RTL (56,445 cells) in the new
outline of 163.512 x 141.21 um. It placed with setup met (+0.3 ps) and
11,450 um2 of cells and banks, 49.4% of the core by the floorplan check,
with the lanes at 43.3%, 53.1%, 54.2% and 46.9%. The utilization rows of
``signoff/pending`` were removed. After its clock tree it held 12,167
um2 (53%), setup +0.5 ps and hold +3.1 ps.

Global routing with ideal clocks
--------------------------------

The first global routing of enc-5 read the constraints as the placement
stages do, with ideal clocks, so the port budgets left out the tree's
insertion while the registers saw it::

    final |  2 | 1770 | 200 | 3 | 10 | +0.2% | -290.083 | -55616.2 | ... | 230 | cd_valid
    [INFO RSZ-0046] Found 12621 endpoints with hold violations.
    0 | 0 | 0 | 0 | +0.0% | -323.616 | -1099648.000 | ...cost[1][1]$_DFF_P_/SE

The run was stopped. Every stage after the clock tree now sets
``clock_tree_built`` before it reads the constraints, and reads them again
once its parasitics are estimated or extracted, as the clock stage does.

Pins on the supply straps
-------------------------

A sign-off routing check of the earlier clock tree database found 32
shorts between the partition's M6 ``pix_*`` pins on the west edge and the
VDD_ENC and VSS straps, which reach the outline. Edge pins now use M4 on
the west and east edges and M5 on the north and south edges.

RTL freeze and the clock pin buffer
-----------------------------------

Run enc-6 is the frozen RTL: the synchronous resets that the isolation
check asked for (the encoder channel's cost accumulators and the decoder
channel's sample line) took the partition to 57,232 cells. A BUFx6f SLVT
buffer beside the clock pin now drives the tree's root, which took the
partition's insertion from 324 / 360 / 424 ps (min / mean / max, enc-5) to
251 / 286 / 333 ps. Global routing reached setup -0.4 ps and hold +6.0 ps
with no overflow.

Detailed routing stopped six minutes in::

    [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[3\].u_lane.u_bank0.macro_rdata\[0\]
      in worker of routeBox ( 15960 0 ) ( 19950 3990 ).

Every failing net ended at a staging bank of lanes 0, 2 or 3. The banks'
pins are 24 nm squares on M4 at their edge, and only the bank of lane 1,
at y = 84.24 um, had its corner on a multiple of the M4 track pitch
(0.048 um). Every macro corner now lies on a multiple of 0.048 um in both
directions (banks at y = 118.80, 84.24, 36.72 and 2.16 um, bank 1 at
x = 26.784 um).

Results
-------

=======  ===================  ========  ========  ========  =========  ==========  ========
run      stage                setup     TNS       hold      overflow   DRC         area
                              (ps)      (ps)      (ps)                 markers     (um2)
=======  ===================  ========  ========  ========  =========  ==========  ========
enc-5    placed               +0.3      0         -3.9      --         --          11,450
enc-5    clock tree           +0.5      0         +3.1      --         --          12,167
enc-5    global route         --        --        --        --         --          stopped: ideal clocks in the constraints
enc-6    placed               +2.0      0         -4.4      --         --          11,449
enc-6    clock tree           -2.7      -2.7      +5.2      --         --          12,236
enc-6    global route         -0.4      -1.1      +6.0      0          --          12,252
enc-6    detailed route       --        --        --        --         --          stopped: DRT-0255 at off-track bank pins
enc-7    placed               +2.2      0         -3.4      --         --          11,531
enc-7    clock tree           -2.1      -3.3      +3.6      --         --          12,235
enc-7    global route         -1.2      -1.3      +5.7      0          --          12,263
enc-7    detailed route       -18.5     --        -1.2      --         5           12,263
enc-7    ECO                  --        --        --        --         --          stopped: RSZ-0074 in setup repair
enc-8    placed               +5.8      0         -3.5      --         --          11,522
enc-8    clock tree           -2.5      -2.5      +4.5      --         --          12,232
enc-8    global route         -14.4     -17.9     +5.6      0          --          12,265
enc-8    detailed route       -37.9     --        -1.4      --         0           12,265
enc-8    ECO (Vt swaps)       +1.8      0         +0.4      --         0           12,265
=======  ===================  ========  ========  ========  =========  ==========  ========

The detailed-route figures of enc-7 are those that the ECO stage read from
the routed database's SPEF, at SS for setup and FF for hold.

Detailed routing of enc-7
-------------------------

Run enc-7's clock tree reached 258 / 288 / 362 ps of insertion at its
registers and banks, with the pin buffer. Detailed routing took 2 h 30 min
on eight threads, the first 27 minutes for the initial route, which left
23,533 violations, mostly on M2 (6,690 end-of-line keep-outs, 4,059
rechecks, 1,893 shorts). It converged to five and stopped there::

    [INFO DRT-0199]   Number of violations = 5.
    Viol/Layer          M4
    Metal Spacing        1
    Short                4

    violation type: Short
        srcs: inst:g_lane\[2\].u_lane.u_bank0.u_macro net:pix_tile[1]
        bbox = (0.0840, 55.4400) - (0.1310, 55.4640) on Layer M4

All five lie at the west edge, where the ``pix_*`` pins (55 to 86 um) met
the obstructions of the banks of lanes 1 and 2, which sit at x = 0. The
west pins now lie from 59.5 to 83 um, between those banks, and the top's
west pins beside them. That fix is committed but has not been routed.

The routing stage stops on markers, so the five-marker database was taken
on by hand as ``5_2_route.odb`` for a first pass. The ECO stage then read
setup -18.5 ps (29 endpoints, ``cd_data[121]`` first) and hold -1.2 ps from
its SPEF, inserted 46 hold buffers, and stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'g_lane\[3\].u_lane.g_channel\[1\].u_channel.spare_full$_SDFF_PN0_/QN'
      and net '_01684_' at grid (108585, 48735): found route to 1 pins, expected 3

The partition therefore has no final database or GDS yet, and no sign-off
run of it was made. Setup repair in the ECO needs the parasitics of the
routed nets rather than rebuilt global routes, which is still to do.

Run enc-8
---------

Run enc-8 is the frozen RTL with the west pins between the banks of lanes
1 and 2. Global routing kept half of M2 and a third of M3 free, in place of
a quarter of every layer, so that fewer wires crowd the cells' pin layer.
It routed with no overflow at setup -14.4 ps. Detailed routing then took
1 h 38 min on eight threads (2 h 30 min in enc-7) and ended with no marker
and no antenna violation, at a peak of 24.8 GB. The tree gave 243 / 296 /
359 ps of insertion at the registers and banks (min / mean / max). The
stage logs up to detailed routing were overwritten by a later make run
that only refreshed the stamps, so the figures above come from the stage
reports and from the routing log as it was read at the end of the run.

The first ECO read setup -37.9 ps (45 endpoints) and hold -1.4 ps on the
routed SPEF. Setup repair by sizing and threshold swaps (64 cells, of which
18 were made larger), hold repair and two delay cells reached +5.3 ps and
+6.1 ps, and 275 nets were rerouted. Detailed routing of them began with
2,358 violations over the whole block and stopped in its second pass::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.g_channel\[1\].u_channel.delay\[9\]\[8\]$_DFF_P_/SI
      does not have access point

The ECO now changes only threshold flavours, which share every shape, so
the routed wires stay as they are and nothing is routed again. It made 192
cells on the failing setup paths faster and three cells on the failing
hold paths slower, where each kept 30 ps of setup slack, and read setup
+1.8 ps and hold +0.4 ps on the same SPEF. An ECO that needs new cells
remains open, since the DRT-1231 stop was not cured.

ECO with added cells on enc-8
-----------------------------

The ECO stage was extended to add cells after the threshold swaps: a port
buffer on each input that meets logic directly, ``repair_design`` for slew
and capacitance on the extracted parasitics, hold repair with delay cells,
legalisation around the locked cells, and detailed routing of the touched
nets in a session of its own. On enc-8's routed database it found 38 slew
violations (9 cells resized, 28 buffers), inserted 35 hold buffers, and
buffered 230 input ports, because it took the hold delay cells that
already stood on those ports for logic (since corrected). Detailed
routing of the 561 touched nets took 25 minutes for its first pass, over
the whole block, and ended it with 2,004 violations, 1,249 after the
second, and then stopped in the third on the pin of the first attempt::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.g_channel\[1\].u_channel.delay\[9\]\[8\]$_DFF_P_/SI
      does not have access point

No cell near that flop was new or moved. The trial was stopped there, to
free its 23 GB for run enc-9.

Run enc-9
---------

Run enc-9 is a new synthesis, in which register arrays are mapped a word
at a time so that each flop keeps its RTL name (56,964 cells), with the
clock stage moving each leaf buffer to its registers and the extended ECO
stage. It was made with ``make fbc_enc-gds views`` from commit ``e931cac``,
with the ECO files of ``2040ad9``.

=======  ===================  ========  ========  ========  =========  ==========  ========
run      stage                setup     TNS       hold      overflow   DRC         area
                              (ps)      (ps)      (ps)                 markers     (um2)
=======  ===================  ========  ========  ========  =========  ==========  ========
enc-9    placed               -1.1      -4.4      -3.7      --         --          11,500
enc-9    clock tree           +0.4      0         +4.4      --         --          12,209
enc-9    global route         -4.3      -12.3     +5.2      0          --          12,260
enc-9    detailed route       -23.0     --        -0.9      --         0           12,260
enc-9    ECO (Vt swaps)       +11.5     0         +0.2      --         0           12,260
=======  ===================  ========  ========  ========  =========  ==========  ========

The tree moved 50 leaf buffers to their registers and gave 264 / 300 /
341 ps of insertion at SS from the partition's pin (359 ps at most in
enc-8). Detailed routing took 2 h 4 min on eight threads, beside the
top's, and ended with no marker at a peak of 24.6 GB.

The ECO read setup -23.0 ps and hold -0.9 ps on the routed SPEF, 45 input
pins over 0.32 ns of slew, and two bare scan inputs. Threshold swaps (143
cells faster, one slower) reached setup +11.5 ps and hold +0.2 ps. Its
additions (two port buffers, slew and hold repair, 102 new or resized
cells and 211 nets) then went to detailed routing, which stopped in its
first pass on another untouched flop pin::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.g_channel\[1\].u_channel.g_slot\[0\].slot\[17\]$_DFF_P_/SE
      does not have access point

The second try, with that flop's nets taken up, was stopped when the top's
tries had also failed on new pins each time (see ``fbc_route.rst``). The
stage now keeps to the swaps, and the slew misses and the bare scan
inputs stay open.

The word-at-a-time synthesis that enc-9 and top-11 used was taken back
afterwards. With it, the top's netlists carried unknowns to VDD outputs in
the isolation simulation, which the same RTL synthesized the earlier way
does not (see ``signoff.rst``).

Run enc-10
----------

Run enc-10 moves the repairs that enc-9's ECO could not route ahead of
detailed routing, and spreads the placement. Its changes, from commits
``4f7137f`` to ``de6ca4d``:

- synthesis maps the partition's register arrays a word at a time again
  (56,964 cells), so that its flops keep their RTL names, while the top
  keeps the earlier mapping, with which the isolation simulation passes
  (the synthesized netlists of both levels passed it, 168 s);
- placement buffers every port that meets logic directly after the chains
  are stitched (``scan_in[0]`` to ``scan_in[3]``);
- global routing repairs slew against 0.224 ns, 30% under the limit;
- the pixel inputs' hold is repaired against 25 ps less minimum input
  delay, for the flat hold misses of top-11;
- the density target is 0.55 instead of 0.65, for lane 1's utilization
  and the leaf clock net that global routing detoured around it;
- the clock stage moves branch buffers to their loads
  (``fbc_clock_trial.rst``).

=======  ===================  ========  ========  ========  =========  ==========  ========
run      stage                setup     TNS       hold      overflow   DRC         area
                              (ps)      (ps)      (ps)                 markers     (um2)
=======  ===================  ========  ========  ========  =========  ==========  ========
enc-10   placed               +0.5      0         -9.2      --         --          11,519
enc-10   clock tree           -0.9      -1.4      +5.8      --         --          12,256
enc-10   global route         -18.3     -36.9     +5.9      0          --          12,317
enc-10   detailed route       -5.2      --        +2.5      --         0           12,317
enc-10   ECO (Vt swaps)       +16.3     0         +2.5      --         0           12,317
=======  ===================  ========  ========  ========  =========  ==========  ========

The lanes were placed at 47.8, 52.2, 49.5 and 49.3% (43.9, 55.4, 53.5
and 45.5% in enc-9) and ended at 50.0, 57.5, 53.3 and 51.8% after
routing, so every stripe is now under 58%. The first clock tree on this
placement reached 437.7 ps, and its setup repair had not ended after 18
and 30 minutes in two tries (the first was ended by a stop command meant
for a trial session). The stage was run again with the branch buffer
moves, which gave 263.9 / 312.0 / 363.6 ps, and took 50 minutes, most of
it in setup repair (4 minutes in enc-9). Global routing's repair found 84 slew violations, resized 24 cells
and added 132 buffers in 72 nets. The worst setup paths after routing run
from a lane's ``ending`` register through the arbiter to ``cd_data`` and
``cd_hdr_addr``, 14 ps worse at global routing than in enc-9. Detailed
routing took 1 h 53 min on eight threads beside the top's last stages and
ended with no marker at a peak of 25.0 GB. The ECO made 34 cells faster
and read no data pin over 0.32 ns of slew.

For comparison, the same commit with the density target left at 0.65 was
taken to global routing in a second work tree and stopped there: setup
-22.3 ps and TNS -420.8 ps, against -18.3 and -36.9 ps here.

Run enc-11
----------

Run enc-11 is run enc-10's routed database with the ECO stage run again,
for the one clock pin whose slew failed sign-off. That register,
``in_tile[3]``, sits at the east edge of the partition, but the tree
builder clocked it from a leaf of the input stage's gate at the west edge,
159 um away (151.4 ps at TT, against 60 ps). The gate has a leaf 1.1 um
from the register. The ECO now moves each register far from its leaf to
the nearest leaf of the same gate's tree at under half the distance, and
routes the changed clock nets again in its own detailed routing session.
No cell is added, so the function and the scan chains stay as they are.

The first try (commit ``6c9b658``) moved every register more than 40 um
from its leaf::

    eco: in_data\[0\]$_DFF_P_ moved from clkbuf_4_3__f_in_clk (69.1 um) to clkbuf_4_11__f_in_clk (1.2 um)
    eco: in_data\[3\]$_DFF_P_ moved from clkbuf_4_3__f_in_clk (68.5 um) to clkbuf_4_11__f_in_clk (0.4 um)
    eco: in_tile\[8\]$_DFF_P_ moved from clkbuf_4_3__f_in_clk (98.5 um) to clkbuf_4_2__f_in_clk (4.3 um)
    eco: in_tile\[3\]$_DFF_P_ moved from clkbuf_4_12__f_in_clk (159.0 um) to clkbuf_4_2__f_in_clk (1.1 um)
    eco route: 0 markers
    eco route: after, setup -8.4 ps, hold -17.6 ps

Detailed routing of the four nets took 1 h 13 min on eight threads (peak
24.8 GB), because each of the router's passes covers the whole block. Its
first pass read 1,246 spacing violations on M1 and M2, the next two left
1,223, the fourth 33 and the eighth none. The routed block then missed
hold by 17.6 ps from ``in_data[3]`` and ``in_data[0]`` to the banks, and
setup by 8.4 ps from ``pix_data[3]`` to ``in_data[3]``. Both registers now
took their clock 24 ps earlier at FF (178.7 to 154.6 ps), which the ports'
budgets and the banks' 50 ps input hold do not allow. On that database the
TT clock slew read no register over 60 ps (``in_tile[3]`` went from 149.9
to 7.9 ps at FF), and the seven pins over it were the banks' clock pins,
which the sign-off run of enc-10 did not count either.

A register's wire slew grows with the square of the wire's length, so
151 ps at 159 um means 60 ps near 100 um, and ``in_tile[8]`` at 98.5 um
was under the limit in enc-10. The second try (commit ``a8b53fc``) moves
only registers more than 100 um from their leaf, which is ``in_tile[3]``
alone.

The second try re-ran the ECO stage on enc-10's routed database and moved
that register alone::

    eco: in_tile\[3\]$_DFF_P_ moved from clkbuf_4_12__f_in_clk (159.0 um) to clkbuf_4_2__f_in_clk (1.1 um)

Its detailed routing had reached its eighth pass with five violations
(1,239, 1,223, 1,223, 25, 8, 5 and 5 by pass) when the machine was
restarted, and its databases were lost with the run. It has no result.
The partition's clock stage now hangs far registers on buffers of their
own before routing (run enc-12 onward). In run enc-13 that left no
register over 100 um from its leaf (``eco: 0 clock nets changed``), and
the ECO's move stays for what a tree may still leave.

Runs enc-12 and enc-13
----------------------

Run enc-12 is main at ``b538c19``, with the clock stage that hangs far
registers on buffers of their own. It was stopped after that stage, when
the outline was resized from the routed areas of enc-10 and top-12 (the
plan's Sizes section), and its placed database served the clock trial
in ``fbc_enc_clock_trial.rst``. Run enc-13 is the same flow on the resized
outline, commit ``c72a626``, with the partition at 158.058 x 143.91 um.

=======  ===================  ========  ========  ========  ========
run      stage                setup     TNS       hold      area
                              (ps)      (ps)      (ps)      (um2)
=======  ===================  ========  ========  ========  ========
enc-12   placed               +0.5      0         -9.2      11,519
enc-12   clock tree           +0.5      0         -0.5      12,261
enc-13   placed               +3.9      0         -9.2      11,512
enc-13   clock tree           +0.6      0         +4.7      12,239
enc-13   global route         -1.3      -1.3      +5.5      12,287
enc-13   ECO                  +9.8      0         -1.6      12,287
enc-13   ECO again            +9.8      0         +2.2      12,287
=======  ===================  ========  ========  ========  ========

Global routing ended with no overflow. Detailed routing took 1 h 41 min
on eight threads (21.8 GB in use during its last passes), and its passes read 19,441, 2,444,
1,606, 45, 6, 6 and 0 violations. The ECO made 143 cells faster and
changed no clock net. Its tree reached 261.1 / 294.4 / 352.3 ps at SS
from the partition's pin (min / mean / max) with placement parasitics,
against 254.6 / 280.0 / 337.3 ps in enc-12 on the earlier outline.

The sign-off run of enc-13 failed on one hold path and on the clock slew
row of ``signoff/pending``, under which nothing failed any more::

    fail hold/func/FF: -0.001627 ns (at least 0), g_lane[3].head_data[31]$_DFF_P_/QN to g_lane[3].u_lane.u_bank0.u_macro/wd_in[31]; 1 of 24308 endpoints miss, by 0.001627 ns in all
    fail pending/slew/*: nothing fails under the pending row fbc_enc:clocks:slew/*: remove the row

The ECO had read the same -1.6 ps. The path runs from a steering
register clocked at 147.7 ps at FF to lane 3's bank, clocked at 212.1 ps,
through a hold buffer, an ``AOI21x1`` (LVT) and a ``BUFx5`` (RVT) at the
bank's pin, and every cell on it had over 360 ps of setup to spare. The
ECO's hold step takes the first cell from the path's end with setup to
spare, which was the RVT buffer, and an RVT cell has no slower flavour,
so each of its six rounds chose that buffer and changed nothing. The
step now passes over cells already at RVT and keeps 2 ps of hold
(``801681c``). On a copy of enc-13's routed database, the step without
the 2 ps made three cells slower and ended at hold 0.0 ps. The sign-off
run was stopped before its DRC, IR and gate-level checks reported, the
row left ``signoff/pending``, and enc-13's ECO stage was run again with
the ECO script of ``801681c``::

    eco: 5 cells made slower, hold 2.2 ps
    eco: 0 clock nets changed
    eco: after, setup 9.8 ps, hold 2.2 ps

That database, through fill, extraction, GDS and views, is run enc-13's
final one. Nothing else of the run changed.

Run enc-14, first try: a wide trunk that did not route
------------------------------------------------------

The closing run was started from a clean clone of commit ``c0cda46``,
whose clock stages gave every trunk net (a clock net whose loads are all
buffers) a rule of twice the width and spacing on M5 to M7. The clock
stage reached 262.4 / 292.6 / 322.5 ps at SS from the partition's pin,
as the trial on enc-13's placement had, with setup +1.2 ps and hold
+5.7 ps, and it widened 476 nets. Global routing ended at setup -0.8 ps
and hold +6.2 ps with no overflow.

Detailed routing began with 30,552 markers after its first pass, against
19,441 in enc-13, and kept 11,896 after the second. Most of them were on
M5::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       20     38      0    264      0     30      0    670      0    187      0     11
    Rect Only            0      0      0      0      0      0      0   8228      0    165      0      4
    eolKeepOut           0    771      0    147      0    244      0     30      0      2      0      4

The technology LEF gives M2 to M7 a table of legal widths
(``LEF58_WIDTHTABLE``). M5 allows 0.024, 0.12, 0.216 um and on, and M6
and M7 0.032, 0.16 um and on, so the rule's 0.048 and 0.064 um wires were
illegal wherever they ran, and the router cannot change a rule's width.
The M5 count fell only from 8,431 to 8,228 in a pass. The run was stopped
after 1 h 40 min of detailed routing, and the rule was taken out of both
clock stages (``c590365``). The closing run was started again from that
commit and redid the clock stage onward.

Run enc-14: the closing run's partition
---------------------------------------

The closing run was started again in the same clone after pulling
``c590365``, so synthesis (byte-identical netlist) and the stages from the
clock tree on were redone, and the stages before them were kept by their
content stamps. Later commits were pulled into the clone while detailed
routing ran, none of which changed an input of the partition's stages but
the views script (which changes nothing for a level without a hardened
block), so the views were written by the commit's own script. The make
that followed, ``make signoff`` at ``84da694``, redid no partition stage.

=============================  ===============  ===============
figure                         enc-13           enc-14
=============================  ===============  ===============
clock stage insertion (ps)     261.1 / 294.4    262.4 / 292.6
  min / mean / max             / 352.3          / 322.5
clock stage setup / hold (ps)  +0.6 / +4.7      +1.2 / +5.7
global route setup / hold      -1.3 / +5.5      -0.3 / +6.1
detailed route markers         19,441 -> 0      19,418 -> 0
  (first pass, last)
ECO before (ps)                -14.9 / -4.5     -20.1 / -11.7
ECO cells (setup, hold, slew)  143, 5, 0        347, 20, 1
final setup / hold (ps)        +9.8 / +2.2      +15.9 / +2.1
utilization                    53.8%            54.0%
=============================  ===============  ===============

Detailed routing took 1 h 36 min on eight threads, with 2,503, 1,875, 18
and 3 markers after the later passes. The ECO's classes come from its new
change list (``5_3_eco_changes.txt``). It left six input pins over
0.32 ns, all on one net: the partition's ``scan_en`` input buffer
(``input214``, a ``BUFx16f``) drives 20 repair buffers spread across the
block, and the far ones see 0.37 to 0.42 ns. A faster flavour of the
driver does not exist, and the ECO adds no cells. The same structure
passed in enc-13 at 0.277 ns, so the repair-built distribution is what
varies from run to run. The scan enable tree that the top's clock stage
builds is the fix for the partition too, called after ``split_clock_gate``
(``scan_enable_tree.rst``); it was not in this run's partition clock stage.

Run enc-15: the previous closing run's partition
------------------------------------------------

Run enc-15 is the partition of ``make signoff RUN=enc-15+top-18
SIGNOFF_ARGS=--record``, started in a fresh clone of commit ``16840d9``
with ``build/`` empty and not touched until it ended. Its clock stage
splits every clock gate wider than 60 um into a gate for each cluster of
its registers and builds the scan enable tree by location
(``fbc_enc_clock_trial.rst``, ``scan_enable_tree.rst``). The stages up to
placement have the same inputs as enc-14's and gave the same figures.

=============================  ===============  ===============
figure                         enc-14           enc-15
=============================  ===============  ===============
clock stage insertion (ps)     262.4 / 292.6    272.3 / 295.2
  min / mean / max             / 322.5          / 317.6
clock stage setup / hold (ps)  +1.2 / +5.7      +0.1 / +5.8
global route setup / hold      -0.3 / +6.1      -0.5 / +6.0
detailed route markers         19,418 -> 0      19,847 -> 0
  (first pass, last)
ECO before (ps)                -20.1 / -11.7    -8.4 / -2.7
ECO cells (setup, hold, slew)  347, 20, 1       29, 10, 0
final setup / hold (ps)        +15.9 / +2.1     +2.3 / +2.0
extracted insertion from the   230.6 / 266.4    244.0 / 268.0
  pin, min / mean / max (ps)   / 335.7          / 294.8
worst data-pin slew (ns)       0.4247 (FF)      0.2772 (FF)
=============================  ===============  ===============

Detailed routing took 1 h 37 min on eight threads, with 2,538, 1,550, 51,
6, 6 and 0 markers after the later passes. The extracted insertion is the
partition alone, timed in OpenROAD on its final database and extraction
with the flow constraints (the ``BUFx2`` at the pin, SS). It fell by 40.9
ps at the maximum, far more than the clock stage's estimate (4.9 ps),
because enc-14's latest sinks hung on unrepeated wires of 60 to 80 um
whose extracted delay the placement estimate under-reads. The latest sink
is now lane 2's ``bank_rdata[112]``. The worst data-pin slew, at
``place2733/A``, is no longer on the scan enable net.

Setup is thinner than in enc-14: the ECO began 8.4 ps short and stopped
at +2.3 ps, and the partition's sign-off reads +3.7 ps at
``cd_strb[8]``'s output budget and +10.3 ps inside (runs/signoff.rst).
The routed layout is ``fbc_enc_route.png``.

Run enc-16: the closing run's partition
---------------------------------------

Run enc-16 is the partition of ``make signoff RUN=enc-16+top-19
SIGNOFF_ARGS=--record``, started in a fresh clone of commit ``dcfbce2``
with ``build/`` empty and not touched until it ended. Against enc-15 its
clock stage builds the tree without the builder's dummy loads, and its
flow constraints repair the compressed-data outputs against 15 ps of
setup margin (``fbc_enc_clock_trial.rst``). The margin changed the
timing-driven placement, so the stages from placement on differ from
enc-15's.

=============================  ===============  ===============
figure                         enc-15           enc-16
=============================  ===============  ===============
gates split / copies           60 / 74          61 / 72
clock stage insertion (ps)     272.3 / 295.2    280.5 / 303.3
  min / mean / max             / 317.6          / 334.2
clock stage setup / hold (ps)  +0.1 / +5.8      +0.6 / +5.6
global route setup / hold      -0.5 / +6.0      -9.2 / +6.0
detailed route markers         19,847 -> 0      20,066 -> 0
  (first pass, last)
ECO before (ps)                -8.4 / -2.7      -21.1 / -2.0
ECO cells (setup, hold, slew)  29, 10, 0        83, 16, 0
final setup / hold (ps)        +2.3 / +2.0      +2.5 / +2.2
sign-off setup / hold (ps)     +3.7 / +2.0      +8.1 / +2.2
extracted insertion from the   244.0 / 268.0    251.6 / 279.0
  pin, min / mean / max (ps)   / 294.8          / 313.0
worst data-pin slew (ns)       0.2772 (FF)      0.3081 (FF)
lane 1 utilization             58.1%            57.4%
=============================  ===============  ===============

Detailed routing took 1 h 46 min on eight threads, with 2,549, 1,572, 101
and 0 markers after the later passes. Lane 1 is back inside its band, by
0.6 points. The extracted insertion is read as for enc-15.

The clock tree came out slower than on enc-15's placement, where the same
stage had given 268.2 / 293.3 / 316.3 ps. The difference is at the top of
the tree: the builder put four delay buffers (``delaybuf_41`` to ``44``)
between the pin buffer and the register tree's root, where it had put
three, so the ungated registers start about 16 ps later. The removal of
delay buffers keeps each one whose removal would take a register earlier
than the earliest in the block, and the gated subtrees set that floor at
280.3 ps here (268.2 ps before). The ungated register tree then holds the
latest sinks and the launch side of the worst setup path: at global
routing, ``g_lane[0].u_lane.ending`` is clocked at 317.0 ps on that tree
and ``cd_data[74]`` at 258.9 ps behind the bus gate, 58 ps of skew
against the path. The ECO made 83 cells faster to close it.

The worst data-pin slew is ``place2938/A`` at FF, 12 ps under the limit.
The routed layout is ``fbc_enc_route.png``.

Run enc-17: the closing run's partition
---------------------------------------

Run enc-17 is the partition of ``make signoff RUN=enc-17+top-20
SIGNOFF_ARGS=--record``, started in a fresh clone of commit ``7b1dc25``
with ``build/`` empty and not touched until it ended. Its stages up to
placement are enc-16's. Its clock stage cuts clock gates to 80 registers
and lets each gate drive its branch buffers without the builder's root
buffer (``fbc_enc_clock_trial.rst``), and it reproduced the trial's
figures exactly.

=============================  ===============  ===============
figure                         enc-16           enc-17
=============================  ===============  ===============
gates split / copies           61 / 72          67 / 95
clock stage insertion (ps)     280.5 / 303.3    256.6 / 281.7
  min / mean / max             / 334.2          / 306.3
clock stage setup / hold (ps)  +0.6 / +5.6      +0.5 / +2.6
global route setup / hold      -9.2 / +6.0      +0.6 / -4.8
detailed route markers         20,066 -> 0      19,274 -> 0
  (first pass, last)
ECO before (ps)                -21.1 / -2.0     -19.9 / -3.3
ECO swaps (setup, hold, slew)  83, 16, 0        95, 26, 0
final setup / hold (ps)        +2.5 / +2.2      +0.5 / +2.1
sign-off setup / hold (ps)     +8.1 / +2.2      +11.1 / +2.1
extracted insertion from the   251.6 / 279.0    225.9 / 257.0
  pin, min / mean / max (ps)   / 313.0          / 305.9
sign-off clock skew (ps)       56.0             72.6
sign-off port skew SS (ps)     24.8             43.8
worst data-pin slew (ns)       0.3081 (FF)      0.2956 (FF)
=============================  ===============  ===============

Detailed routing took 1 h 29 min on eight threads, with 2,523, 1,510, 33,
1, 1 and 0 markers after the later passes. The ECO's swaps ended on 91
cells of the setup class and 22 of the hold class.

The bulk of the tree moved 22 ps earlier (mean 257.0 ps), but the latest
registers moved only 7.1 ps. They are now the compressed-data output
registers (``cd_data``, ``cd_strb``), behind the bus gate's copy
``u_arbiter.u_bus_gate.u_icg_c1`` at the east edge. Their leaf buffer
``clkbuf_leaf_30_clk`` is the farthest of 14 leaves on one BUFx12f net of
33 fF that spans 60 um in y, and it reached them 75.9 ps after that
buffer at SS::

     14   33.25   26.89   26.72 1053.89 ^ clkbuf_3_7_0_clk/Y (BUFx12f_ASAP7_75t_SL)
      4    7.77   25.14   75.90 1129.79 ^ clkbuf_leaf_30_clk/Y (BUFx8_ASAP7_75t_SL)
      8   19.34   48.90   34.91 1164.70 ^ u_arbiter.u_bus_gate.u_icg_c1/GCLK (ICGx5_ASAP7_75t_SL)
      9    5.40   13.60   28.63 1193.33 ^ clkbuf_3_5__f_u_arbiter.bus_clk_c1/Y (BUFx16f_ASAP7_75t_SL)

The gate copies give the builder more sinks, and it served them with
wider leaf nets at that level. The same registers are the latest port
registers, so the partition's port skew rose to 43.8 ps against its limit
of 46.85 ps, and at global routing their hold paths from the channel
slots, which meet the setup-critical path from ``ending`` at one gate,
were left 4.8 ps short until the ECO closed them. A smaller fanout on
the gated levels of the tree was not tried. The routed layout is
``fbc_enc_route.png``.

Run enc-18: the closing run's partition
---------------------------------------

Run enc-18 is the partition of ``make signoff RUN=enc-18+top-21
SIGNOFF_ARGS=--record``, started in a fresh clone of commit ``4f80c24``
with ``build/`` empty and not touched until it ended. Its stages up to
placement are enc-17's. Its clock stage then cuts each leaf-level net
wider than 50 um and gives each cluster a copy of the net's driver
(``fbc_enc_clock_trial.rst``, Wide leaf-level nets), and it reproduced
trial 2 of that record exactly.

=============================  ===============  ===============
figure                         enc-17           enc-18
=============================  ===============  ===============
leaf-level nets split /        0 / 0            10 / 14
  driver copies
clock stage insertion (ps)     256.6 / 281.7    252.3 / 285.7
  min / mean / max             / 306.3          / 309.7
clock stage setup / hold (ps)  +0.5 / +2.6      +0.8 / +5.3
global route setup / hold      +0.6 / -4.8      +0.1 / +6.0
detailed route markers         19,274 -> 0      19,034 -> 0
  (first pass, last)
ECO before (ps)                -19.9 / -3.3     -15.3 / -0.8
ECO changes (setup, hold)      91, 22           124, 5
final setup / hold (ps)        +0.5 / +2.1      +0.6 / +2.0
sign-off setup / hold (ps)     +11.1 / +2.1     +9.1 / +2.0
extracted insertion from the   225.9 / 257.0    226.5 / 259.3
  pin, min / mean / max (ps)   / 305.9          / 285.7
worst clock net wire (ps)      46.1             26.9
  and its net                  3_7_0            1_1_0
sign-off clock skew (ps)       72.6             55.1
sign-off port skew SS (ps)     43.8             21.4
worst data-pin slew (ns)       0.2956 (FF)      0.2686 (FF)
=============================  ===============  ===============

Detailed routing took 1 h 56 min on eight threads, with 2,569, 1,413, 66,
3, 2, 2 and 0 markers after the later passes. The extracted insertion
figures were read on the routed database with its SPEF at SS, from the
partition's own ``clk`` pin, and the same script gives enc-17's figures
as recorded above.

The partition's latest register moved 20.2 ps earlier, to 285.7 ps, and
the south-east registers behind ``clknet_3_7_0_clk`` are no longer the
latest: that net now has ten loads and its copy ``clknet_3_7_0_clk_s1``
four, and their registers end at 280.1 and 269.7 ps. The latest group is
now lane 2's ``raw_low`` gate behind ``delaybuf_15_clk`` (50 registers,
279.7 to 285.7 ps), followed within 5 ps by the ungated tree and lane 3's
``delay`` gate. The widest clock net is now ``clknet_1_1_0_clk``, which
feeds ten branch buffers (the builder's four and six copies) over 153 um
of half perimeter with 26.9 ps of wire. The port skew halved because the
compressed-data registers now arrive with the rest. The routed layout is
``fbc_enc_route.png``.

Run enc-19: the partition of closing run enc-19/top-22
------------------------------------------------------

Run enc-19 is the partition of ``make signoff RUN=enc-19+top-22
SIGNOFF_ARGS=--record``, started in a fresh clone of commit ``fac9069``
with ``build/`` empty and not touched until it ended. Commit ``fac9069``
changes only the top's clock stage, so every input of the partition's
stages was enc-18's. Each stage's input hash matched enc-18's, and the
final DEF and netlist are byte for byte enc-18's, so every figure of
enc-18's table above holds for enc-19 as well. Detailed routing took
1 h 39 min on eight threads, with the same markers after each pass
(19,034 at the first, 0 at the eighth), and the ECO made the same 124 setup
and 5 hold swaps. The routed layout is ``fbc_enc_route.png``.

Run enc-20: the partition with SRAM gates and sized leaves
----------------------------------------------------------

Run enc-20 is the partition of ``make signoff RUN=enc-20+top-23
SIGNOFF_ARGS=--record``, started in a fresh clone of commit ``a122197``
with ``build/`` empty and not touched until it ended. Its RTL clocks each
staging bank through a clock gate of its own, and its clock stage sizes
each leaf buffer for 30 ps of slew at SS on the placement's wire estimate
(Clock and SRAM power). Every stage up to global routing repeated the
trial enc-20t exactly.

=============================  ===============  ===============
figure                         enc-19           enc-20
=============================  ===============  ===============
clock stage insertion (ps)     252.3 / 285.7    249.8 / 278.9
  min / mean / max             / 309.7          / 315.9
clock stage setup / hold (ps)  +0.8 / +5.3      +2.0 / +5.9
global route setup / hold      +0.1 / +6.0      +0.1 / +6.0
detailed route markers         19,034 -> 0      19,485 -> 0
  (first pass, last)           in 8 passes      in 10 passes
ECO before (ps)                -15.3 / -0.8     -15.0 / -4.8
ECO changes (setup, hold)      124, 5           75, 35
final setup / hold (ps)        +0.6 / +2.0      +0.1 / +2.0
sign-off setup / hold (ps)     +9.1 / +2.0      +16.3 / +2.0
sign-off clock skew (ps)       55.1             83.2
sign-off port skew SS (ps)     21.4             23.8
sign-off clock-pin slew TT     25.8             81.8 (18 pins
  (ps, limit 60)                                over 60)
``power_mw``                   56.56            37.41
``clock_power_mw``             10.61            5.31
``macro_power_mw``             33.37            19.60
area (um2)                     12,142           11,827
=============================  ===============  ===============

The sign-off run failed ``clocks`` and ``goals``::

    FAIL  clocks       8 of 10 items passed, 524 s
            fail slew/func/TT: 81.751 ps (at most 60), g_lane[1].u_lane.g_channel[2].u_channel.g_slot[1].slot[22]$_DFF_P_/CLK; 18 of 11769 pins over
    goals | port_skew_ns: 0.023838 (at most 0.02144)

Detailed routing took 1 h 57 min on eight threads, with 3,364, 2,135,
148, 14, 10, 2, 2, 6 and 0 markers after the later passes. The 18 pins
over 60 ps sit on five leaf nets of the encoder channels' slot gates. The
worst, ``clknet_1_0__leaf_..._g_slot[1].slot_clk_c1``, drives eight
registers within 23 x 14 um from a BUFx6f at their middle. The placement
estimate gave it 13.9 fF and 29.8 ps at its worst sink at SS, and the
global route 14 fF. Detailed routing took it 105 um long on M2 to M5, at
24.1 fF, and its farthest register saw 81.8 ps at TT. In enc-19 the same
net was 42.5 um long, at 11.1 fF behind a BUFx16f, with 13.5 ps. The
partition's leaf nets are 11% longer in all (32,631 um against 29,283
um) with about the same median (14.5 um against 14.8 um), and their
longest tenth is longer (48.9 um against 38.6 um at the 90th
percentile).

A larger leaf cell does not cure such a net. The leaf cells of enc-20's
routed database were sized again on their placement estimates by four
rules, then timed at TT on its extracted wires:

=================================  ==========================  ============
rule at the clock stage (SS)       worst routed clock-pin      pins over
                                   slew at TT (ps)             60 / 50 ps
=================================  ==========================  ============
driver pin 30 ps (the flow's)      81.8                        21 / 35
worst sink 30 ps                   81.8                        18 / 33
worst sink 25 ps                   76.4                        10 / 30
driver pin 20 ps                   74.8                        6 / 30
=================================  ==========================  ============

At 20 ps the rule already puts 217 BUFx10, 137 BUFx12f and 21 BUFx16f
among the leaves, and the detoured nets still miss, because their own
wires' resistance sets the slew at their far end. A BUFx16f on each of
the 11 nets with a pin over 50 ps leaves the worst at 73.4 ps.

The detour starts in global routing. The router gives the clock layers
(M5 to M7) only to the tree's upper nets and routes leaf nets with the
signals, and the worst net's guide reaches from y = 54.7 to 86.1 um
while its registers lie between 71.8 and 85.6 um, 17 um south of them
and back on M2 and M3, which the partition's flow keeps half and a third
free. The leaf nets of the packers' slot gates lie in each lane's densest
rows, where those layers are fullest. The port skew comes
from the compressed-data registers, whose latest (``cd_strb[4]``) arrives
23.8 ps after the mean at SS, where enc-19's worst port register was
21.4 ps early.

Run enc-21: leaf clock nets cut where global routing strays
-----------------------------------------------------------

Trial enc-21t judged enc-20's clock-pin slew inside the global routing
session itself, on enc-20's clock stage rebuilt from ``bf3abb7`` (every
stage up to the clock tree repeated enc-20's figures: setup +2.0 ps, hold
+5.9 ps, 11,785 um2). The session loaded TT beside SS and FF, estimated
the parasitics from the global routes and then measured each leaf clock
net's guides against the box of its pins. The first global route already
gives the sign-off failure, on the same nets::

    leaf routes: 23 nets reach more than 5 um beyond their pins
    leaf routes:    16.7 um out, route  103.7 um, box  36.5 um,  9 pins  clknet_1_0__leaf_g_lane\[1\]...g_slot\[1\].slot_clk_c1
    clock pins: 11777 at tt, 16 over 60 ps, 34 over 50 ps
    clock pins:     77.9 ps  g_lane[1].u_lane.g_channel[2].u_channel.g_slot[1].slot[22]$_DFF_P_/CLK

The 23 nets that stray more than 5 um (one routing cell of 0.57 um
aside) are leaf nets of the channels' slot gates and one of lane 3's
``raw_high`` gate, with 7 to 10 pins each. The next net strays 4.9 um.
The final congestion report of that route shows no overflow on any layer,
and M5 to M7 are 18%, 15% and 6% used, against 59% on M2 and 45% on M3,
so the detours are local to the packers' rows and the upper layers have
room. The global router's ``-critical_nets_percentage 10`` left the same
23 nets in place, with the same 103.7 um on the worst.

Sizing cannot repair a net whose wire is three times its box (run
enc-20), so the fix changes the net instead. After the first global
route, ``flow/lib/global_route.tcl`` cuts each leaf net that strays more
than 5 um into clusters within 15 um (half perimeter), with the clock
stage's own clustering, and gives each cluster a copy of the net's buffer
at its middle, fed from the buffer's input. The distance is then spanned
by the net above, which routes on the clock layers. The cut nets are
routed again incrementally before any repair, so repair sees the new
tree. The same cut runs once more after the repairs, for any leaf net
that their reroutes took out, and the stage stops with an error if one
still strays. The stage reports the worst clock-pin slew at each corner
it loads.

On the same database the cut adds 61 copies to the 23 nets and leaves no
leaf net more than 5 um out. The worst is now 4.9 um, on a net that was
not cut::

    leaf routes: 23 leaf nets strayed, 61 driver copies added
    leaf routes: 0 nets reach more than 5 um beyond their pins
    clock pins: 11777 at tt, 0 over 60 ps, 0 over 50 ps
    clock pins:     48.8 ps  g_lane[2].u_lane.raw_high[22]$_DFF_P_/CLK

Run enc-21 is ``make build/fbc_enc/6_final.odb`` at ``786c941`` on
enc-21t's clock stage. Its global routing stage (SS and FF, as the flow
runs it) ended with::

    leaf routes: 23 leaf nets strayed, 61 driver copies added
    leaf routes: 0 leaf nets strayed, 0 driver copies added
    clock pins: worst slew at ss 54.1 ps, g_lane[2].u_lane.raw_high[22]$_DFF_P_/CLK
    clock pins: worst slew at ff 46.8 ps, g_lane[2].u_lane.raw_high[22]$_DFF_P_/CLK
    leaf routes: no leaf clock net strays more than 5 um

=================================  ===============  ===============
figure                             enc-20 flow      enc-21
                                   (enc-21t)
=================================  ===============  ===============
leaf nets over 5 um out, global    23               0
worst such net, guide / box (um)   103.7 / 36.5     cut in 4
leaf nets, guide length (um)       1,419, 28,012    1,480, 26,793
worst clock-pin slew, global       77.9 (16 / 34)   48.8 (0 / 0)
  route, TT (ps, pins over 60/50)
worst clock-pin slew, global       85.2             54.1
  route, SS (ps)
global route setup / hold (ps)     +0.1 / +6.0      +0.1 / +5.6
area after global route (um2)      11,827           11,834
=================================  ===============  ===============

The TT figures of both columns come from the trial's sessions after the
first route (the cut one after its incremental route), the SS figure of
enc-20's flow from a session of the flow's two corners stopped at the same
point, and enc-21's SS figure from the end of its stage.

Placed right after the first route, in a copy of the stage that leaves
out the cut, the stage's stop check failed as it should::

    clock pins: worst slew at ss 85.2 ps, g_lane[1].u_lane.g_channel[2].u_channel.g_slot[1].slot[22]$_DFF_P_/CLK
    Error: global_route.tcl, 132 global route: 23 leaf clock nets stray more than 5 um from their sinks

An incremental route after the cut left 8 routing cell edges over
capacity by one or two tracks (``5_1_grt_congestion.rpt``), at x = 131 to
145 um and y = 76 to 92 um, and two of the new leaf nets cross them.
Enc-20's flow wrote no such report. Global routing passed with them, and
detailed routing has to clear them.

Detailed routing took 1 h 51 min on eight threads (peak 24.6 GB), with
20,122, 3,324, 2,299, 113, 3, 1, 1 and 0 markers in 8 passes (enc-20:
19,485 at the first and 0 after 10). The ECO started at setup -11.1 ps and
hold -4.8 ps, made 69 setup and 29 hold swaps and changed no clock net,
and the final stage holds setup +0.2 ps and hold +2.0 ps at 11,834 um2.

The GDS and the views were then made from this database with ``make
build/fbc_enc/6_final.gds views``, and the sign-off's timing checks were
run on it alone (``signoff run signoff/fbc_enc.toml --only
clocks,electrical,slack``), which extract the routed wires::

    PASS  electrical   13 of 13 items passed, 191 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  clocks       10 of 10 items passed, 444 s
    figures: period_ns=0.937 setup_slack_ns=0.013764 hold_slack_ns=0.002017

=============================  ===============  ===============
sign-off figure                enc-20           enc-21
=============================  ===============  ===============
clock-pin slew at TT (ps,      81.8 (18 pins    48.9
  limit 60)                    over 60)
setup / hold (ps)              +16.3 / +2.0     +13.8 / +2.0
clock skew (ps)                83.2             99.8
port skew SS (ps)              23.8             23.6
=============================  ===============  ===============

The cut cures the slew on extracted wires. The port skew goal of release
1.4 (21.44 ps) is still missed, and the other checks were not run on this
database. A first attempt to measure the routed leaf nets at TT in a
session of its own read implausible figures (every leaf net under 1 um of
wire, and 28.8 ps at worst), and it was dropped.
