import random
import sys
from fractions import Fraction

import numpy as np

import plane_wave
import shb_model
from shb_model import Beamformer, rhe, to_float

SPEC_CODES = {
    "Q00": 9244, "S1": 14189, "S2": 9159, "S3": 8848, "D0": 14189, "D1": 18318, "D2": 21674,
    "A20": 15864, "B20": 9159, "A30": 16155, "B30": 8342, "A31": 17135, "B31": 7663,
}


# HELPERS

def numpy_float(values):
    return [int(v) for v in np.array(values, dtype=np.uint32).astype(np.float32).view(np.uint32)]


def float_mismatches(values):
    return [(u, to_float(u), expected)
            for u, expected in zip(values, numpy_float(values)) if to_float(u) != expected]


def float_vectors():
    generator = random.Random(1)
    values = [0, 1, 2, 3, 0x7FFFFF, 0xFFFFFF, 0x1000000, 0x1000001, 0x1000002, 0x1000003,
              0x2000002, 0x2000006, 0x7FFFFFFF, 0x80000000, 0xFFFFFF80, 0xFFFFFF7F, 0xFFFFFFFF]

    # exact ties below the kept bits, both parities, every exponent above 23
    for exponent in range(24, 32):
        shift = exponent - 23
        for _ in range(50):
            mantissa = (1 << 23) | generator.getrandbits(23)
            values.append((mantissa << shift) | (1 << (shift - 1)))
            values.append((mantissa << shift) | ((1 << (shift - 1)) - 1 if shift > 1 else 0))
            values.append((mantissa << shift) | ((1 << (shift - 1)) + 1 if shift > 1 else 1))

    values += [generator.getrandbits(32) for _ in range(20000)]
    values += [generator.getrandbits(generator.randint(1, 32)) for _ in range(20000)]
    return values


def harmonic_errors():
    table = shb_model.harmonic_table()
    worst = 0.0
    for d in range(shb_model.DIRECTIONS):
        exact = plane_wave.real_harmonics(*plane_wave.grid_angles(d))
        for n in range(shb_model.HARMONICS):
            worst = max(worst, abs(table[d, n] / 2**15 - exact[n]))
    return worst


def adjacent(first, second):
    row_first, column_first = divmod(first, 32)
    row_second, column_second = divmod(second, 32)
    column_distance = min((column_first - column_second) % 32, (column_second - column_first) % 32)
    return abs(row_first - row_second) <= 1 and column_distance <= 1


def plane_wave_block(lanes=4):
    block = Beamformer(lanes)
    block.matrix = plane_wave.build_matrix()
    block.equalizer = plane_wave.unity_equalizer()
    return block


# ROUNDING

def test_rhe():
    cases = [(0, 1, 0), (1, 1, 0), (2, 1, 1), (3, 1, 2), (5, 1, 2), (-1, 1, 0), (-3, 1, -2),
             (-5, 1, -2), (6, 2, 2), (-6, 2, -2), (10, 2, 2), (-10, 2, -2), (7, 2, 2),
             (-7, 2, -2), (12345, 0, 12345)]
    for x, s, expected in cases:
        assert rhe(x, s) == expected, (x, s)
    array = shb_model.rhe(np.array([x for x, s, _ in cases if s == 1]), 1)
    assert list(array) == [expected for _, s, expected in cases if s == 1]

    generator = random.Random(2)
    values = [generator.randint(-(1 << 36), 1 << 36) for _ in range(2000)]
    for s in (1, 8, 13, 15, 23):
        expected = [round(Fraction(x, 1 << s)) for x in values]
        assert [rhe(x, s) for x in values] == expected
        assert list(rhe(np.array(values, dtype=np.int64), s)) == expected


def test_saturation():
    assert shb_model.sat16(40000) == 32767
    assert shb_model.sat16(-40000) == -32768
    assert shb_model.satu32(-1) == 0
    assert shb_model.satu32(1 << 33) == 0xFFFFFFFF


# TABLES AND HARMONICS

def test_table_codes():
    tables = shb_model.tables()
    for name, code in SPEC_CODES.items():
        assert tables[name] == code, name
    assert tables["AZ"][0] == 16384 and tables["AZ"][8] == 0 and tables["AZ"][16] == -16384


def test_harmonics_match_closed_form():
    worst = harmonic_errors()
    print(f"worst harmonic error {worst:.6f}")
    assert worst < 0.002


