from model.arith import MASK
from model.sawfly_bp import (CTRL, ENABLE, ENGINE_BASE, ENGINE_STRIDE,
                             IMG_SIZE, ROW_START, ROW_STEP, VOX_STEP, WEIGHT)

FIELDS = (ROW_START, ROW_STEP, VOX_STEP, WEIGHT, ENABLE)


def q12(channels):
    return round(channels * 4096) & MASK


def engine_register(engine, field):
    return ENGINE_BASE + ENGINE_STRIDE * engine + field


# one (row_start, row_step, vox_step, weight, enable) per engine
def program(start, width, height, views, previous=None, commit=True):
    ops = [(start, 'w', IMG_SIZE, (width // 4 - 1) | (height - 1) << 16)]
    for engine, view in enumerate(views):
        for index, (field, value) in enumerate(zip(FIELDS, view)):
            if previous is None or previous[engine][index] != value:
                ops.append((start, 'w', engine_register(engine, field), value))
    if commit:
        ops.append((start, 'w', CTRL, 1))
    return ops


def row_beats(samples, engine, not_before=0):
    beats = []
    for n in range(64):
        data = 0
        for j in range(16):
            data |= (samples[16 * n + j] & 0xFFFF) << 16 * j
        beats.append((not_before, engine, int(n == 63), data))
    return beats


def partial_beats(partials, not_before=0):
    beats = []
    count = len(partials) // 4
    for k in range(count):
        data = 0
        for i in range(4):
            data |= (partials[4 * k + i] & MASK) << 32 * i
        beats.append((not_before, int(k == count - 1), data))
    return beats


def unpack_results(mvox):
    lanes = []
    for _, _, data in mvox:
        lanes.extend((data >> 32 * i) & MASK for i in range(4))
    return lanes
