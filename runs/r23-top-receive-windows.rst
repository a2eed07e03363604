R23: the top's d2d receive windows closed in the ECO stage
==========================================================

Each d2d_rx input is held between two checks. Its setup at SS counts from
the reference register's late clock arrival to the receiving register's
early one, and its hold at FF the other way round, and the timer credits
no reconvergence pessimism for the clock trunk that the two registers share
(the 'tool:' row of R21 and R22). What is left between the two is a window,
and the hold buffers on the path sit inside it. A buffer's delay at SS is
2.0 times its delay at FF in RVT and 1.7 times in SLVT (BUFx2, at 1 fF and
the paths' slews, from the kit's Liberty), so every picosecond of hold at
FF cost two of setup at SS. R22's ports were all RVT-buffered, and 44 of the
513 were short of a window by up to 6.3 ps at that ratio. At SS alone, setup
and shift-mode hold leave at least 24.6 ps on every port, so the windows at
SS were never the limit.

Fix
---

The top's ECO stage now treats the d2d_rx inputs as windows (the setting
``window_ports``). Before setup repair, every buffer between such a port and
its register becomes SLVT of the same size, port buffers included (1,689 of
the 2,536 buffers behind the 513 inputs; the others already were). Hold
repair then pads with SLVT buffers only, to a margin of 3 ps. It leaves
some ends short, since it adds whole buffers and judges setup on wires not
yet routed, so a mend follows. In each round every window end under its
margins (setup 10 ps, hold 3 ps) gets one more buffer, a resize of one of
its buffers between BUFx2 and BUFx4, or one buffer fewer, whichever the
other check has room for. Other ends still under the hold margin get one
buffer each where setup has room. The mend's buffers are named
``hold_mend_<N>`` and count as hold buffers in the flow's report and in
the cell-share check.

Trials
------

Each trial ran the top's ECO stage on R22's routed top (``4_route``) at 8
threads, six to eight minutes each. Figures are the flow's own, after
detailed routing and extraction (setup at SS, hold at FF)::

    trial                                            setup    TNS       hold     shift hold
    R22 (as landed)                                  -16.1    -453.6    -2.4     -6.2
    SLVT swap, SLVT hold repair at 3 ps              -2.6     -9.0      -3.9     -7.8 (-7.2 at SS)
    + mend of window ends at 5 ps                    -2.6     -6.2      -0.3     -0.3
    mend aims at 10 ps of setup                      -1.3     -2.0      -0.3     -0.3
    + one buffer fewer where hold has room           +1.1     0         -0.3     -0.3
    + other ends mended, port-side buffer kept       +3.4     0         +2.9     +2.8   (kept)

The first trial showed that hold repair alone had left ends short in
shift mode at both corners, and the mend at 5 ps lost 5 ps of setup to
routing on the window ends that it had left near 5 ps; hence the 10 ps aim.
The fourth left one end at -0.3 ps, the scan input of an AXI read-data
output register, which hold repair had moved while making room; the mend of
other ends covers it. In the fourth, three of the buffers that the mend chose to take out stood
on the port net, which the repair commands leave alone, so the kept trial
takes out only buffers behind the first. The
router left no violation in any trial, and the kept one adds 1,323 cells
(hold buffers 4.48% of cell area, against 3.77%, and SLVT 14.44% of cells,
against 11.00%).

Port slack of the kept trial on the flow's parasitics, one session a mode
and corner as sign-off times them, d2d_rx inputs only::

                            R22       R23
    func setup, SS          -16.3     +3.9
    func hold, FF           -2.1      +7.0
    shift hold, FF          -6.3      +4.1
    shift hold, SS          +13.8     +11.3

The partition's ECO stage on the same commit (d14677a) gave a DEF byte for
byte equal to R22's, since the partition sets no window ports.

Top sign-off
------------

``signoff run signoff/mcp_top.toml`` on commit d14677a, every check but the
four timing audits, ``--record``, 6 cores, 75 minutes, on the partition's
R22 layout and sign-off report (that layout is unchanged)::

    PASS  slack        63 of 63 items passed, 1785 s
    PASS  electrical   19 of 19 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 1944 s
    PASS  gatesim      24 of 24 items passed, 2130 s
    PASS  routing      6 of 6 items passed, 2855 s
    OPEN  mutants      1 of 2 items passed, 3987 s
    PASS  drc          3 of 3 items passed, 4422 s
    SIGNOFF PARTIAL mcp_top (not signed off): 23 passed; open: mutants;
      not applicable: lock, frozen, antenna, rebuilt, faults, record;
      not run: clocks, sdc, constrained, exceptions

