"""Cycle-exact model of the engine schedule (engine_control).

Entry points:

``process_slot(slot_samples, config, slot, units) -> SlotResult``
    Runs one slot's processing as engine_control does, stream 0 to 7.
    ``slot_samples[s]`` is stream s's slot (512 complex samples with integer
    parts), or None for a stream that wrote no word in that slot. ``config``
    is a ``model.asmrx_model.Config``, ``slot`` the slot number of the
    message headers and ``units`` an object with the unit interface of
    ``model.asmrx_model``. The result holds the messages in output order,
    the attempts, and the busy cycles with ``req_ready`` always high.
    ``cancellations`` lists, for each cancellation, the cycle of its
    ``start`` pulse counted from the first busy cycle of the slot, and its
    length.

``process_stream(samples, stream, slot, config, units, first_cycle=0) -> StreamResult``
    The same for one stream, whose STREAM cycle is ``first_cycle``.

Unit cycle counts are taken from the ``start`` cycle to the ``done`` cycle.
The engine reacts to ``done`` in the ``done`` cycle, so the next ``start``
comes one cycle later. Busy cycles are the cycles in which the engine is
neither idle nor waiting for the configuration snapshot.
"""

from dataclasses import dataclass, field

from model import code
from model.asmrx_model import Message, SlotResult

STREAMS = 8
LIST_SIZE = 8
REPEAT_TABLE = 4


@dataclass
class StreamResult:
    messages: list = field(default_factory=list)
    attempts: int = 0
    busy_cycles: int = 0
    cancellations: list = field(default_factory=list)   # (start cycle, cycles), absolute
    samples: object = None


@dataclass
class Candidate:
    offset: int
    frequency: int
    words: list = None
    estimates: tuple = None
    done_cycle: int = 0


def _demodulate(units, samples, entry, config, start_cycle):
    offset, frequency = entry[0], entry[1]
    words, estimates, cycles = units.demodulate(samples, offset, frequency, config)
    return Candidate(offset, frequency, words, estimates, start_cycle + cycles)


def _is_repeat(table, crc, offset):
    return any(crc == sent_crc and abs(offset - sent_offset) <= 1 for sent_crc, sent_offset in table)


def process_stream(samples, stream, slot, config, units, first_cycle=0):
    result = StreamResult(samples=samples)
    limit = config.attempt_limit

    # STREAM cycle only, for an empty stream or a zero limit
    if samples is None or limit == 0:
        result.busy_cycles = 1
        return result

    tried = set()
    table = []
    attempts = 0
    search_start = first_cycle + 1
    last_cycle = None

    while last_cycle is None:
        entries, cycles = units.search(samples, set(tried), config.threshold)
        entries = list(entries)[:LIST_SIZE]
        search_done = search_start + cycles
        list_full = len(entries) == LIST_SIZE
        if not entries:
            last_cycle = search_done
            break

        # First demodulation, exposed
        entry = entries.pop(0)
        tried.add(entry[0])
        current = _demodulate(units, samples, entry, config, search_done + 1)
        ready_cycle = current.done_cycle

        while True:
            decode_start = ready_cycle + 1
            attempts += 1
            info, crc_pass, cycles = units.decode(current.words)
            decode_done = decode_start + cycles

            # Speculative demodulation into the other LLR buffer
            spare = None
            if attempts < limit and entries:
                entry = entries.pop(0)
                tried.add(entry[0])
                spare = _demodulate(units, samples, entry, config, decode_start)

            if crc_pass:
                crc = tuple(info[code.MESSAGE_BITS:code.INFO_BITS])
                if not _is_repeat(table, crc, current.offset):
                    words = code.message_words(list(info[:code.MESSAGE_BITS]))
                    result.messages.append(Message(slot, stream, current.offset, current.estimates[0], words))
                    table.append((crc, current.offset))
                    table = table[-REPEAT_TABLE:]
                # MESSAGE cycle, then cancellation unless the limit is reached
                if attempts == limit:
                    last_cycle = decode_done + 1
                    break
                cancel_start = decode_done + 2
                samples, cycles = units.cancel(samples, current.offset, current.estimates, info)
                result.cancellations.append((cancel_start, cycles))
                tried.clear()
                search_start = cancel_start + cycles + 1
                break

            if spare is not None:
                current = spare
                ready_cycle = max(decode_done, spare.done_cycle)
                continue

            if attempts < limit and list_full:
                search_start = decode_done + 1
                break

            last_cycle = decode_done
            break

    result.attempts = attempts
    result.busy_cycles = last_cycle - first_cycle + 1
    result.samples = samples
    return result


def process_slot(slot_samples, config, slot, units):
    result = SlotResult(slot)
    if not config.enable:
        return result
    cycle = 0
    for stream in range(STREAMS):
        stream_result = process_stream(slot_samples[stream], stream, slot, config, units, cycle)
        result.messages += stream_result.messages
        result.attempts += stream_result.attempts
        result.cancellations += stream_result.cancellations
        cycle += stream_result.busy_cycles
    result.busy_cycles = cycle
    return result
