import pytest

from bmt_model import (
    BmtModel, Track, bisect, chan_est, codeword, ltu, metric, pack_record,
    performed_before_ring_reset, power16, queue_step, register_reply, reply_timing,
    sweep, tracker, unpack_record,
)

INT32_MAX = 2147483647
INT32_MIN = -2147483648


def feed(model, user, count, rx_i=(0, 0, 0, 0), rx_q=(0, 0, 0, 0), ref=(1, 0),
         first=True, last=True):
    records = []
    for n in range(count):
        records += model.subcarrier(first and n == 0, last and n == count - 1,
                                    user, ref[0], ref[1], list(rx_i), list(rx_q))
    return records


def read(model, addr):
    data, error = model.ring_read(addr)
    assert not error
    return data


def write(model, addr, data):
    assert not model.ring_write(addr, data)


def write_r(model, user, entry, value):
    value &= 0xFFFFFFFF
    write(model, 0x1000 + 32 * user + 2 * entry, value & 0xFFFF)
    write(model, 0x1000 + 32 * user + 2 * entry + 1, value >> 16)


# channel estimate

def test_chan_est_shift_0_and_saturation():
    # v_i = 100*3 + (-50)*4 = 100, v_q = -50*3 - 100*4 = -550
    assert chan_est(100, -50, 3, 4, 0) == (100, -128)
    # 2047*127 = 259969, (259969 + 8) >> 4 = 16248
    assert chan_est(2047, 2047, 127, 0, 4) == (127, 127)
    # -2048*127 = -260096, -2048*-128 = 262144
    assert chan_est(-2048, 0, 127, 0, 0) == (-128, 0)
    assert chan_est(-2048, 0, -128, 0, 0) == (127, 0)


def test_chan_est_round_half_up():
    # 2.5 -> 3 and -2.5 -> -2
    assert chan_est(5, 0, 1, 0, 1) == (3, 0)
    assert chan_est(-5, 0, 1, 0, 1) == (-2, 0)
    # 255 / 2 = 127.5 -> 128 saturates, -257 / 2 -> -128, -258 / 2 -> -129 saturates
    assert chan_est(255, 0, 1, 0, 1) == (127, 0)
    assert chan_est(-257, 0, 1, 0, 1) == (-128, 0)
    assert chan_est(-258, 0, 1, 0, 1) == (-128, 0)


def test_chan_est_shift_15():
    # v = 49152 = 1.5 * 2^15 -> 2, v = -49152 -> -1
    assert chan_est(-384, 0, -128, 0, 15) == (2, 0)
    assert chan_est(384, 0, -128, 0, 15) == (-1, 0)
    # v_i = 2 * 2047 * 127 = 519938, (519938 + 16384) >> 15 = 16
    # v_q = 2047*127 - 2047*127 = 0
    assert chan_est(2047, 2047, 127, 127, 15) == (16, 0)


def test_chan_est_takes_raw_patterns():
    assert chan_est(0xFFF, 0, 0xFF, 0, 0) == chan_est(-1, 0, -1, 0, 0) == (1, 0)


# codebook and metric

@pytest.mark.parametrize("g, expected", [
    (0, [0, 0, 0, 0]),
    (4, [0, 0, 1, 1]),
    (8, [0, 1, 1, 2]),
    (36, [0, 2, 5, 7]),
    (64, [0, 4, 0, 4]),
    (100, [0, 6, 5, 3]),
    (127, [0, 0, 0, 0]),
])
def test_codeword(g, expected):
    assert codeword(g) == expected


def test_metric_floor_of_negative_45_degree_term():
    # R = [[1, 1+j], [1-j, 2]] on ports 0 and 1, g = 44 gives m = [0, 3, 6, 0]
    r = [1, 2, 0, 0, 1, 1] + [0] * 10
    assert codeword(44)[1] == 3
    # T = F(-a - b) = floor(181 * -2 / 256) = -2, M = 1 + 2 + 2 * -2
    assert metric(r, 44, clamp_negative=False) == -1
    assert metric(r, 44) == 0


