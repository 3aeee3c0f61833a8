from dataclasses import dataclass, field

import numpy as np

# COEFFICIENTS
HALFBAND = np.array([-6, 0, 79, 0, -345, 0, 1031, 0, -2720, 0, 10153, 16384,
                     10153, 0, -2720, 0, 1031, 0, -345, 0, 79, 0, -6], dtype=np.int64)
CROSSOVER = np.array([17, 0, -206, 0, 837, 0, -2546, 0, 10090, 16384, 10090, 0,
                      -2546, 0, 837, 0, -206, 0, 17], dtype=np.int64)
INTERPOLATOR = np.array([-1, 9, 9, -1], dtype=np.int64)
ROTATION_STEPS = (-3, -1, 1, 3)  # eighths of a turn per output sample
HALF_ROOT = 23170

QUARTER = np.round(32767 * np.sin(np.pi / 2 * (np.arange(256) + 0.5) / 256)).astype(np.int64)

BANDS = 4
CROSSOVERS = 3
EQ_TAPS = 3
LMS_DELAY = 6          # band samples from an update's sample to the first output using it

# LOOP DEFAULTS
KP = 896
KI = 448
KP_SHIFT = 6
KI_SHIFT = 12
COH_THRESH = 48
COH_SHIFT = 10
INTEG_LIMIT = (1 << 23) - 1
FRAME = 4
FRAME_SUM = True       # frame-summed pairs and full-precision averages
PHASE_TURN = 1 << 24


# HELPERS
def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clipped = np.clip(x, low, high)
    return clipped, int(np.count_nonzero(clipped != x))


def sat16(x):
    return sat(x, 16)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fir(x, taps):
    """Causal integer FIR, out[n] = sum taps[k] * x[n-k] with x[<0] = 0."""
    return np.convolve(x, taps)[:len(x)]


def delay(x, count):
    if count == 0:
        return x.copy()
    out = np.zeros_like(x)
    out[count:] = x[:-count] if count < len(x) else 0
    return out


def sincos(angle):
    """Quarter-wave table lookup of a 10-bit angle, returns (cos, sin)."""
    angle = np.asarray(angle, dtype=np.int64) & 0x3FF
    quadrant = angle >> 8
    index = angle & 0xFF
    direct = QUARTER[index]
    mirror = QUARTER[255 - index]
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    return cos, sin


def phasor(phase24):
    """Rotator phasor (cos, sin) of a 24-bit phase through phase[23:14]."""
    return sincos((np.asarray(phase24, dtype=np.int64) & 0xFFFFFF) >> 14)


# CONFIGURATION
def identity_taps(eq_taps):
    return [(4096, 0)] + [(0, 0)] * (eq_taps - 1)


@dataclass
class BandConfig:
    eq_taps: int = EQ_TAPS
    cal_en: bool = False
    eq_bypass: bool = False
    gain: int = 0x4000
    offset: int = 0
    nco_freq: int = 0
    nco_phase: int = 0
    deskew: int = 0
    profile: int = 0
    tap_addr: int = 0
    mu_shift: int = 8
    train_delay: int = 0
    train_amplitude: int = 0x2000
    taps: list = None
    tap_store: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.taps is None:
            self.taps = identity_taps(self.eq_taps)


@dataclass
class StitcherConfig:
    loop_en: bool = False
    freeze: bool = False
    kp: int = KP
    ki: int = KI
    band0_phase: int = 0
    coh_thresh: int = COH_THRESH
    coh_shift: int = COH_SHIFT
    phase: list = field(default_factory=lambda: [0, 0, 0])


def unpack_tap(word):
    return signed(word, 14), signed(word >> 14, 14)


def pack_tap(tap_i, tap_q):
    return ((tap_q & 0x3FFF) << 14) | (tap_i & 0x3FFF)


def write_band(config, offset, data):
    if offset == 0x00:
        config.cal_en = bool(data & 1)
        config.eq_bypass = bool(data & 2)
    elif offset == 0x08:
        config.gain = data & 0xFFFF
    elif offset == 0x0C:
        config.offset = signed(data, 14)
    elif offset == 0x10:
        config.nco_freq = data & 0xFFFFFFFF
    elif offset == 0x14:
        config.nco_phase = data & 0xFFFFFFFF
    elif offset == 0x18:
        config.deskew = data & 0xFF
    elif offset == 0x1C:
        config.profile = data & 7
        words = [config.tap_store[(config.profile << 3) | slot] for slot in range(config.eq_taps)]
        config.taps = [unpack_tap(word) for word in words]
    elif offset == 0x20:
        config.tap_addr = data & 0x3F
    elif offset == 0x24:
        config.tap_store[config.tap_addr] = data & 0xFFFFFFF
        config.tap_addr = (config.tap_addr + 1) & 0x3F
    elif offset == 0x28:
        if data & 1:
            for slot, (tap_i, tap_q) in enumerate(config.taps):
                config.tap_store[(config.profile << 3) | slot] = pack_tap(tap_i, tap_q)
    elif offset == 0x2C:
        config.mu_shift = data & 0xF
    elif offset == 0x30:
        config.train_delay = data & 0xFF
        config.train_amplitude = (data >> 16) & 0xFFFF


