R09: balancing the top's tree to the partitions
===============================================

Top netlist of 03:54 UTC (working tree between commits 8ad91dc and 9709d54)
against the partition views of R08. Trials T1 to T5
ran on a scratch copy; T6 to T9 used the flow.

=====  ===================================================  =====================  ================  ==========
trial  change                                               top registers at FF    hold buffers      hold FF
=====  ===================================================  =====================  ================  ==========
T1     the tree builder alone, partitions in its balance    444-484 ps             12,588 (7.02%)    -27 ps
T2     builder told to ignore block latency                 377-499 ps             15,794 (9.5%)     -38 ps
T4     clock muxes beside their pins                        377-499 ps             15,373 (9.1%)     not timed
T5     T4 with the builder's balance of gated branches      425-450 ps             11,653 (6.41%)    -24 ps
T6     flow, 5_eco partition views                          366.5-385.7 ps         15,455 (8.75%)    +0.9 ps
T8     hold repaired only where missed                      395.6-416.4 ps         9,820 (5.69%)     +0.3 ps
T9     mux clear of the port, delay column, 90 um repeaters 357.9-378.0 ps         9,552 (5.29%)     0.0 ps
=====  ===================================================  =====================  ================  ==========

The placer had put every clock mux near the west edge, pulled by
``scan_clk`` and ``test_mode``, so the core clock ran 350 um west and back
and a partition mux drove a 520 um wire. The tree stage now moves each mux
beside the pin that it drives. The builder's option to ignore block latency
also dropped the delay of the design's own clock gates (T2), so instead the
partition pins leave the port net during the build and get repeater chains
of their own. At global route the hold repair kept margin at ends that
already met hold and added 5,453 buffers for 2 failing ends (T7); it now
repairs only missed ends.

T9 at FF: partition pins at 203.7 to 205.6 ps plus 163.5 ps inside, against a
top register mean of 366.0 ps. Between the boundary registers next to
``u_chan1`` the means differ by 17 ps and the worst pair by 32 ps, over the
15 ps target. The remaining setup misses at global route (-62.1 ps) are the
512 ``u_flit_unpack.rx_data`` inputs: the 5% derates on a 630 ps tree take
90 ps of the 298 ps that the d2d input budget leaves at SS, while hold at FF
wants about five buffers a bit::

    u_flit_unpack.rx_data[258]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1416.69  1456.50  -39.81 (VIOLATED)

T9's detailed route stopped after four rounds with 1,088 violations, 466 of
them in one 20 um square of the south port logic with the d2d receive hold
buffers ("more nets than tracks"); extraction refuses the layout, so the top
has no routed timing. The top's own tree is 315 ps at FF against 168 ps in a
partition of the same size, because about 230 core-clock registers lie
outside the top region (chain ends, the ring synchronizers, scan head
stages). Next: fence the top's logic to its region and give the half-cycle
scan stages a branch of their own, which shortens the tree and the derated
part of the d2d budget together.
