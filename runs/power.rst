Clock and SRAM power
====================

Release 1.3 signed off at 56.56 mW in the partition and 90.30 mW for the
whole block, at TT in ``func`` on the bench's ``workload`` run. This record
takes that power apart, clock network first, and judges each change at
the clock stage and global routing before it goes into the flow.

Baseline
--------

The figures are the sign-off runs' own (``power_mw`` and its parts in
``report.json``) of the closing run enc-19/top-22. The census below comes
from ``scripts/clock_census.tcl``, which walks each level's final
database from its clock ports and sums each cell's power from the run's
``power/instances.tsv``. Its tree totals equal the runs' ``clock_power_mw``
(10.614 and 6.294 mW)::

    LEVEL=fbc_enc DB=build/fbc_enc/6_final.odb RUN=build/signoff/fbc_enc \
      openroad -no_init -exit scripts/clock_census.tcl

==========================  =========  ==========
figure (mW)                 fbc_enc    fbc
==========================  =========  ==========
``power_mw``                56.56      90.30
``clock_power_mw``          10.61      6.29
``sequential_power_mw``     7.92       4.00
``combinational_power_mw``  4.65       3.25
``macro_power_mw``          33.37      76.76
``leakage_power_mw``        1.23       0.71
==========================  =========  ==========

The top's macro power holds the partition's 56.56 mW and its own four
SRAMs. The SRAMs' power is the specification's fixed figure per macro
(12.0 mW in the partition, 8.2 mW at the top) plus their Liberty views'
internal power, which is charged on every edge of the clock pin, enabled
or not (21.4 and 12.0 mW). The views are typical only, so the SRAM
figures are estimates.

Clock tree cells by master, with their power in the workload:

=========  ==========================  =====  ========  ========
level      master                      cells  area      power
                                              (um2)     (mW)
=========  ==========================  =====  ========  ========
fbc_enc    BUFx16f_ASAP7_75t_SL        1,217  390.4     6.429
fbc_enc    BUFx8_ASAP7_75t_SL          307    53.7      2.531
fbc_enc    BUFx12f_ASAP7_75t_SL        59     15.5      0.712
fbc_enc    BUFx6f_ASAP7_75t_SL         1      0.1       0.012
fbc_enc    ICGx2/x3/x5_ASAP7_75t_SL    297    86.6      0.930
fbc_enc    all                         1,881  546.3     10.614
fbc        BUFx16f_ASAP7_75t_SL        1,117  358.3     2.835
fbc        BUFx8_ASAP7_75t_SL          219    38.4      2.187
fbc        BUFx12f_ASAP7_75t_SL        238    62.5      0.470
fbc        BUFx6f_ASAP7_75t_SL         1      0.1       0.015
fbc        ICGx1_ASAP7_75t_SL          194    50.9      0.204
fbc        dummy loads (BUF, INV)      835    92.0      0.582
fbc        all                         2,604  602.1     6.294
=========  ==========================  =====  ========  ========

The tree builder left 835 dummy loads at the top (BUFx4, BUFx8 and
inverters), and none in the partition, whose clock stage already leaves
them out. Hold repair
placed 937 ``HB4xp67`` cells in the partition (95.6 um2, 0.065 mW) and 592
at the top (60.4 um2, 0.060 mW).

Most of the partition's tree power is in its leaf buffers. The builder
used its root buffer, a BUFx16f, for the leaves below the gates: 1,188 of
them hang directly from the 297 gates and clock 8.6 registers (7.4 fF)
each on average, a load that a BUFx3 drives within 30 ps at SS. A
BUFx16f also loads its gate with 2.5 fF, against 0.7 fF for a BUFx3.

Gates by the share of clock edges that they pass in the workload:

==============  ===================  ===================
edges passed    fbc_enc gates        fbc gates
                (registers)          (registers)
==============  ===================  ===================
under 5%        151 (3,880)          130 (4,632)
5 to 25%        8 (544)              32 (1,791)
25 to 50%       6 (213)              1 (181)
50 to 75%       127 (5,440)          0
over 75%        5 (144)              31 (1,105)
==============  ===================  ===================

