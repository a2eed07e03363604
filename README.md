# Arcadel-MCP

Arcadel-MCP is the host-side memory channel proxy for one memory chiplet. The
chiplet has no scheduler, so this block issues its DRAM commands across the
die-to-die link, timed to arrive at the exact cycle the device needs them. It
takes 64-byte line requests on a 512-bit AXI4 port, interleaves them over
four channels of two pseudo-channels each, and packs commands and write data
into 512-bit flits for the die-to-die adapter; read data returns in flits at
a fixed latency and leaves on AXI in order per ID. It is built in ASAP7 for
1.175 GHz (851 ps) at SS, 0.63 V, 100 C, as a top level `mcp_top` and one
channel partition `mcp_channel` placed four times (`u_chan0` to `u_chan3`),
with 37 SRAM macros.

![placement of mcp_top with its four partitions and its five SRAM macros, R19 and R21](doc/layout.png)

The design is **not signed off** as a whole. The partition `mcp_channel` is
**SIGNOFF PASS** in whole sign-off runs (R21, and R22 on the same layout
rebuilt from the committed files). The top is placed, routed, repaired by
ECO and streamed to GDS. Its R24 whole sign-off run, on the R23 layout
and commit be10e56, passed every check that ended, slack in every mode and
corner among them, but one: its mutant score, which is on the pending
list. Its own process was then killed for lack of memory, beside two other
runs, so its audits were never judged; they pass in R23's run of their own
on the same layout (runs/r23, runs/r24). The
picture shows the top at placement (`make picture`), where R23, R22, R21
and R19 are the same layout; R21 and R23 change only the ECO stage. The table gives every target against what was measured, with
the run record (in `runs/`).

## Targets