def write_stitcher(config, offset, data):
    if offset == 0x00:
        config.loop_en = bool(data & 1)
        config.freeze = bool(data & 2)
    elif offset == 0x08:
        config.kp = data & 0xFFF
    elif offset == 0x0C:
        config.ki = data & 0xFFF
    elif offset == 0x10:
        config.band0_phase = data & 0xFFFFFF
    elif offset == 0x14:
        config.coh_thresh = data & 0xFF
        config.coh_shift = (data >> 8) & 0xF
    elif offset in (0x30, 0x34, 0x38):
        config.phase[(offset - 0x30) >> 2] = data & 0xFFFFFF


def configure(writes, eq_taps=EQ_TAPS):
    """Register state after a list of (AHB address, data) writes from reset."""
    bands = [BandConfig(eq_taps=eq_taps) for _ in range(BANDS)]
    stitcher = StitcherConfig()
    for address, data in writes:
        target = address >> 8
        offset = address & 0xFF
        if 1 <= target <= BANDS:
            write_band(bands[target - 1], offset, data)
        elif target == 5:
            write_stitcher(stitcher, offset, data)
    return bands, stitcher


# BAND CHANNEL UNITS
def input_stage(adc, valid):
    x = np.where(valid, adc, 0).astype(np.int64)
    return x, int(np.count_nonzero(~np.asarray(valid, dtype=bool)))


def trim(x, offset, gain):
    return sat16((x + offset) * gain >> 12)


def nco_mixer(t, freq, phase0):
    n = np.arange(len(t), dtype=np.int64)
    phase = (phase0 + n * freq) & 0xFFFFFFFF
    cos, sin = sincos(phase >> 22)
    return (t * cos) >> 15, (t * -sin) >> 15


def halfband_decimator(mixed):
    acc = fir(mixed, HALFBAND)[1::2]
    return sat16(acc >> 15)


def deskew(y, depth):
    return delay(y, depth)


def equalize(z_i, z_q, taps):
    acc_i = np.zeros_like(z_i)
    acc_q = np.zeros_like(z_q)
    for k, (w_i, w_q) in enumerate(taps):
        d_i = delay(z_i, k)
        d_q = delay(z_q, k)
        acc_i += w_i * d_i - w_q * d_q
        acc_q += w_i * d_q + w_q * d_i
    e_i, sat_i = sat16(acc_i >> 12)
    e_q, sat_q = sat16(acc_q >> 12)
    return e_i, e_q, sat_i + sat_q


def prbs15_bits(count, seed=0x7FFF):
    bits = np.zeros(count, dtype=np.int64)
    state = seed
    for index in range(count):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | bit) & 0x7FFF
        bits[index] = bit
    return bits


def training_reference(count, train_delay, amplitude):
    symbols = max(count - train_delay, 0)
    bits = prbs15_bits(2 * symbols)
    ref_i = np.zeros(count, dtype=np.int64)
    ref_q = np.zeros(count, dtype=np.int64)
    ref_i[train_delay:] = amplitude * (1 - 2 * bits[0::2])
    ref_q[train_delay:] = amplitude * (1 - 2 * bits[1::2])
    return ref_i, ref_q


