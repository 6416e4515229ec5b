#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_targets.py    Targets that the sign-off command does not measure
# ------------------------------------------------------------------

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

import check_floorplan
from check_floorplan import Report

SLVT_SHARE_MAX = 0.25
UTILIZATION = 0.56
ASPECT = 0.75
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"(DFF|SDF)")
CLOCKS = ["clk", "apb_pclk"]
CORNERS = ["SS", "FF"]
TIME_LIMIT_S = 900


def run_openroad(script, log):
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=open(log, "w"), stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return f"openroad timed out after {TIME_LIMIT_S} s, see {log}"
    if result.returncode != 0:
        return f"openroad stopped with code {result.returncode}, see {log}"
    return None


def read_database(database, work, report):
    if not Path(database).is_file():
        report.check(False, f"database: {database} does not exist")
        return None
    name = Path(database).stem
    script = work / f"{name}_def.tcl"
    script.write_text(f"read_db {Path(database).resolve()}\nwrite_def {work / name}.def\n")
    error = run_openroad(script, work / f"{name}_def.log")
    if error:
        report.check(False, f"database: {error}")
        return None
    return check_floorplan.read_def(work / f"{name}.def")


# ------------------------------------------------------------------
# Cells, outline and utilization
# ------------------------------------------------------------------

def core_box(design):
    units = design["units"]
    rows = design["rows"]
    return (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[0] + r[2] * r[3] for r in rows) / units, max(r[1] for r in rows) / units + ROW_HEIGHT_UM)


def planned_area(design, sizes, report):
    cells = slvt = 0
    cell_area = macro_area = 0.0
    flop_area = sizes[SCAN_FLOP][0] * sizes[SCAN_FLOP][1]
    for name, (master, _) in design["components"].items():
        if master not in sizes:
            report.check(False, f"cells: {name} is a {master}, which no LEF defines")
            continue
        width, height = sizes[master]
        if master.startswith("fake"):
            macro_area += width * height
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        cells += 1
        slvt += master.endswith("_SL")
        cell_area += flop_area if FLOP.match(master) else width * height
    return cells, slvt, cell_area, macro_area


def check_cells(design, sizes, report):
    cells, slvt, _, _ = planned_area(design, sizes, report)
    share = slvt / cells if cells else 1.0
    print(f"cells: {cells} standard cells, {slvt} SLVT ({100 * share:.1f}%)")
    report.check(cells > 0 and share <= SLVT_SHARE_MAX,
                 f"cells: SLVT share {100 * share:.1f}% is over {100 * SLVT_SHARE_MAX:.0f}%")


def check_outline(design, settings, report):
    units = design["units"]
    x0, y0, x1, y1 = [v / units for v in design["die"]]
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    margin = settings["core_margin_um"]
    print(f"outline: die {x1 - x0:.3f} x {y1 - y0:.3f} um, core {width:.3f} x {height:.3f} um ({width * height:.1f} um2)")
    report.check(len(design["die"]) == 4, "outline: the die is not a rectangle")
    margins = (core[0] - x0, core[1] - y0, x1 - core[2], y1 - core[3])
    report.check(all(abs(m - margin) <= SITE_WIDTH_UM for m in margins),
                 f"outline: core margins {', '.join(f'{m:.3f}' for m in margins)} um, not {margin} um")
    report.check(abs(height - ASPECT * width) <= ROW_HEIGHT_UM + ASPECT * SITE_WIDTH_UM,
                 f"outline: aspect {width / height:.4f} is not 4:3 within a row ({width:.3f} x {height:.3f} um)")


def floorplan_core(area, utilization, aspect):
    # Rounded up to whole sites and rows, as flow/floorplan.tcl does.
    core_area = area / utilization
    width = SITE_WIDTH_UM * math.ceil(math.sqrt(core_area / aspect) / SITE_WIDTH_UM - 1e-9)
    height = ROW_HEIGHT_UM * math.ceil(width * aspect / ROW_HEIGHT_UM - 1e-9)
    return width, height


