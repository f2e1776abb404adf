from collections import namedtuple

BANDS = 24
BEATS = 243
SLOTS = 8
LANES = 7
SETTINGS = 400
LAST_SETTING = 399
BLANK_SETTING = 400
BLANK_QUANTIZATION = 31
BLANK_REFINEMENT = 0
ROWS = 540
MAX_PLANES = 15

BUDGET_CAP = 5760
CREDIT_PER_RATE = 30
RATE_MIN = 16
RATE_MAX = 128
RATE_RESET = 64

ID_VALUE = 0x58530100
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_RATE = 0x008
ADDRESS_STATUS_COUNT = 0x010
ADDRESS_STATUS_LAST = 0x014
ADDRESS_STATUS_ERRORS = 0x018
ADDRESS_BAND = 0x040
CONTROL_COMMIT = 1 << 0
CONTROL_BUSY = 1 << 8
CONTROL_COMMITTED = 1 << 9
STATUS_SETTLE_PCLK = 30


class ModelError(Exception):
    pass


# precinct layout
BAND_COEFFICIENTS = (
    (60, 60, 120, 240, 480, 960, 960, 960),
    (30, 30, 60, 120, 240, 480, 480, 480),
)

Band = namedtuple("Band", "index component coefficients groups first_group first_beat beats last_real")


def _layout():
    bands = []
    group = 0
    beat = 0
    for index in range(BANDS):
        component = index // 8
        coefficients = BAND_COEFFICIENTS[min(component, 1)][index % 8]
        groups = (coefficients + 3) // 4
        beats = (groups + SLOTS - 1) // SLOTS
        last_real = groups - SLOTS * (beats - 1)
        bands.append(Band(index, component, coefficients, groups, group, beat, beats, last_real))
        group += groups
        beat += beats
    return tuple(bands)


LAYOUT = _layout()
GROUPS = sum(band.groups for band in LAYOUT)
PACKETS = tuple(tuple(band.index for band in LAYOUT if band.component == packet) for packet in range(3))
PACKET_RAW_BITS = tuple(4 * sum(LAYOUT[band].groups for band in bands) for bands in PACKETS)
TRANSFER_BANDS = tuple(band.index for band in LAYOUT for _ in range(band.groups))


# groups and counts
def group_from_word(word):
    return tuple((word >> (16 * position)) & 0xFFFF for position in range(4))


def word_from_group(group):
    word = 0
    for position, value in enumerate(group):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def force_group(band, group_in_band, group):
    real = LAYOUT[band].coefficients - 4 * group_in_band
    if real >= 4:
        return tuple(group)
    return tuple(value if position < real else 0 for position, value in enumerate(group))


def bit_planes(group):
    return max(value & 0x7FFF for value in group).bit_length()


class Precinct:
    def __init__(self, row, groups):
        if not 0 <= row < ROWS:
            raise ModelError(f"row {row} outside 0..{ROWS - 1}")
        if len(groups) != GROUPS:
            raise ModelError(f"precinct has {len(groups)} groups, not {GROUPS}")
        forced = []
        for index, group in enumerate(groups):
            if len(group) != 4 or any(not 0 <= value <= 0xFFFF for value in group):
                raise ModelError(f"group {index} is not four 16-bit coefficients: {group!r}")
            band = TRANSFER_BANDS[index]
            forced.append(force_group(band, index - LAYOUT[band].first_group, group))
        self.row = row
        self.groups = tuple(forced)
        self.counts = tuple(bit_planes(group) for group in self.groups)


# settings and truncation
Config = namedtuple("Config", "rate gains priorities")
DEFAULT_CONFIG = Config(RATE_RESET, (0,) * BANDS, tuple(range(BANDS)))


