Runs
====

One row per run that decided something. WNS and TNS are setup at SS, hold
is the worst hold slack at FF where it was timed, and area is utilization of
the level's core (for the top, of the top region). Records are in the files
named by the first column.

======  ===========  ===============  ==========  ==========  ==========  ===========  =========  ======
run     level        stage reached    WNS         TNS         hold FF     overflow     router     area
======  ===========  ===============  ==========  ==========  ==========  ===========  =========  ======
r01     mcp_top      placement        -588.7 ps   not read    not timed   not read     -          64.5%
r01     mcp_top      placement        +34.4 ps    0           not timed   0            -          64.5%
r02     mcp_channel  placement        -443 ps     not read    not timed   not read     -          63%
r02     mcp_channel  placement        +27.6 ps    0           not timed   0            -          65.4%
r03     mcp_channel  placement        +44.3 ps    0           not timed   0            -          65.1%
r04     mcp_channel  detailed route   -143.5 ps   -9.12 ns    not timed   0            0          67.5%
r05     mcp_top      detailed route   -29.0 ps    -2.49 ns    not timed   0            0          70.6%
r06     mcp_channel  global route     +26 ps      0           not timed   0 (was 13)   -          65%
r07     mcp_channel  global route     -115.6 ps   not read    met         0            -          68%
r08     mcp_channel  ECO (5_eco)      -2.9 ps     -4.7 ps     +10.1 ps    0            0          69.2%
r09     mcp_top      detailed route   -62.1 ps    -1.07 ns    0.0 ps      0            1,088      69.7%
r10     mcp_channel  whole sign-off   -9.4 ps     -43.1 ps    -15.2 ps    -            0          69.2%
r11     mcp_channel  ECO (5_eco)      -3.1 ps     -4.9 ps     not read    0            0          69.2%
r11     mcp_top      placement        +58.9 ps    0           not timed   not read     -          65.6%
r12     mcp_top      bench, mutants   -           -           -           -            -          -
r13     mcp_channel  trial, 2 modes   -10.6 ps    not read    -12.0 ps    -            -          69.2%
r13     mcp_channel  detailed route   -227.9 ps   -59.0 ns    +8.2 ps     not read     not read   69.4%
r13     mcp_top      clock tree       -7.4 ps     -291.6 ps   -4.1 ps     -            -          68.4%
r14     mcp_channel  ECO (5_eco)      +17.0 ps    0           +10.6 ps    0            0          69.8%
r14     mcp_channel  whole sign-off   met         0           met         -            0          69.8%
r14     mcp_top      detailed route   -           -           -           0            213        69.1%
r14     mcp_top      ECO (5_eco)      -5.0 ps     -116.5 ps   -7.4 ps     0            0          69.2%
r14     mcp_top      sign-off timing  -7.7 ps     not read    -7.3 ps     -            0          69.2%
r14     mcp_channel  ECO (CI, fix)    +11.0 ps    0           +10.2 ps    0            0          69.4%
r16     mcp_channel  detailed route   -           -           -           0            1,025      -
r16     mcp_channel  detailed route   -           -           -           0            44         -
r16     mcp_channel  ECO (5_eco)      -76.8 ps    -12.46 ns   +10.0 ps    0            0          69.7%
r16     mcp_channel  ECO (5_eco)      +14.8 ps    0           +10.6 ps    0            0          70.0%
r16     mcp_top      detailed route   -           -           -           0            60         -
r16     mcp_top      ECO (5_eco)      -44.7 ps    -16.27 ns   +0.1 ps     0            23         70.0%
r17     mcp_channel  ECO (5_eco)      -           -           -           0            53         -
r17     mcp_channel  ECO (5_eco)      +11.5 ps    0           +11.1 ps    0            0          69.6%
r17     mcp_channel  ECO (5_eco)      +11.7 ps    0           +11.9 ps    0            0          69.7%
r17     mcp_channel  global route     -           -           -           463          -          -
r17     mcp_channel  detailed route   -           -           -           0            1,165      -
r17     mcp_top      ECO (5_eco)      -39.7 ps    -6.79 ns    +0.1 ps     0            0          69.5%
r17     mcp_top      ECO (5_eco)      -71.2 ps    -22.78 ns   +0.3 ps     0            0          69.4%
r17     mcp_top      ECO (5_eco)      -52.2 ps    -5.25 ns    +0.2 ps     0            0          69.4%
r17     mcp_top      ECO (5_eco)      -28.4 ps    -0.89 ns    +0.3 ps     0            0          68.7%
r17     mcp_top      ECO (5_eco)      -15.4 ps    -1.78 ns    +2.4 ps     0            0          68.8%
r18     mcp_top      bench, mutants   -           -           -           -            -          -
r17     mcp_channel  whole sign-off   +12.9 ps    0           +11.4 ps    -            0          69.7%
r19     mcp_channel  placement        +38.5 ps    0           not timed   0            -          66.3%
r19     mcp_channel  ECO (5_eco)      +4.5 ps     0           +10.7 ps    0            0          69.5%
r19     mcp_channel  whole sign-off   +18.6 ps    0           +9.9 ps     -            0          69.5%
r19     mcp_top      ECO (5_eco)      -35.5 ps    -12.88 ns   +0.6 ps     0            -          69.2%
r19     mcp_top      ECO (5_eco)      -16.1 ps    -0.45 ns    -2.4 ps     0            0          68.4%
r20     mcp_channel  bench, mutants   -           -           -           -            -          -
r20     mcp_top      bench, mutants   -           -           -           -            -          -
r21     mcp_channel  whole sign-off   +18.6 ps    0           +9.9 ps     -            0          69.5%
r21     mcp_top      ECO (5_eco)      -16.1 ps    -0.45 ns    -2.4 ps     0            0          68.4%
r21     mcp_top      sign-off timing  -14.3 ps    -0.31 ns    -3.5 ps     -            0          68.4%
r22     mcp_channel  ECO, trial       +4.5 ps     0           +10.9 ps    0            0          69.5%
r22     mcp_top      ECO, trial       -28.7 ps    -4.74 ns    +1.2 ps     0            0          68.3%
r22     mcp_channel  whole sign-off   +18.6 ps    0           +9.9 ps     -            0          69.5%
r22     mcp_top      sign-off timing  -14.3 ps    -0.31 ns    -3.5 ps     -            0          68.4%
r23     mcp_top      ECO, trial       -2.6 ps     -9.0 ps     -7.8 ps     0            0          68.7%
r23     mcp_top      ECO, trial       -2.6 ps     -6.2 ps     -0.3 ps     0            0          68.7%
r23     mcp_top      ECO, trial       -1.3 ps     -2.0 ps     -0.3 ps     0            0          68.7%
r23     mcp_top      ECO, trial       +1.1 ps     0           -0.3 ps     0            0          68.7%
r23     mcp_top      ECO (5_eco)      +3.4 ps     0           +2.8 ps     0            0          68.7%
r23     mcp_top      sign-off timing  +5.2 ps     0           +1.7 ps     -            0          68.7%
r23     mcp_channel  bench, mutants   -           -           -           -            -          -
r24     mcp_channel  ECO, trial       +4.5 ps     0           +10.9 ps    0            0          69.5%
r24     mcp_top      ECO, trial       -5.4 ps     -29.0 ps    -6.0 ps     0            0          68.5%
r24     mcp_channel  ECO, trial       +14.3 ps    0           +10.9 ps    0            0          69.5%
r24     mcp_top      ECO, trial       +1.7 ps     0           +3.2 ps     0            0          69.9%
r24     mcp_channel  sign-off timing  +16.9 ps    0           +9.9 ps     -            0          69.5%
r24     mcp_top      sign-off timing  +2.4 ps     0           +1.6 ps     -            0          69.9%
r24     mcp_top      sign-off timing  +5.2 ps     0           +1.7 ps     -            0          68.7%
r25     mcp_channel  global route     -312.9 ps   -85.27 ns   +10.2 ps    0            -          66.9%
r25     mcp_channel  global route     +7.5 ps     0           +10.0 ps    0            -          68.9%
r25     mcp_channel  ECO (5_eco)      +13.6 ps    0           +10.1 ps    0            0          69.3%
r25     mcp_top      ECO (5_eco)      -1.0 ps     -1.8 ps     -2.1 ps     0            0          67.8%
r25     mcp_top      sign-off timing  -6.2 ps     -11.9 ps    -2.1 ps     -            -          67.8%
r25     mcp_top      ECO (5_eco)      +1.5 ps     0           -2.1 ps     0            0          67.8%
r25     mcp_top      sign-off timing  -0.3 ps     -0.3 ps     -2.1 ps     -            -          67.8%
r25     mcp_channel  whole sign-off   +14.6 ps    0           +9.5 ps     -            0          69.3%
r26     mcp_channel  ECO, trial       -65.2 ps    -8.80 ns    +11.0 ps    0            0          69.8%
r26     mcp_channel  ECO (5_eco)      +13.6 ps    0           +10.1 ps    0            0          69.3%
r26     mcp_top      ECO (5_eco)      +7.0 ps     0           +0.4 ps     0            0          68.5%
r26     mcp_top      sign-off timing  +6.4 ps     0           -2.5 ps     -            -          68.5%
r26     mcp_top      ECO (5_eco)      +7.1 ps     0           +4.0 ps     0            0          68.5%
r26     mcp_top      sign-off timing  +7.1 ps     0           +1.2 ps     -            -          68.5%
r26     mcp_channel  whole sign-off   +14.0 ps    0           +9.5 ps     -            0          69.3%
r26     mcp_top      sign-off run     +7.1 ps     0           +1.2 ps     -            0          68.5%
r27     mcp_top      ECO (5_eco)      +7.0 ps     0           +4.0 ps     0            0          68.5%
r27     mcp_top      sign-off timing  +6.4 ps     0           +1.2 ps     -            -          68.5%
r27     mcp_top      sign-off run     +6.4 ps     0           +1.2 ps     -            0          68.5%
r28     mcp_channel  detailed route   not read    not read    not read    not read     42         69.2%
r28     mcp_channel  ECO (5_eco)      -37.6 ps    -2.42 ns    +11.1 ps    not read     0          70.1%
r28     mcp_channel  global route     -43.6 ps    -156.4 ps   not timed   not read     -          69.8%
r28     mcp_channel  ECO (5_eco)      +16.1 ps    0           +10.2 ps    not read     0          69.4%
r28     mcp_channel  whole sign-off   +21.4 ps    0           +10.0 ps    -            0          69.4%
r28     mcp_top      ECO (5_eco)      -10.8 ps    -37.9 ps    +3.1 ps     not read     0          68.3%
r28     mcp_top      ECO (5_eco)      +0.8 ps     0           +3.1 ps     not read     0          68.3%
r28     mcp_top      sign-off run     -1.8 ps     -1.8 ps     +3.0 ps     -            0          68.3%
======  ===========  ===============  ==========  ==========  ==========  ===========  =========  ======

