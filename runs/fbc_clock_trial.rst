Clock tree trial on the placed top
==================================

After the partition's trial, the top's tree was built on its placements
top-3 and top-4 with ``make fbc-cts``, in the same way: SLVT clock gates and
buffers, the four SRAMs taken off the tree and hung one buffer early,
the constraints read again for the built tree, then setup and hold
repair. The partition is the macro of its clock tree views.

First attempt
-------------

The first attempt (on top-1) used views written from the partition's
placed database. Its clock pin carried 1.3 pF and a 915 ps clock tree
path, the unbuffered net of its 11,781 sinks. The tree builder balanced
the top's registers against it with 1,256 delay buffers, so that the
clock arrival at the port registers reached about 11 ns and 13,465
endpoints, the ``scan_en`` paths into the ``pclk`` flops first, failed by
up to 10.8 ns::

    16.8  941.0 ^ delaybuf_2146_clk/Y (BUFx16f_ASAP7_75t_SL)
    ...
         -10777.7   slack (VIOLATED)

The run was stopped, and the views are now written from the partition's
clock tree database, whose model gives the clock pin 4.7 fF and a clock
tree path of 112 to 188 ps at SS.

Results
-------

=======================================  ================  ================  ================
figure                                   top-3 tree        top-4 tree        top-5 tree
=======================================  ================  ================  ================
encode clock gate on                     gates' tree       gates' tree       clock pin's net
delay buffers inserted for balancing     225               67                37
top registers, min / mean / max (ps)     104 / 453 / 501   90 / 457 / 501    90 / 335 / 383
partition clock pin ``u_enc/clk`` (ps)   263               266               128
fetch buffers, lane 0 / lane 1 (ps)      468 / 452         465 / 445         347 / 328
header cache data / tags (ps)            501 / 460         501 / 461         383 / 343
hold buffers                             43, then stopped  1,814             827
setup WNS / TNS after repair (ps)        -87.0 / -13,858   -141.6 / -6,506   -132.6 / -4,248
hold WNS after repair (ps)               -49.7             -0.1              +3.9
=======================================  ================  ================  ================

In top-3 and top-4 the top's registers arrive at about 455 ps on
average, against the 350 ps cap. The encode clock gate, although fixed
beside the ``clk`` pin, was a leaf of the tree that the builder makes for
all 190 clock gates, three buffers deep, so the partition's pin saw the
clock at 266 ps. The builder then delayed the top's register tree by a
chain of 12 delay buffers (239 ps) to match the partition behind that
pin::

     85.0   85.0 ^ clk (in)
     33.4  118.3 ^ delaybuf_55_clk/Y (BUFx16f_ASAP7_75t_SL)
    ...
     18.8  324.0 ^ delaybuf_66_clk/Y (BUFx16f_ASAP7_75t_SL)
     17.2  341.2 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)

For top-5 the clock stage takes the encode clock gate off the tree before
it is built and hangs it on the clock pin's net afterwards. The
partition's pin now sees the clock at 128 ps, the register tree is not
delayed, and the top's registers arrive at 335 ps on average. The
partition's registers see 128 ps at its pin plus 230 to 310 ps inside by
the partition's own trial, so 360 to 440 ps.

In top-3 the failing setup paths after the tree were port paths, such as
``axi_rid`` into ``lookup_rsp_data`` (-94 ps, 168 endpoints), because the
ports' budgets count from the mean arrival at their registers, and hold
repair stopped at the header cache data bank's write data (-53.6 ps at
``wd_in[54]``) with ``RSZ-0064``. In top-4 hold was repaired, and the worst
setup paths end at the SRAMs that hang one buffer early: the AXI4
master's ``read_ptr_q`` into the lane 0 fetch buffer (-141.6 ps, 28
endpoints) and the header writer's ``serve_update_q`` into the header
cache data bank (-126.0 ps, 29 endpoints).

What remains open
-----------------

