R19: partition port buffers at their pins, cuts in the abstract
===============================================================

Both levels' flow on commit 0c9e675 at 8 threads, from the RTL of commit
39ca37e, whose only change against R17 is in the simulation-only assertion
blocks: a fresh synthesis of the partition gave a netlist equal to R17's,
byte for byte. The top's netlist is that of a clean build (63,383 cells),
where R17's came from a build that had read an older partition view
(61,965 cells), and commit 9f0610a now gives every build the clean build's
netlist. Sign-off ran on commit fd4c3a2 for the partition and 3416a92 for
the top, whose later changes touch the bench, records and the build's
synthesis rule only.

Slew at partition pins
----------------------

At R17 the top's sign-off run found 125 partition pins over their slew
limit at SS, worst 552 ps against 287 ps at ``u_chan0/up_wdata[354]``. The
partition's port buffers are held by dont-touch, so their port nets take no
repair, and the placer had put them with the logic, up to 167 um from their
pins. In the top, the port nets of two abutting partitions join into one
net, driven by a BUFx4 across both.

After timing-driven placement every port buffer farther than 30 um from its
pin (Manhattan) is now moved along the line to its pin to 30 um from it,
and the long wire lies behind the buffer, where design repair can split it.
3,006 buffers moved. Unlike R17's trial with the buffers beside their pins,
which overflowed along the edges, this left placement as it was:

==================  ===========  ===========  ===================  ==========
partition, R17/R19  SS setup     FF hold      routing resource     router
==================  ===========  ===========  ===================  ==========
placement           +37.7/+38.5  -            44.15%/44.22%, 0     -
clock tree          +1.4/+4.1    +10.0/+10.0  -                    -
detailed route      +15.8/+17.7  +8.9/+4.9    -                    0/0
ECO                 +11.7/+4.5   +11.9/+10.7  -                    0/0
==================  ===========  ===========  ===================  ==========

A flat timing session of both levels' final netlists and parasitics at SS
(a trial, not a project check) found 65 cell inputs over the limit on the
R17 layout, worst 546 ps at ``u_chan3/input1771/A``, and on the R19
layout none inside a partition; it flagged four of the top's own scan
output buffers (worst 344 ps at ``scan_port_92357/Y``), which it loads
more heavily than the sign-off command does.

Cut spacing at the partition edge
---------------------------------

R17's sign-off DRC found V4 and V5 spacing markers beside the partitions'
edges. The GDS showed each as a top via on a partition pin 24 nm from the
partition's own via on the same pin, for example at (10.848, 100.896) against
(10.800, 100.896). The abstract has no cut shapes, so the top's router could
not see them. The cuts of the partition's signal wires within the abstract's
2 um edge band are now written into the abstract as obstructions (20,133
cuts on V1 to V5). A trial count in KLayout of the top's cuts within the
deck's spacing of a partition cut gave:

=========  ======  ======  ======  ======
layout     V3      V4      V5      V6
=========  ======  ======  ======  ======
R17        0       12      15      0
R19        0       0       0       0
=========  ======  ======  ======  ======

The sign-off command had seen 7 of R17's 27, on the 20% of windows it
samples.

Scan output buffers of the top
------------------------------

The same move for the top's scan ports (72 buffers, up to 614 um from their
pins) was tried at 3 threads and not kept. It changed the top's placement
enough to move the d2d window: ECO setup at SS -35.5 ps (TNS -12.88 ns) and
shift-mode hold at FF -12.8 ps, against -16.1 ps and -6.2 ps without it.

Top
---

==============  ===========  ==========  ================  ==========
stage           SS setup     FF hold     shift hold FF     router
==============  ===========  ==========  ================  ==========
placement       +29.3 ps     -           -                 -
clock tree      -13.8 ps     -0.0 ps     -                 -
detailed route  -19.5 ps     -7.2 ps     -                 0
ECO             -16.1 ps     -2.4 ps     -6.2 ps           0
==============  ===========  ==========  ================  ==========

