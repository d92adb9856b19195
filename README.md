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

The routed top (run top-18): the encode partition `fbc_enc` as its
abstract in the west, the header cache banks in the middle and the two
fetch buffers at the east edge.

## Targets and results

The RTL was frozen at commit `d89d687`. Two RTL changes have landed since,
each called for by a run: the gate that passes the partition's scan
outputs only in test mode (`994a0a1`, from the isolation simulation of the
final netlists) and the AXI master's owed-beat sums formed ahead of their
select (`52a5cf6`, from a 4.9 ps setup miss in sign-off). The outline was
then resized from the routed area of each region (`doc/plan.rst`, Sizes).

The figures below come from the closing run, enc-15 (partition) and top-18
(top), built and signed off by one `make signoff` from a fresh clone of
commit `16840d9` with an empty `build/` (`runs/signoff.rst`,
`runs/fbc_enc_route.rst`, `runs/fbc_route.rst`). The partition gives
SIGNOFF PASS. The top gives SIGNOFF FAIL on one item, the slew at FF on
the 37 loads of one repair buffer in `u_dec0` (0.333 ns against 0.32), and
three of the project's checks miss (flat scan-shift hold by 0.5 ps, lane 1
utilization 58.1% against 58%). The design is therefore not signed off.
Every SRAM figure rests on typical-only models and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met in sign-off at both levels: partition +3.7 ps (an output budget; +10.3 ps inside), top +15.5 ps; flat +10.3 ps | enc-15, top-18 |
| hold | 8 ps at SS and FF | met in sign-off at both levels: partition +2.0 ps, top +2.5 ps, at FF; flat +1.8 ps (func), -0.5 ps (scan_shift, three top input ports, a listed miss) | enc-15, top-18 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 200 / 259 / 307 ps, partition 274 / 297 / 324 ps (min / mean / max), none over; `pclk` 94 to 100 ps | top-18 with enc-15 |
| slew | 0.32 ns on data pins | partition 0.277 ns at worst; top 37 pins at FF up to 0.333 ns (0.314 ns at SS), a listed miss | enc-15, top-18 |
| SLVT share | at most 28% of cells | partition 5.1%, top 5.3% | enc-15, top-18 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | partition: VDD_ENC 0.34%, VSS 0.34%; top: VDD 1.77%, VSS 1.62%, VDD_ENC 1.47%; sums 1.81% (VDD_ENC) and 1.96% (VSS); maps in `runs/ir_*.png` | enc-15, top-18 |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload, and frontload at L2 latencies of 10 to 16, 40 to 46 and 54 to 60 cycles) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 56,956 + 42,901 cells after synthesis, 12 macros | enc-15, top-18 |
| utilization | 54% per region, 2:1 outline | partition 53.9% (lanes 51.2 to 58.1%, lane 1 over its 58% band), top's east region 53.4%; die 43,784.3 um2 (goal 43,785), outline 295.92 x 147.96 um | enc-15, top-18 |

## Status

Closed:

- the block plan, the interface guide and the design review table
  (`doc/`), the reference model and its vectors (`model/`, `tests/cases/`);
- the full RTL with all 12 macros and `ENC_LANES` = 4; the bench's runs
  pass on the RTL with the mutant bars met;
- constraints for every mode of both levels, the power intent (`upf/`),
  and both sign-off configurations with the locked limits and the bump
  feed points;
- the outline, sized again from the routed area of each region to
  295.92 x 147.96 um with the partition at 158.058 x 143.91 um, derived
  in `doc/plan.rst`;
- the flow through global and detailed routing, a threshold-swap ECO on
  the routed database that lists its changes by class, fill, extraction,
  streaming, the hand-off views with their manifest and read-back check
  (`make handoff`, described in `doc/integration.rst`) and `make signoff`,
  which runs the partition's sign-off beside the top's build, the top's,
  the project's checks side by side and then the hand-off;
- the closing run, one `make signoff` from a clean clone: both levels
  routed with no marker and streamed to GDS. The partition signs off
  (SIGNOFF PASS). The top passes every check but the slew below, among
  them setup, hold, clock slew, port skew, DRC (on sampled windows), LVS,
  equivalence, the register comparison with the RTL, the grid, the drop
  on all three rails (each under 1.80%), the die-area goal, `levels`, the
  bench, the gate-level runs, coverage and mutants;
- clock insertion: the partition's clock stage gives each cluster of a
  gate wider than 60 um a gate copy of its own, and the flat latest sink
  came down from 365.1 ps (enc-14) to 324.3 ps, 25.7 ps inside 350 ps
  (`runs/fbc_enc_clock_trial.rst`); `pclk` reaches 100.4 ps;
- the partition's scan enable: the tree by location is now built in its
  clock stage, and the partition's worst data-pin slew is 0.277 ns, at a
  logic repair buffer's input (0.425 ns on the scan enable net in enc-14);
- the project's checks on enc-15 and top-18: X after reset, the isolation
  simulation of the final netlists, scan shift at both levels, the SLVT
  share, the top's floorplan check, clock insertion and the IR maps pass
  (`tests/README.rst` says how each was seen to fail on a bad input);
- the top's timing views carry the partition's tree in their clock arcs.

Open (the sign-off and check misses stand in `signoff/pending` with their
figures):

- Slew at the top: one placement repair buffer in `u_dec0` (`place3269`,
  `BUFx10`) drives 116 loads within 11 x 10 um, and 37 of them reach up to
  0.333 ns at FF (0.314 ns at SS). Global routing estimated 215.6 ps
  there, under its repair's target, and extraction read 1.45 times that.
  The top's flow constraints now split nets over 64 loads (`ada08c1`);
  judged at global routing on top-18's inputs it split all 44 such nets
  with setup 0.0 ps and hold +6.0 ps, but no routed run has it yet.
  Top-17 passed with 0.270 ns.
- Flat timing: hold in `scan_shift` at FF misses by 0.5 ps at three top
  input ports (`axi_bid[1]`, `axi_bid[3]`, `axi_bvalid`); the top alone
  reads +2.5 ps. Functional hold is +1.8 ps flat, a thin margin too.
- Utilization: lane 1 of the partition is at 58.1% against its 58% band,
  after the clock stage's 74 gate copies and the scan enable tree, and the
  partition's floorplan check fails with it.
- Setup in the partition is thin: +3.7 ps at `cd_strb[8]`'s output budget.
- The clock insertion row was still in `signoff/pending` at `16840d9`, so
  the closing run's checks table shows that check as failed although it
  passed; the row was removed at `dda61cd`.
- The decode rate of one pixel a cycle per lane is stated for L2 read
  latencies up to 60 cycles and measured at both ends (`tb/README.rst`).
  A lane that misses the header cache on every request holds it only up
  to about 40 cycles, which no bench run covers (a listed miss).
- Mutants that survive are explained in `tb/README.rst`.
- Both levels are over the planned size. Four lanes were kept, because
  three would miss the 64-cycle tile rate.
- Release 1.0 was not made: the release runs (`signoff run --release`)
  wait for both levels to pass.

## Using the repository

The test command is `make ci`, which `.ci/run` calls with an empty home. It
runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks at both levels and `coverage` at the top, the partition's flow through global
placement and scan stitching with its own checks, `signoff run --early` on
the partition's placed database and on the top's synthesized netlist, and
the floorplan check. From a clean clone it took 13.9 minutes at commit
`3826c0d` (836 s), 15.3 minutes at `64e639e` (915 s) and 18.4 minutes at
`f784223` (1,105 s), the last two with the closing run's routing or
sign-off on the same machine.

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
