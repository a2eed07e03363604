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

![layout of mcp_top with its four partitions](doc/layout.png)

The design is **not signed off**. The partition is routed, repaired and
streamed to GDS, and misses sign-off by a few picoseconds; the top is placed
and its clock tree is balanced to the partitions, but its detailed route
still has router violations. The table gives every target against what was
measured, with the run record (in `runs/`) and the commit of the design it
was measured on.

## Targets

Figures come from the RTL of commit 9709d54 unless the run column says
otherwise (the later RTL commit 45c0714 changed only simulation assertions, not
the netlists); the run records are in `runs/`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | 998 (default stream); 986 to 1003 over seeds 1 to 10 | sign-off bench | met on the default stream, weak (review B2) |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 (8 near, 10 far, all phases) | sign-off bench | met |
| setup at SS, partition | 0 ps | -3.1 ps after the ECO stage (flow), -9.4 ps at sign-off | r11, r10 | open |
| hold, partition | 0 ps | +26.9 ps SS, +10.1 ps FF in func; -15.2 ps FF in shift | r08, r10 | open |
| setup and hold, top | 0 ps | +58.9 ps placed; -62.1 ps at global route, detailed route not clean | r11, r09 (RTL of 03:54) | open |
| flat setup and hold across the levels, every mode, SS and FF | 0 ps | func SS setup -175 ps, hold -125 ps on a trial route | own script on r05's route (RTL 8ad91dc) | open |
| boundary registers across levels at FF | within 15 ps | 17 ps between means, 32 ps worst pair | r09 | open |
| SLVT share of cells | at most 32% | partition 9.5%, top 12.0% | r08, r05 | met |
| hold buffers | under 7% of cell area | partition 5.57%, top 5.29% at global route | r08, r09 | met for the partition |
| static IR drop at 1.25 x peak per rail, both modes | at most 3% (1.8% top, 0.6% partition at 1.0 x) | partition alone 4.19% VDD, 3.18% VSS at 1.0 x in func; top and shift not measured | r10 | open |
| scan chain length | at most 2,500 flops | partition 2,418, top 2,432 | r11, layout check | met |
| scan shift through every chain | all 40 chains | 40 of 40 with an edge-aligned tester, all four phases | own script on r05's netlists (RTL 8ad91dc) | met on a trial netlist |
| MBIST on all 37 macros | passes in netlist simulation | passes with all four partitions as synthesized netlists and the top in RTL, from three random starts and all ones; the top's netlist not yet run | r13 | open for the top's netlist |
| gate-level simulation of the bench | every run from random starts | partition: every run passes on the synthesized and final netlists; top netlist not yet run | r13 (commit 45c0714) | met for the partition |
| coverage of lines and branches | 90% each | passed | sign-off coverage | met |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 65% (13 of 20) | r12 | open |
| router violations | 0 | partition 0, top 1,088 | r11, r09 | open |
| equivalence, LVS, DRC of the partition | pass | pass (sign-off run) | r10 | met |

The planned size is corrected from the first full-size synthesis (see the
specification, Levels): about 101,000 cells and 19,300 flops per partition
and 63,000 cells at the top, against first estimates of 72,000 and 32,000.
The sizing parameter `PCS_PER_CHANNEL` stays at 2, since both levels fit the
machine's sign-off limit of about 110,000 synthesized cells per level.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
review table with all design-review findings, the second review's six cases
and the models' cases (`doc/design_review.rst`), the two protocol models
(`make model`), the RTL at full size, the testbench with its device and
reference models (all twelve runs pass), constraints for the three modes at
both levels, early sign-off of both levels, the partition's layout from
synthesis through routing, ECO and GDS with 0 router violations, and the
project's own checks (flat timing, cell shares, IR budget, scan shift).

Open, each with its figure in `signoff/pending` or the review table:

- partition setup (-9.4 ps at sign-off) and shift-mode hold (-15.2 ps), and
  buffers on its 363 chain ports (the sign-off command's electrical check).
  A trial that repaired shift-mode hold in the ECO stage and buffered every
  port made the routed partition far slower (-227.9 ps) and was taken back
  (r13);
- the top's detailed route (1,088 violations at the d2d receive logic), so
  the top has no routed timing, GDS or whole sign-off run yet;
- flat timing and the 15 ps boundary skew, IR drop in both modes, MBIST in
  netlist simulation, the mutant score;
- two weaknesses found by the bench and not yet fixed: the refresh round
  robin restarts at a core reset (review B1), and the throughput's spread
  over random streams reaches below 995 (review B2);
- the partition's IR drop (4.19% on VDD against 0.6%, its grid fed over only
  17 pin shapes on M7, r10);
- the assertions of `mcp_axi_in`, `mcp_chain_end` and `mcp_id_park` can
  still act before the first clock edge has applied reset from a random
  start (r13), which the four starts of the sign-off command did not show;
- RTL freeze has not been declared.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the sign-off command's lock, design and bench checks at both levels with coverage and mutants at the top, synthesis, the partition through routing and ECO, the top through placement, the layout and chain checks, early sign-off of both levels, and slack and router violations against `signoff/pending` |
| `make bench` | all twelve bench runs |
| `make xcheck` | the four-state run in which no control output may be unknown after reset |
| `make model` | the two protocol models (not in CI) |
| `make route`, `make gds`, `make views` | the layout flow stage by stage; each stage saves its database and DEF under `build/<level>/` |
| `make signoff` | every level through the whole sign-off command, then the project's own checks |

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
