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

![layout of mcp_top with its four partitions after ECO, R19](doc/layout.png)

The design is **not signed off**. Both levels are placed, routed, repaired
by ECO on the extracted layout and streamed to GDS, with no router violation
at either level. The partition's whole sign-off run on the R19 layout is
SIGNOFF OPEN with only its mutant score open, which the bench checks of R20
since raised to 26 of 30, above the 85% bar, in a run of the mutant check
alone. The top's R19 run misses setup at SS by 14.3 ps and hold at FF by up
to 8.0 ps at its die-to-die receive inputs, and two of its scan output
buffers are over their slew limit by 3.3 and 5.8 ps; its DRC, gate-level
runs and routing now pass, and its timing audits were not run on R19. The
table gives every target against what was measured, with the run record (in
`runs/`).

## Targets

Layout figures come from run R19: the RTL of commit 39ca37e (RTL freeze),
both levels' flow on commit 0c9e675 at 8 threads, with the top synthesized
as every build now does it (commit 9f0610a), and the sign-off runs on
commits fd4c3a2 (partition) and 3416a92 (top). Other rows name their run.
Later commits change documents, records, the bench and the open items,
which leave the netlists and layouts unchanged.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | 996 in the sign-off command's bench at both levels (default stream); 992 to 1009 over seeds 1 to 10 before the younger-ACT rule, and below 950 on seeds 15 and 18 of 100 | R19 sign-off, review B2 | met on the default stream, weak (review B2) |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 | R19 sign-off | met |
| oldest request to its column command | at most 600 cycles | `starve` passes at the default seed, age rounds at most 304 cycles over seeds 1 to 10; its row-hit check fails with +seed=2 and 7 (641 and 713 cycles from the handshake) | R17, review B5 | met at the default seed, open for two seeds |
| setup and hold, partition, every mode and corner | 0 ps | sign-off: setup +18.6 ps at SS, hold +9.9 ps at FF, every mode; flow after ECO +4.5 ps and +10.7 ps | R19 | met |
| setup and hold, top, every mode and corner | 0 ps | sign-off: func and mbist setup -14.3 ps at SS (66 ends, -0.31 ns), hold -3.5 ps at FF (3 ends), shift hold -8.0 ps at FF (195 ends), all at the d2d receive inputs; flow after ECO -16.1 ps setup at SS (TNS -0.45 ns), -2.4 ps hold and -6.2 ps shift hold at FF | R19 | open |
| slew and capacitance | Liberty limits | partition met; top: two scan output port buffers at 325.8 and 323.3 ps against 320 ps at SS, no partition pin over (125 at R17) | R19 sign-off | open at the top |
| flat setup and hold across the levels | 0 ps | func SS setup -46.4 ps, FF hold -83.1 ps (at the top's ring station); mbist SS setup -46.4 ps; shift SS hold -138.1 ps, FF hold -92.7 ps (R17: -23.2, -10.5, -72.4, -116.3 and -94.1 ps) | R19, own check | open |
| boundary registers across levels at FF | within 15 ps | 82.7 ps top to partition, 84.4 ps between partitions (func); 101.3 ps top to partition (shift) | R19, own check | open |
| SLVT share of cells | at most 32% | partition 11.42%, top 11.00% | R19, own check | met |
| hold buffers | under 7% of cell area | partition 4.51%, top 3.77% | R19, own check | met |
| static IR drop at the workload's power | 1.8% top, 0.6% partition | partition 0.584% on VDD, 0.319% on VSS; top 1.25% on VDD, 1.61% on VSS (0.90% at R17) | R19 sign-off | met |
| IR drop at 1.25 x peak per rail, both levels and both modes summed | at most 3% | not computed on R19: neither level's shift-mode run was made on it (R17's top shift run read 0.35%) | - | open |
| scan chain length | at most 2,500 flops | partition 2,418, top 2,431 | R19 layout | met |
| scan shift through every chain | all 40 chains | 40 of 40, 4,878 shift cycles, in the four-state simulator and in Verilator, on the R19 netlists | R19, own check | met |
| MBIST on all 37 macros | passes | passes in RTL and in both levels' gate-level bench runs | R19 sign-off | met |
| gate-level simulation of the bench | every run from random starts | 24 of 24 at both levels | R19 sign-off | met |
| coverage of lines and branches | 90% each | passes at both levels | R19 sign-off | met |
| mutants caught | 85% of 30, 70% of 20 in control | partition 26 of 30 (86.7%) with R20's bench checks, control 18 of 20; top 24 of 30 (80%), of whose six survivors three change no output | R20 (partition), R19 (top) | met at the partition, open at the top |
| router violations | 0 | 0 at both levels in both routed stages; the sign-off routing check passes at both levels | R19 | met |
| equivalence, LVS | pass | pass at both levels | R19 sign-off | met |
| DRC | pass | partition and top pass (7 via spacing markers at the top at R17) | R19 sign-off | met |
| timing audits (sdc, exceptions, clocks, constrained) | pass | partition passes; top not run on R19, and R17's top audit was stopped in its third mode to give the partition's run memory | R19 sign-off | open at the top |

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
placement, clock tree, routing, ECO and GDS with no router violation, and
the scan shift simulation through all 40 chains on the final netlists. In
R19 the partition's port buffers stand within 30 um of their pins, which
cleared the slew at all partition pins in the top, and the partition's
abstract carries the cuts at its edge, which cleared the via spacing
markers that the top's DRC had found beside the partitions (runs/r19). R20
added three bench checks that catch mutants the bench had missed.

