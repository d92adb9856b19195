Clock tree trial on the placed partition
========================================

The plan caps insertion delay at 350 ps from the top's ``clk`` pin to every
register and SRAM clock pin at SS, and the far-west staging banks are the
sinks that threaten it. The tree was built on the placed partition (run 4)
with ``make fbc_enc-cts``: the banks' clock pins are taken off the tree,
TritonCTS builds it from SLVT buffers with the clock wire estimated on M5,
each bank is hung on the input of the nearest buffer that clocks flops,
and setup and hold are then repaired. Insertion is measured at SS from
the partition's ``clk`` pin, with the flow constraints' ``BUFx2`` driving
the pin.

Results
-------

==============================  ==============  ==============  ==============
figure                          trial 1         trial 2         trial 3
==============================  ==============  ==============  ==============
clock gates                     RVT (RTL)       RVT (RTL)       SLVT
hold buffers                    6,077           419             361
detailed placement              failed          passed          passed
registers, min / mean / max     not reported    287 / 325 /     270 / 308 /
(ps)                                            401             385
lane 0 bank 0 (far north-west)  not reported    362.4           346.4
lane 3 bank 0 (far south-west)  not reported    339.9           323.9
setup WNS / TNS after repair    not reported    -36.6 / -474    -32.0 / -304
hold WNS                        not reported    +1.6            +1.9
area (um2)                      not reported    12,104 (81%)    12,102 (81%)
==============================  ==============  ==============  ==============

Trial 1 ran on the partition's second RTL with the chains stitched in
plain column order. Most of its 6,034 hold failures were shift paths
from QN to SI between flops on different clock gates, up to 100 ps apart
on the tree. The 6,077 hold buffers filled the already full core, and
detailed placement failed on 107 cells around the pixel input register::

    [INFO RSZ-0032] Inserted 6077 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The stitch now orders each chain by clock net first, so that neighbours
share a leaf of the tree, and the HB delay cells are free for hold repair.
Trials 2 and 3 ran on run 4 of the partition with that stitch. Trial 3
also moves the 202 clock gates to their SLVT twins before the tree is
built.

Where the time goes
-------------------

The slowest register path of trial 3, to ``g_lane[0].u_lane.u_bank0.read_q``
in the north-west corner, is 370 ps::

     74.8   74.8 ^ clk (in)
     33.4  108.2 ^ delaybuf_34_clk/Y (BUFx16f_ASAP7_75t_SL)
     23.4  131.7 ^ delaybuf_35_clk/Y (BUFx16f_ASAP7_75t_SL)
     21.5  153.1 ^ delaybuf_36_clk/Y (BUFx16f_ASAP7_75t_SL)
     20.2  173.3 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     ...
     29.9  277.2 ^ clkbuf_4_5__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     92.2  369.3 ^ clkbuf_leaf_66_clk_regs/Y (BUFx8_ASAP7_75t_SL)

Three parts stand out:

- 75 ps at the pin, where the constraints' ``BUFx2`` drives 21 fF with a
  173 ps slew. In the top the pin is driven by the encode clock gate,
  which is an ``ICGx1`` as instantiated, so the same cost appears there
  unless a strong SLVT buffer follows the gate.
- three or four delay buffers (78 to 96 ps), which TritonCTS inserts on
  the ungated register tree to balance it against the subtrees behind the
  202 clock gates. SLVT gates took one of them away.
- 92 ps into the leaf buffer, most of it the wire of an 82 fF net from a
  level-4 buffer that drives 18 leaf buffers.

With the 75 ps at the pin taken out, the partition's own tree is about
230 ps on average and 310 ps at the slowest register, and the far-west
banks are reached in 230 to 270 ps. The top's share from its ``clk`` pin
to the partition's pin, through the root buffer and the encode clock gate
in the corridor, comes on top, so the 350 ps cap is not met yet at the
slowest registers. The split between the levels is open until the top's
tree is built on the final views.

A repeat of trial 3 with ``clock_tree_synthesis -balance_levels`` gave
the same tree to the picosecond, so it was not kept.

Not checked
-----------

The trial uses estimated parasitics and the partition alone. The banks
were hung one buffer early, but the check that they arrive 0 to 40 ps
before their own registers was not made.

Gated subtrees on enc-10's placement
------------------------------------

The partition's own tree must reach every clock pin in about 300 ps at SS,
since the top's path to the partition's ``clk`` pin takes 25 to 45 ps of
the 350 ps cap. Run enc-10's tree reached 263.9 / 312.0 / 363.6 ps (min /
mean / max) from the pin. Its trials below rebuild the tree on enc-10's
placed database and stop after the insertion report, so they use placement
parasitics and come before timing repair.

The tree builder builds each clock gate's subtree first, moves the gate to
the middle of its registers' bounding box, and then balances the 202 gates,
as sinks of the root tree, against the deepest subtree with delay buffers.
``u_in_gate`` set that depth. Of its 144 registers, 135 lie at the west
edge beside the pixel pins, eight ``in_tile`` registers around (139, 28) um
and one at (80, 32) um, so the gate went to (70, 54) and its subtree took
four levels that crossed the block twice::

    u_in_gate.u_icg/GCLK      ( 70.1, 53.7)   189.7
    clkbuf_0_in_clk           ( 70.2, 54.3)   213.5
    clkbuf_1_0_0_in_clk       ( 26.5, 62.1)   254.4
    clkbuf_3_1_0_in_clk       ( 96.8, 36.7)   301.2
    clkbuf_4_3__f_in_clk      ( 54.4, 45.9)   337.1
    in_tile[8] CLK            (136.0, 28.9)   361.2

