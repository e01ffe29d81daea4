"""Startup and data mode against the line model, for the tap formats and steps."""

import argparse
import multiprocessing
import os
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import xcvr_model as xm  # noqa: E402
from line_model import ECHO_SPAN, FAR_CHANNEL, Line  # noqa: E402

TRAINING_POWER = 256.0
DATA_POWER = (32 * 32 - 1) / 3.0
OWN_PRECODER = [round(c * (1 << 15)) for c in FAR_CHANNEL[1:]]

# ECHO_TRAIN 10, ECHO_DATA 9, FFE 10, FFE_DATA 6, DFE 13
FIRST_STEP = 0x000D6A9A
SNR_DB = 40.0
TRAINING = (12000, 16000)
DATA_FRAMES = 16000
IDLE_FRAMES = 64
DATA_SKIP = 1000


class Format:
    """Fractional bits over the first formats: scaled error, echo tap, equalizer tap."""

    def __init__(self, error, echo, ffe):
        self.error = error
        self.echo = echo
        self.ffe = ffe


FIRST = Format(0, 0, 0)
ADOPTED = Format(3, 3, 3)


def with_step(field, value, step=xm.STEP_RESET):
    shift = xm.STEP_FIELDS[field]
    return (step & ~(0xF << shift)) | (value << shift)


class StudyTransceiver(xm.Transceiver):
    """The core with its tap formats widened or narrowed from the adopted ones."""

    def __init__(self, lanes, form):
        super().__init__(lanes)
        self.ERROR_SHIFT = 15 - form.error
        echo = type("Echo", (xm.EchoCanceller,), {
            "COEFFICIENT_BITS": 18 + form.echo,
            "SAMPLE_BITS": 14 - form.echo,
            "SAMPLE_SHIFT": form.echo,
            "UPDATE_SHIFT": 12 + form.error - 2 * form.echo,
        })
        ffe = type("Equalizer", (xm.FeedForwardEqualizer,), {
            "COEFFICIENT_BITS": 18 + form.ffe,
            "FRACTION": 16 + form.ffe,
            "UPDATE_SHIFT": 12 + form.error - form.ffe,
        })
        dfe = type("Feedback", (xm.DecisionFeedback,), {"UPDATE_GAIN": 16 >> form.error})
        self.echo = echo(lanes)
        self.ffe = ffe()
        self.dfe = dfe()


def relative_db(mean_square_lsb, symbol_power):
    return 10 * np.log10(max(mean_square_lsb, 1e-12) / (64.0 * 64.0 * symbol_power))


def settle_frames(trace, tail):
    """Frames from phase entry until ERROR_POWER stays within 1 dB of its final mean."""
    trace = np.asarray(trace, dtype=float)
    limit = np.mean(trace[-tail:]) * 10 ** 0.1
    above = np.nonzero(trace > limit)[0]
    return 0 if len(above) == 0 else int(above[-1]) + 1


class Case:
    def __init__(self, name, form=ADOPTED, step=xm.STEP_RESET, lanes=xm.ECHO_LANES, echo_gain=1.0,
                 far_gain=1.0, snr_db=SNR_DB, mod_train=False, training=TRAINING):
        self.name = name
        self.form = form
        self.step = step
        self.lanes = lanes
        self.echo_gain = echo_gain
        self.far_gain = far_gain
        self.snr_db = snr_db
        self.mod_train = mod_train
        self.phases = ((xm.PHASE_IDLE, IDLE_FRAMES), (xm.PHASE_ECHO, training[0]),
                       (xm.PHASE_EQUALIZE, training[1]), (xm.PHASE_DATA, DATA_FRAMES))


def start_core(case, seed, far_delay=0, sample_bits=16):
    line = Line(seed=seed, snr_db=case.snr_db, echo_gain=case.echo_gain, far_delay=far_delay,
                sample_bits=sample_bits)
    line.far_gain = case.far_gain
    core = StudyTransceiver(case.lanes, case.form)
    core.SAMPLE_BITS = sample_bits
    core.step = case.step
    core.mod_train = case.mod_train
    core.precoder.load(OWN_PRECODER + [0] * (xm.PRE_TAPS - len(OWN_PRECODER)))
    return line, core


