#!/usr/bin/env python3
"""Replay a register-side trace of tgm through the reference model."""

import argparse
import copy
import importlib.util
import re
import sys
from collections import namedtuple
from itertools import combinations

# The register side sees a core reset at the second or third clk_apb edge
# after rst_core_n falls, and STATUS reads as after the reset from the third
# or fourth. Until the end of the fourth edge either view is accepted.
CORE_WINDOW = 4
CORE_PERIOD_NS = 8.62

# A map's image can reach the registers just before its done flag. The
# replay allows that once 90% of the sweep has passed since the last point.
SWEEP_SHARE = 0.9

# Synchronizer timing, in ns. The aperture is the description's bound on
# clock-to-output and synchronizer aperture. A reset edge less than 2 ns
# before the first clk_apb edge may be seen one edge late, which the
# description states for the fall of rst_core_n and which we also take as the
# meaning of "close" for the release of rst_apb_n.
APERTURE_NS = 1.0
RESET_CLOSE_NS = 2.0

# The acknowledge rises 2 Tc to 3 Tc after the request (first stage, second
# stage, then the core's copy), 17.24 to 26.86 ns with the aperture, so the
# register side's first stage samples it at the first or second clk_apb edge
# after the request rose and its second stage one edge later. The fall
# follows the request's fall the same way. The synchronized acknowledge
# therefore follows the request after 2 or 3 edges, and which one is free.
ACK_LAG = (2, 3)

EDGE = re.compile(r"E (\S+) ([01x]{4}) ([0-9a-fx]{3}) ([0-9a-fx]{8}) ([0-9a-fx]{8}) ([01x]) ([01x]) ([01x]{2}) ([01x]) ([01x])$")
RESET = re.compile(r"R (\S+) (core|apb) ([01])$")
POINT = re.compile(r"P (\S+) (-?\d+) (-?\d+) (-?\d+) ([01])$")
END = re.compile(r"END (\d+) edges (\d+) points (\d+) frames (\d+) resets$")


