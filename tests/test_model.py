# =============================================================================
# test_model.py
# Directed tests of the congestion-control reference model
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.cc_model import (  # noqa: E402
    ACK, OPEN, TIMEOUT, SENT,
    Config, Connection, Slice, Top,
    encode_desc, decode_desc, to_slice_desc,
    encode_slice_desc, decode_slice_desc,
    encode_update, decode_update, lost_bound,
)

CONN = 0x123
RWND = 1_000_000
MSS  = 1460


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def step(target, kind, ack_num=0, rwnd=RWND, sample=None, sacks=(),
         conn_id=CONN):
    desc = encode_slice_desc(conn_id, kind, ack_num, rwnd, sample, sacks)
    return decode_update(target.process(desc))


def top_step(top, kind, ack_num=0, rwnd=RWND, tsecr=0, ts_now=0, sacks=(),
             conn_id=CONN):
    desc = encode_desc(conn_id, kind, ack_num, rwnd, tsecr, sacks)
    return decode_update(top.process(desc, ts_now))


def update(conn_id=CONN, send_limit=0, cwnd=0, rxt_offset=0, rxt_valid=0,
           rto=1000, recovery=0, closed=0, stale=0):
    return dict(conn_id=conn_id, send_limit=send_limit, cwnd=cwnd,
                rxt_offset=rxt_offset, rxt_valid=rxt_valid, rto=rto,
                recovery=recovery, closed=closed, stale=stale)


def opened(config=None, snd_una=1000, high_data=None):
    target = Slice(config or Config())
    step(target, OPEN, snd_una)
    if high_data is not None:
        step(target, SENT, high_data)
    return target


# -----------------------------------------------------------------------------
# Configuration and formats
# -----------------------------------------------------------------------------

def test_config_defaults():
    config = Config()
    assert config.mss == 1460
    assert config.mss_recip == 2941759
    assert config.mss_sq == 2131600
    assert config.init_cwnd == 4380
    assert config.init_ssthresh == 0xFFFFFF
    assert (config.rto_init, config.rto_min, config.rto_max) == (1000, 1000, 60000)
    assert config.segments == 64


def test_config_mss_clamp():
    low = Config(mss=100)
    assert (low.mss, low.mss_recip, low.mss_sq, low.init_cwnd) == (536, 8012999, 287296, 2144)
    high = Config(mss=20000)
    assert (high.mss, high.mss_recip, high.mss_sq, high.init_cwnd) == (9216, 466034, 84934656, 18432)
    assert Config(mss=2000).init_cwnd == 6000
    with pytest.raises(ValueError):
        Config(segments=63)
    with pytest.raises(ValueError):
        Config(rto_max=65536)


def test_initial_window_rfc5681():
    windows = {536: 2144, 1095: 4380, 1096: 3288, 1448: 4344, 1459: 4377,
               1460: 4380, 2190: 6570, 2191: 4382, 9216: 18432}
    for mss, window in windows.items():
        assert Config(mss=mss).init_cwnd == window
    for mss in range(536, 9217):
        segments = 4 if mss <= 1095 else 3 if mss <= 2190 else 2
        assert Config(mss=mss).init_cwnd == segments * mss


def test_descriptor_layout():
    desc = encode_desc(0xABC, SENT, 0x12345678, 0x9ABCDEF0, 0x0F0E0D0C,
                       ((1, 2), (3, 4), (5, 6)))
    assert desc == 0x06050403_0201_0F0E0D0C_9ABCDEF0_12345678_3ABC
    assert decode_desc(desc) == dict(conn_id=0xABC, type=SENT, ack_num=0x12345678,
                                     rwnd=0x9ABCDEF0, tsecr=0x0F0E0D0C,
                                     sacks=((1, 2), (3, 4), (5, 6)))
    assert encode_desc(1, ACK, sacks=((7, 9),)) == 0x0907_00000000_00000000_00000000_0001
    with pytest.raises(ValueError):
        encode_desc(0x1000, ACK)
    with pytest.raises(ValueError):
        encode_desc(1, ACK, sacks=((0, 1),) * 4)


def test_update_layout():
    word = encode_update(conn_id=0x123, send_limit=0x89ABCDEF, cwnd=0x456789,
                         rxt_offset=0x7F, rxt_valid=1, rto=0xBEEF,
                         recovery=1, closed=0, stale=1)
    assert word == 0xB7DDF_7F_456789_89ABCDEF_123
    assert decode_update(word)["rto"] == 0xBEEF
    assert decode_update((1 << 96) - 1) == dict(conn_id=0xFFF, send_limit=0xFFFFFFFF,
                                                cwnd=0xFFFFFF, rxt_offset=0xFF,
                                                rxt_valid=1, rto=0xFFFF, recovery=1,
                                                closed=1, stale=1)
    with pytest.raises(TypeError):
        encode_update(window=1)