Rows r09 give the figures at global route after repair, since the detailed
route left violations and could not be extracted. Row r10's hold figure is
shift mode at FF; functional hold passed. Row r13's partition line is R11's
routed database timed in both modes before any repair; its hold figure is shift
mode at FF.

Row r14's third line is the top's first route, on partition views whose
abstract closed each edge up to the pins; it was not extracted. The hold
column of rows r14 is func mode; the partition's sign-off met every mode
and corner, and the top's shift-mode hold at SS is -30.8 ps.

Rows r16 are, in order, the partition with M5 at half the pitch, with wider
M5 straps, with the register files' own M6 straps, and the grid that was
kept (its first version's 112 via spacing violations aside), then the top
with M6 at half the pitch and the top that was kept. The first two did not
close their route and were not extracted.

Rows r17 are, in order, the partition with the younger-ACT rule before the
pin-edge blockages (46 of its 53 violations shorts, not extracted), with
them, and with the denser grid that was kept; the partition with its port
buffers beside their pins (global route overflow of 463, not routed in
detail) and with BUFx12f output port buffers (not extracted); then the top
with the receive registers on a branch of their own (two forms), with the
delay ahead of the mux alone, with SLVT hold buffers, and the top that was
kept. The top's rows before the last ran on R16's partition views at 6
threads, and the SLVT row on the views of the second partition row.
The last r17 row is the partition's whole sign-off run on commit 557d08f,
which failed only on the mutant score, a stale open row for its IR drop,
and the record.

Rows r19 are the partition with its port buffers drawn to 30 um of their
pins, at placement, after ECO and in its whole sign-off run; then the top
with its scan port buffers drawn in as well (3 threads, not kept, its
shift-mode hold at FF -12.8 ps) and the top that was kept.

Rows r21 are the partition's whole sign-off run on commit 5938469 (SIGNOFF
PASS), the top's ECO stage with its scan output buffers upsized, and the
top's sign-off run on commit 992f630 without its four timing audits, whose
setup and hold misses at SS and FF are all at the d2d receive inputs, where
the timer credits no reconvergence pessimism (runs/r21).

