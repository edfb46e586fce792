# ----------------------------------------------------------------------
# test_model.py
# Hand-computed cases for the reference model
# ----------------------------------------------------------------------

import pytest

from lantana_model import (FULL_RATE, HALF_RATE, Lane, RecordPath, Staged, equalize,
                           make_record, pack_burst, pack_samples, prbs7, record_taps, sat16,
                           unpack_samples)

DEFAULT = make_record([], 0, 0, valid=False)

# ----------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------


def test_sample_packing():
    samples = [-16, 15, -1, 0, 7] + [3] * 17
    word = pack_samples(samples)
    assert word & 0x1F == 0x10
    assert (word >> 5) & 0x1F == 0x0F
    assert (word >> 10) & 0x1F == 0x1F
    assert unpack_samples(word) == samples


def test_record_fields():
    record = make_record([8, 64, -22, 0, 0], 10, 0x11)
    assert record == 0x910A_0000_00EA_4008
    assert record_taps(record, 5) == ([8, 64, -22, 0, 0], 10)
    assert record_taps(0x7FFF_FFFF_FFFF_FFFF, 5) == ([0, 64, 0, 0, 0], 0)


def test_taps_above_ffe_taps_ignored():
    record = make_record([1, 64, 2, 3, 4, 5], -1, 0)
    assert record_taps(record, 4) == ([1, 64, 2, 3], -1)
    result = equalize([[0] * 22], FULL_RATE, record, 0, ffe_taps=4)
    assert (result.snapshot >> 32) & 0xFFFF == 0


# ----------------------------------------------------------------------
# Preamble
# ----------------------------------------------------------------------


def test_prbs7_start():
    bits = prbs7(28)
    assert "".join(map(str, bits)) == "1111111000000100000110000101"


def test_prbs7_sequence():
    bits = prbs7(400)
    for n in range(len(bits) - 7):
        assert bits[n + 7] == bits[n] ^ bits[n + 1]
    assert bits[127:254] == bits[:127]
    assert sum(bits[:127]) == 64


# ----------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------


def test_full_rate_flush():
    packed = pack_burst([[1] * 22, [2] * 22], FULL_RATE)
    assert packed.words == 3
    assert packed.flush
    assert packed.cycles == [0, 1, 2]
    assert packed.length == 44
    assert packed.symbols[44:] == [0] * 22


def test_half_rate_odd_count():
    first = list(range(-5, 6)) + [15] * 11
    second = list(range(5, -6, -1)) + [-16] * 11
    third = [-3, 3] * 5 + [-1] + [7] * 11
    packed = pack_burst([first, second, third], HALF_RATE)
    assert packed.words == 2
    assert not packed.flush
    assert packed.cycles == [1, 3]
    assert packed.length == 33
    assert packed.symbols == first[:11] + second[:11] + third[:11] + [0] * 11

    # default taps decide the sign of each sample; pad bits are 0
    result = equalize([first, second, third], HALF_RATE, DEFAULT, 0)
    assert result.decisions == [0b0000011111111111100000, 0b01010101010]

    other = [entry[:11] + [0] * 11 for entry in (first, second, third)]
    assert equalize(other, HALF_RATE, DEFAULT, 0).decisions == result.decisions


def test_half_rate_even_count():
    packed = pack_burst([[1] * 22] * 4, HALF_RATE)
    assert packed.words == 3
    assert packed.flush
    assert packed.cycles == [1, 3, 4]
    result = equalize([[1] * 22] * 4, HALF_RATE, DEFAULT, 0)
    assert result.decisions == [0x3FFFFF, 0x3FFFFF]


# ----------------------------------------------------------------------
# FFE, DFE and LMS by hand
# ----------------------------------------------------------------------


