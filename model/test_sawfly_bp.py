import random
from itertools import accumulate

import pytest

from model.arith import (LAST_WORD, MASK, contribution, interpolate,
                         read_cycles, running_integral, word_of)
from model.sawfly_bp import CTRL, IMG_SIZE, STATUS, Stimulus, run, write_case
from model.scenario import (partial_beats, program, q12, row_beats,
                            unpack_results)

APB_START = 12


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 1 << 31 else value


# straight from the arithmetic section, one voxel at a time
def reference(width, height, passes):
    results = []
    for views, rows, partials in passes:
        out = list(partials)
        for engine, view in enumerate(views):
            start, row_step, vox_step, weight, enable = view
            if not enable:
                continue
            samples = rows[engine]
            sums = [0] + list(accumulate(samples))
            weight = weight - (1 << 16) if weight & 1 << 15 else weight

            def level(b):
                if b < 0:
                    return 0
                if b >= 1024 * 4096:
                    return sums[1024]
                channel, fraction = divmod(b, 4096)
                return sums[channel] + (samples[channel] * fraction) // 4096

            for y in range(height):
                for x in range(width):
                    left = signed(start + y * row_step + x * vox_step)
                    right = signed(start + y * row_step + (x + 1) * vox_step)
                    difference = signed(level(right) - level(left))
                    out[y * width + x] += (difference * weight + 2048) // 4096
        results.extend(value & MASK for value in out)
    return results


def random_view(rnd, footprint=1.0):
    step = rnd.choice((1, -1)) * rnd.uniform(0.25, footprint)
    start = rnd.uniform(50, 970) if step > 0 else rnd.uniform(300, 1020)
    return (q12(start), q12(rnd.uniform(-0.5, 0.5)), q12(step),
            rnd.randrange(-0x8000, 0x8000) & 0xFFFF, 1)


def build(width, height, passes, commits=None, end_cycle=12000):
    stim = Stimulus()
    previous = None
    for index, (views, rows, partials) in enumerate(passes):
        start = commits[index] if commits else APB_START
        stim.apb += program(start, width, height, views, previous)
        previous = views
        for engine, view in enumerate(views):
            if view[4]:
                stim.sino += row_beats(rows[engine], engine)
        stim.svox += partial_beats(partials)
    stim.end_cycle = end_cycle
    return stim


def random_passes(rnd, width, height, count, enables=None, footprint=1.0):
    passes = []
    for index in range(count):
        views = [random_view(rnd, footprint) for _ in range(8)]
        if enables:
            views = [view[:4] + (enables[index] >> e & 1,)
                     for e, view in enumerate(views)]
        rows = [[rnd.randrange(-0x8000, 0x8000) for _ in range(1024)]
                for _ in range(8)]
        partials = [rnd.randrange(1 << 32) for _ in range(width * height)]
        passes.append((views, rows, partials))
    return passes


def check(width, height, passes, result):
    assert all(slverr == 0 for _, _, slverr in result.apb)
    beats = width * height // 4 * len(passes)
    assert len(result.mvox) == beats
    ends = [edge for edge, last, _ in result.mvox if last]
    assert len(ends) == len(passes)
    assert unpack_results(result.mvox) == reference(width, height, passes)
    return ends


def reads(stim, result):
    return [rdata for (_, rdata, _), op in zip(result.apb, stim.apb)
            if op[1] == 'r']


# arithmetic

def test_far_edges():
    samples = [(-1) ** c * (c % 97) - 40 for c in range(1023)] + [-5]
    integral = running_integral(samples)
    assert integral[1024] == (integral[1023] - 5) & MASK

    assert q12(-0.0002) == MASK
    assert interpolate(integral, -1) == 0
    assert word_of(-1) == 0
    assert interpolate(integral, 0) == 0
    assert word_of(0) == 0

    near = 1023 * 4096 + 4095
    assert q12(1023.9998) == near
    assert interpolate(integral, near) == (integral[1023] - 5) & MASK
    assert word_of(near) == LAST_WORD

    assert interpolate(integral, q12(1024.0)) == integral[1024]
    assert word_of(q12(1024.0)) == LAST_WORD
    assert word_of(1 << 30) == LAST_WORD

    left = interpolate(integral, q12(1023.5))
    right = interpolate(integral, q12(1024.5))
    assert left == (integral[1023] - 3) & MASK
    assert (right - left) & MASK == (-2) & MASK