@pytest.mark.parametrize("g, d, expected", [
    (12, 1, 20 + 2 * 2),
    (44, 3, 20 + 2 * -2),
    (76, 5, 20 + 2 * -3),
    (108, 7, 20 + 2 * 1),
])
def test_metric_45_degree_terms(g, d, expected):
    # a = 3, b = -1: F(4) = 2, F(-2) = -2, F(-4) = floor(-2.83) = -3, F(2) = 1
    r = [10, 10, 0, 0, 3, -1] + [0] * 10
    assert (codeword(g)[1] - codeword(g)[0]) % 8 == d
    assert metric(r, g) == expected


def test_metric_saturated_r_is_clamped():
    # saturated R is no longer positive semidefinite
    # F(b - a) = floor(-181 * 4294967295 / 256) = -3036676096
    r = [INT32_MAX, INT32_MAX, 0, 0, INT32_MAX, INT32_MIN] + [0] * 10
    assert metric(r, 76, clamp_negative=False) == 2 * INT32_MAX + 2 * -3036676096
    assert metric(r, 76) == 0
    assert power16(metric(r, 76)) == 0


@pytest.mark.parametrize("m, expected", [
    (0, 0),
    (1, 1),
    (2047, 2047),
    (2048, 1 * 2048 + 1024),
    (4095, 1 * 2048 + 2047),
    (4096, 2 * 2048 + 1024),
    (2 ** 37 - 1, 26 * 2048 + 2047),
])
def test_power16(m, expected):
    assert power16(m) == expected


def test_power16_monotonic_and_bounded():
    previous = 0
    for m in list(range(70000)) + [2 ** n + delta for n in range(17, 38) for delta in (-1, 0, 1)]:
        if m >= 2 ** 37:
            continue
        power = power16(m)
        assert previous <= power < 65536
        previous = power


def test_power16_rejects_negative():
    with pytest.raises(ValueError):
        power16(-1)


# long-term update

@pytest.mark.parametrize("r, s, k, expected", [
    (-3, 0, 1, (-1, False)),
    (-1000, 5, 8, (-991, False)),
    (-1, 0, 8, (0, False)),
    (1000, 0, 8, (997, False)),
    (0, INT32_MAX, 1, (INT32_MAX, False)),
    (INT32_MAX, INT32_MAX, 8, (INT32_MAX, True)),
    (INT32_MIN, -(2 ** 30), 1, (INT32_MIN, False)),
    (INT32_MIN, INT32_MIN, 1, (INT32_MIN, True)),
])
def test_ltu(r, s, k, expected):
    assert ltu(r, s, k) == expected


# search

SEARCH_R = [1000, 0, 1000, 1000, 0, 0, -512, 0, 256, 256, 0, 0, 0, 0, 0, 0]
SEARCH_POWERS = [3186, 3292, 3654, 4060, 5208, 3804, 1764, 1252,
                   3186, 3804, 5155, 4060, 3548, 3292, 3442, 3398]


def test_sweep_typed():
    # M(u) = 3000 + 2 * (T02 + T03), T02 from a = -512, b = 0 and T03 from a = b = 256
    powers, u, g, power = sweep(SEARCH_R)
    assert powers == SEARCH_POWERS
    assert (u, g, power) == (4, 36, 5208)


def test_sweep_tie_takes_lowest():
    # d = 0 at u = 0 and u = 15 only, M = 2000 + 2 * 1000
    r = [1000, 1000, 0, 0, 1000, 0] + [0] * 10
    powers, u, g, power = sweep(r)
    assert (u, g, power) == (0, 4, 2048 + 2000)
    assert powers[15] == powers[0]


def test_bisect_takes_right_only_when_higher():
    # levels: g 34 (5230) vs 38 (5208), g 33 (5230) vs 35 (5283), g 34 vs 35
    assert bisect(SEARCH_R, SEARCH_POWERS) == (4, 35, 5283)


def test_bisect_left_on_equal_powers():
    r = [100] + [0] * 15
    powers = [0] * 16
    powers[9] = powers[12] = 1
    assert bisect(r, powers) == (9, 72, 100)


