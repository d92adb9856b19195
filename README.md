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

The routed top (run top-10): the encode partition `fbc_enc` as its
abstract in the west, the header cache banks in the middle and the two
fetch buffers at the east edge.

## Targets and results

The RTL was frozen at commit `d89d687`. Since then one RTL change has
landed, the gate that passes the partition's scan outputs only in test
mode (`994a0a1`), which the isolation simulation of the final netlists
called for. The current runs are enc-10 (partition, made from `de6ca4d`)
and top-12 (top, from `c347d82`, on the final views of the earlier
partition run enc-9); they are listed in `runs/README.rst`, and each had
one whole sign-off run (`runs/signoff.rst`). The partition passes every
sign-off check but one clock pin's slew at TT, and the top passes every
check but `levels`, so the design is not signed off. Every SRAM figure
rests on typical-only models and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met in sign-off at both levels: partition +13.9 ps, top +2.9 ps | enc-10, top-12 |
| hold | 8 ps at SS and FF | met in sign-off at both levels: partition +2.4 ps, top +4.4 ps, at FF | enc-10, top-12 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 239 / 276 / 322 ps, partition (enc-9) 295 / 329 / 386 ps (min / mean / max); enc-10's tree reaches 364 ps from the partition's own pin | top-12 with enc-9, enc-10 |
| SLVT share | at most 28% of cells | partition 5.5%, top 5.4% | enc-10, top-12 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | partition: VDD_ENC 0.35%, VSS 0.34%; top: VDD 1.60%, VSS 1.54%, VDD_ENC 1.83%; maps in `runs/ir_*.png` | enc-10, top-12 |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload and frontload) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 56,964 + 43,525 cells, 12 macros | enc-10, top-12 |
| utilization | 54% per region, 2:1 outline | partition 53.2% (lanes 50.0 to 57.5%); top's east region 60.0% (open) | enc-10, top-12 |

## Status

Closed:

- the block plan, the interface guide and the design review table
  (`doc/`), the reference model and its vectors (`model/`, `tests/cases/`);
- the full RTL with all 12 macros and `ENC_LANES` = 4; the bench's runs
  pass on the RTL with the mutant bars met;
- constraints for every mode of both levels, the power intent (`upf/`),
  and both sign-off configurations with the locked limits and the bump
  feed points;
- the outline sized at RTL freeze (290.52 x 145.26 um, partition
  163.512 x 141.21 um, derived in `doc/plan.rst`);
- the flow through global and detailed routing, a threshold-swap ECO on
  the routed database, fill, extraction, streaming, the hand-off views
  (`make handoff`) and `make signoff`, which runs both sign-off runs whole
  and then `scripts/run_checks.sh`;
- both levels routed with no marker and streamed to GDS; in the sign-off
  runs of enc-10 and top-12 every check passes but the two below: setup,
  hold, slew, capacitance, port buffers, DRC (on sampled windows), LVS,
  equivalence, the register comparison with the RTL, routing, the grid,
  the bench, the gate-level runs, coverage, mutants and the drop checks;
- the project's checks: X after reset, the isolation simulation and flat
  timing (top-12 with enc-9's final netlists), scan shift at both levels,
  the SLVT share and the partition's floorplan check pass
  (`tests/README.rst` says how each was seen to fail on a bad input).

Open (each stands in `signoff/pending` with its figure):

- Clock-pin slew at TT in the partition: 151.4 ps at one register
  (`in_tile[3]`), against 60 ps. The input stage's clock gate clocks
  registers at both edges of the partition, and the tree builder hangs a
  few on a far leaf.
- Clock insertion exceeds 350 ps flat (386 ps at the partition's latest
  sinks with enc-9); the partition's tree alone reaches 364 ps in enc-10,
  so its path through the clock gates' tree must shorten.
- The top's east region is at 60.0% after routing, against 54% and the
  check's 58%. It needs about 11 um more width, so a wider outline.
- The top has not been signed off on enc-10's views, and `levels` fails
  at the top until the partition's own run passes.
- The frontload rate meets 64 cycles with a thin margin (`tb/README.rst`).
- Mutants that survive are explained in `tb/README.rst`; one, a packer
  alignment, is probably observable but unreached.
- Both levels are over the planned size. Four lanes were kept, because
  three would miss the 64-cycle tile rate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls with an empty home. It
runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the partition's flow through global
placement and scan stitching with its own checks, `signoff run --early` on
the partition's placed database and on the top's synthesized netlist, and
the floorplan check.

`make` builds both levels to GDS, `make handoff` collects the hand-off
views under `build/handoff/`, and `make signoff` rebuilds everything and
runs both sign-off runs and the project's checks.
Point `build/` at a scratch folder first; every stage saves a database under
`build/<level>/`, and a stage is redone only when the content of its inputs
changes.

Tools that the project needs, all on this machine's path: `signoff` (the
project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and none of its files are copied here.

| folder | contents |
|---|---|
| `doc/` | block plan, interface guide, design review |
| `rtl/`, `sram/` | RTL, one module per file; the project's models of the SRAM macros |
| `model/`, `tests/cases/` | reference model, vector generator and vectors |
| `tb/` | top-level testbench |
| `tests/`, `scripts/` | the project's own checks: X after reset, isolation, scan shift, floorplan |
| `constraints/`, `upf/` | SDC by level and mode, power intent |
| `flow/`, `Makefile` | implementation flow |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits and pending list |
| `runs/` | run table, run records and layout pictures |
