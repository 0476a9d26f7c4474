from typing import NamedTuple

# SIZES
GRID_ROWS = 128
GRID_COLUMNS = 128
STRIPES = 4
STRIPE_COLUMNS = 32
BANKS = 4
BANK_WORDS = 256
LANES = 4
TABLE_ENTRIES = 32
CELL_MAX = 0xFFFF
WEIGHT_TOTAL = 1024
PARTIAL_BITS = 26

# REGISTER MAP
CTRL = 0x00
STATUS = 0x01
HEAT_GAIN = 0x02
DIFFUSION = 0x03
STEP_CYCLES = 0x04
MAX_LATENCY = 0x05
DOSE_TABLE = 0x20
PLL_CTRL = 0x80

CTRL_READOUT = 0x0001
CTRL_CLEAR = 0x0002
STATUS_IDLE = 0x0001
STATUS_IN_READY = 0x0008
STATUS_DOSE_CLAMPED = 0x0010
PLL_CTRL_RESET = 0x0001
PLL_CTRL_LOCK = 0x0002

HEAT_GAIN_RESET = 0x0100
DIFFUSION_RESET = 0x0010
DIFFUSION_LIMIT = 64
TABLE_RESET = 0x8000


# SHOT FORMAT
class Shot(NamedTuple):
    last: int
    y: int
    x: int
    dose: int
    attributes: int


def decode_shot(word):
    return Shot(
        last=((word >> 63) & 1),
        y=((word >> 51) & 0xFFF),
        x=((word >> 39) & 0xFFF),
        dose=((word >> 23) & 0xFFFF),
        attributes=(word & 0x7FFFFF),
    )


def encode_shot(last, y, x, dose, attributes=0):
    return (((last & 1) << 63)
            | ((y & 0xFFF) << 51)
            | ((x & 0xFFF) << 39)
            | ((dose & 0xFFFF) << 23)
            | (attributes & 0x7FFFFF))


def replace_dose(word, dose):
    return (word & ~(0xFFFF << 23)) | ((dose & 0xFFFF) << 23)


# CELL SELECTION
def corner(coordinate):
    """Lower surrounding cell index (-1..127) and fraction (0..31) of a 12-bit coordinate."""
    shifted = coordinate - 16
    return (shifted >> 5), (shifted & 31)


def in_grid(row, column):
    return 0 <= row < GRID_ROWS and 0 <= column < GRID_COLUMNS


def shot_cells(word):
    """The four surrounding cells as (row, column, weight), cells outside the grid included."""
    shot = decode_shot(word)
    row0, fraction_y = corner(shot.y)
    column0, fraction_x = corner(shot.x)
    return [
        (row0, column0, (32 - fraction_y) * (32 - fraction_x)),
        (row0, column0 + 1, (32 - fraction_y) * fraction_x),
        (row0 + 1, column0, fraction_y * (32 - fraction_x)),
        (row0 + 1, column0 + 1, fraction_y * fraction_x),
    ]


def deposit_cell(word):
    shot = decode_shot(word)
    return (shot.y >> 5), (shot.x >> 5)


# ARITHMETIC
def interpolate(grid, word):
    total = 0
    for row, column, weight in shot_cells(word):
        if in_grid(row, column):
            total += grid[row][column] * weight
    return (total >> 10)


def dose_factor(table, temperature):
    index = (temperature >> 11)
    fraction = (temperature & 2047)
    upper = table[min(index + 1, TABLE_ENTRIES - 1)]

    # Python's >> on a negative number floors, as >>> does on a signed value in SystemVerilog.
    return table[index] + (((upper - table[index]) * fraction) >> 11)


def corrected_dose(dose, factor):
    return min(((dose * factor) >> 15), CELL_MAX)


def shot_heat(dose, heat_gain):
    return min(((dose * heat_gain) >> 8), CELL_MAX)


def saturating_add(value, heat):
    return min(value + heat, CELL_MAX)


def diffuse(grid, diffusion):
    """One diffusion step of the whole grid, every cell from the old grid, cells outside at 0."""
    def old(row, column):
        return grid[row][column] if in_grid(row, column) else 0

    stepped = []
    for row in range(GRID_ROWS):
        new_row = []
        for column in range(GRID_COLUMNS):
            centre = grid[row][column]
            neighbours = (old(row - 1, column) + old(row + 1, column)
                          + old(row, column - 1) + old(row, column + 1))
            value = centre + (((neighbours - (4 * centre)) * diffusion) >> 8)
            new_row.append(min(max(value, 0), CELL_MAX))
        stepped.append(new_row)
    return stepped


def empty_grid():
    return [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]


