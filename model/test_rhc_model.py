import pathlib
import random

import pytest

import make_cases
import rhc_model as model

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def at_centre(row, column, dose, last=0):
    return model.encode_shot(last, (row * 32) + 16, (column * 32) + 16, dose)


def random_grid(seed):
    generator = random.Random(seed)
    return [[generator.randrange(0x10000) for _ in range(model.GRID_COLUMNS)]
            for _ in range(model.GRID_ROWS)]


# DR-3: SHIFT PRECEDENCE
def test_flat_table_leaves_dose_unchanged():
    table = [0x8000] * model.TABLE_ENTRIES
    for temperature in range(0, 0x10000, 7):
        assert model.dose_factor(table, temperature) == 0x8000
    assert model.dose_factor(table, 0xFFFF) == 0x8000

    engine = model.Engine()
    engine.grid = random_grid(1)
    generator = random.Random(2)
    for _ in range(2000):
        word = model.encode_shot(0, generator.randrange(4096), generator.randrange(4096),
                                 generator.randrange(0x10000), generator.getrandbits(23))
        assert engine.shot(word) == word


def test_zero_diffusion_leaves_grid_unchanged():
    grid = random_grid(3)
    assert model.diffuse(grid, 0) == grid

    engine = model.Engine()
    engine.write_register(model.DIFFUSION, 0)
    engine.grid = random_grid(3)
    engine.shot(model.encode_shot(1, 100, 100, 0))
    assert engine.grid == grid


def test_cell_map_is_one_to_one():
    locations = set()
    for row in range(model.GRID_ROWS):
        for column in range(model.GRID_COLUMNS):
            stripe, bank, address, lane = model.cell_location(row, column)
            assert 0 <= stripe < model.STRIPES
            assert 0 <= bank < model.BANKS
            assert 0 <= address < model.BANK_WORDS
            assert 0 <= lane < model.LANES
            locations.add((stripe, bank, address, lane))
    assert len(locations) == model.GRID_ROWS * model.GRID_COLUMNS

    # every stripe fills its 4 x 256 x 4 exactly
    for stripe in range(model.STRIPES):
        inside = {location[1:] for location in locations if location[0] == stripe}
        assert len(inside) == model.BANKS * model.BANK_WORDS * model.LANES


# BANK MAPPING
def test_shot_words_in_distinct_banks():
    for row0 in range(-1, model.GRID_ROWS):
        for column0 in range(-1, model.GRID_COLUMNS):
            word = model.encode_shot(0, make_cases.coordinate(row0, 16 if row0 < 0 else 8),
                                     make_cases.coordinate(column0, 16 if column0 < 0 else 8), 0)
            assert model.corner(model.decode_shot(word).y)[0] == row0
            assert model.corner(model.decode_shot(word).x)[0] == column0
            for stripe in model.shot_stripes(word):
                words = {(bank, address) for s, bank, address in model.shot_words(word) if s == stripe}
                banks = {bank for bank, _ in words}
                assert len(banks) == len(words), (row0, column0, stripe)


def test_stencil_write_bank_differs_from_read_bank():
    # new row j-1 is written in sweep j+1, in the slot that reads the same word of row j+1
    for swept in range(1, model.GRID_ROWS):
        for word in range(8):
            _, write_bank, _, _ = model.cell_location(swept - 1, 4 * word)
            _, read_bank, _, _ = model.cell_location(swept + 1, 4 * word)
            assert write_bank != read_bank


def test_lane_bits():
    assert [model.lane_bits(lane) for lane in range(4)] == [(15, 0), (31, 16), (47, 32), (63, 48)]


# CELL SELECTION
def test_weights_add_up_to_1024():
    for y in range(4096):
        word = model.encode_shot(0, y, (y * 7) & 0xFFF, 0)
        assert sum(weight for _, _, weight in model.shot_cells(word)) == model.WEIGHT_TOTAL
    for fraction_y in range(32):
        for fraction_x in range(32):
            word = model.encode_shot(0, 1000 + fraction_y, 2000 + fraction_x, 0)
            assert sum(weight for _, _, weight in model.shot_cells(word)) == model.WEIGHT_TOTAL


