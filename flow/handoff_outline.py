# Outline of the L, shared by the abstract writer and its check

import subprocess

OUTLINE_QUERY = "source flow/outline.tcl; puts \"$die_width $die_height $notch_x $notch_y\""


def read_outline():
    # Take the numbers from the floorplan's own outline script, so that both agree
    result = subprocess.run(["tclsh"], input=OUTLINE_QUERY, capture_output=True, text=True, check=True)
    width, height, notch_x, notch_y = (float(word) for word in result.stdout.split())
    return width, height, notch_x, notch_y


def l_shape(width, height, notch_x, notch_y):
    """The L as rectangles (x0, y0, x1, y1): the south bar and the north-west arm."""
    return [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]


def subtract(base, holes):
    """Rectangles that cover the base rectangles minus the holes, merged along x where they can be."""
    xs = set()
    for x0, _, x1, _ in base + holes:
        xs.update((x0, x1))
    xs = sorted(xs)
    slabs = []
    for xa, xb in zip(xs, xs[1:]):
        intervals = []
        for x0, y0, x1, y1 in base:
            if x0 <= xa and xb <= x1:
                intervals.append((y0, y1))
        intervals = merge_intervals(intervals)
        for x0, y0, x1, y1 in holes:
            if x0 <= xa and xb <= x1:
                intervals = cut_interval(intervals, y0, y1)
        slabs.append((xa, xb, intervals))

    # Join neighbouring slabs that share an interval
    rects = []
    open_rects = {}
    for xa, xb, intervals in slabs:
        still_open = {}
        for interval in intervals:
            if interval in open_rects and open_rects[interval][1] == xa:
                still_open[interval] = (open_rects.pop(interval)[0], xb)
            else:
                still_open[interval] = (xa, xb)
        for (y0, y1), (x0, x1) in open_rects.items():
            rects.append((x0, y0, x1, y1))
        open_rects = still_open
    for (y0, y1), (x0, x1) in open_rects.items():
        rects.append((x0, y0, x1, y1))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def merge_intervals(intervals):
    merged = []
    for y0, y1 in sorted(intervals):
        if merged and y0 <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], y1))
        else:
            merged.append((y0, y1))
    return merged


def cut_interval(intervals, y0, y1):
    kept = []
    for a, b in intervals:
        if b <= y0 or a >= y1:
            kept.append((a, b))
            continue
        if a < y0:
            kept.append((a, y0))
        if b > y1:
            kept.append((y1, b))
    return kept


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0
