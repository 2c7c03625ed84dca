import re
from dataclasses import dataclass, field
from pathlib import Path

ROWS = 12
COLUMNS = 12
TOWERS = ROWS * COLUMNS
BEATS = TOWERS // 2
MAX_SEEDS = 32
SATURATION = 32767
PASSES = 3

DEFAULT_CANDIDATES = 4
PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "clu_pkg.sv"

# 2^15 x 2^(-f/32), rounded to nearest
WEIGHT = (
    32768, 32066, 31379, 30706, 30048, 29405, 28774, 28158,
    27554, 26964, 26386, 25821, 25268, 24726, 24196, 23678,
    23170, 22674, 22188, 21713, 21247, 20792, 20347, 19911,
    19484, 19066, 18658, 18258, 17867, 17484, 17109, 16743,
)

# window offsets from a tower to a seed, in candidate priority
OFFSETS = tuple(sorted(
    ((dr, dc) for dr in range(-2, 3) for dc in range(-2, 3)),
    key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset[0], offset[1]),
))

NEIGHBOURS_EARLIER = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
NEIGHBOURS_LATER = ((0, 1), (1, -1), (1, 0), (1, 1))


def read_candidates(package=PACKAGE):
    package = Path(package)
    if not package.exists():
        return DEFAULT_CANDIDATES
    match = re.search(r"^\s*parameter\s+int\s+CANDIDATES\s*=\s*(\d+)\s*;", package.read_text(), re.MULTILINE)
    if match is None:
        raise SystemExit(f"{package}: no 'parameter int CANDIDATES = N;' line")
    candidates = int(match.group(1))
    if not 3 <= candidates <= 5:
        raise SystemExit(f"{package}: CANDIDATES = {candidates} is outside 3 to 5")
    return candidates


def saturate(raw):
    return min(raw & 0xFFFF, SATURATION)


def energy_at(energy, row, column):
    if 0 <= row < ROWS and 0 <= column < COLUMNS:
        return energy[row * COLUMNS + column]
    return 0


# stream framing

@dataclass
class Region:
    energy: list
    beats: int
    framing_error: bool


def pack_beat(even, odd, last=False):
    return (int(last) << 32) | ((odd & 0xFFFF) << 16) | (even & 0xFFFF)


def region_beats(raw):
    return [pack_beat(raw[2 * index], raw[2 * index + 1], index == BEATS - 1) for index in range(BEATS)]


def frame(beats):
    regions = []
    energy = [0] * TOWERS
    index = 0
    offered = 0
    dropping = False

    for word in beats:
        last = bool(word >> 32 & 1)
        offered += 1

        if dropping:
            if last:
                regions[-1].beats += offered
                offered = 0
                dropping = False
            continue

        energy[2 * index] = saturate(word)
        energy[2 * index + 1] = saturate(word >> 16)

        if last or index == BEATS - 1:
            regions.append(Region(energy, offered, index != BEATS - 1 or not last))
            dropping = not last
            energy = [0] * TOWERS
            index = 0
            offered = 0
        else:
            index += 1

    if index or offered:
        raise ValueError("beat stream ends inside a region")
    return regions


# seeds and candidates

def find_seeds(energy, threshold):
    seeds = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            value = energy[row * COLUMNS + column]
            if value <= threshold:
                continue
            if any(value <= energy_at(energy, row + dr, column + dc) for dr, dc in NEIGHBOURS_EARLIER):
                continue
            if any(value < energy_at(energy, row + dr, column + dc) for dr, dc in NEIGHBOURS_LATER):
                continue
            seeds.append((row, column))
    return seeds


def list_candidates(seeds, candidates):
    number = {tower: seed for seed, tower in enumerate(seeds)}
    lists = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            found = [number[(row + dr, column + dc)] for dr, dc in OFFSETS if (row + dr, column + dc) in number]
            lists.append(found[:candidates])

    for seed, (row, column) in enumerate(seeds):
        assert lists[row * COLUMNS + column][0] == seed, "seed not first candidate of its own tower"
    return lists


# sharing arithmetic

def weight(delta, sharpness):
    product = sharpness * delta
    assert 0 <= product < 1 << 21
    shift = product >> 12
    if shift >= 16:
        return 0
    return WEIGHT[(product >> 7) % 32] >> shift


def reciprocal(weight_sum):
    return (1 << 32) // weight_sum


def fraction(weight_value, recip):
    return (weight_value * recip) >> 16


