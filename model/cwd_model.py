"""Bit-exact model of cwd_partition and cwd_top, frame by frame.

Cycle timing is left to the testbenches, which take the fixed latencies
from the specification.
"""

import numpy as np

import gen_tables

TAPS = 8
LANES = 8
CHANNELS = 16
FRAME_CYCLES = 16
RING_WORDS = 64
ZERO_FRAMES = 512
CIC_DECIMATION = 128
FIR_DECIMATION = 4
FRAMES_PER_OUTPUT = CIC_DECIMATION * FIR_DECIMATION
MACROS_PER_PARTITION = 5

# top registers
CTRL = 0x00
NCO_INC = 0x01
WALL_A1 = 0x02
WALL_A2 = 0x03
STATUS = 0x04
LOADED = 0x05
LOST = 0x06
REFUSED = 0x07
FAIL_LO = 0x08
FAIL_HI = 0x09
REVISION = 0x0A  # since release 1.4
CTRL_RESET = 0x800
REVISION_VALUE = 2 << 8 | 5  # release 2.5

# status bits
ACTIVE = 0
FRAME_ERROR = 1
START_REFUSED = 2
PACKET_CUT = 3
BAD_OPCODE = 4
BIST_ACCESS = 5
OUT_CLIP = 6  # release 1.1
BIST_DONE = 8
BIST_PASS = 9
STICKY_MASK = 0x7E

# packet opcodes
NOP = 0
WRITE_COEF = 1
READ_PART = 2
WRITE_REG = 3
READ_REG = 4
COMMIT = 5
CLEAR = 6

# partition header opcodes
PART_NONE = 0
PART_WRITE = 1
PART_READ = 2
PART_CLEAR = 3

# reply kinds in dop_q[23:20]
KIND_PART = 1
KIND_REG = 2
KIND_STATUS = 15


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


SINE = [gen_tables.sin_cos(i)[0] for i in range(gen_tables.TABLE_SIZE)]
FIR = gen_tables.fir_taps()


def sin_cos(index):
    return SINE[index % 1024], SINE[(index + 256) % 1024]


# stimulus shared with the testbenches

def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def tone_table(amplitude=4000):
    return [gen_tables.round_half_away(amplitude * np.sin(2 * np.pi * k / 1024)) for k in range(1024)]


class Stimulus:
    """Samples of one acquisition as the benches drive them.

    Cycle t = 16 j + c of the acquisition carries frame j of channel c. The
    noise generator steps once in every cycle, lost or not, and lane n takes
    nibble n of its state as noise from -8 to 7.
    """

    def __init__(self, frames, step=0, spread=0, gain=0, seed=1, fixed=None, drops=()):
        self.frames = frames
        self.step = step
        self.spread = spread
        self.gain = gain
        self.seed = seed
        self.fixed = fixed
        self.drops = list(drops)

    def lost(self):
        mask = np.zeros((self.frames, CHANNELS), dtype=bool)
        flat = mask.reshape(-1)
        for start, length in self.drops:
            flat[start:start + length] = True
        return mask

    def samples(self, tone):
        """Array [frame][lane][channel] of the samples as sent, lost ones zero."""
        cycles = self.frames * CHANNELS
        data = np.zeros((self.frames, LANES, CHANNELS), dtype=np.int64)
        if self.fixed is not None:
            data[:, :, :] = signed(self.fixed, 14)
        else:
            states = np.zeros(cycles, dtype=np.int64)
            state = self.seed
            for t in range(cycles):
                state = xorshift(state)
                states[t] = state
            noise = ((states[:, None] >> (4 * np.arange(LANES))[None, :]) & 15) - 8
            tone = np.array(tone, dtype=np.int64)
            frame = np.arange(self.frames)[:, None, None]
            lane = np.arange(LANES)[None, :, None]
            chan = np.arange(CHANNELS)[None, None, :]
            phase = (frame * self.step + (16 * lane + chan) * self.spread) & 1023
            data = (tone[phase] * self.gain) >> 4
            data = data + noise.reshape(self.frames, CHANNELS, LANES).transpose(0, 2, 1)
        lost = self.lost()
        data[np.broadcast_to(lost[:, None, :], data.shape)] = 0
        assert data.min() >= -8192 and data.max() <= 8191
        return data


