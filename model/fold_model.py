from collections import deque
from dataclasses import dataclass, field

import numpy as np

from model import decoder

PACKET_WRITE = 1
PACKET_JOB = 2
PACKET_CONFIG = 3
PAYLOAD_BEATS = {PACKET_WRITE: range(1, 65), PACKET_JOB: range(1, 2), PACKET_CONFIG: range(0, 1)}

KIND_FOLD = 0
KIND_HOST = 1
KIND_STATUS = 2

REPLY_WORDLINE = 1
REPLY_CONFIG = 2

ENTRIES = 32
CODEWORDS_PER_PAGE = 4
TRANSFER_WINDOW = 72
RETURN_BEATS = 128
GENERATIONS = 128
COUNT_LIMIT = 0xFFFF


class BadPacket(ValueError):
    pass


@dataclass(frozen=True)
class Config:
    iteration_limit: int = 8
    threshold_first: int = 4
    threshold_later: int = 3
    pages_per_wordline: int = 3
    ratio: int = 4

    @classmethod
    def from_fields(cls, fields):
        config = cls(
            iteration_limit=fields & 0xF,
            threshold_first=fields >> 4 & 0x7,
            threshold_later=fields >> 8 & 0x7,
            pages_per_wordline=4 if fields >> 12 & 1 else 3,
            ratio=fields >> 16 & 0xF,
        )
        if config.iteration_limit not in decoder.LIMIT_RANGE:
            raise BadPacket(f"iteration limit {config.iteration_limit}")
        if config.threshold_first not in decoder.THRESHOLD_RANGE:
            raise BadPacket(f"first threshold {config.threshold_first}")
        if config.threshold_later not in decoder.THRESHOLD_RANGE:
            raise BadPacket(f"later threshold {config.threshold_later}")
        if config.ratio == 0:
            raise BadPacket("interleave ratio 0")
        return config

    def fields(self):
        return (
            self.iteration_limit
            | self.threshold_first << 4
            | self.threshold_later << 8
            | (self.pages_per_wordline == 4) << 12
            | self.ratio << 16
        )

    def decoder_settings(self):
        return dict(
            threshold_first=self.threshold_first,
            threshold_later=self.threshold_later,
            iteration_limit=self.iteration_limit,
        )


@dataclass
class Packet:
    type: int
    length: int
    identifier: int
    fields: int
    payload: list


def header(packet_type, length, identifier, fields=0):
    return packet_type << 124 | length << 116 | identifier << 100 | fields


def parse_packet(beats):
    """Check one packet, given as its 128-bit beats up to the one with host_last."""
    first = beats[0]
    packet = Packet(
        type=first >> 124 & 0xF,
        length=first >> 116 & 0xFF,
        identifier=first >> 100 & 0xFFFF,
        fields=first & ((1 << 100) - 1),
        payload=list(beats[1:]),
    )
    if packet.type not in PAYLOAD_BEATS:
        raise BadPacket(f"type {packet.type}")
    if packet.length not in PAYLOAD_BEATS[packet.type]:
        raise BadPacket(f"length {packet.length} for type {packet.type}")
    if len(packet.payload) != packet.length:
        raise BadPacket(f"host_last on beat {len(beats)} of a {packet.length + 1}-beat packet")
    if packet.type == PACKET_CONFIG:
        Config.from_fields(packet.fields)
    return packet


def tag(generation, entry, page, codeword):
    return generation << 9 | entry << 4 | page << 2 | codeword


def word_beats(word):
    rows = np.packbits(np.asarray(word, np.uint8).reshape(RETURN_BEATS, 256), axis=1, bitorder="little")
    return tuple(int.from_bytes(row.tobytes(), "little") for row in rows)


def beats_word(beats):
    data = b"".join(beat.to_bytes(32, "little") for beat in beats)
    return np.unpackbits(np.frombuffer(data, np.uint8), bitorder="little")


@dataclass(frozen=True)
class Unit:
    kind: int
    beats: tuple
    source: tuple


@dataclass
class Wordline:
    identifier: int
    entry: int
    first: int
    addresses: tuple
    results: dict = field(default_factory=dict)

    @property
    def codewords(self):
        return CODEWORDS_PER_PAGE * len(self.addresses)

    def failed_mask(self):
        return sum(1 << index for index, result in self.results.items() if result.failed)


