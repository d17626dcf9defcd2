#!/usr/bin/env python3
"""Bit-exact reference model of the terrain goodness map builder."""

import argparse
import sys
from dataclasses import dataclass

GRID = 32
CELLS = GRID * GRID
PATCH_RADIUS = 2

COUNT_MAX = 63
EMPTY_MIN = 255

ID_VALUE = 0x5447_4D01
CYCLES_PER_CELL = {1: 25, 2: 16, 3: 14}

REG_ID = 0x000
REG_INFO = 0x004
REG_IRQ_ENABLE = 0x008
REG_IRQ_STATUS = 0x00C
REG_TILT_LIMIT = 0x010
REG_ROUGH_LIMIT = 0x014
REG_STEP_LIMIT = 0x018
REG_MIN_POINTS = 0x01C
REG_DECAY = 0x020
REG_MOTION = 0x024
REG_STATUS = 0x030
REG_FRAME_POINTS = 0x034

# Configuration registers: reset value and writable mask
CONFIG_REGISTERS = {
    REG_TILT_LIMIT: (0x0800, 0xFFFF),
    REG_ROUGH_LIMIT: (0x0400, 0xFFFF),
    REG_STEP_LIMIT: (0x05, 0xFF),
    REG_MIN_POINTS: (0x03, 0xFF),
    REG_DECAY: (0x1, 0xF),
}


