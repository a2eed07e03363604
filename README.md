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

The design is **not signed off**. Both levels are routed with no router
violation, repaired by ECO on the extracted layout and streamed to GDS. The
partition meets every timing check of the sign-off command in all three
modes and corners; the top misses by 7.7 ps at its die-to-die receive
inputs. IR drop, port buffers on the partition's scan ports, flat timing,
the boundary skew and the mutant score are open. The table gives every
target against what was measured, with the run record (in `runs/`).

## Targets

Layout figures come from run R14 (partition flow of commit 0d50b40, top
flow of commit f7c1b65, sign-off runs on commit ba539d1), all on the RTL of
commit 45c0714; other rows name their run. The run records are in `runs/`.
The flow at the head of the repository keeps the port buffers through the
repairs (commit 8f069b3); CI's run of it on commit c6852f8 reads +11.0 ps
setup at SS for the partition after ECO and +22.3 ps for the placed top,
and it has not been through sign-off yet.

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput, `bench_lines_per_kcycle` | at least 995 | 998 (default stream); 986 to 1003 over seeds 1 to 10 | CI sign-off bench, r12 | met on the default stream, weak (review B2) |
| AXI request to first command, `bench_issue_latency_cycles` | at most 11 | 10 (8 near, 10 far, all phases) | CI sign-off bench | met |
| setup and hold, partition, every mode and corner | 0 ps | all met at sign-off; flow after ECO +17.0 ps setup at SS, +10.6 ps hold at FF, shift mode included | r14 | met |
| setup and hold, top, every mode and corner | 0 ps | func SS setup -7.7 ps and FF hold -7.3 ps, shift SS hold -30.8 ps, all at the d2d receive inputs | r14 | open |
| flat setup and hold across the levels | 0 ps | func SS setup -63.6 ps (d2d outputs), FF hold -187.8 ps (ring station inputs) | r14, own check | open |
| boundary registers across levels at FF | within 15 ps | 173.1 ps top to partition (ring clock), 80.8 ps between partitions | r14, own check | open |
| SLVT share of cells | at most 32% | partition 16.4%, top 14.4% | r14 | met |
| hold buffers | under 7% of cell area | partition 4.54%, top 4.76% | r14 | met |
| static IR drop at 1.25 x peak per rail, both modes | at most 3% (1.8% top, 0.6% partition at 1.0 x) | partition 4.19% VDD, 3.18% VSS; top 1.95% VSS (VDD met), at 1.0 x in func | r14 | open |
| scan chain length | at most 2,500 flops | partition 2,425, top 2,431 | CI layout check | met |
| scan shift through every chain | all 40 chains | 40 of 40 with an edge-aligned tester, all four phases | own script on r05's netlists (RTL 8ad91dc) | met on a trial netlist |
| MBIST on all 37 macros | passes in netlist simulation | passes with all four partitions as synthesized netlists and the top in RTL; the top's netlist not yet run | r13 | open for the top's netlist |
| gate-level simulation of the bench | every run from random starts | partition passes on the synthesized and final netlists; the top's netlist fails from three starts at an early assertion | r14 | open |
| coverage of lines and branches | 90% each | top passed (CI); partition passed with all twelve tests (86.9% with the workload alone) | r14 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20) in control | r15 | open for all, met for control |
| router violations | 0 | partition 0, top 0 | r14 | met |
| equivalence, LVS, DRC | pass | partition pass; top equivalence and LVS pass | r14 | met for the partition |

The planned size is corrected from the first full-size synthesis (see the
specification, Levels): about 101,000 cells and 19,300 flops per partition
and 63,000 cells at the top, against first estimates of 72,000 and 32,000.
The sizing parameter `PCS_PER_CHANNEL` stays at 2, since both levels fit the
machine's sign-off limit of about 110,000 synthesized cells per level.

## What is closed and what is open

Closed: the specification, interface and integration notes (`doc/`), the
review table with all design-review findings (`doc/design_review.rst`), the
two protocol models (`make model`), the RTL at full size, the testbench with
its device and reference models (all twelve runs pass at both levels),
constraints for the three modes at both levels, early sign-off of both
levels, and both levels' layout from synthesis through placement, clock
tree, routing, ECO and GDS with no router violation. The partition's whole
sign-off run (R14) passed every timing, routing, DRC, LVS, equivalence,
gate-level, crossing and grid check. The top's sign-off run passed
equivalence, the RTL check, LVS, structure, crossings, grid, macros,
parasitics, corners and placement.

Open, each with its figure in `signoff/pending` or the review table:

- the top's timing at the d2d receive inputs (-7.7 ps setup at SS, -7.3 ps
  hold at FF, -30.8 ps hold in shift mode), where the input budget leaves
  no window at both corners;
- slew at 349 partition chain inputs in the top's sign-off at SS (350.8 ps
  against 247 ps), where the partitions' output port buffers sit away from
  the edge;
- flat timing with the partitions as netlists, and the 15 ps boundary skew
  (173.1 ps on the ring clock, whose top tree is now delayed for shift
  mode, and 80.8 ps between partitions);
- IR drop: the top drops 1.95% on VSS against 1.8%, at the clock root on
  the south edge; the partition drops 4.19% on VDD against 0.6%, its grid fed
  over only 17 pin shapes on M7;
- buffers on 12 partition ports at sign-off (the scan ports, stitched
  after the port buffers went in, and one data port whose buffer a repair
  removed); the flow now buffers them (commit 8f069b3), which has not yet
  been through sign-off; and the 56 unread `dn_cmd` inputs of the
  partition;
- the mutant score over all mutants (80% against 85%; control is 90%
  against 70%, r15);
- two weaknesses found by the bench and not yet fixed: the refresh round
  robin restarts at a core reset (review B1), and the throughput's spread
  over random streams reaches below 995 (review B2);
- the assertions of `mcp_axi_in`, `mcp_chain_end` and `mcp_id_park` can
  still act before the first clock edge has applied reset from a random
  start (r13), which the four starts of the sign-off command did not show;
- the bench on the top's netlist fails from random starts at an
  assertion of the partition's RTL that acts before reset (R14), and MBIST
  has not been run on the top's netlist;
- the partition's whole sign-off run of R14 was stopped by the machine's
  memory limit during its last timing audit, so it has no verdict line,
  and the top's run had not finished its routing, DRC and timing audit
  checks when these figures were written;
- RTL freeze has not been declared.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the sign-off command's lock, design and bench checks at both levels with coverage and mutants at the top, synthesis, the partition through routing and ECO, the top through placement, the layout and chain checks, early sign-off of both levels, and slack and router violations against `signoff/pending` |
| `make bench` | all twelve bench runs |
| `make xcheck` | the four-state run in which no control output may be unknown after reset |
| `make model` | the two protocol models (not in CI) |
| `make route`, `make gds`, `make views` | the layout flow stage by stage; each stage saves its database and DEF under `build/<level>/` |
| `make power-sources` | the top's bump feed points on M9, written to `signoff/mcp_top.power.toml` for the sign-off command's grid and IR checks |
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
