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

The picture is run 36's frozen database (the timing ECO's, `7_eco`),
drawn by `flow/image.tcl`, with the mended RTL of the current commit on
the floorplan and macros of the releases.

The specification is `doc/plan.rst`, the ports, registers and ordering rules
are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip
integration. `doc/design_review.rst` keeps the review findings and the test or
run that covers each, and `doc/protocol_models.rst` the two Murphi models.

## Targets and measured results

The figures of the current commit come from run 36
(`runs/36_tree_swaps.rst`). Run 34 (`runs/34_clean_signoff.rst`) was one
`make signoff` on a fresh clone of commit 9a35ff0, which holds the
mended RTL, with `build/` linked to an empty folder. Run 36 is `make
signoff` on a fresh clone of commit f8b6645, whose flow equals the
current commit's, with run 34's stages up to `6_final` copied in, so
that it rebuilt the timing ECO, signed the frozen database off, took the
write-queue ECO on it, signed that off and built the views of both. The
commits after 9a35ff0 change no input of the stages up to `6_final`.
Release 1.1's frozen figures stand beside them. Each figure is the
sign-off run's unless the row names another source.

| Target | Specification | Frozen, run 36 | ECO, run 36 | Frozen, release 1.1 (run 32) |
|---|---|---|---|---|
| Setup and hold after the clock trees, SS and FF | no negative slack | **not met**: setup -43.0 ps (SS, TNS -63.8 ps), hold +19.5 ps (SS) and +9.0 ps (FF), in run 34's stage, which run 36 reuses; the global route's repair took setup to -10.4 ps | new paths +45.9 ps at SS on the global route after its repair; the block -4.7 ps (SS) after the route and +9.8 ps after its swaps, hold +25.2 ps (SS) and +11.5 ps (FF) | setup +8.3 ps (SS), hold +25.8 ps (SS) and +8.9 ps (FF) |
| Global route overflow | none before detailed routing | 0 | 0 | 0 |
| Detailed route violations | none | 0 (final stage, and the timing ECO's route of the whole block) | 0 (the route of the whole block, 17 passes) | 0 |
| Setup, extracted parasitics | no negative slack | func +2.9 ps at SS, +150.7 ps at TT, +205.8 ps at FF; shift +596.7, +731.1 and +806.0 ps; TNS 0 | func +9.8 ps at SS, +149.2 ps at TT, +203.6 ps at FF; shift +593.7, +728.7 and +803.5 ps; TNS 0 | func +14.4, +143.3 and +197.2 ps; shift +796.4, +880.3 and +924.0 ps |
| Hold, extracted parasitics | no negative slack | +24.6 ps at SS, +21.0 ps at TT, +11.3 ps at FF (func and shift); TNS 0 | +25.2 ps at SS, +21.1 ps at TT, +11.5 ps at FF; TNS 0 | +13.4, +15.5 and +10.4 ps |
| Slew and capacitance | within Liberty's limits | no pin over (worst slew 282.1 ps against 320 ps at SS; capacitance 19.62 fF against 23.04 fF) | no pin over (worst slew 291.6 ps at SS; capacitance 19.83 fF) | no pin over (292.1 ps; 21.02 fF) |
| Standard cells | about 48,000 (limit 96,000) | 67,312 synthesized, 75,598 placed | 67,574 synthesized from the patched RTL, 76,260 placed (763 added, 101 removed) | 67,092 synthesized, 75,518 placed |
| Hold cells (`hold*`, `make flow-hold-cells`) | recorded | 2,035 | not counted | 2,071 |
| Cell area | recorded | 11,741.7 um2 | 11,818.9 um2 | 11,740.5 um2 |
| Macros | 22 | 22 | 22 | 22 |
| SLVT share | at most 25% | 11.5% of synthesized cells, 10.9% of placed cells at placement | not measured | 11.3% and 10.8% |
| Utilization (flops as scan flops) | starting 56%, fixed at RTL freeze | 56% at RTL freeze: 55.93% (run 12's netlist, which sized the frozen outline); the current netlist 56.48% at the floorplan and 60.15% after the timing ECO (measured) | 60.36% after the ECO (outline frozen) | 56.44% at the floorplan, 60.14% after the timing ECO |
| Outline aspect (width to height) | 4:3 | core 219.402 x 164.700 um (1.332), die 223.722 x 169.020 um | the same (frozen) | the same |
| Clock skew and insertion, routed, SS and FF | clk 60 and 400 ps, apb_pclk 40 and 250 ps | clk skew 56.4 ps (SS) and 52.2 ps (FF), insertion 284.9 to 341.3 ps (SS) and 170.3 to 222.5 ps (FF); apb_pclk 12.8 and 14.0 ps, insertion up to 100.5 ps (SS) and 63.1 ps (FF) (`check-clock-trees`) | clk skew 55.8 ps (SS) and 51.5 ps (FF), insertion 286.4 to 342.2 ps (SS) and 170.5 to 222.0 ps (FF); apb_pclk 12.3 and 13.5 ps (`check-clock-trees`) | clk skew 54.7 ps (SS) and 50.6 ps (FF), insertion 312.6 to 367.3 ps (SS) |
| Port register arrival | within 5% of the period or 30 ps of the mean | 24.8 ps at SS, 25.4 ps at FF (limit 53.3 ps) | 24.1 ps at SS, 25.0 ps at FF | 21.1 ps at SS |
| Hold buffers on macro inputs | recorded | 185 of 685 after the clock trees | no change | 37 of 469 |
| Static IR drop per rail | 2% | 1.110% on VDD, 1.374% on VSS (estimate: abstract macros) | 1.099% and 1.374% (estimate) | 1.031% and 1.373% |
| Power, workload | recorded | 169.2 mW at TT, 146.9 mW of it in the macros (estimate) | 169.3 mW (estimate) | 169.1 mW, 146.9 mW in the macros |
| DRC | no class of error beyond a stock block's | 0 markers in judged rules | 0 | 0 |
| LVS (connectivity traced from the GDS) | clean | clean | clean | clean |
| Appends a cycle, sustained workload | at least 1.8, or 0.9 at width 2 | 3.485 (bench run `workload`) | 3.485 on the patched RTL | 3.485 |
| Lines a cycle, sustained workload | at least 0.45, or 0.225 at width 2 | 0.836 (bench run `workload`) | 0.836 on the patched RTL | 0.836 |
| Head fetch latency without contention | at most 5 cycles | 4 cycles (bench run `workload`, commit 95d3b54) | the same on the patched RTL | the same |
| ECO added cells | under 1,000 |  | 763 (510 from the netlist patch, 253 from its repairs), 101 removed, 0 moved by sign-off's frozen check | |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks |
| Release bars (`signoff run --release`) | pass | `SIGNOFF PASS sakai_pbm: 29 passed` (run 36, 04:44 to 05:02) | `SIGNOFF PASS sakai_pbm_eco: 30 passed` (run 36, 05:34 to 05:48) | `SIGNOFF PASS sakai_pbm: 29 passed` |
| `make signoff` wall time | | 2 h 21 min 30 s for run 34's frozen part from an empty `build/`; run 36 from the timing ECO 1 h 9 min | the ECO stage 1 h 8 min (03:38 to 04:46), its sign-off 19 min when run alone, the views 7 min (run 36) | |

## Status

**Release 1.2** (tag `v1.2`) is the mended RTL laid out in run 36,
with its frozen and ECO databases signed off and their release bars
passed (`signoff run --release` on each, table above), and the views of
both built and checked. Release 1.1 (tag `v1.1`) holds the RTL before
the mends.

The current commit's RTL mends four faults of release 1.1. Each is shown
by a run of the directed testbench that fails on release 1.1's RTL and
passes now:

| Fault of release 1.1 | Mend | Run |
|---|---|---|
| Binning stopped for good when the descriptors ran out while the largest-bin table was empty and a bank waited on a refused EMPTY bin | The overflow controller then flushes the bins in turn until the append can take a pair (block specification, section 6.8) | `descriptors_out_table_empty`, `descriptors_out_parked_on_empty` |
| A bank could finish a third sweep ahead of the notices, which the controller did not count, and the last notice never came | A bank sweeps at most two passes ahead of the notices (section 6.4) | `third_sweep_ahead` |
| STATUS[4] missed an end-of-pass command held in the tiler link's input register or queue | The command counts from the cycle after its tiler handshake | `end_of_pass_in_link` |
| A snapshot cut by a short core reset completed with the capture from before the reset | The core's reset flag blocks the load and has a load already made taken again (section 6.10) | `snapshot_cut_by_reset` |

Run 34 laid the mended RTL out from an empty `build/`. Run 35 took the
write-queue ECO on its frozen database. The ECO stage now routes the
block globally in full before its repair on the global route, since on
run 34's database the incremental route left a net of the patch reaching
one of its three pins and the repair stopped there (RSZ-0074). Both
databases signed off, but `clk` skew at SS was 67.0 and 66.4 ps against
the plan's 60 ps. The 64 flops of the gated slot
`u_line_path.u_lane2.g_slot[0]` arrived up to 351.9 ps with every leaf
buffer already SLVT, while the rest lay within about 49 ps.

The routed swaps now go up a late gated branch: a late register takes
the nearest LVT cell on its clock path whose registers are all late, the
branch's buffers and clock gate once its leaves are SLVT (block
specification, section 11). Run 36 built the timing ECO again with that
change on run 34's route. The frozen database differs from run 34's in
two cells' threshold flavour only, and `clk` skew at SS is 56.4 ps
(frozen) and 55.8 ps (ECO). Both databases have SIGNOFF PASS, every
project check passes on both, and `check_views.py` passes on the views
of both.

One of the plan's targets is not met: setup after the clock trees is
-43.0 ps at SS (TNS -63.8 ps), in run 34's clock-tree stage. The stage's
setup repair ended at +4.4 ps, and its hold repair, which is allowed to
cost setup, and the legalization after it left -43.0 ps (`logs/4_cts.log`
of run 34). The global route's repair took it to -10.4 ps and the timing
ECO to +2.9 ps.

Passed in run 36 on the frozen database: `check-targets` (12 of 12),
`check-clock-trees`, `scan-shift` (15,459 flops in 8 chains) and
`four-state`, and on the ECO database `check-clock-trees` and
`scan-shift`. The main bench, the directed bench
(`make bench-directed`, five runs), coverage and mutants pass on the
current commit, and the directed runs also pass on the write-queue
patch's RTL.

Open:

- The setup target after the clock trees, above.
- `make signoff` has not yet run from an empty `build/` with the current
  flow. Run 36 reused run 34's stages up to `6_final`, whose inputs are
  unchanged.
- Sign-off's `lock` check holds the main testbench equal to a fixed
  copy, so the runs of the mends stand in a second testbench,
  `tb/sakai_pbm_directed_tb.sv`. `make test` runs it (`make
  bench-directed`), and both sign-off configurations list it as an extra
  bench, so the coverage and mutants checks count its runs, but a
  release run does not.
- A snapshot that completes within three `apb_pclk` cycles and one `clk`
  cycle of a core reset's assertion may hold the capture from before the
  reset (interface specification, section 6). The window is set by the
  synchronizers.
- Weaknesses of the new runs and one case argued from the RTL are listed
  in the design review, section 3. `descriptors_out_table_empty` reaches
  the stall only for the renderer delays of its seed, and
  `descriptors_out_parked_on_empty` builds its state with lists in bank 1
  too and runs only without watermark and reserve, because the load as
  first described leaves descriptors free.
- The flow is not repeatable at placement. `optimize_mirroring` after
  legalization leaves cells in other orientations from run to run, so a
  rebuild may end on another database, and which one cannot be told
  beforehand.
- The ECO routes the whole block again, globally and in detail, so the
  port slack moves, by up to -16.1 ps on `rnd_head_rsp_addr[14]` setup
  in `func` at SS (integration notes, section 9). The estimate on its
  full global route warns of missing routes to some pins (EST-0350), so
  its repair there reads those nets without wires (run 35's record).
- The wider clock swaps moved the port registers' clock arrival: 24.8 ps
  from the mean at SS against run 34's 20.1 ps (limit 53.3 ps).
- The ECO's frozen-placement exceptions (`signoff/sakai_pbm_eco_removed.toml`)
  are generated from one frozen database by `make eco-except` and
  committed. A rebuild that ends on another database needs them written
  again.
- The ECO's new cells do not stand in the area that the floorplan
  reserved beside the free path. Three attempts that held them there
  missed setup at SS after the route (runs 20, 23 and 25, below); the
  stage places them among the cells that they connect to, and none of
  the signed-off block's cells moved.
- The scan stitch along the clock trees is longer than the placement
  stitch, and the workload power did not fall with the hold cells (169.2
  mW in run 34 against release 1.0.1's 169.1 mW).
- Three mutants survive; their reasons are below.
- The tags `v1.0`, `v1.0.1` and `v1.1` were not built again after this
  change. Their commits are unchanged.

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

The RTL was frozen at commit 950c2e7, and later RTL changes need a reason
from a report, a review or a failing test. Since then it has changed only
for the four mends of commits 7681800 and 9a35ff0. The main
bench of twelve runs and the directed bench of five pass, and so do the
sign-off tool's coverage and mutants checks. The mutants check catches
28 of 30 mutants over all modules and 19 of 20 in control logic, and the
main bench alone, which is what a release run counts, 27 of 30 and 19 of
20. Three survive. One (the bitmap macro's clock inverted) cannot be seen at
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
caught a slot compare stuck at 0. On run 34's database its netlist patch
adds 510 cells and removes 101, which `signoff/sakai_pbm_eco_removed.toml`
lists as exceptions to the frozen placement.

Three attempts held the new cells in the kept area beside the free path
and missed setup at SS after the route: run 20 did not route, run 23
ended at -27.9 ps and run 25 at -32.3 ps. Run 27
(`runs/27_write_queue_eco_connections.rst`) found the cause: the frozen
placement left the write queue's tags and the free path's registers 40
to 95 um from the kept area, so the check's wires ran up to 119 um. The
stage now places the new cells among the cells that they connect to,
takes each reset-tree input from the nearest leaf, repairs the new logic
again on the global route's parasitics, and after the route swaps cells
on failing paths or near the slew limit, and late clock tree cells, to
SLVT in place. Run 27's route of the whole block took `clk` skew to
60.2 ps against 60 ps through one balance leaf of five registers; the
leaf swap of commit ed4d6cb brings it to 52.1 ps. In run 36 the stage
adds 763 cells, moves none, routes with 0 violations and signs off (table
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

`make test` runs `signoff run signoff/sakai_pbm.toml --only lock,design,bench,coverage,mutants`,
then the directed bench (`make bench-directed`), and then the flow through
placement with its checks (`make ci-flow`):
placed timing, the floorplan and scan check, `signoff run --early` on the
placed database, and sign-off's crossings check on the synthesized netlist
and the placed database (`make flow-crossings`).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the Verilator bench and runs its twelve runs |
| `make bench-directed` | Builds the directed Verilator bench and runs its eight runs |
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
| `tb/` | Top-level bench, directed bench and four-state bench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | Generated cases and planted faults |
| `flow/` | Tcl flow library, per-block settings and mode constraints |
| `scripts/` | Project checks (floorplan, targets, scan shift, hand-off views) and generators (feed points, pin order, hand-off SDC) |
| `signoff/` | Locked limits, sign-off configuration, pending list |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Run table, run records and layout picture |
