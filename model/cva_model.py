"""Bit-exact reference model of one Reacher-CVA frame."""

import argparse
import hashlib
import time
from decimal import Decimal, getcontext

import numpy as np

FRAME_COLS = 1280
MAX_ROWS = 800
MAX_PASSES = 4
STRIPS = 4
STRIP_COLS = 320
TILE_COLS = STRIP_COLS + 2
SLOTS = 8
CHANNELS = 4
TAPS = 27
KERNEL_WORDS = 54
LAYER_WORDS = 64
LAYERS = 4
KERNEL_SETS = 2
ACC_BITS = 24
MAX_OUTPUT = 127
MAX_DISPARITY = 4095

COST_BYTES = 33
RESULT_BYTES = 35
KERNEL_BYTES = 8
BASE_BYTE = 32

ACC_MIN = -(1 << (ACC_BITS - 1))
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ROW_CHUNK = 64


# Taps and kernel words

def tap_index(dr, dc, dd):
    return 9 * (dr + 1) + 3 * (dc + 1) + (dd + 1)


def pack_layer(weights):
    """Weights [dr+1][dc+1][dd+1][o][i] to the 54 kernel words of a layer."""
    weights = np.asarray(weights)
    assert weights.shape == (3, 3, 3, CHANNELS, CHANNELS)
    assert weights.min() >= -128 and weights.max() <= 127
    # row-major order over dr, dc, dd is exactly the tap number
    data = weights.astype(np.int8).view(np.uint8).reshape(KERNEL_WORDS, KERNEL_BYTES)
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def unpack_layer(words):
    assert len(words) >= KERNEL_WORDS
    data = b"".join(int(word).to_bytes(KERNEL_BYTES, "little") for word in words[:KERNEL_WORDS])
    return np.frombuffer(data, dtype=np.int8).reshape(3, 3, 3, CHANNELS, CHANNELS).copy()


def kernel_set_words(layers):
    """Four layers to the 256 words of one kernel set, words 54 to 63 of each layer zero."""
    assert len(layers) == LAYERS
    words = []
    for weights in layers:
        words += pack_layer(weights)
        words += [0] * (LAYER_WORDS - KERNEL_WORDS)
    return words


# Cost and result words

def cost_bytes(bases, costs):
    """Bases (...) and costs (..., 8, 4) to little-endian cost words (..., 33)."""
    bases = np.asarray(bases)
    costs = np.asarray(costs)
    assert costs.shape == bases.shape + (SLOTS, CHANNELS)
    data = np.empty(bases.shape + (COST_BYTES,), dtype=np.uint8)
    data[..., :BASE_BYTE] = costs.astype(np.int8).view(np.uint8).reshape(bases.shape + (BASE_BYTE,))
    data[..., BASE_BYTE] = bases.astype(np.uint8)
    return data


def split_cost_bytes(data):
    data = np.ascontiguousarray(data, dtype=np.uint8)
    assert data.shape[-1] >= COST_BYTES
    shape = data.shape[:-1]
    costs = data[..., :BASE_BYTE].copy().view(np.int8).reshape(shape + (SLOTS, CHANNELS))
    bases = data[..., BASE_BYTE].copy()
    return bases, costs


def pack_cost_word(base, costs):
    return int.from_bytes(cost_bytes(np.uint8(base), costs).tobytes(), "little")


def unpack_cost_word(word):
    data = np.frombuffer(int(word).to_bytes(COST_BYTES, "little"), dtype=np.uint8)
    bases, costs = split_cost_bytes(data)
    return int(bases), costs


def result_bytes(bases, costs, disparity, strip, row_end, pass_end):
    """Fields (...) and costs (..., 8, 4) to little-endian result words (..., 35)."""
    data = np.empty(np.shape(bases) + (RESULT_BYTES,), dtype=np.uint8)
    data[..., :COST_BYTES] = cost_bytes(bases, costs)
    disparity = np.asarray(disparity, dtype=np.int64)
    assert disparity.min(initial=0) >= 0 and disparity.max(initial=0) <= MAX_DISPARITY
    top = (disparity >> 8) | (np.asarray(strip, dtype=np.int64) << 4)
    top |= np.asarray(row_end, dtype=np.int64) << 6
    top |= np.asarray(pass_end, dtype=np.int64) << 7
    data[..., COST_BYTES] = disparity & 0xFF
    data[..., COST_BYTES + 1] = top
    return data


def split_result_bytes(data):
    data = np.asarray(data, dtype=np.uint8)
    assert data.shape[-1] == RESULT_BYTES
    bases, costs = split_cost_bytes(data[..., :COST_BYTES])
    top = data[..., COST_BYTES + 1].astype(np.int64)
    disparity = data[..., COST_BYTES].astype(np.int64) | ((top & 0xF) << 8)
    return {
        "bases": bases,
        "costs": costs,
        "disparity": disparity,
        "strip": (top >> 4) & 3,
        "row_end": (top >> 6) & 1,
        "pass_end": (top >> 7) & 1,
    }


