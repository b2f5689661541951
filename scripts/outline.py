#!/usr/bin/env python3
"""Outline of the L-shaped die at 53% starting utilization, by the specification's rule (Outline)."""
import math
import sys

ROW = 0.27
SITE = 0.054
MARGIN = 2.16
UTILIZATION = 0.53


def snap(value, grid, rounding):
    # the small tolerance keeps values already on the grid where they are
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if rounding == "up" else round(steps)
    return round(steps * grid, 3)


def outline(synth_area):
    core_area = synth_area / UTILIZATION

    # (1.5 H - 2m)(H - 2m) - 0.35 x 1.5 H x 0.45 H = core area
    a = 1.5 - 0.35 * 1.5 * 0.45
    b = -(1.5 + 1.0) * 2 * MARGIN
    c = 4 * MARGIN * MARGIN - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)

    height = snap(height, ROW, "up")
    width = snap(1.5 * height, SITE, "up")
    notch_width = snap(0.35 * width, SITE, "nearest")
    notch_height = snap(0.45 * height, ROW, "nearest")
    core = (width - 2 * MARGIN) * (height - 2 * MARGIN) - notch_width * notch_height
    return {
        "synthesized area (um2)": f"{synth_area:,.1f}",
        "die W x H (um)": f"{width:.3f} x {height:.3f}",
        "bounding box (um2)": f"{width * height:,.1f}",
        "notch W x H (um)": f"{notch_width:.3f} x {notch_height:.3f}",
        "core area (um2)": f"{core:,.1f}",
        "starting utilization (%)": f"{100.0 * synth_area / core:.2f}",
    }


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: outline.py SYNTHESIZED_AREA_UM2")
    for name, value in outline(float(sys.argv[1].replace(",", ""))).items():
        print(f"{name:28s} {value}")
