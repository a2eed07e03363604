R05: top clock tree not balanced to the partitions
==================================================

Top from commit 8ad91dc, routed against partition views written from the
partition's clock-tree stage.

=================  ==========  ==========  ===========  =========
stage              WNS         TNS         hold bufs    cells
=================  ==========  ==========  ===========  =========
placed             +54.2 ps    0           0            77,962
clock tree         0.0 ps      0           not counted  85,423
detailed route     -29.0 ps    -2,487 ps   12,098       96,592
=================  ==========  ==========  ===========  =========

Router violations: 0. The top's tree spread its sinks over 382 to 856 ps
(474 ps), with the partitions' clock pins on the same tree as the top's
registers, and hold repair then added 12,098 buffers. That is the failure the
design review's finding 12 predicted: without balancing to the partitions'
view latency the boundary registers drift apart.
