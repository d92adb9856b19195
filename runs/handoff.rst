Hand-off of runs enc-13 and top-16
==================================

The hand-off was collected from the final databases, netlists, GDS, views
and SPEF of runs enc-13 and top-16, with their sign-off folders and the
project checks that ran after them, in a scratch build folder that links to
those files::

    make handoff-collect handoff-check BUILD=<folder> RUN=enc-13/top-16

``make handoff`` itself was not run, because its prerequisites would have
rebuilt every stage from the current commit. The extraction rule was run
by hand on the same databases, as the rule runs it (``LEVEL``,
``RC_CORNER=typical`` and ``BUILD`` set, ``flow/lib/extract_corners.tcl``).

Parasitics
----------

The platform's rules hold one process model (``DensityModel 0``), so the
typical SPEF is the only extraction corner, and SS, TT and FF all read it.
Extraction took 21 s for the partition and 14 s for the top. Both SPEFs
equal the flow's ``6_final.spef`` line for line but for the date, as does
the sign-off run's own extraction (its ``SS``, ``TT`` and ``FF`` files are
one file three times).

Collection and read-back
------------------------

The collection copied 44 files and wrote the manifest::

    handoff: fbc.gds holds the partition's layout, 657,737 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.48 mV (1.78%)
    handoff: fbc VDD_ENC map, worst 13.18 mV (1.88%)
    handoff: fbc VSS map, worst 11.47 mV (1.64%)
    handoff: isolation, PASS isolation (netlist)
    PASS: hand-off collected

Each sign-off report names the GDS that it judged by its SHA-256, and both
equal the collected files. The isolation log names the netlists that it
simulated by the first 12 digits of their SHA-256 (``d954cd6b5bb0`` for the
top, ``10037ecb5728`` for the partition), which are the collected ones.

The read-back of the views against the netlists' ports::

    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    OPEN fbc insertion (views_insertion_fbc in signoff/pending): ss clk: min 204.7 above max 41.4 ps;
      tt clk: min 162.1 above max 29.2 ps; ff clk: min 139.8 above max 22.8 ps
    OPEN: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits, but the insertion arcs are listed

Pins, directions and clocks match at both levels. Every Liberty view
writes its supplies as plain input pins with no capacitance, not as
``pg_pin`` groups, and the LEF marks ``clk`` and ``pclk`` as ``USE SIGNAL``.

Clock insertion in the views
----------------------------

The views are written from the views constraints, which create the clocks
and set no driving cell, derate or uncertainty, with every clock
propagated. The clock-to-output arcs hold the tree. The top's ``pix_ready``
path from ``clamp_open`` at 0.36 fF arrives at 687.8 ps, 283.9 ps of it in
the clock tree, against 689.4 ps in the SS view at 1.44 fF. The
partition's ``cd_valid`` arrives at 426.3 ps (251.6 ps of tree), against
428.7 ps in its SS view.

OpenSTA writes a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc
on every clock pin. The late arrival of the rising edge at every register
and SRAM clock pin, on each level's final database and SPEF with the views
constraints at SS, gives:

=========  =====  ===========================  ==============  ==============
level      clock  sinks (earliest, latest)     view min (ps)   view max (ps)
=========  =====  ===========================  ==============  ==============
fbc_enc    clk    201.7 early, 304.5 late      201.7           304.5
fbc        clk    204.7 early, 306.9 late;     204.7           41.4
                  ``u_enc/clk`` at 41.4
fbc        pclk   --                           58.1            70.3
=========  =====  ===========================  ==============  ==============

The partition's arcs are its earliest and latest sinks. At the top, the
minimum is the earliest of the top's own registers
(``u_body_writer.g_slot[0].addr_q[36]``), but the maximum is the arrival at
the partition's clock pin alone, whose own tree the arc leaves out. The top's
latest own sink is the header cache data bank at 306.9 ps, and the
partition's latest sink lies 304.5 ps behind ``u_enc/clk`` by its own view,
about 346 ps from the top's pin. TT and FF show the same fault. The row
``views_insertion_fbc`` stood in ``signoff/pending``.

