The top against the routed tile's views
=======================================

R31 took the top from synthesis to global route against views of R29's routed tile, written at
d135777's flow with 9716dd6's view script: the LEF and one Liberty view for each of SS, TT and
FF, each in a session of its own, from the SPEF that the tile's final stage wrote and read back
with constraints that set no driving cell. The views before this read the tile in the session's
own extraction, which timed R29's clock about 150 ps early. The top's flow is that of 782d74e.
Figures are the stage reports' (SS for setup, the worse of SS and FF for hold).

=====================  ==================  ==================  ==========  ======  ==========
Stage                  ``clk_core``        ``tm_clk``          Hold        Cells   Area (um2)
=====================  ==================  ==================  ==========  ======  ==========
placement              +24.0 ps            +17.8 ps            -           26,286  5,490.9
clock tree             +3.7 ps             +67.2 ps            -26.8 ps    44,507  6,910.6
global route           -37.1 ps, -0.75 ns  met                 -           44,507  6,910.6
global route,          -0.5 ps, -1.6 ps    +106.0 ps           -100.8 ps   44,893  6,971.4
repaired
=====================  ==================  ==================  ==========  ======  ==========

The SLVT share is 0.0% after placement and 2.8% after the repair at global route. The whole run
from synthesis took 25 minutes at four threads.

Setup closes. The hold misses are at the tiles' inputs from top ports at FF (``ing7_tx_ready``
and ``tmd7_credit[0]`` into ``u_tile7``), which the clock stage had repaired to -26.8 ps and
which the global-route stage does not repair at the top:

::

   0.0    0.0   clock clk_core (rise edge)
 344.9  344.9   clock network delay (propagated)
   0.0  344.9 v input external delay
 ...
   0.0  413.7 v u_tile3/ing_tx_ready (spray_tile)
 298.3  298.3   clock network delay (propagated)
 134.2  440.4   library hold time

The tile's view asks for 134 ps of hold at FF on that pin, since its own clock tree delays the
pin's first flop by about that much more than the wire into it. The top's clock stage balances
each tap to the tile's insertion delay from the SS view (259.4 ps), with 3 to 18 delay buffers
a tap for about 740 to 760 ps of latency at SS:

::

  tile insertion delay 259.4 ps
  clk_core_tap_north      312.0 ps, 18 delay buffers,  749.7 ps
  clk_core_tap_tiles0     505.2 ps, 10 delay buffers,  750.2 ps
  clk_core_tap_tiles3     742.8 ps,  0 delay buffers,  742.8 ps

Delay buffers and wire scale differently from SS to FF, so a balance made at SS leaves the tile
pins about 100 ps off the top's registers at FF. A scratch run of the clock and global-route
stages with the tile's hold rounds at global route (``route_hold_rounds`` 8, the top's clock-wire
estimate) buffered 78 endpoints and left 399 without 40 ps of setup room, and hold at -91.8 ps
(setup -8.6 ps, TNS -0.14 ns). It was not kept. The trunk's own delay (483 ps to the south tile
row at SS) is the thing to shorten, so that the taps need fewer delay buffers.

The top was not routed in detail in this session, so its DRC, IR and LVS still come from R18.
