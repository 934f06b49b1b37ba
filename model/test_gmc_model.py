import math
import random

import pytest

import gmc_model as gmc
from tables import make_table


@pytest.fixture(scope="module")
def smooth():
    return make_table("smooth", 0)


def exact_boundary(table, hue, lightness):
    h = hue >> 6
    hf = (hue & 63) / 64
    li = min(31, int(lightness) >> 7)
    lf = (lightness - 128 * li) / 128

    def along(g):
        a = table.point(g, li)
        b = table.point(g, li + 1)
        return a + (b - a) * lf

    return along(h) * (1 - hf) + along((h + 1) % 64) * hf


def exact_crossing(table, i, hue, chroma, focus):
    for t in range(1024):
        lightness = focus + t * (i - focus) / 256
        if not 0 <= lightness <= 4095:
            return t
        if t * chroma / 256 > exact_boundary(table, hue, lightness):
            return t
    return None


def random_pixels(count, seed):
    rng = random.Random(seed)
    return [(rng.randrange(4096), rng.randrange(4096), rng.randrange(4096)) for _ in range(count)]


# CORDIC

def test_neutral_pixel_has_no_chroma_and_passes_unchanged(smooth):
    assert gmc.cordic(2048, 2048)[1] == 0

    # Above strength 168 the knee starts short of the black and white points,
    # so neutral pixels near them do move toward the focus.
    for i in (0, 100, 2048, 4095):
        for strength in (0, 1, 128, 168):
            for focus in (0, 2048, 4095):
                tdata = gmc.join(i, 2048, 2048)
                out, _, excess = gmc.pixel(tdata, [strength] * 16, focus, smooth)
                assert out == tdata
                assert excess == 0


def test_axis_chroma_within_one_code():
    for offset in range(-2048, 2048):
        for ct, cp in ((2048 + offset, 2048), (2048, 2048 + offset)):
            assert abs(gmc.cordic(ct, cp)[1] - abs(offset)) <= 1


def test_axis_hues():
    assert gmc.cordic(3048, 2048)[0] == 0
    assert gmc.cordic(2048, 3048)[0] == 1024
    assert gmc.cordic(1048, 2048)[0] == 2048
    assert gmc.cordic(2048, 1048)[0] == 3072


def test_hue_follows_angle_and_rises_around_circle():
    radius = 1500
    hues = []
    for step in range(1024):
        angle = 2 * math.pi * step / 1024
        ct = 2048 + round(radius * math.cos(angle))
        cp = 2048 + round(radius * math.sin(angle))
        hue, chroma = gmc.cordic(ct, cp)
        assert abs(chroma - radius) <= 2
        exact = math.atan2(cp - 2048, ct - 2048) / (2 * math.pi) * 4096
        assert abs((hue - exact + 2048) % 4096 - 2048) <= 2
        hues.append(hue)
    for before, after in zip(hues, hues[1:] + hues[:1]):
        assert 0 < (after - before) % 4096 < 8


def test_cordic_output_ranges():
    for ct, cp in ((0, 0), (4095, 4095), (0, 4095), (4095, 0), (2047, 2048), (2048, 2047)):
        hue, chroma = gmc.cordic(ct, cp)
        assert 0 <= hue <= 4095
        assert 0 <= chroma <= 4095


# Table

def test_table_packing_round_trip():
    rng = random.Random(7)
    boundary = [[0] + [rng.randrange(4096) for _ in range(31)] + [0] for _ in range(64)]
    cusp_l = [rng.randrange(4096) for _ in range(64)]
    cusp_c = [rng.randrange(4096) for _ in range(64)]
    table = gmc.Table.from_grid(boundary, cusp_l, cusp_c)
    assert table.to_grid() == (boundary, cusp_l, cusp_c)
    assert gmc.Table(table.rows(0), table.rows(1)) == table

    for h in (0, 1, 62, 63):
        own = h & 1
        assert table.field(own, gmc.Table.address(h, 0), 0) == cusp_l[h]
        assert table.field(own ^ 1, gmc.Table.address(h ^ 1, 7), 4) == cusp_c[h]
        for r in range(8):
            word = table.row(own, ((h >> 1) << 3) | r)
            assert word >> 60 == 0
            for f in range(5):
                if (r, f) not in ((0, 0), (7, 4)):
                    assert (word >> (12 * f)) & 4095 == boundary[h][4 * r + f]


