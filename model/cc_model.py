# =============================================================================
# cc_model.py
# Bit-exact reference model of the congestion-control subsystem
# =============================================================================

from dataclasses import dataclass, fields, replace

__all__ = [
    "ACK", "OPEN", "TIMEOUT", "SENT",
    "Config", "Connection", "Slice", "Top",
    "encode_desc", "decode_desc", "to_slice_desc",
    "encode_slice_desc", "decode_slice_desc",
    "encode_update", "decode_update", "initial_window", "lost_bound",
]

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

ACK     = 0
OPEN    = 1
TIMEOUT = 2
SENT    = 3

SEQ_MOD          = 1 << 32
SEQ_HALF         = 1 << 31
BYTES_MAX        = (1 << 24) - 1
SEG_ADV_MAX      = 255
SAMPLE_MAX       = 32767
BACKOFF_MAX      = 7
DUP_THRESH       = 3
COUNTER_MAX      = (1 << 32) - 1

MSS_MIN          = 536
MSS_MAX          = 9216
SEGMENTS_MIN     = 64
SEGMENTS_MAX     = 128

SLICES           = 8
SLICE_CONNECTIONS = 512
SACK_RANGES      = 3

# -----------------------------------------------------------------------------
# Field layouts (name, lsb, width)
# -----------------------------------------------------------------------------

DESC_FIELDS = (
    ("conn_id",        0, 12),
    ("type",          12,  2),
    ("ack_num",       16, 32),
    ("rwnd",          48, 32),
    ("tsecr",         80, 32),
)

SLICE_DESC_FIELDS = (
    ("conn_id",        0, 12),
    ("type",          12,  2),
    ("sample_valid",  14,  1),
    ("ack_num",       16, 32),
    ("rwnd",          48, 32),
    ("sample",        80, 32),
)

SACK_LSB         = 112
SACK_WIDTH       = 8

UPDATE_FIELDS = (
    ("conn_id",        0, 12),
    ("send_limit",    12, 32),
    ("cwnd",          44, 24),
    ("rxt_offset",    68,  8),
    ("rxt_valid",     76,  1),
    ("rto",           77, 16),
    ("recovery",      93,  1),
    ("closed",        94,  1),
    ("stale",         95,  1),
)

CONTEXT_FIELDS = (
    ("snd_una",        0, 32),
    ("cwnd",          32, 24),
    ("ssthresh",      56, 24),
    ("high_off",      80, 24),
    ("recover_off",  104, 24),
)

RTT_FIELDS = (
    ("srtt_x8",        0, 18),
    ("rttvar_x4",     18, 17),
    ("backoff",       35,  3),
    ("rtt_valid",     38,  1),
    ("rxt_next",      39,  8),
    ("dup_count",     47,  2),
    ("in_recovery",   49,  1),
    ("rto_hold",      50,  1),
    ("rwnd_high",     51,  8),
)

SCOREBOARD_WIDTH = 128


# -----------------------------------------------------------------------------
# Bit helpers
# -----------------------------------------------------------------------------

def _mask(width):
    return (1 << width) - 1


def _pack(layout, values, what):
    word = 0
    for name, lsb, width in layout:
        value = values.get(name, 0)
        if not 0 <= value <= _mask(width):
            raise ValueError(f"{what}.{name} = {value} does not fit {width} bits")
        word |= value << lsb
    return word


def _unpack(layout, word):
    return {name: (word >> lsb) & _mask(width) for name, lsb, width in layout}


def _check_word(value, width, what):
    if not 0 <= value <= _mask(width):
        raise ValueError(f"{what} = {value:#x} does not fit {width} bits")


def initial_window(mss):
    """RFC 5681 section 3.1: four segments up to 1095 bytes, three up to 2190."""
    if mss <= 1095:
        return 4 * mss
    if mss <= 2190:
        return 3 * mss
    return 2 * mss


def lost_bound(bits):
    """Index of the third-highest set bit, or 0 with fewer than three set."""
    for _ in range(DUP_THRESH - 1):
        if bits == 0:
            return 0
        bits &= ~(1 << (bits.bit_length() - 1))
    return bits.bit_length() - 1 if bits else 0


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

