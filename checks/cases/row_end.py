#!/usr/bin/env python3
"""Write the row_end case, whose voxel boundaries cross the far end of every engine's row."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'tests', 'cases'))

import scenarios
from scenarios import APB_START, Case
from model import sawfly_bp as model
from model.arith import CHANNELS, FAR_EDGE, FRACTION, MASK, read_cycles
from model.scenario import q12

ENGINES = 8


# the clamp flag of each lane as the arbiter decodes it
def beyond(bounds):
    return tuple(int(b >= FAR_EDGE) for b in bounds)


# the four boundaries that the arbiter decodes, the lookup group's unused lanes included
def lanes(current, row, group):
    base = current.row_start + row * current.row_step + 4 * group * current.vox_step
    return [model.signed32(base + lane * current.vox_step) for lane in range(4)]


# groups of one cycle with a lane beyond the end that the group before had inside
def crossings(groups):
    count = 0
    previous = None
    for flags, cycles in groups:
        if previous is not None and cycles == 1:
            if any(now and not before for now, before in zip(flags, previous)):
                count += 1
        previous = flags
    return count


# F(b) read from the low or the high word of the lane's pair as the flag says
def interpolate(integral, b, high):
    if b < 0:
        channel, fraction = 0, 0
    elif b >= FAR_EDGE:
        channel, fraction = CHANNELS - 1, 0
    else:
        channel, fraction = b >> FRACTION, b & 0xFFF
    low = integral[channel]
    d = ((integral[channel + 1] - low + 0x10000) & 0x1FFFF) - 0x10000
    base = integral[channel + 1] if high else low
    return (base + ((d * fraction) >> FRACTION)) & MASK


# the engine with group_high loaded while complete is low. The arbiter's registers take no reset,
# so they are kept across one and start unknown, and an unknown flag is taken as right to keep the
# counts off the start state.
def stale_engine(mutated, log):
    class Engine(model.Engine):
        def __init__(self, index, core):
            self.high = None
            self.group_high = None
            super().__init__(index, core)

        def step(self, cycle):
            held = self.stage1
            complete = held is not None and held[4] == 1
            if self.index == mutated and not complete:
                self.group_high = self.high
            super().step(cycle)
            if self.stage1 is not None and self.stage1 is not held:
                current, row, group = self.stage1[:3]
                self.high = beyond(lanes(current, row, group))

        def complete(self, cycle, stage1):
            if self.index != mutated:
                return super().complete(cycle, stage1)
            current, row, group, bounds = stage1[:4]
            flags = beyond(bounds)
            used = self.group_high if self.group_high is not None else flags
            log.append((bounds, read_cycles(bounds), self.group_high))
            values = [interpolate(current.integral, b, high) for b, high in zip(bounds, used)]
            if group:
                edges = self.previous
                edges.append(values[0])
                word = [model.contribution(edges[i + 1] - edges[i], current.weight) for i in range(4)]
                self.core.push_ring[cycle % model.RING].append((self.index, word))
            self.previous = values

    return Engine


def stale_run(case, engine):
    log = []
    saved = model.Engine
    model.Engine = stale_engine(engine, log)
    try:
        result, _ = case.simulate()
    finally:
        model.Engine = saved
    return result, log


# samples of at least a quarter of full scale at both ends of the row
def loud_ends(case, samples, count=8):
    rnd = case.rnd
    for channel in list(range(count)) + list(range(CHANNELS - count, CHANNELS)):
        samples[channel] = rnd.choice((-1, 1)) * rnd.randrange(8192, 32768)
    return samples


# even engines step up from inside the row to beyond its end, odd ones down from beyond to inside,
# and the crossing moves by 1.6 voxels a row, so that it lands on every lane
def far_end(case):
    rnd = case.rnd
    views = []
    for engine in range(ENGINES):
        vox = rnd.uniform(0.6, 1.0)
        offset = rnd.uniform(0, 1)
        if engine % 2:
            start, vox = 1024 + (4 + offset) * vox, -vox
        else:
            start = 1024 - (28 + offset) * vox
        weight = (1 if vox > 0 else -1) * rnd.uniform(0.3, 1.0)
        views.append((q12(start), q12(1.6 * abs(vox)), q12(vox), q12(weight) & 0xFFFF, 1))
    return views


# a footprint a little over one channel spans the whole row and both clamps, and a group whose
# lanes reach five channels takes a second read cycle
def both_ends(case):
    rnd = case.rnd
    views = []
    for engine in range(ENGINES):
        vox = rnd.uniform(1.002, 1.008)
        overshoot = 1024 * vox - 1024
        if engine % 2:
            start, vox = 1024 + overshoot / 2, -vox
        else:
            start = -overshoot / 2
        weight = (1 if vox > 0 else -1) * rnd.uniform(0.3, 1.0)
        views.append((q12(start), q12(rnd.uniform(-0.2, 0.2) * overshoot), q12(vox), q12(weight) & 0xFFFF, 1))
    return views


def row_end():
    case = Case('row_end', 131, 20000)
    passes = [(32, 16, far_end(case)), (1024, 2, both_ends(case))]
    for width, height, views in passes:
        case.rows(views, rows={engine: loud_ends(case, case.detector_row()) for engine in range(ENGINES)})
        case.partials(width, height)
    for index, (width, height, views) in enumerate(passes):
        case.program(width, height, views, at=APB_START if index == 0 else 0)
    return case, case.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', help='folder of cases, which receives row_end/')
    args = parser.parse_args()
    scenarios.CASES = os.path.abspath(args.folder)
    case, result = row_end()

    # every engine run again with its group flags loaded while no group completes
    missed = []
    for engine in range(ENGINES):
        stale, log = stale_run(case, engine)
        groups = [(beyond(bounds), cycles) for bounds, cycles, _ in log]
        count = crossings(groups)
        single = sum(1 for _, cycles in groups if cycles == 1)
        below = sum(1 for bounds, _, held in log if held
                    and any(b < 0 and flag for b, flag in zip(bounds, held)))
        changed = sum(1 for a, b in zip(stale.mvox, result.mvox) if a != b)
        print(f'{case.name}: engine {engine}, {single} of {len(groups)} groups in one cycle, {count} cross the end, '
              f'{below} read below 0 with a stale clamp, {changed} of {len(result.mvox)} results change')
        if count == 0 or changed == 0:
            missed.append(engine)
    if missed:
        print(f'{case.name}: a stale clamp flag changes no result in engines {missed}')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