def lms_equalize(z_i, z_q, taps, ref_i, ref_q, mu_shift, lms_delay, calibrating=None, bypassed=None):
    """Equalizer with sign-error LMS, update of sample m used from e[m + lms_delay].

    With calibrating given, only the samples it marks make an update. A sample that bypassed marks
    leaves as z[m] and makes no update. The last result counts the clamped updates of each tap as
    [I high, I low, Q high, Q low].
    """
    count = len(z_i)
    eq_taps = len(taps)
    accum = np.array([[tap_i << 10, tap_q << 10] for tap_i, tap_q in taps], dtype=np.int64)
    hist_i = np.zeros(eq_taps, dtype=np.int64)
    hist_q = np.zeros(eq_taps, dtype=np.int64)
    e_i = np.zeros(count, dtype=np.int64)
    e_q = np.zeros(count, dtype=np.int64)
    pending = [None] * count
    eq_saturated = 0
    tap_clamps = np.zeros((eq_taps, 4), dtype=np.int64)
    low, high = -(1 << 23), (1 << 23) - 1

    for m in range(count):
        if m >= lms_delay and pending[m - lms_delay] is not None:
            raw = accum + pending[m - lms_delay]
            accum = np.clip(raw, low, high)
            tap_clamps[:, 0::2] += raw > high
            tap_clamps[:, 1::2] += raw < low

        hist_i = np.roll(hist_i, 1)
        hist_q = np.roll(hist_q, 1)
        hist_i[0] = z_i[m]
        hist_q[0] = z_q[m]
        if bypassed is not None and bypassed[m]:
            e_i[m] = z_i[m]
            e_q[m] = z_q[m]
            continue

        w_i = accum[:, 0] >> 10
        w_q = accum[:, 1] >> 10
        acc_i = int(np.sum(w_i * hist_i - w_q * hist_q))
        acc_q = int(np.sum(w_i * hist_q + w_q * hist_i))
        out_i = acc_i >> 12
        out_q = acc_q >> 12
        e_i[m] = min(max(out_i, -32768), 32767)
        e_q[m] = min(max(out_q, -32768), 32767)
        eq_saturated += (e_i[m] != out_i) + (e_q[m] != out_q)

        sign_i = 1 if ref_i[m] - e_i[m] >= 0 else -1
        sign_q = 1 if ref_q[m] - e_q[m] >= 0 else -1
        step = np.empty((eq_taps, 2), dtype=np.int64)
        step[:, 0] = (sign_i * hist_i + sign_q * hist_q) >> mu_shift
        step[:, 1] = (sign_q * hist_i - sign_i * hist_q) >> mu_shift
        if calibrating is None or calibrating[m]:
            pending[m] = step

    final = [(int(w >> 10), int(v >> 10)) for w, v in accum]
    return e_i, e_q, final, int(eq_saturated), tap_clamps


def rotate(e_i, e_q, cos, sin):
    r_i, sat_i = sat16((e_i * cos - e_q * sin) >> 15)
    r_q, sat_q = sat16((e_i * sin + e_q * cos) >> 15)
    return r_i, r_q, sat_i + sat_q


@dataclass
class BandResult:
    band_i: np.ndarray
    band_q: np.ndarray
    status: int
    miss_count: int
    taps: list
    saturations: dict
    stages: dict


# WRITES IN TRAFFIC
# A write in traffic is given by the cycle c in which its reg_valid rises at the band channel's
# pin, counted from converter sample 0, and lands at the end of c + 1. The deskew buffer takes a
# new delay at the frame of four cycles after the one it lands in, and the fill restarts at band
# sample 2 floor(c / 4) - DESKEW_LEAD. Band sample m is a calibration sample when cal_en is set in
# cycle 2m + CALIBRATION_CYCLE, and the equalizer passes it through without an update when
# eq_bypass is set in cycle 2m + BYPASS_CYCLE. A CTRL write sets or clears both from cycle c + 2.
DESKEW_LEAD = 6
CALIBRATION_CYCLE = 28
BYPASS_CYCLE = 27