def load_model(path):
    spec = importlib.util.spec_from_file_location("tgm_model_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def solver_units(rtl_top):
    with open(rtl_top) as handle:
        found = re.search(r"parameter\s+int\s+SOLVER_MACS\s*=\s*(\d+)", handle.read())
    if not found:
        raise ValueError(f"no SOLVER_MACS default in {rtl_top}")
    return int(found.group(1))


def subsets(mask):
    bits = [1 << index for index in range(mask.bit_length()) if mask >> index & 1]
    return {sum(chosen) for size in range(len(bits) + 1) for chosen in combinations(bits, size)}


class Snapshot:
    """One status image that the registers may show."""

    def __init__(self, status, frame_points, placeholder=False):
        self.status = status
        self.frame_points = frame_points
        self.placeholder = placeholder


# Register side of the configuration transfer
# The model takes every transfer at once, so STATUS[1:0] and apb_pready are
# predicted here from the interface description (the STATUS fields, the
# configuration transfer and the resets). The description orders the events
# but leaves some synchronizer edges free, so, as for the core reset window,
# every outcome that it allows is accepted. The replay follows the set of
# states that it allows and keeps those that agree with the trace at each
# edge.

Side = namedtuple("Side", "released ready stage1 running unsent load request ack_seen age busy")

# The state that rst_apb_n sets: the image to be sent, the core not yet seen
# running, busy, and apb_pready low.
SIDE_RESET = Side(released=False, ready=False, stage1=False, running=False, unsent=True, load=False,
                  request=False, ack_seen=False, age=ACK_LAG[-1], busy=True)


def side_status(side):
    """STATUS[1:0] of a register-side state."""
    outstanding = side.load or side.request or (side.unsent and side.running)
    return (int(outstanding) << 1) | int(side.busy)


def side_next(side, write, stage1_values, released_values):
    """Every state that may follow one clk_apb edge."""
    if not side.released:
        return {SIDE_RESET._replace(released=released) for released in released_values}

    # A threshold or MOTION write marks the image unsent, and so does a core
    # reset. A registered load pulse takes it once the core is seen running,
    # no request is up and the acknowledge is seen low. The request rises
    # with the holding register one edge later and falls at the edge after
    # the acknowledge is seen, or when the core is seen in reset.
    unsent = write or not side.running or (side.unsent and not side.load)
    load = side.unsent and side.running and not (side.load or side.request or side.ack_seen)
    request = side.running and (side.load or (side.request and not side.ack_seen))

    # Busy until the first transfer after a reset is acknowledged
    busy = not (side.running and (not side.busy or (side.request and side.ack_seen)))

    age = 0 if request != side.request else min(side.age + 1, ACK_LAG[-1])
    if age >= ACK_LAG[-1]:
        acks = {request}
    elif age >= ACK_LAG[0]:
        acks = {side.ack_seen, request}
    else:
        acks = {side.ack_seen}

    return {Side(released=True, ready=True, stage1=stage1, running=side.stage1, unsent=unsent, load=load,
                 request=request, ack_seen=ack_seen, age=age, busy=busy)
            for stage1 in stage1_values for ack_seen in acks}


class Replay:

    def __init__(self, module, units):
        self.module = module
        self.model = module.TgmModel(units)
        self.revision_1_1 = hasattr(self.model, "take_image")
        self.irq_bits = getattr(module, "IRQ_BITS", 1)
        self.dropped_bit = getattr(module, "IRQ_POINTS_DROPPED", 0)
        self.mapped = {value for name, value in vars(module).items() if name.startswith("REG_")}
        self.config_addresses = set(module.CONFIG_REGISTERS) | {module.REG_MOTION}
        self.sweep_ns = SWEEP_SHARE * module.CELLS * module.CYCLES_PER_CELL[units] * CORE_PERIOD_NS

        self.edge = 0
        self.time = 0.0
        self.apb_low = False
        self.apb_fell = False
        self.core_low = True
        self.core_fall_edge = None
        self.core_change_time = float("-inf")
        self.apb_release_edge = None
        self.apb_release_time = 0.0
        self.apb_release_close = False
        self.sides = {SIDE_RESET}
        self.status_bits = {side_status(SIDE_RESET)}
        self.outstanding = 0
        self.irq_free = 0
        self.motion_writes = []
        self.points = []
        self.frame_pending = False
        self.frame_end_ns = 0.0
        self.map_ahead = False
        self.sample = None
        self.snapshots = [self.snapshot()]
        self.low = 0

        self.compared = 0
        self.skipped = 0
        self.status_free = 0
        self.busy_clears = 0
        self.reads = 0
        self.reads_free = 0
        self.writes = 0
        self.takes = 0
        self.takes_free = 0
        self.maps = 0
        self.maps_dropped = 0
        self.resets = {"apb": 0, "core": 0}
        self.mismatches = []

    # Model views

    def snapshot(self):
        return Snapshot(self.model.read_register(self.module.REG_STATUS),
                        self.model.read_register(self.module.REG_FRAME_POINTS))

    def in_core_window(self):
        if self.core_fall_edge is None:
            return False
        return 1 <= self.edge - self.core_fall_edge + 1 <= CORE_WINDOW

    def irq_status_values(self):
        known = self.model.read_register(self.module.REG_IRQ_STATUS) & ~self.irq_free
        return {known | free for free in subsets(self.irq_free)}

    def motion_values(self):
        values = set()
        for start in range(len(self.motion_writes) + 1):
            dx = dy = 0
            for data in self.motion_writes[start:]:
                dx = self.module.saturate8(dx + self.module.signed8(data))
                dy = self.module.saturate8(dy + self.module.signed8(data >> 8))
            values.add(((dy & 0xFF) << 8) | (dx & 0xFF))
        return values

    def read_values(self, word):
        """Every value that a read sampled now may return."""
        module = self.module
        window = self.in_core_window()
        if word == module.REG_STATUS:
            images = {snap.status for snap in self.snapshots[self.low:]}
            if window:
                images.add(0)
            return {image | bits for image in images for bits in self.status_bits}
        if word == module.REG_FRAME_POINTS:
            values = {snap.frame_points for snap in self.snapshots[self.low:]}
            return values | {0} if window else values
        if word == module.REG_IRQ_STATUS:
            return self.irq_status_values()
        if word == module.REG_MOTION:
            return self.motion_values()
        return {self.model.read_register(word)}

    # Trace events

    def reset(self, name, level):
        if name == "apb":
            self.apb_low = level == 0
            if level == 0:
                self.resets["apb"] += 1
                self.apb_fell = True
                self.model.reset_apb()
                self.irq_free = 0
                self.motion_writes = []
                self.sample = None
                self.snapshots.insert(self.low, Snapshot(0, 0, placeholder=True))
                self.sides = {SIDE_RESET}
            else:
                self.apb_release_edge = self.edge + 1
                self.apb_release_time = self.time
        else:
            self.core_low = level == 0
            self.core_change_time = self.time
            if level == 0:
                self.resets["core"] += 1
                self.core_fall_edge = self.edge + 1
                self.points = []

    def point(self, x, y, z, last):
        self.points.append((x, y, z))
        if not last:
            return
        if self.frame_pending:
            self.miss("a frame ended before the map of the previous frame was reported")
        self.model.accumulate(self.points)
        self.points = []
        self.frame_pending = True
        self.frame_end_ns = self.time
        self.map_ahead = False
        self.snapshots.append(self.snapshot())

    def miss(self, text):
        self.mismatches.append(f"{self.time:.2f} ns, clk_apb edge {self.edge}: {text}")

    def check(self, name, values, observed, mask=0xFFFF_FFFF):
        """Compare one observation. Returns True where the outcome was free."""
        values = {value & mask for value in values}
        digits = 8 if mask > 1 else 1
        if (observed & mask) not in values:
            expected = " or ".join(f"{value:0{digits}x}" for value in sorted(values))
            self.miss(f"{name} {observed & mask:0{digits}x}, model {expected}")
        return len(values) > 1

    def advance_status(self, word, observed):
        for index in range(self.low, len(self.snapshots)):
            snap = self.snapshots[index]
            if word == self.module.REG_STATUS:
                value = snap.status | (observed & 3)
            else:
                value = snap.frame_points
            if value == observed:
                self.low = index
                return

    def released_values(self):
        """Synchronized rst_apb_n just after this edge: high from the second
        edge after the release, or the third when it was close to the first."""
        if self.apb_low or self.apb_release_edge is None:
            return {False}
        index = self.edge - self.apb_release_edge + 1
        if index < 2:
            return {False}
        if index == 2 and self.apb_release_close:
            return {False, True}
        return {True}

    def core_seen_values(self):
        """What the first stage of the core-running synchronizer samples at
        this edge. The core's own reset synchronizer releases at the second
        clk_core edge after rst_core_n rises, or the third within the
        aperture, and asserts at once."""
        if self.core_low:
            if self.core_fall_edge is not None and self.edge == self.core_fall_edge \
                    and self.time - self.core_change_time < RESET_CLOSE_NS:
                return {False, True}
            return {False}
        elapsed = self.time - self.core_change_time
        if elapsed <= CORE_PERIOD_NS - APERTURE_NS:
            return {False}
        if elapsed > 2 * CORE_PERIOD_NS + 2 * APERTURE_NS:
            return {True}
        return {False, True}

    def clock_edge(self, time, bus, address, data, read_data, error, irq, status, arrival, done):
        module = self.module
        self.edge += 1
        self.time = time
        select, enable, write, ready = bus
        word = address & 0xFFC
        window = self.in_core_window()
        free = False
        side_free = False
        outstanding = status >> 1
        if self.edge == self.apb_release_edge:
            self.apb_release_close = time - self.apb_release_time < RESET_CLOSE_NS

        # apb_pready as sampled, against the states before the edge
        readies = {side.ready for side in self.sides}
        kept = {side for side in self.sides if side.ready == bool(ready)}
        if kept:
            self.sides = kept
        else:
            self.miss(f"apb_pready {ready}, model {int(not ready)}")
        side_free |= len(readies) > 1

        if self.frame_pending and not self.map_ahead and time >= self.frame_end_ns + self.sweep_ns:
            ahead = copy.copy(self.model)
            ahead.map_seq += 1
            ahead.finished = ahead.finished or [0] * module.CELLS
            self.snapshots.append(Snapshot(ahead.read_register(module.REG_STATUS),
                                           ahead.read_register(module.REG_FRAME_POINTS)))
            self.map_ahead = True

        # Access completing at this edge, against its last sample
        if select and enable and ready:
            if self.sample is None:
                raise ValueError("an access completed without a sampled setup phase")
            sample_word, sample_write, values, sample_data, sample_error = self.sample
            name = f"{'write' if sample_write else 'read'} {sample_word:03x}"
            free |= self.check(f"{name} data", values, sample_data)
            if sample_error != (sample_word not in self.mapped):
                self.miss(f"{name} pslverr {sample_error}, model {int(sample_word not in self.mapped)}")
            if sample_write:
                self.writes += 1
            else:
                self.reads += 1
                self.reads_free += len(values) > 1
                if sample_word in (module.REG_STATUS, module.REG_FRAME_POINTS):
                    self.advance_status(sample_word, sample_data)
            self.sample = None
            if write:
                self.write(word, data)

        # Setup phase, or a wait state, samples the registers before the edge
        elif select:
            values = {0} if write else self.read_values(word)
            self.sample = (word, write, values, read_data, error)

        # Status image and map-done flag
        if arrival:
            while self.low < len(self.snapshots) - 1 and self.snapshots[self.low].placeholder:
                self.low += 1
            if done:
                # Points dropped comes with the flag of a map whose frame
                # dropped points, so it is as free as the flag.
                if window or self.core_low:
                    if self.frame_pending:
                        self.model.sweep()
                        self.frame_pending = False
                    self.irq_free |= 1 | self.dropped_bit
                elif not self.frame_pending:
                    self.miss("map done reported with no frame ended")
                else:
                    dropped = self.dropped_bit if self.model.frame_dropped else 0
                    self.model.sweep()
                    self.maps += 1
                    self.maps_dropped += 1 if dropped else 0
                    self.frame_pending = False
                    self.map_ahead = False
                    self.irq_free &= ~(1 | dropped)
                    self.snapshots = [self.snapshot()]
                    self.low = 0

        # Transfer taken: STATUS[1] falls
        if self.outstanding and not outstanding and not (self.apb_low or self.apb_fell):
            if window:
                self.takes_free += 1
                if self.revision_1_1:
                    self.model.take_image()
                    self.irq_free |= 2
            elif not self.core_low:
                self.takes += 1
                self.motion_writes = []
                if self.revision_1_1:
                    self.model.take_image()
                    self.irq_free &= ~2
        self.outstanding = outstanding
        self.apb_fell = False

        # End of the core reset window
        if self.core_fall_edge is not None and self.edge - self.core_fall_edge + 1 == CORE_WINDOW:
            self.model.reset_core()
            self.frame_pending = False
            self.map_ahead = False
            self.snapshots = [self.snapshot()]
            self.low = 0

        # Interrupt after the edge
        enable_value = self.model.read_register(module.REG_IRQ_ENABLE)
        expected = {int(bool(value & enable_value)) for value in self.irq_status_values()}
        free |= self.check("apb_irq", expected, irq, mask=1)

        # STATUS[1:0] after the edge
        config_write = select and enable and ready and write and word in self.config_addresses
        stage1_values = self.core_seen_values()
        released_values = self.released_values()
        following = set()
        for side in self.sides:
            following |= side_next(side, config_write, stage1_values, released_values)
        predicted = {side_status(side) for side in following}
        kept = {side for side in following if side_status(side) == status}
        if kept:
            self.sides = kept
        else:
            expected = " or ".join(f"{value:02b}" for value in sorted(predicted))
            self.miss(f"STATUS[1:0] {status:02b}, model {expected}")
            self.sides = following
        if any(bits & 1 for bits in self.status_bits) and not status & 1:
            self.busy_clears += 1
        self.status_bits = {side_status(side) for side in self.sides}
        side_free |= len(predicted) > 1
        self.status_free += side_free
        free |= side_free

        if free:
            self.skipped += 1
        else:
            self.compared += 1

    def write(self, word, data):
        self.model.write_register(word, data)
        if word == self.module.REG_MOTION:
            self.motion_writes.append(data)
        if self.revision_1_1 and word in self.config_addresses:
            self.irq_free &= ~2
        if word == self.module.REG_IRQ_STATUS:
            self.irq_free &= ~(data & self.irq_bits)


def replay(trace_path, module, units):
    run = Replay(module, units)
    summary = None
    with open(trace_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if summary is not None:
                raise ValueError(f"{trace_path}:{number}: line after the summary")
            if found := EDGE.match(line):
                fields = found.groups()
                if "x" in "".join(fields[1:]):
                    raise ValueError(f"{trace_path}:{number}: unknown value in '{line}'")
                run.clock_edge(float(fields[0]), [int(bit) for bit in fields[1]], int(fields[2], 16),
                               int(fields[3], 16), int(fields[4], 16), int(fields[5]), int(fields[6]),
                               int(fields[7], 2), int(fields[8]), int(fields[9]))
            elif found := RESET.match(line):
                run.time = float(found.group(1))
                run.reset(found.group(2), int(found.group(3)))
            elif found := POINT.match(line):
                run.time = float(found.group(1))
                run.point(*(int(value) for value in found.groups()[1:]))
            elif found := END.match(line):
                summary = [int(value) for value in found.groups()]
            else:
                raise ValueError(f"{trace_path}:{number}: cannot parse '{line}'")
    if summary is None:
        raise ValueError(f"{trace_path}: no summary line, the simulation stopped early")
    if summary[0] != run.edge:
        raise ValueError(f"{trace_path}: {run.edge} edge lines, summary says {summary[0]}")
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="reference model source")
    parser.add_argument("--rtl-top", required=True, help="tgm.sv, for the solver unit count")
    parser.add_argument("--label", default="")
    parser.add_argument("--min-edges", type=int, default=20000)
    parser.add_argument("--min-maps", type=int, default=1)
    parser.add_argument("traces", nargs="+")
    args = parser.parse_args()

    def verdict(text):
        print(f"REGS_MODEL {text}")
        return 0 if text.startswith("PASS") else 1

    label = f"{args.label}, " if args.label else ""
    try:
        module = load_model(args.model)
        units = solver_units(args.rtl_top)
        runs = [replay(path, module, units) for path in args.traces]
    except (OSError, ValueError, KeyError) as error:
        return verdict(f"FAIL: {label}{error}")

    failures = []
    for path, run in zip(args.traces, runs):
        for text in run.mismatches[:20]:
            print(f"{path}: {text}")
        if len(run.mismatches) > 20:
            print(f"{path}: {len(run.mismatches) - 20} more differences")
        dropped = f" ({run.maps_dropped} with points dropped)" if run.dropped_bit else ""
        print(f"{path}: {run.compared} edges compared, {run.skipped} with a free outcome "
              f"({run.status_free} in STATUS[1:0] or apb_pready), {run.busy_clears} busy clears, "
              f"{run.reads} reads ({run.reads_free} free), {run.writes} writes, "
              f"{run.takes} transfers taken ({run.takes_free} in a core reset window), {run.maps} maps{dropped}, "
              f"{run.resets['apb']} APB and {run.resets['core']} core resets, {len(run.mismatches)} differences")
        if run.mismatches:
            failures.append(f"{len(run.mismatches)} differences in {path}")
        if run.edge < args.min_edges or run.maps < args.min_maps or run.takes == 0 or run.busy_clears == 0 \
                or not all(run.resets.values()):
            failures.append(f"too little exercised in {path}")

    compared = sum(run.compared for run in runs)
    skipped = sum(run.skipped for run in runs)
    counts = f"{compared} edges compared, {skipped} skipped"
    if failures:
        return verdict(f"FAIL: {label}{counts}, {'; '.join(failures)}")
    return verdict(f"PASS: {label}{counts}")


if __name__ == "__main__":
    sys.exit(main())
