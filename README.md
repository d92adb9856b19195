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

The RTL is frozen at commit `d89d687`. Both levels are routed to GDS
(runs enc-8 and top-10 in `runs/README.rst`, made from commits up to
`a35fc34`), and each had one whole sign-off run (`runs/signoff.rst`), with
the drop check run again at `2fb03b4` on corrected feed points.
Neither run passes, so the design is not signed off. Every SRAM figure
rests on typical-only models and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | setup met at both levels in sign-off; flow SPEF: partition +1.8 ps, top +4.2 ps | enc-8, top-10 |
| hold | 8 ps at SS and FF | partition -0.9 ps (7 port inputs), top -5.8 ps (27 inputs of the header cache's data bank), both at FF | enc-8, top-10 |
| clock insertion | at most 350 ps in both domains | flat from the `clk` pin at SS: top 243 / 282 / 341 ps, partition 269 / 322 / 389 ps (min / mean / max); 527 partition sinks over 350 ps | top-10, enc-8 |
| SLVT share | at most 28% of cells | partition 5.2%, top 5.5% | enc-8, top-10 |
| static IR drop | 3% at 1.25x workload power (2.4% at the workload) | VDD 1.60%; VDD_ENC 0.35% + 1.83%; VSS 0.44% + 1.54% (partition + top), each level within its share; maps in `runs/ir_*.png` | enc-8, top-10 |
| tile rate | at most 64 cycles | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane | 64.00 (workload and frontload) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 57,232 + 42,830 cells, 12 macros | synthesis of the frozen RTL |
| utilization | 54% per region, 2:1 outline | partition 52.9% (lanes 45.5 to 59.8%); whole die 53.7% flat; top's east region 59.5% (open) | enc-8, top-10 |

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
- the flow through global and detailed routing, a threshold-swap ECO on
  the routed database, fill, extraction, streaming, the hand-off views
  (`make handoff`) and `make signoff`, which runs both sign-off runs whole
  and then `scripts/run_checks.sh`;
- both levels routed with no marker and streamed to GDS; in sign-off both
  pass DRC (on sampled windows), LVS, equivalence, routing, the grid, the
  bench, coverage and mutants, and the static drop of every rail is inside
  its share;
- the project's checks: X after reset and isolation, scan shift, SLVT
  share, floorplan, utilization by region, flat timing, flat clock
  insertion and the IR maps, each seen to fail on a bad input
  (`tests/README.rst`).

Open (each stands in `signoff/pending` with its figure):

- Hold: the partition misses by 0.9 ps at seven port inputs, the top by
  5.8 ps at the header cache's data bank, whose 50 ps input hold needs
  delay cells. The ECO swaps threshold flavours only, because its detailed
  route of resized and added cells stopped with DRT-1231 on an untouched
  pin.
- Slew: 37 partition pins and 145 top pins over 0.32 ns, most of the top's
  on the scan enable's net into the AXI master's registers; the clock slew
  reaches 92 ps at ten partition clock pins at TT, against 60 ps.
- The scan inputs reach their first flop with no port buffer, at both
  levels.
- The top's gate-level simulation of the final netlist fails the `power`
  test on every seed (a new tile taken while a power-down is pending),
  where the RTL and the synthesized netlist pass; not yet diagnosed.
- The partition's register comparison against the RTL finds 320 of 12,105
  registers differing, all in the encoder channels' cost accumulators,
  while equivalence and gate-level simulation of the same netlist pass;
  not yet diagnosed.
- The isolation simulation on the final netlists sees `scan_out` unknown
  during power-up, because the partition's chains end on flops without
  reset; no VDD flop turns unknown.
- Flat timing reads setup -18.2 ps on nine `pclk` to `clk` crossing
  paths, where the top's sign-off run reads +4.2 ps; not yet diagnosed.
- The partition's lanes 1 and 2 are at 59.8% and 59.3% of their stripes
  after routing, against 58%, with the partition at 53.3%.
- Clock insertion exceeds 350 ps: flat, 389 ps at the partition's latest
  sinks, 527 of them over the cap; the top's own sinks reach 341 ps.
- The top's east region is at 59.5% (run top-10); the outline gave the top
  54% with its sparse channels counted in.
- Run top-10 was built on the partition's clock tree views up to its ECO,
  and its final stage read the final ones; a clean `make`, which uses the
  final views throughout, has not been run.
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