# PARTITION ADDRESS MAP
def cell_location(row, column):
    """Partition (stripe), bank, address and lane of a cell."""
    stripe = (column >> 5)
    local = (column & 31)
    word = (local >> 2)
    lane = (local & 3)
    bank = ((row + (2 * (word & 1))) & 3)
    address = (((row >> 2) * 8) + word)
    return stripe, bank, address, lane


def lane_bits(lane):
    """Most and least significant bit of a lane in the 64-bit macro word."""
    return (16 * lane) + 15, (16 * lane)


def shot_words(word):
    """Macro words that a shot reads, as (stripe, bank, address)."""
    words = set()
    for row, column, _ in shot_cells(word):
        if in_grid(row, column):
            stripe, bank, address, _ = cell_location(row, column)
            words.add((stripe, bank, address))
    return words


def shot_stripes(word):
    """Partitions that hold one of the shot's in-grid cells, in order."""
    return sorted({stripe for stripe, _, _ in shot_words(word)})


def partition_command(word, stripe, heat_gain=HEAT_GAIN_RESET):
    """The cmd_ fields that the top sends to one partition, or None if the shot has no cell there."""
    if stripe not in shot_stripes(word):
        return None
    shot = decode_shot(word)
    row0, fraction_y = corner(shot.y)
    column0, fraction_x = corner(shot.x)
    return {
        "row": row0,
        "fy": fraction_y,
        "col": column0 - (STRIPE_COLUMNS * stripe),
        "fx": fraction_x,
        "heat": shot_heat(shot.dose, heat_gain),
    }


def partial_sum(grid, word, stripe):
    """Sum of temperature times weight over the shot's in-grid cells in one partition."""
    total = 0
    for row, column, weight in shot_cells(word):
        if in_grid(row, column) and (column >> 5) == stripe:
            total += grid[row][column] * weight
    return total


# ENGINE
class Engine:
    """The engine as seen at its ports: shots in order, register writes between them."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: registers to their defaults and the grid cleared."""
        self.readout = 0
        self.heat_gain = HEAT_GAIN_RESET
        self.diffusion = DIFFUSION_RESET
        self.table = [TABLE_RESET] * TABLE_ENTRIES
        self.dose_clamped = 0
        self.clear()

    def clear(self):
        self.grid = empty_grid()

    def write_register(self, address, data):
        address &= 0xFF
        data &= 0xFFFF
        if address == CTRL:
            self.readout = (data & CTRL_READOUT)
            if data & CTRL_CLEAR:
                self.clear()
        elif address == STATUS:
            self.dose_clamped = 0
        elif address == HEAT_GAIN:
            self.heat_gain = data
        elif address == DIFFUSION:
            self.diffusion = min(data & 0xFF, DIFFUSION_LIMIT)
        elif DOSE_TABLE <= address < DOSE_TABLE + TABLE_ENTRIES:
            self.table[address - DOSE_TABLE] = data
        elif address == PLL_CTRL and (data & PLL_CTRL_RESET):
            # LOCK falls with the PLL reset, and LOCK low resets the core in functional mode.
            self.reset()

    def read_register(self, address):
        """Value read while the engine is idle, or None for counters that depend on timing."""
        address &= 0xFF
        if address == CTRL:
            return self.readout
        if address == STATUS:
            return STATUS_IDLE | STATUS_IN_READY | (STATUS_DOSE_CLAMPED if self.dose_clamped else 0)
        if address == HEAT_GAIN:
            return self.heat_gain
        if address == DIFFUSION:
            return self.diffusion
        if address in (STEP_CYCLES, MAX_LATENCY):
            return None
        if DOSE_TABLE <= address < DOSE_TABLE + TABLE_ENTRIES:
            return self.table[address - DOSE_TABLE]
        if address == PLL_CTRL:
            return PLL_CTRL_LOCK
        return 0

    def temperature(self, word):
        return interpolate(self.grid, word)

    def step(self):
        self.grid = diffuse(self.grid, self.diffusion)

    def shot(self, word):
        """Output word of one shot; deposits its heat and runs the step after a last shot."""
        shot = decode_shot(word)
        temperature = self.temperature(word)
        if self.readout:
            dose = temperature
        else:
            factor = dose_factor(self.table, temperature)
            dose = corrected_dose(shot.dose, factor)

            # An exact 0xFFFF (a full dose at 0x8000) is not a clamp.
            if ((shot.dose * factor) >> 15) > CELL_MAX:
                self.dose_clamped = 1

        row, column = deposit_cell(word)
        heat = shot_heat(shot.dose, self.heat_gain)
        self.grid[row][column] = saturating_add(self.grid[row][column], heat)

        if shot.last:
            self.step()
        return replace_dose(word, dose)

    def run(self, register_writes, shots):
        for address, data in register_writes:
            self.write_register(address, data)
        return [self.shot(word) for word in shots]
