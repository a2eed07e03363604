R12: bench, goals, coverage and mutants at the top
==================================================

``signoff run signoff/mcp_top.toml --only lock,design,bench,goals,coverage,mutants``
on commit f65e091, 4 cores.

======================  ==========================================
check                   result
======================  ==========================================
bench                   16 of 16 items, 94 s
goals                   lines_per_kcycle 998, issue latency 10
coverage                lines and branches passed
mutants, all            24 of 30 (80%, at least 85%)
mutants, control        13 of 20 (65%, at least 70%)
======================  ==========================================

The run before it, with the bench of commit fa760e7, stopped at coverage:
the workload run failed itself at 993 lines per kcycle in the coverage
build, which copied the sign-off goal. Since commit f65e091 the figure is
judged only by the goals check.

Survivors, with the reason each is still open::

    0   mcp_pc_check.sv:348    '!present' stuck at 1 in act_hint_next
    1   mcp_pc_window.sv:419   aged[16] stuck at 0 in read_aged
    8   mcp_mbist.sv:146       bist_re after the last macro stuck at 0
    11  mcp_pc_pick.sv:144     constant bit in skip_sleep
    12  mcp_id_park.sv:113     park pick match stuck at 1
    19  mcp_pc_startup.sv:63   init_busy stuck at 0
    94  mcp_pc_slots.sv:185    issue_hot inverted
    97, 107  mcp_pc_window.sv:418   read_oldest term stuck at 0
    100, 109 mcp_pc_window.sv:419   read_aged stuck at 1
    101 mcp_pc_slots.sv:282    waiting[62] inverted in stranded
    108 mcp_pc_slots.sv:156    '!free_hot' stuck at 0 in match

Mutants 1, 11, 97, 100, 107 and 109 act on the age rule and the pick's
hints and only move latency, which no bound of the specification catches in
the runs as they are; a run that times the oldest request against a tighter
bound at saturation is the next test. Mutant 12 cannot reorder, because
only the oldest parked request of an ID is ever ready; it needs a proof or a
case with two IDs parked together. Mutant 8 shows only with a memory fault,
which the bench cannot inject into the macro models. Mutants 19, 94, 101
and 108 are not explained yet. All stand in ``signoff/pending`` as
``mcp_top:mutants:*``.
