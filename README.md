<!-- ------------------------------------------------------------------
  README.md    Sakai-PBM parameter-buffer manager
------------------------------------------------------------------- -->

# Sakai-PBM

Sakai-PBM is the binning-pass parameter-buffer manager of the GPU. It takes
one primitive a cycle from the tiler, appends it to the stream of every 4x4-tile
bin that its bounding box touches, packs the appends into 32-byte lines and
writes each full line as one beat on a 256-bit AXI4 write master. Stream
memory comes from a 32 MB pool, handed out by a buddy allocator in chunks of
2 KB to 64 KB, and returns to it as the renderer reports tiles complete. When
the pool or the chunk descriptors run short, an overflow controller asks the
renderer for partial renders. The block is one flat ASAP7 level, `sakai_pbm`,
at 937.5 MHz (1,066.7 ps), with 22 SRAM macros.

![Routed layout](runs/sakai_pbm_routed.png)

The picture is run 31's frozen database (the timing ECO's, `7_eco`),
drawn by `flow/image.tcl`. It has the floorplan and macros of release
1.0.1, whose figures the targets table gives, with the scan chains
ordered along the clock trees (below).

The specification is `doc/plan.rst`, the ports, registers and ordering rules
are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip
integration. `doc/design_review.rst` keeps the review findings and the test or
run that covers each, and `doc/protocol_models.rst` the two Murphi models.

## Targets and measured results

The figures of release 1.1 come from run 32 (`runs/32_clean_signoff.rst`):
one `make signoff` on a fresh clone of commit fdc1744 with `build/`
linked to an empty folder, run alone on the machine. It rebuilt the
frozen database from the RTL to GDS, ran the project's checks and the
whole `signoff run` on it, took the write-queue ECO on that database, ran
its checks and its whole `signoff run`, and built the views of both. It
exited with status 0. Release 1.0.1's frozen figures (run 30,
`runs/30_clean_signoff.rst`) stand beside them. Each figure is the
sign-off run's unless the row names another source.

