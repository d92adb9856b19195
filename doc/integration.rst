Fanning-FBC integration guide
=============================

Fanning-FBC is delivered as one hard block, ``fbc``, for the render-output
slice. It is built in ASAP7 for 1.067 GHz at SS (0.63 V, 100 C) and is
placed as a macro of 295.92 x 147.96 um with its own power grid and bumps.
Inside it, the encode partition ``fbc_enc`` is a hardened block of its own on
the switched supply VDD_ENC, clamped into the always-on top. The block's
ports, registers and ordering rules are in the interface guide, and its
function is in the block plan.

Figures are from the closing run, enc-24 (partition, laid out from commit
``8ecab8f``) and top-26 (top, on enc-24's views, laid out from commit
``c4a1337``), signed off by one ``make signoff`` at commit ``c4a1337``, as
its sign-off reports, checks and hand-off give them, except where a table
or sentence names another run. That hand-off is release 1.6. The RTL
after ``c4a1337`` changes the decoder channels (a three-word prefetch
queue and the order of their fetches) and the AXI4 master's R buffer
(entries shared by both lanes), which no hand-off described here
contains. The closing run enc-26/top-28, at commit ``c64e486``, lays that
RTL out and gives SIGNOFF PASS at both levels, but its top's east region
is over the project's utilization band (58.1% against 58%), so it is not
a release. The texture ports' rate is missed with some L2 orders that the
interface guide names (Texture ports).

Outline and placement
---------------------

The block's origin is its lower left corner, and the partition sits at
(4.032, 4.032) um inside it. You see the partition only through the block's
pins and supplies.

==============  ============================  ==================================================
region          place (um)                    contents
==============  ============================  ==================================================
west channel    x 0 to 4.032                  pixel-port buffers, the ``pix_ready`` clamp
south corridor  x 0 to 162.090, y 0 to 4.032  clock pin and root, encode clock gate
``fbc_enc``     x 4.032 to 162.090,           the encode partition, 158.058 x 143.91 um
                y 4.032 to 147.942
clamp column    x 162.090 to 166.158          clamps, first registers of the compressed data
east region     x 166.158 to 295.92           AXI4 master, writers, header cache, decoder lanes,
                                              APB and power control
==============  ============================  ==================================================

Pins lie over the top's own area. Edge pins stay off M6 and M7, because
the supply straps on those layers reach the outline. The spans below are
where the flow spreads each group, and ``fbc.lef`` gives every pin's place.

================  ===========================================================  =====  ==================  =====
interface         ports                                                        edge   span (um)           layer
================  ===========================================================  =====  ==================  =====
pixel port        ``pix_valid``, ``pix_ready``, ``pix_data``, ``pix_tile``     west   y 63.532 to 87.032  M4
texture port 1    ``tex1_*``                                                   east   y 53.5 to 70.8      M4
texture port 0    ``tex0_*``                                                   east   y 74.5 to 91.8      M4
AXI4 master       ``axi_*``                                                    north  x 168 to 268        M5
clock             ``clk``                                                      south  x 150               M5
control and test  ``rst_n``, ``presetn``, ``pclk``, ``pwr_req``, ``pwr_ack``,  south  x 168 to 190        M5
                  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
APB slave         ``apb_*``                                                    south  x 192 to 266        M5
================  ===========================================================  =====  ==================  =====

The abstract blocks M1 to M9 over the whole outline, so none of your
wiring can cross the block. The layers carry:

=========  ===================================================  ==================================================
layer      over the top's own area                              over the partition
=========  ===================================================  ==================================================
M1, M2     cell rails on VDD and VSS, signals on M2             cell rails on VDD_ENC and VSS, signals on M2
M3, M4     signals, the west and east pins on M4                signals, SRAM pins on M4
M5         signals and clock, VDD and VSS straps at 2.16 um,    signals and clock, VDD_ENC and VSS straps
           the north and south pins
