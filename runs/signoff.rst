Sign-off runs of enc-8 and top-10
=================================

Each level's final database and GDS had one whole sign-off run, with
``signoff run -j 6 signoff/NAME.toml --record`` from a work tree of the
commits named in the README, and ``runs/signoff.csv`` holds the figures
that those runs recorded. Neither run passes. Every failing item stands in
``signoff/pending`` with its figure.

Partition (run enc-8)
---------------------

The run ended::

    SIGNOFF FAIL fbc_enc (not signed off): 23 passed; failed: rtl, slack, clocks, electrical

DRC, LVS, equivalence, gate-level simulation, the bench, coverage,
mutants, routing, the grid and the partition's own share of the IR drop
passed. The DRC deck ran on 51 of the die's 255 windows, and 41,004
markers in the 15 rules that stock blocks break too were not judged.

==============  ==========================================  ==================
check           figure                                      limit
==============  ==========================================  ==================
setup           +1.8 ps                                     0
hold            -0.9 ps at FF, 7 of 24,316 endpoints        0
IR drop         VDD_ENC 0.35%, VSS 0.44%                    0.5% each
slew            37 pins over at SS, worst 0.375 ns          0.32 ns
clock slew      92.4 ps at TT, 10 of 11,773 pins            60 ps
utilization     53.3%                                       --
power           57.4 mW at the workload's activity          --
==============  ==========================================  ==================

The failing items::

    fail registers: 320 of 12105 registers' next states differ from the RTL:
      g_lane[0].u_lane.g_channel[0].u_channel.cost[1][0], ...
    fail hold/func/FF: -0.000917 ns (at least 0), cfg_body_base[34] to body_base[34]$_DFF_P_/D;
      7 of 24316 endpoints miss, by 0.002643 ns in all
    fail slew/func/SS: 37 pins over; worst _71180_/B1 0.3754 ns (at most 0.32)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
    fail slew/func/TT: 92.372 ps (at most 60),
      g_lane[1].u_lane.g_channel[3].u_channel.g_slot[3].slot[29]$_DFF_P_/CLK; 10 of 11773 pins over

The register comparison found 136 netlist registers and 16 RTL registers
without a partner, all in the encoder channels' cost accumulators and
their parameter registers. It has not been diagnosed. Equivalence of the
synthesized and final netlists and the gate-level simulation passed on the
same netlist.