def check_freeze_outline(settings, report):
    frozen = [float(value) for value in settings.get("frozen_core_um", [])]
    cell_area = settings.get("freeze_cells_um2")
    macro_area = settings.get("freeze_macros_um2")
    if len(frozen) != 2 or not isinstance(cell_area, float) or not isinstance(macro_area, float):
        report.check(False, "utilization: the settings give no frozen core or freeze netlist area")
        return None
    area = cell_area + macro_area
    width, height = floorplan_core(area, UTILIZATION, ASPECT)
    print(f"utilization: the freeze netlist's {cell_area:.1f} um2 of cells, flops as {SCAN_FLOP}, and"
          f" {macro_area:.1f} um2 of macros give a core of {width:.3f} x {height:.3f} um at"
          f" {100 * UTILIZATION:.0f}% and 4:3")
    report.check(abs(width - frozen[0]) < 1e-6 and abs(height - frozen[1]) < 1e-6,
                 f"utilization: frozen core {frozen[0]:.3f} x {frozen[1]:.3f} um is not the core that the"
                 f" freeze netlist's area gives ({width:.3f} x {height:.3f} um)")

    # The core is rounded up, so the freeze netlist may fill up to a site
    # and a row less than the target.
    utilization = area / (frozen[0] * frozen[1])
    lowest = UTILIZATION * (frozen[0] - SITE_WIDTH_UM) * (frozen[1] - ROW_HEIGHT_UM) / (frozen[0] * frozen[1])
    print(f"utilization: {100 * utilization:.2f}% of the frozen core at RTL freeze")
    report.check(lowest - 1e-4 <= utilization <= UTILIZATION + 1e-4,
                 f"utilization: {100 * utilization:.2f}% at RTL freeze, not {100 * UTILIZATION:.0f}%"
                 " within a site and a row")
    return frozen, macro_area


def check_utilization(design, sizes, report, stage, freeze=None):
    _, _, cell_area, macro_area = planned_area(design, sizes, report)
    core = core_box(design)
    width, height = core[2] - core[0], core[3] - core[1]
    utilization = (cell_area + macro_area) / (width * height)
    print(f"utilization: {cell_area:.1f} um2 of cells, flops as {SCAN_FLOP}, and {macro_area:.1f} um2 of macros"
          f" fill {100 * utilization:.2f}% of the core {stage} (not judged)")
    if freeze is None:
        return

    # The current netlist must sit in the frozen outline with the freeze
    # netlist's macros.
    frozen, freeze_macro_area = freeze
    report.check(abs(width - frozen[0]) < 1e-3 and abs(height - frozen[1]) < 1e-3,
                 f"outline: core {width:.3f} x {height:.3f} um is not the frozen core"
                 f" {frozen[0]:.3f} x {frozen[1]:.3f} um")
    report.check(abs(macro_area - freeze_macro_area) < 0.1,
                 f"utilization: {macro_area:.1f} um2 of macros, not the freeze netlist's {freeze_macro_area:.1f} um2")


def check_pins(def_file, args, report):
    result = subprocess.run([sys.executable, str(Path(__file__).with_name("check_floorplan.py")),
                             "--settings", args.settings, "--def", str(def_file), "--limits", args.limits,
                             "--lef", *args.lef], capture_output=True, text=True, timeout=TIME_LIMIT_S)
    lines = result.stdout.splitlines()
    if result.returncode not in (0, 1) or not any("FLOORPLAN CHECK" in line for line in lines):
        report.check(False, f"pins: check_floorplan.py did not finish: {result.stderr.strip()[-200:]}")
        return
    misses = [line for line in lines if line.startswith("FAIL pins:")]
    for line in misses[:10]:
        print(line)
    print(f"pins: {len(misses)} pins off their edge (check_floorplan.py)")
    report.check(not misses, f"pins: {len(misses)} pins are not on their interface's edge")


# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