def shared_energy(frac, energy):
    return (frac * energy) >> 16


def divide(moment, total):
    quotient = (32 * abs(moment) + total) // (2 * total)
    return -quotient if moment < 0 else quotient


def pack_psum(total, moment_x, moment_y):
    assert 0 <= total < 1 << 20
    assert -(1 << 21) <= moment_x < 1 << 21
    assert -(1 << 21) <= moment_y < 1 << 21
    return total | (moment_x & 0x3FFFFF) << 20 | (moment_y & 0x3FFFFF) << 42


def unpack_psum(word):
    def signed(value):
        return value - (1 << 22) if value >> 21 else value
    return word & 0xFFFFF, signed(word >> 20 & 0x3FFFFF), signed(word >> 42 & 0x3FFFFF)


def sharing_pass(energy, lists, seeds, offsets, sharpness, candidates):
    banks = [dict() for _ in range(2 * candidates)]

    for tower, slots in enumerate(lists):
        if not slots:
            continue
        row, column = divmod(tower, COLUMNS)

        distances = []
        for seed in slots:
            seed_row, seed_column = seeds[seed]
            dx = 16 * column - (16 * seed_column + offsets[seed][0])
            dy = 16 * row - (16 * seed_row + offsets[seed][1])
            distances.append(dx * dx + dy * dy)
        nearest = min(distances)
        weights = [weight(distance - nearest, sharpness) for distance in distances]
        recip = reciprocal(sum(weights))

        for slot, seed in enumerate(slots):
            seed_row, seed_column = seeds[seed]
            share = shared_energy(fraction(weights[slot], recip), energy[tower])
            bank = banks[(column % 2) * candidates + slot]
            total, moment_x, moment_y = unpack_psum(bank.get(seed, 0))
            bank[seed] = pack_psum(total + share,
                                   moment_x + share * (column - seed_column),
                                   moment_y + share * (row - seed_row))

    sums = []
    for seed in range(len(seeds)):
        words = [unpack_psum(bank.get(seed, 0)) for bank in banks]
        sums.append(tuple(sum(part) for part in zip(*words)))
    return sums


def new_offsets(sums, offsets):
    result = []
    for (total, moment_x, moment_y), current in zip(sums, offsets):
        if total == 0:
            result.append(current)
        else:
            result.append((divide(moment_x, total), divide(moment_y, total)))
    return result


# records

FLAG_OVERFLOW = 1
FLAG_EMPTY = 2
FLAG_FRAMING = 4


def pack_record(energy, x, y, seed, number, flags):
    assert 0 <= energy < 1 << 20 and 0 <= x < 256 and 0 <= y < 256 and 0 <= seed < MAX_SEEDS
    return energy | x << 20 | y << 28 | seed << 36 | (number % 16) << 41 | (flags & 7) << 45


@dataclass
class Result:
    beats: int
    threshold: int
    sharpness: int
    flags: int
    seeds: int
    records: list = field(default_factory=list)


def cluster(region, threshold, sharpness, candidates, number):
    found = find_seeds(region.energy, threshold)
    seeds = found[:MAX_SEEDS]

    flags = 0
    if len(found) > MAX_SEEDS:
        flags |= FLAG_OVERFLOW
    if not seeds:
        flags |= FLAG_EMPTY
    if region.framing_error:
        flags |= FLAG_FRAMING
    result = Result(region.beats, threshold, sharpness, flags, len(seeds))

    if not seeds:
        result.records.append((True, pack_record(0, 0, 0, 0, number, flags)))
        return result

    lists = list_candidates(seeds, candidates)
    offsets = [(0, 0)] * len(seeds)
    for _ in range(PASSES):
        sums = sharing_pass(region.energy, lists, seeds, offsets, sharpness, candidates)
        offsets = new_offsets(sums, offsets)

    for seed, ((row, column), (offset_x, offset_y), (total, _, _)) in enumerate(zip(seeds, offsets, sums)):
        record = pack_record(total, 16 * column + offset_x, 16 * row + offset_y, seed, number, flags)
        result.records.append((seed == len(seeds) - 1, record))
    return result


def run(beats, configurations, candidates):
    regions = frame(beats)
    if len(regions) != len(configurations):
        raise ValueError(f"{len(regions)} regions framed, {len(configurations)} configurations given")
    return [cluster(region, threshold, sharpness, candidates, number)
            for number, (region, (threshold, sharpness)) in enumerate(zip(regions, configurations))]
