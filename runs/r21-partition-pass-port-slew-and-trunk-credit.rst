R21: the partition signed off, the top's scan output slew, and the d2d trunk
===========================================================================

The partition's layout is R19's (flow commit 0c9e675, 8 threads). The top's
is R19's up to routing, with its ECO stage run again on commit 9e09d9b at 4
threads (the flow repeats exactly at any fixed thread count; R19's top ECO
stage gave the same timing at 8).

Partition sign-off
------------------

The whole sign-off run of ``mcp_channel`` on the tree of commit 5938469
(``--record``, 8 cores, 84 minutes) is **SIGNOFF PASS**: 27 checks passed,
with frozen, antenna, rebuilt, levels, goals, faults and record not
applicable to the level. Its recorded figures equal those of the R19 run in
``runs/signoff.csv``. The mutant check caught 26 of 30 (86.7%) and 18 of 20
(90%) in the control draw. The four survivors are those of R20: the status
synchroniser's reset value, the MBIST fail bit and the shadow register
file's check, which need a memory fault, and ``limit_rtp[7]``.

=========================  ======================  ==================
partition, sign-off        func, shift, mbist      figure
=========================  ======================  ==================
setup                      SS                      +18.6 to +19.0 ps
hold                       SS / TT / FF            +27.8 / +17.4 / +9.9 ps
IR, func                   VDD / VSS               0.584% / 0.319%
IR, shift                  VDD / VSS               0.191% / 0.110%
power, func / shift        TT                      78.6 / 42.1 mW
=========================  ======================  ==================

The shift-mode figures come from ``signoff/mcp_channel-shift.toml``
(``--only power,ir``, 18 minutes).

Scan output slew at the top
---------------------------

At R19 sign-off read two of the top's scan output buffers over the 320 ps
slew limit at SS (325.8 ps at ``scan_port_92357/Y``, 323.3 ps at
``scan_port_112359/Y``). Port buffers are held by dont-touch, so design
repair never reached their port nets, which run from the chain ends to the
west edge. The flow's own extraction read them higher still (344.0 and
338.6 ps). The ECO stage now gives every port buffer whose output slew at
the slow corner is over a level's limit the next drive strength of its own
threshold voltage; the top sets 280 ps, and six scan output buffers became
BUFx6f (288.1 to 344.0 ps before). The ECO stage's timing was unchanged
(-16.1 ps setup at SS, -2.4 ps hold and -6.2 ps shift hold at FF), with no
router violation. In the top's sign-off run the electrical check passes, 19
of 19.

The d2d receive window
----------------------

R17 tried three layouts against the top's d2d receive inputs (the receive
registers on a branch of their own in two forms, the delay ahead of the
clock mux alone, and SLVT hold buffers), and none met setup at SS and hold
at FF at once. The worst paths show why. An input delay counts from the
clock arrival at a reference register (the one nearest the mean arrival),
and the timer credits no clock reconvergence pessimism to such a path: its
report shows 0.0000 on every input-port path, while register-to-register
paths get 45 to 84 ps; the flow's timer gives an output-port path of the
same trunk (``d2d_tx_flit[5]``) 44 ps. At
``d2d_rx_flit[418]`` the reference register and the receiving register
share the clock through fifteen buffers to ``clkbuf_6_0_0``, whose late
arrival at SS is 546.5 ps and early 478.3 ps: 68.2 ps of the path's
-16.3 ps (flow extraction) is derate on one wire and one set of buffers
counted twice. In shift mode at FF, ``d2d_rx_flit[384]`` shares the trunk to
``clkbuf_3_0_0`` with its reference, 34.6 ps apart, against -8.0 ps.