def test_harmonic_order():
    for d in (0, 37, 511):
        for n in range(16):
            assert shb_model.harmonic(n, d) == shb_model.harmonic_table()[d, n]


# BINARY32

def test_to_float_matches_numpy():
    values = float_vectors()
    assert not float_mismatches(values)
    assert to_float(0xFFFFFFFF) == 0x4F800000
    assert to_float(0) == 0
    assert to_float((1 << 24) + 1) == 0x4B800000


# NEGATIVE CHECKS

def test_broken_rounding_is_caught():
    def half_up(x, s):
        return (x + (1 << (s - 1))) >> s if s else x

    original = shb_model.rhe
    shb_model.rhe = half_up
    try:
        mismatches = float_mismatches(float_vectors())
    finally:
        shb_model.rhe = original
    assert mismatches
    assert not float_mismatches(float_vectors())


def test_broken_sine_index_is_caught():
    original = shb_model.harmonic

    def wrong(n, d):
        if n in (1, 4, 5, 9, 10, 11):
            return -original(n, d)
        return original(n, d)

    table = np.array([[wrong(n, d) for n in range(16)] for d in range(shb_model.DIRECTIONS)])
    worst = max(abs(table[d, n] / 2**15 - plane_wave.real_harmonics(*plane_wave.grid_angles(d))[n])
                for d in range(shb_model.DIRECTIONS) for n in range(16))
    assert worst > 0.002


def test_accumulator_width_check():
    shb_model.check_signed([(1 << 36) - 1, -(1 << 36)], 37, "accumulator")
    try:
        shb_model.check_signed([1 << 36], 37, "accumulator")
    except OverflowError:
        return
    raise AssertionError("37-bit overflow not reported")


# PLANE WAVE

def test_plane_wave_peak():
    for colatitude, azimuth in ((50.0, 100.0), (97.0, 233.0), (140.0, 12.0), (20.0, 300.0)):
        block = plane_wave_block()
        frame = plane_wave.plane_wave_frame(colatitude, azimuth, range(16), amplitude=0.9)
        map_words, period_ended = block.run_frame(frame)
        peak = int(np.argmax(map_words))
        nearest = plane_wave.nearest_direction(colatitude, azimuth)
        print(f"source ({colatitude}, {azimuth}) peak {peak} nearest {nearest} "
              f"value {map_words[peak]}")
        assert period_ended
        assert max(map_words) < 0xFFFFFFFF
        assert adjacent(peak, nearest), (peak, nearest)


def test_plane_wave_no_saturation():
    bins = list(range(16))
    frame = plane_wave.plane_wave_frame(60.0, 45.0, bins, amplitude=1.0)
    matrix = plane_wave.build_matrix()
    coefficients = shb_model.project(frame, matrix, bins, 16, 15)
    equalized = shb_model.equalize(coefficients, plane_wave.unity_equalizer(), bins, 12)
    assert equalized == coefficients
    real, imaginary = shb_model.beams(equalized, 15)
    peak = max(abs(int(real.min())), int(real.max()), abs(int(imaginary.min())),
               int(imaginary.max()))
    print(f"full-scale beam peak {peak}")
    assert peak < 32767


# LANES

def test_lanes_agree_without_power_shift():
    for bin_count in (16, 7, 1):
        maps = []
        for lanes in (2, 4):
            block = plane_wave_block(lanes)
            block.bin_count = bin_count
            block.bins = [(5 * k + 3) % 32 for k in range(16)]
            block.power_shift = 0
            frame = plane_wave.plane_wave_frame(70.0, 200.0, block.bins, amplitude=0.8)
            maps.append(block.run_frame(frame)[0])
        assert maps[0] == maps[1], bin_count


def test_lanes_differ_by_group_rounding():
    maps = []
    for lanes in (2, 4):
        block = plane_wave_block(lanes)
        block.power_shift = 8
        frame = plane_wave.plane_wave_frame(70.0, 200.0, range(16), amplitude=0.05)
        maps.append(block.run_frame(frame)[0])
    difference = max(abs(a - b) for a, b in zip(*maps))
    print(f"largest map difference between two and four lanes {difference}")
    assert 0 < difference <= 4


# MAP INTEGRATION

