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

The routed top (run top-16): the encode partition `fbc_enc` as its
abstract in the west, the header cache banks in the middle and the two
fetch buffers at the east edge.

## Targets and results

The RTL was frozen at commit `d89d687`. Two RTL changes have landed since,
each called for by a run: the gate that passes the partition's scan
outputs only in test mode (`994a0a1`, from the isolation simulation of the
final netlists) and the AXI master's owed-beat sums formed ahead of their
select (`52a5cf6`, from a 4.9 ps setup miss in sign-off). The outline was
then resized from the routed area of each region (`doc/plan.rst`, Sizes).

The current runs are enc-13 (partition) and top-16 (top, on enc-13's final
views), both built from commit `c72a626` with the ECO script of `801681c`,
and each had one whole sign-off run (`runs/signoff.rst`). The partition
gives SIGNOFF PASS. The top fails one sign-off item, the slew at 21 scan
enable pins, and flat clock insertion is over its target, so the design
is not signed off. Every SRAM figure rests on typical-only models and is
an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met in sign-off at both levels: partition +9.8 ps, top +6.4 ps | enc-13, top-16 |
| hold | 8 ps at SS and FF | met in sign-off at both levels: partition +2.2 ps, top +2.0 ps, at FF | enc-13, top-16 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 238 / 279 / 331 ps, partition 283 / 321 / 377 ps (min / mean / max), 572 partition sinks over 350 ps | top-16 with enc-13 |
| SLVT share | at most 28% of cells | partition 5.0%, top 5.4% | enc-13, top-16 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | partition: VDD_ENC 0.34%, VSS 0.34%; top: VDD 1.78%, VSS 1.64%, VDD_ENC 1.88%; sums 2.22% (VDD_ENC) and 1.98% (VSS); maps in `runs/ir_*.png` | enc-13, top-16 |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload and frontload) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 56,956 + 42,901 cells after synthesis, 12 macros | enc-13, top-16 |
| utilization | 54% per region, 2:1 outline | partition 53.8% (lanes 51.0 to 57.9%), top's east region 53.8%; outline 295.92 x 147.96 um | enc-13, top-16 |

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
  the routed database, fill, extraction, streaming, the hand-off views
  (`make handoff`) and `make signoff`, which runs both sign-off runs whole
  and then `scripts/run_checks.sh`;
- both levels routed with no marker and streamed to GDS; the partition's
  sign-off run passes every check, and the top's every check but the slew
  below, among them setup, hold, clock slew, port skew, DRC (on sampled
  windows), LVS, equivalence, the register comparison with the RTL, the
  grid and drop, the bench, the gate-level runs, coverage, mutants and
  `levels`;
- the project's checks on enc-13 and top-16: X after reset, the isolation
  simulation of the final netlists, scan shift at both levels, flat timing
  (setup +6.4 ps at SS, hold +2.0 ps at FF), the SLVT share, both floorplan
  checks, utilization and the IR maps pass (`tests/README.rst` says how
  each was seen to fail on a bad input).

Open (the sign-off and check misses stand in `signoff/pending` with their
figures):

- Slew at the top: 21 scan enable pins of the AXI master reached 0.326 ns
  at SS in top-16, against 0.32 ns, on one branch of 65 loads that slew
  repair had built. The top's clock stage now replaces those buffers with
  a scan enable tree by location (at most 20 loads a net, 88 ps of slew
  on top-16's placement, `runs/scan_enable_tree.rst`), and the flow-wide
  fanout limit is gone. No routed run has used it yet.
- Clock insertion exceeded 350 ps flat in top-16 with enc-13: 376.6 ps at
  the partition's latest sinks, while the top's own sinks reached 330.8 ps.
  The partition's clock stage (from `7f68918`) takes the partition's tree
  from 352.3 to 322.5 ps at its clock stage on enc-13's placement, and the
  top now hangs the encode clock gate on the port's own net, which takes
  the 25 ps of the pin buffer out of the partition's path. The plan splits
  the 350 ps at the partition's pin, 35 ps for the top and 300 ps for the
  partition, with 15 ps kept for extraction. A wider trunk did not route
  (run enc-14's first try, `runs/fbc_enc_route.rst`) and was taken out.
- Static drop at the top: VDD_ENC read 1.88% in top-16, over the 1.80%
  that keeps 5% of the top's 1.9% share. The top's grid stage now widens
  the partition's M8 and M9 straps to 2.0 um, and on a regridded copy of
  top-16's database VDD_ENC reads 1.45% (`runs/fbc_grid_trial.rst`). VDD
  keeps the least room, at 1.78%.
- `make` from the current commit builds levels that no sign-off run has
  seen. The closing run (enc-14 and top-17), from a clean clone of the
  current flow, is under way; its figures replace those above when it
  ends.
- The decode rate of one pixel a cycle per lane is stated for L2 read
  latencies up to 60 cycles and measured at both ends (`tb/README.rst`).
  A lane that misses the header cache on every request holds it only up
  to about 40 cycles, which no bench run covers (a listed miss).
- Mutants that survive are explained in `tb/README.rst`. The packer
  alignment that survived before is now reached by the `stress` run and
  caught at the partition.
- Both levels are over the planned size. Four lanes were kept, because
  three would miss the 64-cycle tile rate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls with an empty home. It
runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks at both levels and `coverage` at the top, the partition's flow through global
placement and scan stitching with its own checks, `signoff run --early` on
the partition's placed database and on the top's synthesized netlist, and
the floorplan check. From a clean clone it took 11.8 minutes at commit
`331fe8e` (707 s, with the closing run's top routing on eight threads
beside it) and 16.2 minutes at `fa1f3af` under a load average of about 10.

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