def test_negative_samples_round_down():
    integral = running_integral([-3, 7, -1] + [0] * 1021)
    assert interpolate(integral, 1) == (-1) & MASK
    assert interpolate(integral, 4096 + 2048) == (-3 + 3) & MASK
    assert interpolate(integral, 2 * 4096 + 1) == (4 - 1) & MASK


def rounded(difference, weight):
    return (signed(difference) * weight + 2048) // 4096 % (1 << 32)


def test_weight_product():
    assert contribution(-8192 & MASK, -4096) == 8192
    assert contribution(8192, -4096) == (-8192) & MASK
    assert contribution(-1 & MASK, 1) == 0
    assert contribution(-1 & MASK, 2049) == MASK
    assert contribution(0x80000000, -0x8000) == 0
    assert contribution(0x7FFFFFFF, 0x7FFF) == 0xFFF7FFF8


# products whose low 12 bits are exactly 0x800
@pytest.mark.parametrize('difference, weight, expected', [
    (1, 0x800, 1),
    (3, 0x800, 2),
    (-1, 0x800, 0),
    (-3, 0x800, -1),
    (5, -0x800, -2),
    (-5, -0x800, 3),
    (0x7FFFFFFF, 0x800, 0x40000000),
    (-0x7FFFFFFF, 0x800, -0x3FFFFFFF),
    (0x12345, -0x1800, -0x1B4E7),
    (-0x12345, 0x7800, -0x88885),
])
def test_ties_round_upward(difference, weight, expected):
    assert signed(difference) * weight % 4096 == 0x800
    assert contribution(difference & MASK, weight) == expected & MASK
    assert contribution(difference & MASK, weight) == rounded(difference, weight)


def test_zero():
    for weight in (0, 1, 2047, 2048, -2048, 0x7FFF, -0x8000):
        assert contribution(0, weight) == 0
    for difference in (0, 1, -1, 0x7FFFFFFF, -0x80000000):
        assert contribution(difference & MASK, 0) == 0
    assert contribution(1, 2047) == 0
    assert contribution(-1 & MASK, 2048) == 0
    assert contribution(-1 & MASK, 2049) == MASK


def test_largest_products():
    lowest = 0x80000000
    assert contribution(lowest, -0x8000) == rounded(lowest, -0x8000) == 0
    assert contribution(lowest, 0x7FFF) == rounded(lowest, 0x7FFF) == 0x80000
    assert contribution(0x7FFFFFFF, -0x8000) == rounded(0x7FFFFFFF, -0x8000) == 8
    assert contribution(0x7FFFFFFF, 0x7FFF) == rounded(0x7FFFFFFF, 0x7FFF)


def test_random_products():
    rnd = random.Random(13)
    for _ in range(20000):
        difference = rnd.getrandbits(32)
        weight = rnd.randrange(-0x8000, 0x8000)
        assert contribution(difference, weight) == rounded(difference, weight)


# release 1.1 truncated, so a result moves up by one exactly where the dropped bits reach a half
def test_one_above_truncation():
    rnd = random.Random(14)
    for _ in range(20000):
        difference = rnd.getrandbits(32)
        weight = rnd.randrange(-0x8000, 0x8000)
        product = signed(difference) * weight
        truncated = (product >> 12) & MASK
        step = 1 if product & 0xFFF >= 0x800 else 0
        assert contribution(difference, weight) == (truncated + step) & MASK


def test_bank_conflicts():
    step = q12(1.0)
    assert read_cycles(tuple(100 * 4096 + i * step for i in range(4))) == 1
    assert read_cycles((-5, -1, 1000, 2000)) == 1
    assert read_cycles(tuple(i * q12(2.5) for i in range(4))) == 1
    assert read_cycles(tuple(i * q12(2.0) for i in range(4))) == 2
    assert read_cycles(tuple(i * q12(4.0) for i in range(4))) == 4


def test_edges_through_the_block():
    rnd = random.Random(4)
    width, height = 8, 6
    (views, rows, partials), = random_passes(rnd, width, height, 1)
    views = list(views)
    views[0] = (q12(1016.0), q12(0.5), q12(1.0), q12(1.0), 1)
    views[1] = (q12(0.0003), q12(-0.0005), q12(-1.0), -4096 & 0xFFFF, 1)
    views[2] = (q12(1023.9998), q12(-0.0001), q12(-0.0001), q12(2.0), 1)
    views[3] = (q12(1020.0), q12(0.75), q12(0.5), q12(-1.5) & 0xFFFF, 1)
    views[4] = (q12(-3.0), q12(1.0), q12(0.9), q12(0.25), 1)
    views[5] = (q12(1018.25), q12(1.0), q12(-1.0), q12(-1.0) & 0xFFFF, 1)
    rows[0][1023] = -5
    passes = [(views, rows, partials)]
    result = run(build(width, height, passes, end_cycle=3000))
    check(width, height, passes, result)


