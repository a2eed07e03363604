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

![layout of mcp_top with its four partitions after ECO, R16](doc/layout.png)

The design is **not signed off**. Both levels are placed, routed, repaired
by ECO on the extracted layout and streamed to GDS. The partition routes
with no router violation and meets timing in all three modes at SS and FF
in the flow; the top misses setup at its die-to-die receive inputs and has
23 router violations at the chain pins of `u_chan0`. The oldest request can
wait 610 cycles against 600 (review B5), which fails the sign-off
command's bench at both levels; the partition's IR drop, flat timing, the
boundary skew and the mutant score are open too. The table gives every
target against what was measured, with the run record (in `runs/`).

## Targets

Layout figures come from run R16: the RTL of commit 7852d7f, both levels'
flow and both sign-off runs on commit 9087346. Other rows name their run.
Later commits change documents, the open items and two simulation checks,
which leave the synthesized netlist unchanged.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | 1003 (default stream, the bench's own build); 992 to 1009 over seeds 1 to 10, and below 950 on seeds 15 and 18 of 100 | bench, review B2 | met on the default stream, weak (review B2) |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 (8 near, 10 far, all phases) | bench | met |
| oldest request to its column command | at most 600 cycles | 610 in the sign-off command's `starve` run, which fails | R16 sign-off, review B5 | open |
| setup and hold, partition, every mode and corner | 0 ps | flow after ECO +14.8 ps setup at SS, +10.6 ps hold at FF, shift mode +14.5 ps and +10.6 ps; sign-off met every setup, hold and electrical item in all three modes at SS, TT and FF | R16 | met |
| setup and hold, top, every mode and corner | 0 ps | flow after ECO -44.7 ps setup at SS at the d2d receive inputs, +0.1 ps hold at FF, shift mode hold +13.1 ps at SS and -1.9 ps at FF; the sign-off command's timing reports read -44.1 ps setup at SS (func, mbist) and -2.6 ps hold at FF (shift), with a slew of 423 ps against 320 ps at one repeater input | R16 | open |
| flat setup and hold across the levels | 0 ps | func SS setup -87.2 ps, FF hold -189.1 ps; shift SS setup -234.6 ps, FF hold -95.3 ps | R16, own check | open |
| boundary registers across levels at FF | within 15 ps | 173.6 ps top to partition, 81.7 ps between partitions (func); 222.8 ps top to partition (shift) | R16, own check | open |
| SLVT share of cells | at most 32% | partition 10.83%, top 11.92% | R16, own check | met |
| hold buffers | under 7% of cell area | partition 4.61%, top 5.85% | R16, own check | met |
| static IR drop, func mode at the workload's power | 1.8% top, 0.6% partition | top 0.80% VDD, 0.91% VSS (its own cells; the partitions count 0 W there); partition 1.37% VDD, 1.72% VSS (4.19% and 3.18% in R14) | R16 sign-off | top met, partition open |
| IR drop at 1.25 x peak per rail, both levels and both modes summed | at most 3% | not computed: the shift-mode runs (`signoff/<level>-shift.toml`) have not run | - | open |
| scan chain length | at most 2,500 flops | partition 2,425, top 2,431 | CI layout check | met |
| scan shift through every chain | all 40 chains | 40 of 40 with an edge-aligned tester, all four phases, on a trial netlist; not run on the R16 netlists | own script on r05's netlists | open on the final netlists |
| MBIST on all 37 macros | passes | passes in RTL and with the four partitions as synthesized netlists; the top's netlist not run | r13 | open for the top's netlist |
| gate-level simulation of the bench | every run from random starts | `starve` fails as in RTL (review B5) | R16 sign-off | open |
| coverage of lines and branches | 90% each | no figure: the coverage build's `starve` run fails (review B5); 90% was reached at both levels before (r14) | R16 sign-off | open |
| mutants caught | 85% of 30, 70% of 20 in control | no score at R16 (the check stops at the failing `starve` run); 80% and 90% at r15 | R16 sign-off, r15 | open |
| router violations | 0 | partition 0, top 23 (at `u_chan0`'s west chain pins) in the router; the sign-off command's routing check counts 10,058 end-of-line markers at the top's partition pins | R16 | open for the top |
| equivalence, LVS | pass | pass at both levels | R16 sign-off | met |
| DRC | pass | not finished at either level when these figures were written | R16 sign-off | open |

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
placement, clock tree, routing, ECO and GDS, and the shift-mode IR
configurations of both levels. The refresh round robin now survives a core
reset within the device's limit (review B1), and a window entry is aged
within AGE_LIMIT (review B3).

The R16 sign-off runs (commit 9087346) passed, at the partition: lock,
placement, size, grid, design, LVS, crossings, equivalence, the RTL check,
macros, power, parasitics, electrical (every port buffered), slack (every
mode at SS, TT and FF) and corners; and at the top: lock, placement, size,
structure, design, grid, equivalence, crossings, LVS, corners, power,
macros and IR (0.80% on VDD, 0.91% on VSS against 1.8%). Both fail the
bench, coverage, gate-level and mutant checks on the `starve` run (review
B5), and the partition its IR limit. The top's routing check found 10,058
end-of-line keep-out markers where its wires end at the partitions' chain
pins, against the partitions' own wires that their abstract gives as
obstructions beside each pin. The partition's whole run was stopped after
its bench check by the project's memory guard, which protects the top's
run, so its routing, DRC, gate-level, audit and project checks were started
again alone. Neither level had a verdict line when these figures were
written; the records are in `runs/r16`.

Open, each with its figure in `signoff/pending` or the review table:

- the top's d2d receive inputs (-44.7 ps setup at SS in the flow), whose
  553 ps input budget leaves no window for the hold delay that shift mode
  and func mode at FF ask for, with 5% derates on a clock tree of about
  620 ps at SS;
- 23 router violations at the top, at the M6 chain pins on `u_chan0`'s
  west edge, and partition outputs whose port buffers sit far from the
  pin (up to 38.6 fF of partition wire behind a pin in its view);
- flat timing with the partitions as netlists, and the 15 ps boundary
  skew;
- the partition's IR drop (1.29% on VDD and 1.72% on VSS in a static
  analysis of the R14 layout with the R16 grid, against 0.6%), after three
  denser grids that the router could not close or that cost setup (see
  runs/r16), and the summed IR budget, whose shift-mode runs have not been
  made;
- review B5: the age rule keeps younger column commands off an aged
  request's bank but not younger ACTs, so the oldest request can wait 610
  cycles against 600 and the sign-off command's bench, coverage, gate-level
  and mutant checks fail on the `starve` run; the stricter rule passes the
  bench but left 52 router violations in the partition's ECO stage and is
  not in the layout;
- review B2 (throughput over random streams) and B4 (age logic of window
  entries 2 to 47 that no run reaches);
- the 56 unread `dn_cmd` inputs of the partition;
- the bench cannot plant a memory fault, since the sign-off command does
  not let a bench reach inside the design, so MBIST is checked on
  fault-free memories only;
- the scan shift simulation on the R16 netlists, and MBIST on the top's
  netlist;
- RTL freeze has not been declared: review B5 calls for an RTL change.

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
