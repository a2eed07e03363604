R02: strap timed as a chain port, and the shadow read address
=============================================================

Trial placement of the partition from the RTL as it stood before commit
71544a9 (96,766 cells, 19,041 flops, die 192.4 x 180 um at 63%).

Two groups of paths failed at SS::

    chan_id (425 ps input budget) -> pick logic, shadow read address   -443 ps
    u_check.cmd_q -> ~30 levels -> u_shadow0/1 raddr_in                -372 ps
    u_pick.r_row                                                      -368 ps

``chan_id`` is a strap tied in the top. It got the chain ports' 425 ps budget
only because the SDC named all inputs alike. The second group was real: the
register-file read address was computed from the command register through the
whole bypass network in the same cycle.

Fix: ``chan_id`` is registered once in the partition and bounded to two core
periods with the hold check cut, with the reason in the SDC. The scheduler
drives the shadow read address from the pick register and holds a bank for
three cycles after any command to it instead of bypassing into the address
(every same-bank spacing of the timing set is at least four cycles, and the
pipeline model passes with this hold).

==================  ==========  ==========
partition           before      after
==================  ==========  ==========
WNS placed          -443 ps     +27.6 ps
die                 192.4x180   171.3x204
==================  ==========  ==========