Slack passes in every mode and corner for the first time at the top, with
the timer still crediting no reconvergence pessimism on the d2d inputs::

                 setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
    func, mbist  +5.2       +76.6      +115.0     +6.1      +5.3      +2.3
    shift        +199.3     +384.3     +485.3     +6.1      +3.0      +1.7

The worst setup is d2d_rx_flit[414] and the worst shift-mode hold
d2d_rx_flit[128] and [34]. At R22 the same run read setup -14.3 ps (66
ends), hold -3.5 ps and shift hold -8.0 ps (196 ends). IR is unchanged at
1.252% on VDD and 1.614% on VSS, and power went from 372.7 to 373.5 mW.
Mutants are 24 of 30 with R22's six survivors. The lock check found no
lock beside the separate working copy that the run used, and a run of
``--only lock`` there with the lock in reach passed. ``runs/signoff.csv``
takes the new figures of the top.

The 'tool:' row on the d2d inputs is closed: the missing credit is still
there, but the design now meets without it. The own port check still
reports both ways.

Own checks
----------

On the same layout (``make own-checks`` pieces, 3 threads):

- ports as sign-off times them: setup +3.9 ps at SS, hold +6.4 ps (func)
  and +3.5 ps (shift) at FF; with the shared trunk credited +8.6, +12.2 and
  +13.9 ps;
- flat: func setup +24.0 ps at SS and hold +2.9 ps at FF, shift setup
  -10.4 ps (1 end) and mbist -45.2 ps, as at R22; boundary skew 82.9 ps top
  to partition and 84.5 ps between partitions (func), 101.3 ps (shift);
- cell shares of the top: 84,464 cells, SLVT 14.44%, hold buffers 7,523
  (4.48% of cell area); the partition's are R22's;
- scan shift: 40 of 40 chains in both simulators;
- IR budget (the top's shift-mode run read 0.671% and 0.865% again, at
  197.97 mW): func 2.295% and 2.417%, shift 1.078% and 1.218%, PASS.

Timing audits
-------------

The R22 audit run, started again at the start of this session on the
R22 layout with 3 cores, audited func mode alone for an hour while the
shift and mbist audits waited, so it was stopped. The audits then ran on
the new layout (commit d14677a) with 9 cores (``--only
clocks,sdc,constrained,exceptions``, patience 8), all three modes at once
from 07:41 UTC, and all four passed after 4 hours 17 minutes::

    PASS  exceptions   3 of 3 items passed, 15421 s
    PASS  clocks       21 of 21 items passed, 15422 s
    PASS  constrained  26 of 26 items passed, 15423 s
    PASS  sdc          30 of 30 items passed, 15426 s

The func and mbist audits ended about 11:30 UTC and shift's about 12:00.
The 'tool:' row ``top_timing_audits`` is closed. The audits and the other
checks were two runs on one layout and commit, not one whole run, so the
top has still no whole-run verdict, and its mutant score stays open.

MBIST_STATUS after a ring reset alone
-------------------------------------

The interface now states what R20 left open: MBIST_STATUS shows the
core-domain controller, which a ring reset alone does not touch, so it
reads the controller's state again within 20 ring cycles after a ring
reset ends. That is what the RTL does, and no RTL changed. The mbist run
now resets the ring after the passing MBIST run and reads all five
stations again (0003 at each). All twelve bench runs pass. On a copy of the
RTL with the status synchroniser's ``want`` reset to 0 in every partition
(the survivor of the partition's control draw), the mbist run fails at
stations 1 to 4 with 0000, while ring_reset and settings still pass.
The partition's function checks on commit 60903e5 (``signoff run
signoff/mcp_channel.toml --only design,bench,coverage,mutants``, 3 cores,
19 minutes) pass: bench 16 of 16, lines 99.1% and branches 98.5%,
mutants 27 of 30 (90%, R22: 26 of 30) and the control draw 18 of 20 with
two more proved equivalent. The status synchroniser is no longer among the
survivors; the control draw's two are the slot tracker's release link and
the fixed sleep of the aged bank (runs/r20).

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 4b5da36, with an empty HOME, passed
in 29.6 minutes at 8 threads. Both levels' ECO-stage DEFs are byte for byte
equal to the ones signed off here, and the slack check reads +4.5 ps at
the partition and +3.4 ps at the top with no open item. The bench change
of commit 60903e5 came after it and was run by ``make bench`` and the
partition's function checks above.

Not run
-------

The partition was not signed off again, since its layout is byte for
byte R22's. The top's whole run with its audits in one run has not been
made (about five hours at 9 cores). The flow's mbist timing in the ECO stage (R22's trial), the boundary
skew and the flat shift and mbist misses are untouched.
