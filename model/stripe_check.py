#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stripe_check.py    Overlapping stripes against one wide stripe
# ----------------------------------------------------------------------------
"""Overlapping stripes, less half the overlap at each inner edge, must give one wide stripe's output."""

import argparse
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as cases  # noqa: E402
import hnr_model as model  # noqa: E402


def scene(rng, height, width):
    """Bayer raw frame: gradient, diagonal edges and shot noise.

    The edges move two columns a row, so that every column near a stripe
    edge meets one. Their contrast of 200 keeps the coarse distances in the
    range where replicated samples change the weights.
    """
    y, x = np.mgrid[0:height, 0:width].astype(float)
    base = 500 + 2200 * x / (width - 1) + 600 * np.sin(y / 3.0 + x / 40.0)
    base += 200 * ((x + 2 * y) // 48 % 2)
    gain = np.array([[1.0, 0.7], [0.6, 0.95]])
    base *= gain[(y % 2).astype(int), (x % 2).astype(int)]
    base = np.maximum(base, 0.0)
    sigma = np.sqrt(30 + 0.5 * base)
    raw = base + rng.normal(0.0, 1.0, base.shape) * sigma
    return np.clip(np.rint(raw), 0, 4095).astype(np.int64)


def denoise(raw, strength, width_max):
    """Output samples of one frame sent as a stream to the model."""
    rows, columns = raw.shape
    words = cases.full_config(columns, rows, strength) + cases.rows_to_words(raw)
    out, cfg = model.run_stream(words, width_max=width_max)
    if cfg.width != columns or len(out) != rows * columns:
        raise RuntimeError("the model took %d columns for a stripe of %d" % (cfg.width, columns))
    return np.array([w & 0xFFF for w in out], dtype=np.int64).reshape(rows, columns)


def stripes(columns, stripe, overlap):
    """First and last-plus-one column of each stripe, left to right."""
    result = []
    start = 0
    while True:
        end = min(start + stripe, columns)
        result.append((start, end))
        if end == columns:
            return result
        start = end - overlap


def edge_depth(difference, from_right):
    """Columns at one edge of a stripe that hold a difference."""
    changed = np.flatnonzero(difference.any(axis=0))
    if changed.size == 0:
        return 0
    if from_right:
        return difference.shape[1] - int(changed.min())
    return int(changed.max()) + 1


def check(args):
    # A stripe that starts two columns off a multiple of 4 puts its coarse
    # grid on the other plane columns, and then differs everywhere.
    for name in ("columns", "stripe", "overlap"):
        if getattr(args, name) % 4:
            raise ValueError("--%s must be a multiple of 4, as every stripe starts and ends "
                             "on a multiple of 4 columns" % name)
    if not 0 <= args.overlap < args.stripe - model.WIDTH_MIN:
        raise ValueError("--overlap must be below the stripe width less %d" % model.WIDTH_MIN)
    if args.stripe > model.WIDTH_MAX:
        raise ValueError("--stripe is above the block's %d columns" % model.WIDTH_MAX)
    if args.columns <= args.stripe:
        raise ValueError("a frame of %d columns has no inner stripe edge" % args.columns)
    margin = args.overlap // 2

    # The whole frame as one stripe, beyond the block's limit
    rng = np.random.default_rng(args.seed)
    raw = scene(rng, args.rows, args.columns)
    wide = denoise(raw, args.strength, args.columns)

    # Stripes and their kept columns
    layout = stripes(args.columns, args.stripe, args.overlap)
    print("stripe check: %d x %d raw, strength %d, %d stripes of at most %d columns, "
          "overlap %d, %d dropped at each inner edge"
          % (args.columns, args.rows, args.strength, len(layout), args.stripe,
             args.overlap, margin))
    compared = 0
    failed = []
    for number, (start, end) in enumerate(layout):
        if end - start < model.WIDTH_MIN:
            raise ValueError("stripe %d is only %d columns wide" % (number, end - start))
        output = denoise(raw[:, start:end], args.strength, model.WIDTH_MAX)
        difference = output != wide[:, start:end]
        keep_from = start + (margin if number > 0 else 0)
        keep_to = end - (margin if number < len(layout) - 1 else 0)

        # Inner edges
        half = (end - start) // 2
        depths = []
        if number > 0:
            depths.append("left %d" % edge_depth(difference[:, :half], False))
        if number < len(layout) - 1:
            depths.append("right %d" % edge_depth(difference[:, half:], True))
        print("stripe %d: columns %4d to %4d, kept %4d to %4d, columns that differ at "
              "inner edges: %s" % (number, start, end - 1, keep_from, keep_to - 1,
                                   ", ".join(depths) or "none"))

        kept = difference[:, keep_from - start:keep_to - start]
        compared += kept.size
        for column in np.flatnonzero(kept.any(axis=0)):
            failed.append((keep_from + int(column), int(np.count_nonzero(kept[:, column]))))

    if failed:
        samples = sum(count for _, count in failed)
        print("stripe check: FAIL, %d kept samples differ from one %d-column stripe, "
              "in columns %s" % (samples, args.columns,
                                 " ".join(str(column) for column, _ in failed)))
        return 1
    print("stripe check: PASS, all %d kept samples equal one %d-column stripe"
          % (compared, args.columns))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--overlap", type=int, default=36, help="raw columns shared by neighbours")
    parser.add_argument("--stripe", type=int, default=model.WIDTH_MAX, help="widest stripe")
    parser.add_argument("--columns", type=int, default=2000, help="frame width")
    parser.add_argument("--rows", type=int, default=48, help="frame height")
    parser.add_argument("--strength", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # A check that cannot run fails
    try:
        status = check(args)
    except Exception as error:
        traceback.print_exc()
        print("stripe check: FAIL, could not run: %s" % error)
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
