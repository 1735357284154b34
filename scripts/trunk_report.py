#!/usr/bin/env python3
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

INSERTION_PS = 600
SKEW_PS = 100
GATE_OUTPUT_SPREAD_PS = 30
# Budgets, reported and not judged
GATE_INPUT_SPREAD_PS = 20
LINK_INSERTION_PS = 350
LINK_SKEW_PS = 80


def over(value, limit):
    return (flat_timing.number(value) or 0) > limit


def mark(value, limit):
    return f"{'over' if over(value, limit) else 'within'} {limit}"


def session_table(result):
    records = result["records"]
    lines = [f"{result['mode']} {result['corner']}"]

    # GATES
    lines.append(f"  {'gate':<8} {'instance':<24} {'pin':<5} {'late_ps':>8} {'early_ps':>8} {'mid_ps':>8}")
    for fields in records:
        if fields[0] == "gate":
            region, instance, pin, late, early, middle = fields[1:7]
            lines.append(f"  {region:<8} {instance:<24} {pin:<5} {late:>8} {early:>8} {middle:>8}")
    spreads = {fields[1]: fields[2] for fields in records if fields[0] == "spread"}
    lines.append(f"  gate input spread {spreads.get('CLK', '-')} ps (budget {GATE_INPUT_SPREAD_PS}), "
                 f"output spread {spreads.get('GCLK', '-')} ps (limit {GATE_OUTPUT_SPREAD_PS})")

    # LEAF GROUPS
    lines.append(f"  {'group':<10} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} {'skew_ps':>8} "
                 f"{'inside':>6} {'in_mean':>8} {'top_mean':>8}  limits")
    for fields in records:
        if fields[0] == "group":
            region, count, low, mean, high, skew, inside, inside_mean, top_mean = fields[1:10]
            if not region.startswith("port"):
                inside, inside_mean, top_mean = "", "", ""
            lines.append(f"  {region:<10} {count:>6} {low:>8} {mean:>8} {high:>8} {skew:>8} "
                         f"{inside:>6} {inside_mean:>8} {top_mean:>8}  {mark(high, INSERTION_PS)}")
        elif fields[0] == "returns":
            region, count, low, mean, high, skew = fields[1:7]
            lines.append(f"  {region + ' ret':<10} {count:>6} {low:>8} {mean:>8} {high:>8} {skew:>8} "
                         f"{'':>6} {'':>8} {'':>8}  {mark(high, INSERTION_PS)}")
        elif fields[0] == "core":
            count, low, mean, high, skew = fields[1:6]
            lines.append(f"  {'core':<10} {count:>6} {low:>8} {mean:>8} {high:>8} {skew:>8} "
                         f"{'':>6} {'':>8} {'':>8}  {mark(high, INSERTION_PS)}, skew {mark(skew, SKEW_PS)}")

    # LINK CLOCKS
    links = [fields[1:8] for fields in records if fields[0] == "link"]
    if links:
        lines.append(f"  {'link':<8} {'copy':<10} {'sinks':>6} {'min_ps':>8} {'mean_ps':>8} {'max_ps':>8} {'skew_ps':>8}  limits")
        for clock, copy, count, low, mean, high, skew in links:
            lines.append(f"  {clock:<8} {copy:<10} {count:>6} {low:>8} {mean:>8} {high:>8} {skew:>8}  "
                         f"{mark(high, LINK_INSERTION_PS)}, skew {mark(skew, LINK_SKEW_PS)}")
    for fields in records:
        if fields[0] == "logic":
            lines.append(f"  note: {fields[1]} clock pins enter logic other than buffers, {' '.join(fields[2:])}")
    return lines


def judge(result):
    missed = []
    exceeded = []
    where = f"{result['mode']} {result['corner']}"
    for fields in result["records"]:
        if fields[0] == "core":
            if over(fields[4], INSERTION_PS):
                missed.append(f"{where}: core insertion {fields[4]} ps over {INSERTION_PS}")
            if over(fields[5], SKEW_PS):
                missed.append(f"{where}: core skew {fields[5]} ps over {SKEW_PS}")
        elif fields[0] == "spread" and fields[1] == "GCLK" and over(fields[2], GATE_OUTPUT_SPREAD_PS):
            missed.append(f"{where}: gate output spread {fields[2]} ps over {GATE_OUTPUT_SPREAD_PS}")
        elif fields[0] == "spread" and fields[1] == "CLK" and over(fields[2], GATE_INPUT_SPREAD_PS):
            exceeded.append(f"{where}: gate input spread {fields[2]} ps over the {GATE_INPUT_SPREAD_PS} ps budget")
        elif fields[0] == "link":
            clock, copy, high, skew = fields[1], fields[2], fields[6], fields[7]
            if over(high, LINK_INSERTION_PS):
                missed.append(f"{where}: {clock} insertion {high} ps in {copy} over {LINK_INSERTION_PS}")
            if over(skew, LINK_SKEW_PS):
                missed.append(f"{where}: {clock} skew {skew} ps in {copy} over {LINK_SKEW_PS}")
    return missed, exceeded


def document(lines):
    # Run times vary from build to build, so the hand-off copy leaves them out
    # and two clean builds can be compared with diff.
    kept = [line for line in lines if not line.endswith(" minutes")]
    title = "Core clock trunk report"
    text = [title, "=" * len(title), "",
            "Written by scripts/trunk_report.py (make trunk-report) from the sign-off parasitics",
            "of the routed top and partition. Regenerate it rather than edit it.", "", "::", ""]
    text += [f"   {line}" if line else "" for line in kept]
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = flat_timing.parser("Core clock trunk and leaf groups across the hierarchy.")
    parser.add_argument("--document", type=Path,
                        help="also write the report as a reStructuredText hand-off document")
    args = parser.parse_args()
    script = Path(__file__).resolve().parent / "trunk_report.tcl"
    try:
        results = flat_timing.run_all(args, script)
    except flat_timing.CannotRun as reason:
        print(f"trunk report cannot run: {reason}")
        return 2

    lines = ["Core clock insertion from clk_core and link insertion from each link pin, in ps,",
             "midway between early and late arrival of each sink's active edge. Inside counts a",
             "port group's sinks in its partition, and top_mean is the mean of the top's return registers,",
             "which the row marked ret gives alone. The context store's clock pin is the group ctx.", ""]
    missed = []
    exceeded = []
    unable = []
    for result in results:
        lines += session_table(result)
        if result["problem"]:
            unable.append(f"{result['name']}: {result['problem']}")
            lines.append(f"  cannot run: {result['problem']}")
        lines.append(f"  {result['seconds'] / 60:.1f} minutes")
        lines.append("")
        session_missed, session_exceeded = judge(result)
        missed += session_missed
        exceeded += session_exceeded
    lines += [f"limit missed, {line}" for line in missed]
    lines += [f"budget exceeded, {line}" for line in exceeded]
    text = "\n".join(lines) + "\n"
    (args.out / "trunk.txt").write_text(text)
    if args.document:
        args.document.write_text(document(lines))
    print(text, end="")
    for line in unable:
        print(f"cannot run {line}")
    if unable:
        return 2
    if missed:
        return 1
    print(f"trunk within {INSERTION_PS} ps insertion, {SKEW_PS} ps skew and {GATE_OUTPUT_SPREAD_PS} ps "
          f"gate output spread in {len(results)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
