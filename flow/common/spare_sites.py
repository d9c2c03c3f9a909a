#!/usr/bin/env python3
# Island sites from a cover of the placed logic
#
# Usage: spare_sites.py CELLS AREA SITES RADIUS BIN [X1 Y1 X2 Y2]
# CELLS holds one cell centre a line, as "x y" in um. AREA is empty, or holds boxes as "x1 y1 x2 y2", one a line
# (the core, or the merged rows), whose every bin outside the box X1 Y1 X2 Y2 is then covered too. Each written site
# is the centre of a bin that is covered, and every bin lies within RADIUS um (Manhattan) of a site, counting from
# bin centre to bin centre.

import heapq
import sys


def main():
    cells_path, area_path, sites_path = sys.argv[1:4]
    radius, size = float(sys.argv[4]), float(sys.argv[5])
    keepout = [float(value) for value in sys.argv[6:10]]

    # Bin the cells
    bins = set()
    for line in open(cells_path):
        x, y = (float(value) for value in line.split())
        bins.add((int(x // size), int(y // size)))
    if not bins:
        sys.exit("spare sites: FAIL, no placed logic")
    cells = len(bins)

    # Add the bins of the area outside the box
    for line in open(area_path):
        x1, y1, x2, y2 = (float(value) for value in line.split())
        for column in range(int(x1 // size), int(x2 // size)):
            for row in range(int(y1 // size), int(y2 // size)):
                x = (column + 0.5) * size
                y = (row + 0.5) * size
                if keepout and keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
                    continue
                bins.add((column, row))
    reach = int(radius // size)
    print(f"spare sites: {cells} bins of {size:g} um hold placed logic, {len(bins) - cells} more of the area")

    # Find the bins that each candidate site covers
    covers = {}
    for column, row in bins:
        covered = set()
        for step_x in range(-reach, reach + 1):
            left = reach - abs(step_x)
            for step_y in range(-left, left + 1):
                if (column + step_x, row + step_y) in bins:
                    covered.add((column + step_x, row + step_y))
        covers[(column, row)] = covered

    # Take the site that covers the most bins still open, lowest and then westmost first on a tie
    # A site's count only falls as sites are taken, so a count read again that still leads is the true best.
    uncovered = set(bins)
    queue = [(-len(covered), site[1], site[0]) for site, covered in covers.items()]
    heapq.heapify(queue)
    sites = []
    while uncovered:
        _, row, column = heapq.heappop(queue)
        count = len(covers[(column, row)] & uncovered)
        if queue and count < -queue[0][0]:
            heapq.heappush(queue, (-count, row, column))
            continue
        sites.append((column, row))
        uncovered -= covers[(column, row)]

    # Write the sites south to north, then west to east
    with open(sites_path, "w") as handle:
        for column, row in sorted(sites, key=lambda site: (site[1], site[0])):
            handle.write(f"{(column + 0.5) * size:.3f} {(row + 0.5) * size:.3f}\n")
    print(f"spare sites: {len(sites)} islands cover them within {radius:g} um")


if __name__ == "__main__":
    main()
