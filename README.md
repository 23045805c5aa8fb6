# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level pyramid per plane, denoises both levels with one
non-local-means engine at one plane-level sample per cycle, and merges the
coarse correction back into the fine result in Bayer order. It is a flat
ASAP7 block with fine-grained clock gating, about 51,400 cells at synthesis
and ten fakeram_256x64 macros, placed twice in the ISP. Release 4.0
(revision D) is an area-recovery derivative of release 3.0: the same
function, ports and 1.25 GHz grade in a die 13% smaller, with more clock
gates. It is signed off at 1.25 GHz (800 ps) and, with the same layout, at
the specification's 1.125 GHz (889 ps). It departs on purpose from the
specification's 53% starting utilization (59.3%, specification section
17.1); releases 1.0 to 3.0 keep 53%.

![Routed layout of release 4.0](doc/images/hazelton_nr_d_routed.png)

The picture (`make readme-picture`) is release 4.0's routed block: five
search-row macros in the west half, five detail-row macros in the east
half, six on the north edge and four on the south edge, the datapath in
the band between them, the input stream on the west edge, the output
stream on the east edge, and the clock, reset and scan pins on the south
edge. The die is 201.852 x 143.64 um (28,994 um2, against 33,368 um2 for
releases 1.0 to 3.0).

## Releases

| Release | Commit | What it is |
|---|---|---|
| 1.0 | c28622a | The design as specified; views in `views/` (run record release-1.0) |
| 1.1 | layout of a3a4e46 | ECO 1: configuration field 0x04 `CORING` cores coarse corrections within ±*t*, *t* from bits 3:0, on release 1.0's routed database; views in `views/eco1/` |
| 1.2 | layout of 9495d26 | 1,330 spare cells in 57 groups added to release 1.1's routed database; views in `views/spares/` |
| 1.3 | layout of f3129df | ECO 2: *t* from bits 4:0 as a metal-only change on release 1.2's spares; views in `views/eco2/` |
| 2.0 | layout of e24f7ad | Revision B: release 1.3's function in a new base-layer layout that recovers standard-cell power; views in `views/b/` (run records revision-b, release-2.0) |
| 3.0 | layout of 92a9d82 | Revision C: release 2.0's function, outline, pins and macros in new base layers closed at 1.25 GHz and signed off at both grades; views in `views/c/`, committed in 5ce538e (run records revision-c, release-3.0) |
| 4.0 | layout of 9055cd3 | Revision D: release 3.0's function, ports, macros and grade in an outline of 28,994 um2 with 84 more clock gates, signed off at both grades; views in `views/d/`, committed in 20cd5ee (run records revision-d, release-4.0) |

`make releases` rebuilds the earlier releases from their commits, one
after the other: release 3.0 by `make signoff` of commit 2e53c05, release
2.0 by `make signoff-b` of commit 3fe96ba, then releases 1.0 to 1.3 by
`make signoff` of commit 2a97655, each in a worktree under
`build/releases/`; `RELEASES` selects some of them (for example
`make releases RELEASES=3.0`). It judges each rebuild by its sign-off
verdicts and the project scripts' results, with only the listed power
misses allowed (`scripts/release_check.py`), and fails on a shallow clone.
`make signoff` builds release 4.0 alone, since two sign-offs at once do not
fit the machine's memory. Revision D's sign-off configurations are
`signoff/hazelton_nr_d.toml` (1.25 GHz grade, locked limits
`signoff/hazelton_nr_d.limits.toml`) and `signoff/hazelton_nr_d_1125.toml`
(locked limits `signoff/hazelton_nr_d_1125.limits.toml`, the
specification's clock and port limits); both hold the die to at most
30,000 um2 at a width-to-height ratio of 1.4 to 1.6. `design_1125.json` is
generated from `design.json` by `scripts/design_grade.py`. The integration
notes (`doc/integration.rst`) say what changed for the integrators at each
release; release 4.0 is not a drop-in for release 3.0's footprint. Figures
that rest on the macro's typical-only Liberty view (timing through the
macros, macro power, IR drop) are estimates.

## Targets

Each column comes from the recorded sign-off run of that release
(`runs/signoff.csv`) and the project's scripts on the same layout. The 3.0
column is the layout of commit 92a9d82 and the 4.0 column the layout of
commit 9055cd3, both timed at 800 ps unless a line says otherwise; power is
measured at each release's own clock.

