# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level pyramid per plane, denoises both levels with one
non-local-means engine at one plane-level sample per cycle, and merges the
coarse correction back into the fine result in Bayer order. It is a flat
ASAP7 block with fine-grained clock gating, about 57,500 cells at synthesis
and ten fakeram_256x64 macros, placed twice in the ISP. Release 3.0
(revision C) is signed off at 1.25 GHz (800 ps) and, with the same layout,
at the specification's 1.125 GHz (889 ps).

![Routed layout of release 3.0](doc/images/hazelton_nr_c_routed.png)

The picture (`make readme-picture`) is release 3.0's routed block: five
search-row macros in the west half, five detail-row macros in the east
half, the datapath in the band between them, the input stream on the west
edge, the output stream on the east edge, and the clock, reset and scan
pins on the south edge. The die is 223.884 x 149.04 um.

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | c28622a | The design as specified; views in `views/` (run record release-1.0) |
| 1.1 | layout of a3a4e46 | ECO 1: configuration field 0x04 `CORING` cores coarse corrections within ±*t*, *t* from bits 3:0, on release 1.0's routed database; views in `views/eco1/` |
| 1.2 | layout of 9495d26 | 1,330 spare cells in 57 groups added to release 1.1's routed database; views in `views/spares/` |
| 1.3 | layout of f3129df | ECO 2: *t* from bits 4:0 as a metal-only change on release 1.2's spares; views in `views/eco2/` |
| 2.0 | layout of e24f7ad | Revision B: release 1.3's function in a new base-layer layout that recovers standard-cell power; views in `views/b/` (run records revision-b, release-2.0) |
| 3.0 | layout of 92a9d82 | Revision C: release 2.0's function, outline, pins and macros in new base layers closed at 1.25 GHz and signed off at both grades; views in `views/c/`, committed in 5ce538e (run records revision-c, release-3.0) |

`make releases` rebuilds the earlier releases from their commits, one
after the other: release 2.0 by `make signoff-b` of commit 3fe96ba, then
releases 1.0 to 1.3 by `make signoff` of commit 2a97655, each in a worktree
under `build/releases/`. It judges each rebuild by its sign-off verdicts
and the project scripts' results, with only the listed half-load miss
allowed (`scripts/release_check.py`), and fails on a shallow clone.
`make signoff` builds release 3.0 alone, since two sign-offs at once do not
fit the machine's memory. Revision C's sign-off configurations are
`signoff/hazelton_nr_c.toml` (1.25 GHz grade, locked limits
`signoff/hazelton_nr_1250.limits.toml`) and `signoff/hazelton_nr_c_1125.toml`
(the specification's limits); `design_1125.json` is generated from
`design.json` by `scripts/design_grade.py`. The integration notes
(`doc/integration.rst`) say what changed for the integrators at each
release. Figures that rest on the macro's typical-only Liberty view (timing
through the macros, macro power, IR drop) are estimates.

## Targets

Each column comes from the recorded sign-off run of that release
(`runs/signoff.csv`) and the project's scripts on the same layout. The 3.0
column is the layout of commit 92a9d82, timed at 800 ps unless a line says
otherwise; power is measured at each release's own clock.

