import dataclasses
import operator

UNITS = 32
FEATURES = 32
GATES = 4
CHUNK = 24
LOOKAHEAD = 12
PASS_FRAMES = CHUNK + LOOKAHEAD
WEIGHT_WORDS = 4096
BIAS_WORDS = 128

ONE = 4096


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def segment(v):
    """Segment of sig(v): 0 to 3 by magnitude (3 is saturation), negated as ~n below zero."""
    magnitude = v if v >= 0 else -v - 1
    if magnitude >= 20480:
        index = 3
    elif magnitude >= 9728:
        index = 2
    elif magnitude >= 4096:
        index = 1
    else:
        index = 0
    return index if v >= 0 else ~index


def sig(v):
    magnitude = v if v >= 0 else -v - 1
    if magnitude >= 20480:
        p = 4096
    elif magnitude >= 9728:
        p = (magnitude >> 5) + 3456
    elif magnitude >= 4096:
        p = (magnitude >> 3) + 2560
    else:
        p = (magnitude >> 2) + 2048
    return p if v >= 0 else ONE - p


def tnh(v):
    return 2 * sig(2 * v) - ONE


def cell_update(a_i, a_f, a_g, a_o, c_prev):
    i = sig(a_i)
    f = sig(a_f)
    g = tnh(a_g)
    o = sig(a_o)
    c = saturate((f * c_prev + i * g + 2048) >> 12, 16)
    h = saturate((o * tnh(c) + 65536) >> 17, 8)
    return h, c


def weight_address(direction, unit, gate, operand):
    return (direction << 11) | ((unit // 4) << 8) | (gate << 6) | operand


def bias_address(direction, unit, gate):
    return 64 * direction + 16 * gate + unit // 2


class Parameters:
    """Decoded register images: rows[d][p][j] in operand order, bias[d][p][j]."""

    def __init__(self, weights, biases):
        if len(weights) != WEIGHT_WORDS:
            raise ValueError(f"expected {WEIGHT_WORDS} weight words, got {len(weights)}")
        if len(biases) < BIAS_WORDS:
            raise ValueError(f"expected {BIAS_WORDS} bias words, got {len(biases)}")
        self.rows = [[[[signed(weights[weight_address(d, j, p, k)] >> (8 * (j % 4)), 8)
                        for k in range(2 * FEATURES)]
                       for j in range(UNITS)]
                      for p in range(GATES)]
                     for d in range(2)]
        self.bias = [[[signed(biases[bias_address(d, j, p)] >> (16 * (j % 2)), 16)
                       for j in range(UNITS)]
                      for p in range(GATES)]
                     for d in range(2)]


def accumulate(row, bias, x, h):
    total = bias + sum(map(operator.mul, row, x + h))
    if not -(1 << 23) <= total < (1 << 23):
        raise OverflowError(f"accumulator {total} leaves 24 bits")
    return total


def cell_step(params, direction, x, h, c, trace=None):
    rows = params.rows[direction]
    bias = params.bias[direction]
    h_next = [0] * UNITS
    c_next = [0] * UNITS
    for j in range(UNITS):
        sums = [accumulate(rows[p][j], bias[p][j], x, h) for p in range(GATES)]
        h_next[j], c_next[j] = cell_update(*sums, c[j])
        if trace is not None:
            trace.append((*sums, c[j]))
    return h_next, c_next


def forward_run(params, frames, h=None, c=None, trace=None):
    """Forward direction over frames in time order, returns (h per frame, h, c)."""
    h = list(h) if h is not None else [0] * UNITS
    c = list(c) if c is not None else [0] * UNITS
    states = []
    for x in frames:
        h, c = cell_step(params, 0, x, h, c, trace)
        states.append(h)
    return states, h, c


def reverse_pass(params, frames, trace=None):
    """Reverse direction from a zero state, newest frame first, returns h per frame in time order."""
    h = [0] * UNITS
    c = [0] * UNITS
    states = [None] * len(frames)
    for t in reversed(range(len(frames))):
        h, c = cell_step(params, 1, frames[t], h, c, trace)
        states[t] = h
    return states


@dataclasses.dataclass
class Frame:
    stream: int
    features: list
    last: bool = False
    restart: bool = False
    reset: bool = False
    biases: list = None


@dataclasses.dataclass
class Output:
    stream: int
    segment: int
    number: int
    forward: list
    reverse: list

    def data(self):
        return bytes(value & 0xFF for value in self.forward + self.reverse)


@dataclasses.dataclass
class Utterance:
    stream: int
    segment: int
    params: Parameters
    frames: list = dataclasses.field(default_factory=list)
    arrivals: list = dataclasses.field(default_factory=list)
    marked: bool = False


def split_utterances(weights, biases, frames, eco):
    params = Parameters(weights, biases)
    segment_number = 0
    open_utterances = [None, None]
    utterances = []

    for index, frame in enumerate(frames):
        if len(frame.features) != FEATURES:
            raise ValueError(f"frame {index} has {len(frame.features)} features")
        if frame.reset:
            segment_number += 1
            open_utterances = [None, None]
        if frame.biases is not None:
            params = Parameters(weights, frame.biases)
            open_utterances = [None, None]
        if frame.restart:
            open_utterances[frame.stream] = None

        current = open_utterances[frame.stream]
        if current is None:
            current = Utterance(frame.stream, segment_number, params)
            open_utterances[frame.stream] = current
            utterances.append(current)
        current.frames.append(frame.features)
        current.arrivals.append(index)

        if eco and frame.last:
            current.marked = True
            open_utterances[frame.stream] = None

    return utterances


def utterance_passes(length, marked):
    """Reverse passes as (first, last stepped frame, last emitted frame, arrival frame)."""
    passes = []
    n = 0
    while CHUNK * n + PASS_FRAMES - 1 <= length - 1:
        first = CHUNK * n
        passes.append((first, first + PASS_FRAMES - 1, first + CHUNK - 1, first + PASS_FRAMES - 1))
        n += 1
    if marked:
        end = length - 1
        while CHUNK * n <= end:
            first = CHUNK * n
            passes.append((first, end, min(first + CHUNK - 1, end), end))
            n += 1
    return passes


def encode(weights, biases, frames, eco=False, trace=None):
    """Expected output frames in emission order (streams merged by the input frame that completes each pass)."""
    events = []
    for utterance in split_utterances(weights, biases, frames, eco):
        forward, _, _ = forward_run(utterance.params, utterance.frames, trace=trace)
        for order, (first, last, emitted, ready) in enumerate(utterance_passes(len(utterance.frames), utterance.marked)):
            reverse = reverse_pass(utterance.params, utterance.frames[first:last + 1], trace)
            sent = [Output(utterance.stream, utterance.segment, t, forward[t], reverse[t - first])
                    for t in range(first, emitted + 1)]
            events.append((utterance.arrivals[ready], order, sent))
    events.sort(key=lambda event: event[:2])
    return [output for _, _, sent in events for output in sent]
