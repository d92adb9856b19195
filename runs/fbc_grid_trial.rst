Top grid over the partition
===========================

Run top-16's sign-off read the static drop at the top as VDD 1.78%, VSS
1.64% and VDD_ENC 1.88%. The top's share of the budget is 1.9%, and each
rail must keep 5% of it, so VDD_ENC was over the 1.80% line. Its worst
point lay at (115.7, 76.1) um, over the partition.

Method
------

Each variant is a copy of top-16's final database whose supply shapes and
bump pins were removed and built again by the committed grid stage
(``flow/fbc/pdn.tcl``) on the routed database, with the bump feed points
written again by ``scripts/bump_sources.py``. With the grid script
unchanged, the rebuild gave all 135,532 supply shapes, vias and pins and
the same bumps as the original. Each copy was judged by the sign-off
command's ``ir`` check (``--only ir``) at the workload's 91.4 mW. Trials
between the full checks ran the check's own solver script alone with the
same power and feed points, which matched the full check to four
decimals, and the split by layer comes from its network written out and
solved again.

Where the drop was
------------------

The check takes the partition as one load of 81.6 mA, tied to the middle
and both ends of each of its 18 VDD_ENC M7 pins, and the eight VDD_ENC
bumps shared it about evenly (8.7 to 11.4 mA each). Most of the drop lay
in the thin M9 straps (0.401 ohm a square), and the via arrays took under
5%:

=====================  ===============  ===============
part of the path       1.6 um (mV)      2.0 um (mV)
=====================  ===============  ===============
M9 straps              7.31             5.15
M8 straps              1.51             1.21
partition's M7 pins    3.78             3.30
V8 arrays              0.30             0.28
V7 arrays              0.27             0.25
total                  13.18            10.18
=====================  ===============  ===============

Fix and result
--------------

The partition's M8 and M9 straps are 2.0 um wide (1.6 um before), the
widest that the technology LEF and the rule deck allow, at the same 8 um
pitch, so that each partition VSS strap still meets a top VSS strap at the
east edge. The M8 straps then moved 38 nm north, because at the top grid's
offset the rule deck found three VSS bridges breaking M8.L.1 (40 nm
minimum edge length).

=========  ===================  ===================
rail       top-16 (1.6 um)      regridded (2.0 um)
=========  ===================  ===================
VDD        1.783% (12.5 mV)     1.783% (12.5 mV)
VSS        1.639% (11.5 mV)     1.632% (11.4 mV)
VDD_ENC    1.883% (13.2 mV)     1.455% (10.2 mV)
=========  ===================  ===================

VDD and VSS peak at the fetch buffers on the east edge, beyond the last
bump column, so the change hardly moves them, and VDD keeps the least
room (6.1% of its bar). The grid and routing checks of the sign-off
command pass on the regridded copy.

Tried and left out
------------------

- 2.0 um straps over the whole die: the grid stage stops with PDN-0179,
  because it cannot fill the west channel and the south corridor with VSS.
- Ten of the sixteen bump sites over the partition on VDD_ENC, with 1.6 um
  straps: VDD_ENC read 1.63%, but VSS at the partition rose from 1.42% to
  1.81%, because VSS also returns the partition's current.
- 2.0 um straps at a 6 um pitch: VDD_ENC read 0.68%, but only five VSS
  bridges remained, and much of the gain came from straps that happened to
  line up with the feed points and the load's tie points.
- The partition's M8 straps 0.2 um further north read 1.56%, so a grid
  that moves them must be measured again.

Not checked
-----------

The rule deck ran on the first form of the change and found the three
M8.L.1 markers. It was not run again on the moved straps, whose 34 M8 joins
on VSS were inspected for edge steps under 40 nm instead. The deck's
V7.M8.AUX.2, which it leaves unjudged because stock blocks also break it,
rose from 17,687 to 17,912 markers with the extra cuts. The closing run's
sign-off judges the grid, drop and DRC on the routed top.