def test_slice_descriptor_conversion():
    desc = encode_desc(0x5A5, ACK, 77, 88, 5_000_000, ((1, 3),))
    converted = decode_slice_desc(to_slice_desc(desc, 5_000_010))
    assert converted == dict(conn_id=0x5A5, type=ACK, sample_valid=1, ack_num=77,
                             rwnd=88, sample=10, sacks=((1, 3), (0, 0), (0, 0)))

    wrapped = decode_slice_desc(to_slice_desc(encode_desc(1, ACK, tsecr=0xFFFFFFF0), 0x10))
    assert (wrapped["sample_valid"], wrapped["sample"]) == (1, 0x20)

    no_echo = decode_slice_desc(to_slice_desc(encode_desc(1, ACK, tsecr=0), 1234))
    assert (no_echo["sample_valid"], no_echo["sample"]) == (0, 1234)


def test_connection_words_roundtrip():
    state = Connection(snd_una=0xFFFFFFFF, cwnd=0xFFFFFF, ssthresh=0xABCDEF,
                       high_off=0x123456, recover_off=0xFEDCBA, srtt_x8=0x3FFFF,
                       rttvar_x4=0x1FFFF, backoff=7, rtt_valid=1, rxt_next=128,
                       dup_count=3, in_recovery=1, rto_hold=0, rwnd_high=0xA5,
                       scoreboard=(1 << 128) - 1)
    context, rtt, board = state.words()
    assert context == 0xFEDCBA_123456_ABCDEF_FFFFFF_FFFFFFFF
    assert rtt == 0x52B_C07F_FFFF_FFFF
    assert board == (1 << 128) - 1
    assert Connection.from_words(context, rtt | (0x1F << 59), board) == state
    assert Connection(rto_hold=1).words()[1] == 1 << 50
    assert Connection().words() == (0, 0, 0)


def test_lost_bound():
    assert lost_bound(0) == 0
    assert lost_bound(0b110) == 0
    assert lost_bound(0b111) == 0
    assert lost_bound(0b1110) == 1
    assert lost_bound(0x7BDE) == 12
    assert lost_bound(1 << 127 | 1 << 100 | 1 << 40 | 1 << 3) == 40


# -----------------------------------------------------------------------------
# OPEN, SENT and closed connections
# -----------------------------------------------------------------------------

def test_open():
    target = Slice(Config())
    assert step(target, OPEN, 1000, 65535) == update(send_limit=5380, cwnd=4380)
    assert target.connection(CONN).words() == (0x00FFFF_000000_FFFFFF_00111C_000003E8, 0, 0)
    assert target.events() == (0, 0, 0)

    target.connection(CONN).scoreboard = 0xFF
    target.connection(CONN).srtt_x8 = 400
    target.connection(CONN).recover_off = 5000
    assert step(target, OPEN, 7, 0x12345678) == update(send_limit=4387, cwnd=4380)
    assert target.connection(CONN).words() == (0x345678_000000_FFFFFF_00111C_00000007,
                                               0x12 << 51, 0)


def test_closed_connection():
    target = Slice(Config())
    closed = update(closed=1)
    assert step(target, ACK, 1000, 5000) == closed
    assert target.events() == (1, 0, 0)
    assert step(target, SENT, 9000, 5000) == closed
    assert step(target, TIMEOUT, 0, 5000) == closed
    assert target.events() == (0, 0, 1)
    assert target.connection(CONN).words() == (0, 0, 0)


def test_sent():
    target = opened()
    assert step(target, SENT, 15600) == update(send_limit=5380, cwnd=4380)
    assert target.connection(CONN).high_off == 14600
    assert step(target, SENT, 8000) == update(send_limit=5380, cwnd=4380)
    assert target.connection(CONN).high_off == 14600
    assert step(target, SENT, 900) == update(send_limit=5380, cwnd=4380)
    assert target.connection(CONN).high_off == 14600
    step(target, SENT, 1000 + 0x2000000)
    assert target.connection(CONN).high_off == 0xFFFFFF


# -----------------------------------------------------------------------------
# Window growth
# -----------------------------------------------------------------------------

def test_slow_start():
    target = opened(high_data=5380)
    assert step(target, ACK, 2460) == update(send_limit=8300, cwnd=5840)
    assert target.connection(CONN).high_off == 2920
    assert step(target, ACK, 5380) == update(send_limit=12680, cwnd=7300)
    assert target.connection(CONN).high_off == 0
    assert step(target, ACK, 5880) == update(send_limit=13680, cwnd=7800)