The insertion cap of 350 ps is met on average by the top's registers but
not by its slowest ones (383 ps at the header cache data bank) nor by the
partition's. The partition's own tree (230 to 310 ps) is the larger part,
with its level-4 nets and the delay buffers before its clock gates. The
SRAMs that hang one buffer early now carry the worst setup paths after
the tree. A trunk from the ``clk`` pin and a strong SLVT buffer after the
encode clock gate were not tried.

Leaf buffers and clock-pin slew
-------------------------------

Sign-off's clock check holds every register's clock pin to 60 ps of slew
at TT. Run top-10 failed it at 46 pins (86.8 ps) and run enc-8 at ten
(92.4 ps). The worst leaf at the top drove 14 registers of the body
writer's slot 1 from a ``BUFx16f`` at y = 56 um, while the registers lie
between y = 100 and 121 um in the clamp column. The leaf buffer's own
output slew was 10 ps, and the 60 um wire to its registers made the rest.
The tree leaves such buffers at their branch point.

The trials below rebuilt the top's tree on the placed database of top-10
and the partition's on that of enc-8, with ``flow/fbc/clock.tcl`` and
``flow/fbc_enc/clock.tcl`` run by hand, and read the slew at TT with
placement parasitics (the routed figures of top-10 were 1.3 times these):

=========  =========================================  ==========  ===========  =============
level      tree                                       pins over   worst slew   max insertion
                                                      60 ps       at TT (ps)   at SS (ps)
=========  =========================================  ==========  ===========  =============
top        as in top-10                               22          67.2         --
top        clusters of 10 sinks, 25 um across          22          67.2         378.9 (bank)
top        leaf buffers moved to their registers      0           22.6         378.8 (bank)
fbc_enc    as in enc-8                                5           117.4        359.3
fbc_enc    leaf buffers moved to their registers      2           76.5         359.3
fbc_enc    as above, clusters of 10 sinks, 30 um      2           76.5         356.0
fbc_enc    as above, ``-no_insertion_delay``          2           76.5         361.4
=========  =========================================  ==========  ===========  =============

The flow now moves each leaf buffer, with the tree's dummy loads on its
net, to the mean position of its registers when it stands more than 10 um
away, and legalizes it there (69 buffers at the top, 61 in the
partition). Smaller clusters changed nothing, because the far leaves
were not the cluster's but the branch point's.

Two partition pins stay over in the estimate, ``in_tile[2]`` and
``in_tile[7]``. Their leaf also clocks four ``in_data`` registers at the
west edge, 124 um away, so its mean position helps neither group. Such a
leaf would need splitting, which the flow does not do yet.

The partition's latest registers are the staging banks' output registers
of lanes 0 to 2, at 356 to 361 ps in every trial. Their path starts with
four delay buffers (88 ps) between the pin buffer and the register tree's
root, which the tree builder adds to balance the ungated registers against
the subtrees behind the 202 clock gates, and ends with 88 ps into a leaf
buffer behind a level-4 buffer that drives 25 loads at 70 ps of slew.
Without insertion-delay balancing the gated subtrees themselves reach
361 ps, so the cap needs a shorter path through the gates' tree, not less
balancing. That is still open.

Branch buffers far from their leaves
------------------------------------

Run enc-10 placed the partition at a density target of 0.55, which spread
the middle lanes outward (lane 1 at 52.2% instead of 55.4% when placed).
Its first tree reached 260 / 312 / 437.7 ps (min / mean / max) at SS from
the partition's pin, against 264 / 300 / 341 ps in enc-9. The latest
registers were lane 3's bank output registers at the south-west corner.
Their leaf buffer sat beside them, but its parent, a level-5 ``BUFx16f``
at y = 58 um, fed seven leaves between y = 1 and 10 um and lane 3's two
banks, so the far leaf saw this on its input::

    clkbuf_leaf_223_clk_regs A arr 387.1 slew 317.1  Y arr 437.2 slew 36.2
    clkbuf_5_1__f_clk_regs   A arr 262.4 slew 14.5   Y arr 282.2 slew 21.1
    Net clknet_5_1__leaf_clk_regs  wire 19.9 fF, pins 55.0 fF, 9 loads