def test_period_integration():
    block = plane_wave_block()
    block.period = 2
    first = plane_wave.plane_wave_frame(50.0, 100.0, range(16), amplitude=0.5)
    second = plane_wave.plane_wave_frame(120.0, 300.0, range(16), amplitude=0.5)

    alone_first = plane_wave_block().run_frame(first)[0]
    alone_second = plane_wave_block().run_frame(second)[0]

    map_words, ended = block.run_frame(first)
    assert not ended and map_words == alone_first
    map_words, ended = block.run_frame(second)
    assert ended
    assert map_words == [shb_model.satu32(a + b) for a, b in zip(alone_first, alone_second)]
    map_words, ended = block.run_frame(second)
    assert not ended and map_words == alone_second


def test_map_saturates():
    words = shb_model.integrate([0xFFFFFF00] * 512, [[0x200] * 512], False)
    assert words == [0xFFFFFFFF] * 512


# FRAMING

def test_framing():
    frame = list(range(1024))
    stream = [(7, 0), (8, 1)]
    stream += [(w, int(i == 1023)) for i, w in enumerate(frame)]
    stream += [(w, int(i == 99)) for i, w in enumerate(frame[:100])]
    stream += [(w, 0) for w in frame] + [(1, 0), (2, 1)]
    stream += [(w, int(i == 1023)) for i, w in enumerate(frame)]
    stream += [(w, int(i == 1023), 0) for i, w in enumerate(frame)]
    kept, errors = shb_model.frames_from_stream(stream)
    assert kept == [frame, frame]
    assert errors == 2


def test_framing_after_reset():
    frame = list(range(1024))
    stream = [(w, int(i == 1023)) for i, w in enumerate(frame)]
    stream += [(w, int(i == 1023)) for i, w in enumerate(frame)]
    kept, errors = shb_model.frames_from_stream(stream)
    assert kept == [frame] and errors == 0


# REGISTERS

def test_registers():
    block = Beamformer()
    assert block.host_read(0x000) == (True, 0x53484220)
    assert block.host_read(0x010) == (True, 0x080F0C0F)
    assert block.host_read(0x044) == (True, 1)
    assert not block.host_write(0x00C, 0)
    assert not block.host_write(0x00C, 17)
    assert block.host_write(0x00C, 9) and block.bin_count == 9
    assert not block.host_write(0x010, 0x100F0C0F)
    assert not block.host_write(0x010, 0x08070C0F)
    assert block.host_write(0x010, 0x0F171708) and block.shifts == 0x0F171708
    assert not block.host_write(0x014, 0) and not block.host_write(0x014, 257)
    assert block.host_write(0x014, 256) and block.period == 256
    assert not block.host_write(0x0800, 1)
    assert not block.host_write(0x0102, 1)
    assert block.host_write(0x1004, 0xFFFF8000) and block.matrix[1] == -32768
    assert block.host_read(0x1004) == (True, 0x8000)
    assert block.host_write(0x1800 + 4 * 9, 0xF0001000) and block.equalizer[9] == (4096, -4096)
    assert block.host_read(0x0800) == (True, 0)
    assert block.host_read(0x2000) == (False, 0)


# INTERRUPT STATUS

# status before, write to IRQ_STATUS, frame event in the write's cycle, status after
IRQ_COLLISIONS = [
    (0x1, 0x1, True, 0x5),
    (0x5, 0x4, True, 0x5),
    (0x1, 0x5, True, 0x5),
    (0x5, 0x5, True, 0x5),
    (0x4, 0x4, True, 0x1),
    (0x0, 0x4, True, 0x1),
    (0x7, 0x7, True, 0x5),
    (0x5, 0x1, False, 0x4),
    (0x5, 0x4, False, 0x1),
]


def test_missed_set_by_period():
    block = Beamformer()
    block.period = 2
    frame = [0] * 1024
    assert not block.run_frame(frame)[1] and block.irq_status == 0
    assert block.run_frame(frame)[1] and block.irq_status == 0x1
    assert not block.run_frame(frame)[1] and block.irq_status == 0x1
    assert block.run_frame(frame)[1] and block.irq_status == 0x5
    assert block.host_read(0x080) == (True, 0x5)

    # an error event while FRAME is set leaves MISSED alone
    block.host_write(0x080, 0x4)
    stream = [(word, 0) for word in range(7)] + [(7, 1)]
    block.receive([(0, 1)] + stream)
    assert block.irq_status == 0x3