# tracker

def test_tracker_init():
    assert tracker(None, 36, 0x4000, 0x1000) == Track(18432, 0, 1)


@pytest.mark.parametrize("state, g, ka, kr, expected", [
    # ap = 72500 - 65536 = 6964, e = 3276, Ka term 1638.5 -> 1638, Kr term 410
    (Track(40000, 32500, 255), 20, 0x4000, 0x1000, Track(8602, 32767, 0)),
    # ap = 32936, e = -2216, Ka term -1107.5 -> -1108, Kr term -276.5 -> -277
    (Track(100, -32700, 5), 60, 0x4000, 0x1000, Track(31828, -32768, 6)),
    # e = 65024 - 0 reads as -512, Ka term -255.5 -> -256, Kr term -63.5 -> -64
    (Track(0, 0, 0), 127, 0x4000, 0x1000, Track(65280, -64, 1)),
    # ap = 65300, e = 748, Ka = -0.5 gives -373.5 -> -374, Kr = 32767 gives 748.49 -> 748
    (Track(65000, 300, 9), 1, 0xC000, 0x7FFF, Track(64926, 1048, 10)),
    # odd errors put the angle term on a half: e = 511 gives 256, e = -513 gives -256
    (Track(0, 1, 0), 1, 0x4000, 0x1000, Track(257, 65, 1)),
    (Track(1024, 1, 3), 1, 0x4000, 0x1000, Track(769, -63, 4)),
])
def test_tracker_step(state, g, ka, kr, expected):
    assert tracker(state, g, ka, kr) == expected


def test_pack_record_fields():
    assert pack_record(1, 0, 0, 0, 0, 0, 0, 0) == 0x0400000000000000
    assert pack_record(0, 1, 0, 0, 0, 0, 0, 0) == 0x0200000000000000
    assert pack_record(0, 0, 1, 0, 0, 0, 0, 0) == 0x0004000000000000
    assert pack_record(0, 0, 0, 1, 0, 0, 0, 0) == 0x0000000400000000
    assert pack_record(0, 0, 0, 0, 1, 0, 0, 0) == 0x0000000000040000
    assert pack_record(0, 0, 0, 0, 0, 1, 0, 0) == 0x0000000000000004
    assert pack_record(0, 0, 0, 0, 0, 0, 1, 0) == 0x0000000000000002
    assert pack_record(0, 0, 0, 0, 0, 0, 0, 1) == 0x0000000000000001
    assert pack_record(63, 1, 127, 0xFFFF, 0xFFFF, -1, 1, 1) == 0xFFFFFFFFFFFFFFFF


# whole jobs

def test_covariance_entry_order():
    model = BmtModel()
    # h0 = 10, h1 = 10j, h2 = 3 + 4j, h3 = -5 on every subcarrier
    records = feed(model, 2, 16, rx_i=(10, 0, 3, -5), rx_q=(0, 10, 4, 0))
    assert len(records) == 1
    assert model.r_entries(2) == [
        1600, 1600, 400, 400,
        0, -1600, 480, -640, -800, 0,
        640, 480, 0, -800, -240, -320,
    ]
    assert read(model, 0x1000 + 64 + 10) == 0xF9C0
    assert read(model, 0x1000 + 64 + 11) == 0xFFFF


def test_two_jobs_sweep_then_bisection():
    model = BmtModel()
    user = 7
    # with k = 1 and S = 0 each job halves R, and the second job searches SEARCH_R
    for entry, value in enumerate(SEARCH_R):
        if value:
            write_r(model, user, entry, 4 * value)

    first = feed(model, user, 16)
    second = feed(model, user, 16)

    assert unpack_record(first[0]) == {
        "user": 7, "sweep": 1, "grid": 36, "power": 7256,
        "angle": 18432, "rate": 0, "init": 1, "saturation": 0,
    }
    # z = 17920, e = -512, angle 18432 - 256, rate -64
    assert unpack_record(second[0]) == {
        "user": 7, "sweep": 0, "grid": 35, "power": 5283,
        "angle": 18176, "rate": -64, "init": 0, "saturation": 0,
    }
    assert model.records == first + second

    trk = [read(model, 0x1800 + 4 * user + n) for n in range(4)]
    assert trk == [18176, 35 | 4 << 8, 0xFFC0, 2]
    # the bisection leaves the powers that the sweep found on twice SEARCH_R
    powers = [read(model, 0x1C00 + 16 * user + b) for b in range(16)]
    assert powers == [5234, 5340, 5702, 6108, 7256, 5852, 3812, 3300,
                      5234, 5852, 7203, 6108, 5596, 5340, 5490, 5446]


