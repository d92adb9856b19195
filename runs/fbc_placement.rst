Top placement with the partition's abstract
===========================================

The top was placed at the planned outline (236.088 x 117.99 um) with
``make fbc-place``. The partition is the macro ``u_enc`` at (4.05, 4.05),
read from the abstract and timing views that ``flow/lib/views.tcl`` wrote
from its placed database (run 4 of the partition). The views carry ideal
clocks, so paths into and out of the partition are estimates until they
are written from the clock tree stage. Timing is at SS with the flow
constraints, 5% OCV, 28 ps of setup uncertainty and ideal clocks.

Floorplan as placed
-------------------

The header cache banks stand in the middle of the east region, the data
bank mirrored so that its pins face the tag bank's across a 10 um channel
that holds the cache controller. The fetch buffers stand at the east edge
with their pins facing west, lane 0 in the north-east corner and lane 1 in
the south-east. The texture pins sit between them. The 231 clamps of the
compressed-data bus are fixed in the clamp column, each on the row of the
partition pin that feeds it, and the ``pix_ready`` clamp is fixed in the
west channel beside its pin. The encode clock gate is fixed in the south
corridor 0.4 um from the ``clk`` pin.

The top's grid joins the partition's VSS to its own with 14 M8 bridges
across the partition's east edge, because pdngen keeps the two grids
apart. ``check_power_grid`` passes on VDD, VDD_ENC and VSS, and no VDD
shape touches a VDD_ENC shape on M7 to M9.

Results
-------

=================  ===========  =========================================
figure             value        note
=================  ===========  =========================================
instances          40,194       after repair, taps included
scan flops         8,231        chains 4 to 6 on ``clk``, 7 on ``pclk``
WNS / TNS at SS    -98.5 ps     -2,838 ps, 50 failing endpoints
hold at FF         -4.4 ps      ideal clocks
top area           69.9%        12,685 um2 outside the partition
east region        72.8%        11,270 um2
clamp column       53.1%
south corridor     47.3%
west channel       38.5%
=================  ===========  =========================================

Worst paths
-----------

48 of the 50 failing endpoints are the header address registers of the
request slots in decoder lane 0, from ``u_dec0.taken_tile[4]`` to
``u_dec0.g_slot[2].hdr_addr[33]`` (-98.5 ps). The path is the header
address adder (``hdr_base + 16 * tile``) mapped as a chain of OR and
AO cells, and a 26.8 fF net from ``place2396`` that costs 114 ps in the
next gate::

     23.2  307.5 v place2396/Y (BUFx12f_ASAP7_75t_SL)
    114.5  422.0 v _43278_/Y (AO221x2_ASAP7_75t_SL)
    ...
                  -98.5   slack (VIOLATED)

The other two are ``axi_awready`` into ``u_body_writer.outstanding_q``
(-2.8 ps) and ``axi_rid`` into ``lookup_rsp_data`` (-0.7 ps). Computing
the header address once per request, before the slot is chosen, would
take the adder out of the slot path.

Not checked
-----------

Global routing was not run. Timing into and out of the partition rests
on its ideal-clock views.