M6         signals and clock, VDD and VSS straps at 4.32 um     signals and clock, VDD_ENC and VSS straps
M7         signals and clock, VDD and VSS straps at 8.64 um     signals and clock, VDD_ENC and VSS straps, which are
                                                                the partition's supply pins
M8         VDD and VSS straps, 1.6 um at 8 um pitch; one pair   VDD_ENC and VSS straps, bridged in VSS to the top's
           in the south corridor takes VDD to the west channel
M9         VDD and VSS straps and their bump pins               VDD_ENC and VSS straps and their bump pins
=========  ===================================================  ==================================================

Bumps
~~~~~

The block's supplies come from its own bumps on a 40 um grid, each a 16 um
pad, with power and ground in turn. There are 28 bumps: 6 on VDD, 8 on
VDD_ENC and 14 on VSS. VDD_ENC bumps lie only over the partition. The
centres are at x = 20, 60, ..., 260 um and y = 20, 60, 100, 140 um:

=========  =========  =========  =========  =========  =========  =========  =========
y \\ x     20         60         100        140        180        220        260
=========  =========  =========  =========  =========  =========  =========  =========
140        VSS        VDD_ENC    VSS        VDD_ENC    VSS        VDD        VSS
100        VDD_ENC    VSS        VDD_ENC    VSS        VDD        VSS        VDD
60         VSS        VDD_ENC    VSS        VDD_ENC    VSS        VDD        VSS
20         VDD_ENC    VSS        VDD_ENC    VSS        VDD        VSS        VDD
=========  =========  =========  =========  =========  =========  =========  =========

In the LEF, the part of each M9 strap that lies under a pad is a pin of its
net. The M9 straps end short of the north edge, so the pins of the north
row stop where their straps end.

Supplies and power
------------------

=======  =======  =======================  =============================  =====================  =========================
rail     voltage  domain                   switched                       power at the workload  static drop
=======  =======  =======================  =============================  =====================  =========================
VDD      0.70 V   top, always on           no                             21.95 mW               1.14% (top-26)
VDD_ENC  0.70 V   ``fbc_enc`` (``u_enc``)  by the SoC, outside the block  37.82 mW (enc-24)      0.20% inside (enc-24) and
                                                                                                 0.96% at the top (top-26)
VSS      0 V      both                     no                             59.77 mW (top-26)      0.20% and 1.14%
=======  =======  =======================  =============================  =====================  =========================

Power is at TT, in ``func``, on the bench's ``workload`` run. The top's
run gives 59.77 mW for the whole block and the partition's own run 37.82
mW, so VDD is taken as the difference, 21.95 mW. The drop limit is 3% at
1.25 times the workload's power, which is 2.4% at the workload, and the
specification gives 1.9% of it to the top and 0.5% to the partition.

Each level's sign-off run solves its own grid. The partition's run feeds
VDD_ENC and VSS at its M7 supply pins, and the top's run takes the
partition as one load on each rail, at a single node of ``u_enc``. The two
drops add, so the top's maps of VDD_ENC and VSS in the hand-off
(``ir/fbc_VDD_ENC.png`` and ``ir/fbc_VSS.png``) show the partition's own
run over its outline with the top's drop at ``u_enc`` added to every node.
Outside the partition, the VSS map shows the top's own nodes. In the
closing run enc-24/top-26, the sums are:

=======  =================  ===================  =================  ==================================================
rail     top, at ``u_enc``  partition, worst     sum, worst         place of the worst sum (um)
=======  =================  ===================  =================  ==================================================
VDD_ENC  6.74 mV (0.96%)    1.39 mV (0.20%)      8.13 mV (1.16%)    (58.63, 83.95), clock buffer ``clkbuf_1_0_0_clk``
VSS      4.87 mV (0.70%)    1.40 mV (0.20%)      6.27 mV (0.90%)    (12.39, 135.41), staging bank 0 of lane 0
=======  =================  ===================  =================  ==================================================

