#!/usr/bin/env python3
# RXLL clock tree, lane and cell figures

import argparse
import csv
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RESULTS = ROOT / "build/rxll/results/asap7/rxll/base"
CORNERS = ["SS", "FF"]
CHECKS = ["core_clk_tree", "forwarded_clock_tree", "cfg_clk_balance", "lane_table", "slvt_share", "utilization"]
CLOCK_CHECKS = CHECKS[:4]

# Limits in ps and percent
CORE_INSERTION = 350.0
CORE_SKEW = 80.0
SRAM_EARLY = 30.0
FORWARDED_INSERTION = 120.0
LANE_SPREAD = 20.0
HALF_SPREAD = 50.0
CFG_OFFSET = 40.0
ROOT_FANOUT = 32
SLVT_SHARE = 32.0
START_UTILIZATION = 52.0
MACRO_AREA = 6400.0

rows = []


def record(check, corner, figure, value, limit, passed):
    rows.append({"check": check, "corner": corner, "figure": figure,
                 "value": round(value, 1) if isinstance(value, float) else value, "limit": limit,
                 "verdict": "ok" if passed else "FAIL"})
    shown = f"{value:.1f}" if isinstance(value, float) else str(value)
    print(f"  {'ok  ' if passed else 'FAIL'}  {check:<21} {corner:<3} {figure:<44} {shown:>9}  {limit}")


def first_existing(paths):
    return next((path for path in paths if path.is_file()), None)


def run(command, environment, log, timeout):
    print(f"measure: {' '.join(str(part) for part in command[-1:])} on {Path(environment['MEASURE_ODB']).name}"
          f"{' at ' + environment['MEASURE_CORNER'] if 'MEASURE_CORNER' in environment else ''}")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s, see {log}"
    if result.returncode != 0:
        return f"openroad exited with status {result.returncode}, see {log}"
    return None


