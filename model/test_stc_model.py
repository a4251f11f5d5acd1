# ============================================================================
# test_stc_model.py   Hand-computed cases for the reference model
# ============================================================================

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import stc_model as m
from stc_model import (NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS,
                       KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP, DECR_WRAP)


def pixel(stored, func=ALWAYS, ref_value=0, cmask=0xFF, wmask=0xFF, covered=1, zpass=1,
          op_sfail=KEEP, op_zfail=KEEP, op_zpass=KEEP):
    return m.lane(covered, zpass, stored, ref_value, cmask, wmask, func,
                  op_sfail, op_zfail, op_zpass)


def relevance(**fields):
    case = dict(covered=1, zpass=1, stored=0, ref_value=0, cmask=0xFF, wmask=0xFF,
                func=ALWAYS, op_sfail=KEEP, op_zfail=KEEP, op_zpass=KEEP)
    case.update(fields)
    return m.lane_relevance(**case)

# ----------------------------------------------------------------------------
# Stencil test
# ----------------------------------------------------------------------------

# ref, stored, then the pass of NEVER .. ALWAYS
FUNCTION_CASES = [
    (0x40, 0x41, [0, 1, 0, 1, 0, 1, 0, 1]),
    (0x41, 0x41, [0, 0, 1, 1, 0, 0, 1, 1]),
    (0x42, 0x41, [0, 0, 0, 0, 1, 1, 1, 1]),
    (0x00, 0xFF, [0, 1, 0, 1, 0, 1, 0, 1]),
    (0xFF, 0x00, [0, 0, 0, 0, 1, 1, 1, 1]),
]


@pytest.mark.parametrize("ref_value, stored, expected", FUNCTION_CASES)
def test_functions(ref_value, stored, expected):
    for func in range(8):
        result, passed = pixel(stored, func=func, ref_value=ref_value, op_zpass=ZERO,
                               op_sfail=INVERT)
        assert passed == expected[func]
        assert result == (0 if expected[func] else ~stored & 0xFF)


def test_masked_compare():
    # 0x13 & 0x0F and 0x23 & 0x0F are both 3
    assert pixel(0x23, func=EQUAL, ref_value=0x13, cmask=0x0F)[1] == 1
    assert pixel(0x23, func=LESS, ref_value=0x13, cmask=0x0F)[1] == 0
    assert pixel(0x23, func=LESS, ref_value=0x13, cmask=0xFF)[1] == 1
    assert pixel(0x80, func=GEQUAL, ref_value=0x01, cmask=0x00)[1] == 1

# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

OPERATION_CASES = [
    (KEEP,      0x05, 0x05),
    (ZERO,      0x05, 0x00),
    (REPLACE,   0x05, 0xA0),
    (INCR_SAT,  0x05, 0x06),
    (DECR_SAT,  0x05, 0x04),
    (INVERT,    0x05, 0xFA),
    (INCR_WRAP, 0x05, 0x06),
    (DECR_WRAP, 0x05, 0x04),
    (INCR_SAT,  0xFF, 0xFF),
    (DECR_SAT,  0x00, 0x00),
    (INCR_WRAP, 0xFF, 0x00),
    (DECR_WRAP, 0x00, 0xFF),
    (INCR_SAT,  0xFE, 0xFF),
    (DECR_SAT,  0x01, 0x00),
]


@pytest.mark.parametrize("op, stored, expected", OPERATION_CASES)
def test_operations(op, stored, expected):
    assert pixel(stored, ref_value=0xA0, op_zpass=op) == (expected, 1)


def test_operation_select():
    ops = dict(op_sfail=ZERO, op_zfail=REPLACE, op_zpass=INVERT)
    assert pixel(0x0F, func=NEVER, ref_value=0x33, **ops) == (0x00, 0)
    assert pixel(0x0F, func=ALWAYS, ref_value=0x33, zpass=0, **ops) == (0x33, 0)
    assert pixel(0x0F, func=ALWAYS, ref_value=0x33, zpass=1, **ops) == (0xF0, 1)


def test_write_mask_merge():
    assert pixel(0xF0, wmask=0x3C, op_zpass=ZERO) == (0xC0, 1)
    assert pixel(0x0F, wmask=0x00, op_zpass=INVERT) == (0x0F, 1)
    assert pixel(0x7F, wmask=0x80, op_zpass=INCR_WRAP) == (0xFF, 1)