Places are in the block's coordinates, and percentages are of the 0.70 V
supply. The block's worst VSS drop is the top's own, 7.99 mV (1.14%) at
the input buffer of ``pix_data[113]`` in the west channel (0.86, 84.51 um).
The project's ``ir_maps`` check fails when a sum exceeds 2.4%.

The block holds no power switch. You switch VDD_ENC and keep VDD on
whenever the block is in use. Both rails have the same voltage, so no level
shifter is used. Every partition output passes an AND2 clamp powered from
VDD, which drives 0 while the clamp enable is low. The partition keeps no
state across a power cycle. The power intent is in ``fbc.upf``, with the
states ``run`` (VDD_ENC on) and ``encode_off``.

Power sequence
~~~~~~~~~~~~~~

``fbc_pwr_ctrl`` owns the clamps, the encode clock gate, the partition reset
and ``pwr_ack``. ``pwr_req`` is registered once on ``clk`` with no
synchronizer, so you must drive it from a ``clk`` register within its port
budget (330 ps). Raise ``pwr_req`` only while ``pwr_ack`` is 0.

To power the encoder up, turn VDD_ENC on, wait until it is stable, then
lower ``pwr_req``. The block starts the encode clock and holds the partition
in reset for 16 cycles, opens the clamps for 4 more cycles while the reset
holds, then releases the reset and lowers ``pwr_ack``. In the isolation
simulation of the final netlists of enc-24/top-26, ``pwr_ack`` fell 21.9 ns
after the rail returned, with ``pwr_req`` lowered one cycle after the rail.

To power it down, raise ``pwr_req``. The pixel port finishes the tile in
progress and then holds ``pix_ready`` low, the lanes drain, and every body
and header write is answered. The clamps then close, the partition is put
in reset with its clock gated off, and ``pwr_ack`` rises. Switch VDD_ENC off
only after that. If you lower ``pwr_req`` before ``pwr_ack`` rises, the
power-down is abandoned and encoding resumes. Once the clamps are set,
``pwr_ack`` rises first and a power-up follows. Decoding runs throughout.

======================================  ===========  =================  ============  ===========
state                                   clamps       partition outputs  encode clock  ``pwr_ack``
======================================  ===========  =================  ============  ===========
off (``func_encoff``), after ``rst_n``  closed       0                  stopped       1
power-up, 16 cycles in reset            closed       0                  running       1
power-up, 4 cycles still in reset       open         passed             running       1
running (``func``)                      open         passed             running       0
test (``scan_mode`` = 1)                forced open  passed             forced on     any
======================================  ===========  =================  ============  ===========

``rst_n`` puts the controller in the off state and, with the encode domain
off, the domain stays off and ``pwr_ack`` stays 1. The block leaves the off
state by a power-up as soon as it samples ``pwr_req`` at 0, so keep
``pwr_req`` at 1 through ``rst_n`` while VDD_ENC is off. ``presetn`` alone
resets the APB registers and the ``pclk`` side of the crossings only, so the
power state is kept, and CTRL.ENABLE is cleared.

Clocks and resets
-----------------

=========  ========  ============================================================
clock      period    use
=========  ========  ============================================================
``clk``    0.937 ns  everything but the APB registers; the encode clock is ``clk``
                     after the gate in ``fbc_pwr_ctrl``
``pclk``   10 ns     APB slave, register file, its side of the crossings;
                     asynchronous to ``clk``
both       10 ns     scan shift, from the tester
=========  ========  ============================================================

Each level's tree is built from its own clock pin. Insertion delay is the
late arrival of the rising edge at every register and SRAM clock pin, flat
from the clock pin at SS with the constraints' 5% derate, in runs top-26
and enc-24:

===========  ========  =====  ========  =========  ========
domain       sinks     SRAMs  min (ps)  mean (ps)  max (ps)
===========  ========  =====  ========  =========  ========
top, clk     10,533    4      201.0     243.4      270.7
partition    14,021    8      242.8     282.6      327.2
top, pclk    190       0      89.7      93.2       98.5
===========  ========  =====  ========  =========  ========

