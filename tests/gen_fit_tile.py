#!/usr/bin/env python3
"""Job vectors for the fit tile's testbench, with the results of the tile model.

Writes tests/cases/fit_tile/{directed,review,random,workload,tables}.hex. Each file holds the
job count in its first word and then 36 words a job: the job header, the 32 cell beats and the
three result beats that the model gives.
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402
import tile  # noqa: E402

SIGMA_DEFAULT = 0x40000000
CELLS = 64
BEATS = 32


def cell_word(cell):
    energy, x, y = cell
    return (energy & 0x3FFF) | ((x & 0x1FF) << 14) | ((y & 0x1FF) << 23)


def is_degenerate(cells, count):
    points = {(x, y) for energy, x, y in cells[:count] if energy > 0}
    return len(points) <= 1


def not_finite(bits):
    return (bits >> 23) & 0xFF == 0xFF


class Job:
    def __init__(self, name, cells, count, sigma=SIGMA_DEFAULT, layer=0, slot=0, spare_bits=0):
        assert 0 <= count <= CELLS
        self.name = name
        self.cells = list(cells[:count])
        self.count = count
        self.sigma = sigma
        self.layer = layer
        self.slot = slot
        self.spare_bits = spare_bits
        self.degenerate = is_degenerate(self.cells, count)

    def fill_stale(self, rng):
        """Cells at and above the count hold older contents, which the tile must ignore."""
        while len(self.cells) < CELLS:
            self.cells.append(random_cell(rng))

    def header(self):
        word = self.layer | (self.slot << 3) | (self.count << 6) | (int(self.degenerate) << 13)
        return word | (self.spare_bits << 14) | (self.sigma << 32)

    def beats(self):
        words = [cell_word(cell) for cell in self.cells]
        return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(BEATS)]

    def fit(self, cells=None):
        return tile.fit_layer(cells or self.cells, self.count, self.sigma, self.degenerate)

    def results(self):
        result = self.fit()
        check_result(self, result)
        reference = tile.reference(self.cells, self.count, self.sigma, self.degenerate)
        if any(result[key] != reference[key] for key in ("energy", "px", "py", "chi2_1", "chi2_2", "singular")):
            raise SystemExit(f"{self.name}: the program and the model's reference differ")
        clean = [cell if index < self.count else (0, 0, 0) for index, cell in enumerate(self.cells)]
        if self.fit(clean) != result:
            raise SystemExit(f"{self.name}: the model reads cells at or above the count")
        beat0 = (self.layer | (self.slot << 3) | (int(self.degenerate) << 6)
                 | (int(result["singular"]) << 7) | (result["energy"] << 8))
        beat1 = result["px"] | (result["py"] << 32)
        beat2 = result["chi2_1"] | (result["chi2_2"] << 32)
        return [beat0, beat1, beat2], result


def check_result(job, result):
    energy = sum(cell[0] for cell in job.cells[:job.count])
    if result["energy"] != energy:
        raise SystemExit(f"{job.name}: model energy {result['energy']} against {energy}")
    for field in ("px", "py", "chi2_1", "chi2_2"):
        if not_finite(result[field]):
            raise SystemExit(f"{job.name}: {field} is {result[field]:08x}")


def random_cell(rng):
    return (rng.randrange(1 << 14), rng.randrange(-256, 256), rng.randrange(-256, 256))


def clamp_coordinate(value):
    return max(-256, min(255, value))


def shower(rng, count, photons=1, spread=None, elongation=1.0, scale=None):
    """Cells of one or two Gaussian showers on the cell grid, the hottest first in random order."""
    centre_x = rng.uniform(-230, 230)
    centre_y = rng.uniform(-230, 230)
    spread = spread or rng.uniform(0.6, 2.5)
    angle = rng.uniform(0, math.pi)
    scale = scale or rng.choice([300, 2000, 9000, 16383])
    sources = [(centre_x, centre_y, 1.0)]
    if photons == 2:
        distance = rng.uniform(1.5, 6.0) * spread
        sources = [(centre_x - distance * math.cos(angle) / 2, centre_y - distance * math.sin(angle) / 2, 1.0),
                   (centre_x + distance * math.cos(angle) / 2, centre_y + distance * math.sin(angle) / 2,
                    rng.uniform(0.2, 1.0))]
    reach = int(3 * spread * elongation) + 3
    grid = {}
    for source_x, source_y, weight in sources:
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                x = clamp_coordinate(int(round(source_x)) + dx)
                y = clamp_coordinate(int(round(source_y)) + dy)
                along = (x - source_x) * math.cos(angle) + (y - source_y) * math.sin(angle)
                across = -(x - source_x) * math.sin(angle) + (y - source_y) * math.cos(angle)
                value = weight * math.exp(-(along / elongation) ** 2 / (2 * spread ** 2) - across ** 2 / (2 * spread ** 2))
                grid[(x, y)] = grid.get((x, y), 0.0) + value
    hottest = sorted(grid.items(), key=lambda item: -item[1])[:count]
    peak = hottest[0][1] if hottest else 1.0
    cells = [(min(16383, int(scale * value / peak)), x, y) for (x, y), value in hottest]
    rng.shuffle(cells)
    return cells


def uniform_cells(rng, count):
    return [random_cell(rng) for _ in range(count)]


def bits(value):
    return fp32.to_bits(value)


def directed_jobs(rng):
    jobs = []
    for number, count in enumerate([1, 2, 3, 5, 16, 31, 32, 33, 48, 63, 64]):
        jobs.append(Job(f"shower of {count} cells", shower(rng, count), count,
                        layer=number % 8, slot=(3 * number) % 8))
    for number, sigma in enumerate([0.5, 1.0, 1.5, 3.0, 4.0, 8.0]):
        jobs.append(Job(f"shower, sigma {sigma}", shower(rng, 40), 40, sigma=bits(sigma),
                        layer=(number + 3) % 8, slot=(number + 5) % 8))
    for number in range(4):
        jobs.append(Job("two photons", shower(rng, 48, photons=2, spread=1.2), 48,
                        layer=number, slot=7 - number))
    jobs.append(Job("elongated shower", shower(rng, 64, elongation=3.0), 64, layer=5, slot=2))
    jobs.append(Job("one hot cell among cold ones", [(16383, 10, -10)] + [(1, 10 + k % 3, -10 - k // 3) for k in range(20)],
                    21, layer=6, slot=1))
    jobs.append(Job("flat energy", [(100, x, y) for x in range(-4, 4) for y in range(-4, 4)], 64, layer=7, slot=7))
    jobs.append(Job("cells across zero", [(500 + 37 * k, (k % 5) - 2, (k // 5) - 2) for k in range(25)], 25,
                    layer=2, slot=6))
    jobs.append(Job("uniform random cells", uniform_cells(rng, 64), 64, layer=4, slot=4))
    jobs.append(Job("odd count, upper half stale", shower(rng, 7), 7, layer=1, slot=3))
    jobs.extend(singular_jobs(rng, 2))
    return jobs


def singular_jobs(rng, number):
    """Two-photon layers whose solve meets a zero pivot."""
    jobs = []
    while len(jobs) < number:
        cells = shower(rng, 48, photons=2, spread=1.2)
        job = Job("two photons, zero pivot", cells, len(cells), layer=len(jobs) + 2, slot=len(jobs) + 4)
        if job.fit(cells + [(0, 0, 0)] * (CELLS - len(cells)))["singular"]:
            jobs.append(job)
    return jobs


def review_jobs(rng):
    jobs = []
    line = [(200 + 300 * (k % 7), k - 20, 3) for k in range(40)]
    jobs.append(Job("40 cells on one line", line, 40, layer=0, slot=1))
    diagonal = [(1000 + 200 * (k % 5), k - 20, (k - 20) // 2) for k in range(40)]
    jobs.append(Job("40 cells on a sloped line", diagonal, 40, sigma=bits(1.0), layer=1, slot=2))
    heavy = [(16383, 7, -3)] * 63 + [(1, 8, -3)]
    jobs.append(Job("63 cells in one bin and one beside it", heavy, 64, layer=2, slot=3))
    compact = [(3000 + 100 * k, k % 2, k // 2 % 2) for k in range(64)]
    jobs.append(Job("compact cells, bins wider than the layer", compact, 64, sigma=bits(40.0), layer=3, slot=4))
    spread = [(700 + 211 * k, k % 8 - 4, k // 8 - 4) for k in range(64)]
    jobs.append(Job("all cells in one bin, sigma 0", spread, 64, sigma=0, layer=3, slot=3))
    jobs.append(Job("zero cells", [], 0, layer=4, slot=5))
    jobs.append(Job("all E = 0", [(0, x, y) for _, x, y in uniform_cells(rng, 64)], 64, layer=5, slot=6))
    jobs.append(Job("one cell at (0,0)", [(5000, 0, 0)], 1, layer=6, slot=7))
    jobs.append(Job("64 cells on one point", [(rng.randrange(1, 1 << 14), 17, -42) for _ in range(64)], 64,
                    layer=7, slot=0))
    jobs.append(Job("64 cells of 16,383 at x = y = -256", [(16383, -256, -256)] * 64, 64, layer=0, slot=0))
    jobs.append(Job("64 cells of 16,383 at x = y = 255", [(16383, 255, 255)] * 64, 64, layer=1, slot=7))
    jobs.append(Job("64 cells of 16,383 on opposite corners", [(16383, -256, -256), (16383, 255, 255)] * 32, 64,
                    layer=2, slot=6))
    corners = [(16383, -256, -256), (16383, 255, -256), (16383, -256, 255), (16383, 255, 255)] * 16
    jobs.append(Job("64 cells of 16,383 on four corners", corners, 64, layer=3, slot=5))
    jobs.append(Job("energy on one point, cold cells elsewhere", [(9000, 3, 3)] + [(0, k, -k) for k in range(30)], 31,
                    layer=4, slot=4))
    jobs.append(Job("two cells far apart", [(8000, -200, 100), (8000, 200, -100)], 2, layer=5, slot=3))
    for number, sigma in enumerate([0x00000000, 0xC0000000, 0x7F7FFFFF, 0x00000001, 0x00800000]):
        jobs.append(Job(f"sigma {sigma:08x}", shower(rng, 30), 30, sigma=sigma, layer=(6 + number) % 8,
                        slot=(2 + number) % 8))
    for number, sigma in enumerate([0x7F800000, 0x7FC00000, 0xFF800000]):
        jobs.append(Job(f"sigma {sigma:08x}", shower(rng, 30), 30, sigma=sigma, layer=number, slot=number + 1))
    rounding = [(16383, 8, 1)] * 32 + [(31, -8, 1), (63, 1, 1)]
    jobs.append(Job("moment sum 2^25 - 1, which rounds up to a power of two", rounding, len(rounding),
                    layer=6, slot=2))
    jobs.append(Job("layer 7, slot 7, unused header bits set", shower(rng, 20), 20, layer=7, slot=7,
                    spare_bits=0x3FFFF))
    return jobs


def random_jobs(rng, number):
    jobs = []
    for index in range(number):
        kind = rng.randrange(6)
        count = rng.choice([0, 1, 2, 64, rng.randrange(65), rng.randrange(65), rng.randrange(20, 65)])
        if kind == 0:
            cells = uniform_cells(rng, count)
        elif kind == 1:
            cells = shower(rng, count, photons=2)
        elif kind == 2:
            cells = shower(rng, count, elongation=rng.uniform(1.0, 4.0))
        elif kind == 3:
            cells = [(rng.choice([0, 0, rng.randrange(1 << 14)]), x, y) for _, x, y in shower(rng, count)]
        else:
            cells = shower(rng, count)
        count = min(count, len(cells))
        sigma = SIGMA_DEFAULT if rng.random() < 0.6 else bits(rng.uniform(0.3, 10.0))
        spare = rng.randrange(1 << 18) if rng.random() < 0.25 else 0
        jobs.append(Job(f"random {index}", cells, count, sigma=sigma, layer=rng.randrange(8),
                        slot=rng.randrange(8), spare_bits=spare))
    return jobs


def rsq_entry(job):
    """The seed-table entry of the layer's reciprocal square root, or None where the table is not read."""
    operands = []
    original = tile.rsq

    def recorded(value):
        operands.append(value)
        return original(value)

    tile.rsq = recorded
    try:
        tile.reference(job.cells, job.count, job.sigma, job.degenerate)
    finally:
        tile.rsq = original
    _, exponent, significand = fp32.unpack(operands[0])
    if significand == 0:
        return None
    return ((exponent & 1) << fp32.RSQ_INDEX_BITS) | ((significand & 0x7FFFFF) >> (23 - fp32.RSQ_INDEX_BITS))