Rows r22 are the trial in which the ECO stage timed mbist mode beside func
and shift, at the partition and then at the top built on its views (not
kept), then the partition's whole sign-off run and the top's run without
its timing audits, both on the R21 layout rebuilt from commit f4fe0f9
(runs/r22).

Rows r23 are the top's ECO stage run again on R22's routed top, four
trials and the kept one, in which the d2d receive paths take SLVT buffers
and a mend, and then the top's sign-off run without its four timing audits
on commit d14677a, which passes slack in every mode and corner, and the
partition's function checks on the bench that reads MBIST_STATUS after a
ring reset alone. Their hold column is the worst of func and shift at FF
(runs/r23).

Rows r24 are the trials in which the partition's ECO stage timed mbist
mode, at SS and FF and then at SS only, each with the top built on its
views, then the sign-off timing of both levels on the second trial's
layouts (not kept), and the top's whole sign-off run on the R23 layout,
whose own process was killed for lack of memory before its timing audits
were judged (runs/r24).

Rows r25 are the repaired RTL laid out again: the partition at global route with the write store's per-ID
release of B (61% starting utilization) and without it, the layout of record, the top's ECO stage before
and after its mend round on the routed layout with the sign-off slack check of each, and the partition's
whole sign-off run, which failed IR drop alone (runs/r25).

Rows r26 are the partition's ECO stage with its memory clock buffers spread
in the clock-tree stage (not kept) and moved in the ECO stage (kept), the
top laid out on the write park of 16 slots with one and then two mend
rounds on the routed layout, each with the sign-off slack check, then the
partition's whole sign-off run, SIGNOFF PASS, and the top's run without its
timing audits, which failed electrical alone (runs/r26).

Rows r27 are the top's ECO stage with its clock muxes' select inverters
given back their INVx2, its sign-off slack and electrical check, and its
run of every check but the mutants and the four timing audits, which
passed all 25 that it ran (runs/r27).

Rows r28 are the repaired RTL laid out again: the partition with its soft
clearance band, which left 42 router violations and was not extracted, with
a hard band, with a hard band of 2 um (stopped after global route repair),
and with a hard band and a 100 um cap on unbuffered wires, the layout of
record; its whole sign-off run; the top's ECO stage before and after the
later clocks and larger port buffers of its routed mend; and the top's run
of every check but its four timing audits (runs/r28).
