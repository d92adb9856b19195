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

The routed top (run top-17): the encode partition `fbc_enc` as its
abstract in the west, the header cache banks in the middle and the two
fetch buffers at the east edge.

## Targets and results

The RTL was frozen at commit `d89d687`. Two RTL changes have landed since,
each called for by a run: the gate that passes the partition's scan
outputs only in test mode (`994a0a1`, from the isolation simulation of the
final netlists) and the AXI master's owed-beat sums formed ahead of their
select (`52a5cf6`, from a 4.9 ps setup miss in sign-off). The outline was
then resized from the routed area of each region (`doc/plan.rst`, Sizes).

The figures below come from the closing run, enc-14 (partition) and top-17
(top), built and signed off by one `make signoff` at commit `84da694` in
one clone (`runs/signoff.rst`, `runs/fbc_enc_route.rst`). The top passes
every check of its own but fails `levels`, because the partition fails
one item, the slew at six inputs on its scan enable net, and flat clock
insertion is over its target at 47 partition sinks. The design is
therefore not signed off. Every SRAM figure rests on typical-only models
and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met in sign-off at both levels: partition +16.5 ps, top +24.5 ps; flat +16.7 ps | enc-14, top-17 |
| hold | 8 ps at SS and FF | met in sign-off at both levels: partition +2.1 ps, top +2.9 ps, at FF; flat +2.1 ps (func), +0.2 ps (scan_shift) | enc-14, top-17 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 200 / 258 / 303 ps, partition 260 / 296 / 365 ps (min / mean / max), 47 partition sinks over 350 ps; `pclk` 98 to 106 ps | top-17 with enc-14 |
| SLVT share | at most 28% of cells | partition 5.3%, top 5.3% | enc-14, top-17 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | partition: VDD_ENC 0.34%, VSS 0.34%; top: VDD 1.77%, VSS 1.62%, VDD_ENC 1.45%; sums 1.79% (VDD_ENC) and 1.96% (VSS); maps in `runs/ir_*.png` | enc-14, top-17 |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload, and frontload at L2 latencies of 10 to 16, 40 to 46 and 54 to 60 cycles) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 56,956 + 42,901 cells after synthesis, 12 macros | enc-14, top-17 |
| utilization | 54% per region, 2:1 outline | partition 53.6% (lanes 50.9 to 57.6%), top's east region 53.4%; outline 295.92 x 147.96 um | enc-14, top-17 |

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
- the closing run: both levels routed with no marker and streamed to GDS.
  The top passes every check of its own, among them setup, hold, the
  data and clock slew (the scan enable tree cured top-16's miss), port
  skew, DRC (on sampled windows), LVS, equivalence, the register
  comparison with the RTL, the grid and the drop on all three rails (each
  under 1.80%), the die-area goal, the bench, the gate-level runs,
  coverage and mutants. The partition passes every check but the slew
  below;
- the project's checks on enc-14 and top-17: X after reset, the isolation
  simulation of the final netlists, scan shift at both levels, flat timing
  (setup +16.7 ps at SS, hold +2.1 ps at FF), the SLVT share, both
  floorplan checks, utilization and the IR maps pass (`tests/README.rst`
  says how each was seen to fail on a bad input);
- the top's timing views carry the partition's tree in their clock arcs.

Open (the sign-off and check misses stand in `signoff/pending` with their
figures):

- Slew in the partition: six inputs of repair buffers on the net of the
  partition's `scan_en` input buffer reach 0.425 ns at FF (0.415 ns at
  SS), against 0.32 ns, and the top's `levels` check fails with it. The
  scan enable tree that cured the top's slew is not yet called in the
  partition's clock stage; on enc-13's placement it gave 132.3 ps
  (`runs/scan_enable_tree.rst`). Enc-13 passed with the same repair-built
  structure at 0.277 ns.
- Clock insertion: 365.1 ps flat at the partition's latest sinks, lane 2's
  far-hung `raw_word` registers (47 of 11,777 over 350 ps), while the top's
  own sinks reach 303.2 ps. Top-16 with enc-13 read 376.6 and 330.8 ps. The
  top now hangs the encode clock gate on the port's net and keeps no delay
  buffers, and the partition's stage copies the input gate, buffers each
  bank and trims delay buffers. A trunk at twice the width broke the kit's
  width table on M5 to M7 (run enc-14's first try) and was taken out. The
  plan splits the 350 ps at the partition's pin, 35 ps for the top and 300
  ps for the partition, with 15 ps kept for extraction, and the partition
  does not meet its share yet.
- The decode rate of one pixel a cycle per lane is stated for L2 read
  latencies up to 60 cycles and measured at both ends (`tb/README.rst`).
  A lane that misses the header cache on every request holds it only up
  to about 40 cycles, which no bench run covers (a listed miss).
- Mutants that survive are explained in `tb/README.rst`. The packer
  alignment that survived before is now reached by the `stress` run and
  caught at the partition.
- Both levels are over the planned size. Four lanes were kept, because
  three would miss the 64-cycle tile rate.
- The closing run was made in one clone, started at `c0cda46` and moved
  to `84da694` between stages, so it is not a single `make signoff` from a
  clean checkout. The partition's stages that were kept from `c0cda46`
  (floorplan to placement) have the same inputs at `84da694`, as their
  content stamps show, and synthesis, the clock stage onward and the views
  were redone with `84da694`'s files. Commits after `84da694` change only
  records, documents and `signoff/pending`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls with an empty home. It
runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks at both levels and `coverage` at the top, the partition's flow through global
placement and scan stitching with its own checks, `signoff run --early` on
the partition's placed database and on the top's synthesized netlist, and
the floorplan check. From a clean clone it took 13.1 minutes at commit
`b20abca` (784 s) and 11.8 minutes at `331fe8e`, with the closing run's
top routing on eight threads beside it.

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
