package rhc_tb_reference;

  import rhc_pkg::*;

  localparam int CELL_MAX = 16'hFFFF;
  localparam int DIFFUSION_LIMIT = 64;

  class reference_model;

    int grid [GRID_ROWS][GRID_COLUMNS];
    int stepped [GRID_ROWS][GRID_COLUMNS];
    int dose_table [TABLE_ENTRIES];
    int heat_gain;
    int diffusion;
    bit readout;
    bit dose_clamped;
    bit clamp_unknown;                 // set by test-mode shots, whose dose results are undefined

    function new();
      reset();
    endfunction

    // Core reset: grid cleared, core registers back to their reset values
    function void reset();
      clear();
      foreach (dose_table[index]) begin
        dose_table[index] = 16'h8000;
      end
      heat_gain = 16'h0100;
      diffusion = 8'h10;
      readout = 1'b0;
      dose_clamped = 1'b0;
      clamp_unknown = 1'b0;
    endfunction

    // A DIFFUSION write above the limit is held at the limit
    function int held_diffusion(int written);
      if ((written & 8'hFF) > DIFFUSION_LIMIT) begin
        return DIFFUSION_LIMIT;
      end
      return (written & 8'hFF);
    endfunction

    function void clear();
      foreach (grid[row, column]) begin
        grid[row][column] = 0;
      end
    endfunction

    // Cells outside the grid read as zero
    function int cell_value(int row, int column);
      if (row < 0 || row >= GRID_ROWS || column < 0 || column >= GRID_COLUMNS) begin
        return 0;
      end
      return grid[row][column];
    endfunction

    // Bilinear temperature at a position in 1/32 cell
    function int temperature(int x, int y);
      int x_offset;
      int y_offset;
      int column;
      int row;
      int fx;
      int fy;
      longint sum;

      x_offset = x - 16;
      y_offset = y - 16;
      column = (x_offset >>> 5);
      row = (y_offset >>> 5);
      fx = (x_offset & 31);
      fy = (y_offset & 31);

      sum = longint'(cell_value(row, column)) * ((32 - fy) * (32 - fx));
      sum += longint'(cell_value(row, column + 1)) * ((32 - fy) * fx);
      sum += longint'(cell_value(row + 1, column)) * (fy * (32 - fx));
      sum += longint'(cell_value(row + 1, column + 1)) * (fy * fx);
      return int'((sum >> 10));
    endfunction

    function int dose_factor(int temperature_value);
      int index;
      int fraction;
      int low;
      int high;

      index = (temperature_value >> 11);
      fraction = (temperature_value & 2047);
      low = dose_table[index];
      high = dose_table[(index == TABLE_ENTRIES - 1) ? index : index + 1];
      return low + (((high - low) * fraction) >>> 11);
    endfunction

    // Expected output word of one shot; deposits its heat and runs the step after a last shot
    function logic [63:0] shot(logic [63:0] word);
      int x;
      int y;
      int dose;
      int temperature_value;
      longint corrected;
      longint heat;
      int row;
      int column;
      int deposited;
      logic [15:0] dose_field;

      x = int'(word[50:39]);
      y = int'(word[62:51]);
      dose = int'(word[38:23]);

      temperature_value = temperature(x, y);
      corrected = ((longint'(dose) * longint'(dose_factor(temperature_value))) >> 15);
      if (corrected > CELL_MAX) begin
        corrected = CELL_MAX;
        dose_clamped |= !readout;
      end
      dose_field = readout ? 16'(temperature_value) : 16'(corrected);

      heat = ((longint'(dose) * longint'(heat_gain)) >> 8);
      if (heat > CELL_MAX) begin
        heat = CELL_MAX;
      end
      row = (y >> 5);
      column = (x >> 5);
      deposited = grid[row][column] + int'(heat);
      grid[row][column] = (deposited > CELL_MAX) ? CELL_MAX : deposited;

      if (word[63]) begin
        step();
      end
      return {word[63:39], dose_field, word[22:0]};
    endfunction

    // Four-neighbour diffusion step, every cell from the old grid
    function void step();
      int centre;
      int neighbours;
      int value;

      foreach (grid[row, column]) begin
        centre = grid[row][column];
        neighbours = cell_value(row - 1, column) + cell_value(row + 1, column) + cell_value(row, column - 1) +
                     cell_value(row, column + 1);
        value = centre + (((neighbours - 4 * centre) * diffusion) >>> 8);
        if (value < 0) begin
          value = 0;
        end
        if (value > CELL_MAX) begin
          value = CELL_MAX;
        end
        stepped[row][column] = value;
      end
      grid = stepped;
    endfunction

  endclass

endpackage