**RTL freeze** is declared at commit 39ca37e. That commit's change, the RTL
assertions stopping while scan_en is high, answered the top's gate-level
`shift` failure at R17. From here an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

The partition's whole R19 run (commit fd4c3a2) passed 26 checks, with its
mutant score open at 23 of 30 on the bench before R20; with R20's checks
the mutant check alone (commit 3416a92) caught 26 of 30 and failed only on
the open row that the score had then made stale. That row is now removed. A
second whole run on commit cee0f48, which would judge every check with the
new bench at once, had passed 22 checks with none failed when it was
stopped at the end of this work, in its mutant check and timing audits, so
no SIGNOFF PASS stands yet.

The top's R19 run (commit 3416a92) left out the four timing audits, which
take over two hours a mode at the top. It passed 21 checks (DRC, routing,
gate-level simulation, IR, equivalence and LVS among them), failed the slew
check on two scan output buffers that had no open row yet, and left slack,
mutants and levels open: SIGNOFF FAIL. R17's top audit was stopped in its
third mode to give the partition's run memory, so the top's audits have no
result.

Open, each with its figure in `signoff/pending` or the review table:

- the top's d2d receive inputs (setup -14.3 ps at SS, hold -3.5 ps and
  shift-mode hold -8.0 ps at FF), whose 553 ps budgets count from the mean
  clock arrival, with 5% derates on a tree of about 600 ps at SS;
- two of the top's scan output buffers, 3.3 and 5.8 ps over the slew limit;
  drawing them to their pins moved the d2d window by 19 ps of setup;
- the top's timing audits, not run on R19;
- flat timing with the partitions as netlists, which R19 made worse at the
  top's ring station, and the 15 ps boundary skew;
- the IR budget, for which neither level's shift-mode run was made on R19;
- the top's mutant score; review B2 (throughput over random streams), B4
  (the age logic of window entries 2 to 47, which R20 shows unreachable,
  since the oldest live entry is always entry 0 or 1) and B5 for the
  row-hit check with two seeds;
- the status synchroniser's reset value, which the specification leaves
  open (runs/r20), and a control-draw survivor in the slot tracker that a
  check catches for slot 0 only;
- the bench cannot plant a memory fault, since the sign-off command does
  not let a bench reach inside the design, so MBIST is checked on
  fault-free memories only;
- a whole sign-off run of the partition with R20's bench, and of the top
  with its audits.

`runs/signoff.csv` is written by the sign-off command's `--record` runs: the
partition's rows come from its R19 whole run and the top's from its R19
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
| `make signoff` | every level through the whole sign-off command, then the project's own checks |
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