The views script now adds, after ``write_timing_model``, each hardened
block's own clock tree arcs (from its view at the same corner) to the
arrival at the block's clock pin, and writes the earliest and latest of
those and of the level's own sinks into both arcs, rise and fall, with each
clock edge's own time taken off. Written again from top-16's final database
with enc-13's views, the top's ``clk`` arcs are:

======  ==============  ==============
corner  min (ps)        max (ps)
======  ==============  ==============
SS      204.7           345.9
TT      162.1           279.6
FF      139.8           245.8
======  ==============  ==============

The SS maximum is the arrival at ``u_enc/clk`` (41.4 ps) plus the
partition's 304.5 ps. The read-back check then found every arc in order and
failed on the stale row, which was removed.

Figures for the integration guide
---------------------------------

Mean clock arrival at the port registers, from the sign-off runs' ``clocks``
items in ``func`` (with the SDC's driving cell and 5% derate):

=======  ======  ========  ========  ========
level    clock   SS (ps)   TT (ps)   FF (ps)
=======  ======  ========  ========  ========
fbc      clk     257.6     202.2     173.6
fbc      pclk    92.9      69.5      57.5
fbc_enc  clk     251.8     198.5     170.9
=======  ======  ========  ========  ========

Power at the workload (``test=workload``, ``func``, TT): the partition's run
gives 57.11 mW, all of it on VDD_ENC, and the top's gives 91.43 mW, which
counts the partition with its own run's figure, so VDD carries 34.32 mW.

The scan chains of the final databases (``scan_chains.txt``):

=======  =====  ======  ==========
chain    clock  flops   level
=======  =====  ======  ==========
0        clk    2,942   fbc_enc
1        clk    2,942   fbc_enc
2        clk    2,942   fbc_enc
3        clk    2,943   fbc_enc
4        clk    2,988   fbc
5        clk    2,988   fbc
6        clk    2,989   fbc
7        pclk   191     fbc
=======  =====  ======  ==========

The isolation simulation of the final netlists, through one off-on cycle::

    isolation:  2336.510 ns pwr_req raised
    isolation:  2360.922 ns rail off, partition state and outputs unknown
    isolation:  5171.772 ns 95 sub-blocks decoded while off
    isolation:  5172.809 ns rail on
    isolation:  5194.728 ns pwr_ack fell
    isolation: 8062 clk checks, 118 and 118 sub-blocks decoded on ports 0 and 1, 95 while off
    isolation: 0 outputs seen unknown, 0 VDD flop bits turned unknown, 0 other errors

What was not done
-----------------

The views were not written again, and no timing of the top through its own
views was run. The hand-off manifest of this collection records the
repository's commit at collection, not the commit of the runs, which was
``c72a626``.

Closing run
-----------

``make signoff RUN=enc-14+top-17`` ended with ``make handoff`` on the
closing run's databases, after the project's checks::

    handoff: fbc.gds holds the partition's layout, 655,859 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.39 mV (1.77%)
    handoff: fbc VDD_ENC map, worst 10.17 mV (1.45%)
    handoff: fbc VSS map, worst 11.36 mV (1.62%)
    handoff: isolation, PASS isolation (netlist)
    handoff: 44 files in build/handoff/MANIFEST, commit 0e7c98574e35 (dirty, 1 path changed)
    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    PASS: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits

The dirty path is ``runs/signoff.csv``, which the two sign-off runs had
just rewritten with ``--record``. The top's views give ``clk`` 164.2 to
327.4 ps at SS, 132.3 to 269.7 ps at TT and 116.2 to 240.6 ps at FF
(rise), the partition's tree included.

Previous closing run enc-15/top-18
----------------------------------

``make signoff RUN=enc-15+top-18`` at ``16840d9``, from a clean clone,
ended with ``make handoff`` on its own databases, after the project's
checks::

    handoff: fbc_enc VDD_ENC map, worst 2.36 mV (0.34%)
    handoff: fbc_enc VSS map, worst 2.37 mV (0.34%)
    handoff: fbc.gds holds the partition's layout, 654,596 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.38 mV (1.77%)
    handoff: fbc VDD_ENC map, worst 10.28 mV (1.47%)
    handoff: fbc VSS map, worst 11.33 mV (1.62%)
    handoff: isolation, PASS isolation (netlist)
    handoff: 44 files in build/handoff/MANIFEST, commit 16840d9ec67b (dirty, 1 path changed)
    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    PASS: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits

The dirty path is ``runs/signoff.csv``, which ``--record`` had rewritten.
The isolation simulation again decoded 95 sub-blocks while the encode
rail was off, with 0 outputs seen unknown and 0 always-on flop bits
turned unknown. The top's views give ``clk`` 163.8 to 288.4 ps at SS,
132.6 to 238.2 ps at TT and 116.9 to 219.9 ps at FF as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the
partition's tree included. The views are from a run whose top fails its
sign-off on one net's slew, so they are not a signed-off release.

Closing run enc-16/top-19
-------------------------

``make signoff RUN=enc-16+top-19`` at ``dcfbce2``, from a clean clone,
ended with ``make handoff`` on its own databases, after the project's
checks::

    handoff: fbc_enc VDD_ENC map, worst 2.36 mV (0.34%)
    handoff: fbc_enc VSS map, worst 2.37 mV (0.34%)
    handoff: fbc.gds holds the partition's layout, 658,426 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.40 mV (1.77%)
    handoff: fbc VDD_ENC map, worst 10.05 mV (1.44%)
    handoff: fbc VSS map, worst 11.35 mV (1.62%)
    handoff: isolation, PASS isolation (netlist)
    handoff: 44 files in build/handoff/MANIFEST, commit dcfbce20ef24 (dirty, 1 path changed)
    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    PASS: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits

The dirty path is ``runs/signoff.csv``, which ``--record`` had rewritten.
The isolation simulation decoded 95 sub-blocks while the encode rail was
off, with 0 outputs seen unknown and 0 always-on flop bits turned
unknown. The top's views give ``clk`` 178.3 to 305.7 ps at SS, 143.5 to
243.9 ps at TT and 125.2 to 211.9 ps at FF (rising edge) as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the
partition's tree included. Both levels of this run give ``SIGNOFF PASS``,
so these are the views of a signed-off design.

Closing run enc-17/top-20
-------------------------

``make signoff RUN=enc-17+top-20`` at ``7b1dc25``, from a clean clone,
ended with ``make handoff`` on its own databases, after the project's
checks::

    handoff: fbc_enc VDD_ENC map, worst 2.36 mV (0.34%)
    handoff: fbc_enc VSS map, worst 2.37 mV (0.34%)
    handoff: fbc.gds holds the partition's layout, 651,091 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.40 mV (1.77%)
    handoff: fbc VDD_ENC map, worst 10.07 mV (1.44%)
    handoff: fbc VSS map, worst 11.34 mV (1.62%)
    handoff: isolation, PASS isolation (netlist)
    handoff: 44 files in build/handoff/MANIFEST, commit 7b1dc2521e94 (dirty, 1 path changed)
    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    PASS: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits

The dirty path is ``runs/signoff.csv``, which ``--record`` had rewritten.
The isolation simulation decoded 95 sub-blocks while the encode rail was
off, with 0 outputs seen unknown and 0 always-on flop bits turned
unknown. The top's views give ``clk`` 180.3 to 298.8 ps at SS, 144.7 to
243.5 ps at TT and 126.3 to 215.4 ps at FF (rising edge) as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the
partition's tree included. Both levels of this run give ``SIGNOFF PASS``,
so these are the views of a signed-off design.

Closing run enc-19/top-22
-------------------------

``make signoff RUN=enc-19+top-22`` at ``fac9069``, from a clean clone,
ended with ``make handoff`` on its own databases, after the project's
checks::

    handoff: fbc_enc VDD_ENC map, worst 2.36 mV (0.34%)
    handoff: fbc_enc VSS map, worst 2.37 mV (0.34%)
    handoff: fbc.gds holds the partition's layout, 647,878 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.40 mV (1.77%)
    handoff: fbc VDD_ENC map, worst 10.08 mV (1.44%)
    handoff: fbc VSS map, worst 11.32 mV (1.62%)
    handoff: isolation, PASS isolation (netlist)
    handoff: 44 files in build/handoff/MANIFEST, commit fac906910c65 (dirty, 1 path changed)
    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    PASS: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits

The dirty path is ``runs/signoff.csv``, which ``--record`` had rewritten.
The isolation simulation decoded 95 sub-blocks while the encode rail was
off, with 0 outputs seen unknown and 0 always-on flop bits turned
unknown. The top's views give ``clk`` 165.9 to 279.7 ps at SS, 135.1 to
227.6 ps at TT and 119.3 to 202.2 ps at FF (rising edge) as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the
partition's tree included. The flat clock check reads the latest sink at
315.1 ps with the 5% derate, and the two figures were not reconciled sink
by sink. Both levels of this run give ``SIGNOFF PASS``, so these are the
views of a signed-off design.

Closing run enc-18/top-21
-------------------------

``make signoff RUN=enc-18+top-21`` at ``4f80c24``, from a clean clone,
ended with ``make handoff`` on its own databases, after the project's
checks::

    handoff: fbc_enc VDD_ENC map, worst 2.36 mV (0.34%)
    handoff: fbc_enc VSS map, worst 2.37 mV (0.34%)
    handoff: fbc.gds holds the partition's layout, 647,878 shapes in fbc_enc
    handoff: fbc VDD map, worst 12.39 mV (1.77%)
    handoff: fbc VDD_ENC map, worst 10.08 mV (1.44%)
    handoff: fbc VSS map, worst 11.32 mV (1.62%)
    handoff: isolation, PASS isolation (netlist)
    handoff: 44 files in build/handoff/MANIFEST, commit 4f80c24397fe (dirty, 1 path changed)
    PASS: fbc_enc LEF and Liberty at ss, tt, ff match the netlist's 452 port bits
    PASS: fbc LEF and Liberty at ss, tt, ff match the netlist's 785 port bits

The dirty path is ``runs/signoff.csv``, which ``--record`` had rewritten.
The isolation simulation decoded 95 sub-blocks while the encode rail was
off, with 0 outputs seen unknown and 0 always-on flop bits turned
unknown. The top's views give ``clk`` 166.8 to 281.9 ps at SS, 135.9 to
230.4 ps at TT and 120.1 to 205.1 ps at FF (rising edge) as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, with the
partition's tree included. The flat clock check reads the top's latest
sink at 315.4 ps with the 5% derate, and the two figures were not
reconciled sink by sink. Both levels of this run give ``SIGNOFF PASS``,
so these are the views of a signed-off design.

Stand-alone constraints on enc-19/top-22
----------------------------------------

The hand-off used to ship the flow's mode constraints, which source the
sign-off command's helper to find each clock's reference register. The
collection now writes each mode at each corner as a file of its own, with
that register's late and early arrival folded into the port delays as
figures (integration guide, Timing). It was run at ``36c4fc3`` on a copy of
the closing run enc-19/top-22's build (final netlists, GDS, SPEF, views,
sign-off reports, drop maps and isolation log)::

    make handoff-collect RUN=enc-19+top-22
    make handoff-check RUN=enc-19+top-22

