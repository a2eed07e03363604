R22: both levels rebuilt, the top's timing audits, and the flat mbist miss explained
===================================================================================

The build machine was replaced, so every result was built again from the
committed files of commit f4fe0f9 at 8 threads: synthesis, both levels
through routing, ECO and GDS, and the partition's timing views. The layout
equals R21's. Both levels' flow reports give R21's figures to the
picosecond, the cell shares are the same to the cell (partition 126,394
cells, 11.42% SLVT, 4.51% hold buffers; top 83,141 cells, 11.00% and
3.77%) and the chains have R21's lengths (2,418 and 2,431). Partition and
top took 14 and 16 minutes to their GDS.

Partition sign-off
------------------

The whole sign-off run of ``mcp_channel`` on commit f4fe0f9 (``--record``,
6 cores, 146 minutes beside the top's audits) is again **SIGNOFF PASS**, 27
checks passed, with every figure equal to R21's (``runs/signoff.csv`` is
unchanged). Its timing audits took 69 minutes a mode at SS, one core each.
The shift-mode power and IR run read 42.13 mW, 0.191% on VDD and 0.110% on
VSS, as at R21.

Top sign-off
------------

The top was judged in two runs on commit f4fe0f9, since its four timing
audits (sdc, constrained, exceptions, clocks) need far longer than the rest.
The run of every other check (``--record``, 6 cores, 95 minutes, started
once the partition's run had passed, so that levels and IR could read it)::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        58 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PARTIAL mcp_top (not signed off): 23 passed; open: mutants, slack;
      not applicable: frozen, antenna, rebuilt, faults, record;
      not run: clocks, sdc, constrained, exceptions

Every figure equals R21's, and ``runs/signoff.csv`` is unchanged: setup
-14.3 ps at SS in func and mbist (66 ends), hold -3.5 ps at FF (3 ends) and
-8.0 ps in shift mode (196 ends), all at the d2d receive inputs; IR 1.252%
on VDD and 1.614% on VSS; mutants 24 of 30 with the same six survivors. The
'tool:' row on the d2d inputs was tried again with the command's version
1.6d: the reports still show 0.0000 reconvergence pessimism on every
input-port path. The own port check reads what it read at R21 (setup
+8.1 ps credited at SS, hold +12.8 ps and +13.2 ps at FF), and so do the
flat check, the cell shares, the scan shift simulation (40 of 40 chains in
both simulators) and the IR budget (2.295% and 2.417% in func mode, 1.078%
and 1.218% in shift mode, against 3%). The top's shift-mode run read
0.671% and 0.865%.

The audits ran as a run of their own (``--only
clocks,sdc,constrained,exceptions``, 9 cores) from 00:47. Only the slow
corner's sessions audit, one core a mode, and each goes over every one of
the top's 2,378 ports twice. The first pass took about two hours a mode. The run stopped every audit
session at its time-out, 240 minutes (patience 4), with the second pass at
1,678 ports in func and mbist mode and 1,580 in shift mode, at 9 to 14
ports a minute through the d2d receive inputs while the other runs of this
record shared the machine::

    ERROR exceptions   0 of 1 items passed, 14930 s
            error run: openroad had not finished after 240 minutes
            (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    SIGNOFF FAIL mcp_top (not signed off): 0 passed; failed: clocks, sdc,
      constrained, exceptions

The message names a patience of 3, while the configuration sets 4. None
of the four checks was judged at the top. At the pace seen, an audit needs
about five hours a mode, more than the time-out allows and about all that a
session leaves beside the rebuild. The top's configuration now sets a
patience of 8. The early run (``make early``), which
judges sdc, constrained and exceptions on the placed top with ideal clocks,
passes at both levels (404 s at the top).

The partition's audits, on its 4,046 ports, took 69 minutes a mode.

The mbist miss in flat timing
-----------------------------

The own flat check has read mbist setup -45.2 ps at SS since R19, at the
shadow register files' read address pins, while the partition's sign-off
meets mbist at +19.0 ps. The cause is the timer, not the hierarchy. The
partition alone, timed with its own mbist constraints by the flow's timer,
misses the path from ``u_window.in_read[11]`` to ``u_shadow0``'s
``raddr_in[2]`` by the same 45.2 ps. That timer counts the inputs of a gate
that carry one signal as switching together, and the AND gates of the
window's decode come out 13 to 22 ps slower each:

==================  =====================  ======================  ============
gate on the path    flow's timer, default  flow's timer, inputs    OpenSTA
                                           one by one
==================  =====================  ======================  ============
``_147134_`` AND4   65.3 ps                52.0 ps                 51.9 ps
``_147135_`` AND5   83.0 ps                61.0 ps                 61.0 ps
``_157485_`` AND3   54.0 ps                38.7 ps                 38.7 ps
path slack          -45.2 ps               +67.7 ps                +67.9 ps
==================  =====================  ======================  ============

The sign-off command's timing sessions use OpenSTA, which has no such
model. A scratch copy of the flat check with the model turned off read
mbist at SS +24.0 ps, as in func mode, and shift unchanged at -10.3 ps. The
committed check keeps the model, so the row stays open with this cause
(``tools/logs/joint-inputs-mbist.txt`` has the excerpts).

The flow's routed stages time func and shift only, so no stage ever
repaired an mbist path. A trial ECO stage of the partition that timed mbist
at both corners as well (two loops in the flow's mode set-up) met mbist at
+4.5 ps at SS with 28 more cells and no router violation. Built on that
partition's views, the top came out as another draw of its d2d receive
window, worse than R21's:

==============================  ======================  ======================
top, ECO stage, flow's timer    R21 / R22               trial
==============================  ======================  ======================
setup at SS, func and mbist     -16.1 ps (-0.45 ns)     -28.7 ps (-4.74 ns)
hold at FF                      -2.4 ps                 +1.2 ps
shift-mode hold at FF           -6.2 ps                 -1.0 ps
==============================  ======================  ======================

All of the trial's setup misses are at ``u_flit_unpack.rx_data``. It was
not kept: a new partition means its whole sign-off run and the top's again,
which did not fit this session beside the top's audits. It is the next
layout change, together with the top's d2d window.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of commit 6944b98, with an empty HOME and its
own build folder, passed in 39 minutes at 8 threads, beside the end of the
top's audit run. Its ECO-stage DEFs of both levels are byte for byte equal
to R22's.