Gating already covers 10,221 of the partition's 11,777 registers and
7,709 of the top's 8,970. The 1,556 and 1,262 ungated registers are the
ports' and the pipelines' that load every cycle.

The SRAMs' clock pins toggle every cycle. Their enables are high in far
fewer:

=================================  ==========  =================
SRAM                               count       ``ce`` high
=================================  ==========  =================
staging banks ``fakeram7_128x64``  8           28.4% of the time
fetch buffers ``fakeram_256x64``   2           31.3% and 32.5%
header cache data                  1           3.1%
header cache tags                  1           10.0%
=================================  ==========  =================

Estimates at the clock stage
----------------------------

Changes were judged on the clock stage's database, with wires estimated
from placement, before they went into the flow. The power there is an
estimate at TT: each pin takes its activity from run enc-19's workload by
name, and each tree cell the activity of the gate above it (a bank's new
gate takes its macro's ``ce``). On enc-19's own clock stage this gives
11.38 mW of clock power, and 11.15 mW on its final database with
extracted parasitics, against the run's 10.61 mW, so it reads about 5%
high.

Sizing rule
~~~~~~~~~~~

The tree cells of enc-19's clock stage were sized to the smallest SLVT
cell that keeps their output slew at SS within a target, leaves first:

================================  =======================  =============
cells sized, slew target          insertion min / mean /   clock power
                                  max (ps)                 (mW)
================================  =======================  =============
none (enc-19 as built)            252.3 / 285.7 / 309.7    11.38
every level, 30 ps                243.6 / 285.7 / 356.5    5.55
leaf cells only, 40 ps            247.4 / 284.4 / 316.4    5.74
leaf cells only, 30 ps            243.3 / 277.9 / 310.8    6.13
================================  =======================  =============

Every level sized took the latest register 47 ps later, through chains
of small buffers in the trunk. The leaves alone keep the insertion and
take 46% of the clock power off, so the flow sizes the last cell before
each set of sinks for 30 ps. Sequential power stayed at 8.16 to 8.18 mW
in every row, so the slower clock edges at the registers cost nothing
there.

The first version of the sizing read each trial cell's output slew right
after the swap. A swap drops the estimated wires of the net at the cell's
input, which is the output net of the level above, so a cell judged after
its loads had been swapped saw its pin loads only. It chose a BUFx2 for
the partition's clock pin buffer, which then drove 24.5 fF at 68.6 ps of
slew at FF, and on the partition's new placement the tree reached its
registers at 387.3 / 466.6 / 563.6 ps. That run was stopped after its clock
stage. The flow now estimates the wires again before each level.

Partition and top, clock stage and global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the SRAM gates in the RTL and the clock stage as above, both levels
were built again from synthesis to global routing (the top on the
partition's clock-stage views). The run kept enc-19's and top-22's
floorplans and scripts otherwise:

=============================  ===================  ===================
figure                         enc-19               new
=============================  ===================  ===================
partition, clock stage
insertion (ps)                 252.3 / 285.7 /      249.8 / 278.9 /
                               309.7                315.9
banks (ps)                     280 to 288           279 to 290
setup / hold after repair      +0.8 / +5.3          +2.0 / +5.9
hold cells                     897                  758
partition, global routing
setup / hold (ps)              +0.1 / +6.0          +0.1 / +6.0
area (um2)                     12,142               11,827
clock power, estimate (mW)     11.38                5.88
SRAM power, estimate (mW)      24.03                7.59
top, clock stage
insertion (ps)                 34.6 / 294.8 /       34.1 / 273.9 /
                               358.4                308.5
hold cells                     560                  523
port skew, estimate (ps)       26.3                 24.9
top, global routing
setup / hold (ps)              -2.9 / +6.3          -12.2 / +6.0
port skew, estimate (ps)       42.3                 26.4
area (um2)                     33,160               32,757
clock power, estimate (mW)     6.45                 3.30
SRAM power, estimate (mW)      12.01                2.73
=============================  ===================  ===================

The port skew estimate is the largest distance, at SS, from a port
register's late clock arrival to the mean over every register on ``clk``,
with the port registers found through the logic from each port. On
enc-19/top-22's final databases it reads 40.5 ps at the top, where the
sign-off run read 39.0 ps over its own 524 port registers.

The top's one setup miss at global routing, in both runs, is ``scan_en``
into the partition's ``scan_en`` pin. The flow's constraints leave
``scan_en`` free so that repair sees the shift paths' hold, and at the
functional period this path meets the partition's 352 ps setup arc,
which lies inside the partition. No sign-off mode times it: ``func``
holds ``scan_en`` at 0, and ``scan_shift`` runs at 10 ns. The next path,
into the body writer, has +1.1 ps. Global routing left no overflow at
either level.

The tree stays SLVT. Its leakage is 0.04 mW in the partition's estimate
at global routing (0.03 mW at the top), so LVT leaves would save at most
that, and each of the 1,500 sized leaves would be slower and add to the
insertion of every register below it.

The clock power of both levels falls by about half, well inside the 25%
that release 1.4 asks, and the SRAMs' internal power by two thirds to
four fifths. The closing run's sign-off gives the figures that count.

Clock wiring
~~~~~~~~~~~~

The clock nets route on M5 to M7. On enc-19's final database with its
extracted TT parasitics, the partition's 1,882 clock nets hold 16.2 pF,
of which 10.2 pF are pins and 6.0 pF wire, and the leaf nets 10.2 pF, of
which 4.4 pF are wire. The kit's capacitance per um is 0.185 (M2), 0.154
(M3), 0.189 (M4), 0.172 (M5), 0.176 (M6) and 0.147 fF (M7), so no lower
layer carries a clock wire for less than M5 to M7 do, and the leaf nets
would also crowd the layers that the cells' pins use. The layers and the
tree builder's spacing rule were left as they are. The leaf wires'
length is set by the clustering of the registers, which the sizing above
does not change.

Gating coverage
~~~~~~~~~~~~~~~

Registers that the workload clocks while their value holds were counted
on enc-19/top-22's final databases: each register on the ungated tree,
with the share of clock edges at which its output toggles in the
workload.

=====================  ==========  ==========
output toggles         fbc_enc     fbc
=====================  ==========  ==========
under 1% of edges      1,099       892
1 to 5%                410         316
5 to 50%               39          49
ungated registers      1,548       1,257
=====================  ==========  ==========

The largest groups under 5% are the SRAM wrappers' read registers
(``bank_rdata``, 512 in the partition; ``buffer_rdata``, ``data_rdata``
and ``tag_rdata``, 241 at the top), which load only in the cycle after a
read, the encoder channels' group costs and parameters (``quad_cost_q``
and ``quad_k_q``, 320), and at the top the AXI master's source addresses
(104) and the header writer's known headers (64). A gate on each
wrapper's read register would stop about 750 of them. These drew 1.16
uW each in the partition's run and 1.34 uW at the top, about 0.9 mW in
all, so this change was not made for this release.

Sign-off of the closing attempt enc-20/top-23
---------------------------------------------

Run enc-20/top-23 was one ``make signoff`` from a fresh clone of commit
``a122197`` (records in ``fbc_enc_route.rst`` and ``fbc_route.rst``). The
partition's sign-off run gives:

==========================  =========  =========
figure (mW)                 enc-19     enc-20
==========================  =========  =========
``power_mw``                56.56      37.41
``clock_power_mw``          10.61      5.31
``sequential_power_mw``     7.92       7.92
``combinational_power_mw``  4.65       4.58
``macro_power_mw``          33.37      19.60
``leakage_power_mw``        1.23       1.15
==========================  =========  =========

The staging banks' clock pins now toggle 0.606 times a ns against 1.880
before, which takes 13.8 mW off their Liberty power, and the clock tree
draws half as much. The census of enc-20's final database:

=========  ==========================  =====  ========  ========
level      master                      cells  area      power
                                              (um2)     (mW)
=========  ==========================  =====  ========  ========
fbc_enc    BUFx2_ASAP7_75t_SL          267    19.5      0.582
fbc_enc    BUFx3_ASAP7_75t_SL          640    56.0      1.565
fbc_enc    BUFx4_ASAP7_75t_SL          180    18.4      0.413
fbc_enc    BUFx5_ASAP7_75t_SL          208    24.3      0.619
fbc_enc    BUFx6f_ASAP7_75t_SL         167    24.3      0.339
fbc_enc    BUFx8_ASAP7_75t_SL          25     4.4       0.124
fbc_enc    BUFx10_ASAP7_75t_SL         9      1.8       0.055
fbc_enc    BUFx12f_ASAP7_75t_SL        63     16.5      0.848
fbc_enc    BUFx16f_ASAP7_75t_SL        10     3.2       0.154
fbc_enc    ICGx1 to ICGx5, SLVT        327    94.9      0.614
fbc_enc    all                         1,896  263.3     5.314
=========  ==========================  =====  ========  ========

Hold repair placed 912 ``HB4xp67`` cells (93.1 um2, 0.053 mW), against
937. The clock target of the partition is met by a wide margin, but the
run is not signed off: 18 register clock pins see more than the kit's 60
ps of clock slew at TT, behind leaf nets that detailed routing took two
to three times their estimated length, and the port skew is 23.8 ps
against the 21.4 ps of release 1.3 (``fbc_enc_route.rst``, run enc-20).

The top's sign-off run gives, for the whole block:

==========================  =========  =========  ===========
figure (mW)                 top-22     top-23     target
==========================  =========  =========  ===========
``power_mw``                90.30      58.76      85.8
``clock_power_mw``          6.29       3.16       4.72
``sequential_power_mw``     4.00       3.99
``combinational_power_mw``  3.25       3.27
``macro_power_mw``          76.76      48.34
``leakage_power_mw``        0.71       0.60
==========================  =========  =========  ===========

The top's macro power holds the partition's own 37.41 mW. Its four SRAMs
fall from 20.20 to 10.93 mW, of which 8.2 mW is the specification's fixed
figure. The top's tree has 1,545 cells (204.0 um2, 3.163 mW) against
2,604 (602.1 um2) with its dummy loads, and hold repair placed 355 cells
(36.2 um2) against 592. Every power target of release 1.4 is met at both
levels, the partition's clock power by 50% and the block's power by 35%.

A route again of the failing leaf nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of enc-20's routed database, the wires of the 11 leaf nets with
a register over 50 ps at TT were taken up and the nets routed again by
the ECO's own route step (``flow/lib/eco_route.tcl``), to see whether a
later route keeps them short. The router stopped in its first pass on a
pin beside one of them, as the ECO's routes of added cells did in runs
enc-9 and top-11::

    [ERROR DRT-1231] Pin g_lane\[3\].u_lane.g_channel\[3\].u_channel.g_slot\[3\].slot\[17\]$_DFF_P_/SE does not have access point

The session was stopped there (it had reached 21.5 GB beside the top's
sign-off run). So the fix is still open. The leaf nets behind the
encoder channels' slot gates lie in the densest rows of each lane, and
detailed routing lengthened them after the estimate, so the sizing must
either keep more drive where a leaf's registers lie in those rows or
measure its slew on the routed wires and change the cells there.

Project checks of the attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's checks ran on enc-20/top-23 as ``make signoff`` runs them,
at ``a122197``. Two results bear on release 1.4's targets:

=====================================  ====================  ====================
check                                  enc-19/top-22         enc-20/top-23
=====================================  ====================  ====================
flat insertion, partition, min /       255.9 / 288.7 /       247.3 / 276.8 /
mean / max (ps, cap 350)               315.1                 336.1
flat insertion, top (ps)               201.6 / 259.0 /       214.0 / 240.7 /
                                       312.4                 262.8
utilization of the whole top           51.2%                 49.5%, under the
(band 50 to 58%)                                             band, fails
flat setup / hold (ps)                 +9.1 / +2.0           +13.2 / +2.0
=====================================  ====================  ====================

The partition's latest sinks are the slot registers behind the same
packer leaf nets (``g_slot[0].slot[20]`` of lane 3's channel 1 at 336.1
ps), so the flat insertion keeps 13.9 ps of the 350 ps, short of the 15
ps that release 1.4 keeps to spare. The top's die holds 732 um2 less
than in top-22, most of it the smaller clock tree and fewer hold cells,
so the whole top falls under the floorplan's band of 50 to 58% while
each region stays inside its own. The outline was sized from the routed
area at RTL freeze (plan, Sizes), and it must be sized again from the
new routed area.