The port budgets below count from the mean clock arrival at the block's
port registers, so that is the figure that your tree must balance against.
The sign-off run top-26 measures it in ``func`` with the mode constraints:

=========  ========  ========  ========
clock      SS (ps)   TT (ps)   FF (ps)
=========  ========  ========  ========
``clk``    224.1     174.9     148.8
``pclk``   85.4      62.8      51.1
=========  ========  ========  ========

Deliver each clock to the registers that face the block that much later
than to the block's pin, or take the difference from the budget.

Clock tree arcs
~~~~~~~~~~~~~~~

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
in the Liberty views give its earliest and latest sink, measured from the
clock pin. They are tables over the transition at the pin, from 0 to 160
ps, and they carry no derate. The top's ``clk`` arcs cover both domains,
because the partition's own arcs are looked up at the transition that
the top delivers to the partition's pin and added to the arrival there.
Look the arcs up at the transition that your tree gives the pin, and
apply your own derate.

The insertion table above is measured with the block's own constraints,
so a ``BUFx2_ASAP7_75t_R`` drives each clock pin and every delay carries
the 5% derate. The flat figure is then the buffer's own delay plus the
arc at the buffer's transition, both derated. At SS, in run top-26 with
enc-24 (rising edge):

===========================================  =========  ========
figure                                       ``clk``    ``pclk``
===========================================  =========  ========
transition at the pin from the buffer        31.4 ps    57.6 ps
buffer delay to the pin's first loads        12.7 ps    25.8 ps
``max_clock_tree_path`` at that transition   299.1 ps   70.6 ps
latest sink, flat, without derate            311.65 ps  93.9 ps
latest sink, flat, with the 5% derate        327.2 ps   98.5 ps
===========================================  =========  ========

For ``pclk`` the sum is 2.5 ps above the flat figure, because the wire
that the buffer drives before the root buffer counts in the flat buffer
delay and also in the arc. The insertion table gives the earliest ``clk``
sink by its late arrival (201.0 ps). The ``min_clock_tree_path`` arc
is the earliest early arrival, 170.4 ps at the buffer's early transition
of 24.6 ps. With the buffer and the 0.95 early derate, the flat earliest
arrival is 170.8 ps.

The arcs of release 1.3 were scalars written at an ideal clock edge, so
the top's ``max_clock_tree_path`` at SS read 279.7 ps against 315.1 ps
flat in run top-22. The buffer's delay took 12.5 ps of the difference, the
derate 15.0 ps, the transition at the pin 3.4 ps, and the partition's pin
4.5 ps, where the top delivers 21.2 ps of transition. The views of enc-24
and top-26 hold tables, and their rising arcs read:

=========  =====  ======  =================  ==================  ==================
level      clock  corner  release 1.3        at 0 ps             at 40 ps
                          min / max (ps)     min / max (ps)      min / max (ps)
=========  =====  ======  =================  ==================  ==================
fbc        clk    SS      165.9 / 279.7      165.5 / 295.7       172.7 / 299.7
fbc        clk    TT      135.1 / 227.6      133.3 / 228.1       138.9 / 230.9
fbc        clk    FF      119.3 / 202.2      116.6 / 192.8       121.1 / 194.9
fbc        pclk   SS      50.4 / 61.6        48.4 / 61.0         56.0 / 68.5
fbc        pclk   TT      40.2 / 50.2        38.5 / 49.7         44.6 / 55.6
fbc        pclk   FF      35.0 / 44.8        33.6 / 44.4         38.6 / 49.1
fbc_enc    clk    SS      195.6 / 263.9      185.4 / 275.7       192.7 / 283.1
fbc_enc    clk    TT      154.9 / 204.2      143.9 / 213.8       149.6 / 219.4
fbc_enc    clk    FF      133.4 / 175.8      122.3 / 181.3       127.0 / 185.9
=========  =====  ======  =================  ==================  ==================

