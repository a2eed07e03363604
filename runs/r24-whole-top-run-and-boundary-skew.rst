R24: the top's whole sign-off run, scan arcs in the flat check, and what limits boundary skew
============================================================================================

The top's whole sign-off run
----------------------------

``signoff run signoff/mcp_top.toml -j 9 --record`` on commit be10e56, on
the R23 layout (the top's ECO stage of commit d14677a on R22's routed top,
the partition of R22), with every check, the four timing audits among
them, from 14:49 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  crossings    7 of 7 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  bench        16 of 16 items passed, 846 s
    PASS  equiv        6 of 6 items passed, 1003 s
    PASS  rtl          6 of 6 items passed, 1174 s
    PASS  macros       15 of 15 items passed, 1255 s
    PASS  power        4 of 4 items passed, 1268 s
    PASS  electrical   19 of 19 items passed, 1445 s
    PASS  parasitics   3 of 3 items passed, 1447 s
    PASS  corners      14 of 14 items passed, 1452 s
    PASS  slack        63 of 63 items passed, 1453 s
    PASS  gatesim      24 of 24 items passed, 1557 s
    PASS  lvs          7 of 7 items passed, 1607 s
    PASS  ir           2 of 2 items passed, 1727 s
    PASS  routing      6 of 6 items passed, 3633 s
    OPEN  mutants      1 of 2 items passed, 4639 s
    PASS  drc          3 of 3 items passed, 4850 s

Every check but the four timing audits had ended by 16:10 UTC, and only
the mutant score was open, as at R23 (24 of 30, the same six survivors;
the command tried no survivor for differences that no output uses, since
the design is too large). Slack, IR and every figure equal R23's. The run's
own process was killed by the kernel's out-of-memory killer at about 16:30
UTC, while two sign-off runs of the mbist trial ran beside it (below). Its
four audit sessions ran on without it until about 20:30, but no check
judged them and no verdict was written. The top therefore still has no
whole-run verdict; its audits stand from R23's run of their own on the
same layout and constraints. A whole run of the top needs the machine to
itself.

Flat timing with the scan flops' conditional arcs
-------------------------------------------------

The flat check's one shift-mode miss (-10.4 ps at SS since R21) ended at
the D pin of ``u_chan1/u_ring.u_station.out_data[6]``, a scan flop on phase
1, from the top's ring reset synchroniser on phase 0. While scan_en is high
a scan flop takes SI, and its Liberty says so: D has its setup and hold
arcs under ``!SE`` and SI under ``SE``, and each pin has a default arc as
well that holds whatever SE is. The timer uses the default arcs unless
told otherwise, so it timed D in shift mode and SI in the others.

The flat check now turns the default arcs off
(``sta_cond_default_arcs_enabled``), so each mode times the input that its
scan_en selects. Both runs are on the R23 layout (top of commit d14677a,
partition of R22)::

                              R23                     R24
    func   setup SS / hold FF +24.0 / +2.9 ps         +24.0 / +4.8 ps
    shift  setup SS / hold FF -10.4 (1 end) / +2.9    +193.8 / +2.9 ps
    mbist  setup SS / hold FF -45.2 (120 ends) / +2.9 -45.2 (120 ends) / +4.8 ps

In func and mbist the worst hold ends had been SI pins of the AXI port's
registers (+2.85 ps at ``u_w_in.g_entry[1].entry_data[450]``), which scan_en
deselects there; the worst is now a write-ingress macro's data input. In
shift mode the paths between the levels all end at D pins, so the check
finds no boundary register pair in that mode. Sign-off at each level keeps
the default arcs, so it still times both inputs in every mode. The mbist
miss is unchanged and stays open (runs/r22 gives its cause).

Boundary skew
-------------

The check takes every end reached through a partition pin with its worst
hold path at FF, where the two registers are on one clock and on different
levels, and reads the path's clock skew, derates and reconvergence credit
included. A scratch copy of the check listed every such pair, once as the
check times them and once with the derates removed (func mode, FF, R23
layout)::

    clock      boundary               pairs   worst, derated   worst, nominal   median, nominal
    core_clk   top-partition           7412   82.9 ps          45.3 ps          19.4 ps
    core_clk   partition-partition     8184   84.5 ps          48.1 ps          13.4 ps
    ring_clk   top-partition            306   82.1 ps          99.1 ps          97.0 ps
    ring_clk   partition-partition      324   31.8 ps          16.2 ps          13.3 ps

(38 further pairs end at clock gate enables: 29.5 and 51.2 ps derated.)
The worst core_clk pair, ``g_side[0].u_chain_end.chain_wdata[249]`` to
``u_chan1/u_pass_down.dn_wdata[249]``, shares only the clock port. Its
launch clock reaches the top register at 340.0 ps, and its capture clock
reaches the partition register at 414.9 ps, of which 74 ps lie behind the
pass registers' clock gate, on a tree of three levels of its own. No
reconvergence credit applies. Three causes add up:

- The 5% derates, early and late, on about 350 ps of clock path that the
  two registers do not share, give about 35 ps on their own. A pair within
  15 ps needs that unshared path under about 100 ps, or the partition's
  tree sharing most of its length with the top register's, which the
  hierarchy does not allow.
- The partition pins are not equal. Timed alone at FF, the top's clock
  reaches them at 194.4 (u_chan3), 202.8, 210.7 and 212.5 ps (u_chan1),
  while the top's registers on partition paths lie between 340.6 and
  345.1 ps (5th to 95th percentile). The clock tree stage balances each
  partition pin on placement parasitics; the routed wires then differ.
