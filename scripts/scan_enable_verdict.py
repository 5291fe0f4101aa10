#!/usr/bin/env python3
# ============================================================================
# scan_enable_verdict.py    Verdict of the scan enable timing sessions
# ============================================================================
"""Usage: scan_enable_verdict.py --level LEVEL --session REPORT PATHS EXIT ...

A session that exited non-zero or left an incomplete report fails, as
does a missing setup or hold session.
"""

import argparse
import pathlib
import sys

REQUIRED = ("level", "corner", "check", "bound_ps", "endpoints_timed", "scan_enable_pins",
            "scan_enable_pins_untimed", "endpoints_failing", "worst_slack_ps", "worst_endpoint",
            "tree_drivers_unannotated", "result")
CHECKS = {"setup": "SS", "hold": "FF"}


def read_report(path):
    values = {}
    failures = []
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if len(words) != 2:
            continue
        key, value = words
        if key == "failure":
            failures.append(value.strip())
        else:
            values[key] = value.strip()
    return values, failures


def judge(level, report, paths, exit_code):
    """Problems of one session and its figures, or None"""
    report = pathlib.Path(report)
    paths = pathlib.Path(paths)
    if not report.is_file() or report.stat().st_size == 0:
        problems = [f"no report {report}, session exit {exit_code}"]
        log = report.with_suffix(".log")
        if log.is_file():
            errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
            problems += [f"{log.name}: {line}" for line in errors[:3]]
        return problems, None
    values, failures = read_report(report)
    problems = [f"{report.name}: {failure}" for failure in failures]
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        problems.append(f"{report.name} lacks {', '.join(missing)}")
        return problems, None
    if values["level"] != level:
        problems.append(f"{report.name} is of {values['level']}, not {level}")
    if CHECKS.get(values["check"]) != values["corner"]:
        problems.append(f"{report.name}: {values['check']} at {values['corner']}")
    if exit_code != "0" and not failures:
        problems.append(f"{report.name}: session exit {exit_code}")
    if values["result"] != "PASS" and not failures:
        problems.append(f"{report.name}: result {values['result']}")
    try:
        timed = int(values["endpoints_timed"])
        untimed = int(values["scan_enable_pins_untimed"])
        failing = int(values["endpoints_failing"])
        unannotated = int(values["tree_drivers_unannotated"])
        worst = float(values["worst_slack_ps"])
    except ValueError:
        problems.append(f"{report.name}: a figure is no number")
        return problems, None
    if not failures and (timed == 0 or untimed or failing or unannotated or worst < 0):
        problems.append(f"{report.name}: {timed} endpoints, {untimed} untimed, {failing} failing, "
                        f"{unannotated} unannotated drivers, worst {worst:.1f} ps")
    text = paths.read_text() if paths.is_file() else ""
    if "Startpoint: scan_en" not in text or "slack (" not in text:
        problems.append(f"no paths from scan_en in {paths}")
    return problems, values


def main():
    parser = argparse.ArgumentParser(description="verdict of the scan enable timing")
    parser.add_argument("--level", required=True)
    parser.add_argument("--session", nargs=3, action="append", default=[],
                        metavar=("REPORT", "PATHS", "EXIT"))
    args = parser.parse_args()

    problems = []
    figures = {}
    for report, paths, exit_code in args.session:
        found, values = judge(args.level, report, paths, exit_code)
        problems += found
        if values:
            figures[values["check"]] = values
    for check in CHECKS:
        if check not in figures:
            problems.append(f"no {check} session")

    parts = []
    for check, values in figures.items():
        within = f" within {values['bound_ps']} ps" if check == "setup" else ""
        parts.append(f"{check} at {values['corner']}{within}, worst slack {float(values['worst_slack_ps']):.1f} ps "
                     f"over {values['endpoints_timed']} endpoints")
    summary = "; ".join(parts)
    if problems:
        for problem in problems:
            print(f"scan enable: {problem}")
        print(f"SCAN ENABLE FAIL: {args.level}" + (f", {summary}" if summary else ""))
        return 1
    print(f"SCAN ENABLE PASS: {args.level}, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
