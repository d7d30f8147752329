The top's credit registers and clock estimate
=============================================

R22 is the top placed again (``make top-place``, SS, ideal clocks) with its credit registers
moved and its clock stage's wire estimate calibrated, at a51de8c. The tile views are those of
R20, written from the placed tile of fe50f5c (204.9 by 141.8 um), so the placement figures
compare with R20's top row directly. Main's tile has since grown to 217.2 by 149.0 um, which
makes the top 525.1 by 656.4 um.

Causes
------

* Credit returns enter at the north edge, and the floorplan fixed all 336 credit registers in
  rows under cell-bus stage 1. Each tile's lanes then ran about 600 um to the south row in one
  cycle, and R20 placed at -84.9 ps (TNS -2.4 ns) on ``cr_bytes`` into tile 7 with ideal clocks.
* The clock stage estimated clock wires with M5's figures (19.3 ohm and 0.172 fF a micron) and
  balanced its taps against that. The routed top of R18, extracted by sign-off, has the trunk's
  nets at about 20 ohm and 0.090 fF a micron: 19.1 fF of wire on ``clk_core_trunk1``, which the
  estimate put at 36.2 fF. The estimate read each trunk segment about 20 ps slow, so the taps
  nearest the root were padded for a latency that the tiles never had.

=========================  ===============  ===============  ===============
Mean clock arrival (ps)    extracted, R18   M5 estimate      calibrated
=========================  ===============  ===============  ===============
north band registers       741.4            757.3            705.7
tile 0 clock pins          529.8            560.9            516.1
tile 1 clock pins          486.8            545.3            471.8
tile 2 clock pins          459.5            548.9            448.2
tile 3 clock pins          464.8            547.0            429.6
``tm_clk`` north band      701.6            712.1            679.5
``tm_clk`` south band      605.4            689.2            568.2
=========================  ===============  ===============  ===============

The figures are from R18's routed database at SS, with R18's delay buffers in place, read once
with sign-off's parasitics and twice with estimates (a scratch script of ``estimate_parasitics
-placement`` under each wire setting). Against the extracted figures, the north registers lead
the south row's tile pins by 276.6 ps; the M5 estimate gave 210.3 ps, and the calibrated one
276.1 ps. For ``tm_clk`` the two bands differ by 96.2 ps extracted, 22.9 ps by the M5 estimate
and 111.3 ps calibrated. Tile insertion (188.1 ps in R18's views) comes on top of the pin
arrivals.

Fixes
-----

* The credit registers of tiles 0 and 4 stay in the north band. Those of the other tiles stand
  in the spine beside their own column, in the three rows nearest the point halfway between the
  north edge and the tile's ``cr_bytes[0]`` pin.
* The clock stage estimates clock wires at 20.3 ohm and 0.090 fF a micron.
* A 1.08 um strip beside each tile's spine edge is kept free of cells, against the router's 34
  M2 spacing markers at tiles 4 and 5 in R18, all on wires that end 13 nm short of the tile's
  obstruction. This has not been routed yet.

Results
-------

===========================  ===============  ===============
At placement, SS             R20 (3d5973a)    R22
===========================  ===============  ===============
``clk_core`` WNS             -84.9 ps         -2.2 ps
``clk_core`` TNS             -2.4 ns          -3.4 ps
``tm_clk`` WNS               met (+81.6 ps)   met (+80.9 ps)
cells                        28,852           27,971
SLVT                         2.6%             1.9%
===========================  ===============  ===============

The worst path is now the load broadcast into tile 3 (``bc_load[191]``, -2.2 ps), with three
more endpoints under 1 ps. The credit paths of tile 7 pass with 97.6 ps from ``ucr_bytes`` to
its register and 124.9 ps from the register to the tile pin. The floorplan check passes on the
placed top.

Not yet run: the clock stage with the calibrated estimate against views with the reworked
tile's clock tree, global and detailed routing, and sign-off. The calibration is taken from one
routed top, so it is checked again on the next one.