- Inside a partition, the registers on port paths lie between 142.8 and
  158.6 ps behind the clock pin at FF (5th to 95th percentile, partition
  alone), the latest behind the pass registers' clock gate.

The ring clock's top-to-partition pairs are about 97 ps apart even without
derates, since the top's clock tree stage balances the partitions' core
clock pins and not their ring clock pins. The ring clock's period is 10 ns. No layout change was made for skew in this
run; the row stays open with these figures.

mbist in the routed stages, again
---------------------------------

The flat mbist miss needs the partition's routed stages to time mbist mode,
which they have never done (runs/r22). Trials in a worktree added mbist
scenes beside func and shift in the ECO stage's mode set-up (``time_modes``
and ``read_mode_constraints`` in the flow's common file), ran the
partition's ECO stage on R22's routed partition, wrote its views and built
the top on them from floorplan to ECO. Figures are the flow's own after
detailed routing and extraction (setup at SS, hold at FF, ps)::

    trial                        partition               top
                                 mbist setup   hold      setup   hold   shift hold   hold buffers   window ends left
    R22 / R23 as committed       not timed     +10.7     +3.4    +2.9   +2.8         4.46%          47
    mbist at SS and FF           +4.5          +10.9     -5.4    +3.0   -6.0         5.02%          468
    mbist at SS only             +14.3         +10.9     +1.7    +3.2   +3.2         6.32%          4

The partition meets mbist in both, with about 1,900 hold buffers from the
stage, as without mbist (1,873), and no router violation. Its func setup
rises from +4.5 to +15.9 ps with mbist at SS only. The trial with mbist
at SS only ran at 6 and at 8 threads and gave the same figures at both. The top is
another draw each time: its clock stage and routing follow the views, and
the d2d receive windows (runs/r23) move with them. With mbist at both
corners, 508 of the 513 window ends were short of a margin before the
mend and 468 after it, against 228 and 47 at R23, and the worst setup and
shift-mode hold ends are window ends (``u_flit_unpack.rx_data[459]``, -5.4
ps). The receive registers' clock arrives at the mean of the top's
registers in both (342.5 ps at R23, 341.0 ps in that trial, at FF), so the
windows are narrowed by the derates on a trunk that the timer does not
credit, not by skew between the receive registers and the rest. With mbist
at SS only the top closes, with 3,000 more hold buffers from its clock
stage (8,992 against 5,946), for a reason not traced.

Sign-off on the trial's layouts
-------------------------------

The trial with mbist at SS only was committed (ba8ec61) and both levels were signed off
from a worktree of that commit, rebuilt at 8 threads:

- The top's run without its timing audits and RTL-only checks passed 18
  checks, among them slack 63 of 63 (setup +2.4 ps at SS in func and
  mbist, +282.2 ps in shift; hold +7.3 ps at SS, +6.1 ps at TT and +1.6 ps
  at FF), electrical, LVS, gate-level simulation and routing. Its power and
  IR checks passed as well, but on 60.5 mW where R23 read 374 mW: no
  partition report lay in that build folder, so the partitions counted
  only what their Liberty states, and that IR figure does not stand. Its
  DRC, run again on its own after the first run was stopped, passed.
- The partition's first whole run had passed 22 checks, slack 54 of 54,
  DRC, IR and gate-level simulation among them, when a make call in the
  same worktree, for the top's picture, found the checkout newer than the
  build and rebuilt the partition from synthesis under it. Synthesis,
  floorplan and routed DEF came out byte for byte equal to R22's, and a
  fast view written again from the new ECO database equals the one that
  the top was built on, but the run was stopped and started again. The
  second run passed 23 checks, every one but the four timing audits
  (slack 54 of 54 with setup +18.0 ps at SS in func and mbist and +16.9
  ps in shift, hold +9.9 ps at FF; IR 0.58% and 0.32%; DRC, gate-level
  simulation, and mutants 2 of 2) and then its four timing audits: SIGNOFF
  PASS, 27 checks, on a layout that is not committed.
- The own checks on these layouts: flat func setup +13.7 ps at SS and
  hold +6.1 ps at FF, shift meets, mbist setup -0.5 ps at SS (2 ends, at
  ``g_side[0].u_chain_end.g_b_entry[1].entry_data[10]``, a B line from
  u_chan1 whose clock there arrives 97 ps after the top's), boundary skew
  89.0 and 84.3 ps. SLVT 11.47% and 12.94% of cells, hold buffers 4.52%
  and 6.35% of cell area. The top's port check fails by 2.0 ps at SS on
  ``d2d_tx_flit[253]`` on the flow's extraction: its output buffer stands
  168 um from its pin, and sign-off, on its own extraction, reads +47.1 ps
  there.

The top got no complete run on these layouts in this session, and its
timing audits (over four hours) were not run on them, so the change
was reverted (94d171f) and the committed layouts stay R22's and R23's. To
take it up again: revert 94d171f, rebuild both levels at 8 threads (the
partition from its ECO stage, about 16 minutes, the top from floorplan,
about 25), run the partition's whole run first, since the top's power
check reads the partition's report, then the top's whole run with its
audits and both shift-mode IR runs, and move the top's output buffer
for ``d2d_tx_flit[253]`` to its pin.
