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

Shorter tree on run enc-12's placement
--------------------------------------

The partition's own tree must reach its latest sink within about 305 ps
at SS from its ``clk`` pin, with placement parasitics, because the top
adds 25 to 45 ps in front of the pin and routing needs some room under
the specification's 350 ps. Run enc-12 is main at ``b538c19`` on the
earlier outline, stopped after its clock stage. On its placed database
the committed clock stage gives the same figures as on enc-10's,
254.6 / 280.0 / 337.3 ps (min / mean / max). The trials below rebuilt
the tree there and stopped after the insertion report, as above.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Every path shares a long common part. The pin buffer at the south edge
drives 130 um of wire to the root buffer in the middle of the block, and
the root's input sees a 108 ps slew. The root tree reaches the clock
gates through two levels, and each level-2 ``BUFx12f`` drives 6 to 18 leaf
buffers up to 87 um away, so the gates see their clock at 181 to 218 ps.
The earliest register, behind lane 1's sample gate, shows the split::

    clk_pin_buffer4885/Y          30.4
    clkbuf_0_clk/A                63.5    (slew 107.9)
    clkbuf_0_clk/Y                97.1
    clkbuf_2_0_0_clk/Y           135.8
    clkbuf_leaf_2_clk/Y          179.3
    u_sample_gate.u_icg/GCLK     205.0
    current[1] CLK               254.6    (two subtree levels)

Changed on a built tree, a ``BUFx16f`` pin buffer took 1.5 ps off every
sink, a ``BUFx16f`` repeater halfway to the root made the latest sink 4 ps
later, and ``BUFx16f`` level-2 and leaf buffers on the root tree moved the
mean by 3 ps and the maximum not at all. The wire sets this part, and the
floor stayed where it was. As a stage setting, the ``BUFx16f`` pin buffer
changed the trim's choices and gave 316.0 ps.

The latest sinks had causes of their own:

- The eight east ``in_tile`` registers (337.3 ps) are clocked from
  ``u_in_gate`` at the west edge, through two buffers 128 um apart.
- Lane 0's ``bank_rdata`` registers (335.4 ps) sit behind
  ``clkbuf_leaf_88_clk_regs``, whose input arrives at 295.1 ps with a
  126.5 ps slew. Its input net also carries lane 1's two banks, which the
  stage hangs on the input of the nearest leaf buffer. A bank's clock pin
  is 25 fF, at the bank's west edge, up to 45 um from the driver. The four
  nets that carry banks had 48 to 62 ps of slew at their drivers, and the
  four latest leaf buffers of the register tree (310 to 335 ps) are all on
  them.

Changes
~~~~~~~

Three steps were added to the clock stage:

- Before the tree is built, ``u_in_gate``'s nine registers more than
  50 um from the gate's median (the eight ``in_tile`` registers around
  (139, 28) um and one at (80, 32) um) move to a copy of the gate,
  ``u_in_gate.u_icg_east``, placed at their centroid. The copy is the
  same ``ICGx1_ASAP7_75t_SL`` as the original after the SLVT swap and
  shares its ``ENA`` and ``SE`` nets. Its ``CLK`` starts on the same
  clock net, and the tree builder gives it a leaf of its own.
  ``in_tile`` now ends at 282.7 ps, but the tree builder gave the rebuilt
  tree a third delay buffer on the ungated register trunk, and lane 0's
  ``bank_rdata`` registers became the latest at 349.2 ps.
- Each bank now hangs on a ``BUFx8`` of its own, placed at its clock pin
  and fed from one level above the nearest leaf buffer, so the banks'
  pins no longer load the registers' leaf nets.
- After the trim's rounds, each delay buffer left is removed on trial and
  timed again. It is put back if a register below it falls under the
  floor, or if the latest register outside it gets more than 1 ps later.
  The rounds count a buffer's whole delay, but without it the buffer
  above drives its wire, so the registers below move less. Of the eight
  tried, ``delaybuf_35_clk`` on the register trunk stayed out.