The collection took 2 min 15 s and wrote 15 constraints files, 6 for the
partition and 9 for the top, beside each level's views constraints::

    handoff: fbc_enc func ss clk reference g_lane[3].u_lane.g_channel[1].u_channel.delay[8][3]$_DFF_P_/CLK, late 260.054 ps, early 219.719 ps
    handoff: fbc_enc stand-alone constraints, 6 of 6 files
    handoff: fbc func ss clk reference u_dec0.g_channel[0].u_channel.next_word[18]$_DFF_P_/CLK, late 259.455 ps, early 215.388 ps
    handoff: fbc func ss pclk reference reg_hdr_base[36]$_SDFFE_PN0P_/CLK, late 99.172 ps, early 82.843 ps
    handoff: fbc stand-alone constraints, 9 of 9 files
    handoff: 52 files in build/handoff/MANIFEST, commit 36c4fc3845b3 (clean)
    PASS: hand-off collected

The read-back passed for every level, mode and corner, in 6 min 51 s.
The SS line and the verdict of each mode::

    PASS fbc_enc func ss: 1800 port delays and 904 port slacks within 0.1 ps of the flow's (worst 0.0004 and 0.0006 ps), 462 other constraints alike, read with no message
    PASS: fbc_enc func hand-off constraints at ss, tt, ff read alone and match the flow's
    PASS fbc_enc scan_shift ss: 1800 port delays and 150 port slacks within 0.1 ps of the flow's (worst 0.0003 and 0.0002 ps), 462 other constraints alike, read with no message
    PASS: fbc_enc scan_shift hand-off constraints at ss, tt, ff read alone and match the flow's
    PASS fbc func ss: 3116 port delays and 1452 port slacks within 0.1 ps of the flow's (worst 0.0006 and 0.0010 ps), 810 other constraints alike, read with no message
    PASS: fbc func hand-off constraints at ss, tt, ff read alone and match the flow's
    PASS fbc func_encoff ss: 3116 port delays and 1450 port slacks within 0.1 ps of the flow's (worst 0.0006 and 0.0010 ps), 811 other constraints alike, read with no message
    PASS: fbc func_encoff hand-off constraints at ss, tt, ff read alone and match the flow's
    PASS fbc scan_shift ss: 3116 port delays and 318 port slacks within 0.1 ps of the flow's (worst 0.0006 and 0.0020 ps), 810 other constraints alike, read with no message
    PASS: fbc scan_shift hand-off constraints at ss, tt, ff read alone and match the flow's

