"""Top-level ASMRX model: slots of eight streams in, message beats and engine figures out.

The engine model (model.engine) runs each slot when it is present.
Otherwise a sequential driver calls the unit models through the Units
interface below, with the processing rules of the specification.

Units interface (each call also returns the unit's cycle count):

    search(samples, tried, threshold)          -> [(offset, frequency, metric), ...], cycles
    demodulate(samples, offset, frequency, config)
                                               -> llr_words[147], (amplitude, phase, frequency), cycles
    decode(llr_words)                          -> info_bits[144], crc_pass, cycles
    cancel(samples, offset, estimates, info_bits)
                                               -> samples, cycles

``samples`` is one stream's slot, 512 complex values with integer parts,
frequency and phase use the 16-bit codes of the specification, and the
candidate list is at most 8 entries, highest metric first.
"""

import importlib
import os
from dataclasses import dataclass, field

import numpy as np

from model import channel, code

STREAMS = 8
CANDIDATES = 8


@dataclass
class Config:
    enable: int = 0
    threshold: int = 0x0800
    attempt_limit: int = 44
    proportional: int = 3
    integral: int = 6

    def loop_register(self):
        return (self.proportional & 7) | ((self.integral & 7) << 4)


@dataclass
class Message:
    slot: int
    stream: int
    offset: int
    amplitude: int
    words: list

    def beats(self):
        header = ((self.slot & 0xFF) << 24) | ((self.stream & 7) << 16) | ((self.offset & 0xFF) << 8)
        header |= min(max(int(self.amplitude), 0), 255)
        return [header] + list(self.words)


@dataclass
class SlotResult:
    slot: int
    messages: list = field(default_factory=list)
    attempts: int = 0
    busy_cycles: int = 0
    abandoned: int = 0
    cancellations: list = field(default_factory=list)   # (start cycle, cycles) from the slot's start


# UNIT MODELS
class MissingUnits:
    def __getattr__(self, name):
        def missing(*arguments, **keywords):
            raise NotImplementedError("unit model for %s is not available" % name)
        return missing


class TeamUnits:
    """Adapters from the Units interface to model.search, model.demod, model.decoder and model.canceller."""

    def __init__(self, lanes=16):
        self.lanes = lanes
        self.search_model = importlib.import_module("model.search")
        self.demod_model = importlib.import_module("model.demod")
        self.decoder_model = importlib.import_module("model.decoder")
        self.canceller_model = importlib.import_module("model.canceller")

    def search(self, samples, tried, threshold):
        unit = self.search_model.SearchModel(self.lanes)
        unit.tried = [offset in tried for offset in range(len(unit.tried))]
        return unit.start(channel.stream_words(samples), False, threshold)

    def demodulate(self, samples, offset, frequency, config):
        result = self.demod_model.demodulate(channel.stream_words(samples), offset, frequency,
                                             config.proportional, config.integral)
        return result.llr, (result.amplitude, result.phase, result.freq), result.cycles

    def decode(self, words):
        return self.decoder_model.decode(words)

    def cancel(self, samples, offset, estimates, info):
        amplitude, phase, frequency = estimates
        result = self.canceller_model.cancel(channel.stream_words(samples), offset, amplitude, phase, frequency, list(info))
        return channel.words_samples(result.words), result.cycles


UNIT_MODULES = ["search", "demod", "decoder", "canceller"]


def units_present():
    folder = os.path.dirname(os.path.abspath(__file__))
    return all(os.path.exists(os.path.join(folder, name + ".py")) for name in UNIT_MODULES)


def load_units():
    """The team's unit models behind the Units interface, or stubs that raise."""
    try:
        return TeamUnits()
    except ImportError:
        return MissingUnits()


# SEQUENTIAL DRIVER
def process_stream(samples, stream, slot, config, units, result):
    samples = np.array(samples, dtype=complex)
    tried = set()
    passes = []
    attempts = 0
    cycles = 0

    while attempts < config.attempt_limit:
        candidates, search_cycles = units.search(samples, tried, config.threshold)
        cycles += search_cycles
        candidates = candidates[:CANDIDATES]
        if not candidates:
            break

        passed = False
        first = True
        for offset, frequency, _ in candidates:
            if attempts >= config.attempt_limit:
                break
            tried.add(offset)
            words, estimates, demod_cycles = units.demodulate(samples, offset, frequency, config)
            # Only the first demodulation after a search is exposed; later ones run under the decode.
            if first:
                cycles += demod_cycles
                first = False
            info, crc_pass, decode_cycles = units.decode(words)
            cycles += decode_cycles
            attempts += 1
            if not crc_pass:
                continue

            crc = info[code.MESSAGE_BITS:code.INFO_BITS]
            repeat = any(crc == earlier_crc and abs(offset - earlier_offset) <= 1 for earlier_offset, earlier_crc in passes)
            passes.append((offset, crc))
            if not repeat:
                words_out = code.message_words(info[:code.MESSAGE_BITS])
                result.messages.append(Message(slot, stream, offset, estimates[0], words_out))
            samples, cancel_cycles = units.cancel(samples, offset, estimates, info)
            result.cancellations.append((result.busy_cycles + cycles, cancel_cycles))
            cycles += cancel_cycles
            tried.clear()
            passed = True
            break

        if not passed and len(candidates) < CANDIDATES:
            break

    result.attempts += attempts
    result.busy_cycles += cycles
    return samples


def process_slot(slot_samples, config, slot, units):
    result = SlotResult(slot)
    if not config.enable:
        return result
    for stream in range(STREAMS):
        process_stream(slot_samples[stream], stream, slot, config, units, result)
    return result


def run(slots, configs, units=None, first_slot_number=1):
    """Process every slot in turn; slot k is numbered first_slot_number + k (mod 256)."""
    try:
        engine = importlib.import_module("model.engine")
    except ImportError:
        engine = None
    if units is None:
        units = load_units()
    results = []
    for index, (slot_samples, config) in enumerate(zip(slots, configs)):
        number = (first_slot_number + index) & 0xFF
        if engine is not None and hasattr(engine, "process_slot") and not isinstance(units, MissingUnits):
            results.append(engine.process_slot(slot_samples, config, number, units))
        else:
            results.append(process_slot(slot_samples, config, number, units))
    return results


def message_beats(results):
    return [beat for result in results for message in result.messages for beat in message.beats()]