The ECO stage's TNS is -0.45 ns at SS (-1.78 ns at R17), and every miss is
at the d2d receive registers, as before. The top ends with 84,975 cells at
68.4% of the top region, hold buffers at 3.76% of cell area and SLVT at
11.0%.

Sign-off
--------

The partition's whole run (commit fd4c3a2, 8 threads, 66 minutes)::

    SIGNOFF OPEN mcp_channel (not signed off): 26 passed; open: mutants

Setup at SS is +18.6 ps, hold at FF +9.9 ps, in every mode; IR drop 0.584%
on VDD and 0.319% on VSS against 0.6%; DRC and routing clean; the mutant
score 23 of 30 (76.7%) against 85%, on the bench before R20's checks.

The top's run (commit 3416a92, 5 threads, 1.6 hours) left out the four
timing audits, which at R17 had run well over an hour a mode::

    SIGNOFF FAIL mcp_top (not signed off): 21 passed; failed: electrical;
    open: mutants, slack, levels; not run: clocks, sdc, constrained, exceptions

- electrical: no partition pin over its limit (125 at R17); two of the
  top's scan output port buffers are, at SS: ``scan_port_92357/Y``
  325.8 ps and ``scan_port_112359/Y`` 323.3 ps against 320 ps. They had no
  open row at the time of the run, hence FAIL.
- drc: passes on its 396 sampled windows (7 markers at R17).
- gatesim: 24 of 24, with the RTL assertions stopping while scan_en is high.
- slack: at the d2d receive inputs only, func and mbist setup -14.3 ps at
  SS (66 of 46,253 ends, -0.31 ns in all), hold -3.5 ps at FF (3 ends),
  shift-mode hold -8.0 ps at FF (195 ends).
- IR: 1.25% on VDD and 1.61% on VSS against 1.8%, both worst inside
  ``u_chan0``, at 372.7 mW; R17's run read 0.90%. The reason for the rise
  was not analysed.
- mutants: 24 of 30 as at R17, with the same survivors (R20 reads each);
  levels: open, since the partition's run was open at the time.

R17's top audit, started on the R17 layout with a patience of 4, was
stopped in its third mode to give the partition's second whole run memory,
so the top has no audit result on either layout.

The project's own checks on the R19 netlists: SLVT 11.42% and 11.00%, hold
buffers 4.51% and 3.77% of cell area, the scan shift simulation of all 40
chains passing in both simulators, and the layout and chain checks
passing (longest chains 2,418 and 2,431). Flat timing of both levels came
out worse than at R17:

==================  ===================  ===================
flat check          R17                  R19
==================  ===================  ===================
func SS setup       -23.2 ps (101)       -46.4 ps (297)
func FF hold        -10.5 ps (207)       -83.1 ps (54)
mbist SS setup      -72.4 ps (225)       -46.4 ps (417)
shift SS hold       -116.3 ps (1211)     -138.1 ps (1211)
shift FF hold       -94.1 ps (1211)      -92.7 ps (1211)
boundary skew, FF   88.4 / 103.7 ps      82.7 / 84.4 ps
==================  ===================  ===================

The new func hold misses at FF are at the top's ring station registers
(``u_top_ring.u_station.reg_addr[2]``, -83.1 ps), fed from the ring ports
of ``u_chan3`` on ring_clk; their cause was not analysed. Not run on R19:
either level's shift-mode IR run and so the IR budget.

A make run in a second checkout that shared the R19 build folder rebuilt
the partition's synthesis, placement, clock tree and detailed route while
the partition's second run was going, since the checkout's files were
newer than the build. The synthesis came out equal byte for byte, the
repeated stages gave the same figures, and the ECO stage, GDS and views
that the runs read were not touched.

Early sign-off of both levels' placed R19 layouts passed (5 checks each).
The partition's second whole run, on commit cee0f48 with R20's bench, had
passed 22 checks with none failed when it was stopped at the end of this
work, in its mutant check and timing audits.
