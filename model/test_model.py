# =============================================================================
# test_model.py : hand-worked checks of the dogf reference model
# =============================================================================
"""Checks of dogf_model against cases worked by hand from the specification.

Run with python3 -m pytest model/, or python3 model/test_model.py.
"""

import os
import random
import sys
import tempfile
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dogf_model as dm  # noqa: E402
import gen_cases  # noqa: E402

FAST = dm.Config(gen_cases.FAST_SENSOR_MODEL, **gen_cases.FAST_UPDATE)
NO_PRIORS = [None] * dm.MAX_CLUSTERS


def header_fields(word):
    return dict(marker=word >> 63, frame=(word >> 56) & 0x7F, clusters=(word >> 50) & 0x3F,
                labels=(word >> 43) & 0x7F, label_ovf=(word >> 42) & 1,
                cluster_ovf=(word >> 41) & 1, cut=(word >> 40) & 1, restart=(word >> 39) & 1,
                discarded=(word >> 23) & 0xFFFF, reserved=word & 0x7FFFFF)


def run_frame(model, points, rng=None):
    frame = gen_cases.fast_frame(points, rng or random.Random(1))
    assert model.send_word(dm.frame_start_word()) == []
    words = []
    for word in frame.words():
        words.extend(model.send_word(word))
    return words


def fast_model():
    model = dm.DogfModel()
    for word in gen_cases.fast_config():
        assert model.send_word(word) == []
    return model


def grid_of(points):
    return [[(y, x) in points for x in range(dm.GRID)] for y in range(dm.GRID)]


# -----------------------------------------------------------------------------
# Cell update
# -----------------------------------------------------------------------------

def test_cell_update_reset_configuration():
    # Evidence 4 (+24) with a Doppler hit: occupied, D = 8, not yet dynamic.
    # vx = rnd(15 / 8) = 2 and vy = rnd(-9 / 8) = -1.
    cell = dm.encode_cell(4, 1, 5, -3)
    state, dynamic, _ = dm.update_cell(dm.ZERO_STATE, cell, dm.Config(), NO_PRIORS)
    assert (state.L, state.D, state.vx, state.vy) == (24, 8, 2, -1)
    assert not dynamic
    assert state.pack() == 0x01F84818

    # Second frame: Ld = 24 - ceil(24 / 8) = 21, L = 45, D = 16,
    # vx = rnd((15 + 10) / 8) = 3, vy = rnd((-9 - 5) / 8) = -2.
    state, dynamic, _ = dm.update_cell(state, cell, dm.Config(), NO_PRIORS)
    assert (state.L, state.D, state.vx, state.vy) == (45, 16, 3, -2)
    assert dynamic

    # Evidence 5 (-16): Ld = 45 - ceil(45 / 8) = 39, L = 23, still occupied.
    # No hit, so D = 16 - ceil(16 / 4) = 12 and the velocity is kept.
    state, dynamic, _ = dm.update_cell(state, dm.encode_cell(5), dm.Config(), NO_PRIORS)
    assert (state.L, state.D, state.vx, state.vy, dynamic) == (23, 12, 3, -2, True)

    # Ld = 23 - ceil(23 / 8) = 20, L = 4: free, so D and the velocity are cleared.
    state, dynamic, _ = dm.update_cell(state, dm.encode_cell(5), dm.Config(), NO_PRIORS)
    assert (state.L, state.D, state.vx, state.vy, dynamic) == (4, 0, 0, 0, False)


