from dataclasses import dataclass, field

try:
    from . import secded
except ImportError:
    import secded

TAPS = 5
W = 120
LANES = 16
BAND_WIDTH = W * LANES
BANK_WORDS = 128
LEFT_SLOT = 120
RIGHT_SLOT = 124
SAMPLE_BITS = 12
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
V_BITS = 17
COEF_MIN = -512
COEF_MAX = 511
MAX_ROWS = 4096
MAX_BANDS = 16
MAX_PASSES = 8
COUNTER_MAX = 0xFFFF

KIND_SINGLE = 1
KIND_DOUBLE = 2


def halo(taps=TAPS):
    return taps // 2


def halo_right(taps=TAPS):
    return taps - 1 - taps // 2


def geometry_register(rows, bands, passes):
    return (rows - 1) | (bands - 1) << 16 | (passes - 1) << 24


def pack_beat(samples):
    value = 0
    for lane, sample in enumerate(samples):
        value |= (sample & SAMPLE_MAX) << (SAMPLE_BITS * lane)
    return value


def unpack_beat(value):
    return tuple(value >> (SAMPLE_BITS * lane) & SAMPLE_MAX for lane in range(LANES))


def output_order(rows, taps=TAPS):
    """(row, column) of every output beat of one band, in link order."""
    left = halo(taps)
    right = halo_right(taps)
    order = []
    for r in range(rows + right + 1):
        if right + 1 <= r:
            row = r - 1 - right
            for column in list(range(left)) + list(range(W - right, W)):
                order.append((row, column))
        if right <= r <= rows - 1 + right:
            row = r - right
            for column in range(left, W - right):
                order.append((row, column))
    return order


@dataclass
class Injection:
    kind: int
    bank: int
    addr: int
    arm_phase: int = 0

    def register(self):
        return self.kind | self.bank << 4 | self.addr << 8


@dataclass
class Upset:
    phase: int
    bank: int
    addr: int
    bits: int


@dataclass
class FrameResult:
    in_beats: list = field(default_factory=list)
    out_beats: list = field(default_factory=list)
    images: list = field(default_factory=list)
    sec_count: int = 0
    ded_count: int = 0
    phases: int = 0


def _to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _pack_fields(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * k)
    return word


def _unpack_fields(word, bits, count, signed):
    values = []
    for k in range(count):
        value = word >> (bits * k) & ((1 << bits) - 1)
        values.append(_to_signed(value, bits) if signed else value)
    return values


def _round_shift(total):
    return (total + 128) >> 8


def _horizontal(coefficients, window):
    total = 0
    for coefficient, value in zip(coefficients, window):
        total += coefficient * value
    return min(max(_round_shift(total), 0), SAMPLE_MAX)


class Banks:
    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(LANES)]
        self.armed = None
        self.sec_count = 0
        self.ded_count = 0
        self.unread = set()

    def arm(self, injection):
        self.armed = injection if injection.kind in (KIND_SINGLE, KIND_DOUBLE) else None

    def upset(self, bank, addr, bits):
        if bits >> secded.WORD_BITS:
            raise ValueError("an upset must stay within the 55 code bits")
        if (bank, addr) in self.unread:
            raise ValueError("two upsets on bank %d word %d before a read" % (bank, addr))
        self.words[bank][addr] ^= bits
        self.unread.add((bank, addr))

    def write(self, bank, addr, data):
        if (bank, addr) in self.unread:
            raise ValueError("the upset on bank %d word %d is written over before a read" % (bank, addr))
        word = secded.encode(data)
        armed = self.armed
        if armed is not None and armed.bank == bank and armed.addr == addr:
            word ^= 1 if armed.kind == KIND_SINGLE else 3
            self.armed = None
        self.words[bank][addr] = word

    def read(self, bank, addr):
        self.unread.discard((bank, addr))
        data, outcome = secded.decode(self.words[bank][addr])
        if outcome == secded.CORRECTED:
            self.sec_count = min(self.sec_count + 1, COUNTER_MAX)
        elif outcome == secded.UNCORRECTABLE:
            self.ded_count = min(self.ded_count + 1, COUNTER_MAX)
        return data


