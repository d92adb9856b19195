# Fanning-FBC

Fanning-FBC is the lossless framebuffer compressor and decompressor of one
render-output slice of a mobile GPU. Render output writes 16x16 RGBA8 tiles
into it over a 128-bit port. Four encoder lanes code each 8x8 sub-block with
a reversible YCoCg-R transform, median edge prediction and Rice coding, and
the block writes a compressed body and a 128-bit header per tile to the L2
over AXI4. Two decoder lanes, behind a direct-mapped header cache, return
the original pixels to texture reads, one pixel a cycle each. The block is
built in ASAP7 for 1.067 GHz at SS (0.63 V, 100 C), and its encoder sits in
a partition (`fbc_enc`) on a switched supply, VDD_ENC, clamped into the
always-on top (`fbc`).

![routed top](runs/layout_small.png)

The routed top (run top-28): the encode partition `fbc_enc` as its
abstract in the west, the header cache banks in the middle and the two
fetch buffers at the east edge.

## Targets and results

The RTL was frozen at commit `d89d687`. Every later change was called for
by a run or a failing test and is listed in the block plan (RTL freeze):
the scan output gate, the AXI master's owed-beat sums, a clock gate in each
SRAM wrapper, and mends of defects found at the ports, each with a
bench test (the configuration crossing, ARESETn on
the AXI4 valids, a lane's raw words ahead of its later coded words, an
output register behind each packer, two header cache request slots a
lane, a raw look-ahead read that yields the fetch buffer's port to the
channels, a read cap of 28 beats a lane with R buffer entries of which
four are a lane's own and 14 shared by both lanes, and a
channel decoder queue of three words whose entries move up at once, with
the word next under the window fetched first). The outline was then resized from the
routed area of each region (the block plan, Sizes).

The current layout is run enc-26 (partition) with run top-28 (top), of
the RTL and flow of commit `3bbdbfc`. The partition's folder, built from
its unchanged sources, and the top's, built through detailed routing,
were copied into a fresh clone of `c64e486`, where one `make signoff
RUN=enc-26+top-28 SIGNOFF_ARGS=--record` found both syntheses and every
stage up to the top's detailed routing current, ran the top's ECO, final
stage, streaming and views, both sign-off runs, every project check and
the hand-off (run record "Sign-off runs", Closing run enc-26/top-28). It
gave SIGNOFF PASS at both levels. Twelve of the fourteen project checks
passed; the floorplan check of the top and the utilization check failed
on the top's east region, at 58.1% against their band's 58%, which is now
listed in `signoff/pending` (Open), so `make signoff` ended with exit
status 2 after 2 h 16 min; run again alone with that row, both checks
report the item as open. The hand-off was collected (58 files) and read
back with every check passing. The table's figures are from
that run. The last layout whose project checks all passed is
enc-24/top-26 of `c4a1337` (release 1.6). Every SRAM figure rests on
typical-only models and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met in sign-off: partition +16.4 ps, top +2.6 ps; flat +2.5 ps | enc-26, top-28 |
| hold | 8 ps at SS and FF | met in sign-off at FF: partition +2.1 ps, top +0.9 ps (`scan_in[6]` to a scan input); flat +1.0 ps on the same path (func and scan_shift, every register reached) | enc-26, top-28 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 213.7 / 246.8 / 273.4 ps, partition 242.8 / 282.5 / 327.2 ps (min / mean / max); `pclk` 97.4 to 104.1 ps | top-28 with enc-26 |
| slew | 0.32 ns on data pins | partition 0.310 ns at worst (FF), top 0.257 ns (SS) | enc-26, top-28 |
| SLVT share | at most 28% of cells | partition 3.8%, top 3.8% | enc-26, top-28 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | partition: VDD_ENC 0.20%, VSS 0.20%; top: VDD 1.15%, VSS 1.16%, VDD_ENC 0.96%; sums of both levels over the partition 1.16% (VDD_ENC) and 0.90% (VSS); maps in `runs/ir_*.png` | enc-26, top-28 |
| tile rate | at most 64 cycles | 64.00 (workload, and coded tiles of 41 to 55 and of 56 to 63 body beats) | bench `workload`, `stress` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload, and frontload at L2 latencies of 10 to 16, 40 to 46 and 54 to 60 cycles, also with three header misses in four, with a miss on every request up to 40 cycles, with one port alternating raw and coded sub-blocks beside a coded port, and on dense, sized, late-switch and switch tiles) with an L2 that answers in order or the ready read with the oldest AR first; 64.000 at seeds 41 and 1 to 4 with the L2's orders that return one lane's beats ahead of the other's: in order at 32 and 40 cycles, the read ready first at 6 to 40, 13 to 52 and 2 to 47 cycles, and ready IDs at random at 44, with raw and coded sub-blocks on one port (goal `bench_max_rhold_subblock_cycles`: 64 in run top-28's sign-off); **missed** with an L2 that picks ready IDs at random in other traffic: up to 64.29 in the shuffled phases and up to 67.34 in the sweep within 60 cycles (Open) | bench `workload`, `frontload` at `2572287`; `+shuffled`, `+test=sweep` |
| size | about 51,000 cells, 12 macros | 61,462 + 50,871 cells after synthesis, 57,346 and 46,709 by the sign-off's size count (buffers and ties aside; limits 102,000 and 51,000), 12 macros | enc-26, top-28 |
| utilization | 54% per region, 2:1 outline | partition 56.4% (lanes 55.7 to 56.8%), top's east region **58.1%, over the band of 50 to 58%** (Open), whole die 55.2%; die 43,784.3 um2 (goal 43,785), outline 295.92 x 147.96 um | enc-26, top-28 |

