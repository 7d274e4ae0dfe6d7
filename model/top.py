#!/usr/bin/env python3
"""Bit-exact model of emsplit's result words, and the latency search of its admission rule.

result_words(beats, frames=None) takes the cell-stream beats as (first, last, data) tuples, in
the order in which they move at the pins after a reset, and returns the 128-bit result words in
the order in which they leave. Timing is not modelled: the configuration, the format faults and
the degenerate flags follow from the beats alone. The frame number field (bits 3:0) depends on
timing, so the caller passes the frame number of each cluster in frames; without it the field is
zero.

Run as a script, it prints the worst latency that the search finds for 12, 14 and 16 tiles.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402

LAYERS = 8
CELLS = 64
FRAME = 1536

DEFAULT_SIGMA = 0x40000000
DEFAULT_THRESHOLD = 0x3F19999A
ZERO = 0


def default_config():
    return {
        "sigma": [DEFAULT_SIGMA] * LAYERS,
        "z": [fp32.int_to_float(layer) for layer in range(LAYERS)],
        "threshold": DEFAULT_THRESHOLD,
    }


def negate(value):
    return value ^ 0x80000000


def cell_fields(word):
    energy = word & 0x3FFF
    x = (word >> 14) & 0x1FF
    y = (word >> 23) & 0x1FF
    if x & 0x100:
        x -= 0x200
    if y & 0x100:
        y -= 0x200
    return energy, x, y


def degenerate(cells, count):
    points = {(x, y) for energy, x, y in cells[:count] if energy > 0}
    return len(points) <= 1


class Cluster:
    def __init__(self, tag, config):
        self.tag = tag
        self.config = {key: list(value) if isinstance(value, list) else value
                       for key, value in config.items()}
        self.format_error = False
        self.counts = [0] * LAYERS
        self.cells = [[] for _ in range(LAYERS)]

    def layer_cells(self, layer):
        """The 64 cells a tile receives; words beyond the count are ignored by the tile."""
        cells = self.cells[layer][:self.counts[layer]]
        return cells + [(0, 0, 0)] * (CELLS - len(cells))


def parse(beats):
    """Clusters of a beat stream, each with the configuration that applies to it."""
    config = default_config()
    clusters = []
    index = 0
    state = "idle"
    cluster = None
    layer = 0
    count = 0
    received = []
    config_beat = 0

    def close(from_layer):
        for rest in range(from_layer, LAYERS):
            cluster.counts[rest] = 0
            cluster.cells[rest] = []

    while index < len(beats):
        first, last, data = beats[index]
        if state == "idle":
            index += 1
            if not first:
                continue
            kind = data >> 60
            if kind == 1:
                cluster = Cluster(data & 0xFF, config)
                clusters.append(cluster)
                layer = 0
                if last:
                    cluster.format_error = True
                    close(0)
                else:
                    state = "layer"
            elif kind == 2:
                config_beat = 0
                state = "idle" if last else "config"
            continue

        if state == "config":
            if first:
                state = "idle"
                continue
            index += 1
            if config_beat < LAYERS:
                config["sigma"][config_beat] = data & 0xFFFFFFFF
                config["z"][config_beat] = (data >> 32) & 0xFFFFFFFF
            else:
                config["threshold"] = data & 0xFFFFFFFF
            if last or config_beat == LAYERS:
                state = "idle"
            config_beat += 1
            continue

        # inside a cluster packet
        if first:
            cluster.format_error = True
            close(layer)
            state = "idle"
            continue
        index += 1

        if state == "layer":
            raw = (data >> 8) & 0x7F
            if (data & 0x7) != layer or raw > CELLS:
                cluster.format_error = True
            count = min(raw, CELLS)
            received = []
            if count == 0:
                cluster.counts[layer] = 0
                cluster.cells[layer] = []
                if layer == LAYERS - 1:
                    if not last:
                        cluster.format_error = True
                    state = "idle"
                else:
                    layer += 1
                    if last:
                        cluster.format_error = True
                        close(layer)
                        state = "idle"
            elif last:
                cluster.format_error = True
                close(layer)
                state = "idle"
            else:
                state = "cells"
            continue

        # a cell beat
        received.append(cell_fields(data & 0xFFFFFFFF))
        received.append(cell_fields(data >> 32))
        if len(received) >= count:
            cluster.counts[layer] = count
            cluster.cells[layer] = received[:count]
            if layer == LAYERS - 1:
                if not last:
                    cluster.format_error = True
                state = "idle"
            else:
                layer += 1
                state = "layer"
                if last:
                    cluster.format_error = True
                    close(layer)
                    state = "idle"
        elif last:
            cluster.format_error = True
            close(layer)
            state = "idle"

    return clusters


def popcount(value):
    return bin(value).count("1")


def accumulate(config, fits):
    """collect's binary32 sums, axis fit and split decision for one cluster."""
    sums = dict(w=ZERO, wz=ZERO, wzz=ZERO, wx=ZERO, wy=ZERO, wzx=ZERO, wzy=ZERO)
    axis_mask = 0
    split_mask = 0
    threshold = config["threshold"]

    for layer, fit in enumerate(fits):
        if fit["degenerate"]:
            continue
        w = fp32.int_to_float(fit["energy"])
        z = config["z"][layer]
        t = fp32.fma(w, z, ZERO)
        sums["w"] = fp32.fma(w, fp32.ONE, sums["w"])
        sums["wz"] = fp32.fma(t, fp32.ONE, sums["wz"])
        sums["wzz"] = fp32.fma(t, z, sums["wzz"])
        sums["wx"] = fp32.fma(w, fit["px"], sums["wx"])
        sums["wy"] = fp32.fma(w, fit["py"], sums["wy"])
        sums["wzx"] = fp32.fma(t, fit["px"], sums["wzx"])
        sums["wzy"] = fp32.fma(t, fit["py"], sums["wzy"])
        d = fp32.fma(fit["chi2_2"], fp32.MINUS_ONE, fit["chi2_1"])
        e = fp32.fma(negate(threshold), fit["chi2_1"], d)
        axis_mask |= 1 << layer
        if not e & 0x80000000 and e & 0x7FFFFFFF:
            split_mask |= 1 << layer

    few_layers = popcount(axis_mask) < 2
    tx = ty = 0
    x0 = y0 = 0
    saturated = False
    if not few_layers:
        q = fp32.fma(sums["wz"], sums["wz"], ZERO)
        det = fp32.fma(sums["w"], sums["wzz"], negate(q))
        r = fp32.rcp(det)
        slopes = []
        for sum_x, sum_zx in (("wx", "wzx"), ("wy", "wzy")):
            a = fp32.fma(sums["wz"], sums[sum_x], ZERO)
            b = fp32.fma(sums["w"], sums[sum_zx], negate(a))
            slope = fp32.fma(b, r, ZERO)
            a2 = fp32.fma(sums["wz"], sums[sum_zx], ZERO)
            b2 = fp32.fma(sums["wzz"], sums[sum_x], negate(a2))
            origin = fp32.fma(b2, r, ZERO)
            slopes.append((slope, origin))
        (tx, x0_float), (ty, y0_float) = slopes
        x0, x0_saturated = fp32.float_to_fixed(x0_float)
        y0, y0_saturated = fp32.float_to_fixed(y0_float)
        saturated = x0_saturated or y0_saturated

    return dict(tx=tx, ty=ty, x0=x0 & 0xFFFF, y0=y0 & 0xFFFF, axis_mask=axis_mask,
                split_mask=split_mask, split=popcount(split_mask) >= 2,
                few_layers=few_layers, saturated=saturated)


