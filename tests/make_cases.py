import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import plane_wave  # noqa: E402
import shb_model  # noqa: E402
from shb_model import Beamformer, pack_complex, sat16, to_float  # noqa: E402

# the two-lane build rounds each group's power differently
CASE_FOLDERS = {4: ROOT / "tests" / "cases", 2: ROOT / "tests" / "cases_lanes2"}

DEFAULT_SHIFTS = 0x080F0C0F
U32 = 0xFFFFFFFF


def shifts_word(proj, eq, steer, power):
    return proj | (eq << 8) | (steer << 16) | (power << 24)


# FILE WRITERS

def write_hex(path, comment, words, digits):
    mask = (1 << (4 * digits)) - 1
    lines = [f"// {comment}"] + [f"{word & mask:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.folder = CASE_FOLDERS[lanes] / name
        self.random = random.Random(seed)
        self.block = Beamformer(lanes)
        self.frames = []
        self.settings = []
        self.maps = []
        self.parameters = []

    def load(self, matrix, equalizer):
        self.matrix = list(matrix)
        self.equalizer = list(equalizer)
        self.block.matrix = list(matrix)
        self.block.equalizer = list(equalizer)

    def configure(self, bins, shifts=DEFAULT_SHIFTS, period=1):
        slots = list(bins) + [k for k in range(16) if k not in bins]
        slots = slots[:16]
        self.block.bin_count = len(bins)
        self.block.bins = slots
        assert self.block.set_shifts(shifts)
        self.block.period = period
        self.settings += [len(bins), shifts, period] + slots

    def run(self, frame, keep_map=True):
        self.frames.append(frame)
        words, period_ended = self.block.run_frame(frame)
        if keep_map:
            self.maps.append([to_float(word) for word in words])
        return words, period_ended

    def save(self):
        folder = self.folder
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        write_hex(folder / "matrix.hex", "matrix, word n*32+ch, Q1.15", self.matrix, 4)
        equalizer = [pack_complex(real, imaginary) for real, imaginary in self.equalizer]
        write_hex(folder / "equalizer.hex", "equalizer, entry bin*4+l, Q4.12 complex",
                  equalizer, 8)
        if self.frames:
            words = [word for frame in self.frames for word in frame]
            write_hex(folder / "frames.hex", f"{len(self.frames)} frames of 1024 stream words",
                      words, 8)
        if self.settings:
            write_hex(folder / "settings.hex",
                      "per set: BIN_COUNT, SHIFTS, PERIOD, BIN[0..15]", self.settings, 8)
        if self.maps:
            words = [word for map_words in self.maps for word in map_words]
            write_hex(folder / "expect.hex", f"{len(self.maps)} maps as binary32", words, 8)
        if self.parameters:
            write_hex(folder / "parameters.hex", "run parameters", self.parameters, 8)


# DATA

def random_matrix(generator, magnitude):
    return [generator.randint(-magnitude, magnitude) for _ in range(512)]


def random_frame(generator, magnitude):
    return [pack_complex(generator.randint(-magnitude, magnitude),
                         generator.randint(-magnitude, magnitude)) for _ in range(1024)]


def order_equalizer(generator):
    # mode-strength style: gain rising with the order, a small phase per bin
    entries = []
    for bin_index in range(32):
        for l in range(4):
            gain = (1.0 + 0.35 * l) * (0.9 + 0.2 * generator.random())
            phase = 0.3 * math.sin(bin_index + l)
            entries.append((sat16(round(gain * 4096 * math.cos(phase))),
                            sat16(round(gain * 4096 * math.sin(phase)))))
    return entries


def scene_frame(generator, sources, bins, noise):
    words = [0] * 1024
    for colatitude, azimuth, amplitude in sources:
        wave = plane_wave.plane_wave_frame(colatitude, azimuth, bins, amplitude)
        for index, word in enumerate(wave):
            real = shb_model.signed16(words[index]) + shb_model.signed16(word)
            imaginary = shb_model.signed16(words[index] >> 16) + shb_model.signed16(word >> 16)
            words[index] = pack_complex(sat16(real), sat16(imaginary))
    for index in range(1024):
        real = shb_model.signed16(words[index]) + generator.randint(-noise, noise)
        imaginary = shb_model.signed16(words[index] >> 16) + generator.randint(-noise, noise)
        words[index] = pack_complex(sat16(real), sat16(imaginary))
    return words


def first_group_map(block, frame):
    coefficients = shb_model.project(frame, block.matrix, block.bins, block.bin_count,
                                     block.proj_shift, block.lanes)
    equalized = shb_model.equalize(coefficients, block.equalizer, block.bins, block.eq_shift)
    increments = shb_model.steer(equalized, block.bin_count, block.steer_shift, block.power_shift,
                                 block.lanes)
    return shb_model.integrate(block.map, increments[:1], block.frame_index == 0)


# RUNS

def workload(lanes):
    case = Case("workload", 101, lanes)
    case.load(plane_wave.build_matrix(), order_equalizer(case.random))
    bins = [2, 3, 4, 5, 6, 7, 8, 9, 11, 13, 15, 17, 19, 22, 25, 28]
    case.configure(bins)
    scenes = [[(50.0, 100.0, 0.3), (120.0, 250.0, 0.2)],
              [(55.0, 110.0, 0.3), (115.0, 240.0, 0.2)],
              [(60.0, 120.0, 0.3), (110.0, 230.0, 0.2)]]
    for index, sources in enumerate(scenes):
        case.run(scene_frame(case.random, sources, bins, 300), keep_map=index == 2)
    case.save()


def bins(lanes):
    case = Case("bins", 102, lanes)
    case.load(random_matrix(case.random, 2000), order_equalizer(case.random))
    lists = [[3, 17, 8, 30], [21], [0, 31, 12, 5, 26], [1, 9, 14, 18, 23, 27, 2, 6, 10, 29, 4, 16, 24]]
    for selected in lists:
        case.configure(selected)
        case.run(random_frame(case.random, 12000))

    # the second and third of these sets are written while the frame before each runs
    case.configure([7, 30, 1, 12, 25, 18, 3, 22, 15])
    case.run(random_frame(case.random, 12000))
    case.configure([28, 5, 16, 9, 0, 21], shifts_word(13, 10, 14, 6), period=2)
    case.run(random_frame(case.random, 12000))
    case.configure([11, 26, 4], shifts_word(14, 11, 15, 5))
    case.run(random_frame(case.random, 12000))
    case.save()


def planewave(lanes):
    case = Case("planewave", 103, lanes)
    case.load(plane_wave.build_matrix(), plane_wave.unity_equalizer())
    selected = [5, 6, 7, 9]
    case.configure(selected)
    colatitude, azimuth = 52.0, 98.5
    words, _ = case.run(plane_wave.plane_wave_frame(colatitude, azimuth, selected, 0.7))
    peak = max(range(512), key=lambda d: words[d])
    nearest = plane_wave.nearest_direction(colatitude, azimuth)
    assert peak == nearest, (peak, nearest)
    assert max(words) < 0xFFFFFFFF
    case.parameters = [peak]
    case.save()


def saturation(lanes):
    case = Case("saturation", 104, lanes)
    generator = case.random
    full = (-32768, 32767)

    # rows 0 to 7 full scale, rows 8 to 15 one-hot with unit weight for rounding ties
    matrix = [generator.choice(full) for _ in range(256)]
    for n in range(8, 16):
        row = [0] * 32
        row[n] = generator.choice((1, -1))
        matrix += row
    equalizer = [(generator.choice((32767, -32768, 4096, 1, 0)),
                  generator.choice((32767, -32768, 4096, 1, 0))) for _ in range(128)]
    case.load(matrix, equalizer)

    case.configure([13, 0], shifts_word(8, 8, 8, 0), period=2)
    tie_values = (0x0080, 0x0180, -0x0080, -0x0180, 0x7F80, -0x7F80, 0x4080, 0x7FFF, -0x8000)
    for index in range(2):
        frame = []
        for ch in range(32):
            for b in range(32):
                if b in (13, 31):
                    real, imaginary = generator.choice(full), generator.choice(full)
                else:
                    real, imaginary = generator.choice(tie_values), generator.choice(tie_values)
                frame.append(pack_complex(real, imaginary))
        words, _ = case.run(frame)
        assert 0xFFFFFFFF in words
        if index == 0:
            assert any(word != 0xFFFFFFFF for word in words)
    case.save()


def framing(lanes):
    case = Case("framing", 105, lanes)
    case.load(random_matrix(case.random, 3000), order_equalizer(case.random))
    case.configure([11])
    case.run(random_frame(case.random, 15000))
    case.run(random_frame(case.random, 15000))
    case.save()


def collide(lanes):
    case = Case("collide", 106, lanes)
    case.load(random_matrix(case.random, 3000), order_equalizer(case.random))
    case.configure([4, 19, 27, 10])
    case.run(random_frame(case.random, 12000))

    # a matrix word written during the first frame's steering is used by the second frame
    word = 7 * 32 + 21
    value = (case.block.matrix[word] + 12345 + 32768) % 65536 - 32768
    case.block.matrix[word] = value
    frame = random_frame(case.random, 12000)

    # with two lanes the host can read the map between the second frame's two groups
    partial = first_group_map(case.block, frame)
    case.run(frame)
    case.maps.append([to_float(word) for word in partial])
    case.parameters = [word, value & 0xFFFF]

    # one-group frames for host reads across equalization
    case.configure([13, 29, 2, 22][:lanes])
    for _ in range(4):
        case.run(random_frame(case.random, 12000))
    case.save()


def hold(lanes):
    case = Case("hold", 107, lanes)
    case.load(random_matrix(case.random, 3000), order_equalizer(case.random))
    case.configure([6])
    case.run(random_frame(case.random, 14000))
    case.run(random_frame(case.random, 14000))
    case.configure([20, 1, 9], shifts_word(14, 11, 14, 9), period=2)
    case.run(random_frame(case.random, 8000), keep_map=False)
    case.run(random_frame(case.random, 8000))
    case.save()


def reset_core(lanes):
    case = Case("reset_core", 108, lanes)
    case.load(random_matrix(case.random, 3000), order_equalizer(case.random))
    case.configure([25])
    case.run(random_frame(case.random, 15000))
    case.run(random_frame(case.random, 15000))

    # frame 0 cut short by resets after frame 1 must differ from it at every map word
    assert all(new != old for new, old in zip(*case.maps))
    case.save()


def reset_fabric(lanes):
    case = Case("reset_fabric", 109, lanes)
    case.load(random_matrix(case.random, 3000), order_equalizer(case.random))
    case.configure([16])
    case.run(random_frame(case.random, 15000))
    case.save()


def reset_sweep(lanes):
    case = Case("reset_sweep", 110, lanes)
    case.load(random_matrix(case.random, 32767), order_equalizer(case.random))
    case.save()


def irq(lanes):
    case = Case("irq", 111, lanes)
    case.load(random_matrix(case.random, 3000), order_equalizer(case.random))
    case.configure([2])
    case.run(random_frame(case.random, 15000))
    case.save()


def xcheck(lanes):
    case = Case("xcheck", 112, lanes)
    case.load(random_matrix(case.random, 32767), order_equalizer(case.random))
    case.save()


# MEMORY TEST FAULTS

FAULT_COMMENT = ("generated by tests/make_cases.py: round count, then per round and SRAM the fault "
                 "(kind, word, bit, other word, other bit, state, value), start seed and final "
                 "digest (two words each), then MBIST_STATUS and MBIST_RESULT[0..6]")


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
    if kind in ("AF_OTHER", "AF_TWO", "MASK_SA0", "MASK_SA1"):
        other_bit = 0
    if kind in ("MASK_SA0", "MASK_SA1"):
        word = other_word = 0
    return shb_model.Fault(kind, word, bit, other_word, other_bit, generator.randrange(2),
                           generator.randrange(2))


# Round r puts claimed kind (r + k) mod 12 into SRAM k, so each SRAM meets every claimed kind
# once, and a last round puts a read destructive fault, which the test does not claim, into
# every SRAM.
def fault_rounds(generator):
    claimed = shb_model.CLAIMED_KINDS
    rounds = [[claimed[(r + k) % len(claimed)] for k in range(len(shb_model.SRAMS))]
              for r in range(len(claimed))]
    rounds.append(["DRDF"] * len(shb_model.SRAMS))
    placed = []
    for kinds in rounds:
        faults = []
        for kind, (_, words, width) in zip(kinds, shb_model.SRAMS):
            faults.append((place_fault(generator, kind, words, width), generator.getrandbits(64)))
        placed.append(faults)
    return placed


def round_words(faults, predicted_faults=None):
    memories = []
    for (fault, seed), (_, words, width) in zip(predicted_faults or faults, shb_model.SRAMS):
        memories.append(shb_model.Memory(words, width, shb_model.seeded_contents(seed, words, width),
                                         fault))
    outcome = shb_model.memory_test(memories)
    words = []
    for (fault, seed), memory in zip(faults, memories):
        digest = shb_model.contents_digest(memory.cells)
        words += fault.fields() + [seed >> 32, seed & U32, digest >> 32, digest & U32]
    return words + [outcome.status] + outcome.results, outcome


def write_faults(folder, rounds):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "faults.hex", FAULT_COMMENT, [len(rounds)] + [w for words in rounds for w in words],
              8)