@pytest.mark.parametrize("kind", ["smooth", "random"])
def test_synthetic_tables_in_range(kind):
    for seed in range(3):
        boundary, cusp_l, cusp_c = make_table(kind, seed).to_grid()
        for h in range(64):
            assert boundary[h][0] == 0 and boundary[h][32] == 0
            assert all(0 <= value <= 4095 for value in boundary[h])
            assert 0 < cusp_l[h] < 4096 and 0 < cusp_c[h] < 4096


def test_search_addresses():
    table = make_table("smooth", 0)
    trace = gmc.search_trace(2048, 63 << 6, 500, 2048, table)
    assert trace[0]["odd_address"] == (31 << 3) | 0
    assert trace[0]["even_address"] == (31 << 3) | 7
    for step in trace[1:]:
        assert step["odd_address"] == (31 << 3) | step["row"]
        assert step["even_address"] == (0 << 3) | step["row"]

    trace = gmc.search_trace(2048, 10 << 6, 500, 2048, table)
    assert trace[0]["even_address"] == (5 << 3) | 0
    assert trace[0]["odd_address"] == (5 << 3) | 7
    for step in trace[1:]:
        assert step["even_address"] == step["odd_address"] == (5 << 3) | step["row"]


# Search and compressor

def test_focus_pixel_gives_top_estimate(smooth):
    trace = gmc.search_trace(2048, 0, 0, 2048, smooth)
    assert trace[0]["j0"] == 8
    assert trace[-1]["t_after"] == 636


def test_search_within_resolution_inside_window(smooth):
    # The search can only land within [64 j0, 64 j0 + 128], so pixels whose
    # crossing lies outside that window are left out here.
    checked = 0
    for i, ct, cp in random_pixels(400, 11):
        focus = 2048
        hue, chroma = gmc.cordic(ct, cp)
        if chroma == 0:
            continue
        trace = gmc.search_trace(i, hue, chroma, focus, smooth)
        boundary_t = trace[-1]["t_after"]
        assert boundary_t == gmc.search(i, hue, chroma, focus, smooth)
        assert 4 <= boundary_t <= 636
        crossing = exact_crossing(smooth, i, hue, chroma, focus)
        j0 = trace[0]["j0"]
        if crossing is None or not 64 * j0 <= crossing <= 64 * j0 + 128:
            continue
        assert abs(boundary_t - crossing) <= 5
        checked += 1
    assert checked > 350


def test_inside_pixels_unchanged(smooth):
    changed = 0
    checked = 0
    rng = random.Random(12)
    for _ in range(1000):
        i = rng.randrange(1200, 2900)
        angle = rng.uniform(0, 2 * math.pi)
        radius = rng.uniform(0, 0.4 * exact_boundary(smooth, 0, i) * 0.5)
        ct = 2048 + round(radius * math.cos(angle))
        cp = 2048 + round(radius * math.sin(angle))
        hue, chroma = gmc.cordic(ct, cp)
        assert chroma <= 0.5 * exact_boundary(smooth, hue, i)
        tdata = gmc.join(i, ct, cp)
        out, _, excess = gmc.pixel(tdata, [128] * 16, 2048, smooth)
        changed += out != tdata or excess != 0
        checked += 1
    assert changed == 0


def test_strength_zero_clips_to_boundary(smooth):
    clipped = 0
    for i, ct, cp in random_pixels(400, 13):
        focus = 2048
        hue, chroma = gmc.cordic(ct, cp)
        if chroma == 0:
            continue
        boundary_t = gmc.search(i, hue, chroma, focus, smooth)
        for strength in (0, 1):
            g, _ = gmc.gain(boundary_t, strength)
            if boundary_t < 256:
                assert g == boundary_t
            else:
                assert g == 256
        if boundary_t >= 256:
            continue
        i_out, ct_out, cp_out, excess = gmc.compress(i, ct, cp, boundary_t, 0, focus)
        assert excess > 0
        assert i_out == focus + ((boundary_t * (i - focus) + 128) >> 8)
        assert ct_out == 2048 + ((boundary_t * (ct - 2048) + 128) >> 8)
        assert cp_out == 2048 + ((boundary_t * (cp - 2048) + 128) >> 8)
        clipped += 1
    assert clipped > 50


def test_knee_is_monotonic_and_never_past_boundary():
    # g / t_b is the output's distance from the focus relative to the
    # boundary's, and must not fall as the pixel moves outward
    for strength in range(256):
        previous_g, previous_t = 256, 636
        for boundary_t in range(636, 3, -1):
            g, x = gmc.gain(boundary_t, strength)
            assert 0 < g <= 256
            if x > 256:
                assert g <= boundary_t
            assert (g + 1) * previous_t >= previous_g * boundary_t
            previous_g, previous_t = g, boundary_t