| Target | Limit or aim | 1.0 | 1.1 | 1.2 | 1.3 | 2.0 | 3.0 |
|---|---|---|---|---|---|---|---|
| Sign-off, 1.125 GHz | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS (so-b-final) | PASS, and `--release` (hazelton_nr_c_1125) |
| Sign-off, 1.25 GHz | SIGNOFF PASS | - | - | - | - | - | PASS, and `--release` (hazelton_nr_c) |
| Setup slack, SS | met | +23.3 ps | +23.8 ps | +24.0 ps | +23.9 ps | +28.8 ps | +25.4 ps at 800 ps, +113.1 ps at 889 ps |
| Hold slack, FF | met | +3.1 ps | +4.4 ps | +4.5 ps | +3.3 ps | +8.7 ps | +8.1 ps |
| Scan inputs' hold, FF | 10 ps over the rest | - | - | - | +3.3 ps | +17.1 ps | +19.1 ps (scan_in[11]) |
| Full-load power, TT | 3.0: at most 30.7 mW at 1.25 GHz (2.0 aim 28.0 mW) | 28.841 mW | 28.871 mW | 28.888 mW | 28.904 mW | 27.615 mW | **31.555 mW, missed** |
| Idle power | at most 15% (aim 5%) | 7.9% | 7.9% | 7.9% | 7.9% | 2.1% | 2.1% |
| Half-load power | at most 60% | 68.7%, missed | 68.7% | 68.7% | 68.7% | 69.5%, missed | **69.3%, missed** (bound 64.2%) |
| 2-of-5 power | check, floor 50.7% + 0.493 x idle | 57.4% | 57.4% | 57.4% | 57.4% | 58.3% | 58.1% (floor 51.7%) |
| Clock insertion / skew, SS | 350 / 80 ps (aims 300 / 60) | 310.1 / 47.1 | 312.2 / 47.5 | 312.2 / 47.6 | 314.5 / 49.8 | 339.9 / 46.3 | 288.7 / 21.1 |
| Worst clock slew | 60 ps | - | - | - | 58.9 ps | 31.9 ps | 33.7 ps |
| SLVT share (spares apart) | at most 25% | 5.4% | 5.45% | 5.45% | 5.45% | 3.69% | 5.21% |
| Utilization, start / routed (with spares) | start 53% | 53.2 / 55.61% | 55.64% | 55.64 (56.17)% | 55.64 (56.17)% | 52.79 / 55.00 (55.54)% | 53.20 / 55.56 (56.10)% |
| Static IR drop | at most 3% | 0.53% | 0.53% | 0.53% | 0.53% | 0.53% | 0.54% |
| Throughput | at most 1,270 cycles per 1,000 px | 1,268 | 1,268 | 1,268 | 1,268 | 1,268 | 1,268 |
| Scan chains shifted | 16 | 16 | 16 | 16 | 16 | 16 | 16 |
| Control outputs after reset | known | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| Routed netlist proven against its RTL | proven | yes | 1,818 points | 1,818 points | 1,818 points | 1,851 points | 1,827 points |
| Timing models against the block | within 2 ps | yes | yes | yes | yes | 0.94 ps | 0.95 ps |
| Pins against the previous abstract | equal | equal | equal | equal | - | equal | equal (2.0's) |
| Spare cells | at least 1% of cell area, within 25 um | - | - | 1.59%, 17.3 um | 24 of 1,330 used | 1.62%, 17.1 um | 1.60%, 17.3 um |

## Closed and open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL
(search window 5 x 1), the testbench (12 runs; the four files of release
1.3's testbench are locked), the flow from synthesis to GDS with the
hand-off views and their checks, the equivalence proofs, and for each
release its own sign-off (SIGNOFF PASS) and the project's checks of scan,
reset, power, clock tree, SLVT share and utilization. Release 3.0 signs off
at 1.25 GHz and at 1.125 GHz on one layout, with lanes of seven stages, a
division step of three trial differences, an output buffer sized by the
credit path in the package, and a clock gate for each macro; its clock
tree meets both aims (288.7 ps, 21.1 ps), and release 2.0's latest sink,
a search macro fed from 126 um away, is fixed at its cause. Every
architecture change was reviewed before it was built (design review,
sections 3 to 8). Release 3.0's release runs are made (run record
release-3.0): both `--release` runs passed (30 checks each, records
compared); one clean-clone `make signoff` of f7b7220 passed both
sign-offs and every script but the listed power misses in 72 minutes; one
`make releases` run in a clean clone of 70f39dc rebuilt releases 2.0 and
1.0 to 1.3, each SIGNOFF PASS with its record compared and its final DEF
equal to the released one, in 170 minutes.

Open:

- Full-load power of release 3.0: 31.555 mW at 1.25 GHz against 30.7 mW
  (25.24 pJ a cycle against release 2.0's 24.55), after three attempts
  aimed at it; the one that met it (power-priced synthesis) inferred clock
  gates that stopped the scan chains and was reverted (pending row
  `revision_c_full_load_power`, run record revision-c, section 5).
- Half-load power: 69.3% of full load in release 3.0 (69.5% in 2.0)
  against the specification's 60%; the bound at 2.1% idle is 64.2%
  (pending since release 1.0). Revision B's aim of 67.0% stays pending for
  release 2.0, where only one attempt (a slot gate, simulated, not laid
  out) was aimed at it.
- Sign-off's own RTL check leaves the lanes' squares to random cycles; the
  project's equivalence job proves them.
- Mutant survivors (22, 23, 94, 96, 98) and their arguments are in the
  verification document, section 5.
- Release 2.0's timing models do not describe release 3.0's block: release
  3.0 must be timed with the models in `views/c/` at either grade.
- Two instances have not been placed together at an ISP level; IR drop is
  taken with the M9 pins as ideal sources.

## Use

    make ci             # what CI runs: function, RTL runs, flow through global placement at 800 ps, spare check
    make signoff        # release 3.0 from a clean checkout: layout, views, both sign-offs, every project script
    make releases       # release 2.0 from 3fe96ba, then releases 1.0 to 1.3 from 2a97655, judged by scripts/release_check.py
    make gds views      # release 3.0: synthesis to GDS and hand-off views of both grades (build/hazelton_nr_c/)
    make equivalence    # synthesized, placed and routed netlists against the RTL
    make equivalence-bad  # a routed netlist with one gate changed must fail the proof
    make bench-rtl      # every testbench run on the RTL in four states, with the gating, branch and credit checks
    make power metrics  # power at 0.800 ns with its targets, SLVT share, clock tree, utilization
    make power-breakdown # power by instance, cell group and unit, from make power's activity
    make grade-timing GRADE_RUN=build/signoff/hazelton_nr_c   # a signed-off layout at 889 and 800 ps
    make lef-check      # the abstract's pins against release 2.0's
    python3 scripts/design_grade.py   # write design_1125.json from design.json
    python3 model/gen_cases.py   # regenerate tests/cases from the model

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. Runs repeat exactly at a fixed thread count (8 by
default). `make signoff` exits with an error because `make power` reports
the listed full-load and half-load misses. Run record release-2.0 gives
release 2.0's clean-clone runs.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs a design off. Synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout,
ImageMagick and Python 3 with NumPy are used as installed. The ASAP7
platform comes from the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `model/`, `tests/cases/` | NumPy reference model, case generator and generated cases |
| `rtl/`, `tb/` | SystemVerilog of release 3.0 (release 1.3's function) and the testbenches |
| `constraints/`, `flow/` | SDC by mode; Tcl flow library with the ECO, spare and held-wire stages, and the block's settings and spare plan |
| `mk/`, `scripts/` | make rules of the checks, figures and old releases; the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of release 3.0 at both grades, locked limits, pending list |
| `views/` | released abstracts and timing models: release 1.0, `eco1/`, `spares/`, `eco2/`, `b/`, `c/` |
| `runs/` | table of runs, sign-off record and records of the decisive runs |