| Target | Specification | Frozen, run 32 | ECO, run 32 | Frozen, release 1.0.1 (run 30) |
|---|---|---|---|---|
| Setup and hold after the clock trees, SS and FF | no negative slack | setup +8.3 ps (SS), hold +25.8 ps (SS) and +8.9 ps (FF) | new paths +85.1 ps at SS on placement estimates, +54.3 ps on the global route after its repair; the block +10.3 ps (SS), hold +17.2 ps (SS) and +11.3 ps (FF) after the route | setup +8.6 ps (SS), hold +13.0 ps (SS) and +8.6 ps (FF) |
| Global route overflow | none before detailed routing | 0 | 0 | 0 |
| Detailed route violations | none | 0 (final stage, and the timing ECO's route of the whole block) | 0 (the route of the whole block) | 0 |
| Setup, extracted parasitics | no negative slack | func +14.4 ps at SS, +143.3 ps at TT, +197.2 ps at FF; shift +796.4, +880.3 and +924.0 ps; TNS 0 | func +10.3 ps at SS, +139.3 ps at TT, +193.5 ps at FF; shift +796.7, +880.5 and +924.1 ps; TNS 0 | func +13.6, +118.5 and +176.7 ps; shift +796.9, +880.5 and +923.9 ps |
| Hold, extracted parasitics | no negative slack | +13.4 ps at SS, +15.5 ps at TT, +10.4 ps at FF (func and shift); TNS 0 | +17.2 ps at SS, +16.9 ps at TT, +11.3 ps at FF; TNS 0 | +6.0, +9.9 and +6.4 ps |
| Slew and capacitance | within Liberty's limits | no pin over (worst slew 292.1 ps against 320 ps at SS; capacitance 21.02 fF against 23.04 fF) | no pin over (worst slew 289.4 ps at SS; capacitance 20.76 fF) | no pin over (298.0 ps; 20.85 fF) |
| Standard cells | about 48,000 (limit 96,000) | 67,092 synthesized, 75,518 placed | 67,296 synthesized from the patched RTL, 76,201 placed | 67,092 synthesized, 86,102 placed |
| Hold cells (`hold*`, `make flow-hold-cells`) | recorded | 2,071 | not counted | 12,591 |
| Cell area | recorded | 11,740.5 um2 | 11,819.7 um2 | 12,825.5 um2 |
| Macros | 22 | 22 | 22 | 22 |
| SLVT share | at most 25% | 11.3% of synthesized cells, 10.8% of placed cells at placement | not measured | the same |
| Utilization (flops as scan flops) | starting 56%, fixed at RTL freeze | 56% at RTL freeze: 55.93% (run 12's netlist, which sized the frozen outline); the current netlist 56.44% at the floorplan and 60.14% after the timing ECO (measured) | 60.36% after the ECO (outline frozen) | 56.44% at the floorplan, 63.15% after the timing ECO |
| Outline aspect (width to height) | 4:3 | core 219.402 x 164.700 um (1.332), die 223.722 x 169.020 um | the same (frozen) | the same |
| Clock skew and insertion, routed, SS and FF | clk 60 and 400 ps, apb_pclk 40 and 250 ps | clk skew 54.7 ps (SS) and 50.6 ps (FF), insertion 312.6 to 367.3 ps (SS) and 184.2 to 234.8 ps (FF); apb_pclk 5.3 and 5.4 ps, insertion up to 97.8 ps (SS) and 58.3 ps (FF) | clk skew 51.0 ps (SS) and 52.2 ps (FF), insertion 316.3 to 367.3 ps (SS) and 184.5 to 236.7 ps (FF); apb_pclk 5.0 and 4.9 ps, insertion up to 97.0 ps (SS) and 57.7 ps (FF) | clk skew 53.5 ps (SS) and 49.4 ps (FF), insertion up to 363.0 ps (SS) |
| Port register arrival | within 5% of the period or 30 ps of the mean | 21.1 ps at SS in func and in shift (limit 53.3 ps) | 21.7 ps at SS, the worst of both modes | 25.2 ps in func, 26.5 ps in shift |
| Hold buffers on macro inputs | recorded | 37 of 469 after the clock trees | no change | 34 of 5,073 |
| Static IR drop per rail | 2% | 1.031% on VDD, 1.373% on VSS (estimate: abstract macros) | 1.032% and 1.373% (estimate) | 1.163% and 1.373% |
| Power, workload | recorded | 169.1 mW at TT, 146.9 mW of it in the macros (estimate) | 169.2 mW (estimate) | 169.1 mW, 146.9 mW in the macros |
| DRC | no class of error beyond a stock block's | 0 markers in judged rules | 0 | 0 |
| LVS (connectivity traced from the GDS) | clean | clean | clean | clean |
| Appends a cycle, sustained workload | at least 1.8, or 0.9 at width 2 | 3.485 (bench run `workload`) | 3.485 on the patched RTL | 3.485 |
| Lines a cycle, sustained workload | at least 0.45, or 0.225 at width 2 | 0.836 (bench run `workload`) | 0.836 on the patched RTL | 0.836 |
| Head fetch latency without contention | at most 5 cycles | 4 cycles (bench run `workload`, commit 95d3b54) | the same on the patched RTL | the same |
| ECO added cells | under 1,000 |  | 789 (519 from the netlist patch, 270 repair buffers), 106 removed, 15 resized or moved by the stage, 0 moved by sign-off's frozen check | 754 on its ECO database |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks; frozen ports, pins, pin order, outline and placement unchanged | SIGNOFF PASS, 28 checks |
| Release bars (`make release`) | pass | `SIGNOFF PASS sakai_pbm: 29 passed` | `SIGNOFF PASS sakai_pbm_eco: 30 passed` | `SIGNOFF PASS sakai_pbm: 29 passed` |
| `make signoff` wall time | | 3 h 2 min 56 s (run 32) for both databases and the views, exit status 0; the frozen part 1 h 52 min 21 s | | 5 h 44 min 11 s |

## Status

**Release 1.1** is the commit that adds this paragraph, tagged `v1.1`.
The block is **signed off in full**: run 32, one `make signoff` of commit
fdc1744 on an empty `build/`, ended with exit status 0 after 3 h 2 min
56 s (04:47:28 to 07:50:24), with SIGNOFF PASS for `sakai_pbm` and
`sakai_pbm_eco` and every project check passing, and `make release` then
passed on its databases. Release 1.0.1 (tag `v1.0.1`) had the scan chains
stitched by placement alone and 12,591 hold cells.

Closed in run 32:

- `signoff run signoff/sakai_pbm.toml`: SIGNOFF PASS, 28 checks passed.
- `signoff run signoff/sakai_pbm_eco.toml`: SIGNOFF PASS, 29 checks
  passed, with 789 cells added against the goal of under 1,000 and the
  frozen ports, pins, pin order, outline and placement unchanged.
- `signoff run --release` (`make release`) on both databases:
  `SIGNOFF PASS sakai_pbm: 29 passed` and
  `SIGNOFF PASS sakai_pbm_eco: 30 passed` (08:13:24 to 08:39:03, on run
  32's databases in its checkout).
- The project's checks: `check-targets` (12 of 12) and `four-state`
  pass, `check-clock-trees` and `scan-shift` (15,435 flops in 8 chains)
  pass on both databases, and the views of both databases pass
  `scripts/check_views.py`, with the ECO database's pins equal to the
  frozen ones.
- Hold cells: 2,071 on the frozen database, against the goal of at most
  6,327 (half of run 29's 12,655) and release 1.0.1's 12,591 (section
  below).

Open:

- The flow is not repeatable at placement. `optimize_mirroring` after
  legalization left one cell of run 32 in another orientation than in
  run 31, and runs 29 and 30 ended on different routes for the same
  reason. Runs 31 and 32 then wrote the same clock-tree and final
  databases byte for byte, but a rebuild may still end on another
  database, and which one cannot be told beforehand.
- The ECO routes the whole block again from its guides, so the port
  slack moves, by up to -25.1 ps on `m_axi_awvalid` setup in `func` at
  SS (integration notes, section 9). The ECO database's worst setup at SS
  is +10.3 ps, inside bank 3.
- The ECO's new cells do not stand in the area that the floorplan
  reserved beside the free path. Three attempts that held them there
  missed setup at SS after the route (runs 20, 23 and 25, below); the
  stage places them among the cells that they connect to, and none of
  the signed-off block's cells moved.
- The scan stitch is 51% longer than the placement stitch, and the
  workload power did not fall with the hold cells (169.1 mW in both
  releases).
- Three mutants survive; their reasons are below.
- The tags `v1.0` and `v1.0.1` were not built again after this change.
  Their commits are unchanged.

### Scan chains along the clock trees

Since commit d485e53 the scan chains are ordered again once the clock
trees are built, so that consecutive flops share a clock leaf wherever
they can, and the timing ECO repairs hold on the hops within one leaf to
10 ps instead of 20 ps (block specification, section 13.5). Release
1.0.1 does not have this change. Run 31 (`runs/31_scan_order.rst`), a
development run of d485e53, judged it at the clock trees and the global
route and derived the 10 ps margin. Run 32 (`runs/32_clean_signoff.rst`)
is one `make signoff` of commit fdc1744, which has the same flow, on a
fresh clone with `build/` linked to an empty folder, run alone. Its
frozen database equals run 31's byte for byte and signed off (SIGNOFF
PASS, 28 checks) with every project check passing, 1 h 52 min 21 s
after the start. The following table compares it with run 30, the
frozen database of release 1.0.1. Power is the sign-off run's workload
estimate at TT.

| Figure | Release 1.0.1, run 30 | Run 32 |
|---|---|---|
| Hold cells (`hold*`), frozen database | 12,591 | 2,071 |
| Scan hops within one clock leaf | 6,661 of 15,427 | 14,163 of 15,427 |
| Placed cells | 86,102 | 75,518 |
| Cell area | 12,825.5 um2 | 11,740.5 um2 |
| Utilization after the timing ECO | 63.15% | 60.14% |
| Scan stitch length, flop to flop | 26,940 um | 40,725 um |
| Wire length | 697,688 um | 685,876 um |
| Power, workload at TT | 169.1 mW | 169.1 mW |
| Of it in the macros and in the standard cells | 146.9 and 22.2 mW | 146.9 and 22.3 mW |
| Setup at SS, func | +13.6 ps | +14.4 ps |
| Hold at SS and FF | +6.0 and +6.4 ps | +13.4 and +10.4 ps |

Run 30's stitch length was measured on its database by a script that was
not committed, and equals the 26,940 um that `make flow-hold-cells` gives
on a rebuild of its commit at the clock trees. The stitch is 51% longer,
since the flops of a gated leaf spread over up to 36 um, and the
workload power did not move.

### Earlier runs

Release 1.0 (tag `v1.0`, `runs/29_clean_release.rst`) came from run 29,
a `make signoff` of commit d9ea497 on an empty `build/`: both databases
signed off, but `make check-targets` held the current netlist's 56.44%
at the floorplan to 56% and failed, so the block was not signed off in
full. Runs 21 and 24 (`runs/21_clean_signoff.rst`,
`runs/24_clean_rebuild.rst`, commits 0c3ea75 and e5e8100) signed the
frozen block off from clean checkouts with the same route counts as run
29. Run 26 (`runs/26_clean_rebuild_drift.rst`, commit f9b9f62) ended on
the other route, and its sign-off run failed two clock-gate enable pins
18 ps over the 320 ps slew limit at SS, because the timing ECO repaired
nothing after its own route. The timing ECO now ends with a session on
its extraction that swaps the drivers of pins near the slew limit, cells
on failing paths and late clock leaf buffers to their SLVT twins, which
have the same outline and pins, so no wire changes (commit ed4d6cb,
`runs/28_routed_swaps.rst`). Run 28 took both databases to SIGNOFF PASS
on run 26's route, and run 30 repeats run 28 from an empty `build/`.

### Verification and the write-queue ECO

The RTL is frozen at commit 950c2e7: later RTL changes need a reason from
a report, a review or a failing test. Its bench of twelve runs passes, and
so do the sign-off tool's coverage and mutants checks. The mutants check
catches 28 of 30 mutants over all modules and 19 of 20 in control logic.
Three survive. One (the bitmap macro's clock inverted) cannot be seen at
zero delay, and one needs two class-3 pair takes in consecutive cycles,
which a bank never makes. The third inverts the close-completion term of
bank 0's sweep wake. The wake then fires for every other operation in A1,
the waiting sweep step or append itself included, so the bank never holds
a sweep step or an append that waits and starts it again as often as its
pipeline allows. A close completion or a head fetch still enters ahead of
it. Only the cycles at which the bank goes on change, and with them chunk
addresses, handles and the order of lines, none of which the
specification fixes. These are reasons argued from the RTL, not proofs.

The write-queue ECO of the block specification, section 14, is kept as
one patch, `eco/write_queue_check.patch` (RTL, reference model and bench).
On the patched copy the bench, coverage and mutants checks of
`signoff/sakai_pbm_eco.toml` pass, and the frozen RTL fails the patched
`write_queue` run. The mutants check catches 28 of 30 overall and 19 of 20
in control logic, with the same three survivors as the frozen design,
after a phase that holds a free behind each of the 16 queue slots in turn
caught a slot compare stuck at 0. Its netlist patch adds 519 cells and
removes 106, which `signoff/sakai_pbm_eco_removed.toml` lists as
exceptions to the frozen placement.

Three attempts held the new cells in the kept area beside the free path
and missed setup at SS after the route: run 20 did not route, run 23
ended at -27.9 ps and run 25 at -32.3 ps. Run 27
(`runs/27_write_queue_eco_connections.rst`) found the cause: the frozen
placement left the write queue's tags and the free path's registers 40
to 95 um from the kept area, so the check's wires ran up to 119 um. The
stage now places the new cells among the cells that they connect to,
takes each reset-tree input from the nearest leaf, repairs the new logic
again on the global route's parasitics, and after the route swaps cells
on failing paths or near the slew limit, and late clock leaf buffers, to
SLVT in place. Run 27's route of the whole block took `clk` skew to
60.2 ps against 60 ps through one balance leaf of five registers; the
leaf swap of commit ed4d6cb brings it to 52.1 ps. In run 30 the stage
adds 754 cells, moves none, routes with 0 violations and signs off (table
above).

The synthesized netlist has about 66,000 cells against the plan's estimate
of 48,000, with `APPENDS_PER_CYCLE` at 4. The expander synthesized alone
(Yosys and ABC on the SS LVT library, a unit run not kept in `runs/`) gave
1,569 cells at width 4 and 1,579 at width 2, so width 2 would not bring the
block nearer 48,000 and would halve the peak append rate. Width 4 was kept,
and no logic was added or removed to reach a size.

## Test command

CI runs `.ci/run`, which calls the test command:

    make test

`make test` runs `signoff run signoff/sakai_pbm.toml --only lock,design,bench,coverage,mutants`
and then the flow through placement with its checks (`make ci-flow`):
placed timing, the floorplan and scan check, and `signoff run --early` on the
placed database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the Verilator bench and runs its twelve runs |
| `make four-state` | Icarus run: no control output unknown after either reset |
| `make model-test` | Checks the reference model against hand-worked facts |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs the two Murphi models (outside CI; needs Debian's rumur) |
| `make flow-place` | Synthesis, floorplan and placement under `build/flow/` |
| `make flow-final` | Clock trees, global and detailed routing, fill and the GDS (`6_final`) |
| `make flow-eco` | Routed clock balance and timing ECO, refill and GDS (`7_eco`), the database that sign-off reads |
| `make signoff` | Rebuilds the block to GDS, runs the project checks below and `make flow-hold-cells` on the last stage's database (`7_eco`) and the whole `signoff run`, whose figures it writes to `runs/signoff.csv`, then `make handoff` |
| `make handoff` | The write-queue ECO on the last stage's database with its whole `signoff run` (`signoff-eco`), then the views of both databases (`views`) |
| `make release` | `signoff run --release` on the frozen (`signoff/sakai_pbm.toml`) and the ECO (`signoff/sakai_pbm_eco.toml`) databases, after `make signoff` and `make handoff` |
| `make scan-shift` | Flushes a pattern through every scan chain of a netlist (`SCAN_DATABASE`) |
| `make check-targets` | Starting utilization at RTL freeze and the frozen core, SLVT share, outline and pin sides of the placed block; the current netlist's utilization is printed |
| `make check-clock-trees` | Skew and insertion delay of both clocks at SS and FF against the plan (`CTS_DATABASE`) |
| `make flow-hold-cells` | Counts the hold cells of a database (`HOLD_DATABASE`, default `7_eco`) by the pin that each one protects, and its scan hops within one clock leaf and stitch length |
| `make flow-image-routed` | Draws `runs/sakai_pbm_routed.png` from the last stage's database (`7_eco`) |
| `make views` | Hand-off views of the database that sign-off reads (`7_eco`) under `build/views/frozen/` (`VIEWS_DATABASE`), and of the ECO database under `build/views/eco/` when `VIEWS_ECO_DATABASE` names it, each checked by `scripts/check_views.py`; with both, `build/views/eco/port_slack.txt` compares their port slack (`scripts/compare_port_slack.py`) |
| `make eco-source` | Copies the sources to `build/eco/src`, applies `eco/*.patch` there, generates the copy's cases and writes its design description |
| `make eco-synth` | Synthesizes the patched copy with `flow/synth.tcl` into `build/flow_eco/` |
| `make eco-patch` | Netlist patch from the signed-off `7_eco` database to the patched synthesis (`scripts/eco_patch.py`) |
| `make eco-place` | The write-queue ECO stage up to legalization and timing of the new cells, kept as `8_write_queue_place` |
| `make eco-global-route` | The same stage up to the incremental global route of the changed nets, kept as `8_write_queue_global_route`, from which `make eco-final` routes |
| `make eco-final` | The whole ECO stage with its detailed route, fill, views and GDS (`8_write_queue`) |
| `make eco-image` | Draws `runs/sakai_pbm_eco_routed.png` and `runs/sakai_pbm_eco_area.png` (the kept area, cells only) from the ECO database |
| `make signoff-eco` | The clock-tree and scan checks and the whole `signoff run` of `signoff/sakai_pbm_eco.toml` on the ECO database |

Each project check has a target (`check-floorplan-bad`, `check-targets-bad`,
`check-clock-trees-bad`, `scan-shift-broken`, `check-views-bad`) that feeds it
a broken input and passes only if the check refuses it.

## Required tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also needs OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs Debian's
`rumur`. The design is flat, so flat timing across a hierarchy does not apply.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the three SRAM macros and the clock-gate cell |
| `tb/` | Top-level bench and four-state bench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | Generated cases and planted faults |
| `flow/` | Tcl flow library, per-block settings and mode constraints |
| `scripts/` | Project checks (floorplan, targets, scan shift, hand-off views) and generators (feed points, pin order, hand-off SDC) |
| `signoff/` | Locked limits, sign-off configuration, pending list |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, run records and layout picture |
