R01: test ports timed against the core clock at the top
=======================================================

First placement of both levels at 851 ps, from the RTL as it stood before
commit 71544a9 (working tree of 01:45 UTC).

The top placed at WNS -588.7 ps. Every one of the worst paths started or
ended at a test port that the layout SDC timed against ``core_clk`` with no
outside delay::

    scan_en  -> u_chan0 ... (far partition)     -589 ps
    mbist_en -> u_chan3 ...                     -471 ps
    u_chan1 ... -> scan_out[8..39]              -415 ps

The far partitions lie about 700 um from the west pins, and the partition's
own view asked for ``scan_en`` 250 ps after the edge, so no placement closes
these paths in one core period. They are not core-clock paths: ``scan_en``,
``test_mode`` and ``mbist_en`` are static in each mode, and the scan ports
carry data only in shift.

Fix: the layout SDCs give ``scan_en`` and ``mbist_en`` a 2.5 ns bound with the
hold check cut (reason written above the exception), keep them free of case
analysis so that shift paths get hold repair, and time the scan ports only in
shift. The sign-off SDCs hold them by case analysis per mode.

============  ============  ============
level         before        after
============  ============  ============
mcp_top WNS   -588.7 ps     +34.4 ps
mcp_top TNS   not recorded  0
============  ============  ============

Without the test ports the next worst top paths were the chain end's credit
return through a 256-way read (-214 ps), which the top RTL then moved to the
response buffer's write side.
