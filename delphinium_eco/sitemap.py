import bisect
import math
from dataclasses import dataclass

import numpy as np


@dataclass(frozen=True)
class Row:
    name: str
    x: int
    y: int
    site_width: int
    height: int
    count: int
    orientation: str = "R0"
    site: str = ""


@dataclass(frozen=True)
class Site:
    row: int
    index: int
    x: int
    y: int
    width: int
    orientation: str
    distance: int


class SiteMap:
    """Free placement sites per row, in database units.

    Every site holds a count of the objects that cover it, so overlapping
    halos and blockages can be taken and released independently. A site is
    free when its count is zero.
    """

    def __init__(self, rows, dbu=1000):
        self.rows = sorted(rows, key=lambda row: (row.y, row.x))
        self.dbu = dbu
        self.used = [np.zeros(row.count, dtype=np.int32) for row in self.rows]
        self.centres = [row.y + row.height / 2 for row in self.rows]
        self._bottoms = np.array([row.y for row in self.rows], dtype=np.int64)
        self._tops = np.array([row.y + row.height for row in self.rows], dtype=np.int64)
        self._starts = {}

    @classmethod
    def build(cls, rows, cells=(), macros=(), blockages=(), protected=(),
              halo=(0, 0), dbu=1000):
        # fill is left out by the caller, so its sites stay free
        site_map = cls(rows, dbu=dbu)
        for box in cells:
            site_map.take_box(box)
        for box in macros:
            site_map.take_box(grow(box, halo))
        for box in blockages:
            site_map.take_box(box)
        for box in protected:
            site_map.take_box(box)
        return site_map

    # occupancy

    def _span(self, row, x0, x1):
        first = math.floor((x0 - row.x) / row.site_width)
        last = math.ceil((x1 - row.x) / row.site_width)
        return max(first, 0), min(last, row.count)

    def _rows_under(self, y0, y1):
        for number in np.flatnonzero((self._bottoms < y1) & (self._tops > y0)):
            yield int(number), self.rows[number]

    def _change_box(self, box, step):
        x0, y0, x1, y1 = box
        for number, row in self._rows_under(y0, y1):
            first, last = self._span(row, x0, x1)
            if first < last:
                self.used[number][first:last] += step
                self._forget(number)

    def take_box(self, box):
        self._change_box(box, 1)

    def release_box(self, box):
        self._change_box(box, -1)

    def occupy(self, row, index, width):
        self._check_range(row, index, width)
        self.used[row][index:index + width] += 1
        self._forget(row)

    def release(self, row, index, width):
        self._check_range(row, index, width)
        if np.any(self.used[row][index:index + width] <= 0):
            raise ValueError(f"row {self.rows[row].name}: sites {index} to "
                             f"{index + width - 1} are not all taken")
        self.used[row][index:index + width] -= 1
        self._forget(row)

    def place(self, site):
        self.occupy(site.row, site.index, site.width)

    def is_free(self, row, index, width):
        if index < 0 or index + width > self.rows[row].count:
            return False
        return not np.any(self.used[row][index:index + width])

    def free_count(self):
        return int(sum(np.count_nonzero(used == 0) for used in self.used))

    def locate(self, x, y):
        """Row and site index of the site whose lower-left corner is (x, y)."""
        for number, row in enumerate(self.rows):
            if row.y == y and (x - row.x) % row.site_width == 0:
                index = (x - row.x) // row.site_width
                if 0 <= index < row.count:
                    return number, index
        raise KeyError(f"({x}, {y}) is not on a site")

    def _check_range(self, row, index, width):
        if not 0 <= row < len(self.rows):
            raise IndexError(f"no row {row}")
        if index < 0 or width <= 0 or index + width > self.rows[row].count:
            raise IndexError(f"row {self.rows[row].name}: sites {index} to "
                             f"{index + width - 1} are outside the row")

    def _forget(self, row):
        for key in [key for key in self._starts if key[0] == row]:
            del self._starts[key]

    def _legal_starts(self, row, width):
        key = (row, width)
        starts = self._starts.get(key)
        if starts is None:
            free = (self.used[row] == 0).astype(np.int32)
            if width > len(free):
                starts = np.zeros(0, dtype=np.int64)
            else:
                total = np.concatenate(([0], np.cumsum(free)))
                starts = np.flatnonzero(total[width:] - total[:-width] == width)
            self._starts[key] = starts
        return starts

    # search

    def search(self, x, y, width, radius=None, site=None):
        """Nearest free run of width sites whose centre lies nearest (x, y).

        Distance is Manhattan, from the point to the centre of the placed
        cell. Returns the site (or None) and the distance up to which every
        row was searched, which is the whole core when no radius is given
        and nothing was found.
        """
        if width <= 0:
            raise ValueError("width must be at least one site")
        best = None
        best_key = None
        order = self._rows_by_distance(y)
        reach = 0.0
        for number in order:
            row = self.rows[number]
            dy = abs(self.centres[number] - y)
            if radius is not None and dy > radius:
                break
            if best_key is not None and dy > best_key[0]:
                break
            if site and row.site != site:
                continue
            starts = self._legal_starts(number, width)
            if len(starts):
                target = (x - row.x) / row.site_width - width / 2
                place = int(np.searchsorted(starts, target))
                for pick in (place - 1, place):
                    if 0 <= pick < len(starts):
                        index = int(starts[pick])
                        centre = row.x + (index + width / 2) * row.site_width
                        distance = abs(centre - x) + dy
                        if radius is not None and distance > radius:
                            continue
                        key = (distance, row.y, index)
                        if best_key is None or key < best_key:
                            best_key = key
                            best = Site(number, index, row.x + index * row.site_width,
                                        row.y, width, row.orientation,
                                        int(math.ceil(distance)))
            reach = max(reach, dy + max(abs(row.x - x),
                                        abs(row.x + row.count * row.site_width - x)))
        if best is not None:
            return best, best.distance
        if radius is not None:
            return None, radius
        return None, int(math.ceil(reach))

    def nearest(self, x, y, width, radius=None, site=None):
        return self.search(x, y, width, radius, site)[0]

    def _rows_by_distance(self, y):
        middle = bisect.bisect_left(self.centres, y)
        below, above = middle - 1, middle
        order = []
        while below >= 0 or above < len(self.rows):
            if above >= len(self.rows) or (
                    below >= 0 and y - self.centres[below] <= self.centres[above] - y):
                order.append(below)
                below -= 1
            else:
                order.append(above)
                above += 1
        return order


def grow(box, halo):
    x0, y0, x1, y1 = box
    dx, dy = halo
    return (x0 - dx, y0 - dy, x1 + dx, y1 + dy)