def pack_result_word(base, costs, disparity, strip, row_end, pass_end):
    data = result_bytes(np.uint8(base), costs, disparity, strip, row_end, pass_end)
    return int.from_bytes(data.tobytes(), "little")


def unpack_result_word(word):
    data = np.frombuffer(int(word).to_bytes(RESULT_BYTES, "little"), dtype=np.uint8)
    return {name: (value if name == "costs" else int(value))
            for name, value in split_result_bytes(data).items()}


def words_from_bytes(data):
    return [int.from_bytes(row.tobytes(), "little") for row in np.asarray(data, dtype=np.uint8)]


def bytes_from_words(words, width):
    return np.frombuffer(b"".join(int(word).to_bytes(width, "little") for word in words),
                         dtype=np.uint8).reshape(len(words), width)


def hex_lines(data):
    """Little-endian words (N, bytes) to hex lines, most significant digit first."""
    data = np.asarray(data, dtype=np.uint8)
    return [row[::-1].tobytes().hex() for row in data]


def bytes_from_hex(lines, width):
    rows = [bytes.fromhex(line)[::-1] for line in lines]
    assert all(len(row) == width for row in rows)
    return np.frombuffer(b"".join(rows), dtype=np.uint8).reshape(len(rows), width)


# Convolution

def accumulate(bases, costs, weights):
    """Exact 24-bit accumulators (H, C, 8, 4) of one pass over an H x C frame."""
    bases = np.asarray(bases)
    costs = np.asarray(costs)
    rows, cols = bases.shape
    assert costs.shape == (rows, cols, SLOTS, CHANNELS)
    weights = np.asarray(weights, dtype=np.int32)
    assert weights.shape == (3, 3, 3, CHANNELS, CHANNELS)

    # zero frame border and zero slots -1 and 8 around every pixel
    padded_bases = np.zeros((rows + 2, cols + 2), dtype=np.int32)
    padded_bases[1:-1, 1:-1] = bases
    padded_costs = np.zeros((rows + 2, cols + 2, SLOTS + 2, CHANNELS), dtype=np.int8)
    padded_costs[1:-1, 1:-1, 1:-1] = costs

    # tap weights of one neighbour stacked over dd and input channel
    stacked = weights.transpose(0, 1, 2, 4, 3).reshape(3, 3, 3 * CHANNELS, CHANNELS)

    positions = np.arange(-1, SLOTS + 1, dtype=np.int32)
    acc = np.zeros((rows, cols, SLOTS, CHANNELS), dtype=np.int32)
    for first in range(0, rows, ROW_CHUNK):
        last = min(rows, first + ROW_CHUNK)
        centre = padded_bases[first + 1:last + 1, 1:-1]
        total = np.zeros((last - first, cols, SLOTS, CHANNELS), dtype=np.int32)
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                window = (slice(first + 1 + dr, last + 1 + dr), slice(1 + dc, cols + 1 + dc))
                neighbour_bases = padded_bases[window]
                neighbour_costs = padded_costs[window]

                # position j holds the neighbour's slot for centre slot plus dd equal to j
                source = positions + (centre - neighbour_bases)[..., None]
                index = np.clip(source, -1, SLOTS) + 1
                gathered = np.take_along_axis(neighbour_costs, index[..., None], axis=2)

                operands = np.concatenate(
                    [gathered[:, :, 1 + dd:SLOTS + 1 + dd] for dd in (-1, 0, 1)], axis=3)
                operands = operands.astype(np.int32)
                total += operands @ stacked[dr + 1, dc + 1]
        acc[first:last] = total

    assert acc.min(initial=0) >= ACC_MIN and acc.max(initial=0) <= ACC_MAX, "accumulator overflow"
    return acc


def requantize(acc, shift):
    """ReLU, a shift that rounds half up, and saturation at 127."""
    assert 0 <= shift <= 31
    acc = np.asarray(acc, dtype=np.int64)
    half = (1 << shift) >> 1
    return np.where(acc <= 0, 0, np.minimum(MAX_OUTPUT, (acc + half) >> shift)).astype(np.int8)


def run_pass(bases, costs, weights, shift):
    return requantize(accumulate(bases, costs, weights), shift)


# Soft-argmin

def exponent_table():
    """E[y] = floor(255 * 2^(-y/16) + 1/2), rounded exactly."""
    getcontext().prec = 60
    table = []
    for y in range(MAX_OUTPUT + 1):
        value = Decimal(255) * Decimal(2) ** (Decimal(-y) / Decimal(16)) + Decimal("0.5")
        exact = int(value.to_integral_value(rounding="ROUND_FLOOR"))
        # only powers of two are rational, and Decimal gives those exactly
        assert y % 16 == 0 or abs(value - exact) > Decimal("1e-30")
        table.append(exact)
    return np.array(table, dtype=np.int64)