def plan_clock_targets(plan):
    targets = {}
    for line in Path(plan).read_text().splitlines():
        match = re.match(r"\s*``?(clk|apb_pclk)``?\s+(\d+(?:\.\d+)?)\s+(\d+(?:\.\d+)?)\s*$", line)
        if match:
            targets[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return targets


def measure_clock_trees(database, args, work, report):
    if not Path(database).is_file():
        report.check(False, f"clock trees: no post-CTS database at {database}")
        return
    root = Path(args.root).resolve()
    figures = {}
    if args.spef and not Path(args.spef).is_file():
        report.check(False, f"clock trees: no parasitics at {args.spef}")
        return
    # Clocks are propagated ahead of the estimate, or the clock nets are
    # left without wires, and clock wires take the layer that the tree was
    # built for. The macros' clock pins are advanced on purpose and stay
    # out of the skew, as the plan defines it.
    wires = (f"read_spef {Path(args.spef).resolve()}" if args.spef
             else "set_wire_rc -clock -layer $clock_wire_layer\nestimate_parasitics -placement")
    for corner in CORNERS:
        script = work / f"clock_{corner}.tcl"
        script.write_text(f"""\
source {root}/flow/{args.block}/setup.tcl
source {root}/flow/views.tcl
set threads 4
read_views {corner}
read_db {Path(database).resolve()}
read_sdc {root}/flow/constraints/func.sdc
set_parasitics
set_propagated_clock [all_clocks]
{wires}
set block [ord::get_db_block]
foreach clock {{{' '.join(CLOCKS)}}} {{
    set sinks 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {{
        if {{[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"}} {{
            incr sinks
        }}
    }}
    puts "root $clock $sinks"
    set latencies {{}}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {{
        if {{[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]}} {{
            continue
        }}
        set arrival [get_property $pin arrival_max_rise]
        if {{$arrival ne "" && $arrival ne "INF"}} {{
            lappend latencies $arrival
        }}
    }}
    puts "latency $clock [llength $latencies] [tcl::mathfunc::min {{*}}$latencies] [tcl::mathfunc::max {{*}}$latencies]"
}}
""")
        error = run_openroad(script, work / f"clock_{corner}.log")
        if error:
            report.check(False, f"clock trees: {corner}: {error}")
            continue
        log = (work / f"clock_{corner}.log").read_text()
        for clock in CLOCKS:
            root_line = re.search(rf"^root {clock} (\d+)$", log, re.M)
            latency = re.search(rf"^latency {clock} (\d+) (\S+) (\S+)$", log, re.M)
            if not root_line or not latency:
                report.check(False, f"clock trees: {corner}: no figures for {clock} in {work}/clock_{corner}.log")
                continue
            direct = int(root_line.group(1))
            sinks, earliest, latest = int(latency.group(1)), float(latency.group(2)), float(latency.group(3))
            report.check(direct <= 4, f"clock trees: {clock} has no tree, its port drives {direct} sinks")
            figures[(clock, corner)] = (sinks, latest - earliest, latest)
            print(f"clock trees: {clock} at {corner}: {sinks} sinks, skew {latest - earliest:.1f} ps,"
                  f" insertion {earliest:.1f} to {latest:.1f} ps")

    targets = plan_clock_targets(args.plan)
    for clock in CLOCKS:
        if clock not in targets:
            report.check(False, f"clock trees: the plan sets no skew or insertion target for {clock}")
            continue
        skew_max, insertion_max = targets[clock]
        for corner in CORNERS:
            if (clock, corner) in figures:
                _, skew, insertion = figures[(clock, corner)]
                report.check(skew <= skew_max, f"clock trees: {clock} skew {skew:.1f} ps at {corner},"
                                               f" over {skew_max:g} ps")
                report.check(insertion <= insertion_max, f"clock trees: {clock} insertion {insertion:.1f} ps"
                                                         f" at {corner}, over {insertion_max:g} ps")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database")
    parser.add_argument("--floorplan")
    parser.add_argument("--clock-tree")
    parser.add_argument("--spef")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--block", default="sakai_pbm")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not (args.database or args.floorplan or args.clock_tree):
        parser.error("give a database, a floorplan or a clock tree")

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = Report()
    settings = check_floorplan.read_settings(args.settings)
    sizes, _ = check_floorplan.read_lef(args.lef)

    if args.floorplan:
        freeze = check_freeze_outline(settings, report)
        design = read_database(args.floorplan, work, report)
        if design:
            check_utilization(design, sizes, report, "at the floorplan", freeze)
            check_outline(design, settings, report)

    if args.database:
        design = read_database(args.database, work, report)
        if design:
            check_cells(design, sizes, report)
            check_outline(design, settings, report)
            check_utilization(design, sizes, report, "placed")
            check_pins(work / f"{Path(args.database).stem}.def", args, report)

    if args.clock_tree:
        measure_clock_trees(args.clock_tree, args, work, report)

    print(f"{report.passes} checks passed, {len(report.failures)} failed")
    if report.failures:
        print("TARGET CHECK FAIL")
        sys.exit(1)
    print("TARGET CHECK PASS")


if __name__ == "__main__":
    main()
