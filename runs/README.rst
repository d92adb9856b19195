Implementation runs
===================

Each run of the flow that decided something is listed below, and the
records beside this file give its cause, fix and figures. Runs are made
with ``make`` from the repository's root, and every database lands under
``build/<level>/``. A stage is redone when the content of its inputs
changes, so a run starts from the first stage whose script, constraints,
RTL or upstream database differ. The stages after synthesis follow the
netlist's content, so an RTL change that leaves a level's netlist as it
was redoes only the synthesis (a comment added to ``fbc_dec_lane.sv``
redid both syntheses in 3 minutes and nothing else).

Timing is at SS (setup, with 5% OCV and 28 ps of uncertainty) and FF
(hold, 8 ps), with parasitics estimated from placement up to global
routing and extracted after detailed routing. Before the clock tree,
clocks are ideal and hold means little. Runs enc-5 onward use the outline
sized at RTL freeze, and enc-6 and top-7 onward the frozen RTL; they were
built in a second work tree of the same commits, and their databases are
not kept in the repository.

Runs
----

=======  =========  ===========================  ========  ==========  ========  ========  ======================
run      level      stage reached                WNS (ps)  TNS (ps)    hold      area      record
                                                                       (ps)      (um2)
=======  =========  ===========================  ========  ==========  ========  ========  ======================
enc-1    fbc_enc    placed                       -134.9    -13,521     -5.1      11,083    fbc_enc_placement
enc-2    fbc_enc    placed                       -0.4      -1.6        -3.6      11,004    fbc_enc_placement
enc-2    fbc_enc    clock tree, failed in        --        --          --        --        fbc_enc_clock_trial
                    legalisation after 6,077
                    hold buffers
enc-3    fbc_enc    placed                       +6.7      0           -5.8      11,388    fbc_enc_placement
enc-4    fbc_enc    placed                       -0.4      -0.4        -3.3      11,390    fbc_enc_placement
enc-4    fbc_enc    clock tree, 419 hold         -36.6     -474        +1.6      12,104    fbc_enc_clock_trial
                    buffers
enc-4    fbc_enc    clock tree, SLVT gates,      -32.0     -304        +1.9      12,102    fbc_enc_clock_trial
                    361 hold buffers
top-1    fbc        placed                       -98.5     -2,838      -4.4      8,867     fbc_placement
top-1    fbc        clock tree, stopped in       --        --          --        --        fbc_clock_trial
                    setup repair
top-2    fbc        placed                       -85.0     -2,847      -4.4      8,867     fbc_placement
top-3    fbc        placed                       -4.9      -40.4       -8.9      8,829     fbc_placement
top-3    fbc        clock tree, 43 hold buffers  -87.0     -13,858     -49.7     --        fbc_clock_trial
top-4    fbc        placed                       -10.2     -12.2       -12.2     9,235     fbc_placement
top-4    fbc        clock tree, 1,814 hold       -141.6    -6,506      -0.1      --        fbc_clock_trial
                    buffers
top-5    fbc        clock tree, encode gate on   -132.6    -4,248      +3.9      --        fbc_clock_trial
                    the pin's net, 827 hold
                    buffers
enc-5    fbc_enc    clock tree (new outline)     +0.5      0           +3.1      12,167    fbc_enc_route
enc-6    fbc_enc    global route, detailed       -0.4      -1.1        +6.0      12,252    fbc_enc_route
                    route stopped (DRT-0255)
enc-7    fbc_enc    detailed route, 5 markers,   -18.5     --          -1.2      12,263    fbc_enc_route
                    ECO stopped (RSZ-0074)
top-6    fbc        clock tree (new outline)     -8.7      --          +2.7      10,077    fbc_route
top-7    fbc        global route, detailed       -201.2    -385.5      +5.8      10,540    fbc_route
                    route stopped (DRT-0073)
top-8    fbc        final, 0 markers, 0          +3.5      0           +0.5      10,464    fbc_route
                    overflow
enc-8    fbc_enc    final and GDS, 0 markers,    +1.8      0           +0.4      12,265    fbc_enc_route
                    0 overflow, Vt-swap ECO
top-9    fbc        global route stopped         --        --          --        --        fbc_route
                    (GRT-0116)
top-10   fbc        final and GDS, 0 markers,    +4.2      0           -5.8      10,508    fbc_route
                    0 overflow, Vt-swap ECO
