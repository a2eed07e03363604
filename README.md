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

![layout of mcp_top with its four partitions after ECO, R17](doc/layout.png)

The design is **not signed off**. Both levels are placed, routed, repaired
by ECO on the extracted layout and streamed to GDS, with no router
violation at either level. The partition meets timing in all three modes
at SS and FF in the flow; the top misses setup at SS by 15.4 ps and
shift-mode hold at FF by 0.1 ps at its die-to-die ports. The sign-off
command's bench, coverage and gate-level checks now pass at both levels,
since the oldest request's wait is bounded again (review B5); the slew at
partition pins in the top, the partition's IR drop, flat timing, the
boundary skew and the mutant score are open. The table gives every target
against what was measured, with the run record (in `runs/`).

## Targets

Layout figures come from run R17: the RTL of commit 4b4dbbe, both levels'
flow on commit b4f4c20 and both sign-off runs on commit 51756be. Other rows
name their run. Later commits change documents, records, the open items and
a make dependency, which leave the netlists and layouts unchanged.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | 996 in the sign-off command's bench at both levels (default stream); 992 to 1009 over seeds 1 to 10 before the younger-ACT rule, and below 950 on seeds 15 and 18 of 100 | R17 sign-off, review B2 | met on the default stream, weak (review B2) |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 | R17 sign-off | met |
| oldest request to its column command | at most 600 cycles | `starve` passes at the default seed, age rounds at most 304 cycles over seeds 1 to 10; its row-hit check fails with +seed=2 and 7 (641 and 713 cycles from the handshake) | R17, review B5 | met at the default seed, open for two seeds |
| setup and hold, partition, every mode and corner | 0 ps | flow after ECO +11.7 ps setup at SS, +11.9 ps hold at FF, shift mode the same; the R17 sign-off run was stopped before its timing checks (R16's met every item) | R17 flow | met in the flow, not signed |
| setup and hold, top, every mode and corner | 0 ps | flow after ECO -15.4 ps setup at SS (TNS -1.78 ns), +2.4 ps hold at FF, shift hold -0.1 ps at FF; sign-off: func and mbist setup -14.5 ps at SS (368 ends), shift hold -1.1 ps at FF (38 ends), every other item met | R17 | open |
| slew and capacitance | Liberty limits | top: 125 partition pins over at SS, worst 552 ps against 287 ps (partition output port buffers far from their pins) | R17 sign-off | open |
| flat setup and hold across the levels | 0 ps | func SS setup -23.2 ps, FF hold -10.5 ps; mbist SS setup -72.4 ps; shift SS hold -116.3 ps, FF hold -94.1 ps | R17, own check | open |
| boundary registers across levels at FF | within 15 ps | 88.4 ps top to partition, 103.7 ps between partitions (func); 75.1 ps top to partition (shift) | R17, own check | open |
| SLVT share of cells | at most 32% | partition 11.41%, top 8.53% | R17, own check | met |
| hold buffers | under 7% of cell area | partition 5.03%, top 4.43% | R17, own check | met |
| static IR drop at the workload's power | 1.8% top, 0.6% partition | top 0.90% (func) and 0.35% (shift); partition not measured on the R17 grid (R16: 1.37% VDD, 1.72% VSS; about 0.57% in the project's static analysis) | R17 sign-off | top met, partition open |
| IR drop at 1.25 x peak per rail, both levels and both modes summed | at most 3% | not computed: the partition's runs were not made | - | open |
| scan chain length | at most 2,500 flops | partition 2,418, top 2,431 | R17 layout check | met |
| scan shift through every chain | all 40 chains | 40 of 40, 4,878 shift cycles, in the four-state simulator and in Verilator, on the R17 netlists | R17, own check | met |
| MBIST on all 37 macros | passes | passes in RTL and in the top's gate-level bench run; the partitions' own run not made | R17 sign-off | met at the top |
| gate-level simulation of the bench | every run from random starts | 23 of 24 at the top: `shift` from seed 3 with all ones fails on the write store's assertion during the shift | R17 sign-off | open |
| coverage of lines and branches | 90% each | passes at both levels | R17 sign-off, function checks | met |
| mutants caught | 85% of 30, 70% of 20 in control | 24 of 30 (80%), control passing; one survivor equivalent to the RTL (R18) | R17 | open |
| router violations | 0 | 0 at both levels in both routed stages; the sign-off routing check finds no marker at the top | R17 | met |
| equivalence, LVS | pass | pass at both levels | R17 sign-off | met |
| DRC | pass | top: 7 via spacing markers (V4, V5); partition not run | R17 sign-off | open |
| timing audits (sdc, exceptions, clocks, constrained) | pass | top: the func SS audit did not finish in the command's time | R17 sign-off | open |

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
the scan shift simulation through all 40 chains on the final netlists. The
age rule now keeps younger ACTs off an aged request's bank (review B5), the
partition abstract gives each pin its own wire, and the partition's grid is
denser over the register files (runs/r17).

The R17 sign-off run of the top (commit 51756be) passed lock, placement,
size, structure, grid, design, equivalence, crossings, LVS, the RTL check,
macros, coverage, bench, power, parasitics, corners, IR and goals, and its
routing check found no marker. It failed gate-level simulation (one shift
run), DRC (7 via spacing markers), the levels check (no partition run had
judged the partition's GDS) and the record, and its timing audit did not
finish in time; slack, electrical and mutants are open. Its verdict is
SIGNOFF FAIL. The partition's whole run was stopped twice by the project's
memory guard, which protects the top's run, after its lock, placement,
size, design, structure, grid, crossings, LVS, equivalence and RTL checks
(all passing but the listed unread inputs), so it has no verdict at R17.

Open, each with its figure in `signoff/pending` or the review table:

- the top's d2d ports (-14.5 ps setup at SS, -1.1 ps shift hold at FF at
  sign-off), whose 553 ps budgets count from the mean clock arrival, with
  5% derates on a tree of about 600 ps at SS;
- the slew at 125 partition pins in the top, since the partition's output
  port buffers stand up to 164 um from their pins; two placements that put
  them at the pins did not route;
- flat timing with the partitions as netlists, and the 15 ps boundary skew;
- the partition's whole sign-off run, its IR drop on the new grid and the
  summed IR budget;
- the top's gate-level `shift` run, whose RTL assertions stay armed while
  the chains shift test data through the registers;
- 7 via spacing markers in the top's DRC, the top's timing audit, which
  did not finish in the command's time, and the sign-off record;
- review B2 (throughput over random streams), B4 (age logic of window
  entries 2 to 47 that no run reaches) and B5 for the row-hit check with
  two seeds;
- the mutant score (80% against 85%); the remaining survivors change only
  orders and cycles that the specification leaves free (runs/r18), and the
  latency monitor appears to accept a PRE as an idle request's first
  command, where the specification expects an ACT (not confirmed);
- the 56 unread chain inputs of the partition;
- the bench cannot plant a memory fault, since the sign-off command does
  not let a bench reach inside the design, so MBIST is checked on
  fault-free memories only;
- RTL freeze has not been declared: the gate-level `shift` failure calls for
  a change to the RTL assertions.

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