def test_congestion_avoidance():
    target = opened(Config(init_ssthresh=4380), high_data=15600)
    assert step(target, ACK, 2460) == update(send_limit=7326, cwnd=4866)
    assert step(target, ACK, 3920) == update(send_limit=9224, cwnd=5304)


def test_congestion_avoidance_minimum_and_saturation():
    target = opened()
    state = target.connection(CONN)
    state.cwnd, state.ssthresh = 3_000_000, 1000
    assert step(target, ACK, 2460)["cwnd"] == 3_000_001

    state = target.connection(CONN)
    state.cwnd = 0xFFFFFF
    assert step(target, ACK, 3920)["cwnd"] == 0xFFFFFF

    state = target.connection(CONN)
    state.cwnd, state.ssthresh = 0xFFFF00, 0xFFFFFF
    assert step(target, ACK, 5380) == update(send_limit=1_005_380, cwnd=0xFFFFFF)


def test_sequence_wrap():
    target = opened(snd_una=0xFFFFF000, high_data=284)
    assert target.connection(CONN).high_off == 4380
    assert step(target, ACK, 284) == update(send_limit=6124, cwnd=5840)
    assert target.connection(CONN).snd_una == 284


# -----------------------------------------------------------------------------
# Loss recovery
# -----------------------------------------------------------------------------

def test_three_duplicate_acks():
    target = opened()
    target.connection(CONN).cwnd = 146000
    assert step(target, SENT, 15600) == update(send_limit=147000, cwnd=146000)

    assert step(target, ACK, 1000) == update(send_limit=147000, cwnd=146000)
    assert step(target, ACK, 1000) == update(send_limit=147000, cwnd=146000)
    assert target.connection(CONN).dup_count == 2

    assert step(target, ACK, 1000) == update(send_limit=15600, cwnd=7300, rxt_valid=1, recovery=1)
    state = target.connection(CONN)
    assert (state.ssthresh, state.recover_off, state.dup_count, state.rxt_next) == (7300, 14600, 3, 1)

    assert step(target, ACK, 3920) == update(send_limit=15600, cwnd=7300, recovery=1)
    state = target.connection(CONN)
    assert (state.recover_off, state.high_off, state.dup_count) == (11680, 11680, 0)

    assert step(target, ACK, 15600) == update(send_limit=22900, cwnd=7300)
    state = target.connection(CONN)
    assert (state.in_recovery, state.high_off, state.rxt_next) == (0, 0, 0)
    assert state.last_rwnd() == RWND


def test_sack_holes_retransmitted_in_order():
    top = Top(Config())
    top_step(top, OPEN, 1000)
    top_step(top, SENT, 30200)
    sacks = ((1, 5), (6, 10), (11, 15))

    assert top_step(top, ACK, 1000, sacks=sacks) == update(
        send_limit=36040, cwnd=14600, rxt_offset=0, rxt_valid=1, recovery=1)
    state = top.connection(CONN)
    assert (state.ssthresh, state.recover_off, state.scoreboard, state.rxt_next) == (14600, 29200, 0x7BDE, 1)

    assert top_step(top, ACK, 1000, sacks=sacks) == update(
        send_limit=34580, cwnd=14600, rxt_offset=5, rxt_valid=1, recovery=1)
    assert top_step(top, ACK, 1000, sacks=sacks) == update(
        send_limit=33120, cwnd=14600, rxt_offset=10, rxt_valid=1, recovery=1)
    assert top_step(top, ACK, 1000, sacks=sacks) == update(
        send_limit=33120, cwnd=14600, recovery=1)
    assert top.connection(CONN).rxt_next == 11
    assert top.counters[3] == dict(ack=4, rxt=3, timeout=0)


def test_stale_ack_changes_nothing():
    target = opened(snd_una=100000, high_data=129200)
    assert step(target, ACK, 100000, sacks=((7, 9),)) == update(send_limit=104380, cwnd=4380)
    before = target.connection(CONN).words()
    assert before[2] == 0x180

    assert step(target, ACK, 98540, sample=50, sacks=((9, 10),)) == update(
        send_limit=104380, cwnd=4380, stale=1)
    assert target.connection(CONN).words() == before
    assert target.events() == (1, 0, 0)

    assert step(target, ACK, 100000, sacks=((9, 10),)) == update(
        send_limit=129200, cwnd=14600, rxt_offset=0, rxt_valid=1, recovery=1)


