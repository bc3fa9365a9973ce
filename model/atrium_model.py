#!/usr/bin/env python3
import math
import sys
import time

WINDOW_SAMPLES = 128
LOOKAHEAD_SAMPLES = 4
DROP_LAG = 14
# a flash rise moves the marks only this far after the last one that did: the chip builds a record of
# window e before any sample past 128e + 2079 reaches its marks, so no peak has two counted rises after it
FLASH_SPACING = 17 * WINDOW_SAMPLES
CREDIT_LIMIT = 128
CHIP_ID = 0xA7D1
BASE_REVISION = 0x03
METAL_REVISION = 0x0
REVISION = BASE_REVISION << 8 | METAL_REVISION

FLAG_DROPPED = 1 << 11
FLAG_LOOKAHEAD = 1 << 10
FLAG_LIMIT = 1 << 9
FLAG_SATURATED = 1 << 8

ADDR_STATUS = 0x60
ADDR_DROP_COUNT = 0x61
ADDR_REFUSED_WRITES = 0x62
ADDR_WINDOW = 0x63
ADDR_PENDING_TAG = 0x64
ADDR_TEMPLATE = 0x20
MAX_SHIFT_K = 24
ACQUIRE_GUARD = 4
ACQUIRE_HISTORY = 8
ACQUIRE_LEVEL_RUN = 12
ACQUIRE_COUNT_MAX = 127
SETTLE_BELOW = 64
SETTLE_ABOVE = 256
SETTLE_EARLY = 64
SETTLE_LATE = 192
SETTLE_BLOCK = 32
FULL_SCALE = 16383

GLOBAL_ID = 0x00
GLOBAL_SOFT_RESET = 0x01
GLOBAL_READ_DROPS = 0x02
GLOBAL_LINK_DISCARDS = 0x03
GLOBAL_MBIST_STATUS = 0x04
GLOBAL_REVISION = 0x05

OP_WRITE = 0
OP_READ = 1
OP_COMMIT = 2
OP_NOP = 3
TARGET_ALL = 4
TARGET_GLOBAL = 7

STAGED_REGISTERS = {
    0x00: ('blr_threshold', 0x3FFF),
    0x01: ('blr_shift', 0xF),
    0x02: ('s1_zero_c', 0xFFFF),
    0x03: ('s1_zero_k', 0x1F),
    0x04: ('s1_pole_c', 0xFFFF),
    0x05: ('s1_pole_k', 0x1F),
    0x06: ('s2_zero_c', 0xFFFF),
    0x07: ('s2_zero_k', 0x1F),
    0x08: ('s2_pole_c', 0xFFFF),
    0x09: ('s2_pole_k', 0x1F),
    0x0A: ('peak_threshold', 0xFFFF),
    0x0B: ('pass_limit', 0xF),
    0x0C: ('template_offset', 0x3F),
    0x0D: ('gain_m2', 0xFFFF),
    0x0E: ('gain_m1', 0xFFFF),
    0x0F: ('gain_p1', 0xFFFF),
    0x10: ('gain_p2', 0xFFFF),
}
REGISTER_ADDRESS = {name: addr for addr, (name, mask) in STAGED_REGISTERS.items()}

SHAPER_FIELDS = ('blr_threshold', 'blr_shift', 's1_zero_c', 's1_zero_k', 's1_pole_c', 's1_pole_k',
                 's2_zero_c', 's2_zero_k', 's2_pole_c', 's2_pole_k')
ENGINE_FIELDS = ('peak_threshold', 'pass_limit', 'template_offset', 'gain_m2', 'gain_m1', 'gain_p1', 'gain_p2')
GAIN_FIELD = {-2: 'gain_m2', -1: 'gain_m1', 1: 'gain_p1', 2: 'gain_p2'}

RESET_CONFIG = {
    'blr_threshold': 0x0100,
    'blr_shift': 6,
    's1_zero_c': 1,
    's1_zero_k': 0,
    's1_pole_c': 1,
    's1_pole_k': 0,
    's2_zero_c': 1,
    's2_zero_k': 0,
    's2_pole_c': 1,
    's2_pole_k': 0,
    'peak_threshold': 0x0200,
    'pass_limit': 4,
    'template_offset': 4,
    'gain_m2': 0x8000,
    'gain_m1': 0x8000,
    'gain_p1': 0x8000,
    'gain_p2': 0x8000,
}


# arithmetic

def sat16(v):
    if v > 32767:
        return 32767
    if v < -32768:
        return -32768
    return v


def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def signed8(v):
    v &= 0xFF
    return v - 0x100 if v & 0x80 else v


def window_reached(window, tag):
    return signed16(window - tag) >= 0