def test_compressor_ranges():
    for boundary_t in (4, 5, 100, 255, 256, 257, 636):
        for strength in (0, 1, 2, 127, 128, 255):
            for i, ct, cp in ((0, 0, 0), (4095, 4095, 4095), (0, 4095, 0), (4095, 0, 4095)):
                for focus in (0, 2048, 4095):
                    i_out, ct_out, cp_out, excess = gmc.compress(i, ct, cp, boundary_t, strength, focus)
                    assert 0 <= min(i_out, ct_out, cp_out) and max(i_out, ct_out, cp_out) <= 4095
                    assert 0 <= excess <= 767


# Stream level

def frame(block, lines, width, value=lambda x, y: 0, tuser=True):
    for y in range(lines):
        for x in range(width):
            block.push(value(x, y), tuser and x == 0 and y == 0, x == width - 1)


def grey(i):
    return lambda x, y: gmc.join(i, 2048, 2048)


def test_frames_update_and_cut(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 2, "EXCESS_SHIFT": 0, "STRENGTH_INIT": 40})
    assert block.strengths == [40] * 16

    saturated = lambda x, y: gmc.join(2048, 4095, 2048)
    frame(block, 2, 4, saturated)
    first = block.frames[-1]
    assert first["complete"] and first["cut"] and first["block_diff"] is None
    assert first["strengths_used"] == [40] * 16
    sector = gmc.cordic(4095, 2048)[0] >> 8
    assert first["excess"][sector] > 0
    assert first["strengths_next"][sector] == min(255, first["excess"][sector])

    frame(block, 2, 4, saturated)
    second = block.frames[-1]
    assert second["prev_valid_before"] and not second["cut"]
    assert second["block_diff"] == 0
    assert second["strengths_used"] == first["strengths_next"]

    frame(block, 1, 4, saturated)
    block.push(0, True, False)
    short = block.frames[-1]
    assert not short["complete"]
    assert short["strengths_next"] == second["strengths_next"]
    assert not block.prev_valid


def test_block_difference_and_filter(smooth):
    registers = {"FRAME_LINES": 2, "ALPHA_STILL": 64, "DIFF_GATE": 8, "CUT_LEVEL": 100}
    block = gmc.Block(smooth, registers)
    frame(block, 2, 4, grey(1000))
    frame(block, 2, 4, grey(3000))
    # block 0 holds 8 pixels: levels (8000 + 512) >> 10 = 8 and (24000 + 512) >> 10 = 23
    assert block.frames[-1]["block_diff"] == 15
    assert block.frames[-1]["cut"] is False

    block.set_register("EXCESS_SHIFT", 0)
    frame(block, 2, 4, lambda x, y: gmc.join(3000, 4095, 2048))
    record = block.frames[-1]
    sector = gmc.cordic(4095, 2048)[0] >> 8
    target = min(255, record["excess"][sector])
    old = record["strengths_used"][sector]
    assert record["block_diff"] == 0
    assert record["strengths_next"][sector] == old + ((64 * (target - old) + 128) >> 8)


def test_first_pixel_starts_frame_without_tuser(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 1})
    frame(block, 1, 3, tuser=False)
    frame(block, 1, 3, tuser=False)
    assert [record["complete"] for record in block.frames] == [True, True]


def test_focus_sampled_at_update_and_reset(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 1})
    frame(block, 1, 2)
    block.set_register("FOCUS", 1000)
    block.push(0, True, False)
    assert block.frames[-1]["focus_used"] == 2048
    block.push(0, False, True)
    assert block.frames[-1]["focus_next"] == 1000

    block.set_register("FOCUS", 3000)
    block.set_register("STRENGTH_INIT", 9)
    block.reset()
    assert block.focus == 3000
    assert block.strengths == [9] * 16
    assert not block.prev_valid


def test_frame_lines_write_makes_next_frame_a_cut(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 2, "CUT_LEVEL": 0xFFFFFFFF})
    frame(block, 2, 4, grey(1000))
    frame(block, 2, 4, grey(1000))
    assert block.frames[-1]["cut"] is False

    # a write in mid-frame applies to the next frame, even with the same value
    block.push(gmc.join(1000, 2048, 2048), True, False)
    block.set_register("FRAME_LINES", 2)
    block.set_register("FRAME_LINES", 2)
    for _ in range(7):
        block.push(gmc.join(1000, 2048, 2048), False, block.column == 3)
    assert block.frames[-1]["cut"] is False and block.prev_valid

    frame(block, 2, 4, grey(1000))
    assert block.frames[-1]["cut"] is True and block.frames[-1]["frame_diff"] == 0
    frame(block, 2, 4, grey(1000))
    assert block.frames[-1]["cut"] is False