def check_config(config):
    if not RATE_MIN <= config.rate <= RATE_MAX:
        raise ModelError(f"rate {config.rate} outside {RATE_MIN}..{RATE_MAX}")
    if len(config.gains) != BANDS or any(not 0 <= gain <= 15 for gain in config.gains):
        raise ModelError(f"bad gains {config.gains!r}")
    if len(config.priorities) != BANDS or any(not 0 <= priority <= 31 for priority in config.priorities):
        raise ModelError(f"bad priorities {config.priorities!r}")
    return config


def setting_fields(setting):
    if not 0 <= setting < SETTINGS:
        raise ModelError(f"setting {setting} outside 0..{LAST_SETTING}")
    return setting // 25, 24 - setting % 25


def setting_index(quantization, refinement):
    return 25 * quantization + 24 - refinement


def truncation(quantization, refinement, gain, priority):
    point = quantization - gain - (1 if priority < refinement else 0)
    return min(max(point, 0), MAX_PLANES)


def truncations(setting, config):
    quantization, refinement = setting_fields(setting)
    return tuple(truncation(quantization, refinement, config.gains[band], config.priorities[band])
                 for band in range(BANDS))


# count coding costs
def significance_beat_bits(planes):
    if any(planes):
        return 1 + sum(plane + 1 for plane in planes)
    return 1


def prediction_residual(count, previous_count, previous_truncation, band_truncation):
    top = max(previous_count, previous_truncation, band_truncation)
    difference = max(count, band_truncation) - top
    return 2 * difference if difference >= 0 else -2 * difference - 1


def prediction_beat_bits(residuals):
    return significance_beat_bits(residuals)


def packet_count_choice(raw_bits, band_bits):
    coded_bits = sum(band_bits)
    if raw_bits < coded_bits:
        return True, raw_bits
    return False, coded_bits