def test_missed_write_one_to_clear():
    block = Beamformer()
    block.fabric_cycle(frame_event=True)
    block.fabric_cycle(frame_event=True, error_event=True)
    assert block.irq_status == 0x7
    steps = [(0x0, 0x7), (0x1, 0x6), (0x2, 0x4), (0xFFFFFFF8, 0x4), (0x4, 0x0)]
    for data, expected in steps:
        assert block.host_write(0x080, data)
        assert block.host_read(0x080) == (True, expected), (data, expected)
    block.irq_status = 0x7
    assert block.host_write(0x080, 0x4) and block.irq_status == 0x3
    assert block.host_write(0x084, 0x7) and block.host_read(0x084) == (True, 0x3)


def test_missed_collisions():
    for before, data, event, after in IRQ_COLLISIONS:
        block = Beamformer()
        block.irq_status = before
        block.fabric_cycle(frame_event=event, clear=data)
        assert block.irq_status == after, (before, data, event, block.irq_status)


def test_missed_resets():
    block = Beamformer()
    block.irq_status = 0x5
    block.reset()
    assert block.host_read(0x080) == (True, 0x5)
    block.fabric_reset()
    assert block.host_read(0x080) == (True, 0x0)


# MEMORY TEST

def place_fault(generator, kind, words, width):
    word = generator.randrange(words)
    other_word = generator.randrange(words - 1)
    other_word += other_word >= word
    bit = generator.randrange(width)
    other_bit = generator.randrange(width)
    if kind == "CF_ST_WORD":
        other_word = word
        other_bit = generator.randrange(width - 1)
        other_bit += other_bit >= bit
    return shb_model.Fault(kind, word, bit, other_word, other_bit, generator.randrange(2),
                           generator.randrange(2))


# claimed faults that a test misses, over placements drawn from a fixed seed in every SRAM
def missed_faults(elements_for=None, placements=6):
    generator = random.Random(24)
    missed = []
    for _, words, width in shb_model.SRAMS:
        for kind in shb_model.CLAIMED_KINDS:
            for _ in range(placements):
                fault = place_fault(generator, kind, words, width)
                contents = shb_model.seeded_contents(generator.getrandbits(64), words, width)
                memory = shb_model.Memory(words, width, contents, fault)
                elements = elements_for(width) if elements_for else None
                if shb_model.test_memory(memory, elements) is None:
                    missed.append((words, width, fault))
    return missed


def single_fault(k, fault, contents=None):
    memories = []
    for number, (_, words, width) in enumerate(shb_model.SRAMS):
        memories.append(shb_model.Memory(words, width, contents if number == k else None,
                                         fault if number == k else None))
    return shb_model.memory_test(memories)


def test_backgrounds():
    assert shb_model.background(0, 64) == 0
    assert shb_model.background(1, 64) == 0xAAAAAAAAAAAAAAAA
    assert shb_model.background(2, 64) == 0xCCCCCCCCCCCCCCCC
    assert shb_model.background(6, 64) == 0xFFFFFFFF00000000
    assert shb_model.background(6, 32) == 0 and shb_model.background(5, 16) == 0
    for first in range(64):
        for second in range(first + 1, 64):
            assert any((shb_model.background(b, 64) >> first ^ shb_model.background(b, 64) >> second)
                       & 1 for b in range(1, 7))


def test_memory_test_length():
    assert shb_model.operation_cycles() == 38912
    assert shb_model.MBIST_CYCLES == 38912 + 2 + 8
    small = shb_model.Memory(64, 64)
    operations = 0
    original_read, original_write = small.read, small.write

    def count_read(address):
        nonlocal operations
        operations += 1
        return original_read(address)

    def count_write(address, data, mask):
        nonlocal operations
        operations += 1
        original_write(address, data, mask)

    small.read, small.write = count_read, count_write
    shb_model.test_memory(small)
    assert operations == 4864


def test_memory_test_fault_free():
    memories = [shb_model.Memory(words, width, shb_model.seeded_contents(k, words, width))
                for k, (_, words, width) in enumerate(shb_model.SRAMS)]
    outcome = shb_model.memory_test(memories)
    assert outcome.status == 0x2 and outcome.results == [0] * 7
    assert memories[0].cells == [0x55555555AAAAAAAA] * 512
    assert memories[3].cells == [0x55555555AAAAAAAA] * 64
    assert memories[2].cells == [0xAAAA] * 512
    assert memories[6].cells == [0xAAAAAAAA] * 512
    assert to_float(0xAAAAAAAA) == 0x4F2AAAAB


def test_claimed_faults_detected():
    missed = missed_faults()
    assert not missed, missed[:5]


