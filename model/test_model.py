import math
import shutil
import sys
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

import gen_vectors
import rfft_model as model

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))

import gen_excise_cases as excise_cases  # noqa: E402

HANN = model.hann_coefficients()
RECTANGULAR = model.rectangular_coefficients()


def random_samples(seed, low, high):
    return np.random.RandomState(seed).randint(low, high + 1, size=(model.CHIRP_LENGTH, 2)).astype(np.int64)


def textbook_dif(samples):
    values = model.as_complex(np.asarray(samples, dtype=np.float64))
    size = model.CHIRP_LENGTH
    while size > 1:
        half = size // 2
        twiddle = np.exp(-2j * np.pi * np.arange(half) / size)
        blocks = values.reshape(-1, 2, half)
        top = (blocks[:, 0] + blocks[:, 1]) / 2
        bottom = (blocks[:, 0] - blocks[:, 1]) / 2 * twiddle
        values = np.stack([top, bottom], axis=1).reshape(-1)
        size = half
    return values


# fft recipe

@pytest.mark.parametrize("radix_exponent", [1, 2, 3, 4])
def test_exponent_rule_gives_the_dft(radix_exponent):
    windowed = random_samples(1, model.WINDOW_MIN, model.WINDOW_MAX)
    outputs = model.bins_from_positions(model.fft_radix_float(windowed, radix_exponent))
    assert np.abs(outputs - model.reference_bins(windowed)).max() < 1e-9


@pytest.mark.parametrize("multipliers", [1, 2, 3])
def test_fft_within_quantization_bound(multipliers):
    radix_exponent = model.RADIX_EXPONENT[multipliers]
    bound = model.error_bound(radix_exponent)
    for seed in range(20):
        windowed = random_samples(seed, model.WINDOW_MIN, model.WINDOW_MAX)
        outputs = model.as_complex(model.bins_from_positions(model.fft(windowed, multipliers)))
        error = np.abs(outputs - model.reference_bins(windowed)).max()
        assert error <= bound, f"seed {seed}: error {error:.2f} above bound {bound:.2f}"


def test_radix2_within_quantization_bound():
    # a general stage-1 rotation can exceed 16 bits, so the inputs stay below 32760 / sqrt(2)
    bound = model.error_bound(1)
    for seed in range(20):
        windowed = random_samples(seed, -23000, 23000)
        assert model.fft_error(windowed, 1) <= bound


@pytest.mark.parametrize("multipliers", [1, 2, 3])
def test_sqnr_of_full_scale_tones(multipliers):
    inputs = model.measurement_inputs("full-scale tone", count=8)
    assert model.sqnr_db(model.RADIX_EXPONENT[multipliers], inputs) > 58


def test_radix2_exponents_are_the_textbook_twiddles():
    table = model.exponents(1)
    for stage in range(1, model.STAGES):
        distance = 1 << (model.STAGES - stage)
        for p in range(model.CHIRP_LENGTH):
            lower_half = model.bit(p, model.STAGES - stage)
            expected = lower_half * (p % distance) << (stage - 1)
            assert table[stage, p] == expected % model.CHIRP_LENGTH


def test_radix2_float_recipe_equals_textbook_dif():
    windowed = random_samples(2, model.WINDOW_MIN, model.WINDOW_MAX)
    assert np.abs(model.fft_radix_float(windowed, 1) - textbook_dif(windowed)).max() < 1e-9


def test_stage_widths_hold_for_extreme_inputs():
    for pattern in (model.WINDOW_MIN, model.WINDOW_MAX):
        for multipliers in (1, 2, 3):
            model.fft(np.full((model.CHIRP_LENGTH, 2), pattern), multipliers)


def test_fft_rejects_input_outside_window_range():
    with pytest.raises(ValueError):
        model.fft(np.full((model.CHIRP_LENGTH, 2), -32768))


@pytest.mark.parametrize("frequency", [0, 1, 5, 64, 100, 127, 128, 200, 255])
def test_bit_reversed_placement(frequency):
    windowed = model.quantize(16000 * np.exp(2j * np.pi * frequency * np.arange(256) / 256))
    outputs = model.fft(windowed)
    position = model.bitrev(frequency, 8)
    magnitude = np.abs(model.as_complex(outputs))
    assert magnitude[position] > 15990
    assert np.delete(magnitude, position).max() < 8


