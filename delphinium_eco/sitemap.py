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
        self.versions = [0] * len(self.rows)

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
        self.versions[row] += 1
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


@dataclass(frozen=True)
class Shift:
    name: str
    row: int
    index: int
    to: int
    width: int


@dataclass(frozen=True)
class Opening:
    site: Site
    shifts: tuple


class Neighbours:
    """Unlocked cells of a site map, which may slide along their own row to open a gap.

    cells maps a name to the lower-left corner (x, y) and width of a cell in
    database units. Only cells that may move are given, and every other taken
    site counts as fixed. bound is the largest move in database units and
    most the largest number of cells moved for one gap. clear, when given,
    is asked clear(name, x, y) before a cell is planned at a new place.
    """

    def __init__(self, site_map, cells, bound, most=3, clear=None, nets=None):
        self.site_map = site_map
        self.bound = bound
        self.most = most
        self.clear = clear
        self.nets = dict(nets or {})
        self.rows = {}
        self.where = {}
        self.planned = set()
        self.reserved = []
        self._cache = {}
        for name, (x, y, width) in cells.items():
            try:
                row, index = site_map.locate(x, y)
            except KeyError:
                continue
            sites = -(-width // site_map.rows[row].site_width)
            self.where[name] = (row, index, sites)
            self.rows.setdefault(row, {})[name] = (index, sites)

    def drop(self, name):
        if name in self.where:
            row = self.where.pop(name)[0]
            self.rows[row].pop(name, None)
            self.planned.discard(name)

    def reserve(self, opening):
        """Keep a planned gap and the cells it moves out of later plans, until fresh()."""
        site = opening.site
        self.reserved.append((site.row, site.index, site.index + site.width))
        for shift in opening.shifts:
            self.planned.add(shift.name)
            self.reserved.append((shift.row, shift.to, shift.to + shift.width))

    def fresh(self):
        self.planned.clear()
        self.reserved.clear()

    def _row(self, number):
        """Intervals of a row (starts, ends, names with None where fixed) and running counts of fixed and free sites."""
        key = (self.site_map.versions[number], len(self.reserved), len(self.planned), len(self.rows.get(number, ())))
        cached = self._cache.get(number)
        if cached is not None and cached[0] == key:
            return cached[1]
        used = self.site_map.used[number].astype(np.int64)
        cells = {name: place for name, place in self.rows.get(number, {}).items() if name not in self.planned}
        for index, sites in cells.values():
            used[index:index + sites] -= 1
        free = self.site_map.used[number] == 0
        for reserved_row, start, end in self.reserved:
            if reserved_row == number:
                used[start:end] += 1
                free[start:end] = False
        fixed = used > 0
        intervals = [(index, index + sites, name) for name, (index, sites) in cells.items()]
        edges = np.flatnonzero(np.diff(np.concatenate(([0], fixed.astype(np.int8), [0]))))
        intervals += [(int(start), int(end), None) for start, end in zip(edges[::2], edges[1::2])]
        intervals.sort(key=lambda item: (item[0], item[1]))
        widest = max((sites for _, sites in cells.values()), default=0)
        value = ([item[0] for item in intervals], [item[1] for item in intervals], [item[2] for item in intervals],
                 np.concatenate(([0], np.cumsum(fixed))), np.concatenate(([0], np.cumsum(free))), widest)
        self._cache[number] = (key, value)
        return value

    def _push(self, row_data, start, end, count, limit, why):
        """Moves that clear sites start to end, or None with the cause counted in why."""
        starts, ends, names = row_data[:3]
        middle = (start + end) / 2
        after = bisect.bisect_left(starts, end)
        left, right = [], []
        for number in range(after - 1, -1, -1):
            if ends[number] > start and (starts[number] + ends[number]) / 2 >= middle:
                right.append(number)
            else:
                left.append(number)
            if ends[number] <= start and len(left) > self.most + 1:
                break
        right.sort()
        right += list(range(after, min(len(starts), after + self.most + 2)))

        moves = []
        boundary = start
        for number in sorted(left, key=lambda item: -ends[item]):
            low, high, name = starts[number], ends[number], names[number]
            if high <= boundary:
                break
            step = high - boundary
            cause = self._refuse(name, step, low - step < 0, moves, limit)
            if cause:
                why[cause] = why.get(cause, 0) + 1
                return None
            moves.append((name, low, low - step, high - low))
            boundary = low - step
        boundary = end
        for number in right:
            low, high, name = starts[number], ends[number], names[number]
            if low >= boundary:
                break
            step = boundary - low
            cause = self._refuse(name, step, high + step > count, moves, limit)
            if cause:
                why[cause] = why.get(cause, 0) + 1
                return None
            moves.append((name, low, low + step, high - low))
            boundary = high + step
        return moves

    def _refuse(self, name, step, past_end, moves, limit):
        if name is None:
            return "fixed"
        if step > limit:
            return "bound"
        if past_end:
            return "row_end"
        if len(moves) >= self.most:
            return "too_many"
        return ""

    @staticmethod
    def _fits(row_data, moves, start, end):
        starts, ends, names = row_data[:3]
        moved = {name: (to, sites) for name, _, to, sites in moves}
        low = min([start] + [to for to, _ in moved.values()])
        high = max([end] + [to + sites for to, sites in moved.values()])
        taken = np.zeros(high - low, dtype=np.int32)
        for first, last, name in zip(starts, ends, names):
            if name in moved:
                first, sites = moved[name]
                last = first + sites
            if last > low and first < high:
                taken[max(first, low) - low:min(last, high) - low] += 1
        taken[start - low:end - low] += 1
        return not np.any(taken > 1)

    def opening(self, x, y, width, radius):
        """Nearest gap of width sites within radius of (x, y) that moves open, and what was searched.

        Distance is measured as in SiteMap.search. Returns an Opening or None,
        and a count of the rows and windows tried and of the causes that ruled
        windows out.
        """
        site_map = self.site_map
        best = None
        best_key = None
        why = {"rows": 0, "windows": 0}
        for number in site_map._rows_by_distance(y):
            row = site_map.rows[number]
            dy = abs(site_map.centres[number] - y)
            if dy > radius or (best_key is not None and dy > best_key[0]):
                break
            if width > row.count:
                continue
            why["rows"] += 1
            row_data = self._row(number)
            fixed_total, free_total, widest = row_data[3:]
            limit = self.bound // row.site_width
            reach = (radius - dy) / row.site_width
            target = (x - row.x) / row.site_width - width / 2
            first = max(0, math.ceil(target - reach))
            last = min(row.count - width, math.floor(target + reach))
            if first > last:
                continue

            # a window holds no fixed site, and the free sites that the moves fill lie within their reach
            starts = np.arange(first, last + 1)
            clean = fixed_total[starts + width] - fixed_total[starts] == 0
            why["fixed_in_window"] = why.get("fixed_in_window", 0) + int(np.count_nonzero(~clean))
            starts = starts[clean]
            span = limit + self.most * widest
            low = np.maximum(starts - span, 0)
            high = np.minimum(starts + width + span, row.count)
            roomy = free_total[high] - free_total[low] >= width
            why["no_room_within_reach"] = why.get("no_room_within_reach", 0) + int(np.count_nonzero(~roomy))
            starts = starts[roomy]
            order = starts[np.argsort(np.abs(starts - target), kind="stable")]
            for start in order.tolist():
                centre = row.x + (start + width / 2) * row.site_width
                distance = abs(centre - x) + dy
                if distance > radius or (best_key is not None and distance > best_key[0]):
                    break
                why["windows"] += 1
                moves = self._push(row_data, start, start + width, row.count, limit, why)
                if moves is None:
                    continue
                if not self._fits(row_data, moves, start, start + width):
                    why["overlap"] = why.get("overlap", 0) + 1
                    continue
                if self.clear is not None and not all(
                        self.clear(name, row.x + to * row.site_width, row.y) for name, _, to, _ in moves):
                    why["held_wire"] = why.get("held_wire", 0) + 1
                    continue
                key = (distance, len(moves), sum(abs(to - index) for _, index, to, _ in moves), row.y, start)
                if best_key is None or key < best_key:
                    best_key = key
                    site = Site(number, start, row.x + start * row.site_width, row.y, width, row.orientation,
                                int(math.ceil(distance)))
                    best = Opening(site, tuple(Shift(name, number, index, to, sites)
                                               for name, index, to, sites in moves))
                break
        return best, why
