#!/usr/bin/env python3
"""Check the hand-off timing models of the two corners against each other.

Each corner's model is written in a session of its own. With several corners
loaded in one session, the fast model would carry slow delays and hide hold
misses at the top. This check reads both models and fails when:
  - a model cannot be read, or has no clock-to-output, setup, hold or clock-tree arc;
  - the two models do not hold the same arcs;
  - any delay value of a clock-to-output or clock-tree arc in the fast model is
    not smaller than the same value in the slow model;
  - a line inside a timing group is not understood.
It prints PASS or FAIL and exits with status 1 on failure.
"""
import argparse
import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
COMPARED_TYPES = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
REQUIRED_TYPES = ("rising_edge", "setup_rising", "hold_rising",
                  "min_clock_tree_path", "max_clock_tree_path")


class ParseError(Exception):
    pass


def read_model(path):
    """Return {(pin, related_pin, timing_type, timing_sense, table): [values]}."""
    arcs = {}
    pin = None
    with open(path) as f:
        lines = f.read().split("\n")
    i = 0
    n = len(lines)
    while i < n:
        line = lines[i].strip()
        m = re.match(r'pin\("?([^")]+)"?\)\s*\{', line)
        if m:
            pin = m.group(1)
            i += 1
            continue
        if line.startswith("timing()"):
            if pin is None:
                raise ParseError(f"{path}:{i + 1}: timing group outside a pin")
            depth = 1
            attrs = {}
            tables = {}
            table = None
            i += 1
            while i < n and depth > 0:
                t = lines[i].strip()
                if t.endswith("{"):
                    depth += 1
                    m = re.match(r"(\w+)\((\w*)\)\s*\{", t)
                    if not m:
                        raise ParseError(f"{path}:{i + 1}: unparsed group '{t}'")
                    table = m.group(1)
                elif t == "}":
                    depth -= 1
                    table = None
                elif t.startswith("index_1") or t.startswith("index_2"):
                    pass
                elif t.startswith("values("):
                    if table is None:
                        raise ParseError(f"{path}:{i + 1}: values outside a table")
                    body = t[len("values("):].rstrip(";").rstrip(")")
                    nums = re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", body)
                    if not nums:
                        raise ParseError(f"{path}:{i + 1}: no numbers in '{t}'")
                    tables[table] = [float(x) for x in nums]
                else:
                    m = re.match(r'(\w+)\s*:\s*"?([^";]+)"?\s*;', t)
                    if not m:
                        raise ParseError(f"{path}:{i + 1}: unparsed line '{t}'")
                    attrs[m.group(1)] = m.group(2)
                i += 1
            ttype = attrs.get("timing_type")
            if ttype is None:
                raise ParseError(f"{path}: timing group of pin {pin} has no timing_type")
            for table, vals in tables.items():
                key = (pin, attrs.get("related_pin", ""), ttype,
                       attrs.get("timing_sense", ""), table)
                if key in arcs:
                    raise ParseError(f"{path}: arc {key} appears twice")
                arcs[key] = vals
            continue
        i += 1
    return arcs


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--fast", required=True, help="fast-corner Liberty model")
    ap.add_argument("--slow", required=True, help="slow-corner Liberty model")
    args = ap.parse_args()

    try:
        fast = read_model(args.fast)
        slow = read_model(args.slow)
    except (OSError, ParseError) as e:
        print(f"check_views: {e}")
        print("check_views: FAIL")
        return 1

    fails = []
    for name, model in (("fast", fast), ("slow", slow)):
        types = {k[2] for k in model}
        for t in REQUIRED_TYPES:
            if t not in types:
                fails.append(f"{name} model has no {t} arc")
    only_fast = sorted(set(fast) - set(slow))
    only_slow = sorted(set(slow) - set(fast))
    for k in only_fast[:5]:
        fails.append(f"arc only in the fast model: {k}")
    for k in only_slow[:5]:
        fails.append(f"arc only in the slow model: {k}")

    compared = 0
    worst = None
    for key in sorted(set(fast) & set(slow)):
        if key[2] not in COMPARED_TYPES or key[4] not in DELAY_TABLES:
            continue
        fv, sv = fast[key], slow[key]
        if len(fv) != len(sv):
            fails.append(f"{key}: {len(fv)} fast values against {len(sv)} slow")
            continue
        for a, b in zip(fv, sv):
            compared += 1
            ratio = a / b if b > 0 else float("inf")
            if worst is None or ratio > worst[0]:
                worst = (ratio, key, a, b)
            if a >= b:
                fails.append(f"{key}: fast {a:.2f} ps is not below slow {b:.2f} ps")
                break
    if compared == 0:
        fails.append("no clock-to-output or clock-tree delay was compared")

    def clock_tree(model, clock, kind):
        v = [model[k][0] for k in model
             if k[0] == clock and k[2] == f"{kind}_clock_tree_path" and k[4] == "cell_rise"]
        return f"{v[0]:.1f}" if v else "none"

    print(f"check_views: {len(fast)} fast and {len(slow)} slow tables, "
          f"{compared} delay values compared")
    for clock in ("core_clk", "cfg_clk", "rx_fclk_a", "rx_fclk_b"):
        print(f"check_views: {clock} clock tree rise, min/max ps: "
              f"fast {clock_tree(fast, clock, 'min')}/{clock_tree(fast, clock, 'max')}, "
              f"slow {clock_tree(slow, clock, 'min')}/{clock_tree(slow, clock, 'max')}")
    if worst:
        r, key, a, b = worst
        print(f"check_views: largest fast/slow ratio {r:.3f} on {key[0]} from {key[1]} "
              f"({key[2]}, {key[4]}): {a:.2f} against {b:.2f} ps")
    for f_ in fails[:20]:
        print(f"check_views: {f_}")
    if fails:
        print(f"check_views: FAIL ({len(fails)} problem(s))")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