The tree builder places a branch buffer at its branch point, not among its
loads. The clock stage now moves each branch buffer to the middle of its
loads after the leaf moves, level by level, up to four levels above the
leaves. On the same placement this moved 27, 7 and 1 buffers at the first
three levels and gave the figures below (tree only, placement parasitics,
before timing repair):

=================================  ===========  ============  ===========
tree on enc-10's placement         min (ps)     mean (ps)     max (ps)
=================================  ===========  ============  ===========
leaf moves only                    260.1        311.8         437.7
leaf and branch moves              263.9        312.0         363.6
=================================  ===========  ============  ===========

The latest registers are then lane 0's bank output registers in the
north-west corner, 22 ps later than in enc-9, since the lower density
leaves their lane's logic further from the pin.

A separate trial on enc-9's placement looked at the gated subtrees. The
tree builder moves each clock gate to the middle of its registers'
bounding box, so the input stage's gate went from (31.4, 66.7) to (72.3,
57.2) um, because ten of its 140 registers lie at the east edge, and its
west registers then hang 70 um from it. Moving the 23 registers that lay
more than 40 um from their leaf to a nearer leaf of the same gate lowered
the maximum by 3 ps only (341.2 to 338.3 ps), and held clock gates at their
placed spots made it worse (377.8 ps). Neither is in the flow. The gated
subtrees still need a shorter path, with the input gate's registers split
between a west and an east branch.

Bank clock pins
---------------

Run top-21 met setup by +0.9 ps at sign-off, on paths from the header
writer's ``serve_update_q`` into the header cache's data bank
(``wd_in[46]`` and 16 more pins within 20 ps). The top's next worst
endpoint had +11.5 ps. The capture side of that path shows the bank's
clock pin at the end of a long wire, and the data side shows a hold
repair cell::

     11   57.9331    0.0259    0.0264    1.1049 ^ clkbuf_4_0__f_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
                     0.1609    0.0638    1.1687 ^ u_hdr_cache.u_data_ram.u_macro/clk (fakeram_256x128)
     ...
      1    7.9364    0.1480    0.1823    1.1053 v hold4941/Y (HB4xp67_ASAP7_75t_R)
                     0.1111    0.0029    1.1082 v u_hdr_cache.u_data_ram.u_macro/wd_in[46] (fakeram_256x128)
                                         0.0009   slack (MET)

The top's clock stage hung each bank directly on the leaf net nearest to
it, without a buffer of its own. The nearest net is found from the bank's
origin, but the top's banks are 42 to 84 um tall, with their clock pins at
the far end. The data bank's origin is at (168.5, 32.4) um and its clock
pin at (185.2, 116.0) um, and the chosen net's driver stood at (189.6,
17.0) um. The pin saw 64 ps of wire and 161 ps of slew, and the bank's
clock came about 30 ps after its registers' instead of early. Hold repair
then delayed its inputs: 68 delay cells stood in the buffer chains before
the data bank's inputs and 17 before the tag bank's, against none before
the fetch buffers', whose clocks were about 40 ps earlier. Run top-20 had
the same structure, and its worst path into the data bank carried three
delay cells (345 ps).

Two ways of clocking the banks were tried on top-21's placement, with the
top's clock stage and then its global routing stage run by ``make`` in a
copy of the closing run's build (figures from global routing, SS,
parasitics estimated from the global routes, clock group only):

=======================================  ==============  ===================  ===================
figure                                   top-21          own buffer, fed one  own buffer, fed from
                                                         level up             the leaf net