def test_uncovered_pixel_keeps_value():
    assert pixel(0x5A, covered=0, op_zpass=ZERO, op_sfail=ZERO) == (0x5A, 0)

# ----------------------------------------------------------------------------
# Relevance
# ----------------------------------------------------------------------------


def test_relevance_uncovered():
    relevant = relevance(covered=0, stored=0x5A, func=LESS, op_zpass=INVERT, wmask=0x0F)
    assert relevant["stored"] == 0xFF
    assert relevant["covered"] == 1
    for name in ("zpass", "ref_value", "cmask", "wmask", "func", "op_sfail", "op_zfail",
                 "op_zpass"):
        assert relevant[name] == 0, name


def test_relevance_never_and_always():
    never = relevance(func=NEVER, op_sfail=INCR_WRAP, ref_value=0x12, stored=0x34)
    assert never["ref_value"] == 0 and never["cmask"] == 0
    assert never["zpass"] == 0 and never["op_zfail"] == 0 and never["op_zpass"] == 0
    always = relevance(func=ALWAYS, op_zpass=REPLACE, wmask=0x0F, ref_value=0x12, stored=0x34)
    assert always["cmask"] == 0
    assert always["ref_value"] == 0x0F
    assert always["op_zfail"] == 0 and always["op_sfail"] == 0


def test_relevance_masked_compare_bits():
    relevant = relevance(func=EQUAL, cmask=0x0F, ref_value=0x13, stored=0x23, op_zpass=ZERO,
                         op_sfail=ZERO, op_zfail=ZERO)
    assert relevant["ref_value"] == 0x0F
    assert relevant["stored"] == 0x0F
    assert relevant["cmask"] == 0xFF


def test_relevance_failed_test():
    relevant = relevance(func=LESS, ref_value=0x80, stored=0x10, op_sfail=INCR_SAT)
    assert relevant["zpass"] == 0
    assert relevant["op_zfail"] == 0 and relevant["op_zpass"] == 0
    assert relevant["op_sfail"] == 7 and relevant["func"] == 7


def test_relevance_keep_frees_write_mask():
    relevant = relevance(func=ALWAYS, op_zpass=KEEP, stored=0x42)
    assert relevant["wmask"] == 0
    assert relevant["stored"] == 0xFF


def test_relevance_compare_taken_whole():
    # LESS against a masked stored value of 0 cannot pass, but a comparator
    # still needs every compared bit, so the reference stays relevant.
    relevant = relevance(func=LESS, cmask=0xFF, ref_value=0x10, stored=0x00, op_sfail=ZERO,
                         op_zpass=INVERT)
    assert relevant["ref_value"] == 0xFF


def test_relevance_holds_jointly():
    rng = random.Random(5)
    for _ in range(300):
        case = {name: rng.getrandbits(width) for name, width in m.LANE_INPUTS}
        relevant = m.lane_relevance(**case)
        expected = m.lane(**case)
        for _ in range(20):
            trial = {name: (case[name] & relevant[name])
                     | (rng.getrandbits(width) & ~relevant[name] & ((1 << width) - 1))
                     for name, width in m.LANE_INPUTS}
            assert m.lane(**trial) == expected, (case, relevant, trial)

# ----------------------------------------------------------------------------
# Packing and pixel order
# ----------------------------------------------------------------------------


def test_request_packing():
    assert m.pack_request(tag=0xAB) == 0xAB << 85
    assert m.pack_request(face=1) == 1 << 48
    assert m.pack_request(op_zpass=7) == 7 << 82
    fields = dict(tile=0x3FFF, quad=2, cover=0x8001, zpass=0x00FF, face=1, ref=0x5A, cmask=0xF0,
                  wmask=0x0F, func=5, op_sfail=1, op_zfail=2, op_zpass=3, tag=0x77)
    assert m.unpack_request(m.pack_request(**fields)) == fields
    assert m.pack_response(0x1234, 0x56) == 0x561234
    assert m.pack_depth_request(True, 0xABC, 5) == 0xDABC