def test_coefficient_rounding_is_unambiguous():
    for e in range(model.CHIRP_LENGTH):
        for value in (math.cos(2 * math.pi * e / 256), math.sin(2 * math.pi * e / 256)):
            scaled = abs(value) * model.TWIDDLE_ONE
            assert abs(scaled - math.floor(scaled) - 0.5) > 1e-6
    cosine, sine = model.twiddle_table()
    angle = 2 * np.pi * np.arange(model.CHIRP_LENGTH) / model.CHIRP_LENGTH
    assert np.abs(cosine - model.TWIDDLE_ONE * np.cos(angle)).max() <= 0.5
    assert np.abs(sine - model.TWIDDLE_ONE * np.sin(angle)).max() <= 0.5
    general = model.is_general(np.arange(model.CHIRP_LENGTH))
    assert np.abs(cosine[general]).max() < model.TWIDDLE_ONE
    assert np.abs(sine[general]).max() < model.TWIDDLE_ONE
    assert cosine[32] == 11585 and sine[32] == 11585
    assert cosine[1] == 16379 and sine[1] == 402


def test_corrupted_twiddle_is_detected():
    windowed = random_samples(3, -20000, 20000)
    cosine, sine = model.twiddle_table()
    swapped_cosine = cosine.copy()
    swapped_sine = sine.copy()
    swapped_cosine[16], swapped_sine[16] = sine[16], cosine[16]
    assert model.fft_within_bound(windowed, 4)
    assert not model.fft_within_bound(windowed, 4, (swapped_cosine, swapped_sine))


# saturation

def test_dc_removal_saturates():
    samples = np.full((model.CHIRP_LENGTH, 2), -32768)
    samples[0] = [32767, -32768]
    samples[1] = [-32768, 32767]
    output = model.dc_remove(samples)
    assert output[0, 0] == 32767 and output[1, 1] == 32767
    assert output[2, 0] == -32768 + 32512

    samples = np.full((model.CHIRP_LENGTH, 2), 32767)
    samples[0] = [-32768, -32768]
    assert model.dc_remove(samples)[0, 0] == -32768


def test_rotation_saturates_to_stage_width():
    values = np.array([[32760, 32760], [-32760, -32760]])
    assert model.rotate(values, 32, 16).tolist() == [[32767, 0], [-32768, 0]]
    assert model.rotate(values, 32, 17).tolist() == [[46329, 0], [-46329, 0]]


def test_radix2_stage1_rotation_saturates():
    windowed = np.zeros((model.CHIRP_LENGTH, 2), dtype=np.int64)
    windowed[32] = [32759, 32759]
    windowed[160] = [-32760, -32760]
    assert model.fft_error(windowed, 1) > model.error_bound(1)
    assert model.fft_error(windowed, 4) <= model.error_bound(4)


def test_output_saturates_to_16_bits():
    entries = gen_vectors.chirps()
    high = model.lane_chirp(entries[6][1], RECTANGULAR)
    low = model.lane_chirp(entries[8][1], RECTANGULAR)
    assert high[3, 0] == 32767
    assert low[37, 0] == -32768


# dc removal and window

@pytest.mark.parametrize("total, mean", [(128, 1), (127, 0), (-128, 0), (-129, -1), (384, 2), (-384, -1)])
def test_dc_removal_rounds_half_up(total, mean):
    samples = np.zeros((model.CHIRP_LENGTH, 2), dtype=np.int64)
    samples[0] = [total, -total]
    assert model.chirp_mean(samples).tolist() == [mean, (-total + 128) >> 8]
    assert model.dc_remove(samples)[5].tolist() == [-mean, -((-total + 128) >> 8)]


def test_dc_mean_extremes():
    assert model.chirp_mean(np.full((256, 2), 32767)).tolist() == [32767, 32767]
    assert model.chirp_mean(np.full((256, 2), -32768)).tolist() == [-32768, -32768]


def test_window_bounds():
    extremes = np.tile([32767, -32768], (model.CHIRP_LENGTH, 1))
    low = 0
    high = 0
    for coefficient in range(4096):
        output = model.window(extremes, [coefficient] * model.KEPT_BINS)
        low = min(low, output.min())
        high = max(high, output.max())
    assert (low, high) == (model.WINDOW_MIN, model.WINDOW_MAX)


def test_window_uses_the_mirrored_half_table():
    table = list(range(model.KEPT_BINS))
    output = model.window(np.full((model.CHIRP_LENGTH, 2), 4096), table)
    assert output[:, 0].tolist() == table + table[::-1]


def test_window_table_words():
    words = model.table_words(HANN)
    assert len(words) == 64 and max(words) < 1 << 24
    assert words[0] == HANN[0] | (HANN[1] << 12)
    assert model.table_coefficients(words) == HANN
    assert HANN[0] == 0 and HANN[127] == 4095 and HANN[64] == 2073


def test_lane_chirp_is_pure_and_flush_is_zero():
    samples = random_samples(4, -32768, 32767)
    first = model.lane_chirp(samples, HANN)
    model.lane_chirp(random_samples(5, -32768, 32767), HANN)
    assert np.array_equal(first, model.lane_chirp(samples, HANN))
    assert not model.lane_chirp(np.zeros((256, 2)), HANN).any()