def test_raised_frame_lines_never_reads_stale_rows(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 200, "CUT_LEVEL": 0xFFFFFFFF})
    frame(block, 200, 1, grey(1000))
    frame(block, 200, 1, grey(3000))
    block.set_register("FRAME_LINES", 100)
    frame(block, 100, 1, grey(1000))
    frame(block, 100, 1, grey(1000))
    block.set_register("FRAME_LINES", 200)
    frame(block, 200, 1, grey(1000))
    raised = block.frames[-1]
    assert raised["cut"] is True and raised["frame_diff"] == 0
    frame(block, 200, 1, grey(1000))
    assert block.frames[-1]["cut"] is False and block.frames[-1]["block_diff"] == 0


def test_configuration_reset_counts_as_a_write(smooth):
    block = gmc.Block(smooth, {"CUT_LEVEL": 0xFFFFFFFF})
    frame(block, 2160, 1, grey(1000))
    frame(block, 2160, 1, grey(1000))
    assert block.frames[-1]["cut"] is False
    block.set_register("FOCUS", 1000)
    block.configuration_reset()
    assert block.registers["FRAME_LINES"] == 2160 and block.registers["FOCUS"] == 2048
    frame(block, 2160, 1, grey(1000))
    assert block.frames[-1]["cut"] is True


# Configuration reset placed by its first and last edges, R1 = 1000 and Rk = 1006


def timed_frame(block, lines, start, value=1000):
    # one-pixel lines, the first pixel admitted at clk edge start
    block.push(gmc.join(value, 2048, 2048), True, True, start)
    for _ in range(lines - 1):
        block.push(gmc.join(value, 2048, 2048), False, True)


@pytest.mark.parametrize("offset", range(-4, 5))
def test_frame_start_around_configuration_reset(smooth, offset):
    block = gmc.Block(smooth, {"FRAME_LINES": 4})
    timed_frame(block, 4, None)
    timed_frame(block, 4, None)
    assert block.prev_valid
    block.configuration_reset(1000, 1006)

    start = 1000 + offset
    timed_frame(block, 4, start)
    timed_frame(block, 2160, 2000)
    timed_frame(block, 2160, 5000)
    around, first_after, later = block.frames[-3:]

    assert around["start_cycle"] == start
    if start <= 1000:
        assert around["frame_lines"] == 4 and around["complete"]
        assert around["cut"] is (start >= 999)
    else:
        assert around["frame_lines"] == 2160 and not around["complete"]
    assert first_after["frame_lines"] == 2160 and first_after["complete"] and first_after["cut"]
    assert later["complete"] and later["cut"] is False
    assert block.registers["FRAME_LINES"] == 2160


def test_every_frame_inside_configuration_reset_is_a_cut(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 2160})
    timed_frame(block, 2160, None)
    block.configuration_reset(1000, 1006)
    for start in (999, 1003, 1005, 1006, 1007):
        timed_frame(block, 2160, start)
    records = block.frames[-5:]
    assert [record["cut"] for record in records] == [True, True, True, True, False]
    assert [record["prev_valid_before"] for record in records] == [False, False, False, False, True]


def test_frame_lines_written_before_and_after_configuration_reset(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 4})
    timed_frame(block, 4, None)
    timed_frame(block, 4, None)
    block.set_register("FRAME_LINES", 6)
    block.configuration_reset(1000, 1006)
    timed_frame(block, 6, 997)
    assert block.frames[-1]["frame_lines"] == 6 and block.frames[-1]["cut"]
    assert block.registers["FRAME_LINES"] == 6

    # a write after the reset is applied over the reset values
    block.set_register("FRAME_LINES", 8)
    timed_frame(block, 8, 3000)
    assert block.frames[-1]["frame_lines"] == 8 and block.frames[-1]["cut"]
    timed_frame(block, 8, 4000)
    assert block.frames[-1]["cut"] is False