Each row adds a step to the row above. Skew, tree cells and the TT count
are taken as in the section above. The TT count reads the tree's database
with ``CORNER=tt`` (the TT Liberty of every cell and the banks' typical
view) on the same placement parasitics, over every register and bank
clock pin.

=================================  =======  =======  =======  =======  =======  ========
tree on run enc-12's placement     min      mean     max      skew     tree     pins over
                                   (ps)     (ps)     (ps)     (ps)     cells    60 ps, TT
=================================  =======  =======  =======  =======  =======  ========
clock stage at b538c19             254.6    280.0    337.3    82.7     2,817    6
copy of ``u_in_gate``              256.8    288.7    349.2    92.4     2,821    6
banks on their own buffers         256.8    288.6    317.1    60.3     2,829    0
trial removal of delay buffers     257.5    287.6    307.7    50.2     2,828    0
=================================  =======  =======  =======  =======  =======  ========

The worst clock pin slew at TT is now 25.1 ps, and the worst at a clock
gate's ``CLK`` pin 30.4 ps (27.7 ps before). At SS, each lane's bank
registers now arrive from 22.6 ps before to 14.9 ps after its banks
(57.9 ps before to 44.2 ps after at b538c19). The banks no longer arrive
one buffer ahead of their registers. Hold repair inserted 177 buffers
instead of 45 (see below), and how many of them serve the banks' data
pins was not counted.

The maximum, 307.7 ps, is still 2.7 ps over the 305 ps aim, and 196
clock pins are over 305 ps (866 at b538c19). The latest are lane 2's
``raw_high`` registers hung far from their gate, behind ``delaybuf_12_clk``
and an unrepeated 79 um wire from the gate's first buffer (73.6 ps slew
at ``clkbuf_far_5``), and lane 3's line gate registers at 304 to 307 ps.

These were tried and left out:

- Hanging every gate whose registers end after 300 ps one level earlier,
  on the input of its leaf buffer, as long as none of its registers came
  before 230 ps. With an early form of the trial pass, one pass of it
  gave 311.9 ps, because each moved gate loads a level-2 net and delays
  the gates left on it. Repeated until no gate moved, it moved 126 gates
  and gave 407.8 ps.
- A copy of every gate with far registers (nine gates), with the bank
  buffers and before the trial pass, gave 317.6 ps against 317.1 ps with
  the one copy. The tree builder builds a different tree for each netlist.
- ``-tree_buf BUFx16f_ASAP7_75t_SL`` on the committed stage gave 256.3 /
  282.0 / 339.7 ps.
- A trim floor of 240 ps instead of the earliest register (256.3 ps)
  removed 37 delay buffers and gave 243.7 / 276.8 / 330.8 ps, because the
  rounds do not check the registers outside a removed buffer.
- A first form of the trial pass put buffers back with ``insert_buffer``,
  which did not find the clock gates' pins by name and left
  ``delaybuf_8_clk`` out. Its three gates then hung on the bus gate's leaf
  buffer, and the maximum was 310.9 ps.

Clock stage
~~~~~~~~~~~

The stage with these steps ran once in full on run enc-12's placed database
and took 15.5 minutes on four threads. The first column is run enc-12's own
clock stage, which took 8 minutes. Setup is read at SS and hold at FF,
from the stage's report, and both were read again per corner on the saved
databases. The placed database already holds 366 HB cells.

=========================  =============  =============
figure                     b538c19        this stage
=========================  =============  =============
setup_wns_ps (SS)          +0.5           +0.1
setup_tns_ps (SS)          0.0            0.0
hold_wns_ps (FF)           -0.5           +5.3
hold_tns_ps (FF)           -0.6           0.0
area (um2)                 12,261         12,226
instances                  62,717         62,355
setup endpoints failing    164            176
hold endpoints failing     1,104          870
hold buffers (as logged)   45             177
HB cells in the database   1,645          1,281
=========================  =============  =============