def test_cell_update_decay_and_limits():
    # Ld = -50 + ceil(50 / 8) = -43, and evidence 5 adds -16.
    state, _, _ = dm.update_cell(dm.CellState(L=-50), dm.encode_cell(5), dm.Config(), NO_PRIORS)
    assert state.L == -59

    # The same step for +50: Ld = 43, and evidence 2 adds 6.
    state, _, _ = dm.update_cell(dm.CellState(L=50), dm.encode_cell(2), dm.Config(), NO_PRIORS)
    assert state.L == 49

    # Shift 3 moves L = 3 and L = -3 by one each.
    for start, decayed in ((3, 2), (-3, -2), (1, 0), (-1, 0)):
        state, _, _ = dm.update_cell(dm.CellState(L=start), dm.encode_cell(0), dm.Config(),
                                     NO_PRIORS)
        assert state.L == decayed

    # Clamp at both ends: 127 - 32 + 127 and -127 + 32 - 128.
    state, _, _ = dm.update_cell(dm.CellState(L=127), dm.encode_cell(7), FAST, NO_PRIORS)
    assert state.L == 127
    state, _, _ = dm.update_cell(dm.CellState(L=-127), dm.encode_cell(1), FAST, NO_PRIORS)
    assert state.L == -127

    # Occupied without a hit: D - ceil(D / 4), so 31 gives 23 and 1 gives 0.
    for start, decayed in ((31, 23), (3, 2), (1, 0)):
        state, _, _ = dm.update_cell(dm.CellState(L=100, D=start), dm.encode_cell(0),
                                     dm.Config(), NO_PRIORS)
        assert state.D == decayed

    # Doppler below the speed threshold is no hit, but still blends the velocity:
    # D = 10 - 3, vx = rnd(46 / 8) = 6, vy = rnd(-37 / 8) = -5.
    state, _, _ = dm.update_cell(dm.CellState(L=100, D=10, vx=8, vy=-8),
                                 dm.encode_cell(0, 1, 2, 1), dm.Config(), NO_PRIORS)
    assert (state.D, state.vx, state.vy) == (7, 6, -5)

    # Halves round away from zero: rnd(4 / 8) = 1 and rnd(-4 / 8) = -1.
    for mvx, vx, rounded in ((3, -1, 1), (-3, 1, -1)):
        state, _, _ = dm.update_cell(dm.CellState(L=100, vx=vx), dm.encode_cell(0, 1, mvx, 0),
                                     dm.Config(), NO_PRIORS)
        assert state.vx == rounded


def test_cell_update_prior():
    priors = list(NO_PRIORS)
    priors[5] = (-4, 7)
    old = dm.CellState(L=100, D=20, vx=9, vy=9, tag=0x45)

    state, _, used = dm.update_cell(old, dm.encode_cell(0), dm.Config(), priors)
    assert (state.vx, state.vy, used) == (-4, 7, True)

    # vx = rnd((30 - 20) / 8) = 1, vy = rnd((-30 + 35) / 8) = 1.
    state, _, _ = dm.update_cell(old, dm.encode_cell(0, 1, 10, -10), dm.Config(), priors)
    assert (state.vx, state.vy) == (1, 1)

    # An invalid prior falls back to the cell's own velocity.
    state, _, used = dm.update_cell(old, dm.encode_cell(0), dm.Config(), NO_PRIORS)
    assert (state.vx, state.vy, used) == (9, 9, False)


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

def test_small_cluster_record():
    # N = 3, Sx = 7, Sy = 10, Sxx = 17, Syy = 34, Sxy = 23, Svx = 0, Svy = 4.
    # cx = rnd(112 / 3) = 37, cy = rnd(160 / 3) = 53, vyq = rnd(64 / 3) = 21.
    # sxx = rnd(256 (51 - 49) / 9) = 57, syy = rnd(256 (102 - 100) / 9) = 57,
    # sxy = rnd(256 (69 - 70) / 9) = rnd(-28.4) = -28.
    record = dm.make_record(0, [(2, 3, 1, -1), (3, 3, 2, 0), (2, 4, -3, 5)])
    assert (record.n, record.cx, record.cy, record.vxq, record.vyq) == (3, 37, 53, 0, 21)
    assert (record.sxx, record.syy, record.sxy) == (57, 57, -28)
    word_a, word_b = record.words()
    assert word_a == (3 << 44) | (37 << 34) | (53 << 24) | (0 << 12) | 21
    assert word_b == (1 << 62) | (57 << 39) | (57 << 21) | (((1 << 19) - 28) << 2)

    # Velocity sums of 5 and -5 over three cells: rnd(80 / 3) = 27 either way.
    record = dm.make_record(9, [(0, 0, 5, 0), (1, 0, 0, 0), (2, 0, 0, 0)])
    assert record.vxq == 27
    assert (record.words()[0] >> 12) & 0xFFF == 0x01B
    record = dm.make_record(9, [(0, 0, -5, 0), (1, 0, 0, 0), (2, 0, 0, 0)])
    assert record.vxq == -27
    assert (record.words()[0] >> 12) & 0xFFF == 0xFE5
    assert (record.words()[0] >> 57) & 0x1F == 9