def test_two_word_burst():
    # Taps c = 8, 64, -22, 0, 0 and b = 10 on x = +4 (symbols 0 to 21) and -4
    # (22 to 43); P = 0, A = 8, mu_track = 4.
    #   s = -1        y = 32 / 16 = 2,              z = 2 + 10 = 12     d = +1
    #   s = 0         y = 288 / 16 = 18,            z = 18 - 10 = 8     d = +1
    #   s = 1..20     y = floor(200 / 16) = 12,     z = 2               d = +1
    #   s = 21        y = floor(136 / 16) = 8,      z = -2              d = -1
    #   s = 22        y = floor(-376 / 16) = -24,   z = -14             d = -1
    #   s = 23..42    y = floor(-200 / 16) = -13,   z = -3              d = -1
    #   s = 43        y = floor(-168 / 16) = -11,   z = -1              d = -1
    # sgn(e) is + at s = 0, 21, 23..43 and - at s = 1..20, 22, so
    # S = -38, -38, -40, -38, -36 and Sb = -38, each scaled by 2^4:
    #   c0 = (2048 + 608) >> 8 = 10       c1 = (16384 + 608) >> 8 = 66
    #   c2 = (-5632 + 640) >> 8 = -20     c3 = 608 >> 8 = 2
    #   c4 = 576 >> 8 = 2                 b = (2560 - 608) >> 8 = 7
    record = make_record([8, 64, -22, 0, 0], 10, 0x11)
    entries = [[4] * 22, [-4] * 22]
    result = equalize(entries, FULL_RATE, record, 0, mu_train=3, mu_track=4, amp=8,
                      phases=[0x01, 0x2A], ffe_taps=5)
    assert result.decisions == [0x1FFFFF, 0x000000]
    assert result.taps == [10, 66, -20, 2, 2]
    assert result.b == 7
    assert result.snapshot == 0xAA07_0002_02EC_420A
    assert result.trajectory == [((8, 64, -22, 0, 0), 10)] * 3


def test_saturation():
    # x = 0 gives z = 0 or -b, so e < 0 with A = 255 and every sum pushes the
    # same way; with mu = 0 one symbol moves a tap by one.
    result = equalize([[0] * 22] * 30, FULL_RATE, DEFAULT, 0, mu_track=0, amp=255, ffe_taps=5)
    assert result.trajectory[9] == ((0, 64, 0, 0, 0), 0)
    assert result.trajectory[10] == ((21, 85, 21, 21, 21), -21)
    assert result.trajectory[11] == ((43, 107, 43, 43, 43), -43)
    assert result.trajectory[12] == ((65, 127, 65, 65, 65), -65)
    assert result.taps == [127] * 5
    assert result.b == -128
    assert result.snapshot == 0x8080_007F_7F7F_7F7F
    assert result.decisions == [0x3FFFFF] * 30
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768


def test_half_rate_update_delay():
    # Words enter at cycles 1, 3, ... 13, and the flush word at 14, so the
    # flush word sees the updates of words 0 and 1 only.
    result = equalize([[0] * 22] * 14, HALF_RATE, DEFAULT, 0, mu_track=0, amp=255, ffe_taps=5)
    assert result.packed.cycles == [1, 3, 5, 7, 9, 11, 13, 14]
    assert result.trajectory[4] == ((0, 64, 0, 0, 0), 0)
    assert result.trajectory[5] == ((21, 85, 21, 21, 21), -21)
    assert result.trajectory[6] == ((43, 107, 43, 43, 43), -43)
    assert result.trajectory[7] == ((43, 107, 43, 43, 43), -43)


def test_step_and_preamble_count():
    # With A = 0, e = z = 0 at first, so every sum is +n. Word 0 trains with
    # mu 0 (21 symbols) and word 1 tracks with mu 8 (22 symbols).
    result = equalize([[0] * 22] * 12, FULL_RATE, DEFAULT, 1, mu_train=0, mu_track=8, amp=0, ffe_taps=5)
    assert result.trajectory[10] == ((-21, 43, -21, -21, -21), 21)
    assert result.trajectory[11] == ((-22, 42, -22, -22, -22), 21)

    # d = +1 against r(s) = -1 at s = 7..12, 14..18 and 21
    assert result.pre_errors[:3] == [11, 1, 0]


# ----------------------------------------------------------------------
# Record path
# ----------------------------------------------------------------------


def snapshot_of(path, onu, win, record, rate=FULL_RATE):
    path.load(onu, rate, 2, win, DEFAULT)
    path.burst_start()
    path.burst_end()
    path.take_snapshot(record)


def test_close_after_snapshot():
    path = RecordPath()
    snapshot_of(path, 5, 3, 0x8123)
    path.close(5, 3)
    assert path.events[-1] == ("store", 5, 0x8123)


def test_close_before_snapshot():
    path = RecordPath()
    path.load(5, FULL_RATE, 2, 3, DEFAULT)
    path.burst_start()
    path.close(5, 3)
    path.burst_end()
    assert not [event for event in path.events if event[0] == "store"]
    path.take_snapshot(0x8456)
    assert path.events[-1] == ("store", 5, 0x8456)


def test_close_of_silent_onu():
    path = RecordPath()
    path.load(7, FULL_RATE, 2, 1, DEFAULT)
    path.load(8, FULL_RATE, 2, 2, DEFAULT)
    path.close(7, 1)
    assert path.events[-2:] == [("drop", "silent"), ("phase", 0)]
    assert [staged.onu for staged in path.stage] == [8]