The worst differences are the rounding of the written figures. In
``func`` the OpenSTA sessions give the top's ``clk`` mean as 237.425 ps at
SS, against 237.5 ps from the sign-off run top-22 in the integration
guide, which reads its own extraction and names another register
(``u_dec0.skid_data[23]``).

In ``scan_shift`` only 1,261 of the top's 8,970 ``clk`` registers and
1,556 of the partition's 11,777 have a clock arrival on the kit's Liberty,
because with ``scan_en`` at 1 the clock gates' ``GCLK`` gets none, and the
port slacks fall to 318 and 150 of the 1,452 and 904 in ``func``. The
figures of that mode are the mean of those registers (208.1 ps at SS at
the top, against 237.4 ps in ``func``).

The hand-off session now marks every clock gate's enables don't-care
before the constraints are read, so the timer passes the clock through
the gates in every mode. The same collection and read-back on the same
copy of enc-19/top-22's build then gave ``scan_shift`` the ``func`` figures
at both levels (the top's ``clk`` mean 237.425 ps over its 8,970
registers, the partition's 239.888 ps over 11,777), as the sign-off runs
have, and every level, mode and corner passed again, for example::

    PASS fbc scan_shift ff: 3116 port delays and 1460 port slacks within 0.1 ps of the flow's (worst 0.0005 and 0.0010 ps), 1198 other constraints alike, read with no message

``make handoff`` itself was not run, because its prerequisites would
rebuild every stage. No tool other than OpenSTA read the files, and they
were not used to time the block at the chip level.
