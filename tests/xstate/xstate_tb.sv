// ============================================================================
// xstate_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF_NS     = 6.25;
  localparam real CHANNEL_HALF_NS  = 12.5;
  localparam real CHANNEL_PHASE_NS = 3.3;
  localparam real UNKNOWN_NS       = 51.1;
  localparam real RESET_NS         = 200.0;
  localparam real RESET_ACT_NS     = 1.0;
  localparam int  READY_LOW_CYCLES = 32;
  localparam int  IDLE_CYCLES      = 120;
  localparam int  ACCEPT_LIMIT     = 400;
  localparam int  REPORT_LIMIT     = 10;

  int unsigned seed;
  int unsigned state;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        ch_clk     = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_ch_n   = 1'bx;
  logic [15:0] ch_data    = 'x;
  logic        ch_valid   = 1'bx;
  wire         ch_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready  = 1'bx;
  logic        scan_en    = 1'bx;
  logic        scan_mode  = 1'bx;
  logic [8:0]  scan_in    = 'x;
  wire  [8:0]  scan_out;

  gc_decoder dut (
    .clk        (clk),
    .ch_clk     (ch_clk),
    .rst_core_n (rst_core_n),
    .rst_ch_n   (rst_ch_n),
    .ch_data    (ch_data),
    .ch_valid   (ch_valid),
    .ch_ready   (ch_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF_NS) clk = ~clk;

  // Channel edges offset from core edges
  initial begin
    #(CHANNEL_PHASE_NS);
    forever #(CHANNEL_HALF_NS) ch_clk = ~ch_clk;
  end

  // ==========================================================================
  // Probe samples
  // ==========================================================================

  // The probes that tests/xstate/instrument.py adds to the RTL copy read
  // armed and wait on sample. Samples fall on the falling edges, half a
  // cycle away from every register update.
  bit   armed        = 1'b0;
  int   sample_count = 0;
  event sample;

  task automatic take_sample();
    sample_count = sample_count + 1;
    -> sample;
  endtask

  always @(negedge clk) begin
    if (armed) begin
      take_sample();
    end
  end

  always @(negedge ch_clk) begin
    if (armed) begin
      take_sample();
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  bit    checking      = 1'b0;
  int    samples       = 0;
  int    unknown_count = 0;
  int    rule_count    = 0;
  string first_failure = "";

  task automatic note_failure(input string message);
    if (first_failure == "") begin
      first_failure = message;
    end
    if (unknown_count + rule_count <= REPORT_LIMIT) begin
      $display("ERROR %0.1f ns %s", $realtime, message);
    end
  endtask

  task automatic check_outputs(input string edge_name);
    samples = samples + 1;
    if ($isunknown(ch_ready)) begin
      unknown_count = unknown_count + 1;
      note_failure($sformatf("ch_ready = %b at %s", ch_ready, edge_name));
    end
    if ($isunknown(out_valid)) begin
      unknown_count = unknown_count + 1;
      note_failure($sformatf("out_valid = %b at %s", out_valid, edge_name));
    end
    if ($isunknown(out_last)) begin
      unknown_count = unknown_count + 1;
      note_failure($sformatf("out_last = %b at %s", out_last, edge_name));
    end
    if ($isunknown(scan_out)) begin
      unknown_count = unknown_count + 1;
      note_failure($sformatf("scan_out = %b at %s", scan_out, edge_name));
    end

    // No port accepts a transfer while the logic behind it is in reset
    if (rst_ch_n === 1'b0 && ch_ready !== 1'b0) begin
      rule_count = rule_count + 1;
      note_failure($sformatf("ch_ready = %b while rst_ch_n is low at %s", ch_ready, edge_name));
    end
    if (rst_core_n === 1'b0 && out_valid !== 1'b0) begin
      rule_count = rule_count + 1;
      note_failure($sformatf("out_valid = %b while rst_core_n is low at %s", out_valid, edge_name));
    end

    // No codeword is sent, so no beat may leave
    if (out_valid === 1'b1) begin
      rule_count = rule_count + 1;
      note_failure($sformatf("out_valid high without a codeword at %s", edge_name));
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_outputs("clk edge");
    end
  end

  always @(posedge ch_clk) begin
    if (checking) begin
      check_outputs("ch_clk edge");
    end
  end

  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // Held low at first, so that a flop without reset stays unknown
  bit ready_random = 1'b0;

  initial begin
    wait (rst_core_n === 1'b1);
    repeat (READY_LOW_CYCLES) begin
      @(posedge clk);
    end
    ready_random = 1'b1;
  end

  always @(posedge clk) begin
    if (ready_random) begin
      out_ready <= $urandom_range(1, 0);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is checked just after it has acted and again just after its
  // release, ahead of the next clock edge.
  task automatic pulse_reset(input bit core, input bit channel, input string name);
    $display("XSTATE %s low at %0.1f ns", name, $realtime);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (channel) begin
      rst_ch_n = 1'b0;
    end
    #(RESET_ACT_NS);
    check_outputs({name, " asserted"});
    take_sample();
    #(RESET_NS - RESET_ACT_NS);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (channel) begin
      rst_ch_n = 1'b1;
    end
    #0.1;
    check_outputs({name, " released"});
    take_sample();
  endtask

  // ==========================================================================
  // Channel words
  // ==========================================================================

  int accepted      = 0;
  bit channel_reset = 1'b0;

  // A channel reset drops the rest of the packet, so the word is given up
  task automatic send_word(input logic [15:0] word);
    int waited;

    ch_valid <= 1'b1;
    ch_data  <= word;
    waited = 0;
    @(posedge ch_clk);
    while (ch_ready !== 1'b1 && !channel_reset) begin
      waited = waited + 1;
      if (waited == ACCEPT_LIMIT) begin
        $display("XSTATE FAIL word %0d (%h) not accepted in %0d ch_clk cycles", accepted, word, ACCEPT_LIMIT);
        $fatal(1);
      end
      @(posedge ch_clk);
    end
    if (!channel_reset) begin
      accepted = accepted + 1;
    end
    ch_valid <= 1'b0;
    ch_data  <= 'x;

    // Random gap
    repeat ($urandom_range(2, 0)) begin
      @(posedge ch_clk);
    end
  endtask

  task automatic send_skipped(input int length);
    send_word({4'h3, 12'(length)});
    for (int word = 0; word < length && !channel_reset; word++) begin
      send_word(16'($urandom));
    end
  endtask

  task automatic send_config();
    send_word(16'h2005);
    send_word(16'h3210);
    send_word(16'h7654);
    send_word(16'hba98);
    send_word(16'hfedc);
    send_word(16'h0001);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed;
    void'($urandom(state));

    // Every input unknown, clocks running
    #(UNKNOWN_NS);

    // Both resets at their minimum length, checked from the moment they act.
    // Assertions in the RTL may fire on the unknown inputs before this line.
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    rst_core_n = 1'b0;
    rst_ch_n   = 1'b0;
    #(RESET_ACT_NS);
    $display("XSTATE resets applied at %0.1f ns", $realtime);
    armed    = 1'b1;
    checking = 1'b1;
    check_outputs("both resets asserted");
    take_sample();
    #(RESET_NS - RESET_ACT_NS);
    rst_core_n = 1'b1;
    rst_ch_n   = 1'b1;
    ch_valid   = 1'b0;
    out_ready  = 1'b0;
    #0.1;
    check_outputs("both resets released");
    take_sample();

    // Idle after release
    repeat (IDLE_CYCLES) begin
      @(posedge ch_clk);
    end

    // Configuration packet with identity mapping
    send_config();

    // Empty headers and one skipped packet
    send_word(16'h0000);
    send_word(16'h0000);
    send_skipped(2);
    send_word(16'h0000);

    // Core reset alone inside a packet, which the channel side discards
    fork
      send_skipped(40);
      begin
        repeat ($urandom_range(20, 5)) begin
          @(posedge ch_clk);
        end
        #($urandom_range(9000, 1000) / 1000.0);
        pulse_reset(1'b1, 1'b0, "rst_core_n");
      end
    join
    send_config();

    // Channel reset alone inside a packet, after which a header comes first
    fork
      send_skipped(40);
      begin
        repeat ($urandom_range(20, 5)) begin
          @(posedge ch_clk);
        end
        #($urandom_range(9000, 1000) / 1000.0);
        channel_reset = 1'b1;
        pulse_reset(1'b0, 1'b1, "rst_ch_n");
      end
    join
    channel_reset = 1'b0;
    send_config();
    send_word(16'h0000);

    repeat (IDLE_CYCLES) begin
      @(posedge ch_clk);
    end

    // Verdict
    if (unknown_count == 0 && rule_count == 0) begin
      $display("XSTATE PASS seed %0d, %0d output samples, %0d probe samples, %0d words accepted",
               seed, samples, sample_count, accepted);
      $finish;
    end
    $display("XSTATE FAIL seed %0d, %0d unknown and %0d rule failures in %0d output samples, first: %s",
             seed, unknown_count, rule_count, samples, first_failure);
    $fatal(1);
  end

endmodule
