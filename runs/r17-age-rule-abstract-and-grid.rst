R17: age rule in the layout, partition abstract, denser partition grid
=====================================================================

The RTL of commit 4b4dbbe, both levels' flow on commit b4f4c20 at 8
threads, and the whole sign-off run of each level on commit 51756be. The
experiments below ran at 6 threads on copies of the flow.

Continuous integration
----------------------

The last landing failed CI after 1,428 s: the top's routed stage left 29
violations, three of them shorts, and extraction stopped::

    [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.
    Error: route.tcl, 30 RCX-0577

A clean clone gave the same. The local database of the same commit held 23
violations and no short, since its clock tree stage was older than its
placement. Both routed stages now give the signal nets of the router's
remaining violations new wires, globally and in detail, for up to two
rounds; on the failing database the first round cleared two of the three
shorts. With the changes below neither level has a violation left for it.

Age rule and the partition
--------------------------

Review B5's rule (younger requests take no ACT on an aged request's bank)
went into the RTL. The bench passes all twelve runs at the default seed,
with 996 lines per kcycle at the partition's bench (1003 before), and the
sign-off command's bench and coverage checks pass at both levels.

On its netlist the partition's detailed route came out at -108.5 ps
against +17.4 ps at global route, at the write store's and the slot
memory's outputs, and the ECO's repair then crowded the memories' pin edge
at x = 57 to 60 um: 53 router violations, 46 of them shorts on M6, which
two rounds of rerouting left at 48. A soft placement blockage 4 um wide
along each memory's pin edge keeps placed cells back and lets repair
buffers in; the same netlist then routes clean and ends the ECO at
+11.5 ps.

Partition grid
--------------

The shadow register files and the memory clock buffers beside them set
the drop. A static analysis of an earlier routed partition, with the grid
rebuilt and the sign-off command's resistances and instance powers, gave
(0.7 V supply):

===========================================================  ========  ========
grid                                                         VDD       VSS
===========================================================  ========  ========
R16: core M5 5.4 um, M6 10.8 um, register file M5 2.16 um     9.0 mV    12.0 mV
core M5 2.7 um                                                9.0 mV    12.0 mV
core M6 5.4 um                                                6.3 mV    5.5 mV
core M6 5.4 um, register file M5 1.08 um                      6.3 mV    4.4 mV
core M5 2.7, M6 5.4, register file M5 1.08, M6 4.32 um        4.8 mV    3.6 mV
core M5 2.7, M6 5.4, register file M5 0.54, M6 2.16 um        4.0 mV    2.4 mV
===========================================================  ========  ========

The analysis read R16's grid at 1.29% and 1.71% where the sign-off command
read 1.37% and 1.72%. In the last grid the worst VDD points were pairs of
memory clock buffers on the die's edge rows beside the register files,
which now stand 5.4 um in from the edge. That grid was kept: with the
pin-edge blockages it routes clean in both routed stages (M5 at 2.7 um
alone had too), and the register files' M6 straps no longer lead a memory
output round them.

=============  ===========  ==========  ==========
stage          SS setup     FF hold     router
=============  ===========  ==========  ==========
placement      +37.7 ps     -           -
clock tree     +1.4 ps      +10.0 ps    -
detailed route +15.8 ps     +8.9 ps     0
ECO            +11.7 ps     +11.9 ps    0
=============  ===========  ==========  ==========

Shift mode after ECO reads +11.7 ps setup at SS and +11.9 ps hold at FF.
The partition ends with 130,165 cells at 69.7% of its core, hold buffers at
5.02% of cell area and SLVT at 11.2%.

Top
---

The abstract listed every pin's own shape, and the partition wire that runs
on from it, as obstructions. A top wire ending on a pin found that metal
in its end-of-line keep-out: 20 of the top's 23 router violations in R16,
and the sign-off routing check's 10,058 markers. Obstruction shapes on a
pin's layer that overlap or abut the pin, within the abstract's detailed
edge band, now belong to the pin (4,069 shapes, one for each of 4,069 of
the 4,125 signal pins). The top's core straps also stop 0.5 um outside
each partition; pdngen had trimmed them at the obstructions instead, so an
M6 strap ended 35 nm from a partition wire inside its edge band.

The d2d receive inputs keep a window between func setup at SS and
shift-mode hold at FF. Their budget counts from the mean clock arrival, and
the 5% derates on each side of a tree of about 600 ps at SS cost the window
about 60 ps at each corner. In R16 the receive registers also sat 28 ps
before the reference register at SS and 15 ps after it in shift mode at FF,
and hold buffers of RVT cost 2.4 times their FF delay in SS setup. Tried,
with R16's partition views and the new abstract (6 threads):

