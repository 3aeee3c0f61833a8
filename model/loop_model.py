#!/usr/bin/env python3
import argparse
from multiprocessing import Pool
from dataclasses import dataclass, field

import numpy as np

import sbc_model as sm

# TIMING
# Figures in clk_sample cycles. The adder time base counts output n at the summing-adder inputs.
FRAME = 4
READ_WAIT = 3          # write in slot k+1, read in slot k of the next frame
READ_LATENCY = 2       # read slot to registered read data
INTEG_DELAY = 12       # pair at the adder inputs to the integrator register
PHASE_DELAY = 13       # pair at the adder inputs to the phase accumulator
PHASOR_DELAY = 16      # pair at the adder inputs to phasor k+1 at the stitcher pins
TRANSPORT = sm.TRANSPORT   # top register stages, each way
ROTATOR_DELAY = 5      # phasor at the band pins to the band sample using it, 6 in the other phase
FORWARD = TRANSPORT + sm.STITCHER_FORWARD   # band_i at the band pins to output 2m at the adder inputs
BUDGET = 24            # registered read data to band output, worst phase
BLOCK = 16             # band samples per step of the signal path
CROSSOVER_MHZ = (-250.0, 0.0, 250.0)
BAND_CENTRE_MHZ = (-375.0, -125.0, 125.0, 375.0)
UNITS_PER_DEGREE = sm.PHASE_TURN / 360.0