# corner turn

def test_writer_words_follow_the_bank_word_layout():
    samples = random_samples(6, -32768, 32767)
    outputs = model.fft(model.window(model.dc_remove(samples), HANN))
    bins = model.bins_from_positions(outputs)[:model.KEPT_BINS]
    words = model.writer_words(outputs)
    assert [group for group, _ in words] == [model.bitrev(j, 5) for j in range(model.GROUPS)]
    for group, word in words:
        assert word == model.pack_word(bins, group)
        assert word & model.MASK32 == model.to_words(bins[group:group + 1])[0]
        assert word >> 96 == model.to_words(bins[group + 96:group + 97])[0]


def test_chirps_of_a_bin_are_in_eight_banks():
    for tile in range(2):
        for chan in range(model.CHANNELS):
            for group in range(model.GROUPS):
                places = [model.bank_address(tile, chan, slot, group) for slot in range(model.SLOTS)]
                assert len({bank for bank, _ in places}) == model.BANKS
                assert len({address for _, address in places}) == 1


def test_bank_map_is_one_to_one():
    places = {model.bank_address(tile, chan, slot, group)
              for tile in range(2) for chan in range(4) for slot in range(8) for group in range(32)}
    assert len(places) == model.BANKS * model.BANK_WORDS


def test_doppler_vector_round_trip():
    banks = model.new_banks()
    chirp_bins = [random_samples(10 + slot, -32768, 32767)[:model.KEPT_BINS] for slot in range(model.SLOTS)]
    for slot, bins in enumerate(chirp_bins):
        model.write_chirp(banks, 1, 2, slot, bins)
        model.write_chirp(banks, 0, 2, slot, -bins - 1)
    for bin in range(model.KEPT_BINS):
        vector = model.doppler_vector(banks, 1, 2, bin)
        assert vector == [model.to_words(bins[bin:bin + 1])[0] for bins in chirp_bins]


def test_sample_words_round_trip():
    samples = np.array([[-32768, 32767], [1, -1], [0, 0]])
    words = model.to_words(samples)
    assert words == [0x7FFF8000, 0xFFFF0001, 0]
    assert np.array_equal(model.from_words(words), samples)


def test_response_beats():
    vector = [0x11110000 + slot for slot in range(8)]
    beats = model.response_beats(vector)
    assert beats[1] == (0x11110003 << 32) | 0x11110002
    assert model.response_data(vector) >> 224 == 0x11110007


# vector files

def test_committed_vectors_match_the_model():
    assert gen_vectors.check(gen_vectors.VECTOR_DIRECTORY) == []


def test_corrupted_vector_file_is_detected(tmp_path):
    shutil.copytree(gen_vectors.VECTOR_DIRECTORY, tmp_path, dirs_exist_ok=True)
    path = tmp_path / "chirps_out.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[300] = f"{int(lines[300], 16) ^ 1:08x}\n"
    path.write_text("".join(lines))
    assert gen_vectors.check(tmp_path) == ["chirps_out.hex"]
    assert gen_vectors.main(["--check", "--directory", str(tmp_path)]) == 1


def test_vector_files_have_the_contract_sizes():
    files = gen_vectors.render()
    sizes = {name: len(text.splitlines()) for name, text in files.items() if name.endswith(".hex")}
    assert sizes["window.hex"] == 64 and sizes["window_alt.hex"] == 64
    assert sizes["chirps_in.hex"] == 64 * 256
    assert sizes["chirps_out.hex"] == sizes["chirps_out_alt.hex"] == 64 * 128
    assert all(not text.startswith("/") for text in files.values())


# lane behaviour

@lru_cache(maxsize=None)
def chirp_samples(slot, chan):
    return model.tone(20000, 4 * slot + chan + 1)


def period_chirps(missing=None):
    return [(chan, chirp_samples(slot, chan), chan == model.CHANNELS - 1)
            for slot in range(model.SLOTS) for chan in range(model.CHANNELS) if (slot, chan) != missing]


def send_period(lane, missing=None):
    for chan, samples, frame_end in period_chirps(missing):
        lane.receive_chirp(chan, samples, frame_end)


def test_complete_period_is_held_and_served():
    lane = model.LaneModel()
    send_period(lane)
    assert lane.tiles == [model.HELD, model.FREE]
    assert lane.tile_done == 1 and lane.error_status == 0

    expected = [model.to_words(model.lane_chirp(chirp_samples(slot, 1), HANN)[17:18])[0] for slot in range(8)]
    vector, error = lane.serve(0, 1, 17, last=False)
    assert vector == expected and not error
    assert lane.serve(0, 1, 17, last=True) == (expected, False)
    assert lane.tiles == [model.FREE, model.FREE]