## Power

Release 1.4 aimed to cut the clock network's power by a quarter at each
level and the block's by 5%, without changing function. Its RTL clocks
each SRAM through a clock gate of its own, and its clock stage sizes each
leaf cell to its load and cuts the top's clock gates by cluster
(run record "Clock and SRAM power"). The current layout keeps all of it. These figures are
at TT in `func` on the bench's workload (mW; SRAM figures are estimates);
enc-24 and top-26 are from release 1.6's closing run, top-28 from the
closing run above (enc-26 gave enc-24's figures):

| figure | partition, enc-19 | partition, enc-24 | block, top-22 | block, top-26 | block, top-28 | release 1.4's aim |
|---|---|---|---|---|---|---|
| `power_mw` | 56.56 | 37.82 | 90.30 | 59.77 | 60.25 | block at most 85.8 |
| `clock_power_mw` | 10.61 | 5.61 | 6.29 | 3.40 | 3.56 | at most 7.96 and 4.72 |
| `sequential_power_mw` | 7.92 | 8.05 | 4.00 | 4.23 | 4.47 | |
| `combinational_power_mw` | 4.65 | 4.57 | 3.25 | 3.39 | 3.46 | |
| `macro_power_mw` | 33.37 | 19.60 | 76.76 | 48.75 | 48.76 | |
| `leakage_power_mw` | 1.23 | 1.17 | 0.71 | 0.62 | 0.63 | |

Every power aim is met. Release 1.4's other goal, port skew no larger
than release 1.3's, is not at the partition: in the closing run
enc-26/top-28 the partition's port registers lie within 23.0 ps of their
mean at SS against release 1.3's 21.4 ps (the specification's limit is
46.85 ps), and the top's within 27.9 ps against 39.0 ps. Release 1.4 is deferred, so its goals were taken out of both
sign-off configurations at commit `b011fbe`.

## Releases