def test_negative_metrics_report_beam_4_at_power_0():
    model = BmtModel()
    for entry in range(4):
        write_r(model, 1, entry, -2)
    record = unpack_record(feed(model, 1, 16)[0])
    assert (record["grid"], record["power"]) == (4, 0)
    assert model.r_entries(1)[:4] == [-1, -1, -1, -1]


def test_saturation_bit_and_rsat():
    model = BmtModel()
    write_r(model, 4, 0, INT32_MAX)
    write(model, 0x0080 + 4, 0x0070)
    # k = 8: 2147483647 - 8388607 + 256 * 32768 is one above the limit
    records = feed(model, 4, 256, rx_i=(-2048, 0, 0, 0), rx_q=(-2048, 0, 0, 0), ref=(127, 0))
    assert unpack_record(records[0])["saturation"] == 1
    assert model.r_entries(4)[0] == INT32_MAX
    assert read(model, 0x0004) == 0x8


def test_covariance_wraps_modulo_2_32():
    model = BmtModel()
    # h = -128 - 128j on every port, 65536 * 32768 = 2^31 wraps to -2^31
    feed(model, 0, 65536, rx_i=(-2048,) * 4, rx_q=(-2048,) * 4, ref=(127, 0))
    assert model.r_entries(0)[0] == INT32_MIN
    assert model.r_entries(0)[4] == INT32_MIN
    assert model.r_entries(0)[5] == 0
    assert unpack_record(model.records[0])["saturation"] == 0


def test_user_cfg_latched_at_first():
    model = BmtModel()
    write(model, 0x0080 + 6, 0x0001)
    model.subcarrier(1, 0, 6, 1, 0, [10, 0, 0, 0], [0] * 4)
    write(model, 0x0080 + 6, 0x0000)
    feed(model, 6, 15, rx_i=(10, 0, 0, 0), first=False)
    # shift 1 throughout: h = 5, S_00 = 16 * 25
    assert model.r_entries(6)[0] == 400


def test_k_from_user_cfg():
    model = BmtModel()
    write_r(model, 3, 0, 1000)
    write(model, 0x0080 + 3, 0x0070)
    feed(model, 3, 16)
    # k = 8: 1000 - 3
    assert model.r_entries(3)[0] == 997


@pytest.mark.parametrize("period, expected", [
    (4, [1, 0, 0, 0, 1, 0, 0, 0, 1]),
    (2, [1, 0, 1, 0, 1]),
    (1, [1, 1, 1]),
    (0, [1, 1, 1]),
])
def test_sweep_period(period, expected):
    model = BmtModel()
    write(model, 0x0001, period)
    kinds = [unpack_record(feed(model, 12, 16)[0])["sweep"] for _ in expected]
    assert kinds == expected


def test_countdown_loaded_at_sweep():
    model = BmtModel()
    kinds = [unpack_record(feed(model, 12, 16)[0])["sweep"]]
    write(model, 0x0001, 1)
    kinds += [unpack_record(feed(model, 12, 16)[0])["sweep"] for _ in range(5)]
    assert kinds == [1, 0, 0, 0, 1, 1]


def test_countdown_per_user():
    model = BmtModel()
    kinds = []
    for user in (1, 1, 2, 1, 2):
        kinds.append(unpack_record(feed(model, user, 16)[0])["sweep"])
    assert kinds == [1, 0, 1, 0, 0]


# run framing

