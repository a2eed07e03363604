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

The design is **not signed off**. Both levels are placed, routed, repaired
by ECO on the extracted layout and streamed to GDS. The partition routes
with no router violation and meets timing in all three modes at SS and FF
in the flow; the top misses setup at its die-to-die receive inputs and has
23 router violations at the chain pins of `u_chan0`. IR drop, flat timing,
the boundary skew and the mutant score are open. The table gives every
target against what was measured, with the run record (in `runs/`).

## Targets

Layout figures come from run R16: the RTL of commit 7852d7f, both levels'
flow and both sign-off runs on commit 9087346. Other rows name their run.

@@TABLE@@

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

@@SIGNOFF@@

Open, each with its figure in `signoff/pending` or the review table:

@@OPEN@@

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
