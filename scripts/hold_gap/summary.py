#!/usr/bin/env python3
# RXLL estimated against routed hold slack

import argparse
import csv
import math
import statistics
import sys
from pathlib import Path

CORNERS = ["SS", "FF"]
CLASSES = ["scan SI", "elastic-buffer storage D", "SRAM inputs", "the rest"]
PERCENTILES = [0.90, 0.95, 0.99]

# Endpoints that the tree-step repair leaves near zero
NEAR_MISS_PS = 30.0

# Clock nets routed this far beyond their estimate count as detours.
# In run5 the five detours were 69 to 106 um over and no other clock net more than 12 um.
DETOUR_UM = 50.0
TOP_NETS = 10


class InputError(Exception):
    pass


def read_rows(path, key):
    if not path.is_file():
        raise InputError(f"missing {path}")
    with open(path, newline="") as handle:
        rows = {}
        for number, row in enumerate(csv.DictReader(handle), start=2):
            if None in row or any(value is None for value in row.values()):
                raise InputError(f"{path.name} line {number} has the wrong number of fields")
            rows[row[key]] = row
    if not rows:
        raise InputError(f"{path.name} has no rows")
    return rows


def number(row, field, path):
    try:
        return float(row[field])
    except ValueError:
        raise InputError(f"{path} has no number in {field} for {next(iter(row.values()))}") from None


# Nearest-rank percentile
def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))]


def core_arrivals(out, tag, corner):
    path = out / f"sinks_{tag}.csv"
    rows = read_rows(path, "pin")
    field = f"arrival_{corner.lower()}_ps"
    found = {pin: number(row, field, path.name) for pin, row in rows.items() if row["clock"] == "core_clk"}
    if not found:
        raise InputError(f"{path.name} has no core_clk pin")
    return found


def endpoint_class(row):
    instance = row["endpoint"].rsplit("/", 1)[0]
    if row["master"].startswith("fakeram"):
        return "SRAM inputs"
    if row["pin"] == "SI":
        return "scan SI"
    if (instance.startswith("u_eb_a.entry") or instance.startswith("u_eb_b.entry")) and row["pin"] == "D":
        return "elastic-buffer storage D"
    return "the rest"