enc-9    fbc_enc    final and GDS, 0 markers,    +11.5     0           +0.2      12,260    fbc_enc_route
                    0 overflow, Vt-swap ECO
                    cell ECO stopped (DRT-1231)
top-11   fbc        final and GDS, 0 markers,    +7.5      0           0.0       10,465    fbc_route
                    0 overflow, Vt-swap ECO
                    cell ECO stopped (DRT-1231)
top-12   fbc        final and GDS on enc-9's     +2.2      0           +4.4      10,585    fbc_route
                    views, 0 markers, 0
                    overflow, no ECO edit
enc-10   fbc_enc    final and GDS, 0 markers,    +16.3     0           +2.5      12,317    fbc_enc_route
                    0 overflow, Vt-swap ECO
enc-11   fbc_enc    ECO on enc-10's routed       -8.4      --          -17.6     12,317    fbc_enc_route
                    database, clock sinks moved
                    at 40 um, 0 markers
enc-11   fbc_enc    ECO again at 100 um, lost    --        --          --        --        fbc_enc_route
                    in a machine restart
top-13   fbc        final and GDS on enc-10's    -4.9      --          --        --        fbc_route
                    views, 0 markers
top-14   fbc        global route, 0 overflow     +0.2      0           -0.2      --        fbc_route
enc-12   fbc_enc    clock tree, then stopped     +0.5      0           -0.5      12,261    fbc_enc_route
                    for the new outline
enc-13   fbc_enc    final and GDS on the new     +9.8      0           +2.2      12,287    fbc_enc_route
                    outline, 0 markers, 0
                    overflow, Vt-swap ECO
top-15   fbc        placed on enc-13's placed    -0.5      -0.5        -11.1     --        fbc_route
                    views, new outline
top-16   fbc        final and GDS on enc-13's    +6.4      0           +2.0      10,540    fbc_route
                    views, 0 markers, 0
                    overflow, Vt-swap ECO
enc-14   fbc_enc    detailed route stopped,      -0.8      -2.0        +6.2      12,230    fbc_enc_route
                    wide trunk rule, 11,896
                    markers after two passes
top-17t  fbc        global route on enc-13's     -2.9      -3.3        +6.1      --        fbc_route
                    views, by hand, no delay
                    buffers in the tree
enc-14   fbc_enc    final and GDS, 0 markers,    +15.9     0           +2.1      12,245    fbc_enc_route
                    0 overflow, Vt-swap ECO
top-17   fbc        final and GDS on enc-14's    +24.5     0           +2.9      10,473    fbc_route
                    views, 0 markers, 0
                    overflow, Vt-swap ECO
enc-15t  fbc_enc    clock stage, global route    -0.5      -0.8        +6.0      12,310    fbc_enc_clock_trial
                    on enc-14's placement, the
                    gates split by cluster
enc-15w  fbc_enc    5x trunk rule, detailed      +0.5      0           +6.0      12,327    fbc_enc_clock_trial
                    route stopped for memory
enc-15   fbc_enc    final and GDS, 0 markers,    +2.3      0           +2.0      12,310    fbc_enc_route
                    gates split, scan enable
                    tree, SIGNOFF PASS
top-18   fbc        final and GDS on enc-15's    +15.5     0           +2.5      10,475    fbc_route
                    views, 0 markers, slew
                    miss at FF on one net
enc-16t  fbc_enc    clock stage on enc-15's      -0.2      -0.2        +5.7      12,162    fbc_enc_clock_trial
                    placement, no dummy loads
top-19t  fbc        clock stage on top-18's      -4.2      -15.6       +6.0      --        fbc_route
                    placement, 10 ps input
                    hold margin
enc-16   fbc_enc    final and GDS, 0 markers,    +2.5      0           +2.2      12,204    fbc_enc_route
                    no dummy loads, SIGNOFF
                    PASS
top-19   fbc        final and GDS on enc-16's    +7.5      0           +3.4      10,460    fbc_route
                    views, 0 markers, SIGNOFF
                    PASS
enc-17t  fbc_enc    clock stage on enc-16's      +0.5      0           +6.0      12,123    fbc_enc_clock_trial
                    placement, gates drive
                    their branches, 893 hold
                    buffers
enc-17   fbc_enc    final and GDS, 0 markers,    +0.5      0           +2.1      12,182    fbc_enc_route
                    gates drive their
                    branches, SIGNOFF PASS
top-20   fbc        final and GDS on enc-17's    +6.3      0           +2.7      10,465    fbc_route
                    views, 0 markers, SIGNOFF
                    PASS
