#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_check.py    Verdicts and own checks of earlier releases
# ----------------------------------------------------------------------------
"""Judge a rebuild of earlier releases from their commit.

Releases 1.0 to 1.3 come from one make signoff, release 2.0 from make
signoff-b and release 3.0 from the make signoff of its own commit. Each
exits non-zero because of listed power misses, so each release is judged
instead by its sign-off reports and by the lines that the project's own
checks print into the make log.
"""

import argparse
import json
import re
import sys
from collections import namedtuple

Check = namedtuple("Check", "label pattern count")
Release = namedtuple("Release", "number config start checks allowed others", defaults=((),))

# ----------------------------------------------------------------------------
# Releases and their checks
# ----------------------------------------------------------------------------

MAKE = r"^make(\[\d+\])?: "


def signoff_line(config):
    return Check("sign-off", rf"^SIGNOFF PASS {config}:", 1)


# Every release runs these on its routed netlist. The reset check runs on the
# RTL and on the netlist, and prints its line for each.
LAYOUT_CHECKS = [
    Check("scan shift", r"^scan shift: .*, 16 of 16 chains pass$", 1),
    Check("reset check", r"^reset check: 5 of 5 outputs known$", 2),
    Check("power", r"^power: (every target met|MISS half load)$", 1),
    Check("slvt", r"^slvt: PASS ", 1),
    Check("clock tree SS", r"^clock_tree_SS: PASS ", 1),
    Check("clock tree TT", r"^clock_tree_TT: PASS ", 1),
    Check("clock tree FF", r"^clock_tree_FF: PASS ", 1),
    Check("utilization", r"^utilization: PASS ", 1),
    Check("view check SS", r"^view_check_SS: PASS ", 1),
    Check("view check TT", r"^view_check_TT: PASS ", 1),
    Check("view check FF", r"^view_check_FF: PASS ", 1),
]

EQUIVALENCE = Check("equivalence", r"^equivalence final: PASS$", 1)
BENCH_RTL = Check("bench-rtl", r"^bench-rtl: ([1-9][0-9]*) of \1 runs pass on rtl$", 1)
SPARE_CHECK = Check("spare check", r"^spare_check: PASS$", 1)
NEGATIVE_PROOF = Check("eco2-equivalence-old", r"^eco2-equivalence-old: PASS\b", 1)

# The half-load miss of signoff/pending, as each release's power step prints
# it: the table row, the script's last line and make's report of the step.
# The miss is allowed only while its row stands in that file.
PENDING_KEY = "half_load_power"
HALF_LOAD_MISS = [
    (r"^half load .* MISS$", 1),
    (r"^power: MISS half load$", 1),
    (MAKE + r"\*\*\* \[mk/power\.mk:\d+: power\] Error 1$", 1),
]


def wrapper_error(makefile, target):
    return (MAKE + rf"\*\*\* \[{re.escape(makefile)}:\d+: {target}\] Error 1$", 1)


# The ECO 2 proof against release 1.1's RTL must fail, and make ignores its
# exit. Its wrapper's error and that of the top-level signoff target follow
# from the half-load miss, since every other failure prints its own line.
RELEASES = [
    Release("1.0", "hazelton_nr", None,
            [signoff_line("hazelton_nr"), EQUIVALENCE] + LAYOUT_CHECKS,
            HALF_LOAD_MISS),
    Release("1.1", "hazelton_nr_eco1", r"^(\S*/)?make eco1-gds eco1-views$",
            [signoff_line("hazelton_nr_eco1"), EQUIVALENCE, BENCH_RTL] + LAYOUT_CHECKS,
            HALF_LOAD_MISS + [wrapper_error("mk/eco1.mk", "eco1-signoff")]),
    Release("1.2", "hazelton_nr_spares", r"^(\S*/)?make spares-gds spares-views$",
            [signoff_line("hazelton_nr_spares"), SPARE_CHECK, EQUIVALENCE] + LAYOUT_CHECKS,
            HALF_LOAD_MISS + [wrapper_error("mk/spares.mk", "spares-signoff")]),
    Release("1.3", "hazelton_nr_eco2", r"^(\S*/)?make eco2-gds eco2-views$",
            [signoff_line("hazelton_nr_eco2"), SPARE_CHECK, EQUIVALENCE, NEGATIVE_PROOF, BENCH_RTL]
            + LAYOUT_CHECKS,
            HALF_LOAD_MISS + [
                (r"^equivalence final: FAIL \(exit [12]\)$", 1),
                (MAKE + r"\[mk/eco2\.mk:\d+: eco2-equivalence-old\] Error [12] \(ignored\)$", 1),
                wrapper_error("mk/eco2.mk", "eco2-signoff"),
                wrapper_error("Makefile", "signoff"),
            ]),
]