def openroad(script):
    return ["openroad", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts/measure" / script)]


def read_cells(log):
    figures = {"core_area_um2": None}
    classes = {}
    for line in open(log):
        words = line.split()
        if line.startswith("measure: core_area_um2"):
            figures["core_area_um2"] = float(words[2])
        elif line.startswith("measure: cells"):
            classes[words[2]] = (int(words[3]), float(words[4]))
    if not figures["core_area_um2"] and not classes:
        raise ValueError(f"no cell counts in {log}")
    figures["classes"] = classes
    return figures


# Loads on each clock port, as the session counts them
def read_roots(log):
    roots = {}
    for line in open(log):
        words = line.split()
        if line.startswith("measure: ") and words[2:4] == ["port", "drives"]:
            roots[words[1]] = int(words[4])
    return roots


def total(classes, kind, field):
    return sum(value[field] for key, value in classes.items() if key.split(",")[0] == kind)


def spread(values):
    return max(values) - min(values)


# Clock figures of one corner
def judge_clocks(corner, sinks, lanes, only, table):
    arrivals = {}
    missing = [row["pin"] for row in sinks if row["arrival_ps"] == ""]
    for row in sinks:
        if row["arrival_ps"] != "":
            arrivals.setdefault(row["clock"], []).append((row, float(row["arrival_ps"])))
    if missing:
        record("clock_arrivals", corner, f"clock pins without an arrival, first {missing[0]}", len(missing), "0", False)
    for clock in ("core_clk", "cfg_clk", "rx_fclk_a", "rx_fclk_b"):
        if clock not in arrivals:
            record("clock_arrivals", corner, f"no clock pins on {clock}", 0, "", False)
            return

    # core_clk at registers and SRAMs
    core = [time for _, time in arrivals["core_clk"]]
    srams = [time for row, time in arrivals["core_clk"] if row["kind"] == "sram"]
    flops = [time for row, time in arrivals["core_clk"] if row["kind"] != "sram"]
    core_mean = sum(core) / len(core)
    if "core_clk_tree" in only:
        record("core_clk_tree", corner, f"insertion, largest of {len(core)} pins", max(core), f"<= {CORE_INSERTION:.0f}",
               max(core) <= CORE_INSERTION)
        record("core_clk_tree", corner, "insertion, mean", core_mean, f"<= {CORE_INSERTION:.0f}", core_mean <= CORE_INSERTION)
        record("core_clk_tree", corner, "skew, SRAM pins included", spread(core), f"<= {CORE_SKEW:.0f}",
               spread(core) <= CORE_SKEW)
        record("core_clk_tree", corner, f"earliest of {len(srams)} SRAM pins ahead of the mean",
               core_mean - min(srams) if srams else float("nan"), f"<= {SRAM_EARLY:.0f}",
               len(srams) == 6 and core_mean - min(srams) <= SRAM_EARLY)
        print(f"        register spread without the SRAMs {spread(flops):.1f} ps")

    # Forwarded clocks at the capture flops
    lane_spread = {}
    for half, clock in (("a", "rx_fclk_a"), ("b", "rx_fclk_b")):
        capture = [(row, time) for row, time in arrivals[clock] if row["kind"] == "capture"]
        times = [time for _, time in capture]
        for lane in range(10):
            lane_times = [time for row, time in capture if row["lane"] == str(lane)]
            lane_spread[(half, str(lane))] = spread(lane_times) if len(lane_times) == 16 else None
        if "forwarded_clock_tree" in only:
            record("forwarded_clock_tree", corner, f"{clock} capture flops found", len(capture), "161", len(capture) == 161)
            if not capture:
                continue
            record("forwarded_clock_tree", corner, f"{clock} insertion, largest", max(times),
                   f"<= {FORWARDED_INSERTION:.0f}", max(times) <= FORWARDED_INSERTION)
            worst = max((value for key, value in lane_spread.items() if key[0] == half and value is not None), default=None)
            complete = all(lane_spread[(half, str(lane))] is not None for lane in range(10))
            record("forwarded_clock_tree", corner, f"{clock} spread, worst lane", worst if worst is not None else float("nan"),
                   f"<= {LANE_SPREAD:.0f}", complete and worst <= LANE_SPREAD)
            record("forwarded_clock_tree", corner, f"{clock} spread across the half", spread(times),
                   f"<= {HALF_SPREAD:.0f}", spread(times) <= HALF_SPREAD)

    # cfg_clk against core_clk
    if "cfg_clk_balance" in only:
        cfg = [time for _, time in arrivals["cfg_clk"]]
        offset = sum(cfg) / len(cfg) - core_mean
        record("cfg_clk_balance", corner, "cfg_clk mean insertion less core_clk mean", offset,
               f"within +-{CFG_OFFSET:.0f}", abs(offset) <= CFG_OFFSET)

    # Lane slack and spread
    if "lane_table" in only:
        bad = []
        for row in lanes:
            key = (row["half"], row["lane"])
            setup = float(row["setup_ps"]) if row["setup_ps"] else None
            hold = float(row["hold_ps"]) if row["hold_ps"] else None
            lane_spread_ps = lane_spread.get(key) if row["lane"] != "valid" else None
            table.setdefault(key, {})[corner] = (setup, hold, lane_spread_ps)
            if setup is None or hold is None or setup < 0 or hold < 0:
                bad.append(f"{row['half'].upper()}{row['lane']}")
            elif row["lane"] != "valid" and (lane_spread_ps is None or lane_spread_ps > LANE_SPREAD):
                bad.append(f"{row['half'].upper()}{row['lane']}")
        worst_setup = min((float(row["setup_ps"]) for row in lanes if row["setup_ps"]), default=float("nan"))
        worst_hold = min((float(row["hold_ps"]) for row in lanes if row["hold_ps"]), default=float("nan"))
        complete = len(lanes) == 22 and all(row["setup_ps"] and row["hold_ps"] for row in lanes)
        record("lane_table", corner, "worst setup slack, PHY pins to capture", worst_setup, ">= 0",
               complete and worst_setup >= 0)
        record("lane_table", corner, "worst hold slack, PHY pins to capture", worst_hold, ">= 0",
               complete and worst_hold >= 0)
        record("lane_table", corner, "lanes out of budget", len(bad), "0", not bad)
        if bad:
            print(f"        lanes out of budget: {' '.join(bad)}")


def write_table(table, folder):
    def show(value):
        return "" if value is None else f"{value:.1f}"

    keys = [(half, str(lane)) for half in "ab" for lane in range(10)] + [("a", "valid"), ("b", "valid")]
    with open(folder / "lanes.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["lane", "corner", "setup_slack_ps", "hold_slack_ps", "clock_spread_ps"])
        for key in keys:
            for corner in CORNERS:
                setup, hold, lane_spread = table.get(key, {}).get(corner, (None, None, None))
                writer.writerow([f"{key[0].upper()}{key[1]}", corner, show(setup), show(hold), show(lane_spread)])
    lines = [".. list-table:: Capture timing by lane (ps)", "   :header-rows: 1", "",
             "   * - Lane", "     - Setup, SS", "     - Hold, SS", "     - Setup, FF", "     - Hold, FF",
             "     - Clock spread, SS", "     - Clock spread, FF"]
    for key in keys:
        name = f"{key[0].upper()} {key[1]}" if key[1] == "valid" else f"{key[0].upper()}{key[1]}"
        values = []
        for corner in CORNERS:
            setup, hold, _ = table.get(key, {}).get(corner, (None, None, None))
            values += [show(setup), show(hold)]
        values += [show(table.get(key, {}).get(corner, (None, None, None))[2]) for corner in CORNERS]
        lines.append(f"   * - {name}")
        lines += [f"     - {value}" for value in values]
    (folder / "lanes.rst").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, help="database with a built clock tree")
    parser.add_argument("--placed", type=Path, help="placed database")
    parser.add_argument("--synth", type=Path, help="synthesized database")
    parser.add_argument("--spef-dir", type=Path, default=ROOT / "build/signoff/rxll/parasitics")
    parser.add_argument("--out", type=Path, default=ROOT / "build/measure")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--estimate", action="store_true",
                        help="estimate the final database's wires from placement when sign-off's parasitics are missing or older")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    only = set(args.only)
    failures = []
    if shutil.which("openroad") is None:
        print("measure: FAIL openroad is not on PATH")
        print("MEASURE FAIL")
        return 1

    # Pick the databases
    final = ROOT / "build/rxll/final.odb"
    clock_db = args.odb or first_existing([final, RESULTS / "6_final.odb", RESULTS / "5_route.odb", RESULTS / "4_cts.odb"])
    placed_db = args.placed or first_existing([ROOT / "build/rxll/placed.odb", RESULTS / "3_place.odb"])
    synth_db = args.synth or RESULTS / "1_synth.odb"
    jobs = {}
    if only & set(CLOCK_CHECKS):
        if clock_db is None or not clock_db.is_file():
            failures.append("no database with a clock tree (final or 4_cts)")
        else:
            # Use sign-off's parasitics only for the layout that it extracted them from
            # The final database is measured on sign-off's parasitics, unless --estimate is given:
            # run13's own checks ran before its sign-off run and read placement estimates (core_clk
            # skew 47.2 ps at SS, against 31.2 ps on the sign-off parasitics) without failing.
            for corner in CORNERS:
                spef = args.spef_dir / f"{corner}.spef"
                is_final = final.is_file() and clock_db.resolve() == final.resolve()
                use = (is_final and spef.is_file() and spef.stat().st_mtime >= final.stat().st_mtime)
                if is_final and not use and not args.estimate:
                    failures.append(f"no sign-off parasitics {spef} as new as the final database; "
                                    "run signoff first, or pass --estimate")
                    continue
                print(f"measure: {corner} parasitics {'from ' + str(spef) if use else 'estimated from placement'}")
                jobs[f"clock_{corner}"] = (openroad("clock_tree.tcl"), {
                    "MEASURE_ODB": str(clock_db), "MEASURE_CORNER": corner, "MEASURE_SPEF": str(spef) if use else "",
                    "MEASURE_OUT": str(args.out), "RXLL_ROOT": str(ROOT)})
    if "utilization" in only or "slvt_share" in only:
        for name, path in (("placed", placed_db), ("synth", synth_db)):
            if path is None or not path.is_file():
                failures.append(f"no {name} database")
            else:
                jobs[f"cells_{name}"] = (openroad("cells.tcl"), {"MEASURE_ODB": str(path)})
        if clock_db is not None and clock_db.is_file():
            jobs["cells_final"] = (openroad("cells.tcl"), {"MEASURE_ODB": str(clock_db)})

    # Run the sessions, two at a time
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {name: pool.submit(run, command, environment, args.out / f"{name}.log", args.timeout)
                   for name, (command, environment) in jobs.items()}
        problems = {name: future.result() for name, future in futures.items()}
    for name, problem in problems.items():
        if problem:
            failures.append(f"{name}: {problem}")
    print()

    # Judge the clock figures
    table = {}
    for corner in CORNERS:
        if f"clock_{corner}" not in jobs or problems.get(f"clock_{corner}"):
            continue
        try:
            sinks = list(csv.DictReader(open(args.out / f"sinks_{corner}.csv")))
            lanes = list(csv.DictReader(open(args.out / f"lanes_{corner}.csv")))
        except OSError as error:
            failures.append(f"{corner}: {error}")
            continue
        print(f"Clocks at {corner}, {clock_db.name}")
        roots = read_roots(args.out / f"clock_{corner}.log")
        flat = [f"{clock} port drives {count} pins" for clock, count in roots.items() if count > ROOT_FANOUT]
        if len(roots) != 4 or flat:
            failures.append(f"{corner}: {clock_db.name} has no built clock tree: {', '.join(flat) or 'no clock ports read'}")
            continue
        try:
            judge_clocks(corner, sinks, lanes, only, table)
        except (KeyError, ValueError) as error:
            failures.append(f"{corner}: unreadable line in sinks_{corner}.csv or lanes_{corner}.csv ({error})")
    if "lane_table" in only and table:
        write_table(table, args.out)
        print(f"measure: lane table in {args.out / 'lanes.csv'} and {args.out / 'lanes.rst'}")
        if any(corner not in entry for entry in table.values() for corner in CORNERS):
            failures.append("the lane table lacks a corner")

    # Judge the cell figures
    cells = {}
    for name in ("placed", "synth", "final"):
        if f"cells_{name}" in jobs and not problems.get(f"cells_{name}"):
            try:
                cells[name] = read_cells(args.out / f"cells_{name}.log")
            except (IndexError, ValueError) as error:
                failures.append(f"unreadable cell counts in cells_{name}.log ({error})")
    if "slvt_share" in only:
        print("Threshold mix, logic cells only (taps, fillers, decaps and macros left out)")
        for name in ("placed", "final"):
            if name in cells and (name == "placed" or placed_db is None or clock_db.resolve() != placed_db.resolve()):
                classes = cells[name]["classes"]
                logic = total(classes, "logic", 0)
                slvt = classes.get("logic,SL", (0, 0.0))[0]
                share = 100.0 * slvt / logic if logic else float("nan")
                where = (placed_db if name == "placed" else clock_db).stem
                record("slvt_share", "", f"{where}: SLVT, {slvt} of {logic} logic cells (%)", share, f"<= {SLVT_SHARE:.0f}",
                       logic > 0 and share <= SLVT_SHARE)
    if "utilization" in only and "placed" in cells and "synth" in cells:
        placed = cells["placed"]
        core_area = placed["core_area_um2"]
        used = sum(total(placed["classes"], kind, 1) for kind in ("logic", "tap", "macro"))
        start = total(cells["synth"]["classes"], "logic", 1) + MACRO_AREA
        print(f"Utilization, core {core_area:.0f} um2")
        record("utilization", "", f"placed: cells, taps and macros, {used:.0f} um2 (%)", 100.0 * used / core_area,
               "reported", core_area > 0)
        record("utilization", "", f"starting: synthesized cells + 6,400 um2 (%)", 100.0 * start / core_area,
               f"planned {START_UTILIZATION:.0f}", core_area > 0)

    # Summary
    with open(args.out / "summary.csv", "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=["check", "corner", "figure", "value", "limit", "verdict"])
        writer.writeheader()
        writer.writerows(rows)
    judged = {row["check"] for row in rows}
    for check in sorted(only - judged):
        failures.append(f"{check} was not measured")
    failed = sorted({f"{row['check']} {row['corner']}".strip() for row in rows if row["verdict"] == "FAIL"})
    failures += [f"{name} out of limit" for name in failed]
    print()
    for failure in failures:
        print(f"measure: FAIL {failure}")
    print("MEASURE FAIL" if failures else "MEASURE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