# partition

class Word:
    def __init__(self, taps, delay):
        self.taps = [t & 0x3FFF for t in taps]
        self.delay = delay & 0x1FF

    def field(self, index):
        if index < 8:
            return self.taps[index]
        if index == 8:
            return self.delay
        return 0

    def bits(self):
        value = self.delay << 112
        for k, tap in enumerate(self.taps):
            value |= tap << (14 * k)
        return value


def delay_legal(delay):
    return 8 <= delay <= 504


def window_indices(frames, delay):
    """Sample index of win_k for frames 512 and up, as the ring of 64 words holds it.

    For a legal delay this is n - d - k. Outside the legal range it is what the
    ring holds at the time of the read, which the specification leaves open.
    """
    n = np.arange(frames, dtype=np.int64)
    q = (n - delay - 7) % 512
    first = q >> 3
    offset = q & 7
    latest = (n - 7) // 8
    index = np.zeros((frames, 8), dtype=np.int64)
    for t in range(8):
        position = offset + t
        word = (first + (position >> 3)) % RING_WORDS
        held = latest - ((latest - word) % RING_WORDS)
        index[:, 7 - t] = 8 * held + (position & 7)
    index[:ZERO_FRAMES] = -1
    if delay_legal(delay):
        expect = n[:, None] - delay - np.arange(8)[None, :]
        assert (index[ZERO_FRAMES:] == expect[ZERO_FRAMES:]).all()
    return index


class Partition:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.words = {}
        self.missing = False
        self.delay_range = False

    def reset(self):
        self.missing = False
        self.delay_range = False

    def write(self, beam, chan, taps, delay):
        self.words[(beam, chan)] = Word(taps, delay)
        if not delay_legal(delay & 0x1FF):
            self.delay_range = True

    def status(self):
        return int(self.missing) | int(self.delay_range) << 1

    def read(self, beam, chan, field):
        if field == 9:
            return self.status()
        word = self.words.get((beam, chan))
        if word is None or field > 9:
            return 0
        return word.field(field)

    def clear(self):
        self.missing = False
        self.delay_range = False

    def channel_results(self, beam, samples):
        """y_c[n] for samples [frame][channel] of one acquisition."""
        frames = samples.shape[0]
        results = np.zeros((frames, CHANNELS), dtype=np.int64)
        for chan in range(CHANNELS):
            word = self.words[(beam, chan)]
            index = window_indices(frames, word.delay)
            taps = np.array([signed(t, 14) for t in word.taps[:self.taps]], dtype=np.int64)
            live = index[:, 0] >= 0
            window = np.zeros((frames, 8), dtype=np.int64)
            window[live] = samples[:, chan][index[live]]
            total = window[:, :self.taps] @ taps
            results[:, chan] = sat_array((total + 32) >> 6, 24)
        return results

    def acquire(self, beam, samples, lost):
        """Partial sums of every frame; samples [frame][channel], lost [frame][channel]."""
        if lost.any():
            self.missing = True
        return self.channel_results(beam, samples).sum(axis=1)


# back end