Release 1.6 is the current release. It is commit `c4a1337`, the commit of
the closing run enc-24/top-26 (above, Targets and results), and it adds
to release 1.5 the mend of the decode rate with one port alternating raw
and coded sub-blocks (eleven-beat R buffers, a read cap of 28 beats a
lane and a raw look-ahead read that yields the fetch buffer's port).
After the closing run's `make signoff`, `signoff run --release` ran at
each level on the same build, side by side, each with an `--out` of its
own, so the top's `levels` read the closing run's partition report, which
was not being rewritten:

    SIGNOFF PASS fbc_enc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS fbc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs compare the figures with the `runs/signoff.csv` that the
closing run wrote (`record` passes). The clone had no lock folder beside
it, so `lock` was not compared there; `signoff run --only lock` passes at
both levels in the repository.

Release 1.5 is commit `7eef427` (closing run enc-24/top-25), with the
same partition layout. Release 1.4 is not made. Its closing attempt
enc-20/top-23 failed the partition's clock-pin slew and port skew goal,
and its goals were taken out when it was deferred (above, Power). The
closing attempt enc-24/top-25 from `8ecab8f` built the partition layout
that is signed off now. In that attempt the partition failed release
1.4's port skew goal alone, and the top failed `levels` only for that
reason (run record "Sign-off runs").

Earlier releases are 1.3 (`fac9069`, closing run enc-19/top-22), 1.2
(`4f80c24`, enc-18/top-21), 1.1 (`7b1dc25`, enc-17/top-20) and 1.0
(`dcfbce2`, enc-16/top-19). From 1.0 to 1.2 only the partition's clock
stage changed, and from 1.2 to 1.3 only the top's. Their records are in
the run records "Sign-off runs" and "Hand-off of runs enc-13 and top-16".

Signed off: both levels in every mode (`func`, `func_encoff`,
`scan_shift`) at SS, TT and FF, with both rails inside their limits, and
the project's own checks. Not signed off, or estimated: every figure that
rests on the SRAM macros' typical-only views, DRC on sampled windows (48
of 240 and 90 of 450), no antenna check (the kit has no antenna rules),
and the RTL comparison, which rests on random cycles for 48 of 43,150
compare points of the partition. The thin margins are listed under Open
below.

To rebuild, point `build/` at an empty scratch folder and run
`make signoff`; to collect the hand-off views of a build, run
`make handoff RUN=<name>` (the integration guide).

## Status

Closed:

- the block plan, the interface guide and the design review table
  (`doc/`), the reference model and its vectors (`model/`, `tests/cases/`);
- the full RTL with all 12 macros and `ENC_LANES` = 4; the bench's runs
  pass on the RTL;
- ten defects found at the ports, each mended at its cause with a test
  in the bench that failed before the mend: a half-written base set after
  CTRL.ENABLE = 0, the ports opening on a copy made before `rst_n` ended,
  STATUS showing a tile done before its write errors, AXI4 valids high
  during ARESETn, a tile index sent twice ending with neither copy, coded
  tiles of 56 to 63 beats slower than 64 cycles, the decode rate with
  three header misses in four, and a port that misses on every request
  beside a port reading raw sub-blocks (69.00 cycles before the mend,
  64.00 after), and a coded port beside a port alternating raw and coded
  sub-blocks (up to 66.20 cycles before the mend, 64.00 after, with the
  top at 49,341 synthesized cells against the size limit of 51,000), and
  a channel decoder that lost a cycle at the switch to the next sub-block
  (late-switch tiles at 64.05 cycles before the mend, 64.00 after, and
  switch tiles, where three or four channels reach their last word at
  sample 61 or later, at 64.80 to 64.93 before the third queued word and
  64.000 after), and a lane that the L2 served ahead of the other holding
  the R channel with a beat for its full R buffer (a coded port beside a
  mixed one at 64.011 with an L2 in order, and 64.109 to 65.920 with a
  first-ready L2, before `2572287`; 64.000 after, with R buffer entries
  of which four are a lane's own and 14 shared, the same 22 beats, laid
  out in enc-26/top-28); the
  CI flow check now fails on every constraint of an
  object not found (`tests/cases/unmatched.sdc`);