def test_single_cell_record_at_port():
    model = dm.DogfModel()
    cell = dm.encode_cell(4, 1, 5, -3)
    frame = gen_cases.Frame(dm.encode_cell(0))
    frame.set(17, 42, cell)
    words = frame.words()
    for _ in range(2):
        model.send_word(dm.frame_start_word())
        for word in words:
            model.send_word(word)
    first, second = model.frames
    assert (first.clusters, second.clusters) == (0, 1)
    word_a, word_b = second.words()[1:]
    # N = 1: cx = 16 x, cy = 16 y, vxq = 16 vx, no spread. The cell carries
    # (3, -2) after its second frame, which returns as the prior.
    assert word_a == (1 << 44) | (42 * 16 << 34) | (17 * 16 << 24) | (48 << 12) | (-32 & 0xFFF)
    assert word_b == 1 << 62
    assert model.priors[0] == (3, -2)
    assert model.grid[17][42].tag == 0x40


# -----------------------------------------------------------------------------
# Arithmetic properties
# -----------------------------------------------------------------------------

HALF = Fraction(1, 2)


def exact_moments(cells):
    """Exact cx, cy, sxx, syy, sxy of the cells (x, y), in record units."""
    n = len(cells)
    sx = sum(x for x, _ in cells)
    sy = sum(y for _, y in cells)
    sxx = sum(x * x for x, _ in cells)
    syy = sum(y * y for _, y in cells)
    sxy = sum(x * y for x, y in cells)
    return (Fraction(16 * sx, n), Fraction(16 * sy, n),
            Fraction(256 * (n * sxx - sx * sx), n * n),
            Fraction(256 * (n * syy - sy * sy), n * n),
            Fraction(256 * (n * sxy - sx * sy), n * n))


def check_shape_record(record, cells):
    seen = (record.cx, record.cy, record.sxx, record.syy, record.sxy)
    for value, exact in zip(seen, exact_moments(cells)):
        assert abs(value - exact) <= HALF, (cells, seen)
        if exact.denominator == 1:
            assert value == exact, (cells, seen)
    assert record.n == len(cells)


def test_shape_moments_do_not_depend_on_place():
    for name, shape in gen_cases.SHAPES.items():
        width = 1 + max(dx for dx, _ in shape)
        height = 1 + max(dy for _, dy in shape)
        moments = set()
        for top in range(dm.GRID - height + 1):
            for left in range(dm.GRID - width + 1):
                cells = [(left + dx, top + dy) for dx, dy in shape]
                record = dm.make_record(0, [(x, y, 0, 0) for x, y in cells])
                check_shape_record(record, cells)
                moments.add((record.sxx, record.syy, record.sxy))
        assert len(moments) == 1, (name, sorted(moments))


def test_covariance_places_case():
    _, _, results = gen_cases.gen_covariance_places().run()
    assert len(results) == len(gen_cases.COVARIANCE_FRAMES)
    moments = {}
    for result, placements in zip(results, gen_cases.COVARIANCE_FRAMES):
        # clusters come in raster order of their first cell
        shapes = sorted((min(gen_cases.shape_points(*placement)), placement)
                        for placement in placements)
        assert result.clusters == len(shapes)
        for record, (_, placement) in zip(result.records, shapes):
            cells = [(x, y) for y, x in gen_cases.shape_points(*placement)]
            check_shape_record(record, cells)
            moments.setdefault(placement[0], set()).add((record.sxx, record.syy, record.sxy))
    assert sorted(moments) == sorted(gen_cases.SHAPES)
    assert all(len(values) == 1 for values in moments.values()), moments