def _check_arguments(rows, bands, passes, cv, ch, images, taps):
    if not 3 <= taps <= 5:
        raise ValueError("taps must be 3 to 5")
    if not (1 <= rows <= MAX_ROWS and 1 <= bands <= MAX_BANDS and 1 <= passes <= MAX_PASSES):
        raise ValueError("geometry out of range")
    for table in (cv, ch):
        if len(table) < passes:
            raise ValueError("coefficients missing for a pass")
        for p in range(passes):
            if len(table[p]) < taps:
                raise ValueError("coefficients missing for a tap")
            for coefficient in table[p][:taps]:
                if not COEF_MIN <= coefficient <= COEF_MAX:
                    raise ValueError("coefficient out of 10-bit range")
    if len(images) < bands:
        raise ValueError("input rows missing for a band")
    for b in range(bands):
        if len(images[b]) < rows:
            raise ValueError("input rows missing for band %d" % b)
        for row in images[b][:rows]:
            if len(row) != BAND_WIDTH:
                raise ValueError("a band row must hold %d samples" % BAND_WIDTH)
            if min(row) < 0 or max(row) > SAMPLE_MAX:
                raise ValueError("samples must be 12-bit unsigned")


def run_frame(rows, bands, passes, cv, ch, images, injection=None, upsets=(), taps=TAPS):
    """Run one frame and return every beat of both links.

    cv[p] and ch[p] are the signed taps of pass p, and images[b] holds the
    pass-0 rows of band b, each 1,920 samples wide. Beats are tuples of 16
    samples, lane 0 first. images of the result are the outputs of every
    pass, placed by row and column, as images[p][b][row][column].

    The injection is armed at the start of global phase arm_phase (0 is
    before START) and applies to the next write of its word. Armed before
    START on an own word, it hits the write-back of phase 0. The word is
    read in phase 1, where a double error reaches only X[0], and that row
    is dropped by the same write-back. Phase 1 emits nothing and its
    vertical values are not kept, so the outputs are unchanged and only
    DED_COUNT shows the error. On the left halo slot of a lane other than
    0, the first write is the exchange after phase HALO_R, so the error
    shows in the edge output of column 0 of row 0.

    Each upset inverts its bits of a stored word at the end of global phase
    phase, after that phase's write-back and exchange and before the reads
    of the next phase. An upset that is written over before it is read, or
    that is never read, is an error.
    """
    _check_arguments(rows, bands, passes, cv, ch, images, taps)
    left = halo(taps)
    right = halo_right(taps)
    first_row = 5 - taps
    last_input = rows - 1
    last_own = rows - 1 + right
    drain = rows + right

    banks = Banks()
    result = FrameResult()
    phase_count = 0
    upsets_at = {}
    for upset in upsets:
        upsets_at.setdefault(upset.phase, []).append(upset)

    def end_phase():
        for upset in upsets_at.pop(phase_count, []):
            banks.upset(upset.bank, upset.addr, upset.bits)
        return phase_count + 1

    if injection is not None and injection.arm_phase == 0:
        banks.arm(injection)

    source = [images[b][:rows] for b in range(bands)]
    for p in range(passes):
        vertical = list(cv[p][:taps])
        horizontal = list(ch[p][:taps])
        outputs = []

        for b in range(bands):
            image = source[b]
            output = [[None] * BAND_WIDTH for _ in range(rows)]
            edge_left = [None] * LANES
            edge_right = [None] * LANES

            for r in range(drain + 1):
                if injection is not None and injection.arm_phase == phase_count and phase_count > 0:
                    banks.arm(injection)

                # edge outputs of the previous row
                if r >= right + 1:
                    row = r - 1 - right
                    halo_left = []
                    halo_right_values = []
                    for lane in range(LANES):
                        word = banks.read(lane, LEFT_SLOT)
                        halo_left.append(_unpack_fields(word, V_BITS, left, True))
                    for lane in range(LANES):
                        word = banks.read(lane, RIGHT_SLOT)
                        halo_right_values.append(_unpack_fields(word, V_BITS, right, True))

                    columns = list(range(left)) + list(range(W - right, W))
                    for column in columns:
                        beat = []
                        for lane in range(LANES):
                            if column < left:
                                values = halo_left[lane] + edge_left[lane]
                                window = values[column:column + taps]
                            else:
                                values = edge_right[lane] + halo_right_values[lane]
                                start = column - left - (W - taps + 1)
                                window = values[start:start + taps]
                            sample = _horizontal(horizontal, window)
                            output[row][W * lane + column] = sample
                            beat.append(sample)
                        result.out_beats.append(tuple(beat))

                if r > last_own:
                    phase_count = end_phase()
                    continue

                # input row
                if r <= last_input:
                    samples = image[r]
                    for column in range(W):
                        result.in_beats.append(
                            tuple(samples[W * lane + column] for lane in range(LANES)))

                # own columns
                values = [[0] * W for _ in range(LANES)]
                for lane in range(LANES):
                    lane_values = values[lane]
                    base = W * lane
                    for column in range(W):
                        if r == 0:
                            column_rows = [image[0][base + column]] * 5
                        else:
                            data = banks.read(lane, column)
                            column_rows = _unpack_fields(data, SAMPLE_BITS, 4, False)
                            if r <= last_input:
                                column_rows.append(image[r][base + column])
                            else:
                                column_rows.append(column_rows[3])
                        banks.write(lane, column, _pack_fields(column_rows[1:], SAMPLE_BITS))

                        total = 0
                        for k in range(taps):
                            total += vertical[k] * column_rows[first_row + k]
                        lane_values[column] = _round_shift(total)

                # row outputs
                if r >= right:
                    row = r - right
                    for column in range(left, W - right):
                        beat = []
                        for lane in range(LANES):
                            window = values[lane][column - left:column - left + taps]
                            sample = _horizontal(horizontal, window)
                            output[row][W * lane + column] = sample
                            beat.append(sample)
                        result.out_beats.append(tuple(beat))

                # halo exchange
                if r >= right:
                    for lane in range(LANES):
                        going_right = values[lane][W - left:]
                        going_left = values[lane][:right]
                        if lane + 1 < LANES:
                            banks.write(lane + 1, LEFT_SLOT, _pack_fields(going_right, V_BITS))
                        if lane > 0:
                            banks.write(lane - 1, RIGHT_SLOT, _pack_fields(going_left, V_BITS))
                    banks.write(0, LEFT_SLOT, _pack_fields([values[0][0]] * left, V_BITS))
                    banks.write(LANES - 1, RIGHT_SLOT,
                                _pack_fields([values[LANES - 1][W - 1]] * right, V_BITS))

                    for lane in range(LANES):
                        edge_left[lane] = values[lane][:taps - 1]
                        edge_right[lane] = values[lane][W - taps + 1:]

                phase_count = end_phase()

            outputs.append(output)

        result.images.append(outputs)
        source = outputs

    if upsets_at or banks.unread:
        raise ValueError("upsets that the frame never reads")
    result.sec_count = banks.sec_count
    result.ded_count = banks.ded_count
    result.phases = phase_count
    return result


def reference_filter(image, vertical, horizontal, taps=TAPS):
    """Clamped separable filter of one band, written directly from the formulas."""
    rows = len(image)
    width = len(image[0])
    left = halo(taps)
    above = [[0] * width for _ in range(rows)]
    for y in range(rows):
        for x in range(width):
            total = 0
            for k in range(taps):
                source_row = min(max(y - left + k, 0), rows - 1)
                total += vertical[k] * image[source_row][x]
            above[y][x] = _round_shift(total)

    output = [[0] * width for _ in range(rows)]
    for y in range(rows):
        for x in range(width):
            total = 0
            for k in range(taps):
                source_column = min(max(x - left + k, 0), width - 1)
                total += horizontal[k] * above[y][source_column]
            output[y][x] = min(max(_round_shift(total), 0), SAMPLE_MAX)
    return output
