Sign-off runs
=============

Run enc-17
----------

The partition of the closing run had one whole sign-off run inside
``make signoff RUN=enc-17+top-20 SIGNOFF_ARGS=--record``, made in a fresh
clone of commit ``7b1dc25`` with ``build/`` empty, as ``signoff run -j 6
signoff/fbc_enc.toml --record``, while the top was built beside it::

    SIGNOFF PASS fbc_enc: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The clone has no lock folder beside it, so ``lock`` was not compared in
this run; ``signoff run --only lock`` passes at both levels in the
repository.

==============  ==============================  ==============================
check           enc-16                          enc-17
==============  ==============================  ==============================
setup (SS)      +8.1 ps                         +11.1 ps
hold (FF)       +2.2 ps                         +2.1 ps
slew, data      none over, worst 0.308 ns       none over, worst 0.296 ns
                (FF, ``place2938/A``)           (FF, ``_71623_/B2``)
clock slew TT   39.9 ps, none over              24.6 ps, none over
clock skew      56.0 ps                         72.6 ps
port skew SS    24.8 ps (at most 46.9)          43.8 ps (at most 46.85),
                                                ``cd_strb[12]``
IR drop         VDD_ENC 0.34%, VSS 0.34%        VDD_ENC 0.34%, VSS 0.34%
power           56.4 mW                         56.5 mW
DRC windows     48 of 240                       48 of 240
mutants         86.7% (control 80%)             86.7% (control 80%)
==============  ==============================  ==============================

The port skew grew with the late leaf of the compressed-data registers
(``fbc_enc_route.rst``, run enc-17) and is now the partition's thinnest
margin, 3.1 ps. The DRC deck ran on 48 of 240 windows, and 40,273 markers
in the 14 rules that stock blocks break too were not judged. The RTL
comparison again rests on 20,000 random cycles for 32 of 36,398 compare
points (the ``bank_sub`` registers).

Run top-20
----------

The top of the closing run, built on enc-17's final views and GDS in the
same ``make signoff``, had one whole sign-off run as
``signoff run -j 12 signoff/fbc.toml --record``::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``levels`` passes, since enc-17 passes, and the four goals pass (tile and
sub-block rates of 64 cycles, die area 43,784 um2 against 43,785).

==============  ==============================  ==============================
check           top-19                          top-20
==============  ==============================  ==============================
setup (SS)      +7.5 ps                         +6.6 ps (``axi_arready`` to
                                                ``axi_araddr[14]``)
hold (FF)       +3.4 ps                         +2.7 ps
slew, data      none over; worst 0.247 ns       none over; worst 0.237 ns
                SS, 0.239 ns TT, 0.248 ns       SS, 0.226 ns TT, 0.230 ns
                FF (``_54611_/A2``)             FF (``_68129_/A1``)
clock slew TT   24.6 ps                         22.0 ps
port skew SS    43.4 ps (at most 46.9)          33.6 ps (at most 46.85)
IR drop         VDD 1.77%, VSS 1.62%,           VDD 1.77%, VSS 1.62%,
                VDD_ENC 1.44%                   VDD_ENC 1.44%
power           90.1 mW                         90.2 mW
die area        43,784.3 um2 (goal 43,785)      43,784.3 um2 (goal 43,785)
DRC windows     90 of 450                       90 of 450
levels          pass                            pass
==============  ==============================  ==============================

With the partition's own 0.34%, the drops add up to 1.78% on VDD_ENC and
1.96% on VSS, inside the 2.4% that the 3% limit gives at the workload's
power. The DRC deck ran on 90 of 450 windows, and 93,062 markers in the
18 rules that stock blocks break too were not judged. Mutants: 90% caught
(control 100%). Equivalence proved all 384 outputs, 9,157 registers,
their clocks and resets, and 554 macro inputs.

``scripts/run_checks.sh`` then ran in the same ``make signoff``, with the
empty pending list of ``7b1dc25``::

    xreset                   PASS         3 s
    xreset_final             PASS        40 s
    isolation_final          PASS       196 s
    scan_shift_fbc_enc       PASS       353 s
    scan_shift_fbc           PASS       696 s
    slvt_fbc_enc             PASS         4 s
    floorplan_fbc_enc        PASS        33 s
    slvt_fbc                 PASS         2 s
    floorplan_fbc            PASS        34 s
    utilization              PASS        14 s
    flat_timing              PASS       197 s
    clock_insertion          PASS       113 s
    ir_maps                  PASS         8 s
    checks: 0 failed, 0 open

- Flat timing: setup +6.4 ps at SS in both functional modes, hold +2.1 ps
  at FF in them and +5.4 ps in ``scan_shift``.
- Clock insertion, flat from the ``clk`` pin at SS: the top's sinks reach
  217.4 / 256.7 / 295.1 ps (min / mean / max), the partition's 255.2 /
  286.3 / 335.1 ps and ``pclk``'s 92.3 / 94.6 / 97.6 ps. The latest sinks
  are the partition's ``cd_strb`` and ``cd_data`` registers, 14.9 ps inside
  the 350 ps (7.6 ps in top-19 with enc-16), so the 15 ps that the plan
  keeps for the spread of the tree builder is missed by 0.1 ps.
- Utilization: lane 1 at 57.0% of its 5,687 um2 (57.4% in enc-16), the
  other lanes at 50.7 to 53.3%, the whole partition at 53.4% and the top's
  east region at 53.4%.
- The SLVT share is 3.5% in the partition (2,092 of 59,027 cells) and 5.4%
  at the top (2,478 of 45,928).

``make handoff`` ended the run: it collected 44 files with their manifest
(marked dirty, since ``--record`` had rewritten ``runs/signoff.csv``) and
read the LEF and Liberty of both levels back against the netlists (452
and 785 port bits, PASS). The whole ``make signoff`` took 4 h 8 min
(14,860 s) and exited with status 0.

Run enc-16
----------