# cycle behaviour

@pytest.fixture(scope='module')
def workload():
    rnd = random.Random(1)
    passes = random_passes(rnd, 256, 64, 2)
    stim = build(256, 64, passes)
    return passes, stim, run(stim)


def test_workload_rate(workload):
    passes, _, result = workload
    check(256, 64, passes, result)
    assert result.updates == 2 * 256 * 64 * 8
    assert result.updates_per_cycle >= 31.0
    assert result.updates_per_cycle == pytest.approx(32 * 64 / 65, abs=0.01)


def test_rate_follows_groups():
    rnd = random.Random(2)
    passes = random_passes(rnd, 64, 128, 2)
    result = run(build(64, 128, passes, end_cycle=8000))
    check(64, 128, passes, result)
    assert result.updates_per_cycle == pytest.approx(32 * 16 / 17, abs=0.01)


def test_shallow_fifo_is_slower(workload):
    passes, stim, result = workload
    shallow = run(stim, fifo_depth=23)
    assert [beat[1:] for beat in shallow.mvox] == \
        [beat[1:] for beat in result.mvox]
    assert shallow.updates_per_cycle < result.updates_per_cycle - 0.5


def test_small_passes_are_load_bound():
    rnd = random.Random(3)
    passes = random_passes(rnd, 64, 64, 4)
    same = passes[0][0]
    passes = [(same, rows, partials) for _, rows, partials in passes]
    commits = [APB_START, 110] + [(2048 * (p - 1) + 400) // 14
                                        for p in (2, 3)]
    result = run(build(64, 64, passes, commits, end_cycle=9500))
    ends = check(64, 64, passes, result)
    rate = 3 * 64 * 64 * 8 / (ends[3] - ends[0])
    assert rate == pytest.approx(16.0, abs=0.1)


def test_disabled_engines():
    rnd = random.Random(5)
    enables = [0xFF & ~(1 << 5), 0x01, 0x00, 0xFF]
    passes = random_passes(rnd, 16, 4, 4, enables)
    commits = [APB_START, 120, 140, 160]
    result = run(build(16, 4, passes, commits, end_cycle=6000))
    check(16, 4, passes, result)


def test_wide_footprint():
    rnd = random.Random(6)
    passes = random_passes(rnd, 64, 8, 1, footprint=3.0)
    result = run(build(64, 8, passes, end_cycle=4000))
    check(64, 8, passes, result)


def test_commit_refused_while_pending():
    stim = Stimulus()
    stim.apb = [(APB_START, 'w', CTRL, 1), (0, 'r', STATUS, 0),
                (0, 'w', CTRL, 1), (0, 'r', STATUS, 0),
                (0, 'r', 0x114, 0), (0, 'w', IMG_SIZE, 0xFFFFFFFF),
                (0, 'r', IMG_SIZE, 0), (40, 'r', STATUS, 0)]
    stim.end_cycle = 800
    result = run(stim)
    slverr = [error for _, _, error in result.apb]
    assert slverr == [0, 0, 1, 0, 1, 0, 0, 0]
    assert result.apb[1][1] & 1
    assert result.apb[6][1] == 0x03FF00FF
    assert result.apb[7][1] == 0


def test_duplicate_row_waits():
    rnd = random.Random(7)
    passes = random_passes(rnd, 16, 4, 1)
    views, rows, partials = passes[0]
    stim = build(16, 4, passes, end_cycle=4000)
    stim.sino[4 * 64:4 * 64] = row_beats(rows[3], 3)
    stim.apb.insert(-1, (0, 'r', STATUS, 0))
    stim.apb.append((220, 'r', STATUS, 0))
    result = run(stim)
    assert reads(stim, result) == [0x0810, 0]
    check(16, 4, passes, result)


def test_back_pressure():
    rnd = random.Random(8)
    passes = random_passes(rnd, 64, 16, 1)
    stim = build(64, 16, passes, end_cycle=5000)
    stim.mready_low = [(start, start + rnd.randrange(1, 40))
                       for start in range(2100, 3000, 50)]
    result = run(stim)
    check(64, 16, passes, result)
    low = {c for start, end in stim.mready_low for c in range(start, end)}
    assert not low & {edge for edge, _, _ in result.mvox}


