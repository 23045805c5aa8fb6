# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level Gaussian/Laplacian pyramid per plane, denoises both levels
with one non-local-means engine at one plane-level sample per cycle, and
merges the coarse correction back into the fine result in Bayer order. It is
a flat ASAP7 block clocked at 1.125 GHz (889 ps) with fine-grained clock
gating, about 56,000 cells at synthesis and ten fakeram_256x64 macros,
placed twice in the ISP.

![Routed layout](doc/images/hazelton_nr_routed.png)

The picture (`make readme-picture`) is the routed block of commit
c28622a: five search-row macros in the west half, five detail-row macros
in the east half, the datapath in the band between them, the input stream
on the west edge, the output stream on the east edge, and the clock, reset
and scan pins on the south edge. The outline is fixed at RTL freeze: a die
of 223.884 x 149.04 um with a core of 219.56 x 144.72 um.

## Release 1.0

Release 1.0 is the design of commit c28622a with its records (run record
release-1.0 in `runs/`). The hand-off views are built by `make views`; the
abstract LEF and the Liberty models at SS, TT and FF are committed in
`views/`, and sign-off holds them to the rebuilt ones. GDS, netlist, SPEF
and SDC are rebuilt by make. `doc/integration.rst` is the datasheet for
the ISP integrators.

## Release 1.1

Release 1.1 adds the coring threshold of configuration field 0x04 (`CORING`,
bits 3:0, reset 0), which replaces every coarse correction from -*t* to *t*
by 0 before the expansion (interface, sections 3.3 and 4.3). With *t* at 0
the output is bit-identical to release 1.0. It is built as ECO 1 on release
1.0's routed database: the RTL, model, generator, testbench and cases are
the patch `eco/coring.patch`, which make applies to a copy of the tree, and
the layout is the scripted stage `flow/lib/eco_layout.tcl`, which reads
release 1.0's database and writes its own in `build/hazelton_nr_eco1/`
(run record eco1). Release 1.0 is still rebuilt and signed off unchanged.
Its views are committed in `views/eco1/`; the LEF is identical to release
1.0's, and the timing models differ by up to 3.0 ps (integration notes,
section 12).

![Routed layout of release 1.1](doc/images/hazelton_nr_eco1_routed.png)

`signoff run signoff/hazelton_nr_eco1.toml` gives **SIGNOFF PASS** on the
ECO's layout of commit a3a4e46 (run so-eco-final2, recorded in
`runs/signoff.csv`), in both modes at SS, TT and FF, with the same locked
limits, its `[frozen]` table and its own goals, and `--release` passes
too (31 checks, run record release-1.1). The figures below come from that
layout; release 1.0's are in the next section.

| Target | Release 1.0 (c28622a) | Release 1.1 (a3a4e46) | Source |
|---|---|---|---|
| Setup slack, SS | +23.3 ps | +23.8 ps | sign-off so-final, so-eco-final2 |
| Hold slack, FF | +3.1 ps | +4.4 ps | sign-off so-final, so-eco-final2 |
| Cells moved, added, removed, resized | - | 0, 218, 161, 0 (ceilings 0, 311) | sign-off so-eco-final2 |
| Nets rerouted | - | 565 (ceiling 1,416) | sign-off so-eco-final2 |
| Idle, half load, 2 of 5 | 7.9%, 68.7%, 57.4% | 7.9%, 68.7%, 57.4% | `make power` |
| Full load | 28.841 mW | 28.871 mW | `make power` |
| Clock insertion / skew at SS | 310.1 / 47.1 ps | 312.2 / 47.5 ps | `make metrics` |
| SLVT share | 5.44% | 5.45% | `make metrics` |
| Utilization, start / routed | 53.16% / 55.61% | 53.16% / 55.64% | `make metrics` |
| Throughput | 1,268 cycles per 1,000 pixels | 1,268 | sign-off bench |
| Scan | 16 of 16 chains | 16 of 16 (five flops added) | `make scan-shift` |
| Reset | 5 of 5 outputs known | 5 of 5 | `make reset-xcheck` |
| Equivalence of the routed netlist | proven against the RTL | proven against the patched RTL | `make equivalence` |
| Timing models | within 2 ps | within 2 ps | `make view-check`, `make eco1-view-check` |

Half-load power stays in `signoff/pending` at 68.7% for both releases.