class BackEnd:
    def __init__(self, inc, a1, a2, out_shift):
        self.inc = inc & 0xFFFFFFFF
        self.a1 = signed(a1, 16)
        self.a2 = signed(a2, 16)
        self.out_shift = out_shift
        self.frame = 0
        self.integrators = [[0] * 4 for _ in range(2)]
        self.combs = [[0] * 4 for _ in range(2)]
        self.cic = []
        self.fir = []
        self.wall = [[0, 0], [0, 0]]
        self.fir_previous = [[0, 0], [0, 0]]
        self.outputs = []
        self.clips = []
        self.sums = []

    def mix(self, beam_sum):
        phase = (self.frame * self.inc) & 0xFFFFFFFF
        sine, cosine = sin_cos(phase >> 22)
        i = (beam_sum * cosine + (1 << 14)) >> 15
        q = (-(beam_sum * sine) + (1 << 14)) >> 15
        return i, q

    def cic_step(self, rail, value):
        mask = (1 << 60) - 1
        state = self.integrators[rail]
        state[0] = (state[0] + value) & mask
        for k in range(1, 4):
            state[k] = (state[k] + state[k - 1]) & mask
        if self.frame % CIC_DECIMATION != CIC_DECIMATION - 1:
            return None
        value = state[3]
        comb = self.combs[rail]
        for k in range(4):
            value, comb[k] = (value - comb[k]) & mask, value
        return signed(((value + (1 << 27)) & mask) >> 28, 32)

    def fir_sum(self, rail):
        history = [x[rail] for x in self.cic]
        m = len(history) // FIR_DECIMATION - 1
        total = 0
        for k, tap in enumerate(FIR):
            j = 4 * m + 3 - k
            if j >= 0:
                total += tap * history[j]
        return total

    def fir_output(self, rail):
        return sat((self.fir_sum(rail) + (1 << 16)) >> 17, 32)

    def feedback_sum(self, rail):
        w1, w2 = self.wall[rail]
        return self.a1 * w1 + self.a2 * w2

    def wall_output(self, rail, value):
        w1 = self.wall[rail][0]
        f1, f2 = self.fir_previous[rail]
        feedback = (self.feedback_sum(rail) + (1 << 13)) >> 14
        w = sat(value - 2 * f1 + f2 + feedback, 40)
        self.wall[rail] = [w, w1]
        self.fir_previous[rail] = [value, f1]
        return w

    def shifted(self, w):
        shift = self.out_shift
        rounding = (1 << (shift - 1)) if shift else 0
        return (w + rounding) >> shift

    def scale(self, w):
        return sat(self.shifted(w), 24)

    def clipped(self, w):
        return self.shifted(w) != self.scale(w)

    def take(self, beam_sum):
        mixed = self.mix(beam_sum)
        cic = [self.cic_step(rail, mixed[rail]) for rail in range(2)]
        self.frame += 1
        if cic[0] is None:
            return None
        self.cic.append(cic)
        if len(self.cic) % FIR_DECIMATION:
            return None
        out = []
        clips = []
        self.sums.append([(self.fir_sum(rail), self.feedback_sum(rail)) for rail in range(2)])
        for rail in range(2):
            f = self.fir_output(rail)
            w = self.wall_output(rail, f)
            out.append(self.scale(w))
            clips.append(self.clipped(w))
        self.outputs.append(tuple(out))
        self.clips.append(tuple(clips))
        return tuple(out)


# top