def baseline_step(state, x, threshold, shift, acquiring=False):
    """one sample of the restorer; state is (b, r, k, m, c, h, u, v, f, w, z, g, d), returns (y, state')

    b and r are the baseline and the remainder of its step. In a stream's
    first window (acquiring) k counts the samples within threshold of b less
    those beyond it since b was loaded, m the samples averaged into b since
    then, and c the samples in a row within threshold of b since then; u
    counts the samples in a row threshold or more above b that lie within
    threshold of the first of them, v; f is set by a sample threshold or more
    from b since the load; h holds the last ACQUIRE_HISTORY samples, the
    newest first. In every window w counts the settled run, on the side g
    (above) of b, of samples threshold or more from b that lie within
    threshold of its first sample, z, and d holds the run's late block sum
    less its early one."""
    b, r, k, m, c, h, u, v, f, w, z, g, d = state
    y = x - (b >> 8)
    inside = abs(y) < threshold
    clipped = x == FULL_SCALE
    # a settled run loads b in any window. Below b it needs SETTLE_BELOW
    # samples within threshold of its first more than the others since then,
    # a lower sample beginning a new run, so that pulses on the signal do not
    # hold it off. Above b it needs SETTLE_ABOVE samples in a row, longer
    # than a top held ahead of the ADC, and a late block that lies no lower
    # than its early one by 1/128 of the height above b, as a preamplifier's
    # tail does
    settled = False
    if w > 0 and not inside and not clipped and (y > 0) == g and abs(x - z) < threshold:
        if g:
            if SETTLE_EARLY <= w < SETTLE_EARLY + SETTLE_BLOCK:
                d = ((y >> 2) if w == SETTLE_EARLY else d) - x
            elif SETTLE_LATE <= w < SETTLE_LATE + SETTLE_BLOCK:
                d = d + x
            if w == SETTLE_ABOVE - 1:
                settled = d >= 0
                w = 0
            else:
                w = w + 1
        else:
            settled = w == SETTLE_BELOW - 1
            w = w + 1
    elif w > 0 and not g and not (not inside and y < 0 and x < z):
        w = w - 1
    elif not inside and not clipped:
        w, z, g = 1, x, y > 0
    else:
        w = 0
    if acquiring:
        if not inside:
            if y < 0 or clipped:
                u = 0
            elif u > 0 and abs(x - v) < threshold:
                u = min(u + 1, ACQUIRE_LEVEL_RUN)
            else:
                u, v = 1, x
            if y < 0 and k == 0 and abs(x - h[0]) < threshold:
                # the samples beyond threshold outnumber those within it since
                # the load, and this one lies below b and within threshold of
                # the one before
                return 0, baseline_load(x, h)
            if u == ACQUIRE_LEVEL_RUN and x >= h[ACQUIRE_GUARD - 1] >= h[-1]:
                # a level above b: ACQUIRE_LEVEL_RUN samples in a row lie
                # threshold or more above b and within threshold of the first
                # of them, none at full scale, and the samples four and eight
                # before do not fall
                return 0, baseline_load(x, h)
            if settled:
                return 0, baseline_load(x, h)
            k, c, f = max(k - 1, 0), 0, 1
        else:
            k, c, u = min(k + 1, ACQUIRE_COUNT_MAX), min(c + 1, 2 * ACQUIRE_GUARD + 1), 0
            if c == 2 * ACQUIRE_GUARD + 1:
                # the sample ACQUIRE_GUARD ago has ACQUIRE_GUARD samples within
                # threshold on each side: it is averaged into b, with the full
                # shift once a sample has left the band since the load
                n = shift if f else min(shift, m.bit_length())
                total = (h[ACQUIRE_GUARD - 1] << 8) - b + r
                step = total >> n
                r = total - (step << n)
                b = b + step
                m = min(m + 1, ACQUIRE_COUNT_MAX)
        return y, (b, r, k, m, c, (x,) + h[:-1], u, v, f, w, z, g, d)
    if settled:
        # after window 0 the acquisition's state is not clocked
        return 0, (x << 8, 0, k, m, c, h, u, v, f, 0, z, g, d)
    if inside:
        total = (x << 8) - b + r
        step = total >> shift
        r = total - (step << shift)
        b = b + step
    return y, (b, r, k, m, c, h, u, v, f, w, z, g, d)


def baseline_load(x, h):
    """the state after a load of the baseline with x"""
    return (x << 8, 0, 1, 0, 1, (x,) + h[:-1], 0, 0, 0, 0, 0, False, 0)


BASELINE_RESET = (0, 0, 0, 0, 0, (0,) * 8, 0, 0, 0, 0, 0, False, 0)


def section_step(state, x, zero_c, zero_k, pole_c, pole_k):
    """one sample of a recursive section; state is (xp, y, e, q), returns (y', state', saturated)"""
    xp, y, e, q = state
    zero_k = min(zero_k, MAX_SHIFT_K)
    pole_k = min(pole_k, MAX_SHIFT_K)
    # a remainder that a switch to a smaller ZERO_K leaves too wide keeps its low bits
    z = zero_c * xp + (q & ((1 << zero_k) - 1))
    g = z >> zero_k
    q = z - (g << zero_k)
    f = x - xp + g
    d = e - pole_c * y
    step = d >> pole_k
    e = d - (step << pole_k)
    total = y + step + f
    out = sat16(total)
    return out, (x, out, e, q), out != total


def effective_pass_limit(code):
    if code == 0:
        return 1
    return min(code, 8)


def effective_offset(code, template_length):
    return min(code, template_length - 1)


def peak_phase(amplitude, left, right):
    d = 2 * amplitude - left - right
    n = right - left
    if d == 0:
        return 0
    sign = 1 if n > 0 else (-1 if n < 0 else 0)
    if 4 * abs(n) >= 3 * d:
        return 2 * sign
    if 4 * abs(n) >= d:
        return sign
    return 0


def fine_time(amplitude, left, right):
    d = 2 * amplitude - left - right
    n = right - left
    if d == 0:
        return 0
    q = (128 * abs(n)) // abs(d)
    if (n < 0) != (d < 0):
        q = -q
    return max(-128, min(127, q))


def template_weight(padded, j, phase):
    # padded[j + 2] is TEMPLATE[j], zero outside 0..T-1
    if phase >= 0:
        return (4 - phase) * padded[j + 2] + phase * padded[j + 1]
    return (4 + phase) * padded[j + 2] - phase * padded[j + 3]


def contribution(amplitude, weight):
    return (amplitude * weight + 512) >> 10


def peak_contributions(amplitude, phase, position, offset, padded, template_length):
    """(i, c(i)) for every i the template of a peak can reach, i relative to the window start"""
    first = position - offset - 1
    result = []
    for i in range(first, first + template_length + 2):
        weight = template_weight(padded, i - position + offset, phase)
        result.append((i, contribution(amplitude, weight)))
    return result


