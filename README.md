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

The routed top (run top-8): the encode partition `fbc_enc` as its abstract
in the west, the header cache banks in the middle and the two fetch
buffers at the east edge.

## Targets and results

The RTL is frozen at commit `d89d687`. Figures come from the runs named in
the last column (`runs/README.rst`), made from commits up to `951e3b9`.
Neither level has a final GDS or a sign-off run yet, so nothing here is
signed off, and every SRAM figure rests on typical-only models and is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | top routed: setup +3.5 ps; partition routed: -18.5 ps (ECO stopped) | top-8, enc-7 |
| hold | 8 ps at SS and FF | top +0.5 ps; partition -1.2 ps before its ECO | top-8, enc-7 |
| clock insertion | at most 350 ps in both domains | top's own sinks 58 / 305 / 355 ps; partition's from its own pin 258 / 288 / 362 ps (min / mean / max, after each tree); flat figure not yet measured | top-8, enc-7 |
| SLVT share | at most 28% of cells | 5.6% of the routed top | top-8 |
| static IR drop | 3% at 1.25x workload power | not measured | |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload and frontload) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 57,232 + 42,830 cells, 12 macros | synthesis of the frozen RTL |
| utilization | 54% per region, 2:1 outline | partition 53% after its tree; top 54.6% outside the partition, east region 59.2% (open) | enc-7, top-8 |

## Status

Closed:

- the block plan, the interface guide and the design review table
  (`doc/`), the reference model and its vectors (`model/`, `tests/cases/`);
- the full RTL with all 12 macros and `ENC_LANES` = 4, frozen; the bench's
  ten runs pass, with the mutant bars met;
- constraints for every mode of both levels, the power intent (`upf/`),
  and both sign-off configurations with the locked limits and the bump
  feed points;
- the outline sized at RTL freeze (290.52 x 145.26 um, partition
  163.512 x 141.21 um, derived in `doc/plan.rst`);
- the flow through global and detailed routing, the ECO stage, fill,
  extraction, streaming, the hand-off views (`make handoff`) and
  `make signoff`, which runs both sign-off runs whole and then
  `scripts/run_checks.sh`;
- the top routed with no marker and timing met on its SPEF; its scan
  shift simulation passes through every chain;
- the project's checks: X after reset and isolation (both pass on the
  synthesized netlists of the frozen RTL), scan shift, SLVT share,
  floorplan, utilization by region, flat timing, flat clock insertion and
  the IR maps, each seen to fail on a bad input (`tests/README.rst`).

Open:

- The partition's detailed routing (run enc-7) ended with 5 markers where
  the west pins met two banks' obstructions. The pin span is fixed in the
  flow but not routed again. Its ECO stage stopped in setup repair
  (RSZ-0074), so the partition has no final database or GDS, and the top
  no GDS, since the stream merges the partition's.
- No whole sign-off run has been made at either level, so the flat timing,
  flat insertion and IR map scripts have run only on earlier development
  databases.
- The top's east region is at 59.2% after routing, listed in
  `signoff/pending`; the outline gave the top 54% with its sparse
  channels counted in.
- Clock insertion exceeds 350 ps at the partition's latest sinks (362 ps
  from its own pin, before the top's share), so the flat figure will be
  over the cap.
- The frontload rate meets 64 cycles with a thin margin (`tb/README.rst`).
- Three mutants survive at the top and eight in the partition, explained
  in `tb/README.rst`; one, a packer alignment, is probably observable but
  unreached.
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