def test_request_to_a_tile_not_held_is_an_error():
    lane = model.LaneModel()
    send_period(lane)
    assert lane.serve(1, 0, 0, last=True) == ([0] * 8, True)
    assert lane.tiles == [model.HELD, model.FREE]
    assert lane.dma_errors == 1 and lane.error_status == model.DMA
    assert lane.serve(0, 0, 0, last=True)[1] is False
    assert lane.serve(0, 0, 0, last=False) == ([0] * 8, True)
    assert lane.dma_errors == 2


def test_overrun_drops_the_whole_period():
    lane = model.LaneModel()
    send_period(lane)
    send_period(lane)
    held = [row[:] for row in lane.banks]
    chirps = period_chirps()
    lane.receive_chirp(*chirps[0])
    assert lane.lane_status() & 0x1F == 0b10011

    lane.serve(0, 0, 0, last=True)
    for chirp in chirps[1:]:
        lane.receive_chirp(*chirp)
    assert lane.banks == held
    assert lane.dropped_tiles == 1 and lane.tile_done == 2
    assert lane.tiles == [model.FREE, model.HELD]
    assert lane.error_status == model.DROPPED

    send_period(lane)
    assert lane.tiles == [model.FREE, model.HELD] and lane.dropped_tiles == 2
    lane.serve(1, 0, 0, last=True)
    send_period(lane)
    assert lane.tiles == [model.HELD, model.FREE] and lane.tile_done == 3


def test_period_closes_at_the_first_chirp_of_a_later_period():
    lane = model.LaneModel()
    send_period(lane, missing=(7, 3))
    assert lane.tiles == [model.FILLING, model.FREE]
    lane.end_frame()
    assert lane.tiles == [model.FILLING, model.FREE]
    assert lane.framing_errors == 1
    lane.receive_chirp(0, chirp_samples(0, 0))
    assert lane.tiles == [model.FREE, model.FILLING]
    assert lane.dropped_tiles == 1 and lane.tile_done == 0
    assert lane.error_status == model.FRAMING | model.DROPPED


def test_missing_channel_drops_the_period_at_its_close():
    lane = model.LaneModel()
    send_period(lane, missing=(7, 1))
    assert lane.framing_errors == 1 and lane.dropped_tiles == 1
    assert lane.tiles == [model.FREE, model.FREE]
    # an early frame end of a frame short of channels is one offending sample
    lane.end_frame(inside_chirp=True)
    assert lane.framing_errors == 2


def test_duplicate_channel_marks_the_period_bad():
    lane = model.LaneModel()
    lane.receive_chirp(0, chirp_samples(0, 0))
    send_period(lane)
    assert lane.framing_errors == 1
    assert lane.tile_done == 0 and lane.dropped_tiles == 1
    assert lane.tiles == [model.FREE, model.FREE]


def test_sample_framing_error_marks_the_period_bad():
    lane = model.LaneModel()
    chirps = period_chirps()
    for chirp in chirps[:20]:
        lane.receive_chirp(*chirp)
    lane.framing_error()
    for chirp in chirps[20:]:
        lane.receive_chirp(*chirp)
    assert lane.tile_done == 0 and lane.dropped_tiles == 1 and lane.framing_errors == 1
    send_period(lane)
    assert lane.tiles == [model.FREE, model.HELD] and lane.tile_done == 1


def send_empty_periods(lane, count):
    # frame ends on stray samples, no chirp
    for _ in range(count * model.SLOTS):
        lane.framing_error()
        lane.end_frame()


def test_period_without_a_chirp_counts_as_dropped():
    lane = model.LaneModel()
    send_period(lane)
    lane.serve(0, 0, 0, last=True)
    send_empty_periods(lane, 1)
    assert lane.dropped_tiles == 0
    lane.receive_chirp(*period_chirps()[0])
    assert lane.dropped_tiles == 1 and lane.error_status & model.DROPPED
    for chirp in period_chirps()[1:]:
        lane.receive_chirp(*chirp)
    assert lane.tile_done == 2 and lane.dropped_tiles == 1


def test_empty_first_period_and_many_empty_periods_each_count():
    lane = model.LaneModel()
    send_empty_periods(lane, 1)
    send_period(lane)
    assert lane.dropped_tiles == 1 and lane.tile_done == 1
    lane.reset()
    send_empty_periods(lane, 8567)
    send_period(lane)
    assert lane.dropped_tiles == 8567 and lane.tile_done == 1


def test_reset_frees_tiles_and_keeps_banks():
    lane = model.LaneModel()
    send_period(lane)
    banks = [row[:] for row in lane.banks]
    lane.reset()
    assert lane.serve(0, 0, 5, last=False) == ([0] * 8, True)
    assert lane.banks == banks and lane.frame_count == 0


# top behaviour

