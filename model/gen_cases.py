#!/usr/bin/env python3
"""Writes the bench cases in tests/cases/ from the reference model."""

import argparse
import json
import math
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ofdmrx_model as model  # noqa: E402

GENERATOR = "python3 model/gen_cases.py"

CORE_PERIOD_PS = 941.0
SMP_PERIOD_PS = 1882.0
RING_PERIOD_PS = 10000.0
CORE_FIRST_EDGE_PS = 500.0
RING_FIRST_EDGE_PS = 2500.0
RESET_RELEASE_PS = 47000.0
RING_FRAME_PS = 4 * RING_PERIOD_PS
FIRST_WORD_POSITION = 5
STEP_LATENCY_SMP = 2
DRAIN_CYCLES = 200
SEED_ATTEMPTS = 200
SEED_STEP = 1000

# first accepted word after a release, as the smp_clk edge counted from the first edge after the pin rises
SMP_RELEASE_EDGE = 7
CORE_RELEASE_EDGE = 6           # top pin, 6 or 7 by the phase of smp_clk against core_clk
BAND_CORE_RELEASE_EDGE = 5      # partition pin, which is two core_clk edges behind the top pin
RELEASE_SPREAD = 1

# transmit levels
SCALE = 3.7
PILOT_LEVEL = 2 * math.sqrt(2)
EDGE_LOSS = 0.75
EDGE_GAIN = round(64 / EDGE_LOSS)

# timing variants the expected outputs must not depend on
# The band latency reaches 24 because the RTL takes about 23 cycles from the last kept pop of a symbol
# to its start at the top.
VARIANTS = [
    model.Timing(),
    model.Timing(decide=1, band=4, reader=2, first_word_shift=RELEASE_SPREAD),
    model.Timing(decide=16, band=24, reader=8),
    model.Timing(decide=1, band=16, reader=8, first_word_shift=RELEASE_SPREAD, reset_effect=3),
    model.Timing(decide=16, band=4, reader=2, reset_effect=3),
]


# transmitter and channel

class BandPlan:
    def __init__(self, **settings):
        self.ppm = 0.0
        self.smp_phase_ps = 0.0
        self.skew_smp = 0
        self.frequency = 0          # carrier offset in NCO units, 2^24 = one cycle a sample
        self.phase = 0.0            # carrier phase, rad
        self.edges = ()             # attenuated band edges: "lo", "hi"
        self.lost = []              # (tx word of the first lost word, count)
        self.first_position = FIRST_WORD_POSITION     # transmitted position of the first word sent
        self.tie_symbols = 0        # leading symbols replaced by a preamble on which every A[k] ties
        self.overrides = {}         # tx word: four (I, Q) samples sent in its place
        self.over_rate = None       # (first tx word, tx words replaced, rate factor), see tx_edge()
        self.fast_edges = None      # (first edge, edge count, rate factor) of the over-rate clock
        self.clock_stop = None      # (tx word of the last edge before the clock stops, nominal periods to the next)
        self.stop_edge = None       # edge of that word, set by Run.build()
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    @property
    def smp_period_ps(self):
        return SMP_PERIOD_PS / (1 + self.ppm * 1e-6)


# integer points at radius 65, I^2 + Q^2 = 4225 exactly
TIE_POINTS = sorted({(sign_i * i, sign_q * q) for i, q in ((65, 0), (63, 16), (60, 25), (56, 33), (52, 39),
                                                            (39, 52), (33, 56), (25, 60), (16, 63), (0, 65))
                     for sign_i in (1, -1) for sign_q in (1, -1)})