enc-18t  fbc_enc    clock stage and global       +0.8      0           +5.3      12,127    fbc_enc_clock_trial
                    route on enc-17's
                    placement, three ways to
                    cut wide leaf-level nets
enc-18   fbc_enc    final and GDS, 0 markers,    +0.6      0           +2.0      12,142    fbc_enc_route
                    leaf-level nets cut,
                    SIGNOFF PASS
top-21   fbc        final and GDS on enc-18's    +0.9      0           +4.2      10,468    fbc_route
                    views, 0 markers, SIGNOFF
                    PASS
top-22t  fbc        clock stage and global       -2.9      -2.9        +6.3      10,414    fbc_clock_trial
                    route on top-21's
                    placement, each bank on a
                    buffer of its own
enc-19   fbc_enc    final and GDS, identical     +0.6      0           +2.0      12,142    fbc_enc_route
                    to enc-18, SIGNOFF PASS
top-22   fbc        final and GDS on enc-19's    +16.6     0           +4.5      10,414    fbc_route
                    views, 0 markers, banks on
                    their own clock buffers,
                    SIGNOFF PASS
enc-20s  fbc_enc    clock stage with SRAM        --        --          --        --        power
                    gates, every tree cell
                    sized on stale wire
                    estimates, stopped
enc-20t  fbc_enc    synthesis to global route,   +0.1      0           +6.0      11,827    power
                    SRAM gates, leaf cells
                    sized for 30 ps
top-23t  fbc        synthesis to global route    -12.2     -12.2       +6.0      10,011    power
                    on enc-20t's clock-stage
                    views, gates cut by
                    cluster, no dummy loads
enc-20   fbc_enc    final and GDS, 0 markers,    +0.1      0           +2.0      11,827    fbc_enc_route
                    SRAM gates and sized
                    leaves, SIGNOFF FAIL
                    (clock-pin slew at TT,
                    port skew goal)
top-23   fbc        final and GDS on enc-20's    +13.2     0           +5.3      9,997     fbc_route
                    views, 0 markers, every
                    check but levels passes,
                    SIGNOFF FAIL (levels)
enc-21   fbc_enc    final, 0 markers, leaf       +0.2      0           +2.0      11,834    fbc_enc_route
                    clock nets cut where global
                    routing strays (23 nets,
                    61 copies); clocks, slack
                    and electrical pass
enc-22t  fbc_enc    clock stage of the mended    +0.3      0           +5.9      12,844    fbc_route
                    RTL, lane 1 at 60.4%
top-24t  fbc        clock stage of the mended    -11.4     -11.4       +5.6      10,632    fbc_route
                    RTL, scan enable source
                    buffer sized; global route   -3.1      -3.1        +6.0      10,638
                    with the leaf net cut
enc-23t  fbc_enc    global route of the mended   -0.8      -1.0        +6.0      12,859    fbc_route
                    RTL, lanes 1 and 2 held
                    back, no leaf net strays
enc-23u  fbc_enc    global route, the bus gate   0.0       0.0         +6.0      12,860    fbc_route
                    fed one level nearer the
                    root; port registers 24.9
                    early to 28.8 ps late, not
                    taken
enc-23v  fbc_enc    global route, 48 late gates  -0.6      -4.4        +6.0      12,875    fbc_route
                    fed one level nearer the
                    root; the late bus gate
                    copy unchanged, not taken
enc-23w  fbc_enc    clock stage with the port    -17.4     -360.4      +6.0      12,856    fbc_route
                    registers' gates balanced;
                    global route, one repair
enc-23x  fbc_enc    global route of enc-23w      +0.4      0           +6.0      12,858    fbc_route
                    repaired again on its final
                    routes; port registers
                    within 14.4 ps of the mean
top-24u  fbc        global route of top-24t      -3.1      -3.1        +6.0      10,638    fbc_route
                    repaired again; only the
                    flow's scan_en path fails
enc-24   fbc_enc    final and GDS, 0 markers,    +0.5      0           +2.1      12,858    fbc_enc_route
                    port gates balanced,
                    SIGNOFF FAIL (port skew
                    goal, 23.0 ps)
top-25   fbc        final and GDS on enc-24,     +16.9     0           +3.1      10,611    fbc_route
                    0 markers, SIGNOFF FAIL
                    (levels)