def deskew_restart(cycle):
    """First band sample of the fill that a DESKEW write with reg_valid in cycle c restarts."""
    return 2 * (cycle // 4) - DESKEW_LEAD


def deskew_restarts(y, depth, restarts):
    """Deskew output with DESKEW writes in traffic, restarts as (first band sample, new delay)."""
    z = delay(y, depth)
    for first, new_depth in sorted(restarts):
        if first < 0:
            raise ValueError("DESKEW write in traffic before the fill has started")
        moved = delay(y, new_depth)
        moved[first:first + new_depth] = 0
        z[first:] = moved[first:]
    return z


def calibration_schedule(samples, config, events):
    """Calibration samples and the training reference of each run of them.

    events are (cycle, offset, data) band writes in traffic. A rise of cal_en restarts the PRBS
    and the reference delay, with TRAIN as it stands at the run's first sample.
    """
    cycles = CALIBRATION_CYCLE + 2 * np.arange(samples)
    calibrating = np.full(samples, config.cal_en, dtype=bool)
    train = [(-1, config.train_delay, config.train_amplitude)]
    for cycle, offset, data in events:
        if offset == 0x00:
            calibrating[cycles >= cycle + 2] = bool(data & 1)
        elif offset == 0x30:
            train.append((cycle + 2, data & 0xFF, (data >> 16) & 0xFFFF))
    ref_i = np.zeros(samples, dtype=np.int64)
    ref_q = np.zeros(samples, dtype=np.int64)
    m = 0
    while m < samples:
        if not calibrating[m]:
            m += 1
            continue
        end = m
        while end < samples and calibrating[end]:
            end += 1
        train_delay, amplitude = [(d, a) for cycle, d, a in train if cycle <= cycles[m]][-1]
        ref_i[m:end], ref_q[m:end] = training_reference(end - m, train_delay, amplitude)
        m = end
    return calibrating, ref_i, ref_q


def bypass_schedule(samples, config, events):
    """Band samples that the equalizer passes through, with CTRL writes in traffic in events."""
    cycles = BYPASS_CYCLE + 2 * np.arange(samples)
    bypassed = np.full(samples, config.eq_bypass, dtype=bool)
    for cycle, offset, data in events:
        if offset == 0x00:
            bypassed[cycles >= cycle + 2] = bool(data & 2)
    return bypassed


def band_front(adc, valid, config, lms_delay=LMS_DELAY, events=()):
    """Band channel up to the equalizer output, which the phase loop never reaches.

    events are writes in traffic as (cycle, offset, data), of DESKEW, CTRL and TRAIN.
    """
    for cycle, offset, data in events:
        if offset not in (0x00, 0x18, 0x30):
            raise ValueError(f"band write of offset 0x{offset:02X} in traffic is not modelled")
    x, missing = input_stage(adc, valid)
    t, trim_sat = trim(x, config.offset, config.gain)
    m_i, m_q = nco_mixer(t, config.nco_freq, config.nco_phase)
    y_i, dec_sat_i = halfband_decimator(m_i)
    y_q, dec_sat_q = halfband_decimator(m_q)
    restarts = [(deskew_restart(cycle), data & 0xFF) for cycle, offset, data in events if offset == 0x18]
    z_i = deskew_restarts(y_i, config.deskew, restarts)
    z_q = deskew_restarts(y_q, config.deskew, restarts)

    taps = list(config.taps)
    tap_clamps = np.zeros((len(taps), 4), dtype=np.int64)
    calibrating, ref_i, ref_q = calibration_schedule(len(z_i), config, events)
    bypassed = bypass_schedule(len(z_i), config, events)
    if bypassed.all():
        e_i, e_q, eq_sat = z_i.copy(), z_q.copy(), 0
    elif calibrating.any() or bypassed.any():
        e_i, e_q, taps, eq_sat, tap_clamps = lms_equalize(z_i, z_q, taps, ref_i, ref_q, config.mu_shift,
                                                           lms_delay, calibrating, bypassed)
    else:
        e_i, e_q, eq_sat = equalize(z_i, z_q, taps)

    saturations = {
        "trim": trim_sat,
        "decimator": dec_sat_i + dec_sat_q,
        "equalizer": eq_sat,
        "lms_tap": int(tap_clamps.sum()),
    }
    stages = {"x": x, "t": t, "m_i": m_i, "m_q": m_q, "y_i": y_i, "y_q": y_q,
              "z_i": z_i, "z_q": z_q, "e_i": e_i, "e_q": e_q, "tap_clamps": tap_clamps}
    return BandResult(None, None, 0, min(missing, 0xFFFF), taps, saturations, stages)


def band_rotate(front, phasor_cos, phasor_sin):
    """Rotator and status of a band whose equalizer output is in front.stages."""
    e_i = front.stages["e_i"]
    e_q = front.stages["e_q"]
    cos = np.broadcast_to(np.asarray(phasor_cos, dtype=np.int64), e_i.shape)
    sin = np.broadcast_to(np.asarray(phasor_sin, dtype=np.int64), e_i.shape)
    b_i, b_q, rot_sat = rotate(e_i, e_q, cos, sin)

    saturations = dict(front.saturations, rotator=rot_sat)
    saturations = {unit: saturations[unit] for unit in ("trim", "decimator", "equalizer", "rotator", "lms_tap")}
    status = 0
    for bit, hit in enumerate([front.miss_count, *saturations.values()]):
        if hit:
            status |= 1 << bit
    return BandResult(b_i, b_q, status, front.miss_count, front.taps, saturations, front.stages)


def band_channel(adc, valid, config, phasor_cos, phasor_sin, lms_delay=LMS_DELAY):
    """One band channel from converter sample 0, returns band samples m = 0 .. len(adc)/2 - 1."""
    return band_rotate(band_front(adc, valid, config, lms_delay), phasor_cos, phasor_sin)


# STITCHER UNITS
def crossover_filter(b):
    return sat16(fir(b, CROSSOVER) >> 15)


def interpolate(u):
    even, saturated = sat16(fir(u, INTERPOLATOR) >> 4)
    v = np.empty(2 * len(u), dtype=np.int64)
    v[0::2] = even
    v[1::2] = delay(u, 1)
    return v, saturated


def fixed_rotation(v_i, v_q, step, start=0):
    """Rotate by step eighths of a turn per output sample, first sample at output index start.

    The result is not saturated. Odd angles reach 46341, so w needs 17 bits.
    """
    angle = (step * (start + np.arange(len(v_i), dtype=np.int64))) % 8
    x, y = v_i, v_q
    plus = ((x + y) * HALF_ROOT) >> 15
    minus = ((x - y) * HALF_ROOT) >> 15
    neg_plus = (-(x + y) * HALF_ROOT) >> 15
    neg_minus = (-(x - y) * HALF_ROOT) >> 15
    w_i = np.select([angle == a for a in range(8)],
                    [x, minus, -y, neg_plus, -x, neg_minus, y, plus])
    w_q = np.select([angle == a for a in range(8)],
                    [y, plus, x, minus, -y, neg_plus, -x, neg_minus])
    return w_i, w_q


def summing_adder(w_i, w_q):
    wb_i, sat_i = sat16(np.sum(w_i, axis=0))
    wb_q, sat_q = sat16(np.sum(w_q, axis=0))
    return wb_i, wb_q, sat_i + sat_q


@dataclass
class StitcherResult:
    wb_i: np.ndarray
    wb_q: np.ndarray
    status: int
    saturations: dict
    w_i: np.ndarray            # rotated band samples at the adder inputs, 17 bits
    w_q: np.ndarray

    def pair(self, crossover):
        """Overlap pair of crossover k per output sample as stored: (a = band k+1, b = band k)."""
        a = sat16(self.w_i[crossover + 1])[0] + 1j * sat16(self.w_q[crossover + 1])[0]
        b = sat16(self.w_i[crossover])[0] + 1j * sat16(self.w_q[crossover])[0]
        return a, b


def quarter_turns(i, q, turns):
    """(i + jq) * j^turns, turns in 0..3 per sample, no saturation."""
    turns = np.asarray(turns) % 4
    return (np.select([turns == 0, turns == 1, turns == 2], [i, -q, -i], q),
            np.select([turns == 0, turns == 1, turns == 2], [q, i, -q], -i))


def overlap_pairs(result, crossover, frame_sum=None):
    """Pairs written to overlap buffer k, one a frame, as ((a_i, a_q), (b_i, b_q)) arrays.

    Frame f writes in slot k+1, output n = 4f + k + 1. Without frame_sum the pair is that
    output's. With frame_sum each band is turned by j^((1 - k) n), which puts the crossover at
    zero frequency, and the pair is sat16(floor(sum / 4)) of outputs n - 3 .. n, outputs before
    0 counting as zero.
    """
    if frame_sum is None:
        frame_sum = FRAME_SUM
    a, b = result.pair(crossover)
    written = np.arange(crossover + 1, len(a), FRAME)
    if not frame_sum:
        return ((a.real[written].astype(np.int64), a.imag[written].astype(np.int64)),
                (b.real[written].astype(np.int64), b.imag[written].astype(np.int64)))
    n = np.arange(len(a))
    turns = (1 - crossover) * n
    pairs = []
    for z in (a, b):
        i, q = quarter_turns(z.real.astype(np.int64), z.imag.astype(np.int64), turns)
        sums = []
        for part in (i, q):
            total = np.convolve(part, np.ones(FRAME, dtype=np.int64))[:len(part)]
            sums.append(sat16(total[written] >> 2)[0])
        pairs.append(tuple(sums))
    return tuple(pairs)


def stitcher(band_i, band_q):
    """Stitcher datapath from band sample 0 of all four bands."""
    saturations = {"crossover": 0, "interpolator": 0}
    w_i = []
    w_q = []
    for k in range(BANDS):
        u_i, sat_ui = crossover_filter(band_i[k])
        u_q, sat_uq = crossover_filter(band_q[k])
        v_i, sat_vi = interpolate(u_i)
        v_q, sat_vq = interpolate(u_q)
        r_i, r_q = fixed_rotation(v_i, v_q, ROTATION_STEPS[k])
        saturations["crossover"] += sat_ui + sat_uq
        saturations["interpolator"] += sat_vi + sat_vq
        w_i.append(r_i)
        w_q.append(r_q)
    w_i = np.array(w_i)
    w_q = np.array(w_q)
    wb_i, wb_q, sum_sat = summing_adder(w_i, w_q)
    saturations["sum"] = sum_sat
    status = 1 if sum_sat else 0
    return StitcherResult(wb_i, wb_q, status, saturations, w_i, w_q)


# LOOP ARITHMETIC
def phase_error(p_re, p_im):
    """Im(p) normalised by the leading one of |Re p| | |Im p|, truncated toward zero."""
    mag_re = abs(p_re)
    mag_im = abs(p_im)
    leading = (mag_re | mag_im).bit_length() - 1
    if leading < 0:
        return 0
    shift = 11 - leading
    scaled = mag_im << shift if shift >= 0 else mag_im >> -shift
    return -scaled if p_im < 0 else scaled


def magnitude(re, im):
    a, b = abs(re), abs(im)
    return max(a, b) + (min(a, b) >> 1)


def sat24(value):
    return max(-INTEG_LIMIT - 1, min(INTEG_LIMIT, value))


@dataclass
class CrossoverLoop:
    """Integrator, phase accumulator and coherence averages of one crossover."""
    kp: int = KP
    ki: int = KI
    coh_thresh: int = COH_THRESH
    coh_shift: int = COH_SHIFT
    integ: int = 0
    phase: int = 0
    avg_re: int = 0
    avg_im: int = 0
    avg_mag: int = 0
    hold_seen: bool = False
    limit_seen: bool = False
    full_averages: bool = FRAME_SUM
    acc_re: int = 0
    acc_im: int = 0
    acc_mag: int = 0

    def low_coherence(self):
        top = (1 << 32) - 1
        span = magnitude(min(abs(self.avg_re), top), min(abs(self.avg_im), top))
        return span * 256 <= self.coh_thresh * min(self.avg_mag, top)

    def update(self, a, b, loop_en=True):
        """One update from the pair (a = band k+1, b = band k), each (i, q); returns (e, held)."""
        p_re = a[0] * b[0] + a[1] * b[1]
        p_im = a[1] * b[0] - a[0] * b[1]
        error = phase_error(p_re, p_im)

        # the hold decision uses the averages as they stood before this pair
        hold = self.low_coherence()
        shift = self.coh_shift
        if self.full_averages:
            # the accumulators keep the bits that a floored average drops, so a small or
            # vanishing input cannot leave the average stuck below zero
            self.acc_re += p_re - (self.acc_re >> shift)
            self.acc_im += p_im - (self.acc_im >> shift)
            self.acc_mag += magnitude(p_re, p_im) - (self.acc_mag >> shift)
            self.avg_re = self.acc_re >> shift
            self.avg_im = self.acc_im >> shift
            self.avg_mag = self.acc_mag >> shift
        else:
            self.avg_re += (p_re - self.avg_re) >> shift
            self.avg_im += (p_im - self.avg_im) >> shift
            self.avg_mag += (magnitude(p_re, p_im) - self.avg_mag) >> shift
        if not loop_en:
            return error, True
        self.hold_seen |= hold
        if hold:
            return error, True

        kp_term = (error * self.kp) >> KP_SHIFT
        ki_term = (error * self.ki) >> KI_SHIFT
        integ_old = self.integ
        self.integ = sat24(self.integ + ki_term)
        self.limit_seen |= self.integ != integ_old + ki_term
        self.phase = (self.phase - (integ_old + kp_term)) % PHASE_TURN
        return error, False


# CLOSED LOOP
# Cycles of the adder time base, in which output n is at the summing adder's inputs in cycle n.
# The band channel puts band sample m on its bus in its cycle 2m + 35, two transport stages
# carry it to the stitcher, and the stitcher's own pipeline takes 9 more cycles to the adder, so
# output 2m is at the adder in band-channel cycle 2m + 46.
BAND_OUT = 35
TRANSPORT = 2
STITCHER_FORWARD = 9
ADDER_CYCLE = BAND_OUT + TRANSPORT + STITCHER_FORWARD
PHASOR_TAKEN = 30      # band sample m uses the phasor at the band pins in cycle 2m + 30
PHASOR_LOOKBACK = ADDER_CYCLE - PHASOR_TAKEN + TRANSPORT
INTEG_STEP = 12        # pair at the adder to its step in INTEG k
PHASE_STEP = 13        # pair at the adder to its step in PHASE k
PHASOR_STEP = 16       # pair at the adder to the phasor it gives at the stitcher pins
CROSSOVER_HISTORY = len(CROSSOVER) - 1 + len(INTERPOLATOR) - 1


def phase_step_cycle(k, f):
    """Cycle in which crossover k takes its step of frame f, which PHASE k shows from the next."""
    return FRAME * f + k + 1 + ADDER_CYCLE + PHASE_STEP - 1


def phase_write_frame(k, cycle):
    """First frame of crossover k whose step starts from a PHASE k write with reg_valid at the
    stitcher pin in cycle. The write lands at the end of cycle + 1; a step taken in that cycle or
    before is overwritten, and the steps from cycle + 2 on continue from the written value."""
    return max(0, -(-(cycle + 2 - phase_step_cycle(k, 0)) // FRAME))


@dataclass
class LoopTrace:
    """Register values of each crossover after its pair of frame f, which is output 4f + k + 1."""
    integ: np.ndarray
    phase: np.ndarray
    error: np.ndarray
    held: np.ndarray
    loops: list


def pair_at(w_i, w_q, crossover, n):
    """Frame-summed pair of output n as the overlap buffer stores it: ((a_i, a_q), (b_i, b_q))."""
    turns = (1 - crossover) * np.arange(max(n - 3, 0), n + 1)
    pair = []
    for band in (crossover + 1, crossover):
        i = sat16(w_i[band, max(n - 3, 0):n + 1])[0]
        q = sat16(w_q[band, max(n - 3, 0):n + 1])[0]
        i, q = quarter_turns(i, q, turns)
        pair.append((int(sat16(int(np.sum(i)) >> 2)[0]), int(sat16(int(np.sum(q)) >> 2)[0])))
    return pair[0], pair[1]


def stitcher_block(b_i, b_q, first, last):
    """Adder inputs w of outputs 2 first .. 2 last - 1, from band samples up to last - 1."""
    start = max(first - CROSSOVER_HISTORY, 0)
    w_i = []
    w_q = []
    for k in range(BANDS):
        u_i, _ = crossover_filter(b_i[k, start:last])
        u_q, _ = crossover_filter(b_q[k, start:last])
        v_i, _ = interpolate(u_i)
        v_q, _ = interpolate(u_q)
        r_i, r_q = fixed_rotation(v_i, v_q, ROTATION_STEPS[k], start=2 * start)
        w_i.append(r_i[2 * (first - start):])
        w_q.append(r_q[2 * (first - start):])
    return np.array(w_i), np.array(w_q)


def closed_loop(fronts, stitcher_config, block=16, phase_writes=()):
    """Band rotators and stitcher with the phase loops closed, from the equalizer outputs.

    Band sample m of band k+1 is rotated with the phasor that stood at the stitcher pins at
    t = 2m - PHASOR_LOOKBACK. That phasor is refreshed once a frame, in slot k + 1, from the
    accumulator as it stood after the pair of output t - PHASOR_STEP. A block of band samples
    needs only pairs that earlier blocks have formed, because PHASOR_LOOKBACK + PHASOR_STEP
    is at least twice the block.

    phase_writes are PHASE k writes in traffic as (cycle, k, data), with the cycle of reg_valid at
    the stitcher pin. Each replaces the accumulator before the step of frame
    phase_write_frame(k, cycle) and leaves the integrator as it is. The trace's phase holds the
    accumulator after each step, so a write is seen in it only from that step on.
    """
    assert 2 * block <= PHASOR_LOOKBACK + PHASOR_STEP
    e_i = np.array([front.stages["e_i"] for front in fronts])
    e_q = np.array([front.stages["e_q"] for front in fronts])
    samples = e_i.shape[1]
    outputs = 2 * samples
    frames = outputs // FRAME

    config = stitcher_config
    loops = [CrossoverLoop(kp=config.kp, ki=config.ki, coh_thresh=config.coh_thresh,
                           coh_shift=config.coh_shift, phase=config.phase[k]) for k in range(CROSSOVERS)]
    integ = np.zeros((CROSSOVERS, frames), dtype=np.int64)
    phase = np.zeros((CROSSOVERS, frames), dtype=np.int64)
    error = np.zeros((CROSSOVERS, frames), dtype=np.int64)
    held = np.ones((CROSSOVERS, frames), dtype=bool)

    cos = np.zeros((BANDS, samples), dtype=np.int64)
    sin = np.zeros((BANDS, samples), dtype=np.int64)
    cos[0], sin[0] = phasor(config.band0_phase)
    b_i = np.zeros((BANDS, samples), dtype=np.int64)
    b_q = np.zeros((BANDS, samples), dtype=np.int64)
    w_i = np.zeros((BANDS, outputs), dtype=np.int64)
    w_q = np.zeros((BANDS, outputs), dtype=np.int64)
    next_pair = [k + 1 for k in range(CROSSOVERS)]
    pending = [sorted((phase_write_frame(k, cycle), cycle, data & 0xFFFFFF)
                      for cycle, crossover, data in phase_writes if crossover == k)
               for k in range(CROSSOVERS)]

    for first in range(0, samples, block):
        last = min(first + block, samples)

        # phasors of bands 1 to 3
        for k in range(CROSSOVERS):
            for m in range(first, last):
                t = 2 * m - PHASOR_LOOKBACK
                refresh = t - ((t - (k + 1)) % FRAME)
                f = (refresh - PHASOR_STEP - (k + 1)) // FRAME
                value = phase[k, f] if f >= 0 else config.phase[k]
                cos[k + 1, m], sin[k + 1, m] = phasor(value)

        r_i, r_q, _ = rotate(e_i[:, first:last], e_q[:, first:last], cos[:, first:last], sin[:, first:last])
        b_i[:, first:last] = r_i
        b_q[:, first:last] = r_q
        w_i[:, 2 * first:2 * last], w_q[:, 2 * first:2 * last] = stitcher_block(b_i, b_q, first, last)

        # pairs complete in this block, one a frame per crossover
        for k in range(CROSSOVERS):
            while next_pair[k] < 2 * last:
                n = next_pair[k]
                f = (n - k - 1) // FRAME
                while pending[k] and pending[k][0][0] <= f:
                    loops[k].phase = pending[k].pop(0)[2]
                a, b = pair_at(w_i, w_q, k, n)
                error[k, f], held[k, f] = loops[k].update(a, b, config.loop_en)
                integ[k, f] = loops[k].integ
                phase[k, f] = loops[k].phase
                next_pair[k] += FRAME

    return cos, sin, LoopTrace(integ, phase, error, held, loops)


def loop_status(loops):
    """STATUS bits 1 to 6 of the stitcher from the loops' sticky events."""
    status = 0
    for k, loop in enumerate(loops):
        status |= (int(loop.limit_seen) << (1 + k)) | (int(loop.hold_seen) << (4 + k))
    return status


# RECEIVER
def static_phasors(stitcher_config):
    """Phasors with the loop holding: band 0 from BAND0_PHASE, band k+1 from crossover k."""
    phases = [stitcher_config.band0_phase] + list(stitcher_config.phase)
    return [tuple(int(v) for v in phasor(phase)) for phase in phases]


def receiver(adc, valid, writes, eq_taps=EQ_TAPS, lms_delay=LMS_DELAY, trace=False, timed=()):
    """Whole datapath, adc and valid shaped (4, samples).

    writes come before sample 0. timed are writes in traffic as (cycle, AHB address, data), with
    the cycle of reg_valid at the partition pins: band writes, and PHASE k writes while the loops
    run. With loop_en written the loops run closed from sample 0. With trace the loop trace comes
    third, and it is None while the loop holds.
    """
    bands, stitcher_config = configure(writes, eq_taps)
    events = [[] for _ in range(BANDS)]
    phase_writes = []
    for cycle, address, data in sorted(timed):
        target = address >> 8
        offset = address & 0xFF
        if 1 <= target <= BANDS:
            events[target - 1].append((cycle, offset, data))
        elif target == 5 and offset in (0x30, 0x34, 0x38) and stitcher_config.loop_en:
            phase_writes.append((cycle, (offset - 0x30) >> 2, data))
        else:
            raise ValueError(f"write to 0x{address:03X} in traffic is not modelled")
    fronts = [band_front(adc[k], valid[k], bands[k], lms_delay, events[k]) for k in range(BANDS)]
    loop_trace = None
    if stitcher_config.loop_en:
        cos, sin, loop_trace = closed_loop(fronts, stitcher_config, phase_writes=phase_writes)
        results = [band_rotate(fronts[k], cos[k], sin[k]) for k in range(BANDS)]
    else:
        phasors = static_phasors(stitcher_config)
        results = [band_rotate(fronts[k], *phasors[k]) for k in range(BANDS)]
    band_i = np.array([r.band_i for r in results])
    band_q = np.array([r.band_q for r in results])
    stitched = stitcher(band_i, band_q)
    if loop_trace is not None:
        stitched.status |= loop_status(loop_trace.loops)
    if trace:
        return results, stitched, loop_trace
    return results, stitched