| Target | Limit or aim | 1.0 | 1.1 | 1.2 | 1.3 | 2.0 | 3.0 | 4.0 |
|---|---|---|---|---|---|---|---|---|
| Sign-off, 1.125 GHz | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS (so-b-final) | PASS, and `--release` (hazelton_nr_c_1125) | PASS, and `--release` (hazelton_nr_d_1125) |
| Sign-off, 1.25 GHz | SIGNOFF PASS | - | - | - | - | - | PASS, and `--release` (hazelton_nr_c) | PASS, and `--release` (hazelton_nr_d) |
| Setup slack, SS | met | +23.3 ps | +23.8 ps | +24.0 ps | +23.9 ps | +28.8 ps | +25.4 ps at 800 ps, +113.1 ps at 889 ps | +25.6 ps at 800 ps, +109.6 ps at 889 ps |
| Hold slack, FF | met | +3.1 ps | +4.4 ps | +4.5 ps | +3.3 ps | +8.7 ps | +8.1 ps | +7.1 ps |
| Scan inputs' hold, FF | 10 ps over the rest | - | - | - | +3.3 ps | +17.1 ps | +19.1 ps (scan_in[11]) | +19.3 ps (scan_in[1]) |
| Full-load power, TT | 3.0 and 4.0: at most 30.7 mW at 1.25 GHz (2.0 aim 28.0 mW) | 28.841 mW | 28.871 mW | 28.888 mW | 28.904 mW | 27.615 mW | **31.555 mW, missed** | 30.099 mW |
| Idle power | at most 15% (aim 5%) | 7.9% | 7.9% | 7.9% | 7.9% | 2.1% | 2.1% | 1.8% |
| Half-load power | at most 60% | 68.7%, missed | 68.7% | 68.7% | 68.7% | 69.5%, missed | **69.3%, missed** (bound 64.2%) | **69.1%, missed** (bound 64.1%) |
| 2-of-5 power | check, floor 50.7% + 0.493 x idle | 57.4% | 57.4% | 57.4% | 57.4% | 58.3% | 58.1% (floor 51.7%) | 58.0% (floor 51.6%) |
| Clock insertion / skew, SS | 350 / 80 ps (aims 300 / 60) | 310.1 / 47.1 | 312.2 / 47.5 | 312.2 / 47.6 | 314.5 / 49.8 | 339.9 / 46.3 | 288.7 / 21.1 | 285.9 / 28.8 |
| Worst clock slew | 60 ps | - | - | - | 58.9 ps | 31.9 ps | 33.7 ps | 33.4 ps |
| SLVT share (spares apart) | at most 25% | 5.4% | 5.45% | 5.45% | 5.45% | 3.69% | 5.21% | 5.22% |
| Utilization, start / routed (with spares) | start 53% (4.0: 59.3%, a planned departure) | 53.2 / 55.61% | 55.64% | 55.64 (56.17)% | 55.64 (56.17)% | 52.79 / 55.00 (55.54)% | 53.20 / 55.56 (56.10)% | 59.34 / 61.90 (62.52)% |
| Static IR drop | at most 3% | 0.53% | 0.53% | 0.53% | 0.53% | 0.53% | 0.54% | 0.65% |
| Throughput | at most 1,270 cycles per 1,000 px | 1,268 | 1,268 | 1,268 | 1,268 | 1,268 | 1,268 | 1,268 |
| Scan chains shifted | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 |
| Control outputs after reset | known | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| Routed netlist proven against its RTL | proven | yes | 1,818 points | 1,818 points | 1,818 points | 1,851 points | 1,827 points | 2,079 points |
| Timing models against the block | within 2 ps | yes | yes | yes | yes | 0.94 ps | 0.95 ps | 0.89 ps |
| Pins against the previous abstract | equal | equal | equal | equal | - | equal | equal (2.0's) | same edges and offsets (3.0's) |
| Die area, width / height | 4.0: at most 30,000 um2 (aim 29,000), 1.4 to 1.6 | 33,368 um2, 1.50 | 33,368 um2 | 33,368 um2 | 33,368 um2 | 33,368 um2 | 33,368 um2 | 28,994 um2, 1.405 |
| Spare cells | at least 1% of cell area, within 25 um | - | - | 1.59%, 17.3 um | 24 of 1,330 used | 1.62%, 17.1 um | 1.60%, 17.3 um | 1.70%, 15.1 um |