def test_core_reset_in_traffic():
    rnd = random.Random(9)
    first, second = random_passes(rnd, 16, 8, 2)
    views, rows, partials = first
    stim = build(16, 8, [first], end_cycle=7000)
    del stim.svox[16:]
    stim.resets = [('core', 2600, 4)]
    again = [(200, 'r', STATUS, 0), (0, 'w', STATUS, 2), (0, 'r', STATUS, 0)]
    stim.apb += again + program(0, 16, 8, second[0])
    for engine in range(8):
        stim.sino += row_beats(second[1][engine], engine, not_before=2700)
    stim.svox += partial_beats(second[2], not_before=2700)
    result = run(stim)
    assert reads(stim, result) == [0x2, 0x0]
    assert len(result.mvox) == 16 + 32
    expected = reference(16, 8, [first])[:64] + reference(16, 8, [second])
    assert unpack_results(result.mvox) == expected
    assert result.mvox[15][0] < 2600 < result.mvox[16][0]


def test_apb_reset_keeps_the_pass():
    rnd = random.Random(10)
    passes = random_passes(rnd, 16, 8, 1)
    stim = build(16, 8, passes, end_cycle=3000)
    stim.resets = [('apb', 110, 4)]
    stim.apb.append((130, 'r', IMG_SIZE, 0))
    result = run(stim)
    check(16, 8, passes, result)
    assert result.apb[-1][0] == 130 and result.apb[-1][1] == 0


def test_access_set_up_in_apb_reset():
    rnd = random.Random(13)
    passes = random_passes(rnd, 16, 4, 1)
    stim = build(16, 4, passes, end_cycle=5000)
    stim.sino[10] = stim.sino[10][:2] + (1,) + stim.sino[10][3:]

    # each access set up in the cycle after presetn rises, in the stretched reset
    stim.resets = [('apb', edge, 4) for edge in (200, 220, 240, 260)]
    stim.apb += [(206, 'r', STATUS, 0), (226, 'r', 0x00C, 0),
                 (246, 'w', 0x20C, 1), (266, 'w', IMG_SIZE, 0x0155003C),
                 (0, 'r', IMG_SIZE, 0)]
    result = run(stim)
    assert [(setup, rdata, slverr) for setup, rdata, slverr
            in result.apb[-5:-1]] == [(206, 0x04, 0), (226, 0, 1),
                                      (246, 0, 1), (266, 0, 0)]
    assert result.apb[-1][1:] == (0x0155003C, 0)


def test_tlast_errors_change_nothing_else():
    rnd = random.Random(11)
    passes = random_passes(rnd, 16, 4, 1)
    stim = build(16, 4, passes, end_cycle=3000)
    stim.sino[10] = stim.sino[10][:2] + (1,) + stim.sino[10][3:]
    stim.svox[-1] = stim.svox[-1][:1] + (0,) + stim.svox[-1][2:]
    stim.apb.append((190, 'r', STATUS, 0))
    result = run(stim)
    check(16, 4, passes, result)
    assert reads(stim, result) == [0x0C]


def test_case_files(tmp_path):
    rnd = random.Random(12)
    passes = random_passes(rnd, 8, 2, 1)
    stim = build(8, 2, passes, end_cycle=2500)
    stim.apb.append((0, 'r', IMG_SIZE, 0))
    stim.figure = True
    result = run(stim)
    write_case(tmp_path / 'case', stim, result)
    files = {path.name: path.read_text().split()
             for path in (tmp_path / 'case').iterdir()}
    meta = [int(word, 16) for word in files['meta.hex']]
    assert meta[:10] == [len(stim.sino), len(stim.svox), 0, 4, len(stim.apb),
                         0, 2500, result.updates, 0, 1]
    widths = {'sino.hex': 74, 'sino_exp.hex': 8, 'svox.hex': 41,
              'svox_exp.hex': 8, 'mready.hex': 16, 'mvox_exp.hex': 41,
              'apb.hex': 20, 'apb_exp.hex': 25, 'resets.hex': 17,
              'meta.hex': 8}
    for name, width in widths.items():
        assert {len(line) for line in files[name]} == {width}
    assert files['mready.hex'] == ['0' * 16]
    setup = result.apb[-1][0]
    assert files['apb_exp.hex'][-1] == f'{setup:08x}00010001ffffffff0'
