R11: CI flow on a clean checkout
================================

``make route-mcp_channel place-mcp_top layout-check chains early
route-check flow-slack`` with 8 threads in a fresh clone of commit 1a301ae,
with an empty HOME, as CI runs it. It took 17 minutes.

=============  ==================  ===========  ======  =========  =========
level          stage               WNS SS       util    cells      router
=============  ==================  ===========  ======  =========  =========
mcp_channel    synthesis           estimate     -       101,981    -
mcp_channel    3_cts               +0.2 ps      67.9%   122,422    -
mcp_channel    4_route             -66.5 ps     68.8%   125,396    0
mcp_channel    5_eco               -3.1 ps      69.2%   127,294    0
mcp_top        2_place             +58.9 ps     65.6%   77,989     -
=============  ==================  ===========  ======  =========  =========

Synthesis gave 19,324 registers in the partition (SLVT 4.2%). Up to the
route the figures equal those of R08, which ran at 4 threads; the ECO stage
read -3.1 ps here against -2.9 ps there. The layout check, the chain
report, early sign-off of both levels (SIGNOFF PARTIAL, no failure), the
router-violation check and the slack check against ``signoff/pending``
passed.

The first attempt, ``bash .ci/run`` on commit b0cd0d6, stopped in 9 seconds:
the partition's configuration lacked the top's header-queue macro, which its
bench instantiates (fixed in commit e1f8765).

Not part of this run: the sign-off command's bench, coverage and mutants,
which ran separately (R12).

The whole ``bash .ci/run`` then passed on commit b8d3486 in a fresh clone
with an empty HOME in 32 minutes at 8 threads: the sign-off command's bench,
goals and coverage passed at the top with mutants open under their pending
row, the partition's bench passed, and the flow repeated the figures above.
The lock check was not applicable there, since the clone had no locked
limits beside it.
