import random
import sys
import tempfile
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import make_cases  # noqa: E402
import ns_model  # noqa: E402
import schedule  # noqa: E402
from ns_model import (  # noqa: E402
    COEF_MAX, COEF_MIN, FRACTION_BITS, NODES, NO_FETCH, SUM_LIMIT, TILES, VALUE_MAX, VALUE_MIN,
    Block, Factors, ModelError, close,
)
from schedule import BoundError, CoefficientError, FetchError, SlotsError, WordsError  # noqa: E402

CASES = make_cases.CASES_FOLDER
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_error(kind, action):
    try:
        action()
    except kind as error:
        return str(error)
    raise AssertionError(f"no {kind.__name__} raised")


def close_half_up(sum56, h):
    return ns_model.saturate((sum56 + (1 << (h - 1))) >> h)


_built = {}


def built_cases():
    if not _built:
        _built.update((case.name, case) for case in make_cases.build_cases())
    return _built


def read_case(name):
    folder = CASES / name
    read = schedule.read_hex
    return {
        "tiles": [read(folder / f"tile_{tile}.hex") for tile in range(TILES)],
        "trunk": read(folder / "trunk.hex"),
        "scales": read(folder / "scale.hex"),
        "steps": read(folder / "steps.hex")[0],
        "inject": [read(folder / f"inject_{step}.hex") for step in range(read(folder / "steps.hex")[0])],
        "expect": [read(folder / f"expect_{step}.hex") for step in range(read(folder / "steps.hex")[0])],
    }


def mismatches(name, rounding):
    case = built_cases()[name]
    files = read_case(name)
    count = 0
    for step, injections in enumerate(case.injections):
        voltages = ns_model.direct_fixed(case.tiles, case.trunk, injections, rounding)
        count += sum(ns_model.pack_value(value) != word
                     for value, word in zip(voltages, files["expect"][step]))
    return count


def as_real(factors):
    h = FRACTION_BITS + factors.scale

    def convert(matrix):
        return None if matrix is None else [[value / (1 << h) for value in row] for row in matrix]

    return Factors(factors.parent, factors.order, [convert(matrix) for matrix in factors.forward],
                   [convert(matrix) for matrix in factors.inverse],
                   [convert(matrix) for matrix in factors.back])


def chain_factors(coefficient, scale):
    h = FRACTION_BITS + scale
    value = coefficient / (1 << h)
    full = [[value] * 3 for _ in range(3)]
    small = [[1 / (1 << h)] * 3 for _ in range(3)]
    return Factors(schedule.chain_shape(), list(range(NODES)),
                   [full] * NODES, [small] * NODES, [small] * NODES)


# arithmetic

@test
def close_rounds_exact_halves_to_even():
    for scale in range(8):
        h = FRACTION_BITS + scale
        for quotient in range(-6, 6):
            total = (quotient << h) + (1 << (h - 1))
            even = quotient if quotient % 2 == 0 else quotient + 1
            assert close(total, h) == even, (scale, quotient)
            assert close(total - 1, h) == quotient, (scale, quotient)
            assert close(total + 1, h) == quotient + 1, (scale, quotient)


@test
def close_saturates():
    for scale in range(8):
        h = FRACTION_BITS + scale
        assert close((1 << 31) << h, h) == VALUE_MAX
        assert close(((1 << 31) << h) - (1 << (h - 1)), h) == VALUE_MAX
        assert close((VALUE_MAX << h) + (1 << (h - 1)) - 1, h) == VALUE_MAX
        assert close((VALUE_MIN << h) - (1 << (h - 1)), h) == VALUE_MIN
        assert close((VALUE_MIN - 1) << h, h) == VALUE_MIN
        assert close(-SUM_LIMIT, h) == VALUE_MIN
        assert close(SUM_LIMIT - 1, h) == VALUE_MAX


@test
def load_and_close_is_exact():
    rng = random.Random(5)
    values = [VALUE_MIN, VALUE_MAX, 0, 1, -1] + [rng.randint(VALUE_MIN, VALUE_MAX) for _ in range(200)]
    for scale in range(8):
        h = FRACTION_BITS + scale
        for value in values:
            assert close(value << h, h) == value


@test
def partial_sums_outside_56_bits_raise():
    ns_model.check_sum(SUM_LIMIT - 1)
    ns_model.check_sum(-SUM_LIMIT)
    expect_error(ModelError, lambda: ns_model.check_sum(SUM_LIMIT))
    expect_error(ModelError, lambda: ns_model.check_sum(-SUM_LIMIT - 1))

    # the interpreter stops on the row that leaves the range, before any close
    for loaded, coefficient in ((VALUE_MAX, COEF_MIN), (VALUE_MIN, COEF_MAX)):
        engine = ns_model.Engine([], 7, 12, "test")
        engine.execute(Block(target=0, load=1, norows=1), None, (loaded,) * 3)
        row = Block(target=0, operand=1, close=1, rows=[[coefficient] * 3 for _ in range(3)])
        expect_error(ModelError, lambda: engine.execute(row, (VALUE_MIN,) * 3, None))


