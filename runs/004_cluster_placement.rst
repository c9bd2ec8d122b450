Top placement: unit regions against placement by pins
=====================================================

The top places eight routed engine abstracts in two rows of four about a
52.38 um spine (625.05 x 250.02 um, exactly 2.5:1). The first placement
fenced each shared unit into a region where the plan puts it.

Synthesis keeps unit names only on registers, so only registers joined the
regions. The detailed placer treats a region as a fence for every other
cell, so the units' unnamed logic and buffers were pushed into the channels
and margins. 16% of the die was over routing capacity and setup missed by
711 ps with repair (1,344 ps without).

The regions were dropped, rows kept out of the channels and the rows
in the north and south margins limited to the middle 140 um (f97c747). The units
still land where the plan puts them, pulled by their pins: the distributor
at x = 46 um, the completion unit at x = 567 um, the lookup accelerator at
x = 306 um in the spine and the APB block at the middle of the south side.

=================== =============== ==================
Figure              With regions    By pins (f97c747)
=================== =============== ==================
Setup WNS (SS)      -711 ps         +18.2 ps
Hold WNS            n/a             +7.3 ps
Die over capacity   16%             0
=================== =============== ==================

At global route 1,028, 857 and 455 horizontal guides cross the spine's middle
on M2, M4 and M6 against 1,359, 1,091 and 819 tracks. The unit positions are
reported but not checked, so a unit that drifts would go unnoticed.