def test_close_unmatched():
    path = RecordPath()
    snapshot_of(path, 5, 3, 0x8123)
    path.close(5, 4)
    path.close(6, 3)
    path.close(5, 3)
    path.close(5, 3)
    stores = [event for event in path.events if event[0] == "store"]
    drops = [event for event in path.events if event[0] == "drop"]
    assert stores == [("store", 5, 0x8123)]
    assert drops == [("drop", "unmatched")] * 3


def test_close_order():
    path = RecordPath()
    snapshot_of(path, 5, 3, 0x8123)
    path.stage.append(Staged(5, FULL_RATE, 2, 3, DEFAULT))
    path.close(5, 3)
    assert path.events[-1] == ("store", 5, 0x8123)
    assert len(path.stage) == 1


def test_stage_full():
    path = RecordPath()
    path.load(1, FULL_RATE, 2, 0, DEFAULT)
    path.load(2, HALF_RATE, 3, 1, DEFAULT)
    path.load(3, FULL_RATE, 4, 2, DEFAULT)
    assert path.events[-1] == ("drop", "stage full")
    assert path.burst_start().onu == 1
    path.burst_end()
    path.take_snapshot(0x8000)
    assert path.burst_start().rate == HALF_RATE


def test_replacement_by_window():
    path = RecordPath()
    snapshot_of(path, 5, 7, 0x8777)
    path.load(5, FULL_RATE, 2, 0, 0x1111)
    path.load(5, FULL_RATE, 2, 1, 0x2222)
    assert [staged.record for staged in path.stage] == [0x8777, 0x8777]

    path = RecordPath()
    snapshot_of(path, 5, 7, 0x8777)
    path.load(5, FULL_RATE, 2, 2, 0x3333)
    path.load(6, FULL_RATE, 2, 0, 0x4444)
    assert [staged.record for staged in path.stage] == [0x3333, 0x4444]


def test_replacement_of_staged():
    path = RecordPath()
    path.load(5, FULL_RATE, 2, 0, DEFAULT)
    path.load(5, FULL_RATE, 2, 1, 0x1111)
    path.burst_start()
    path.burst_end()
    path.take_snapshot(0x8999)
    assert path.stage[0].record == 0x8999


def test_no_record_burst():
    lane = Lane()
    result = lane.burst([[5] * 22] * 3)
    assert lane.events == [("no_record",)]
    assert len(result.decisions) == 3
    lane.close(0, 0)
    assert lane.events[-1] == ("drop", "unmatched")


def test_lane_disabled():
    lane = Lane()
    lane.load(4, FULL_RATE, 1, 0, DEFAULT)
    lane.enable = False
    assert lane.burst([[5] * 22]) is None
    assert len(lane.records.stage) == 1


def test_phase_strobes():
    path = RecordPath()
    path.load(1, FULL_RATE, 2, 0, make_record([], 0, 0x11, valid=False))
    path.load(2, FULL_RATE, 2, 1, make_record([], 0, 0x22, valid=False))
    assert path.events == [("phase", 0x11)]

    # the next head waits for the end entry
    path.burst_start()
    assert path.events == [("phase", 0x11)]
    path.burst_end()
    assert path.events[-1] == ("phase", 0x22)

    # head replaced by a snapshot
    path.take_snapshot(0x8000)
    path.burst_start()
    path.burst_end()
    path.load(2, FULL_RATE, 2, 2, make_record([], 0, 0x33, valid=False))
    path.take_snapshot(make_record([0, 64], 0, 0x44))
    assert path.events[-2:] == [("phase", 0x33), ("phase", 0x44)]


def test_lane_write_back():
    lane = Lane(ffe_taps=5)
    lane.load(9, FULL_RATE, 0, 6, make_record([8, 64, -22, 0, 0], 10, 0x11))
    lane.mu_track = 4
    lane.amp = 8
    result = lane.burst([[4] * 22, [-4] * 22], [0x01, 0x2A])
    lane.close(9, 6)
    assert result.snapshot == 0xAA07_0002_02EC_420A
    assert lane.events == [("phase", 0x11), ("store", 9, 0xAA07_0002_02EC_420A)]


def test_burst_before_snapshot():
    path = RecordPath()
    path.load(1, FULL_RATE, 2, 0, DEFAULT)
    path.burst_start()
    path.burst_end()
    with pytest.raises(RuntimeError):
        path.burst_start()