def padded_length(size):
    return 4 * ((size + 3) // 4)


def precinct_length(count_bits, data_bits):
    size = 8
    for count, data in zip(count_bits, data_bits):
        size += 4 + (count + 7) // 8 + (data + 7) // 8
    return padded_length(size)


Evaluation = namedtuple(
    "Evaluation",
    "setting quantization refinement truncation modes raw count_bits data_bits count_bytes data_bytes lprc",
)


class PrecinctCoder:
    def __init__(self, precinct, config, previous=None):
        self.precinct = precinct
        self.config = check_config(config)
        self.previous = previous
        self._bands = {}
        self._evaluations = {}

    def _beats(self, band, counts):
        first = LAYOUT[band].first_group
        for start in range(0, LAYOUT[band].groups, SLOTS):
            stop = min(start + SLOTS, LAYOUT[band].groups)
            yield first + start, counts[first + start:first + stop]

    def band_bits(self, band, band_truncation):
        key = (band, band_truncation)
        if key in self._bands:
            return self._bands[key]
        counts = self.precinct.counts
        significance = 0
        prediction = 0
        data = 0
        for first, beat in self._beats(band, counts):
            planes = [max(count - band_truncation, 0) for count in beat]
            significance += significance_beat_bits(planes)
            data += sum(4 + 4 * plane for plane in planes if plane)
            if self.previous is not None:
                previous_counts, previous_truncation = self.previous
                residuals = [
                    prediction_residual(count, previous_counts[first + slot], previous_truncation[band],
                                        band_truncation)
                    for slot, count in enumerate(beat)
                ]
                prediction += prediction_beat_bits(residuals)
        result = (significance, prediction if self.previous is not None else None, data)
        self._bands[key] = result
        return result

    def evaluate(self, setting):
        if setting in self._evaluations:
            return self._evaluations[setting]
        if setting == BLANK_SETTING:
            quantization, refinement = BLANK_QUANTIZATION, BLANK_REFINEMENT
        else:
            quantization, refinement = setting_fields(setting)
        points = tuple(truncation(quantization, refinement, self.config.gains[band], self.config.priorities[band])
                       for band in range(BANDS))
        modes = [0] * BANDS
        raw = []
        count_bits = []
        data_bits = []
        for packet, bands in enumerate(PACKETS):
            costs = []
            data = 0
            for band in bands:
                significance, prediction, band_data = self.band_bits(band, points[band])
                if prediction is not None and prediction < significance:
                    modes[band] = 1
                    costs.append(prediction)
                else:
                    costs.append(significance)
                data += band_data
            is_raw, bits = packet_count_choice(PACKET_RAW_BITS[packet], costs)
            raw.append(is_raw)
            count_bits.append(bits)
            data_bits.append(data)
        count_bytes = tuple((bits + 7) // 8 for bits in count_bits)
        data_bytes = tuple((bits + 7) // 8 for bits in data_bits)
        evaluation = Evaluation(
            setting, quantization, refinement, points, tuple(modes), tuple(raw), tuple(count_bits),
            tuple(data_bits), count_bytes, data_bytes, precinct_length(count_bits, data_bits),
        )
        self._evaluations[setting] = evaluation
        return evaluation


# search
SearchPass = namedtuple("SearchPass", "settings used fits")
SearchResult = namedtuple("SearchResult", "setting fit passes")


def search_strides(lanes=LANES):
    # pass 1 ends on the last setting, and pass 2 spreads over the longest run it leaves
    first = SETTINGS // lanes
    lowest = LAST_SETTING - (lanes - 1) * first
    longest = max(lowest, first - 1)
    second = (longest + lanes + 1) // (lanes + 1)
    return first, lowest, second


def search(length, budget, lanes=LANES):
    first, lowest, second = search_strides(lanes)
    passes = []
    base = 0
    bound = SETTINGS
    for number in range(3):
        if number == 0:
            settings = [lowest + first * lane for lane in range(lanes)]
            used = [True] * lanes
        else:
            step = second if number == 1 else 1
            offset = second - 1 if number == 1 else 0
            settings = [min(base + step * lane + offset, LAST_SETTING) for lane in range(lanes)]
            used = [setting < bound for setting in settings]
        fits = [used[lane] and length(settings[lane]) <= budget for lane in range(lanes)]
        passes.append(SearchPass(tuple(settings), tuple(used), tuple(fits)))
        used_lanes = [lane for lane in range(lanes) if used[lane]]
        fitting = [lane for lane in used_lanes if fits[lane]]
        if fitting:
            lane = fitting[0]
            bound = settings[lane]
            if lane > 0:
                base = settings[lane - 1] + 1
        elif number == 0:
            return SearchResult(LAST_SETTING, False, tuple(passes))
        elif used_lanes:
            base = settings[used_lanes[-1]] + 1
    return SearchResult(bound, True, tuple(passes))


# budget and smoothing buffer
def precinct_budget(level, credit):
    return min(level + credit, BUDGET_CAP)


def level_after(budget, lprc):
    return budget - lprc if budget >= lprc else 0


# packer
class BitWriter:
    def __init__(self):
        self.parts = []
        self.length = 0

    def put(self, value, width):
        if not 0 <= value < (1 << width):
            raise ModelError(f"value {value} does not fit {width} bits")
        if width:
            self.parts.append(format(value, f"0{width}b"))
            self.length += width

    def unary(self, value):
        self.parts.append("1" * value + "0")
        self.length += value + 1

    def pad(self, bits):
        self.put(0, -self.length % bits)

    def extend(self, other):
        self.parts.extend(other.parts)
        self.length += other.length

    def bits(self):
        return "".join(self.parts)


def _count_subpacket(precinct, evaluation, packet, previous):
    writer = BitWriter()
    raw = evaluation.raw[packet]
    for band in PACKETS[packet]:
        layout = LAYOUT[band]
        point = evaluation.truncation[band]
        for start in range(0, layout.groups, SLOTS):
            first = layout.first_group + start
            counts = precinct.counts[first:first + min(SLOTS, layout.groups - start)]
            if raw:
                for count in counts:
                    writer.put(count, 4)
                continue
            if evaluation.modes[band]:
                previous_counts, previous_truncation = previous
                codes = [
                    prediction_residual(count, previous_counts[first + slot], previous_truncation[band], point)
                    for slot, count in enumerate(counts)
                ]
            else:
                codes = [max(count - point, 0) for count in counts]
            flag = 1 if any(codes) else 0
            writer.put(flag, 1)
            if flag:
                for code in codes:
                    writer.unary(code)
    return writer


def _data_subpacket(precinct, evaluation, packet):
    writer = BitWriter()
    for band in PACKETS[packet]:
        layout = LAYOUT[band]
        point = evaluation.truncation[band]
        for index in range(layout.first_group, layout.first_group + layout.groups):
            planes = max(precinct.counts[index] - point, 0)
            if not planes:
                continue
            group = precinct.groups[index]
            for value in group:
                writer.put(value >> 15, 1)
            for plane in range(point + planes - 1, point - 1, -1):
                for value in group:
                    writer.put((value >> plane) & 1, 1)
    return writer


def pack(precinct, evaluation, previous=None):
    if any(evaluation.modes) and previous is None:
        raise ModelError("vertical prediction chosen without a previous precinct")
    stream = BitWriter()
    stream.put(evaluation.lprc, 24)
    stream.put(evaluation.quantization, 8)
    stream.put(evaluation.refinement, 8)
    modes = 0
    for band in range(BANDS):
        modes = (modes << 1) | evaluation.modes[band]
    stream.put(modes, 24)

    for packet in range(3):
        counts = _count_subpacket(precinct, evaluation, packet, previous)
        data = _data_subpacket(precinct, evaluation, packet)
        if counts.length != evaluation.count_bits[packet] or data.length != evaluation.data_bits[packet]:
            raise ModelError(f"packet {packet} packs {counts.length}+{data.length} bits, lane total "
                             f"{evaluation.count_bits[packet]}+{evaluation.data_bits[packet]}")
        counts.pad(8)
        data.pad(8)
        stream.put(1 if evaluation.raw[packet] else 0, 1)
        stream.put(0, 1)
        stream.put(counts.length // 8, 14)
        stream.put(data.length // 8, 16)
        stream.extend(counts)
        stream.extend(data)

    stream.pad(32)
    # design review R1: the packed length must equal the lane total
    if stream.length != 8 * evaluation.lprc:
        raise ModelError(f"packed {stream.length // 8} bytes, lane total {evaluation.lprc}")
    bits = stream.bits()
    words = [int(bits[start:start + 32], 2) for start in range(0, len(bits), 32)]
    return tuple((word, index == len(words) - 1) for index, word in enumerate(words))


# one precinct through search and packer
Coded = namedtuple("Coded", "row setting fit evaluation budget level search words")


# previous is None for a row 0 and after a blank precinct, which both code without prediction. A reserve is
# taken off the credit, and so off the budget's floor
def code_precinct(precinct, config, previous, level, reserve=0):
    config = check_config(config)
    credit = CREDIT_PER_RATE * config.rate - reserve
    if precinct.row == 0:
        level = 0
    budget = precinct_budget(level, credit)
    if budget < CREDIT_PER_RATE * RATE_MIN - reserve:
        raise ModelError(f"budget {budget} below the floor")
    previous = previous if precinct.row else None
    coder = PrecinctCoder(precinct, config, previous)
    result = search(lambda setting: coder.evaluate(setting).lprc, budget)
    setting = result.setting if result.fit else BLANK_SETTING
    evaluation = coder.evaluate(setting)
    if not result.fit and (evaluation.lprc > budget or any(evaluation.modes) or any(evaluation.data_bits)):
        raise ModelError(f"blank precinct of {evaluation.lprc} bytes is not blank or over the budget {budget}")
    words = pack(precinct, evaluation, previous)
    return Coded(precinct.row, setting, result.fit, evaluation, budget,
                 level_after(budget, evaluation.lprc), result, words)


# the block seen from its ports
# The model has no clock, so it raises ModelError wherever an outcome would depend on RTL timing
# (a cut transfer, an unsettled status or BUSY read) rather than guess one.
UNCERTAIN = "uncertain"


class XsModel:
    reserve = 0

    def __init__(self):
        # the committed set has no reset
        self.committed_set = DEFAULT_CONFIG
        self.outstanding = False
        self.held = False
        self.resend = False
        self.pending = None
        self.pending_before = None
        self._reset_pclk()
        self._reset_clk()

    # resets
    def _reset_pclk(self):
        self.staging = [RATE_RESET, list(DEFAULT_CONFIG.gains), list(DEFAULT_CONFIG.priorities)]
        self.committed = False
        self.awaiting_status = True

    def _reset_clk(self):
        self.active = DEFAULT_CONFIG
        self.level = 0
        self.accepting = False
        self.position = 0
        self.row = 0
        self.groups = []
        self.previous_row = None
        self.previous_transfer = None
        self.previous = None
        self.packed = 0
        self.last_setting = 0
        self.last_lprc = 0
        self.order_errors = 0
        self.overruns = 0
        self.loads = 0
        self.awaiting_drain = False
        self.awaiting_status = True

    def core_reset(self):
        self._reset_clk()
        if self.committed:
            self.pending = self.committed_set
            self.resend = True
        else:
            self.pending = None

    def apb_reset(self):
        # a transfer cut by presetn delivers either the whole set or nothing
        if self.held or self.resend or (self.outstanding and self.pending_before != self.pending):
            self.pending = UNCERTAIN
        if self.outstanding or self.resend:
            self.outstanding = True
        self.held = False
        self.resend = False
        self._reset_pclk()

    # configuration
    def _staging_config(self):
        return check_config(Config(self.staging[0], tuple(self.staging[1]), tuple(self.staging[2])))

    def _commit(self):
        if self.outstanding or self.resend:
            self.held = True
            self.committed = True
            return
        self.committed_set = self._staging_config()
        self.committed = True
        self.outstanding = True
        self.pending_before = self.pending
        self.pending = self.committed_set

    def _settle_transfers(self):
        if self.held:
            self.committed_set = self._staging_config()
            self.pending = self.committed_set
        self.outstanding = False
        self.held = False
        self.resend = False

    def _load_pending(self):
        if self.outstanding or self.held:
            raise ModelError("a configuration transfer may still be open at a row-0 search")
        if self.pending is UNCERTAIN:
            raise ModelError("a row-0 search would load a set cut by presetn")
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
            self.loads = (self.loads + 1) % 256

    # registers
    def _check_address(self, address):
        if not 0 <= address < 0x1000 or address % 4:
            raise ModelError(f"address {address:#x} is not a word address")

    def apb_write(self, address, data, strobes=0xF):
        self._check_address(address)
        if not 0 <= data < (1 << 32) or not 0 <= strobes < 16:
            raise ModelError("write data or strobes out of range")
        if address in (ADDRESS_ID, ADDRESS_STATUS_COUNT, ADDRESS_STATUS_LAST, ADDRESS_STATUS_ERRORS):
            return 0
        if address == ADDRESS_CONTROL:
            if strobes & 1 and data & CONTROL_COMMIT:
                self._commit()
            return 0
        if address == ADDRESS_RATE or ADDRESS_BAND <= address < ADDRESS_BAND + 4 * BANDS:
            if self.held:
                raise ModelError("staging write while a held commit waits")
            if address == ADDRESS_RATE:
                if strobes & 1:
                    self.staging[0] = min(max(data & 0xFF, RATE_MIN), RATE_MAX)
            else:
                band = (address - ADDRESS_BAND) // 4
                if strobes & 1:
                    self.staging[1][band] = data & 0xF
                if strobes & 2:
                    self.staging[2][band] = (data >> 8) & 0x1F
            return 0
        return 1

    def apb_read(self, address):
        self._check_address(address)
        if address == ADDRESS_ID:
            return ID_VALUE, 0
        if address == ADDRESS_CONTROL:
            if self.outstanding or self.held or self.resend:
                raise ModelError("BUSY depends on timing here, poll it instead")
            return (CONTROL_COMMITTED if self.committed else 0), 0
        if address == ADDRESS_RATE:
            return self.staging[0], 0
        if address in (ADDRESS_STATUS_COUNT, ADDRESS_STATUS_LAST, ADDRESS_STATUS_ERRORS):
            if self.awaiting_status:
                raise ModelError("status read before it has settled")
            if address == ADDRESS_STATUS_COUNT:
                return self.packed, 0
            if address == ADDRESS_STATUS_LAST:
                return ((self.last_lprc & 0xFFFF) << 16) | self.last_setting, 0
            return self.order_errors | (self.overruns << 8) | (self.loads << 16), 0
        if ADDRESS_BAND <= address < ADDRESS_BAND + 4 * BANDS:
            band = (address - ADDRESS_BAND) // 4
            return self.staging[1][band] | (self.staging[2][band] << 8), 0
        return 0, 1

    def poll(self, address, mask, value):
        if address == ADDRESS_CONTROL:
            self._settle_transfers()
        elif address in (ADDRESS_STATUS_COUNT, ADDRESS_STATUS_LAST, ADDRESS_STATUS_ERRORS):
            if self.awaiting_drain:
                raise ModelError("status poll before the output has drained")
            self.awaiting_status = False
        data, _ = self.apb_read(address)
        if data & mask != value:
            raise ModelError(f"poll of {address:#x} never ends: {data:#x} masked {mask:#x} is not {value:#x}")
        return data

    # waits
    def drain(self):
        self.awaiting_drain = False

    def pclk_wait(self, cycles):
        if cycles >= STATUS_SETTLE_PCLK and not self.awaiting_drain:
            self.awaiting_status = False

    # coefficient input
    def transfer(self, data, band, line, overrun=False):
        if not 0 <= data < (1 << 64) or not 0 <= band < 32 or not 0 <= line < 1024:
            raise ModelError(f"transfer out of range: band {band}, line {line}")
        previous_transfer = self.previous_transfer
        self.previous_transfer = (band, line)
        start = False
        if self.accepting and self.position:
            if band == TRANSFER_BANDS[self.position] and line == self.row:
                if overrun:
                    raise ModelError("overrun given for a transfer inside a precinct")
                return self._accept(data, band)
            self._order_error()
        elif self.accepting:
            valid_row = line == 0 or (self.previous_row is not None and line == self.previous_row + 1)
            if band == 0 and line < ROWS and valid_row:
                start = True
            else:
                self._order_error()
        if not self.accepting and not start:
            start = band == 0 and line == 0 and previous_transfer != (0, 0)
        if not start:
            if overrun:
                raise ModelError("overrun given for a transfer that starts no precinct")
            return None
        if overrun:
            self.overruns = (self.overruns + 1) % 256
            self.accepting = False
            self.awaiting_status = True
            return None
        self.accepting = True
        self.row = line
        self.position = 0
        self.groups = []
        return self._accept(data, band)

    def _order_error(self):
        self.order_errors = (self.order_errors + 1) % 256
        self.awaiting_status = True
        self.accepting = False
        self.position = 0
        self.groups = []

    def _accept(self, data, band):
        self.groups.append(force_group(band, self.position - LAYOUT[band].first_group, group_from_word(data)))
        self.position += 1
        if self.position < GROUPS:
            return None
        self.position = 0
        return self._complete()

    def _complete(self):
        precinct = Precinct(self.row, self.groups)
        self.groups = []
        if precinct.row == 0:
            self._load_pending()
        coded = code_precinct(precinct, self.active, self.previous, self.level, self.reserve)
        self.level = coded.level
        self.previous = (precinct.counts, coded.evaluation.truncation) if coded.fit else None
        self.previous_row = precinct.row
        self.packed = (self.packed + 1) % 65536
        self.last_setting = coded.setting
        self.last_lprc = coded.evaluation.lprc
        self.awaiting_drain = True
        self.awaiting_status = True
        return coded