``make handoff`` compares the SS arcs of both levels with the flat clock
check of the same build, and fails on a difference above 2.0 ps. The
flat figures there are measured with the views constraints and the
buffer's transition at each clock pin, and with the transition that
the top delivers at the partition's pin. On the views of enc-24 and
top-26 every arc agrees within 0.2 ps. The flat check measures SS only, so
the TT and FF arcs are not compared.

The partition's other arcs are still written at an ideal clock edge,
so in the top its outputs come about 4.5 ps later at SS than its view
says (top-26 delivers 20.8 ps of transition to the partition's pin). In
run top-22, timing the top with the new partition views gave the same
slack as with those of release 1.3 (setup +16.6 ps at SS, hold +4.5 ps at
FF in ``func``, identical to 0.01 ps), because its other arcs are
unchanged and OpenSTA times no path through the tree arcs. The flat timing
check covers the partition's real clock.

Both resets are active low, asserted asynchronously and released through
two synchronizer flops into their own clock. Assert both together at
power-on.

===========  =================  ==============================================================
reset        minimum length     effect
===========  =================  ==============================================================
``rst_n``    64 ``clk`` cycles  every ``clk`` register, the AXI4 port (it is ARESETn) and the
                                partition; tiles in progress are lost and the tag RAM is cleared
``presetn``  4 ``pclk`` cycles  the APB registers and the ``pclk`` side of the crossings; the
                                ``clk`` logic keeps running, a tile in progress finishes
===========  =================  ==============================================================

After either reset the pixel and texture ports stay not ready until a
copy of the configuration made after the reset has crossed: at most
120 ns after ``presetn``, and at most 69.4 ns after ``rst_n`` rises for the
pixel port (the texture ports also wait about 245 ns for the tag RAM to be
cleared). After ``presetn`` they then wait until software sets
CTRL.ENABLE. AWVALID, WVALID and ARVALID are 0 from the assertion of
``rst_n``.

Timing
------

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the
block's constraints. Budgets are the delay allowed outside the block, from
the port registers' mean clock arrival, with no hold margin:

=================  =====================  ======  =================  ===================
interface          ports                  clock   budget outside     left inside
=================  =====================  ======  =================  ===================
pixel port         ``pix_*``              clk     375 ps             534 ps
texture ports      ``tex*``               clk     420 ps             489 ps
AXI4 master        ``axi_*``              clk     515 ps             394 ps
power handshake    ``pwr_*``              clk     330 ps             579 ps
scan chains 0-6    ``scan_in/out[6:0]``   clk     30% of the period  --
APB slave          ``apb_*``              pclk    5 ns               4,972 ps
scan chain 7       ``scan_in/out[7]``     pclk    30% of the period  --
=================  =====================  ======  =================  ===================

Both resets are bounded to 937 ps from their pins to the first stage of
their synchronizers, with no hold check. ``rst_n`` also reaches AWVALID,
WVALID and ARVALID through the gates that hold them low, and that path is
bounded to 937 ps with the whole AXI4 budget of 515 ps and the uncertainty
counted against it. It therefore has 394 ps inside the block, as the
registered AXI4 outputs do, and took 284.7 ps to ``axi_arvalid`` at SS in
run top-26. Setup is checked with 28 ps of
uncertainty and hold with 8 ps, with 5% OCV on cells and wires, and 10% on
the SRAMs. Paths between ``clk`` and
``pclk`` are bounded to 937 ps without clock latency and have no hold
check, because the crossings hold their data while a request passes two
synchronizer stages.

The Liberty views are ``fbc_ss.lib`` (0.63 V, 100 C), ``fbc_tt.lib`` (0.70 V,
25 C) and ``fbc_ff.lib`` (0.77 V, 0 C). They are written from the final
database with the clocks alone, with no driving cell, derate or
uncertainty, and with ``clk`` and ``pclk`` asynchronous. Add your own. Their
clock-to-output arcs hold the tree's insertion, and their clock tree arcs
are described under Clock tree arcs. ``scan_en`` and
``scan_mode`` are left free, so one view serves every mode, and you select
the mode with case analysis:

================  =========================================  ==========================================
mode              meaning                                    held
================  =========================================  ==========================================
``func``          encode and decode running                  ``scan_en`` = 0, ``scan_mode`` = 0
``func_encoff``   encode domain off, clamps closed, decode   as ``func``, clamps held closed
``scan_shift``    shift at 100 MHz on both clocks            ``scan_en`` = 1, ``scan_mode`` = 1
``scan_capture``  capture at 100 MHz, ``clk`` and ``pclk``   ``scan_en`` = 0, ``scan_mode`` = 1
                  pulsed in separate capture cycles
================  =========================================  ==========================================

Capture has constraints of its own at both levels (``fbc_scan_capture.sdc``
and ``fbc_enc_scan_capture.sdc`` in the hand-off), but it is not a sign-off
mode. The project's capture timing check times it instead. Your test
program must pulse ``clk`` and ``pclk`` in separate capture cycles, so that
no crossing launches and captures on one edge. In run top-22 the ``pclk``
tree was 110 to 150 ps shorter than the ``clk`` tree, and with both clocks
on one shared edge, 75 ``clk`` endpoints of the crossings missed hold at SS
(by up to 79.4 ps) and 79 at FF (by up to 76.5 ps). Of the 79, 66 were the
``clk`` copies of the configuration bases (``cfg_hdr_base``,
``cfg_body_base``), and the rest the crossing's request synchronizer and
control flops. The crossings therefore keep their functional bound and have
no hold check in capture. The top's file also marks the enable of the
encode clock gate don't-care, because OpenSTA stops the clock at a gate
whose enable is held at 1.

Capture timing of the closing run enc-24/top-26, with the sign-off runs'
netlists and parasitics, and the partition as its Liberty view when the
top is timed alone (slack in ps):

================  ========  =======  ========  =======
design            setup SS  hold SS  setup FF  hold FF
================  ========  =======  ========  =======
partition alone   +6,709.3  +20.6    +6,824.2  +2.1
top alone         +109.3    +23.4    +226.9    +5.1
flat              +109.3    +20.6    +226.9    +2.1
================  ========  =======  ========  =======

Hold in capture is the same as in ``func`` flat and at the top, because
capture times the functional paths on the same trees and hold does not
depend on the period. The partition alone differs at SS, where its
``func`` constraints give the path from ``scan_in[0]`` +20.3 ps and
capture gives it +21.2 ps. The worst hold endpoint is the write data of
the partition's staging SRAM (``in_data[27]`` to ``wd_in[27]`` of lane 1's
``u_bank0``), and at the top that of the header cache's tag SRAM
(``wd_in[25]``, from ``u_hdr_cache.tag_wdata_q``). Setup is set by the
bound from ``rst_n`` to the AXI4 valids (``axi_arvalid``) and, in the
partition, by the scan-out budget.