def test_corner_range():
    assert model.corner(0) == (-1, 16)
    assert model.corner(15) == (-1, 31)
    assert model.corner(16) == (0, 0)
    assert model.corner(4095) == (127, 15)


def test_deposit_cell_is_nearest_corner():
    for value in range(4096):
        index, fraction = model.corner(value)
        assert (value >> 5) == index + (1 if fraction >= 16 else 0)
        assert 0 <= (value >> 5) < 128


def test_partial_sums_add_up():
    grid = random_grid(4)
    generator = random.Random(5)
    for _ in range(2000):
        word = model.encode_shot(0, generator.randrange(4096), generator.randrange(4096), 0)
        partials = [model.partial_sum(grid, word, stripe) for stripe in range(model.STRIPES)]
        assert all(partial < (1 << model.PARTIAL_BITS) for partial in partials)
        assert (sum(partials) >> 10) == model.interpolate(grid, word)
        for stripe in range(model.STRIPES):
            if stripe not in model.shot_stripes(word):
                assert partials[stripe] == 0
    assert 0xFFFF * 1024 < (1 << model.PARTIAL_BITS)


def test_partition_command_spanning_shot():
    # x = 1024 lies between columns 31 and 32, fx = 16
    word = model.encode_shot(0, 64 * 32 + 16, 1024, 0x0200)
    assert model.shot_stripes(word) == [0, 1]
    assert model.partition_command(word, 0) == {"row": 64, "fy": 0, "col": 31, "fx": 16, "heat": 0x0200}
    assert model.partition_command(word, 1) == {"row": 64, "fy": 0, "col": -1, "fx": 16, "heat": 0x0200}
    assert model.partition_command(word, 2) is None
    assert model.deposit_cell(word) == (64, 32)


def test_output_keeps_every_other_field():
    engine = model.Engine()
    engine.write_register(model.CTRL, model.CTRL_READOUT)
    word = model.encode_shot(1, 0xABC, 0x123, 0x4567, 0x7FFFFF)
    output = engine.shot(word)
    assert (output ^ word) & ~(0xFFFF << 23) == 0
    assert model.decode_shot(output).dose == 0


# SATURATION
def test_heat_saturates():
    assert model.shot_heat(0x03FF, 0x4000) == 0xFFC0
    assert model.shot_heat(0x0400, 0x4000) == 0xFFFF
    assert model.shot_heat(0xFFFF, 0xFFFF) == 0xFFFF

    engine = model.Engine()
    engine.write_register(model.HEAT_GAIN, 0x4000)
    engine.shot(at_centre(3, 3, 0x0401))
    assert engine.grid[3][3] == 0xFFFF


def test_temperature_saturates():
    engine = model.Engine()
    engine.write_register(model.CTRL, model.CTRL_READOUT)
    outputs = [engine.shot(at_centre(7, 90, 0xC000)) for _ in range(3)]
    assert [model.decode_shot(word).dose for word in outputs] == [0, 0xC000, 0xFFFF]
    assert engine.grid[7][90] == 0xFFFF


def test_dose_saturates():
    assert model.corrected_dose(0xFFFF, 0xFFFF) == 0xFFFF
    assert model.corrected_dose(0x7FFF, 0xFFFF) == 0xFFFD
    assert model.corrected_dose(0x8000, 0xFFFF) == 0xFFFF

    # (0x8001 x 0xFFFF) >> 15 is 0x10000, which would wrap to 0
    assert model.corrected_dose(0x8001, 0xFFFF) == 0xFFFF

    engine = model.Engine()
    engine.write_register(model.DOSE_TABLE, 0xFFFF)
    output = engine.shot(at_centre(0, 0, 0x9000))
    assert model.decode_shot(output).dose == 0xFFFF


def test_step_clamps_at_both_ends():
    grid = model.empty_grid()
    for row, column in ((9, 10), (11, 10), (10, 9), (10, 11)):
        grid[row][column] = 0xFFFF
    stepped = model.diffuse(grid, 0xFF)
    assert stepped[10][10] == 0xFFFF
    assert stepped[9][10] == 0


