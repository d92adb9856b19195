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
