from dataclasses import dataclass, field

import numpy as np

import lane
import picker
import ring
import zc

BEATS = 512


def unpack_beats(beats):
    """Spectrum beats to 16-bit I and Q of bins 0..1023."""
    words = np.zeros(2 * BEATS, dtype=np.int64)
    for i, beat in enumerate(beats):
        words[2 * i] = beat & 0xFFFFFFFF
        words[2 * i + 1] = (beat >> 32) & 0xFFFFFFFF
    real = words & 0xFFFF
    imag = (words >> 16) & 0xFFFF
    real = np.where(real >= 32768, real - 65536, real)
    imag = np.where(imag >= 32768, imag - 65536, imag)
    return real, imag


@dataclass
class Occasion:
    number: int
    config: ring.Config
    spectra: list = field(default_factory=list)
    framing: bool = False


@dataclass
class GroupResult:
    group: int
    detections: list
    means: list
    saturated: bool
    term_clipped: bool
    words: list


class Block:
    """Report-level model of the whole block; configuration timing is by occasion boundary."""

    def __init__(self):
        self.ring_config = None
        self.current = None
        self.pending = None
        self.next_number = 0
        self.occasion = None
        self.results = []
        self._clear_ingress()

    def _clear_ingress(self):
        self.beats = []
        self.dropping = False
        self.discarding = False
        self.framing_count = 0

    # CONFIGURATION
    def update(self, config):
        if ring.rejected(config):
            return False
        self.ring_config = config
        self.pending = config
        return True

    # RESETS
    def core_reset(self):
        self.occasion = None
        self.next_number = 0
        self.pending = None
        self.current = self.ring_config
        self._clear_ingress()

    def ring_reset(self):
        self.ring_config = None

    def both_reset(self):
        self.ring_reset()
        self.core_reset()

    # INGRESS
    def beat(self, data, last, first=False):
        if self.current is None and self.pending is None:
            raise RuntimeError("spectrum beat offered with no configuration loaded")

        # beats after a missing spec_last are dropped up to spec_last, or up to a marker
        if self.dropping:
            if not first:
                self.dropping = not last
                return
            self.dropping = False

        # a marker inside a spectrum cuts it and starts the next one
        if self.beats and first:
            self._pad_spectrum()
        if not self.beats:
            if first:
                self.discarding = False
                while self.occasion is not None:
                    self._pad_spectrum()
                self._start_occasion()
            elif self.occasion is None:
                if not self.discarding:
                    self.framing_count += 1
                self.discarding = True
                return

        self.beats.append(data)
        count = len(self.beats)
        if last and count < BEATS:
            self._pad_spectrum()
        elif count == BEATS:
            self.dropping = not last
            self._spectrum(error=not last)

    def _pad_spectrum(self):
        """End the spectrum in progress, or an all-zero one, with a framing error."""
        self.beats += [0] * (BEATS - len(self.beats))
        self._spectrum(error=True)

    def _start_occasion(self):
        # the first pass of an occasion takes the newest configuration
        if self.pending is not None:
            self.current = self.pending
            self.pending = None
        self.occasion = Occasion(self.next_number, self.current)
        self.next_number = (self.next_number + 1) % 64

    def _spectrum(self, error):
        beats = self.beats
        self.beats = []
        occasion = self.occasion
        occasion.spectra.append(unpack_beats(beats))
        occasion.framing |= error
        self.framing_count += int(error)
        if len(occasion.spectra) == occasion.config.spectra:
            self.occasion = None
            self.results.append((occasion, process(occasion)))

    def reports(self):
        words = []
        for _, groups in self.results:
            for result in groups:
                words += result.words
        return words


def group_profiles(occasion, group):
    config = occasion.config
    profiles = []
    for u in config.lane_roots(group):
        q = zc.inverse(u)
        profile = lane.Profile(config.mode8)
        for index, (real, imag) in enumerate(occasion.spectra):
            profile.accumulate(lane.correlate(real, imag, q), config.shift(), index == 0)
        profiles.append(profile)
    return profiles


def process(occasion):
    config = occasion.config
    results = []
    for group in range(2 if config.mode8 else 1):
        profiles = group_profiles(occasion, group)
        means = [p.mean() for p in profiles]
        detections = []
        for pair in range(2):
            u, c = profiles[2 * pair], profiles[2 * pair + 1]
            detections += picker.pick_pair(u.entries, c.entries, means[2 * pair],
                                           means[2 * pair + 1], config.ncs, config.guard,
                                           config.factor, pair)
        saturated = any(p.saturated for p in profiles)
        term_clipped = any(p.term_clipped for p in profiles)
        words = [picker.detection_word(occasion.number, group, d) for d in detections]
        words.append(picker.end_word(occasion.number, group, config.seq, occasion.framing,
                                     saturated or term_clipped, len(detections),
                                     sum(means) >> 2))
        results.append(GroupResult(group, detections, means, saturated, term_clipped,
                                   words))
    return results