# READOUT AND GRID EDGES
def test_readout_of_corners():
    engine = model.Engine()
    engine.shot(at_centre(0, 0, 0x1000))
    engine.shot(at_centre(127, 127, 0x2000))
    engine.shot(at_centre(0, 127, 0x0800))
    engine.write_register(model.CTRL, model.CTRL_READOUT)

    # four cells at 256 each, three of them outside
    assert model.decode_shot(engine.shot(model.encode_shot(0, 0, 0, 0))).dose == 0x0400

    # c0 = r0 = 127, fx = fy = 15: only (127, 127) inside, weight 17 x 17
    assert model.decode_shot(engine.shot(model.encode_shot(0, 4095, 4095, 0))).dose == 2312

    # r0 = -1, fy = 31 and c0 = 127, fx = 0: (0, 127) at weight 31 x 32
    word = model.encode_shot(0, 15, (127 * 32) + 16, 0)
    assert model.decode_shot(engine.shot(word)).dose == ((0x0800 * 31 * 32) >> 10)


def test_readout_of_edges():
    engine = model.Engine()
    for column in range(128):
        engine.shot(at_centre(0, column, 0x0100 + column))
    engine.write_register(model.CTRL, model.CTRL_READOUT)
    for column in range(127):
        # halfway between rows -1 and 0 and columns c and c + 1
        word = model.encode_shot(0, 0, (column * 32) + 32, 0)
        expected = (((0x0100 + column) * 256) + ((0x0101 + column) * 256)) >> 10
        assert model.decode_shot(engine.shot(word)).dose == expected


def test_step_at_grid_edge():
    grid = model.empty_grid()
    grid[0][0] = 4096
    stepped = model.diffuse(grid, 16)
    assert stepped[0][0] == 3072
    assert stepped[0][1] == 256
    assert stepped[1][0] == 256
    assert sum(map(sum, stepped)) == 3584


# ORDER OF READ AND DEPOSIT
def test_shot_reads_before_own_deposit():
    engine = model.Engine()
    engine.write_register(model.CTRL, model.CTRL_READOUT)
    first = engine.shot(at_centre(50, 50, 0x0300))
    second = engine.shot(at_centre(50, 50, 0x0300))
    third = engine.shot(at_centre(50, 50, 0))
    assert [model.decode_shot(word).dose for word in (first, second, third)] == [0, 0x0300, 0x0600]


def test_step_follows_last_shot_deposit():
    engine = model.Engine()
    engine.write_register(model.CTRL, model.CTRL_READOUT)
    output = engine.shot(at_centre(5, 5, 0x1000, last=1))
    assert model.decode_shot(output).dose == 0
    assert engine.grid[5][5] == 3072
    assert engine.grid[5][6] == 256


# HAND-WORKED EXAMPLES
def test_example_interpolation_and_table():
    engine = model.Engine()
    for (row, column), heat in (((10, 20), 1000), ((10, 21), 2000), ((11, 20), 3000), ((11, 21), 4000)):
        engine.shot(at_centre(row, column, heat))
    engine.write_register(model.HEAT_GAIN, 0x0180)
    engine.write_register(model.DOSE_TABLE + 1, 0x9000)

    # y = 344: r0 = 10, fy = 8; x = 672: c0 = 20, fx = 16; weights 384, 384, 128, 128
    word = model.encode_shot(0, 344, 672, 1000)
    assert engine.temperature(word) == 2000

    # F = 0x8000 + ((0x1000 x 2000) >> 11) = 36768; dose (1000 x 36768) >> 15 = 1122
    assert model.decode_shot(engine.shot(word)).dose == 1122

    # heat (1000 x 0x0180) >> 8 = 1500 into (10, 21), then T = 2,624,000 >> 10
    assert engine.grid[10][21] == 3500
    assert engine.temperature(word) == 2562