def test_drop_after_reset_counts_nothing():
    model = BmtModel()
    assert feed(model, 1, 20, first=False) == []
    assert read(model, 0x0007) == 0
    assert read(model, 0x0004) == 0


def test_missing_first_in_idle():
    model = BmtModel()
    feed(model, 1, 16)
    feed(model, 1, 3, first=False, last=False)
    assert read(model, 0x0007) == 1
    feed(model, 1, 1, first=False, last=True)
    feed(model, 1, 1, first=False, last=False)
    assert read(model, 0x0007) == 2
    assert read(model, 0x0004) == 0x4
    assert read(model, 0x0008) == 1


def test_missing_last():
    model = BmtModel()
    feed(model, 2, 20, rx_i=(50, 0, 0, 0), last=False)
    records = feed(model, 2, 16, rx_i=(10, 0, 0, 0))
    assert len(records) == 1
    assert model.r_entries(2)[0] == 1600
    assert read(model, 0x0007) == 1
    assert read(model, 0x0008) == 1


def test_user_change_abandons_run():
    model = BmtModel()
    feed(model, 3, 10, last=False)
    assert feed(model, 4, 6, first=False) == []
    assert read(model, 0x0007) == 1
    assert read(model, 0x0008) == 0
    assert read(model, 0x0006) == 0
    feed(model, 4, 1, first=False, last=False)
    assert read(model, 0x0007) == 2


def test_first_inside_run_of_same_user():
    model = BmtModel()
    feed(model, 3, 10, last=False)
    assert len(feed(model, 3, 16)) == 1
    assert read(model, 0x0007) == 1


def test_short_run_15_and_16():
    model = BmtModel()
    assert feed(model, 5, 15) == []
    assert read(model, 0x0006) == 1
    assert read(model, 0x0004) == 0x2
    assert read(model, 0x0008) == 0
    assert len(feed(model, 5, 16)) == 1
    assert read(model, 0x0006) == 1
    assert read(model, 0x0008) == 1


def test_run_of_one():
    model = BmtModel()
    assert feed(model, 5, 1) == []
    assert read(model, 0x0006) == 1
    assert read(model, 0x0007) == 0
    feed(model, 5, 1, first=False, last=False)
    assert read(model, 0x0007) == 1


# registers

def test_register_reset_values():
    model = BmtModel()
    expected = {
        0x0000: 0xB303, 0x0001: 0x0004, 0x0002: 0x4000, 0x0003: 0x1000,
        0x0004: 0, 0x0005: 0, 0x0006: 0, 0x0007: 0, 0x0008: 0,
        0x0080: 0, 0x00BF: 0,
    }
    for addr, value in expected.items():
        assert model.ring_read(addr) == (value, False)


def test_register_write_and_unused_bits():
    model = BmtModel()
    write(model, 0x0001, 0xFFFF)
    write(model, 0x0002, 0x8001)
    write(model, 0x00BF, 0xFFFF)
    assert read(model, 0x0001) == 0x000F
    assert read(model, 0x0002) == 0x8001
    assert read(model, 0x00BF) == 0x007F
    assert read(model, 0x0080) == 0


def test_id_is_read_only():
    model = BmtModel()
    assert model.ring_write(0x0000, 0x1234) is True
    assert read(model, 0x0000) == 0xB303


def test_id_holds_block_and_revision():
    value = read(BmtModel(), 0x0000)
    assert value >> 8 == 0xB3
    assert value & 0xFF == 0x03


@pytest.mark.parametrize("addr", [0x0009, 0x007F, 0x00C0, 0x0FFF, 0x1900, 0x1BFF, 0x2000, 0xFFFF])
def test_unmapped_addresses(addr):
    model = BmtModel()
    assert model.ring_read(addr) == (0, True)
    assert model.ring_write(addr, 0) is True


def test_status_write_one_to_clear():
    model = BmtModel()
    feed(model, 1, 1)
    feed(model, 1, 1, first=False)
    model.note_drop(1)
    assert read(model, 0x0004) == 0x7
    write(model, 0x0004, 0x0002)
    assert read(model, 0x0004) == 0x5
    write(model, 0x0004, 0x7FF0)
    assert read(model, 0x0004) == 0x5
    write(model, 0x0004, 0x0005)
    assert read(model, 0x0004) == 0


