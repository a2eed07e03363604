R18: surviving mutants read against the specification
=====================================================

The four survivors of R15 that the bench could in principle reach were
applied by hand to a copy of their RTL file and run in the bench at the
default seed. Each copy changes every instance of its module, where the
sign-off command's mutant changes one, so a pass here also covers the
single-instance form. The sign-off command was not run on these copies;
its mutant check scored 24 of 30 at R15 and again at R17.

=====================================  ==============================  =====================================
Survivor                               Runs                            Result
=====================================  ==============================  =====================================
start-up, ``init_busy`` at line 63     proof of the module             equivalent
ACT hint, ``!present`` at line 348     workload, latency, order,       pass, 1001 lines per kcycle,
                                       starve                          longest age wait 302 cycles
idle sleep, ``SOURCE_IDLE`` bit 0 at   workload, latency, order,       pass, 1000 lines per kcycle,
line 144 of the pick                   starve                          longest age wait 304 cycles
park pick, ``pick == j`` at line 113   workload, order, backpressure,  pass, 1003 lines per kcycle
                                       errors, linkdrop, starve
unchanged RTL                          all twelve                      pass, 1003 lines per kcycle,
                                                                       longest age wait 304 cycles, 48.5 s
=====================================  ==============================  =====================================

Start-up
--------

The forced value is the one that ``init_busy`` holds when its own test is
false, which is 0 already. A proof of the module against a copy with that
branch written as 0 passes, so no test can tell the two apart. The other
readings of the same line are caught. Forcing the test itself stops
start-up, and every run fails in its bring-up (``latency``: "start-up
from cycle 93 did not send WBCLR and PREA on every pseudo-channel"). Ending the shadow
fill after its first entry, in pseudo-channel 1 of ``u_chan0`` alone and
with the RTL assertions left out, leaves stale open rows in the shadow, and
``linkdrop`` fails with "cycle 4131 pc 1 bank 63: RD to a closed bank".

Hints and idle precharge
------------------------

The ACT hint and the sleep of an idle-precharge candidate only decide what
the pick offers. The check still holds every command to the timing set,
so both mutants issue the same kinds of command in a slightly different
order and a few cycles later. The specification fixes no cycle for these
commands. Its only figure is the throughput of at least 995 lines per
kcycle, and the random stream alone moves that figure by far more than the
2 or 3 lines per kcycle that these mutants cost (review B2). A bench check
on it would fail good RTL on other seeds, so the figure stays with the
sign-off command's goals check, and both mutants stay as a weakness of the
bench: a loss of pick efficiency below about 1% is not seen.

Park pick
---------

With the mutant, a parked read on offer no longer keeps the older ready
reads ahead of younger ones, so ready reads leave lowest slot first instead
of oldest first. Only the first parked request of an ID can be ready, so
only reads of different IDs change order. The interface leaves that order
free (Where requests meet: a request that parks may be passed by requests
of other IDs), and the specification gives no bound on the time a ready
request spends in a park slot. This stays a weakness: neither the order
among parked requests nor their fairness is specified, so the bench has
nothing to check.

Not run
-------

The sign-off command's mutant check, and a look at its mutated netlists.
The memory-test survivor needs a memory fault, and the window age flag of
entry 16 is not reached by any run (review B4). Both were left as they are.
