#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck.py    Equivalence of a stage netlist with the RTL
# ----------------------------------------------------------------------------
#
# Usage: python3 tools/eqcheck.py STAGE NETLIST, from the project root, with
# FLOW_BLOCK, FLOW_BUILD, FLOW_PLATFORM, FLOW_RTL and FLOW_THREADS set as by
# the Makefile. Only exit code 0 is a pass.

import json
import os
import re
import shutil
import subprocess
import sys

# Findings of the reference that leave a value of the RTL unknown
UNKNOWN_FINDINGS = {"x", "z", "undriven", "full_case", "parallel_case"}

# EQUIV_UNKNOWN=any proves the netlist with every unknown of the RTL free to
# take any value. That run is for diagnosis only and never passes.
UNKNOWN_POLICY = os.environ.get("EQUIV_UNKNOWN", "refuse")


def setup_value(names):
    """Values of Tcl variables of the block's setup.tcl, one list each."""
    script = "source $env(FLOW_BLOCK)/setup.tcl\n" + "".join(
        f"puts [join ${name} \\t]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True,
                            text=True, check=True)
    return [line.split("\t") for line in result.stdout.splitlines()]


def strip_port(text, port):
    """The netlist with an output port turned into an inner wire."""
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                  lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)


def strip_cells(text, masters):
    """The netlist without the unconnected instances of the given masters."""
    pattern = r"^[ \t]*(?:" + "|".join(map(re.escape, masters)) + r")[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n"
    return re.subn(pattern, "", text, flags=re.M)


def main():
    stage, netlist = sys.argv[1], sys.argv[2]
    if UNKNOWN_POLICY not in ("refuse", "any"):
        print(f"equivalence {stage}: FAIL, EQUIV_UNKNOWN must be refuse or any")
        return 4
    names = ["design_name", "slow_libs", "macro_libs", "scan_out_port", "scan_enable",
             "tap_master", "fill_cells"]
    (design,), libs_slow, libs_macro, (scan_out,), (scan_enable,), taps, fills = setup_value(names)
    libs = libs_slow + libs_macro
    rtl = os.environ["FLOW_RTL"].split()
    threads = os.environ["FLOW_THREADS"]

    # Tap, fill and decap cells have no logic and no Liberty view. They are
    # taken out of the copy of the netlist, so that no_guess can stop the run
    # on any other cell that would be dropped.
    physical_cells = taps + fills

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.join(os.path.realpath(os.environ["FLOW_BUILD"]), "eqcheck", stage)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # After stitching, scan_out carries the chains and the RTL ties it low,
    # so the port leaves both sides and scan_en is held at 0
    stitched = stage != "synth"

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", design, "-o", reference,
               "--findings", reference + ".found", "--threads", threads]
    for lib in libs:
        command += ["--lib", lib]
    if stitched:
        command += ["--remove-port", scan_out]
    subprocess.run(command + rtl, check=True)

    # Unknown sources of the RTL
    with open(reference + ".found") as handle:
        findings = [line.split(None, 1) for line in handle if line.strip()]
    unknowns = [(kind, place.strip()) for kind, place in findings if kind in UNKNOWN_FINDINGS]
    for kind, place in unknowns:
        print(f"equivalence {stage}: unknown source ({kind}) {place}")
    if unknowns and UNKNOWN_POLICY == "refuse":
        print(f"equivalence {stage}: FAIL, the reference reports {len(unknowns)} unknown "
              f"sources of the RTL (listed above), which must be removed from the RTL")
        return 1

    with open(netlist) as handle:
        text = handle.read()
    if stitched:
        text = strip_port(text, scan_out)
    text, removed = strip_cells(text, physical_cells)
    print(f"equivalence {stage}: {removed} tap, fill and decap cells left out")

    # A spare flop that a metal-only fix made a register keeps its spare's
    # name in the layout. EQUIV_RENAME pairs it with the RTL's register
    # (SPARE=REGISTER, space-separated), on the copy of the netlist only.
    for pair in os.environ.get("EQUIV_RENAME", "").split():
        spare, register = pair.split("=", 1)
        text, count = re.subn(r"(\s)" + re.escape(spare) + r"(\s*\()",
                              lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
        if count != 1:
            print(f"equivalence {stage}: FAIL, {spare} is found {count} times in the netlist")
            return 1
        print(f"equivalence {stage}: {spare} is compared as {register}")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # EQUIV_STAGES names the synthesis of another build, for a layout that
    # takes its netlist from there (the spare cells take release 1.1's)
    stages = os.environ.get("EQUIV_STAGES") or os.path.join(
        os.path.realpath(os.environ["FLOW_BUILD"]), "synth", "stages")
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    golden_x = "dont_care" if UNKNOWN_POLICY == "any" else "free"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{design}'",
        f"verilog_design2_top: '{design}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/stages']",
        "no_guess: true",
        f"threads: {threads}",
        "budget_wall_s: 3600",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if stitched:
        job.append(f"constants: {{{scan_enable}: 0}}")

    # EQUIV_RESET=PORT compares the two designs from a reset held low on that
    # port for the minimum reset length, so that a netlist that differs gives
    # a counterexample from reset rather than no relation between registers
    reset = os.environ.get("EQUIV_RESET", "")
    if reset:
        job.append(f"reset: {{{reset}: 0}}")
        job.append("reset_cycles: 4")
        job.append(f"trace_vcd: '{stage}_difference.vcd'")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)

    # Points proved, from the report
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
        comparison = report["comparison"]
        golden = report["designs"][0]["compare_points"]
        print(f"equivalence {stage}: {comparison['compare_points_compared']} of "
              f"{golden['collected']} compare points of the RTL compared, "
              f"{golden['open']} open, {comparison['differences_found']} different, "
              f"{report['resources']['wall_s']:.0f} s")
    except (OSError, KeyError, ValueError):
        print(f"equivalence {stage}: no readable report")

    if result.returncode == 0 and UNKNOWN_POLICY == "any":
        print(f"equivalence {stage}: FAIL, proved only with unknowns of the RTL free "
              f"(EQUIV_UNKNOWN=any), which is not a pass")
        return 1
    verdict = "PASS" if result.returncode == 0 else f"FAIL (exit {result.returncode})"
    print(f"equivalence {stage}: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