Parasitics are extracted at the platform's one RC corner (typical), which
serves SS, TT and FF alike.

The hand-off holds the constraints of each mode at each corner in a file
that reads no other file, ``constraints/<level>_<mode>_<corner>.sdc`` (for
example ``fbc_func_ss.sdc``). The flow's own constraints find the register
nearest the mean clock arrival with a procedure of the sign-off command and
name its clock pin as the reference of every port delay. The hand-off files
carry that register's arrival as a figure instead. Its late arrival is added
to every ``-max`` input delay and taken from every ``-max`` output delay, and
its early arrival is used in the same way for ``-min``, which is how the
timer treats a reference pin. A bound that ends at output ports is the
exception. The timer counts it without the reference pin's arrival, so the
hand-off file takes the late arrival from the bound as well (937 ps less
243.1 ps at SS for ``rst_n`` to the AXI4 valids), and the path keeps its
394 ps. A comment above the budgets names the
register, its two arrivals, the mean and the files that they were measured
on. Figures are given rather than the reference pin because that register
exists only inside the block's netlist. When you time the block through its
Liberty view at the chip level, the figure tells you how long after the
block's clock pin each budget begins. A figure holds for its own corner, so
read the file of the corner that you time. The files propagate every clock.

``make handoff`` measures the figures in one OpenSTA session a mode and
corner, on the collected netlist, SPEF and Liberty, and reads each file back
in a fresh session. Every port delay (per clock, side and edge) and every
port's worst setup and hold slack must be within 0.1 ps of what the flow's
own constraints give in the same kind of session. Every other constraint
must be written back alike, and the file must read without a warning. The
SS figures of run enc-24/top-26 are:

