# Mask-test engine reference model

from dataclasses import dataclass, field

SAMPLE_BITS = 12
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1
SAMPLES_PER_BEAT = 16
BEATS_PER_COLUMN = 16
SAMPLES_PER_COLUMN = SAMPLES_PER_BEAT * BEATS_PER_COLUMN
COLUMNS = 1024
COUNT_MAX = (1 << 20) - 1
RECORD_COUNT_MASK = (1 << 32) - 1


@dataclass(frozen=True)
class Span:
    above: int
    center_low: int
    center_high: int
    below: int
    above_enabled: bool
    center_enabled: bool
    below_enabled: bool

    @classmethod
    def from_word(cls, word):
        return cls(
            above=word & SAMPLE_MASK,
            center_low=(word >> 12) & SAMPLE_MASK,
            center_high=(word >> 24) & SAMPLE_MASK,
            below=(word >> 36) & SAMPLE_MASK,
            above_enabled=bool((word >> 48) & 1),
            center_enabled=bool((word >> 49) & 1),
            below_enabled=bool((word >> 50) & 1),
        )

    def word(self, spare=0):
        value = self.above
        value |= self.center_low << 12
        value |= self.center_high << 24
        value |= self.below << 36
        value |= int(self.above_enabled) << 48
        value |= int(self.center_enabled) << 49
        value |= int(self.below_enabled) << 50
        value |= spare << 51
        return value


@dataclass
class ColumnResult:
    record: int
    column: int
    beats: int
    above: int
    center: int
    below: int
    hit: bool
    last: bool

    @property
    def violations(self):
        return (self.above, self.center, self.below)

    @property
    def queued(self):
        return self.hit or self.last


@dataclass
class RecordResult:
    error: bool
    passed: bool
    above: int
    center: int
    below: int
    columns: list = field(default_factory=list, compare=False, repr=False)


def pack_samples(samples):
    data = 0
    for index, sample in enumerate(samples):
        data |= (sample & SAMPLE_MASK) << (SAMPLE_BITS * index)
    return data


def unpack_samples(data):
    return [(data >> (SAMPLE_BITS * index)) & SAMPLE_MASK for index in range(SAMPLES_PER_BEAT)]


def segment_hits(span, first, second):
    low = min(first, second)
    high = max(first, second)
    above = span.above_enabled and high >= span.above
    center = span.center_enabled and high >= span.center_low and low <= span.center_high
    below = span.below_enabled and low <= span.below
    return (int(above), int(center), int(below))


def column_segments(samples, previous, following):
    # Open the first segment
    start = samples[0] if previous is None else previous
    segments = [(start, samples[0])]

    # Add the inner segments
    segments.extend(zip(samples, samples[1:]))

    # Join the next column
    if following is not None:
        segments.append((samples[-1], following))
    return segments


def column_violations(span, samples, previous, following):
    above = 0
    center = 0
    below = 0
    for first, second in column_segments(samples, previous, following):
        hits = segment_hits(span, first, second)
        above += hits[0]
        center += hits[1]
        below += hits[2]
    return (above, center, below)


def envelope_hits(span, samples, previous, following):
    # Gather every segment point
    points = list(samples)
    if previous is not None:
        points.append(previous)
    if following is not None:
        points.append(following)

    # Test the envelope extremes
    return any(segment_hits(span, min(points), max(points)))