The partition of the closing run had one whole sign-off run inside
``make signoff RUN=enc-16+top-19 SIGNOFF_ARGS=--record``, made in a fresh
clone of commit ``dcfbce2`` with ``build/`` empty, as ``signoff run -j 6
signoff/fbc_enc.toml --record``, while the top was built beside it::

    SIGNOFF PASS fbc_enc: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The clone has no lock folder beside it, so ``lock`` was not compared in
this run; ``signoff run --only lock`` passes at both levels in the
repository.

==============  ==============================  ==============================
check           enc-15                          enc-16
==============  ==============================  ==============================
setup (SS)      +3.7 ps (output budget of       +8.1 ps
                ``cd_strb[8]``), +10.3 ps
                inside
hold (FF)       +2.0 ps                         +2.2 ps
slew, data      none over, worst 0.277 ns       none over, worst 0.308 ns
                (FF)                            (FF, ``place2938/A``)
clock slew TT   41.8 ps, none over              39.9 ps, none over
clock skew      49.5 ps                         56.0 ps
port skew SS    15.9 ps (at most 46.9)          24.8 ps (at most 46.9)
IR drop         VDD_ENC 0.34%, VSS 0.34%        VDD_ENC 0.34%, VSS 0.34%
power           57.7 mW                         56.4 mW
DRC windows     48 of 240                       48 of 240
mutants         86.7% (control 80%)             86.7% (control 80%)
==============  ==============================  ==============================

Equivalence proved all 228 outputs, 11,769 registers' next states,
clocks and resets, and 592 macro inputs of the final netlist equal to the
synthesized one. The DRC deck ran on 48 of 240 windows, and 40,347
markers in the 15 rules that stock blocks break too were not judged.

Run top-19
----------

The top of the closing run, built on enc-16's final views and GDS in the
same ``make signoff``, had one whole sign-off run as
``signoff run -j 12 signoff/fbc.toml --record``::

    SIGNOFF PASS fbc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``levels`` passes, since enc-16 passes, and the four goals pass (tile and
sub-block rates of 64 cycles, die area 43,784 um2 against 43,785).

==============  ==============================  ==============================
check           top-18                          top-19
==============  ==============================  ==============================
setup (SS)      +15.5 ps                        +7.5 ps
hold (FF)       +2.5 ps                         +3.4 ps
slew, data      37 pins over at FF, worst       none over; worst 0.247 ns
                0.333 ns; 0.314 ns SS,          SS, 0.239 ns TT, 0.248 ns
                0.315 ns TT                     FF (``_54611_/A2``)
clock slew TT   27.7 ps                         24.6 ps
port skew SS    36.4 ps (at most 46.9)          43.4 ps (at most 46.9)
IR drop         VDD 1.77%, VSS 1.62%,           VDD 1.77%, VSS 1.62%,
                VDD_ENC 1.47%                   VDD_ENC 1.44%
power           91.4 mW                         90.1 mW
die area        43,784.3 um2 (goal 43,785)      43,784.3 um2 (goal 43,785)
DRC windows     90 of 450                       90 of 450
levels          pass                            pass
==============  ==============================  ==============================

With the partition's own 0.34%, the drops add up to 1.78% on VDD_ENC and
1.96% on VSS, inside the 2.4% that the 3% limit gives at the workload's
power, and each top rail keeps at least 5% of the top's 1.9% share. The
DRC deck ran on 90 of 450 windows, and 93,146 markers in the 18 rules
that stock blocks break too were not judged. Mutants: 90% caught (control
100%). Equivalence proved all 384 outputs, 9,157 registers, their clocks
and resets, and 554 macro inputs.

``scripts/run_checks.sh`` then ran in the same ``make signoff``, with the
empty pending list of ``dcfbce2``::

    xreset                   PASS         3 s
    xreset_final             PASS        40 s
    isolation_final          PASS       320 s
    scan_shift_fbc_enc       PASS       467 s
    scan_shift_fbc           PASS       815 s
    slvt_fbc_enc             PASS         5 s
    floorplan_fbc_enc        PASS        37 s
    slvt_fbc                 PASS         3 s
    floorplan_fbc            PASS        32 s
    utilization              PASS        16 s
    flat_timing              PASS       285 s
    clock_insertion          PASS       120 s
    ir_maps                  PASS        10 s
    checks: 0 failed, 0 open