# Release 2.0 (revision B) from make signoff-b of its last commit
REVISION_B = [
    Release("2.0", "hazelton_nr_b", None,
            [signoff_line("hazelton_nr_b"), EQUIVALENCE, SPARE_CHECK,
             Check("lef check", r"^lef_pins: PASS, ", 1)] + LAYOUT_CHECKS,
            HALF_LOAD_MISS + [wrapper_error("Makefile", "signoff-b")]),
]

# Release 3.0 (revision C) signs off one layout in two configurations from
# one make signoff, and lists the full-load and half-load power misses
FULL_LOAD_KEY = "revision_c_full_load_power"
REVISION_C_POWER = [
    (r"^full load .* MISS$", 1),
    (r"^half load .* MISS$", 1),
    (r"^power: MISS full load, half load$", 1),
    (MAKE + r"\*\*\* \[mk/power\.mk:\d+: power\] Error 1$", 1),
]
REVISION_C = [
    Release("3.0", "hazelton_nr_c", None,
            [signoff_line("hazelton_nr_c"),
             Check("sign-off 1.125 GHz", r"^SIGNOFF PASS hazelton_nr_c_1125:", 1), EQUIVALENCE,
             Check("negative proof", r"^equivalence-bad: PASS, ", 1), SPARE_CHECK,
             Check("lef check", r"^lef_pins: PASS, ", 1),
             Check("grade timing", r"^grade_timing: PASS$", 1),
             Check("scan-input hold", r"^scan_in_hold: PASS$", 1)]
            + [check if check.label != "power"
               else Check("power", r"^power: (every target met|MISS full load, half load)$", 1)
               for check in LAYOUT_CHECKS],
            REVISION_C_POWER + [
                (r"^equivalence final: FAIL \(exit 1\)$", 1),
                (MAKE + r"\[Makefile:\d+: equivalence-bad\] Error 1 \(ignored\)$", 1),
                wrapper_error("Makefile", "signoff"),
            ],
            ("hazelton_nr_c_1125",)),
]

# Release 4.0 (revision D) signs off one layout in two configurations from
# one make signoff, and lists the half-load miss only
REVISION_D = [
    Release("4.0", "hazelton_nr_d", None,
            [signoff_line("hazelton_nr_d"),
             Check("sign-off 1.125 GHz", r"^SIGNOFF PASS hazelton_nr_d_1125:", 1), EQUIVALENCE,
             Check("negative proof", r"^equivalence-bad: PASS, ", 1), SPARE_CHECK,
             Check("lef check", r"^lef_pins: PASS, ", 1),
             Check("grade timing", r"^grade_timing: PASS$", 1),
             Check("scan-input hold", r"^scan_in_hold: PASS$", 1)] + LAYOUT_CHECKS,
            HALF_LOAD_MISS + [
                (r"^equivalence final: FAIL \(exit 1\)$", 1),
                (MAKE + r"\[Makefile:\d+: equivalence-bad\] Error 1 \(ignored\)$", 1),
                wrapper_error("Makefile", "signoff"),
            ],
            ("hazelton_nr_d_1125",)),
]

SETS = {"1.0-1.3": RELEASES, "2.0": REVISION_B, "3.0": REVISION_C, "4.0": REVISION_D}

# Power misses that a set may show only while signoff/pending lists them
SET_KEYS = {"1.0-1.3": (PENDING_KEY,), "2.0": (PENDING_KEY,), "3.0": (PENDING_KEY, FULL_LOAD_KEY),
            "4.0": (PENDING_KEY,)}
LISTED_MISSES = HALF_LOAD_MISS + REVISION_C_POWER

# Failure lines: a failing word of a check or of sign-off, or an error of make
FAILURE = re.compile(r"\b(FAIL|FAILED|MISS|ERROR)\b|" + MAKE + r"\*\*\* |\(ignored\)$|^SIGNOFF (?!PASS )")


# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------

