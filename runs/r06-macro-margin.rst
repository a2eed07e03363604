R06: partition memories against the chain-pin edges
===================================================

Placement trials of the partition (working tree before commit 83e7a2c),
judged at global route.

The slot memory (256x128, 84 um tall) first stood 18 um from the east and
west edges that carry about 2,100 chain pins on M4 and M6. Global routing
overflowed on 13 edges at the mouths between the memories and the pin edges.
Moving the tall memories 38 um in cleared the overflow, and the pass
registers were then given a 16 um band at mid-width.

===================  =============  ==================
setting              overflow       WNS placed
===================  =============  ==================
margin 18 um         13 edges       not judged
margin 38 um, band   0              +26 ps
band 8 um            overflow       not judged
band 30 um           0              band mostly empty
===================  =============  ==================