def test_example_falling_table_rounds_down():
    table = [0x8000] * model.TABLE_ENTRIES
    table[3] = 0x9000
    table[4] = 0x8EDD

    # T = 7144: i = 3, f = 1000; (-291 x 1000) >> 11 = -143, not -142
    assert model.dose_factor(table, 7144) == 36721

    engine = model.Engine()
    engine.shot(at_centre(30, 30, 7144))
    engine.write_register(model.DOSE_TABLE + 3, 0x9000)
    engine.write_register(model.DOSE_TABLE + 4, 0x8EDD)
    assert model.decode_shot(engine.shot(at_centre(30, 30, 0x4000))).dose == 18360


def test_example_step_rounds_down():
    grid = model.empty_grid()
    grid[5][5] = 4096
    grid[20][20] = 1
    stepped = model.diffuse(grid, 16)
    assert stepped[5][5] == 3072
    assert [stepped[4][5], stepped[6][5], stepped[5][4], stepped[5][6]] == [256] * 4
    assert stepped[20][20] == 0


# REGISTERS
def test_register_defaults():
    engine = model.Engine()
    assert engine.read_register(model.CTRL) == 0
    assert engine.read_register(model.HEAT_GAIN) == 0x0100
    assert engine.read_register(model.DIFFUSION) == 0x0010
    assert [engine.read_register(model.DOSE_TABLE + entry) for entry in range(32)] == [0x8000] * 32
    assert engine.read_register(model.STATUS) == 0x0009
    assert engine.read_register(model.PLL_CTRL) == 0x0002


def test_register_writes():
    engine = model.Engine()
    engine.write_register(model.DIFFUSION, 0xAB2D)
    assert engine.read_register(model.DIFFUSION) == 0x002D
    engine.write_register(model.CTRL, 0xFFFD)
    assert engine.read_register(model.CTRL) == model.CTRL_READOUT
    engine.write_register(model.STATUS, 0x0000)
    assert engine.read_register(model.STATUS) == 0x0009
    for unmapped in (0x06, 0x1F, 0x40, 0x7F, 0x81, 0xFF):
        engine.write_register(unmapped, 0x1234)
        assert engine.read_register(unmapped) == 0


@pytest.mark.parametrize("written, held", [(0, 0), (63, 63), (64, 64), (65, 64), (128, 64), (255, 64),
                                            (0x0140, 64), (0xFF3F, 63)])
def test_diffusion_limit(written, held):
    engine = model.Engine()
    engine.write_register(model.DIFFUSION, written)
    assert engine.read_register(model.DIFFUSION) == held
    assert engine.diffusion == held


def test_clear_register():
    engine = model.Engine()
    engine.shot(at_centre(1, 2, 0x0100))
    engine.write_register(model.CTRL, model.CTRL_CLEAR | model.CTRL_READOUT)
    assert engine.grid == model.empty_grid()
    assert engine.read_register(model.CTRL) == model.CTRL_READOUT


def test_pll_reset_resets_core():
    engine = model.Engine()
    engine.write_register(model.HEAT_GAIN, 0x0200)
    engine.shot(at_centre(1, 2, 0x0100))
    engine.write_register(model.PLL_CTRL, model.PLL_CTRL_RESET)
    engine.write_register(model.DIFFUSION, 0x0020)
    assert engine.grid == model.empty_grid()
    assert engine.read_register(model.HEAT_GAIN) == 0x0100
    assert engine.read_register(model.DIFFUSION) == 0x0020


# DOSE CLAMP FLAG
def dose_clamped(engine):
    return (engine.read_register(model.STATUS) & model.STATUS_DOSE_CLAMPED) != 0


def clamping_engine():
    """Engine whose cold cells take a factor of 0xFFFF, so doses above 0x8000 clamp."""
    engine = model.Engine()
    engine.write_register(model.DOSE_TABLE, 0xFFFF)
    return engine


def test_clamped_dose_sets_flag():
    engine = clamping_engine()
    output = engine.shot(at_centre(2, 2, 0x8000))
    assert model.decode_shot(output).dose == 0xFFFF
    assert not dose_clamped(engine)

    output = engine.shot(at_centre(3, 3, 0x8001))
    assert model.decode_shot(output).dose == 0xFFFF
    assert engine.read_register(model.STATUS) == 0x0019


