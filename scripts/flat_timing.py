#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Checks judged, by corner
JUDGED = {"setup": ("SS",), "hold": ("SS", "FF")}

# OpenSTA passes no rising edge through an ASAP7 ICG whose enable or test
# enable is held at 1: the condition of the fall-only arc becomes true and
# disables the default arc. Shift holds SE at 1, so the sessions read a copy
# of the cell library without that condition.
HELD_OPEN = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


class CannotRun(Exception):
    pass


def parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top", type=Path, required=True,
                        help="sign-off folder of the top (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--partition", type=Path,
                        help="sign-off folder of the partition; without it the top is timed alone")
    parser.add_argument("--design", default="weta_tgx")
    parser.add_argument("--partition-module", default="tgx_port")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"),
                        help="folder of DESIGN.MODE.sdc")
    parser.add_argument("--extra-sdc", type=Path, action="append", default=[],
                        help="read after the mode's constraints")
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="the corner's Liberty files, separated by spaces")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--unannotated-pct", type=float, default=0.5,
                        help="share of loaded nets that may lack parasitics")
    return parser


def timing_views(files, folder):
    views = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        text, count = HELD_OPEN.subn(r"\1", text)
        if not count:
            views.append(path.resolve())
            continue
        copy = folder / path.name.removesuffix(".gz")
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        views.append(copy.resolve())
    return views


# Inputs of every session
def inputs(args):
    liberty = {}
    for corner, files in args.liberty:
        liberty[corner] = files.split()
    sessions = []
    for mode in args.modes:
        sdc = [args.constraints / f"{args.design}.{mode}.sdc", *args.extra_sdc]
        for corner in args.corners:
            if not liberty.get(corner):
                raise CannotRun(f"no Liberty given for {corner}")
            files = {
                "TGX_NETLIST": args.top / "layout" / "final.v",
                "TGX_SPEF": args.top / "parasitics" / f"{corner}.spef",
            }
            if args.partition:
                files["TGX_PARTITION_NETLIST"] = args.partition / "layout" / "final.v"
                files["TGX_PARTITION_SPEF"] = args.partition / "parasitics" / f"{corner}.spef"
            for path in [*files.values(), *sdc]:
                if not path.is_file():
                    raise CannotRun(f"{path} is missing")
            sessions.append({"mode": mode, "corner": corner, "files": files, "sdc": sdc})
    views = {corner: timing_views(liberty[corner], args.out / "liberty" / corner) for corner in args.corners}
    for session in sessions:
        session["liberty"] = views[session["corner"]]
    return sessions


def run_session(args, script, session):
    name = f"{session['mode']}_{session['corner']}"
    folder = args.out / name
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.tsv"
    summary.unlink(missing_ok=True)

    # Session environment
    environment = dict(os.environ)
    environment.update({key: str(path.resolve()) for key, path in session["files"].items()})
    environment.update({
        "TGX_DESIGN": args.design,
        "TGX_PARTITION": args.partition_module if args.partition else "",
        "TGX_LIBERTY": " ".join(str(path) for path in session["liberty"]),
        "TGX_SDC": " ".join(str(path.resolve()) for path in session["sdc"]),
        "TGX_OUT": str(folder.resolve()),
        "TGX_UNANNOTATED_PCT": str(args.unannotated_pct),
    })
    log = folder / "session.log"
    started = time.monotonic()
    result = {"name": name, "mode": session["mode"], "corner": session["corner"], "records": [], "problem": ""}
    with open(log, "w") as handle:
        try:
            process = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                     stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     timeout=args.timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = None
    result["seconds"] = time.monotonic() - started

    # Outcome from the log and summary
    text = log.read_text(errors="replace")
    refusal = re.search(r"^cannot run: (.*)$", text, re.M)
    error = re.search(r"^Error:? (.*)$", text, re.M)
    if status is None:
        result["problem"] = f"timed out after {args.timeout} s"
    elif refusal:
        result["problem"] = refusal.group(1)
    elif error:
        result["problem"] = error.group(1)
    elif status != 0:
        result["problem"] = f"sta ended with status {status}, see {log}"
    elif not summary.is_file():
        result["problem"] = f"no summary written, see {log}"
    else:
        records = [line.split("\t") for line in summary.read_text().splitlines() if line]
        if not records or records[-1] != ["end"]:
            result["problem"] = f"summary ends early, see {log}"
        else:
            result["records"] = records
            problems = [fields[1] for fields in records if fields[0] == "problem"]
            result["problem"] = ", ".join(problems)
    return result


def run_all(args, script):
    args.out.mkdir(parents=True, exist_ok=True)
    sessions = inputs(args)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(lambda session: run_session(args, script, session), sessions))


def figures(result):
    found = {}
    for fields in result["records"]:
        if fields[0] in JUDGED and fields[1] != "path":
            found[fields[0], fields[1]] = fields[2]
    return found


def paths(result, check):
    return [fields[2:] for fields in result["records"] if fields[0] == check and fields[1] == "path"]


def number(value):
    try:
        return float(value)
    except (TypeError, ValueError):
        return None


def main():
    args = parser("Flat timing of the top with every partition copy in place.").parse_args()
    script = SCRIPTS / "flat_timing.tcl"
    try:
        results = run_all(args, script)
    except CannotRun as reason:
        print(f"flat timing cannot run: {reason}")
        return 2

    # SUMMARY TABLE
    lines = [f"{'mode':<6} {'corner':<6} {'setup_ps':>9} {'tns_ps':>10} {'fails':>6} "
             f"{'hold_ps':>9} {'tns_ps':>10} {'fails':>6} {'minutes':>7}  status"]
    missed = []
    unable = []
    for result in results:
        found = figures(result)
        misses = [f"{check} at {result['corner']} {result['mode']}" for check, corners in JUDGED.items()
                  if result["corner"] in corners and (number(found.get((check, "worst"))) or 0) < 0]
        missed += misses
        status = "missed" if misses else "ok"
        if not any(result["corner"] in corners for corners in JUDGED.values()):
            status = "reported"
        unread = [check for check in JUDGED if number(found.get((check, "worst"))) is None]
        if unread and not result["problem"]:
            result["problem"] = f"no {' or '.join(unread)} slack in the summary"
        if result["problem"]:
            unable.append(f"{result['name']}: {result['problem']}")
            status = "cannot run"
        lines.append(f"{result['mode']:<6} {result['corner']:<6} "
                     f"{found.get(('setup', 'worst'), '-'):>9} {found.get(('setup', 'tns'), '-'):>10} "
                     f"{found.get(('setup', 'failing'), '-'):>6} {found.get(('hold', 'worst'), '-'):>9} "
                     f"{found.get(('hold', 'tns'), '-'):>10} {found.get(('hold', 'failing'), '-'):>6} "
                     f"{result['seconds'] / 60:>7.1f}  {status}")

    # WORST PATHS
    details = []
    for result in results:
        for check in JUDGED:
            worst = paths(result, check)
            if worst:
                details.append(f"{check}, {result['mode']} {result['corner']}:")
                details += [f"  {slack:>9} ps  {start} -> {end}" for rank, slack, start, end in worst]
    text = "\n".join(lines + [""] + details) + "\n"
    (args.out / "summary.txt").write_text(text)
    print("\n".join(lines))
    if missed:
        print("negative slack: " + ", ".join(missed))
    for line in unable:
        print(f"cannot run {line}")
    if unable:
        return 2
    if missed:
        return 1
    print(f"flat timing met in {len(results)} sessions, worst paths in {args.out / 'summary.txt'}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
