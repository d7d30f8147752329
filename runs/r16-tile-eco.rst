Repair of the routed tile
=========================

R16 was a repair stage on the routed tile of R12 (``5_route.odb`` of the main build), meant to
close the two electrical items of the tile's sign-off: 1,875 pins over the 0.32 ns slew limit at
SS and eight scan ports without a port buffer. The script read both corners, extracted the
routed wires with the platform's rules, put a BUFx4f at every port that met logic directly,
repaired slew with a 15% margin and hold with the flow's 5 ps margin, legalized only the new
and changed cells, removed the wires of every net that touched them and routed again.

Results
-------

The extracted session read the same worst setup slack as sign-off, -838.1 ps at SS (TNS
-1,566 ns), where the flow's final report had read -394.9 ps. The changes themselves went in:

=======================================  ===============================
Step                                     Result
=======================================  ===============================
port buffers                             9 (scan_en, scan_in[0] to [5], scan_out[4], scan_out[5])
slew repair                              582 nets, 393 buffers, 37 cells resized, 0 left
hold repair                              51 buffers; -28.7 ps left at the first flop of chain 5
legalization                             490 cells, at most 5 um moved
nets to route again                      1,023
=======================================  ===============================

The detailed route did not keep the other 89,500 routed nets. Its region query held only the
pins and the supply grid (63,330 shapes on M2, against millions with the routes in place), it
read guides for every net, and at 30% of its first pass it counted 1,393,669 violations at
35 GB. It was stopped there, and no database was written. The tile of record stays R12.

What it leaves open
-------------------

The slew and port-buffer items stay on the pending list. The next full run of the tile can
take both fixes in its own stages: the port buffers after the chains are stitched, and the
slew repair after global routing with the same margin. Neither is in the flow yet, and neither
has been run.