def test_pixel_order():
    assert m.tile_pixel(0, 0) == 0
    assert m.tile_pixel(0, 5) == 9
    assert m.tile_pixel(1, 0) == 4
    assert m.tile_pixel(2, 0) == 32
    assert m.tile_pixel(3, 15) == 63


def test_line_beats():
    line = bytes(range(64))
    beat0, beat1 = m.line_beats(line)
    assert beat0 & 0xFF == 0 and beat0 >> 248 == 31
    assert beat1 & 0xFF == 32 and beat1 >> 248 == 63
    assert m.beats_line(beat0, beat1) == line

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------


def block(tile, quad=0, cover=0xFFFF, op=REPLACE, ref=0, wmask=0xFF, func=ALWAYS, face=0,
          tag=0, zpass=0xFFFF):
    return dict(tile=tile, quad=quad, cover=cover, zpass=zpass, face=face, ref=ref, cmask=0xFF,
                wmask=wmask, func=func, op_sfail=KEEP, op_zfail=KEEP, op_zpass=op, tag=tag)


def fill_tile(model, tile, value):
    for quad in range(4):
        model.apply_block(0, block(tile, quad, ref=value))


def test_quadrant_placement():
    model = m.StcModel()
    model.apply_block(0, block(9, quad=3, cover=0x8000, ref=0x77))
    line = model.tile_line(9)
    assert line[63] == 0x77
    assert line.count(0) == 63


def test_block_pass_mask_and_increment():
    model = m.StcModel()
    # Pixels 6 and 7 fail the depth test and take op_zfail, which is KEEP
    assert model.apply_block(0, block(5, op=INCR_WRAP, cover=0x00F0, zpass=0x0030)) == 0x0030
    line = model.tile_line(5)
    assert [line[p] for p in (8, 9, 10, 11, 0, 16)] == [1, 1, 0, 0, 0, 0]


def test_face_disable():
    model = m.StcModel()
    model.write_register(m.STENCIL_CTRL, 1)
    passed = model.apply_block(0, block(3, op=ZERO, func=NEVER, face=1, ref=0, zpass=0x0F0F))
    assert passed == 0x0F0F
    model.apply_block(0, block(3, op=REPLACE, ref=9, face=0))
    assert model.tile_line(3)[0] == 9


def test_response_order():
    model = m.StcModel()
    model.apply_block(1, block(1, tag=0x11))
    model.apply_block(0, block(2, tag=0x22))
    model.apply_block(1, block(1, tag=0x33, func=NEVER))
    assert model.pop_response(1) == (0xFFFF, 0x11)
    assert model.pop_response(1) == (0x0000, 0x33)
    assert model.pop_response(0) == (0xFFFF, 0x22)

# ----------------------------------------------------------------------------
# Cache image, flush, clear
# ----------------------------------------------------------------------------

# Tiles 4, 132, 260, 388 and 516 share bank 0 and set 1
SAME_SET = [4 + 128 * k for k in range(5)]


def test_base_address():
    model = m.StcModel()
    model.write_register(m.BASE_LO, 1)
    model.write_register(m.BASE_MID, 2)
    model.write_register(m.BASE_HI, 3)
    base = 3 << 38 | 2 << 22 | 1 << 6
    assert model.base == base
    assert model.axi_address(5) == base + 320


def test_uniform_eviction_goes_to_table():
    model = m.StcModel(l2_default=0x10)
    fill_tile(model, SAME_SET[0], 7)
    for tile in SAME_SET[1:]:
        model.apply_block(0, block(tile, wmask=0))
    assert model.cached(SAME_SET[0]) is None
    assert model.uniform(SAME_SET[0]) == (True, 7)
    assert model.axi_writes == []
    assert model.tile_line(SAME_SET[0]) == bytes([7]) * 64


def test_line_eviction_goes_to_l2():
    model = m.StcModel(l2_default=0x10)
    model.apply_block(0, block(SAME_SET[0], cover=0x0001, ref=0x99))
    for tile in SAME_SET[1:]:
        model.apply_block(0, block(tile, wmask=0))
    expected = bytes([0x99]) + bytes([0x10]) * 63
    assert model.uniform(SAME_SET[0]) == (False, 0)
    assert model.l2_line(SAME_SET[0]) == expected
    assert model.axi_writes == [(model.axi_address(SAME_SET[0]), expected)]
    model.apply_block(0, block(SAME_SET[0], wmask=0))
    assert model.cached(SAME_SET[0]) is False
    assert model.tile_line(SAME_SET[0]) == expected


