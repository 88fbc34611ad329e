from delphinium_eco.sitemap import Row, SiteMap

# four rows of 40 sites, 54 by 270 database units
WIDTH = 54
HEIGHT = 270
ROWS = [Row(f"ROW_{number}", 0, number * HEIGHT, WIDTH, HEIGHT, 40) for number in range(4)]


def box(row, first, last):
    """Box over sites first to last (inclusive) of one row."""
    return (first * WIDTH, row * HEIGHT, (last + 1) * WIDTH, (row + 1) * HEIGHT)


def crowded_map():
    # row 0 full, row 1 taken over sites 10 to 21, row 2 free only at 30 and 31
    cells = [box(0, 0, 39), box(1, 10, 21), box(2, 0, 29), box(2, 32, 39)]
    return SiteMap.build(ROWS, cells=cells)


def test_nearest_free_site_of_a_width():
    site_map = crowded_map()
    # from the centre of row 1 at x = 810, sites 8 and 9 of row 1 are centred at 486, 324 away
    site, distance = site_map.search(810, 405, 2)
    assert (site.row, site.index, site.x, site.y) == (1, 8, 432, 270)
    assert distance == 324
    # three sites only fit at 7 to 9, centred at 459, 351 away
    site, distance = site_map.search(810, 405, 3)
    assert (site.row, site.index) == (1, 7)
    assert distance == 351


def test_fill_counts_as_free():
    # the map is built from placed cells only, so sites 22 to 39 of row 1, which hold fill, stay free
    placed = [box(row, 0, 39) for row in (0, 2, 3)] + [box(1, 0, 21)]
    site_map = SiteMap.build(ROWS, cells=placed)
    site, distance = site_map.search(22 * WIDTH, 405, 4)
    assert (site.row, site.index) == (1, 22)
    assert site_map.is_free(1, 22, 18)


def test_macro_and_its_halo_are_taken():
    macro = (20 * WIDTH, HEIGHT, 30 * WIDTH, 3 * HEIGHT)
    site_map = SiteMap.build(ROWS, macros=[macro], halo=(2 * WIDTH, 0))
    for row in (1, 2):
        assert not any(site_map.is_free(row, index, 1) for index in range(18, 32))
        assert site_map.is_free(row, 17, 1)
        assert site_map.is_free(row, 32, 1)
    assert site_map.is_free(0, 18, 14)
    site, _ = site_map.search(25 * WIDTH, 405, 1)
    assert site.row in (0, 3) or not 18 <= site.index <= 31


def test_placed_cell_takes_its_sites():
    site_map = SiteMap.build(ROWS)
    first, _ = site_map.search(810, 405, 3)
    site_map.place(first)
    assert not site_map.is_free(first.row, first.index, 3)
    second, _ = site_map.search(810, 405, 3)
    overlap = second.row == first.row and second.index < first.index + 3 and first.index < second.index + 3
    assert not overlap


def test_search_without_radius_returns_the_distance_searched():
    site_map = SiteMap.build(ROWS, cells=[box(row, 0, 39) for row in range(4)])
    x, y = 810, 405
    farthest = max(abs((index + 0.5) * WIDTH - x) + abs((row + 0.5) * HEIGHT - y)
                   for row in range(4) for index in range(40))
    site, distance = site_map.search(x, y, 1)
    assert site is None
    assert distance >= farthest

    site, distance = site_map.search(x, y, 1, radius=500)
    assert site is None
    assert distance == 500


def test_search_within_a_radius_ignores_farther_sites():
    site_map = crowded_map()
    site, _ = site_map.search(810, 405, 2, radius=300)
    assert site is None
    site, _ = site_map.search(810, 405, 2, radius=324)
    assert (site.row, site.index) == (1, 8)
