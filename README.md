# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level pyramid per plane, denoises both levels with one
non-local-means engine at one plane-level sample per cycle, and merges the
coarse correction back into the fine result in Bayer order. It is a flat
ASAP7 block clocked at 1.125 GHz (889 ps) with fine-grained clock gating,
about 57,000 cells at synthesis and ten fakeram_256x64 macros, placed twice
in the ISP.

![Routed layout of release 1.3](doc/images/hazelton_nr_eco2_routed.png)

The picture (`make eco2-picture`) is release 1.3's routed block: five
search-row macros in the west half, five detail-row macros in the east
half, the datapath in the band between them, the input stream on the west
edge, the output stream on the east edge, and the clock, reset and scan
pins on the south edge. The die is 223.884 x 149.04 um.

## Releases

- **1.0** (commit c28622a): the design as specified, signed off with its
  hand-off views in `views/` (run record release-1.0).
- **1.1** (ECO 1, layout of commit a3a4e46): configuration field 0x04
  `CORING` cores coarse corrections within ±*t*, *t* from bits 3:0. Built
  on release 1.0's routed database from `eco/coring.patch`; views in
  `views/eco1/` (run records eco1, release-1.1).
- **1.2** (spares, layout of commit 9495d26, records from e51b8c1): 1,330 spare cells in 57 groups added to
  release 1.1's routed database, function unchanged (specification,
  section 15); views in `views/spares/` (run record spares).
- **1.3** (ECO 2, layout of commit f3129df, views e18ccc0): *t* from bits 4:0, 0 to 31, as a metal-only
  change on release 1.2's spares from `eco/coring_range.patch`; base layers
  unchanged; views in `views/eco2/` (run record eco2).

Each release is rebuilt by `make signoff` from a clean checkout, and each
has its own sign-off configuration in `signoff/` with the same locked
limits. The integration notes (`doc/integration.rst`) say what changed for
the integrators at each release. Figures that rest on the macro's
typical-only Liberty view (timing through the macros, macro power, IR drop)
are estimates.

## Targets

Each column comes from the recorded sign-off run of that release
(`runs/signoff.csv`) and the project's scripts on the same layout.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS (so-final) | PASS (so-eco-final2) | PASS (so-spares-final) | PASS (so-eco2-final) |
| Setup slack, SS, 889 ps | met | +23.3 ps | +23.8 ps | +24.0 ps | +23.9 ps |
| Hold slack, FF | met | +3.1 ps | +4.4 ps | +4.5 ps | +3.3 ps |
| Idle power | at most 15% of full load | 7.9% | 7.9% | 7.9% | 7.9% |
| Half-load power | at most 60% | **68.7%, missed** | **68.7%** | **68.7%** | **68.7%** |
| 2-of-5 power (floor 54.6%) | gating check | 57.4% | 57.4% | 57.4% | 57.4% |
| Full-load power, TT | figure | 28.841 mW | 28.871 mW | 28.888 mW | 28.904 mW |
| Clock insertion / skew, SS | 350 / 80 ps (aims 300 / 60) | 310.1 / 47.1 ps | 312.2 / 47.5 ps | 312.2 / 47.6 ps | 314.5 / 49.8 ps |
| SLVT share (spares apart) | at most 25% | 5.4% | 5.45% | 5.45% | 5.45% |
| Utilization, routed (with spares) | start fixed at 53% | 55.61% | 55.64% | 55.64% (56.17%) | 55.64% (56.17%) |
| Static IR drop | at most 3% | 0.53% | 0.53% | 0.53% | 0.53% |
| Throughput | at most 1,270 cycles per 1,000 px | 1,268 | 1,268 | 1,268 | 1,268 |
| Scan chains shifted | 16 | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| Control outputs after reset | known | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| Routed netlist proven against its RTL | proven | yes | 1,818 points | 1,818 points | 1,818 points |
| Timing models against the block | within 2 ps | yes | yes | yes | yes |
| Cells added / removed / moved, nets rerouted | frozen goals | - | 218 / 161 / 0, 565 | 1,330 / 0 / 0, 801 | 0 / 0 / 0, 75 (base layers kept) |
| Spare cells | at least 1% of cell area, within 25 um | - | - | 1.59%, 17.3 um | 24 of 1,330 used |

## Closed and open

Closed: the specification (`doc/`), the bit-exact model, the full-size RTL
(search window 5 x 1), the testbench (12 runs, two states in sign-off and
four states with the RTL's assertions in `make bench-rtl`), the flow from
synthesis to GDS with the hand-off views and their check, the equivalence
proofs of every netlist, and for each of the four releases its own
sign-off (SIGNOFF PASS) and the project's checks of scan, reset, power,
clock tree, SLVT share and utilization. Both ECOs and the spare plan were
reviewed before they were built (design review, sections 5 and 6).

Open:

- Half-load power, 68.7% of full load against 60%, in `signoff/pending`
  for every release: the bound at 1.25 cycles per pixel is 66.3%
  (specification, section 12.2; run record power).
- Idle ratio 7.9% against the aim of 5%, and clock insertion at SS about
  312 ps against the aim of 300 ps; both limits are met.
- Sign-off's own RTL check leaves the lanes' squares to random cycles; the
  project's equivalence job proves them.
- Mutants 94 and 98 (end of frame during a coarse push) stay argued, not
  seen (verification, section 5).
- Release 1.1's models miss release 1.1's block by up to 7.6 ps and release
  1.3's block is within 2.3 ps of release 1.2's models: each release must
  be timed with its own models.
- ECO 2 still loads one shared reset net, which costs a path of +105.6 ps
  slack 4.8 ps (run record eco2).
- In the clean-clone `make signoff` of commit e18ccc0, release 1.3's
  sign-off failed only its record check, since that commit predates the
  recorded row; `--release` at a later commit passes it. No second
  uninterrupted run was made.
- Two instances have not been placed together at an ISP level; IR drop is
  taken with the M9 pins as ideal sources.

## Use

    make ci             # what CI runs: function, RTL runs, flow through placement, spare check, ECO benches
    make signoff        # every release from a clean checkout: layouts, views, sign-offs, own checks
    make gds views      # release 1.0: synthesis to GDS and hand-off views (build/hazelton_nr/)
    make eco1-signoff   # release 1.1 on release 1.0's database
    make spares-signoff # release 1.2 on release 1.1's database
    make eco2-signoff   # release 1.3 on release 1.2's database
    make equivalence    # every netlist against its RTL
    make bench-rtl      # every testbench run on the RTL in four states
    make power metrics  # power ratios, SLVT share, clock tree, utilization
    make power-breakdown # power by instance, cell group and unit, from make power's activity
    python3 model/gen_cases.py   # regenerate tests/cases from the model

The test command is `make ci`, which `.ci/run` calls. `build/` may be a link
to a cache folder. Runs repeat exactly at the default of 8 threads.
`make signoff` exits with an error only because `make power` reports the
half-load miss. The release runs of releases 1.2 and 1.3, and the
clean-clone `make signoff` of all four (3 h 13 min, every release rebuilt
with the same figures), are in run record release-1.3.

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
| `rtl/`, `tb/` | SystemVerilog of release 1.0 and the testbenches |
| `eco/` | the patches of releases 1.1 and 1.3, applied by make to copies of the tree |
| `constraints/`, `flow/` | SDC by mode; Tcl flow library and the block's settings and spare plan |
| `mk/`, `scripts/` | make rules of each release and of the figures; the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `views/` | released abstracts and timing models: release 1.0, `eco1/`, `spares/`, `eco2/` |
| `runs/` | table of runs, sign-off record and records of the decisive runs |