===========  ==========  =====  =========  =========  =========  ==========
level        mode        clock  registers  mean (ps)  late (ps)  early (ps)
===========  ==========  =====  =========  =========  =========  ==========
``fbc``      every mode  clk    10,534     224.0      243.1      205.0
``fbc``      every mode  pclk   190        85.4       93.2       77.7
``fbc_enc``  every mode  clk    14,021     234.9      253.3      216.5
===========  ==========  =====  =========  =========  =========  ==========

In the kit's Liberty the clock gates' arcs from ``CLK`` to ``GCLK`` carry
conditions on their enables, and OpenSTA gives ``GCLK`` no clock arrival
while case analysis holds an enable at 1, as ``scan_en`` does in
``scan_shift``. The session marks every gate's enables don't-care before
the constraints are read, so each mean counts every register, in
``scan_shift`` as in ``func``. The hand-off of enc-24/top-26 names the
same reference registers in every mode. Without the marks, in runs enc-19
and top-22, the top's ``scan_shift`` mean rested on the 1,261 registers
that no gate drives (208.1 ps at SS) and the partition's on 1,556
(244.3 ps).

Test
----

Every flop is a scan flop, stitched by location. Each chain lies in one
domain and on one clock, and none ends on a synchronizer's first stage.
Lengths are from runs enc-24 and top-26:

=======  ===========  ======  ==========
chain    domain       clock   flops
=======  ===========  ======  ==========
0 to 2   partition    clk     3,503 each
3        partition    clk     3,504
4        top          clk     3,509
5, 6     top          clk     3,510 each
7        top          pclk    190
=======  ===========  ======  ==========

Shift both clocks at 100 MHz, so the longest chain loads in 35.1 us.
``scan_en`` selects the scan inputs of every flop and is also the clock
gates' test enable. ``scan_mode`` opens the clamps and forces the encode
clock on, so both domains shift and capture together, and VDD_ENC must be
on in test. ``scan_out[3:0]``, the partition's chains, read 0 unless
``scan_mode`` is 1. Hold ``scan_mode`` at 0 in functional operation.

Hand-off views
--------------

``make handoff RUN=<run>`` builds the views and collects them under
``build/handoff/``, one folder a level. The ``fbc`` folder is what you
place. The ``fbc_enc`` folder is for flat timing and for looking inside the
partition. ``MANIFEST`` lists every file with its size, SHA-256, the run and
the repository's commit, and says which sign-off checks were not collected.

==================================  ===========================================================
file                                use
==================================  ===========================================================
``fbc.lef``                         abstract: size, pins, supply pins on M9, M1 to M9 blocked
``fbc.gds``                         layout, with the partition's merged in; the SRAM cells are
                                    empty, because the kit gives them as abstracts only
