R08: partition routed and repaired on extracted wires
=====================================================

Partition netlist synthesized at 04:18 UTC from the RTL of commit 9709d54
(101,981 cells, 19,324 flops), flow of commit 1a301ae, 4 threads. The CI
flow at 8 threads on a clean checkout repeated the same figures through the
clock tree.

===================  =========  =========  ================  =====  =======  ======  ================
stage                WNS SS     TNS SS     hold SS / FF      ovfl   viol.    util    hold buffers
===================  =========  =========  ================  =====  =======  ======  ================
2_place              +41.9 ps   0          not timed         0      -        65.3%   0
3_cts                +0.2 ps    0          +24.7 / +10.0 ps  -      -        67.9%   7,233 (3.62%)
4_global_route       -187.5 ps  -17.6 ns   +12.0 / -4.1 ps   0      -        67.9%   7,233
4_global_repair      -16.2 ps   -47.6 ps   +27.6 / +10.2 ps  0      -        68.8%   9,392 (4.77%)
4_route (extracted)  -66.5 ps   -2.16 ns   +26.9 / +6.2 ps   -      0        68.8%   9,392
5_eco (extracted)    -2.9 ps    -4.7 ps    +26.9 / +10.1 ps  -      0        69.2%   11,290 (5.57%)
===================  =========  =========  ================  =====  =======  ======  ================

The tree spans 272.8 to 293.3 ps at SS (20.5 ps); after repair the register
latency is 168 ps at FF and 276 ps at SS. Setup at FF is +160.2 ps. The
worst ends after the ECO::

    u_wstore.acc[546]           -2.94 ps
    u_wstore.acc[228]           -1.06 ps
    u_rsp_merge.out_data[432]   -0.66 ps

A second ECO that aimed 15 ps higher resized 70 cells and stopped at
-3.1 ps, because the repair valued the remaining gain below its area. The
accumulator paths are inside the write store (R03 moved the field register
there), so the next step is in the RTL or a hand edit.

Not checked in this run: the 3_cts files were overwritten by an aborted
rerun after the route was taken from them; the 4_route and 5_eco databases
are this run's.