def test_mirror_velocities():
    # Blend: mirror-image measurements and priors give mirror-image velocities.
    for mvx in range(-31, 32):
        for prior in range(-31, 32):
            plus, _, _ = dm.update_cell(dm.CellState(L=100, vx=prior, vy=-prior),
                                        dm.encode_cell(0, 1, mvx, -mvx), dm.Config(), NO_PRIORS)
            minus, _, _ = dm.update_cell(dm.CellState(L=100, vx=-prior, vy=prior),
                                         dm.encode_cell(0, 1, -mvx, mvx), dm.Config(), NO_PRIORS)
            assert (minus.vx, minus.vy) == (-plus.vx, -plus.vy), (mvx, prior)

    # Record and prior of a cluster whose cells carry one velocity
    for velocity in range(-31, 32):
        for n in (1, 2, 3, 5, 7):
            plus = dm.make_record(0, [(x, 0, velocity, -velocity) for x in range(n)])
            minus = dm.make_record(0, [(x, 0, -velocity, velocity) for x in range(n)])
            assert (plus.vxq, plus.vyq) == (16 * velocity, -16 * velocity)
            assert (minus.vxq, minus.vyq) == (-plus.vxq, -plus.vyq)
            assert dm.rnd(plus.vxq, 16) == velocity

    # At the port: two objects at +10 and -10 with Doppler, then without
    _, _, results = gen_cases.gen_mirror_velocity().run()
    held = None
    for result in results[1:]:
        plus, minus = result.records
        assert (minus.vxq, minus.vyq) == (-plus.vxq, -plus.vyq), result.frame
        if result.frame <= gen_cases.MIRROR_DOPPLER_FRAMES:
            held = (plus.vxq, plus.vyq)
        else:
            assert (plus.vxq, plus.vyq) == held, result.frame
    assert held[0] > 0 and held[1] > 0
    assert len(results) == 1 + gen_cases.MIRROR_DOPPLER_FRAMES + gen_cases.MIRROR_HOLD_FRAMES


def test_decay_reaches_zero():
    # L and -L without evidence: mirror images, at least one step per frame
    for decay in range(4):
        config = dm.Config((0,) * 8, decay=decay)
        for start in range(1, 128):
            plus = dm.CellState(L=start)
            minus = dm.CellState(L=-start)
            for _ in range(start):
                if plus.L == 0:
                    break
                before = plus.L
                plus, _, _ = dm.update_cell(plus, dm.encode_cell(0), config, NO_PRIORS)
                minus, _, _ = dm.update_cell(minus, dm.encode_cell(0), config, NO_PRIORS)
                assert minus.L == -plus.L, (decay, start)
                assert 0 <= plus.L < before, (decay, start)
            assert plus.L == 0 and minus.L == 0, (decay, start)

    # D of a cell held occupied by the lowest threshold, without a hit
    config = dm.Config((0,) * 8, occupied=-127)
    for start in range(1, 32):
        state = dm.CellState(D=start)
        for _ in range(start):
            if state.D == 0:
                break
            before = state.D
            state, _, _ = dm.update_cell(state, dm.encode_cell(0), config, NO_PRIORS)
            assert 0 <= state.D < before, start
        assert state.D == 0, start

    # At the port: L = 3 is gone after three frames, D = 3 after one
    _, _, results = gen_cases.gen_decay_zero().run()
    assert [result.clusters for result in results] == [0, 1, 1, 1, 0, 0, 0, 1, 0, 0, 0]


# -----------------------------------------------------------------------------
# Labels and clusters
# -----------------------------------------------------------------------------

def test_w_shape():
    points = gen_cases.w_shape_points()
    labels, given, overflow = dm.label_segments(grid_of(points))
    assert (labels[8][0], labels[8][2], labels[8][6]) == (4, 7, 2)
    assert (given, overflow) == (8, False)
    model = fast_model()
    header = header_fields(run_frame(model, points)[0])
    assert (header["clusters"], header["labels"]) == (6, 8)
    assert len(model.last_clusters[2]) == 31 - 5


