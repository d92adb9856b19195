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

![placed partition](runs/layout_small.png)

The placed encode partition (run enc-4): the eight staging banks at the
west, the four lane stripes east of them.

## Targets and results

Figures come from commit `2733d5c` (the RTL is unchanged since `89c7a5f`, and a clean build of it repeats run enc-4) and the runs named in the last column
(`runs/README.rst` lists them). Nothing is routed yet, so timing is from
placement with estimated parasitics and ideal clocks, and every SRAM figure
rests on typical-only models and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 0.937 ns (1.067 GHz) at SS, 5% OCV, 28 ps | placed WNS -0.4 ps (`fbc_enc`), -10.2 ps (`fbc`) | enc-4, top-4 |
| hold | 8 ps at SS and FF | not judged before routing | |
| clock insertion | at most 350 ps in both domains | top registers 335 ps mean, 383 ps max; partition registers 360 to 440 ps from the top's pin, estimated from both trials | enc-4 and top-4 clock trials |
| SLVT share | at most 28% of cells | 4.7% of the partition after its clock tree; top not measured | enc-4 clock trial, `make slvt` |
| static IR drop | 3% at 1.25x workload power (0.5% partition, 1.9% top at the workload) | not measured | |
| tile rate | at most 64 cycles (coded tiles of up to 63 body beats) | 64.00 | bench `workload` |
| sub-block rate | at most 64 cycles a lane, both lanes busy | 64.00 (workload), 92.15 (frontload, open) | bench `workload`, `frontload` |
| size | about 51,000 cells, 12 macros | 56,445 + 40,485 cells, 12 macros | latest synthesis; first in `runs/first_synthesis.rst` |
| utilization | 54% per region, 2:1 outline | 76% partition, 73% top, at the planned 236 x 118 um (open) | enc-4, top-4 |

## Status

Closed:

- the block plan, the interface guide and the design review table
  (`doc/`), the reference model and its vectors (`model/`, `tests/cases/`);
- the full RTL with all 12 macros and `ENC_LANES` = 4, and the self-checking
  bench (`tb/`), whose ten runs pass, with 99% line and branch coverage and
  the mutant bars met;
- constraints for every mode of both levels, the power intent (`upf/`), and
  both sign-off configurations with the locked limits;
- the flow through placement at both levels with scan flops, chains and clock
  gates, and a clock-tree trial at each level.

Open:

- The frontload run's sub-block rate is 92 cycles, against 64
  (`signoff/pending`). With near 64-byte substreams on both decoder lanes and
  an L2 that returns bursts whole, each lane's fetch-buffer port has no spare
  cycle and a lane with a full R buffer holds the R channel.
- The mutant bars are met at both levels, with 3 survivors in the top's draw
  and 8 in the partition's. Nine of them change nothing at any port, or only
  an order or timing that the plan leaves free (`tb/README.rst` gives each
  reason). One, a packer alignment in `fbc_enc_channel`, can probably be
  seen, but no run reaches it yet; it needs vectors built for it.
- Utilization is 76% in the partition and 73% in the top at the planned
  outline. The outline is to be sized at RTL freeze from the routed area,
  and the floorplan check lists the partition's figures in
  `signoff/pending` until then.
- Clock insertion is over 350 ps at both levels; the tree needs its own
  trunk.
- Routing, GDS, hand-off views, the whole sign-off runs, flat timing, IR
  maps, and the SLVT and insertion scripts are not done.
- The X-after-reset check passes on the RTL with `rst_n` at its minimum of 64
  cycles. At 16 cycles it found the `clk` side of the configuration crossing
  leaving reset before `presetn` had reached the `pclk` side, which set the
  64-cycle minimum. The isolation check passes on the RTL and fails on the
  partition's synthesized netlist, where an accumulator without reset turns
  unknown during the first encode, for a cause not yet found
  (`tests/README.rst`).
- Both levels run well over the planned size. Four lanes were kept, because
  three would miss the 64-cycle tile rate (about 86 cycles), while the
  partition's 56,445 cells lie within the specification's size bar for that
  level.

## Using the repository

The test command is `make ci`, which `.ci/run` calls with an empty home. It
runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the partition's flow through global
placement and scan stitching with its own checks, `signoff run --early` on
the partition's placed database and on the top's synthesized netlist, and
the floorplan check.

`make` builds both levels through the clock tree and the partition's views.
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
