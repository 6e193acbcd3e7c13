# ============================================================
# mtd_model.py : transaction-level reference model of the detector
# ============================================================

import math

WINDOW_SIDE  = 12
CELLS        = 960
OWNED        = 240
PARTITIONS   = 4
REPORT_SLOTS = 8
MARKERS_KEPT = 4
DETECT_ROOM  = 3
PORT_WORDS   = 3
LINK_WORDS   = 3
STOP_FILL    = 2
REPORTS_MAX  = 255
EXTRA_MAX    = 255
MASK32       = 0xFFFFFFFF

HAMMING = [1311, 4147, 10521, 15630, 15630, 10521, 4147, 1311]

# Settings after a core reset, as ring fields
RESET_SETTINGS = {
    "range_first":  0,
    "range_last":   959,
    "az_first":     0,
    "az_last":      255,
    "blank_mask":   0,
    "map_on":       16,
    "map_off":      8,
    "learn_scans":  2,
    "cfar_scale":   48,
    "cfar_floor":   64,
    "switch_range": [0] * 32,
}

# Ring field positions (low bit, width)
RING_FIELDS = {
    "range_first":  (0, 10),
    "range_last":   (10, 10),
    "az_first":     (20, 8),
    "az_last":      (28, 8),
    "blank_mask":   (36, 32),
    "map_on":       (68, 6),
    "map_off":      (74, 6),
    "learn_scans":  (80, 4),
    "cfar_scale":   (84, 8),
    "cfar_floor":   (92, 16),
}
SWITCH_RANGE_BASE = 108


def settings(**changes):
    value = dict(RESET_SETTINGS)
    value["switch_range"] = list(RESET_SETTINGS["switch_range"])
    for name, field in changes.items():
        if name not in value:
            raise KeyError(name)
        value[name] = list(field) if name == "switch_range" else field
    return value


def ring_image(config):
    image = 0
    for name, (low, width) in RING_FIELDS.items():
        image |= (config[name] & ((1 << width) - 1)) << low
    for sector in range(32):
        image |= (config["switch_range"][sector] & 0x3FF) << (SWITCH_RANGE_BASE + 10 * sector)
    return image


# ------------------------------------------------------------
# Doppler coefficients
# ------------------------------------------------------------

def round_half_away(x):
    fraction = abs(x) - math.floor(abs(x))
    if abs(fraction - 0.5) < 1e-6:
        raise ValueError("coefficient too close to a half")
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def coefficients():
    table = []
    for k in range(8):
        row = []
        for p in range(8):
            angle = 2.0 * math.pi * ((k * p) % 8) / 8.0
            real = round_half_away(HAMMING[p] * math.cos(angle))
            imag = -round_half_away(HAMMING[p] * math.sin(angle))
            row.append((real, imag))
        table.append(row)
    return table


COEFF = coefficients()


def magnitudes(samples):
    """Filter magnitudes m_0..m_7 of one cell from its eight (I, Q) samples."""
    result = []
    for k in range(8):
        acc_re = 0
        acc_im = 0
        for p in range(8):
            i, q = samples[p]
            c_re, c_im = COEFF[k][p]
            acc_re += i * c_re - q * c_im
            acc_im += i * c_im + q * c_re
        re = acc_re >> 14
        im = acc_im >> 14
        a = abs(re)
        b = abs(im)
        result.append(min(65535, (max(a, b) + (min(a, b) >> 1)) >> 2))
    return result


def quasi_log(m):
    if m < 8:
        return m
    e = m.bit_length() - 1
    return 8 * (e - 2) + ((m >> (e - 3)) & 7)