EXPONENT = exponent_table()


def soft_argmin_fraction(outputs):
    """q, the weighted mean slot in sixteenths, from output channel 0 of the eight slots."""
    outputs = np.asarray(outputs, dtype=np.int64)
    assert outputs.min(initial=0) >= 0 and outputs.max(initial=0) <= MAX_OUTPUT
    weight = EXPONENT[outputs[..., :, 0]]
    total = weight.sum(axis=-1)
    moment = (weight * np.arange(SLOTS)).sum(axis=-1)
    return (16 * moment + total // 2) // total


def soft_argmin(bases, outputs):
    """Disparity in Q8.4."""
    bases = np.asarray(bases, dtype=np.int64)
    return np.clip(16 * bases - 64 + soft_argmin_fraction(outputs), 0, MAX_DISPARITY)


# Strips and output order

def output_columns():
    """Frame column of each word of a row in strip-interleaved order."""
    offset = np.arange(STRIP_COLS)[:, None]
    strip = np.arange(STRIPS)[None, :]
    return (STRIP_COLS * strip + offset).ravel()


def output_order(rows):
    """Raster index of each result word of a pass, in output order."""
    return (np.arange(rows)[:, None] * FRAME_COLS + output_columns()[None, :]).ravel()


def strip_input(data, strip):
    """The 322 words a row that tile `strip` takes: columns 320k-1 to 320k+320."""
    data = np.asarray(data)
    assert data.shape[1] == FRAME_COLS
    padded = np.zeros((data.shape[0], FRAME_COLS + 2) + data.shape[2:], dtype=data.dtype)
    padded[:, 1:-1] = data
    return padded[:, STRIP_COLS * strip:STRIP_COLS * strip + TILE_COLS]


def strip_output(data, strip):
    return np.asarray(data)[:, STRIP_COLS * strip:STRIP_COLS * (strip + 1)]


def pass_results(bases, outputs, last):
    """Result words (H*1280, 35) of one pass in output order."""
    rows = bases.shape[0]
    assert bases.shape[1] == FRAME_COLS
    if last:
        disparity = soft_argmin(bases, outputs)
    else:
        disparity = np.zeros(bases.shape, dtype=np.int64)
    order = output_order(rows)
    columns = order % FRAME_COLS
    strip = columns // STRIP_COLS
    row_end = columns == FRAME_COLS - 1
    pass_end = order == rows * FRAME_COLS - 1
    flat_outputs = outputs.reshape(-1, SLOTS, CHANNELS)[order]
    return result_bytes(bases.ravel()[order], flat_outputs, disparity.ravel()[order],
                        strip, row_end, pass_end)


def raster_from_results(results, rows):
    """Cost words (H, 1280, 33) of the next pass's input from one pass's results."""
    data = np.empty((rows * FRAME_COLS, COST_BYTES), dtype=np.uint8)
    data[output_order(rows)] = np.asarray(results)[:, :COST_BYTES]
    return data.reshape(rows, FRAME_COLS, COST_BYTES)


# Frame

def run_frame(bases, costs, layers, shifts):
    """All passes of a frame. Returns, for each pass, its input and output arrays and result words."""
    rows = bases.shape[0]
    assert 1 <= rows <= MAX_ROWS and bases.shape[1] == FRAME_COLS
    assert 1 <= len(layers) <= MAX_PASSES and len(shifts) == len(layers)
    passes = []
    for index, (weights, shift) in enumerate(zip(layers, shifts)):
        acc = accumulate(bases, costs, weights)
        outputs = requantize(acc, shift)
        results = pass_results(bases, outputs, index == len(layers) - 1)
        passes.append({"costs": costs, "acc": acc, "outputs": outputs, "results": results})

        # next input is this result, bits 263:0 back in raster order
        bases, costs = split_cost_bytes(raster_from_results(results, rows))
    return passes


# Timing run

def main():
    parser = argparse.ArgumentParser(description="Run one pass of random data through the model.")
    parser.add_argument("--rows", type=int, default=MAX_ROWS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shift", type=int, default=9)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    shape = (arguments.rows, FRAME_COLS)
    bases = np.clip(np.cumsum(rng.integers(-3, 4, shape), axis=1) + 128, 0, 255).astype(np.uint8)
    costs = rng.integers(-128, 128, shape + (SLOTS, CHANNELS), dtype=np.int8)
    weights = rng.integers(-128, 128, (3, 3, 3, CHANNELS, CHANNELS), dtype=np.int8)

    start = time.perf_counter()
    results = run_frame(bases, costs, [weights], [arguments.shift])[0]["results"]
    elapsed = time.perf_counter() - start

    digest = hashlib.sha256(results.tobytes()).hexdigest()[:16]
    print(f"rows {arguments.rows}  time {elapsed:.2f} s  sha256 {digest}")


if __name__ == "__main__":
    main()
