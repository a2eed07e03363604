R15: bench checks against the surviving mutants
================================================

``signoff run signoff/mcp_top.toml --only mutants`` on the bench of commit
a60a2d6 (2 jobs, 2562 s), after three checks were added to the order,
linkdrop and starve runs, and ``--only lock,design,bench,goals,coverage`` on
the same bench, which passed (16 of 16 bench items, 998 lines per kcycle,
issue latency 10).

=====================  ===============  ===============
mutants caught         R12              R15
=====================  ===============  ===============
all                    24 of 30 (80%)   24 of 30 (80%)
control                13 of 20 (65%)   18 of 20 (90%)
=====================  ===============  ===============

Each mutant is built into one instance of one module, so a check aimed at
one pseudo-channel misses most of them, and all three checks cover all
eight. The row-hit check caught mutants 100 and 109, the link-drop check 94
and 101, and the per-ID order check across the top read slots 108.

Still surviving, with what was found:

- 19 (``init_busy`` in start-up) reads as equivalent in the mutated
  netlist, where the forced value sits in the branch that is taken only when
  ``init_busy`` is already 0; the check's own proof did not show it.
- 1 and 107 act on age flags of window entries 16 and 45, which the bench
  never fills that deep, since the window retires one finished entry a
  cycle; 97 acts on entry 1 and adds about four cycles of latency only.
- 12 reorders parked reads of different IDs, an order that the interface
  leaves free; a test with eight IDs parked together did not catch it.
- 8 shows only with a memory fault, which the bench cannot inject.
- 0 and 11 move throughput only: 993 and 996 lines per kcycle on the
  workload against 998, which only the goals check sees.

The bench takes about 130 s a pass in the mutant build. The all-mutants
score stays open.