class Config:
    def __init__(self, mss=1460, init_ssthresh=0xFFFFFF, rto_init=1000,
                 rto_min=1000, rto_max=60000, segments=64):
        for name, value, width in (("init_ssthresh", init_ssthresh, 24),
                                   ("rto_init",      rto_init,      16),
                                   ("rto_min",       rto_min,       16),
                                   ("rto_max",       rto_max,       16)):
            _check_word(value, width, name)
        if not SEGMENTS_MIN <= segments <= SEGMENTS_MAX:
            raise ValueError(f"segments = {segments} outside "
                             f"{SEGMENTS_MIN} to {SEGMENTS_MAX}")

        self.mss           = min(max(mss, MSS_MIN), MSS_MAX)
        self.mss_recip     = -(-SEQ_MOD // self.mss)
        self.mss_sq        = self.mss * self.mss
        self.init_cwnd     = initial_window(self.mss)
        self.init_ssthresh = init_ssthresh
        self.rto_init      = rto_init
        self.rto_min       = rto_min
        self.rto_max       = rto_max
        self.segments      = segments

    def __repr__(self):
        return (f"Config(mss={self.mss}, init_ssthresh={self.init_ssthresh}, "
                f"rto_init={self.rto_init}, rto_min={self.rto_min}, "
                f"rto_max={self.rto_max}, segments={self.segments})")


# -----------------------------------------------------------------------------
# Descriptors and updates
# -----------------------------------------------------------------------------

def _pack_sacks(sacks):
    sacks = tuple(sacks)
    if len(sacks) > SACK_RANGES:
        raise ValueError(f"{len(sacks)} SACK ranges, at most {SACK_RANGES}")
    word = 0
    for number, (start, end) in enumerate(sacks):
        for position, offset in enumerate((start, end)):
            _check_word(offset, SACK_WIDTH, f"sack{number}")
            word |= offset << (SACK_LSB + (2 * number + position) * SACK_WIDTH)
    return word


def _unpack_sacks(word):
    sacks = []
    for number in range(SACK_RANGES):
        lsb = SACK_LSB + 2 * number * SACK_WIDTH
        sacks.append(((word >> lsb) & 0xFF,
                      (word >> (lsb + SACK_WIDTH)) & 0xFF))
    return tuple(sacks)


def encode_desc(conn_id, type, ack_num=0, rwnd=0, tsecr=0, sacks=()):
    # Sequence and timestamp values wrap so that callers can add offsets freely.
    values = dict(conn_id=conn_id, type=type, ack_num=ack_num % SEQ_MOD,
                  rwnd=rwnd, tsecr=tsecr % SEQ_MOD)
    return _pack(DESC_FIELDS, values, "desc") | _pack_sacks(sacks)


def decode_desc(desc):
    _check_word(desc, 160, "desc")
    values = _unpack(DESC_FIELDS, desc)
    values["sacks"] = _unpack_sacks(desc)
    return values


def encode_slice_desc(conn_id, type, ack_num=0, rwnd=0, sample=None, sacks=()):
    values = dict(conn_id=conn_id, type=type, ack_num=ack_num % SEQ_MOD,
                  rwnd=rwnd)
    if sample is not None:
        values["sample_valid"] = 1
        values["sample"] = sample % SEQ_MOD
    return _pack(SLICE_DESC_FIELDS, values, "slice_desc") | _pack_sacks(sacks)


def decode_slice_desc(desc):
    _check_word(desc, 160, "slice_desc")
    values = _unpack(SLICE_DESC_FIELDS, desc)
    values["sacks"] = _unpack_sacks(desc)
    return values


def to_slice_desc(desc, ts_now):
    _check_word(desc, 160, "desc")
    tsecr = (desc >> 80) & _mask(32)
    sample = (ts_now - tsecr) % SEQ_MOD
    desc &= ~((1 << 14) | (_mask(32) << 80))
    return desc | (int(tsecr != 0) << 14) | (sample << 80)


def encode_update(**values):
    unknown = set(values) - {name for name, _, _ in UPDATE_FIELDS}
    if unknown:
        raise TypeError(f"unknown update fields {sorted(unknown)}")
    return _pack(UPDATE_FIELDS, values, "update")


def decode_update(update):
    _check_word(update, 96, "update")
    return _unpack(UPDATE_FIELDS, update)


# -----------------------------------------------------------------------------
# Connection state
# -----------------------------------------------------------------------------

@dataclass
class Connection:
    snd_una:     int = 0
    cwnd:        int = 0
    ssthresh:    int = 0
    high_off:    int = 0
    recover_off: int = 0
    srtt_x8:     int = 0
    rttvar_x4:   int = 0
    backoff:     int = 0
    rtt_valid:   int = 0
    rxt_next:    int = 0
    dup_count:   int = 0
    in_recovery: int = 0
    rto_hold:    int = 0
    rwnd_high:   int = 0
    scoreboard:  int = 0

    def last_rwnd(self):
        """The last ACK's window, held in recover_off outside recovery and hold."""
        return self.rwnd_high << 24 | self.recover_off

    def keep_rwnd(self, rwnd):
        self.rwnd_high = rwnd >> 24
        if not self.in_recovery and not self.rto_hold:
            self.recover_off = rwnd & BYTES_MAX

    def words(self):
        values = {field.name: getattr(self, field.name) for field in fields(self)}
        _check_word(self.scoreboard, SCOREBOARD_WIDTH, "scoreboard")
        return (_pack(CONTEXT_FIELDS, values, "context"),
                _pack(RTT_FIELDS, values, "rtt"),
                self.scoreboard)

    @classmethod
    def from_words(cls, context, rtt, scoreboard):
        _check_word(context, 128, "context")
        _check_word(rtt, 64, "rtt")
        _check_word(scoreboard, SCOREBOARD_WIDTH, "scoreboard")
        return cls(**_unpack(CONTEXT_FIELDS, context),
                   **_unpack(RTT_FIELDS, rtt),
                   scoreboard=scoreboard)


# -----------------------------------------------------------------------------
# Per-connection rules
# -----------------------------------------------------------------------------

def _sack_bits(sacks, segments):
    bits = 0
    for start, end in sacks:
        end = min(end, segments)
        if end > start:
            bits |= _mask(end - start) << start
    return bits


def _build_update(config, state, desc, rxt_offset=None, closed=0, stale=0):
    mss = config.mss
    board = state.scoreboard & _mask(config.segments)

    # send limit
    if not state.in_recovery:
        allowance = min(state.cwnd, desc["rwnd"])
    else:
        bound = lost_bound(board)
        pending = sum(1 for k in range(state.rxt_next, bound)
                      if not (board >> k) & 1)
        resent = sum(1 for k in range(bound, state.rxt_next)
                     if not (board >> k) & 1)
        pipe = max(state.high_off - mss * (board.bit_count() + pending - resent), 0)
        room = max(state.cwnd - pipe, 0)
        allowance = min(desc["rwnd"], state.high_off + room)
    send_limit = (state.snd_una + allowance) % SEQ_MOD

    # retransmission timeout
    if state.rtt_valid:
        base = (state.srtt_x8 >> 3) + max(1, state.rttvar_x4)
    else:
        base = config.rto_init
    rto0 = min(max(base, config.rto_min), config.rto_max)
    rto = min(rto0 << state.backoff, config.rto_max)

    return dict(conn_id=desc["conn_id"],
                send_limit=send_limit,
                cwnd=state.cwnd,
                rxt_offset=0 if rxt_offset is None else rxt_offset,
                rxt_valid=int(rxt_offset is not None),
                rto=rto,
                recovery=state.in_recovery,
                closed=closed,
                stale=stale)


def _process_ack(config, old, desc, delta):
    mss = config.mss
    segments = config.segments
    dbytes = min(delta, BYTES_MAX)
    seg_adv = min((dbytes * config.mss_recip) >> 32, SEG_ADV_MAX)
    shift = min(seg_adv, segments)
    new = replace(old)

    # 1 RTT sample
    sample = desc["sample"]
    if delta > 0 and desc["sample_valid"] and sample < SEQ_HALF:
        r = min(sample, SAMPLE_MAX)
        if not old.rtt_valid:
            new.srtt_x8 = r << 3
            new.rttvar_x4 = r << 1
            new.rtt_valid = 1
        else:
            err = abs(r - (old.srtt_x8 >> 3))
            new.srtt_x8 = old.srtt_x8 - (old.srtt_x8 >> 3) + r
            new.rttvar_x4 = old.rttvar_x4 - (old.rttvar_x4 >> 2) + err
        new.backoff = 0

    # 2 advance
    new.snd_una = desc["ack_num"]
    new.high_off = max(old.high_off, dbytes) - dbytes
    new.rxt_next = max(old.rxt_next - seg_adv, 0)

    # 3 scoreboard
    board = (old.scoreboard & _mask(segments)) >> shift
    board |= _sack_bits(desc["sacks"], segments)
    new.scoreboard = board

    # 4 duplicate count
    in_recovery = old.in_recovery
    settled = not old.in_recovery and not old.rto_hold
    if delta > 0:
        new.dup_count = 0
    elif old.high_off != 0 and settled and desc["rwnd"] == old.last_rwnd():
        new.dup_count = min(old.dup_count + 1, DUP_THRESH)

    # 5 recovery exit and end of the hold after an RTO
    if in_recovery or old.rto_hold:
        if delta >= old.recover_off:
            new.recover_off = 0
            new.in_recovery = 0
            new.rto_hold = 0
            if in_recovery:
                new.rxt_next = 0
                new.cwnd = old.ssthresh
        else:
            new.recover_off = old.recover_off - delta

    # 6 recovery entry
    bound = lost_bound(board)
    entered = (settled and new.high_off != 0
               and (new.dup_count == DUP_THRESH
                    or (bound > 0 and not board & 1)))
    if entered:
        new.in_recovery = 1
        new.recover_off = new.high_off
        new.ssthresh = max(new.high_off >> 1, 2 * mss)
        new.cwnd = new.ssthresh
        new.rxt_next = 0

    # 7 window growth
    if not in_recovery and not entered and delta > 0:
        if old.cwnd < old.ssthresh:
            new.cwnd = min(old.cwnd + min(dbytes, mss), BYTES_MAX)
        else:
            quotient = config.mss_sq // old.cwnd
            new.cwnd = min(old.cwnd + max(1, quotient), BYTES_MAX)

    # 8 retransmission
    rxt_offset = None
    if new.in_recovery:
        limit = max(bound, 1) if entered else bound
        for k in range(new.rxt_next, limit):
            if not (board >> k) & 1:
                rxt_offset = k
                new.rxt_next = k + 1
                break

    new.keep_rwnd(desc["rwnd"])
    return new, _build_update(config, new, desc, rxt_offset)


def _process(config, old, desc):
    kind = desc["type"]
    mss = config.mss

    if kind == OPEN:
        new = Connection(snd_una=desc["ack_num"], cwnd=config.init_cwnd,
                         ssthresh=config.init_ssthresh)
        new.keep_rwnd(desc["rwnd"])
        return new, _build_update(config, new, desc)

    if old.cwnd == 0:
        return old, _build_update(config, old, desc, closed=1)

    delta = (desc["ack_num"] - old.snd_una) % SEQ_MOD
    is_old = delta >= SEQ_HALF

    if kind == SENT:
        new = replace(old)
        if not is_old:
            new.high_off = max(old.high_off, min(delta, BYTES_MAX))
        return new, _build_update(config, new, desc)

    if kind == TIMEOUT:
        new = replace(old,
                      ssthresh=max(old.high_off >> 1, 2 * mss),
                      cwnd=mss,
                      in_recovery=0,
                      rto_hold=int(old.in_recovery or old.rto_hold),
                      recover_off=old.high_off if old.in_recovery else old.recover_off,
                      backoff=min(old.backoff + 1, BACKOFF_MAX),
                      dup_count=0,
                      scoreboard=0,
                      rxt_next=1)
        return new, _build_update(config, new, desc, rxt_offset=0)

    if is_old:
        return old, _build_update(config, old, desc, stale=1)

    return _process_ack(config, old, desc, delta)


# -----------------------------------------------------------------------------
# Slice and top
# -----------------------------------------------------------------------------

class Slice:
    def __init__(self, config):
        self.config = config
        self.reset()

    def reset(self):
        self.connections = [Connection() for _ in range(SLICE_CONNECTIONS)]
        self._events = (0, 0, 0)

    def connection(self, conn_id):
        return self.connections[(conn_id >> 3) % SLICE_CONNECTIONS]

    def process(self, slice_desc):
        desc = decode_slice_desc(slice_desc)
        index = (desc["conn_id"] >> 3) % SLICE_CONNECTIONS
        state, update = _process(self.config, self.connections[index], desc)
        self.connections[index] = state
        self._events = (int(desc["type"] == ACK),
                        update["rxt_valid"],
                        int(desc["type"] == TIMEOUT))
        return encode_update(**update)

    def events(self):
        """(evt_ack, evt_rxt, evt_timeout) of the last descriptor."""
        return self._events


class Top:
    COUNTER_NAMES = ("ack", "rxt", "timeout")

    def __init__(self, config):
        self.config = config
        self.slices = [Slice(config) for _ in range(SLICES)]
        self.reset()

    def reset(self):
        for slice_ in self.slices:
            slice_.reset()
        self.counters = [dict.fromkeys(self.COUNTER_NAMES, 0)
                         for _ in range(SLICES)]

    def connection(self, conn_id):
        return self.slices[conn_id % SLICES].connection(conn_id)

    def process(self, desc, ts_now):
        number = desc % SLICES
        target = self.slices[number]
        update = target.process(to_slice_desc(desc, ts_now))

        # event counters
        counters = self.counters[number]
        for name, flag in zip(self.COUNTER_NAMES, target.events()):
            counters[name] = min(counters[name] + flag, COUNTER_MAX)
        return update