def test_broken_algorithm_is_caught():
    # every element up and no mask element
    def broken(width):
        return tuple((number, element, False, operations)
                     for number, element, _, operations in shb_model.march_elements(width)
                     if element != shb_model.MASK_ELEMENT)

    missed = missed_faults(broken)
    kinds = {fault.kind for _, _, fault in missed}
    print(f"broken algorithm misses {len(missed)} faults of {sorted(kinds)}")
    assert "MASK_SA1" in kinds and any(kind.startswith("AF") or kind.startswith("CF") for kind in kinds)


def test_first_failures():
    # a stuck-at-0 cell is first read wrong in element 2 of background 0
    outcome = single_fault(6, shb_model.Fault("SA0", 5, 3))
    assert outcome.status == 0x2 | (1 << 14) | (6 << 16)
    assert outcome.results[6] == 5 | (0 << 12) | (3 << 16) | (2 << 24)

    # a stuck-at-1 cell in element 1
    assert single_fault(2, shb_model.Fault("SA1", 9, 15)).results[2] == 9 | (15 << 16) | (1 << 24)

    # a rising transition fails at the first write of ones, a falling one from a start value of 1
    assert single_fault(0, shb_model.Fault("TF_RISE", 7, 40)).results[0] == 7 | (40 << 16) | (2 << 24)
    ones = [0xFFFFFFFFFFFFFFFF] * 64
    assert single_fault(3, shb_model.Fault("TF_FALL", 7, 2), ones).results[3] == 7 | (2 << 16) | (1 << 24)
    assert single_fault(3, shb_model.Fault("TF_FALL", 7, 2)).results[3] == 7 | (2 << 16) | (3 << 24)

    # address 10 writes word 20, which is read wrong when the counter reaches it
    assert single_fault(6, shb_model.Fault("AF_OTHER", 10, 0, 20)).results[6] == 20 | (1 << 24)

    # a mask bit stuck at 0 keeps the start value, so the start contents decide the first failure
    assert single_fault(4, shb_model.Fault("MASK_SA0", bit=9)).results[4] == 9 << 16 | (2 << 24)
    assert single_fault(4, shb_model.Fault("MASK_SA0", bit=9), ones).results[4] == 9 << 16 | (1 << 24)

    # a mask bit stuck at 1 shows in the mask element only
    result = single_fault(1, shb_model.Fault("MASK_SA1", bit=0)).results[1]
    assert result == (6 << 12) | (0 << 16) | (6 << 24)
    result = single_fault(1, shb_model.Fault("MASK_SA1", bit=33)).results[1]
    assert result == (6 << 12) | (33 << 16) | (6 << 24)

    # a victim forced to 1 while its neighbour in the word holds 0
    result = single_fault(5, shb_model.Fault("CF_ST_WORD", 4, 0, 4, 1, state=0, value=1)).results[5]
    assert result == 4 | (1 << 16) | (1 << 24)


def test_first_sram():
    # the same fault at word 3 fails in the same cycle in a 512-word and a 64-word SRAM
    fault = shb_model.Fault("SA1", 3, 0)
    memories = [shb_model.Memory(words, width, None, fault if k in (3, 6) else None)
                for k, (_, words, width) in enumerate(shb_model.SRAMS)]
    outcome = shb_model.memory_test(memories)
    assert outcome.fail == 0x48 and outcome.first == 3

    # an earlier failure in SRAM 6 comes first
    memories = [shb_model.Memory(words, width, None,
                                 shb_model.Fault("SA1", 2, 0) if k == 6 else
                                 shb_model.Fault("SA1", 3, 0) if k == 0 else None)
                for k, (_, words, width) in enumerate(shb_model.SRAMS)]
    assert shb_model.memory_test(memories).first == 6


def test_read_destructive_fault():
    # Not claimed. A read that flips the cell is caught where the next write to the word masks
    # the cell, which the mask element does for the bits whose disturbed value is that of C ^ K.
    for _, words, width in shb_model.SRAMS:
        final = shb_model.final_word(width)
        for bit in range(width):
            for value in (0, 1):
                memory = shb_model.Memory(words, width, None, shb_model.Fault("DRDF", 1, bit, value=value))
                record = shb_model.test_memory(memory)
                if value == (final >> bit) & 1:
                    assert record.result == 1 | (6 << 12) | (bit << 16) | (6 << 24), (k, bit, value)
                else:
                    assert record is None, (k, bit, value)


