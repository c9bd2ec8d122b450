Engine outline against the utilization target
=============================================

The routed engine (E8) fills 45.6% of its core against the specification's
54%. The 84.0 um data SRAM sets the core height at 320 rows, the 1.5:1
ratio then sets the width, and the engine synthesized 2.6 times smaller
than planned. No logic is added to reach a size. Two other
outlines were tried, and all three were held to the targets of both levels:

- Outline a is the one in use (E8), taken from its own build.
- Outline b is the same landscape engine at the least height that the
  rows, the SRAMs' pins and the supply grid allow (T2).
- Outline c is a portrait engine sized at 54%, taller than wide (T3).

Both trials ran from a clean checkout of 0082ac1, with
``flow/floorplan_engine_portrait.tcl`` added for c, through the clock tree
and global routing.

Least landscape outline (b)
---------------------------

Margins stay in whole rows, so that the core holds whole rows on the die's
row grid, and the script still gives the die an even number of rows.

- Core height. The scratchpad halves (2 x 42.0 um) stand 0.2 um apart, and
  the floorplan lifts each by less than one M4 pitch (0.048 um) to put its
  pins on tracks. From a core edge at y = 0.54 um the upper half ends at
  84.792 um, 0.012 um above the top of a 312-row core (84.78 um), so 313
  rows is the least. The data SRAM alone would fit in 312.
- ``MACRO_HALO = 0.135`` (half a row). The script counts the least rows as
  (84.0 + 2 x halo) / 0.27, so a halo of 0.12 um or less gives 312 rows. At
  0.1 um the CI checks failed, as below. The half row is also well over the
  0.027 um that a row's M1 and M2 rail (0.018 um, centred on the row edge)
  needs to clear a macro's obstruction.
- ``CORE_MARGIN_Y = 0.54`` (two rows). The signal pins reach 0.384 um into
  the die on M5, and an M5 strap can end on the core's last rail with its
  via enclosure, 0.023 um past the core edge. With the 0.04 um end-to-end
  spacing of M5 the core edge must lie at least 0.447 um inside the die. In
  a one-row trial the strap next to the clock pin ended 0.137 um inside the
  pin band, 0.312 um from the pin, and missed the pins only because none
  had been placed on its tracks. Moving one strap end the same way in a copy of that DEF put it on
  ``refill_rsp_data[45]``, which a strap-to-pin check of the DEF then
  reported. The script applies the margin at the south edge too, where no
  pin lies.
- ``CORE_MARGIN_X = 0``. In b no row reaches the west or east die edge
  (rows run from x = 16.902 to 111.888 um), since the macros stand at both
  core edges. The rails therefore stay inside the die, and the floorplan
  check reads the supply pins on M6 only.

The die then takes 313 + 4 = 317 rows, raised to 318 (85.86 um), and the
core 314 rows::

    die                     128.790 x  85.860 um
    core                    128.790 x  84.780 um =   10918.8 um2
    Design area 5284 um^2 48% utilization.        (global route)
    ss       setup    33.4 ps  hold    29.2 ps
    ff       setup   355.2 ps  hold     9.2 ps

Global routing ended with no overflow. Its first pass was short of tracks
on 226 gcell edges (97 in E8). After the clock tree the slack was +43.6 ps
setup and +8.1 ps hold. The floorplan check at detailed placement and the
CI checks of the placed design passed.

The outline reaches 48.4%. At 1.5:1 a 54% core would be 80.9 um tall, less
than the data SRAM. Margins grown to about 6.7 um at each side would make
the core read 54% in the same die, but that only moves unused area from
the core into the margin, so it was not taken.

The failed trials behind the minimum::

    FAIL macro u_scratchpad.u_half1.u_macro lies outside the core    (halo 0.1 um)
    FAIL  VDD pins on M1 M2 M6                                       (c with no x margin)
    FAIL  VSS pins on M1 M2 M6

Portrait engine (c)
-------------------

``flow/floorplan_engine_portrait.tcl`` keeps the macro, keep-out and pin
placement of the landscape script and derives an upright outline. At 1.5:1
the height grows in steps of six rows by twenty sites, which keep both
sides on the grid, and the step nearest the target is taken. The SRAMs
stand along the south edge. The data SRAM is on the west edge and the
scratchpad halves are stacked on the east edge. The logic fills the 36 um
band above them and the column between them, and all pins are on the north
edge. It was sized with ``LAYOUT_GROWTH = 0.22``, the growth from the scanned
netlist to global route that E8 (22.7%) and b (22.0%) showed, in place of
the flow's 0.15.

In c the rows above the SRAMs reach both side edges. With no x margin
the M1 and M2 rails touched the die edge and became supply pins, so c takes
one site (0.054 um). The floorplan and global-route stages report::

    derived die              81.000 x 121.500 um
    die                      81.000 x 121.500 um, ratio 1.5000
    core                     80.892 x 120.420 um =    9741.0 um2
    Design area 5270 um^2 54% utilization.        (global route)
    ss       setup    32.5 ps  hold    22.0 ps
    ff       setup   325.9 ps  hold    11.0 ps

Global routing ended with no overflow, after a first pass short on 444
gcell edges. The 608 pins share an 81 um edge, at 0.118 um in the west
half and 0.137 um in the east half (0.21 and 0.24 um in E8). The CI checks
of the placed design passed. The floorplan check failed on the outline
alone::

    FAIL  die 81.000 x 121.500 um is 0.667:1 (target 1.5:1)

