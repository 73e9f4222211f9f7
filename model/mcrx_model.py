"""Bit-exact reference model of the MCRX data path, from branch-port frames to output-buffer words."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from coeffs import TAPS, coefficients

CARRIERS = 32
STREAMS = 64
LANES = 2
FRAMES_PER_PERIOD = 1152
OUTPUT_WORDS = 512

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

DMR_SYMBOL = {1: 3, 0: 1, 2: -1, 3: -3}
DIBIT = {3: 1, 1: 0, -1: 2, -3: 3}

ID = 0x00
CONTROL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
CARRIER_ENABLE = 0x05
CARRIER_DPMR = 0x06
BURST_OFFSET = 0x07
SYNC_THRESHOLD = 0x08
LOOP_GAIN = 0x09
PATTERN_CONTROL = 0x0A
PATTERN_LOW = 0x0B
PATTERN_HIGH = 0x0C
MBIST_CONTROL = 0x13
MBIST_RESULT = 0x14
FILTER_BUSY_MAX = 0x15
LANE_BUSY_LAST = 0x16

DMR_PATTERNS = (0x755FD7DF75F7, 0xDFF57D75DF5D, 0x7F7D5DD57DFD, 0xD5D7F77FD757)

RESET_VALUES = {
    ID: 0x4D435258,
    CONTROL: 0,
    IRQ_STATUS: 0,
    IRQ_ENABLE: 0,
    CARRIER_ENABLE: 0xFFFFFFFF,
    CARRIER_DPMR: 0,
    BURST_OFFSET: 6,
    SYNC_THRESHOLD: 0x0640044C,
    LOOP_GAIN: 0x65,
    PATTERN_CONTROL: 0x1111,
    MBIST_CONTROL: 0,
    MBIST_RESULT: 0,
    FILTER_BUSY_MAX: 0,
    LANE_BUSY_LAST: 0,
}
for _index, _pattern in enumerate(DMR_PATTERNS):
    RESET_VALUES[PATTERN_LOW + 2 * _index] = _pattern & 0xFFFFFFFF
    RESET_VALUES[PATTERN_HIGH + 2 * _index] = _pattern >> 32

WRITE_MASKS = {
    IRQ_ENABLE: 0x7,
    CARRIER_ENABLE: 0xFFFFFFFF,
    CARRIER_DPMR: 0xFFFFFFFF,
    SYNC_THRESHOLD: 0x1FFF1FFF,
    LOOP_GAIN: 0xFF,
    PATTERN_CONTROL: 0x7777,
}
for _index in range(4):
    WRITE_MASKS[PATTERN_LOW + 2 * _index] = 0xFFFFFFFF
    WRITE_MASKS[PATTERN_HIGH + 2 * _index] = 0xFFFF

# registers whose value the hardware changes on its own timing
TIMING_DEPENDENT = (STATUS, FILTER_BUSY_MAX, LANE_BUSY_LAST)
BUSY_COUNTERS = (FILTER_BUSY_MAX, LANE_BUSY_LAST)


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic(i_samples, q_samples):
    """Vectoring CORDIC on arrays of 16-bit I and Q; returns phase z and 8-bit magnitude."""
    i_samples = np.asarray(i_samples, dtype=np.int64)
    q_samples = np.asarray(q_samples, dtype=np.int64)
    negative = i_samples < 0
    x = np.where(negative, -i_samples, i_samples)
    y = np.where(negative, -q_samples, q_samples)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for step, angle in enumerate(ATAN):
        x_shift = x >> step
        y_shift = y >> step
        up = y >= 0
        x, y = np.where(up, x + y_shift, x - y_shift), np.where(up, y - x_shift, y + x_shift)
        z = np.where(up, z + angle, z - angle)
    return z & 0xFFFF, np.minimum(255, x >> 8)


def pattern_symbols(pattern):
    return [DMR_SYMBOL[(pattern >> (46 - 2 * index)) & 3] for index in range(24)]


def unpack_symbols(words, count):
    """Dibits and qualities of one burst from output words 1 to 14."""
    symbols = []
    qualities = []
    for index in range(count):
        nibble = (words[1 + index // 8] >> (28 - 4 * (index % 8))) & 0xF
        symbols.append(DMR_SYMBOL[nibble >> 2])
        qualities.append(nibble & 3)
    return symbols, qualities


class RegisterFile:

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict(RESET_VALUES)
        self.parity_load = False
        self.counters_known = {FILTER_BUSY_MAX: True, LANE_BUSY_LAST: True}

    def frames_processed(self):
        for address in BUSY_COUNTERS:
            self.counters_known[address] = False

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.values[CONTROL] = data & 0x5
            if data & 0x2:
                self.parity_load = True
        elif address == IRQ_STATUS:
            self.values[IRQ_STATUS] &= ~data & 0x7
        elif address == BURST_OFFSET:
            self.values[BURST_OFFSET] = max(1, min(11, data & 0xF))
        elif address == FILTER_BUSY_MAX:
            self.values[FILTER_BUSY_MAX] = 0
            self.counters_known[FILTER_BUSY_MAX] = True
        elif address in WRITE_MASKS:
            self.values[address] = data & WRITE_MASKS[address]

    def read(self, address):
        if address in BUSY_COUNTERS and self.counters_known[address]:
            return 0
        if address in TIMING_DEPENDENT:
            raise ValueError(f"register 0x{address:02X} depends on timing")
        if address == CONTROL:
            return self.values[CONTROL] | (0x2 if self.parity_load else 0)
        if address == MBIST_CONTROL:
            return 0
        return self.values.get(address, 0)

    def __getitem__(self, address):
        return self.values[address]

    def enabled(self, carrier):
        return (self.values[CARRIER_ENABLE] >> carrier) & 1 == 1

    def dpmr(self, carrier):
        return (self.values[CARRIER_DPMR] >> carrier) & 1 == 1

    def pattern(self, index):
        return self.values[PATTERN_LOW + 2 * index] | (self.values[PATTERN_HIGH + 2 * index] << 32)

    def pattern_flags(self, index):
        flags = self.values[PATTERN_CONTROL] >> (4 * index)
        return flags & 1 == 1, (flags >> 1) & 1 == 1, (flags >> 2) & 1 == 1

    def sync_thresholds(self):
        """Least V for a candidate: (24-symbol patterns, 12-symbol patterns)."""
        value = self.values[SYNC_THRESHOLD]
        return value & 0x1FFF, (value >> 16) & 0x1FFF


class LoopEntry:

    def __init__(self):
        self.valid = False
        self.dc = 0
        self.level = 0
        self.weight = 0
        self.count = 0


class Model:
    """The chip's data path seen through its frames, strobes, register writes and resets."""

    def __init__(self):
        self.registers = RegisterFile()
        self.coefficients = {
            False: np.array(coefficients("dmr"), dtype=np.int64),
            True: np.array(coefficients("dpmr"), dtype=np.int64),
        }
        self.warnings = []
        self.commits = []
        self.chip_reset()

    # resets

    def chip_reset(self):
        self.registers.reset()
        self.datapath_reset()

    def datapath_reset(self):
        self.parity = 0
        self.bank = 0
        self.previous_z = np.zeros(STREAMS, dtype=np.int64)
        self.history = np.zeros((STREAMS, TAPS - 1), dtype=np.int64)
        self.expired = np.zeros(STREAMS, dtype=np.int64)
        self.power = np.zeros(STREAMS, dtype=np.int64)
        self.corr = np.zeros((STREAMS, 8, 24), dtype=np.int64)
        self.energy = np.zeros((STREAMS, 8), dtype=np.int64)
        self.best_phase = [0] * CARRIERS
        self.candidate = [None] * CARRIERS
        self.dmr_offset = [[0, 0] for _ in range(CARRIERS)]
        self.dmr_count = [[7, 7] for _ in range(CARRIERS)]
        self.dpmr_phase = [0] * CARRIERS
        self.dpmr_count = [15] * CARRIERS
        self.slot = np.zeros((STREAMS, 112), dtype=np.int64)
        self.records = [[0, 0] for _ in range(STREAMS)]
        self.loop = [[LoopEntry() for _ in range(2)] for _ in range(CARRIERS)]
        self.frame_in_period = 0
        self.period = 0
        self._start_period()

    def _start_period(self):
        self.committed = [False] * CARRIERS
        self.compacted = [False] * CARRIERS
        self._update_idle()

    def _update_idle(self):
        self.idle = []
        for carrier in range(CARRIERS):
            if self.registers.dpmr(carrier):
                self.idle.append(self.dpmr_count[carrier] >= 11)
            else:
                self.idle.append(self.dmr_count[carrier][self.parity] >= 5)

    def warn(self, text):
        self.warnings.append(f"period {self.period} frame {self.frame_in_period}: {text}")

    # register access

    def write(self, address, data):
        entering = address == CONTROL and data & 1 and not self.registers.values[CONTROL] & 1
        self.registers.write(address, data)
        if entering:
            self.datapath_reset()
        if address == CARRIER_DPMR:
            self._update_idle()
        if address == MBIST_CONTROL and data & 1:
            self.mbist_request()

    def mbist_request(self):
        """A run is accepted and passes while SOFT_RESET is 1, and is refused otherwise."""
        values = self.registers.values
        if values[CONTROL] & 1:
            values[MBIST_RESULT] = 0x6000
            values[IRQ_STATUS] |= 0x4
        else:
            values[MBIST_RESULT] |= 0x8000

    def read(self, address):
        return self.registers.read(address)

    # frames

    def run_frames(self, frames):
        """Process frames given as 32-bit words, one row of 64 per frame (branch A carriers, then branch B)."""
        frames = np.asarray(frames, dtype=np.int64).reshape(-1, STREAMS)
        if len(frames) == 0 or self.registers.values[CONTROL] & 1:
            return
        count = len(frames)

        # demultiplexer order: stream {carrier, branch}
        words = np.empty((count, STREAMS), dtype=np.int64)
        words[:, 0::2] = frames[:, :CARRIERS]
        words[:, 1::2] = frames[:, CARRIERS:]
        i_samples = ((words >> 16) & 0xFFFF).astype(np.int64)
        q_samples = (words & 0xFFFF).astype(np.int64)
        i_samples = np.where(i_samples >= 32768, i_samples - 65536, i_samples)
        q_samples = np.where(q_samples >= 32768, q_samples - 65536, q_samples)

        # discriminator
        z, magnitude = cordic(i_samples, q_samples)
        previous = np.vstack([self.previous_z[None, :], z[:-1]])
        frequency = ((z - previous + 32768) & 0xFFFF) - 32768
        self.previous_z = z[-1].copy()

        # symbol filter, both coefficient sets
        samples = np.concatenate([self.history.T, frequency], axis=0)
        windows = np.lib.stride_tricks.sliding_window_view(samples, TAPS, axis=0)
        outputs = {}
        for dpmr, taps in self.coefficients.items():
            total = windows @ taps[::-1]
            outputs[dpmr] = np.clip(total >> 15, -32767, 32767)
        self.history = samples[-(TAPS - 1):].T.copy()
        self.expired = samples[-TAPS].copy()

        soft8 = {key: np.clip(value >> 5, -127, 127) for key, value in outputs.items()}
        soft5 = {key: np.clip(value >> 8, -15, 15) for key, value in outputs.items()}

        enabled = [c for c in range(CARRIERS) if self.registers.enabled(c)]
        dpmr_mode = np.array([self.registers.dpmr(c) for c in range(CARRIERS)])
        stream_dpmr = np.repeat(dpmr_mode, 2)
        enabled_streams = np.zeros(STREAMS, dtype=bool)
        for carrier in enabled:
            enabled_streams[2 * carrier:2 * carrier + 2] = True

        soft8_stream = np.where(stream_dpmr[None, :], soft8[True], soft8[False])
        soft5_stream = np.where(stream_dpmr[None, :], soft5[True], soft5[False])
        power_square = magnitude * magnitude

        matrix, used, twelve = self._pattern_tables(dpmr_mode)
        thresholds = self.registers.sync_thresholds()
        offset = self.registers[BURST_OFFSET]
        self.registers.frames_processed()

        dmr_streams = enabled_streams & ~stream_dpmr
        dpmr_streams = enabled_streams & stream_dpmr

        for row in range(count):
            t = self.frame_in_period

            # branch power
            acc = self.power
            self.power = np.where(enabled_streams, acc - (acc >> 7) + power_square[row], acc)

            # correlator histories and eye energy
            phase_dmr = t % 8
            phase_dpmr = (t >> 1) % 8
            use = dmr_streams.copy()
            if t % 2 == 0:
                use |= dpmr_streams
            phases = np.where(stream_dpmr, phase_dpmr, phase_dmr)
            correlation = None
            if use.any():
                index = np.nonzero(use)[0]
                stream_phase = phases[index]
                values = soft5_stream[row, index]
                history = self.corr[index, stream_phase]
                history = np.concatenate([history[:, 1:], values[:, None]], axis=1)
                self.corr[index, stream_phase] = history
                energy = self.energy[index, stream_phase]
                self.energy[index, stream_phase] = np.minimum(255, energy - (energy >> 4) + np.abs(values))
                correlation = np.zeros((STREAMS, 4), dtype=np.int64)
                correlation[index] = history @ matrix

            # both branches of a frame are written with the timing in force at its start, and a commit
            # or a phase renewal after branch B takes effect from the next frame
            for carrier in enabled:
                stream_a = 2 * carrier
                if dpmr_mode[carrier]:
                    self._write_dpmr(carrier, t, soft8_stream[row, stream_a], soft8_stream[row, stream_a + 1])
                else:
                    self._write_dmr(carrier, t, offset, soft8_stream[row, stream_a], soft8_stream[row, stream_a + 1])
                if not use[stream_a]:
                    continue
                self._sync(carrier, t, correlation, used, twelve, thresholds, offset)
                if dpmr_mode[carrier] and phase_dpmr == 7:
                    total = self.energy[stream_a] + self.energy[stream_a + 1]
                    self.best_phase[carrier] = int(np.argmax(total))
                    if self.idle[carrier] and not self.committed[carrier]:
                        self.dpmr_phase[carrier] = 2 * self.best_phase[carrier]

            self.frame_in_period += 1

    def run_cut_frame(self, words, carriers):
        """One frame of which only the given carriers got their samples.

        Every lane counts the frame. The other carriers are not processed for it, and each of their filter
        histories keeps the sample of 64 frames before in the frame's place."""
        if self.registers.values[CONTROL] & 1:
            return
        cut = [stream for carrier in range(CARRIERS) if carrier not in carriers
               for stream in (2 * carrier, 2 * carrier + 1)]
        previous_z = self.previous_z[cut].copy()
        history = self.history[cut].copy()
        expired = self.expired[cut].copy()
        values = self.registers.values
        enable = values[CARRIER_ENABLE]
        values[CARRIER_ENABLE] = enable & sum(1 << carrier for carrier in carriers)
        try:
            self.run_frames(np.asarray(words, dtype=np.int64).reshape(1, STREAMS))
        finally:
            values[CARRIER_ENABLE] = enable
        self.previous_z[cut] = previous_z
        self.history[cut] = np.concatenate([history[:, 1:], expired[:, None]], axis=1)
        self.expired[cut] = history[:, 0]

    def _pattern_tables(self, dpmr_mode):
        matrix = np.zeros((24, 4), dtype=np.int64)
        used = np.zeros((CARRIERS, 4), dtype=bool)
        twelve = [False] * 4
        for index in range(4):
            enable, short, dpmr = self.registers.pattern_flags(index)
            symbols = pattern_symbols(self.registers.pattern(index))
            if short:
                symbols = [0] * 12 + symbols[12:]
            matrix[:, index] = symbols
            twelve[index] = short
            if enable:
                used[:, index] = dpmr_mode == dpmr
        return matrix, used, twelve

    def _sync(self, carrier, t, correlation, used, twelve, thresholds, offset):
        stream_a = 2 * carrier
        best = None
        for index in range(4):
            if not used[carrier, index]:
                continue
            total = int(correlation[stream_a, index] + correlation[stream_a + 1, index])
            if twelve[index]:
                total *= 2
            if best is None or total > best[0]:
                best = (total, index)
        candidate = self.candidate[carrier]
        threshold = thresholds[1] if best is not None and twelve[best[1]] else thresholds[0]
        if best is not None and best[0] >= threshold and (candidate is None or best[0] > candidate["value"]):
            value, index = best
            self.candidate[carrier] = {
                "value": value,
                "pattern": index,
                "frame": t,
                "period": self.period,
                "corr": (int(correlation[stream_a, index]), int(correlation[stream_a + 1, index])),
                "power": (int(self.power[stream_a] >> 8), int(self.power[stream_a + 1] >> 8)),
                "uses": 0,
            }
            return
        if candidate is None:
            return
        candidate["uses"] += 1
        if candidate["uses"] == 4:
            self.candidate[carrier] = None
            self._commit(carrier, candidate, offset)

    def _commit(self, carrier, candidate, offset):
        stream_a = 2 * carrier
        frame = candidate["frame"]
        dpmr = self.registers.dpmr(carrier)
        if dpmr:
            phase = frame % 16
            position = max(0, min(71, frame >> 4))
            word = 1 if self.bank == 0 else 0
        else:
            phase = frame - 8 * (offset + 77)
            if phase < -32 or phase > 31:
                self.commits.append((self.period, carrier, frame, None))
                return
            position = phase & 0x7F
            word = 1
        if candidate["period"] != self.period:
            self.warn(f"carrier {carrier}: commit of a candidate from the previous period")
        self.commits.append((self.period, carrier, frame, phase))
        for branch in range(2):
            self.records[stream_a + branch][word] = (
                1
                | (candidate["pattern"] << 1)
                | (position << 3)
                | ((candidate["corr"][branch] & 0xFFF) << 10)
                | ((candidate["power"][branch] & 0xFFFF) << 22))
        if dpmr:
            self.dpmr_phase[carrier] = phase
            self.committed[carrier] = True
            return
        self.dmr_offset[carrier][self.parity] = phase
        if self.idle[carrier]:
            if self.compacted[carrier]:
                self.warn(f"carrier {carrier}: second commit in an idle period, first half already compacted")
            else:
                self._compact(carrier, phase)
        self.committed[carrier] = True

    def _compact(self, carrier, phase):
        self.compacted[carrier] = True

        # the held phase nearest d (the later on a tie), and the symbol shift that d carries
        even = phase + (phase & 1)
        step = (even + 4) // 8
        choice = even - 8 * step
        byte_offset, shift = {-4: (0, 0), -2: (0, 4), 0: (1, 0), 2: (1, 4)}[choice]
        for stream in (2 * carrier, 2 * carrier + 1):
            held = self.slot[stream].copy()
            row = self.slot[stream]
            for k in range(54):
                index = k + step
                nibble = (int(held[2 * index + byte_offset]) >> shift) & 0xF if 0 <= index <= 53 else 0
                row[k] = (nibble << 4) & 0xFF

    def _write_dmr(self, carrier, t, offset, soft_a, soft_b):
        if t > FRAMES_PER_PERIOD - 1:
            return
        stream_a = 2 * carrier
        parity = self.parity
        if self.idle[carrier]:
            for phase, byte_offset, shift in ((-4, 0, 0), (-2, 0, 4), (0, 1, 0), (2, 1, 4)):
                rest = t - phase - 8 * offset
                if rest < 0 or rest % 8:
                    continue
                k = rest // 8
                if k > 53:
                    continue
                for stream, soft in ((stream_a, soft_a), (stream_a + 1, soft_b)):
                    byte = int(self.slot[stream, 2 * k + byte_offset])
                    byte &= ~(0xF << shift) & 0xFF
                    byte |= ((int(soft) >> 4) & 0xF) << shift
                    self.slot[stream, 2 * k + byte_offset] = byte
        if self.idle[carrier] and not self.committed[carrier]:
            return
        rest = t - self.dmr_offset[carrier][parity] - 8 * offset
        if rest < 0 or rest % 8:
            return
        k = rest // 8
        if k <= 53 and not self.idle[carrier]:
            position = k
        elif 78 <= k <= 131:
            position = k - 24
        else:
            return
        self.slot[stream_a, position] = int(soft_a) & 0xFF
        self.slot[stream_a + 1, position] = int(soft_b) & 0xFF

    def _write_dpmr(self, carrier, t, soft_a, soft_b):
        if t > FRAMES_PER_PERIOD - 1:
            return
        rest = t - self.dpmr_phase[carrier]
        if rest < 0 or rest % 16:
            return
        symbol = rest // 16
        if symbol > 71:
            return
        position = symbol
        if symbol == 0 and self.bank == 1:
            position = 72
        stream_a = 2 * carrier
        self.slot[stream_a, position] = int(soft_a) & 0xFF
        self.slot[stream_a + 1, position] = int(soft_b) & 0xFF

    # slot boundary

    def boundary(self):
        """A slot boundary: run the decision pass over the period that ended and start the next one."""
        words = self._decision_pass()
        parity = self.parity
        for carrier in range(CARRIERS):
            if not self.registers.enabled(carrier):
                continue
            if self.candidate[carrier] is not None and self.registers.dpmr(carrier):
                self.warn(f"carrier {carrier}: dPMR sync candidate pending at the slot boundary")
            if self.registers.dpmr(carrier):
                count = self.dpmr_count[carrier]
                self.dpmr_count[carrier] = 0 if self.committed[carrier] else min(15, count + 1)
            else:
                count = self.dmr_count[carrier][parity]
                self.dmr_count[carrier][parity] = 0 if self.committed[carrier] else min(7, count + 1)
        control = self.registers.values[CONTROL]
        if self.registers.parity_load:
            self.parity = (control >> 2) & 1
            self.registers.parity_load = False
        else:
            self.parity ^= 1
        self.bank ^= 1
        self.registers.values[IRQ_STATUS] |= 0x1
        self.frame_in_period = 0
        self.period += 1
        self._start_period()
        return words

    def _decision_pass(self):
        registers = self.registers
        gain = registers[LOOP_GAIN]
        shift_dc = gain & 0xF
        shift_level = (gain >> 4) & 0xF
        parity = self.parity
        words = []
        for carrier in range(CARRIERS):
            if not registers.enabled(carrier):
                words += [carrier << 20] + [0] * 15
                continue
            dpmr = registers.dpmr(carrier)
            stream_a = 2 * carrier
            word = 1 if (not dpmr or self.bank == 0) else 0
            record_a = self.records[stream_a][word]
            record_b = self.records[stream_a + 1][word]
            self.records[stream_a][word] = 0
            self.records[stream_a + 1][word] = 0
            entry = self.loop[carrier][0 if dpmr else parity]
            maximum = 15 if dpmr else 7
            limit = 10 if dpmr else 4
            if entry.valid:
                dc, level, weight, count = entry.dc, entry.level, entry.weight, entry.count
            else:
                dc, level, weight, count = 0, 0, 0, maximum
            found = bool(record_a & 1) and bool(record_b & 1)
            pattern = 0
            if found:
                pattern = (record_a >> 1) & 3
                power_a = (record_a >> 22) & 0xFFFF
                power_b = (record_b >> 22) & 0xFFFF
                corr_a = signed(record_a >> 10, 12)
                corr_b = signed(record_b >> 10, 12)
                weight = 128 if power_a + power_b == 0 else (256 * power_a) // (power_a + power_b)
                shift = 2 if registers.pattern_flags(pattern)[1] else 3
                level_a = max(0, (corr_a * 57) >> shift)
                level_b = max(0, (corr_b * 57) >> shift)
                level = (weight * level_a + (256 - weight) * level_b) >> 8
                decide = True
                count = 0
            elif entry.valid and count <= limit:
                decide = True
                count = min(maximum, count + 1)
            else:
                decide = False
                count = min(maximum, count + 1)

            header = (int(decide) << 31) | (int(found) << 30) | (pattern << 28) | (int(dpmr) << 27)
            header |= (parity << 26) | (1 << 25) | (carrier << 20)
            if not decide:
                if entry.valid:
                    entry.count = count
                words += [header | (weight << 4)] + [0] * 15
                continue

            length = 72 if dpmr else 108
            positions = list(range(length))
            if dpmr and self.bank == 1:
                positions[0] = 72
            symbol_words = [0] * 14
            for index, position in enumerate(positions):
                a = signed(int(self.slot[stream_a, position]), 8)
                b = signed(int(self.slot[stream_a + 1, position]), 8)
                z = (weight * a + (256 - weight) * b) >> 8
                u = (z << 6) - dc
                threshold = (level >> 1) + (level >> 3) + (level >> 5) + (level >> 7)
                inner = threshold >> 1
                if u >= threshold:
                    symbol, ideal = 3, level
                elif u >= 0:
                    symbol, ideal = 1, inner
                elif u >= -threshold:
                    symbol, ideal = -1, -inner
                else:
                    symbol, ideal = -3, -level
                error = u - ideal
                dc = max(-32768, min(32767, dc + (error >> shift_dc)))
                if symbol == 3:
                    level = max(0, min(65535, level + (error >> shift_level)))
                elif symbol == -3:
                    level = max(0, min(65535, level - (error >> shift_level)))
                quality = min(3, abs(error) >> 9)
                nibble = (DIBIT[symbol] << 2) | quality
                symbol_words[index // 8] |= nibble << (28 - 4 * (index % 8))
            if abs(dc) >= 32767:
                self.warn(f"carrier {carrier}: dc reached its limit")
            entry.valid = True
            entry.dc, entry.level, entry.weight, entry.count = dc, level, weight, count
            words += [header | (length << 13) | (weight << 4)] + symbol_words + [((dc & 0xFFFF) << 16) | level]
        return words


def decode_pass(words):
    """Per carrier: (header fields, symbols, qualities) from one pass's 512 words."""
    bursts = []
    for carrier in range(CARRIERS):
        block = words[16 * carrier:16 * carrier + 16]
        header = block[0]
        fields = {
            "valid": header >> 31 & 1,
            "found": header >> 30 & 1,
            "pattern": header >> 28 & 3,
            "dpmr": header >> 27 & 1,
            "parity": header >> 26 & 1,
            "enabled": header >> 25 & 1,
            "carrier": header >> 20 & 31,
            "count": header >> 13 & 0x7F,
            "weight": header >> 4 & 0x1FF,
            "dc": signed(block[15] >> 16, 16),
            "level": block[15] & 0xFFFF,
        }
        symbols, qualities = unpack_symbols(block, fields["count"])
        bursts.append((fields, symbols, qualities))
    return bursts
