Clock tree arcs of the timing views
===================================

The top's SS Liberty view of release 1.3 gave ``clk`` a
``max_clock_tree_path`` of 279.7 ps and a ``min_clock_tree_path`` of 165.9
ps, as scalars. The flat clock check of run top-22 with enc-19 reads the
latest sink at 315.1 ps (partition) and 312.4 ps (top), so a tree balanced
against the view would have been about 35 ps early.

Cause
-----

The flat design of top-22 with enc-19 was timed in OpenSTA at SS in
``func``, with the sign-off runs' netlists and SPEF, under each set of
conditions below. The figures are the rising edge at every register and
SRAM clock pin, from the clock's edge:

==================================  ========  =========  ==========  ===========
conditions at the ``clk`` pin       derate    top        partition   earliest
                                              latest     latest      (early)
==================================  ========  =========  ==========  ===========
ideal edge (views constraints)      none      279.0      284.1       165.9
31.4 ps transition                  none      285.0      287.6       171.9
``BUFx2_ASAP7_75t_R``               none      297.5      300.1       180.2
ideal edge                          5%        293.0      298.4       157.6
``BUFx2_ASAP7_75t_R`` (flat check)  5%        312.4      315.1       171.2
==================================  ========  =========  ==========  ===========

Four things separate the view from the check:

- The check's constraints drive the pin with a ``BUFx2_ASAP7_75t_R``, and
  OpenSTA puts that buffer's own delay (12.7 ps at the pin's loads) into
  every arrival. The check's comment said the pin's arrival was taken off,
  but OpenSTA gives the port itself an arrival of 0.
- The check carries the 5% derate (15.0 ps at the latest sink), and the
  views carry none.
- The buffer leaves 31.4 ps of transition at the pin, and the view was
  written at an ideal edge (3.4 ps at the latest sink, 5.0 ps at the
  earliest).
- The top's arc took the partition's scalar arc, written at an ideal edge
  at its own pin, while the top delivers 20.3 ps of transition there in
  its views session. The view's 279.7 ps was the partition's 263.9 ps on
  top of 15.8 ps at its pin, where the flat partition reads 284.1 ps
  under the same conditions.

The insertion table's minimum (201.6 ps) is the earliest sink's late
arrival, which the ``min_clock_tree_path`` arc does not describe. The
earliest early arrival is 171.2 ps in the check's conditions.

Fix
---

``flow/lib/views.tcl`` now writes both arcs of every clock as tables over
the transition at the pin (0, 10, 20, 40, 80 and 160 ps), measured by
setting each transition on the port in turn. A hard block's arcs are
looked up at the transition at its pin. The arcs stay without derate. The
flat clock check writes the figures that the views must give to
``check_clock_tree.txt``, from one more session with the views
constraints and the buffer's transition at each port, and ``make
handoff`` compares the SS arcs of both levels with them within 2.0 ps.

Views rebuilt from the final databases of enc-19 and top-22 with the new
script, read back against the flat check of the same databases:

=========  ======  ==================  ===========  ==========  ==========
level      clock   arc                 transition   view (ps)   flat (ps)
=========  ======  ==================  ===========  ==========  ==========
fbc        clk     max, rise           31.4         287.6       287.6
fbc        clk     min, rise           24.7         170.9       170.9
fbc        pclk    max, rise           65.6         71.7        71.9
fbc        pclk    min, rise           61.0         60.0        60.2
fbc_enc    clk     max, rise           21.2         268.5       268.4
fbc_enc    clk     min, rise           18.4         199.6       199.6
=========  ======  ==================  ===========  ==========  ==========

Both levels pass the read-back, and the falling arcs agree within 0.1 ps.
With release 1.3's arcs the same read-back fails, by 4.5 ps at the
partition and by 7.9 ps (``clk``) and 10.3 ps (``pclk``) at the top.

The partition's views changed only in their tree arcs. The top of top-22,
timed in OpenSTA with its SPEF and the partition's views of release 1.3
and then with the new ones, gives the same slack in ``func``:

=====  ======  ===========  ==========
slack  corner  release 1.3  new views
=====  ======  ===========  ==========
setup  SS      +16.63 ps    +16.63 ps
hold   SS      +26.00 ps    +26.00 ps
setup  FF      +144.53 ps   +144.53 ps
hold   FF      +4.48 ps     +4.48 ps
=====  ======  ===========  ==========

Not checked
-----------

The flat check measures SS only, so the TT and FF arcs were not compared
with flat figures. The partition's data arcs are still written at an
ideal clock edge, about 4.5 ps early against the 21 ps that the top
delivers at SS, and only the flat timing check covers that. The modes
``func_encoff`` and ``scan_shift`` were not timed against the new views.