- the bench times every power-up against the block plan's 21 cycles from
  `pwr_req` sampled at 0 to `pwr_ack` falling, early or late; with the
  clamps opened for three cycles in place of four, every run fails at its
  first power-up (the testbench notes, Power-up time);
- flow fixes found on the mended RTL: the scan enable tree sizes the
  port's input buffer, partial placement blockages balance the
  partition's lanes (55.6 to 56.6% at the clock stage), global routing
  cuts leaf clock nets that stray from their registers (clock-pin slew
  32.6 ps at TT in enc-24), the partition's clock stage brings the gates
  of its pixel and compressed-data registers within 12 ps of their mean,
  and global routing repairs setup and hold again on its final routes
  (run record "Top to GDS at the frozen outline", trial enc-23w/enc-23x); `make signoff` starts
  the top's sign-off run after the partition's, whose verdict the top's
  `levels` check reads;
- constraints for every mode of both levels, the power intent (`upf/`),
  and both sign-off configurations with the locked limits and the bump
  feed points;
- the outline, sized again from the routed area of each region to
  295.92 x 147.96 um with the partition at 158.058 x 143.91 um, derived
  in the block plan;
- the flow through global and detailed routing, a threshold-swap ECO on
  the routed database that lists its changes by class, fill, extraction,
  streaming, the hand-off views with their manifest and read-back check
  (`make handoff`, described in the integration guide) and `make signoff`,
  which runs the partition's sign-off beside the top's build, the top's,
  the project's checks side by side and then the hand-off;
- closure: the closing run enc-26/top-28 at `c64e486` gives SIGNOFF PASS
  at both levels, with both levels routed with no marker, and 12 of the
  14 project checks pass (the floorplan check of the top and the
  utilization check fail on the east region, Open); the closing run
  enc-25/top-27 at `9b9a9e0` gave SIGNOFF OPEN at the top, on the
  decode-rate goal that `2572287` mends; the closing run
  enc-24/top-26 gives SIGNOFF PASS at both
  levels from one `make signoff` at `c4a1337`, with both levels routed
  with no marker, and every project check passes (X after reset on the
  RTL and on the final netlists, the isolation simulation of the final
  netlists, scan shift at both levels, SLVT share, floorplan checks,
  region utilization, flat timing, capture timing, flat clock insertion,
  IR maps); the project checks' notes say how each check was seen to fail on a
  bad input; the top's hand-off constraints now state the bound from
  `rst_n` to the gated AXI4 valids and match the flow's in every mode;
- the partition's clock gates drive their own branch buffers, in place of
  the tree builder's root buffer, and are cut to 80 registers: the flat
  insertion of the partition's latest sink fell from 342.4 to 335.1 ps,
  its mean from 308.4 to 286.3 ps, and the top's port skew from 43.4 to
  33.6 ps (run record "Clock tree trial on the placed partition", Gate roots);
- each leaf-level net of the partition's tree that spans more than 50 um
  is cut into clusters, each with its own copy of the net's driver, since
  the router had taken one such net 160 um round its driver: the flat
  insertion fell from 335.1 to 315.4 ps (34.6 ps inside the 350 ps), the
  partition's share from its pin from 305.9 to 285.7 ps, and the
  partition's port skew from 43.8 to 21.4 ps
  (run record "Clock tree trial on the placed partition", Wide leaf-level nets);
- the fixes that the run before called for, each at its cause:
  the top's nets over 64 loads split before routing (worst top slew
  0.248 ns, from 0.333 ns), a 10 ps hold margin at the top's own inputs
  in its flow (flat scan-shift hold +5.1 ps, from -0.5 ps), the
  partition's tree built without the builder's dummy loads (lane 1 at
  57.4%, from 58.1%) and a 15 ps setup margin on its compressed-data
  outputs in its flow (partition setup +8.1 ps, from +3.7 ps);
