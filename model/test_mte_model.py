# Reference model tests

import random

from mte_model import (
    COLUMNS,
    COUNT_MAX,
    MaskTestModel,
    Span,
    column_violations,
    envelope_hits,
    pack_samples,
    unpack_samples,
)

LOW = 1000


def flat(value, changes=None):
    samples = [value] * 16
    for index, sample in (changes or {}).items():
        samples[index] = sample
    return samples


def span_word(above=None, center=None, below=None):
    return Span(
        above=above or 0,
        center_low=center[0] if center else 0,
        center_high=center[1] if center else 0,
        below=below or 0,
        above_enabled=above is not None,
        center_enabled=center is not None,
        below_enabled=below is not None,
    ).word()


def model_with(*words):
    model = MaskTestModel()
    for column, word in enumerate(words):
        model.set_span(column, word)
    return model


def one_beat_record(model, samples):
    return model.beat(samples, column_last=True, record_last=True)


def test_beat_packing():
    samples = [index * 257 for index in range(16)]
    assert unpack_samples(pack_samples(samples)) == samples
    assert pack_samples(flat(0, {0: 0xABC})) == 0xABC
    assert pack_samples(flat(0, {15: 1})) == 1 << 180


def test_span_fields():
    span = Span.from_word(0x7FF8_0123_4567_89AB | (0x7 << 48))
    assert span.above == 0x9AB
    assert span.center_low == 0x678
    assert span.center_high == 0x345
    assert span.below == 0x012
    assert (span.above_enabled, span.center_enabled, span.below_enabled) == (True, True, True)


def test_above_edge():
    model = model_with(span_word(above=2000))
    into_and_out_of = 2
    assert one_beat_record(model, flat(LOW, {5: 2000})).above == into_and_out_of
    assert one_beat_record(model, flat(LOW, {5: 1999})).above == 0


def test_center_low_edge():
    model = model_with(span_word(center=(1500, 2500)))
    into_and_out_of = 2
    assert one_beat_record(model, flat(LOW, {5: 1500})).center == into_and_out_of
    assert one_beat_record(model, flat(LOW, {5: 1499})).center == 0


def test_center_high_edge():
    model = model_with(span_word(center=(1500, 2500)))
    into_and_out_of = 2
    assert one_beat_record(model, flat(3000, {5: 2500})).center == into_and_out_of
    assert one_beat_record(model, flat(3000, {5: 2501})).center == 0


def test_center_crossed_between_samples():
    model = model_with(span_word(center=(1500, 2500)))
    up_and_down = 2
    result = one_beat_record(model, flat(LOW, {5: 3000}))
    assert result.center == up_and_down
    assert not result.passed


def test_below_edge():
    model = model_with(span_word(below=500))
    into_and_out_of = 2
    assert one_beat_record(model, flat(LOW, {5: 500})).below == into_and_out_of
    assert one_beat_record(model, flat(LOW, {5: 501})).below == 0


def test_disabled_regions():
    everything = Span(0, 0, 4095, 4095, False, False, False)
    model = model_with(everything.word())
    result = one_beat_record(model, flat(LOW))
    assert (result.above, result.center, result.below) == (0, 0, 0)
    assert result.passed

    center_only = Span(0, 0, 4095, 4095, False, True, False)
    model.set_span(0, center_only.word())
    point = 1
    inside = 15
    result = one_beat_record(model, flat(LOW))
    assert (result.above, result.center, result.below) == (0, point + inside, 0)


def test_spare_span_bits_have_no_function():
    model = model_with(span_word(above=2000) | (0x1FFF << 51))
    assert one_beat_record(model, flat(LOW, {5: 2000})).above == 2


def test_point_segment():
    model = model_with(span_word(above=2000))
    point = 1
    first_inside = 1
    assert one_beat_record(model, flat(LOW, {0: 2000})).above == point + first_inside

    inside = 15
    assert one_beat_record(model, flat(2000)).above == point + inside

    two_beats = model.beat(flat(2000), column_last=False)
    assert two_beats is None
    inside_two_beats = 31
    result = model.beat(flat(2000), column_last=True, record_last=True)
    assert result.above == point + inside_two_beats


def test_joining_segment_counted_twice():
    model = model_with(span_word(above=2000), span_word(above=2000))
    model.beat(flat(LOW), column_last=True)
    result = model.beat(flat(LOW, {0: 2500}), column_last=True, record_last=True)
    joining = 1
    leaving = 1
    assert model.counters(0) == (joining, 0, 0)
    assert model.counters(1) == (joining + leaving, 0, 0)
    assert result.above == joining + joining + leaving