def height_code(z):
    return min(1023, max(0, (z + 5120) // 10))


def bin_point(x, y):
    """Cell index {row, column} of a point, or None outside the grid."""
    column = (x + 3200) // 200
    row = (y + 3200) // 200
    if 0 <= column < GRID and 0 <= row < GRID:
        return row * GRID + column
    return None


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def saturate8(value):
    return max(-128, min(127, value))


def shift(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def clamp21(value):
    return max(-(1 << 20), min((1 << 20) - 1, value))


def sat34(value):
    return max(-(1 << 33), min((1 << 33) - 1, value))


# Cell moments

class Grid:
    """Accumulator contents: one frame's cell moments."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.count = [0] * CELLS
        self.sum = [0] * CELLS
        self.sumsq = [0] * CELLS
        self.minimum = [EMPTY_MIN] * CELLS
        self.maximum = [0] * CELLS

    def add(self, cell, h):
        if self.count[cell] < COUNT_MAX:
            self.count[cell] += 1
            self.sum[cell] += h
            self.sumsq[cell] += h * h
        quarter = h >> 2
        self.minimum[cell] = min(self.minimum[cell], quarter)
        self.maximum[cell] = max(self.maximum[cell], quarter)

    def words(self, cell):
        """The two 32-bit memory words of a cell."""
        word0 = (self.sumsq[cell] << 6) | self.count[cell]
        word1 = (self.sum[cell] << 16) | (self.minimum[cell] << 8) | self.maximum[cell]
        return word0, word1


@dataclass
class PatchSums:
    N: int = 0
    Su: int = 0
    Sv: int = 0
    Suu: int = 0
    Svv: int = 0
    Suv: int = 0
    Sz: int = 0
    Suz: int = 0
    Svz: int = 0
    Szz: int = 0
    Zmin: int = EMPTY_MIN
    Zmax: int = 0


def patch_sums(grid, row, column):
    sums = PatchSums()
    for v in range(-PATCH_RADIUS, PATCH_RADIUS + 1):
        r = row + v
        if not 0 <= r < GRID:
            continue
        for u in range(-PATCH_RADIUS, PATCH_RADIUS + 1):
            c = column + u
            if not 0 <= c < GRID:
                continue
            cell = r * GRID + c
            n = grid.count[cell]
            s = grid.sum[cell]
            sums.N += n
            sums.Su += u * n
            sums.Sv += v * n
            sums.Suu += u * u * n
            sums.Svv += v * v * n
            sums.Suv += u * v * n
            sums.Sz += s
            sums.Suz += u * s
            sums.Svz += v * s
            sums.Szz += grid.sumsq[cell]
            sums.Zmin = min(sums.Zmin, grid.minimum[cell])
            sums.Zmax = max(sums.Zmax, grid.maximum[cell])
    return sums


# Plane solver

@dataclass
class SolverResult:
    A: int = 0
    B: int = 0
    C: int = 0
    P: int = 0
    Q: int = 0
    R: int = 0
    D: int = 0
    plane: bool = False
    t: int = 0
    m: int = 0
    r: int = 0
    Pn: int = 0
    Qn: int = 0
    b: int = 0
    c: int = 0
    tilt: int = 0
    E: int = 0
    t2: int = 0
    m2: int = 0
    r2: int = 0
    rough: int = 0
    step: int = 0
    N: int = 0


def solve_patch(sums):
    """Solver steps 1 to 18 for one patch. Unused intermediates stay 0."""
    s = sums
    out = SolverResult(N=s.N)

    out.A = s.N * s.Suu - s.Su * s.Su
    out.B = s.N * s.Svv - s.Sv * s.Sv
    out.C = s.N * s.Suv - s.Su * s.Sv
    out.P = s.N * s.Suz - s.Su * s.Sz
    out.Q = s.N * s.Svz - s.Sv * s.Sz
    out.R = (s.N * s.Szz - s.Sz * s.Sz) >> 8
    out.D = out.A * out.B - out.C * out.C
    out.plane = out.D != 0
    out.step = s.Zmax - s.Zmin if s.Zmax >= s.Zmin else 0

    if s.N > 0:
        out.t2 = (s.N * s.N).bit_length() - 16
        out.m2 = shift(s.N * s.N, out.t2)
        out.r2 = (1 << 31) // out.m2

    if not out.plane:
        return out

    out.t = out.D.bit_length() - 16
    out.m = shift(out.D, out.t)
    out.r = (1 << 31) // out.m
    out.Pn = sat34(shift(out.P * out.B - out.Q * out.C, out.t))
    out.Qn = sat34(shift(out.Q * out.A - out.P * out.C, out.t))
    out.b = clamp21((out.Pn * out.r) >> 23)
    out.c = clamp21((out.Qn * out.r) >> 23)
    out.tilt = min((1 << 32) - 1, (out.b * out.b + out.c * out.c) >> 12)
    out.E = max(0, out.R - ((out.b * out.P + out.c * out.Q) >> 16))
    out.rough = min((1 << 32) - 1, (out.E * out.r2) >> (19 + out.t2))
    return out


def solve_moments(N, Su, Sv, Suu, Svv, Suv, Sz, Suz, Svz, Szz, Zmin=EMPTY_MIN, Zmax=0):
    return solve_patch(PatchSums(N, Su, Sv, Suu, Svv, Suv, Sz, Suz, Svz, Szz, Zmin, Zmax))


# Map merge

@dataclass
class Config:
    tilt_limit: int = 0x0800
    rough_limit: int = 0x0400
    step_limit: int = 0x05
    min_points: int = 0x03
    decay: int = 0x1


def cell_fields(word):
    return {
        "goodness": (word >> 24) & 0x7F,
        "confidence": (word >> 20) & 0xF,
        "step": (word >> 14) & 0x3F,
        "tilt": (word >> 7) & 0x7F,
        "rough": word & 0x7F,
    }


def pack_cell(parity, goodness, confidence, step, tilt, rough):
    return (parity << 31) | (goodness << 24) | (confidence << 20) | (step << 14) | (tilt << 7) | rough


def merge_cell(result, prior, config, parity):
    tilt_code = min(127, result.tilt >> 5)
    rough_code = min(127, result.rough >> 4)
    step_code = min(63, result.step)
    observed = result.plane and result.N >= config.min_points
    hazard = observed and (result.tilt > config.tilt_limit
                           or result.rough > config.rough_limit
                           or result.step > config.step_limit)
    new_goodness = 0 if hazard else 127 - ((tilt_code + rough_code + 2 * step_code) >> 2)

    old = cell_fields(prior)
    prior_confidence = max(0, old["confidence"] - config.decay)

    if observed:
        if hazard or prior_confidence == 0:
            goodness = new_goodness
        else:
            goodness = (new_goodness + old["goodness"] + 1) >> 1
        confidence = min(15, prior_confidence + 2)
        return pack_cell(parity, goodness, confidence, step_code, tilt_code, rough_code)

    if prior_confidence == 0:
        return parity << 31
    return pack_cell(parity, old["goodness"], prior_confidence, old["step"], old["tilt"], old["rough"])


def prior_cell(finished, row, column, dx, dy):
    source_row = row + dy
    source_column = column + dx
    if finished is None or not (0 <= source_row < GRID and 0 <= source_column < GRID):
        return 0
    return finished[source_row * GRID + source_column]


# Block

class TgmModel:
    """The block from points to map words, with transfers taken at once."""

    def __init__(self, solver_macs=2):
        self.solver_macs = solver_macs
        self.grid = Grid()
        self.reset_apb()
        self.reset_core()

    def reset_apb(self):
        self.registers = {addr: reset for addr, (reset, _) in CONFIG_REGISTERS.items()}
        self.irq_enable = 0
        self.irq_status = 0
        self.shadow = self._image()

    def reset_core(self):
        self.grid.clear()
        self.shadow = self._image()
        self.pending_dx = 0
        self.pending_dy = 0
        self.working = Config()
        self.working_dx = 0
        self.working_dy = 0
        self.finished = None
        self.map_seq = 0
        self.frame_points = 0
        self.frame_dropped = 0
        self.results = []

    def _image(self):
        return Config(
            tilt_limit=self.registers[REG_TILT_LIMIT],
            rough_limit=self.registers[REG_ROUGH_LIMIT],
            step_limit=self.registers[REG_STEP_LIMIT],
            min_points=self.registers[REG_MIN_POINTS],
            decay=self.registers[REG_DECAY],
        )

    # Registers

    def write_register(self, addr, value):
        addr &= 0xFFC
        value &= 0xFFFF_FFFF
        if addr in CONFIG_REGISTERS:
            self.registers[addr] = value & CONFIG_REGISTERS[addr][1]
            self.shadow = self._image()
        elif addr == REG_MOTION:
            # Each write is taken as its own transfer. Grouped writes give the
            # same pending motion unless a partial sum saturates.
            self.pending_dx = saturate8(self.pending_dx + signed8(value))
            self.pending_dy = saturate8(self.pending_dy + signed8(value >> 8))
        elif addr == REG_IRQ_ENABLE:
            self.irq_enable = value & 1
        elif addr == REG_IRQ_STATUS:
            self.irq_status &= ~value & 1

    def read_register(self, addr):
        addr &= 0xFFC
        if addr in CONFIG_REGISTERS:
            return self.registers[addr]
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_INFO:
            return (CYCLES_PER_CELL[self.solver_macs] << 8) | self.solver_macs
        if addr == REG_IRQ_ENABLE:
            return self.irq_enable
        if addr == REG_IRQ_STATUS:
            return self.irq_status
        if addr == REG_MOTION:
            return 0
        if addr == REG_STATUS:
            valid = 1 if self.finished is not None else 0
            return ((self.map_seq & 0xFFFF) << 16) | (valid << 2)
        if addr == REG_FRAME_POINTS:
            return (min(0xFFFF, self.frame_dropped) << 16) | min(0xFFFF, self.frame_points)
        return 0

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # Frame

    def accumulate(self, points):
        taken = 0
        dropped = 0
        for x, y, z in points:
            taken += 1
            cell = bin_point(x, y)
            if cell is None:
                dropped += 1
                continue
            self.grid.add(cell, height_code(z))
        if taken == 0:
            raise ValueError("a frame ends with a real point")
        self.frame_points = taken
        self.frame_dropped = dropped

    def sweep(self):
        self.working = Config(**vars(self.shadow))
        self.working_dx = self.pending_dx
        self.working_dy = self.pending_dy
        self.pending_dx = 0
        self.pending_dy = 0

        parity = (self.map_seq + 1) & 1
        new_map = [0] * CELLS
        self.results = []
        for row in range(GRID):
            for column in range(GRID):
                result = solve_patch(patch_sums(self.grid, row, column))
                self.results.append(result)
                prior = prior_cell(self.finished, row, column, self.working_dx, self.working_dy)
                new_map[row * GRID + column] = merge_cell(result, prior, self.working, parity)

        self.grid.clear()
        self.finished = new_map
        self.map_seq += 1
        self.irq_status |= 1
        return new_map

    def run_frame(self, points):
        """Take one frame's points (x, y, z in mm) and return the new map."""
        self.accumulate(points)
        return self.sweep()

    def read_map(self, cell):
        return 0 if self.finished is None else self.finished[cell]


# Command line

def replay(path):
    """Run a scenario file through the model and count mismatches."""
    model = TgmModel()
    points = []
    expected_map = None
    cells_left = 0
    misses = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "C":
                model.write_register(int(fields[1], 16), int(fields[2], 16))
            elif kind == "F":
                points = []
            elif kind == "P":
                points.append((int(fields[1]), int(fields[2]), int(fields[3])))
                if fields[4] == "1":
                    model.run_frame(points)
            elif kind == "X":
                if int(fields[2]) != model.map_seq:
                    print(f"{path}:{number}: sequence {fields[2]}, model {model.map_seq}")
                    misses += 1
                expected_map = model.finished
                cells_left = CELLS
            elif kind == "T":
                got = (int(fields[2]), int(fields[3]))
                if got != (model.frame_points, model.frame_dropped):
                    print(f"{path}:{number}: frame points {got}, model {(model.frame_points, model.frame_dropped)}")
                    misses += 1
            elif kind == "G":
                pass
            elif cells_left and len(fields) == 2:
                cells_left -= 1
                cell = int(kind)
                if int(fields[1], 16) != expected_map[cell]:
                    print(f"{path}:{number}: cell {cell} {fields[1]}, model {expected_map[cell]:08x}")
                    misses += 1
            else:
                print(f"{path}:{number}: cannot parse '{line.strip()}'")
                misses += 1
    if cells_left:
        print(f"{path}: {cells_left} map cells missing at the end")
        misses += 1
    return misses


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", nargs="*", help="scenario files to replay against the model")
    parser.add_argument("--patch", nargs=12, type=int, metavar="SUM",
                        help="N Su Sv Suu Svv Suv Sz Suz Svz Szz Zmin Zmax of one patch")
    args = parser.parse_args(argv)

    if args.patch:
        for name, value in vars(solve_moments(*args.patch)).items():
            print(f"{name} {int(value)}")

    misses = 0
    for path in args.vectors:
        count = replay(path)
        print(f"{path}: {'pass' if count == 0 else f'{count} mismatches'}")
        misses += count
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