Setup repair began from -59.1 ps at ``g_lane[2].u_lane.u_raw_low_gate``'s
enable, as before (-59.3 ps), and hold repair met its 6 ps margin::

    final |       0 |     177 |            0 |    +0.8% |   6.009 |   0.000 | g_lane[2].u_lane.u_bank1.u_macro/wd_in[37]

Detailed placement after repair moved no cell more than 5.9 um, and
repair leaves the tree as it is, so the insertion stays at 257.5 / 287.6
/ 307.7 ps.

Not checked
~~~~~~~~~~~

The sign-off's equivalence and frozen-register checks were not run on
the netlist with ``u_in_gate.u_icg_east``. The figures come from
placement parasitics on the partition alone. Insertion on the routed
database and flat insertion from the top's pin were not measured, and
with the top's 45 ps the latest sink would be 2.7 ps over the 350 ps.
The enable path of the copied gate, which now also runs to the east side
of the block, was not looked at separately. Each variant ran once on one
placement, and the tree builder's result moves by several picoseconds
with small changes of its input.

On the resized outline
~~~~~~~~~~~~~~~~~~~~~~

The outline was resized before these steps reached a routed run (see the
plan's Sizes section), so the stage was tried again on the placed database
of run enc-13, commit ``c72a626``, whose own clock stage is the one before
these steps. Both columns use the same placement. The global route of the
trial ran in a scratch folder and was not taken further.

=====================================  ==============  ==============
figure                                 enc-13          with the steps
=====================================  ==============  ==============
insertion min / mean / max (ps)        261.1 / 294.4   262.4 / 292.6
                                       / 352.3         / 322.5
skew (ps)                              91.2            60.1
clock stage setup / hold (ps)          +0.6 / +4.7     +1.2 / +5.7
clock stage area (um2)                 12,239          12,195
global route setup / hold (ps)         -1.3 / +5.5     -0.3 / +6.1
global route area (um2)                12,287          12,245
=====================================  ==============  ==============

The steps take 30 ps off the latest sink here as well, but the maximum is
17.5 ps over the 305 ps aim. On this placement the partition is 5.5 um
narrower and 2.7 um taller, and lane 0's banks stand 2.2 um further
north. The clock-pin slew at TT was not measured on this placement.

Wide trunk on enc-13's extracted tree
-------------------------------------

Run enc-13's latest flat sink, lane 2's ``raw_word_index[0]`` at 376.6 ps
from the top's ``clk`` pin, shows where the time goes on the routed and
extracted design (sign-off parasitics at SS)::

      5.2    5.2 ^ clk (in)
     25.3   30.5 ^ clk_pin_buffer4108/Y (BUFx6f_ASAP7_75t_SL)
     21.4   51.9 ^ u_pwr.u_enc_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
     23.8   75.7 ^ u_enc/clk_pin_buffer4759/Y (BUFx6f_ASAP7_75t_SL)
     51.2  126.9 ^ u_enc/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     27.2  154.1 ^ u_enc/delaybuf_42_clk/Y (BUFx16f_ASAP7_75t_SL)
     31.3  185.4 ^ u_enc/clkbuf_2_3_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     51.2  236.5 ^ u_enc/clkbuf_leaf_24_clk/Y (BUFx8_ASAP7_75t_SL)
     24.3  260.9 ^ u_enc/g_lane[2].u_lane.u_raw_high_gate.u_icg/GCLK (ICGx1_ASAP7_75t_SL)
     30.1  291.0 ^ u_enc/clkbuf_0_g_lane[2].u_lane.raw_high_clk/Y (BUFx16f_ASAP7_75t_SL)
     84.6  375.6 ^ u_enc/clkbuf_far_2/Y (BUFx12f_ASAP7_75t_SL)
      1.0  376.6 ^ u_enc/g_lane[2].u_lane.raw_word_index[1]$_DFF_P_/CLK

Two parts are structural. The top's path to the partition's pin runs
through the pin buffer (25 ps) before the encode clock gate, although
the gate stands beside the pin. And the stages with long wires (the
root, the leaf and the far buffer, 187 ps together) are bound by wire
resistance: the DEF shows the trunk from the partition's pin buffer to
its root routed at minimum width on M5 and M6 (0.024 and 0.032 um),
because the tree builder's rule ``CTS_NDR_0`` doubles only the spacing.

The effect of a wider trunk was estimated on enc-13's own extraction:
the 473 clock nets whose loads are all buffers were given half their
resistance and 1.15 times their capacitance in the sign-off's SS SPEF,
and the partition alone was timed with both files in OpenSTA, from the
flow constraints' ``BUFx2`` at the pin.

=============================  ======================  ======================
figure                         enc-13 SPEF             trunk 2W in SPEF
=============================  ======================  ======================
register and bank pins         11,777                  11,777
insertion min (ps)             234.5                   224.7
insertion mean (ps)            272.2                   260.2
insertion max (ps)             328.3                   315.3
latest sink                    lane 2 raw_word_index   lane 3 bank_rdata
=============================  ======================  ======================

Both clock stages then gave every trunk net a rule of twice the width
and spacing on M5 to M7, and the top hung the encode clock gate on the
port's own net beside the pin buffer. Global routing of enc-13's clock
stage database with the rule passed (setup +0.7 ps, hold +6.2 ps), but
detailed routing of run enc-14 did not converge. After its first
optimization pass, 8,228 of 11,896 markers were ``Rect Only`` on M5::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Rect Only            0      0      0      0      0      0      0   8228      0    165      0      4

The technology LEF gives M2 to M7 a width table (``LEF58_WIDTHTABLE``),
and 0.048 um is not in M5's (0.024, 0.12, 0.216 um and on) nor 0.064 um in
M6's and M7's (0.032, 0.16 um and on). The count fell only from 8,431 to
8,228 in a pass, so the run was stopped after 1 h 40 min of routing, and
the rule was taken out of both stages. A legal wide trunk would take five
times the default width, which was not tried. The top keeps the encode
clock gate on the port's net.

Gates split by register cluster on enc-14's placement
-----------------------------------------------------

Run enc-14's latest flat sinks, 47 of them over 350 ps, hang on two kinds
of long wire. Read on its sign-off parasitics at SS (the flat design of
enc-14 and top-17, ``report_checks -format full_clock_expanded``), lane 2's
``raw_word_index[0]`` reaches 364.3 ps through the far-register buffer,
and ``raw_high[25]`` 356.6 ps through a branch of the same gate's first
buffer::

     20.3   45.6 ^ u_enc/clk_pin_buffer4759/Y (BUFx6f_ASAP7_75t_SL)
     45.9   91.5 ^ u_enc/clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     22.3  113.8 ^ u_enc/delaybuf_34_clk/Y (BUFx16f_ASAP7_75t_SL)
     24.1  137.9 ^ u_enc/clkbuf_2_3_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     43.8  181.7 ^ u_enc/clkbuf_leaf_24_clk/Y (BUFx8_ASAP7_75t_SL)
     22.2  222.9 ^ u_enc/clkbuf_0_g_lane[2].u_lane.raw_high_clk/Y (BUFx16f_ASAP7_75t_SL)
     85.0  307.8 ^ u_enc/clkbuf_far_2/Y (BUFx12f_ASAP7_75t_SL)
     77.4  300.3 ^ u_enc/clkbuf_3_6_0_g_lane[2].u_lane.raw_high_clk/Y (BUFx12f_ASAP7_75t_SL)

(the first figures are the late clock path, the last line the branch of
``raw_high[25]``; the gate's ``GCLK`` line is left out). The four lanes'
``raw_high`` registers lie mixed in the middle of the block, and lane 2's
spread over 64.7 to 153.6 um in x and 60.8 to 92.6 um in y. The gate's
first buffer, at (129.2, 77.0) um, drove ten branch buffers across that box
on a 56.5 fF net, among them ``clkbuf_far_2`` at (64.7, 64.8) um, 77 um
away. The sinks over 325 ps belong to lane 2's ``raw_high``, lane 1's
``raw_low``, lane 0's channel 2 ``delay`` and a few slot gates.

The clock stage now cuts each gate's registers in two at the middle of
their box's longer side until every box has a half perimeter of at most
60 um, keeps the largest cluster on the gate and gives each other
cluster a copy of the gate (same cell, ``CLK``, ``ENA`` and ``SE``) at its
centroid (``split_wide_gates``). It replaces the copy of ``u_in_gate``'s
east registers and the far registers hung on repeaters from the gate's
first buffer. The trial ran the committed stage of ``1ad6cd2`` on enc-14's
placed database, in a scratch clone whose earlier stages were copied from
enc-14 with their stamps:

=====================================  ==============  ==============
figure                                 enc-14          gates split
=====================================  ==============  ==============
gates split / copies                   1 / 1           60 / 74
insertion min / mean / max (ps)        262.4 / 292.6   272.3 / 295.2
                                       / 322.5         / 317.6
skew (ps)                              60.1            45.3
delay buffers kept                     10              9
clock stage setup / hold (ps)          +1.2 / +5.7     +0.1 / +5.8
clock stage area (um2)                 12,195          12,285
instances after the clock stage        62,087          62,537
global route setup / hold (ps)         -0.3 / +6.1     -0.5 / +6.0
global route area (um2)                12,245          12,310
=====================================  ==============  ==============

The area and instances include the partition's scan enable tree, which
the same stage now builds (642 buffers instead of the repair's 373; see
the scan enable record). The latest sinks are now lane 2's
``bank_rdata`` registers on the ungated register tree, at 317.6 ps.

Only 5 ps came off the maximum, because the tail was not what set it.
The 9 delay buffers left pad 8,468 register clock pins, which reach 276.2
to 317.6 ps, and the 3,309 pins that no delay buffer pads reach 272.3 to
312.7 ps. Gated and ungated registers alike sit behind about eight
buffer stages from the pin: the pin buffer, the root, two or three
levels of the root tree and its leaf, the gate, and two levels of the
gate's own tree; or, for the ungated registers, the delay buffers and six
levels of the register tree. At about 25 ps a stage at SS, and more where
a stage drives a long wire, that depth sets the mean near 295 ps, and
routing adds about 17 ps to the estimate (enc-14: 322.5 ps estimated,
339.8 ps extracted from the partition's pin, the flat 365.1 ps less the
top's 25.3 ps to that pin). The next step is a shallower
tree, such as a prebuilt trunk to the lanes' centroids that leaves the
builder only local trees, not more work on the tail.

A trunk at five times the width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next legal width, 0.12 um on M5 and 0.16 um on M6 and M7, with the
0.072 um spacing that the spacing table sets for wide wires, was given
as a rule to every trunk net (a clock net whose loads are all buffers)
of the gate-split stage above, in the same scratch clone on enc-14's
placement. The clock stage gave the rule to 614 nets; its own figures do
not change, since it estimates every clock wire as M5 at minimum width.
Global routing passed with no overflow message, at setup +0.5 ps and hold
+6.0 ps (62,935 instances, 12,327 um2), against -0.5 and +6.0 ps without
the rule.

Detailed routing of the trial ran on four threads beside the closing
run's partition route. It was stopped 28 minutes in, during its first
pass, because the two sessions held 43 of the machine's 47 GB (23.2 and
20.2 GB). At 60% of the first pass it had 8,605 violations, where the
closing run had 7,417 at the same point, and no routed or extracted
figure was reached. Whether the wide trunk routes clean, and what it
takes off the insertion, is not known.

In place of a routed figure, the wide trunk was estimated on enc-14's own
extraction, as the double width was on enc-13's: each of the 476 trunk
nets of enc-14's final database had its resistance divided by five and
its capacitance multiplied by a factor, and the partition alone was timed
in OpenROAD from its final database with that SPEF and the flow
constraints (``BUFx2`` at the pin, SS, placement of enc-14 unchanged).
The factor is not known from the kit: coupling to neighbours falls with
the wider spacing and the plate capacitance grows with the width, so 1.6
and 2.0 were both tried.

===========================  ===================  ===================  ===================
figure                       enc-14 SPEF          trunk 5W, C x 1.6    trunk 5W, C x 2.0
===========================  ===================  ===================  ===================
insertion min (ps)           230.6                224.7                236.2
insertion mean (ps)          266.4                262.6                277.8
insertion max (ps)           335.7                303.5                328.1
latest sink                  lane 2               lane 2               lane 2
                             raw_word_index[0]    raw_high[25]         raw_high[25]
===========================  ===================  ===================  ===================

The estimate moves the maximum by 8 to 32 ps and the mean by -4 to +11
ps, so the wider trunk mostly shortens the long trunk nets of the tail
(lane 2's ``raw_high`` subtree), which the gate split also takes away,
and it does not make the tree shallower. It is an estimate of an
extraction, not a routed result.

Without dummy loads on enc-15's placement
-----------------------------------------

Run enc-15 signed off with lane 1 at 58.1% of its stripe, against the
plan's band of at most 58%. Its clock cells were read by stripe on the
final database: 244 um2 of clock buffers and dummy loads lie in lane 1,
against 123 to 148 um2 in the other lanes. Most of the difference is the
root and the upper levels of the register tree, which stand near the
middle of the block. Of the tree's 1,450 buffers below the 276 clock gates,
each gate's net has at least three ``BUFx16f`` (a root and two branches),
even for six registers. The dummy loads (``clkload*``, buffers and
inverters at the leaves that even out the leaf loads) took 122 um2, 38 um2
of it in lane 1.

Two variants of the clock stage of ``0dd386f`` ran on enc-15's placed
database in scratch clones, four threads each: ``-tree_buf
BUFx8_ASAP7_75t_SL`` and ``-dont_use_dummy_load``. A third, the second
with the flow constraints of ``c0da2c4`` and ``2613baf``, gave the same
figures as the second. Utilization counts each cell's area by the share of
its height in the stripe, without fill and taps.

===================================  ============  ============  ============
figure (clock stage, placement RC)   enc-15        tree_buf      no dummy
                                                   BUFx8         loads
===================================  ============  ============  ============
insertion min / mean / max (ps)      272.3 /       288.9 /       268.2 /
                                     295.2 /       312.9 /       293.3 /
                                     317.8         332.2         316.3
setup / hold after repair (ps)       +0.1 / +5.8   not read      -0.2 / +5.7
area (um2)                           12,285        not read      12,162
instances                            62,537        not read      61,494
lane 1 used (um2)                    3,298.0       3,296.1       3,260.4
lane 1 utilization                   58.00%        57.96%        57.33%
lane 1 clock cells (um2)             243.9         242.0         206.3
===================================  ============  ============  ============

``-tree_buf`` left the gates' ``BUFx16f`` in place and made the tree 15
ps slower, so it was dropped. Without dummy loads every sink arrives 1.5
to 4 ps earlier, and lane 1 keeps 0.7 points under the band after the
clock stage. Enc-15 added 0.14 points in lane 1 from the clock stage to
its final database. The partition's clock stage now builds the tree
without dummy loads (``ed1731a``).

Not checked: the variant was not routed or extracted here. Skew after
routing, the routed insertion and lane 1's final utilization come from
the next run from a clean checkout.

Gate roots on enc-16's placement
--------------------------------

Run enc-16 signed off with 342.4 ps of flat insertion, 7.6 ps inside the
350 ps cap. Its clock stage was read sink by sink on the final clock
database (placement RC, SS). The latest registers were ungated: lane 3's
``bank_rdata`` registers between the south-west banks, at 334.2 ps. Their
path ran from the pin buffer (31.3 ps) through four of the tree builder's
delay buffers (``delaybuf_41`` to ``delaybuf_44``, 108 ps) to the register
tree's root near the middle of the block, and back down to the corner.
The delay buffers were there to hold the ungated registers at or after
the earliest gated register (280.3 ps), and ``trim_delay_buffers`` kept
them for that reason. Every gated register sat behind its gate, a
``BUFx16f`` root about a micron from the gate, and the branch buffers.
That root was pure delay, 21 to 23 ps on every gated register::

    clkbuf_leaf_51_clk                      BUFx8    212.9 (137,70)
    ..u_slot_gate.u_icg_c1                  ICGx1    236.4 (137,69)
    clkbuf_0_..slot_clk_c1                  BUFx16f  259.0 (138,69)
    clkbuf_1_0__f_..slot_clk_c1             BUFx16f  280.0 (133,66)

Three variants of the clock stage of ``78a3aa9`` ran on enc-16's placed
database in scratch clones, four threads each. Trial A removes every
gate's root buffer and resizes the gate by its branch count (ICGx2 for up
to two branches, ICGx3 for up to four, ICGx5 above). Trial B does so only
for gates of up to four branches. Trial C also cuts every gate of more
than 80 registers in two, by location, until each part is within 80, and
then removes every root as in trial A. Utilization counts each cell's
area by the share of its height in lane 1's stripe.

========================================  =========  =========  =========  =========
figure (clock stage, placement RC, SS)    enc-16     trial A    trial B    trial C
========================================  =========  =========  =========  =========
gate roots removed                        0          274        218        297
gate copies (span and count)              72         72         72         95
earliest register, trim's floor (ps)      280.3      265.6      265.6      255.7
delay buffers kept / inserted             13 / 45    11 / 45    12 / 45    8 / 28
insertion max before repair (ps)          331.8      320.2      316.9      303.9
insertion max after repair (ps)           334.2      320.2      319.4      306.3
latest group                              ungated    lane 1     ungated    ungated
                                                     line gate
setup WNS after repair (ps)               +0.53      +1.56      +0.16      +0.48
hold buffers                              828        842        803        893
worst gate output slew (ps)               44.0       123.6      not read   65.3
lane 1 utilization                        57.24%     not read   56.59%     56.57%
========================================  =========  =========  =========  =========

In trial A lane 1's line gate, 168 registers on one ICGx5 with sixteen
branch buffers, became the latest group at 320.2 ps with 123.6 ps of slew
at the gate's output, so a single gate cell cannot replace the root of a
large subtree. Trial B kept those roots and gained 14.8 ps. Trial C cut
the large gates instead, and the tree builder then also inserted fewer
delay buffers (28 against 45), since every gated subtree was shallower.
Its latest register is 27.9 ps earlier than enc-16's at the same stage,
for 65 more hold buffers and 0.67 points less in lane 1. The partition's
clock stage now does as trial C (``7b1dc25``). The commit's message gives
the stage's setup slack as +0.48 ns; it is +0.48 ps.

The ungated tree is now the limit by itself: its registers span 257.0 to
306.3 ps in trial C. A few ungated registers near the root arrive first
and hold the remaining trunk padding, and the south-west branch to lane
3's banks is the latest. A better balance inside that tree was not tried.

Not checked here: the variant was not routed or extracted in a trial. Its
routed and flat figures come from run enc-17/top-20.

Wide leaf-level nets on enc-17's placement
------------------------------------------

Run enc-17 signed off with 335.1 ps of flat insertion, 14.9 ps inside the
350 ps cap, and the partition's share from its own pin was 305.9 ps. Every
register later than 285 ps in its extracted tree sat below one net,
``clknet_3_7_0_clk``, which fed 14 leaf buffers over 22 x 58 um from a
``BUFx12f`` at their middle (125, 96). The tree builder had given it fewer
loads; ``trim_delay_buffers`` removed the delay buffers between it and
the leaves, and their loads joined it. On the routed database (SS, its
SPEF) the leaves' input arrivals ran up the net's wire in order::

    clkbuf_3_7_0_clk     BUFx12f  (125,96)   out 135.9
    clkbuf_leaf_35_clk   BUFx8    (133,83)   in 142.1  slew  36.0
    clkbuf_leaf_19_clk   BUFx8    (128,136)  in 158.1  slew  78.7
    clkbuf_leaf_21_clk   BUFx8    (150,129)  in 168.0  slew 104.3
    clkbuf_leaf_24_clk   BUFx8    (142,102)  in 176.9  slew 127.3
    clkbuf_leaf_30_clk   BUFx8    (147,78)   in 182.0  slew 140.8

The net's 160 um of wire (110 um of it on M5) went north from the driver
to y = 134 um and came back down the east side to the south-east leaves,
which lie 15 to 25 um from the driver. The global route's guide has the same shape:
the router joins the pins by a shortest Steiner tree, which does not
favour the driver. The placement estimate of the clock stage, on its own
tree, gave that net 16.9 ps of wire; global routing gave 50.1 ps and the
extracted net 46.1 ps, with 141 ps of slew at the far leaf. The next
latest group, outside that net, ended at 277.4 ps.

Three variants of ``split_wide_branches`` ran on enc-17's placed database
in scratch clones at ``8ec3514``, four threads each. Each cuts a net's
buffers into clusters within 50 um of half perimeter, as the gates are
cut. Trial 1 cuts every branch net, deepest first, and gives each cluster
but the largest a copy of the driver fed from the driver's input. Trial 2
does so only for nets that feed leaf buffers and gates, after the delay
buffers are trimmed. Trial 3 cuts the same nets as trial 2 but hangs each
far cluster on a buffer in series, placed at its centroid. Global routing
then ran on each trial's clock database with the flow's layers and
adjustments, and the figures come from its parasitics, before any repair.

==========================================  =========  =========  =========  =========
figure (SS)                                 enc-17     trial 1    trial 2    trial 3
==========================================  =========  =========  =========  =========
nets cut / buffers added                    0          21 / 40    10 / 14    10 / 14
insertion max, clock stage, before repair   303.9      379.7      309.7      319.2
latest register at global routing (ps)      332.9      not run    312.5      320.6
latest group at global routing              cd_data,   not run    lane 3     lane 2
                                            cd_strb               delay      bank_rdata
worst clock net wire at global routing      50.1       not run    31.1       32.0
(ps) and its net                            3_7_0                 1_1_0      pin net
setup WNS at global routing, no repair      -112.4     not run    -165.0     -174.0
hold WNS at global routing, no repair       -38.2      not run    -10.3      -5.4
==========================================  =========  =========  =========  =========

Trial 1 turned the builder's upper levels into wide nets fed from the
pin buffer, and its latest register came 76 ps later at the clock stage,
so it was not routed. Trial 3 added a level to each far cluster, and the
clusters that had not been slow became the latest. Trial 2 took 20.4 ps
off the latest register at global routing. Its copies load the net above
them: ``clknet_1_1_0_clk`` went from 4 to 10 loads and took 31.1 ps of
wire, the worst in that tree. The partition's clock stage now does as
trial 2 (``4f80c24``).

Not checked here: the setup figures before repair are not comparable with
the flow's, which repairs at global routing, and the trials were not
routed. The routed and flat figures come from run enc-18/top-21.
