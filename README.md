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
called for. The current runs are enc-9 (partition, made from `e931cac`)
and top-11 (top, from `c401631`, on the final views of the earlier
partition run enc-8), both with the ECO stage of `2040ad9`; they are
listed in `runs/README.rst`. Each level had one whole sign-off run
(`runs/signoff.rst`). Neither passes, so the design is not signed off.
Every SRAM figure rests on typical-only models and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met in sign-off at both levels: partition +11.5 ps, top +7.5 ps | enc-9, top-11 |
| hold | 8 ps at SS and FF | met in sign-off at both levels: partition +0.2 ps, top +0.03 ps, at FF | enc-9, top-11 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 238 / 267 / 346 ps, partition (enc-8) 270 / 323 / 390 ps (min / mean / max); enc-9's tree reaches 341 ps from the partition's own pin | top-11 with enc-8, enc-9 |
| SLVT share | at most 28% of cells | partition 5.6%, top 5.5% | enc-9, top-11 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | partition: VDD_ENC 0.35%, VSS 0.33%; top: VDD 1.59%, VSS 1.52%; top's VDD_ENC 1.83% from top-10 (top-11's reading is not a result, see below); maps in `runs/ir_*.png` (enc-8, top-10) | enc-9, top-11 |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload and frontload) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 56,964 + 42,842 cells, 12 macros (57,232 + about 42,850 with the synthesis now in the flow) | enc-9, top-11 |
| utilization | 54% per region, 2:1 outline | partition 52.9% (lanes 45.9 to 60.9%); top's east region 59.3% (open) | enc-9, top-11 |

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
- both levels routed with no marker and streamed to GDS; in sign-off both
  pass setup and hold, DRC (on sampled windows), LVS, equivalence,
  routing, the grid, the bench, coverage, mutants and the drop checks;
  the top's clock-pin slew now passes, as does its gate-level `power`
  test, and enc-9's register comparison against the RTL passed;
- the project's checks: X after reset, scan shift at both levels and the
  SLVT share pass on the current runs (`tests/README.rst` says how each
  was seen to fail on a bad input).

Open (each stands in `signoff/pending` with its figure):

- Slew: 46 partition pins and 38 top pins over 0.32 ns at SS. The ECO's
  repair adds cells, and their detailed route stopped in every try on
  flop pins that no edit had touched (DRT-1231), so the ECO keeps to
  threshold swaps. The same holds for the port buffers on `scan_in` at
  both levels; the top's `scan_out[3:0]` also lack one.
- Clock-pin slew at TT in the partition: 143.5 ps at 17 pins, against 60
  ps (the top passes at 23.8 ps after the leaf buffers were moved).
- Gate-level and RTL runs of the `apb` test fail at the third seed since
  the bench's APB driver moved to the falling edge and the seed runs began
  to differ; not yet diagnosed.
- The isolation simulation on the final netlists of top-11 and enc-8 sees
  unknowns on VDD outputs (AXI and texture valids, status bits) from the
  first decodes on. Top-11's synthesis mapped register arrays a word at a
  time, and its synthesized netlist fails the same way, while the same RTL
  synthesized the earlier way passes. Synthesis is back to the earlier
  way, which brings back the partition's register-name mismatch (enc-8)
  that enc-9's synthesis had cured.
- The top's drop check on VDD_ENC read 0 W in top-11, because that work
  tree had no sign-off run of the partition, whose power the command then
  took as zero without a failure. The row for it starts with `tool:`.
- Clock insertion exceeds 350 ps flat; the partition's tree alone reaches
  341 ps, so its path through the clock gates' tree must shorten.
- Utilization: partition lane 1 at 60.9% of its stripe after routing,
  against 58%; the top's east region at 59.3%.
- Flat timing misses hold by 13.6 ps at three pixel-port inputs into the
  partition, which the partition's FF view reads as met.
- Run top-11 was built on enc-8's views; the top has not been built on
  enc-9's, and `levels` fails at the top until both runs pass.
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