top-26   fbc        eleven-beat R buffers and    +13.6     0           +5.1      11,011    fbc_route
                    read cap of 28; final and
                    GDS on enc-24, 0 markers,
                    SIGNOFF PASS
enc-25   fbc_enc    enc-24 built again from its  +16.4     0           +2.1      12,769    signoff
                    sources; final and GDS, 0
                    markers, SIGNOFF PASS
top-27   fbc        three queued words in every  +2.6      0           +3.7      11,385    fbc_route
                    decoder channel; final and
                    GDS on enc-25, 0 markers,
                    SIGNOFF OPEN (decode-rate
                    goal, pending)
enc-26   fbc_enc    enc-24 built again from its  +16.4     0           +2.1      12,858    fbc_enc_route
                    sources; final and GDS, 0
                    markers, SIGNOFF PASS
top-28   fbc        R buffer entries shared by   +2.6      0           +0.9      11,445    fbc_route
                    both lanes; final and GDS
                    on enc-26, 0 markers,
                    SIGNOFF PASS; east region
                    58.1% (floorplan and
                    utilization checks fail)
=======  =========  ===========================  ========  ==========  ========  ========  ======================

The partition's area counts its cells and banks, over a core of 14,972
um2 up to enc-4, 23,001 um2 from enc-5 and 22,661 um2 from enc-13. The
top's counts its own cells and macros, over the 12,685 um2 of core outside
the partition up to top-5, 18,955 um2 from top-6 and 20,878 um2 from
top-15. Overflow and DRC count stand in the stage column and in the
records. Runs enc-26 and top-28, the closing run, are the current ones
(enc-24 and top-26 are the last whose project checks all passed), and
their sign-off results are in ``signoff.rst`` with the
earlier ones. The databases of every run before enc-12 were lost when the
machine was restarted.

Run times
---------

On four threads, run enc-4 took 1.5 minutes of synthesis, 1 minute from
floorplan to scan swap, 7 minutes of global placement and 1 minute of
stitching, repair and legalisation. Its clock tree took 3.5 minutes. The
top took 1 minute of synthesis, 1 minute to the scan swap, 3 to 4 minutes
of global placement, 1 minute to legal placement and 2.5 minutes for its
clock tree.

On eight threads for detailed routing and four elsewhere, run enc-8 took
11 minutes to placement, 3 minutes for its tree, 17 minutes of global
routing and 1 h 38 min of detailed routing; run top-10 took 56 minutes of
detailed routing. The sign-off runs took 21 minutes (partition) and 31
minutes (top) with six jobs. Runs enc-9 and top-11 routed side by side on
eight threads each, in 2 h 4 min and 65 minutes, and each try to route
the ECO's added cells took 17 to 40 minutes before it stopped. Run enc-10's
clock stage took 50 minutes, most of it in setup repair, and its detailed
routing 1 h 53 min beside the top's last stages (top-12 routed in 71
minutes).

Run enc-13 took 9 minutes to placement, 4 minutes for its clock stage, 5
minutes of global routing, 1 h 41 min of detailed routing and 6 minutes
from the ECO to its views. Run top-16 took 12 minutes from synthesis to
global routing, 60 minutes of detailed routing and 6 minutes from the ECO
to its views. The partition's sign-off run took 17 minutes with six jobs.

The closing run took, for enc-14's second try, 4 minutes for the clock
stage, 6 minutes of global routing, 1 h 36 min of detailed routing and 6
minutes from the ECO to its views. ``make signoff`` then took 1 h 32 min:
the partition's sign-off (15 minutes) beside top-17's flow (1 h 9 min),
the top's sign-off with twelve jobs (15 minutes), the project's checks
side by side (10 minutes) and the hand-off (2 minutes).

The closing run enc-19/top-22 was one ``make signoff`` from a fresh clone
of ``fac9069`` with ``build/`` empty, and took 4 h 3 min (14,571 s) in
all. Synthesis and the partition's stages to its clock tree took 19
minutes, its global routing with repair 5, detailed routing 1 h 39 min
on eight threads and the ECO to its views 6 minutes. The partition's
sign-off ran beside the top's flow (1 h 23 min, of which 1 h 4 min of
detailed routing), followed by the top's sign-off (about 20 minutes),
the project's checks (12 minutes, the top's scan shift run the longest)
and the hand-off. The top-22t row is the clock stage and global routing
that the closing run reproduced; in the run they took 2 and 4 minutes on
four threads.