def test_timeout():
    target = opened(high_data=15600)
    assert step(target, TIMEOUT, 0, 65535) == update(
        send_limit=2460, cwnd=1460, rxt_offset=0, rxt_valid=1, rto=2000)
    state = target.connection(CONN)
    assert (state.ssthresh, state.backoff, state.rxt_next) == (7300, 1, 1)
    assert state.words()[1] == 0x88_0000_0000
    assert target.events() == (0, 1, 1)


def test_timeout_during_recovery():
    target = opened(high_data=30200)
    step(target, ACK, 1000, sacks=((1, 5), (6, 10), (11, 15)))
    assert step(target, TIMEOUT) == update(
        send_limit=2460, cwnd=1460, rxt_offset=0, rxt_valid=1, rto=2000)
    state = target.connection(CONN)
    assert (state.ssthresh, state.scoreboard, state.dup_count) == (14600, 0, 0)
    assert (state.in_recovery, state.rto_hold, state.recover_off) == (0, 1, 29200)


def test_timeout_after_reneged_sack():
    target = opened(high_data=30200)
    assert step(target, ACK, 1000, sacks=((0, 4),)) == update(send_limit=5380, cwnd=4380)
    assert target.connection(CONN).scoreboard == 0xF
    assert step(target, TIMEOUT) == update(
        send_limit=2460, cwnd=1460, rxt_offset=0, rxt_valid=1, rto=2000)
    assert target.connection(CONN).scoreboard == 0


def test_scoreboard_shift_and_size():
    target = opened(Config(segments=64))
    step(target, ACK, 1000, sacks=((60, 70), (65, 70), (5, 3)))
    assert target.connection(CONN).scoreboard == 0xF << 60
    step(target, ACK, 2000)
    assert target.connection(CONN).scoreboard == 0xF << 60
    step(target, ACK, 4920)
    assert target.connection(CONN).scoreboard == 0xF << 58

    target = opened(Config(segments=128))
    target.connection(CONN).scoreboard = 1 << 110
    step(target, ACK, 1000 + 100 * MSS)
    assert target.connection(CONN).scoreboard == 1 << 10


# -----------------------------------------------------------------------------
# RTT and RTO
# -----------------------------------------------------------------------------

def test_rtt_samples():
    target = opened(Config(rto_min=200), high_data=44800)
    assert step(target, ACK, 2460, sample=100) == update(send_limit=8300, cwnd=5840, rto=300)
    state = target.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4, state.rtt_valid) == (800, 200, 1)

    assert step(target, ACK, 3920, sample=120) == update(send_limit=11220, cwnd=7300, rto=272)
    state = target.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4) == (820, 170)

    assert step(target, ACK, 5380, sample=60) == update(send_limit=14140, cwnd=8760, rto=267)
    state = target.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4) == (778, 170)

    step(target, ACK, 5380, sample=5)
    step(target, ACK, 6840, sample=0x80000000)
    state = target.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4) == (778, 170)


def test_rtt_sample_clamp():
    target = opened(high_data=15600)
    assert step(target, ACK, 2460, sample=40000)["rto"] == 60000
    state = target.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4) == (262136, 65534)


def test_rto_clamp_and_backoff():
    target = opened(high_data=15600)
    assert step(target, ACK, 2460, sample=10)["rto"] == 1000
    rtos = [step(target, TIMEOUT)["rto"] for _ in range(8)]
    assert rtos == [2000, 4000, 8000, 16000, 32000, 60000, 60000, 60000]
    assert target.connection(CONN).backoff == 7

    assert step(target, ACK, 3000)["rto"] == 60000
    assert step(target, ACK, 3920, sample=12)["rto"] == 1000
    state = target.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4, state.backoff) == (82, 17, 0)

    target = opened(Config(rto_min=1, rto_max=500), high_data=15600)
    assert step(target, ACK, 2460, sample=400)["rto"] == 500

    target = opened(Config(rto_min=0), high_data=15600)
    assert step(target, ACK, 2460, sample=0)["rto"] == 1


def test_timestamp_sample_at_top():
    top = Top(Config(rto_min=1))
    top_step(top, OPEN, 1000)
    top_step(top, SENT, 15600)
    assert top_step(top, ACK, 2460, tsecr=5_000_000, ts_now=5_000_010)["rto"] == 30
    state = top.connection(CONN)
    assert (state.srtt_x8, state.rttvar_x4, state.rtt_valid) == (80, 20, 1)

    top_step(top, ACK, 3920, tsecr=0, ts_now=5_000_020)
    assert top.connection(CONN).srtt_x8 == 80


# -----------------------------------------------------------------------------
# Top steering and counters
# -----------------------------------------------------------------------------