Layout figures come from runs R21 to R24. R21: the RTL of commit 39ca37e
(RTL freeze), both levels' flow on commit 0c9e675 at 8 threads up to
routing, the top's ECO stage on commit 9e09d9b, the partition's whole
sign-off run on commit 5938469 and the top's on commit 992f630 (without its
timing audits). R22: both levels rebuilt from commit f4fe0f9 at 8 threads,
which gave R21's layout and flow figures exactly, the partition's whole
sign-off run and the top's run without its audits on that commit, and the
own checks on that layout; every sign-off and own-check figure equals
R21's. R23: the top's ECO stage of commit d14677a on R22's routed top at 8
threads, which gives the d2d receive paths SLVT buffers and a mend, the
top's sign-off run without its audits and the own checks on that layout;
the partition's layout is R22's (its ECO stage on commit d14677a gave the
same DEF byte for byte). Top figures are R23's where a row names it. Later
commits change the CI slack check, the interface and bench on what
MBIST_STATUS reads after a ring reset alone (commit 60903e5, whose bench
and the partition's function checks pass), records and open items. CI's run
on a clean clone of commit 4b5da36 passed in 30 minutes and gave both
levels' ECO-stage layouts byte for byte equal to the ones signed off at
R23. R24: the top's whole sign-off run on commit be10e56, on the R23 layout,
and the own flat check of commit cd77238, which times each scan flop's
input that scan_en selects, on that layout. A trial that timed mbist mode
in the routed stages was committed and reverted (ba8ec61, 94d171f), so the
flow and layouts at the head are R23's.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | 996 in the sign-off command's bench at both levels (default stream); 992 to 1009 over seeds 1 to 10 before the younger-ACT rule, and below 950 on seeds 15 and 18 of 100 | R21, R22 sign-off, review B2 | met on the default stream, weak (review B2) |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 | R22, R23 sign-off | met |
| oldest request to its column command | at most 600 cycles | `starve` passes at the default seed, age rounds at most 304 cycles over seeds 1 to 10; its row-hit check fails with +seed=2 and 7 (641 and 713 cycles from the handshake) | R17, review B5 | met at the default seed, open for two seeds |
| setup and hold, partition, every mode and corner | 0 ps | sign-off: setup +18.6 ps at SS, hold +27.8 ps at SS, +17.4 ps at TT, +9.9 ps at FF, every mode; flow after ECO +4.5 ps and +10.7 ps | R21, R22 sign-off, R19 flow | met |
| setup and hold, top, every mode and corner | 0 ps | sign-off (R23 and the R24 whole run): setup +5.2 ps at SS (func and mbist; shift +199.3 ps), hold +6.1 ps at SS, +3.0 ps at TT, +1.7 ps at FF (shift; func +2.3 ps), the worst at the d2d receive inputs; flow after ECO +3.4 ps setup, +2.9 ps hold and +2.8 ps shift hold. At R22, before the ECO stage gave the d2d receive paths SLVT buffers: -14.3 ps setup, -3.5 ps hold, -8.0 ps shift hold | R23, R24 | met |
| slew and capacitance | Liberty limits | met at both levels; the top's six farthest scan output buffers are upsized in the ECO stage (two were 325.8 and 323.3 ps against 320 ps at R19) | R22, R23 sign-off | met |
| flat setup and hold across the levels, between registers and macros | 0 ps | func: setup +24.0 ps at SS, hold +4.8 ps at FF; shift: setup +193.8 ps at SS, hold +2.9 ps at FF; mbist setup -45.2 ps at SS (120 ends, at the shadow register files' read address pins; the flow's timer counts gate inputs that carry one signal as switching together, which sign-off's timer does not, and the flow never repaired mbist paths; +24.0 ps without that model). Each scan flop is timed at the input that scan_en selects (R24); at R23 shift read -10.4 ps at a D pin that scan_en deselects | R24 own check, on the R23 layout | open |
| boundary registers across levels at FF | within 15 ps | 82.9 ps top to partition, 84.5 ps between partitions (func and mbist, derates included; 45.3 and 48.1 ps without them); in shift mode no register pair crosses the levels. The 5% derates on the clock path that a pair does not share give about 35 ps alone | R24 own check, on the R23 layout | open |
| SLVT share of cells | at most 32% | partition 11.42%, top 14.44% | R22, R23, own check | met |
| hold buffers | under 7% of cell area | partition 4.51%, top 4.48% | R22, R23, own check | met |
| static IR drop at the workload's power | 1.8% top, 0.6% partition | partition 0.584% on VDD, 0.319% on VSS; top 1.252% on VDD, 1.614% on VSS, worst at the partitions' supply terminals (at R21 the top's own cells read at most 0.93%) | R22, R23 sign-off | met |
| static IR drop in shift, random patterns | as above | partition 0.191% and 0.110%; top 0.671% and 0.865%, each partition at its shift-mode power of 42.1 mW | R22, R23 shift-mode runs | met |
| IR drop at 1.25 x the drop per rail, both levels summed, both modes | at most 3% | func 2.295% (VDD) and 2.417% (VSS), shift 1.078% and 1.218% | R22, R23, own check | met |
| scan chain length | at most 2,500 flops | partition 2,418, top 2,431 | R19 layout | met |
| scan shift through every chain | all 40 chains | 40 of 40, 4,878 shift cycles, in the four-state simulator and in Verilator, on the R22 partition and R23 top netlists | R22, R23, own check | met |
| MBIST on all 37 macros | passes | passes in RTL and in both levels' gate-level bench runs | R22, R23 sign-off | met |
| gate-level simulation of the bench | every run from random starts | 24 of 24 at both levels | R22, R23 sign-off | met |
| coverage of lines and branches | 90% each | partition 99.1% of lines and 98.5% of branches; passes at the top | R22, R23 sign-off | met |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 (90%, R23 on commit 60903e5; 26 at R22), control 18 of 20; top 24 of 30 (80%), control 18 of 20, of whose six survivors three change no output | R22, R23, R24 sign-off | met at the partition, open at the top |
| router violations | 0 | 0 at both levels in both routed stages; the sign-off routing check passes at both levels | R22, R23 | met |
| equivalence, LVS | pass | pass at both levels | R22, R23 sign-off | met |
| DRC | pass | pass at both levels | R22, R23 sign-off | met |
| timing audits (sdc, exceptions, clocks, constrained) | pass | partition passes (R22); the top's pass in a run of their own on commit d14677a, 4 hours 17 minutes at 9 cores (at R22 they stopped at a 240-minute time-out) | R23 sign-off | met, not in one whole run |

The planned size is corrected from the first full-size synthesis (see the
specification, Levels): about 101,000 cells and 19,300 flops per partition
and 63,000 cells at the top, against first estimates of 72,000 and 32,000.
The sizing parameter `PCS_PER_CHANNEL` stays at 2, since both levels fit the
machine's sign-off limit of about 110,000 synthesized cells per level.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
review table with all design-review findings (`doc/design_review.rst`), the
two protocol models (`make model`), the RTL at full size, the testbench with
its device and reference models (twelve runs, all passing at both levels
with the default stream), constraints for the three modes at both levels,
early sign-off of both levels, both levels' layout from synthesis through
placement, clock tree, routing, ECO and GDS with no router violation, the
scan shift simulation through all 40 chains on the final netlists, and the
IR budget of both levels in both modes. The partition `mcp_channel` is
signed off: its whole sign-off runs on commit 5938469 (R21) and on commit
f4fe0f9 (R22, the layout rebuilt from the committed files) are SIGNOFF
PASS, with 27 checks passed (runs/r21, runs/r22). The top meets setup and hold in
every mode and corner as the sign-off command times them (R23).

**RTL freeze** is declared at commit 39ca37e. That commit's change, the RTL
assertions stopping while scan_en is high, answered the top's gate-level
`shift` failure at R17. From here an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

The top's R21, R22 and R23 runs left out the four timing audits, which
take over four hours at the top. At R22 they ran as a run of their own and
stopped at a 240-minute time-out (runs/r22); at R23 they passed in a run
of their own on the new layout. The R24 whole run, on the R23 layout and
commit be10e56, ran them with every other check, which all ended within
80 minutes and passed but the mutant score; the run's own process was then
killed for lack of memory, so the audits were never judged (runs/r24).

Up to R22 the top missed setup and hold at its d2d receive inputs by up to
14.3 ps, because their input delays count from a reference register and
the sign-off timer credits no clock reconvergence pessimism on such a path,
so the derates on the shared clock trunk narrow each input's window
between setup at SS and hold at FF. R23 closes the windows in the ECO
stage: the buffers on these paths become SLVT, whose delay at SS is 1.7
times that at FF against 2.0 in RVT, hold is padded with SLVT buffers, and
a mend evens out each window (runs/r23). Sign-off now meets every port
without the credit. The own port check (`make own-port-crpr`) still reads
the ports both as timed and with the shared trunk credited.

Open, each with its figure in `signoff/pending` or the review table:

- a whole sign-off run of the top that ends with its audits in the same
  run (R24's was killed for lack of memory before its audits were judged);
- flat timing between the levels' registers: mbist setup -45.2 ps at SS,
  and the 15 ps boundary skew (82.9 and 84.5 ps). The mbist miss is at the
  shadow register files' read address pins inside the partitions. The
  flow's timer, which the flat check uses, counts the inputs of a gate that
  carry one signal as switching together and misses that path in the
  partition alone too, while the sign-off command's timer meets it at
  +67.9 ps. The flow's routed stages time func and shift only, so no stage
  repaired it. At R24, with mbist timed at SS in the routed stages, the
  partition met it at +14.3 ps and the top built on its views closed in
  the flow; the flat check read mbist -0.5 ps (2 ends) on those layouts.
  Their sign-off runs could not be completed in that session, so the change
  was reverted and is the next layout change (runs/r24). Boundary skew is
  bounded below by the derates: 5% on the roughly 350 ps of clock path that
  a pair does not share is about 35 ps;
- the top's mutant score; review B2 (throughput over random streams), B4
  (the age logic of window entries 2 to 47, which R20 shows unreachable,
  since the oldest live entry is always entry 0 or 1) and B5 for the
  row-hit check with two seeds;
- a control-draw survivor in the slot tracker that a check catches for
  slot 0 only (the status synchroniser's, open at R22, is caught since the
  interface states what MBIST_STATUS reads after a ring reset alone,
  runs/r23);
- the bench cannot plant a memory fault, since the sign-off command does
  not let a bench reach inside the design, so MBIST is checked on
  fault-free memories only.

`runs/signoff.csv` is written by the sign-off command's `--record` runs: the
partition's rows come from its R21 whole run and the top's from its R23
run; later runs compare their main figures with them.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the sign-off command's lock, design, bench and coverage checks at both levels with the bench goals and mutants at the top, synthesis, both levels through routing and ECO, the layout and chain checks, early sign-off of both levels, and slack and router violations of both levels against `signoff/pending` |
| `make bench` | all twelve bench runs |
| `make xcheck` | the four-state run in which no control output may be unknown after reset |
| `make model` | the two protocol models (not in CI) |
| `make route`, `make gds`, `make views` | the layout flow stage by stage; each stage saves its database and DEF under `build/<level>/` |
| `make power-sources` | the top's bump feed points on M9, written to `signoff/mcp_top.power.toml` for the sign-off command's grid and IR checks |
| `make signoff` | every level through the whole sign-off command, then the project's own checks (flat timing, the top's port slack with the shared clock trunk credited, cell shares, IR budget, scan shift) |
| `signoff run signoff/<level>-shift.toml --only power,ir --out build/signoff/<level>-shift` | the shift-mode power and IR drop of a level, which the IR budget check reads |

The project needs the installed sign-off command `signoff`, which is its
sign-off: only SIGNOFF PASS at every level, with the own checks passing,
signs the design off. Synthesis, place and route, simulation and
equivalence run through the tools named in `tools/README.rst`, which also
gives their versions and which tool runs each step. The kit is ASAP7 as the
machine provides it.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the four SRAM types |
| `tb/` | top-level testbench, device and reference models, scan shift bench |
| `doc/` | specification, interface, integration notes, review table, layout picture |
| `model/` | Murphi models of the messages and of the check-and-issue pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts per stage and per level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | tool-specific make include, synthesis script and hooks |