def first_band_sample(pair_n, extra):
    """First band sample m that uses the update from the pair of output pair_n."""
    phasor_at_band = pair_n + PHASOR_DELAY + extra + TRANSPORT
    return -(-(phasor_at_band + ROTATOR_DELAY + FORWARD) // 2)


def band_time(m):
    """Cycle at which band sample m appears at band_i, in the adder time base."""
    return 2 * m - FORWARD


def latency(crossover, extra=0):
    """Registered read data to the corrected band sample, for crossover k."""
    pair_n = crossover + 1
    read_data = pair_n + READ_WAIT + READ_LATENCY
    return band_time(first_band_sample(pair_n, extra)) - read_data


def budget_extra():
    """Largest added pipeline delay that keeps every crossover within the latency budget."""
    extra = 0
    while max(latency(k, extra + 1) for k in range(sm.CROSSOVERS)) <= BUDGET:
        extra += 1
    return extra


@dataclass
class LoopSettings:
    kp: int = sm.KP
    ki: int = sm.KI
    coh_thresh: int = sm.COH_THRESH
    coh_shift: int = sm.COH_SHIFT
    enable_cycle: int = 0             # loop_en rises here, the averages run from the start
    at_budget: bool = False           # stretch every crossover to the latency budget
    integ_sign: int = +1              # +1: integ += ki_term
    phase_sign: int = -1              # -1: phase -= (integ_old + kp_term)
    frame_sum: bool = sm.FRAME_SUM    # frame-summed pairs and full-precision averages

    def extra(self, crossover):
        return budget_extra() if self.at_budget else 0


class SignedLoop(sm.CrossoverLoop):
    """Crossover loop whose update signs can be flipped, to show which signs settle."""

    def __init__(self, settings):
        super().__init__(kp=settings.kp, ki=settings.ki, coh_thresh=settings.coh_thresh,
                         coh_shift=settings.coh_shift, full_averages=settings.frame_sum)
        self.integ_sign = settings.integ_sign
        self.phase_sign = settings.phase_sign

    def update(self, a, b, loop_en=True):
        if self.integ_sign == +1 and self.phase_sign == -1:
            return super().update(a, b, loop_en)
        integ_old, phase_old = self.integ, self.phase
        error, held = super().update(a, b, loop_en)
        if not held:
            kp_term = (error * self.kp) >> sm.KP_SHIFT
            ki_term = (error * self.ki) >> sm.KI_SHIFT
            self.integ = sm.sat24(integ_old + self.integ_sign * ki_term)
            self.phase = (phase_old + self.phase_sign * (integ_old + kp_term)) % sm.PHASE_TURN
        return error, held


# LINEAR DESIGN
def loop_gains(kp, ki, detector_gain):
    """Proportional and integral gain per frame in radians per radian of error."""
    scale = 2 * np.pi * detector_gain / sm.PHASE_TURN
    return scale * kp / (1 << sm.KP_SHIFT), scale * ki / (1 << sm.KI_SHIFT)


def loop_delay_cycles(crossover, extra=0, frame_sum=sm.FRAME_SUM):
    """Pair at the adder to the first adder output it corrects, plus the filters' group delay."""
    pair_n = crossover + 1
    crossover_group = 2 * 9              # 19-tap halfband at the band rate
    interpolator_group = 3
    frame_group = 1.5 if frame_sum else 0
    return (2 * first_band_sample(pair_n, extra) - pair_n + crossover_group + interpolator_group
            + frame_group)


def worst_delay(at_budget, frame_sum=sm.FRAME_SUM):
    return max(loop_delay_cycles(k, budget_extra() if at_budget else 0, frame_sum) for k in range(sm.CROSSOVERS))


def open_loop(omega, kp, ki, detector_gain, delay_frames):
    gp, gi = loop_gains(kp, ki, detector_gain)
    z = np.exp(1j * omega)
    accumulate = 1 / (z - 1)
    return z ** -delay_frames * accumulate * (gp + gi * accumulate)


def margins(kp, ki, detector_gain, delay_cycles):
    """Unity-gain frequency (rad per frame), phase margin (deg) and gain margin (dB)."""
    delay_frames = delay_cycles / FRAME
    omega = np.logspace(-5, np.log10(np.pi), 100000)
    response = open_loop(omega, kp, ki, detector_gain, delay_frames)
    phase = np.unwrap(np.angle(response))
    unity = np.argmax(np.abs(response) < 1)
    crossing = np.argmax(phase < -np.pi)
    return (omega[unity], 180 + np.degrees(phase[unity]),
            -20 * np.log10(np.abs(response[crossing])))


def damping(kp, ki, detector_gain):
    gp, gi = loop_gains(kp, ki, detector_gain)
    return gp / (2 * np.sqrt(gi))


def linear_step(kp, ki, detector_gain, delay_cycles, frames=4000, step_deg=10.0):
    """Error per frame after a phase step, linear loop with the full delay."""
    gp, gi = loop_gains(kp, ki, detector_gain)
    delay_frames = int(np.ceil(delay_cycles / FRAME))
    phase = np.zeros(frames + 1)
    error = np.zeros(frames)
    integ = 0.0
    for j in range(frames):
        error[j] = step_deg + (phase[j - delay_frames] if j >= delay_frames else 0.0)
        integ_old = integ
        integ += gi * error[j]
        phase[j + 1] = phase[j] - (integ_old + gp * error[j])
    return error


def settle_cycles(error, threshold, start=0, step=FRAME):
    outside = np.nonzero(np.abs(error[start:]) > threshold)[0]
    return (outside[-1] + 1) * step if len(outside) else 0


# STIMULUS
@dataclass
class Stimulus:
    """Band signals at 500 MS/s before the rotators, and each band's common parts."""
    bands: np.ndarray
    common: dict = field(default_factory=dict)   # (band, crossover) -> component


def to_bands(wideband):
    """Split a 1 GS/s complex signal into the four bands through the decimating halfband."""
    n = np.arange(len(wideband))
    taps = sm.HALFBAND / 32768.0
    out = []
    for centre in BAND_CENTRE_MHZ:
        mixed = wideband * np.exp(-2j * np.pi * centre / 1000.0 * n)
        out.append(np.convolve(mixed, taps)[:len(n)][1::2])
    return np.array(out)


def crossover_tone(crossover, offset_mhz, amplitude, cycles):
    n = np.arange(cycles)
    return amplitude * np.exp(2j * np.pi * (CROSSOVER_MHZ[crossover] + offset_mhz) / 1000.0 * n)


def crossover_noise(crossover, width_mhz, rms, cycles, rng):
    white = rng.normal(size=cycles) + 1j * rng.normal(size=cycles)
    spectrum = np.fft.fft(white)
    freq = np.fft.fftfreq(cycles, 1e-3)
    spectrum[np.abs(freq) > width_mhz / 2] = 0
    shaped = np.fft.ifft(spectrum)
    shaped *= rms / np.sqrt(np.mean(np.abs(shaped) ** 2))
    n = np.arange(cycles)
    return shaped * np.exp(2j * np.pi * CROSSOVER_MHZ[crossover] / 1000.0 * n)


def build_stimulus(cycles, common, band_noise_rms, rng):
    """common: crossover -> 1 GS/s signal seen by both of its bands."""
    samples = cycles // 2
    bands = np.zeros((sm.BANDS, samples), dtype=complex)
    parts = {}
    for crossover, signal in common.items():
        split = to_bands(signal)
        for band in (crossover, crossover + 1):
            parts[(band, crossover)] = split[band]
            bands[band] += split[band]
    bands += band_noise_rms / np.sqrt(2) * (rng.normal(size=bands.shape)
                                            + 1j * rng.normal(size=bands.shape))
    return Stimulus(bands, parts)


def path_phases(samples, start_deg=(0, 0, 0, 0), steps=(), ramps=()):
    """Phase of each converter path per band sample (rad).

    steps: (band, sample, degrees); ramps: (band, first sample, last sample, final offset in kHz).
    """
    phase = np.tile(np.radians(np.asarray(start_deg, dtype=float))[:, None], (1, samples))
    for band, sample, degrees in steps:
        phase[band, sample:] += np.radians(degrees)
    for band, first, last, khz in ramps:
        m = np.arange(samples)
        offset = np.clip((m - first) / (last - first), 0, 1) * khz * 1e3
        phase[band] += 2 * np.pi * np.cumsum(offset) * 2e-9
    return phase


# CYCLE-STEPPED LOOP
@dataclass
class Trace:
    path_phase: np.ndarray     # converter path phase per band and band sample (rad)
    phasors: np.ndarray        # applied phasor per band and band sample, complex, unit scale
    error: np.ndarray          # detector output per crossover and frame
    held: np.ndarray
    integ: np.ndarray          # register values at the end of each frame
    phase: np.ndarray
    loops: list


def run_loop(stimulus, path_phase, settings, band0_phase=0, start_phase=(0, 0, 0)):
    """Close the loop over the stimulus, stepping cycle t = output index at the adder inputs.

    Band sample m reaches the adder as output 2m at t = 2m and was rotated with the phasor
    that stood at the stitcher pins at t = 2m - 18. The signal path runs in blocks of
    BLOCK band samples, which need only updates that earlier blocks have made.
    """
    samples = stimulus.bands.shape[1]
    cycles = 2 * samples
    frames = cycles // FRAME
    signal = stimulus.bands * np.exp(1j * path_phase)
    band_i = np.round(signal.real).astype(np.int64)
    band_q = np.round(signal.imag).astype(np.int64)

    loops = [SignedLoop(settings) for _ in range(sm.CROSSOVERS)]
    for loop, phase in zip(loops, start_phase):
        loop.phase = phase
    extra = [settings.extra(k) for k in range(sm.CROSSOVERS)]
    lookback = TRANSPORT + ROTATOR_DELAY + FORWARD
    assert 2 * (BLOCK - 1) - lookback - PHASOR_DELAY + READ_WAIT < 0

    cos = np.zeros((sm.BANDS, samples), dtype=np.int64)
    sin = np.zeros((sm.BANDS, samples), dtype=np.int64)
    pending = [[] for _ in range(sm.BANDS)]     # (cycle at the stitcher pins, phase)
    pins = [band0_phase] + list(start_phase)

    history = len(sm.CROSSOVER) - 1
    b_i = np.zeros((sm.BANDS, samples + history), dtype=np.int64)
    b_q = np.zeros_like(b_i)
    u_i = np.zeros((sm.BANDS, samples + 3), dtype=np.int64)
    u_q = np.zeros_like(u_i)
    w_i = np.zeros((sm.BANDS, cycles), dtype=np.int64)
    w_q = np.zeros_like(w_i)
    crossover_taps = sm.CROSSOVER[::-1]
    interpolator_taps = sm.INTERPOLATOR[::-1]
    window = np.lib.stride_tricks.sliding_window_view

    buffer = [None] * sm.CROSSOVERS
    error = np.zeros((sm.CROSSOVERS, frames), dtype=np.int64)
    held = np.ones((sm.CROSSOVERS, frames), dtype=bool)
    integ = np.zeros((sm.CROSSOVERS, frames), dtype=np.int64)
    phase = np.zeros((sm.CROSSOVERS, frames), dtype=np.int64)

    for first in range(0, samples, BLOCK):
        last = min(first + BLOCK, samples)

        # band rotators
        angles = np.zeros((sm.BANDS, last - first), dtype=np.int64)
        angles[0] = band0_phase
        for band in range(1, sm.BANDS):
            queue = pending[band]
            for m in range(first, last):
                while queue and queue[0][0] <= 2 * m - lookback:
                    pins[band] = queue.pop(0)[1]
                angles[band, m - first] = pins[band]
        cos[:, first:last], sin[:, first:last] = sm.phasor(angles)
        r_i, r_q, _ = sm.rotate(band_i[:, first:last], band_q[:, first:last],
                                cos[:, first:last], sin[:, first:last])
        b_i[:, first + history:last + history] = r_i
        b_q[:, first + history:last + history] = r_q

        # crossover filter, interpolator and fixed rotation
        for b, u in ((b_i, u_i), (b_q, u_q)):
            u[:, first + 3:last + 3] = np.clip(
                (window(b[:, first:last + history], history + 1, axis=1) @ crossover_taps) >> 15,
                -32768, 32767)
        v_i = np.zeros((sm.BANDS, 2 * (last - first)), dtype=np.int64)
        v_q = np.zeros_like(v_i)
        for u, v in ((u_i, v_i), (u_q, v_q)):
            even = window(u[:, first:last + 3], 4, axis=1) @ interpolator_taps
            v[:, 0::2] = np.clip(even >> 4, -32768, 32767)
            v[:, 1::2] = u[:, first + 2:last + 2]
        for band in range(sm.BANDS):
            w_i[band, 2 * first:2 * last], w_q[band, 2 * first:2 * last] = sm.fixed_rotation(
                v_i[band], v_q[band], sm.ROTATION_STEPS[band], start=2 * first)

        # overlap buffers and loop updates
        for t in range(2 * first, 2 * last):
            slot = t % FRAME
            frame = t // FRAME
            for k in range(sm.CROSSOVERS):
                if slot == (k + 1) % FRAME:
                    buffer[k] = (t, stored_pair(w_i, w_q, k, t, settings.frame_sum, 0),
                                 stored_pair(w_i, w_q, k, t, settings.frame_sum, 1))
                if slot == k and buffer[k] is not None and buffer[k][0] == t - READ_WAIT:
                    pair_n, a, b = buffer[k]
                    err, hold = loops[k].update(a, b, t >= settings.enable_cycle)
                    error[k, frame] = err
                    held[k, frame] = hold
                    pending[k + 1].append((pair_n + PHASOR_DELAY + extra[k], loops[k].phase))
            if slot == FRAME - 1:
                for k in range(sm.CROSSOVERS):
                    integ[k, frame] = loops[k].integ
                    phase[k, frame] = loops[k].phase

    phasors = (cos + 1j * sin) / 32768.0
    return Trace(path_phase, phasors, error, held, integ, phase, loops)


def stored_pair(w_i, w_q, crossover, n, frame_sum, side):
    """Band k+1 (side 0) or band k (side 1) of the pair of output n, as the buffer stores it."""
    band = crossover + 1 - side
    first = max(n - FRAME + 1, 0) if frame_sum else n
    i = [max(-32768, min(32767, int(v))) for v in w_i[band, first:n + 1]]
    q = [max(-32768, min(32767, int(v))) for v in w_q[band, first:n + 1]]
    if not frame_sum:
        return i[0], q[0]
    total_i = total_q = 0
    for index, (x, y) in enumerate(zip(i, q)):
        turns = ((1 - crossover) * (first + index)) % 4
        x, y = ((x, y), (-y, x), (-x, -y), (y, -x))[turns]
        total_i += x
        total_q += y
    return max(-32768, min(32767, total_i >> 2)), max(-32768, min(32767, total_q >> 2))


def residual_degrees(stimulus, trace, crossover, window=16):
    """Phase of band k+1 against band k at the adder, common part only, per frame.

    The product is summed over the last window frames, which removes the beat of the
    common part with the neighbouring crossover's content.
    """
    hx = sm.CROSSOVER / 32768.0
    hi = np.array([-1, 0, 9, 16, 9, 0, -1]) / 16.0
    out = []
    for band in (crossover + 1, crossover):
        part = stimulus.common[(band, crossover)] * np.exp(1j * trace.path_phase[band]) * trace.phasors[band]
        u = np.convolve(part, hx)[:len(part)]
        stuffed = np.zeros(2 * len(u), dtype=complex)
        stuffed[0::2] = u
        v = np.convolve(stuffed, hi)[:len(stuffed)]
        n = np.arange(len(v))
        out.append(v * np.exp(2j * np.pi * sm.ROTATION_STEPS[band] / 8 * n))
    product = out[0] * np.conj(out[1])
    per_frame = product[:len(product) // FRAME * FRAME].reshape(-1, FRAME).sum(axis=1)
    smoothed = np.convolve(per_frame, np.ones(window))[:len(per_frame)]
    return np.degrees(np.angle(smoothed))


def pair_level(band, crossover, mhz, cycles=4096):
    """Amplitude of a unit wideband tone in band's half of crossover k's frame-summed pair."""
    n = np.arange(cycles)
    part = to_bands(np.exp(2j * np.pi * mhz / 1000.0 * n))[band]
    u = np.convolve(part, sm.CROSSOVER / 32768.0)[:len(part)]
    stuffed = np.zeros(2 * len(u), dtype=complex)
    stuffed[0::2] = u
    v = np.convolve(stuffed, np.array([-1, 0, 9, 16, 9, 0, -1]) / 16.0)[:len(stuffed)]
    w = v * np.exp(2j * np.pi * sm.ROTATION_STEPS[band] / 8 * np.arange(len(v)))
    turned = w * np.exp(-2j * np.pi * CROSSOVER_MHZ[crossover] / 1000.0 * np.arange(len(w)))
    summed = np.convolve(turned, np.ones(FRAME) / FRAME)[:len(turned)]
    return np.sqrt(np.mean(np.abs(summed[len(summed) // 2:]) ** 2))


# SCENARIOS
SPREAD_OFFSETS = (-8.3, 1.1, 9.7)        # MHz from each crossover
CLOSE_OFFSETS = (3.3, -5.1, 7.7)         # beats of 4.4 to 12.8 MHz after the frame sampling


def tones(cycles, amplitude=6000.0, offsets=SPREAD_OFFSETS):
    return {k: crossover_tone(k, offsets[k], amplitude, cycles) for k in range(sm.CROSSOVERS)}


def random_start(rng):
    return [0.0] + list(rng.uniform(-180, 180, 3))


def scenario_tones(settings, seed=1, cycles=24000, offsets=SPREAD_OFFSETS, steps=(), ramps=()):
    rng = np.random.default_rng(seed)
    stimulus = build_stimulus(cycles, tones(cycles, offsets=offsets), 60.0, rng)
    phases = path_phases(cycles // 2, random_start(rng), steps, ramps)
    return stimulus, run_loop(stimulus, phases, settings)


def scenario_single(settings, crossover, seed=6, cycles=16000, start_deg=None, steps=(), ramps=(),
                    offset=None, amplitude=6000.0):
    """Common tone at one crossover only, the other crossovers see no common signal."""
    rng = np.random.default_rng(seed)
    offset = SPREAD_OFFSETS[crossover] if offset is None else offset
    common = {crossover: crossover_tone(crossover, offset, amplitude, cycles)}
    stimulus = build_stimulus(cycles, common, 60.0, rng)
    start = random_start(rng) if start_deg is None else start_deg
    phases = path_phases(cycles // 2, start, steps, ramps)
    return stimulus, run_loop(stimulus, phases, settings)


def scenario_noise(settings, seed=4, cycles=32000, width_mhz=40.0, rms=4000.0):
    rng = np.random.default_rng(seed)
    common = {k: crossover_noise(k, width_mhz, rms, cycles, rng) for k in range(sm.CROSSOVERS)}
    stimulus = build_stimulus(cycles, common, 60.0, rng)
    return stimulus, run_loop(stimulus, path_phases(cycles // 2, random_start(rng)), settings)


def scenario_coherence(settings, seed=5, cycles=32000, width_mhz=40.0, rms=4000.0):
    """Crossover 1 carries no common signal, each of its bands has its own noise there."""
    rng = np.random.default_rng(seed)
    common = {0: crossover_tone(0, 3.3, 6000.0, cycles), 2: crossover_tone(2, 7.7, 6000.0, cycles)}
    stimulus = build_stimulus(cycles, common, 60.0, rng)
    for band in (1, 2):
        stimulus.bands[band] += to_bands(crossover_noise(1, width_mhz, rms, cycles, rng))[band]
    return stimulus, run_loop(stimulus, path_phases(cycles // 2, random_start(rng)), settings)


# FREE TONES
# Each free tone is in one outer band only. The nominal set is the bench's workload run, 162 MHz
# from crossovers 0 and 2, and the other sets sit 60 and 200 MHz away.
FREE_TONES_MHZ = {
    60: ((0, -310.3), (3, 311.1)),
    162: ((0, -411.3), (3, 412.1)),
    200: ((0, -450.7), (3, 449.9)),
}
FREE_SEEDS = tuple(range(1, 9))
FREE_CYCLES = 24000
FREE_COMMON = 1000.0
LOCK_FRAMES = 1000          # frames at the end of a run that decide lock
LOCK_DEGREES = 1.0
FREE_MARGIN_DB = 4.5        # common over the strongest free tone in the same half of the pair
FREE_RATIOS_DB = (6.0, 4.5, 3.0, 1.5, 0.0, -1.5, -3.0, -4.5, -6.0, -7.5, -9.0, -10.5, -12.0)
FREE_BUDGET_RATIOS_DB = (4.5, 3.0, 1.5)
BENCH_WORKLOAD = (2000.0, 1500.0)   # common and free amplitudes of the bench's workload run
FREE_EDGE = 1175.0          # crossover 2 at 1.5 dB in the 162 MHz set, where one seed failed
WORKERS = 4


def scenario_workload(settings, seed=1, cycles=FREE_CYCLES, common=FREE_COMMON, free=3000.0,
                      free_tones=FREE_TONES_MHZ[162], offsets=SPREAD_OFFSETS):
    """Common tones at every crossover, free tones in single bands, random phases and accumulators."""
    rng = np.random.default_rng(seed)
    n = np.arange(cycles)
    tones = {k: crossover_tone(k, offsets[k], common, cycles) * np.exp(2j * np.pi * rng.uniform())
             for k in range(sm.CROSSOVERS)}
    stimulus = build_stimulus(cycles, tones, 60.0, rng)
    for band, mhz in free_tones:
        tone = free * np.exp(2j * np.pi * (mhz / 1000.0 * n + rng.uniform()))
        stimulus.bands[band] += to_bands(tone)[band]
    start = [int(value) for value in rng.integers(0, sm.PHASE_TURN, sm.CROSSOVERS)]
    phases = path_phases(cycles // 2, random_start(rng))
    return stimulus, run_loop(stimulus, phases, settings, start_phase=start)


def free_ratio_db(crossover, common, free, free_tones, offsets=SPREAD_OFFSETS):
    """Common tone over the strongest free tone in the same band's half of crossover k's pair."""
    ratios = []
    for band, mhz in free_tones:
        if band in (crossover, crossover + 1):
            wanted = common * pair_level(band, crossover, CROSSOVER_MHZ[crossover] + offsets[crossover])
            ratios.append(20 * np.log10(wanted / (free * pair_level(band, crossover, mhz))))
    return min(ratios) if ratios else np.inf


def free_amplitude(ratio_db, free_tones, common=FREE_COMMON):
    """Free tone amplitude that puts the worst crossover at the given ratio, rounded down."""
    unit = min(free_ratio_db(k, 1.0, 1.0, free_tones) for k in range(sm.CROSSOVERS))
    return float(np.floor(common * 10 ** ((unit - ratio_db) / 20)))


def lock_outcome(stimulus, trace, crossover):
    """Mean and rms of the residual and the held share over the last LOCK_FRAMES frames."""
    residual = residual_degrees(stimulus, trace, crossover, window=16)[-LOCK_FRAMES:]
    held = float(np.mean(trace.held[crossover][-LOCK_FRAMES:]))
    mean = float(np.mean(residual))
    return {"mean": mean, "rms": float(np.std(residual)), "held": held,
            "coherence": coherence_ratio(trace.loops[crossover]),
            "locked": held == 0 and abs(mean) <= LOCK_DEGREES}


def workload_run(job):
    free, distance, seed, at_budget, *common = job
    settings = LoopSettings(at_budget=at_budget)
    stimulus, trace = scenario_workload(settings, seed=seed, free=free, free_tones=FREE_TONES_MHZ[distance],
                                        common=common[0] if common else FREE_COMMON)
    return [lock_outcome(stimulus, trace, k) for k in range(sm.CROSSOVERS)]


def workload_runs(jobs, workers=WORKERS):
    if workers <= 1:
        return [workload_run(job) for job in jobs]
    with Pool(min(workers, WORKERS)) as pool:
        return pool.map(workload_run, jobs)


def coherence_ratio(loop):
    return sm.magnitude(loop.avg_re, loop.avg_im) * 256 / max(loop.avg_mag, 1)


# BENCH LOOP RUN
# The testbench's loop run: converter tones of 2500 at each crossover offset by -25, 0 and
# +25 MHz (5000 at the band), random converter phases and accumulators, loop_en after 1000
# cycles, a 10 degree step on band 2, a ramp on band 3 to 500 kHz over 4000 cycles, then
# crossover 1's two tones pulled 24 MHz apart.
BENCH_OFFSETS = (-25.0, 0.0, 25.0)
BENCH_AMPLITUDE = 5000.0
BENCH_ENABLE = 1000
BENCH_STEP = 14000
BENCH_RAMP = 24000
BENCH_RAMP_LENGTH = 4000
BENCH_RAMP_KHZ = 500.0
BENCH_SPLIT = BENCH_RAMP + 9200
BENCH_CYCLES = BENCH_SPLIT + 12000
BENCH_READ = 256                   # cycles between accumulator reads


def bench_stimulus(cycles=BENCH_CYCLES):
    common = {k: crossover_tone(k, BENCH_OFFSETS[k], BENCH_AMPLITUDE, cycles) for k in range(sm.CROSSOVERS)}
    samples = cycles // 2
    split = BENCH_SPLIT // 2
    bands = np.zeros((sm.BANDS, samples), dtype=complex)
    parts = {}
    for k, signal in common.items():
        for band, part in zip((k, k + 1), to_bands(signal)[k:k + 2]):
            parts[(band, k)] = part.copy()
            bands[band] += part

    # crossover 1 loses its common tone, band 1 moves up 12 MHz and band 2 down 12 MHz
    for band, shift in ((1, 12.0), (2, -12.0)):
        moved = to_bands(crossover_tone(1, shift, BENCH_AMPLITUDE, cycles))[band]
        bands[band, split:] += moved[split:] - parts[(band, 1)][split:]
        parts[(band, 1)][split:] = 0
    return Stimulus(bands, parts)


def bench_run(settings):
    rng = np.random.default_rng(11)
    stimulus = bench_stimulus()
    start = list(rng.integers(0, sm.PHASE_TURN, 3))
    phases = path_phases(BENCH_CYCLES // 2, [0.0] + list(rng.uniform(-180, 180, 3)),
                         steps=[(2, BENCH_STEP // 2, 10.0)],
                         ramps=[(3, BENCH_RAMP // 2, (BENCH_RAMP + BENCH_RAMP_LENGTH) // 2, BENCH_RAMP_KHZ)])
    settings.enable_cycle = BENCH_ENABLE
    return stimulus, run_loop(stimulus, phases, settings, start_phase=start)


def accumulator_degrees(trace, crossover, first, last):
    """Unwrapped accumulator of crossover k in degrees, read every BENCH_READ cycles."""
    frames = np.arange(first, last, BENCH_READ) // FRAME
    turns = np.unwrap(trace.phase[crossover][frames] * 2 * np.pi / sm.PHASE_TURN)
    return np.degrees(turns)


def bench_settle(trace, first, last, tolerance=0.5, quiet=3):
    """Cycles from first until every accumulator moved less than tolerance over quiet reads in a row."""
    moves = np.abs(np.diff(np.array([accumulator_degrees(trace, k, first, last) for k in range(3)]), axis=1))
    still = np.all(moves < tolerance, axis=0)
    run = 0
    for index, ok in enumerate(still):
        run = run + 1 if ok else 0
        if run == quiet:
            return (index + 1) * BENCH_READ
    return None


def bench_report(settings, label):
    stimulus, trace = bench_run(settings)
    residual = [residual_degrees(stimulus, trace, k, window=1) for k in range(sm.CROSSOVERS)]
    enable = BENCH_ENABLE // FRAME
    step = BENCH_STEP // FRAME
    lock = [settle_cycles(residual[k][enable:step] - np.mean(residual[k][step - 500:step]), 1.0)
            for k in range(sm.CROSSOVERS)]
    rule = bench_settle(trace, BENCH_ENABLE, BENCH_STEP)
    steady = [np.max(np.abs(np.diff(accumulator_degrees(trace, k, BENCH_STEP - 6000, BENCH_STEP))))
              for k in range(sm.CROSSOVERS)]
    print(f"  {label}: residual within 1 deg of its final value after "
          + ", ".join(f"{value}" for value in lock) + " cycles from loop_en")
    print(f"  {label}: accumulators still to 0.5 deg for 3 reads after {rule} cycles; "
          "largest move between reads when locked " + ", ".join(f"{value:4.2f}" for value in steady) + " deg")
    print(f"  {label}: locked residual mean " + ", ".join(f"{np.mean(r[step - 1000:step]):5.2f}" for r in residual)
          + " deg, rms " + ", ".join(f"{np.std(r[step - 1000:step]):4.2f}" for r in residual) + " deg")

    before = [accumulator_degrees(trace, k, BENCH_STEP - BENCH_READ, BENCH_STEP + 1)[0] for k in range(3)]
    after = [accumulator_degrees(trace, k, BENCH_STEP - BENCH_READ, BENCH_RAMP)[-1] for k in range(3)]
    step_residual = residual[1][step:BENCH_RAMP // FRAME]
    step_settle = settle_cycles(step_residual - np.mean(step_residual[-500:]), 1.0)
    print(f"  {label}: step, accumulators moved " + ", ".join(f"{a - b:6.2f}" for a, b in zip(after, before))
          + f" deg, crossover 1 within 1 deg after {step_settle} cycles, "
          f"bench rule after {bench_settle(trace, BENCH_STEP, BENCH_RAMP)} cycles")

    first = BENCH_RAMP + 7000
    degrees = accumulator_degrees(trace, 2, first, first + 8 * BENCH_READ + 1)
    rate = (degrees[-1] - degrees[0]) * UNITS_PER_DEGREE / (8 * BENCH_READ)
    expected = -BENCH_RAMP_KHZ * 1e3 / 1e9 * sm.PHASE_TURN
    ramp_residual = residual[2][BENCH_RAMP // FRAME:BENCH_SPLIT // FRAME]
    print(f"  {label}: ramp, crossover 2 rate {rate:8.1f} units a cycle against {expected:8.1f} "
          f"({rate / expected * 100:5.1f}%), largest residual {np.max(np.abs(ramp_residual)):4.2f} deg, "
          f"integrator {trace.integ[2][BENCH_SPLIT // FRAME - 1]}")

    split = BENCH_SPLIT // FRAME
    held = trace.held[1][split:]
    first_hold = np.argmax(held) * FRAME if held.any() else None
    moving = np.nonzero(~held)[0]
    last_move = (moving[-1] + 1) * FRAME if len(moving) else 0
    print(f"  {label}: split tones at crossover 1, first hold after {first_hold} cycles, "
          f"last update after {last_move} cycles, other crossovers held "
          + ", ".join(f"{np.mean(trace.held[k][split:]) * 100:4.1f}%" for k in (0, 2))
          + f", coherence at the end " + ", ".join(f"{coherence_ratio(loop):5.1f}" for loop in trace.loops))
    return trace


# REPORT
TIMINGS = (("real", False), ("budget", True))


def timing_name(at_budget):
    extra = budget_extra() if at_budget else 0
    return "/".join(str(latency(k, extra)) for k in range(sm.CROSSOVERS))


def flatness_db(stimulus, trace, crossover, frames=2000):
    """Sum of the two bands' common parts at the adder against perfect alignment."""
    residual = np.radians(residual_degrees(stimulus, trace, crossover, window=1)[-frames:])
    return 20 * np.log10(np.mean(np.abs(1 + np.exp(1j * residual))) / 2)


def report_timing():
    print("TIMING (clk_sample cycles)")
    for name, at_budget in TIMINGS:
        extra = budget_extra() if at_budget else 0
        print(f"  {name:6s}: added delay {extra}, latency from registered read data to band output "
              f"{timing_name(at_budget)} (crossover 0/1/2), loop delay with filters "
              + "/".join(str(loop_delay_cycles(k, extra)) for k in range(sm.CROSSOVERS)))
    print()


def report_linear():
    print("LINEAR LOOP (detector gain Kd per radian: 2048 .. 4095, nominal 2896), worst crossover")
    print("timing  loop delay  Kd    zeta  unity (rad/frame)  PM (deg)  GM (dB)  "
          "1 deg after  0.2 deg after  overshoot")
    for name, at_budget in TIMINGS:
        delay = worst_delay(at_budget)
        for detector_gain in (2048, 2896, 4095):
            unity, pm, gm = margins(sm.KP, sm.KI, detector_gain, delay)
            err = linear_step(sm.KP, sm.KI, detector_gain, delay)
            print(f"{name:6s}  {delay:10.1f}  {detector_gain:4d}  "
                  f"{damping(sm.KP, sm.KI, detector_gain):4.2f}  {unity:17.4f}  {pm:8.1f}  {gm:7.1f}  "
                  f"{settle_cycles(err, 1.0):11d}  {settle_cycles(err, 0.2):13d}  "
                  f"{-err.min() * 10:8.1f}%")
    print()


def report_acquisition():
    print("ACQUISITION FROM A RANDOM START PHASE, ONE CROSSOVER WITH A COMMON TONE")
    print("timing  crossover  start (deg)  within 1 deg after  final (deg)  rms (deg)")
    for name, at_budget in TIMINGS:
        for k in range(sm.CROSSOVERS):
            stimulus, trace = scenario_single(LoopSettings(at_budget=at_budget), k, seed=6 + k)
            residual = residual_degrees(stimulus, trace, k, window=1)
            tail = residual[-1000:]
            print(f"{name:6s}  {k:9d}  {residual[0]:11.1f}  {settle_cycles(residual, 1.0):18d}  "
                  f"{np.mean(tail):11.2f}  {np.std(tail):9.2f}")
    print()

    print("ALL THREE CROSSOVERS WITH COMMON TONES, RANDOM START PHASES ON BANDS 1 TO 3")
    print("timing  offsets (MHz)         crossover  mean (deg)  rms (deg)  flatness (dB)  integrator max")
    for name, at_budget in TIMINGS:
        for offsets in (SPREAD_OFFSETS, CLOSE_OFFSETS):
            stimulus, trace = scenario_tones(LoopSettings(at_budget=at_budget), offsets=offsets)
            for k in range(sm.CROSSOVERS):
                raw = residual_degrees(stimulus, trace, k, window=1)[-2000:]
                print(f"{name:6s}  {str(offsets):20s}  {k:9d}  {np.mean(raw):10.2f}  {np.std(raw):9.2f}  "
                      f"{flatness_db(stimulus, trace, k):13.4f}  {np.abs(trace.integ[k]).max():14d}")
    print()


def report_step():
    print("10 DEGREE STEP ON BAND 2, COMMON TONE AT CROSSOVER 1")
    step_cycle = 8000
    for name, at_budget in TIMINGS:
        stimulus, trace = scenario_single(LoopSettings(at_budget=at_budget), 1, cycles=16000,
                                          steps=[(2, step_cycle // 2, 10.0)])
        residual = residual_degrees(stimulus, trace, 1, window=1)[step_cycle // FRAME:]
        base = np.mean(residual[-500:])
        print(f"  {name}: peak {np.max(np.abs(residual)):5.2f} deg, "
              f"within 1 deg after {settle_cycles(residual - base, 1.0):5d} cycles, "
              f"within 0.2 deg after {settle_cycles(residual - base, 0.2):5d} cycles, "
              f"final {base:5.2f} deg")
    print()


def report_ramp():
    print("FREQUENCY RAMP ON BAND 1, 0 TO 200 KHZ OVER 28 US, COMMON TONE AT CROSSOVER 0")
    ramp_cycle = 4000
    cycles = 32000
    for name, at_budget in TIMINGS:
        stimulus, trace = scenario_single(LoopSettings(at_budget=at_budget), 0, cycles=cycles,
                                          ramps=[(1, ramp_cycle // 2, cycles // 2, 200.0)])
        residual = residual_degrees(stimulus, trace, 0, window=1)[ramp_cycle // FRAME:]
        print(f"  {name}: largest error {np.max(np.abs(residual)):5.2f} deg, "
              f"error at the end {residual[-1]:5.2f} deg, integrator at the end {trace.integ[0][-1]:6d} "
              f"(limit {sm.INTEG_LIMIT}), limit reached {trace.loops[0].limit_seen}")
    print()


def report_noise():
    print("BAND-LIMITED COMMON NOISE, 40 MHZ WIDE AT EACH CROSSOVER (phase over 256 frames)")
    stimulus, trace = scenario_noise(LoopSettings())
    for k in range(sm.CROSSOVERS):
        residual = residual_degrees(stimulus, trace, k, window=256)[-3000:]
        print(f"  crossover {k}: mean {np.mean(residual):6.2f} deg, rms {np.std(residual):5.2f} deg, "
              f"held frames {np.mean(trace.held[k][-3000:]) * 100:5.1f}%, "
              f"coherence {coherence_ratio(trace.loops[k]):5.1f}/256")
    print()


def report_coherence():
    print("COHERENCE HOLD, CROSSOVER 1 WITHOUT COMMON SIGNAL (last 7000 frames)")
    for thresh, shift in ((sm.COH_THRESH, sm.COH_SHIFT), (0x20, 6), (0, sm.COH_SHIFT)):
        stimulus, trace = scenario_coherence(LoopSettings(coh_thresh=thresh, coh_shift=shift))
        held = [np.mean(trace.held[k][1000:]) * 100 for k in range(sm.CROSSOVERS)]
        turns = np.unwrap(trace.phase[1][1000:] * 2 * np.pi / sm.PHASE_TURN)
        ratio = [coherence_ratio(loop) for loop in trace.loops]
        print(f"  COH_THRESH {thresh:3d}, shift {shift:2d}: held "
              + ", ".join(f"{value:5.1f}%" for value in held)
              + "; coherence " + ", ".join(f"{value:5.1f}" for value in ratio)
              + f"; crossover 1 phase wander {np.degrees(np.ptp(turns)):7.1f} deg")
    print("COMMON TONE AT CROSSOVER 2 ALONE, CROSSOVERS 0 AND 1 IDLE (after 4000 cycles)")
    for thresh in (sm.COH_THRESH, 0):
        for seed in (6, 7, 8):
            stimulus, trace = scenario_single(LoopSettings(coh_thresh=thresh), 2, seed=seed, cycles=32000)
            residual = residual_degrees(stimulus, trace, 2, window=1)[1000:]
            print(f"  COH_THRESH {thresh:3d}, seed {seed}: crossover 2 largest residual "
                  f"{np.max(np.abs(residual)):5.2f} deg, rms {np.std(residual):4.2f} deg, held "
                  + ", ".join(f"{np.mean(trace.held[k][1000:]) * 100:5.1f}%" for k in range(sm.CROSSOVERS)))
    print()


def report_single_tone():
    print("ONE CROSSOVER AT A TIME, TONE AT THE CROSSOVER, 6000 AT THE BAND, LOOP_EN AT CYCLE 1000")
    print("timing  crossover  seed  start (deg)  within 1 deg after  still to 0.5 deg/256 cycles after  "
          "final (deg)  largest move (deg)")
    for name, at_budget in TIMINGS:
        for k in range(sm.CROSSOVERS):
            for seed in (21, 22, 23):
                settings = LoopSettings(at_budget=at_budget, enable_cycle=BENCH_ENABLE)
                stimulus, trace = scenario_single(settings, k, seed=seed + 10 * k, cycles=12000, offset=0.0)
                residual = residual_degrees(stimulus, trace, k, window=1)[BENCH_ENABLE // FRAME:]
                final = np.mean(residual[-500:])
                moves = np.abs(np.diff(accumulator_degrees(trace, k, BENCH_ENABLE, 12000)))
                run, still = 0, None
                for index, move in enumerate(moves):
                    run = run + 1 if move < 0.5 else 0
                    if run == 3 and still is None:
                        still = (index + 1) * BENCH_READ
                print(f"{name:6s}  {k:9d}  {seed + 10 * k:4d}  {residual[0]:11.1f}  "
                      f"{settle_cycles(residual - final, 1.0):18d}  {still:33d}  {final:11.2f}  "
                      f"{np.max(moves[-16:]):18.3f}")
    print()


def report_bench():
    print("BENCH LOOP RUN (tones at -25, 0, +25 MHz from the crossovers)")
    for name, at_budget in TIMINGS:
        bench_report(LoopSettings(at_budget=at_budget), name)
    print()


def report_sign():
    print("SIGN CONVENTION (common tone at crossover 0, band 1 path phase 60 deg, real timing)")
    variants = (("integ += ki_term, phase -= (integ + kp_term)", +1, -1),
                ("integ -= ki_term, phase -= (integ + kp_term)", -1, -1),
                ("integ += ki_term, phase += (integ + kp_term)", +1, +1))
    for name, integ_sign, phase_sign in variants:
        settings = LoopSettings(integ_sign=integ_sign, phase_sign=phase_sign)
        stimulus, trace = scenario_single(settings, 0, start_deg=[0.0, 60.0, 0.0, 0.0])
        residual = residual_degrees(stimulus, trace, 0, window=1)
        print(f"  {name}: error {residual[0]:7.2f} deg at start, {np.mean(residual[-500:]):7.2f} deg "
              f"at the end (rms {np.std(residual[-500:]):5.2f}), "
              f"integrator limit {trace.loops[0].limit_seen}")



def free_summary(outcomes, crossover):
    runs = [outcome[crossover] for outcome in outcomes]
    failed = sum(1 for run in runs if not run["locked"])
    slipped = sum(1 for run in runs if run["held"] > 0 or abs(run["mean"]) > 10.0)
    return (f"{failed}/{len(runs)} {slipped}/{len(runs)} {max(abs(run['mean']) for run in runs):6.2f} "
            f"{max(run['rms'] for run in runs):5.2f} {min(run['coherence'] for run in runs):5.1f}")


def report_free():
    print()
    tones = FREE_TONES_MHZ[162]
    print(f"FREE TONES, COMMON {FREE_COMMON:.0f} AND FREE 3000, {len(FREE_SEEDS)} SEEDS, {FREE_CYCLES} CYCLES "
          f"(lock: no hold and mean residual within {LOCK_DEGREES} deg over the last {LOCK_FRAMES} frames)")
    print("  ratio at the pair: " + ", ".join(
        f"crossover {k} {free_ratio_db(k, FREE_COMMON, 3000.0, tones):6.2f} dB" for k in (0, 2)))
    print("timing  seed  crossover 0 mean/rms/held/coh        crossover 1                          crossover 2")
    for name, at_budget in TIMINGS:
        outcomes = workload_runs([(3000.0, 162, seed, at_budget) for seed in FREE_SEEDS])
        for seed, outcome in zip(FREE_SEEDS, outcomes):
            print(f"{name:6s}  {seed:4d}  " + "  ".join(
                f"{run['mean']:7.2f} {run['rms']:5.2f} {run['held']:4.2f} {run['coherence']:5.1f} "
                f"{'lock' if run['locked'] else 'FAIL'}" for run in outcome))
    print()

    print(f"EDGE, FREE {FREE_EDGE:.0f} IN THE 162 MHZ SET, ratio at the pair "
          + ", ".join(f"crossover {k} {free_ratio_db(k, FREE_COMMON, FREE_EDGE, tones):5.2f} dB" for k in (0, 2)))
    for name, at_budget in TIMINGS:
        outcomes = workload_runs([(FREE_EDGE, 162, seed, at_budget) for seed in FREE_SEEDS])
        print(f"{name:6s}  " + "  ".join(f"{free_summary(outcomes, k):31s}" for k in range(sm.CROSSOVERS)))
        for seed, outcome in zip(FREE_SEEDS, outcomes):
            for k, run in enumerate(outcome):
                if not run["locked"]:
                    print(f"        seed {seed} crossover {k}: mean {run['mean']:5.2f} deg, rms {run['rms']:4.2f} deg, "
                          f"held {run['held']:4.2f}")
    print()

    common, free = BENCH_WORKLOAD
    seeds = range(1, 21)
    print(f"BENCH WORKLOAD LEVELS, COMMON {common:.0f} AND FREE {free:.0f}, {len(seeds)} SEEDS, ratio at the pair "
          + ", ".join(f"crossover {k} {free_ratio_db(k, common, free, tones):5.2f} dB" for k in (0, 2)))
    print("per crossover: failed, held or off by more than 10 deg, worst |mean| (deg), worst rms (deg), "
          "lowest coherence")
    for name, at_budget in TIMINGS:
        outcomes = workload_runs([(free, 162, seed, at_budget, common) for seed in seeds])
        print(f"{name:6s}  " + "  ".join(f"{free_summary(outcomes, k):31s}" for k in range(sm.CROSSOVERS)))
    print()

    print("FREE TONE SWEEP, COMMON 1000, FREE TONES SET BY THE RATIO AT THE WORSE OF CROSSOVERS 0 AND 2")
    print("per crossover: failed, held or off by more than 10 deg, worst |mean| (deg), worst rms (deg), "
          "lowest coherence")
    print("timing  distance  ratio x2  ratio x0  free    crossover 0                      crossover 1"
          "                      crossover 2")
    jobs = [(free_amplitude(ratio, FREE_TONES_MHZ[distance]), distance, seed, at_budget)
            for name, at_budget in TIMINGS
            for distance in FREE_TONES_MHZ
            for ratio in (FREE_BUDGET_RATIOS_DB if at_budget else FREE_RATIOS_DB)
            for seed in FREE_SEEDS]
    outcomes = workload_runs(jobs)
    count = len(FREE_SEEDS)
    for index in range(0, len(jobs), count):
        free, distance, _, at_budget = jobs[index]
        group = outcomes[index:index + count]
        tones = FREE_TONES_MHZ[distance]
        print(f"{'budget' if at_budget else 'real':6s}  {distance:8d}  {free_ratio_db(2, FREE_COMMON, free, tones):8.2f}  "
              f"{free_ratio_db(0, FREE_COMMON, free, tones):8.2f}  {free:6.0f}  "
              + "  ".join(f"{free_summary(group, k):31s}" for k in range(sm.CROSSOVERS)))
    print()

REPORTS = {
    "timing": report_timing,
    "linear": report_linear,
    "acquisition": report_acquisition,
    "step": report_step,
    "ramp": report_ramp,
    "noise": report_noise,
    "coherence": report_coherence,
    "single": report_single_tone,
    "bench": report_bench,
    "sign": report_sign,
    "free": report_free,
}


def report(parts):
    coh = (sm.COH_SHIFT << 8) | sm.COH_THRESH
    print(f"KP = {sm.KP} (0x{sm.KP:03X}), KI = {sm.KI} (0x{sm.KI:03X}), "
          f"COH_THRESH = {sm.COH_THRESH}, average shift = {sm.COH_SHIFT}, COH register 0x{coh:08X}")
    print(f"kp_term = floor(e * KP / 2^{sm.KP_SHIFT}), ki_term = floor(e * KI / 2^{sm.KI_SHIFT})")
    print()
    for name in parts:
        REPORTS[name]()


def main():
    parser = argparse.ArgumentParser(
        description="Phase-matching loop of the stitcher on a cycle-stepped signal path.")
    parser.add_argument("--report", action="store_true", help="print the loop figures")
    parser.add_argument("parts", nargs="*", help="report sections, all by default: " + ", ".join(REPORTS))
    args = parser.parse_args()
    unknown = [name for name in args.parts if name not in REPORTS]
    if unknown:
        parser.error("unknown report section " + ", ".join(unknown))
    if args.report:
        report(args.parts or list(REPORTS))
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