- each SRAM bank at the top hangs on a clock buffer of its own at its
  pin, fed one level above its leaf net: the header cache's data bank
  had hung 64 ps of wire from its driver, about 30 ps after its registers,
  and hold repair had put 68 delay cells on its inputs, one of them on the
  worst path; top setup went from +0.9 to +16.6 ps and the data bank's
  inputs from +0.9 to +101.1 ps (run record "Clock tree trial on the placed top", Bank clock
  pins, and run record "Top to GDS at the frozen outline", run top-22);
- the top's timing views carry the partition's tree in their clock arcs;
- releases 1.1 (`7b1dc25`), 1.2 (`4f80c24`), 1.3 (`fac9069`), 1.5
  (`7eef427`) and 1.6 (`c4a1337`): `signoff run --release` passes at
  both levels on the builds of closing runs enc-17/top-20, enc-18/top-21,
  enc-19/top-22, enc-24/top-25 and enc-24/top-26;
- power: a baseline of release 1.3's power by figure, clock tree master,
  gate and SRAM enable (`scripts/clock_census.tcl`, run record "Clock and SRAM power");
  each SRAM clocked through a gate of its own; leaf clock cells sized to
  their loads; the top's gates cut by cluster and its dummy loads left
  out; release 1.4's power aims met in enc-20/top-23, enc-24/top-25 and enc-24/top-26
  (above);
- hand-off: the timing views' clock tree arcs are tables over the clock
  pin's transition and agree with the flat clock figures within 2 ps at
  SS, which the read-back checks (run record "Clock tree arcs of the timing views"); each mode's
  SDC is handed off at each corner with its port budgets as figures,
  read back alone (run record "Hand-off of runs enc-13 and top-16"); the top's VDD_ENC and VSS maps show
  the partition's drop with the top's added; scan capture is timed at
  both levels and flat by `scripts/capture_timing.tcl`; flat timing
  reaches every register in `scan_shift` (hold +2.1 ps at FF in
  enc-24/top-26).

Open:

- The decode rate is missed with an L2 that picks among the ready reads
  of different IDs at random, which AXI4 allows, in some traffic: such an
  L2 can return more of one lane's beats first than the R buffer holds
  for it (18), and its next beat then holds the R channel. At `2572287`
  the bench's shuffled phases (`+shuffled`) gave 64.00 at seed 41 and up
  to 64.29 at seeds 1 to 4, and the sweep (`+test=sweep`, seeds 1 to 40)
  missed in 8 of its 14 phases with reordered IDs and whole bursts that
  stayed within 60 cycles (up to 64.72) and in 10 of 20 with interleaved
  beats (up to 67.34). Holding 64 cycles there needs room for every owed
  beat, 28 a lane, which synthesized to 64,169 cells against the size
  limit of 51,000. The shuffled phases are left out of the sign-off's
  runs (the testbench notes, Known misses).
- The R buffer's entries hold the first-ready and mixed rates with a
  margin of about one entry: trials with 20 or 21 entries missed at some
  seed (run record "Decode-rate trials", Shared R buffer entries). The bench's
  bound on the L2's wait subtracts cycles in which RREADY held a beat
  before a read's own latency ran out, so it is looser than the interface
  guide's rule (the testbench notes, Known misses). The fetch priority for the
  next word (`ff5f9bb`) has not been measured apart from the third queued
  word.
- The top's east region is at 58.1% in top-28 (11,117 of 19,130 um2),
  over the band of 50 to 58% that the floorplan and utilization checks
  hold it to, so both checks failed in the closing run; the item is
  listed in `signoff/pending`. The synthesized top of `2572287` is 41 um2
  larger than `9b9a9e0`'s, and its routed cell area 59 um2 larger than
  top-27's (57.9%). The region has no room for more R buffer entries.
- Release 1.4's port skew goal (above, Power); the partition's clock
  stage balances the gates of its pixel and compressed-data registers but
  not the scan chains' end registers (run record "Partition to GDS at the frozen outline", run
  enc-24).