def tie_preamble(rng, symbols):
    """Words of one random period of FFT_POINTS samples, repeated, all at one magnitude.

    With x(n + 64) = x(n) and |x(n)| constant, C(w) is the same for every w and S(w) is 0, so all twenty
    A[k] are equal and the correlator must pick k = 0.
    """
    period = [TIE_POINTS[index] for index in rng.integers(0, len(TIE_POINTS), model.FFT_POINTS)]
    samples = [period[n % model.FFT_POINTS] for n in range(symbols * (model.FFT_POINTS + model.CP_SAMPLES))]
    return [model.pack_word(samples[4 * w:4 * w + 4]) for w in range(len(samples) // 4)]


def qpsk(rng, count):
    return (rng.integers(0, 2, count) * 2 - 1) + 1j * (rng.integers(0, 2, count) * 2 - 1)


def transmit(rng, plan, symbols, ramp):
    """Returns the transmitted words and the frequency-domain symbols."""
    data = []
    samples = []
    for s in range(symbols):
        values = qpsk(rng, model.FFT_POINTS)
        for f, sign in zip(model.PILOT_SUBCARRIERS, model.PILOT_SIGNS):
            values[f] = sign * PILOT_LEVEL
        data.append(values.copy())
        shaped = values.copy()
        if "lo" in plan.edges:
            shaped[0:2] *= EDGE_LOSS
        if "hi" in plan.edges:
            shaped[62:64] *= EDGE_LOSS
        bins = np.zeros(model.FFT_POINTS, dtype=complex)
        for f in range(model.FFT_POINTS):
            bins[(f + 32) % model.FFT_POINTS] = shaped[f]
        body = SCALE * model.FFT_POINTS * np.fft.ifft(bins)
        symbol = np.concatenate([body[-model.CP_SAMPLES:], body])
        start = s * (model.FFT_POINTS + model.CP_SAMPLES)
        n = np.arange(start, start + len(symbol))
        rotation = 2 * math.pi * plan.frequency / (1 << 24) * n + plan.phase + ramp * s
        samples.append(symbol * np.exp(1j * rotation))
    stream = np.concatenate(samples)
    quantized_i = np.clip(np.round(stream.real), -128, 127).astype(int)
    quantized_q = np.clip(np.round(stream.imag), -128, 127).astype(int)
    words = []
    for w in range(len(stream) // 4):
        words.append(model.pack_word(list(zip(quantized_i[4 * w:4 * w + 4].tolist(),
                                              quantized_q[4 * w:4 * w + 4].tolist()))))
    return words, data


# converter timing

def smp_edge_ps(plan, edge):
    position = edge
    if plan.fast_edges is not None:
        first, count, factor = plan.fast_edges
        if edge > first:
            fast = min(edge, first + count) - first
            position = first + fast / factor + max(0, edge - first - count)
    if plan.stop_edge is not None and edge > plan.stop_edge:
        position += plan.clock_stop[1] - 1
    return plan.smp_phase_ps + position * plan.smp_period_ps


def first_edge_at(plan, time_ps):
    position = (time_ps - plan.smp_phase_ps) / plan.smp_period_ps
    if plan.fast_edges is not None:
        first, count, factor = plan.fast_edges
        span = count / factor
        if position > first:
            position = first + min(position - first, span) * factor + max(0.0, position - first - span)
    if plan.stop_edge is not None and position > plan.stop_edge:
        position = max(plan.stop_edge + 1, position - (plan.clock_stop[1] - 1))
    return math.ceil(position - 1e-9)


# An over-rate stretch sends the replaced tx words' time as factor times as many edges, so the words
# after it keep their nominal times.
def tx_edge(plan, tx_word):
    edge = plan.first_capture_edge + tx_word - plan.first_position
    if plan.over_rate is not None:
        first, replaced, factor = plan.over_rate
        if first <= tx_word < first + replaced:
            raise ValueError(f"tx word {tx_word} is not sent, it lies in the over-rate stretch")
        if tx_word >= first + replaced:
            edge += (factor - 1) * replaced
    if plan.clock_stop is not None:
        last, periods = plan.clock_stop
        if last < tx_word < last + periods:
            raise ValueError(f"tx word {tx_word} is not sent, the clock is stopped")
        if tx_word >= last + periods:
            edge -= periods - 1
    return edge


def nominal_ps(plan, tx_word):
    """Time at which tx_word would be sampled at the nominal rate, also inside an over-rate stretch."""
    return plan.smp_phase_ps + (plan.first_capture_edge + tx_word - plan.first_position) * plan.smp_period_ps


# A stopped clock skips the words of the stopped time, so an edge's position is taken from its time.
def edge_word(plan, edge):
    """Transmitted position that an edge samples, at the nominal rate."""
    nominal = round((smp_edge_ps(plan, edge) - plan.smp_phase_ps) / plan.smp_period_ps)
    return nominal - plan.first_capture_edge + plan.first_position


def core_time_ps(cycle):
    return CORE_FIRST_EDGE_PS + cycle * CORE_PERIOD_PS


def core_cycle(time_ps):
    return math.floor((time_ps - CORE_FIRST_EDGE_PS) / CORE_PERIOD_PS) + 1


class Run:
    def __init__(self, name, symbols, plans, seed, config=None, ramp=0.0, description=""):
        self.name = name
        self.symbols = symbols
        self.plans = plans
        self.seed = seed
        self.config = config or model.Config()
        self.ramp = ramp
        self.description = description
        self.core_resets = []       # (assert_ps, release_ps)
        self.smp_resets = []        # (band, assert_ps, release_ps)
        self.overflow_resets = []   # (band, (assert_ps, release_ps), (assert_ps, release_ps)) around a stretch
        self.ring_resets = []
        self.timed_ops = []
        self.setup_ops = None       # callable(registers) -> ring frames before the configuration
        self.prepare = None         # callable(run) once the word timing is known
        self.final_writes = []
        self.figures = {}
        self.single_band = None
        self.corrections = []
        self.loss_near_first_beat = False  # band run: a loss may come near a first beat (see band_loss)
        self.release_exact = False         # every symbol after a reset is required

    # stream and timing

    def build(self, traffic_start_ps):
        rng = np.random.default_rng(self.seed)
        self.words = []
        self.data = []
        for band, plan in enumerate(self.plans):
            tx_words, data = transmit(rng, plan, self.symbols, self.ramp)
            if plan.tie_symbols:
                preamble = tie_preamble(rng, plan.tie_symbols)
                tx_words[:len(preamble)] = preamble
            for tx_word, samples in plan.overrides.items():
                tx_words[tx_word] = model.pack_word(samples)
            self.data.append(data)
            lost = set()
            for first, count in plan.lost:
                lost.update(range(first, first + count))
            # A band that starts at another position starts earlier, so that its words stay in time with
            # the other bands.
            plan.fast_edges = None
            plan.stop_edge = None
            plan.first_capture_edge = (first_edge_at(plan, traffic_start_ps) + plan.skew_smp
                                       - (FIRST_WORD_POSITION - plan.first_position))
            stopped = range(0)
            if plan.clock_stop is not None:
                last, periods = plan.clock_stop
                if plan.over_rate is not None:
                    raise ValueError("a band has either an over-rate stretch or a stopped clock")
                plan.stop_edge = tx_edge(plan, last)
                stopped = range(last + 1, last + periods)
            stretch = range(0)
            if plan.over_rate is not None:
                first, replaced, factor = plan.over_rate
                if lost or replaced % model.SYMBOL_WORDS:
                    raise ValueError("an over-rate stretch replaces whole symbols in a band without lost words")
                stretch = range(first, first + replaced)
                plan.fast_edges = (plan.first_capture_edge + first - plan.first_position, replaced * factor, factor)
            words = []
            gaps = []
            pending_idle = 0
            for tx_word in range(plan.first_position, len(tx_words)):
                if tx_word in lost:
                    pending_idle += 1
                    continue
                # A stopped clock leaves no idle edge behind.
                if tx_word in stopped:
                    continue
                if tx_word in stretch:
                    # every replaced word is sent factor times, one per fast edge
                    if tx_word == stretch.start:
                        first_edge, count, factor = plan.fast_edges
                        for step in range(count):
                            data = tx_words[stretch.start + step // factor]
                            edge = first_edge + step
                            words.append(model.Word(len(words), edge, smp_edge_ps(plan, edge), data, -1))
                    continue
                index = len(words)
                if pending_idle:
                    gaps.append([index, pending_idle])
                    pending_idle = 0
                edge = tx_edge(plan, tx_word)
                words.append(model.Word(index, edge, smp_edge_ps(plan, edge), tx_words[tx_word], tx_word))
            plan.gaps = gaps
            self.words.append(words)

    def capture_ps(self, band, tx_word):
        return smp_edge_ps(self.plans[band], tx_edge(self.plans[band], tx_word))

    def reset_points(self, band, timing):
        """(assert cycle, first word after release, domain) for every reset that reaches this band."""
        points = []
        plan = self.plans[band]
        pulses = [(a, r, "core") for a, r in self.core_resets]
        pulses += [(a, r, "smp") for b, a, r in self.smp_resets if b == band]
        # The model takes an over-rate stretch as one long reset, since the band completes no symbol in it.
        pulses += [(first[0], second[1], "smp") for b, first, second in self.overflow_resets if b == band]
        for assert_ps, release_ps, domain in pulses:
            pin_edge = first_edge_at(plan, self.pin_rise_ps(release_ps, domain))
            release_edge = pin_edge + self.release_edge(domain) - 1 + timing.first_word_shift
            first = next(w.index for w in self.words[band] if w.edge >= release_edge)
            points.append((core_cycle(assert_ps) + timing.reset_effect, first, domain))
        return points

    def release_edge(self, domain):
        if domain == "smp":
            return SMP_RELEASE_EDGE
        return BAND_CORE_RELEASE_EDGE if self.single_band is not None else CORE_RELEASE_EDGE

    def pin_rise_ps(self, release_ps, domain):
        # The partition bench moves core_rst_n at the next core edge.
        if domain == "core" and self.single_band is not None:
            return core_time_ps(core_cycle(release_ps))
        return release_ps

    # model runs

    def read_sides(self, timing):
        bands = range(model.BANDS) if self.single_band is None else [self.single_band]
        sides = []
        for band in bands:
            side = model.ReadSide(band, self.config, timing, CORE_PERIOD_PS, CORE_FIRST_EDGE_PS)
            side.run(self.words[band], self.reset_points(band, timing))
            sides.append(side)
        return sides

    def framed(self, variants):
        """True when every acquisition in every variant finds the transmitted symbol boundary."""
        for timing in variants:
            for side in self.read_sides(timing):
                if any(symbol.framing for symbol in side.symbols):
                    return False
        return True

    def simulate(self, timing, pilot_signs=model.PILOT_SIGNS, probes=()):
        sides = self.read_sides(timing)
        simulation = model.Simulation(self.config, timing, pilot_signs)

        # active set at the given core cycles, after every other event of the cycle
        simulation.active_at = {}

        def record(cycle):
            simulation.active_at[cycle] = frozenset(simulation.active)
        for cycle in probes:
            simulation.schedule(cycle, 9, record, cycle)

        core_resets = [core_cycle(a) + timing.reset_effect for a, _ in self.core_resets]
        simulation.run(sides, core_resets, self.single_band, self.corrections)
        simulation.sides = sides
        return simulation


# ring frames

def ring_op(registers, command, address, data, **flags):
    expect_command, expect_data = registers.frame(command, address, data)
    entry = {"cmd": command, "addr": address, "data": data,
             "expect_cmd": expect_command, "expect_data": expect_data}
    entry.update(flags)
    return entry


def read_op(registers, address, **flags):
    return ring_op(registers, model.ring_command(), address, 0, **flags)


def write_op(registers, address, data, **flags):
    return ring_op(registers, model.ring_command(write=True), address, data, **flags)


def register_sweep(registers):
    """Reads and writes of every register, before traffic."""
    ops = []
    for address in sorted(model.REGISTERS):
        ops.append(read_op(registers, address))
    for address, (_, access, reset, _) in sorted(model.REGISTERS.items()):
        if access == "rw":
            ops.append(write_op(registers, address, 0xFFFF))
            ops.append(read_op(registers, address))
            ops.append(write_op(registers, address, 0x5A5A ^ address))
            ops.append(read_op(registers, address))
            ops.append(write_op(registers, address, reset))
        elif access == "ro":
            ops.append(write_op(registers, address, 0x1234))
            ops.append(read_op(registers, address))
        else:
            ops.append(write_op(registers, address, 0xFFFF))
            ops.append(read_op(registers, address))
    for address in (0x07, 0x33, 0x41, 0x7F):
        ops.append(write_op(registers, address, 0xBEEF))
        ops.append(read_op(registers, address))
    ops.append(ring_op(registers, model.ring_command(hop=3), 0x00, 0x1111))
    ops.append(ring_op(registers, model.ring_command(write=True, hop=1), 0x01, 0x0000))
    ops.append(read_op(registers, 0x01))
    ops.append(ring_op(registers, model.ring_command(ack=True), 0x00, 0x2222))
    ops.append(ring_op(registers, model.ring_command(write=True, ack=True), 0x02, 0x0007))
    ops.append(read_op(registers, 0x02))
    return ops


# case writing

def merge_outputs(run, simulations):
    """Expected symbols from every timing variant: required where all agree, optional elsewhere."""
    lists = []
    for simulation in simulations:
        lists.append({tuple(o["tx_symbols"]): o["beats"] for o in simulation.outputs})
    keys = sorted(set().union(*lists), key=lambda key: (min(key), key))
    expected = []
    optional = []
    for key in keys:
        variants = [entry[key] for entry in lists if key in entry]
        if any(v != variants[0] for v in variants):
            raise RuntimeError(f"{run.name}: symbol {key} differs between timing variants")
        if len(variants) != len(lists):
            optional.append(len(expected))
        expected.append((key, variants[0]))

    # Symbols next to a reset may be lost for timing reasons outside the variants.
    if run.core_resets or run.smp_resets:
        for index in range(1, len(expected)):
            if min(expected[index][0]) > max(expected[index - 1][0]) + 1:
                optional.extend([index - 1, index])
    return expected, sorted(set(optional))


def check_safety(run, simulations):
    margins = [min(s.margins) if s.margins else None for s in simulations]
    for simulation, timing in zip(simulations, VARIANTS):
        if simulation.unsafe:
            raise RuntimeError(f"{run.name} {timing.describe()}: " + "; ".join(simulation.unsafe))
        if simulation.margins and min(simulation.margins) < 2:
            raise RuntimeError(f"{run.name} {timing.describe()}: window margin {min(simulation.margins)}")
    present = [m for m in margins if m is not None]
    return min(present) if present else None


def status_word(simulation):
    sync = sum(1 << side.band for side in simulation.sides if side.events[-1][1] in ("sync",))
    active = sum(1 << band for band in simulation.active)
    return sync | (active << 4)


# A timed read of STATUS is handled within RING_READ_PS of its frame's start. Its expected value must hold in
# every timing variant from STATUS_MARGIN cycles before the frame to as many after that, which also covers
# the few cycles that a band's status takes to reach the register.
RING_READ_PS = 20 * RING_PERIOD_PS
STATUS_MARGIN = 8


def status_window(at_ps):
    return range(core_cycle(at_ps) - STATUS_MARGIN, core_cycle(at_ps + RING_READ_PS) + STATUS_MARGIN + 1)


def status_at(simulation, cycle):
    sync = 0
    for side in simulation.sides:
        events = sorted((e for e in side.events if e[0] <= cycle), key=lambda e: e[0])
        if events and events[-1][1] == "sync":
            sync |= 1 << side.band
    active = sum(1 << band for band in simulation.active_at[cycle])
    return sync | (active << 4)


def timed_status(run, simulations, at_ps):
    values = {status_at(s, cycle) for s in simulations for cycle in status_window(at_ps)}
    if len(values) != 1:
        raise RuntimeError(f"{run.name}: STATUS changes around the read at {at_ps:.0f} ps: "
                           + ", ".join(f"{value:#04x}" for value in sorted(values)))
    return values.pop()


def since_core_reset(simulation, time):
    return simulation.last_core_reset is None or time >= simulation.last_core_reset


def loss_counts(simulation):
    return [sum(1 for time, kind, _, _ in side.events if kind == "loss" and since_core_reset(simulation, time))
            for side in simulation.sides]


def step_counts(simulation):
    return [sum(1 for step in side.steps if since_core_reset(simulation, step["time"])) for side in simulation.sides]


# Bounds on what a band counts between the two resets of an over-rate stretch, where its FIFO stays full.
# Acquisition pops one word every two cycles and needs 140 of them, the decision takes at most
# DECIDE_LIMIT cycles (the longest timing variant), and the first word popped after it carries the gap
# flag, so each acquisition ends in a loss of sync within two more pops. A drop is counted unless the read
# side's reset comes while its toggle is still crossing.
DECIDE_LIMIT = 16
TOGGLE_IN_FLIGHT = 3


def overflow_counts(run, band):
    """([sync losses low, high], [counted drops low, high]) of the band's over-rate stretches."""
    plan = run.plans[band]
    losses = [0, 0]
    drops = [0, 0]
    for episode_band, first, second in run.overflow_resets:
        if episode_band != band:
            continue
        pin_edge = first_edge_at(plan, first[1])
        first_word = pin_edge + SMP_RELEASE_EDGE - 1
        last_word = first_edge_at(plan, second[0]) - 1
        fast_first, fast_count, _ = plan.fast_edges
        if first_word < fast_first or last_word + RELEASE_SPREAD >= fast_first + fast_count:
            raise RuntimeError(f"{run.name}: band {band} is out of reset outside its over-rate stretch")
        cycles = core_cycle(second[0]) - core_cycle(smp_edge_ps(plan, first_word)) - VARIANTS[0].fifo
        acquisition = 2 * model.ACQ_WORDS
        loss_low = max(0, (cycles - 4) // (acquisition + DECIDE_LIMIT + 4))
        loss_high = (cycles + 2) // acquisition
        pops_low = (cycles - DECIDE_LIMIT * (loss_high + 1) - 4) // 2
        pops_high = cycles // 2 + 2 * (loss_high + 1) + 2
        offered_low = last_word - (first_word + RELEASE_SPREAD) + 1
        offered_high = last_word - first_word + 1
        losses[0] += loss_low
        losses[1] += loss_high
        drops[0] += offered_low - pops_high - model.FIFO_DEPTH - 1 - TOGGLE_IN_FLIGHT
        drops[1] += offered_high - pops_low
    return losses, drops


def step_list(simulation):
    return {str(side.band): [step["direction"] for step in side.steps] for side in simulation.sides}


def step_landing(run, side, step, latency):
    plan = run.plans[side.band]
    pin_ps = core_time_ps(step["time"] + VARIANTS[0].step_out)
    seen = first_edge_at(plan, pin_ps + 1e-3)
    landing = seen + latency
    return edge_word(plan, landing) % model.SYMBOL_WORDS


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_readme(folder, text):
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(f"Generated by `{GENERATOR}`; do not edit.\n{text}\n")


def clock_segments(plan):
    """[first edge, period in ps] from which the converter clock changes its period."""
    if plan.stop_edge is not None:
        stopped_ps = plan.smp_period_ps * plan.clock_stop[1]
        return [[plan.stop_edge, stopped_ps], [plan.stop_edge + 1, plan.smp_period_ps]]
    if plan.fast_edges is None:
        return []
    first, count, factor = plan.fast_edges
    return [[first, plan.smp_period_ps / factor], [first + count, plan.smp_period_ps]]


def band_entry(run, band, words_file):
    plan = run.plans[band]
    start_ps = smp_edge_ps(plan, plan.first_capture_edge)
    return {
        "band": band,
        "words_file": words_file,
        "words": len(run.words[band]),
        "ppm": plan.ppm,
        "smp_period_ps": plan.smp_period_ps,
        "smp_first_edge_ps": plan.smp_phase_ps,
        "first_capture_edge": plan.first_capture_edge,
        "first_word_position": plan.first_position,
        "start_delay_cycles": round((start_ps - CORE_FIRST_EDGE_PS) / CORE_PERIOD_PS, 3),
        "gaps": plan.gaps,
        "clock_segments": clock_segments(plan),
    }


def prepare_stream(run, traffic_start_ps, variants):
    # With ACQ_SYMBOLS = 2 a random stream is often framed one word off, so the seed is stepped until
    # every acquisition of the run, under every timing variant, frames the transmitted symbols.
    for attempt in range(SEED_ATTEMPTS):
        run.build(traffic_start_ps)
        if run.prepare:
            run.prepare(run)
        if run.framed(variants):
            return
        run.seed += SEED_STEP
    raise RuntimeError(f"{run.name}: no seed frames every acquisition")


def write_top_case(run, root):
    if run.core_resets and run.config.register_writes():
        raise RuntimeError(f"{run.name}: a core reset returns the registers to their reset values")
    registers = model.RegisterFile()
    setup = run.setup_ops(registers) if run.setup_ops else []
    for address, value in run.config.register_writes():
        setup.append(write_op(registers, address, value))
    traffic_start_ps = RESET_RELEASE_PS + len(setup) * RING_FRAME_PS + 30 * RING_PERIOD_PS
    prepare_stream(run, traffic_start_ps, VARIANTS)

    probes = sorted({cycle for at_ps, kind, address, _, _ in run.timed_ops if kind == "read" and address == 0x30
                     for cycle in status_window(at_ps)})
    simulations = [run.simulate(timing, probes=probes) for timing in VARIANTS]
    margin = check_safety(run, simulations)
    expected, optional = merge_outputs(run, simulations)
    nominal = simulations[0]

    discards = sorted({s.discards for s in simulations})
    discards = [discards[0], discards[-1] + len(optional)]
    steps = step_list(nominal)
    if any(step_list(s) != steps for s in simulations):
        raise RuntimeError(f"{run.name}: steps differ between timing variants")
    for side in nominal.sides:
        for step in side.steps:
            position = step_landing(run, side, step, STEP_LATENCY_SMP)
            if position >= model.CP_WORDS:
                raise RuntimeError(f"{run.name}: band {side.band} step lands at position {position}")
    phases = {s.common for s in simulations}
    final_phase = nominal.common if len(phases) == 1 else None
    losses = loss_counts(nominal)
    if any(loss_counts(s) != losses for s in simulations):
        raise RuntimeError(f"{run.name}: sync losses differ between timing variants")
    loss_ranges = []
    overflow_ranges = []
    for band, count in enumerate(losses):
        extra, drops = overflow_counts(run, band)
        loss_ranges.append([count + extra[0], count + extra[1]])
        overflow_ranges.append(drops)

    # timed ring frames
    timed = []
    for entry in run.timed_ops:
        at_ps, kind, address, data, flags = entry
        if kind == "read" and address == 0x30:
            registers.set_status(0x30, timed_status(run, simulations, at_ps))
        op = (write_op if kind == "write" else read_op)(registers, address, *([data] if kind == "write" else []),
                                                        **flags)
        op["at_ps"] = at_ps
        timed.append(op)

    # final reads
    registers.set_status(0x30, status_word(nominal))
    registers.set_status(0x31, discards[0])
    registers.set_status(0x32, nominal.refused)
    registers.set_status(0x40, nominal.common)
    for side, count, steps_issued in zip(nominal.sides, losses, step_counts(nominal)):
        registers.set_status(0x34 + side.band, loss_ranges[side.band][0])
        registers.set_status(0x38 + side.band, overflow_ranges[side.band][0])
        registers.set_status(0x3C + side.band, steps_issued)
    final = []
    for address in (0x30, 0x31, 0x32, 0x34, 0x35, 0x36, 0x37, 0x38, 0x39, 0x3A, 0x3B,
                    0x3C, 0x3D, 0x3E, 0x3F, 0x40):
        op = read_op(registers, address)
        ranged = (loss_ranges[address - 0x34] if 0x34 <= address < 0x38
                  else overflow_ranges[address - 0x38] if 0x38 <= address < 0x3C else [0, 0])
        if ((address == 0x31 and discards[0] != discards[1]) or (address == 0x40 and final_phase is None)
                or ranged[0] != ranged[1]):
            op["expect_data"] = None
        final.append(op)
    for address, value in run.final_writes:
        final.append(write_op(registers, address, value))
        final.append(read_op(registers, address))

    folder = os.path.join(root, run.name)
    os.makedirs(folder)
    for band in range(model.BANDS):
        with open(os.path.join(folder, f"adc{band}.hex"), "w") as handle:
            handle.write(hex_lines([w.data for w in run.words[band]], 16))
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for _, beats in expected:
            handle.write(hex_lines(beats, 48))

    scenario = {
        "name": run.name,
        "description": run.description,
        "seed": run.seed,
        "core_period_ps": CORE_PERIOD_PS,
        "core_first_edge_ps": CORE_FIRST_EDGE_PS,
        "ring_period_ps": RING_PERIOD_PS,
        "ring_first_edge_ps": RING_FIRST_EDGE_PS,
        "reset_release_ps": RESET_RELEASE_PS,
        "traffic_start_ps": traffic_start_ps,
        "step_latency_smp": STEP_LATENCY_SMP,
        "drain_cycles": DRAIN_CYCLES,
        "bands": [band_entry(run, band, f"adc{band}.hex") for band in range(model.BANDS)],
        "resets": ([{"domain": "core", "assert_ps": a, "release_ps": r} for a, r in run.core_resets]
                   + [{"domain": "smp", "band": b, "assert_ps": a, "release_ps": r} for b, a, r in run.smp_resets]
                   + [{"domain": "smp", "band": b, "assert_ps": pulse[0], "release_ps": pulse[1]}
                      for b, first, second in run.overflow_resets for pulse in (first, second)]
                   + [{"domain": "ring", "assert_ps": a, "release_ps": r} for a, r in run.ring_resets]),
        "ring": {"setup": setup, "timed": timed, "final": final},
    }
    results = {
        "symbols": len(expected),
        "optional_symbols": optional,
        "transmitted_symbols": [list(key) for key, _ in expected],
        "discards": discards,
        "refused": nominal.refused,
        "sync_losses": loss_ranges,
        "overflows": overflow_ranges,
        "steps": steps,
        "step_symbols": {str(side.band): [[step["decided_tx_symbol"], step["issued_tx_symbol"]]
                                          for step in side.steps] for side in nominal.sides},
        "figures": run.figures,
        "final_phase": final_phase,
        "window_margin_cycles": margin,
        "corrections_out_of_sync": [len(s.ignored_corrections) for s in simulations],
    }
    with open(os.path.join(folder, "scenario.json"), "w") as handle:
        json.dump(scenario, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(folder, "expected.json"), "w") as handle:
        json.dump(results, handle, indent=1)
        handle.write("\n")
    write_readme(folder, run.description)
    return results


def merge_band_outputs(run, simulations):
    """Symbols of one band from every timing variant, with those that some variants lose marked optional."""
    band = run.single_band
    lists = [{s.tx_symbol: s for s in sim.band_outputs[band]} for sim in simulations]
    keys = sorted(set().union(*lists))
    symbols = []
    optional = []
    for key in keys:
        variants = [entry[key] for entry in lists if key in entry]
        if any((v.beats, v.pilot, v.number % 4) != (variants[0].beats, variants[0].pilot, variants[0].number % 4)
               for v in variants):
            raise RuntimeError(f"{run.name}: symbol {key} differs between timing variants")
        if len(variants) != len(lists):
            optional.append(len(symbols))
        symbols.append(variants[0])

    # Symbols next to a reset may be lost for timing reasons outside the variants.
    if (run.core_resets or run.smp_resets) and not run.release_exact:
        for index in range(1, len(symbols)):
            if symbols[index].tx_symbol > symbols[index - 1].tx_symbol + 1:
                optional.extend([index - 1, index])
    return symbols, sorted(set(optional))


def write_band_case(run, root):
    prepare_stream(run, RESET_RELEASE_PS + 30 * RING_PERIOD_PS, VARIANTS[:3])
    band = run.single_band
    simulations = [run.simulate(timing) for timing in VARIANTS[:3]]
    for simulation, timing in zip(simulations, VARIANTS):
        unsafe = simulation.unsafe
        if run.loss_near_first_beat:
            unsafe = [text for text in unsafe if ": beat 0 within" not in text]
        if unsafe:
            raise RuntimeError(f"{run.name} {timing.describe()}: " + "; ".join(unsafe))
    symbols, optional = merge_band_outputs(run, simulations)
    nominal = simulations[0]
    side = nominal.sides[0]
    steps = [(step["direction"], step["issued_tx_symbol"]) for step in side.steps]
    if any([(step["direction"], step["issued_tx_symbol"]) for step in s.sides[0].steps] != steps
           for s in simulations):
        raise RuntimeError(f"{run.name}: steps differ between timing variants")
    for step in side.steps:
        position = step_landing(run, side, step, STEP_LATENCY_SMP)
        if position >= model.CP_WORDS:
            raise RuntimeError(f"{run.name}: step lands at position {position}")

    folder = os.path.join(root, run.name)
    os.makedirs(folder)
    with open(os.path.join(folder, "adc.hex"), "w") as handle:
        handle.write(hex_lines([w.data for w in run.words[band]], 16))
    with open(os.path.join(folder, "expected_sc.hex"), "w") as handle:
        for symbol in symbols:
            handle.write(hex_lines(symbol.beats, 12))
    with open(os.path.join(folder, "expected_pilot.hex"), "w") as handle:
        pilots = [(s.pilot[0] & 0x3FFF) | ((s.pilot[1] & 0x3FFF) << 14) | ((s.number % 4) << 28)
                  for s in symbols]
        handle.write(hex_lines(pilots, 8))
    config = run.config
    scenario = {
        "name": run.name,
        "description": run.description,
        "seed": run.seed,
        "core_period_ps": CORE_PERIOD_PS,
        "core_first_edge_ps": CORE_FIRST_EDGE_PS,
        "reset_release_ps": RESET_RELEASE_PS,
        "step_latency_smp": STEP_LATENCY_SMP,
        "drain_cycles": DRAIN_CYCLES,
        "band": band_entry(run, band, "adc.hex"),
        "cfg": {"freq_init": config.freq_init[band], "freq_track": config.freq_track,
                "freq_shift": config.freq_shift, "spd_window": config.spd_window,
                "spd_threshold": config.spd_threshold, "step_lead": config.step_lead},
        "corrections": [{"after_symbol": a, "delay_cycles": d, "slot": s, "value": v}
                        for a, d, s, v in run.corrections],
        "resets": ([{"domain": "core", "assert_ps": a, "release_ps": r} for a, r in run.core_resets]
                   + [{"domain": "smp", "band": b, "assert_ps": a, "release_ps": r} for b, a, r in run.smp_resets]),
    }
    results = {
        "symbols": len(symbols),
        "optional_symbols": optional,
        "transmitted_symbols": [s.tx_symbol for s in symbols],
        "sync_losses": side.sync_losses,
        "steps": [step["direction"] for step in side.steps],
        "step_landing_symbols": [step["issued_tx_symbol"] + 1 for step in side.steps],
    }
    with open(os.path.join(folder, "scenario.json"), "w") as handle:
        json.dump(scenario, handle, indent=1)
        handle.write("\n")
    with open(os.path.join(folder, "expected.json"), "w") as handle:
        json.dump(results, handle, indent=1)
        handle.write("\n")
    write_readme(folder, run.description)
    return results


# runs

SMP_PHASES = (0.0, 610.0, 1230.0, 1570.0)
OFFSETS = (1500, -2200, 800, -600)
CARRIER_PHASES = (0.3, -1.1, 2.0, 0.7)
EDGES = (("hi",), ("lo", "hi"), ("lo", "hi"), ("lo",))


def standard_plans(offsets=OFFSETS, edges=EDGES, **common):
    return [BandPlan(smp_phase_ps=SMP_PHASES[b], frequency=offsets[b], phase=CARRIER_PHASES[b],
                     edges=edges[b], **common) for b in range(model.BANDS)]


def edge_config(**settings):
    return model.Config(gain_up=[EDGE_GAIN] * 3, gain_lo=[EDGE_GAIN] * 3, **settings)


def release_for(run, band, tx_word, domain="smp"):
    """Release time that makes tx_word the nominal first word after a reset."""
    plan = run.plans[band]
    edge = tx_edge(plan, tx_word) - (run.release_edge(domain) - 1)
    release_ps = smp_edge_ps(plan, edge) - 400.0
    if domain == "core" and run.single_band is not None:
        release_ps -= CORE_PERIOD_PS
    return release_ps


def word_index(tx_symbol, position=0):
    return tx_symbol * model.SYMBOL_WORDS + position


def top_runs():
    runs = []

    run = Run("workload", 104, standard_plans(), seed=1, config=edge_config(), ramp=0.01,
              description="All four converters at full rate (smp_clk exactly twice the core period), "
                          "band frequency offsets, a common phase ramp and attenuated inner band edges.")
    run.figures = {"symbol_cycles": 40, "fft_points": model.FFT_POINTS}
    runs.append(run)

    run = Run("reset_core", 80, standard_plans(offsets=(0, 0, 0, 0), edges=((),) * 4), seed=2,
              description="core_rst_n alone in mid-traffic, a ring read in the first ring cycle after it ends, "
                          "and converter words in the first cycles after it ends.")

    def prepare_core(run):
        assert_ps = run.capture_ps(0, word_index(30, 10)) + 300.0
        release_ps = release_for(run, 0, word_index(36, 3), "core")
        run.core_resets = [(assert_ps, release_ps)]
        run.timed_ops = [(release_ps, "read", 0x00, None, {"retry": True})]
    run.prepare = prepare_core
    runs.append(run)

    # Converter 0 runs at twice its rate for symbols 100 to 119, and band 0 is released into that stretch,
    # so its FIFO stays full and every word accepted after a drop carries the gap flag.
    plans = standard_plans(offsets=(0, 0, 0, 0), edges=((),) * 4)
    plans[0].over_rate = (word_index(100), 20 * model.SYMBOL_WORDS, 2)

    # Once band 0 has rejoined, converter 2 stops its clock less than a cycle after smp_rst_n2 falls and
    # keeps the reset low until the clock has run again, as the integration notes allow. No smp_clk2 edge
    # comes between the fall and the stop, so only the asynchronous assertion of the band's reset
    # synchronizer can take the band out.
    plans[2].clock_stop = (word_index(134, 17), 223)
    run = Run("reset_smp", 173, plans, seed=3,
              description="smp_rst_n of each band in turn, alone in mid-traffic while that band sends a symbol, "
                          "and a converter word in the first smp cycle after each release. Then band 0 is "
                          "released into a converter at twice its rate, which overflows its FIFO, and is "
                          "held in reset once more to recover. Last, converter 2 asserts smp_rst_n2 and stops "
                          "smp_clk2 before its next edge for 223 cycles (420 ns), with a STATUS read while "
                          "the clock is stopped. That reset is released once the clock runs again, with a "
                          "converter word in the first smp cycle after the release.")

    def prepare_smp(run):
        run.smp_resets = []
        for band, symbol in ((1, 30), (3, 48), (0, 66), (2, 84)):
            assert_ps = run.capture_ps(band, word_index(symbol, 19)) + 30 * CORE_PERIOD_PS
            release_ps = release_for(run, band, word_index(symbol + 4, 3))
            run.smp_resets.append((band, assert_ps, release_ps))
        plan = run.plans[0]
        first = (run.capture_ps(0, word_index(98, 19)) + 30 * CORE_PERIOD_PS, nominal_ps(plan, word_index(102)))
        second = (nominal_ps(plan, word_index(119)), release_for(run, 0, word_index(123, 3)))
        run.overflow_resets = [(0, first, second)]

        # band 2 with its clock stopped
        last, _ = run.plans[2].clock_stop
        assert_ps = run.capture_ps(2, last) + 400.0
        run.smp_resets.append((2, assert_ps, release_for(run, 2, word_index(147, 3))))
        run.timed_ops = [(assert_ps + 100000.0, "read", 0x30, None, {})]
    run.prepare = prepare_smp
    runs.append(run)

    run = Run("reset_ring", 60, standard_plans(), seed=4, config=edge_config(), ramp=0.01,
              description="ring_rst_n alone in mid-traffic with a frame in flight, a frame in the first ring "
                          "cycle after it ends, and reads showing the registers kept their values.")

    def prepare_ring(run):
        frame_ps = run.capture_ps(0, word_index(25))
        first_edge = RING_FIRST_EDGE_PS + math.ceil((frame_ps - RING_FIRST_EDGE_PS) / RING_PERIOD_PS) * RING_PERIOD_PS
        assert_ps = first_edge + 2.5 * RING_PERIOD_PS
        release_ps = assert_ps + 10 * RING_PERIOD_PS
        run.ring_resets = [(assert_ps, release_ps)]
        run.timed_ops = [
            (frame_ps, "read", 0x00, None, {"lost": True}),
            (release_ps, "read", 0x00, None, {"retry": True}),
            (release_ps + 20 * RING_PERIOD_PS, "read", 0x20, None, {}),
            (release_ps + 40 * RING_PERIOD_PS, "read", 0x01, None, {}),
        ]
    run.prepare = prepare_ring
    runs.append(run)

    plans = standard_plans(ppm=200.0)
    plans[3].first_position = 0
    plans[3].tie_symbols = model.ACQ_SYMBOLS + 1
    runs.append(Run("ppm_fast", 72, plans, seed=5, config=edge_config(), ramp=0.01,
                    description="All four converters +200 ppm against twice the core period. Converter 3 "
                                "starts at a symbol boundary with a preamble on which every correlation "
                                "sum A[k] is equal, so band 3 must frame at k = 0."))
    runs.append(Run("ppm_slow", 72, standard_plans(ppm=-200.0), seed=6, config=edge_config(), ramp=0.01,
                    description="All four converters -200 ppm against twice the core period."))

    # Band 1's first gap falls after its acquisition, while it drops words before symbol 0, as in band_align_gap.
    plans = standard_plans()
    plans[2].lost = [(word_index(20), 12 * model.SYMBOL_WORDS)]
    plans[1].lost = [(word_index(7, 7), model.SYMBOL_WORDS), (word_index(50, 3), 24)]
    runs.append(Run("stop_gap", 84, plans, seed=7, config=edge_config(), ramp=0.01,
                    description="Converter 2 stopped for 12 symbols from a symbol boundary, band 1 losing a "
                                "symbol's worth of words before its symbol 0, later a valid gap of 24 smp cycles "
                                "inside a symbol of band 1 (each a loss of sync and new acquisition)."))

    plans = standard_plans(offsets=(0, 0, 0, 0))
    for band, skew in enumerate((0, 3, 5, 8)):
        plans[band].smp_phase_ps = 0.0
        plans[band].skew_smp = skew
    runs.append(Run("skew", 72, plans, seed=8, config=edge_config(freq_track=0), ramp=0.03,
                    description="Bands skewed by 0, 6, 10 and 16 cycles with a common phase ramp of 0.03 rad "
                                "a symbol, frequency tracking off."))

    plans = standard_plans(offsets=(0, 0, 0, 0))
    for band, skew in enumerate((0, 0, 0, 10)):
        plans[band].smp_phase_ps = 0.0
        plans[band].skew_smp = skew
    runs.append(Run("skew_over", 40, plans, seed=9, config=edge_config(),
                    description="Band 3 skewed by half a symbol (20 cycles): every group is discarded."))

    plans = standard_plans()
    plans[2].lost = [(word_index(30), model.SYMBOL_WORDS)]
    # Band 1 loses sync just after full-scale samples, so that anything the detector kept from the cut
    # symbol would move the first decision after it has acquired again.
    plans[1].lost = [(word_index(44, 11), 2)]
    plans[1].overrides = {word_index(44, 10): [(0, 0), (0, 0), (127, 127), (127, 127)],
                          word_index(44, 13): [(-128, -128), (0, 0), (0, 0), (0, 0)]}
    # A threshold of 100 lies inside the spread of the window sums, so that about half the windows decide
    # and a metric that is off by a few percent changes the steps.
    runs.append(Run("steps", 72, plans, seed=10, config=edge_config(spd_window=2, spd_threshold=100),
                    ramp=0.01,
                    description="Sampling-phase decisions every two symbols against a threshold that about half "
                                "the windows pass, with one symbol of band 2 lost at a boundary so that no step "
                                "may follow that gap, and a loss of sync of band 1 right after full-scale "
                                "samples."))

    run = Run("ring", 48, standard_plans(), seed=11, ramp=0.01,
              config=edge_config(freq_init=list(OFFSETS), freq_shift=3, mu_shift=1, spd_window=3,
                                 spd_threshold=2),
              description="Reads and writes of every register before traffic, then traffic with the "
                          "written settings and counter reads and clears at the end.")
    run.config.gain_up = [EDGE_GAIN, EDGE_GAIN + 1, EDGE_GAIN + 2]
    run.config.gain_lo = [EDGE_GAIN - 1, EDGE_GAIN, EDGE_GAIN + 3]
    run.setup_ops = register_sweep
    run.final_writes = [(0x3C, 0), (0x3D, 0x1234), (0x31, 0)]
    runs.append(run)

    plans = standard_plans()
    plans[2].lost = [(word_index(40, 4), 10)]
    runs.append(Run("resync", 80, plans, seed=12, ramp=0.02,
                    config=edge_config(freq_init=[0, 0, -3000, 0]),
                    description="Band 2 loses sync just after its pilot sum reached the joint estimate, so the "
                                "correction for that symbol reaches a band that is out of sync, then acquires "
                                "again from its preset frequency and rejoins."))

    return runs


def band_runs():
    runs = []
    run = Run("band_steady", 40, standard_plans(), seed=21,
              description="One band, steady stream with a frequency offset and the estimator on.")
    run.single_band = 0
    runs.append(run)

    plans = standard_plans()
    plans[0].lost = [(word_index(15), model.SYMBOL_WORDS), (word_index(35, 3), 24)]
    run = Run("band_gap", 64, plans, seed=22,
              description="One band with a valid gap at a symbol boundary and one inside a symbol.")
    run.single_band = 0
    runs.append(run)

    run = Run("band_phase", 40, standard_plans(offsets=(0, 0, 0, 0)), seed=23,
              config=model.Config(freq_track=0),
              description="One band with common phase corrections driven by the bench after every symbol, "
                          "so that every table entry is written.")
    run.single_band = 0
    # Writes to entry 3 step their delay by one cycle each, so that one of them meets the start of another
    # symbol and the table takes another entry in the same cycle.
    run.corrections = [(i, 9 + i // 4 if i % 4 == 0 else 2 + i % 3, (i + model.PHASE_LEAD) % model.TABLE_DEPTH,
                        (2500 * i) & 0xFFFF) for i in range(1, 30)]
    runs.append(run)

    run = Run("band_track", 48, standard_plans(), seed=26,
              description="One band with the estimator on and common phase corrections from the bench after "
                          "every symbol, so that each estimate must take the change of c between two symbols.")
    run.single_band = 0
    run.corrections = [(i, 4 + i % 5, (i + model.PHASE_LEAD) % model.TABLE_DEPTH, (1700 * i * i) & 0xFFFF)
                       for i in range(1, 36)]
    runs.append(run)

    # The words after the two gaps are popped while the estimator works on the previous pilot sums, the
    # first during its products and the second one cycle before its angle is ready. Both timings are those
    # of the present RTL, so they need checking when the band pipeline changes. The second loss comes near
    # the first beat of the symbol in flight under the shortest timing variants, but 14 cycles before it in
    # the RTL, which flushes that symbol.
    plans = standard_plans()
    plans[0].lost = [(word_index(12, 12), 2), (word_index(24, 1), 2)]
    run = Run("band_loss", 44, plans, seed=27,
              description="One band losing sync twice while its frequency estimator is busy, so that neither "
                          "estimate may reach the frequency table after the loss.")
    run.single_band = 0
    run.loss_near_first_beat = True
    runs.append(run)

    plans = standard_plans()
    plans[0].first_position = 0
    plans[0].tie_symbols = model.ACQ_SYMBOLS + 1
    run = Run("band_tie", 24, plans, seed=28,
              description="One band whose acquisition sees a preamble on which every correlation sum A[k] is "
                          "equal, so that it must frame at k = 0, the first word sent.")
    run.single_band = 0
    runs.append(run)

    # Twenty lost words keep the count of popped words in step with the transmitted positions, so the
    # framing stays right across each gap.
    plans = standard_plans()
    plans[0].lost = [(word_index(3, 5), model.SYMBOL_WORDS)]
    run = Run("band_acq_gap", 24, plans, seed=30,
              description="One band with a symbol's worth of words lost in the middle of its acquisition, "
                          "where the gap flag is ignored.")
    run.single_band = 0
    runs.append(run)

    plans = standard_plans()
    plans[0].lost = [(word_index(7, 7), model.SYMBOL_WORDS)]
    run = Run("band_align_gap", 24, plans, seed=31,
              description="One band with a symbol's worth of words lost after its acquisition, while it drops "
                          "words before symbol 0. The flagged word ends the sync, counts one loss and is word 0 "
                          "of a new acquisition.")
    run.single_band = 0
    runs.append(run)

    # The nominal first word after the release is at position 18, and a late one at 19. Every first word
    # from position 16 of that symbol to position 0 of the next starts symbol 0 at the same boundary, so
    # the symbols after the release are all required.
    run = Run("band_release", 40, standard_plans(offsets=(0, 0, 0, 0)), seed=29,
              description="One band with smp_rst_n pulsed alone in mid-traffic and released so that the first "
                          "word accepted, at the seventh smp_clk edge after the release, lies near the end of a "
                          "symbol and fixes which symbol comes first after it.")
    run.single_band = 0
    run.release_exact = True

    def prepare_band_release(run):
        assert_ps = run.capture_ps(0, word_index(16, 8))
        release_ps = release_for(run, 0, word_index(16, 18))
        run.smp_resets = [(0, assert_ps, release_ps)]
    run.prepare = prepare_band_release
    runs.append(run)

    run = Run("band_steps", 48, standard_plans(), seed=24, ramp=0.01,
              config=model.Config(spd_window=2, spd_threshold=1),
              description="One band with a phase decision every two symbols, so that steps of both "
                          "directions are issued and land inside a prefix.")
    run.single_band = 0
    runs.append(run)

    run = Run("band_reset", 80, standard_plans(offsets=(0, 0, 0, 0)), seed=25,
              config=model.Config(spd_window=2, spd_threshold=1),
              description="One band with core_rst_n and later smp_rst_n pulsed in mid-traffic, each while a "
                          "symbol leaves, with a converter word in the first cycle after each release.")
    run.single_band = 0

    def prepare_band_reset(run):
        core_assert_ps = run.capture_ps(0, word_index(16, 19)) + 30 * CORE_PERIOD_PS
        core_release_ps = release_for(run, 0, word_index(22, 3), "core")
        smp_assert_ps = run.capture_ps(0, word_index(50, 19)) + 30 * CORE_PERIOD_PS
        smp_release_ps = release_for(run, 0, word_index(54, 3))
        run.core_resets = [(core_assert_ps, core_release_ps)]
        run.smp_resets = [(0, smp_assert_ps, smp_release_ps)]
    run.prepare = prepare_band_reset
    runs.append(run)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    root = os.path.normpath(arguments.out)
    os.makedirs(root, exist_ok=True)
    write_readme(root, "Each folder is one bench run; model/check_model.py runs the model's own checks.")
    for run in top_runs() + band_runs():
        if arguments.only and run.name not in arguments.only:
            continue
        folder = os.path.join(root, run.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        writer = write_band_case if run.single_band is not None else write_top_case
        results = writer(run, root)
        summary = {key: results[key] for key in ("symbols", "optional_symbols", "discards", "sync_losses",
                                                  "window_margin_cycles", "corrections_out_of_sync")
                   if key in results}
        if "steps" in results:
            steps = results["steps"]
            summary["steps"] = [len(v) for v in steps.values()] if isinstance(steps, dict) else len(steps)
        print(run.name, json.dumps(summary))


if __name__ == "__main__":
    main()
