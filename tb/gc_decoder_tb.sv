// ============================================================================
// gc_decoder_tb.sv : self-checking decoder testbench
// ============================================================================

`timescale 1ns / 1ps

module gc_decoder_tb;

  import gc_bench_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int CHANNEL_CAPACITY = 1 << 18;
  localparam int EXPECT_CAPACITY  = 1 << 16;
  localparam int LIBRARY_CAPACITY = 512;
  localparam int WATCHDOG_CYCLES  = 30000;
  localparam int QUIET_CYCLES     = 3000;

  // Workload: codewords at the channel's pace before the first stall, stalls
  // close enough to keep the channel backed up and their spacing, stalls in
  // all, how long ch_ready stays low before a release, and the shortest run
  // of back-to-back codewords that the run must reach
  localparam int WORKLOAD_PASSES   = 3;
  localparam int STEADY_CODEWORDS  = 4;
  localparam int CLOSE_STALLS      = 4;
  localparam int CLOSE_DELAY_MAX   = 1000;
  localparam int STALL_COUNT       = 9;
  localparam int STALL_LOW_MIN     = 100;
  localparam int STALL_LOW_MAX     = 800;
  localparam int BACK_TO_BACK_MIN  = 8;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_WORKLOAD
  } ready_mode_t;

  typedef enum int {
    PHASE_HIGH,
    PHASE_LOW,
    PHASE_TOGGLE
  } ready_phase_t;

  typedef enum int {
    STALL_AT_LAST,
    STALL_AFTER_DELAY,
    STALL_AT_BEAT,
    STALL_AFTER_READY
  } stall_start_t;

  string       test_name;
  string       case_name;
  int unsigned seed;
  int          repeats;
  real         period_ns;
  real         clock_half_ns;
  real         channel_half_ns;
  real         channel_phase_ns;
  real         time_limit_ns;
  bit          settings_ready = 1'b0;
  bit          checks_enabled = 1'b0;
  bit          failed         = 1'b0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        ch_clk     = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ch_n   = 1'b1;
  logic [15:0] ch_data    = '0;
  logic        ch_valid   = 1'b0;
  wire         ch_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready  = 1'b0;
  logic        scan_mode  = 1'b0;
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
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Case files and codeword library
  // ==========================================================================

  logic [31:0] channel_file  [CHANNEL_CAPACITY];
  logic [32:0] expect_file   [EXPECT_CAPACITY];
  logic [31:0] codeword_file [LIBRARY_CAPACITY + 1];
  int          channel_count;
  int          expect_count;
  int          codeword_count;

  logic [31:0] part_channel   [CHANNEL_CAPACITY];
  logic [32:0] part_expect    [EXPECT_CAPACITY];
  logic [31:0] part_codewords [LIBRARY_CAPACITY + 1];

  logic [31:0] library_rows       [LIBRARY_CAPACITY][ROWS];
  logic [31:0] library_status     [LIBRARY_CAPACITY];
  bit          library_has_status [LIBRARY_CAPACITY];
  logic [15:0] library_llr        [LIBRARY_CAPACITY][CODEWORD_WORDS];
  int          library_size;
  packet_t     case_packets [$];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Settings the design should hold
  logic [63:0]  belief_mapping         = IDENTITY_MAPPING;
  status_mode_t belief_status          = STATUS_ON;
  bit           belief_mapping_unknown = 1'b0;
  logic [63:0]  previous_mapping       = IDENTITY_MAPPING;
  status_mode_t previous_status        = STATUS_ON;
  bit           previous_unknown       = 1'b0;
  real          config_commit_ns       = -1.0e9;
  bit           core_window            = 1'b0;

  // Channel source
  packet_t      plan_q [$];
  packet_t      current               = null;
  int           current_position      = 0;
  int           gap_remaining         = 0;
  bit           presenting            = 1'b0;
  bit           channel_abort         = 1'b0;
  bit           source_paused         = 1'b0;
  bit           first_word_accepted   = 1'b0;
  bit           isolated              = 1'b0;
  int           source_valid_percent  = 100;
  int           scenario_valid_percent = 100;
  int           packet_serial         = 0;
  int           scenario_serial       = 0;
  int           last_library          = -1;
  longint       words_accepted        = 0;
  real          last_accept_ns        = 0.0;

  // Resets
  packet_t      trigger_q [$];
  event         trigger_event;
  bit           reset_active          = 1'b0;
  int           core_low_edges        = 0;
  int           channel_high_edges    = 0;
  int           resets_applied        = 0;

  // Expected output
  expectation_t expect_q [$];
  int           expectation_serial    = 0;
  expectation_t candidates [$];
  bit           candidate_on [$];
  bit           candidate_off [$];
  int           output_beat_index     = 0;
  bit           output_unclean        = 1'b0;
  bit           held_pending          = 1'b0;
  logic [31:0]  held_data             = '0;
  logic         held_last             = 1'b0;
  longint       beats_checked         = 0;
  int           truncated_count       = 0;
  int           maybe_kept            = 0;
  int           maybe_lost            = 0;

  // Completed codewords in output order
  int           completed_library      [$];
  longint       completed_last_cycle   [$];
  real          completed_last_ns      [$];
  longint       completed_accept_cycle [$];
  real          completed_accept_ns    [$];
  bit           completed_clean        [$];

  // Output ready pattern
  ready_mode_t  ready_mode            = READY_HIGH;
  ready_phase_t ready_phase           = PHASE_HIGH;
  int           ready_phase_remaining = 0;
  int           ready_high_percent    = 100;
  int           ready_low_percent     = 0;
  int           ready_high_max        = 100;
  int           ready_low_max         = 10;
  int           force_ready_edges     = 0;
  bit           ready_hold_low        = 1'b0;

  // Workload stalls
  int           stalls_done           = 0;
  bit           stall_active          = 1'b0;
  bit           stall_started         = 1'b0;
  int           stall_after           = 0;
  stall_start_t stall_start           = STALL_AT_LAST;
  int           stall_delay           = 0;
  int           stall_beat            = 0;
  int           stall_hold            = STALL_LOW_MIN;
  longint       stall_ready_cycle     = -1;
  int           stall_low_cycles      = 0;

  // Time base
  longint       clk_count             = 0;
  longint       last_progress_cycle   = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, core cycle %0d, test %s, seed %0d)",
               message, $realtime, clk_count, test_name, seed);
    end
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic real round_ps(real value_ns);
    return $floor(value_ns * 1000.0 + 0.5) / 1000.0;
  endfunction

  function automatic int unsigned name_hash(string name);
    int unsigned hash = 17;
    for (int index = 0; index < name.len(); index++) begin
      hash = hash * 31 + int'(name[index]);
    end
    return hash;
  endfunction

  function automatic logic [15:0] channel_word(int index);
    return channel_file[1 + index][15:0];
  endfunction

  // Distance from a time to the nearest edge of a clock
  function automatic real edge_distance(real time_ns, real phase_ns, real half_ns);
    real offset;
    real position;
    offset = time_ns - phase_ns;
    if (offset < 0.0) begin
      return -offset;
    end
    position = offset - half_ns * $floor(offset / half_ns);
    return (position < half_ns - position) ? position : half_ns - position;
  endfunction

  function automatic bit clear_of_edges(real time_ns);
    return edge_distance(time_ns, clock_half_ns, clock_half_ns) > 0.2
        && edge_distance(time_ns, channel_phase_ns, channel_half_ns) > 0.2;
  endfunction

  // Assertion time whose assertion and release both avoid clock edges
  function automatic real reset_start(real wanted_ns);
    real start_ns;
    start_ns = round_ps(wanted_ns);
    for (int attempt = 0; attempt < 100; attempt++) begin
      if (clear_of_edges(start_ns) && clear_of_edges(start_ns + RESET_NS)) begin
        return start_ns;
      end
      start_ns = start_ns + 0.31;
    end
    return start_ns;
  endfunction

  function automatic bit must_pending();
    foreach (expect_q[index]) begin
      if (expect_q[index].fate == FATE_MUST) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit output_pending();
    foreach (expect_q[index]) begin
      if (expect_q[index].fate != FATE_LOST) begin
        return 1'b1;
      end
    end
    return output_beat_index != 0;
  endfunction

  function automatic bit earlier_work_pending(int serial);
    foreach (expect_q[index]) begin
      if (expect_q[index].fate == FATE_MUST && expect_q[index].packet.serial < serial) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit source_finished();
    return plan_q.size() == 0 && (current == null || current_position >= current.length);
  endfunction

  function automatic string describe(expectation_t expectation);
    return $sformatf("codeword %0d (library %0d, packet %0d, scenario %0d)",
                     expectation.serial, expectation.library_entry,
                     expectation.packet.serial, expectation.packet.scenario);
  endfunction

  // ==========================================================================
  // Settings and case loading
  // ==========================================================================

  function automatic string default_case(string test);
    case (test)
      "workload"     : return "workload";
      "errors"       : return "errors,negative_spectrum";
      "config"       : return "config";
      "backpressure" : return "backpressure";
      "idle_single"  : return "idle_single";
      "same_slot"    : return "same_slot";
      default        : return "reset";
    endcase
  endfunction

  task automatic read_settings();
    real variation;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= plusarg");
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = default_case(test_name);
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 12.5;
    end
    if (!$value$plusargs("repeat=%d", repeats)) begin
      repeats = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = name_hash(test_name);
    end
    void'($urandom(seed));

    // Channel clock within 1% of 25 ns, asynchronous phase
    variation        = real'(random_range(-900, 900)) / 100000.0;
    clock_half_ns    = round_ps(period_ns / 2.0);
    channel_half_ns  = round_ps(12.5 * (1.0 + variation));
    channel_phase_ns = round_ps(real'(random_range(1, 24999)) / 1000.0);

    $display("bench: test %s, case %s, seed %0d, clk %0.3f ns, ch_clk %0.3f ns, phase %0.3f ns",
             test_name, case_name, seed, 2.0 * clock_half_ns, 2.0 * channel_half_ns,
             channel_phase_ns);
  endtask

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Each folder's channel words follow the previous folder's, so its header
  // indices are moved by the words already loaded
  task automatic append_case(string name);
    string folder;
    int    words;
    int    beats;
    int    codewords;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "channel.hex"}) || !file_exists({folder, "expect.hex"})
        || !file_exists({folder, "codewords.hex"})) begin
      fail({"case files missing in ", folder});
    end

    // Entries past a file's end keep their old contents, which are never read
    $readmemh({folder, "channel.hex"}, part_channel);
    $readmemh({folder, "expect.hex"}, part_expect);
    $readmemh({folder, "codewords.hex"}, part_codewords);
    words     = int'(part_channel[0]);
    beats     = int'(part_expect[0][31:0]);
    codewords = int'(part_codewords[0]);
    if (words < 1 || channel_count + words >= CHANNEL_CAPACITY) begin
      fail($sformatf("%s channel.hex count %0d out of range", name, words));
    end
    if (beats < 1 || expect_count + beats >= EXPECT_CAPACITY) begin
      fail($sformatf("%s expect.hex count %0d out of range", name, beats));
    end
    if (codewords < 1 || codeword_count + codewords > LIBRARY_CAPACITY) begin
      fail($sformatf("%s codewords.hex count %0d out of range", name, codewords));
    end

    for (int index = 1; index <= words; index++) begin
      channel_file[channel_count + index] = part_channel[index];
    end
    for (int index = 1; index <= beats; index++) begin
      expect_file[expect_count + index] = part_expect[index];
    end
    for (int index = 1; index <= codewords; index++) begin
      codeword_file[codeword_count + index] = part_codewords[index] + 32'(channel_count);
    end
    channel_count  = channel_count + words;
    expect_count   = expect_count + beats;
    codeword_count = codeword_count + codewords;
  endtask

  task automatic load_case();
    string name;
    channel_count  = 0;
    expect_count   = 0;
    codeword_count = 0;

    // Folders separated by commas
    name = "";
    for (int index = 0; index <= case_name.len(); index++) begin
      if (index == case_name.len() || case_name[index] == ",") begin
        append_case(name);
        name = "";
      end else begin
        name = {name, string'(case_name[index])};
      end
    end
    channel_file[0]  = 32'(channel_count);
    expect_file[0]   = 33'(expect_count);
    codeword_file[0] = 32'(codeword_count);

    parse_case();
    $display("bench: case %s holds %0d channel words, %0d codewords, %0d beats",
             case_name, channel_count, codeword_count, expect_count);
  endtask

  // Split the case stream into packets and build the codeword library
  task automatic parse_case();
    int          position;
    int          codeword;
    int          beat;
    logic [15:0] header;
    logic [15:0] soft_word;
    logic [15:0] llr_word;
    logic [32:0] entry;
    logic [63:0] committed_mapping;
    bit          committed_status;
    bit          last_expected;
    packet_t     packet;

    position          = 0;
    codeword          = 0;
    beat              = 0;
    committed_mapping = IDENTITY_MAPPING;
    committed_status  = 1'b1;

    while (position < channel_count) begin
      header        = channel_word(position);
      packet        = new();
      packet.kind   = PACKET_RAW;
      packet.first  = position;
      packet.length = 1 + int'(header[11:0]);
      if (position + packet.length > channel_count) begin
        packet.length = channel_count - position;
      end

      // Codeword packet
      if (header == CODEWORD_HEADER && packet.length == 1 + CODEWORD_WORDS) begin
        if (codeword >= codeword_count || int'(codeword_file[1 + codeword]) != position) begin
          fail($sformatf("codewords.hex entry %0d does not give header index %0d", codeword, position));
        end
        packet.library_entry = codeword;
        for (int word = 0; word < CODEWORD_WORDS; word++) begin
          soft_word = channel_word(position + 1 + word);
          for (int nibble = 0; nibble < 4; nibble++) begin
            llr_word[4 * nibble +: 4] = stored_llr(committed_mapping, soft_word[4 * nibble +: 4]);
          end
          library_llr[codeword][word] = llr_word;
        end
        library_has_status[codeword] = committed_status;
        for (int row = 0; row < ROWS; row++) begin
          if (beat >= expect_count) begin
            fail($sformatf("expect.hex ends inside codeword %0d", codeword));
          end
          entry         = expect_file[1 + beat];
          last_expected = !committed_status && row == ROWS - 1;
          if (entry[32] != last_expected) begin
            fail($sformatf("expect.hex beat %0d has out_last %0d", beat, entry[32]));
          end
          library_rows[codeword][row] = entry[31:0];
          beat++;
        end
        if (committed_status) begin
          entry = expect_file[1 + beat];
          if (beat >= expect_count || !entry[32]) begin
            fail($sformatf("expect.hex beat %0d is not a status word", beat));
          end
          library_status[codeword] = entry[31:0];
          beat++;
        end
        codeword++;
      end

      // Configuration packet, in force from the next codeword header
      if (header == CONFIG_HEADER && packet.length == 1 + CONFIG_WORDS) begin
        for (int word = 0; word < 4; word++) begin
          committed_mapping[16 * word +: 16] = channel_word(position + 1 + word);
        end
        soft_word        = channel_word(position + 5);
        committed_status = soft_word[0];
      end

      case_packets.push_back(packet);
      position = position + packet.length;
    end

    if (codeword != codeword_count) begin
      fail($sformatf("channel.hex holds %0d codewords, codewords.hex %0d", codeword, codeword_count));
    end
    if (beat != expect_count) begin
      fail($sformatf("expect.hex holds %0d beats, the codewords give %0d", expect_count, beat));
    end
    library_size = codeword;
  endtask

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  function automatic packet_t new_packet(packet_kind_t kind);
    packet_t packet;
    packet               = new();
    packet.kind          = kind;
    packet.serial        = ++packet_serial;
    packet.scenario      = scenario_serial;
    packet.valid_percent = scenario_valid_percent;
    return packet;
  endfunction

  function automatic int pick_library();
    int library_entry;
    int tries;
    tries = 0;
    do begin
      library_entry = random_range(0, library_size - 1);
      tries++;
    end while ((!library_has_status[library_entry] || (library_entry == last_library && library_size > 1))
               && tries < 1000);
    if (!library_has_status[library_entry]) begin
      fail("case has no codeword with a status word for the reset runs");
    end
    last_library = library_entry;
    return library_entry;
  endfunction

  function automatic packet_t codeword_packet();
    packet_t packet;
    packet               = new_packet(PACKET_CODEWORD);
    packet.length        = 1 + CODEWORD_WORDS;
    packet.library_entry = pick_library();
    return packet;
  endfunction

  function automatic logic [63:0] random_permutation();
    logic [3:0]  entries [16];
    logic [3:0]  swap;
    logic [63:0] mapping;
    int          other;
    for (int index = 0; index < 16; index++) begin
      entries[index] = 4'(index);
    end
    for (int index = 15; index > 0; index--) begin
      other          = random_range(0, index);
      swap           = entries[index];
      entries[index] = entries[other];
      entries[other] = swap;
    end
    for (int index = 0; index < 16; index++) begin
      mapping[4 * index +: 4] = entries[index];
    end
    return mapping;
  endfunction

  // Contents are fixed when the header is taken, from the settings then
  function automatic packet_t config_packet(bit keep_mapping);
    packet_t packet;
    packet              = new_packet(PACKET_CONFIG);
    packet.length       = 1 + CONFIG_WORDS;
    packet.keep_mapping = keep_mapping;
    return packet;
  endfunction

  function automatic packet_t junk_packet();
    packet_t     packet;
    int          length;
    logic [15:0] header;
    packet = new_packet(PACKET_JUNK);
    case (random_range(0, 3))
      0       : begin length = random_range(0, 6); header = {4'(random_range(3, 15)), 12'(length)}; end
      1       : begin length = 0;                  header = 16'h0000;                               end
      2       : begin length = 3;                  header = {4'h1, 12'(length)};                    end
      default : begin length = random_chance(50) ? 4 : 6;  header = {4'h2, 12'(length)};           end
    endcase
    packet.length = 1 + length;
    packet.words  = new[packet.length];
    packet.words[0] = header;
    for (int word = 1; word < packet.length; word++) begin
      packet.words[word] = 16'($urandom);
    end
    return packet;
  endfunction

  // ==========================================================================
  // Crafted codewords
  // ==========================================================================

  // A codeword decoded without failure leaves every plane a BCH codeword,
  // so its result rows are a codeword of the code to build errors on.
  function automatic int clean_library();
    int entries [$];
    for (int entry = 0; entry < library_size; entry++) begin
      if (library_has_status[entry] && !library_status[entry][31]) begin
        entries.push_back(entry);
      end
    end
    if (entries.size() == 0) begin
      fail("case has no codeword without a failure to build on");
    end
    return entries[random_range(0, entries.size() - 1)];
  endfunction

  // Weak errors that the decoder corrects, enough to saturate one level's
  // count. Level 0 gets one bit at magnitude 1 in every row. Levels 1 and 2
  // get t label errors in every plane, each the plane's monomial at
  // magnitude 2, as in the errors case.
  function automatic int saturated_entry(int level);
    logic [31:0] errors    [ROWS];
    int          magnitude [ROWS];
    int          order     [ROWS];
    int          base;
    int          entry;
    int          index;
    int          other;
    int          swap;
    int          row;
    int          column;
    int          amplitude;
    bit          code_bit;
    bit          error_bit;
    logic [15:0] llr_word;

    if (library_size >= LIBRARY_CAPACITY) begin
      fail("no library room for a crafted codeword");
    end
    base  = clean_library();
    entry = library_size;

    // Rows in random order
    for (row = 0; row < ROWS; row++) begin
      errors[row]    = '0;
      magnitude[row] = 7;
      order[row]     = row;
    end
    for (index = ROWS - 1; index > 0; index--) begin
      other        = random_range(0, index);
      swap         = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    // Error words
    if (level == 0) begin
      for (row = 0; row < ROWS; row++) begin
        errors[row]    = 32'd1 << random_range(0, 31);
        magnitude[row] = 1;
      end
    end else begin
      index = 0;
      for (int mask = 0; mask < 31; mask++) begin
        if ($countones(5'(mask)) == 4 - level) begin
          repeat (STRENGTH[level]) begin
            row            = order[index];
            errors[row]    = evaluation(mask);
            magnitude[row] = 2;
            index++;
          end
        end
      end
    end

    // Stored LLRs, expected rows and status
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
      row = word >> 3;
      for (int nibble = 0; nibble < 4; nibble++) begin
        column    = 4 * (word & 7) + nibble;
        code_bit  = library_rows[base][row][column];
        error_bit = errors[row][column];
        amplitude = error_bit ? magnitude[row] : 7;
        llr_word[4 * nibble +: 4] = 4'((code_bit ^ error_bit) ? -amplitude : amplitude);
      end
      library_llr[entry][word] = llr_word;
    end
    for (row = 0; row < ROWS; row++) begin
      library_rows[entry][row] = library_rows[base][row];
    end
    library_status[entry]     = status_word(errors);
    library_has_status[entry] = 1'b1;
    library_size++;
    $display("bench: crafted codeword %0d on library %0d, status %08h", entry, base, library_status[entry]);
    return entry;
  endfunction

  task automatic plan_saturation();
    packet_t packet;
    for (int level = 0; level < 3; level++) begin
      packet               = new_packet(PACKET_CODEWORD);
      packet.length        = 1 + CODEWORD_WORDS;
      packet.library_entry = saturated_entry(level);
      plan_q.push_back(packet);
    end
  endtask

  // ==========================================================================
  // Run plans
  // ==========================================================================

  // A repeated stream must not hold configuration packets, so that every
  // pass starts from the default settings
  task automatic plan_case();
    repeat (repeats) begin
      foreach (case_packets[index]) begin
        packet_t packet;
        packet               = new();
        packet.kind          = PACKET_RAW;
        packet.first         = case_packets[index].first;
        packet.length        = case_packets[index].length;
        packet.library_entry = case_packets[index].library_entry;
        if (repeats > 1 && channel_word(packet.first) == CONFIG_HEADER) begin
          fail("a case with configuration packets cannot be repeated");
        end
        packet.serial        = ++packet_serial;
        packet.valid_percent = source_valid_percent;
        if (isolated && packet.library_entry >= 0) begin
          packet.wait_idle  = 1'b1;
          packet.gap_cycles = random_range(1, 60);
        end
        plan_q.push_back(packet);
      end
    end
  endtask

  // Each reset scenario ends with a codeword that is offered from the first
  // cycle after the reset and must decode.
  task automatic add_scenario(reset_kind_t kind, packet_kind_t target_kind, int reset_word,
                              int reset_beat, real delay_ns, bit pause, real skew_ns,
                              bit backlog = 1'b0);
    packet_t target;
    packet_t post;
    packet_t packet;
    bit      channel_part;

    scenario_serial++;
    scenario_valid_percent = random_chance(50) ? 100 : random_range(40, 95);
    channel_part           = kind != RESET_CORE;

    // Random history
    repeat (random_range(0, 2)) begin
      plan_q.push_back(junk_packet());
    end
    if (random_chance(30)) begin
      plan_q.push_back(config_packet(1'b0));
      plan_q.push_back(codeword_packet());
    end

    // Complete codewords held in the block by a stalled output
    if (backlog) begin
      packet                = codeword_packet();
      packet.wait_idle      = 1'b1;
      packet.hold_ready_low = 1'b1;
      plan_q.push_back(packet);
      repeat (random_range(1, 2)) begin
        plan_q.push_back(codeword_packet());
      end
    end

    // Target with its reset
    if (target_kind == PACKET_CONFIG) begin
      target = config_packet(channel_part && reset_word >= 1 + CONFIG_WORDS && delay_ns < 2.0 * CROSSING_NS);
    end else begin
      target = codeword_packet();
    end
    target.gap_cycles       = random_range(12, 20);
    target.reset_kind       = kind;
    target.reset_word       = reset_word;
    target.reset_beat       = reset_beat;
    target.reset_delay_ns   = delay_ns;
    target.reset_pause      = pause;
    target.reset_skew_ns    = skew_ns;
    target.reset_wait_clear = kind != RESET_CHANNEL && reset_beat < 0 && !backlog;
    plan_q.push_back(target);

    // Codeword after the reset
    post                = codeword_packet();
    post.wait_for_reset = target;
    post.valid_percent  = 100;
    plan_q.push_back(post);
  endtask

  function automatic real small_delay();
    return real'(random_range(300, 30000)) / 1000.0;
  endfunction

  // Resets at word positions of codeword and configuration packets
  task automatic plan_positions(reset_kind_t kind, bit full);
    int  positions [$];
    real skew_ns;

    skew_ns   = 0.0;
    positions = full ? '{0, 1, 2, 3, random_range(4, 1022), 1023, 1024}
                     : '{0, 1, random_range(4, 1022), 1024};
    foreach (positions[index]) begin
      add_scenario(kind, PACKET_CODEWORD, positions[index], -1, small_delay(), random_chance(50), skew_ns);
    end

    // After the last word: crossing, decoding, draining
    add_scenario(kind, PACKET_CODEWORD, 1 + CODEWORD_WORDS, -1, small_delay(), 1'b1, skew_ns);
    add_scenario(kind, PACKET_CODEWORD, 1 + CODEWORD_WORDS, -1,
                 real'(random_range(2000, 20000)), 1'b1, skew_ns);
    add_scenario(kind, PACKET_CODEWORD, 1 + CODEWORD_WORDS, random_range(1, ROWS - 1),
                 small_delay(), 1'b1, skew_ns);

    // Configuration packet words, then after its last word. The source stops
    // at the reset position, because a configuration that completes just
    // before a channel reset leaves the mapping in force unknown.
    for (int word = 0; word <= 1 + CONFIG_WORDS; word++) begin
      if (full || word == 3 || word == 1 + CONFIG_WORDS) begin
        add_scenario(kind, PACKET_CONFIG, word, -1, small_delay(), 1'b1, skew_ns);
      end
    end
    add_scenario(kind, PACKET_CONFIG, 1 + CONFIG_WORDS, -1, real'(random_range(400, 3000)), 1'b1, skew_ns);

    // Both slots full and the output stalled
    add_scenario(kind, PACKET_CODEWORD, random_range(1, 1024), -1, small_delay(), 1'b1, skew_ns, 1'b1);
    add_scenario(kind, PACKET_CODEWORD, 1 + CODEWORD_WORDS, -1, real'(random_range(1000, 30000)),
                 1'b1, skew_ns, 1'b1);
  endtask

  // Resets swept in half core cycles across the crossing of a header word
  task automatic plan_sweep(reset_kind_t kind, int steps, int stride);
    real base_ns;
    base_ns = real'(random_range(300, 5900)) / 1000.0;
    for (int step = 0; step < steps; step++) begin
      add_scenario(kind, PACKET_CODEWORD, 1, -1, base_ns + real'(step * stride) * clock_half_ns,
                   1'b0, 0.0);
    end
  endtask

  // Channel resets swept across the crossing of a codeword's last word
  task automatic plan_last_word_sweep(int steps);
    for (int step = 0; step < steps; step++) begin
      add_scenario(RESET_CHANNEL, PACKET_CODEWORD, 1 + CODEWORD_WORDS, -1,
                   real'(random_range(300, 5900)) / 1000.0 + real'(step) * 2.0 * clock_half_ns,
                   1'b1, 0.0);
    end
  endtask

  task automatic set_ready_pattern(int high_percent, int low_percent, int high_max, int low_max);
    ready_mode         = READY_RANDOM;
    ready_high_percent = high_percent;
    ready_low_percent  = low_percent;
    ready_high_max     = high_max;
    ready_low_max      = low_max;
  endtask

  task automatic build_plan();
    case (test_name)
      "workload" : begin
        if (library_size < 8) begin
          fail("workload case needs at least 8 codewords");
        end
        if (!$value$plusargs("repeat=%d", repeats)) begin
          repeats = WORKLOAD_PASSES;
        end
        plan_next_stall();
        stall_after = STEADY_CODEWORDS;
        stall_start = stall_start_t'(random_range(0, 2));
        ready_mode  = READY_WORKLOAD;
        plan_case();
      end
      "errors" : begin
        set_ready_pattern(85, 10, 400, 8);
        plan_case();
        plan_saturation();
      end
      "config" : begin
        source_valid_percent = 80;
        set_ready_pattern(60, 20, 200, 40);
        plan_case();
      end
      "backpressure" : begin
        source_valid_percent = 70;
        set_ready_pattern(45, 40, 300, 3000);
        plan_case();
      end
      "idle_single", "same_slot" : begin
        isolated = 1'b1;
        plan_case();
      end
      "reset_core" : begin
        set_ready_pattern(70, 15, 300, 60);
        plan_positions(RESET_CORE, 1'b1);
        plan_sweep(RESET_CORE, 4, 4);
      end
      "reset_ch" : begin
        set_ready_pattern(70, 15, 300, 60);
        plan_positions(RESET_CHANNEL, 1'b1);
        plan_sweep(RESET_CHANNEL, 8, 2);
        plan_last_word_sweep(4);
      end
      "reset_both" : begin
        set_ready_pattern(70, 15, 300, 60);
        plan_positions(RESET_BOTH, 1'b0);
        for (int index = 0; index < 3; index++) begin
          add_scenario(RESET_BOTH, PACKET_CODEWORD, random_range(1, 1024), -1, small_delay(), 1'b1,
                       real'(random_range(-60000, 60000)) / 1000.0);
        end
        plan_sweep(RESET_BOTH, 16, 1);
      end
      // Scan mode forces each domain's view of the other reset to 0, so the
      // two resets are applied together
      "scan_mode" : begin
        scan_mode = 1'b1;
        set_ready_pattern(70, 15, 300, 60);
        plan_positions(RESET_BOTH, 1'b0);
        plan_sweep(RESET_BOTH, 4, 4);
      end
      default : begin
        fail({"unknown test ", test_name});
      end
    endcase

    // Time limit from the amount of traffic
    time_limit_ns = 1.0e6;
    foreach (plan_q[index]) begin
      time_limit_ns = time_limit_ns + 4.0 * channel_half_ns * real'(plan_q[index].length) + 2000.0;
      if (plan_q[index].library_entry >= 0 || plan_q[index].reset_kind != RESET_NONE) begin
        time_limit_ns = time_limit_ns + 4.0 * real'(LATENCY_LIMIT) * clock_half_ns;
      end
    end
  endtask

  // ==========================================================================
  // Scoreboard events
  // ==========================================================================

  task automatic build_codeword_words(packet_t packet);
    int          inverse [16];
    logic [15:0] llr_word;
    logic [15:0] soft_word;
    if (belief_mapping_unknown) begin
      fail("bench: the mapping in force is unknown at a codeword header");
    end
    for (int llr = 0; llr < 16; llr++) begin
      inverse[llr] = soft_for_llr(belief_mapping, 4'(llr));
    end
    for (int word = 0; word < CODEWORD_WORDS; word++) begin
      llr_word = library_llr[packet.library_entry][word];
      for (int nibble = 0; nibble < 4; nibble++) begin
        if (inverse[llr_word[4 * nibble +: 4]] < 0) begin
          fail("bench: the mapping in force cannot carry a library codeword");
        end
        soft_word[4 * nibble +: 4] = 4'(inverse[llr_word[4 * nibble +: 4]]);
      end
      packet.words[1 + word] = soft_word;
    end
  endtask

  task automatic build_config_words(packet_t packet);
    if (packet.keep_mapping) begin
      packet.mapping       = belief_mapping;
      packet.status_enable = belief_status == STATUS_EITHER ? random_chance(50) : belief_status == STATUS_OFF;
    end else begin
      packet.mapping       = random_chance(25) ? IDENTITY_MAPPING : random_permutation();
      packet.status_enable = random_chance(60);
    end
    for (int word = 0; word < 4; word++) begin
      packet.words[1 + word] = packet.mapping[16 * word +: 16];
    end
    packet.words[5] = {15'($urandom), packet.status_enable};
  endtask

  task automatic on_header_accept(packet_t packet);
    expectation_t expectation;
    if (core_window) begin
      packet.dropped = 1'b1;
    end
    if (packet.hold_ready_low) begin
      ready_hold_low = 1'b1;
    end
    case (packet.kind)
      PACKET_CODEWORD : build_codeword_words(packet);
      PACKET_CONFIG   : build_config_words(packet);
      default         : ;
    endcase
    if (packet.library_entry >= 0 && !packet.dropped) begin
      expectation         = new();
      expectation.serial  = ++expectation_serial;
      expectation.library_entry = packet.library_entry;
      expectation.packet  = packet;
      if (packet.kind == PACKET_RAW) begin
        expectation.status_mode = library_has_status[packet.library_entry] ? STATUS_ON : STATUS_OFF;
      end else begin
        expectation.status_mode = belief_status;
        if (belief_status != STATUS_OFF && !library_has_status[packet.library_entry]) begin
          fail("bench: library codeword without a status word while status is on");
        end
      end
      packet.expectation = expectation;
      expect_q.push_back(expectation);
    end
  endtask

  task automatic on_last_accept(packet_t packet);
    if (packet.dropped) begin
      return;
    end
    if (packet.expectation != null) begin
      packet.expectation.complete     = 1'b1;
      packet.expectation.last_time_ns = $realtime;
      packet.expectation.last_cycle   = clk_count;
    end
    if (packet.kind == PACKET_CONFIG) begin
      previous_mapping       = belief_mapping;
      previous_status        = belief_status;
      previous_unknown       = belief_mapping_unknown;
      belief_mapping         = packet.mapping;
      belief_status          = packet.status_enable ? STATUS_ON : STATUS_OFF;
      belief_mapping_unknown = 1'b0;
      config_commit_ns       = $realtime;
    end
  endtask

  // Core reset drops every codeword and restores the default settings
  task automatic note_core_reset();
    core_window = 1'b1;
    if (output_beat_index != 0) begin
      truncated_count++;
      $display("bench: core reset cut %s after %0d beats", describe(candidates[0]), output_beat_index);
    end
    output_beat_index = 0;
    output_unclean    = 1'b0;
    candidates.delete();
    candidate_on.delete();
    candidate_off.delete();
    foreach (expect_q[index]) begin
      expect_q[index].fate = FATE_LOST;
    end
    expect_q.delete();
    if (current != null && current_position > 0 && current_position < current.length) begin
      current.dropped = 1'b1;
    end
    belief_mapping         = IDENTITY_MAPPING;
    belief_status          = STATUS_ON;
    belief_mapping_unknown = 1'b0;
    config_commit_ns       = -1.0e9;
    last_progress_cycle    = clk_count;
  endtask

  // Channel reset drops the packet in progress. A packet completed within
  // the crossing window may or may not have reached the core.
  task automatic note_channel_reset();
    real now_ns;
    now_ns = $realtime;
    if (current != null && current_position > 0 && current_position < current.length) begin
      if (current.expectation != null) begin
        current.expectation.fate = FATE_LOST;
      end
      current.dropped = 1'b1;
      channel_abort   = 1'b1;
    end
    foreach (expect_q[index]) begin
      if (expect_q[index].fate == FATE_MUST && expect_q[index].complete
          && now_ns - expect_q[index].last_time_ns < CROSSING_NS) begin
        expect_q[index].fate = FATE_MAYBE;
      end
    end
    if (now_ns - config_commit_ns < CROSSING_NS) begin
      if (previous_unknown || previous_mapping != belief_mapping) begin
        belief_mapping_unknown = 1'b1;
      end
      if (previous_status != belief_status) begin
        belief_status = STATUS_EITHER;
      end
    end
    last_progress_cycle = clk_count;
  endtask

  // ==========================================================================
  // Channel source
  // ==========================================================================

  function automatic bit packet_ready(packet_t packet);
    if (packet.wait_for_reset != null && !packet.wait_for_reset.reset_started) begin
      return 1'b0;
    end
    if (packet.wait_idle && output_pending()) begin
      return 1'b0;
    end

    // Earlier codewords leave before a core reset, so that each one is checked
    if (packet.reset_wait_clear && (earlier_work_pending(packet.serial) || output_beat_index != 0)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic fetch_packet();
    current = null;
    if (plan_q.size() == 0 || !packet_ready(plan_q[0])) begin
      return;
    end
    current          = plan_q.pop_front();
    current_position = 0;
    gap_remaining    = current.gap_cycles;
    case (current.kind)
      PACKET_RAW : begin
        current.words = new[current.length];
        for (int word = 0; word < current.length; word++) begin
          current.words[word] = channel_word(current.first + word);
        end
      end
      PACKET_CODEWORD : begin
        current.words    = new[current.length];
        current.words[0] = CODEWORD_HEADER;
      end
      PACKET_CONFIG : begin
        current.words    = new[current.length];
        current.words[0] = CONFIG_HEADER;
      end
      default : ;
    endcase
  endtask

  task automatic fire_trigger(packet_t packet);
    packet.trigger_fired = 1'b1;
    if (packet.reset_pause) begin
      source_paused = 1'b1;
    end
    trigger_q.push_back(packet);
    -> trigger_event;
  endtask

  task automatic accept_word();
    packet_t packet;
    packet = current;
    words_accepted++;
    last_accept_ns      = $realtime;
    last_progress_cycle = clk_count;
    first_word_accepted = 1'b1;
    if (current_position == 0) begin
      on_header_accept(packet);
    end
    current_position++;
    if (current_position == packet.length) begin
      on_last_accept(packet);
    end
    if (packet.reset_kind != RESET_NONE && packet.reset_beat < 0 && !packet.trigger_fired
        && current_position == packet.reset_word) begin
      fire_trigger(packet);
    end
  endtask

  task automatic present_word();
    presenting = 1'b1;
    ch_data   <= current.words[current_position];
  endtask

  // Word offered at the next edge, held until taken
  task automatic drive_next(bit accepted);
    if (presenting && !accepted) begin
      return;
    end
    presenting = 1'b0;
    if (current == null || current_position >= current.length) begin
      fetch_packet();
    end
    if (current != null && current_position < current.length) begin
      if (current_position == 0 && gap_remaining > 0) begin
        gap_remaining--;
      end else if (current_position == 0 && current.reset_kind != RESET_NONE
                   && current.reset_beat < 0 && current.reset_word == 0 && !current.trigger_fired) begin
        fire_trigger(current);
        if (!source_paused) begin
          present_word();
        end
      end else if (!source_paused && random_chance(current.valid_percent)) begin
        present_word();
      end
    end
    ch_valid <= presenting;
  endtask

  always @(posedge ch_clk) begin : channel_source
    bit accepted;
    if (checks_enabled) begin
      accepted = presenting && ch_ready;
      if (accepted) begin
        accept_word();
      end
      if (channel_abort) begin
        channel_abort = 1'b0;
        current       = null;
        presenting    = 1'b0;
      end
      drive_next(accepted);
    end
  end

  // Channel port rules
  always @(posedge ch_clk) begin
    if (checks_enabled) begin
      if (!rst_ch_n && ch_ready) begin
        fail("ch_ready is 1 at a ch_clk edge while rst_ch_n is low");
      end
      core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
      if (core_low_edges > SEEN_EDGES && ch_ready) begin
        fail($sformatf("ch_ready is 1 at the ch_clk edge %0d of a core reset", core_low_edges));
      end
      if (ready_mode == READY_WORKLOAD && first_word_accepted && !stall_started && !ch_ready) begin
        fail("ch_ready fell during the steady workload");
      end

      // Release through two synchronizer stages and the ready flop, or
      // straight to the ready flop when scan_mode bypasses the synchronizers
      channel_high_edges = rst_ch_n ? channel_high_edges + 1 : 0;
      if (!scan_mode && channel_high_edges <= RELEASE_EDGES && rst_ch_n && ch_ready) begin
        fail($sformatf("ch_ready is 1 at the ch_clk edge %0d after rst_ch_n rose", channel_high_edges));
      end
      if (scan_mode && channel_high_edges == 2 && !ch_ready) begin
        fail("ch_ready is 0 at the second ch_clk edge after rst_ch_n rose in scan mode");
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void report_reset(string which, packet_t packet);
    $display("bench: %s at %0.3f ns, scenario %0d, packet %0d word %0d taken %0.3f ns before, output beat %0d",
             which, $realtime, packet.scenario, current == null ? 0 : current.serial,
             current_position, $realtime - last_accept_ns, output_beat_index);
  endfunction

  task automatic core_reset_pulse(packet_t packet);
    report_reset("rst_core_n low", packet);
    rst_core_n           = 1'b0;
    packet.reset_started = 1'b1;
    source_paused        = 1'b0;
    note_core_reset();
    #0.1;
    if (checks_enabled && out_valid) begin
      fail("out_valid is 1 just after rst_core_n fell");
    end
    #(RESET_NS - 0.1);
    rst_core_n        = 1'b1;
    core_window       = 1'b0;
    out_ready         = 1'b1;
    force_ready_edges = 2;
  endtask

  task automatic channel_reset_pulse(packet_t packet);
    report_reset("rst_ch_n low", packet);
    rst_ch_n             = 1'b0;
    packet.reset_started = 1'b1;
    source_paused        = 1'b0;
    note_channel_reset();
    #0.1;
    if (checks_enabled && ch_ready) begin
      fail("ch_ready is 1 just after rst_ch_n fell");
    end
    #(RESET_NS - 0.1);
    rst_ch_n = 1'b1;
  endtask

  task automatic both_reset_pulse(packet_t packet);
    report_reset("rst_core_n and rst_ch_n low", packet);
    rst_core_n           = 1'b0;
    rst_ch_n             = 1'b0;
    packet.reset_started = 1'b1;
    source_paused        = 1'b0;
    note_core_reset();
    note_channel_reset();
    #0.1;
    if (out_valid) begin
      fail("out_valid is 1 just after rst_core_n fell");
    end
    if (ch_ready) begin
      fail("ch_ready is 1 just after rst_ch_n fell");
    end
    #(RESET_NS - 0.1);
    rst_core_n        = 1'b1;
    rst_ch_n          = 1'b1;
    core_window       = 1'b0;
    out_ready         = 1'b1;
    force_ready_edges = 2;
  endtask

  task automatic run_reset(packet_t packet);
    real core_ns;
    real channel_ns;

    if (reset_active) begin
      fail("bench: overlapping resets");
    end
    reset_active = 1'b1;
    resets_applied++;
    core_ns    = reset_start($realtime + packet.reset_delay_ns);
    channel_ns = core_ns;
    if (packet.reset_kind == RESET_BOTH && packet.reset_skew_ns != 0.0) begin
      channel_ns = reset_start(core_ns + packet.reset_skew_ns);
      if (channel_ns < $realtime) begin
        channel_ns = reset_start($realtime + 0.5);
      end
    end
    case (packet.reset_kind)
      RESET_CORE : begin
        #(core_ns - $realtime);
        core_reset_pulse(packet);
      end
      RESET_CHANNEL : begin
        #(core_ns - $realtime);
        channel_reset_pulse(packet);
      end
      default : begin
        if (channel_ns == core_ns) begin
          #(core_ns - $realtime);
          both_reset_pulse(packet);
        end else begin
          fork
            begin
              #(core_ns - $realtime);
              core_reset_pulse(packet);
            end
            begin
              #(channel_ns - $realtime);
              channel_reset_pulse(packet);
            end
          join
        end
      end
    endcase
    packet.reset_done = 1'b1;
    reset_active      = 1'b0;
    ready_hold_low    = 1'b0;
  endtask

  initial begin : reset_controller
    packet_t packet;
    wait (settings_ready);
    forever begin
      while (trigger_q.size() == 0) begin
        @(trigger_event);
      end
      packet = trigger_q.pop_front();
      run_reset(packet);
    end
  end

  // ==========================================================================
  // Output scoreboard
  // ==========================================================================

  function automatic bit beat_matches(expectation_t expectation, int index, bit status_on,
                                      logic [31:0] data, logic last);
    logic [31:0] expected_data;
    logic        expected_last;
    if (index < ROWS) begin
      expected_data = library_rows[expectation.library_entry][index];
      expected_last = !status_on && index == ROWS - 1;
    end else if (index == STATUS_BEAT && status_on) begin
      expected_data = library_status[expectation.library_entry];
      expected_last = 1'b1;
    end else begin
      return 1'b0;
    end
    return data == expected_data && last == expected_last;
  endfunction

  task automatic report_mismatch(logic [31:0] data, logic last);
    expectation_t expectation;
    logic [31:0]  expected_data;
    logic         expected_last;
    string        wanted;
    expectation = candidates[candidates.size() - 1];
    if (output_beat_index < ROWS) begin
      expected_data = library_rows[expectation.library_entry][output_beat_index];
      expected_last = expectation.status_mode == STATUS_OFF && output_beat_index == ROWS - 1;
      wanted        = $sformatf("row %0d %08h last %0d", output_beat_index, expected_data, expected_last);
    end else if (output_beat_index == STATUS_BEAT && expectation.status_mode != STATUS_OFF) begin
      wanted = $sformatf("status %08h last 1", library_status[expectation.library_entry]);
    end else begin
      wanted = "no beat";
    end
    fail($sformatf("output beat %0d of %s: got %08h last %0d, expected %s (%0d candidates)",
                   output_beat_index, describe(expectation), data, last, wanted, candidates.size()));
  endtask

  task automatic take_beat(logic [31:0] data, logic last);
    int           alive;
    int           chosen;
    expectation_t expectation;
    expectation_t removed;

    beats_checked++;
    last_progress_cycle = clk_count;

    // Candidates up to the first codeword that must come out
    if (output_beat_index == 0) begin
      candidates.delete();
      candidate_on.delete();
      candidate_off.delete();
      foreach (expect_q[index]) begin
        if (expect_q[index].fate != FATE_LOST) begin
          candidates.push_back(expect_q[index]);
          candidate_on.push_back(expect_q[index].status_mode != STATUS_OFF);
          candidate_off.push_back(expect_q[index].status_mode != STATUS_ON);
          if (expect_q[index].fate == FATE_MUST) begin
            break;
          end
        end
      end
      if (candidates.size() == 0) begin
        fail($sformatf("output beat %08h last %0d with no codeword expected", data, last));
      end
    end

    alive = 0;
    foreach (candidates[index]) begin
      if (candidate_on[index] && !beat_matches(candidates[index], output_beat_index, 1'b1, data, last)) begin
        candidate_on[index] = 1'b0;
      end
      if (candidate_off[index] && !beat_matches(candidates[index], output_beat_index, 1'b0, data, last)) begin
        candidate_off[index] = 1'b0;
      end
      if (candidate_on[index] || candidate_off[index]) begin
        alive++;
      end
    end
    if (alive == 0) begin
      report_mismatch(data, last);
    end

    if (!last) begin
      output_beat_index++;
      foreach (candidates[index]) begin
        if (candidate_on[index] || candidate_off[index]) begin
          expectation = candidates[index];
          if (expectation.packet.reset_beat == output_beat_index && !expectation.packet.trigger_fired) begin
            fire_trigger(expectation.packet);
          end
          break;
        end
      end
      return;
    end

    // Codeword complete
    chosen = -1;
    foreach (candidates[index]) begin
      if (chosen < 0 && (candidate_on[index] || candidate_off[index])) begin
        chosen = index;
      end
    end
    expectation = candidates[chosen];
    do begin
      removed = expect_q.pop_front();
      if (removed != expectation && removed.fate == FATE_MAYBE) begin
        maybe_lost++;
      end
    end while (removed != expectation);
    if (expectation.fate == FATE_MAYBE) begin
      maybe_kept++;
    end
    completed_library.push_back(expectation.library_entry);
    completed_last_cycle.push_back(clk_count);
    completed_last_ns.push_back($realtime);
    completed_accept_cycle.push_back(expectation.last_cycle);
    completed_accept_ns.push_back(expectation.last_time_ns);
    completed_clean.push_back(!output_unclean);
    output_unclean    = 1'b0;
    output_beat_index = 0;
  endtask

  // ==========================================================================
  // Core clock edge: output checks and ready pattern
  // ==========================================================================

  function automatic logic next_ready_random();
    int choice;
    if (ready_phase_remaining == 0) begin
      choice = random_range(0, 99);
      if (choice < ready_high_percent) begin
        ready_phase           = PHASE_HIGH;
        ready_phase_remaining = random_range(1, ready_high_max);
      end else if (choice < ready_high_percent + ready_low_percent) begin
        ready_phase           = PHASE_LOW;
        ready_phase_remaining = random_range(1, ready_low_max);
      end else begin
        ready_phase           = PHASE_TOGGLE;
        ready_phase_remaining = random_range(1, 64);
      end
    end
    ready_phase_remaining--;
    case (ready_phase)
      PHASE_HIGH : return 1'b1;
      PHASE_LOW  : return 1'b0;
      default    : return random_chance(50);
    endcase
  endfunction

  // After a release ch_ready rises when a decode ends and frees an LLR slot,
  // while the other slot still holds a codeword. The close stalls come at
  // most CLOSE_DELAY_MAX cycles after that, ahead of the queued codeword's
  // last beat, so that codewords stay back to back. Later ones start after
  // four or five more codewords, at a last beat, some cycles after it, or
  // inside the next drain, which leaves two unstalled drains after the
  // release for a pair of the figure.
  function automatic void plan_next_stall();
    stall_delay = random_range(1, CLOSE_DELAY_MAX);
    stall_beat  = random_range(1, ROWS);
    stall_hold  = random_range(STALL_LOW_MIN, STALL_LOW_MAX);
    if (stalls_done < CLOSE_STALLS) begin
      stall_after = completed_library.size();
      stall_start = STALL_AFTER_READY;
    end else begin
      stall_after = completed_library.size() + random_range(4, 5);
      stall_start = stall_start_t'(random_range(0, 2));
    end
  endfunction

  function automatic bit stall_due();
    if (completed_library.size() < stall_after) begin
      return 1'b0;
    end
    case (stall_start)
      STALL_AFTER_READY   : return stall_ready_cycle >= 0 && clk_count >= stall_ready_cycle + longint'(stall_delay);
      STALL_AFTER_DELAY   : return clk_count >= completed_last_cycle[stall_after - 1] + longint'(stall_delay);
      STALL_AT_BEAT       : return completed_library.size() > stall_after || output_beat_index >= stall_beat;
      default             : return 1'b1;
    endcase
  endfunction

  // A stall is held until ch_ready has been low for stall_hold cycles, so
  // both LLR slots are full and the decoder, not the channel, sets the pace
  // after the release. No stall starts unless four packets are still to be
  // sent, enough to fill both decision slots and both LLR slots behind it.
  function automatic logic next_ready_workload();
    if (!stall_active) begin
      if (stall_ready_cycle < 0 && ch_ready) begin
        stall_ready_cycle = clk_count;
      end
      if (stalls_done < STALL_COUNT && plan_q.size() >= 4 && stall_due()) begin
        stall_active     = 1'b1;
        stall_started    = 1'b1;
        stall_low_cycles = 0;
        $display("bench: out_ready stalled at cycle %0d, codeword %0d beat %0d, until ch_ready is low for %0d cycles",
                 clk_count, completed_library.size(), output_beat_index, stall_hold);
        return 1'b0;
      end
      return 1'b1;
    end
    stall_low_cycles = ch_ready ? 0 : stall_low_cycles + 1;
    if (stall_low_cycles >= stall_hold) begin
      stall_active      = 1'b0;
      stall_ready_cycle = -1;
      stalls_done++;
      plan_next_stall();
      $display("bench: out_ready released at cycle %0d", clk_count);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic next_ready;
    clk_count = clk_count + 1;

    if (checks_enabled) begin

      // Output port rules and beats
      if (!rst_core_n) begin
        if (out_valid) begin
          fail("out_valid is 1 at a clk edge while rst_core_n is low");
        end
        held_pending = 1'b0;
      end else begin
        if (held_pending && (!out_valid || out_data != held_data || out_last != held_last)) begin
          fail($sformatf("offered beat %08h last %0d changed before it was taken", held_data, held_last));
        end
        if (out_valid && !out_ready) begin
          output_unclean = 1'b1;
        end
        if (out_valid && out_ready) begin
          take_beat(out_data, out_last);
        end
        held_pending = out_valid && !out_ready;
        held_data    = out_data;
        held_last    = out_last;
      end

      // Progress watchdog
      if (clk_count - last_progress_cycle > longint'(WATCHDOG_CYCLES) && (!source_finished() || must_pending())) begin
        fail($sformatf("no progress for %0d cycles: %0d packets planned, source at word %0d, %0d codewords expected, ch_ready %0d",
                       WATCHDOG_CYCLES, plan_q.size(), current_position, expect_q.size(), ch_ready));
      end
    end

    // Ready for the next edge
    if (force_ready_edges > 0) begin
      force_ready_edges--;
      next_ready = 1'b1;
    end else if (ready_hold_low) begin
      next_ready = 1'b0;
    end else begin
      case (ready_mode)
        READY_RANDOM   : next_ready = next_ready_random();
        READY_WORKLOAD : next_ready = next_ready_workload();
        default        : next_ready = 1'b1;
      endcase
    end
    out_ready <= next_ready;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    wait (settings_ready);
    forever begin
      #(clock_half_ns);
      clk = ~clk;
    end
  end

  initial begin : channel_clock
    wait (settings_ready);
    #(channel_phase_ns);
    forever begin
      ch_clk = ~ch_clk;
      #(channel_half_ns);
    end
  end

  initial begin : time_limit
    wait (settings_ready);
    #(time_limit_ns);
    fail($sformatf("run exceeded its time limit of %0.0f ns", time_limit_ns));
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  // A pair counts for the figure when the second codeword's last word was
  // taken before the first one's last beat, with out_ready high during both
  // drains, and the same held for the pair before it. The first pair after a
  // stall, whose second codeword's decode waited for a decision slot, is left
  // out.
  task automatic report_workload();
    longint interval;
    longint worst;
    int     pairs;
    int     run_length;
    int     longest_run;
    bit     bound_now;
    bit     bound_before;

    worst       = -1;
    pairs       = 0;
    run_length  = 1;
    longest_run = 1;
    if (stall_active) begin
      fail($sformatf("workload stall %0d never backed up the channel", stalls_done));
    end
    if (stalls_done == 0) begin
      fail("workload made no stall");
    end
    for (int index = 1; index < completed_library.size(); index++) begin
      interval  = completed_last_cycle[index] - completed_last_cycle[index - 1];
      bound_now = completed_accept_ns[index] < completed_last_ns[index - 1];
      bound_before = index >= 2 && completed_accept_ns[index - 1] < completed_last_ns[index - 2];
      run_length   = bound_now ? run_length + 1 : 1;
      longest_run  = run_length > longest_run ? run_length : longest_run;
      if (!bound_now) begin
        continue;
      end
      if (!completed_clean[index - 1] || !completed_clean[index]) begin
        $display("bench: codewords %0d and %0d leave %0d cycles apart, a drain stalled", index - 1, index, interval);
      end else if (!bound_before || !completed_clean[index - 2]) begin
        $display("bench: codewords %0d and %0d leave %0d cycles apart, first after a stall",
                 index - 1, index, interval);
      end else begin
        $display("bench: codewords %0d and %0d leave %0d cycles apart, counted (library %0d)",
                 index - 1, index, interval, completed_library[index]);
        pairs++;
        worst = interval > worst ? interval : worst;
      end
    end
    $display("bench: %0d stalls, %0d codewords back to back at most, %0d pairs counted",
             stalls_done, longest_run, pairs);
    if (longest_run < BACK_TO_BACK_MIN) begin
      fail($sformatf("workload held at most %0d codewords back to back, fewer than %0d",
                     longest_run, BACK_TO_BACK_MIN));
    end
    if (pairs == 0) begin
      fail("workload measured no back-to-back codeword pair");
    end
    $display("FIGURE latency_cycles %0d", completed_last_cycle[0] - completed_accept_cycle[0]);
    $display("FIGURE codeword_cycles %0d", worst);
  endtask

  task automatic report_latency();
    longint latency;
    longint worst;
    worst = 0;
    foreach (completed_library[index]) begin
      latency = completed_last_cycle[index] - completed_accept_cycle[index];
      if (latency > longint'(LATENCY_LIMIT)) begin
        fail($sformatf("codeword %0d left %0d cycles after its last word, limit %0d",
                       index, latency, LATENCY_LIMIT));
      end
      worst = latency > worst ? latency : worst;
    end
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  initial begin : run
    real start_ns;

    read_settings();
    load_case();
    build_plan();
    settings_ready = 1'b1;

    // Both resets from a known edge, released with the ports busy
    start_ns = reset_start(2.0);
    #(start_ns);
    rst_core_n     = 1'b0;
    rst_ch_n       = 1'b0;
    core_window    = 1'b1;
    checks_enabled = 1'b1;
    #(RESET_NS);
    rst_core_n        = 1'b1;
    rst_ch_n          = 1'b1;
    core_window       = 1'b0;
    out_ready         = 1'b1;
    force_ready_edges = 2;

    // Traffic, then every codeword that must leave, then a quiet period
    while (!source_finished() || must_pending() || output_beat_index != 0 || reset_active) begin
      @(posedge clk);
    end
    ready_mode = READY_HIGH;
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
    end
    if (output_beat_index != 0) begin
      fail("a codeword was left part sent at the end of the run");
    end

    if (test_name == "workload") begin
      report_workload();
    end
    if (isolated) begin
      report_latency();
    end
    $display("bench: %0d words sent, %0d codewords and %0d beats checked, %0d resets, %0d cut at the output, %0d optional kept, %0d optional dropped",
             words_accepted, completed_library.size(), beats_checked, resets_applied,
             truncated_count, maybe_kept, maybe_lost);
    if (completed_library.size() == 0) begin
      fail("no codeword was checked");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
