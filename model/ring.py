from dataclasses import dataclass

import picker


@dataclass(frozen=True)
class Config:
    seq: int
    roots: tuple = (1, 2, 3, 4)
    mode8: bool = False
    ncs: int = 13
    guard: int = 3
    factor: int = 64                    # Q5.3
    rep: int = 1
    ant: int = 1
    shift4: int = 0
    shift8: int = 8

    @property
    def spectra(self):
        return self.rep * self.ant

    def lane_roots(self, group):
        """Roots of lanes 0..3 in the given group (pass)."""
        first, second = self.roots[2 * group], self.roots[2 * group + 1]
        return (first, 839 - first, second, 839 - second)

    def shift(self):
        return self.shift8 if self.mode8 else self.shift4


def to_bytes(config):
    r = [0] * 16
    r[0] = config.seq & 0xFF
    r[1] = int(config.mode8)
    for i, u in enumerate(config.roots):
        r[2 + 2 * i] = u & 0xFF
        r[3 + 2 * i] = (u >> 8) & 0x3
    r[10] = config.ncs & 0xFF
    r[11] = (config.ncs >> 8) & 0x3
    r[12] = config.guard & 0x3F
    r[13] = config.factor & 0xFF
    r[14] = (config.rep & 0xF) | ((config.ant & 0xF) << 4)
    r[15] = (config.shift4 & 0xF) | ((config.shift8 & 0xF) << 4)
    return r


def from_bytes(r):
    roots = tuple(r[2 + 2 * i] | ((r[3 + 2 * i] & 0x3) << 8) for i in range(4))
    return Config(seq=r[0], roots=roots, mode8=bool(r[1] & 1),
                  ncs=r[10] | ((r[11] & 0x3) << 8), guard=r[12] & 0x3F, factor=r[13],
                  rep=r[14] & 0xF, ant=r[14] >> 4, shift4=r[15] & 0xF, shift8=r[15] >> 4)


def rejected(config):
    """True when the ring refuses the update and keeps its last accepted values."""
    used = config.roots if config.mode8 else config.roots[:2]
    if any(u == 0 or u >= 839 for u in used):
        return True
    if config.rep == 0 or config.ant == 0 or config.rep * config.ant > 32:
        return True
    return not picker.config_valid(config.ncs, config.guard)


def stim_words(config):
    """Data words of the two configuration records: R7..R0, then R15..R8."""
    r = to_bytes(config)
    low = sum(r[i] << (8 * i) for i in range(8))
    high = sum(r[8 + i] << (8 * i) for i in range(8))
    return low, high


@dataclass
class Status:
    valid: bool = False
    busy: bool = False
    rejected: bool = False
    ignored: bool = False
    accepted_seq: int = 0
    seq_in_use: int = 0
    occasions: int = 0
    detections: int = 0
    framing: int = 0
    hold_cycles: int = 0


def status_bytes(status):
    r = [0] * 16
    r[0] = (int(status.valid) | (int(status.busy) << 1) | (int(status.rejected) << 2)
            | (int(status.ignored) << 3))
    r[1] = status.accepted_seq & 0xFF
    r[2] = status.seq_in_use & 0xFF
    r[3] = status.occasions & 0xFF
    r[4] = (status.occasions >> 8) & 0xFF
    r[5] = status.detections & 0xFF
    r[6] = (status.detections >> 8) & 0xFF
    r[7] = status.framing & 0xFF
    hold = min(status.hold_cycles, (1 << 24) - 1)
    r[8] = hold & 0xFF
    r[9] = (hold >> 8) & 0xFF
    r[10] = (hold >> 16) & 0xFF
    return r
