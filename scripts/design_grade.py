#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_grade.py    Design description of the 1.125 GHz sign-off
# ----------------------------------------------------------------------------
"""Write design_1125.json from design.json, or check that it matches.

design.json describes revision C at the 1.25 GHz grade. The 1.125 GHz
sign-off reads the same sources and bench, with the specification's clock
and functional constraints.

Usage: design_grade.py [--check]
"""
import json
import sys

SOURCE = 'design.json'
TARGET = 'design_1125.json'
PERIOD_NS = 0.889
SDC = 'constraints/hazelton_nr_func.sdc'
GRADE_PERIOD_NS = 0.8
GRADE_SDC = 'constraints/hazelton_nr_c_func.sdc'


def derived(design):
    clocks = design['clocks']
    if len(clocks) != 1 or clocks[0]['port'] != 'clk':
        raise SystemExit(f'design_grade: FAIL, {SOURCE} has clocks {clocks}, not clk alone')
    if clocks[0]['period_ns'] != GRADE_PERIOD_NS or clocks[0]['target_ns'] != GRADE_PERIOD_NS:
        raise SystemExit(f'design_grade: FAIL, {SOURCE} clocks clk at {clocks[0]}, not the grade\'s {GRADE_PERIOD_NS} ns')
    if design['flow']['sdc'] != [GRADE_SDC]:
        raise SystemExit(f'design_grade: FAIL, {SOURCE} names {design["flow"]["sdc"]}, not {GRADE_SDC}')
    result = json.loads(json.dumps(design))
    result['clocks'][0]['period_ns'] = PERIOD_NS
    result['clocks'][0]['target_ns'] = PERIOD_NS
    result['flow']['sdc'] = [SDC]
    return json.dumps(result, indent=2) + '\n'


def main():
    text = derived(json.load(open(SOURCE)))
    if sys.argv[1:] == ['--check']:
        try:
            current = open(TARGET).read()
        except OSError as error:
            raise SystemExit(f'design_grade: FAIL, {error}')
        if current != text:
            raise SystemExit(f'design_grade: FAIL, {TARGET} differs from what {SOURCE} gives')
        print(f'design_grade: PASS, {TARGET} follows {SOURCE}')
    elif not sys.argv[1:]:
        open(TARGET, 'w').write(text)
        print(f'design_grade: wrote {TARGET}')
    else:
        raise SystemExit(__doc__)


if __name__ == '__main__':
    main()
