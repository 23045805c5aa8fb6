# Hazelton-NR

Hazelton-NR is the multiscale non-local-means raw denoiser of a phone ISP's
camera pipeline. It splits a 12-bit Bayer stream into its four color planes,
builds a two-level pyramid per plane, denoises both levels with one
non-local-means engine at one plane-level sample per cycle, and merges the
coarse correction back into the fine result in Bayer order. It is a flat
ASAP7 block with fine-grained clock gating, placed twice in the ISP, and is
signed off at 1.25 GHz (800 ps) and, with the same layout, at the
specification's 1.125 GHz (889 ps). Release 5.0 (revision E) takes stripes
of up to 1,040 raw columns with ten fakeram_256x128 macros and about 59,600
cells at synthesis, in a die of 264.924 x 188.46 um at the specification's
53% starting utilization (specification, section 18). Release 4.0
(revision D) is the 512-column block with ten fakeram_256x64 in 28,994 um2.

![Routed layout of release 5.0](doc/images/hazelton_nr_e_routed.png)

The picture (`make readme-picture`) is release 5.0's routed block: the ten
macros in one row on the north edge, search macros in the west half and
detail macros in the east half, paired across shared channels, the
datapath in the band below them, the input stream on the west edge, the
output stream on the east edge, and the clock, reset and scan pins on the
south edge.

## Releases

| Release | Commit | Views | What it is |
|---|---|---|---|
| 1.0 | c28622a | `views/` | The design as specified |
| 1.1 | layout of a3a4e46 | `views/eco1/` | ECO 1 on release 1.0's routed database, field 0x04 `CORING` cores coarse corrections within ±*t* (bits 3:0) |
| 1.2 | layout of 9495d26 | `views/spares/` | 1,330 spare cells in 57 groups added to release 1.1's routed database |
| 1.3 | layout of f3129df | `views/eco2/` | ECO 2, *t* from bits 4:0, metal only on release 1.2's spares |
| 2.0 | layout of e24f7ad | `views/b/` | Revision B, new base layers that recover standard-cell power |
| 3.0 | layout of 92a9d82 | `views/c/` (5ce538e) | Revision C, closed at 1.25 GHz and signed off at both grades |
| 4.0 | layout of 9055cd3 | `views/d/` (20cd5ee) | Revision D, the area-recovery derivative in 28,994 um2 |
| 5.0 | layout of f26b972, RTL of 7d2a675 | `views/e/` (f26b972) | Revision E, stripes of up to 1,040 columns with fakeram_256x128, in 49,928 um2 |

Release 5.0's RTL is that of commit 7d2a675, whose assertions rest while
`scan_en` is high. It synthesizes to the netlist of f26b972's layout byte
for byte, and both sign-offs were run again with it on that layout (run
record revision-e, section 9).

`make signoff` builds release 5.0. `make releases` rebuilds releases 4.0,
3.0, 2.0 and 1.0 to 1.3 from their commits, one after the other
(`RELEASES=4.0` for one). The integration notes give each release's
changes for the ISP, the stripe overlap of every release (section 17), and
the figures of releases 1.0 to 3.0 in their release history (section 18).

## Targets

The columns come from the sign-off runs (`runs/signoff.csv`) and the
project's scripts on the layout of commit 9055cd3 (4.0) and of commit
f26b972 with the RTL of 7d2a675 (5.0), at 800 ps unless a line says otherwise; 4.0 runs 512-column
loads and 5.0 1,040-column loads. Figures that rest on the macro's
typical-only view are estimates.

