// ============================================================================
// feed_collect_tb.sv : feed, lanes and collect bench on SRAM models
// ============================================================================

`timescale 1ns / 1ps

module feed_collect_tb;

  localparam int LANES = gc_pkg::LANES;
  localparam int SLOT  = 1;
  localparam int GAP   = 30;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = ~clk;

  function automatic int latency(input logic [1:0] row_level);
    case (row_level)
      2'd0:    return 12;
      2'd1:    return 25;
      2'd2:    return 26;
      default: return 23;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                     row_start = 1'b0;
  logic [6:0]               row_index = '0;
  logic [1:0]               level = '0;
  logic                     feed_en = 1'b0;
  logic                     llr_slot = 1'b0;
  logic                     llr_rd_cs;
  logic [8:0]               llr_rd_addr;
  logic [31:0]              llr0_rdata;
  logic [31:0]              llr1_rdata;
  logic                     coset_valid;
  logic [31:0]              coset_word;
  logic                     lane_valid;
  logic [LANES-1:0]         lane_select;
  logic [6:0]               lane_row;
  logic [1:0]               lane_level;
  logic [127:0]             lane_llr;
  logic                     hd_valid;
  logic [6:0]               hd_row;
  logic [31:0]              hd_word;
  logic [LANES-1:0]         lane_done;
  logic [LANES-1:0]         lane_busy;
  logic [7*LANES-1:0]       lane_done_row;
  logic [10*LANES-1:0]      lane_label;
  logic [128*LANES-1:0]     lane_spectrum;
  logic                     label_valid;
  logic [6:0]               label_row;
  logic [9:0]               label_bits;
  logic                     spec_rd_req = 1'b0;
  logic [6:0]               spec_rd_row = '0;
  logic                     spec_rd_half = 1'b0;
  logic [63:0]              spec_rd_data;
  logic                     spec_cs;
  logic                     spec_we;
  logic [8:0]               spec_addr;
  logic [31:0]              spec_wdata0;
  logic [31:0]              spec_wdata1;
  logic [31:0]              spec0_rdata;
  logic [31:0]              spec1_rdata;

  gc_sram_512x32 u_llr0 (
    .clk (clk), .p0_cs (1'b0), .p0_we (1'b0), .p0_addr (9'd0), .p0_wdata (32'd0), .p0_rdata (),
    .p1_cs (llr_rd_cs), .p1_addr (llr_rd_addr), .p1_rdata (llr0_rdata)
  );

  gc_sram_512x32 u_llr1 (
    .clk (clk), .p0_cs (1'b0), .p0_we (1'b0), .p0_addr (9'd0), .p0_wdata (32'd0), .p0_rdata (),
    .p1_cs (llr_rd_cs), .p1_addr (llr_rd_addr), .p1_rdata (llr1_rdata)
  );

  gc_sram_512x32 u_spectrum0 (
    .clk (clk), .p0_cs (spec_cs), .p0_we (spec_we), .p0_addr (spec_addr), .p0_wdata (spec_wdata0),
    .p0_rdata (spec0_rdata), .p1_cs (1'b0), .p1_addr (9'd0), .p1_rdata ()
  );

  gc_sram_512x32 u_spectrum1 (
    .clk (clk), .p0_cs (spec_cs), .p0_we (spec_we), .p0_addr (spec_addr), .p0_wdata (spec_wdata1),
    .p0_rdata (spec1_rdata), .p1_cs (1'b0), .p1_addr (9'd0), .p1_rdata ()
  );

  gc_feed u_feed (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_start   (row_start),
    .row_index   (row_index),
    .level       (level),
    .feed_en     (feed_en),
    .llr_slot    (llr_slot),
    .llr_rd_cs   (llr_rd_cs),
    .llr_rd_addr (llr_rd_addr),
    .llr0_rdata  (llr0_rdata),
    .llr1_rdata  (llr1_rdata),
    .coset_valid (coset_valid),
    .coset_word  (coset_word),
    .lane_valid  (lane_valid),
    .lane_select (lane_select),
    .lane_row    (lane_row),
    .lane_level  (lane_level),
    .lane_llr    (lane_llr),
    .hd_valid    (hd_valid),
    .hd_row      (hd_row),
    .hd_word     (hd_word)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic gate_latch;
    logic lane_clk;

    // Clock gate as in the top, enable from the start and busy
    always_latch begin
      if (!clk) begin
        gate_latch = lane_select[i] | lane_busy[i];
      end
    end

    assign lane_clk = clk & gate_latch;

    gc_lane u_lane (
      .clk           (lane_clk),
      .rst_n         (rst_n),
      .start         (lane_select[i]),
      .level         (lane_level),
      .row           (lane_row),
      .llr           (lane_llr),
      .done          (lane_done[i]),
      .done_row      (lane_done_row[7 * i +: 7]),
      .label         (lane_label[10 * i +: 10]),
      .spectrum_code (lane_spectrum[128 * i +: 128]),
      .busy          (lane_busy[i])
    );
  end

  gc_collect u_collect (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_done     (lane_done),
    .lane_done_row (lane_done_row),
    .lane_label    (lane_label),
    .lane_spectrum (lane_spectrum),
    .level         (level),
    .label_valid   (label_valid),
    .label_row     (label_row),
    .label_bits    (label_bits),
    .spec_rd_req   (spec_rd_req),
    .spec_rd_row   (spec_rd_row),
    .spec_rd_half  (spec_rd_half),
    .spec_rd_data  (spec_rd_data),
    .spec_cs       (spec_cs),
    .spec_we       (spec_we),
    .spec_addr     (spec_addr),
    .spec_wdata0   (spec_wdata0),
    .spec_wdata1   (spec_wdata1),
    .spec0_rdata   (spec0_rdata),
    .spec1_rdata   (spec1_rdata)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0]  image0 [512];
  logic [31:0]  image1 [512];
  logic [207:0] rows [512];
  string        directory;
  int           errors = 0;
  longint       cycle = 0;
  longint       start_cycle [128];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [31:0] llr_word(input int w);
    int address;
    address = SLOT * 256 + (w >> 1);
    return (w & 1) ? image1[address] : image0[address];
  endfunction

  function automatic logic [127:0] received_row(input int r);
    return {llr_word(4 * r + 3), llr_word(4 * r + 2), llr_word(4 * r + 1), llr_word(4 * r)};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 12) $display("%0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Coset unit stand-in, answers in cycle T+3
  // --------------------------------------------------------------------------

  logic       fed;
  logic [3:0] request_valid;
  logic [6:0] request_row [4];
  logic [1:0] request_level [4];

  assign fed = row_start & feed_en;

  always @(posedge clk) begin
    request_valid    <= {request_valid[2:0], fed};
    request_row[0]   <= row_index;
    request_level[0] <= level;
    for (int s = 1; s < 4; s++) begin
      request_row[s]   <= request_row[s - 1];
      request_level[s] <= request_level[s - 1];
    end
  end

  assign coset_valid = request_valid[2];
  assign coset_word  = request_valid[2] ? rows[128 * request_level[2] + request_row[2]][191:160] : $urandom;

  // --------------------------------------------------------------------------
  // Monitors, sampled on the falling edge
  // --------------------------------------------------------------------------

  int expect_label_row = 0;
  int labels_seen = 0;
  int broadcasts_seen = 0;
  int hard_seen = 0;

  always @(negedge clk) begin
    if (rst_n) begin

      // Broadcast in cycle T+4
      if (lane_valid != request_valid[3]) fail("lane_valid out of step");
      if (lane_valid) begin
        logic [127:0] expect_llr;
        logic [127:0] received;
        logic [31:0]  coset;
        logic [LANES-1:0] expect_select;
        received = received_row(request_row[3]);
        coset    = rows[128 * request_level[3] + request_row[3]][191:160];
        for (int j = 0; j < 32; j++) begin
          expect_llr[4 * j +: 4] = coset[j] ? 4'(-received[4 * j +: 4]) : received[4 * j +: 4];
        end
        expect_select = '0;
        expect_select[request_row[3] % LANES] = 1'b1;
        if (lane_llr !== expect_llr)                fail($sformatf("row %0d: lane_llr", request_row[3]));
        if (lane_row !== request_row[3])            fail("lane_row");
        if (lane_level !== request_level[3])        fail("lane_level");
        if (lane_select !== expect_select)          fail($sformatf("row %0d: lane_select %h", request_row[3], lane_select));
        broadcasts_seen++;
      end else if (lane_select != '0) begin
        fail("lane_select without lane_valid");
      end

      // Hard decisions of level 0
      if (hd_valid != (request_valid[3] && (request_level[3] == 2'd0))) fail("hd_valid");
      if (hd_valid) begin
        if (hd_row !== request_row[3]) fail("hd_row");
        if (hd_word !== rows[request_row[3]][159:128]) fail($sformatf("row %0d: hd_word", request_row[3]));
        hard_seen++;
      end

      // Label stream in row order, fixed latency
      if (label_valid) begin
        logic [9:0] expect_bits;
        expect_bits = rows[128 * level + expect_label_row][201:192];
        if (label_row != 7'(expect_label_row)) fail($sformatf("label row %0d, expected %0d", label_row, expect_label_row));
        if (label_bits !== expect_bits) fail($sformatf("level %0d row %0d: label %h, expected %h", level, label_row, label_bits, expect_bits));
        if (cycle != start_cycle[label_row] + latency(level) + 1) fail($sformatf("row %0d: label at %0d, lane start %0d", label_row, cycle, start_cycle[label_row]));
        expect_label_row++;
        labels_seen++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL no +vectors directory");
      $finish;
    end
    $readmemh({directory, "/llr0.hex"}, image0);
    $readmemh({directory, "/llr1.hex"}, image1);
    $readmemh({directory, "/rows.hex"}, rows);
    for (int a = 0; a < 512; a++) begin
      u_llr0.u_sram.memory[a] = image0[a];
      u_llr1.u_sram.memory[a] = image1[a];
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Row phases of the four levels, one row every two cycles
    for (int row_level = 0; row_level < 4; row_level++) begin
      expect_label_row = 0;
      level            = 2'(row_level);
      for (int r = 0; r < 128; r++) begin
        row_start      = 1'b1;
        feed_en        = 1'b1;
        llr_slot       = 1'(SLOT);
        row_index      = 7'(r);
        start_cycle[r] = cycle + 4;
        @(negedge clk);
        row_start = 1'b0;
        feed_en   = 1'b0;
        llr_slot  = 1'($urandom);
        row_index = 7'($urandom);
        @(negedge clk);
      end
      while (expect_label_row < 128) @(negedge clk);
      repeat (GAP) @(negedge clk);
    end

    // Spectrum read-back, data two cycles after the request
    for (int r = 0; r < 128; r++) begin
      for (int half = 0; half < 2; half++) begin
        logic [127:0] codes;
        logic [63:0]  expect_data;
        codes        = rows[384 + r][127:0];
        expect_data  = {codes[64 + 32 * half +: 32], codes[32 * half +: 32]};
        spec_rd_req  = 1'b1;
        spec_rd_row  = 7'(r);
        spec_rd_half = 1'(half);
        @(negedge clk);
        spec_rd_req  = 1'b0;
        spec_rd_row  = 7'($urandom);
        @(negedge clk);
        if (spec_rd_data !== expect_data) fail($sformatf("row %0d half %0d: spectrum %h, expected %h", r, half, spec_rd_data, expect_data));
      end
    end

    $display("broadcasts %0d, hard decision words %0d, labels %0d, spectrum reads 256",
             broadcasts_seen, hard_seen, labels_seen);
    if ((broadcasts_seen != 512) || (hard_seen != 128) || (labels_seen != 512)) fail("missing transfers");
    if (errors == 0) $display("PASS feed collect");
    else             $display("FAIL feed collect %0d errors", errors);
    $finish;
  end

endmodule