def phase_gain_code(phase, offset, padded):
    peak_weight = template_weight(padded, offset, phase)
    if phase == 0 or peak_weight == 0:
        return 0x8000
    return min(0xFFFF, (template_weight(padded, offset, 0) << 15) // peak_weight)


def phase_gains(template, offset):
    """gain register values a host writes for a template: on-grid peak weight over each phase's peak weight"""
    padded = [0, 0] + list(template) + [0, 0]
    return {GAIN_FIELD[phase]: phase_gain_code(phase, offset, padded) for phase in (-2, -1, 1, 2)}


def gain_corrected_amplitude(amplitude, gain):
    # interpolated template peaks fall below the on-grid peak, so the amplitude is scaled back up
    return sat16((amplitude * gain + 16384) >> 15)


def timestamp(abs_index, flash_last, flash_previous):
    delta = (abs_index - flash_last) & 0xFFFFFF
    if delta < (1 << 23):
        return delta
    return (abs_index - flash_previous) & 0xFFFFFF


# records

def pack_record(channel, ts, amplitude, ft, flags, pass_number, phase):
    return ((channel & 3) << 62
            | (ts & 0xFFFFFF) << 36
            | (amplitude & 0xFFFF) << 20
            | (ft & 0xFF) << 12
            | (flags & 0xF00)
            | ((pass_number - 1) & 7) << 5
            | ((phase + 2) & 7) << 2)


def pack_readback(target, addr, data):
    channel = target if target < 4 else 0
    return (channel << 62) | (1 << 60) | ((target & 7) << 57) | ((addr & 0xFF) << 48) | (data & 0xFFFF)


def unpack_record(value):
    kind = (value >> 60) & 3
    fields = {'channel': (value >> 62) & 3, 'type': kind}
    if kind == 1:
        fields.update(target=(value >> 57) & 7, addr=(value >> 48) & 0xFF, data=value & 0xFFFF)
        return fields
    fields.update(
        ts=(value >> 36) & 0xFFFFFF,
        P=signed16(value >> 20),
        ft=signed8(value >> 12),
        flags=value & 0xF00,
        **{'pass': ((value >> 5) & 7) + 1},
        phase=((value >> 2) & 7) - 2,
    )
    return fields


# channel

class ChannelModel:
    def __init__(self, channel=0, template_length=32, trace=False):
        if not 16 <= template_length <= 48:
            raise ValueError('template length must be 16..48')
        self.channel = channel
        self.template_length = template_length
        self.trace_enabled = trace
        self.staged = dict(RESET_CONFIG)
        self.staged['template'] = [0] * template_length
        self.shaper_active = {name: self.staged[name] for name in SHAPER_FIELDS}
        self.engine_active = self._engine_set(self.staged)
        self.records = []
        self.trace = []
        self.hold = False
        self.credit_check = False
        # records already handed to the record path keep their credits across a soft reset
        self.in_flight = 0
        self.soft_reset()

    def _engine_set(self, source):
        engine = {name: source[name] for name in ENGINE_FIELDS}
        engine['template'] = list(source['template'])
        return engine

    def soft_reset(self):
        # a reset after the engine switch leaves the whole new set
        if getattr(self, 'shaper_pending', False) and not self.engine_pending:
            self.shaper_active = {name: self.staged[name] for name in SHAPER_FIELDS}
        self.streaming = False
        self.previous_flash = 0
        self.s = 0
        self.flash_last = 0
        self.flash_previous = 0
        self.baseline = BASELINE_RESET
        self.section1 = (0, 0, 0, 0)
        self.section2 = (0, 0, 0, 0)
        self.deconv_stream = []
        self.window_saturated = {}
        self.e = 0
        self.carry = [0] * (self.template_length + 3)
        self.claimed = set()
        self.left = 0
        self.dropped_flag = False
        self.forced_drops = 0
        self.drop_count = 0
        self.refused_writes = 0
        self.overflow = False
        self.shaper_pending = False
        self.engine_pending = False
        self.pending_tag = 0

    # STATUS bit 0 stays set until both the shaper set and the engine set have switched
    @property
    def pending(self):
        return self.shaper_pending or self.engine_pending

    @pending.setter
    def pending(self, value):
        self.shaper_pending = value
        self.engine_pending = value

    # configuration

    def _refuse(self):
        self.refused_writes = min(self.refused_writes + 1, 0xFFFF)
        return False

    def write(self, addr, data):
        addr &= 0xFF
        data &= 0xFFFF
        if addr in STAGED_REGISTERS:
            name, mask = STAGED_REGISTERS[addr]
            if self.pending:
                return self._refuse()
            self.staged[name] = data & mask
            return True
        j = addr - ADDR_TEMPLATE
        if 0 <= j < self.template_length:
            if self.pending:
                return self._refuse()
            self.staged['template'][j] = data & 0xFF
        return True

    def commit(self, tag):
        if self.pending:
            return self._refuse()
        self.pending = True
        self.pending_tag = tag & 0xFFFF
        return True

    def read(self, addr):
        addr &= 0xFF
        if addr in STAGED_REGISTERS:
            return self.staged[STAGED_REGISTERS[addr][0]]
        j = addr - ADDR_TEMPLATE
        if 0 <= j < self.template_length:
            return self.staged['template'][j]
        if addr == ADDR_STATUS:
            return int(self.pending) | (int(self.overflow) << 2)
        if addr == ADDR_DROP_COUNT:
            return self.drop_count
        if addr == ADDR_REFUSED_WRITES:
            return self.refused_writes
        if addr == ADDR_WINDOW:
            return self.e & 0xFFFF
        if addr == ADDR_PENDING_TAG:
            return self.pending_tag
        return 0

    def configure(self, tag=0, template=None, **fields):
        """register writes for the given fields (and template), then a commit with tag"""
        for name, value in fields.items():
            self.write(REGISTER_ADDRESS[name], value)
        if template is not None:
            for j, value in enumerate(template):
                self.write(ADDR_TEMPLATE + j, value)
        return self.commit(tag)

    # stream

    def push_sample(self, x, flash):
        x &= 0x3FFF
        flash &= 1
        rise = flash and not self.previous_flash
        self.previous_flash = flash
        if not self.streaming:
            if not rise:
                return
            self.streaming = True

        s = self.s
        if rise and (s - self.flash_last) & 0xFFFFFF >= FLASH_SPACING:
            self.flash_previous = self.flash_last
            self.flash_last = s & 0xFFFFFF

        # shaper set switch at the first sample of the tagged window
        if s & (WINDOW_SAMPLES - 1) == 0:
            window = s >> 7
            self.window_saturated[window] = False
            self.window_saturated.pop(window - 32, None)
            if self.shaper_pending and window_reached(window, self.pending_tag):
                self.shaper_active = {name: self.staged[name] for name in SHAPER_FIELDS}
                self.shaper_pending = False

        shaper = self.shaper_active
        if s == 0:
            # the baseline starts from the first streamed sample, taken at the flash rise
            y, self.baseline = 0, baseline_load(x, self.baseline[5])
        else:
            y, self.baseline = baseline_step(self.baseline, x, shaper['blr_threshold'], shaper['blr_shift'],
                                             s < WINDOW_SAMPLES)
        y, self.section1, saturated1 = section_step(
            self.section1, y, shaper['s1_zero_c'], shaper['s1_zero_k'], shaper['s1_pole_c'], shaper['s1_pole_k'])
        y, self.section2, saturated2 = section_step(
            self.section2, y, shaper['s2_zero_c'], shaper['s2_zero_k'], shaper['s2_pole_c'], shaper['s2_pole_k'])
        if saturated1 or saturated2:
            self.window_saturated[s >> 7] = True
        self.deconv_stream.append(y)
        self.s = s + 1

        self._service_engine()

    def drop_next_window(self, count=1):
        self.forced_drops += count

    def return_credits(self, count=1):
        self.in_flight = max(0, self.in_flight - count)
        self._service_engine()

    def release(self):
        self.hold = False
        self._service_engine()

    def _drop_window(self):
        # the falling tail of a pulse at the end of the dropped window must not peak on sample 0
        self.left = self.deconv_stream[WINDOW_SAMPLES * self.e + WINDOW_SAMPLES - 1]
        self.e += 1
        self.drop_count = min(self.drop_count + 1, 0xFFFF)
        self.carry = [0] * (self.template_length + 3)
        self.claimed = set()
        self.dropped_flag = True
        if self.trace_enabled:
            self.trace.append({'window': (self.e - 1) & 0xFFFF, 'dropped': True})

    def _service_engine(self):
        while True:
            e = self.e
            if (self.s >> 7) - e >= DROP_LAG:
                self._drop_window()
                continue
            if self.s < WINDOW_SAMPLES * (e + 1) + LOOKAHEAD_SAMPLES:
                return
            if self.forced_drops:
                self.forced_drops -= 1
                self._drop_window()
                continue
            if self.hold:
                return
            switching = self.engine_pending and window_reached(e, self.pending_tag)
            engine = self._engine_set(self.staged) if switching else self.engine_active
            if self.credit_check and self.in_flight + effective_pass_limit(engine['pass_limit']) > CREDIT_LIMIT:
                return
            if switching:
                self.engine_active = engine
                self.engine_pending = False
            self._run_window(e)
            self.e = e + 1

    # engine

    def _run_window(self, e):
        engine = self.engine_active
        length = self.template_length
        padded = [0, 0] + engine['template'] + [0, 0]
        offset = effective_offset(engine['template_offset'], length)
        limit = effective_pass_limit(engine['pass_limit'])
        threshold = signed16(engine['peak_threshold'])
        base = WINDOW_SAMPLES * e
        stream = self.deconv_stream
        saturated = self.window_saturated.get(e, False)
        carry_in = self.carry
        claimed = self.claimed
        left = self.left
        window_trace = None
        if self.trace_enabled:
            window_trace = {'window': e & 0xFFFF, 'carry_in': list(carry_in), 'left': left,
                            'claimed': set(claimed), 'passes': []}

        # pass 1 subtracts the carry and clears it
        residual = stream[base:base + WINDOW_SAMPLES]
        for i in range(min(length + 3, WINDOW_SAMPLES)):
            if carry_in[i]:
                v = residual[i] - carry_in[i]
                if v > 32767 or v < -32768:
                    saturated = True
                    v = 32767 if v > 0 else -32768
                residual[i] = v
        carry = [0] * (length + 3)
        lookahead_raw = stream[base + WINDOW_SAMPLES:base + WINDOW_SAMPLES + LOOKAHEAD_SAMPLES]
        lookahead = list(lookahead_raw)

        pending_contribution = None
        claimed_next = set()
        limit_record = False
        for k in range(1, limit + 1):
            if pending_contribution is not None:
                for i, c in pending_contribution:
                    v = residual[i] - c
                    if v > 32767 or v < -32768:
                        saturated = True
                        v = 32767 if v > 0 else -32768
                    residual[i] = v
                lookahead = []
                for i in range(LOOKAHEAD_SAMPLES):
                    v = lookahead_raw[i] - carry[i]
                    if v > 32767 or v < -32768:
                        saturated = True
                        v = 32767 if v > 0 else -32768
                    lookahead.append(v)

            # peak search over z[-1..131], z index shifted by one
            z = [left] + residual + lookahead
            peak = -1
            best = 0
            for i in range(1, WINDOW_SAMPLES + 4):
                if i - 1 in claimed:
                    continue
                value = z[i]
                if value > z[i - 1] and value >= z[i + 1] and (peak < 0 or value > best):
                    peak = i
                    best = value
            pass_trace = None
            if window_trace is not None:
                pass_trace = {'pass': k, 'residual': list(residual), 'lookahead': list(lookahead)}
                window_trace['passes'].append(pass_trace)
            if peak < 0 or best < threshold:
                break

            p = peak - 1
            amplitude = best
            left_neighbour = z[peak - 1]
            right_neighbour = z[peak + 1]
            phase = peak_phase(amplitude, left_neighbour, right_neighbour)
            ft = fine_time(amplitude, left_neighbour, right_neighbour)

            # template now: carry at once, window part in the next pass
            scale = amplitude
            if phase != 0:
                scale = gain_corrected_amplitude(amplitude, engine[GAIN_FIELD[phase]])
            pending_contribution = []
            for i, c in peak_contributions(scale, phase, p, offset, padded, length):
                if i < 0:
                    continue
                if i < WINDOW_SAMPLES:
                    if c:
                        pending_contribution.append((i, c))
                    continue
                v = carry[i - WINDOW_SAMPLES] + c
                if v > 32767 or v < -32768:
                    saturated = True
                    v = 32767 if v > 0 else -32768
                carry[i - WINDOW_SAMPLES] = v
            if p >= WINDOW_SAMPLES:
                claimed_next.add(p - WINDOW_SAMPLES)
            limit_record = k == limit

            flags = 0
            if self.dropped_flag:
                flags |= FLAG_DROPPED
                self.dropped_flag = False
            if p >= WINDOW_SAMPLES:
                flags |= FLAG_LOOKAHEAD
            if k == limit:
                flags |= FLAG_LIMIT
            if saturated:
                flags |= FLAG_SATURATED
            abs_index = (base + p) & 0xFFFFFF
            ts = timestamp(abs_index, self.flash_last, self.flash_previous)
            value = pack_record(self.channel, ts, amplitude, ft, flags, k, phase)
            self.records.append({'channel': self.channel, 'window': e & 0xFFFF, 'pass': k, 'p': p,
                                 'P': amplitude, 'phase': phase, 'ft': ft, 'ts': ts, 'flags': flags,
                                 'value': value})
            self.in_flight += 1
            if pass_trace is not None:
                pass_trace.update(p=p, P=amplitude, phase=phase, ft=ft, carry=list(carry))

        # the last peak of a window stopped at the limit is still owed by the window's last sample
        self.left = residual[WINDOW_SAMPLES - 1]
        if limit_record:
            owed = dict(pending_contribution).get(WINDOW_SAMPLES - 1, 0)
            self.left = sat16(self.left - owed)
        self.claimed = claimed_next
        self.carry = carry
        if window_trace is not None:
            window_trace.update(carry_out=list(carry), left_out=self.left, claimed_out=set(claimed_next),
                                saturated=saturated)
            self.trace.append(window_trace)


# chip

PACKET_LENGTH = {OP_WRITE: 4, OP_READ: 2, OP_COMMIT: 3, OP_NOP: 1}


class ChipModel:
    def __init__(self, template_length=32, trace=False):
        self.channels = [ChannelModel(n, template_length, trace) for n in range(4)]
        self.read_drops = 0
        self.link_discards = 0
        self.mbist_status = 0
        self.packet = []
        self.readbacks = []

    def feed_byte(self, byte):
        self.packet.append(byte & 0xFF)
        header = self.packet[0]
        op = header >> 6
        if len(self.packet) < PACKET_LENGTH[op]:
            return None
        packet, self.packet = self.packet, []
        result = {'op': op, 'target': (header >> 3) & 7}
        if op == OP_WRITE:
            result.update(addr=packet[1], data=(packet[2] << 8) | packet[3])
        elif op == OP_READ:
            result.update(addr=packet[1])
        elif op == OP_COMMIT:
            result.update(tag=(packet[1] << 8) | packet[2])
        return result

    def feed_bytes(self, data):
        results = []
        for byte in data:
            op = self.feed_byte(byte)
            if op is not None:
                results.append(op)
                self.apply_op(op)
        return results

    def _targets(self, target):
        if target < 4:
            return [self.channels[target]]
        if target == TARGET_ALL:
            return self.channels
        return []

    def read_global(self, addr):
        return {GLOBAL_ID: CHIP_ID, GLOBAL_READ_DROPS: self.read_drops,
                GLOBAL_LINK_DISCARDS: self.link_discards,
                GLOBAL_MBIST_STATUS: self.mbist_status,
                GLOBAL_REVISION: REVISION}.get(addr & 0xFF, 0)

    def apply_op(self, op, holding_full=False):
        """execute one decoded op; a read returns its readback record (None when dropped or ignored)"""
        kind = op['op']
        target = op['target']
        if kind == OP_WRITE:
            if target == TARGET_GLOBAL:
                if op['addr'] == GLOBAL_SOFT_RESET:
                    for n in range(4):
                        if op['data'] >> n & 1:
                            self.channels[n].soft_reset()
                return None
            for channel in self._targets(target):
                channel.write(op['addr'], op['data'])
        elif kind == OP_COMMIT:
            for channel in self._targets(target):
                channel.commit(op['tag'])
        elif kind == OP_READ:
            if target in (5, 6):
                return None
            if holding_full:
                self.read_drops = min(self.read_drops + 1, 0xFFFF)
                return None
            if target == TARGET_GLOBAL:
                value = pack_readback(7, op['addr'], self.read_global(op['addr']))
            else:
                number = 0 if target == TARGET_ALL else target
                value = pack_readback(number, op['addr'], self.channels[number].read(op['addr']))
            self.readbacks.append(value)
            return value
        return None

    def push_sample(self, samples, flash):
        for channel, x in zip(self.channels, samples):
            channel.push_sample(x, flash)

    @property
    def records(self):
        return [record for channel in self.channels for record in channel.records]


# packet builders

def packet_write(target, addr, data):
    return [(OP_WRITE << 6) | (target << 3), addr & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def packet_read(target, addr):
    return [(OP_READ << 6) | (target << 3), addr & 0xFF]


def packet_commit(target, tag):
    return [(OP_COMMIT << 6) | (target << 3), (tag >> 8) & 0xFF, tag & 0xFF]


def packet_nop():
    return [OP_NOP << 6]


# self-test

IDENTITY_SHAPER = {'blr_threshold': 0, 's1_zero_c': 1, 's1_zero_k': 0, 's1_pole_c': 1, 's1_pole_k': 0,
                   's2_zero_c': 1, 's2_zero_k': 0, 's2_pole_c': 1, 's2_pole_k': 0}
SLOW_POLE = {'zero_c': 0, 'zero_k': 0, 'pole_c': 6711, 'pole_k': 24}


def gaussian_template(sigma, offset, length=32):
    return [min(255, round(256 * math.exp(-((j - offset) ** 2) / (2 * sigma * sigma)))) for j in range(length)]


def gaussian_pulses(pulses, count, sigma):
    samples = [0.0] * count
    for position, amplitude in pulses:
        for n in range(max(0, int(position) - 8 * int(sigma + 1)), min(count, int(position) + 8 * int(sigma + 1))):
            samples[n] += amplitude * math.exp(-((n - position) ** 2) / (2 * sigma * sigma))
    return [max(0, min(16383, round(v))) for v in samples]


def run_stream(channel, samples):
    for n, x in enumerate(samples):
        channel.push_sample(x, 1 if n < 8 else 0)
    return channel


def window_trace(channel, window):
    return [t for t in channel.trace if t['window'] == window and not t.get('dropped')][0]


def check_slowest_pole():
    failures = []
    cases = [('impulse', 2000), ('impulse', -2000), ('step', 2000), ('step', -2000)]
    for kind, height in cases:
        state = (0, 0, 0, 0)
        last_nonzero = 0
        for n in range(60000):
            x = height if kind == 'step' or n == 0 else 0
            y, state, saturated = section_step(state, x, 0, 0, 6711, 24)
            if y:
                last_nonzero = n
        if state[1] != 0 or last_nonzero > 50000:
            failures.append('%s %+d: y=%d, last nonzero at %d' % (kind, height, state[1], last_nonzero))

    # both sections at the slowest pole, steps of +2000 and -2000 through the channel
    channel = ChannelModel(0)
    channel.configure(blr_threshold=0, s1_zero_c=0, s1_pole_c=6711, s1_pole_k=24,
                      s2_zero_c=0, s2_pole_c=6711, s2_pole_k=24)
    samples = [0] + [2000] * 60000 + [0] * 60000
    run_stream(channel, samples)
    stream = channel.deconv_stream
    for start in (60001, 120001):
        tail = stream[start - 10000:start]
        if any(tail):
            failures.append('cascade not settled before sample %d' % start)
    if channel.section1[1] or channel.section2[1]:
        failures.append('cascade state not zero')
    return failures


def check_slowest_zero():
    # a zero at the slowest pole, against that pole, passes steps and an impulse
    failures = []
    for kind, height in [('impulse', 2000), ('impulse', -2000), ('step', 2000), ('step', -2000)]:
        state = (0, 0, 0, 0)
        worst = 0
        for n in range(60000):
            x = height if kind == 'step' or n == 0 else 0
            y, state, saturated = section_step(state, x, 6711, 24, 6711, 24)
            worst = max(worst, abs(y - x))
        if worst > 1:
            failures.append('%s %+d: output off the input by up to %d' % (kind, height, worst))
    return failures


def dr3_case(offset_fraction, phase_gain=False):
    channel = ChannelModel(0, trace=True)
    template = gaussian_template(2.0, 8)
    gains = phase_gains(template, 8) if phase_gain else {}
    channel.configure(template=template, template_offset=8, **gains, **IDENTITY_SHAPER)
    run_stream(channel, gaussian_pulses([(128 * 2 + 60 + offset_fraction, 10000)], 128 * 5, 2.0))
    passes = window_trace(channel, 2)['passes']
    residual = passes[1]['residual'] if len(passes) > 1 else passes[0]['residual']
    return channel.records, max(abs(v) for v in residual)


def check_off_grid(phase_gain=True):
    failures = []
    for sixteenths in range(16):
        fraction = sixteenths / 16
        records, peak = dr3_case(fraction, phase_gain)
        if len(records) != 1 or peak >= 512:
            failures.append('offset %.4f: %d records, residual peak %d' % (fraction, len(records), peak))
    return failures


def check_gains_needed():
    # without phase gains a half-sample offset leaves a false second record
    records, peak = dr3_case(0.5, phase_gain=False)
    if len(records) < 2:
        return ['half-sample offset without gains gave %d records' % len(records)]
    return []


def check_boundary_pair():
    failures = []
    results = []
    for first in (128 * 2 + 60, 128 * 2 + 127):
        channel = ChannelModel(0, trace=True)
        channel.configure(template=gaussian_template(1.0, 4), template_offset=4, peak_threshold=100,
                          **IDENTITY_SHAPER)
        run_stream(channel, gaussian_pulses([(first, 500), (first + 1, 1000)], 128 * 6, 1.0))
        results.append([(r['pass'], r['P'], r['phase'], r['ft'], r['ts'] - first, r['flags'] & ~FLAG_LOOKAHEAD)
                        for r in channel.records])
    if results[0] != results[1]:
        failures.append('inside %s, across %s' % (results[0], results[1]))
    if len(results[0]) != 2:
        failures.append('pair not resolved: %s' % (results[0],))
    return failures


def lobed_shape(dt):
    # main peak plus a late lobe, so a tail left in the next window has a peak of its own
    return math.exp(-dt * dt / 4.5) + 0.3 * math.exp(-(dt - 8) ** 2 / 4.5)


def check_limit_carry():
    failures = []
    template = [min(255, round(256 * lobed_shape(j - 6))) for j in range(32)]
    channel = ChannelModel(0, trace=True)
    channel.configure(template=template, template_offset=6, pass_limit=3, **IDENTITY_SHAPER)
    base = 128 * 2
    samples = [0] * (128 * 6)
    for position, amplitude in ((base + 40, 6000), (base + 80, 4000), (base + 124, 2000)):
        for n in range(position - 12, position + 20):
            samples[n] += round(amplitude * lobed_shape(n - position))
    run_stream(channel, samples)
    found = [(r['window'], r['p'], r['flags']) for r in channel.records]
    if found != [(2, 40, 0), (2, 80, 0), (2, 124, FLAG_LIMIT)]:
        failures.append('records %s' % found)
    return failures


def check_carry_saturation():
    # narrow spikes against a template with a long tail, so the carried tails overlap at 0.9 each
    failures = []
    template = [0, 20, 80, 180, 255] + [230] * 27
    samples = [0] * (128 * 6)
    for position in (128 * 2 + 118, 128 * 2 + 124):
        samples[position] = samples[position + 1] = 16383
    channel = ChannelModel(0, trace=True)
    shaper = dict(IDENTITY_SHAPER, s1_pole_c=1, s1_pole_k=1)
    channel.configure(template=template, template_offset=4, pass_limit=2, **shaper)
    run_stream(channel, samples)
    carry = window_trace(channel, 2)['carry_out']
    if max(carry) != 32767 or min(carry) < 0:
        failures.append('carry %s' % carry[:12])
    found = [(r['window'], r['p'], r['P'], r['flags']) for r in channel.records]
    if [f[:2] for f in found] != [(2, 125), (2, 119)]:
        failures.append('records %s' % found)
    elif not found[1][3] & FLAG_SATURATED:
        failures.append('saturated flag missing')
    return failures


def check_dropped_tag():
    failures = []
    channel = ChannelModel(0)
    channel.configure(template=gaussian_template(2.0, 8), template_offset=8, **IDENTITY_SHAPER)
    samples = gaussian_pulses([(128 * w + 50, 2000 if w < 8 else 4000) for w in range(10)], 128 * 11, 2.0)
    for n, x in enumerate(samples):
        if n == 128 * 5 + 10:
            channel.write(REGISTER_ADDRESS['peak_threshold'], 3000)
            channel.commit(6)
            if channel.write(REGISTER_ADDRESS['pass_limit'], 2) or channel.read(ADDR_REFUSED_WRITES) != 1:
                failures.append('write while pending not refused')
        if n == 128 * 7 - 1:
            channel.drop_next_window()
        if n == 128 * 8 + 3 and not channel.read(ADDR_STATUS) & 1:
            failures.append('pending cleared by the dropped window')
        channel.push_sample(x, 1 if n < 8 else 0)
        if n == 128 * 8 + 3 and channel.read(ADDR_STATUS) & 1:
            failures.append('pending not cleared at window 7')
    found = [(r['window'], r['flags'] & FLAG_DROPPED) for r in channel.records]
    if found != [(0, 0), (1, 0), (2, 0), (3, 0), (4, 0), (5, 0), (8, FLAG_DROPPED), (9, 0)]:
        failures.append('records %s' % found)
    if channel.read(ADDR_DROP_COUNT) != 1 or channel.read(ADDR_WINDOW) != 10:
        failures.append('drop count %d window %d' % (channel.read(ADDR_DROP_COUNT), channel.read(ADDR_WINDOW)))

    # a stalled engine drops the tagged window by lag, then switches at the next one it starts
    channel = ChannelModel(0)
    channel.configure(template=gaussian_template(2.0, 8), template_offset=8, **IDENTITY_SHAPER)
    samples = gaussian_pulses([(128 * w + 50, 2000) for w in range(24)], 128 * 24, 2.0)
    for n, x in enumerate(samples):
        if n == 128 * 3 + 10:
            channel.hold = True
            channel.write(REGISTER_ADDRESS['peak_threshold'], 3000)
            channel.commit(4)
        channel.push_sample(x, 1 if n < 8 else 0)
    if channel.read(ADDR_DROP_COUNT) != 24 - 14 - 2 or not channel.read(ADDR_STATUS) & 1:
        failures.append('lag drops %d' % channel.read(ADDR_DROP_COUNT))
    channel.release()
    if channel.read(ADDR_STATUS) & 1 or channel.engine_active['peak_threshold'] != 3000:
        failures.append('engine did not switch after the lag drops')
    if [r['window'] for r in channel.records] != [0, 1, 2]:
        failures.append('records %s' % [r['window'] for r in channel.records])
    return failures


def check_late_commit():
    # the writer is already in the tagged window: the held engine switches on release, the shaper
    # at the writer's next window, and the pending bit clears only then
    failures = []
    channel = ChannelModel(0)
    channel.configure(template=gaussian_template(2.0, 8), template_offset=8, **IDENTITY_SHAPER)
    samples = [0] * (128 * 8)
    for n, x in enumerate(samples):
        if n == 128 * 3 + 2:
            channel.hold = True
        if n == 128 * 4 + 20:
            channel.write(REGISTER_ADDRESS['peak_threshold'], 3000)
            channel.write(REGISTER_ADDRESS['s1_pole_k'], 3)
            channel.commit(3)
        if n == 128 * 4 + 40:
            channel.release()
            if channel.engine_active['peak_threshold'] != 3000:
                failures.append('engine did not switch on release')
            if not channel.read(ADDR_STATUS) & 1:
                failures.append('pending cleared before the shaper switched')
        channel.push_sample(x, 1 if n < 8 else 0)
        if n == 128 * 5 - 2 and not channel.read(ADDR_STATUS) & 1:
            failures.append('pending cleared before the writer reached window 5')
        if n == 128 * 5 and (channel.read(ADDR_STATUS) & 1 or channel.shaper_active['s1_pole_k'] != 3):
            failures.append('shaper did not switch at window 5')
    return failures


def check_registers_and_packets():
    failures = []
    chip = ChipModel()
    ops = chip.feed_bytes(packet_write(TARGET_ALL, 0x0A, 0x1234) + packet_nop() + packet_write(2, 0x21, 0x1FF)
                          + packet_write(5, 0x0A, 0x55) + packet_write(1, 0x40, 7))
    if len(ops) != 5:
        failures.append('decoded %d ops' % len(ops))
    if [c.read(0x0A) for c in chip.channels] != [0x1234] * 4 or chip.channels[2].read(0x21) != 0xFF:
        failures.append('broadcast or masked write')
    if chip.channels[1].read(0x40) != 0:
        failures.append('template beyond T accepted')
    chip.feed_bytes(packet_commit(1, 0x00AB) + packet_commit(1, 0x00AC) + packet_write(1, 0x00, 5))
    channel = chip.channels[1]
    if channel.read(ADDR_STATUS) != 1 or channel.read(ADDR_PENDING_TAG) != 0xAB or channel.read(ADDR_REFUSED_WRITES) != 2:
        failures.append('pending commit state')
    chip.feed_bytes(packet_read(TARGET_GLOBAL, GLOBAL_ID) + packet_read(TARGET_ALL, 0x0A)
                    + packet_read(TARGET_GLOBAL, GLOBAL_REVISION))
    identity, broadcast, revision = chip.readbacks
    if identity != pack_readback(7, GLOBAL_ID, CHIP_ID) or unpack_record(identity)['data'] != CHIP_ID:
        failures.append('id readback %x' % identity)
    if revision != pack_readback(7, GLOBAL_REVISION, REVISION):
        failures.append('revision readback %x' % revision)
    if broadcast != (1 << 60) | (0x0A << 48) | 0x1234:
        failures.append('target 4 read %x' % broadcast)
    if chip.apply_op(ops[0] | {'op': OP_READ}, holding_full=True) is not None or chip.read_global(GLOBAL_READ_DROPS) != 1:
        failures.append('read drop count')
    chip.feed_bytes(packet_write(TARGET_GLOBAL, GLOBAL_SOFT_RESET, 0x2))
    if channel.read(ADDR_STATUS) != 0 or channel.read(ADDR_REFUSED_WRITES) != 0 or channel.read(0x0A) != 0x1234:
        failures.append('soft reset')
    record = pack_record(3, 0xABCDEF, -1234, -77, FLAG_LIMIT | FLAG_DROPPED, 8, -2)
    fields = unpack_record(record)
    if (fields['channel'], fields['ts'], fields['P'], fields['ft'], fields['flags'], fields['pass'], fields['phase']) \
            != (3, 0xABCDEF, -1234, -77, FLAG_LIMIT | FLAG_DROPPED, 8, -2):
        failures.append('record packing %s' % fields)
    return failures


def check_timestamp():
    failures = []
    # rises at 2600 and 2700 come too soon after 2500 to count; the held engine builds the record of
    # the peak at 2400 after all three, 7 windows late
    flashes = (0, 2500, 2600, 2700, 4700)
    expected = [300, 2400, 50, 300, 100]
    samples = gaussian_pulses([(300, 2000), (2400, 2000), (2550, 2000), (2800, 2000), (4800, 2000)], 128 * 40, 2.0)
    for held in (False, True):
        channel = ChannelModel(0)
        channel.configure(template=gaussian_template(2.0, 8), template_offset=8, **IDENTITY_SHAPER)
        for n, x in enumerate(samples):
            if held and n == 2300:
                channel.hold = True
            if held and n == 3300:
                channel.release()
            channel.push_sample(x, 1 if any(f <= n < f + 8 for f in flashes) else 0)
        found = [r['ts'] for r in channel.records]
        if found != expected:
            failures.append('timestamps %s%s' % (found, ' with the engine held' if held else ''))
    return failures


def check_throughput():
    failures = []
    import random
    generator = random.Random(7)
    chip = ChipModel()
    for channel in chip.channels:
        channel.configure(template=gaussian_template(1.5, 6), template_offset=6, **IDENTITY_SHAPER)
    count = 128 * 60
    streams = []
    for n in range(4):
        pulses = [(generator.uniform(0, count), generator.uniform(600, 12000)) for _ in range(200)]
        streams.append(gaussian_pulses(pulses, count + 8, 1.5))
    started = time.time()
    for n in range(count + 8):
        chip.push_sample([stream[n] for stream in streams], 1 if n < 8 else 0)
    elapsed = time.time() - started
    if elapsed > 20 or not chip.records:
        failures.append('%.1f s, %d records' % (elapsed, len(chip.records)))
    return failures, elapsed


def selftest():
    passed = 0
    failed = 0
    checks = [
        ('slowest pole decays to zero', check_slowest_pole),
        ('slowest zero against its pole passes the input', check_slowest_zero),
        ('off-grid pulse with phase gains', check_off_grid),
        ('off-grid pulse needs the gains', check_gains_needed),
        ('pile-up pair across a boundary', check_boundary_pair),
        ('limit stop carries the last peak', check_limit_carry),
        ('overlapping tails saturate', check_carry_saturation),
        ('dropped tagged window', check_dropped_tag),
        ('commit behind the writer', check_late_commit),
        ('registers and packets', check_registers_and_packets),
        ('timestamps from flash rises', check_timestamp),
    ]
    for name, check in checks:
        failures = check()
        if failures:
            failed += 1
            print('FAIL %s' % name)
            for line in failures:
                print('     %s' % line)
        else:
            passed += 1
            print('pass %s' % name)
    failures, elapsed = check_throughput()
    if failures:
        failed += 1
        print('FAIL throughput: %s' % failures)
    else:
        passed += 1
        print('pass throughput (4 channels x 60 windows in %.1f s)' % elapsed)
    print('%d passed, %d failed' % (passed, failed))
    return failed == 0


if __name__ == '__main__':
    if '--selftest' in sys.argv[1:]:
        sys.exit(0 if selftest() else 1)
    print('usage: atrium_model.py --selftest')