| Target | Limit or aim | 4.0 | 5.0 |
|---|---|---|---|
| Sign-off, 1.125 GHz | SIGNOFF PASS | PASS, and `--release` (hazelton_nr_d_1125) | PASS, and `--release` (hazelton_nr_e_1125) |
| Sign-off, 1.25 GHz | SIGNOFF PASS | PASS, and `--release` (hazelton_nr_d) | PASS, and `--release` (hazelton_nr_e) |
| Setup slack, SS | met | +25.6 ps at 800 ps, +109.6 ps at 889 ps | +27.9 ps at 800 ps, +109.1 ps at 889 ps |
| Hold slack, FF | met | +7.1 ps | +8.3 ps |
| Scan inputs' hold, FF | 10 ps over the rest | +19.3 ps (scan_in[1]), 12.2 ps over sign-off's +7.1 ps | +29.2 ps (scan_in[12]) against +8.3 ps, 20.9 ps over |
| Full-load power, TT | at most 30.7 mW at 1.25 GHz | 30.099 mW | 30.506 mW |
| Idle power | at most 15% (aim 5%) | 1.8% | 2.2% |
| Half-load power | at most 60% | **69.1%, missed** (bound 64.1%) | **69.1%, missed** (bound 63.7%) |
| 2-of-5 power | check against its floor | 58.0% (floor 51.6%) | 58.1% (floor 51.4%) |
| Clock insertion / skew, SS | 350 / 80 ps (aims 300 / 60) | 285.9 / 28.8 | 321.7 / 34.2, **aim of 300 ps missed** |
| Worst clock slew | 60 ps | 33.4 ps | 35.3 ps |
| SLVT share (spares apart) | at most 25% | 5.22% | 4.77% |
| Utilization, start / routed (with spares) | start 53% (4.0: 59.3%, a planned departure) | 59.34 / 61.90 (62.52)% | 52.96 / 55.06 (55.43)% |
| Static IR drop | at most 3% | 0.65% | 0.59% |
| Throughput | at most 1,270 cycles per 1,000 px | 1,268 | 1,259 |
| Scan chains shifted | 16 | 16 | 16 |
| Control outputs after reset | known | 5 of 5 | 5 of 5 |
| Routed netlist proven against its RTL | proven | 2,079 points | 2,806 points |
| Timing models against the block | within 2 ps | 0.89 ps | **missed** on one figure at each corner, in_valid setup (6.80, 4.95 and 3.97 ps at SS, TT and FF); 303 of 304 within |
| Pins against the previous abstract | same edges and offsets | 3.0's | 4.0's |
| Die area, width / height | 4.0: at most 30,000 um2; 5.0: at most 52,000 um2; 1.4 to 1.6 | 28,994 um2, 1.405 | 49,928 um2, 1.406 |
| Spare cells | at least 1% of cell area, within 25 um | 1.70%, 15.1 um | 1.42%, 22.1 um |
| Stripe overlap, model check | 36 columns pass, 32 fail | - | pass, fail |

## Closed and open

Releases 1.0 to 4.0 each passed their own sign-off and the project's
checks, and each architecture change was reviewed before it was built
(design review, sections 3 to 10). Release 5.0 passes both sign-offs and
every project check but the view check, whose timing models miss on one
figure at each corner (pending row `revision_e_view_check`).
`--release` passes in both configurations, and a clean-clone `make
signoff` of commit 3f505d6 rebuilt the released layout with an equal final
DEF and passed both sign-offs (run record release-5.0). Release 4.0 was rebuilt from its
commit with an equal final DEF. Half-load power misses the specification's
60% in all releases, because a frame keeps the branch gates open and their
clock subtrees run in the gap cycles (run record revision-d, section 6).
Revision E misses the insertion aim of 300 ps by 21.7 ps (limit 350 ps
met) and meets the full-load aim by 0.194 mW. The other rows of
`signoff/pending` and the mutant survivors (verification document,
section 5) stay open. Two instances have not been placed together, and the
IR drop takes the M9 pins as ideal sources. The RTL's assertions rest in
`shift`, and `make bench-rtl` shows the block back in function after a
shift in mid-frame and a minimum reset, with the limits that the
verification document lists (section 1). The scan inputs' hold check
misses below 10 ps over the other paths, and its figures for 5.0 come
from that check (section 6). `make bench-windows` runs the testbench on
the RTL at the 3x3 and 5x3 search windows as well, where the lanes have
vertical offsets; it leaves out the packets run there and the 3x1 window
(section 3.4).

## Use

The project's sign-off is the installed command `signoff`, and only its
SIGNOFF PASS signs a design off. The other tools, their versions and steps
are listed in `tools/README.rst`. Verilator, OpenROAD, KLayout, ImageMagick,
Python 3 with NumPy and the ASAP7 platform (`$FLOW_HOME/platforms/asap7`)
are used as installed. The test command is `make ci`.

    make ci             # what CI (.ci/run) runs: function, RTL runs, flow through global placement
    make signoff        # layout, views, both sign-offs and every project script, from a clean checkout
    make releases       # earlier releases from their commits (RELEASES=4.0 for one)
    make bench-rtl      # every testbench run on the RTL in four states, with the gating checks
    make bench-windows  # the testbench's runs on the RTL at the 3x3 and 5x3 search windows
    make power metrics  # power with its targets, SLVT share, clock tree, utilization
    make stripe-check   # the stripe overlap on the model
    python3 model/gen_cases.py   # regenerate tests/cases/e (--max-width 512: tests/cases)

`make signoff` exits with an error because `make power` reports the listed
half-load miss. Runs repeat exactly at a fixed thread count (8 by default),
and `build/` may be a link to a cache folder.
