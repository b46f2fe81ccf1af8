# Narrows-AME reference model

import copy
from collections import Counter

MASK32 = 0xFFFFFFFF

COMMAND_VOICE = 0
COMMAND_DRAIN = 1
COMMAND_END = 2

IRQ_FRAME_DONE = 0x01
IRQ_OVERRUN = 0x02
IRQ_TAG_ERROR = 0x04
IRQ_STRAY_RESPONSE = 0x08
IRQ_COMMAND_ERROR = 0x10

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_IRQ_STATUS = 0x000C
REG_IRQ_ENABLE = 0x0010
REG_RAMP = 0x0014
REG_FRAME_COUNT = 0x0018
ID_VALUE = 0x414D4501

COMMAND_BASE = 0x1000
COEFF_BASE = 0x2000
CONTEXT_BASE = 0x4000

STATE_WORDS = range(10, 24)
PARAMETER_WORDS = range(0, 10)

SOURCE_NOISE = 0
SOURCE_CONSTANT = 1
SOURCE_SQUARE = 2
SOURCE_TONE = 3
SOURCE_RETURN = 4

# Saturation events seen by the model, by stage
saturations = Counter()


def sext(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def asr(value, shift):
    return value >> shift


def sat(value, bits, stage=None):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        if stage:
            saturations[stage] += 1
        return high
    if value < low:
        if stage:
            saturations[stage] += 1
        return low
    return value


def clamp(value, low, high, stage=None):
    if value > high or value < low:
        if stage:
            saturations[stage] += 1
    return min(max(value, low), high)


def context_address(voice, word):
    return CONTEXT_BASE + 128 * voice + 4 * word


def coeff_address(word):
    return COEFF_BASE + 4 * word


def command_address(entry):
    return COMMAND_BASE + 4 * entry


def command_word(kind, voice=0, count=1):
    return (kind << 30) | (((count - 1) & 0x3F) << 8) | (voice & 0x3F)


def pitch_step(step):
    return min(max(step, 1024), 16384)


def pair_range(position, step):
    """First pair (modulo 2^18) and pair count of one run of 128 samples."""
    index = (position >> 12) & 0x7FFFF
    fraction = position & 0xFFF
    consumed = (fraction + 128 * pitch_step(step)) >> 12
    first = (index + 1) >> 1
    last = ((index + consumed) & 0xFFFFF) >> 1
    return first & 0x3FFFF, last - first + 1, consumed


# Hub source samples
def source_hash(voice, index):
    x = (index * 0x9E3779B1 + voice * 0x85EBCA6B) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


class Hub:
    """Source samples and the return buffer, as the bench's hub model computes them."""

    def __init__(self):
        self.control = [0] * 64
        self.returns = [[0] * 128 for _ in range(16)]
        self.drains_in_frame = 0

    def sample(self, voice, index):
        control = self.control[voice]
        if self.drains_in_frame:
            mode = (control >> 20) & 0xF
        else:
            mode = (control >> 28) & 0xF
        shift = (control >> 24) & 0xF
        param = control & 0xFFFF
        noise = sext(source_hash(voice, index) >> 16, 16)
        if mode == SOURCE_NOISE:
            return noise >> shift
        if mode == SOURCE_CONSTANT:
            return sext(param, 16)
        if mode == SOURCE_SQUARE:
            if (index >> shift) & 1:
                return sext(param ^ 0xFFFF, 16)
            return sext(param, 16)
        if mode == SOURCE_TONE:
            phase = (index * param) & 0xFFFF
            triangle = phase ^ 0xFFFF if phase & 0x8000 else phase
            wave = (triangle << 1) - 32768
            return sext((wave >> shift) + (noise >> 12), 16)
        if mode == SOURCE_RETURN:
            return sext(self.returns[voice & 15][index & 127] >> 8, 16)
        return 0

    def pair(self, voice, pair):
        low = self.sample(voice, (2 * pair) & 0x7FFFF)
        high = self.sample(voice, (2 * pair + 1) & 0x7FFFF)
        return low, high

    def commit_drain(self, transfers):
        for t, data in enumerate(transfers):
            slot = t >> 2
            group = t & 3
            for i in range(4):
                self.returns[4 * group + i][slot] = (data >> (24 * i)) & 0xFFFFFF

    def reset(self):
        self.returns = [[0] * 128 for _ in range(16)]
        self.drains_in_frame = 0


# Signal chain of one run
class Voice:
    def __init__(self, words):
        self.gains = []
        for c in range(16):
            self.gains.append(sext(words[c >> 1] >> (16 * (c & 1)), 16))
        self.step = words[8] & 0xFFFF
        self.preset = (words[8] >> 16) & 0xF
        self.k = sext(words[9], 16)
        self.target = sext(words[9] >> 16, 16)
        self.index = (words[10] >> 12) & 0x7FFFF
        self.fraction = words[10] & 0xFFF
        self.history = []
        for w in range(11, 15):
            self.history.append(sext(words[w], 16))
            self.history.append(sext(words[w] >> 16, 16))
        self.gain = sext(words[15], 16)
        self.s1 = [sext(words[16 + 2 * b], 32) for b in range(3)]
        self.s2 = [sext(words[17 + 2 * b], 32) for b in range(3)]
        self.mean = words[22] & 0x7FFFFF
        self.low = sext(words[23], 24)

    def state_words(self):
        words = {}
        words[10] = (self.index << 12) | self.fraction
        for w in range(4):
            low = self.history[2 * w] & 0xFFFF
            high = self.history[2 * w + 1] & 0xFFFF
            words[11 + w] = low | (high << 16)
        words[15] = self.gain & 0xFFFF
        for b in range(3):
            words[16 + 2 * b] = self.s1[b] & MASK32
            words[17 + 2 * b] = self.s2[b] & MASK32
        words[22] = self.mean
        words[23] = self.low & 0xFFFFFF
        return words


def preset_halves(coeff, preset):
    halves = []
    for w in range(16):
        word = coeff[256 + 16 * preset + w]
        halves.append(sext(word, 16))
        halves.append(sext(word >> 16, 16))
    return halves


def biquad_step(x, coefficients, s1, s2):
    b0, b1, b2, a1, a2 = coefficients
    y = sat(asr(asr(b0 * x, 8) + s1, 6), 24, "y")
    s1_next = sat(asr(b1 * x, 8) + s2 - asr(a1 * y, 8), 32, "s1")
    s2_next = sat(asr(b2 * x, 8) - asr(a2 * y, 8), 32, "s2")
    return y, s1_next, s2_next


def compressor_step(e, mean, alpha, table):
    square = asr(e * asr(e, 8), 15)
    m = clamp(square, 0, (1 << 23) - 1, "m")
    mean = clamp(mean + asr(alpha * (m - mean), 15), 0, (1 << 23) - 1, "M")
    i = mean >> 19
    u = (mean >> 4) & 0x7FFF
    if i == 15:
        saturations["table_end"] += 1
    t_low = table[i]
    t_high = table[min(i + 1, 15)]
    g = t_low + asr((t_high - t_low) * u, 15)
    return sat(asr(e * g, 14), 24, "c"), mean


def lowpass_gain_step(c, low, k, gain, target, ramp):
    d = sat(c - low, 24, "D")
    low = sat(low + asr(k * d, 15), 24, "L")
    if gain < target:
        gain = min(gain + ramp, target)
    elif gain > target:
        gain = max(gain - ramp, target)
    return sat(asr(low * gain, 15), 24, "z"), low, gain


def resampler_output(history, phase, table_word, s):
    r = 0
    for k in range(8):
        word = table_word(4 * phase + (k >> 1), s)
        tap = sext(word >> (16 * (k & 1)), 16)
        r += tap * (history[k] * 256)
    return sat(asr(r, 15), 24, "x")


def run_chain(voice, halves, table_word, samples, ramp):
    """Process 128 output samples; table_word(word, sample) gives a resampler word."""
    step = pitch_step(voice.step)
    biquads = [halves[5 * b:5 * b + 5] for b in range(3)]
    alpha = halves[15]
    table = halves[16:32]
    outputs = []
    taken = 0
    for s in range(128):

        # resampler
        t = voice.fraction + step
        advance = t >> 12
        voice.fraction = t & 0xFFF
        voice.index = (voice.index + advance) & 0x7FFFF
        for _ in range(advance):
            voice.history = [samples[taken]] + voice.history[:7]
            taken += 1
        x = resampler_output(voice.history, voice.fraction >> 6, table_word, s)

        # equalizer
        for b in range(3):
            x, voice.s1[b], voice.s2[b] = biquad_step(x, biquads[b], voice.s1[b], voice.s2[b])

        # compressor, low-pass and ramped gain
        c, voice.mean = compressor_step(x, voice.mean, alpha, table)
        z, voice.low, voice.gain = lowpass_gain_step(c, voice.low, voice.k, voice.gain, voice.target, ramp)
        outputs.append(z)
    assert taken == len(samples)
    return outputs


class Engine:
    """Registers, memories and the frame walk, in walk order."""

    def __init__(self):
        self.hub = Hub()
        self.context = [[0] * 24 for _ in range(64)]
        self.coeff = [0] * 512
        self.commands = [0] * 256
        self.written = set()
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.ramp = 0x0020
        self.frame_count = 0
        self.banks = [[0] * 128 for _ in range(16)]
        self.clear = True
        self.hub.reset()

    # register and memory access
    def write(self, address, data):
        data &= MASK32
        if address >= COMMAND_BASE:
            self.written.add(address)
        if COMMAND_BASE <= address < COMMAND_BASE + 0x400:
            self.commands[(address - COMMAND_BASE) >> 2] = data
        elif COEFF_BASE <= address < COEFF_BASE + 0x800:
            self.coeff[(address - COEFF_BASE) >> 2] = data
        elif CONTEXT_BASE <= address < CONTEXT_BASE + 0x2000:
            voice = (address - CONTEXT_BASE) >> 7
            word = ((address - CONTEXT_BASE) >> 2) & 31
            assert word < 24
            self.context[voice][word] = data
        elif address == REG_CTRL:
            self.ctrl = data & 1
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data & 0x1F
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif address == REG_RAMP:
            self.ramp = data & 0xFFFF
        else:
            assert address in (REG_ID, REG_STATUS, REG_FRAME_COUNT)

    def read(self, address):
        if COMMAND_BASE <= address < COMMAND_BASE + 0x400:
            return self.commands[(address - COMMAND_BASE) >> 2]
        if COEFF_BASE <= address < COEFF_BASE + 0x800:
            return self.coeff[(address - COEFF_BASE) >> 2]
        if CONTEXT_BASE <= address < CONTEXT_BASE + 0x2000:
            voice = (address - CONTEXT_BASE) >> 7
            word = ((address - CONTEXT_BASE) >> 2) & 31
            return self.context[voice][word]
        return {REG_ID: ID_VALUE, REG_CTRL: self.ctrl, REG_STATUS: 2 if self.clear else 0,
                REG_IRQ_STATUS: self.irq_status, REG_IRQ_ENABLE: self.irq_enable,
                REG_RAMP: self.ramp, REG_FRAME_COUNT: self.frame_count}[address]

    # walk of one frame
    def walk(self):
        """Commands executed by the next frame: ('voice', v), ('drain',), ('end', error)."""
        steps = []
        for entry in range(256):
            word = self.commands[entry]
            kind = word >> 30
            if kind == COMMAND_VOICE:
                first = word & 0x3F
                count = ((word >> 8) & 0x3F) + 1
                steps.extend(("voice", (first + i) & 0x3F) for i in range(count))
            elif kind == COMMAND_DRAIN:
                steps.append(("drain",))
            else:
                steps.append(("end", kind == 3))
                return steps
        steps.append(("end", False))
        return steps

    def run_voice(self, voice_number, wrong_tags=(), table_switch=None):
        """One run: load, fetch, 128 samples, sends, store. Returns the fetch record."""
        words = self.context[voice_number]
        voice = Voice(words)
        halves = preset_halves(self.coeff, voice.preset)
        position = (voice.index << 12) | voice.fraction
        first, count, consumed = pair_range(position, voice.step)

        # fetch the pairs
        pairs = []
        for p in range(count):
            if p in wrong_tags:
                pairs.append((0, 0))
            else:
                pairs.append(self.hub.pair(voice_number, (first + p) & 0x3FFFF))
        base = (voice.index + 1) >> 1
        samples = []
        for m in range(voice.index + 1, voice.index + consumed + 1):
            samples.append(pairs[(m >> 1) - base][m & 1])

        # resampler table, with one word switched from sample k on
        coeff = self.coeff
        if table_switch is None:
            def table_word(word, s):
                return coeff[word]
        else:
            switch_word, switch_data, switch_sample = table_switch

            def table_word(word, s):
                if word == switch_word and s >= switch_sample:
                    return switch_data
                return coeff[word]

        outputs = run_chain(voice, halves, table_word, samples, self.ramp)

        # sends
        for c in range(16):
            gain = voice.gains[c]
            bank = self.banks[c]
            for s in range(128):
                a = asr(outputs[s] * gain, 15)
                if self.clear:
                    bank[s] = sat(a, 32, "bank")
                else:
                    bank[s] = sat(bank[s] + a, 32, "bank")
        self.clear = False

        # store
        for word, data in voice.state_words().items():
            words[word] = data
        return {"voice": voice_number, "first": first, "count": count, "outputs": outputs}

    def drain(self):
        transfers = []
        for t in range(512):
            slot = t >> 2
            group = t & 3
            data = 0
            for i in range(4):
                if self.clear:
                    value = 0
                else:
                    value = sat(self.banks[4 * group + i][slot], 24, "drain")
                data |= (value & 0xFFFFFF) << (24 * i)
            transfers.append(data)
        self.clear = True
        self.hub.commit_drain(transfers)
        self.hub.drains_in_frame += 1
        return transfers

    def frame(self, on_run=None, wrong_tags=None, table_switch=None, stop_in_drain=None):
        """Run one frame. on_run(run, record) is called after each run's store.

        With stop_in_drain = d the frame is cut by a core reset during drain d.
        """
        runs = []
        drains = []
        self.hub.drains_in_frame = 0
        for step in self.walk():
            if step[0] == "voice":
                run = len(runs)
                tags = (wrong_tags or {}).get(run, ())
                switch = (table_switch or {}).get(run)
                record = self.run_voice(step[1], tags, switch)
                record["drains_before"] = len(drains)
                runs.append(record)
                if on_run:
                    on_run(run, record)
            elif step[0] == "drain":
                drains.append(self.drain())
                if len(drains) - 1 == stop_in_drain:
                    return runs, drains
            elif step[1]:
                self.irq_status |= IRQ_COMMAND_ERROR
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.irq_status |= IRQ_FRAME_DONE
        return runs, drains

    def snapshot(self):
        return copy.deepcopy(self)


def drain_signature(transfers):
    signature = 0x811C9DC5
    for data in transfers:
        for i in range(4):
            signature = ((signature ^ ((data >> (24 * i)) & 0xFFFFFF)) * 0x01000193) & MASK32
    return signature