===============================================================  ===========  ==============
clock arrangement                                                SS setup     shift hold FF
===============================================================  ===========  ==============
R16: delay behind the top mux, receive registers in the tree     -44.7 ps     -1.9 ps
delay ahead of the mux, receive registers on their own branch    -39.7 ps     -0.1 ps
the same, branch root beside the mux                             -71.2 ps     0.0 ps
delay ahead of the mux, receive registers in the tree            -52.2 ps     -0.7 ps
the same, hold buffers of SLVT only (newer partition views)      -28.4 ps     +0.3 ps
===============================================================  ===========  ==============

The branch's delay was mostly wire, which is about as slow at FF as at SS,
so the receive registers came out early at SS and late at FF. SLVT hold
buffers grow less from FF to SS (1.67 times against 1.9 in the library at
one load), but on the partition views of the pin-edge blockages they did
not improve on the run without them (-28.4 and +0.3 ps against -20.9 and
-4.6 ps). Swapping the receive
registers of the kept layout to SLVT gained 1.0 ps of setup and lost 4.5 ps
of hold. The kept arrangement pads ahead of the mux's core_clk input, which
takes about 110 ps of tree out of shift mode at FF. With the final
partition views:

=============  ===========  ==========  ================  ==========
stage          SS setup     FF hold     shift hold FF     router
=============  ===========  ==========  ================  ==========
placement      +9.7 ps      -           -                 -
clock tree     -31.7 ps     +0.8 ps     -                 -
detailed route -31.1 ps     -0.4 ps     -                 0
ECO            -15.4 ps     +2.4 ps     -0.1 ps           0
=============  ===========  ==========  ================  ==========

The ECO stage's TNS is -1.78 ns, at the receive registers and the d2d send
ports (-14.4 ps at ``d2d_tx_flit[243]``). It ends with 86,154 cells at
68.8% of the top region, hold buffers at 4.41% of cell area and SLVT at
8.3%.

Partition port buffers
----------------------

The top's sign-off run (below) finds the slew at 125 partition pins over
the views' limit at SS, worst 552 ps against 287 ps at
``u_chan0/up_wdata[354]``. The partition's port buffers are placed with
its logic, and 1,740 of its 2,058 output buffers stand more than 20 um from
their pins, up to 164 um, so the wire behind each buffer sets the slew that
the view gives the pin. Two changes were tried on the kept partition:

- every port buffer moved beside its pin after placement: global route
  overflowed (463) along the edges, 150% of capacity at the worst gcell;
- BUFx12f output port buffers in place of BUFx4: detailed route left 935
  violations and two rounds of rerouting 1,165.

Neither was kept, and the slew stays open.

Sign-off
--------

The two whole runs started side by side at 4 threads each. The project's
memory guard stopped the partition's run at 08:33 and, started again at 2
threads, at 09:35, both times to keep the top's run alive. Its second run
had passed lock, placement, size, design, grid, crossings, LVS,
equivalence and the RTL check, with structure open on the listed unread
inputs. The top's run ended after 2.6 hours::

    SIGNOFF FAIL mcp_top (not signed off): 18 passed; failed: gatesim, routing, drc,
    clocks, sdc, constrained, exceptions, levels, record; open: mutants, slack, electrical

- routing: no marker (10,058 at R16); it failed only because the open row
  for the markers was still listed, which is now removed.
- slack: func and mbist setup -14.5 ps at SS (368 of 46,253 ends, -1.84 ns),
  shift hold -1.1 ps at FF (38 ends), all at the d2d ports.
- electrical: 125 partition pins over their slew limit at SS (above).
- gatesim: 23 of 24. The ``shift`` run from seed 3, all registers at one::

      %Error: mcp_pc_wstore.sv:483: Assertion failed in mcp_tb.dut.u_u_chan3.g_pc[0].g_on.u_pc.u_wstore:
      write store: writes to one pseudo-channel in consecutive cycles

  The assertions are armed by a reset and stay on while the chains shift
  test data through the registers; they should stop while scan_en is high.
  The RTL was not changed in this run.
- drc: V4.S.1-2-3 at four points beside the partitions' outer edges and
  V5.S.1-2-3 at three points in the top region; not analysed.
- clocks, sdc, constrained, exceptions: the func SS audit had not finished
  after 60 minutes times the patience of 3.
- levels: no run of the partition had judged its GDS; record: no row yet.
- IR: 0.90% in func mode and, in the shift-mode run, 0.35% (29.6 mW).

The project's own checks on the R17 netlists: flat timing (func SS setup
-23.2 ps, FF hold -10.5 ps; mbist SS setup -72.4 ps; shift SS hold
-116.3 ps and FF hold -94.1 ps at the d2d and AXI inputs, whose flat budget
counts from a mean that includes the partitions' registers), boundary skew
at FF 88.4 ps top to partition and 103.7 ps between partitions (func) and
75.1 ps (shift), SLVT 11.41% and 8.53%, hold buffers 5.03% and 4.43%, and
the scan shift simulation of all 40 chains (4,878 shift cycles) passing in
both simulators. Not run: the partition's remaining sign-off checks, both
levels' partition shift-mode IR run, and the IR budget.
