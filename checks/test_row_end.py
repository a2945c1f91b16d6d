import importlib.util
import os
import random

HERE = os.path.dirname(__file__)

spec = importlib.util.spec_from_file_location("row_end", os.path.join(HERE, "cases", "row_end.py"))
row_end = importlib.util.module_from_spec(spec)
spec.loader.exec_module(row_end)

from model.arith import FAR_EDGE, interpolate, running_integral


def integral(seed=7):
    rnd = random.Random(seed)
    return running_integral([rnd.randrange(-32768, 32768) for _ in range(1024)])


def test_clamp_flag_only_beyond_the_end():
    assert row_end.beyond((-1, 0, FAR_EDGE - 1, FAR_EDGE)) == (0, 0, 0, 1)
    assert row_end.beyond((FAR_EDGE + 4096,)) == (1,)


def test_lookup_group_decodes_four_lanes():
    class Current:
        row_start, row_step, vox_step = FAR_EDGE - 4096, 0, 2048
    assert row_end.lanes(Current, 0, 0) == [FAR_EDGE - 4096, FAR_EDGE - 2048, FAR_EDGE, FAR_EDGE + 2048]


def test_each_group_with_a_lane_going_beyond_is_a_crossing():
    groups = [((0, 0, 0, 0), 1), ((0, 0, 1, 1), 1), ((1, 1, 1, 1), 1), ((1,), 1), ((0, 0, 0, 0), 1)]
    assert row_end.crossings(groups) == 2


def test_group_of_two_cycles_is_no_crossing():
    assert row_end.crossings([((0, 0, 0, 0), 1), ((0, 1, 1, 1), 2)]) == 0


def test_first_group_is_no_crossing():
    assert row_end.crossings([((1, 1, 1, 1), 1)]) == 0


def test_right_flag_matches_the_model():
    values = integral()
    for b in (-5, 0, 4095, 123456, FAR_EDGE - 1):
        assert row_end.interpolate(values, b, 0) == interpolate(values, b)
    assert row_end.interpolate(values, FAR_EDGE + 77, 1) == interpolate(values, FAR_EDGE + 77)


def test_stale_flag_moves_by_one_sample():
    values = integral()
    assert row_end.interpolate(values, FAR_EDGE, 0) == values[1023]
    assert row_end.interpolate(values, -4096, 1) == values[1]
    assert row_end.interpolate(values, 10 * 4096 + 2048, 1) == (interpolate(values, 10 * 4096 + 2048)
                                                                + values[11] - values[10]) & 0xFFFFFFFF
