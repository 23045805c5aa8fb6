# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level Gaussian/Laplacian pyramid per plane, denoises both levels
with one non-local-means engine at one plane-level sample per cycle, and
merges the coarse correction back into the fine result in Bayer order. It is
a flat ASAP7 block clocked at 1.125 GHz (889 ps) with fine-grained clock
gating, about 56,000 cells and ten fakeram_256x64 macros, placed twice in the
ISP.

![Placed layout](doc/images/hazelton_nr_placed.png)

The picture (made by `make readme-picture`) is the placed design of commit 71af81a: five search-row macros
in the west half, five detail-row macros in the east half, the datapath in
the band between them, input pins on the west edge and output pins on the
east edge.

## Targets and results

The design is **not signed off**. Figures come from the runs named in the
last column (records in `runs/`); the RTL and flow of commit 71af81a with the
search window at 5 x 1.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 889 ps | WNS +4.1 ps, TNS 0 after detailed placement, ideal clocks | run place-5x1 |
| Hold at FF | met | not measured yet (no clock tree) | |
| Port budgets | in 355 ps, out 400 ps | in the constraints; the early sign-off passes | `make early` |
| Clock insertion, skew | 350 ps, 80 ps | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Half-load power | at most 60% of full load | not measured yet; the plan's bound is 62.5% + 0.375 x idle | |
| SLVT share | at most 25% of cells | 7.1% | run place-5x1 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Throughput | at most 1,270 cycles per 1,000 pixels | 1,268 | bench workload run, sign-off figure |
| Size | about 50,000 cells | 55,762 at synthesis (window 5 x 1) | run synth-5x1 |
| Starting utilization | 53% | 53.0%, core 212.33 x 140.40 um | run place-5x1 |

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL,
the testbench (11 kinds of run, all passing), line and branch coverage, the
window choice, constraints for both modes, and the flow through detailed
placement with scan, power grid and pin placement, which meets timing at SS.
The placed netlist is proved equal to the RTL.

Open: clock tree, routing, GDS and the full sign-off run; the power, clock
tree and IR-drop figures; the scan shift simulation and the four-state reset
check; mutants. `signoff/pending` lists each open sign-off item with its
figure and cause.

## Use

    make ci          # what CI runs: sign-off of the function, flow through global placement, checks
    make function    # sign-off checks lock, design, bench, coverage, mutants
    make place       # synthesis, floorplan, placement (build/hazelton_nr/)
    make view        # picture of the placed design
    make eqcheck     # the synthesized and placed netlists against the RTL
    python3 model/gen_cases.py   # regenerate tests/cases from the model

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the design off. Synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout and
Python 3 with NumPy are used as installed. The ASAP7 platform comes from the
installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `model/` | NumPy reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of runs and records of the runs that decided something |