def read_report(path, config, problems):
    """Verdict, passed checks and lock message of one report.json"""
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        problems.append(f"{config}: cannot read {path}: {error.strerror}")
        return None
    except ValueError as error:
        problems.append(f"{config}: {path} is not JSON: {error}")
        return None

    checks = report.get("checks") if isinstance(report, dict) else None
    if not isinstance(checks, dict) or not checks or "verdict" not in report:
        problems.append(f"{config}: {path} has no verdict or no checks")
        return None
    if report.get("name") != config:
        problems.append(f"{config}: {path} is the report of '{report.get('name')}'")

    statuses = {}
    for name, check in checks.items():
        if not isinstance(check, dict) or "status" not in check:
            problems.append(f"{config}: check '{name}' of {path} has no status")
            return None
        statuses[name] = check["status"]

    passed = sum(status == "pass" for status in statuses.values())
    not_applicable = sum(status == "n/a" for status in statuses.values())

    if report["verdict"] != "PASS":
        failed = []
        for name, status in statuses.items():
            if status in ("pass", "n/a"):
                continue
            texts = [item.get("text", "") for item in checks[name].get("items", [])
                     if isinstance(item, dict) and item.get("status") != "pass"]
            failed.append(f"{name} ({status}: {'; '.join(texts)})" if texts else f"{name} ({status})")
        problems.append(f"{config}: verdict {report['verdict']}, failed: {', '.join(failed) or 'none named'}")

    lock = checks.get("lock")
    if lock is None:
        problems.append(f"{config}: {path} has no lock check")
        lock_message = "no lock check"
    else:
        texts = [item.get("text", "") for item in lock.get("items", []) if isinstance(item, dict)]
        lock_message = f"{lock['status']}: {'; '.join(texts or lock.get('notes', [])) or 'no message'}"

    figures = report.get("figures")
    return {
        "verdict": report["verdict"],
        "passed": f"{passed} of {len(statuses)} ({not_applicable} n/a)",
        "lock": lock_message,
        "hold_ps": (figures["hold_slack_ns"] * 1000.0
                    if isinstance(figures, dict) and isinstance(figures.get("hold_slack_ns"), (int, float))
                    else None),
    }


# ----------------------------------------------------------------------------
# Make log
# ----------------------------------------------------------------------------

def split_log(releases, lines, problems):
    """The log cut into one part per release, at each ECO's first step. A
    release whose first step is not found, or not found once, gets no part."""
    starts = {releases[0].number: 0}
    for release in releases[1:]:
        found = [number for number, line in enumerate(lines) if re.search(release.start, line)]
        if len(found) == 1:
            starts[release.number] = found[0]
        else:
            problems.append(f"log: {len(found)} lines start release {release.number} "
                            f"('{release.start}'), expected 1")

    found = [starts[release.number] for release in releases if release.number in starts]
    if found != sorted(found):
        problems.append("log: the releases do not start in their order")
        return [[] for release in releases]

    sections = []
    for release in releases:
        if release.number not in starts:
            sections.append([])
            continue
        later = [start for start in found if start > starts[release.number]]
        sections.append(lines[starts[release.number]:min(later, default=len(lines))])
    return sections


def judge_section(release, lines, listed, problems):
    """Each check's result in one release's part of the log. Where signoff/pending
    does not list the half-load miss, the power step must meet every target."""
    results = {}
    for check in release.checks:
        pattern = check.pattern if listed or check.label != "power" else r"^power: every target met$"
        count = sum(1 for line in lines if re.search(pattern, line))
        if count == check.count:
            miss = check.label == "power" and any(line.startswith("power: MISS ") for line in lines)
            results[check.label] = "listed miss" if miss else "pass"
        else:
            results[check.label] = "no line" if count == 0 else f"{count} lines"
            problems.append(f"{release.config}: {check.label}: {count} lines match "
                            f"'{pattern}', expected {check.count}")

    allowed = [[re.compile(pattern), limit] for pattern, limit in release.allowed
               if listed or (pattern, limit) not in LISTED_MISSES]
    for line in lines:
        if not FAILURE.search(line):
            continue
        for entry in allowed:
            if entry[0].search(line) and entry[1] > 0:
                entry[1] -= 1
                break
        else:
            problems.append(f"{release.config}: failure line: {line.strip()}")
    return results