def test_request_queues_are_per_lane():
    top = model.TopModel()
    for tag in range(4):
        assert top.request(0, 0, 0, tag, False, tag)
    assert not top.request_ready(0)
    assert not top.request(0, 0, 0, 4, False, 4)
    assert top.request(1, 0, 0, 0, False, 9)
    top.serve(0, count=1)
    assert top.request_ready(0)


def test_responses_keep_lane_order_and_merge_round_robin():
    top = model.TopModel()
    for tag in range(3):
        top.request(2, 0, 0, 0, False, tag)
        top.request(5, 1, 0, 0, False, 10 + tag)
    top.serve_all()
    responses = [top.response() for _ in range(6)]
    assert [(r.lane, r.tag) for r in responses] == [(2, 0), (5, 10), (2, 1), (5, 11), (2, 2), (5, 12)]
    assert all(r.error and r.data == 0 for r in responses)
    assert top.response() is None
    assert top.error_lanes == 0b100100 and top.irq_status == 2


def test_release_applies_in_request_order():
    top = model.TopModel()
    send_period(top.lanes[3])
    top.request(3, 0, 1, 4, True, 1)
    top.request(3, 0, 1, 4, False, 2)
    top.serve(3)
    first = top.response()
    second = top.response()
    assert (first.tag, first.error) == (1, False)
    assert (second.tag, second.error) == (2, True)


def test_tile_count_needs_every_lane():
    top = model.TopModel()
    for lane in top.lanes[:7]:
        lane.tile_done = 1
    top.collect_events()
    assert top.tile_count == 0
    top.lanes[7].tile_done = 2
    top.collect_events()
    assert top.tile_count == 1 and top.irq_status == 1
    assert top.tile_reports == [0] * 7 + [1]


# excision

def base_lane_chirp(samples, table, fft_multipliers):
    samples = np.asarray(samples, dtype=np.int64)
    centred = model.saturate(samples - ((samples.sum(axis=0) + 128) >> 8), 16)
    return model.bins_from_positions(model.fft(model.window(centred, table), fft_multipliers))[:model.KEPT_BINS]


def marked_chirp(positions, value=(30000, 0), background=(0, 0)):
    samples = np.tile(background, (model.CHIRP_LENGTH, 1)).astype(np.int64)
    samples[list(positions)] = value
    return samples


@pytest.mark.parametrize("multipliers", [1, 2, 3])
def test_excision_off_gives_the_base_results(multipliers):
    for _, samples in gen_vectors.chirps():
        for table in (HANN, RECTANGULAR):
            base = base_lane_chirp(samples, table, multipliers)
            assert np.array_equal(model.lane_chirp(samples, table, multipliers), base)
            for threshold in (model.THRESHOLD_RESET, 0x8000):
                for guard in (0, 7):
                    assert np.array_equal(model.lane_chirp(samples, table, multipliers, threshold, guard), base)


def test_excision_off_window_input_is_the_base_dc_removal():
    for _, samples in gen_vectors.chirps():
        excision = model.excise(samples)
        assert not excision.flags.any() and excision.count == 0
        assert np.array_equal(excision.window_input, model.dc_remove(samples))


def test_base_pipeline_copy_detects_a_changed_mean():
    samples = gen_vectors.chirps()[10][1]
    wrong = model.chirp_bins(model.saturate(samples - model.chirp_mean(samples) - 1, 16), HANN)
    assert not np.array_equal(wrong, base_lane_chirp(samples, HANN, 1))


@pytest.mark.parametrize("threshold, flagged", [
    (0x0000, [0, 1, 2, 3, 4, 5, 6]),
    (0x7FFE, [0, 1, 2, 3, 4]),
    (0x7FFF, [0, 1]),
    (0x8000, []),
    (0xFFFF, []),
])
def test_flag_compares_each_magnitude_with_the_threshold(threshold, flagged):
    samples = np.zeros((model.CHIRP_LENGTH, 2), dtype=np.int64)
    samples[:7] = [[-32768, 0], [0, -32768], [32767, 0], [0, 32767], [-32767, 5], [1, 0], [0, -1]]
    assert np.flatnonzero(model.excise_flags(samples, threshold)).tolist() == flagged


def test_threshold_is_16_bits_unsigned():
    samples = np.zeros((model.CHIRP_LENGTH, 2), dtype=np.int64)
    for threshold in (-1, 0x10000):
        with pytest.raises(ValueError):
            model.excise_flags(samples, threshold)


def test_reset_threshold_never_flags():
    for value in (-32768, 32767):
        samples = np.full((model.CHIRP_LENGTH, 2), value)
        assert not model.excise_flags(samples).any()


@pytest.mark.parametrize("guard", range(8))
def test_guard_zeroes_neighbours_of_one_flag(guard):
    excision = model.excise(marked_chirp([100]), 20000, guard)
    assert np.flatnonzero(excision.zeroed).tolist() == list(range(100 - guard, 101 + guard))
    assert excision.count == 2 * guard + 1