def test_dose_below_top_leaves_flag():
    engine = model.Engine()
    for bit in range(16):
        output = engine.shot(at_centre(4, bit, 0xFFFF ^ (1 << bit)))
        assert model.decode_shot(output).dose == 0xFFFF ^ (1 << bit)
    assert engine.read_register(model.STATUS) == 0x0009


def test_exact_top_dose_at_reset_table_leaves_flag():
    # 0xFFFF x 0x8000 is 0x7FFF8000, which leaves as 0xFFFF without a clamp
    engine = model.Engine()
    for column in range(8):
        output = engine.shot(at_centre(5, column, 0xFFFF))
        assert model.decode_shot(output).dose == 0xFFFF
        output = engine.shot(at_centre(5, column, 0xFFFF))
        assert model.decode_shot(output).dose == 0xFFFF
    assert engine.read_register(model.STATUS) == 0x0009


def test_readout_never_sets_flag():
    engine = clamping_engine()
    engine.write_register(model.CTRL, model.CTRL_READOUT)
    engine.shot(at_centre(7, 7, 0xFFFF))
    output = engine.shot(at_centre(7, 7, 0xFFFF))
    assert model.decode_shot(output).dose == 0xFFFF
    engine.shot(at_centre(8, 8, 0xFFFF))
    assert not dose_clamped(engine)

    engine.write_register(model.CTRL, 0)
    engine.shot(at_centre(8, 9, 0xFFFF))
    assert dose_clamped(engine)


def test_status_write_clears_flag():
    engine = clamping_engine()
    engine.shot(at_centre(6, 6, 0xFFFF))
    engine.write_register(model.MAX_LATENCY, 0xFFFF)
    engine.write_register(model.CTRL, model.CTRL_CLEAR)
    engine.write_register(model.HEAT_GAIN, 0x0100)
    assert dose_clamped(engine)
    engine.write_register(model.STATUS, 0x0000)
    assert engine.read_register(model.STATUS) == 0x0009

    # any value clears, and a later clamp sets it again
    engine.shot(at_centre(6, 6, 0xFFFF))
    engine.write_register(model.STATUS, 0x0010)
    assert not dose_clamped(engine)
    engine.shot(at_centre(6, 7, 0xFFFF))
    assert dose_clamped(engine)


def test_core_reset_clears_flag():
    engine = clamping_engine()
    engine.shot(at_centre(9, 9, 0xFFFF))
    assert dose_clamped(engine)
    engine.write_register(model.PLL_CTRL, model.PLL_CTRL_RESET)
    assert engine.read_register(model.STATUS) == 0x0009


def test_dose_clamped_cases():
    builder = make_cases.case_dose_clamped()
    engine = model.Engine()
    outputs = [model.decode_shot(word).dose for word in engine.run(builder.writes, builder.shots)]
    assert outputs[:32] == [0xFFFF] * 16 + [0xFFFF ^ (1 << bit) for bit in range(16)]
    assert {0xFFFD, 0xFFFF} <= set(outputs[32:64])
    assert dose_clamped(engine)

    engine = model.Engine()
    engine.run(builder.writes, builder.shots[:32])
    assert not dose_clamped(engine)

    builder = make_cases.case_dose_clamped_readout()
    engine = model.Engine()
    engine.run(builder.writes, builder.shots)
    assert engine.readout == model.CTRL_READOUT
    assert not dose_clamped(engine)


# VECTORS
@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_committed_cases_match_model(name):
    for file_name, text in make_cases.case_files(name).items():
        committed = CASES_DIR / file_name
        assert committed.exists(), f"{committed} missing: run model/make_cases.py"
        assert committed.read_text() == text, f"{committed} is stale: run model/make_cases.py"


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_sizes_and_format(name):
    files = make_cases.case_files(name)
    shots = files[f"{name}.in.hex"].splitlines()
    outputs = files[f"{name}.out.hex"].splitlines()
    writes = files[f"{name}.regs.hex"].splitlines()
    for lines, width in ((shots, 16), (outputs, 16), (writes, 6)):
        assert lines[0].startswith("// generated by model/make_cases.py")
        assert all(len(line) == width and int(line, 16) >= 0 for line in lines[1:])
    assert len(shots) == len(outputs)
    assert 1 < len(shots) <= 2001