=======================================  ==============  ===================  ===================
data bank clock (ps)                     303.2           254.2                302.5
tag bank clock (ps)                      270.6           248.9                275.1
fetch buffers' clocks, lane 0 / 1 (ps)   261.2 / 262.8   249.6 / 247.1        271.9 / 274.6
delay cells before the banks' inputs     85              0                    58
hold repair cells in the top             1,138           592                  925
data bank's worst input slack (ps)       +3.9            +107.8               +1.5
fetch buffers' worst input slack (ps)    +54.0 / +53.3   +43.8 / +54.9        +63.3 / +63.4
worst setup slack (ps)                   +2.8            +4.1                 +1.5
stage report WNS / TNS (ps)              -4.1 / -5.4     -2.9 / -2.9          -3.1 / -3.4
stage report hold WNS (ps)               +6.0            +6.3                 +6.2
=======================================  ==============  ===================  ===================

A buffer fed from the same leaf net only moves the long wire to the
buffer's input, so the bank stays as late. Fed one level up, as the
partition's banks are, the buffer stands at the pin and the upper net's
strong driver takes the distance, so every bank comes 12 to 49 ps earlier.
At the clock stage the banks then stood 29 to 42 ps ahead of the mean
register (294.9 ps), within the plan's 40 ps. The flow now does this at the
top as well (commit ``fac9069``). The worst top paths at global routing
are then the decoder's ``position`` into a clock gate's enable and the
``axi_arready`` port into ``lane_owed_q``, which read +3 to +4 ps at global
routing in all three builds, as they did in top-21, whose sign-off then
read +11.5 ps or more on every endpoint outside the data bank.

The nearest net is still found from each bank's origin rather than from
its clock pin. A third trial measured from the pin instead, at both
levels, on top-21's and enc-18's placements (global routing figures as
above):

========================================  ==============  ==============
figure                                    from origin     from pin
========================================  ==============  ==============
top, header cache data / tag bank (ps)    254.2 / 248.9   241.7 / 239.5
top, hold repair cells                    592             583
top, worst setup slack (ps)               +4.1            +4.1
partition, staging bank clocks (ps)       288.2 to 299.1  280.0 to 287.5
partition, hold repair cells              937             866
partition, stage report setup WNS (ps)    +0.1            +0.6
========================================  ==============  ==============

The partition's column "from origin" is enc-18 as built. Measuring from
the pin helps a little at both levels, and most in the partition, whose
tree it changes. It is not in the flow yet, because the closing run
enc-19/top-22 had already started from ``fac9069``.

Gated subtrees at the top
-------------------------

With the banks on their own buffers, the top's latest sinks at the clock
stage are still the body writer's two slot gates, each of 180
registers under one gate, its root buffer and two more levels (336 to
358 ps in top-21's tree, placement parasitics). The partition cuts such
gates by cluster and lets each gate drive its branch buffers
(``split_wide_gates`` and ``drop_gate_roots``), and the top did neither.
A fourth trial added both steps to the top's clock stage, on top-21's
placement and with the banks' buffers of commit ``fac9069``:

========================================  ==================  ==================
figure                                    ``fac9069``         gates split, roots
                                                              dropped
========================================  ==================  ==================
gates split / copies added                --                  46 / 62
gate root buffers removed                 --                  255
clock stage insertion, mean / max (ps)    294.9 / 358.4       280.7 / 308.0
clock stage setup / hold (ps)             -6.6 / +6.0         +2.2 / +5.6
global route setup / hold (ps)            -2.9 / +6.3         +1.7 / +6.3
worst setup slack, clock group (ps)       +4.1                +2.6
hold repair cells                         592                 411
instances at global routing               49,677              49,324
========================================  ==================  ==================

Each body writer slot gate became five of 26 to 55 registers, and the
AXI master's entry gates two each. The top's latest sink at the clock
stage comes 50 ps earlier and its mean 14 ps earlier. Setup at global
routing is about the same, since repair stops near zero in both. The step
is not in the flow yet, because the closing run enc-19/top-22 had
already started from ``fac9069``; it is the next change to the top's
tree, judged then on the routed and extracted design by the top's port
skew and flat insertion.
