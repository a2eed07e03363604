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