def enter_phase(line, core, phase):
    if phase == xm.PHASE_DATA:
        line.far.set_phase(phase, core.dfe.precoder_coefficients())
    else:
        line.far.set_phase(phase)
    core.set_phase(phase)


def run(case, seed=1):
    line, core = start_core(case, seed)
    framer = np.random.default_rng(seed + 100)

    # The equalizer's newest tap is two frames behind the receive input, and its main tap
    # two more.
    delay = xm.FeedForwardEqualizer.INPUT_DELAY
    cursor = delay + xm.FeedForwardEqualizer.MAIN_TAP
    echo_at_input = np.zeros(delay + xm.FFE_TAPS)
    last = (0, 0)
    first_accumulator = 0
    far_levels = []
    far_bits = []
    result = {"case": case.name}

    for phase, count in case.phases:
        enter_phase(line, core, phase)
        power = []
        residual = []
        slicer_errors = 0
        decoded_errors = 0
        decoded = 0
        clipped = line.clipped

        for k in range(count):
            sample, level, bits = line.step(core.transmit_frame(int(framer.integers(16))))
            far_levels.append(level)
            far_bits.append(bits)
            record = core.receive_frame(sample)

            # echo as the canceller sees it, behind the equalizer
            echo_at_input[1:] = echo_at_input[:-1]
            echo_at_input[0] = line.last_echo
            residual.append(float(np.dot(core.ffe.gain(), echo_at_input[delay:])) - record["echo"])
            power.append(record["error_power"])

            # first loop filter, which shifted ted before the accumulator
            if phase >= xm.PHASE_EQUALIZE:
                ted = last[0] * record["zm"] - record["d"] * last[1]
                first_accumulator += ted >> core.timing.ki
            last = (record["d"], record["zm"])

            if phase == xm.PHASE_DATA and k >= DATA_SKIP:
                slicer_errors += record["d"] != far_levels[-1 - cursor]
                if record["rx_bits"] is not None:
                    decoded += 1
                    decoded_errors += record["rx_bits"] != far_bits[-1 - xm.RX_LATENCY]

        if phase == xm.PHASE_IDLE:
            continue
        symbol_power = DATA_POWER if phase == xm.PHASE_DATA else TRAINING_POWER
        tail = min(2000, count // 4)
        figures = {
            "mse_db": relative_db(np.mean(power[-tail:]) / 16, symbol_power),
            "echo_db": relative_db(np.mean(np.square(residual[-tail:])), symbol_power),
            "settle": settle_frames(power, tail),
            "clipped": line.clipped - clipped,
        }
        if phase == xm.PHASE_DATA:
            figures["slicer_ser"] = slicer_errors / (count - DATA_SKIP)
            figures["decoded_ser"] = decoded_errors / max(decoded, 1)
            figures["decoded"] = decoded
        if phase == xm.PHASE_EQUALIZE:
            figures["c2"] = core.ffe.gain()[2]
        result[phase] = figures

    result["nco_drift"] = core.timing.accumulator >> (core.timing.ki + 8)
    result["nco_drift_first"] = first_accumulator >> 8
    result["echo_range"] = float(np.max(np.abs(core.echo.coefficients))) / (1 << (core.echo.COEFFICIENT_BITS - 1))
    result["ffe_range"] = float(np.max(np.abs(core.ffe.coefficients))) / (1 << (core.ffe.COEFFICIENT_BITS - 1))
    result["dfe_range"] = float(np.max(np.abs(core.dfe.coefficients))) / (1 << 26)
    result["post_cursors"] = [round(float(b) / (1 << 24), 3) for b in core.dfe.coefficients[:3]]
    return result


def gain_step(step_db=-0.1, frames=300000, block=20000, seed=1):
    """Data mode after startup, with the far-end gain stepped at data frame 4000."""
    case = Case("gain step", echo_gain=0.7)
    line, core = start_core(case, seed)
    framer = np.random.default_rng(seed + 100)
    times = []
    gains = []
    for phase, count in case.phases[:-1] + ((xm.PHASE_DATA, frames),):
        enter_phase(line, core, phase)
        errors = []
        for k in range(count):
            if phase == xm.PHASE_DATA and k == 4000:
                line.far_gain = 10 ** (step_db / 20)
            sample = line.step(core.transmit_frame(int(framer.integers(16))))[0]
            errors.append(core.receive_frame(sample)["e"])
            if phase == xm.PHASE_DATA and (k + 1) % block == 0:
                mse = relative_db(np.mean(np.square(errors[-block:])), DATA_POWER)
                times.append(k + 1 - 4000)
                gains.append(core.ffe.gain()[2])
                print(f"data frame {k + 1:6d}  far gain {line.far_gain:.4f}  mse {mse:6.1f} dB  "
                      f"c[2] {gains[-1]:.4f}", flush=True)

    # c[2] = final - change * exp(-t / tau), least squares over tau
    best = None
    for tau in np.arange(10000, 400000, 1000):
        basis = np.stack([np.ones(len(times)), -np.exp(-np.asarray(times) / tau)], axis=1)
        fit, residual = np.linalg.lstsq(basis, np.asarray(gains), rcond=None)[:2]
        if best is None or residual[0] < best[0]:
            best = (residual[0], tau, fit[0])
    print(f"c[2] time constant {best[1]} symbols ({best[1] / 1424:.0f} ms at 1.424 Mbaud), "
          f"toward {best[2]:.4f}")


# steps that the testbench's firmware writes before entering data: ECHO_TRAIN 6, FFE 0, DFE 0
BENCH_WAIT_STEP = with_step("DFE", 0, with_step("FFE", 0, with_step("ECHO_TRAIN", 6)))
FAR_DELAY = 36


class Wait:
    """Data mode entered by us first and by the far end some frames later.

    sample_bits 17 takes the receive sample unclipped, and clip_from and clip_until (frames
    from our entry) keep the 16-bit clip in that window only. wait_step is STEP from our
    entry on, and guard is GUARD.THRESHOLD (quarter levels), written as we enter data, or as
    we enter echo training with guard_training."""

    def __init__(self, name, wait=1000, echo_gain=1.0, sample_bits=16, clip_from=0, clip_until=None,
                 wait_step=None, taps_at_far=False, guard=None, guard_training=False):
        self.case = Case(name, echo_gain=echo_gain)
        self.name = name
        self.wait = wait
        self.sample_bits = sample_bits
        self.clip_from = clip_from
        self.clip_until = clip_until
        self.wait_step = wait_step
        self.taps_at_far = taps_at_far
        self.guard = guard
        self.guard_training = guard_training


def wait_run(variant, seed=1):
    case = variant.case
    clip_window = variant.clip_until is not None or variant.clip_from > 0
    line, core = start_core(case, seed, FAR_DELAY, 17 if clip_window else variant.sample_bits)
    framer = np.random.default_rng(seed + 100)
    delay = xm.FeedForwardEqualizer.INPUT_DELAY
    cursor = delay + xm.FeedForwardEqualizer.MAIN_TAP + FAR_DELAY
    echo_at_input = np.zeros(delay + xm.FFE_TAPS)
    far_levels = []
    far_bits = []
    trace = []

    def frame():
        sample, level, bits = line.step(core.transmit_frame(int(framer.integers(16))))
        far_levels.append(level)
        far_bits.append(bits)
        record = core.receive_frame(sample)
        echo_at_input[1:] = echo_at_input[:-1]
        echo_at_input[0] = line.last_echo
        residual = float(np.dot(core.ffe.gain(), echo_at_input[delay:])) - record["echo"]
        trace.append((record, residual, line.last_value))

    def taps():
        return {"echo": core.echo.coefficients.copy(), "ffe": core.ffe.coefficients.copy(),
                "dfe": core.dfe.coefficients.copy()}

    # training with both ends together
    training_guarded = []
    for phase, count in case.phases[:-1]:
        enter_phase(line, core, phase)
        if phase == xm.PHASE_ECHO and variant.guard_training:
            core.set_guard(variant.guard)
        for _ in range(count):
            frame()
        if phase != xm.PHASE_IDLE:
            training_guarded.append(sum(r[0]["impulse"] for r in trace[-count:]))
    training_end = len(trace)
    training_clips = line.clipped
    entry = taps()

    # we enter data, the far end follows after the wait
    far_coefficients = core.dfe.precoder_coefficients()
    core.set_phase(xm.PHASE_DATA)
    if variant.wait_step is not None:
        core.step = variant.wait_step
    if variant.guard is not None:
        core.set_guard(variant.guard)
    switch = None
    missed = False
    clips = []
    k = 0
    while switch is None or k < switch + DATA_FRAMES:
        if k == variant.wait:
            if variant.taps_at_far:
                far_coefficients = core.dfe.precoder_coefficients()
            line.far.set_phase(xm.PHASE_DATA, far_coefficients)
        if clip_window:
            inside = k >= variant.clip_from and (variant.clip_until is None or k < variant.clip_until)
            line.sample_bits = 16 if inside else 17
        clipped = line.clipped
        frame()
        if line.clipped != clipped:
            clips.append(k)
        if switch is None and trace[-1][0]["phase"] == xm.PHASE_DATA:
            switch = k
            at_switch = taps()

        # A missed marker leaves the receiver in phase 2, so the data windows start late.
        if switch is None and k == variant.wait + FAR_DELAY + len(xm.MARKER) + 1000:
            switch = k
            missed = True
            at_switch = taps()
        k += 1

    # figures by window, frames counted from our entry into data
    records = trace[training_end:]

    def window(first, last):
        part = records[first:last]
        power = DATA_POWER if part[0][0]["phase"] == xm.PHASE_DATA else TRAINING_POWER
        return (relative_db(np.mean([r[0]["e"] ** 2 for r in part]), power),
                relative_db(np.mean([r[1] ** 2 for r in part]), power))

    end_of_training = trace[training_end - 2000:training_end]
    windows = {
        "training": (relative_db(np.mean([r[0]["e"] ** 2 for r in end_of_training]), TRAINING_POWER),
                     relative_db(np.mean([r[1] ** 2 for r in end_of_training]), TRAINING_POWER)),
        "wait": window(0, variant.wait) if variant.wait else None,
        "marker": window(variant.wait, switch),
        "data start": window(switch, switch + DATA_SKIP),
        "data": window(switch + DATA_SKIP, switch + DATA_FRAMES),
    }

    slicer_errors = 0
    decoded_errors = 0
    decoded = 0
    first = training_end + switch + DATA_SKIP
    for n in range(first, training_end + switch + DATA_FRAMES):
        record = trace[n][0]
        slicer_errors += record["d"] != far_levels[n - cursor]
        if record["rx_bits"] is not None:
            decoded += 1
            decoded_errors += record["rx_bits"] != far_bits[n - xm.RX_LATENCY - FAR_DELAY]

    # each clip: frame, phase, sample over full scale, the largest error of the next 8 frames
    # and the echo over 100 frames before it and after them
    clip_rows = []
    for k in clips:
        value = records[k][2]
        beyond = (abs(value) - 32767) / 64.0
        following = [abs(r[0]["e"]) for r in records[k:k + 8]]
        phase = records[min(k + 4, len(records) - 1)][0]["phase"]
        power = DATA_POWER if phase == xm.PHASE_DATA else TRAINING_POWER
        echo = [relative_db(np.mean([r[1] ** 2 for r in trace[training_end + start:training_end + start + 100]]),
                            power) for start in (k - 100, k + 8)]
        clip_rows.append((k, phase, beyond, max(following) / 64.0, echo))

    # guarded frames in echo and equalizer training, from our entry to our receive switch,
    # and after it, with the frame and error of the first few after our entry
    guarded = training_guarded + [sum(r[0]["impulse"] for r in part) for part in (records[:switch], records[switch:])]
    guarded_frames = [(k, r[0]["e"] / 64.0) for k, r in enumerate(records) if r[0]["impulse"]][:8]

    def change(unit, fraction):
        return float(np.sqrt(np.sum(np.square((at_switch[unit] - entry[unit]) / float(1 << fraction)))))

    return {
        "name": variant.name, "clips": clip_rows, "training_clips": training_clips, "switch": switch,
        "missed": missed, "windows": windows, "guarded": guarded, "guarded_frames": guarded_frames,
        "error_power": (trace[training_end - 1][0]["error_power"], trace[-1][0]["error_power"]),
        "echo_change": change("echo", 17),
        "ffe_change": change("ffe", 19),
        "dfe_change": change("dfe", 24),
        "nco": [r[0]["nco_step"] - core.timing.nominal for r in records[:switch]],
        "slicer_ser": slicer_errors / (DATA_FRAMES - DATA_SKIP),
        "decoded_ser": decoded_errors / max(decoded, 1),
    }


WAITS = [
    Wait("with us", wait=0),
    Wait("wait"),
    Wait("wait 17-bit", sample_bits=17),
    Wait("wait early clips", clip_until=1000),
    Wait("wait late clips", clip_from=1000),
    Wait("wait echo -3 dB", echo_gain=0.7),
    Wait("wait taps late", taps_at_far=True),
    Wait("wait bench steps", wait_step=BENCH_WAIT_STEP),
    Wait("wait guard", guard=32),
    Wait("wait guard always", guard=32, guard_training=True),
]


def wait_table(results):
    print(f"we enter data first, the far end follows after the wait, {FAR_DELAY} symbols away; "
          f"echo, MSE in dB over the window, frames from our entry")
    for result in results:
        w = result["windows"]
        wait = "" if w["wait"] is None else f"wait {w['wait'][0]:.1f} / {w['wait'][1]:.1f}, "
        if result["missed"]:
            print(f"{result['name']}: marker missed, still in receive phase 2 at frame {result['switch']}")
        else:
            print(f"{result['name']}: receive phase 3 from frame {result['switch']}")
        print(f"  MSE / echo: training {w['training'][0]:.1f} / {w['training'][1]:.1f}, {wait}"
              f"marker {w['marker'][0]:.1f} / {w['marker'][1]:.1f}, data 0-1000 {w['data start'][0]:.1f} / "
              f"{w['data start'][1]:.1f}, data 1000-16000 {w['data'][0]:.1f} / {w['data'][1]:.1f}")
        print(f"  change from our entry to our receive switch: echo taps {result['echo_change']:.4f}, "
              f"equalizer taps {result['ffe_change']:.5f}, feedback taps {result['dfe_change']:.4f} (norm); "
              f"fe_nco_step {min(result['nco'])} to {max(result['nco'])} from nominal")
        decoded = "none decoded" if result["missed"] else f"decoded SER {result['decoded_ser']:.1e}"
        print(f"  slicer SER {result['slicer_ser']:.1e}, {decoded}; {result['training_clips']} clips in training")
        echo, equalizer, before, after = result["guarded"]
        print(f"  ERROR_POWER {result['error_power'][0]} at our entry, {result['error_power'][1]} at the end; "
              f"guarded frames {echo} in echo training, {equalizer} in equalizer training, "
              f"{before} from our entry to our receive switch, {after} after it")
        if result["guarded_frames"]:
            print("  first guarded frames after our entry (frame, e in levels): " +
                  ", ".join(f"{k} {e:.1f}" for k, e in result["guarded_frames"]))
        for k, phase, beyond, error, echo in result["clips"]:
            if k < result["switch"] + 100:
                print(f"  clip at frame {k}, receive phase {phase}: {beyond:.1f} levels over full scale, "
                      f"largest |e| of the next 8 frames {error:.1f} levels, echo {echo[0]:.1f} dB before, "
                      f"{echo[1]:.1f} dB after")
        later = [c for c in result["clips"] if c[0] >= result["switch"] + 100]
        print(f"  {len(later)} clips in data mode after that")


def clipping(symbols=1000000, seed=1):
    """Data-mode rate of receive samples beyond 16 bits, with uniform precoded samples at both ends."""
    rng = np.random.default_rng(seed)
    near = rng.uniform(-32, 32, symbols + ECHO_SPAN)
    far = np.convolve(rng.uniform(-32, 32, symbols + len(FAR_CHANNEL)), FAR_CHANNEL, "valid")[:symbols]
    for gain in (1.0, 0.9, 0.8, 0.7):
        line = Line(echo_gain=gain)
        level = np.convolve(near, line.echo_taps, "valid")[:symbols] + far
        rate = np.mean(np.abs(level) >= 512)
        print(f"echo {line.echo_to_far_db():.1f} dB above the far end: receive rms {np.std(level):.0f} levels, "
              f"peak {np.max(np.abs(level)):.0f}, clipped {rate:.1e}")


def table(results):
    header = ("case", "p1 mse", "p1 echo", "p1 settle", "p2 mse", "p2 echo", "p2 settle",
              "p3 mse", "p3 echo", "slicer SER", "decoded SER", "clipped", "nco", "first nco")
    rows = []
    for result in results:
        p1 = result[xm.PHASE_ECHO]
        p2 = result[xm.PHASE_EQUALIZE]
        p3 = result[xm.PHASE_DATA]
        rows.append((
            result["case"],
            f"{p1['mse_db']:.1f}", f"{p1['echo_db']:.1f}", str(p1["settle"]),
            f"{p2['mse_db']:.1f}", f"{p2['echo_db']:.1f}", str(p2["settle"]),
            f"{p3['mse_db']:.1f}", f"{p3['echo_db']:.1f}",
            f"{p3['slicer_ser']:.1e}", f"{p3['decoded_ser']:.1e}", str(p3["clipped"]),
            str(result["nco_drift"]), str(result["nco_drift_first"]),
        ))
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(text.rjust(width) for text, width in zip(row, widths)))
    for result in results:
        print(f"{result['case']}: peak |tap| / range echo {result['echo_range']:.2f} "
              f"ffe {result['ffe_range']:.2f} dfe {result['dfe_range']:.3f}, "
              f"c[2] after phase 2 {result[xm.PHASE_EQUALIZE]['c2']:.4f}, b[1..3] {result['post_cursors']}")