The 47 delay buffers, up to four in a row, padded the 195 two-level gates
and the ungated register tree. The builder's delay model overshoots, so
most padded gates' registers ended at 320 to 345 ps, while those of the
unpadded three-level line and bus gates ended at 277 to 306 ps. Lane 0's
``bank_rdata`` registers, behind four delay buffers on the register tree,
were the latest at 363.6 ps.

Two steps now follow the tree builder in the clock stage:

- Before the tree is built, each gate's registers more than 50 um from the
  median of its registers are taken off the gated net (115 registers of
  nine gates). After it is built, they are hung in groups of up to 16
  within 20 um, each on a ``BUFx12f`` among them, fed from the gate's
  first buffer with a ``BUFx16f`` repeater every 100 um (20 buffers).
  ``u_in_gate``'s subtree then covers the west registers only.
- Once the pin buffer is in, every delay buffer whose registers would all
  stay at or after the earliest register in the block is removed, nearest
  the root first, with the arrivals measured again after each round. This
  removed 34 of the 37 delay buffers, and the minimum did not fall.

Results
~~~~~~~

Each row adds a step to the row above. Skew is the maximum less the
minimum over all 11,777 register and bank clock pins. Tree cells count the
buffers and dummy loads of the tree. Pins over 60 ps are counted at TT on
the same parasitics, so they are an estimate.

=================================  =======  =======  =======  =======  =======  ========
tree on enc-10's placement         min      mean     max      skew     tree     pins over
                                   (ps)     (ps)     (ps)     (ps)     cells    60 ps, TT
=================================  =======  =======  =======  =======  =======  ========
enc-10's clock stage               263.9    312.0    363.6    99.7     2,888    8
delay buffers removed              264.8    292.1    361.2    96.4     2,855    8
far registers on their own buffer  254.6    280.0    337.3    82.7     2,817    6
=================================  =======  =======  =======  =======  =======  ========

The two ``in_tile`` registers over the limit at TT (166 and 72 ps) are
now under it. The six pins left are bank clock pins (up to 145 ps). Each
bank hangs on the input net of the nearest buffer that clocks flops, which
stands up to about 45 um away. Run enc-10's final database had eight clock
pins over the limit, the worst a bank's at 179.4 ps.

The latest registers are now the eight east ``in_tile`` registers (337.3
ps), behind one repeater, and lane 0's ``bank_rdata`` registers (335.4
ps), whose leaf buffer is 40 ps from its input. Fourteen clock pins are
over 330 ps and 334 over 320 ps. With the top's 25 to 45 ps in front, the
partition's maximum is still 12 to 32 ps over the cap.

These were tried and left out:

- ``-delay_buffer_derate 0.5`` and ``-balance_levels`` gave the same tree
  to the picosecond.
- ``-no_insertion_delay`` gave 222.9 / 304.1 / 429.5 ps.
- Macro clusters of 8 within 30 um gave 272.2 / 312.4 / 366.2 ps.
- Gates moved to the median of their registers before the tree is built
  gave 253.7 / 300.3 / 359.6 ps, because the tree builder moves them to the
  middle of their registers' box again.
- Far registers fed from the gate's own output loaded the ``ICGx1`` with
  the long wire (333 ps of slew at ``u_bus_gate``), and the maximum rose to
  417.7 ps. With a first repeater at the gate it was 370.7 ps, and with a
  repeater every 70 um instead of 100 it was 351.7 ps.
- Trimming only down to the mean of the registers that no delay buffer
  pads (280.4 ps) removed 14 delay buffers and gave 249.0 / 298.9 / 349.6
  ps, because the register tree's chain of four stayed.
- ``-distance_between_buffers 50`` with the steps above gave 332.2 ps on a
  variant that also moved the gates first, but 357.1 ps in the clock stage
  without that move, so the maximum can move by some 25 ps with small
  changes of the builder's input.

Splitting ``u_in_gate`` into a west and an east copy would let the eight
east registers hang on a gate near them, at about the 300 ps of the other
gates. It changes the netlist: the frozen check's ``logic`` group allows
cloned gates, and the equivalence checks prove clock gates as enables,
but neither was run on such a netlist, so it was not done.

Clock stage
~~~~~~~~~~~

The clock stage as committed ran once in full on enc-10's placed database
and took 14 minutes on four threads (50 minutes in enc-10, most of it in
setup repair). Repair leaves the tree as it is, so the insertion is that of
the last row above. The endpoint counts are those that repair found
failing before it began.

=========================  =============  =============
figure                     enc-10         this stage
=========================  =============  =============
setup_wns_ps               -0.9           +0.5
setup_tns_ps               -1.4           0.0
hold_wns_ps                +5.8           -0.5
hold_tns_ps                0.0            -0.6
area (um2)                 12,256         12,261
instances                  62,569         62,717
setup endpoints failing    230            164
hold endpoints failing     1,079          1,104
hold buffers               455            45
=========================  =============  =============

Hold repair stopped short of its 6 ps margin on two endpoints::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |       0 |      45 |            0 |    +1.1% |  -0.458 |  -0.600 | cd_data[18]$_SDFF_PN0_/D

Both paths run from lane 2's slot registers, now 265.6 ps from the pin at
SS, to ``cd_data`` registers behind the bus gate's three-level subtree at
313.6 ps, and the setup paths into ``cd_data`` leave no room for a delay
cell. Before the trim those slot registers came after the bus gate's.

Not checked
~~~~~~~~~~~

The figures come from placement parasitics. Insertion on the routed
database, flat insertion from the top's pin, the banks' early arrival
against their own registers and sign-off were not run. The stage ends
with hold 0.5 ps short, which global routing's repair must take up. A
full stage was not run on any other variant. The enable paths of the
clock gates were not looked at separately. The ECO stage's own move of far
registers to nearer leaves runs after routing and was not tried on this
tree.