## Targets and results

All figures come from the layout of commit c28622a and the runs named in
the last column (records and table in `runs/`). Power and timing through
the macros rest on the macro's typical-only Liberty view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 889 ps | setup slack +23.3 ps (func at SS; +192.0 at TT, +257.2 at FF; shift +5.11 ns) | sign-off so-final |
| Hold, FF and every corner, with the macros' 50 ps | met | hold slack +3.1 ps at FF (+13.2 at TT, +18.0 at SS), both modes | sign-off so-final |
| Port budgets | inputs 355 ps, outputs 400 ps | met, from the mean clock arrival; port registers within 28.0 ps of the mean | sign-off so-final |
| Clock insertion at SS | at most 350 ps (aim 300) | 310.1 ps (TT 229.9, FF 187.5); aim missed by 10.1 ps | `make metrics` |
| Clock skew at SS | at most 80 ps (aim 60) | 47.1 ps (TT 31.4, FF 25.9) | `make metrics` |
| Idle power | at most 15% of full load (aim 5%) | 7.9% (2.29 of 28.84 mW at TT) | `make power` |
| Half-load power | at most 60% of full load | **68.7%, missed**; bound 66.3% (specification, section 12.2) | `make power` |
| 2-of-5 power (gating check) | floor 54.6% (specification, section 12.2) | 57.4% | `make power` |
| SLVT share | at most 25% of cells | 5.4% (3,551 of 65,232 logic cells) | `make metrics` |
| Static IR drop | at most 3% per rail | 0.53% (worst rail), with the M9 pins as ideal sources | sign-off so-final |
| Throughput | at most 1,270 cycles per 1,000 pixels | 1,268 | sign-off so-final, workload run |
| Size | about 50,000 cells | 56,902 at synthesis (window 5 x 1); 65,232 routed with buffers, clock tree and hold cells | sign-off so-final, `make metrics` |
| Outline and starting utilization | fixed at 53% | die 33,368 um2 (223.884 x 149.04 um); 53.2% at start, 55.6% routed | sign-off so-final, `make metrics` |
| DRC, LVS, antennas | clean | 0 router and 0 DRC violations, LVS passes; ASAP7 has no antenna rules | sign-off so-final |
| Equivalence of the netlists | proven | synthesized, placed and routed netlists fully proven against the RTL | `make equivalence` |
| Timing models | match the block | SS, TT and FF within 2 ps at every port | `make view-check` |
| Scan | 16 chains | 16 of 16 shift through on the routed netlist (893 flops at most) | `make scan-shift` |
| Control outputs after reset | known | 5 of 5 known on the RTL and the routed netlist | `make reset-xcheck` |

## Sign-off state

`signoff run signoff/hazelton_nr.toml` gives **SIGNOFF PASS** on the
routed design of commit c28622a, in both modes (`func` at 889 ps and
`shift` at 10 ns) at SS, TT and FF (run so-final, recorded in
`runs/signoff.csv`; excerpts in `runs/signoff-report.rst`): 29 checks pass,
and frozen, antenna, levels and faults have nothing to judge. The command
does not judge the power ratios of the specification. Of those, the
half-load target is missed and stands in `signoff/pending` under a key of
the project's own, so the block does not meet every target of the
specification. `signoff run --release` passes (30 checks), since that row
is not a key that the command judges (run record release-1.0). The figures that rest on the macros' typical-only
Liberty view (timing through the macros, macro power, IR drop) are
estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL
with the search window at 5 x 1, frozen with its outline, the testbench (12
runs) in two states for sign-off and in four states with the RTL's
assertions and gating checks (`make bench-rtl`), coverage (99.6% of lines,
98.4% of branches) and mutants in CI, constraints for both modes, the flow
from synthesis through scan, floorplan, power grid, placement, clock tree,
routing and the routed-repair stage to the GDS, the hand-off views and
their check, the equivalence proofs of every netlist, the full sign-off,
and the project's checks of scan, reset, power, SLVT share, clock tree and
utilization. Release 1.1 (ECO 1): the change reviewed before its RTL
(design review, section 5) and specified in place, its patch, the ECO stage
on release 1.0's database, its views, its equivalence proof, its own
sign-off (SIGNOFF PASS) and the same project checks on its layout.

Open:

- Half-load power, 68.7% of full load against 60%, after three attempts
  (run record power). The target cannot be met at 1.25 cycles per pixel
  (bound 66.3%); the 2.4 points above the bound come from the control
  unit's frame gate and the enable registers on the free clock.
- The idle ratio is 7.9% against the aim of 5% of the design review
  (DR-3), and clock insertion at SS is 310.1 ps against the aim of 300 ps;
  both limits are met.
- Sign-off's own equivalence check leaves 833 register next states (the
  lanes' squares) to random cycles; the project's job proves them.
- Sign-off's mutant check counts five survivors in run so-final. Three are
  seen by `make bench-rtl`, and two are equivalent at the ports
  (verification, section 5).
- The sign-off DRC deck draws 69 of the die's 345 windows a run; seeds 2
  and 3 of the final layout found no violation either (run table).
- Sign-off compiles the testbench without assertions. The RTL's own
  assertions and the gating checks run in `make bench-rtl`, on the RTL
  only.
- Release 1.1: sign-off's mutant draw on the patched RTL leaves six
  survivors. Survivor 22 is seen by the four-state runs, 21 is equivalent
  at the ports, and 90, 94, 96 and 98 are the kinds of release 1.0's table
  (verification, section 5). The cause of a 44 ps setup loss on the
  `out_ready` path after the ECO's routing, which repair recovered, was not
  found (run record eco1). Release 1.0's timing models miss the release 1.1
  block by up to 7.6 ps on single pins, so the two releases must be timed
  with their own models. On the worst pin, `out_data[15]`, neither the
  register's output net nor its clock nets were rerouted, but their
  extracted load and arrival grew (1.0 fF, 1.9 ps), which points at the
  coupling to rerouted neighbours; this was not traced further.

## Use

    make ci          # what CI runs: sign-off of the function, RTL runs, flow through global placement, checks
    make function    # sign-off checks lock, design, bench, coverage, mutants
    make bench-rtl   # every testbench run on the RTL in four states, with assertions and gating checks
    make gds         # synthesis to GDS (build/hazelton_nr/)
    make equivalence # the synthesized, placed and routed netlists against the RTL
    make views       # hand-off views: LEF, Liberty at SS, TT and FF, SDC by mode, netlist, SPEF, GDS
    make release-views  # copy the rebuilt LEF and Liberty into views/, which sign-off holds to them
    make view-check  # each corner's Liberty against the routed netlist's port timing
    make signoff     # everything from a clean checkout: GDS, views, full sign-off, own checks, then ECO 1
    make eco1-tree   # release 1.1: the patch applied to a copy of the tree
    make eco1-gds eco1-views   # ECO 1 on release 1.0's routed database, its GDS and views
    make eco1-signoff          # ECO 1's views, sign-off and own checks
    make eco1-ci     # ECO 1's lock, design and bench checks, as CI runs them
    make power       # idle, half-load and 2-of-5 power ratios at TT on the routed netlist
    make metrics     # SLVT share, clock insertion and skew at each corner, utilization
    make scan-shift  # shift through every chain of the latest netlist
    make reset-xcheck NETLIST=build/hazelton_nr/final.v   # control outputs known after reset
    python3 model/gen_cases.py   # regenerate tests/cases from the model

`make signoff` for release 1.1 is recorded in run record release-1.1 (clean clone of commit 79d80a6, ECO completed after commit 0c27766). For release 1.0, `make signoff`, run from a clean clone of commit 7d66ea4 with an empty
build folder, rebuilt everything in 40 minutes and gave the same verdict
and figures as above (run record release-1.0). It exits with an error
because `make power` reports the half-load miss.
The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. Runs repeat exactly at the default of 8 threads.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs the design off. Synthesis, layout,
simulation and equivalence tools, with their versions and the step each one
runs, are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout,
ImageMagick and Python 3 with NumPy are used as installed. The ASAP7
platform comes from the installed flow scripts (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification |
| `model/` | NumPy reference model and the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the benches of the own checks |
| `tests/cases/` | generated stimulus and expected output |
| `constraints/` | SDC by mode |
| `flow/` | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `mk/` | make rules of the power and implementation figures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `views/` | released abstract and timing models, rebuilt by `make views`; release 1.1's in `views/eco1/` |
| `eco/` | the patch of release 1.1 (ECO 1) |
| `runs/` | table of runs, sign-off record and records of the runs that decided something |