def test_joining_segment_against_own_spans():
    model = model_with(span_word(above=2000), span_word(below=500))
    model.beat(flat(LOW), column_last=True)
    model.beat(flat(LOW, {0: 2500}), column_last=True, record_last=True)
    assert model.counters(0) == (1, 0, 0)
    assert model.counters(1) == (0, 0, 0)


def test_no_joining_segment_at_last_column():
    model = model_with(span_word(above=2000), span_word(above=2000))
    model.beat(flat(2000), column_last=True)
    result = model.beat(flat(2000), column_last=True, record_last=True)
    point = 1
    inside = 15
    joining = 1
    assert model.counters(0) == (point + inside + joining, 0, 0)
    assert model.counters(1) == (joining + inside, 0, 0)
    assert result.above == point + inside + joining + joining + inside


def test_record_last_ends_the_column():
    model = model_with(span_word(above=2000), span_word(above=2000))
    model.beat(flat(LOW), column_last=False, record_last=True)
    model.beat(flat(2000), column_last=True, record_last=True)
    point = 1
    inside = 15
    assert model.counters(0) == (point + inside, 0, 0)
    assert model.counters(1) == (0, 0, 0)


def test_column_cut():
    high = span_word(above=2000)
    model = model_with(high, high)
    for _ in range(16):
        assert model.beat(flat(LOW)) is None
    model.beat(flat(3000), column_last=True)
    result = model.beat(flat(2000), column_last=True, record_last=True)
    joining = 1
    inside = 15
    assert model.counters(0) == (joining, 0, 0)
    assert model.counters(1) == (joining + inside, 0, 0)
    assert result.error
    assert not result.passed
    assert model.status["column_cut"]
    assert model.columns[0].beats == 16


def test_column_of_twenty_beats():
    model = model_with(span_word(above=2000), span_word(above=2000))
    for _ in range(16):
        model.beat(flat(LOW))
    for _ in range(3):
        model.beat(flat(3000))
    model.beat(flat(3000), column_last=True)
    result = model.beat(flat(LOW), column_last=True, record_last=True)
    assert (result.error, result.above) == (True, 0)
    assert [column.column for column in model.columns] == [0, 1]


def test_dropped_beat_ends_the_record():
    model = model_with(span_word(above=2000))
    for _ in range(16):
        model.beat(flat(LOW))
    model.beat(flat(3000))
    result = model.beat(flat(3000), column_last=False, record_last=True)
    assert result.error
    assert result.above == 0
    assert model.columns[0].last

    point = 1
    inside = 15
    result = one_beat_record(model, flat(2000))
    assert (result.error, result.above) == (False, point + inside)


def test_record_cut():
    model = model_with(*([span_word(above=2000)] * COLUMNS))
    for _ in range(COLUMNS - 1):
        assert model.beat(flat(LOW), column_last=True) is None
    result = model.beat(flat(2000), column_last=True)
    joining = 1
    inside = 15
    assert result is not None
    assert result.error
    assert result.above == joining + joining + inside
    assert model.counters(COLUMNS - 2) == (joining, 0, 0)
    assert model.counters(COLUMNS - 1) == (joining + inside, 0, 0)
    assert model.status["record_cut"]

    assert model.beat(flat(2000), column_last=True) is None
    assert model.beat(flat(2000), column_last=True, record_last=True) is None
    assert model.beat(flat(LOW), column_last=True, record_last=True).passed
    assert len(model.results) == 2


def test_record_of_1024_columns_is_not_cut():
    model = MaskTestModel()
    for _ in range(COLUMNS - 1):
        model.beat(flat(LOW), column_last=True)
    result = model.beat(flat(LOW), column_last=True, record_last=True)
    assert result.passed
    assert not model.status["record_cut"]


def test_abort_between_columns():
    model = model_with(span_word(above=2000), span_word(above=2000), span_word(above=2000))
    model.beat(flat(LOW), column_last=True)
    model.beat(flat(2000), column_last=True)
    result = model.abort()
    joining = 1
    inside = 15
    assert result.error
    assert result.above == joining + joining + inside
    assert model.columns[-1].last
    assert model.status["abort_cut"]
    assert model.dropping

    assert model.beat(flat(2000), column_last=True, record_last=True) is None
    assert not model.dropping
    assert one_beat_record(model, flat(LOW)).passed


