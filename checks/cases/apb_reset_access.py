#!/usr/bin/env python3
"""Write the apb_reset_access case, whose accesses are set up while the APB domain is still in reset."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'tests', 'cases'))

import scenarios
from scenarios import APB_START, STATUS_SETTLE, Case, pclk_after
from model.arith import MASK
from model.sawfly_bp import IMG_SIZE, STATUS

SINO_TLAST_ERR = 0x4
UNUSED = 0x00C
OUTSIDE = 0x20C
IMAGE = 0x0155003C
IMAGE_FIELDS = 0x03FF00FF

# (kind, address, write data, presetn low cycles) of each access set up in reset
HELD = [
    ('r', STATUS, 0, 4),
    ('r', UNUSED, 0, 6),
    ('w', OUTSIDE, 0x5A5A5A5A, 8),
    ('w', IMG_SIZE, IMAGE, 5),
]

# (read data, pslverr) that each must complete with, None where it is a write
EXPECTED = [(SINO_TLAST_ERR, 0), (0, 1), (None, 1), (None, 0)]


# the first access cycle in which the APB domain is out of reset
def completion(trace, setup):
    cycle = setup + 1
    while trace.plocal.get(cycle, False):
        cycle += 1
    return cycle


def apb_reset_access():
    case = Case('apb_reset_access', 130, 8000)
    width, height = 32, 4
    views = case.views(width, height, 0x04)

    # engine 2's row carries an extra TLAST on beat 30, which sets SINO_TLAST_ERR until a core reset
    case.rows(views)
    case.stim.sino[30] = case.stim.sino[30][:2] + (1,) + case.stim.sino[30][3:]
    case.partials(width, height)
    case.program(width, height, views, at=APB_START)
    result, trace = case.simulate()
    case.read(STATUS, at=pclk_after(result.mvox[-1][0]) + 4)

    # a presetn pulse before each, the access set up in the cycle after presetn rises
    held = []
    for kind, address, data, length in HELD:
        result, trace = case.simulate()
        edge = completion(trace, result.apb[-1][0]) + 4
        case.reset('apb', edge, length)
        setup = edge + length + 2
        held.append(len(case.stim.apb))
        if kind == 'r':
            case.read(address, at=setup, mask=MASK)
        else:
            case.write(address, data, at=setup)
    case.read(IMG_SIZE)
    result = case.finish()
    result, trace = case.simulate()
    return case, result, trace, held


# why the case misses its purpose, from the model's own run; empty when it holds
def misplaced(stim, result, trace, held):
    problems = []
    if len(result.apb) != len(stim.apb):
        return [f'{len(result.apb)} of {len(stim.apb)} accesses done']
    rises = {edge + length + 1 for domain, edge, length in stim.resets if domain == 'apb'}
    for index, (data, error) in zip(held, EXPECTED):
        setup, rdata, slverr = result.apb[index]
        _, kind, address = stim.apb[index][:3]
        name = f'access {index} ({"read" if kind == "r" else "write"} {address:03x})'
        if setup - 1 not in rises:
            problems.append(f'{name} set up at pclk edge {setup}, not in the cycle after presetn rises')
        if not trace.plocal.get(setup, False):
            problems.append(f'{name} set up at pclk edge {setup} out of the APB reset')
        elif not trace.plocal.get(setup + 1, False):
            problems.append(f'{name} is not held by the APB reset after its setup at pclk edge {setup}')
        if slverr != error:
            problems.append(f'{name} completes with pslverr {slverr}, expected {error}')
        if data is not None and rdata != data:
            problems.append(f'{name} reads {rdata:08x}, expected {data:08x}')

        # a STATUS read compares every bit, so its synchronized sources must stay put over the access
        if address == STATUS:
            window = range(setup - STATUS_SETTLE, completion(trace, setup) + STATUS_SETTLE + 1)
            if len({trace.crossing.get(edge) for edge in window}) != 1:
                problems.append(f'{name} has a status source moving within its access')
    if result.apb[-1][1] != IMAGE & IMAGE_FIELDS:
        problems.append(f'IMG_SIZE reads {result.apb[-1][1]:08x} after the write set up in reset')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='folder of cases, which receives apb_reset_access/')
    args = parser.parse_args()
    scenarios.CASES = os.path.abspath(args.folder)
    case, result, trace, held = apb_reset_access()
    for index in held:
        setup, rdata, slverr = result.apb[index]
        print(f'{case.name}: access {index} set up at pclk edge {setup}, completes at {completion(trace, setup)} '
              f'with prdata {rdata:08x} pslverr {slverr}')
    problems = misplaced(case.stim, result, trace, held)
    for problem in problems:
        print(f'{case.name}: {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