- Thin margins: setup +2.6 ps at the top in sign-off and +2.5 ps flat in
  top-28; hold +0.9 ps at the top in sign-off and +1.0 ps flat, on the
  path from `scan_in[6]` through its port buffer to a body writer
  register's scan input, where the flow's 10 ps margin at the top's own
  inputs was missed by 8.8 ps and the ECO, which swaps thresholds only,
  added no delay cell; hold +2.1 ps in the partition, near the routed
  ECO's own hold target. Detailed routing of top-28 took 2 h 36 min
  against 1 h 2 min for top-27, alone on the machine; the cause was not
  looked into.
- A request taken after a rewritten tile's header B returns the new pixels
  only while no other header write waits for AWREADY. In a probe with
  AWREADY held, requests taken 24 to 104 cycles after the B returned the
  old pixels, because the header writer lets a waiting header hold off the
  cache update. The interface guide states the condition; reading
  STATUS.ENC_BUSY as 0 first is always safe.
- Mutants that survive are explained in the testbench notes (partition 86.7%
  over all and 75% in control logic, top 90% and 95%, in the closing runs
  at `c4a1337`, `9b9a9e0` and `c64e486`).
- Both levels are over the planned size. Four lanes were kept, because
  three would miss the 64-cycle tile rate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls with an empty home. It
runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks at both levels and `coverage` at the top, the partition's flow through global
placement and scan stitching with its own checks, `signoff run --early` on
the partition's placed database and on the top's synthesized netlist, and
the floorplan check. From a clean clone it took 27.0 minutes at commit
`5b32ca6` (1,621 s, beside the closing run's hand-off), 30.6 minutes at commit
`fccd83c` (1,836 s, beside two release runs), 18.1 minutes at
`c48fc30` (1,083 s, alone), 19.4 minutes at `7eef427` (1,166 s, beside
the closing run's sign-off), 23.0 minutes at
`8ecab8f` (1,380 s, beside the closing attempt's partition stages), 24.8
minutes at `1133771` (1,487 s, beside layout trials), 17.9 minutes at `4bd0a1e`
(1,071 s, beside layout trials and a detailed routing run),
13.6 minutes at `63568ea` (816 s, beside the closing attempt's last checks), 16.8 minutes
at `0ad9a20` (1,009 s, beside the closing attempt's partition stages),
15.5 minutes at commit
`e0fd192` (927 s, alone), 15.0 minutes at
`fac9069` (902 s, at low priority beside the closing run's first stages),
18.6 minutes at commit
`ad96879` (1,114 s, beside a release run), 10.1 minutes at `4f80c24`
(607 s, at low priority beside the closing run's first stages),
14.5 minutes at commit `5b389b7` (872 s, at low priority beside the closing run's partition
stages), 13.8 minutes at `dcfbce2` (826 s) and 19.1 minutes at `fb15e42`
(1,147 s, at low priority beside a release run).

`make` builds both levels to GDS, `make handoff RUN=<name>` collects the
hand-off views under `build/handoff/` with a manifest and reads them back
(the integration guide describes them), and `make signoff` rebuilds
everything, runs the partition's sign-off while the top is built, then the
top's sign-off and the project's checks, and collects the hand-off last,
with that run's drop maps and isolation log. `SIGNOFF_ARGS=--record`
writes the runs' figures to `runs/signoff.csv`.
Point `build/` at a scratch folder first; every stage saves a database under
`build/<level>/`, and a stage is redone only when the content of its inputs
changes.

Tools that the project needs, all on this machine's path: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and none of its files are copied here.

| folder | contents |
|---|---|
| `doc/` | block plan, interface guide, design review, integration guide |
| `rtl/`, `sram/` | RTL, one module per file; the project's models of the SRAM macros |
| `model/`, `tests/cases/` | reference model, vector generator and vectors |
| `tb/` | top-level testbench |
| `tests/`, `scripts/` | the project's own checks: X after reset, isolation, scan shift, floorplan |
| `constraints/`, `upf/` | SDC by level and mode, power intent |
| `flow/`, `Makefile` | implementation flow |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and pending list |
| `runs/` | run table, run records and layout pictures |
