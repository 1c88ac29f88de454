import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import hxe_model as hxe  # noqa: E402
from model import secded  # noqa: E402

IDENTITY = [0, 0, 256, 0, 0]
BOX = [51, 51, 52, 51, 51]
WIDTH = 1920


def blank(rows, value=0):
    return [[value] * WIDTH for _ in range(rows)]


def noise(rows, seed, low=0, high=4095):
    generator = random.Random(seed)
    return [[generator.randint(low, high) for _ in range(WIDTH)] for _ in range(rows)]


def link_order(rows):
    order = []
    for r in range(rows + 3):
        if r >= 3:
            order += [(r - 3, column) for column in (0, 1, 118, 119)]
        if 2 <= r <= rows + 1:
            order += [(r - 2, column) for column in range(2, 118)]
    return order


def placed(beats, rows):
    image = blank(rows, None)
    for (row, column), beat in zip(link_order(rows), beats):
        for lane, sample in enumerate(beat):
            image[row][120 * lane + column] = sample
    return image


def single(image, cv, ch, injection=None):
    rows = len(image)
    result = hxe.run_frame(rows, 1, 1, [cv], [ch], [image], injection=injection)
    assert len(result.out_beats) == rows * 120
    return result, placed(result.out_beats, rows)


def test_identity_gives_input_in_output_order():
    rows = 4
    images = [noise(rows, 11), noise(rows, 12)]
    result = hxe.run_frame(rows, 2, 2, [IDENTITY] * 2, [IDENTITY] * 2, images)

    expected = []
    for _ in range(2):
        for image in images:
            for row, column in link_order(rows):
                expected.append(tuple(image[row][120 * lane + column] for lane in range(16)))
    assert result.out_beats == expected


def test_input_order_and_later_passes():
    rows = 3
    image = noise(rows, 13)
    result = hxe.run_frame(rows, 1, 2, [BOX, IDENTITY], [IDENTITY, BOX], [image])
    first = placed(result.out_beats[:rows * 120], rows)

    expected = []
    for source in (image, first):
        for row in range(rows):
            for column in range(120):
                expected.append(tuple(source[row][120 * lane + column] for lane in range(16)))
    assert result.in_beats == expected


@pytest.mark.parametrize("value", [0, 1, 2047, 4095])
def test_box_filter_on_constant(value):
    _, output = single(blank(3, value), BOX, BOX)
    assert all(sample == value for row in output for sample in row)


def test_clamp_top_and_bottom():
    image = blank(3)
    for row, value in enumerate([1000, 2000, 3000]):
        image[row][5] = value

    _, top = single(image, [100, 0, 156, 0, 0], IDENTITY)
    assert [top[row][5] for row in range(3)] == [1000, 1609, 2219]

    _, bottom = single(image, [0, 0, 156, 0, 100], IDENTITY)
    assert [bottom[row][5] for row in range(3)] == [1781, 2391, 3000]


def test_clamp_left_right_and_lane_seams():
    image = blank(3)
    image[1][0:3] = [1000, 2000, 3000]
    image[1][1917:1920] = [1000, 2000, 3000]
    image[1][118] = 1000
    image[1][120] = 2000
    image[1][119] = 1000
    image[1][121] = 3000

    _, left = single(image, IDENTITY, [100, 0, 156, 0, 0])
    assert left[1][0:3] == [1000, 1609, 2219]
    assert left[1][120] == 1609

    _, right = single(image, IDENTITY, [0, 0, 156, 0, 100])
    assert right[1][1917:1920] == [1781, 2391, 3000]
    assert right[1][119] == 1781


def test_clamp_corner_both_axes():
    image = blank(3)
    image[0][0] = 1000
    image[1][0] = 2000
    image[0][1] = 400
    image[1][1] = 800
    _, output = single(image, [100, 0, 156, 0, 0], [100, 0, 156, 0, 0])
    assert output[0][0] == 1000
    assert output[1][1] == 1021


