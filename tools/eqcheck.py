#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eqcheck.py    Equivalence of a stage netlist with the RTL
# ----------------------------------------------------------------------------
#
# Usage: python3 tools/eqcheck.py STAGE NETLIST, from the project root, with
# FLOW_BLOCK, FLOW_BUILD, FLOW_PLATFORM, FLOW_RTL and FLOW_THREADS set as by
# the Makefile. The exit code is eqcheck's: only 0 is a pass.

import os
import re
import shutil
import subprocess
import sys

# Tap cells have no logic and no Liberty view
IGNORED_CELLS = ["TAPCELL_ASAP7_75t_R"]

# Findings of the reference under which an x of the RTL may take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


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


def main():
    stage, netlist = sys.argv[1], sys.argv[2]
    (design,), (libs_slow), (libs_macro), (scan_out,), (scan_enable,) = setup_value(
        ["design_name", "slow_libs", "macro_libs", "scan_out_port", "scan_enable"])
    libs = libs_slow + libs_macro
    rtl = os.environ["FLOW_RTL"].split()
    threads = os.environ["FLOW_THREADS"]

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

    with open(netlist) as handle:
        text = handle.read()
    if stitched:
        text = strip_port(text, scan_out)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    stages = os.path.join(os.path.realpath(os.environ["FLOW_BUILD"]), "synth", "stages")
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    with open(reference + ".found") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & DONT_CARE_FINDINGS else "free"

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
        "ignored_cells: [" + ", ".join(IGNORED_CELLS) + "]",
        f"threads: {threads}",
        "budget_wall_s: 3600",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if stitched:
        job.append(f"constants: {{{scan_enable}: 0}}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck {stage}: exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