def test_counter_write_clears():
    model = BmtModel()
    feed(model, 1, 16)
    feed(model, 1, 1)
    feed(model, 1, 1, first=False)
    model.note_drop(3)
    for addr in (0x0005, 0x0006, 0x0007, 0x0008):
        assert read(model, addr) != 0
        assert model.ring_write(addr, 0x1234) is False
        assert read(model, addr) == 0


def counters(model):
    return [read(model, addr) for addr in (0x0005, 0x0006, 0x0007, 0x0008)]


def events_on_every_counter(model):
    feed(model, 1, 16)
    feed(model, 2, 1)
    feed(model, 2, 1, first=False)
    model.note_drop(2)


def test_status_bit_15_clears_every_counter():
    model = BmtModel()
    events_on_every_counter(model)
    assert counters(model) == [2, 1, 1, 1]
    assert read(model, 0x0004) == 0x7
    write(model, 0x0004, 0x8000)
    assert counters(model) == [0, 0, 0, 0]
    assert read(model, 0x0004) == 0x7


def test_status_bit_15_with_status_bits():
    model = BmtModel()
    events_on_every_counter(model)
    write(model, 0x0004, 0x8005)
    assert counters(model) == [0, 0, 0, 0]
    assert read(model, 0x0004) == 0x2
    events_on_every_counter(model)
    assert counters(model) == [2, 1, 1, 1]


def test_status_without_bit_15_keeps_counters():
    model = BmtModel()
    events_on_every_counter(model)
    write(model, 0x0004, 0x7FFF)
    assert read(model, 0x0004) == 0
    assert counters(model) == [2, 1, 1, 1]
    events_on_every_counter(model)
    assert counters(model) == [4, 2, 2, 2]


def test_status_bit_15_reads_0():
    model = BmtModel()
    write(model, 0x0004, 0xFFFF)
    assert read(model, 0x0004) == 0
    events_on_every_counter(model)
    assert read(model, 0x0004) & 0x8000 == 0


def test_status_bit_15_clears_what_counter_writes_clear():
    together = BmtModel()
    apart = BmtModel()
    for model in (together, apart):
        events_on_every_counter(model)
        model.job_count = 0xFFFF
    write(together, 0x0004, 0x8000)
    for addr in (0x0005, 0x0006, 0x0007, 0x0008):
        write(apart, addr, 0)
    assert counters(together) == counters(apart) == [0, 0, 0, 0]


def test_counters_saturate_and_job_count_wraps():
    model = BmtModel()
    feed(model, 1, 1, first=False, last=True)
    for _ in range(0x10001):
        model.subcarrier(0, 1, 1, 0, 0, [0] * 4, [0] * 4)
    assert read(model, 0x0007) == 0xFFFF
    model.note_drop(0x10005)
    assert read(model, 0x0005) == 0xFFFF
    model.job_count = 0xFFFF
    feed(model, 1, 16)
    assert read(model, 0x0008) == 0


# record queue and FULL

def fill(model, count):
    for _ in range(count):
        assert model.queue_edge(push=True)


@pytest.mark.parametrize("count, push, pop, expected", [
    (0, False, True, (0, False, False)),
    (0, True, True, (1, False, False)),
    (6, True, False, (7, False, False)),
    (7, True, False, (8, False, True)),
    (7, True, True, (7, False, False)),
    (8, True, True, (8, False, False)),
    (8, True, False, (8, True, False)),
    (8, False, True, (7, False, False)),
])
def test_queue_step(count, push, pop, expected):
    assert queue_step(count, push, pop) == expected


def test_full_set_when_the_queue_reaches_eight():
    model = BmtModel()
    fill(model, 7)
    assert read(model, 0x0004) == 0
    fill(model, 1)
    assert read(model, 0x0004) == 0x10
    assert read(model, 0x0005) == 0


