The top's pins, port buffers and cell bus
=========================================

R17 is ``spray_top`` placed three times in one build folder against the tile's views from
R12's final database: at 13a2d2c (cell bus spread over the die), at daf8cc1 (the same, with
port buffers free to be resized) and at 1bc4976 (cell bus down the spine). A global route of
the placed database with no rip-up passes (``global_route -congestion_iterations 0``) gave each
one's congestion within a minute. Timing is at SS with ideal clocks, from the placement stage's
report.

Cause
-----

The global route of R13 had not finished after 92 minutes. Read from its first pass on the
R13 clock-tree database, 38,340 of its 54,746 overflow entries were on edges of no capacity
over the tiles, where the tiles' obstruction takes M1 to M6 and M7 runs only north to south.
Two kinds of net crossed the tiles east to west there:

* port nets whose buffer the placer had drawn out of the 1.4 um edge strips into the spine,
  such as ``tmd7_desc[194]``, whose pin is on the east edge at x = 446.2 um and whose buffer
  stood at x = 206.7 um. The global placer spreads cells by density, and a strip one buffer
  wide offers little.
* the cell bus, whose south pins stood 40 to 80 um east or west of the north pins of the same
  bits, because each edge interleaved the bus with its other pins.

Fix
---

* Port buffers (13a2d2c, daf8cc1): ``buffer_ports`` runs in the floorplan stage, and each
  buffer is put in the nearest free place to its pin, before tapcell, keeping the places that
  tapcell takes, and fixed. Only the port net is kept from change, which stops the placement
  stage's ``buffer_ports`` from adding a second buffer. Kept from change itself, a buffer
  also refused repeaters on its other net, which stopped the placement's repair (RSZ-3006).
* Cell bus over the die (13a2d2c): each bit's input pin stood over its output pin on M7, so
  that the bus crossed the tiles straight down on M7. Its repeaters could stand only in the
  channels and bands, and the first route still overflowed on vertical edges over the tiles.
* Cell bus down the spine (1bc4976): both ends of the bus stand over the spine on M5 and M7
  in turn, in the same order, with the three clock and reset pins in the middle of the north
  edge and three scan outputs in the same places on the south edge. Stage 1 and stage 2 fill
  18 rows each under their pins, and the bus's repeaters find rows under their wires in the
  spine. The scan inputs and the credit returns stand within 30 um west and east of the bus,
  the egress state further west and the remote loads further east.

Results
-------

=======================================  ==============  ==============  ==============
                                         R13 (3223ad7)   13a2d2c         1bc4976
=======================================  ==============  ==============  ==============
port buffers over 10 um from their pin   2,998 of 6,794  0 of 6,790      0 of 6,790
wire length of the first global route    2,907,149 um    1,154,468 um    1,094,217 um
overflow of the first global route       996,188         485,816         151,483
cells after placement                    35,480          26,212          26,223
``clk_core`` WNS at placement            -296 ps         0 (+17.5)       -113.8 ps
``tm_clk`` WNS at placement              -169 ps         -27.8 ps        0 (+171.9)
=======================================  ==============  ==============  ==============

The R13 route figures come from the clock-tree database, the others from the placed one. At
1bc4976 the overflow of the first pass lies along the east tiles' spine edge, where every
east tile's pins stand in one column, and 30 rip-up passes on the same database removed all of
it: overflow 0, 1,112,479 um, 73 seconds.
At 1bc4976 the only ``clk_core`` miss is the top's own scan chain 49, whose last register
drives ``scan_out[49]`` on the south edge through 134 ps of wire (the func mode bounds the
scan outputs too).

Clock tree and global route
---------------------------

The last placement went on through the flow's clock-tree and global-route stages (8b1ade9 and
0b89fa5, with the tile's views from R12). Two stages stopped on the way:

* The clock-tree stage's hold repair ran out of buffers (RSZ-0060) after 7,237: with the port
  buffers at their pins, inputs reach their first registers within a few picoseconds of the pin,
  against clocks that come down the trunk. At 60% of the cells it fixed 3,713 endpoints with
  16,011 buffers, from -109.5 ps to -1.6 ps.
* The global-route stage's hold repair, with global-route wires, routed again after every
  buffer and had not finished its first pass over 3,697 endpoints (-93.2 ps) after 30 minutes.
  The top now leaves hold to the clock-tree stage.

=======================================  ==============  ==============
                                         clock tree      global route
=======================================  ==============  ==============
``clk_core`` WNS, TNS                    -159.4, -2.3 ns -157.8, -2.5 ns
``tm_clk`` WNS                           +101.8          -1.8
hold (clock-tree repair)                 -1.6            not repaired
overflow                                 -               0
cells                                    43,301          43,371
SLVT share                               1.0%            2.0%
=======================================  ==============  ==============

The worst ``clk_core`` endpoint is still ``scan_out[49]``; the next are the load broadcast
registers to the south row's tiles (-30 ps after the clock tree), about 430 um down the spine.
The clock taps were balanced within 30 ps, from 729.5 to 759.0 ps for ``clk_core`` with the
tiles counted at their 188.1 ps view latency, and at 692.8 and 699.6 ps for ``tm_clk``.

Detailed route
--------------

The detailed route of the global-route database (12 threads, at most 16 passes) counted 10,093
violations after its first pass (27 minutes) and 875 after its second. In the third, at 562 with
80% of its areas done, the kernel's out-of-memory killer stopped it at 22.3 GB, 67 minutes in,
while a continuous-integration run on a clean clone built and simulated beside it. No routed
database was written, so the top has no GDS and no sign-off run yet.
