#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V", re.M)


class CannotRun(Exception):
    pass


def nominal(log):
    if not log.is_file():
        raise CannotRun(f"{log} is missing")
    found = SUPPLY.search(log.read_text(errors="replace"))
    if not found:
        raise CannotRun(f"{log} gives no supply voltage")
    return float(found.group(1))


# A ground rail rises where a power rail falls, so the drop is the distance
# from the rail's own voltage.
def worst_drop(table, volts):
    worst = None
    with open(table, newline="") as handle:
        rows = csv.DictReader(handle)
        if not rows.fieldnames or "Voltage" not in rows.fieldnames:
            raise CannotRun(f"{table} has no Voltage column")
        for row in rows:
            try:
                drop = abs(float(row["Voltage"]) - volts)
            except (TypeError, ValueError):
                raise CannotRun(f"{table} line {rows.line_num} has no number for Voltage")
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise CannotRun(f"{table} holds no node")
    return worst


def level(folder):
    if not folder.is_dir():
        raise CannotRun(f"{folder} does not exist")
    tables = sorted((folder / "ir").glob("*.voltage.csv"))
    if not tables:
        raise CannotRun(f"no ir/*.voltage.csv in {folder}")
    found = {}
    for table in tables:
        rail = table.name.removesuffix(".voltage.csv")
        volts = nominal(folder / "ir" / f"{rail}.log")
        found[rail] = (volts, *worst_drop(table, volts))
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels added per rail.")
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top")
    parser.add_argument("--partition", type=Path, required=True, help="sign-off folder of the partition")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="static drop allowed, top and partition together")
    parser.add_argument("--out", type=Path, help="folder for ir_sum.txt")
    args = parser.parse_args()

    try:
        levels = [(folder, level(folder)) for folder in (args.top, args.partition)]
        rails = [set(found) for folder, found in levels]
        if rails[0] != rails[1]:
            raise CannotRun(f"the levels analyse different rails: {sorted(rails[0])} and {sorted(rails[1])}")
        supplies = [max(volts for volts, *_ in found.values()) for folder, found in levels]
        if abs(supplies[0] - supplies[1]) > 1e-3:
            raise CannotRun(f"the levels were analysed at {supplies[0]} V and {supplies[1]} V")
    except (CannotRun, OSError) as reason:
        print(f"IR sum cannot run: {reason}")
        return 2
    supply = supplies[0]

    # TABLE
    lines = [f"{'level':<10} {'rail':<5} {'rail_V':>7} {'drop_mV':>8} {'drop_pct':>9}  worst node"]
    over = []
    for rail in sorted(rails[0]):
        total = 0.0
        for folder, found in levels:
            volts, drop, row = found[rail]
            total += drop
            node = f"{row.get('Instance', '?')} {row.get('Terminal', '')} {row.get('Layer', '')} " \
                   f"({row.get('X location', '?')}, {row.get('Y location', '?')})"
            lines.append(f"{folder.name:<10} {rail:<5} {volts:>7.3f} {drop * 1e3:>8.3f} "
                         f"{100 * drop / supply:>9.4f}  {node}")
        share = 100 * total / supply
        lines.append(f"{'sum':<10} {rail:<5} {'':>7} {total * 1e3:>8.3f} {share:>9.4f}  "
                     f"limit {args.limit_pct}% of {supply} V")
        if share > args.limit_pct:
            over.append(f"{rail} {share:.3f}%")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)
        (args.out / "ir_sum.txt").write_text(text)
    print(text, end="")
    if over:
        print(f"summed drop over {args.limit_pct}%: {', '.join(over)}")
        return 1
    print(f"summed drop within {args.limit_pct}% on every rail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