def fit_cluster(cluster):
    import tile
    fits = []
    for layer in range(LAYERS):
        cells = cluster.layer_cells(layer)
        count = cluster.counts[layer]
        flag = degenerate(cells, count)
        fit = tile.fit_layer(cells, count, cluster.config["sigma"][layer], flag)
        fits.append(dict(fit, degenerate=flag))
    return fits


def result_word(cluster, fits, frame=0):
    result = accumulate(cluster.config, fits)
    return (result["tx"] << 96 | result["ty"] << 64 | result["x0"] << 48 | result["y0"] << 32
            | cluster.tag << 24 | result["axis_mask"] << 16 | result["split_mask"] << 8
            | int(result["split"]) << 7 | int(result["few_layers"]) << 6
            | int(cluster.format_error) << 5 | int(result["saturated"]) << 4 | (frame & 0xF))


def result_words(beats, frames=None):
    """Result words for a beat stream; frames gives each cluster's frame number, else 0."""
    words = []
    for number, cluster in enumerate(parse(beats)):
        frame = frames[number] if frames is not None else 0
        words.append(result_word(cluster, fit_cluster(cluster), frame))
    return words


# return-bus grants

def grant_order(idle_masks):
    """Tiles granted the return bus, in grant order, for jobs dispatched one after another.

    idle_masks holds the tile_idle bits that dispatch sees at each job's start. A job goes to the
    lowest-numbered idle tile, dispatch writes that tile into the order queue, and collect grants
    the tile at the head of the queue once it requests, whatever other tiles request meanwhile.
    """
    order = []
    for mask in idle_masks:
        if mask == 0:
            raise ValueError("a job starts only while some tile is idle")
        order.append((mask & -mask).bit_length() - 1)
    return order