CASES = [
    Case("first formats, first steps", form=FIRST, step=FIRST_STEP),
    Case("first formats", form=FIRST),
    Case("first formats, SNR 46 dB", form=FIRST, snr_db=46.0),
    Case("es+2", form=Format(2, 2, 2)),
    Case("adopted"),
    Case("es+4", form=Format(4, 4, 4)),
    Case("first steps", step=FIRST_STEP),
    Case("SNR 36 dB", snr_db=36.0),
    Case("ECHO_TRAIN 7", step=with_step("ECHO_TRAIN", 7)),
    Case("ECHO_TRAIN 9", step=with_step("ECHO_TRAIN", 9)),
    Case("ECHO_DATA 8", step=with_step("ECHO_DATA", 8)),
    Case("FFE 2", step=with_step("FFE", 2)),
    Case("FFE 8", step=with_step("FFE", 8)),
    Case("DFE 10", step=with_step("DFE", 10)),
    Case("DFE 14", step=with_step("DFE", 14)),
    Case("FFE_DATA 4", step=with_step("FFE_DATA", 4)),
    Case("FFE_DATA 10", step=with_step("FFE_DATA", 10)),
    Case("training 6,000 + 8,000", training=(6000, 8000)),
    Case("training 9,000 + 12,000", training=(9000, 12000)),
    Case("training 24,000 + 16,000", training=(24000, 16000)),
    Case("far end 1% low", far_gain=0.99),
    Case("far end 2% low", far_gain=0.98),
    Case("far end 2% high", far_gain=1.02),
    Case("6 lanes", lanes=6),
    Case("10 lanes", lanes=10),
    Case("echo -3 dB", echo_gain=0.7),
    Case("MOD_TRAIN", mod_train=True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", help="run only these cases, names separated by commas")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gain-step", action="store_true", help="far-end gain step in data mode instead")
    parser.add_argument("--wait", action="store_true", help="far end entering data after us instead")
    arguments = parser.parse_args()
    if arguments.gain_step:
        gain_step()
        return
    if arguments.wait:
        names = None if arguments.only is None else arguments.only.split(",")
        variants = [variant for variant in WAITS if names is None or variant.name in names]
        if names is not None and len(variants) != len(names):
            parser.error(f"unknown case in {names}")
        with multiprocessing.Pool(arguments.jobs) as pool:
            wait_table(pool.starmap(wait_run, [(variant, arguments.seed) for variant in variants]))
        return
    names = None if arguments.only is None else arguments.only.split(",")
    cases = [case for case in CASES if names is None or case.name in names]
    if names is not None and len(cases) != len(names):
        parser.error(f"unknown case in {names}")
    start = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.starmap(run, [(case, arguments.seed) for case in cases])
    print(f"seed {arguments.seed}, training {TRAINING}, data {DATA_FRAMES}, SNR {SNR_DB} dB, "
          f"echo {Line().echo_to_far_db():.1f} dB above the far end, STEP 0x{xm.STEP_RESET:08X} unless named")
    table(results)
    clipping()
    print(f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
