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
5c1daa5: five search-row macros in the west half, five detail-row macros
in the east half, the datapath in the band between them, the input stream
on the west edge, the output stream on the east edge, and the clock, reset
and scan pins on the south edge. The die is 223.88 x 149.04 um, with a
core of 219.56 x 144.72 um.

## Targets and results

All figures come from commit 5c1daa5 and the runs named in the last
column (records and table in `runs/`). Power and timing through the macros
rest on the macro's typical-only Liberty view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C | 889 ps | setup slack +31.0 ps (func at SS; +176.8 at TT, +248.9 at FF; shift +5.10 ns) | sign-off so-rec4 |
| Hold, FF and every corner, with the macros' 50 ps | met | hold slack +7.9 ps at FF (+12.5 at TT, +18.0 at SS), both modes | sign-off so-rec4 |
| Port budgets | inputs 355 ps, outputs 400 ps | met, from the mean clock arrival; port registers within 19.5 ps of the mean | sign-off so-rec4 |
| Clock insertion at SS | at most 350 ps (aim 300) | 285.3 ps (TT 218.5, FF 181.3) | `make metrics` |
| Clock skew at SS | at most 80 ps (aim 60) | 36.7 ps (TT 34.0, FF 32.4) | `make metrics` |
| Idle power | at most 15% of full load | 8.1% (2.56 of 31.56 mW at TT) | `make power` |
| Half-load power | at most 60% of full load | **72.2%, missed**; bound 65.5% (DR-3) | `make power` |
| 2-of-5 power (gating check) | floor 54.1% | 62.8% | `make power` |
| SLVT share | at most 25% of cells | 7.0% (4,494 of 64,447 logic cells) | `make metrics` |
| Static IR drop | at most 3% per rail | 0.57% (worst rail), with the M9 pins as ideal sources | sign-off so-rec4 |
| Throughput | at most 1,270 cycles per 1,000 pixels | 1,268 | bench workload run |
| Size | about 50,000 cells | 56,553 at synthesis (window 5 x 1); 64,447 routed with buffers, clock tree and hold cells | synthesis report, sign-off so-rec4 |
| Starting utilization | 53% | 53.0% (55.4% routed) | `make metrics` |
| DRC, LVS, antennas | clean | 0 router and 0 DRC violations, LVS passes; ASAP7 has no antenna rules | sign-off so-rec4 |
| Scan | 16 chains | 16 of 16 shift through on the routed netlist | `make scan-shift` |
| Control outputs after reset | known | 5 of 5 known on the RTL and the routed netlist | `make reset-xcheck` |

## Sign-off state

`signoff run signoff/hazelton_nr.toml` gives **SIGNOFF PASS** on the
routed design of commit 5c1daa5, in both modes (`func` at 889 ps and
`shift` at 10 ns) at SS, TT and FF (run so-rec4, recorded in
`runs/signoff.csv`; excerpts in `runs/signoff-report.rst`): 28 checks
pass, and frozen, antenna, rebuilt, levels and faults have nothing to
judge. The command does not judge the power ratios of the specification. Of those, the
half-load target is missed and stands in `signoff/pending` under a key of
the project's own, so the block does not meet every target of the
specification. The figures that rest on the macros' typical-only Liberty
view (timing through the macros, macro power, IR drop) are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL
with the search window at 5 x 1, the testbench (12 runs), coverage (99.5%
of lines, 98.7% of branches) and mutants in CI, constraints for both modes,
the flow from synthesis through scan, floorplan, power grid, placement,
clock tree, routing and the routed-repair stage to the GDS, the hand-off
views (`make views`), the full sign-off, and the project's checks of scan,
reset, power, SLVT share, clock tree and utilization.

Open:

- Half-load power, 72.2% of full load against 60%. The target cannot be
  met at 1.25 cycles per pixel (bound 65.5%); the 6.7 points above the
  bound come mostly from 19 gates held open in every cycle of a frame
  (run record power).
- RTL freeze is proposed with the outline of the specification, section
  9.1: a die of 223.88 x 149.04 um at 53% starting utilization. The outline
  is not yet in the limits.
- The equivalence proof of sign-off rests on random simulation for 862 of
  43,529 compare points (the lanes' squares).
- Sign-off's mutant check counts six survivors. Four of them fail the
  four-state RTL runs of `make bench-rtl` (gating checks, an RTL assertion,
  an unknown output word), and two are equivalent at the ports
  (verification, section 5).
- The project's own equivalence job proves every netlist, squares included,
  only while the RTL's unknown values may take any value. It fails on the
  11 sources of unknown values that synthesis reports in the RTL, and
  `make equivalence` and CI's flow fail with it until they are removed
  (verification, section 7).
- The sign-off DRC deck draws 69 of the die's 345 windows a run; two more
  seeds were run, with no violation (run table).
- Sign-off compiles the testbench without assertions. The RTL's own
  assertions run in `make bench-rtl`, on the RTL only.
- The TT timing model gives the hold of a falling `out_ready` 2.11 ps below
  the block's, against the view check's 2 ps, because it leaves out a full
  adder's CON-to-SN arc on that path (run record view-check). The SS and
  FF models agree within 1 ps.

## Use

    make ci          # what CI runs: sign-off of the function, RTL runs, flow through global placement, checks
    make function    # sign-off checks lock, design, bench, coverage, mutants
    make bench-rtl   # every testbench run on the RTL in four states, with assertions and gating checks
    make gds         # synthesis to GDS (build/hazelton_nr/)
    make equivalence # the synthesized, placed and routed netlists against the RTL
    make views       # hand-off views: LEF, Liberty at SS, TT and FF, SDC by mode, netlist, SPEF, GDS
    make release-views  # copy the rebuilt LEF and Liberty into views/, which sign-off holds to them
    make view-check  # each corner's Liberty against the routed netlist's port timing
    make signoff     # everything from a clean checkout: GDS, views, full sign-off, own checks
    make power       # idle, half-load and 2-of-5 power ratios at TT on the routed netlist
    make metrics     # SLVT share, clock insertion and skew at each corner, utilization
    make scan-shift  # shift through every chain of the latest netlist
    make reset-xcheck NETLIST=build/hazelton_nr/final.v   # control outputs known after reset
    python3 model/gen_cases.py   # regenerate tests/cases from the model

`make signoff`, run from a clean clone of commit c691acd, rebuilt the block
and gave the same sign-off verdict and figures (the recorded figures were
compared within 2%). It exits with an error because `make power` reports
the half-load miss.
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
| `views/` | released abstract and timing models, rebuilt by `make views` |
| `runs/` | table of runs, sign-off record and records of the runs that decided something |