def test_uncovered_block_leaves_line_clean():
    model = m.StcModel()
    model.apply_block(0, block(SAME_SET[0], cover=0, op=ZERO))
    assert model.cached(SAME_SET[0]) is False
    model.apply_block(0, block(SAME_SET[0], cover=0x0001, op=ZERO))
    assert model.cached(SAME_SET[0]) is True


def test_flush_writes_uniform_tiles_as_lines():
    model = m.StcModel()
    fill_tile(model, SAME_SET[0], 7)
    for tile in SAME_SET[1:]:
        model.apply_block(0, block(tile, wmask=0))
    model.apply_block(0, block(21, cover=0x0002, ref=3))
    model.flush()
    assert model.uniform(SAME_SET[0]) == (False, 0)
    assert model.l2_line(SAME_SET[0]) == bytes([7]) * 64
    assert model.l2_line(21) == bytes([0, 3]) + bytes(62)
    assert all(model.cached(tile) is None for tile in SAME_SET + [21])


def test_clear_discards_lines():
    model = m.StcModel(l2_default=0x10)
    model.write_register(m.CLEAR_VALUE, 5 << 8 | 0x5A)
    model.apply_block(0, block(6, ref=0x99))
    model.clear()
    assert model.axi_writes == []
    assert model.tile_line(6) == bytes([0x5A]) * 64
    assert model.uniform(100) == (True, 0x5A)
    assert model.depth(False, 77) == 5
    assert model.utt_word(1) == 5 << 36 | sum((0x100 | 0x5A) << 9 * k for k in range(4))
    model.apply_block(0, block(6, cover=0x0001, op=INCR_WRAP))
    assert model.tile_line(6)[:2] == bytes([0x5B, 0x5A])


def test_clear_then_flush():
    model = m.StcModel()
    model.write_register(m.CLEAR_VALUE, 0x21)
    model.clear()
    model.flush()
    assert len(model.axi_writes) == m.TILES
    assert model.l2_line(m.TILES - 1) == bytes([0x21]) * 64
    assert model.uniform(0) == (False, 0)


def test_bist_and_reset_forget_cached_data():
    model = m.StcModel(l2_default=0x10)
    model.write_register(m.CLEAR_VALUE, 3 << 8 | 1)
    model.clear()
    model.apply_block(0, block(2, ref=9))
    model.write_register(m.COMMAND, 4)
    assert model.tile_line(2) == bytes([0x10]) * 64
    assert model.depth(False, 0) == 0
    assert model.read_register(m.STATUS) & m.STATUS_BIST_DONE
    model.apply_block(0, block(2, ref=9))
    model.core_reset()
    assert model.tile_line(2) == bytes([0x10]) * 64

# ----------------------------------------------------------------------------
# Depth port and registers
# ----------------------------------------------------------------------------


def test_depth_port():
    model = m.StcModel()
    assert model.depth(False, 10) == 0
    assert model.depth(True, 10, 6) == 6
    assert model.depth(False, 10) == 6
    assert model.depth(True, 10 + m.GROUPS, 2) == 2
    assert model.depth(False, 10) == 2
    assert model.utt_word(10) >> 36 == 2


def test_ring_reset_keeps_core_copy():
    model = m.StcModel()
    model.write_register(m.BASE_LO, 0x1234)
    model.ring_reset()
    assert model.read_register(m.BASE_LO) == 0
    assert model.read_register(m.STENCIL_CTRL) == 3
    assert model.base == 0x1234 << 6
    model.write_register(m.CLEAR_VALUE, 1)
    assert model.base == 0


def test_ring_packets():
    model = m.StcModel()
    assert model.ring_packet(0x80 | 0x04, 0x0155) == 0x0155
    assert model.ring_packet(0x04, 0) == 0x0155
    assert model.ring_packet(0x31, 0) == 2
    assert model.ring_packet(0x52, 0xBEEF) == 0xBEEF
    model.write_register(m.COMMAND, 3)
    assert model.uniform(0) == (False, 0)