class FoldModel:
    """East stream of the fold engine at transaction level.

    Calls are taken in the order the engine sees the events: host packets as they
    become whole in the host buffer, read returns as they reach a lane (which is when
    the decoder settings bind), and unit boundaries of the east stream. Transfer
    requests are taken to be issued as soon as the window allows.
    """

    def __init__(self):
        self.generation = 0
        self._clear()

    def _clear(self):
        self.config = Config()
        self.wordlines = deque()
        self.accepted = 0
        self.numbered = 0
        self.streamed = 0
        self.partial = []
        self.host_queue = deque()
        self.wordline_replies = deque()
        self.config_replies = deque()
        self.dropped = 0
        self.errored = 0
        self.bad_packets = 0
        self.folds_since_host = 0

    # host stream

    def host(self, beats):
        """Take (data, host_last) beats, which may end inside a packet."""
        for data, last in beats:
            self.partial.append(data)
            if not last:
                continue
            try:
                self.host_queue.append(parse_packet(self.partial))
            except BadPacket:
                self.bad_packets += 1
            self.partial = []
        self._parse()

    def _parse(self):
        # packets take effect in stream order, and a write holds the head until it leaves east
        while self.host_queue:
            packet = self.host_queue[0]
            if packet.type == PACKET_WRITE:
                return
            if packet.type == PACKET_JOB:
                if len(self.wordlines) == ENTRIES:
                    return
                self._accept(packet)
            else:
                self.config = Config.from_fields(packet.fields)
                reply = REPLY_CONFIG << 252 | packet.identifier << 236 | self.config.fields()
                self.config_replies.append(Unit(KIND_STATUS, (reply,), ("config", packet.identifier)))
            self.host_queue.popleft()

    def _accept(self, packet):
        pages = self.config.pages_per_wordline
        addresses = tuple(packet.payload[0] >> 32 * page & 0xFFFFFFFF for page in range(pages))
        wordline = Wordline(packet.identifier, self.accepted % ENTRIES, self.numbered, addresses)
        self.wordlines.append(wordline)
        self.accepted += 1
        self.numbered += wordline.codewords

    # read returns

    def read_return(self, return_tag, word, beats=RETURN_BEATS):
        """Take one return and say what became of it.

        beats is the count up to and including return_last (short below 128, long above).
        """
        wordline, index = self._requested(return_tag)
        if wordline is None:
            self.dropped += 1
            return "dropped"
        if beats != RETURN_BEATS:
            self.errored += 1
            return "errored"
        result = decoder.decode(word, **self.config.decoder_settings())
        wordline.results[index] = result
        return "failed" if result.failed else "decoded"

    def _requested(self, return_tag):
        if return_tag >> 9 != self.generation:
            return None, None
        entry = return_tag >> 4 & 0x1F
        index = return_tag & 0xF
        for wordline in self.wordlines:
            if wordline.entry != entry:
                continue
            number = wordline.first + index
            inside = self.streamed <= number < self.streamed + TRANSFER_WINDOW
            if index < wordline.codewords and index not in wordline.results and inside:
                return wordline, index
        return None, None

    # east stream

    def head(self):
        """Wordline and index of codeword e, if it is decoded."""
        for wordline in self.wordlines:
            index = self.streamed - wordline.first
            if 0 <= index < wordline.codewords:
                return (wordline, index) if index in wordline.results else None
        return None

    def boundary(self):
        """Choose and send the next unit, or return None when nothing is ready."""
        if self.wordline_replies:
            return self._wordline_reply()
        if self.config_replies:
            return self.config_replies.popleft()

        fold = self.head()
        host = bool(self.host_queue) and self.host_queue[0].type == PACKET_WRITE
        if fold and (self.folds_since_host < self.config.ratio or not host):
            return self._fold_unit(*fold)
        if host:
            return self._host_unit()
        return None

    def stream(self):
        units = []
        while (unit := self.boundary()) is not None:
            units.append(unit)
        return units

    def _fold_unit(self, wordline, index):
        self.streamed += 1
        self.folds_since_host += 1
        if index == wordline.codewords - 1:
            self.wordline_replies.append(wordline)
        word = wordline.results[index].word
        page, codeword = divmod(index, CODEWORDS_PER_PAGE)
        return Unit(KIND_FOLD, word_beats(word), ("fold", wordline.identifier, page, codeword))

    def _host_unit(self):
        packet = self.host_queue.popleft()
        self.folds_since_host = 0
        first = header(packet.type, packet.length, packet.identifier, packet.fields)
        unit = Unit(KIND_HOST, (first, *packet.payload), ("host", packet.identifier))
        self._parse()
        return unit

    def _wordline_reply(self):
        wordline = self.wordline_replies.popleft()
        counts = [min(count, COUNT_LIMIT) for count in (self.dropped, self.errored, self.bad_packets)]
        reply = REPLY_WORDLINE << 252 | wordline.identifier << 236 | wordline.failed_mask()
        reply |= counts[0] << 16 | counts[1] << 32 | counts[2] << 48
        self.dropped = self.errored = self.bad_packets = 0

        # the entry frees as its reply leaves, so a waiting fold job may follow
        self.wordlines.remove(wordline)
        self._parse()
        return Unit(KIND_STATUS, (reply,), ("wordline", wordline.identifier))

    # resets

    def core_reset(self):
        self.generation = (self.generation + 1) % GENERATIONS
        self._clear()

    def chan_reset(self):
        # requested codewords are asked for again under the new generation
        self.generation = (self.generation + 1) % GENERATIONS

    def host_reset(self):
        self.partial = []
        self.host_queue.clear()

    def full_reset(self):
        self.generation = 0
        self._clear()