class MaskTestModel:

    def __init__(self, spans=None):
        self.spans = list(spans) if spans is not None else [0] * COLUMNS
        self.results = []
        self.columns = []
        self.drop_cause = None
        self.settled_results = 0
        self.clear_counters()
        self.clear_status()
        self.records_given = 0
        self.records_failed = 0
        self._clear_record()

    def set_span(self, column, word):
        self.spans[column] = word

    def clear_counters(self):
        self.counts = [[0, 0, 0] for _ in range(COLUMNS)]
        self.unsure_counts = [[0, 0, 0] for _ in range(COLUMNS)]

    def clear_status(self):
        self.status = {
            "reset_drop": False,
            "abort_cut": False,
            "column_cut": False,
            "record_cut": False,
        }

    @property
    def dropping(self):
        return self.drop_cause is not None

    def counters(self, column):
        return tuple(min(count, COUNT_MAX) for count in self.counts[column])

    def counter_bounds(self, column):
        low = self.counters(column)
        high = tuple(
            min(count + unsure, COUNT_MAX)
            for count, unsure in zip(self.counts[column], self.unsure_counts[column])
        )
        return low, high

    def beat(self, data, column_last=False, record_last=False):
        samples = unpack_samples(data) if isinstance(data, int) else list(data)
        if len(samples) != SAMPLES_PER_BEAT:
            raise ValueError("a beat holds 16 samples")

        # Drop through the record end
        if self.drop_cause is not None:
            if self.drop_cause == "reset":
                self.status["reset_drop"] = True
            if record_last:
                self.drop_cause = None
            return None

        # Drop overlong column beats
        if len(self.column_samples) == SAMPLES_PER_COLUMN:
            self.status["column_cut"] = True
            self.record_error = True
            return self._end_column(column_last, record_last)

        # Begin a record
        self.begun = True

        # Finish the waiting column
        if self.waiting is not None and not self.column_samples:
            self._finish_column(*self.waiting, samples[0])
            self.waiting = None

        self.column_samples.extend(samples)
        return self._end_column(column_last, record_last)

    def abort(self):
        if not self.begun:
            return None

        # End at the last beat
        self.status["abort_cut"] = True
        self.record_error = True
        result = self._end_record()
        self.drop_cause = "abort"
        return result

    def reset(self, unsettled_records=0):
        # Mark interrupted counts uncertain
        first = max(self.settled_results, len(self.results) - unsettled_records)
        interrupted = list(self.record_columns)
        for result in self.results[first:]:
            interrupted.extend(result.columns)
        for column in interrupted:
            for region, count in enumerate(column.violations):
                self.counts[column.column][region] -= count
                self.unsure_counts[column.column][region] += count
        self.settled_results = len(self.results)

        # Arm the reset drop
        self._clear_record()
        self.drop_cause = "reset"
        self.clear_status()
        self.records_given = 0
        self.records_failed = 0

    def start(self, aligned=False):
        if aligned and self.drop_cause == "reset":
            self.drop_cause = None

    def _clear_record(self):
        self.begun = False
        self.record_error = False
        self.record_columns = []
        self.column_number = 0
        self.column_samples = []
        self.previous = None
        self.waiting = None

    def _end_column(self, column_last, record_last):
        if record_last:
            return self._end_record()
        if not column_last:
            return None

        # Cut an overlong record
        if self.column_number == COLUMNS - 1:
            self.status["record_cut"] = True
            self.record_error = True
            result = self._end_record()
            self.drop_cause = "record_cut"
            return result

        # Wait for the next sample
        self.waiting = (self.column_number, self.column_samples, self.previous)
        self.previous = self.column_samples[-1]
        self.column_number += 1
        self.column_samples = []
        return None

    def _finish_column(self, number, samples, previous, following):
        span = Span.from_word(self.spans[number])
        above, center, below = column_violations(span, samples, previous, following)
        result = ColumnResult(
            record=len(self.results),
            column=number,
            beats=len(samples) // SAMPLES_PER_BEAT,
            above=above,
            center=center,
            below=below,
            hit=envelope_hits(span, samples, previous, following),
            last=following is None,
        )
        self.columns.append(result)
        self.record_columns.append(result)

        # Add to the counters
        for region, count in enumerate(result.violations):
            self.counts[number][region] += count

    def _end_record(self):
        # Finish the last column
        if self.column_samples:
            self._finish_column(self.column_number, self.column_samples, self.previous, None)
        else:
            self._finish_column(*self.waiting, None)

        # Sum the record's totals
        above = sum(column.above for column in self.record_columns)
        center = sum(column.center for column in self.record_columns)
        below = sum(column.below for column in self.record_columns)
        passed = not self.record_error and above == 0 and center == 0 and below == 0
        result = RecordResult(self.record_error, passed, above, center, below, self.record_columns)
        self.results.append(result)

        # Count given and failed records
        self.records_given = (self.records_given + 1) & RECORD_COUNT_MASK
        if not passed:
            self.records_failed = (self.records_failed + 1) & RECORD_COUNT_MASK

        self._clear_record()
        return result
