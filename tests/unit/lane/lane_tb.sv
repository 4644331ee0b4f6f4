// ============================================================================
// lane_tb.sv : row decoder lane bench against reference vectors
// ============================================================================

`timescale 1ns / 1ps

module lane_tb;

  // Start to done, core cycles, for levels 0..3
  function automatic int latency(input logic [1:0] row_level);
    case (row_level)
      2'd0:    return 12;
      2'd1:    return 25;
      2'd2:    return 26;
      default: return 23;
    endcase
  endfunction

  localparam int MAX_ROWS    = 65536;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   level = '0;
  logic [6:0]   row = '0;
  logic [127:0] llr = '0;
  logic         done;
  logic [6:0]   done_row;
  logic [9:0]   label;
  logic [127:0] spectrum_code;
  logic         busy;

  always #6.25 clk = ~clk;

  // Clock gate as in the top, passing the start cycle and every busy cycle
  logic gate_enable;
  logic gate_latch;
  logic lane_clk;

  assign gate_enable = start | busy;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign lane_clk = clk & gate_latch;

  gc_lane u_lane (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .start         (start),
    .level         (level),
    .row           (row),
    .llr           (llr),
    .done          (done),
    .done_row      (done_row),
    .label         (label),
    .spectrum_code (spectrum_code),
    .busy          (busy)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [271:0] vectors [MAX_ROWS + 1];
  string        vector_file;
  int           rows;
  int           errors = 0;
  int           checked [4];
  int           seed = 1;
  int           gap_min = 1;

  task automatic check_row(input int index, input int cycles);
    logic [1:0]   expect_level;
    logic [9:0]   expect_label;
    logic [127:0] expect_codes;

    expect_level = vectors[index][269:268];
    expect_label = vectors[index][137:128];
    expect_codes = vectors[index][127:0];

    if (cycles != latency(expect_level)) begin
      errors++;
      if (errors < 10) $display("row %0d level %0d: latency %0d, expected %0d", index, expect_level, cycles, latency(expect_level));
    end
    if (done_row != 7'(index)) begin
      errors++;
      if (errors < 10) $display("row %0d: done_row %0d", index, done_row);
    end
    if (label !== expect_label) begin
      errors++;
      if (errors < 10) $display("row %0d level %0d: label %h, expected %h", index, expect_level, label, expect_label);
    end
    if ((expect_level == 2'd3) && (spectrum_code !== expect_codes)) begin
      errors++;
      if (errors < 10) $display("row %0d: spectrum %h, expected %h", index, spectrum_code, expect_codes);
    end
    checked[expect_level]++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL no +vectors file");
      $finish;
    end
    for (int level_index = 0; level_index < 4; level_index++) checked[level_index] = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_min));
    $readmemh(vector_file, vectors);
    rows = int'(vectors[0]);
    if ((rows < 1) || (rows > MAX_ROWS)) begin
      $display("FAIL bad row count %0d", rows);
      $finish;
    end
    void'($urandom(seed));

    // Inputs change on the falling edge, away from the gated clock
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 1; index <= rows; index++) begin
      int cycles;
      int gap;

      // Row held for the start cycle only, then scrambled
      start = 1'b1;
      level = vectors[index][269:268];
      row   = 7'(index);
      llr   = vectors[index][267:140];
      @(negedge clk);
      start = 1'b0;
      level = 2'($urandom);
      row   = 7'($urandom);
      llr   = {$urandom, $urandom, $urandom, $urandom};

      cycles = 1;
      while (!done && (cycles < 64)) begin
        @(negedge clk);
        cycles++;
      end
      check_row(index, cycles);

      // Next start right after done at the closest, the lane clock stopped
      gap = gap_min + ($urandom % 6);
      repeat (gap) @(negedge clk);
      if (busy || done) begin
        errors++;
        $display("row %0d: busy %b done %b after the done cycle", index, busy, done);
      end
    end

    $display("rows checked: level 0 %0d, level 1 %0d, level 2 %0d, level 3 %0d",
             checked[0], checked[1], checked[2], checked[3]);
    $display("latency: level 0 %0d, level 1 %0d, level 2 %0d, level 3 %0d",
             latency(0), latency(1), latency(2), latency(3));
    if (errors == 0) $display("PASS lane");
    else             $display("FAIL lane %0d errors", errors);
    $finish;
  end

endmodule