## Closed and open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL
(search window 5 x 1), the testbench (12 runs; the four files of release
1.3's testbench are locked), the flow from synthesis to GDS with the
hand-off views and their checks, the equivalence proofs, and for each
release its own sign-off (SIGNOFF PASS) and the project's checks of scan,
reset, power, clock tree, SLVT share and utilization. Release 4.0 puts
release 3.0's block in a die of 28,994 um2 (13% smaller, 8,748 um2 less
for the ISP's two instances) at a ratio of 1.405, chosen from three trial
outlines judged at global route; it adds 84 clock gates of the project's
kind on the register groups that release 3.0's power-priced synthesis had
gated, each with a gating-check rule, and meets the grade's full-load
power (30.099 mW against 30.7 mW), which release 3.0 missed. Release 3.0's
records were corrected where they said that such gates could not make up
the miss (run record release-3.0, section 5). Every architecture change was
reviewed before it was built (design review, sections 3 to 9). `make
releases` takes a selection of releases. The release runs of 4.0 are
complete (run record release-4.0): both `--release` runs passed (30 checks
each, records 27 of 27); a clean-clone `make signoff` of 732c829 passed
both sign-offs and every script but the listed half-load miss, with a final
DEF equal to the released one, in 47 minutes; and `make releases
RELEASES=3.0` rebuilt release 3.0 from its commit in a clean clone of
5bee011 in 48 minutes, both sign-offs passing with their records, the
release check passing with release 3.0's listed power misses, and a final
DEF equal to release 3.0's.

Open:

- Half-load power: 69.1% of full load in release 4.0 (69.3% in 3.0, 69.5%
  in 2.0) against the specification's 60%; the bound at 1.8% idle is
  64.1%. A frame keeps every branch gate open in every cycle, so their
  clock subtrees run in the gap cycles (pending since release 1.0, run
  record revision-d, section 6).
- Revision D starts at 59.3% utilization, a planned departure from the
  specification's 53% (pending row `revision_d_starting_utilization`);
  releases 1.0 to 3.0 keep 53%.
- Release 3.0 keeps its full-load miss (31.555 mW against 30.7 mW, pending
  row `revision_c_full_load_power`); release 4.0 meets the target.
- Sign-off's own RTL check leaves the lanes' squares to random cycles; the
  project's equivalence job proves them.
- Mutant survivors of release 4.0 (20, caught by `make bench-rtl`; 93 and
  97, of kinds that no port shows) are argued in the verification
  document, section 5.
- Two instances have not been placed together at an ISP level; IR drop is
  taken with the M9 pins as ideal sources.

## Use

    make ci             # what CI runs: function, RTL runs, flow through global placement at 800 ps, spare check
    make signoff        # release 4.0 from a clean checkout: layout, views, both sign-offs, every project script
    make releases       # releases 3.0, 2.0 and 1.0 to 1.3 from their commits (RELEASES=3.0 for one), judged by scripts/release_check.py
    make gds views      # release 4.0: synthesis to GDS and hand-off views of both grades (build/hazelton_nr_d/)
    make congestion     # routing demand of the global route, as a map and a table for the window and lanes
    make equivalence    # synthesized, placed and routed netlists against the RTL
    make equivalence-bad  # a routed netlist with one gate changed must fail the proof
    make bench-rtl      # every testbench run on the RTL in four states, with the gating, branch and credit checks
    make bench-bad      # the gating check must fail on a copy of the RTL with a gate forced open
    make power metrics  # power at 0.800 ns with its targets, SLVT share, clock tree, utilization
    make power-breakdown # power by instance, cell group and unit, from make power's activity
    make grade-timing GRADE_RUN=build/signoff/hazelton_nr_d   # a signed-off layout at 889 and 800 ps
    make lef-check      # the abstract's pins against release 3.0's, by edge and offset
    python3 scripts/gate_group_power.py --layout LABEL FOLDER ..   # flop power of the gated groups
    python3 scripts/design_grade.py   # write design_1125.json from design.json
    python3 model/gen_cases.py   # regenerate tests/cases from the model

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. Runs repeat exactly at a fixed thread count (8 by
default). `make signoff` exits with an error because `make power` reports
the listed half-load miss. Run records release-2.0, release-3.0 and
release-4.0 give the clean-clone runs.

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
| `rtl/`, `tb/` | SystemVerilog of release 4.0 (release 1.3's function) and the testbenches |
| `constraints/`, `flow/` | SDC by mode; Tcl flow library with the ECO, spare and held-wire stages, and the block's settings and spare plan |
| `mk/`, `scripts/` | make rules of the checks, figures and old releases; the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of release 4.0 at both grades, locked limits, pending list |
| `views/` | released abstracts and timing models: release 1.0, `eco1/`, `spares/`, `eco2/`, `b/`, `c/`, `d/` |
| `runs/` | table of runs, sign-off record and records of the decisive runs |
