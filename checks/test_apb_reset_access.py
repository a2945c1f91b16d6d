import copy
import importlib.util
import os

import pytest

HERE = os.path.dirname(__file__)

spec = importlib.util.spec_from_file_location("apb_reset_access", os.path.join(HERE, "cases", "apb_reset_access.py"))
apb_reset_access = importlib.util.module_from_spec(spec)
spec.loader.exec_module(apb_reset_access)
scenarios = apb_reset_access.scenarios


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    scenarios.CASES = str(tmp_path_factory.mktemp("cases"))
    return apb_reset_access.apb_reset_access()


def rerun(case, stim):
    return scenarios.simulate(stim, case.core_release, case.apb_release)


def test_every_access_set_up_in_reset(case):
    case, result, trace, held = case
    assert len(held) == 4
    assert apb_reset_access.misplaced(case.stim, result, trace, held) == []


def test_access_after_the_reset_is_reported(case):
    case, _, _, held = case
    stim = copy.deepcopy(case.stim)
    first = held[0]
    stim.apb[first] = (stim.apb[first][0] + 8,) + stim.apb[first][1:]
    result, trace = rerun(case, stim)
    problems = apb_reset_access.misplaced(stim, result, trace, held)
    assert any("out of the APB reset" in problem for problem in problems)
    assert any("not in the cycle after presetn rises" in problem for problem in problems)


def test_register_in_place_of_the_outside_offset_is_reported(case):
    case, _, _, held = case
    stim = copy.deepcopy(case.stim)
    outside = held[2]
    stim.apb[outside] = stim.apb[outside][:2] + (0x108,) + stim.apb[outside][3:]
    result, trace = rerun(case, stim)
    problems = apb_reset_access.misplaced(stim, result, trace, held)
    assert problems == [f"access {outside} (write 108) completes with pslverr 0, expected 1"]