def test_saturation_and_rounding():
    _, high = single(blank(3, 4095), [0, 0, 511, 0, 0], IDENTITY)
    assert all(sample == 4095 for row in high for sample in row)

    _, low = single(blank(3, 4095), [0, 0, -512, 0, 0], IDENTITY)
    assert all(sample == 0 for row in low for sample in row)

    image = blank(3)
    image[1][10:13] = [1, 2, 3]
    _, half = single(image, [0, 0, 128, 0, 0], IDENTITY)
    assert half[1][10:13] == [1, 1, 2]


def test_secded_codewords():
    assert secded.POSITIONS[:6] == [3, 5, 6, 7, 9, 10]
    assert secded.POSITIONS[-1] == 54
    assert secded.encode(0) == 0
    assert secded.encode(1) == 0x43000000000001
    assert secded.encode(2) == 0x45000000000002
    assert secded.encode(1 << 47) == 0x76800000000000


def test_secded_outcomes():
    word = secded.encode(0)
    assert secded.decode(word) == (0, secded.NO_ERROR)
    assert secded.decode(word ^ 1 << 54) == (0, secded.CORRECTED)
    assert secded.decode(word ^ 1 << 48) == (0, secded.CORRECTED)
    assert secded.decode(word ^ 1) == (0, secded.CORRECTED)
    assert secded.decode(word ^ 3) == (3, secded.UNCORRECTABLE)

    # positions 54 and 9 give syndrome 63 and the parity flip makes e = 1
    triple = word ^ 1 << 47 ^ 1 << 4 ^ 1 << 54
    assert secded.decode(triple) == ((1 << 47) | (1 << 4), secded.UNCORRECTABLE)


def test_secded_self_check():
    assert secded.self_check(seed=7, words=4)


@pytest.mark.parametrize("rows, bands, passes", [(1, 1, 1), (3, 2, 2), (5, 1, 3)])
def test_beat_counts(rows, bands, passes):
    images = [noise(rows, 20 + b) for b in range(bands)]
    result = hxe.run_frame(rows, bands, passes, [BOX] * passes, [BOX] * passes, images)
    assert len(result.in_beats) == rows * 120 * bands * passes
    assert len(result.out_beats) == rows * 120 * bands * passes
    assert result.phases == (rows + 3) * bands * passes
    assert hxe.output_order(rows) == link_order(rows)


def test_registers():
    assert hxe.geometry_register(2160, 16, 1) == 0x000F086F
    assert hxe.Injection(kind=1, bank=3, addr=57).register() == 0x3931
    assert hxe.Injection(kind=2, bank=9, addr=120).register() == 0x7892


def differences(first, second):
    return [
        (row, column)
        for row in range(len(first))
        for column in range(WIDTH)
        if first[row][column] != second[row][column]
    ]


def test_double_error_on_left_halo_slot():
    image = noise(6, 31, 1200, 2800)
    cv = [32, 64, 64, 64, 32]
    ch = [300, -100, 112, -100, 44]
    _, clean = single(image, cv, ch)
    result, faulty = single(image, cv, ch, hxe.Injection(kind=2, bank=9, addr=120))
    assert differences(clean, faulty) == [(0, 1080)]
    assert (result.sec_count, result.ded_count) == (0, 1)


def test_double_error_on_own_word_mid_frame():
    image = noise(8, 32, 1000, 3000)
    injection = hxe.Injection(kind=2, bank=5, addr=60, arm_phase=4)

    # the word written in phase 4 is read in phase 5, whose oldest row is row 1
    _, clean = single(image, [256, 0, 0, 0, 0], IDENTITY)
    result, faulty = single(image, [256, 0, 0, 0, 0], IDENTITY, injection)
    assert differences(clean, faulty) == [(3, 660)]
    assert faulty[3][660] == image[1][660] ^ 3
    assert (result.sec_count, result.ded_count) == (0, 1)

    cv = [200, -40, 80, 40, -24]
    ch = [-30, 70, 176, 70, -30]
    _, clean = single(image, cv, ch)
    result, faulty = single(image, cv, ch, injection)
    changed = differences(clean, faulty)
    assert changed
    assert set(changed) <= {(3, column) for column in range(658, 663)}
    assert result.ded_count == 1