@pytest.mark.parametrize("position, zeroed", [(0, range(0, 8)), (255, range(248, 256)), (3, range(0, 11))])
def test_guard_stops_at_the_chirp_edges(position, zeroed):
    excision = model.excise(marked_chirp([position]), 20000, 7)
    assert np.flatnonzero(excision.zeroed).tolist() == list(zeroed)


def test_overlapping_guards_count_each_sample_once():
    excision = model.excise(marked_chirp([100, 105]), 20000, 7)
    assert np.flatnonzero(excision.zeroed).tolist() == list(range(93, 113))
    assert excision.count == 20
    touching = model.excise(marked_chirp([50, 65]), 20000, 7)
    assert touching.count == 30 and touching.zeroed[43:73].all()


def test_guard_is_0_to_7():
    with pytest.raises(ValueError):
        model.guard_mask(np.zeros(model.CHIRP_LENGTH, dtype=bool), 8)


def test_zeroed_samples_leave_as_zero_and_the_rest_as_in_the_base():
    samples = random_samples(20, -20000, 20000)
    samples[[30, 200]] = [[-32768, 100], [5, 31000]]
    excision = model.excise(samples, 30000, 2)
    zeroed = np.flatnonzero(excision.zeroed).tolist()
    assert zeroed == [28, 29, 30, 31, 32, 198, 199, 200, 201, 202]
    assert not excision.window_input[zeroed].any()
    kept = ~excision.zeroed
    assert np.array_equal(excision.window_input[kept], model.saturate(samples[kept] - excision.mean, 16))


def test_mean_adds_zero_for_flagged_samples_only():
    samples = np.full((model.CHIRP_LENGTH, 2), 1000, dtype=np.int64)
    samples[10] = [-32768, 32767]
    excision = model.excise(samples, 30000, 7)
    assert excision.count == 15
    # the 14 guard samples still count, the flagged one adds 0, and the sum is still divided by 256
    assert excision.mean.tolist() == [(255 * 1000 + 128) >> 8] * 2
    assert excision.mean.tolist() == [996, 996]


@pytest.mark.parametrize("total, mean", [(128, 1), (127, 0), (-128, 0), (-129, -1), (384, 2), (-384, -1)])
def test_excised_mean_keeps_the_base_rounding(total, mean):
    samples = np.zeros((model.CHIRP_LENGTH, 2), dtype=np.int64)
    samples[0] = [total, total]
    samples[1] = [31000, -32768]
    excision = model.excise(samples, 30000, 0)
    assert excision.flags.tolist()[:2] == [False, True]
    assert excision.mean.tolist() == [mean, mean]


def test_lane_counts_zeroed_samples_per_channel():
    lane = model.LaneModel()
    lane.write_excise_threshold(20000)
    lane.write_excise_guard(3)
    lane.receive_chirp(1, marked_chirp([10, 12]))
    lane.receive_chirp(2, marked_chirp([0, 255]))
    lane.receive_chirp(3, marked_chirp([]))
    assert lane.excise_counts == [0, 9, 8, 0]
    lane.receive_chirp(1, marked_chirp([100]))
    assert lane.excise_counts == [0, 16, 8, 0]


def test_lane_counts_saturate_and_clear_one_channel():
    lane = model.LaneModel()
    lane.write_excise_threshold(20000)
    lane.write_excise_guard(7)
    lane.excise_counts = [0xFFFFF0, 0xFFFFE1, 0xFFFFE0, 5]
    for chan in range(4):
        lane.receive_chirp(chan, marked_chirp(range(100, 116)))
    assert lane.excise_counts == [0xFFFFFF, 0xFFFFFF, 0xFFFFFE, 35]
    lane.clear_excise_count(0)
    assert lane.excise_counts == [0, 0xFFFFFF, 0xFFFFFE, 35]
    lane.receive_chirp(0, marked_chirp([50]))
    assert lane.excise_counts[0] == 15


def test_register_writes_keep_their_field_widths():
    lane = model.LaneModel()
    assert (lane.excise_threshold, lane.excise_guard) == (0xFFFF, 0)
    lane.write_excise_threshold(0xABCD1234)
    lane.write_excise_guard(0xF)
    assert (lane.excise_threshold, lane.excise_guard) == (0x1234, 7)


def test_reset_restores_the_excision_settings_and_counts():
    lane = model.LaneModel()
    lane.write_excise_threshold(0)
    lane.write_excise_guard(5)
    lane.receive_chirp(0, marked_chirp([7]))
    assert lane.excise_counts[0] == 11
    lane.reset()
    assert (lane.excise_threshold, lane.excise_guard, lane.excise_counts) == (0xFFFF, 0, [0] * 4)