The previous closing run enc-18/top-21 was one ``make signoff`` from a fresh clone
of ``4f80c24`` with ``build/`` empty, and took 4 h 18 min (15,488 s) in
all. Synthesis and the partition's stages to its clock tree took 14
minutes, its global routing with repair 3, detailed routing 1 h 56 min
on eight threads and the ECO to its views 7 minutes. The partition's
sign-off (18 minutes) ran beside the top's flow (1 h 22 min, of which
1 h 1 min of detailed routing), followed by the top's sign-off (24
minutes), the project's checks and the hand-off.
The enc-18t row is the clock stage that the closing run reproduced; the
trials of that record each took about 8 minutes for the clock stage and
5 for global routing on four threads.

The previous closing run enc-17/top-20 was one ``make signoff`` from a fresh clone
of ``7b1dc25`` with ``build/`` empty, and took 4 h 8 min (14,860 s) in
all. Synthesis and the partition's stages to its clock tree took 19
minutes, its global routing with repair 5, detailed routing 1 h 29 min
on eight threads and the ECO to its views 8 minutes. The partition's
sign-off (22 minutes) ran beside the top's flow (1 h 34 min, of which
1 h 8 min of detailed routing), followed by the top's sign-off (about
20 minutes), the project's checks (about 12 minutes, the top's scan
shift run the longest) and the hand-off.

The previous closing run enc-16/top-19 was one ``make signoff`` from a fresh clone
of ``dcfbce2`` with ``build/`` empty, and took 4 h 41 min (16,890 s) in
all. Synthesis and the partition's stages to its clock tree took 20
minutes, its global routing with repair 13, detailed routing 1 h 46 min
on eight threads and the ECO to its views 7 minutes. The partition's
sign-off (21 minutes) ran beside the top's flow (1 h 32 min, of which
1 h 6 min of detailed routing), followed by the top's sign-off (about 27
minutes), the project's checks (about 14 minutes, the top's scan shift
run the longest) and the hand-off.

The previous closing run enc-15/top-18 was one ``make signoff`` from a fresh clone
with ``build/`` empty, and took 4 h 14 min (15,223 s) in all. Synthesis
and the partition's stages to its clock tree took 18 minutes, its global
routing 6, detailed routing 1 h 37 min on eight threads and the ECO to
its views 6 minutes. The partition's sign-off (18 minutes) ran beside the
top's flow (1 h 31 min, of which 1 h 9 min of detailed routing, slowed by
other sessions on the machine), followed by the top's sign-off (about
25 minutes), the project's checks (about 14 minutes, the top's scan
shift run the longest at 13 minutes) and the hand-off.

The closing attempt enc-20/top-23 was one ``make signoff`` from a fresh
clone of ``a122197`` with ``build/`` empty, and took 4 h 46 min (17,159
s) in all. Synthesis and the partition's stages to its global routing
took 39 minutes, detailed routing 1 h 57 min on eight threads and the
ECO to its views 7 minutes. The top's flow then took 1 h 18 min, of which
59 minutes of detailed routing, beside the partition's sign-off (about 20
minutes); the top's sign-off took 20 minutes, the project's checks 12
minutes and the hand-off, now with the stand-alone constraints of every
mode and corner, 13 minutes.

For the closing run enc-26/top-28, the partition's stages took about 4 h
30 min from synthesis to its views, 3 h 16 min of it in detailed routing
beside simulations and a sign-off run. The top's stages to global
routing took 40 minutes beside the partition's sign-off, and its detailed
routing 2 h 36 min alone on eight threads. ``make signoff`` then took 2 h
16 min from the top's ECO: the ECO, final stage, streaming and views (17
minutes) beside the partition's sign-off (38 minutes), the top's sign-off
(40 minutes, its DRC the longest check), the project's checks
(27 minutes, the top's scan shift run the longest) and the hand-off (about
30 minutes, beside a CI run).

Layout pictures
---------------

The pictures are copies of what ``flow/lib/image.tcl`` draws from a final
database, reduced in size. ``fbc_route.png`` shows the routed top of run
top-28, with the partition as its abstract, and ``layout_small.png``, the
README's picture, is the same at 480 pixels wide. ``fbc_enc_route.png``
shows the routed partition of run enc-18, whose layout enc-19 repeats.
``fbc_enc_place.png`` shows the
placed partition (run enc-4) and ``fbc_place.png`` the top east of
x = 100 um (run top-4). The ``ir_*.png`` maps are the IR map script's
drawings from the drop checks of runs enc-26 and top-28.