def test_top_steering_and_counters():
    top = Top(Config())
    top_step(top, OPEN, 500, conn_id=0x00B)
    assert top.slices[3].connections[1].cwnd == 4380
    assert sum(state.cwnd for slice_ in top.slices
               for state in slice_.connections) == 4380

    top.counters[3]["ack"] = 0xFFFFFFFF
    top_step(top, ACK, 500, conn_id=0x00B)
    top_step(top, TIMEOUT, conn_id=0x00B)
    assert top.counters[3] == dict(ack=0xFFFFFFFF, rxt=1, timeout=1)
    assert top.counters[0] == dict(ack=0, rxt=0, timeout=0)

    top.reset()
    assert top.counters[3] == dict(ack=0, rxt=0, timeout=0)
    assert top.slices[3].connections[1].words() == (0, 0, 0)


# -----------------------------------------------------------------------------
# RFC 6675 section 5.1, SetPipe rule (b) and RFC 5681 duplicate ACKs
# -----------------------------------------------------------------------------

def test_no_new_recovery_before_kept_recovery_point():
    target = opened(high_data=1000 + 20 * 1460)
    for _ in range(3):
        last = step(target, ACK, 1000)
    assert (last["recovery"], last["rxt_valid"]) == (1, 1)

    assert step(target, TIMEOUT) == update(
        send_limit=2460, cwnd=1460, rxt_offset=0, rxt_valid=1, rto=2000)
    for _ in range(3):
        assert step(target, ACK, 1000) == update(send_limit=2460, cwnd=1460, rto=2000)
    assert step(target, ACK, 1000, sacks=((1, 5),)) == update(
        send_limit=2460, cwnd=1460, rto=2000)
    state = target.connection(CONN)
    assert (state.rto_hold, state.recover_off, state.dup_count) == (1, 29200, 0)

    # Slow start goes on during the hold, which ends at the kept point
    assert step(target, ACK, 2460) == update(send_limit=5380, cwnd=2920, rto=2000)
    assert target.connection(CONN).recover_off == 27740
    assert step(target, ACK, 30200) == update(send_limit=34580, cwnd=4380, rto=2000)
    state = target.connection(CONN)
    assert (state.rto_hold, state.in_recovery, state.last_rwnd()) == (0, 0, RWND)


def test_timeout_outside_recovery_sets_no_hold():
    target = opened(high_data=15600)
    step(target, TIMEOUT)
    state = target.connection(CONN)
    assert (state.rto_hold, state.last_rwnd()) == (0, RWND)


def test_resent_segment_not_lost_counts_twice():
    target = opened(high_data=2460)
    step(target, ACK, 1000)
    step(target, ACK, 1000)
    assert step(target, ACK, 1000) == update(
        send_limit=2460, cwnd=2920, rxt_offset=0, rxt_valid=1, recovery=1)
    assert step(target, ACK, 1000) == update(send_limit=2460, cwnd=2920, recovery=1)

    # Three SACKed segments make segment 0 lost, so it counts once again
    target = opened(high_data=1000 + 6 * 1460)
    for _ in range(3):
        step(target, ACK, 1000)
    assert step(target, ACK, 1000, sacks=((1, 4),)) == update(
        send_limit=1000 + 6 * 1460, cwnd=4380, recovery=1)
    assert step(target, ACK, 1000, sacks=((5, 6),)) == update(
        send_limit=1000 + 7 * 1460, cwnd=4380, recovery=1)


def test_window_update_is_no_duplicate():
    target = opened(high_data=15600)
    target.connection(CONN).recover_off = 0
    step(target, OPEN, 1000, 100000)
    step(target, SENT, 15600, 100000)
    for rwnd in (105000, 110000, 115000):
        assert step(target, ACK, 1000, rwnd) == update(send_limit=5380, cwnd=4380)
    assert target.connection(CONN).dup_count == 0

    step(target, ACK, 1000, 115000)
    step(target, ACK, 1000, 115000)
    assert step(target, ACK, 1000, 115000) == update(
        send_limit=15600, cwnd=7300, rxt_offset=0, rxt_valid=1, recovery=1)


def test_duplicate_after_recovery_compares_exit_window():
    target = opened(high_data=15600)
    for _ in range(3):
        step(target, ACK, 1000)
    step(target, SENT, 30200)
    step(target, ACK, 15600, 200000)
    state = target.connection(CONN)
    assert (state.in_recovery, state.last_rwnd()) == (0, 200000)
    step(target, ACK, 15600, 300000)
    assert target.connection(CONN).dup_count == 0
    step(target, ACK, 15600, 300000)
    assert target.connection(CONN).dup_count == 1