def test_full_queue_that_stays_full_sets_nothing():
    model = BmtModel()
    fill(model, 8)
    write(model, 0x0004, 0x0010)
    assert model.queue_edge(push=True, pop=True)
    assert model.queued == 8
    assert read(model, 0x0004) == 0
    assert not model.queue_edge(push=True)
    assert read(model, 0x0004) == 0x01
    assert read(model, 0x0005) == 1


def test_full_set_again_after_the_queue_falls():
    model = BmtModel()
    fill(model, 8)
    write(model, 0x0004, 0x0010)
    model.queue_edge(pop=True)
    assert read(model, 0x0004) == 0
    fill(model, 1)
    assert read(model, 0x0004) == 0x10


def test_full_cleared_by_bit_4_only():
    model = BmtModel()
    events_on_every_counter(model)
    fill(model, 8)
    assert read(model, 0x0004) == 0x17
    write(model, 0x0004, 0x800F)
    assert counters(model) == [0, 0, 0, 0]
    assert read(model, 0x0004) == 0x10
    write(model, 0x0004, 0x8000)
    assert read(model, 0x0004) == 0x10
    write(model, 0x0004, 0x0010)
    assert read(model, 0x0004) == 0


def test_full_at_the_edge_of_a_clearing_write_is_kept():
    # the write is placed ahead of the events counted at its own edge
    model = BmtModel()
    fill(model, 7)
    write(model, 0x0004, 0xFFFF)
    fill(model, 1)
    assert read(model, 0x0004) == 0x10


def test_core_reset_empties_the_queue_and_clears_full():
    model = BmtModel()
    fill(model, 8)
    model.core_reset()
    assert model.queued == 0
    assert read(model, 0x0004) == 0
    fill(model, 7)
    assert read(model, 0x0004) == 0


# memory windows

def test_snapshot_keeps_parts_of_one_instant():
    model = BmtModel()
    base = 0x1000 + 32 * 5
    feed(model, 5, 16, rx_i=(64,) * 4)
    # S = 16 * 64^2 = 0x10000 on the diagonal and every real part
    assert read(model, base) == 0x0000

    # 0x10000 - 0x8000 + 16 * 96^2 = 0x2C000
    feed(model, 5, 16, rx_i=(96,) * 4)
    assert read(model, base + 1) == 0x0001
    assert read(model, base + 2) == 0x0000
    assert read(model, base) == 0xC000
    assert read(model, base + 1) == 0x0002

    # 0x2C000 - 0x16000 + 0x10000 = 0x26000, and the write drops the snapshot
    feed(model, 5, 16, rx_i=(64,) * 4)
    write(model, 0x0001, 4)
    assert read(model, base + 2) == 0x6000


def test_snapshot_of_clear_group_reads_zero():
    model = BmtModel()
    assert read(model, 0x1000 + 32 * 2) == 0
    feed(model, 2, 16, rx_i=(64,) * 4)
    assert read(model, 0x1000 + 32 * 2 + 1) == 0
    assert read(model, 0x1000 + 32 * 2 + 9) == 0
    assert read(model, 0x1000 + 32 * 2 + 1) == 0
    assert read(model, 0x1000 + 32 * 2) == 0
    assert read(model, 0x1000 + 32 * 2 + 1) == 0x0001


def test_snapshot_holds_one_group():
    model = BmtModel()
    feed(model, 5, 16, rx_i=(64,) * 4)
    assert read(model, 0x1000 + 32 * 5) == 0
    assert read(model, 0x1800 + 4 * 5 + 2) == 0
    feed(model, 5, 16, rx_i=(96,) * 4)
    assert read(model, 0x1000 + 32 * 5 + 1) == 0x0002
    assert read(model, 0x1800 + 4 * 5 + 3) == 2