def test_abort_inside_a_column():
    model = model_with(span_word(above=2000))
    model.beat(flat(LOW))
    model.beat(flat(LOW, {15: 2000}))
    result = model.abort()
    entering_last_sample = 1
    assert (result.error, result.above) == (True, entering_last_sample)
    assert model.columns[-1].beats == 2


def test_abort_without_a_record():
    model = MaskTestModel()
    one_beat_record(model, flat(LOW))
    assert model.abort() is None
    assert not model.dropping
    assert not model.status["abort_cut"]
    assert one_beat_record(model, flat(LOW)).passed
    assert model.records_given == 2


def test_reset_drops_through_record_last():
    model = model_with(span_word(above=2000))
    model.beat(flat(2000), column_last=True)
    model.beat(flat(LOW))
    model.reset()
    assert model.dropping
    assert model.records_given == 0

    assert model.beat(flat(LOW), column_last=True) is None
    assert model.beat(flat(LOW), column_last=True, record_last=True) is None
    assert model.status["reset_drop"]
    assert one_beat_record(model, flat(LOW)).passed
    assert len(model.results) == 1


def test_reset_counts_are_uncertain():
    model = model_with(span_word(above=2000), span_word(above=2000))
    one_beat_record(model, flat(2000))
    model.beat(flat(2000), column_last=True)
    model.beat(flat(LOW))
    model.reset(unsettled_records=1)
    finished_record = 16
    first_column = 17
    assert model.counter_bounds(0) == ((0, 0, 0), (finished_record + first_column, 0, 0))
    assert model.counter_bounds(1) == ((0, 0, 0), (0, 0, 0))


def test_aligned_start_cancels_the_drop():
    model = MaskTestModel()
    model.beat(flat(LOW), column_last=True)
    model.reset()
    model.start(aligned=True)
    assert not model.dropping
    assert one_beat_record(model, flat(LOW)).passed
    assert not model.status["reset_drop"]


def test_aligned_start_keeps_the_abort_drop():
    model = MaskTestModel()
    model.beat(flat(LOW), column_last=True)
    model.abort()
    model.start(aligned=True)
    assert model.dropping


def test_counter_saturation():
    model = model_with(span_word(above=0, center=(0, 4095), below=4095))
    per_record = 1 + 255
    records_below_limit = 4095
    for _ in range(records_below_limit):
        for _ in range(15):
            model.beat(flat(LOW))
        model.beat(flat(LOW), column_last=True, record_last=True)
    assert model.counters(0) == (records_below_limit * per_record,) * 3
    assert records_below_limit * per_record < COUNT_MAX

    for _ in range(15):
        model.beat(flat(LOW))
    result = model.beat(flat(LOW), column_last=True, record_last=True)
    assert result.above == per_record
    assert (records_below_limit + 1) * per_record > COUNT_MAX
    assert model.counters(0) == (COUNT_MAX,) * 3


def test_counter_clear():
    model = model_with(span_word(above=2000))
    one_beat_record(model, flat(2000))
    model.clear_counters()
    assert model.counters(0) == (0, 0, 0)


def test_clear_last_column_is_queued():
    model = MaskTestModel()
    model.beat(flat(LOW), column_last=True)
    model.beat(flat(LOW), column_last=True, record_last=True)
    assert [column.queued for column in model.columns] == [False, True]
    assert [column.hit for column in model.columns] == [False, False]


def test_envelope_matches_segments():
    generator = random.Random(7)
    for _ in range(3000):
        edges = sorted(generator.randrange(4096) for _ in range(4))
        span = Span(
            above=edges[3],
            center_low=generator.choice([edges[1], edges[2]]),
            center_high=edges[2],
            below=edges[0],
            above_enabled=generator.random() < 0.5,
            center_enabled=generator.random() < 0.5,
            below_enabled=generator.random() < 0.5,
        )
        samples = [generator.randrange(4096) for _ in range(16 * generator.randint(1, 3))]
        previous = generator.choice([None, generator.randrange(4096)])
        following = generator.choice([None, generator.randrange(4096)])
        hit = envelope_hits(span, samples, previous, following)
        assert hit == any(column_violations(span, samples, previous, following))


def test_inverted_center_can_queue_a_clear_column():
    span = Span(above=3000, center_low=2200, center_high=1800, below=600,
                above_enabled=True, center_enabled=True, below_enabled=True)
    samples = flat(2000, {3: 2500, 10: 1500})
    assert column_violations(span, samples, None, None) == (0, 0, 0)
    assert envelope_hits(span, samples, None, None)