def test_errors_on_own_word_armed_before_start():
    image = noise(6, 33)
    cv = [200, -40, 80, 40, -24]
    _, clean = single(image, cv, BOX)

    result, faulty = single(image, cv, BOX, hxe.Injection(kind=2, bank=3, addr=57))
    assert faulty == clean
    assert (result.sec_count, result.ded_count) == (0, 1)

    result, faulty = single(image, cv, BOX, hxe.Injection(kind=1, bank=3, addr=57))
    assert faulty == clean
    assert (result.sec_count, result.ded_count) == (1, 0)


def upset_frame(image, cv, ch, upsets):
    rows = len(image)
    result = hxe.run_frame(rows, 1, 1, [cv], [ch], [image], upsets=upsets)
    return result, placed(result.out_beats, rows)


def test_single_upset_on_every_code_bit():
    image = noise(6, 34)
    oldest = [256, 0, 0, 0, 0]
    _, clean = single(image, oldest, IDENTITY)
    upsets = [hxe.Upset(phase=1, bank=bit % 16, addr=bit, bits=1 << bit) for bit in range(55)]
    upsets += [hxe.Upset(phase=2 + bit // 32, bank=bit % 16, addr=120 + 4 * (bit // 16 % 2), bits=1 << bit)
               for bit in range(55)]
    result, faulty = upset_frame(image, oldest, IDENTITY, upsets)
    assert faulty == clean
    assert (result.sec_count, result.ded_count) == (110, 0)


def test_double_upset_on_own_word_is_used_as_stored():
    image = noise(8, 35, 1000, 3000)
    oldest = [256, 0, 0, 0, 0]
    _, clean = single(image, oldest, IDENTITY)

    # written in phase 4 with rows 1 to 4, read in phase 5; row 3 (bits 24 to 35) reaches X[0] in phase 7
    upset = hxe.Upset(phase=4, bank=5, addr=60, bits=1 << 25 | 1 << 50)
    result, faulty = upset_frame(image, oldest, IDENTITY, [upset])
    assert differences(clean, faulty) == [(5, 660)]
    assert faulty[5][660] == image[3][660] ^ 2
    assert (result.sec_count, result.ded_count) == (0, 1)


def test_upset_that_is_never_read():
    image = noise(6, 36)
    oldest = [256, 0, 0, 0, 0]
    with pytest.raises(ValueError):
        upset_frame(image, oldest, IDENTITY, [hxe.Upset(phase=1, bank=0, addr=120, bits=1)])
    with pytest.raises(ValueError):
        upset_frame(image, oldest, IDENTITY, [hxe.Upset(phase=7, bank=0, addr=3, bits=1)])
    with pytest.raises(ValueError):
        upset_frame(image, oldest, IDENTITY, [hxe.Upset(phase=1, bank=0, addr=3, bits=1 << 55)])


@pytest.mark.parametrize("taps", [5, 4, 3])
def test_link_model_matches_direct_filter(taps):
    generator = random.Random(40 + taps)
    rows, bands, passes = 5, 2, 2
    images = [noise(rows, 50 + b) for b in range(bands)]
    cv = [[generator.randint(-512, 511) for _ in range(taps)] for _ in range(passes)]
    ch = [[generator.randint(-512, 511) for _ in range(taps)] for _ in range(passes)]
    result = hxe.run_frame(rows, bands, passes, cv, ch, images, taps=taps)

    source = images
    for p in range(passes):
        expected = [hxe.reference_filter(source[b], cv[p], ch[p], taps) for b in range(bands)]
        assert result.images[p] == expected
        source = expected
    assert (result.sec_count, result.ded_count) == (0, 0)


def test_rejects_bad_arguments():
    with pytest.raises(ValueError):
        hxe.run_frame(3, 1, 1, [[0, 0, 512, 0, 0]], [IDENTITY], [blank(3)])
    with pytest.raises(ValueError):
        hxe.run_frame(3, 1, 1, [IDENTITY], [IDENTITY], [blank(3, 4096)])