def table_jobs(rng, earlier, limit=4000):
    """Layers that reach the reciprocal square root's seed entries which no earlier job reaches.

    Each layer takes one square root, for its axis, so every entry needs a job of its own.
    """
    reached = {rsq_entry(job) for job in earlier}
    jobs = []
    for _ in range(limit):
        if len(reached - {None}) == 2 << fp32.RSQ_INDEX_BITS:
            break
        count = rng.randrange(2, 65)
        kind = rng.randrange(3)
        if kind == 0:
            cells = uniform_cells(rng, count)
        else:
            cells = shower(rng, count, photons=kind, elongation=rng.uniform(1.0, 4.0))
        sigma = SIGMA_DEFAULT if rng.random() < 0.5 else bits(rng.uniform(0.3, 10.0))
        job = Job(f"table {len(jobs)}", cells, min(count, len(cells)), sigma=sigma, layer=rng.randrange(8),
                  slot=rng.randrange(8))
        entry = rsq_entry(job)
        if entry not in reached:
            reached.add(entry)
            job.name += f", square-root seed {entry}"
            jobs.append(job)
    return jobs


def workload_jobs(rng, number):
    jobs = []
    for index in range(number):
        photons = 2 if index % 4 == 3 else 1
        count = rng.choice([24, 36, 48, 64])
        cells = shower(rng, count, photons=photons)
        jobs.append(Job(f"workload {index}", cells, min(count, len(cells)), layer=index % 8, slot=(index // 8) % 8))
    return jobs


def write_set(folder, name, jobs, rng):
    lines = [f"// generated by tests/gen_fit_tile.py from model/tile.py; do not edit",
             f"{len(jobs):016x}"]
    for index, job in enumerate(jobs):
        job.fill_stale(rng)
        results, result = job.results()
        lines.append(f"// job {index}: {job.name}, count {job.count}, sigma {job.sigma:08x}, "
                     f"degenerate {int(job.degenerate)}, singular {int(result['singular'])}")
        lines.append(f"{job.header():016x}")
        lines.extend(f"{word:016x}" for word in job.beats())
        lines.extend(f"{word:016x}" for word in results)
    path = os.path.join(folder, f"{name}.hex")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{path}: {len(jobs)} jobs")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "fit_tile"))
    parser.add_argument("--seed", type=int, default=20261225)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    makers = {"directed": directed_jobs, "review": review_jobs, "random": lambda rng: random_jobs(rng, 80),
              "workload": lambda rng: workload_jobs(rng, 16)}
    sets = {}
    for name, maker in makers.items():
        rng = random.Random(f"{arguments.seed}-{name}")
        sets[name] = (maker(rng), rng)
    rng = random.Random(f"{arguments.seed}-tables")
    sets["tables"] = (table_jobs(rng, [job for jobs, _ in sets.values() for job in jobs]), rng)
    for name, (jobs, rng) in sets.items():
        write_set(arguments.out, name, jobs, rng)


if __name__ == "__main__":
    main()
