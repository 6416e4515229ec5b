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

The picture is run 44's frozen database (the timing ECO's, `7_eco`),
drawn by `flow/image.tcl`.

The specification is `doc/plan.rst`, the ports, registers and ordering rules
are in `doc/interface.rst`, and `doc/integration.rst` holds the notes for chip
integration. `doc/design_review.rst` keeps the review findings and the test or
run that covers each, and `doc/protocol_models.rst` the two Murphi models.

## Targets and measured results

The figures come from run 44 (`runs/44_clean_signoff.rst`), one `make
signoff` on a fresh clone of commit 8bd0c75 with `build/` linked to an
empty folder. It built the block from synthesis, signed off the frozen
database, took the write-queue ECO on it and ran that database's
sign-off. Each figure is the sign-off run's unless the row names another
source.

| Target | Specification | Frozen, run 44 | ECO, run 44 |
|---|---|---|---|
| Setup and hold after the clock trees, SS and FF | no negative slack | setup +19.4 ps (SS) and +155.6 ps (FF), hold +28.2 ps (SS) and +9.2 ps (FF) (`reports/4_cts_timing.txt`); the global route ended at -16.8 ps (SS) and the final stage at -12.4 ps, both repaired by the timing ECO | new paths -48.5 ps at SS on placement estimates before their repair and +103.0 ps after it, +42.7 ps on the global route; 20 boundary nets given a buffer beside their driver, 5 of them for the 11 nets left slow at the global route; the block +7.3 ps (SS) after the route, hold +30.0 ps (SS) and +12.8 ps (FF) |
| Global route overflow | none before detailed routing | 0 | 0 |
| Detailed route violations | none | 0 (final stage, and the timing ECO's route of the whole block) | 0 (the route of the whole block, 8 passes) |
| Setup, extracted parasitics | no negative slack | func +8.0 ps at SS, +122.6 ps at TT, +172.4 ps at FF; shift +794.7, +878.9 and +922.8 ps; TNS 0 | func +7.3 ps at SS, +121.2 ps at TT, +171.0 ps at FF; shift +794.3, +878.7 and +922.7 ps; TNS 0 |
| Hold, extracted parasitics | no negative slack | +31.7 ps at SS, +19.3 ps at TT, +10.1 ps at FF (func and shift); TNS 0 | +30.0 ps at SS, +21.8 ps at TT, +12.8 ps at FF; TNS 0 |
| Slew and capacitance | within Liberty's limits | no pin over (worst slew 276.2 ps against 320 ps at SS; capacitance 21.48 fF against 23.04 fF) | no pin over (worst slew 293.5 ps against 320 ps at SS; capacitance 21.86 fF against 23.04 fF) |
| Standard cells | about 48,000 (limit 96,000) | 67,741 synthesized, 76,343 placed | 68,328 synthesized from the patched RTL, 76,819 placed (582 added, 106 removed) |
| Hold cells (`hold*`, `make flow-hold-cells`) | recorded | 2,283 | not counted |
| Cell area | recorded | 11,820.4 um2 | 11,878.6 um2 |
| Macros | 22 | 22 | 22 |
| SLVT share | at most 25% | 11.1% of synthesized cells, 10.6% of placed cells at placement | not measured |
| Utilization (flops as scan flops) | starting 56%, fixed at RTL freeze | 56% at RTL freeze: 55.93% (run 12's netlist, which sized the frozen outline); the current netlist 56.60% at the floorplan and 60.37% after the timing ECO (measured) | 60.53% after the ECO (outline frozen) |
| Outline aspect (width to height) | 4:3 | core 219.402 x 164.700 um (1.332), die 223.722 x 169.020 um | the same (frozen) |
| Clock skew and insertion, routed, SS and FF | clk 60 and 400 ps, apb_pclk 40 and 250 ps | clk skew 54.6 ps (SS) and 53.6 ps (FF), insertion 283.4 to 337.9 ps (SS) and 176.4 to 230.0 ps (FF); apb_pclk 7.6 and 7.6 ps, insertion up to 98.5 ps (SS) (`check-clock-trees`) | clk skew 52.5 ps (SS) and 51.0 ps (FF), insertion 283.5 to 336.0 ps (SS) and 177.4 to 228.4 ps (FF); apb_pclk 7.6 and 7.6 ps (`check-clock-trees`) |
| Port register arrival | within 5% of the period or 30 ps of the mean | 22.3 ps at SS, 22.3 ps at FF in func (limit 53.3 ps) | 20.4 ps at SS, 22.3 ps at FF in func |
| Hold buffers on macro inputs | recorded | 165 of 626 after the clock trees (`reports/4_cts_macro_hold.txt`) | no change |
| Static IR drop per rail | 2% | 1.061% on VDD, 1.373% on VSS (estimate: abstract macros) | 1.061% on VDD, 1.373% on VSS (estimate) |
| Power, workload | recorded | 169.1 mW at TT, 146.9 mW of it in the macros (estimate) | 169.2 mW (estimate) |
| DRC | no class of error beyond a stock block's | 0 markers in judged rules | 0 |
| LVS (connectivity traced from the GDS) | clean | clean | clean |
| Appends a cycle, sustained workload | at least 1.8, or 0.9 at width 2 | 3.485 (bench run `workload`) | 3.485 on the patched RTL |
| Lines a cycle, sustained workload | at least 0.45, or 0.225 at width 2 | 0.836 (bench run `workload`) | 0.836 on the patched RTL |
| Head fetch latency without contention | at most 5 cycles | 4 cycles (bench run `workload`, commit 95d3b54) | the same on the patched RTL |
| ECO added cells | under 1,000 |  | 582 (510 from the netlist patch, 72 from its repairs and load split), 106 removed, 0 moved by sign-off's frozen check |
| Sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS sakai_pbm: 28 passed` | `SIGNOFF PASS sakai_pbm_eco: 29 passed` (`make handoff` run again after the stop of its first sign-off run, Status) |
| Release bars (`signoff run --release`) | pass | `SIGNOFF PASS sakai_pbm: 29 passed` (on run 44's database, in the run's clone) | `SIGNOFF PASS sakai_pbm_eco: 30 passed` (on run 44's ECO database, in the run's clone) |
| `make signoff` wall time |  | 2 h 54 min 4 s for the frozen part (03:51:29 to 06:45:33) | the ECO stage from 06:45 to 08:08:01 (GDS); its sign-off, stopped at 08:50, ran again from 08:56 to 09:15 |

## Status

Run 44 (`runs/44_clean_signoff.rst`), one `make signoff` of commit
8bd0c75 from an empty `build/`, lays out the want mask of the tracker
(commit dc0ce1c) with release 1.4's design and flow. Its sign-off run of
the frozen database gave SIGNOFF PASS, with every project check passing.
It then built the write-queue ECO database, routed it with 0 violations
and passed the ECO database's clock-tree and scan checks, but the ECO
database's sign-off run was stopped at 08:50, after its slack check, when
the session that ran it was restarted. `make handoff` was run again in the
same clone on the same databases, and its sign-off run gave SIGNOFF PASS:

    SIGNOFF PASS sakai_pbm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sakai_pbm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

`signoff run --release`, the two commands of `make release`, then ran in
the run's clone on the same databases:

    SIGNOFF PASS sakai_pbm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sakai_pbm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

**Release 1.5** (tag `v1.5`) is this layout, and the release to use. Its
design files equal those of commit 8bd0c75. Release 1.4 (tag `v1.4`, run
43) is the one before it, without the want mask.

The faults found in releases 1.2 to 1.4 and their mends are listed below.

| Fault | Release | Mend | Runs |
|---|---|---|---|
| Binning stopped for good when the descriptors that flushes freed for a parked append of the ending pass were joined with chunks of a class that the parked bank had just been given, because the tracker read the banks' wants two cycles late during the pair hold | 1.4 | During the hold a class that a bank has just been given counts as wanted again only once the bank's own want shows it, and list-start pairs are formed one at a time, only while none is waiting (block specification, sections 5.5, 6.7 and 6.8) | `descriptors_out_parked_refill`, and `descriptors_out_parked_refill_bank0` with bank 0 in bank 2's role |
| Binning stopped for good when the descriptors that flushes freed for a parked append of the ending pass were joined into pairs of classes 1 to 3 that no bank of that pass wanted, while list-start formation waited for the last empty one | 1.3 | While a bank of the current pass holds a parked append, a free descriptor is joined only with a chunk of a class that a bank without the hold wants, and only such a class holds list-start formation back (block specification, sections 5.5, 6.7 and 6.8) | `descriptors_out_ended_banks_pairs`, with its chunk switches into classes 1 to 3 |
| Binning stopped for good when the pairs freed by flushes of the current pass went to banks whose sweep had ended, for their parked list starts of the next pass, while a bank of the current pass stayed parked | 1.3 | While a bank of the current pass holds a parked append, the tracker offers no pair of any class to the banks whose sweep has ended (block specification, sections 5.5, 6.7 and 6.8) | `descriptors_out_ended_banks_pairs` |
| Binning stopped for good while partial renders of the next pass, flushed in a bank whose sweep had ended, held overflow slots: the scan of bins outside the largest-bin table waited for every slot to be free | 1.2 | The scan waits only for partial renders of the current pass and passes over banks whose sweep has ended, and a partial render of a later pass never takes the last free slot (block specification, sections 5.5 and 6.8) | `descriptors_out_next_pass_slots`, `descriptors_out_slots_held` |
| After a short core reset during a snapshot, COMMIT[1] fell, rose again without a write, and the next SNAPSHOT write was lost | 1.2 | The core keeps its reset flag until the APB side returns it, which the APB side does once its three acknowledge stages are empty (section 6.10, interface specification sections 4 and 6) | `snapshot_reset_rewrite` |

Each fault is shown by a run of the directed testbench that fails on the
RTL before its mend and passes now. Release 1.4 holds the pair hold and
the formation mend of release 1.3's faults, and release 1.3 the two mends
of release 1.2's.

In release 1.4 the tracker read the banks' wants during the pair hold
through a lag of two cycles, and only its offer masked the pair being
offered and the pair just handed over. A descriptor that a flush freed
for a parked append could then be joined with a chunk of a class that
the parked bank had just been given, and that pair waited for the
notice, which waited for the parked bank. Commit dc0ce1c masks the wants
in the same way wherever the tracker reads them during the hold, and
forms list-start pairs one at a time then, since a want shows room for
one pair only (block specification, section 6.7). The directed run
`descriptors_out_parked_refill` builds the case in bank 2, and
`descriptors_out_parked_refill_bank0` with bank 0 in bank 2's role. On
the RTL of release 1.4 both end with no notice 1 within 15,000 cycles of
the late fetch, STATUS 0x15, 0 free descriptors and 7,123 free units. On
the mended RTL notice 1 follows 336 and 339 cycles after the fetch. Both
runs also failed before the mend and passed after it on hand-built
copies of the RTL at expander width 2. The first run is in both sign-off
configurations' extra bench. The second was written after run 44 had
started and is in `make bench-directed` only.

Passed in run 44 on the frozen database: `check-targets` (12 of 12),
`check-clock-trees` (12 of 12), `scan-shift` (15,474 flops in 8 chains)
and `four-state`, and on the ECO database `check-clock-trees` and
`scan-shift`. Both sign-off runs passed their bench, coverage and
mutants checks. The frozen sign-off run passed the main bench's twelve
runs and ten of the directed bench's twelve as an extra bench (all but
`descriptors_out_ended_banks_pairs` and
`descriptors_out_parked_refill_bank0`), with coverage at 99.62% of lines
and 99.23% of branches. The mutants check caught 28 of 30 mutants
overall and 19 of 20 in control logic. The directed bench itself (`make
bench-directed`) runs in `make test`. It passed with its eleven runs of
commit 8bd0c75, and the twelfth was run alone on the RTL of that commit.
The CI rehearsal of commit 3575327, in a fresh clone with an empty
environment, passed in 25 min 4 s, with all twelve directed runs
passing.

The directed run `errors_at_core_reset` catches a lost reset of the
expander's error flags `err_box` and `err_command`, which keep their
value through a core reset when the link takes a primitive with an empty
box, or a word with an unknown command, at the last `clk` edge before
`rst_n` falls (interface specification, section 4). `make
bench-directed-fault` plants each lost reset
(`tests/faults/expander_box_error_reset.patch`,
`tests/faults/expander_command_error_reset.patch`) in a copy of the RTL
and passes only if the run fails there, as it did at commit 3a2a62c,
reading ERRORS 0x2 and 0x1 after the reset. Both sign-off configurations
list the run in their extra bench.

Open:

- `clk` skew stands at 54.6 and 53.6 ps on run 44's frozen database and
  52.5 and 51.0 ps on its ECO database, against the plan's 60 ps. The
  gate swap was judged on one placement, and the leaf balance and the
  leaf swaps judge the arrivals at SS only.
- Hold at FF is +10.1 ps on run 44's frozen database and +12.8 ps on its
  ECO database. Run 42's frozen database read +0.3 ps there.
- The ECO's load split buffers every new load of a signed-off net whose
  driver or new loads read over 256 ps, a threshold set from run 41's
  figures alone. In run 44 it split 20 nets, 5 of them for the 11 nets
  left slow at the global route.
- The timing ECO's wire split and its long-net hold round were set from
  run 40's database alone: the split takes loads over 304 ps whose slew
  comes more than half from the wire, and the round keeps nets whose
  pins span more than 30 um. In run 41 the split took one net (49
  loads), and the first hold round left some endpoints under its margin
  (RSZ-0064), which the second round repaired.
- Sign-off's `lock` check holds the main testbench equal to a fixed
  copy, so the runs of the mends stand in a second testbench,
  `tb/sakai_pbm_directed_tb.sv`. `make test` runs it (`make
  bench-directed`), and both sign-off configurations list ten of its twelve
  runs (all but `descriptors_out_ended_banks_pairs` and
  `descriptors_out_parked_refill_bank0`) as an extra bench,
  so the coverage and mutants checks count them, but a release run does
  not.
- A snapshot that completes within three `apb_pclk` cycles and one `clk`
  cycle of a core reset's assertion may hold the capture from before the
  reset (interface specification, section 6). The window is set by the
  synchronizers.
- No run sets ERRORS[3], as every testbench answers writes OKAY, and no
  run makes a dropped tile-complete or a non-zero B response in the
  cycle before a core reset, so lost resets of `err_tile` and
  `err_bresp` are not judged (design review, section 3).
- The runs of the want mask park a bank on a list start, at one seed,
  with WATERMARK at 0x7FFF and no descriptor reserve. A bank that parks on
  a chunk switch, and more than one bank of the current pass during the
  hold, are covered by reading the RTL only (design review, section 3).
- Weaknesses of the directed runs and cases argued from the RTL are
  listed in the design review, section 3. `descriptors_out_table_empty`
  reaches the stall only for the renderer delays of its seed,
  `descriptors_out_parked_on_empty` builds its state with lists in bank 1
  too and runs only without watermark and reserve, and the runs of the
  overflow slots read the number of held slots from the bench's debug
  prints. The withdrawal of a flush already sent when its bank's sweep
  ends is argued from the RTL and reached by no run.
- The flow is not repeatable at placement in every case. `optimize_mirroring`
  after legalization has left cells in other orientations from run to
  run, so a rebuild may end on another database. Runs 38 and 39, whose
  commits differ only in the timing ECO and the sign-off configurations,
  gave the same clock-tree stage but differed from the global route on
  (-20.9 ps and -20.1 ps of setup at SS at its end). A start of commit
  c21f645, whose flow equals run 41's up to the timing ECO, ended its
  global route at -3.1 ps where run 41 ended at -22.5 ps.
- The ECO routes the whole block again, globally and in detail, so the
  port slack moves (integration notes, section 9). The estimate on its
  full global route warns of missing routes to some pins (EST-0350), so
  its repair there reads those nets without wires.
- The ECO's new cells do not stand in the area that the floorplan
  reserved beside the free path. Three attempts that held them there
  missed setup at SS after the route (runs 20, 23 and 25, below); the
  stage places them among the cells that they connect to, and none of
  the signed-off block's cells moved.
- The scan stitch along the clock trees is longer than the placement
  stitch, and the workload power did not fall with the hold cells.
- Three mutants survive; their reasons are below.
- The tags `v1.0`, `v1.0.1`, `v1.1` and `v1.2` were not built again
  after these changes. Their commits are unchanged.

Every ECO script of the flow ran in run 44: the timing ECO's leaf
balance (282 buffers), wire split, repair, route and swaps (16 clock
tree cells), and the write-queue ECO's patch, placement, repair with its
load split (20 nets), route and swaps (2 clock tree cells). The timing
ECO's wire split took no net in runs 43 and 44 and one in run 41, and
the write-queue ECO's swap session changed no data-path cell in runs 41
to 44 but swapped 34 cells in run 38, so neither is taken as unneeded.
No ECO script or patch stands outside the flow.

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
for the four mends of commits 7681800 and 9a35ff0, the two of commit
1fd9c4a, the last-slot reserve register of commit b5a2d63, which took a
decode off the largest-entry search's path, the pair hold of commit
44fd9ef, the formation mend of commit e4f638c and the want mask of
commit dc0ce1c. The main bench of twelve runs and the directed bench of
twelve pass, and so do the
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
caught a slot compare stuck at 0. On run 44's database its netlist patch
adds 510 cells (run 43's: 486, run 41's: 441). `make eco-except` writes the removed
cells as exceptions to the frozen placement into the build
(`build/flow_eco/sakai_pbm/sakai_pbm_eco_removed.toml`), from the patch
report of the database at hand, ahead of the ECO's sign-off, which
includes that file.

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
added 763 cells, moved none, routed with 0 violations and signed off. In
run 38 it added 695 cells and routed with 0 violations, and its
sign-off failed only on the unlisted crossing (Status, above). In run 39
it added 644 cells, moved none, routed with 0 violations and signed off. In run 41 it
added 493 cells, moved none and routed with 0 violations, and its
sign-off failed on one pin's slew. In run 43 it added 505 cells, 15 of
them buffers of the load split, moved none and routed with 0 violations,
and it met every limit (Status, above). In run 44 it added 582 cells, 20 of
them buffers of the load split, moved none and routed with 0 violations
(Status, above).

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
| `make bench-directed` | Builds the directed Verilator bench and runs its twelve runs |
| `make bench-directed-fault` | Builds the directed bench on copies of the RTL with one error flag's reset removed (`tests/faults/expander_*_reset.patch`) and passes only if `errors_at_core_reset` fails on each |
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
