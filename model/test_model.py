import random
import re
from pathlib import Path

import pytest

import xs_model as xm

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "xs_pkg.sv"


def zero_groups():
    return [(0, 0, 0, 0)] * xm.GROUPS


def random_groups(seed, scale=3000.0):
    generator = random.Random(seed)
    groups = []
    for index in range(xm.GROUPS):
        level_scale = scale / (1 + xm.TRANSFER_BANDS[index] % 8) ** 1.5
        groups.append(tuple(
            min(int(generator.expovariate(1 / level_scale)), 0x7FFF) | (generator.getrandbits(1) << 15)
            for _ in range(4)
        ))
    return groups


def stream_bits(words):
    return "".join(format(word, "032b") for word, _ in words)


# layout
def test_layout_totals():
    assert xm.GROUPS == 1922
    assert sum(band.beats for band in xm.LAYOUT) == xm.BEATS == 243
    assert [sum(xm.LAYOUT[b].groups for b in bands) for bands in xm.PACKETS] == [960, 481, 481]
    assert [sum(xm.LAYOUT[b].beats for b in bands) for bands in xm.PACKETS] == [121, 61, 61]
    assert [band.first_beat for band in xm.LAYOUT] == [
        0, 2, 4, 8, 16, 31, 61, 91, 121, 122, 123, 125, 129, 137, 152, 167,
        182, 183, 184, 186, 190, 198, 213, 228]
    assert xm.PACKET_RAW_BITS == (3840, 1924, 1924)
    assert sum(band.coefficients for band in xm.LAYOUT) == 7680


def package_case(text, name):
    body = re.search(r"function automatic [^;]*\b%s\b.*?endfunction" % name, text, re.S).group(0)
    table = {}
    default = None
    for labels, value in re.findall(r"^\s*([^:\n]+):\s*return\s+\d+'d(\d+);", body, re.M):
        if labels.strip() == "default":
            default = int(value)
            continue
        for label in labels.split(","):
            table[int(label.strip().split("'d")[1])] = int(value)
    return [table.get(band, default) for band in range(xm.BANDS)]


@pytest.mark.skipif(not PACKAGE.exists(), reason="package not in this tree")
def test_layout_matches_package():
    text = PACKAGE.read_text()
    assert package_case(text, "band_first_beat") == [band.first_beat for band in xm.LAYOUT]
    assert package_case(text, "band_groups") == [band.groups for band in xm.LAYOUT]
    assert package_case(text, "band_last_real") == [band.last_real for band in xm.LAYOUT]
    assert int(re.search(r"localparam int LANES = (\d+);", text).group(1)) == xm.LANES


def test_half_groups_are_forced():
    group = (0x1234, 0x8765, 0xFFFF, 0x7FFF)
    for band in range(xm.BANDS):
        forced = xm.force_group(band, xm.LAYOUT[band].groups - 1, group)
        if band in (8, 9, 16, 17):
            assert forced == (0x1234, 0x8765, 0, 0)
        else:
            assert forced == group


# settings
def test_settings_and_truncation():
    assert xm.setting_fields(0) == (0, 24)
    assert xm.setting_fields(399) == (15, 0)
    assert all(xm.setting_index(*xm.setting_fields(s)) == s for s in range(xm.SETTINGS))
    generator = random.Random(5)
    config = xm.Config(64, tuple(generator.randrange(16) for _ in range(24)),
                       tuple(generator.randrange(32) for _ in range(24)))
    previous = xm.truncations(0, config)
    for setting in range(1, xm.SETTINGS):
        points = xm.truncations(setting, config)
        assert all(now >= before for now, before in zip(points, previous))
        previous = points


# design review cases
def test_truncated_group_keeps_sign_bits():
    groups = zero_groups()
    index = xm.LAYOUT[5].first_group
    groups[index] = (0x0005, 0x8001, 0x8006, 0x0000)
    precinct = xm.Precinct(0, groups)
    coder = xm.PrecinctCoder(precinct, xm.DEFAULT_CONFIG)
    evaluation = coder.evaluate(xm.setting_index(2, 0))
    assert evaluation.truncation[5] == 2
    assert evaluation.data_bits == (8, 0, 0)
    words = xm.pack(precinct, evaluation)
    assert 4 * len(words) == evaluation.lprc
    bits = stream_bits(words)
    data_start = 64 + 32 + 8 * evaluation.count_bytes[0]
    assert bits[data_start:data_start + 8] == "0110" + "1010"


