import sys
import tempfile
from pathlib import Path

import clu_model as model

failures = 0


def expect(name, got, wanted):
    global failures
    if got == wanted:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name}: got {got!r}, expected {wanted!r}")


def record(energy, x, y, seed, number=0, flags=0):
    return energy | x << 20 | y << 28 | seed << 36 | number << 41 | flags << 45


def energies(values):
    energy = [0] * model.TOWERS
    for (row, column), value in values.items():
        energy[row * model.COLUMNS + column] = model.saturate(value)
    return energy


def region(values, threshold=0x100, sharpness=0x10, number=0):
    return model.cluster(model.Region(energies(values), model.BEATS, False), threshold, sharpness, candidates, number)


candidates = model.read_candidates()
print(f"CANDIDATES = {candidates}")

# tables
for index in range(32):
    exact = 32768 * 2 ** (-index / 32)
    assert abs(exact - int(exact) - 0.5) > 1e-6
expect("weight table", list(model.WEIGHT), [int(32768 * 2 ** (-index / 32) + 0.5) for index in range(32)])
expect("weight table ends", (model.WEIGHT[0], model.WEIGHT[16], model.WEIGHT[31]), (32768, 23170, 16743))
expect("offset order", model.OFFSETS[:13], ((0, 0), (-1, 0), (0, -1), (0, 1), (1, 0), (-1, -1), (-1, 1), (1, -1), (1, 1),
                                            (-2, 0), (0, -2), (0, 2), (2, 0)))
expect("saturation", [model.saturate(value) for value in (0, 32766, 32767, 32768, 40000, 65535)],
       [0, 32766, 32767, 32767, 32767, 32767])

# arithmetic steps
expect("nearest weight", [model.weight(0, value) for value in (0, 1, 16, 255)], [32768] * 4)
expect("weight one tower away", [model.weight(256, value) for value in (0, 8, 16, 255)], [32768, 23170, 16384, 0])
expect("weight underflow", model.weight(8192, 255), 0)
expect("reciprocal", [model.reciprocal(32768 * count) for count in (1, 2, 4, 5)], [131072, 65536, 32768, 26214])
expect("whole fraction", model.shared_energy(model.fraction(32768, 131072), 32767), 32767)
expect("divide ties away from zero", [model.divide(1, 32), model.divide(-1, 32), model.divide(1, 33)], [1, -1, 0])
expect("divide limits", [model.divide(2000, 1000), model.divide(-2000, 1000)], [32, -32])
expect("partial-sum word", model.unpack_psum(model.pack_psum(819175, -1638350, 1638350)), (819175, -1638350, 1638350))

# isolated seed keeps its energy and position
expect("isolated seed", region({(5, 5): 1000}).records, [(True, record(1000, 80, 80, 0))])
expect("region number modulo 16", region({(5, 5): 1000}, number=19).records, [(True, record(1000, 80, 80, 0, 3))])

# tower (5,5) of 200 lies midway, so each seed takes 100 and moves 3/16 towards it
expect("equal sharing", region({(5, 3): 1000, (5, 7): 1000, (5, 5): 200}).records,
       [(False, record(1100, 51, 80, 0)), (True, record(1100, 109, 80, 1))])

# both saturate to 32767, the first in raster order is the seed and the centroid moves half a tower
tie = {(4, 4): 40000, (4, 5): 36000}
expect("tie pair seeds", model.find_seeds(energies(tie), 0x100), [(4, 4)])
expect("tie pair record", region(tie).records, [(True, record(65534, 72, 64, 0))])

# four seeds of 1 share every tower equally, every share truncates to zero and the seed positions stay
zero = region({(0, 0): 1, (0, 2): 1, (2, 0): 1, (2, 2): 1}, threshold=0, sharpness=0)
expect("zero sum keeps positions", zero.records,
       [(False, record(0, 0, 0, 0)), (False, record(0, 32, 0, 1)), (False, record(0, 0, 32, 2)), (True, record(0, 32, 32, 3))])

# threshold is strict
expect("threshold strict", region({(5, 5): 256}).flags, model.FLAG_EMPTY)
expect("empty region", region({}, number=1).records, [(True, record(0, 0, 0, 0, 1, model.FLAG_EMPTY))])

# even lattice: 36 seeds, 32 kept
lattice = {(row, column): 1000 for row in range(0, 12, 2) for column in range(0, 12, 2)}
over = region(lattice)
expect("overflow keeps 32", (len(over.records), over.flags), (32, model.FLAG_OVERFLOW))
last, word = over.records[-1]
expect("overflow last record", (last, word >> 36 & 0x1F, word >> 45), (True, 31, model.FLAG_OVERFLOW))
seeds = model.find_seeds(energies(lattice), 0x100)[:32]
lists = model.list_candidates(seeds, candidates)
expect("diagonal candidates", lists[5 * 12 + 5], [14, 15, 20, 21][:candidates])
expect("own seed first", lists[4 * 12 + 4][0], 14)

# framing
stream = [model.pack_beat(500, 0, True)]
stream += model.region_beats([0] * model.TOWERS)
stream[-1] &= ~(1 << 32)
stream += [model.pack_beat(0xFFFF, 0xFFFF), model.pack_beat(0xFFFF, 0xFFFF, True)]
stream += model.region_beats([7000 if index == 30 else 0 for index in range(model.TOWERS)])
framed = model.run(stream, [(0x100, 0x10)] * 3, candidates)
expect("framing beats", [result.beats for result in framed], [1, 74, 72])
expect("framing flags", [result.flags for result in framed], [model.FLAG_FRAMING, model.FLAG_FRAMING | model.FLAG_EMPTY, 0])
expect("short region record", framed[0].records, [(True, record(500, 0, 0, 0, 0, model.FLAG_FRAMING))])
expect("region after dropped beats", framed[2].records, [(True, record(7000, 96, 32, 0, 2))])

# package parameter
with tempfile.TemporaryDirectory() as folder:
    package = Path(folder) / "clu_pkg.sv"
    expect("missing package", model.read_candidates(package), 4)
    package.write_text("package clu_pkg;\n  parameter int CANDIDATES = 5;\nendpackage\n")
    expect("package parameter", model.read_candidates(package), 5)
    package.write_text("package clu_pkg;\n  parameter CANDIDATES = 5;\nendpackage\n")
    try:
        model.read_candidates(package)
        expect("unparsed package", "accepted", "refused")
    except SystemExit:
        expect("unparsed package", "refused", "refused")

print(f"{failures} failures")
sys.exit(1 if failures else 0)