``fbc.v``                           final netlist, the partition as a black box ``u_enc``
``fbc_typical.spef``                parasitics at the typical RC corner
``fbc_ss.lib``, ``_tt``, ``_ff``    timing views
``constraints/*.sdc``               the block's mode constraints and the views' own
``fbc.upf``                         power intent
``ir/*.png``, ``ir/*.txt``          drop maps of VDD, VDD_ENC and VSS, each with its caption
``isolation/``                      the isolation simulation, its bench, its log and a summary
==================================  ===========================================================

The partition's folder holds the same views for ``fbc_enc`` and its maps of
VDD_ENC and VSS. For a flat sign-off, link ``fbc.v`` with ``fbc_enc.v`` as
module ``fbc_enc`` and read each level's SPEF, the partition's under
``u_enc``. ``make handoff`` reads each LEF and Liberty back against its
netlist's ports and fails on any difference in pins, directions or clocks.
Every Liberty view lists the supplies as plain input pins, and the LEF
marks ``clk`` and ``pclk`` as signal pins.

Sign-off state
--------------

Both levels give ``SIGNOFF PASS``: the partition's run enc-24 and the
top's run top-26, ``levels`` among its checks, from one ``make signoff``
at commit ``c4a1337``. Every project check passes on them, flat timing
and flat clock insertion included, and ``signoff/pending`` is empty.
The same build passed ``signoff run --release`` at both levels, so
commit ``c4a1337`` is release 1.6. Release 1.5, commit ``7eef427``, is the
one before it, on the same partition and top-25. Release 1.4 is
deferred.

The layout clocks each SRAM through its wrapper's own gate and sizes the
clock tree's leaf cells to their loads, and the block takes 59.77 mW at
the workload, against release 1.3's 90.30 mW.

Some margins are thin, and you should know them before you change the
block's surroundings:

=========================  ==========================================================  ==========================
item                       figure                                                      run
=========================  ==========================================================  ==========================
flat setup                 +13.7 ps at SS, the ``axi_wready`` port to                  top-26 with enc-24
                           ``u_body_writer.count_q[1]``
flat setup, partition      +19.8 ps at SS, a lane's ``ending`` to ``cd_data[7]``       top-25 with enc-24
flat hold                  +2.1 ps at FF in ``func`` and ``func_encoff``, the          top-26 with enc-24
                           partition's ``in_data[27]`` to a staging bank's input
port skew at the top       26.6 ps at SS against 46.85 ps                              top-26
=========================  ==========================================================  ==========================

What was not checked in full, or was estimated:

- The SRAM macros have typical views only. Their timing is derated by 10%
  at every corner, and their power and drop rest on the specification's
  figures, so every SRAM figure is an estimate.
- DRC ran on sampled windows, 48 of the partition's 240 and 90 of the
  top's 450, and 41,098 and 93,191 markers in the rules that stock blocks
  break too were not judged. The SRAM macros are black boxes there.
- The kit has no antenna rules, so no antenna check ran.
- Equivalence to the synthesized netlist was proved in full at both levels
  in the closing run, but with ``scan_en`` at 0 (and ``scan_mode`` at 0 at
  the top) and without the ``scan_out`` outputs, which the scan shift check
  covers. Against the RTL, 48 of the partition's 43,150 compare points rest
  on 20,000 random cycles rather than a proof.
- Power comes from activity without cell delays, so glitch power is left
  out.
- Parasitics come from one RC corner for all three timing corners.
- Capture is timed by the project's check and not in sign-off, and only
  with ``clk`` and ``pclk`` pulsed in separate capture cycles. Its figures
  are under Timing.
- In ``scan_shift``, ``scan_en`` holds the test enable of every clock gate
  at 1, and OpenSTA then stops the clock at the gate. An OpenSTA session of
  either level alone on the ``scan_shift`` constraints and the kit's
  Liberty reaches only the registers that no gate drives (in runs enc-19
  and top-22, 1,452 of the top's 9,161 clock pins and 1,556 of the
  partition's 11,777). The project's flat timing marks the held enables
  don't-care, reads the constraints again so that the port budgets count
  from every port register as the sign-off runs' do, and reaches every
  register clock pin. In run enc-19/top-22 it had read hold +4.7 ps on the
  1,452 pins that it reached before. In the closing run it reaches all
  24,744 and reads setup +109.3 ps at SS and hold +20.6 ps at SS and
  +2.1 ps at FF (Project checks, Flat timing).
- The block has not been timed through its own views in a slice.
