"""Top-level ASMRX model: slots of eight streams in, message beats and engine figures out.

The engine model (model.engine) runs each slot and calls the units through
the interface below. TeamUnits maps it onto the unit models.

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
from dataclasses import dataclass, field

from model import channel, code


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


def run(slots, configs, units=None, first_slot_number=1):
    """Process every slot in turn; slot k is numbered first_slot_number + k (mod 256)."""
    # imported here because the engine model takes Message and SlotResult from this module
    engine = importlib.import_module("model.engine")
    if units is None:
        units = TeamUnits()
    results = []
    for index, (slot_samples, config) in enumerate(zip(slots, configs)):
        results.append(engine.process_slot(slot_samples, config, (first_slot_number + index) & 0xFF, units))
    return results


def message_beats(results):
    return [beat for result in results for message in result.messages for beat in message.beats()]