def test_write_to_clear_r_merges_into_zeros():
    model = BmtModel()
    write(model, 0x1000 + 32 * 9 + 11, 0x1234)
    parts = [read(model, 0x1000 + 32 * 9 + n) for n in range(32)]
    assert parts == [0] * 11 + [0x1234] + [0] * 20
    assert model.r_entries(9) == [0] * 5 + [0x12340000] + [0] * 10

    write(model, 0x1000 + 32 * 9 + 10, 0x5678)
    assert model.r_entries(9)[5] == 0x12345678

    # the bit is set, so the job starts from the written R: 0x12345678 - 0x091A2B3C
    feed(model, 9, 16)
    assert model.r_entries(9)[5] == 0x091A2B3C


def test_write_to_clear_track_merges_into_zeros():
    model = BmtModel()
    write(model, 0x1C00 + 16 * 10 + 3, 0x00AB)
    powers = [read(model, 0x1C00 + 16 * 10 + b) for b in range(16)]
    assert powers == [0, 0, 0, 0xAB] + [0] * 12
    assert [read(model, 0x1800 + 4 * 10 + n) for n in range(4)] == [0, 0, 0, 0]

    # tracker steps from angle 0, rate 0, count 0: e = 2048, 1024.5 -> 1024, 256.5 -> 256
    record = unpack_record(feed(model, 10, 16)[0])
    assert (record["grid"], record["power"], record["sweep"]) == (4, 0, 1)
    assert (record["init"], record["angle"], record["rate"]) == (0, 1024, 256)
    # the snapshot still holds the zeros read before the job
    assert read(model, 0x1800 + 4 * 10 + 3) == 0
    assert read(model, 0x1800 + 4 * 10) == 1024
    assert read(model, 0x1800 + 4 * 10 + 3) == 1
    assert read(model, 0x1C00 + 16 * 10 + 3) == 0

    fresh = unpack_record(feed(model, 11, 16)[0])
    assert (fresh["init"], fresh["angle"], fresh["rate"]) == (1, 2048, 0)


def test_write_to_tracker_word_fields():
    model = BmtModel()
    write(model, 0x1800 + 4 * 20 + 1, 0xFFFF)
    write(model, 0x1800 + 4 * 20 + 2, 0x8000)
    assert [read(model, 0x1800 + 4 * 20 + n) for n in range(4)] == [0, 0x0FFF, 0x8000, 0]
    write(model, 0x1800 + 4 * 20 + 0, 0x1111)
    assert [read(model, 0x1800 + 4 * 20 + n) for n in range(4)] == [0x1111, 0x0FFF, 0x8000, 0]


def test_core_reset():
    model = BmtModel()
    feed(model, 5, 16, rx_i=(64,) * 4)
    write(model, 0x0001, 7)
    write(model, 0x0085, 0x0011)
    feed(model, 5, 3)
    model.core_reset()

    assert read(model, 0x0001) == 4
    assert read(model, 0x0085) == 0
    assert read(model, 0x0006) == 0
    assert read(model, 0x0008) == 0
    assert model.r_entries(5) == [0] * 16
    assert read(model, 0x1000 + 32 * 5) == 0
    assert read(model, 0x1800 + 4 * 5) == 0

    feed(model, 5, 4, first=False)
    assert read(model, 0x0007) == 0
    record = unpack_record(feed(model, 5, 16)[0])
    assert (record["init"], record["sweep"]) == (1, 1)
    assert len(model.records) == 2


# reply timing


@pytest.mark.parametrize("cycle, expected", [
    (None, (False, 8)), (-6, (True, 2)), (-2, (True, 2)), (-1, (True, 3)), (0, (True, 4)),
    (1, (True, 5)), (3, (True, 7)), (4, (True, 8)), (5, (False, 8)), (6, (False, 8)),
])
def test_register_reply_around_core_reset(cycle, expected):
    assert register_reply(cycle) == expected


def test_late_answer_moves_the_window():
    assert reply_timing(10) == (False, 15)
    assert reply_timing(10, 11) == (True, 15)
    assert reply_timing(10, 12) == (False, 15)
    assert reply_timing(10, 5) == (True, 9)


@pytest.mark.parametrize("cycle, expected", [(-3, False), (-2, False), (-1, False), (0, True), (1, True)])
def test_request_against_ring_reset(cycle, expected):
    assert performed_before_ring_reset(cycle) == expected
