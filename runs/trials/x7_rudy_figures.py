#!/usr/bin/env python3
"""Trial X7: figures of a RUDY congestion grid written by x7_pictures.tcl (not a stage of the flow).

Reads the CSV grid (x0,y0,x1,y1,value in %) and prints, for the spine's cells outside the table macros,
the mean, 95th percentile and maximum and the share of grid cells over 60% and 80%, for the whole spine
and for its western, middle and eastern thirds. Usage: x7_rudy_figures.py grid.csv spine_low spine_high
"""
import csv
import sys

# Table macro footprints of the top's floorplan, in um (floorplan stage, ways 0 to 3)
MACROS = [(96.4, 104.8), (117.8, 134.5), (147.5, 155.8), (168.8, 185.5), (215.8, 232.5), (245.5, 253.8),
          (266.8, 283.5), (296.5, 304.9)]
MACRO_Y = (149.1, 191.1)


def main():
    path, low, high = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    cells = []
    width = 0.0
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:4] != ["x0", "y0", "x1", "y1"]:
            sys.exit(f"x7_rudy_figures: unexpected header {header}")
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row)
            width = max(width, x1)
            xc, yc = (x0 + x1) / 2, (y0 + y1) / 2
            if not low <= yc <= high:
                continue
            if MACRO_Y[0] <= yc <= MACRO_Y[1] and any(a <= xc <= b for a, b in MACROS):
                continue
            cells.append((xc, value))
    if not cells:
        sys.exit("x7_rudy_figures: no grid cells in the spine")
    thirds = [("spine", 0, width), ("west", 0, width / 3), ("middle", width / 3, 2 * width / 3),
              ("east", 2 * width / 3, width)]
    for name, a, b in thirds:
        values = sorted(v for x, v in cells if a <= x < b or (name == "spine"))
        n = len(values)
        print(f"rudy {name:6s} cells {n:6d} mean {sum(values) / n:6.1f}% p95 {values[int(0.95 * (n - 1))]:6.1f}% "
              f"max {values[-1]:6.1f}% over60 {100.0 * sum(v > 60 for v in values) / n:5.1f}% "
              f"over80 {100.0 * sum(v > 80 for v in values) / n:5.1f}%")


if __name__ == "__main__":
    main()
