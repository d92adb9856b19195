Top placement with the partition's abstract
===========================================

The top was placed at the planned outline (236.088 x 117.99 um) with
``make fbc-place``. The partition is the macro ``u_enc`` at (4.05, 4.05),
read from the abstract and timing views that ``flow/lib/views.tcl`` writes
from the partition's clock tree database. Timing is at SS with the flow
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

Decoder logic in the west channel
---------------------------------

The first two placements missed setup by 98.5 and 85.0 ps, 48 of the
failing endpoints being the header address registers of decoder lane 0's
request slots. The path had two nets of 20 to 27 fF that cost 87 and
112 ps in the gates after them::

     22.3  344.6 v place2390/Y (BUFx12f_ASAP7_75t_SL)
    111.8  456.3 v _43278_/Y (AO221x1_ASAP7_75t_SL)
    ...
                  -85.0   slack (VIOLATED)

``_43278_`` of the lane's address adder stood at (0.97, 17.82), in the
west channel at the far side of the die from the lane. The global placer
had spread the east region's overflow into the empty channel and corridor.
In top-2 they held 282 flops of ``u_dec0``, 216 of ``u_dec1``, 50 of
``u_hdr_writer`` and 40 of ``u_hdr_cache``, with their logic. The
floorplan now puts partial blockages over both, at 15% density, which
leave room for the port buffers and for repair on the nets that pass
through. They guide the global placer only and are removed before
legalisation, since the detailed placer takes any blockage as full and
could not place the pixel port buffers under it.

=========================  ==========  ==========  ==========  ==========
figure                     top-1       top-2       top-3       top-4
=========================  ==========  ==========  ==========  ==========
top RTL (cells)            37,249      37,249      37,249      40,485
partition views from       placement   clock tree  clock tree  clock tree
channel blockages          no          no          yes         yes
WNS at SS (ps)             -98.5       -85.0       -4.9        -10.2
TNS at SS (ps)             -2,838      -2,847      -40.4       -12.2
failing endpoints          50          56          9           4
hold at FF (ps)            -4.4        -4.4        -8.9        -12.2
west channel               38.5%       38.6%       2.8%        2.8%
south corridor             47.3%       46.9%       1.3%        0.2%
clamp column               53.1%       53.7%       55.7%       54.7%
east region                72.8%       72.8%       75.8%       79.6%
top area                   69.9%       69.9%       69.6%       72.8%
=========================  ==========  ==========  ==========  ==========

The top area is the 12,685 um2 of core outside the partition, and its
figure counts the top's own cells and macros. After top-3 the channel
holds the 145 pixel port buffers and the ``pix_ready`` clamp, and the
corridor the encode clock gate and a few repair buffers.

Worst paths
-----------

In top-3, eight endpoints were still the slot header addresses of decoder
lane 0, from ``u_dec0.taken_tile[4]`` to ``u_dec0.g_slot[2].hdr_addr[35]``
(-4.9 ps), through the address adder (``hdr_base + 16 * tile``), which ABC
mapped as a chain of OR and AO cells. The decoder lane now adds the bases
once in a stage ahead of slot allocation, and top-4 was built from that
RTL. Its four failing endpoints are port to port paths:

- ``scan_mode`` to ``pix_ready`` (-10.2 ps), through the clamp enable
  logic in the east region, 150 um of the south corridor and the
  ``pix_ready`` clamp in the west channel. ``scan_mode`` is held by case
  analysis in every sign-off mode and left free only in the flow
  constraints.
- ``axi_arready`` to ``axi_araddr`` (-0.9 ps, 3 endpoints), through the
  AXI4 master's read address channel.

Not checked
-----------

Global routing was not run.