def mbist_faults(lanes):
    generator = random.Random(124)
    rounds = []
    for faults in fault_rounds(generator):
        words, outcome = round_words(faults)
        for k, (fault, _) in enumerate(faults):
            if fault.kind in shb_model.CLAIMED_KINDS and not outcome.fail >> k & 1:
                raise AssertionError(f"the test misses claimed {fault} in {shb_model.SRAMS[k][0]}")
        rounds.append(words)
    write_faults(CASE_FOLDERS[lanes] / "mbist_faults", rounds)


# Cases that the memory test run must fail: round 0 with one predicted result word changed, and
# round 0 with a fault in u_map that the prediction leaves out.
def negative_faults(root):
    faults = fault_rounds(random.Random(124))[0]
    words, _ = round_words(faults)
    result = len(shb_model.SRAMS) * 11 + 1 + 6
    words[result] ^= 1 << 16
    write_faults(root / "wrong_prediction" / "mbist_faults", [words])
    free = list(faults)
    free[6] = (shb_model.Fault("NONE"), faults[6][1])
    words, _ = round_words(faults, free)
    write_faults(root / "unpredicted_fault" / "mbist_faults", [words])


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--negative":
        negative_faults(pathlib.Path(sys.argv[2]))
        sys.exit(0)
    for lanes, folder in CASE_FOLDERS.items():
        for generate in (workload, bins, planewave, saturation, framing, collide, hold, reset_core,
                         reset_fabric, reset_sweep, irq, xcheck, mbist_faults):
            generate(lanes)
            print(f"{generate.__name__}: {folder / generate.__name__}")
