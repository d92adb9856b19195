Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the floorplan and scan targets: utilization per region, macro
halos and orientation, pin edges, the corridor and channel, the clamps and
the encode clock gate at the top, routing layers, and the scan chains,
which it follows from each ``scan_in`` through SI and QN to the end. Run
it with ``make fbc_enc-check`` or ``make fbc-check``.

To see it fail, a copy of the placed partition (run 4) was made with the
lane 0 bank 0 macro turned to R90 and ``pix_valid`` moved to the north
edge. The copy was not kept. The check reported both, as well as the
utilization that fails on the real database too::

    FAIL utilization whole: 75.1% of 14972 um2 (limit 58%)
      g_lane\[0\].u_lane.u_bank0.u_macro is R90
    FAIL macro orientation: 8 macros, 1 not R0 or MY
      pix_valid at 60.012 113.898 is off its west span 50.600 63.400
    FAIL pin sides: 1 pins off their edge or span
    ok   chain 0: 2943 flops on clk in VDD_ENC
    FAIL: 7 floorplan checks failed on fbc_enc demo_bad

On the real databases the check fails only on utilization:

=========  ============================  ==================================
level      fails                         passes
=========  ============================  ==================================
fbc_enc    whole 75.6%, lanes 73.7 to    orientation, halos, pins, layers,
           78.2%                         chains 0 to 3 (2,943 or 2,944
                                         flops each, all on VDD_ENC)
fbc        top area 69.9%, east region   corridor, channel, clamps, clock
           72.8%                         gate, pins, layers, chains 4 to 6
                                         (2,680 or 2,681 flops on ``clk``)
                                         and 7 (190 flops on ``pclk``)
=========  ============================  ==================================

The flow checks of ``make ci-flow`` (``flow/lib/checks.tcl``) were made to
fail in the same way, with the partition's flow constraints and one added
``set_input_delay`` on a port that does not exist::

    FAIL constraints: 1 constraint warnings of objects not found (bad_flow.sdc)
    FAIL: 1 flow checks failed on fbc_enc 3_2_stitch

Routed signal wires are not yet read by the layer check, as no stage
routes them.