# latency of the admission rule

class Timing:
    """Cycle figures of the block between the pins, the buses and the tiles."""

    def __init__(self, num_tiles, fit_cycles):
        self.num_tiles = num_tiles
        self.fit_cycles = fit_cycles
        self.frame = FRAME
        self.pin_to_parser = 1          # a beat that moves at edge e is parsed in cycle e + 1
        self.complete_to_start = 2      # parsed last beat of a layer to the dispatch decision
        self.job_spacing = 33           # decisions of back-to-back jobs
        self.start_to_header = 6        # decision to the header at the tile's pins
        self.idle_seen = 2              # tile_idle at the tile's pin to dispatch
        self.req_seen = 2               # rb_req at the tile's pin to collect
        self.grant_to_last = 10         # grant decision to the result in collect's registers
        self.release = 13               # start of a layer's arithmetic to the next grant
        self.layer_cycles = 19          # start of a layer's arithmetic to its end
        self.final_cycles = 33          # axis fit after the last layer
        self.push_to_pin = 2            # finished cluster to res_valid at the pin


def token_gains(timing):
    """Cycles in which ingress's accumulator passes F and a token is offered.

    The accumulator is cleared by the reset and adds NUM_TILES in every cycle from cycle 0, so it
    reaches F for the k-th time in the first cycle c with (c + 1) NUM_TILES >= k F.
    """
    n = timing.num_tiles
    step = 1
    while True:
        yield -(-step * timing.frame // n) - 1
        step += 1


def simulate(timing, clusters, admitted=None):
    """Times of one arrival pattern.

    clusters: list of (offer, layer_beats, pause) with offer the cycle at which the header is
    offered, layer_beats the 8 beat counts of its layers (layer header included) and pause a dict
    {layer: cycles} of gaps before a layer's beats. Returns the latency of each cluster, from its
    last input word at the pins to its result word at the pins. The admission cycles go to
    admitted.

    Memory conflicts between cell beats and dispatch reads are left out: they only delay a
    cluster's last word, which shortens its latency.
    """
    n = timing.num_tiles
    tokens = n
    pending = []                # cycles at which admitted layers complete
    gains = token_gains(timing)
    next_gain = next(gains)
    stream_free = 0
    tile_free = [0] * n         # decision cycle from which each tile is seen idle
    buffer_free = [0] * n       # cycle from which each tile's output buffer is empty
    previous_start = -timing.job_spacing
    collect_free = 0
    sequencer_free = 0
    finish = []
    latency = []

    for number, (offer, layer_beats, pause) in enumerate(clusters):
        # a slot, and the tokens gained before this cycle; a gain in the cycle of an admission
        # comes after it, capped with the admitted jobs pending
        time = max(offer, stream_free)
        if number >= 8:
            time = max(time, finish[number - 8])
        while True:
            while next_gain < time:
                pending = [done for done in pending if done > next_gain]
                tokens = min(tokens + 1, n - len(pending))
                next_gain = next(gains)
            if tokens >= 8:
                break
            time = next_gain + 1
        tokens -= 8
        if admitted is not None:
            admitted.append(time)

        # payload; each layer becomes a job when its last beat has been parsed
        for layer in range(LAYERS):
            time += pause.get(layer, 0) + layer_beats[layer]
            done = time + timing.pin_to_parser
            pending.append(done)

            earliest = max(done + timing.complete_to_start, previous_start + timing.job_spacing)
            start = None
            choice = 0
            for tile_index in range(n):
                candidate = max(earliest, tile_free[tile_index])
                if start is None or candidate < start:
                    start = candidate
                    choice = tile_index
            previous_start = start
            header = start + timing.start_to_header
            ready = max(header + timing.fit_cycles, buffer_free[choice])
            grant = max(ready + timing.req_seen, collect_free)
            buffer_free[choice] = grant + 7
            tile_free[choice] = max(header + timing.fit_cycles, buffer_free[choice]) + timing.idle_seen
            arithmetic = max(grant + timing.grant_to_last, sequencer_free)
            collect_free = arithmetic + timing.release
            sequencer_free = arithmetic + timing.layer_cycles
        sequencer_free += timing.final_cycles
        stream_free = time
        finish.append(sequencer_free + timing.push_to_pin)
        latency.append(finish[-1] - time)
    return latency


def patterns(timing, rng, count):
    """Arrival patterns: bursts at frame edges, long pauses, largest clusters, random mixes."""
    n = timing.num_tiles
    frame = timing.frame
    per_frame = n // 8
    largest = [1 + 32] * LAYERS
    smallest = [1] * LAYERS
    for phase in range(0, frame, 64):
        # steady traffic at the admitted rate, with the burst of two frames back to back
        for size in (largest, smallest):
            clusters = []
            for k in range(6):
                for j in range(per_frame):
                    clusters.append((k * frame + phase + j, size, {}))
            yield clusters
            # a frame's clusters at its end and the next frame's at its start
            burst = [(frame - 1 - phase // 8, size, {}) for _ in range(2 * per_frame)]
            yield burst + [(2 * frame + phase, size, {}) for _ in range(per_frame)]
        # one cluster paused inside its payload, then more right behind it
        for gap in (200, 800, 1400):
            clusters = [(phase, largest, {4: gap})]
            clusters += [(phase + 2, smallest, {}) for _ in range(2 * per_frame)]
            yield clusters
    for _ in range(count):
        clusters = []
        time = rng.randrange(frame)
        for _ in range(rng.randrange(2, 12)):
            time += rng.choice([0, 0, 1, rng.randrange(frame), rng.randrange(3 * frame)])
            size = [1 + rng.randrange(33) for _ in range(LAYERS)]
            pause = {}
            if rng.random() < 0.3:
                pause[rng.randrange(LAYERS)] = rng.randrange(2 * frame)
            clusters.append((time, size, pause))
        yield clusters


def latency_search(num_tiles, fit_cycles, trials=2000, seed=1):
    """Worst latency over the arrival patterns, and how far a steady stream of NUM_TILES / 8
    clusters a frame has been held after eight frames."""
    timing = Timing(num_tiles, fit_cycles)
    rng = random.Random(seed)
    worst = 0
    for clusters in patterns(timing, rng, trials):
        worst = max(worst, max(simulate(timing, clusters)))
    rate = num_tiles / 8
    stream = [(int(k * FRAME / rate) + 100, [10] * LAYERS, {}) for k in range(int(8 * rate))]
    admitted = []
    simulate(timing, stream, admitted)
    return worst, admitted[-1] - stream[-1][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fit-cycles", type=int, default=1448)
    parser.add_argument("--trials", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    print(f"fit_cycles {args.fit_cycles}, limit {2 * FRAME} cycles")
    for num_tiles in (12, 14, 16):
        worst, held = latency_search(num_tiles, args.fit_cycles, args.trials, args.seed)
        print(f"NUM_TILES {num_tiles}: worst latency {worst} cycles, "
              f"a stream of {num_tiles / 8:g} clusters a frame held {held} cycles after 8 frames")


if __name__ == "__main__":
    main()
