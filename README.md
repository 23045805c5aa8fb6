# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level pyramid per plane, denoises both levels with one
non-local-means engine at one plane-level sample per cycle, and merges the
coarse correction back into the fine result in Bayer order. It is a flat
ASAP7 block clocked at 1.125 GHz (889 ps) with fine-grained clock gating,
about 56,500 cells at synthesis and ten fakeram_256x64 macros, placed twice
in the ISP.

![Routed layout of release 2.0](doc/images/hazelton_nr_b_routed.png)

The picture (`make readme-picture`) is release 2.0's routed block: five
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

Releases 1.0 to 1.3 are rebuilt from commit 2a97655, the last commit that
built them, by `make releases`: it checks that commit out as a worktree
under `build/releases/`, runs its `make signoff`, and judges the rebuild by
the four sign-off verdicts and the project scripts' results, with only the
listed half-load miss allowed. A shallow clone fails it. `make signoff`
runs it beside revision B's own rebuild. Each release has its own
sign-off configuration with the same locked limits; revision B's is
`signoff/hazelton_nr_b.toml`. The integration notes (`doc/integration.rst`)
say what changed for the integrators at each release. Figures that rest on
the macro's typical-only Liberty view (timing through the macros, macro
power, IR drop) are estimates.

## Targets

Each column comes from the recorded sign-off run of that release
(`runs/signoff.csv`) and the project's scripts on the same layout. The 2.0
column is the layout of commit e24f7ad.

| Target | Limit or aim | 1.0 | 1.1 | 1.2 | 1.3 | 2.0 |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS (so-b-final) |
| Setup slack, SS, 889 ps | met | +23.3 ps | +23.8 ps | +24.0 ps | +23.9 ps | +28.8 ps |
| Hold slack, FF | met | +3.1 ps | +4.4 ps | +4.5 ps | +3.3 ps | +8.7 ps |
| Full-load power, TT | 2.0 aim at most 28.0 mW | 28.841 mW | 28.871 mW | 28.888 mW | 28.904 mW | **27.615 mW** |
| Idle power | at most 15% (aim 5%) | 7.9% | 7.9% | 7.9% | 7.9% | **2.1%** |
| Half-load power | at most 60% (2.0 aim 67.0%) | 68.7%, missed | 68.7% | 68.7% | 68.7% | **69.5%, missed** |
| 2-of-5 power | check, floor 50.7% + 0.493 x idle | 57.4% | 57.4% | 57.4% | 57.4% | 58.3% (floor 51.8%) |
| Clock insertion / skew, SS | 350 / 80 ps (aims 300 / 60) | 310.1 / 47.1 | 312.2 / 47.5 | 312.2 / 47.6 | 314.5 / 49.8 | 339.9 / 46.3 |
| Worst clock slew | 60 ps | - | - | - | 58.9 ps | 31.9 ps |
| SLVT share (spares apart) | at most 25% | 5.4% | 5.45% | 5.45% | 5.45% | 3.69% |
| Utilization, start / routed (with spares) | start 53% | 53.2 / 55.61% | 55.64% | 55.64 (56.17)% | 55.64 (56.17)% | 52.79 / 55.00 (55.54)% |
| Static IR drop | at most 3% | 0.53% | 0.53% | 0.53% | 0.53% | 0.53% |
| Throughput | at most 1,270 cycles per 1,000 px | 1,268 | 1,268 | 1,268 | 1,268 | 1,268 |
| Scan chains shifted | 16 | 16 | 16 | 16 | 16 | 16 |
| Control outputs after reset | known | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| Routed netlist proven against its RTL | proven | yes | 1,818 points | 1,818 points | 1,818 points | 1,851 points |
| Timing models against the block | within 2 ps | yes | yes | yes | yes | 0.94 ps |
| Pins against release 1.3's abstract | equal | equal | equal | equal | - | equal |
| Spare cells | at least 1% of cell area, within 25 um | - | - | 1.59%, 17.3 um | 24 of 1,330 used | 1.62%, 17.1 um |

## Closed and open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL
(search window 5 x 1), the testbench (12 runs; the four files of release
1.3's testbench are locked), the flow from synthesis to GDS with the
hand-off views and their checks, the equivalence proofs, and for each
release its own sign-off (SIGNOFF PASS) and the project's checks of scan,
reset, power, clock tree, SLVT share and utilization. Release 2.0 meets
its full-load and idle aims, and both thin margins of release 1.3 are
fixed at their cause: the scan inputs' hold at FF (+3.3 ps on `scan_in[1]`)
is now +17.1 ps at its worst (`scan_in[12]`), and the worst clock slew is
31.9 ps against 58.9 ps. Every architecture change was reviewed before it was
built (design review, sections 3 to 7).

Open:

- Half-load power: 69.5% of full load in release 2.0, against the
  specification's 60% (pending since release 1.0; the bound at 2.1% idle is
  64.2%) and against revision B's aim of 67.0% (pending after three
  attempts). In the half run a frame is in flight in every cycle, so the
  branch gates and the control unit's frame gate pass every edge (run
  record revision-b; design review, RV-1).
- Clock insertion at SS is 339.9 ps against the limit of 350 ps and the aim
  of 300 ps; the latest sink is the clock pin of one search macro, fed from
  126 um away under its store's branch gate.
- Sign-off's own RTL check leaves the lanes' squares to random cycles; the
  project's equivalence job proves them.
- Mutant survivors of release 2.0 and their tests or arguments are in the
  verification document, section 5.
- Release 1.3's timing models do not describe release 2.0's block: release
  2.0 must be timed with the models in `views/b/`.
- Two instances have not been placed together at an ISP level; IR drop is
  taken with the M9 pins as ideal sources.

## Use

    make ci             # what CI runs: function, RTL runs, flow through global placement, spare check
    make signoff        # release 2.0 from a clean checkout, and releases 1.0 to 1.3 beside it
    make releases       # releases 1.0 to 1.3 from commit 2a97655 alone, judged by scripts/release_check.py
    make gds views      # release 2.0: synthesis to GDS and hand-off views (build/hazelton_nr_b/)
    make equivalence    # synthesized, placed and routed netlists against the RTL
    make equivalence-bad  # a routed netlist with one gate changed must fail the proof
    make bench-rtl      # every testbench run on the RTL in four states, with the gating and branch checks
    make power metrics  # power ratios, SLVT share, clock tree, utilization
    make power-breakdown # power by instance, cell group and unit, from make power's activity
    make lef-check      # the abstract's pins against release 1.3's
    python3 model/gen_cases.py   # regenerate tests/cases from the model

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. Runs repeat exactly at a fixed thread count (8 by
default). `make signoff` exits with an error only because `make power`
reports the listed half-load miss. Run record release-2.0 gives the
clean-clone run of commit fb4e11b: revision B and all four older releases
signed off (SIGNOFF PASS, records compared), and the run's last scripts of
release 1.3 and its release check had not finished when the record was
written.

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
| `rtl/`, `tb/` | SystemVerilog of release 2.0 (release 1.3's function) and the testbenches |
| `constraints/`, `flow/` | SDC by mode; Tcl flow library with the ECO, spare and held-wire stages, and the block's settings and spare plan |
| `mk/`, `scripts/` | make rules of the checks, figures and old releases; the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration of release 2.0, locked limits, pending list |
| `views/` | released abstracts and timing models: release 1.0, `eco1/`, `spares/`, `eco2/`, `b/` |
| `runs/` | table of runs, sign-off record and records of the decisive runs |
