import random

from model.burst_map import (COMPLETE, EMPTY, IN_USE, SCANNING, BurstMap, entry_word, km_of,
                             scan_page)


def page(owners):
    entries = [(0, 0)] * 128
    for j, owner in owners.items():
        entries[j] = (1, owner)
    return entries


def test_contiguous_grant():
    scanned = scan_page(page({j: 7 for j in range(10, 14)}))
    assert [scanned[j][2] for j in range(10, 14)] == [0, 0, 0, 1]
    assert scanned[10][3] == -1024 + 8 * (10 + 13 + 1)
    assert scanned[9] == (0, 0, 0, 0)


def test_grant_across_dc_ends_below_dc():
    # minislot 64 is processed first, so the owner's last minislot is 63
    scanned = scan_page(page({62: 3, 63: 3, 64: 3, 65: 3}))
    assert [scanned[j][2] for j in (62, 63, 64, 65)] == [0, 1, 0, 0]
    assert scanned[64][3] == km_of(62, 65) == 0


def test_scattered_owner():
    scanned = scan_page(page({0: 9, 10: 9, 127: 9, 70: 9}))
    last = [j for j in range(128) if scanned[j][2]]
    assert last == [10]
    assert all(scanned[j][3] == km_of(0, 127) for j in (0, 10, 70, 127))


def test_upper_half_only():
    scanned = scan_page(page({64: 1, 100: 1, 90: 2}))
    assert scanned[100][2] == 1 and scanned[64][2] == 0
    assert scanned[90][2] == 1


def test_unowned_entries_clear_their_fields():
    entries = [(0, 200)] * 128
    assert scan_page(entries) == [(0, 0, 0, 0)] * 128
    assert entry_word((0, 5, 1, 8)) == 0


def test_entry_word_layout():
    assert entry_word((1, 0xAB, 1, -8)) == 1 << 20 | 0xAB << 12 | 1 << 11 | 0x7F8


def test_last_is_unique_per_owner():
    rng = random.Random(5)
    for _ in range(50):
        entries = [(rng.randint(0, 1), rng.randint(0, 7)) for _ in range(128)]
        scanned = scan_page(entries)
        owners = {owner for owned, owner in entries if owned}
        for owner in owners:
            marks = [j for j in range(128) if scanned[j][0] and scanned[j][1] == owner and scanned[j][2]]
            assert len(marks) == 1
            order = sorted((j for j in range(128) if entries[j] == (1, owner)), key=lambda j: (j + 64) % 128)
            assert marks[0] == order[-1]


def test_page_states():
    bm = BurstMap()
    assert bm.pages[2].state == EMPTY
    assert bm.write_entry(2, 5, 0x107)
    assert bm.write_header(2, 0x0000000A)
    assert bm.pages[2].state == SCANNING
    assert not bm.write_entry(2, 6, 0x108)
    assert not bm.write_header(2, 0x0000000A)
    assert bm.map_busy == 2
    bm.finish_scan(2)
    assert bm.pages[2].state == COMPLETE

    assert bm.latch(0x12) == (False, 0, 0)          # wrong frame number
    assert bm.latch(0x0A) == (True, 0, 0)
    assert bm.pages[2].state == IN_USE
    assert bm.late_map == 1
    assert not bm.write_entry(2, 6, 0x108)
    bm.release(2)
    assert bm.pages[2].state == COMPLETE

    assert bm.write_entry(2, 6, 0x108)
    assert bm.pages[2].state == EMPTY
    assert bm.latch(0x0A) == (False, 0, 0)
    assert bm.read_entry(2, 6) == 0x108


def test_ranging_header():
    bm = BurstMap()
    bm.write_header(1, 0x5A010009)
    bm.finish_scan(1)
    assert bm.latch(9) == (True, 1, 0x5A)
    bm.release(1)
    bm.write_header(1, 0x5A000009)
    bm.finish_scan(1)
    assert bm.latch(9) == (True, 0, 0)