# Extracted resistor sum and total capacitance of the named nets
def read_spef(path, wanted):
    print(f"hold_gap: reading {path} for {len(wanted)} clock nets", flush=True)
    scale_c = scale_r = None
    names = {}
    figures = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale_c = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                if scale_c is None or scale_r is None:
                    raise InputError(f"{path} gives no *C_UNIT or *R_UNIT before its nets")
                section = None
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                current = name if name in wanted else None
                if current:
                    figures[current] = [float(words[2]) * scale_c, 0.0]
            elif section == "map":
                words = line.split(maxsplit=1)
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1].strip()
            elif current is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res":
                words = line.split()
                if len(words) != 4:
                    raise InputError(f"unparsed resistor line in {path}: {line.strip()}")
                figures[current][1] += float(words[3]) * scale_r
    missing = sorted(set(wanted) - set(figures))
    if missing:
        raise InputError(f"{path} lacks {len(missing)} clock nets, first {missing[0]}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True, help="folder of the timing sessions' files")
    parser.add_argument("--spef", type=Path, required=True, help="extraction of the routed database")
    args = parser.parse_args()
    out = args.out
    records = []
    text = []

    # Compare core_clk arrival at both corners
    print("hold_gap: core_clk arrival", flush=True)
    text.append("core_clk arrival over the sinks of both databases (ps)")
    text.append(f"{'corner':<7}{'source':<11}{'sinks':>6}{'min':>8}{'max':>8}{'mean':>8}{'skew':>8}")
    for corner in CORNERS:
        routed = core_arrivals(out, "routed", corner)
        estimate = core_arrivals(out, "estimate", corner)
        pins = [pin for pin in routed if pin in estimate]
        if len(pins) < 0.99 * len(routed):
            raise InputError(f"only {len(pins)} of {len(routed)} routed core_clk pins are in the estimate")
        for source, arrivals in (("routed", routed), ("estimate", estimate)):
            times = [arrivals[pin] for pin in pins]
            low, high, mean = min(times), max(times), statistics.mean(times)
            text.append(f"{corner:<7}{source:<11}{len(times):>6}{low:>8.1f}{high:>8.1f}{mean:>8.1f}{high - low:>8.1f}")
            records += [("clock", f"{corner} {source}", "sinks", len(times)),
                        ("clock", f"{corner} {source}", "mean_ps", round(mean, 1)),
                        ("clock", f"{corner} {source}", "skew_ps", round(high - low, 1))]
    text.append("")

    # Measure each clock net's routed length against its estimate
    print("hold_gap: clock net lengths", flush=True)
    estimate_path = out / "clock_nets_estimate.csv"
    routed_path = out / "clock_wires.csv"
    estimated_nets = read_rows(estimate_path, "net")
    routed_nets = read_rows(out / "clock_nets_routed.csv", "net")
    wires = read_rows(routed_path, "net")
    lengths = []
    for net, row in wires.items():
        if net not in estimated_nets or estimated_nets[net]["estimate_um"] == "":
            continue
        if row["routed_um"] == "":
            raise InputError(f"clock net {net} has no routed wire in the routed database")
        routed_um = number(row, "routed_um", routed_path.name)
        estimate_um = number(estimated_nets[net], "estimate_um", estimate_path.name)
        lengths.append((routed_um - estimate_um, net, estimate_um, routed_um))
    if not lengths:
        raise InputError("no clock net is in both databases")
    lengths.sort(reverse=True)
    detoured = {net for over, net, _, _ in lengths if over > DETOUR_UM}
    top = lengths[:TOP_NETS]
    extracted = read_spef(args.spef, [net for _, net, _, _ in top])

    # Mark every instance whose clock passes through a detoured net
    def detoured_above(net):
        seen = set()
        while net in routed_nets and net not in seen:
            if net in detoured:
                return True
            seen.add(net)
            net = routed_nets[net]["input_net"]
        return False

    sinks_path = out / "sinks_routed.csv"
    below = {pin.rsplit("/", 1)[0] for pin, row in read_rows(sinks_path, "pin").items() if detoured_above(row["net"])}
    print(f"hold_gap: {len(detoured)} clock nets over their estimate by more than {DETOUR_UM:.0f} um, "
          f"{len(below)} clock pins below them", flush=True)

    # Compare FF hold slack per endpoint
    print("hold_gap: hold slack", flush=True)
    estimate_path = out / "hold_estimate.csv"
    routed_path = out / "hold_routed.csv"
    estimated = read_rows(estimate_path, "endpoint")
    routed = read_rows(routed_path, "endpoint")
    groups = {name: [] for name in ["all"] + CLASSES + ["clear of the detoured subtrees", "below a detoured net"]}
    unmatched = 0
    for pin, row in estimated.items():
        if row["master"] == "port":
            continue
        slack = number(row, "slack_ps", estimate_path.name)
        if slack >= NEAR_MISS_PS:
            continue
        if pin not in routed:
            unmatched += 1
            continue
        difference = slack - number(routed[pin], "slack_ps", routed_path.name)
        groups["all"].append(difference)
        groups[endpoint_class(row)].append(difference)
        instances = {pin.rsplit("/", 1)[0], row["startpoint"].rsplit("/", 1)[0]}
        groups["below a detoured net" if instances & below else "clear of the detoured subtrees"].append(difference)
    if unmatched > 0.01 * (unmatched + len(groups["all"])):
        raise InputError(f"{unmatched} endpoints of the estimate have no routed hold slack")
    if not groups["all"]:
        raise InputError("no endpoint of both databases has an estimated hold slack below "
                         f"{NEAR_MISS_PS:.0f} ps")
    text.append(f"FF hold slack, estimate less routed, endpoints with an estimated slack below {NEAR_MISS_PS:.0f} ps (ps)")
    text.append(f"{'endpoints':<32}{'count':>6}{'mean':>7}{'p90':>7}{'p95':>7}{'p99':>7}{'max':>7}")
    for name, values in groups.items():
        if not values:
            text.append(f"{name:<32}{0:>6}")
            records.append(("hold", name, "count", 0))
            continue
        figures = [statistics.mean(values)] + [quantile(values, fraction) for fraction in PERCENTILES] + [max(values)]
        text.append(f"{name:<32}{len(values):>6}" + "".join(f"{value:>+7.1f}" for value in figures))
        records.append(("hold", name, "count", len(values)))
        records += [("hold", name, f"{label}_ps", round(value, 1))
                    for label, value in zip(["mean", "p90", "p95", "p99", "max"], figures)]
    text.append("")

    # Derive the margin from the 99th percentile
    for name in ("all", "clear of the detoured subtrees"):
        if groups[name]:
            p99 = quantile(groups[name], 0.99)
            margin = math.ceil(p99)
            text.append(f"HOLD_SLACK_MARGIN from the p99 {'over ' if name == 'all' else ''}{name}: "
                        f"{p99:.1f} ps, so {margin} ps")
            records.append(("margin", name, "margin_ps", margin))
    slacks = [number(row, "slack_ps", routed_path.name) for row in routed.values()]
    misses = sum(1 for slack in slacks if slack < 0.0)
    text.append(f"Routed FF hold: worst {min(slacks):.1f} ps, {misses} endpoints below zero")
    records += [("routed hold", "FF", "worst_ps", round(min(slacks), 1)), ("routed hold", "FF", "misses", misses)]
    text.append("")

    # List the clock nets routed furthest beyond their estimate
    text.append(f"Clock nets routed furthest beyond their estimate ({len(detoured)} over by more than {DETOUR_UM:.0f} um)")
    text.append("R and C are the extracted resistor sum and total capacitance over the routed length")
    text.append(f"{'net':<40}{'est um':>8}{'routed um':>10}{'over um':>9}{'R ohm/um':>10}{'C fF/um':>9}")
    for over, net, estimate_um, routed_um in top:
        capacitance, resistance = extracted[net]
        resistance_per_um = resistance / routed_um if routed_um else float("nan")
        capacitance_per_um = capacitance / routed_um if routed_um else float("nan")
        text.append(f"{net:<40}{estimate_um:>8.0f}{routed_um:>10.0f}{over:>9.0f}{resistance_per_um:>10.1f}"
                    f"{capacitance_per_um:>9.3f}")
        records += [("detour", net, "estimate_um", round(estimate_um, 1)), ("detour", net, "routed_um", round(routed_um, 1)),
                    ("detour", net, "over_um", round(over, 1)), ("detour", net, "r_ohm_per_um", round(resistance_per_um, 1)),
                    ("detour", net, "c_ff_per_um", round(capacitance_per_um, 3))]

    # Write both summaries
    with open(out / "summary.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "row", "figure", "value"])
        writer.writerows(records)
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    print()
    print("\n".join(text))
    print(f"hold_gap: summary in {out / 'summary.txt'} and {out / 'summary.csv'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"hold_gap: {error}")
        sys.exit(1)
    except KeyError as error:
        print(f"hold_gap: no column or net {error} in the session files")
        sys.exit(1)