def test_raw_is_chosen_per_packet():
    assert xm.packet_count_choice(240, [300]) == (True, 240)
    assert xm.packet_count_choice(360, [300, 40]) == (False, 340)
    assert xm.packet_count_choice(360, [300, 100]) == (True, 360)


def test_prediction_uses_truncated_top():
    assert xm.prediction_residual(6, 4, 6, 2) == 0
    assert xm.prediction_residual(4, 4, 6, 2) == 3
    assert xm.prediction_residual(9, 4, 6, 2) == 6
    assert xm.prediction_residual(1, 0, 0, 3) == 0


def test_padding_to_four_bytes():
    assert xm.padded_length(4801) == 4804
    assert xm.padded_length(4804) == 4804
    count_bits = (8 * 100, 8 * 10, 8 * 10)
    data_bits = (8 * (4801 - 8 - 12 - 120), 0, 0)
    assert xm.precinct_length(count_bits, data_bits) == 4804


def test_budget_floor_and_buffer():
    model = xm.XsModel()
    model.apb_write(xm.ADDRESS_RATE, 0)
    assert model.apb_read(xm.ADDRESS_RATE) == (16, 0)
    assert xm.CREDIT_PER_RATE * xm.RATE_MIN == 480
    assert xm.precinct_budget(0, 480) == 480
    assert xm.precinct_budget(5000, 3840) == 5760
    assert xm.level_after(3840, 3000) == 840
    assert xm.level_after(480, 600) == 0


def step_sizes(threshold):
    return lambda s: 100 if s < threshold else 0


def test_search_finds_smallest_fit_of_monotone_sizes():
    for budget in (500, 1000, 3333, 5760, 9000, 10000):
        result = xm.search(lambda s: 10000 - 24 * s, budget)
        fitting = [s for s in range(xm.SETTINGS) if 10000 - 24 * s <= budget]
        assert result.fit and result.setting == fitting[0] and len(result.passes) == 3
    result = xm.search(lambda s: 9000, 5760)
    assert result == (399, False, result.passes) and len(result.passes) == 1


def test_search_passes_at_seven_lanes():
    assert xm.search_strides(7) == (57, 57, 8)
    passes = xm.search(step_sizes(0), 0, 7).passes
    assert passes[0].settings == (57, 114, 171, 228, 285, 342, 399)
    assert passes[1].settings == (7, 15, 23, 31, 39, 47, 55)
    assert passes[2].settings == (0, 1, 2, 3, 4, 5, 6)


@pytest.mark.parametrize("lanes", range(7, 13))
def test_search_reaches_every_setting(lanes):
    for threshold in range(xm.SETTINGS):
        result = xm.search(step_sizes(threshold), 0, lanes)
        assert result.fit and result.setting == threshold and len(result.passes) == 3
        tested = sorted(s for p in result.passes for s, used in zip(p.settings, p.used) if used)
        assert len(tested) == len(set(tested))


def test_search_misses_settings_at_six_lanes():
    missed = [t for t in range(xm.SETTINGS) if xm.search(step_sizes(t), 0, 6).setting != t]
    assert len(missed) == 111


def test_packed_length_equals_lane_total():
    precinct = xm.Precinct(0, random_groups(11))
    coded = xm.code_precinct(precinct, xm.Config(128, (2,) * 24, tuple(range(24))), None, 0)
    assert 4 * len(coded.words) == coded.evaluation.lprc <= coded.budget
    assert [last for _, last in coded.words].count(True) == 1 and coded.words[-1][1]
    first = coded.words[0][0]
    assert first >> 8 == coded.evaluation.lprc
    assert first & 0xFF == coded.evaluation.quantization


def test_malformed_precinct_raises():
    groups = random_groups(3)
    with pytest.raises(xm.ModelError):
        xm.Precinct(0, groups[:-1])
    groups[7] = (0, 0x10000, 0, 0)
    with pytest.raises(xm.ModelError):
        xm.Precinct(0, groups)