The top with eight such engines is 402.0 x 311.3 um at least, or 1.29:1.
Brought to 2.5:1 by the rules of the cluster's floorplan script it is
778.95 x 311.58 um, with 212 um end regions. With 24 um end regions the
channels would be 135.6 um, against 12 um at most. An engine turned by
90 degrees would put its pins and its M5 and M6 directions across those of
the top, so two rows of four portrait engines cannot make a 2.5:1 top.

Top figures
-----------

The top figures for b and c are computed with the outline rules of the
cluster's floorplan script. The computation reproduces C7 (625.05 x
250.02 um, 9.936 um channels, 52.38 um spine).

- Unused area is the top's core less the eight engines and the top's own
  cells, taken as C7's routed 8,144 um2 (fill aside) in all three. The
  share in brackets is of the top's core.
- The header path runs from the distributor's cell centroid in C7
  (x 45.3, y 123.8 um, kept at the same place against the first engine
  column and the spine) to the farthest load pin of the north-east engine,
  in Manhattan distance. Measured on C7's cells and engine pins it is
  562.2 um.

Results
-------

=========================== ================== ================== ==================
Figure                      a (E8)             b (T2)             c (T3)
=========================== ================== ================== ==================
Die (um)                    136.08 x 90.72     128.79 x 85.86     81.00 x 121.50
Engine die area (um2)       12,345             11,058             9,842
Core (um)                   134.352 x 86.40    128.79 x 84.78     80.892 x 120.42
Core rows                   320                314                446
Utilization, global route   45.6%              48.4%              54.1%
WNS setup, SS               +37.4 ps           +33.4 ps           +32.5 ps
Worst hold, FF              +9.8 ps            +9.2 ps            +11.0 ps
Global route overflow       0                  0                  0
Top die (um)                625.05 x 250.02    600.75 x 240.30    778.95 x 311.58
Top die area (um2)          156,275            144,360            242,705
Top channels (um)           9.94               9.88               10.15
Top end regions (um)        25.1 and 25.9      27.6 and 28.3      212.1 and 212.4
Top unused area (um2)       48,480 (31%)       46,898 (33%)       154,720 (64%)
Header path                 562 um             534 um             350 um
=========================== ================== ================== ==================

Slack and overflow are the global-route stage's own figures after repair.
E8's routed sign-off reads +58.3 ps and +6.5 ps. The header path of c
leaves out the 187 um by which its end region moves header_in away from
the engines. Counted from the distributor's place in C7 against the west
edge, it is 537 um.

No attempt is adopted. The landscape outlines (a and b) meet every target
of both levels except the engine's utilization, which is 45.6% and 48.4%
against 52 to 56%. The portrait engine (c) meets the utilization and the
engine's die area, but it is taller than wide, against the specification's
outline. Its top also misses the 2.5:1 ratio with 12 um channels and the
156,276 um2 die area (242,705 um2). Outline b is the least legal landscape
engine and would shrink the top by 7.6%. It stays a trial, since the
outline is fixed at RTL freeze.

Runs
----

Build folders ``/var/cache/npc-build/outline-b`` and
``/var/cache/npc-build/outline-c``, from 0082ac1::

    make BUILD=/var/cache/npc-build/outline-b THREADS=4 ROUTE_THREADS=4 DESIGN=npc_engine global-route \
        CORE_MARGIN_X=0 CORE_MARGIN_Y=0.54 MACRO_HALO=0.135 DIE_WIDTH= DIE_HEIGHT= CORE_WIDTH= CORE_HEIGHT=
    make BUILD=/var/cache/npc-build/outline-c THREADS=4 ROUTE_THREADS=4 DESIGN=npc_engine global-route \
        FLOORPLAN_TCL=flow/floorplan_engine_portrait.tcl CORE_MARGIN_X=0.054 CORE_MARGIN_Y=0.54 \
        MACRO_HALO=0.135 LAYOUT_GROWTH=0.22 DIE_WIDTH= DIE_HEIGHT= CORE_WIDTH= CORE_HEIGHT=

Each trial behind the margins changed one setting of b or c. They are
``CORE_MARGIN_X=0`` for c (``outline-c-margin0``, to global route), and
``CORE_MARGIN_Y=0.27`` (``outline-work/y027``, to the power grid) and
``MACRO_HALO=0.1`` (``outline-work/halo01``, to the CI checks) for b. The
floorplan check ran as ``make ... check-floorplan
FLOORPLAN_CHECK_STAGE=7_detail_place`` with each run's settings.

Not run or not checked
----------------------

- Neither trial was taken through detailed routing, the project's checks
  or sign-off. DRC, IR drop and extracted timing of b and c are unchecked.
- In c one VDD strap over each scratchpad, 0.105 um from the east die
  edge, lost its vias to the SRAM's M4 rails (110 vias). The drop on the
  scratchpads is unchecked.
- c's utilization is at global route. E8 routed to the same area as at
  global route, so the same is expected of c.
- No top was placed or routed for b or c. Their top figures are arithmetic,
  with the top's cell area taken from C7. The routing over the denser pins
  of c is unchecked.

The best engine utilization of a legal landscape outline is 48.4% (b),
limited by the 84.0 um data SRAM and the scratchpad stack, which hold the
core at 314 rows while the 1.5:1 ratio fixes the width.