def test_diagonal_across_word():
    for pair, clusters in (({(1, 7), (2, 8)}, 1), ({(1, 8), (2, 7)}, 1),
                           ({(1, 7), (2, 9)}, 2), ({(1, 6), (2, 8)}, 2)):
        labels, given, _ = dm.label_segments(grid_of(pair))
        found = dm.find_clusters([[label is not None for label in row] for row in labels])
        assert (len(found), given) == (clusters, clusters)


def test_clusters_match_union_find():
    rng = random.Random(7)
    for density in (0.2, 0.4, 0.6):
        points = {(y, x) for y in range(dm.GRID) for x in range(dm.GRID) if rng.random() < density}
        parent = {point: point for point in points}

        def root(point):
            while parent[point] != point:
                point = parent[point]
            return point

        for y, x in sorted(points):
            for dy, dx in ((-1, -1), (-1, 0), (-1, 1), (0, -1)):
                if (y + dy, x + dx) in points:
                    parent[root((y + dy, x + dx))] = root((y, x))
        groups = {}
        for point in sorted(points):
            groups.setdefault(root(point), []).append(point)
        expected = sorted(groups.values(), key=lambda cells: cells[0])
        assert dm.find_clusters(grid_of(points)) == expected


def test_overflow_counts():
    model = fast_model()
    dots = {(y, x) for y in (0, 2) for x in range(0, 64, 2)} | {(4, x) for x in range(0, 32, 2)}
    words = run_frame(model, dots)
    header = header_fields(words[0])
    assert header == dict(marker=1, frame=0, clusters=32, labels=64, label_ovf=1, cluster_ovf=1,
                          cut=0, restart=1, discarded=0, reserved=0)
    assert len(words) == 65
    # The kept clusters are the first row, the unlabelled cells get no tag.
    assert [record.cluster for record in model.frames[0].records] == list(range(32))
    assert (words[-2] >> 34) & 0x3FF == 62 * 16
    assert model.grid[4][0].tag == 0 and model.grid[0][62].tag == 0x40 | 31

    # Exactly 64 segments need labels: no overflow.
    words = run_frame(model, gen_cases.v_pattern())
    header = header_fields(words[0])
    assert (header["labels"], header["label_ovf"], header["clusters"], header["restart"],
            header["frame"]) == (64, 0, 32, 0, 1)


# -----------------------------------------------------------------------------
# Commands and resets
# -----------------------------------------------------------------------------

def test_commands_and_discards():
    word = dm.update_word(decay=2, occupied=-5, dynamic=3, speed=9, step=30)
    assert word >> 96 == 0xA5C35A3C
    assert word & 0xFFFF == dm.command_check(word)
    assert dm.decode_command(word ^ 1) is None
    assert dm.decode_command(dm.encode_command(dm.OPCODE_CONFIG, 2, 0)) is None
    assert dm.decode_command(dm.encode_command(0x04)) is None

    model = dm.DogfModel()
    model.send_word(word)
    assert model.registers == dm.Config(dm.RESET_SENSOR_MODEL, 2, -5, 3, 9, 30)
    for junk in (0, word ^ (1 << 127), dm.frame_start_word() ^ 2):
        model.send_word(junk)
    words = run_frame(model, set())
    assert header_fields(words[0])["discarded"] == 3
    assert model.working.occupied == -5

    # Reset inside a frame: the rest of its words are discarded.
    model.send_word(dm.frame_start_word())
    for _ in range(200):
        model.send_word(0)
    model.core_reset()
    assert model.registers == dm.Config()
    for _ in range(312):
        model.send_word(0)
    header = header_fields(run_frame(model, set())[0])
    assert (header["frame"], header["restart"], header["discarded"]) == (0, 1, 312)


def test_generated_cases_are_current():
    here = os.path.dirname(os.path.abspath(__file__))
    cases = os.path.join(here, "..", "tests", "cases")
    for name, generate in gen_cases.SCENARIOS.items():
        stim, exp, _ = generate().run()
        for suffix, lines in ((".stim", stim), (".exp", exp)):
            with open(os.path.join(cases, name + suffix)) as handle:
                assert handle.read() == "\n".join(lines) + "\n", name + suffix


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)