# full-scale content at gain 15 fits no setting: the precinct goes out as its headers and one flag bit a beat
def full_scale_groups():
    return [(0x7FFF, 0xFFFF, 0x7FFF, 0xFFFF)] * xm.GROUPS


def test_blank_precinct():
    config = xm.Config(128, (15,) * 24, (31,) * 24)
    coded = xm.code_precinct(xm.Precinct(0, full_scale_groups()), config, None, 0)
    evaluation = coded.evaluation
    assert not coded.fit and coded.setting == xm.BLANK_SETTING
    assert evaluation.truncation == (15,) * 24 and evaluation.count_bytes == (16, 8, 8)
    assert evaluation.data_bits == (0, 0, 0) and not any(evaluation.modes) and not any(evaluation.raw)
    assert evaluation.lprc == 52 and len(coded.words) == 13
    assert coded.words[0][0] == (52 << 8) | 31 and coded.words[1][0] == 0
    assert coded.level == coded.budget - 52


def test_no_prediction_after_blank_precinct():
    model = xm.XsModel()
    model.apb_write(xm.ADDRESS_RATE, 16)
    for band in range(xm.BANDS):
        model.apb_write(xm.ADDRESS_BAND + 4 * band, 15)
    model.apb_write(xm.ADDRESS_CONTROL, xm.CONTROL_COMMIT)
    model.poll(xm.ADDRESS_CONTROL, xm.CONTROL_BUSY, 0)
    blank = send(model, full_scale_groups(), 0)
    assert not blank.fit and blank.evaluation.lprc == 52
    assert model.previous is None
    coded = send(model, [(0, 0, 0, 0)] * xm.GROUPS, 1)
    assert coded.fit and not any(coded.evaluation.modes)
    model.drain()
    model.pclk_wait(40)
    assert model.apb_read(xm.ADDRESS_STATUS_LAST)[0] == (coded.evaluation.lprc << 16) | coded.setting


# block behaviour
def send(model, groups, row, bands=None):
    result = None
    for index, group in enumerate(groups):
        band = xm.TRANSFER_BANDS[index] if bands is None else bands[index]
        result = model.transfer(xm.word_from_group(group), band, row)
    return result


def test_truncated_precinct_restarts_at_row_zero():
    model = xm.XsModel()
    groups = random_groups(8)
    assert send(model, groups[:700], 0) is None
    coded = send(model, groups, 0)
    assert coded is not None and coded.row == 0
    model.drain()
    model.pclk_wait(40)
    assert model.apb_read(xm.ADDRESS_STATUS_ERRORS) == (1, 0)
    assert model.apb_read(xm.ADDRESS_STATUS_COUNT) == (1, 0)


def test_registers():
    model = xm.XsModel()
    assert model.apb_read(xm.ADDRESS_ID) == (0x58530100, 0)
    assert model.apb_read(xm.ADDRESS_BAND + 4 * 7) == (0x0700, 0)
    model.apb_write(xm.ADDRESS_RATE, 0x1C8)
    assert model.apb_read(xm.ADDRESS_RATE) == (128, 0)
    model.apb_write(xm.ADDRESS_BAND + 4 * 3, 0xFFFFFFFF, 0b0001)
    assert model.apb_read(xm.ADDRESS_BAND + 4 * 3) == (0x030F, 0)
    model.apb_write(xm.ADDRESS_BAND + 4 * 3, 0xFFFFFFFF, 0b0010)
    assert model.apb_read(xm.ADDRESS_BAND + 4 * 3) == (0x1F0F, 0)
    assert model.apb_write(0x00C, 1) == 1
    assert model.apb_read(0x0A0) == (0, 1)
    model.apb_write(xm.ADDRESS_CONTROL, 1, 0b0010)
    assert model.apb_read(xm.ADDRESS_CONTROL) == (0, 0)
    model.apb_write(xm.ADDRESS_CONTROL, 1)
    with pytest.raises(xm.ModelError):
        model.apb_read(xm.ADDRESS_CONTROL)
    assert model.poll(xm.ADDRESS_CONTROL, xm.CONTROL_BUSY, 0) == xm.CONTROL_COMMITTED
    model.apb_reset()
    assert model.apb_read(xm.ADDRESS_CONTROL) == (0, 0)
    assert model.apb_read(xm.ADDRESS_RATE) == (64, 0)