def test_timed_configuration_reset_refuses_what_it_cannot_order(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 4})
    timed_frame(block, 4, 999)
    with pytest.raises(gmc.ModelError):
        block.configuration_reset(1000, 1006)

    block = gmc.Block(smooth, {"FRAME_LINES": 4, "FOCUS": 1000})
    with pytest.raises(gmc.ModelError):
        block.configuration_reset(1000, 1006)

    block = gmc.Block(smooth, {"FRAME_LINES": 4})
    block.configuration_reset(1000, 1006)
    with pytest.raises(gmc.ModelError):
        timed_frame(block, 4, None)


# Set of the first frame after reset


def flat_table():
    # cusp (2048, 400) and every boundary point 400, in both banks
    cusp_row = gmc.Table.pack([2048, 400, 400, 400, 400])
    other_row = gmc.Table.pack([400] * 5)
    bank = [cusp_row if address % 8 == 0 else other_row for address in range(256)]
    return gmc.Table(bank, bank)


def test_first_frame_takes_registers_written_after_reset():
    table = flat_table()
    assert table.row(0, 0) == 0x0190190190190800
    assert table.row(1, 1) == 0x0190190190190190

    block = gmc.Block(table)
    block.set_register("FRAME_LINES", 1)
    block.set_register("FOCUS", 700)
    block.set_register("STRENGTH_INIT", 20)
    assert block.focus == 700 and block.strengths == [20] * 16

    out, _, _ = block.push(0x050A58800, True, True)
    assert out == 0x190923800
    record = block.frames[-1]
    assert record["focus_used"] == 700 and record["strengths_used"] == [20] * 16

    # the set sampled at rst_n would have given this
    assert gmc.pixel(0x050A58800, [128] * 16, 2048, table)[0] == 0x2D6993800


def test_registers_after_first_frame_start_wait_for_update_or_reset(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 2, "EXCESS_SHIFT": 0})
    block.set_register("FOCUS", 1500)
    block.set_register("STRENGTH_INIT", 60)
    saturated = gmc.join(2048, 4095, 2048)
    block.push(saturated, True, False)

    block.set_register("FOCUS", 2500)
    block.set_register("STRENGTH_INIT", 200)
    assert block.focus == 1500 and block.strengths == [60] * 16
    for _ in range(3):
        block.push(saturated, False, block.column == 1)
    first = block.frames[-1]
    assert first["complete"] and first["focus_used"] == 1500 and first["strengths_used"] == [60] * 16
    assert first["focus_next"] == 2500
    assert block.strengths == first["strengths_next"] != [200] * 16

    frame(block, 2, 2, lambda x, y: saturated)
    assert block.frames[-1]["focus_used"] == 2500

    # STRENGTH_INIT counts again from the next rst_n
    block.reset()
    assert block.strengths == [200] * 16 and block.focus == 2500
    block.set_register("STRENGTH_INIT", 9)
    block.set_register("FOCUS", 800)
    frame(block, 2, 2, lambda x, y: saturated)
    assert block.frames[-1]["strengths_used"] == [9] * 16
    assert block.frames[-1]["focus_used"] == 800


def test_first_frame_cut_short_keeps_its_set(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 4})
    block.set_register("STRENGTH_INIT", 33)
    block.push(0, True, True)
    block.set_register("STRENGTH_INIT", 44)
    block.set_register("FOCUS", 1000)
    block.push(0, True, True)
    cut_short = block.frames[-1]
    assert not cut_short["complete"] and cut_short["strengths_used"] == [33] * 16
    assert block.strengths == [33] * 16 and block.focus == 2048
    for _ in range(3):
        block.push(0, False, True)
    assert block.frames[-1]["strengths_used"] == [33] * 16
    assert block.frames[-1]["focus_used"] == 2048


def test_configuration_reset_before_first_frame(smooth):
    block = gmc.Block(smooth, {"FRAME_LINES": 1})
    frame(block, 1, 2)
    block.set_register("FOCUS", 700)
    block.set_register("STRENGTH_INIT", 20)
    block.reset()
    assert block.focus == 700 and block.strengths == [20] * 16

    block.configuration_reset()
    assert block.focus == 2048 and block.strengths == [128] * 16
    block.set_register("FRAME_LINES", 1)
    frame(block, 1, 2)
    assert block.frames[-1]["focus_used"] == 2048
    assert block.frames[-1]["strengths_used"] == [128] * 16

    # after the first frame a configuration reset leaves the set alone until the update
    block.set_register("STRENGTH_INIT", 20)
    block.reset()
    frame(block, 1, 2)
    used = block.strengths
    block.configuration_reset()
    assert block.strengths == used and block.focus == block.frames[-1]["focus_next"]
