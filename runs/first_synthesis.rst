First synthesis of both levels
==============================

Both levels were synthesized at full size as soon as they elaborated, with
the flow's own script (``make synth``): Yosys with the ``read_slang``
front end, no full-adder map, ABC's speed script on the LVT SS Liberty,
and flops mapped to ``DFFHQNx1`` before the scan swap. The partition is a
black box in the top's netlist.

Cell counts
-----------

========================  ==========  ===========  ===========  ==========  ===========
level                     planned     first        flops        clock       cell area
                          cells       synthesis                 gates       (um2)
========================  ==========  ===========  ===========  ==========  ===========
``fbc_enc``               34,000      52,900       10,675       150         7,208
``fbc`` (without block)   17,000      37,982       7,753        179         5,086
total                     51,000      90,882       18,428       329         12,294
========================  ==========  ===========  ===========  ==========  ===========

The cell area leaves the SRAM macros out. Both levels run well over the
plan, the partition by 56% and the top by 123%. Later syntheses of the
changing RTL stayed close to these figures (``fbc_enc`` 53,521 to 56,527,
``fbc`` 37,249 to 40,485).

The flops explain most of it. In the partition each ``fbc_enc_channel``
holds about 390 flops (the four group slots take 128, the delay line 76 and
the eight cost accumulators 64), so the 16 channels hold 6,200 of the
10,675. In the top each ``fbc_dec_lane`` holds 2,169 flops and
``fbc_axi_master`` 1,174. The average cell is 0.14 um2 in the partition
and 0.13 um2 in the top, near the plan's 0.15 um2, so the count and not the cell
size is off.

Outline needed for 54%
----------------------

At the planned outline (236 x 118 um, the partition 132 x 114 um) the
placed partition fills 73 to 76% of its core and the top about 70% of its
free area, against 54%. The outline that would give 54% follows from the
placed partition (8,500 um2 of cells, 2,889 um2 of banks) and the top's
synthesized cells with the scan swap (5,650 um2, and 3,160 um2 of
macros), each with 10% for the clock tree and hold repair.

==============  =======================================  ==============
region          cells and macros (um2)                   area at 54%
==============  =======================================  ==============
``fbc_enc``     8,500 x 1.1 + 2,889 = 12,239             22,665 um2
top             5,650 x 1.1 + 3,160 = 9,375              17,360 um2
die                                                      40,025 um2
==============  =======================================  ==============

On a 2:1 outline that is about 283 x 142 um, with the partition about
165 x 137.5 um. The other choice that the plan allows is three encoder
lanes.
