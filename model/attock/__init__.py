"""Reference model of the pilot interference canceller."""

from .block import Block
from .estimator import Estimator, finger_word, split_finger_word
from .window import (
    LANES, PATHS, SAMPLES, PathEntry, lane_products, lane_start, lane_windows, pack_sample,
    passes, path_groups, process_window, regenerated, round_lane_sum, unpack_sample,
)

__all__ = [
    "Block", "Estimator", "LANES", "PATHS", "PathEntry", "SAMPLES", "finger_word",
    "lane_products", "lane_start", "lane_windows", "pack_sample", "passes", "path_groups",
    "process_window", "regenerated", "round_lane_sum", "split_finger_word", "unpack_sample",
]