@test
def words_round_trip():
    rng = random.Random(6)
    blocks = []
    for _ in range(41):
        block = ns_model.unpack_control(rng.randrange(1, 1 << 30))
        block.rows = [[rng.randint(COEF_MIN, COEF_MAX) for _ in range(3)] for _ in range(3)]
        if block.norows:
            block.rows = ns_model.zero_rows()
        blocks.append(block)
    assert ns_model.decode_tile(ns_model.encode_tile(blocks)) == blocks
    assert ns_model.decode_trunk(ns_model.encode_trunk(blocks)) == blocks


# cases

@test
def interpreter_matches_direct_evaluation_and_files():
    for name, case in built_cases().items():
        files = read_case(name)
        assert files["steps"] == len(case.injections)
        assert files["scales"] == [factors.scale for factors in case.tiles] + [case.trunk.scale]
        for step, injections in enumerate(case.injections):
            beats = ns_model.make_beats(injections)
            assert files["inject"][step] == beats, (name, step)
            voltages = ns_model.run_step(files["tiles"], files["trunk"], files["scales"], beats,
                                         schedule.CASE_SLOTS, schedule.TRUNK_SLOTS)
            direct = ns_model.direct_fixed(case.tiles, case.trunk, injections)
            assert voltages == direct, (name, step)
            assert [ns_model.pack_value(value) for value in voltages] == files["expect"][step], (name, step)
        assert mismatches(name, close) == 0


@test
def wrong_rounding_is_caught():
    assert mismatches("rounding", close_half_up) > 0


@test
def case_sizes_fit():
    for name in built_cases():
        words = schedule.read_hex(CASES / name / "words.hex")
        files = read_case(name)
        for tile in range(TILES):
            assert words[tile] % 2 == 0 and words[tile] <= 256
            assert not any(files["tiles"][tile][words[tile]:])
        assert words[TILES] % 4 == 0 and words[TILES] <= 128
        assert not any(files["trunk"][words[TILES]:])


@test
def fixed_point_follows_float_solution():
    for name, case in built_cases().items():
        if case.feeder is None:
            continue
        for injections in case.injections:
            voltages, junctions = ns_model.direct_float(case.feeder.tiles, case.feeder.trunk, injections)
            assert schedule.residual(case.feeder, voltages, junctions, injections) < 1e-3
            fixed = ns_model.direct_fixed(case.tiles, case.trunk, injections)
            largest = max(abs(value) for node in voltages for value in node)
            error = max(abs(a - b) for x, y in zip(fixed, voltages) for a, b in zip(x, y))
            assert largest > 1 << 27, name
            assert error < 1e-4 * largest, (name, error, largest)


@test
def most_voltages_do_not_saturate():
    for name, case in built_cases().items():
        for injections in case.injections:
            voltages = ns_model.direct_fixed(case.tiles, case.trunk, injections)
            saturated = sum(value in (VALUE_MIN, VALUE_MAX) for node in voltages for value in node)
            assert saturated < 0.02 * 3 * len(voltages), (name, saturated)


@test
def bound_case_reaches_the_bound_with_both_signs():
    case = built_cases()["bound"]
    files = read_case("bound")
    real = as_real(case.tiles[0])
    assert schedule.choose_scale(real).scale == 6
    expect_error(schedule.ScheduleError, lambda: schedule.choose_scale(real, 7))
    for step in range(files["steps"]):
        record = {}
        ns_model.run_step(files["tiles"], files["trunk"], files["scales"], files["inject"][step],
                          12, 12, record)
        assert record["highest"] >= SUM_LIMIT - (1 << 48), record["highest"]
        assert record["lowest"] <= -SUM_LIMIT + (1 << 48), record["lowest"]


@test
def rounding_case_lands_on_halves_and_saturates():
    case = built_cases()["rounding"]
    assert [factors.scale for factors in case.tiles] == [0, 1, 2, 3, 4, 5, 6, 6]
    events = {}

    def counting(total, h):
        quotient, remainder = divmod(total, 1 << h)
        if remainder == 1 << (h - 1):
            key = ("positive" if total > 0 else "negative", "even" if quotient % 2 == 0 else "odd")
            events[key] = events.get(key, 0) + 1
        if ns_model.round_shift(total, h) != close(total, h):
            key = "saturated high" if total > 0 else "saturated low"
            events[key] = events.get(key, 0) + 1
        return close(total, h)

    for injections in case.injections:
        ns_model.direct_fixed(case.tiles, case.trunk, injections, counting)
    for sign in ("positive", "negative"):
        for parity in ("even", "odd"):
            assert events.get((sign, parity), 0) >= 10, events
    assert events.get("saturated high", 0) >= 2 and events.get("saturated low", 0) >= 2, events