class Top:
    def __init__(self, taps=TAPS):
        self.partitions = [Partition(taps) for _ in range(LANES)]
        self.tone = tone_table()
        self.reset()

    def reset(self):
        self.registers = {CTRL: CTRL_RESET, NCO_INC: 0, WALL_A1: 0, WALL_A2: 0}
        self.status = 0
        self.loaded = 0
        self.lost = 0
        self.refused = 0
        self.fail_map = 0
        for part in self.partitions:
            part.reset()

    # registers

    def read_register(self, address):
        if address in self.registers:
            return self.registers[address]
        return {STATUS: self.status, LOADED: self.loaded, LOST: self.lost,
                REFUSED: self.refused, FAIL_LO: self.fail_map & 0xFFFFFF,
                FAIL_HI: self.fail_map >> 24,
                REVISION: REVISION_VALUE}.get(address, 0)

    def write_register(self, address, value):
        width = {CTRL: 0xFFF, NCO_INC: 0xFFFFFFFF, WALL_A1: 0xFFFF, WALL_A2: 0xFFFF}
        if address in width:
            self.registers[address] = value & width[address]

    def ctrl(self):
        value = self.registers[CTRL]
        return value & 15, (value >> 4) & 15, (value >> 8) & 15

    # packets

    def write_coef(self, beam, chan, lane_taps, lane_delays):
        """lane_taps[n][k] is tap k of partition n, lane_delays[n] its delay."""
        for n, part in enumerate(self.partitions):
            part.write(beam, chan, lane_taps[n], lane_delays[n])
        self.loaded &= ~(1 << beam)

    def commit(self, beam):
        self.loaded |= 1 << beam

    def clear(self):
        self.status &= ~STICKY_MASK
        self.lost = 0
        self.refused = 0
        for part in self.partitions:
            part.clear()

    def load_pattern(self, beam, pattern):
        for chan in range(CHANNELS):
            self.write_coef(beam, chan, [pattern.taps[n][chan] for n in range(LANES)],
                            [pattern.delays[n][chan] for n in range(LANES)])
        self.commit(beam)

    def bist(self, fail_map=0):
        self.loaded = 0
        self.fail_map = fail_map
        self.status |= 1 << BIST_DONE
        if fail_map:
            self.status &= ~(1 << BIST_PASS)
        else:
            self.status |= 1 << BIST_PASS

    # acquisitions

    def start(self):
        beam, _, _ = self.ctrl()
        if not self.loaded >> beam & 1:
            self.status |= 1 << START_REFUSED
            return False
        return True

    def beam_sums(self, beam, stimulus):
        samples = stimulus.samples(self.tone)
        lost = stimulus.lost()
        total = np.zeros(stimulus.frames, dtype=np.int64)
        for n, part in enumerate(self.partitions):
            total += part.acquire(beam, samples[:, n, :], lost)
        return total

    def acquire(self, stimulus):
        """Doppler outputs (m, I, Q) of one acquisition that are written into the buffer."""
        beam, out_shift, settle = self.ctrl()
        assert self.start()
        back = BackEnd(self.registers[NCO_INC], self.registers[WALL_A1], self.registers[WALL_A2], out_shift)
        for value in self.beam_sums(beam, stimulus):
            back.take(int(value))
        self.back = back
        # release 1.1: a delivered output that saturates sets STATUS.out_clip, also when the buffer then loses it
        if any(any(clips) for clips in back.clips[settle:]):
            self.status |= 1 << OUT_CLIP
        return [(m, i, q) for m, (i, q) in enumerate(back.outputs) if m >= settle]


class Pattern:
    """Coefficients of one beam set: taps[lane][chan][k] and delays[lane][chan]."""

    def __init__(self, taps, delays):
        self.taps = taps
        self.delays = delays

    def beats(self):
        """The 144 data beats of the 16 WRITE_COEF packets, 112 bits each."""
        beats = []
        for chan in range(CHANNELS):
            for k in range(9):
                value = 0
                for n in range(LANES):
                    lane = self.delays[n][chan] if k == 8 else self.taps[n][chan][k] & 0x3FFF
                    value |= lane << (14 * n)
                beats.append(value)
        return beats


# reply beats as {dop_i, dop_q}

def part_reply(part, beam, chan, field, value):
    q = KIND_PART << 20 | part << 17 | beam << 13 | chan << 9 | field << 5
    return value, q


def reg_reply(address, value):
    q = KIND_REG << 20 | address << 12 | (value >> 24 & 0xFF) << 4
    return value & 0xFFFFFF, q


def status_beat(lost, refused):
    return lost & 0xFFFF, KIND_STATUS << 20 | refused & 0xFFFF


def macro_name(index):
    part, macro = divmod(index, MACROS_PER_PARTITION)
    return f"u_part{part}/" + ("u_coef" if macro == 4 else f"u_dly{macro}")
