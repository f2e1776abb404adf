import random

import pytest

import xs_model_b0 as b0
from xs_model_b0 import xm

GAINS = (3,) * xm.BANDS


def sparse_precinct(row, seed, strength=40):
    generator = random.Random(seed)
    groups = [tuple(int(generator.expovariate(1.0) * strength) | (generator.getrandbits(1) << 15)
                    for _ in range(4)) for _ in range(xm.GROUPS)]
    return xm.Precinct(row, groups)


def dense_groups(seed):
    generator = random.Random(seed)
    return [tuple(generator.randrange(0x3000, 0x8000) for _ in range(4)) for _ in range(xm.GROUPS)]


def send(model, groups, row):
    coded = None
    for index, group in enumerate(groups):
        coded = coded or model.transfer(xm.word_from_group(group), xm.TRANSFER_BANDS[index], row)
    return coded


def test_floor_and_credit():
    config = xm.Config(16, GAINS, tuple(range(xm.BANDS)))
    assert b0.credit_of(config) == b0.BUDGET_FLOOR == 464
    coded = b0.code_precinct(sparse_precinct(0, 1), config, None, 900)
    assert coded.budget == 464
    assert coded.level == max(464 - coded.evaluation.lprc, 0)


def test_level_carries_the_reserve():
    config = xm.Config(64, GAINS, tuple(range(xm.BANDS)))
    first = b0.code_precinct(sparse_precinct(0, 2), config, None, 0)
    previous = (sparse_precinct(0, 2).counts, first.evaluation.truncation)
    second = b0.code_precinct(sparse_precinct(1, 3), config, previous, first.level)
    assert first.budget == 30 * 64 - 16
    assert second.budget == min(first.level + 30 * 64 - 16, xm.BUDGET_CAP)


def test_reserve_moves_the_choice():
    # some precinct of a sweep must fit A0's budget and not B0's at the setting A0 takes
    config = xm.Config(16, GAINS, tuple(range(xm.BANDS)))
    moved = 0
    for seed in range(30):
        precinct = sparse_precinct(0, seed, strength=12 + seed)
        ours = b0.code_precinct(precinct, config, None, 0)
        theirs = xm.code_precinct(precinct, config, None, 0)
        assert ours.evaluation.lprc <= 464 or not ours.fit
        if ours.setting != theirs.setting:
            assert 464 < theirs.evaluation.lprc <= 480
            moved += 1
    assert moved


def test_no_fit_bit():
    model = b0.XsModelB0()
    model.apb_write(xm.ADDRESS_RATE, 16)
    for band in range(xm.BANDS):
        model.apb_write(xm.ADDRESS_BAND + 4 * band, 4 | (band << 8))
    model.apb_write(xm.ADDRESS_CONTROL, xm.CONTROL_COMMIT)
    model.poll(xm.ADDRESS_CONTROL, xm.CONTROL_BUSY, 0)
    coded = send(model, dense_groups(1), 0)
    assert not coded.fit and coded.setting == xm.BLANK_SETTING and coded.evaluation.lprc == 52

    # unsettled until the output drains and the crossing is waited out
    with pytest.raises(xm.ModelError):
        model.apb_read(xm.ADDRESS_CONTROL)
    model.drain()
    model.pclk_wait(b0.NO_FIT_SETTLE_PCLK)
    assert model.apb_read(xm.ADDRESS_CONTROL)[0] == xm.CONTROL_COMMITTED | b0.CONTROL_NO_FIT

    # rst_n keeps it, a write without byte 1 leaves it, a write of one clears it
    model.core_reset()
    model.poll(xm.ADDRESS_CONTROL, xm.CONTROL_BUSY, 0)
    model.apb_write(xm.ADDRESS_CONTROL, b0.CONTROL_NO_FIT, 0x1)
    assert model.apb_read(xm.ADDRESS_CONTROL)[0] & b0.CONTROL_NO_FIT
    model.apb_write(xm.ADDRESS_CONTROL, b0.CONTROL_NO_FIT, 0x2)
    assert not model.apb_read(xm.ADDRESS_CONTROL)[0] & b0.CONTROL_NO_FIT

    # a clear while the event crosses cannot be ordered, and presetn drops an event that had ended
    send(model, dense_groups(2), 0)
    model.drain()
    model.apb_write(xm.ADDRESS_CONTROL, b0.CONTROL_NO_FIT)
    with pytest.raises(xm.ModelError):
        model.apb_read(xm.ADDRESS_CONTROL)
    send(model, dense_groups(3), 0)
    model.drain()
    model.apb_reset()
    assert model.apb_read(xm.ADDRESS_CONTROL)[0] == 0