- Flat timing: setup +7.5 ps at SS in both functional modes, hold +2.2 ps
  at FF in them and +5.1 ps in ``scan_shift`` (-0.5 ps in top-18, before
  the top's 10 ps input margin).
- Clock insertion, flat from the ``clk`` pin at SS: the top's sinks reach
  216.0 / 258.1 / 315.1 ps (min / mean / max), the partition's 281.0 /
  308.4 / 342.4 ps and ``pclk``'s 95.3 / 98.2 / 105.9 ps. The latest sink
  is 7.6 ps inside the 350 ps, against 25.7 ps in top-18 with enc-15, so
  it passes without the 15 ps that the plan keeps for the spread of the
  tree builder (``fbc_enc_route.rst``, run enc-16).
- Utilization: lane 1 at 57.4% of its 5,687 um2 (58.1% in enc-15), the
  other lanes at 50.7 to 53.4%, the whole partition at 53.9% and the top's
  east region at 53.3%.
- The SLVT share is 4.3% in the partition (2,553 of 58,876 cells) and 5.4%
  at the top (2,459 of 45,867).

``make handoff`` ended the run: it collected 44 files with their manifest
(marked dirty, since ``--record`` had rewritten ``runs/signoff.csv``) and
read the LEF and Liberty of both levels back against the netlists (452
and 785 port bits, PASS). The whole ``make signoff`` took 4 h 41 min
(16,890 s) and exited with status 0. Both levels pass and nothing is
pending, so the release runs followed.

Release runs
~~~~~~~~~~~~

``signoff run --release`` ran at each level on the closing run's build,
the partition first, in the same clone and after ``make signoff`` had
ended (the partition's folder was kept aside first, since a run empties
its folder)::

    signoff run -j 8 signoff/fbc_enc.toml --release --out build/signoff/fbc_enc
    SIGNOFF PASS fbc_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    signoff run -j 12 signoff/fbc.toml --release --out build/signoff/fbc
    SIGNOFF PASS fbc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

They took 19 and 26 minutes. Against the closing run's sign-off, each
also compared its figures with the ``runs/signoff.csv`` that the closing
run had written (``record``: 16 and 17 items passed), and the top's
``levels`` read the partition's release report. Among the notes, the
partition's RTL comparison rests on 20,000 random cycles for 32 of its
36,398 compare points (the banks' ``bank_sub`` registers), and 23
mutants were set aside by rule at each level.

Run enc-15
----------

The partition of the previous closing run had one whole sign-off run inside
``make signoff RUN=enc-15+top-18 SIGNOFF_ARGS=--record``, made in a fresh
clone of commit ``16840d9`` with ``build/`` empty, as ``signoff run -j 6
signoff/fbc_enc.toml --record``, while the top was built beside it::

    SIGNOFF PASS fbc_enc: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The clone has no lock folder beside it, so ``lock`` was not compared in
this run; ``signoff run --only lock`` passes at both levels in the
repository.

==============  ==============================  ==============================
check           enc-14                          enc-15
==============  ==============================  ==============================
setup (SS)      +16.5 ps                        +3.7 ps (output budget of
                                                ``cd_strb[8]``), +10.3 ps
                                                inside
hold (FF)       +2.1 ps                         +2.0 ps
slew, data      6 pins over, worst 0.425 ns     none over, worst 0.277 ns
                                                (FF)
clock slew TT   49.8 ps, none over              41.8 ps, none over
clock skew      97.6 ps                         49.5 ps
port skew SS    25.2 ps (at most 46.9)          15.9 ps (at most 46.9)
IR drop         VDD_ENC 0.34%, VSS 0.34%        VDD_ENC 0.34%, VSS 0.34%
power           57.0 mW                         57.7 mW
DRC windows     48 of 240                       48 of 240
mutants         90% (control 80%)               86.7% (control 80%)
==============  ==============================  ==============================

Equivalence proved every output, register, clock, reset and macro input
of the final netlist equal to the synthesized one, with the 74 gate
copies in it. The DRC deck ran on 48 of 240 windows, and 40,394 markers
in the 17 rules that stock blocks break too were not judged. Setup is
thin: the ECO began 8.4 ps short and met it with 29 threshold swaps.

Run top-18
----------

The top of the previous closing run, built on enc-15's final views and GDS in the
same ``make signoff``, had one whole sign-off run as
``signoff run -j 12 signoff/fbc.toml --record``::

    SIGNOFF FAIL fbc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail slew/func/FF: 37 pins over; worst _50777_/A 0.3327 ns (at most 0.32), _50778_/A1 0.3326 ns (at most 0.32)
    fail slew/func_encoff/FF: 37 pins over; worst _50777_/A 0.3327 ns (at most 0.32), _50778_/A1 0.3326 ns (at most 0.32)
    fail slew/scan_shift/FF: 37 pins over; worst _50777_/A 0.3327 ns (at most 0.32), _50778_/A1 0.3326 ns (at most 0.32)

The 37 pins are the loads of one placement repair buffer in ``u_dec0``
(``fbc_route.rst``, run top-18); the item stands in ``signoff/pending``.
``levels`` passes, since enc-15 passes.

==============  ==============================  ==============================
check           top-17                          top-18
==============  ==============================  ==============================
setup (SS)      +24.5 ps                        +15.5 ps
hold (FF)       +2.9 ps                         +2.5 ps
slew, data      none over; worst 0.262 ns SS,   37 pins over at FF, worst
                0.257 ns TT, 0.270 ns FF        0.333 ns; 0.314 ns SS,
                                                0.315 ns TT
clock slew TT   24.9 ps                         27.7 ps
port skew SS    35.0 ps (at most 46.9)          36.4 ps (at most 46.9)
IR drop         VDD 1.77%, VSS 1.62%,           VDD 1.77%, VSS 1.62%,
                VDD_ENC 1.45%                   VDD_ENC 1.47%
power           90.9 mW                         91.4 mW
die area        43,784.3 um2 (goal 43,785)      43,784.3 um2 (goal 43,785)
DRC windows     90 of 450                       90 of 450
levels          fail (enc-14 failed)            pass
==============  ==============================  ==============================

With the partition's own 0.34%, the drops add up to 1.81% on VDD_ENC and
1.96% on VSS, inside the 2.4% that the 3% limit gives at the workload's
power, and each top rail keeps at least 5% of the top's 1.9% share. The
DRC deck ran on 90 of 450 windows, and 92,808 markers in the 18 rules
that stock blocks break too were not judged. Mutants: 90% caught (control
100%).

``scripts/run_checks.sh`` then ran in the same ``make signoff``, with the
pending list of ``16840d9``::

    xreset                   PASS         6 s
    xreset_final             PASS        71 s
    isolation_final          PASS       234 s
    scan_shift_fbc_enc       PASS       397 s
    scan_shift_fbc           PASS       781 s
    slvt_fbc_enc             PASS         7 s
    floorplan_fbc_enc        FAIL        60 s
    slvt_fbc                 PASS         7 s
    floorplan_fbc            PASS        58 s
    utilization              FAIL        22 s
    flat_timing              FAIL       242 s
    clock_insertion          FAIL (passes but is listed in signoff/pending)   168 s
    ir_maps                  PASS        19 s

- Clock insertion passes its check: flat from the ``clk`` pin at SS, the
  top's sinks reach 199.8 / 259.0 / 306.9 ps (min / mean / max), the
  partition's 273.5 / 297.4 / 324.3 ps and ``pclk``'s 93.6 / 96.2 / 100.4
  ps, so the latest sink is 25.7 ps inside the 350 ps. The script reports
  it as a failure only because ``16840d9``'s pending list still named it;
  the row was removed afterwards (``dda61cd``), and the check was not run
  again.
- Flat timing: setup +10.3 ps at SS and hold +1.8 ps at FF in both
  functional modes, but hold in ``scan_shift`` at FF misses by 0.5 ps at
  three top input ports (``axi_bid[1]``, ``axi_bid[3]``, ``axi_bvalid``),
  where the top's own sign-off reads +2.5 ps. Listed in
  ``signoff/pending``.
- Utilization and the partition's floorplan check: lane 1 is at 58.1% of
  its 5,687 um2 against the plan's band of at most 58% (57.6% in enc-14);
  the whole partition is at 53.9% and the top's east region at 53.4%.
  Listed in ``signoff/pending``.
- The SLVT share is 5.1% in the partition (3,026 of 59,714 cells) and 5.3%
  at the top (2,462 of 46,063).

``make handoff`` ended the run: it collected 44 files with their manifest
(marked dirty, since ``--record`` had rewritten ``runs/signoff.csv``) and
read the LEF and Liberty of both levels back against the netlists (452
and 785 port bits, PASS). The whole ``make signoff`` took 4 h 14 min
(15,223 s) and exited with status 2. The release runs were not made,
since the top does not pass.

Run enc-14
----------

The partition of the closing run had one whole sign-off run inside
``make signoff RUN=enc-14+top-17 SIGNOFF_ARGS=--record`` at commit
``84da694``, as ``signoff run -j 6 signoff/fbc_enc.toml --record``, while
the top was built beside it::

    SIGNOFF FAIL fbc_enc (not signed off): 25 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    fail slew/func/SS: 5 pins over; worst place4683/A 0.4149 ns (at most 0.32), place4491/A 0.4094 ns (at most 0.32)
    fail slew/func/FF: 6 pins over; worst place4683/A 0.4247 ns (at most 0.32), place4491/A 0.4186 ns (at most 0.32)

The same pins fail in both modes and at every corner. They are the inputs
of repair buffers on the net of the partition's ``scan_en`` input buffer
(``fbc_enc_route.rst``), and the item stands in ``signoff/pending``. The
clone has no lock folder beside it, so ``lock`` was not compared in this
run; ``signoff run --only lock`` passes at both levels in the repository.

==============  ==============================  ==============================
check           enc-13                          enc-14
==============  ==============================  ==============================
setup (SS)      +9.8 ps                         +16.5 ps
hold (FF)       +2.2 ps                         +2.1 ps
slew, data      none over, worst 0.277 ns       6 pins over, worst 0.425 ns
clock slew TT   51.4 ps, none over              49.8 ps, none over
port skew SS    31.2 ps (at most 46.9)          25.2 ps (at most 46.9)
IR drop         VDD_ENC 0.34%, VSS 0.34%        VDD_ENC 0.34%, VSS 0.34%
power           57.1 mW                         57.0 mW
DRC windows     48 of 240                       48 of 240
core            22,661 um2                      22,661 um2
==============  ==============================  ==============================

Equivalence again rests on a full proof but for the 32 ``bank_sub``
compare points, which 20,000 random cycles cover, now with the copied
input gate ``u_in_gate.u_icg_east`` in the netlist. The DRC deck ran on 48
of 240 windows, and 40,578 markers in the 16 rules that stock blocks break
too were not judged. Mutants: 90% of the drawn mutants and 80% of the
control mutants were caught, among them the packer mutant that survived
before.

Run top-17
----------

The top of the closing run, built on enc-14's final views and GDS in the
same ``make signoff``, had one whole sign-off run as
``signoff run -j 12 signoff/fbc.toml --record``::

    SIGNOFF FAIL fbc (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail fbc_enc: build/signoff/fbc_enc/report.json says FAIL

Every check of the top itself passes, among them the slew that failed in
top-16, the locked die-area goal (43,784.3 um2 against at most 43,785)
and the drop on all three rails. ``levels`` fails because enc-14's own
run fails.

==============  ==============================  ==============================
check           top-16                          top-17
==============  ==============================  ==============================
setup (SS)      +6.4 ps                         +24.5 ps
hold (FF)       +2.0 ps                         +2.9 ps
slew, data      21 pins over, worst 0.326 ns    none over; worst 0.262 ns SS,
                                                0.257 ns TT, 0.270 ns FF
clock slew TT   26.0 ps                         24.9 ps
port skew SS    37.3 ps (at most 46.9)          35.0 ps (at most 46.9)
IR drop         VDD 1.78%, VSS 1.64%,           VDD 1.77%, VSS 1.62%,
                VDD_ENC 1.88%                   VDD_ENC 1.45%
power           91.4 mW                         90.9 mW
DRC windows     90 of 450                       90 of 450
levels          pass                            fail (enc-14 failed)
==============  ==============================  ==============================

The data-pin slew is the same in ``func``, ``func_encoff`` and
``scan_shift`` at each corner. With the partition's own 0.34%, the drops
add up to 1.79% on VDD_ENC and 1.96% on VSS, inside the 2.4% that the 3%
limit gives at the workload's power, and each top rail keeps at least 5%
of the top's 1.9% share. The DRC deck ran on 90 of 450 windows, and 92,869
markers in the 17 rules that stock blocks break too were not judged.

``scripts/run_checks.sh`` then ran in the same ``make signoff``, with the
checks side by side (8 minutes in all) and the pending list of
``0e7c985``, which no longer listed the insertion::

    xreset                   PASS         3 s
    xreset_final             PASS        34 s
    isolation_final          PASS       184 s
    scan_shift_fbc_enc       PASS       307 s
    scan_shift_fbc           PASS       588 s
    slvt_fbc_enc             PASS         3 s
    floorplan_fbc_enc        PASS        30 s
    slvt_fbc                 PASS         3 s
    floorplan_fbc            PASS        28 s
    utilization              PASS        11 s
    flat_timing              PASS       181 s
    clock_insertion          FAIL       104 s
    ir_maps                  PASS        10 s

The SLVT share is 5.3% in the partition (3,171 of 59,465 cells) and 5.3%
at the top (2,459 of 45,980). The partition's lanes are at 50.9, 57.6,
53.4 and 52.6% and the whole partition at 53.6%; the top's east region is
at 53.4%. Flat timing read setup +16.7 ps at SS and hold +2.1 ps at FF in
both functional modes, and hold +0.2 ps at FF in ``scan_shift``. Flat
insertion::

    clock: top        8969 sinks (4 SRAMs), insertion min 199.6 mean 258.3 max 303.2 ps
    clock: partition 11777 sinks (8 SRAMs), insertion min 259.9 mean 295.7 max 365.1 ps
    clock: pclk        191 sinks (0 SRAMs), insertion min 98.2 mean 100.1 max 106.4 ps

Of the partition's sinks, 47 are over 350 ps. The ten latest, the only
ones the report names, are lane 2's ``raw_word`` and ``raw_high``
registers, which hang on a far-register buffer. The item is listed in
``signoff/pending`` again. The top's latest sink, the
header cache's data bank, came in 27.6 ps earlier than in top-16, with
the top's delay buffers removed. ``make handoff`` ended the run: it
collected 44 files with their manifest and read the LEF and Liberty of
both levels back against the netlists (452 and 785 port bits, PASS). The
whole ``make signoff`` took 1 h 32 min from the partition's views.

Run enc-13
----------

The partition of run enc-13 (the resized outline) had one whole sign-off
run with ``signoff run -j 6 signoff/fbc_enc.toml --record`` from its work
tree at commit ``c72a626``, with the ECO script and ``signoff/pending`` of
``801681c``::

    SIGNOFF PASS fbc_enc: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

This is the first pass of a level. A run before the ECO stage was
repeated had failed only on hold, by 1.6 ps, and on the clock slew row
that no longer failed (see ``fbc_enc_route.rst``).

==============  ==============================  ==============================
check           enc-10                          enc-13
==============  ==============================  ==============================
setup (SS)      +13.9 ps                        +9.8 ps
hold (FF)       +2.4 ps                         +2.2 ps
slew, data      none over, worst 0.272 ns       none over, worst 0.277 ns
clock slew TT   151.4 ps, 1 pin over            51.4 ps, none over
port skew SS    42.8 ps (at most 46.9)          31.2 ps (at most 46.9)
IR drop         VDD_ENC 0.35%, VSS 0.34%        VDD_ENC 0.34%, VSS 0.34%
power           57.6 mW                         57.1 mW
DRC windows     --                              48 of 240
core            23,001 um2                      22,661 um2
==============  ==============================  ==============================

The equivalence of the synthesized and final netlists rests on a full
proof but for 32 of 36,398 compare points (the lanes' ``bank_sub``
registers), which 20,000 random cycles cover, as the check reports. The DRC deck ran on 48
of the die's 240 windows, and 40,003 markers in the 15 rules that stock
blocks break too were not judged. Every SRAM figure rests on typical-only
views and is an estimate.

Run top-16
----------

The top of run top-16, built on enc-13's final views and GDS in the same
work tree, had one whole sign-off run with
``signoff run -j 8 signoff/fbc.toml --record``, with enc-13's passing run
in the tree::

    SIGNOFF FAIL fbc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail slew/func/SS: 21 pins over; worst u_axi.g_lane[1].data_q[351]$_DFF_P_/SE 0.3257 ns (at most 0.32), u_axi.g_lane[1].data_q[607]$_DFF_P_/SE 0.3256 ns (at most 0.32)

The same 21 scan enable pins fail in all three modes; the cause and the
fix for the next run are in ``fbc_route.rst``, and the item stands in
``signoff/pending``. ``levels`` passes for the first time, since enc-13's
own run passes on the same GDS and RTL.

==============  ==============================  ==============================
check           top-12                          top-16
==============  ==============================  ==============================
setup (SS)      +2.9 ps                         +6.4 ps
hold (FF)       +4.4 ps                         +2.0 ps
slew, data      none over, worst 0.280 ns       21 pins over, worst 0.326 ns
clock slew TT   24.4 ps                         26.0 ps
port skew SS    --                              37.3 ps (at most 46.9)
IR drop         VDD 1.60%, VSS 1.54%,           VDD 1.78%, VSS 1.64%,
                VDD_ENC 1.83%                   VDD_ENC 1.88%
power           91.7 mW                         91.4 mW
DRC windows     --                              90 of 450
levels          open (enc-9 failed)             pass
==============  ==============================  ==============================

With the partition's own 0.34% on VDD_ENC and VSS, the drops add up to
2.22% (VDD_ENC) and 1.98% (VSS), inside the 2.4% that the 3% limit gives
at the workload's power. The DRC deck ran on 90 of the die's 450 windows,
and 92,829 markers in the 16 rules that stock blocks break too were not
judged.

``scripts/run_checks.sh`` ran in the same work tree after both sign-off
runs, with the pending list of this commit but the slew row::

    xreset                   PASS         2 s
    xreset_final             PASS        41 s
    isolation_final          PASS       218 s
    scan_shift_fbc_enc       PASS       349 s
    scan_shift_fbc           PASS       707 s
    slvt_fbc_enc             PASS         3 s
    floorplan_fbc_enc        PASS        27 s
    slvt_fbc                 PASS         3 s
    floorplan_fbc            PASS        31 s
    utilization              PASS        10 s
    flat_timing              PASS       204 s
    clock_insertion          OPEN       151 s
    ir_maps                  PASS        14 s

The SLVT share is 5.0% in the partition (2,990 of 59,868 cells) and 5.4%
at the top (2,527 of 46,464). The partition's lanes are at 51.0, 57.9,
53.8 and 52.6% and the whole partition at 53.8%; the top's east region is
at 53.8%. Flat timing read setup +6.4 ps at SS and hold +2.0 ps at FF in
both functional modes, and flat insertion::

    clock: top        8969 sinks (4 SRAMs), insertion min 237.6 mean 279.0 max 330.8 ps
    clock: partition 11777 sinks (8 SRAMs), insertion min 282.8 mean 320.6 max 376.6 ps
    clock: insertion: 572 partition sinks over 350 ps, the latest at 376.6 ps

The latest partition sinks are lane 2's ``raw_word`` registers.

Run enc-10
----------

The partition of run enc-10 had one whole sign-off run with
``signoff run -j 6 signoff/fbc_enc.toml --record`` from its work tree at
commit ``5554299``, whose pending list no longer held the rows that enc-10
was built to clear::

    SIGNOFF FAIL fbc_enc (not signed off): 26 passed; failed: clocks
    fail slew/func/TT: 151.39 ps (at most 60), in_tile[3]$_DFF_P_/CLK; 1 of 11769 pins over

Every other check passed, among them the register comparison with the RTL
(11,870 of 11,902 registers proved, the rest without a partner, as the
check allows), the ``apb`` seed runs on the RTL and both netlists, slew
and capacitance at every corner, the port buffers, DRC, LVS and the drop.
The one miss is a register of the input stage, whose clock gate clocks
registers at both the west and the east edge. It now stands in
``signoff/pending``.

==============  ==============================  ==============================
check           enc-9                           enc-10
==============  ==============================  ==============================
setup (SS)      +11.5 ps                        +13.9 ps
hold (FF)       +0.2 ps                         +2.4 ps
slew, data      46 pins over at SS, 0.401 ns    none over, worst 0.272 ns
port buffers    2 bare ports                    none
clock slew TT   143.5 ps, 17 pins over          151.4 ps, 1 pin over
port skew SS    29.9 ps                         42.8 ps (at most 46.9)
registers       320 of 12,105 differ (enc-8)    pass
IR drop         VDD_ENC 0.35%, VSS 0.33%        VDD_ENC 0.35%, VSS 0.34%
power           57.3 mW                         57.6 mW
==============  ==============================  ==============================

In the same tree the scan shift through the four chains passed (473 s),
SLVT is 5.5% (3,318 of 60,074 cells), and the floorplan check of the final
database passes with the lanes at 50.0, 57.5, 53.3 and 51.8%. The checks
that need the top (isolation, flat timing, flat insertion) wait for a top
built on enc-10's views.

Run top-12
----------

The top of run top-12, built on enc-9's final views, had one whole
sign-off run with ``signoff run signoff/fbc.toml --record`` from its work
tree (commit ``c347d82``), with enc-9's sign-off folder in the tree::

    SIGNOFF FAIL fbc (not signed off): 26 passed; failed: gatesim, electrical; open: levels

Every check passed. The groups ``gatesim`` and ``electrical`` failed only
on four pending rows that no longer failed (the top's slew, its port
buffers and the two ``apb`` rows), and ``levels`` stays open because
enc-9's own run failed. The bench fix for the ``apb`` race (commit
``c347d82``, see ``tb/README.rst``) passed all three seed runs on both
netlists.

==============  ==============================  ==============================
check           top-11                          top-12
==============  ==============================  ==============================
setup           +7.5 ps                         +2.9 ps
hold (FF)       +0.03 ps                        +4.4 ps
slew, data      38 pins over at SS, 0.460 ns    none over, worst 0.280 ns
port buffers    6 bare ports                    none
clock slew TT   23.8 ps                         24.4 ps
IR drop         VDD 1.59%, VSS 1.52%, VDD_ENC   VDD 1.60%, VSS 1.54%,
                not a result                    VDD_ENC 1.83%
power           34.1 mW (partition as 0)        91.7 mW
==============  ==============================  ==============================

The VDD_ENC row of top-11 was listed with a reason starting 'tool:',
because the command had taken the partition's power as zero. It was tried
again on top-11's databases with no partition run in the work tree: the
command then took the partition's power from the recorded figures
(``note: each fbc_enc counts with the 57.41 mW of its own run``) and read
1.8329%. Top-12 read 1.8299% with enc-9's run in the tree, so the row is
removed.

``scripts/run_checks.sh`` on top-12 with enc-9's final netlists and
databases gave::

    xreset                   PASS         4 s
    xreset_final             PASS        49 s
    isolation_final          PASS       355 s
    slvt_fbc_enc             PASS         4 s
    floorplan_fbc_enc        OPEN        42 s   lane 1 at 60.9% (enc-9)
    slvt_fbc                 PASS         3 s
    floorplan_fbc            PASS        36 s   but for the east region, 60.0%
    utilization              PASS        12 s   but for the listed regions
    flat_timing              PASS       324 s
    clock_insertion          OPEN       165 s
    ir_maps                  PASS         6 s

The two scan shift checks failed at first because the tree held no
``scan_chains.txt`` of the partition. With enc-9's file in place they
passed when run alone (fbc_enc 497 s, fbc 857 s). Since isolation and
flat timing passed, their rows left ``signoff/pending``. Flat timing read
setup +2.2 ps and hold +0.2 ps at FF in both functional modes, and flat
insertion::

    clock: top        8969 sinks (4 SRAMs), insertion min 239.4 mean 276.1 max 321.8 ps
    clock: partition 11777 sinks (8 SRAMs), insertion min 294.9 mean 328.9 max 386.4 ps

Runs enc-9 and top-11
---------------------

Each level's final database and GDS had one whole sign-off run, with
``signoff run -j 6 signoff/NAME.toml --record`` from the work tree of its
run (commits in the README), and ``runs/signoff.csv`` now holds the
figures that these runs recorded. Neither passes::

    SIGNOFF FAIL fbc_enc (not signed off): 22 passed; failed: gatesim, rtl, slack; open: clocks, electrical
    SIGNOFF FAIL fbc (not signed off): 24 passed; failed: gatesim, slack, clocks; open: electrical, levels

Setup and hold now pass at both levels, the partition's register
comparison passes on the new synthesis, and the top's clock-pin slew and
its gate-level ``power`` test pass. The groups ``rtl``, ``slack`` and
``clocks`` fail only because rows of ``signoff/pending`` for those fixed
items were still present in the runs' work trees ("nothing fails under the
pending row"); they are removed now.

==============  ==============================  ==============================
check           enc-9                           top-11
==============  ==============================  ==============================
setup           +11.5 ps                        +7.5 ps
hold (FF)       +0.2 ps                         +0.03 ps
slew, data      46 pins over at SS, 0.401 ns    38 pins over at SS, 0.460 ns
clock slew TT   143.5 ps, 17 pins over          23.8 ps
IR drop         VDD_ENC 0.35%, VSS 0.33%        VDD 1.59%, VSS 1.52%, VDD_ENC
                                                not a result (see below)
power           57.3 mW                         34.1 mW
DRC windows     51 of 255                       90 of 450
==============  ==============================  ==============================

The new failures::

    fail synth/test=apb: fails from seed3: BENCH FAIL 8858.0 ns apb after CTRL.ENABLE:
      ports not open 300 ns later (pixel 0, texture 0 0)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[5],
      scan_in[6], scan_out[0], scan_out[1], scan_out[2] and 1 more

The ``apb`` failure is the bench's seed 905, which the third seed run now
draws. The RTL build fails it too; the bench before its APB driver moved
to the falling edge of ``pclk`` passes it with the ports open after 36.6
ns. The cause is open. The top's scan outputs 0 to 3 now come from the
test-mode gates without a port buffer.

The top's drop check on VDD_ENC read a total power of 0 W and passed at
0%. The command takes a hardened block's power from that block's own run,
and the work tree of top-11 held none, so it counted zero rather than
failing. The figure of top-10 (1.83%) is the latest one that rests on the
partition's power.

Project checks
~~~~~~~~~~~~~~

On enc-9: scan shift through the partition's four chains passes (426 s),
SLVT is 5.6% (3,320 of 59,591 cells), and the floorplan check finds lane 1
at 60.9% of its stripe (the partition at 52.9%). On top-11 with enc-8's
final netlist, ``scripts/run_checks.sh`` gave::

    xreset                   PASS         3 s
    xreset_final             PASS        55 s
    isolation_final          FAIL      1188 s
    scan_shift_fbc           PASS      1067 s
    slvt_fbc                 PASS         3 s   (2,513 of 45,932 cells, 5.5%)
    floorplan_fbc            PASS        35 s   but for the east region, 59.3%
    utilization              PASS        14 s   but for the listed regions

The partition checks in that tree ran on enc-8 and are not repeated
here. The isolation simulation saw unknowns on VDD outputs from the first
decodes on::

    isolation:   459.130 ns ERROR    control output axi_arvalid is unknown in phase WARM
    isolation:  2540.000 ns ERROR APB read of 008 returned 000001XX
    isolation: 25117.222 ns ERROR    control output pwr_ack is unknown in phase POWER_DOWN

The synthesized netlists of top-11 and enc-8 fail the same way, with or
without ``-nordff`` on the early ``memory`` pass, and the same RTL
synthesized the earlier way, without ``proc; memory -nowiden`` ahead of
``synth``, passes in 174 s. Synthesis was taken back to the earlier way.

Flat timing and flat insertion read the final netlists of top-11 and
enc-8, with enc-8's sign-off folder, after the first attempt stopped for
want of a partition run in that tree::

    flat: func        ss setup worst      1.7 ps, total        0.0 ps, 0 violating endpoints
    flat: func        ff hold  worst    -13.6 ps, total      -35.1 ps, 3 violating endpoints
    flat: scan_shift  ff hold  worst      6.2 ps, total        0.0 ps, 0 violating endpoints
    clock: top        8963 sinks (4 SRAMs), insertion min 238.2 mean 266.8 max 345.8 ps
    clock: partition 11781 sinks (8 SRAMs), insertion min 269.5 mean 322.9 max 389.6 ps

The three hold misses are ``pix_tile[5]``, ``[6]`` and ``[8]`` into the
partition's ``in_tile`` registers, which the top's run with the
partition's FF view reads as met. The drop maps were not drawn again,
since the top's VDD_ENC figure of top-11 is not a result.

Runs enc-8 and top-10
---------------------

Each level's final database and GDS had one whole sign-off run, with
``signoff run -j 6 signoff/NAME.toml --record`` from a work tree of the
commits named in the README, and ``runs/signoff.csv`` holds the figures
that those runs recorded. Neither run passes. Every failing item stands in
``signoff/pending`` with its figure.

Partition (run enc-8)
---------------------

The run ended::

    SIGNOFF FAIL fbc_enc (not signed off): 23 passed; failed: rtl, slack, clocks, electrical

DRC, LVS, equivalence, gate-level simulation, the bench, coverage,
mutants, routing, the grid and the partition's own share of the IR drop
passed. The DRC deck ran on 51 of the die's 255 windows, and 41,004
markers in the 15 rules that stock blocks break too were not judged.

==============  ==========================================  ==================
check           figure                                      limit
==============  ==========================================  ==================
setup           +1.8 ps                                     0
hold            -0.9 ps at FF, 7 of 24,316 endpoints        0
IR drop         VDD_ENC 0.35%, VSS 0.44%                    0.5% each
slew            37 pins over at SS, worst 0.375 ns          0.32 ns
clock slew      92.4 ps at TT, 10 of 11,773 pins            60 ps
utilization     53.3%                                       --
power           57.4 mW at the workload's activity          --
==============  ==========================================  ==================

The failing items::

    fail registers: 320 of 12105 registers' next states differ from the RTL:
      g_lane[0].u_lane.g_channel[0].u_channel.cost[1][0], ...
    fail hold/func/FF: -0.000917 ns (at least 0), cfg_body_base[34] to body_base[34]$_DFF_P_/D;
      7 of 24316 endpoints miss, by 0.002643 ns in all
    fail slew/func/SS: 37 pins over; worst _71180_/B1 0.3754 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
    fail slew/func/TT: 92.372 ps (at most 60),
      g_lane[1].u_lane.g_channel[3].u_channel.g_slot[3].slot[29]$_DFF_P_/CLK; 10 of 11773 pins over

The register comparison found 136 netlist registers and 16 RTL registers
without a partner, all in the encoder channels' cost accumulators and
their parameter registers. It has not been diagnosed. Equivalence of the
synthesized and final netlists and the gate-level simulation passed on the
same netlist.

Top (run top-10)
----------------

The run ended::

    SIGNOFF FAIL fbc (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, electrical, levels

DRC, LVS, equivalence, the register comparison, the bench, coverage,
mutants, routing, the grid and the goals passed. The DRC deck ran on 90 of
the die's 450 windows, and 87,414 markers in the 17 rules that stock
blocks break too were not judged. The check ``levels`` fails because the
partition's own run does not pass.

==============  ==========================================  ==================
check           figure                                      limit
==============  ==========================================  ==================
setup           +4.2 ps                                     0
hold            -5.8 ps at FF, 27 of 19,003 endpoints       0
IR drop         VDD 1.60%, VDD_ENC 1.83%, VSS 1.54%          1.9% each
                (second run)
slew            145 pins over at SS, worst 0.663 ns         0.32 ns
clock slew      86.8 ps at TT, 46 of 9,156 pins             60 ps
power           34.4 mW at the workload's activity          --
==============  ==========================================  ==================

The failing items::

    fail hold/func/FF: -0.005751 ns (at least 0), u_hdr_writer.g_entry[3].g_stream[4].end_q[3]$_DFF_P_/QN
      to u_hdr_cache.u_data_ram.u_macro/wd_in[23]; 27 of 19003 endpoints miss, by 0.07763 ns in all
    fail slew/func/SS: 145 pins over; worst u_axi.g_lane[0].data_q[664]$_DFF_P_/SE 0.6629 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6]
    fail slew/func/TT: 86.827 ps (at most 60), u_body_writer.g_slot[1].data_q[31]$_DFF_P_/CLK; 46 of 9156 pins over
    fail final/test=power: fails from seed1, seed2, seed3, ones: BENCH FAIL 4353.7 ns
      pix: new tile taken while a power-down is pending
    fail fbc_enc: no run of its own has judged this GDS

The drop check stopped on its feed points::

    drop/VDD: power.sources: ['M9', 226.0, 140.0] lies on no wire of VDD
    drop/VDD_ENC: power.sources: ['M9', 62.032, 140.0] lies on no wire of VDD_ENC
    drop/VSS: 1.5086 % (at most 1.9), 10.6 mV at u_dec1.u_buffer.u_macro (281.816, 22.944)

The M9 straps end at y = 137.4 to 141.4 um, below the top row of pads at
y = 140 um. Each feed point now lies in the middle of its pad's part of the
strap. The grid is unchanged by this, so the corrected list was taken from
the final database of top-10 with the grid stage's rule, and the drop
check was run again on its own.

The drop check alone (``signoff run signoff/fbc.toml --only ir``) then
passed::

    drop/VDD 1.6014 % (at most 1.9), 11.2 mV at u_dec1.u_buffer.u_macro (281.816, 23.328)
    drop/VSS 1.5429 % (at most 1.9), 10.8 mV at u_dec1.u_buffer.u_macro (281.816, 22.944)
    drop/VDD_ENC 1.8329 % (at most 1.9), 12.8 mV at u_enc (120.212, 74.515)

With the partition's own 0.35% (VDD_ENC) and 0.44% (VSS), the sums are
2.18% and 1.99%, inside the 2.4% that the 3% limit gives at the
workload's power. SRAM power for the drop is the specification's, and the
SRAM figures are estimates.

Project checks
--------------

``scripts/run_checks.sh`` ran on the final databases and on these runs'
folders, before the rows below stood in ``signoff/pending``::

    xreset                   PASS         3 s
    xreset_final             PASS        55 s
    isolation_final          FAIL       289 s
    scan_shift_fbc_enc       PASS       581 s
    scan_shift_fbc           PASS       836 s
    slvt_fbc_enc             PASS         4 s
    floorplan_fbc_enc        FAIL        36 s
    slvt_fbc                 PASS         3 s
    floorplan_fbc            PASS        31 s
    utilization              FAIL        10 s
    flat_timing              FAIL       299 s
    clock_insertion          FAIL       146 s
    ir_maps                  FAIL         0 s

The SLVT share is 5.2% in the partition (3,075 of 59,604 cells) and 5.5% at
the top (2,566 of 46,299). The IR map script stopped on the drop check's
figures, which the report now nests with their recording; once mended, it
drew all five maps from the drop check's second run. Flat timing read::

    flat: func        ss setup worst    -18.2 ps, total      -55.3 ps, 9 violating endpoints
    flat: func        ff hold  worst     -5.8 ps, total      -77.6 ps, 27 violating endpoints
    flat: scan_shift  ss setup worst    667.2 ps, total        0.0 ps, 0 violating endpoints
    flat: scan_shift  ff hold  worst      6.7 ps, total        0.0 ps, 0 violating endpoints

and flat insertion at SS::

    clock: top        8969 sinks (4 SRAMs), insertion min 242.7 mean 282.1 max 341.0 ps
    clock: partition 11781 sinks (8 SRAMs), insertion min 269.1 mean 322.4 max 389.2 ps

The isolation simulation kept every VDD flop known through the off-on
cycle, with 95 sub-blocks decoded while off, but saw ``scan_out`` unknown
in 2,588 checks during power-up. The whole set was not run again after the
rows were added; the utilization check alone was, and reports its three
listed misses as open.