def test_settings_written_in_mid_chirp_apply_from_the_next_chirp():
    lane = model.LaneModel()
    samples = marked_chirp([60])
    lane.receive_chirp(0, samples)
    lane.write_excise_threshold(20000)
    lane.receive_chirp(1, samples)
    lane.write_excise_guard(7)
    lane.receive_chirp(2, samples)
    assert lane.excise_counts == [0, 1, 15, 0]


def test_guard_change_in_mid_chirp_keeps_the_chirps_own_guard():
    # back-to-back chirps, G written from 7 to 0 during chirp k-1, one flag at sample 250
    lane = model.LaneModel()
    lane.write_excise_threshold(20000)
    lane.write_excise_guard(7)
    lane.receive_chirp(0, marked_chirp([250]))
    lane.write_excise_guard(0)
    lane.receive_chirp(1, marked_chirp([0, 3]))
    assert np.flatnonzero(lane.last_excision.zeroed).tolist() == [0, 3]
    assert lane.excise_counts == [13, 2, 0, 0]


def excised_bins_with_full_mean(samples, threshold, guard, table=HANN):
    excision = model.excise(samples, threshold, guard)
    centred = model.saturate(samples - model.chirp_mean(samples), 16)
    return model.chirp_bins(np.where(excision.zeroed[:, None], 0, centred), table)


def test_clipped_burst_leaves_no_offset():
    samples = marked_chirp(range(120, 136), (32767, 32767))
    excision = model.excise(samples, 30000, 7)
    assert excision.count == 30 and excision.flags.sum() == 16
    assert excision.mean.tolist() == [0, 0]
    assert not model.chirp_bins(excision.window_input, HANN).any()

    # a sum over all samples gives a mean of 2048 and bin 0 near -31 dBFS
    full = excised_bins_with_full_mean(samples, 30000, 7)
    assert model.chirp_mean(samples).tolist() == [2048, 2048]
    assert full[0].tolist() == [-785, -785]
    assert -33 < 20 * math.log10(785 / 32768) < -32


@pytest.mark.parametrize("start", [0, 1, 60, 120, 200, 239, 240])
@pytest.mark.parametrize("offset", [0, 1, -1, 17, -100, 4096, -4096, 30000, -30000])
def test_clipped_burst_bin0_within_the_bound(start, offset):
    samples = marked_chirp(range(start, start + 16), (32767, 32767), (offset, -offset))
    bins = model.lane_chirp(samples, HANN, 1, 30000, 7)
    bound = excise_cases.burst_bound(offset)
    assert abs(bins[0, 0]) <= bound and abs(bins[0, 1]) <= bound
    if offset == 0:
        assert not bins.any()


def test_clipped_burst_bound_fails_the_mean_over_all_samples():
    for offset in (0, 4096, -4096):
        samples = marked_chirp(range(120, 136), (32767, 32767), (offset, -offset))
        full = excised_bins_with_full_mean(samples, 30000, 7)
        assert abs(full[0]).max() > 3 * excise_cases.burst_bound(offset)


# excision cases

def schedule_steps():
    return [int(line, 16) for line in (excise_cases.OUTPUT / "excise_schedule.hex").read_text().split()]


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def test_committed_excise_cases_match_the_model():
    assert excise_cases.compare(excise_cases.OUTPUT) == []


def test_corrupted_excise_case_is_detected(tmp_path):
    shutil.copytree(excise_cases.OUTPUT, tmp_path, dirs_exist_ok=True)
    path = tmp_path / "excise_out.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[200] = f"{int(lines[200], 16) ^ 0x10000:08x}\n"
    path.write_text("".join(lines))
    (tmp_path / "stray.hex").write_text("0\n")
    assert excise_cases.compare(tmp_path) == ["excise_out.hex", "stray.hex"]
    assert excise_cases.main(["--check", "--directory", str(tmp_path)]) == 1


def test_schedule_settings_follow_the_writes():
    # an independent reading of the schedule: before-writes act at once, mid-chirp writes after their chirp
    threshold = guard = None
    pending = []
    chirps = 0
    for word in schedule_steps():
        kind = field(word, 63, 60)
        if kind == excise_cases.CASE:
            threshold, guard = 0xFFFF, 0
        elif kind == excise_cases.WRITE:
            address, data = field(word, 41, 32), field(word, 31, 0)
            if field(word, 56, 56):
                pending.append((address, data))
            elif address == excise_cases.EXCISE_THRESHOLD:
                threshold = data & 0xFFFF
            elif address == excise_cases.EXCISE_GUARD:
                guard = data & 7
        elif kind == excise_cases.CHIRP:
            assert (field(word, 47, 32), field(word, 50, 48)) == (threshold, guard)
            chirps += 1
            for address, data in pending:
                if address == excise_cases.EXCISE_THRESHOLD:
                    threshold = data & 0xFFFF
                else:
                    guard = data & 7
            pending = []
    assert kind == excise_cases.END
    assert chirps == len(excise_cases.cases()) * 32