``scripts/port_crpr.tcl`` (``make own-port-crpr``) takes each port's worst
setup and hold path from the timer's expanded report, finds the last clock
pin that the launch and capture clock paths share, and adds the difference
of its two arrivals to the slack, where the timer has not credited any
itself. On the R21 top (the flow's extraction) it reads:

=====  ======  ===================================  ===================================
mode   corner  setup, as timed / credited           hold, as timed / credited
=====  ======  ===================================  ===================================
func   SS      -16.3 ps (99 ports) / +8.1 ps        +20.5 ps / +31.7 ps
func   FF      +110.9 ps / +110.9 ps                -2.1 ps (3 ports) / +12.8 ps
shift  SS      +193.8 ps / +193.8 ps                +13.7 ps / +32.9 ps
shift  FF      +485.7 ps / +485.7 ps                -6.3 ps (15 ports) / +13.2 ps
mbist  SS      -16.3 ps (99 ports) / +8.1 ps        +20.5 ps / +31.7 ps
mbist  FF      +110.9 ps / +110.9 ps                -2.1 ps (3 ports) / +12.8 ps
=====  ======  ===================================  ===================================

With the d2d input budget raised from 553 to 653 ps in a copy of the func
SDC, the check fails (setup -68.5 ps credited, 514 ports), as it should.
The top's slack row in ``signoff/pending`` is now a 'tool:' row, with this
check standing in.

Shift-mode IR at the top
------------------------

The top's shift-mode run (``signoff/mcp_top-shift.toml``) read 1.25% on VDD
and 1.61% on VSS, the same as in func mode, with the worst point at
``u_chan0``'s supply terminals: a hardened block counts with its own run's
power, which was the partition's functional 78.6 mW. The top's own cells
read at most 6.5 mV (0.93%) in func mode. The configuration now gives each
partition its shift-mode run's 42.13 mW.

Flat timing
-----------

The own flat check on R21 first read func SS setup -14.3 ps (70 ends) and
hold -114.9 ps (52 ends), FF hold -83.1 ps; shift SS hold -138.3 ps and FF
-92.7 ps (1,211 ends); mbist SS setup -45.2 ps. The worst hold path runs
from ``ring_in_data[2]`` to the top's ring station, whose clock arrives at
668.4 ps at SS, while the port's budget counts from 411.2 ps: flat, the
mean clock arrival takes in the partitions' ring registers too, which the
top's own budget does not. The flat check now removes the port delays (and
fails if a port path is still timed against a clock) and judges the paths
between registers and macros alone; the ports stay with sign-off and the
port check. Run again on R21:

=====  ==========================  ===========================  ============================
mode   SS setup                    SS / FF hold                 FF boundary skew
=====  ==========================  ===========================  ============================
func   +24.0 ps                    +2.9 / +0.2 ps               82.7 ps top to partition,
                                                                84.4 ps between partitions
shift  -10.4 ps (1 end)            +2.9 / +0.2 ps               101.3 ps top to partition
mbist  -45.2 ps (120 ends)         +2.9 / +0.2 ps               82.7 and 84.4 ps
=====  ==========================  ===========================  ============================

The shift miss runs from the top's ring reset synchroniser (phase 0) to
``u_chan1``'s ring station (phase 1), a quarter period later. The worst 20
mbist ends are the shadow register files' read address pins inside the
partitions. From ``u_chan3``'s ``in_read[11]`` to its shadow file's
``raddr_in[2]`` the flat arrival is 100 ps later in mbist mode than in func
mode, through another branch of gates (from ``_135703_`` on) that func
mode's constants block (-45.2 against +55.4 ps, with the same required
time), while the partition's own sign-off meets that path at +69.8 ps in
both modes. The case values at the partition's ``mbist_en``, ``test_mode``
and ``scan_en`` pins are the constants of each mode in the flat session; the
cause of the difference is not found.

Top sign-off
------------

``signoff run signoff/mcp_top.toml`` on commit 992f630, all checks but the
four timing audits (sdc, exceptions, clocks, constrained), 8 cores, 67
minutes, ``--record``::

    PASS  electrical   19 of 19 items passed, 1302 s
    OPEN  slack        58 of 63 items passed, 1307 s
    PASS  ir           2 of 2 items passed, 1373 s
    PASS  gatesim      24 of 24 items passed, 1757 s
    PASS  routing      6 of 6 items passed, 2932 s
    OPEN  mutants      1 of 2 items passed, 3839 s
    PASS  drc          3 of 3 items passed, 4031 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PARTIAL mcp_top (not signed off): 23 passed; open: mutants, slack;
      not applicable: frozen, antenna, rebuilt, faults, record;
      not run: clocks, sdc, constrained, exceptions

Slack misses are those of R19 at the d2d receive inputs (func and mbist
setup -14.3 ps at SS, 66 ends; hold -3.5 ps at FF, 3 ends; shift hold
-8.0 ps at FF, 196 ends). Mutants: 24 of 30 (80%), control 18 of 20. IR in
func mode 1.252% on VDD and 1.614% on VSS; in shift mode, with each
partition at its shift-mode power, 0.671% and 0.865%. Levels passes now
that the partition's run is SIGNOFF PASS.

The IR budget check (``make own-ir-budget``) had refused every report,
since it matched a level's full-precision figure against its rails' rounded
text to 1e-6; it now allows half a unit of the last printed digit, and
still fails on a figure 0.001 off. It reads, at 1.25 times the summed drop
of both levels, 2.295% (VDD) and 2.417% (VSS) in func mode and 1.078% and
1.218% in shift mode, against 3%: met.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of commit 323116d, with an empty HOME and its
own build folder, passed in 35 minutes at 8 threads: the function checks
of both levels, synthesis, both levels through routing and ECO, the layout
and chain checks, early sign-off of both levels, no router violation, and
the top's flow slack against its open row. Both levels' ECO-stage DEFs
came out byte for byte equal to the R21 layout that sign-off read, the
top's made at 8 threads against R21's 4.
