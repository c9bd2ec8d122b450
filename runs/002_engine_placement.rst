Engine placement on the first floorplan
=======================================

The engine outline is 136.08 x 90.72 um (core 134.352 x 86.4 um, 320 rows),
set by the data SRAM's height and the 1.5:1 ratio. The data SRAM stands
flush west facing east, the tag SRAM 6 um east of its pin face, and the two
scratchpad SRAMs on the east edge facing west. All signal pins are on the
north edge on M5 with clk at the middle.

Detailed placement at the slow corner, with 5% derates, 35 ps setup and
10 ps hold uncertainty and an ideal clock of 250 ps latency, met timing with
scan flops and clock gates in::

    Default  setup    65.1 ps  hold     5.5 ps
    Startpoint: u_scratchpad.u_half0.u_macro
    Endpoint: u_fetch.fetch_pc[31]$_SDFFE_PP0P_

=================== ========== ==========
Figure              c308e20    5e637dc
=================== ========== ==========
Setup WNS (ps)      +57.2      +65.1
Hold WNS (ps)       +5.2       +5.5
Utilization         39.6%      n/a
=================== ========== ==========

The worst paths start at the scratchpad read data (240 ps clock to output at
SS) and end at the fetch address through the load forwarding into the
branch compare. They have about 26 logic levels and the least margin left
for the clock tree. Hold was not repaired at this stage.