@test
def bypass_case_has_back_to_back_reversed_blocks():
    files = read_case("bypass")
    blocks = ns_model.decode_tile(files["tiles"][3])
    longest = run = 1
    for before, after in zip(blocks, blocks[1:]):
        same = (not before.norows and not after.norows and before.target == after.target
                and not after.first and after.reverse != before.reverse)
        run = run + 1 if same else 1
        longest = max(longest, run)
    assert longest >= 4, longest


@test
def cases_fit_twelve_slots():
    for name in built_cases():
        files = read_case(name)
        for words in files["tiles"]:
            for block in ns_model.decode_tile(words):
                assert block.target < 12 and (block.norows or block.operand < 12 or block.operand == 31)
        for block in ns_model.decode_trunk(files["trunk"]):
            assert block.target < 12 and (block.norows or block.operand < 12)


@test
def regenerated_cases_are_identical():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.main(["--out", folder, "--quiet"])
        fresh = {path.relative_to(folder): path.read_bytes() for path in Path(folder).rglob("*.hex")}
        committed = {path.relative_to(CASES): path.read_bytes() for path in CASES.rglob("*.hex")}
        assert sorted(fresh) == sorted(committed), sorted(set(fresh) ^ set(committed))
        for path, content in fresh.items():
            assert committed[path] == content, path


# rejections

@test
def rejects_more_than_256_words():
    up = list(range(-1, 17)) + [5] * 30
    shape = schedule.shape_from_parents(up)
    real = make_cases.integer_factors(shape, list(range(NODES)), random.Random(7), 0, 1000, 1000, 1000)
    factors = schedule.choose_scale(real, 0)
    message = expect_error(WordsError, lambda: schedule.tile_program(factors, 24))
    assert "256" in message


@test
def rejects_more_than_128_trunk_words():
    count = 20
    parent = [-1] + list(range(count - 1))
    real = make_cases.integer_factors(parent, schedule.trunk_elimination_order(parent), random.Random(8),
                                      0, 1000, 1000, 1000, trunk=True)
    factors = schedule.choose_scale(real, 0)
    expect_error(WordsError, lambda: schedule.trunk_program(factors, 24))


@test
def rejects_too_many_slots():
    factors = built_cases()["branching"].tiles[0]
    expect_error(SlotsError, lambda: schedule.tile_program(factors, 4))
    blocks = ns_model.decode_tile(read_case("branching")["tiles"][0])
    expect_error(SlotsError, lambda: schedule.check_program(blocks, factors.scale, 8, trunk=False))


@test
def rejects_a_sum_that_only_the_load_pushes_past_the_bound():
    for coefficient in (COEF_MAX, COEF_MIN):
        rows = [[coefficient] * 3 for _ in range(3)]
        opened = Block(target=1, operand=0, first=1, close=1, aux=NO_FETCH, rows=rows)
        loaded = Block(target=1, operand=0, load=1, close=1, aux=3, rows=rows)
        schedule.check_program([opened], 7, 12, trunk=False)
        schedule.check_program([loaded], 6, 12, trunk=False)
        expect_error(BoundError, lambda: schedule.check_program([loaded], 7, 12, trunk=False))
        expect_error(BoundError, lambda: schedule.choose_scale(chain_factors(coefficient, 7), 7))
        assert schedule.choose_scale(chain_factors(coefficient, 7)).scale == 6


@test
def rejects_coefficients_that_do_not_fit():
    real = built_cases()["branching"].feeder.tiles[0]
    expect_error(CoefficientError, lambda: schedule.choose_scale(real, 1))
    assert schedule.choose_scale(real).scale == 0


@test
def rejects_a_node_with_too_many_children():
    up = [-1] + [0] * 47
    shape = schedule.shape_from_parents(up)
    real = make_cases.integer_factors(shape, list(range(NODES)), random.Random(9), 0, 1000, 1000, 1000)
    for child in range(NODES - 1):
        real.forward[child] = [[COEF_MAX / (1 << FRACTION_BITS)] * 3 for _ in range(3)]
    expect_error(BoundError, lambda: schedule.choose_scale(real))


@test
def rejects_a_fifth_outstanding_fetch():
    fetches = [Block(target=slot, load=1, close=1, norows=1, aux=NO_FETCH) for slot in range(5)]
    head = [Block(target=6 + slot, operand=0, first=1, close=1, aux=slot, rows=[[1, 0, 0]] * 3)
            for slot in range(5)]
    program = head + fetches
    expect_error(FetchError, lambda: schedule.check_program(program, 0, 12, trunk=False))
    schedule.check_program(head[:4] + fetches[:4], 0, 12, trunk=False)
    # a z fetch that must wait six rows cannot be placed before a load two blocks on
    expect_error(FetchError, lambda: schedule.place_fetches([(2, 5, True)], [0, 3, 6, 9], {5: 0}))


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