# The scan inputs' worst hold slack at FF must lie 10 ps above the worst of
# the other paths. The releases' own check printed the scan inputs' three
# worst slacks alone, so the rest is sign-off's worst hold slack of the same
# layout. Where a scan input is itself the worst path, the margin is 0.
SCAN_IN_MARGIN_PS = 10.0
SCAN_IN_SLACK = re.compile(r"^scan_in hold FF ([+-]\d+\.\d) ps ")


def judge_scan_in_hold(release, lines, report, results, problems):
    label = "scan-input hold"
    if label not in results or results[label] != "pass":
        return
    slacks = [float(match.group(1)) for match in map(SCAN_IN_SLACK.match, lines) if match]
    if len(slacks) != 3:
        results[label] = "no figure"
        problems.append(f"{release.config}: {label}: {len(slacks)} scan input slacks in the log, expected 3")
        return
    if report is None or report.get("hold_ps") is None:
        results[label] = "no figure"
        problems.append(f"{release.config}: {label}: no hold_slack_ns in the sign-off report")
        return
    over = min(slacks) - report["hold_ps"]
    if over < SCAN_IN_MARGIN_PS:
        results[label] = "MISS"
        problems.append(f"{release.config}: {label}: MISS, scan inputs {min(slacks):+.1f} ps, "
                        f"{over:.1f} ps over the sign-off hold of {report['hold_ps']:+.1f} ps, "
                        f"{SCAN_IN_MARGIN_PS:.0f} ps asked")
    else:
        results[label] = f"{over:.1f} ps over"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def print_tables(releases, reports, results):
    numbers = f"s {releases[0].number} to {releases[-1].number}" if len(releases) > 1 else f" {releases[0].number}"
    print(f"Sign-off of release{numbers}")
    print()
    print(f"{'Release':<8} {'Configuration':<19} {'Verdict':<8} {'Checks passed':<18} Lock check")
    for release in releases:
        for config in (release.config, *release.others):
            report = reports.get(config)
            verdict, passed, lock = ((report["verdict"], report["passed"], report["lock"])
                                     if report else ("none", "-", "no report"))
            print(f"{release.number:<8} {config:<19} {verdict:<8} {passed:<18} {lock}")
    print()

    labels = []
    for release in releases:
        labels += [check.label for check in release.checks if check.label not in labels]
    header = "".join(f" {release.number:<12}" for release in releases)
    print(f"{'Check':<22}{header}".rstrip())
    for label in labels:
        cells = ""
        for release in releases:
            cells += f" {results.get(release.config, {}).get(label, '-'):<12}"
        print(f"{label:<22}{cells}".rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, help="folder that holds NAME/report.json")
    parser.add_argument("--log", required=True, help="log of the make signoff")
    parser.add_argument("--pending", required=True, help="signoff/pending of the rebuilt commit")
    parser.add_argument("--set", choices=sorted(SETS), default="1.0-1.3", help="releases of the log")
    arguments = parser.parse_args()
    releases = SETS[arguments.set]

    problems = []
    try:
        with open(arguments.pending) as file:
            keys = {line.split()[0] for line in file if line.split()}
        listed = all(key in keys for key in SET_KEYS[arguments.set])
    except OSError as error:
        problems.append(f"pending: cannot read {arguments.pending}: {error.strerror}")
        listed = False
    reports = {}
    for release in releases:
        for config in (release.config, *release.others):
            report = read_report(f"{arguments.reports}/{config}/report.json", config, problems)
            if report:
                reports[config] = report

    results = {}
    try:
        with open(arguments.log, errors="replace") as file:
            lines = file.read().splitlines()
    except OSError as error:
        problems.append(f"log: cannot read {arguments.log}: {error.strerror}")
        lines = None
    if lines is not None:
        for release, section in zip(releases, split_log(releases, lines, problems)):
            results[release.config] = judge_section(release, section, listed, problems)
            judge_scan_in_hold(release, section, reports.get(release.config), results[release.config],
                               problems)

    print_tables(releases, reports, results)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"release-check: FAIL, {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    misses = sum(result.get("power") == "listed miss" for result in results.values())
    numbers = f"{releases[0].number} to {releases[-1].number}" if len(releases) > 1 else releases[0].number
    kinds = "full-load and half-load" if arguments.set == "3.0" else "half-load"
    print(f"release-check: PASS, release{'s' if len(releases) > 1 else ''} {numbers} signed off, "
          f"{kinds} power miss in {misses} of {len(releases)} (listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