def test_memory_test_registers():
    block = Beamformer()
    block.map = [5] * 512
    block.period = 2
    block.frame_index = 1
    block.held = True
    assert block.host_read(shb_model.MBIST_STATUS) == (True, 0)
    assert block.host_read(shb_model.MBIST_CTRL) == (True, 0)

    # refusals
    block.enable = True
    assert not block.host_write(shb_model.MBIST_CTRL, 1)
    block.enable = False
    block.processing = True
    assert not block.host_write(shb_model.MBIST_CTRL, 1)
    block.processing = False
    block.kept_halves = 1
    assert not block.host_write(shb_model.MBIST_CTRL, 1)
    block.kept_halves = 0
    assert block.host_write(shb_model.MBIST_CTRL, 0) and not block.testing

    # the test runs for exactly 38,922 cycles
    block.sram_faults[6] = shb_model.Fault("SA0", 511, 31)
    assert block.host_write(shb_model.MBIST_CTRL, 1)
    assert block.testing and not block.held and block.frame_index == 0
    assert block.host_read(shb_model.MBIST_STATUS) == (True, 0x1)
    assert not block.host_write(shb_model.MBIST_CTRL, 1)
    assert block.host_read(0x0800) == (False, 0)
    assert not block.host_write(0x1000, 1) and not block.host_write(0x1800, 1)
    assert not block.host_write(0x004, 1)
    assert block.host_write(0x004, 2) and block.host_read(0x004) == (True, 2)
    assert block.host_write(0x018, 0) and block.host_write(0x00C, 3)
    block.core_cycles(shb_model.MBIST_CYCLES - 1)
    assert block.host_read(shb_model.MBIST_STATUS)[1] & 3 == 0x1
    block.core_cycles(1)
    status = block.host_read(shb_model.MBIST_STATUS)[1]
    assert status == 0x2 | (1 << 14) | (6 << 16)
    assert block.host_read(shb_model.MBIST_RESULT + 24) == (True, 511 | (31 << 16) | (2 << 24))
    assert block.map[0] == 0xAAAAAAAA and block.map[511] == 0xAAAAAAAA & ~(1 << 31)
    assert block.host_read(0x0800) == (True, 0x4F2AAAAB)
    assert block.host_read(0x1000) == (True, 0xAAAA)
    assert block.host_read(0x1800) == (True, 0xAAAAAAAA)
    assert block.host_read(0x1804) == (True, 0x55555555)

    # the next start clears the records
    block.sram_faults[6] = None
    assert block.host_write(shb_model.MBIST_CTRL, 1)
    assert block.host_read(shb_model.MBIST_STATUS) == (True, 0x1)
    assert block.host_read(shb_model.MBIST_RESULT + 24) == (True, 0)
    block.core_cycles(shb_model.MBIST_CYCLES)
    assert block.host_read(shb_model.MBIST_STATUS) == (True, 0x2)


def test_memory_test_stream():
    frame = list(range(1024))
    block = Beamformer()
    block.host_write(0x014, 2)
    assert block.receive([(0, 1)] + [(w, int(i == 1023)) for i, w in enumerate(frame)]) == []
    block.enable = True
    first = block.receive([(w, int(i == 1023)) for i, w in enumerate(frame)])
    assert len(first) == 1 and not first[0][1]
    block.enable = False
    assert block.host_write(shb_model.MBIST_CTRL, 1)

    # words during the test and up to the next spec_last after it are dropped without errors
    assert block.receive([(w, int(i == 99)) for i, w in enumerate(frame[:300])]) == []
    block.core_cycles(shb_model.MBIST_CYCLES)
    block.host_write(0x004, 1)
    assert block.receive([(w, 0) for w in frame[:500]] + [(1, 1)]) == []
    assert block.errors == 0

    # the first frame after the test starts a new period
    block.matrix = [0] * 512
    result = block.receive([(w, int(i == 1023)) for i, w in enumerate(frame)])
    assert len(result) == 1 and not result[0][1] and block.frames == 2


def test_memory_test_resets():
    block = Beamformer()
    assert block.host_write(shb_model.MBIST_CTRL, 1)
    block.core_cycles(1000)
    block.fabric_reset()
    assert block.testing
    block.reset()
    assert not block.testing and block.host_read(shb_model.MBIST_STATUS) == (True, 0)
    assert block.map[0] is None and block.host_read(0x0800) == (True, None)
    assert block.host_write(shb_model.MBIST_CTRL, 1)


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"PASS {name}")
            except Exception as error:
                failures += 1
                print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