def reciprocal(n):
    return (65536 + n // 2) // n


# ------------------------------------------------------------
# Stimulus recipe, repeated exactly by the benches
# ------------------------------------------------------------

SINE16 = [round(32767 * math.sin(2 * math.pi * i / 16)) for i in range(16)]


def mix(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def key(a, b, c, d, e):
    return mix(a * 0x9E3779B1 + b * 0x85EBCA77 + c * 0xC2B2AE3D + d * 0x27D4EB2F + e * 0x165667B1)


def saturate16(x):
    return max(-32768, min(32767, x))


class Scene:
    """Stationary clutter, moving targets and noise, keyed by CPI tag."""

    def __init__(self, seed, clutter_amp, clutter_density, noise_mask, target_amp, target_density,
                 still_amp=0, still_density=0):
        self.seed = seed
        self.clutter_amp = clutter_amp
        self.clutter_density = clutter_density
        self.noise_mask = noise_mask
        self.target_amp = target_amp
        self.target_density = target_density
        self.still_amp = still_amp
        self.still_density = still_density

    def words(self):
        word0 = ((self.seed & 0xFFFF) | (self.clutter_amp & 0xFFFF) << 16 | (self.clutter_density & 0x1FF) << 32
                 | (self.still_amp & 0xFFFF) << 48)
        word1 = ((self.noise_mask & 0xFFFF) | (self.target_amp & 0xFFFF) << 16 | (self.target_density & 0x1FF) << 32
                 | (self.still_density & 0x1FF) << 48)
        return word0, word1

    def sample(self, tag, beam, pulse, cell):
        i = 0
        q = 0

        clutter = key(self.seed, cell, beam, 0, 1)
        if (clutter & 0xFF) < self.clutter_density:
            amp = ((((clutter >> 8) & 0xFF) + 1) * self.clutter_amp) >> 8
            phase = (clutter >> 16) & 15
            i += (amp * SINE16[(phase + 4) & 15]) >> 15
            q += (amp * SINE16[phase]) >> 15

        target = key(self.seed, cell, 0, tag, 2)
        if (target & 0xFF) < self.target_density:
            amp = ((((target >> 8) & 0xFF) + 64) * self.target_amp) >> 8
            step = (target >> 16) & 15
            phase = (((target >> 20) & 15) + step * pulse) & 15
            i += (amp * SINE16[(phase + 4) & 15]) >> 15
            q += (amp * SINE16[phase]) >> 15

        # zero-Doppler target whose strength follows tag bits 13:10
        still = key(self.seed, cell, 0, 0, 4)
        if (still & 0xFF) < self.still_density:
            amp = (self.still_amp * ((tag >> 10) & 15)) >> 3
            phase = (still >> 8) & 15
            i += (amp * SINE16[(phase + 4) & 15]) >> 15
            q += (amp * SINE16[phase]) >> 15

        noise = key(self.seed, cell, beam, tag, 3 + 16 * pulse)
        half = self.noise_mask >> 1
        i += (noise & self.noise_mask) - half
        q += ((noise >> 16) & self.noise_mask) - half
        return saturate16(i), saturate16(q)


# ------------------------------------------------------------
# Report words
# ------------------------------------------------------------

def detection_word(filter_index, cell, azimuth, magnitude):
    return (filter_index & 7) << 44 | (cell & 0x3FF) << 34 | (azimuth & 0xFFF) << 22 | (magnitude & 0xFFFF)


def marker_word(azimuth, lost=False):
    return 1 << 47 | int(lost) << 46 | (azimuth & 0xFFF) << 22


# ------------------------------------------------------------
# Partition
# ------------------------------------------------------------

class Partition:
    """One partition at event level: pulse starts, cells and ends of pulse."""

    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.map = [[0x7F] * OWNED for _ in range(256)]
        self.delay = [(0, [0] * 8) for _ in range(OWNED)]
        self.scans = 0
        self.last_azimuth_cell = None
        self.cpi = None

    def window(self):
        low = OWNED * self.index - WINDOW_SIDE
        high = OWNED * self.index + OWNED - 1 + WINDOW_SIDE
        return low, high

    def owns(self, cell):
        return OWNED * self.index <= cell < OWNED * (self.index + 1)

    def pulse_start(self, pulse, azimuth, fresh, config, takes_part):
        """Returns nothing; a pulse 0 opens a CPI."""
        if pulse == 0:
            self.cpi = {
                "azimuth": azimuth,
                "fresh": fresh,
                "config": dict(config),
                "part": takes_part,
                "cells": {},
                "learning": False,
            }
            if takes_part:
                azimuth_cell = (azimuth >> 4) & 0xFF
                if self.last_azimuth_cell is not None and azimuth_cell < self.last_azimuth_cell:
                    self.scans = min(self.scans + 1, 15)
                self.last_azimuth_cell = azimuth_cell
                self.cpi["learning"] = self.scans < config["learn_scans"]
        self.pulse = pulse
        self.pulse_cells = []

    def cell(self, cell, void, sample):
        if self.cpi is None:
            return
        self.pulse_cells.append((cell, void))
        if not void:
            self.cpi["cells"].setdefault(cell, [None] * 8)[self.pulse] = sample

    def end_of_pulse(self, pulse):
        """Returns the report words of the pulse, marker included on pulse 7."""
        if pulse != 7:
            return []
        cpi = self.cpi
        self.cpi = None
        if cpi is None:
            return [marker_word(0)]
        reports = []
        if cpi["part"]:
            reports = self.decide(cpi)
        return reports + [marker_word(cpi["azimuth"])]

    def decide(self, cpi):
        config = cpi["config"]
        azimuth = cpi["azimuth"]
        azimuth_cell = (azimuth >> 4) & 0xFF

        data = {}
        for cell, void in self.pulse_cells:
            if not void:
                samples = cpi["cells"][cell]
                if any(s is None for s in samples):
                    raise RuntimeError("cell %d lacks a pulse" % cell)
                data[cell] = magnitudes(samples)

        reports = []
        order = self.pulse_cells
        for position, (cell, void) in enumerate(order):
            if void or not self.owns(cell):
                continue
            if position + WINDOW_SIDE >= len(order):
                continue
            owned = cell - OWNED * self.index
            m = data[cell]

            # clutter map
            byte = self.map[azimuth_cell][owned]
            hysteresis = byte >> 7
            level = byte & 0x7F
            q = quasi_log(m[0])
            if level == 127:
                level = q
                hysteresis = 0
            elif cpi["learning"]:
                level = (level + q + 1) >> 1
                hysteresis = 0
            else:
                threshold = config["map_off"] if hysteresis else config["map_on"]
                if q > level + threshold:
                    reports.append(detection_word(0, cell, azimuth, m[0]))
                    hysteresis = 1
                else:
                    hysteresis = 0
                    if level < q:
                        level += 1
                    elif level > q:
                        level -= 1
            self.map[azimuth_cell][owned] = hysteresis << 7 | level

            # CFAR
            count = 0
            sums = [0] * 8
            for reference in list(range(cell - WINDOW_SIDE, cell)) + list(range(cell + 1, cell + WINDOW_SIDE + 1)):
                if reference in data:
                    count += 1
                    for f in range(1, 8):
                        sums[f] += data[reference][f]
            if cpi["fresh"]:
                previous_count, previous_sums = 0, [0] * 8
            else:
                previous_count, previous_sums = self.delay[owned]
            self.delay[owned] = (count, list(sums))
            total = count + previous_count
            if total > 0:
                factor = reciprocal(total)
                for f in range(1, 8):
                    mean = ((sums[f] + previous_sums[f]) * factor) >> 16
                    threshold = max(config["cfar_floor"], (mean * config["cfar_scale"]) >> 4)
                    if m[f] > threshold:
                        reports.append(detection_word(f, cell, azimuth, m[f]))
        return reports


# ------------------------------------------------------------
# Merge chain behind a stopped report port
# ------------------------------------------------------------

class StoppedPort:
    """Where the words of each partition come to rest while rpt_ready stays 0.

    Every stage holds its west and partition markers for one barrier. The
    last stage's output register and the two port registers hold three
    words, each other stage's output register and the next stage's west
    link three more. A partition is stopped once its skid buffer holds two
    words, and then fills its report buffer and the kept marker azimuths.
    Words are taken to arrive far enough apart for every stop to act
    before the next one, so each partition may give one detection a CPI.
    """

    def __init__(self):
        self.east = [[] for _ in range(PARTITIONS)]
        self.west_mark = [None] * PARTITIONS
        self.part_mark = [None] * PARTITIONS
        self.fifo = [[] for _ in range(PARTITIONS)]
        self.buffer = [[] for _ in range(PARTITIONS)]
        self.kept = [[] for _ in range(PARTITIONS)]
        self.extra = [0] * PARTITIONS
        self.outstanding = [0] * PARTITIONS
        self.prefer_local = [False] * PARTITIONS
        self.lost_count = [0] * PARTITIONS
        self.live = True
        self.ends = 0

    def room(self, k):
        return len(self.east[k]) < (PORT_WORDS if k == PARTITIONS - 1 else LINK_WORDS)

    def step(self):
        moved = False
        for k in range(PARTITIONS):
            west = self.east[k - 1] if k > 0 else []
            if west and west[0][0] == "marker" and self.west_mark[k] is None:
                self.west_mark[k] = west.pop(0)
                moved = True
            local = self.fifo[k]
            if local and local[0][0] == "marker" and self.part_mark[k] is None:
                self.part_mark[k] = local.pop(0)
                moved = True
            barrier = (self.outstanding[k] > 0 and (k == 0 or self.west_mark[k] is not None)
                       and (self.part_mark[k] is not None or not self.live))
            west_detection = bool(west) and west[0][0] == "detection" and self.west_mark[k] is None
            local_detection = bool(local) and local[0][0] == "detection" and self.part_mark[k] is None
            if self.room(k):
                if barrier:
                    azimuth = 0
                    lost = self.lost_count[k] > 0
                    mask = 0
                    if self.west_mark[k] is not None:
                        azimuth |= self.west_mark[k][1]
                        lost = lost or self.west_mark[k][2]
                        mask |= self.west_mark[k][3]
                    if self.part_mark[k] is not None:
                        azimuth |= self.part_mark[k][1]
                        lost = lost or self.part_mark[k][2]
                        mask |= 1 << k
                    self.east[k].append(("marker", azimuth, lost, mask))
                    self.west_mark[k] = None
                    self.part_mark[k] = None
                    self.outstanding[k] -= 1
                    self.lost_count[k] = max(self.lost_count[k] - 1, 0)
                    moved = True
                elif west_detection and (not local_detection or not self.prefer_local[k]):
                    self.east[k].append(west.pop(0))
                    self.prefer_local[k] = True
                    moved = True
                elif local_detection:
                    self.east[k].append(local.pop(0))
                    self.prefer_local[k] = False
                    moved = True

            # partition report buffer and kept markers
            if self.buffer[k] and len(self.fifo[k]) < STOP_FILL:
                self.fifo[k].append(self.buffer[k].pop(0))
                moved = True
            if len(self.buffer[k]) < REPORT_SLOTS:
                if self.kept[k]:
                    self.buffer[k].append(("marker", self.kept[k].pop(0), False, 0))
                    moved = True
                elif self.extra[k]:
                    self.extra[k] -= 1
                    self.buffer[k].append(("marker", 0, True, 0))
                    moved = True
        return moved

    def settle(self):
        while self.step():
            pass

    def detection(self, k, word):
        """True when the detection enters the report buffer."""
        entered = (len(self.buffer[k]) <= REPORT_SLOTS - DETECT_ROOM and not self.kept[k] and self.extra[k] == 0)
        if entered:
            self.buffer[k].append(("detection", word))
        self.settle()
        return entered

    def cpi_end(self):
        self.ends += 1
        for k in range(PARTITIONS):
            self.outstanding[k] += 1

    def owed(self):
        """End-of-CPI reports not yet taken by the two port registers."""
        taken = sum(1 for word in self.east[-1][:PORT_WORDS - 1] if word[0] == "marker")
        return self.ends - taken

    def barriers_waiting(self):
        return max(self.outstanding)

    def fall(self):
        """Partition reset: returns the words it destroys.

        The partitions' buffers and the stages' local buffers are cleared,
        and every barrier not yet past its stage carries the lost flag.
        Marker flags already set and the links east of each stage keep
        their words.
        """
        destroyed = []
        for k in range(PARTITIONS):
            destroyed += self.fifo[k] + self.buffer[k]
            destroyed += [("marker", azimuth, False, 0) for azimuth in self.kept[k]]
            destroyed += [("marker", 0, True, 0)] * self.extra[k]
            self.fifo[k] = []
            self.buffer[k] = []
            self.kept[k] = []
            self.extra[k] = 0
        self.lost_count = list(self.outstanding)
        self.live = False
        self.settle()
        return destroyed

    def take(self, count):
        """The host takes count end-of-CPI reports and the words ahead of them, then stops again."""
        if count > self.ends:
            raise ValueError("%d end-of-CPI reports taken, %d waiting" % (count, self.ends))
        words = []
        taken = 0
        while taken < count:
            self.settle()
            if not self.east[-1]:
                raise ValueError("the port runs dry after %d of %d end-of-CPI reports" % (taken, count))
            words.append(self.east[-1].pop(0))
            if words[-1][0] == "marker":
                taken += 1
        self.ends -= count
        self.settle()
        return words

    def drain(self):
        """Words in the order the port gives them once rpt_ready returns."""
        words = []
        while True:
            self.settle()
            if not self.east[-1]:
                break
            words.append(self.east[-1].pop(0))
        if any(self.outstanding) or any(self.fifo) or any(self.buffer):
            raise ValueError("words left in the merge chain after the drain")
        return words

    def marker(self, k, azimuth):
        """True when the marker keeps its azimuth."""
        if self.extra[k] == 0 and len(self.kept[k]) < MARKERS_KEPT:
            self.kept[k].append(azimuth)
            kept = True
        else:
            self.extra[k] += 1
            kept = False
            if self.extra[k] > EXTRA_MAX:
                raise ValueError("partition %d counts more than %d lost markers" % (k, EXTRA_MAX))
        self.settle()
        return kept