def test_every_case_fills_one_period_and_ends_with_the_counts():
    steps = schedule_steps()
    starts = [index for index, word in enumerate(steps) if field(word, 63, 60) == excise_cases.CASE]
    for start, end in zip(starts, starts[1:] + [len(steps) - 1]):
        kinds = [field(word, 63, 60) for word in steps[start:end]]
        assert kinds.count(excise_cases.CHIRP) == 32
        assert kinds[-5:] == [excise_cases.DRAIN] + [excise_cases.EXPECT] * 4
        chirps = [word for word in steps[start:end] if field(word, 63, 60) == excise_cases.CHIRP]
        assert [field(word, 57, 56) for word in chirps] == [0, 1, 2, 3] * 8
        assert [field(word, 52, 52) for word in chirps] == [0, 0, 0, 1] * 8


def test_excise_records_agree_with_each_other():
    records = [int(line, 16) for line in (excise_cases.OUTPUT / "excise_records.hex").read_text().split()]
    masks = [int(line, 16) for line in (excise_cases.OUTPUT / "excise_zeroed.hex").read_text().split()]
    window_input = model.from_words(
        [int(line, 16) for line in (excise_cases.OUTPUT / "excise_window_in.hex").read_text().split()])
    assert records[0] == 0 and masks[0] == 0
    for index, (record, mask) in enumerate(zip(records, masks)):
        assert bin(mask).count("1") == record & 0xFFFF
        for position in range(model.CHIRP_LENGTH):
            if mask >> position & 1:
                assert not window_input[256 * index + position].any()


def case_summary(name):
    summaries = excise_cases.build()[2]
    return next(summary for summary in summaries if summary["case"].name == name)


def test_guard_change_case_counts_thirteen_in_its_own_channel():
    summary = case_summary("guard_change")
    assert [(chan, guard, count) for chan, _, _, guard, count in summary["chirps"][:5]] == [
        (0, 7, 13), (1, 0, 3), (2, 7, 19), (3, 5, 18), (0, 0, 1)]
    assert summary["counts"] == [[14, 3, 19, 18]]


def test_threshold_case_covers_the_four_values():
    summary = case_summary("thresholds")
    assert [(threshold, count) for _, _, threshold, _, count in summary["chirps"][:4]] == [
        (0x0000, 256), (0x7FFF, 6), (0x8000, 0), (0xFFFF, 0)]


def test_counter_case_saturates_and_clears():
    summary = case_summary("counters")
    assert summary["counts"][:3] == [[0xFFFFFF, 0xFFFFFF, 0xFFFFFE, 35], [0, 0xFFFFFF, 0xFFFFFE, 35],
                                     [30, 0xFFFFFF, 0xFFFFFF, 35]]


def test_off_case_bins_are_the_base_vectors():
    records = excise_cases.build()[0]
    summary = case_summary("off")
    bins = [int(line, 16) for line in (excise_cases.OUTPUT / "excise_out.hex").read_text().split()]
    base = [int(line, 16) for line in (gen_vectors.VECTOR_DIRECTORY / "chirps_out.hex").read_text().split()]
    for (chan, record, _, _, _), chirp in zip(summary["chirps"], excise_cases.OFF_CHIRPS):
        assert records[record].excision.count == 0
        assert bins[128 * record:128 * record + 128] == base[128 * chirp:128 * chirp + 128]


def test_clipped_burst_case_is_within_the_bound():
    records = excise_cases.build()[0]
    for offset, start in excise_cases.BURSTS:
        index = excise_cases.records_of(excise_cases.burst(start, offset))
        bins = model.chirp_bins(records[index].excision.window_input, HANN)
        assert abs(bins[0, 0]) <= excise_cases.burst_bound(offset[0])
        assert abs(bins[0, 1]) <= excise_cases.burst_bound(offset[1])


def test_workload_bursts_are_flagged_and_quiet_chirps_keep_the_base_bins():
    bins = [int(line, 16) for line in (excise_cases.OUTPUT / "workload_out.hex").read_text().split()]
    for index, (description, samples) in enumerate(excise_cases.workload()):
        excision = model.excise(samples, excise_cases.WORKLOAD_THRESHOLD, excise_cases.WORKLOAD_GUARD)
        words = model.to_words(model.chirp_bins(excision.window_input, HANN))
        assert bins[128 * index:128 * index + 128] == words
        if "burst of" in description:
            length = int(description.split("burst of ")[1].split()[0])
            assert excision.flags.sum() >= length
        elif not excision.flags.any():
            assert words == model.to_words(base_lane_chirp(samples, HANN, 1))
