module carry_save_tree #(
  parameter int ROWS = 6,
  parameter int OUTPUT_ROWS = 2,
  parameter int WIDTH = 22
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // each level turns every group of three rows into a sum row and a carry row
  for (genvar level = 0; level < LEVELS; level++) begin : compress
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      wire [WIDTH-1:0] first = stage[level][3*group];
      wire [WIDTH-1:0] second = stage[level][3*group+1];
      wire [WIDTH-1:0] third = stage[level][3*group+2];
      wire [WIDTH-2:0] majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);

      assign stage[level+1][2*group] = first ^ second ^ third;
      assign stage[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : pass
      assign stage[level+1][row-GROUPS] = stage[level][row];
    end

    for (genvar row = ROWS - GROUPS; row < ROWS; row++) begin : clear
      assign stage[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUTPUT_ROWS; row++) begin : result
    if (row < ROWS) begin : used
      assign reduced[row] = stage[LEVELS][row];
    end else begin : empty
      assign reduced[row] = '0;
    end
  end

endmodule
