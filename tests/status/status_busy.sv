`timescale 1ns/1ps

module status_busy;

  localparam realtime CLOCK_PERIOD = 1.04;
  localparam realtime RING_PERIOD = 10.0;

  // Bit 3 may first show a vector two edges after its first beat is taken:
  // the ingress opens the vector from its skid buffer at the next edge, and
  // the status register adds one more.
  localparam longint RISE_LATENCY = 2;

  // the register falls one edge after the last tile leaves; one more is allowed
  localparam longint FALL_LATENCY = 2;

  localparam int IDLE_CYCLES = 400;
  localparam int RANDOM_VECTORS = 16;
  localparam longint STALL_LIMIT = 20000;
  localparam longint EDGE_LIMIT = 1500000;
  localparam int RING_ATTEMPTS = 40;
  localparam int FAILURES_SHOWN = 8;

  localparam int MIXED_COUNT = 13;
  localparam int MIXED_M [MIXED_COUNT] = '{0, 3, 0, 0, 1, 2, 0, 1, 2, 0, 3, 0, 3};
  localparam int MIXED_K [MIXED_COUNT] = '{3, 9, 3, 4, 10, 3, 13, 3, 9, 5, 3, 11, 4};

  localparam logic [15:0] STATUS_READ = 16'h0001;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] ANSWER_DONE = 2'd0;
  localparam logic [1:0] ANSWER_BUSY = 2'd1;

  localparam byte NOT_JUDGED = 0;
  localparam byte MUST_BE_SET = 1;
  localparam byte MUST_BE_CLEAR = 2;

  // ports

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;
  logic [15:0]  in_hdr;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [10:0]  out_addr;
  logic         out_last;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [20:0]  scan_out;

  hru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_hdr         (in_hdr),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_addr       (out_addr),
    .out_last       (out_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // run state

  typedef struct packed {
    int          number;
    logic [15:0] header;
    int          beats;
    longint      accepted;
    longint      finished;
    int          beats_in;
    int          beats_out;
  } vector_t;

  int unsigned random_state;
  longint edges;
  longint progress;
  longint last_finish;
  bit checking;
  int failures;

  logic [15:0] sending [$];
  vector_t flight [$];
  int drive_beat;
  int vectors_started;
  int vectors_finished;
  int tiles;

  bit in_gaps;
  int in_mode;
  int in_mode_left;
  bit out_stalls;
  int out_mode;
  int out_mode_left;

  byte requirement [$];
  longint set_cycles;
  longint clear_cycles;
  longint gap_cycles;
  longint hold_cycles;
  int gaps;
  bit in_gap;
  int idle_faults;
  logic [6:0] terms [4];

  bit ring_running;
  bit ring_finished;
  int responses;
  bit response_half;
  logic [15:0] response_head;
  logic [15:0] response_body;
  int reads;
  int reads_set;
  int reads_clear;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  task automatic summary();
    $display("STATUS BUSY %s: %0d vectors, %0d cycles checked (%0d set, %0d clear), %0d gaps (%0d cycles), %0d idle faults, %0d ring reads (%0d set, %0d clear)",
             failures == 0 ? "PASS" : "FAIL", vectors_finished, set_cycles + clear_cycles, set_cycles, clear_cycles,
             gaps, gap_cycles, idle_faults, reads, reads_set, reads_clear);
  endtask

  task automatic fail(input string message);
    failures++;
    if (failures <= FAILURES_SHOWN) begin
      $display("FAIL edge %0d: %s", edges, message);
    end
  endtask

  task automatic stop_run(input string message);
    fail(message);
    summary();
    $fatal(1, "status busy check stopped");
  endtask

  // headers

  function automatic int header_beats(input logic [15:0] header);
    int m;
    case (header[1:0])
      2'd0: m = 1;
      2'd1: m = 12;
      2'd2: m = 20;
      default: m = 28;
    endcase
    return (m << header[5:2]) / 8;
  endfunction

  function automatic logic [15:0] make_header(input int m_code, input int k);
    return {2'(random32()), 8'(random32()), 4'(k), 2'(m_code)};
  endfunction

  function automatic logic [15:0] random_header();
    int m_code;
    int k_max;
    m_code = random_below(4);
    k_max = m_code == 0 ? 13 : m_code == 1 ? 10 : 9;
    return make_header(m_code, 3 + random_below(k_max - 2));
  endfunction

  // clocks

  initial begin
    clk = 0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    edges++;
  end

  // bit 3 against the vectors in the unit, for the edge just passed

  task automatic report_gap(input int index);
    int slot;
    $display("GAP at edge %0d: bit 3 clear with vector %0d in the unit (header %h, %0d beats, first beat taken at edge %0d, %0d beats in, %0d tiles out)",
             edges, flight[index].number, flight[index].header, flight[index].beats, flight[index].accepted,
             flight[index].beats_in, flight[index].beats_out);
    for (longint e = edges - 3; e <= edges; e++) begin
      slot = int'(e % 4);
      $display("  after edge %0d: ingress %b descriptors %b xlane %b scale %b egress %b hold %b vector_busy %b", e,
               terms[slot][0], terms[slot][1], terms[slot][2], terms[slot][3], terms[slot][4], terms[slot][5],
               terms[slot][6]);
    end
  endtask

  task automatic check_edge();
    int oldest;
    bit must_set;
    bit must_clear;

    terms[int'(edges % 4)] = {dut.vector_busy, dut.hold, dut.egress_busy, dut.scale_busy, dut.xlane_busy,
                              !dut.desc_empty, dut.ingress_busy};

    if (dut.hold === 1'b1) begin
      hold_cycles++;
    end

    oldest = -1;
    foreach (flight[i]) begin
      if (oldest < 0 && flight[i].accepted + RISE_LATENCY <= edges) begin
        oldest = i;
      end
    end
    must_set = checking && oldest >= 0;
    must_clear = checking && flight.size() == 0 && edges >= last_finish + FALL_LATENCY;

    if (must_set) begin
      set_cycles++;
      if (dut.vector_busy !== 1'b1) begin
        gap_cycles++;
        if (!in_gap) begin
          gaps++;
          fail("bit 3 clear with a vector in the unit");
          if (gaps <= FAILURES_SHOWN) begin
            report_gap(oldest);
          end
        end
        in_gap = 1;
      end else begin
        in_gap = 0;
      end
    end else begin
      in_gap = 0;
    end

    if (must_clear) begin
      clear_cycles++;
      if (dut.vector_busy !== 1'b0) begin
        idle_faults++;
        fail($sformatf("bit 3 is %b with the unit empty since edge %0d", dut.vector_busy, last_finish));
      end
    end

    requirement.push_back(must_set ? MUST_BE_SET : must_clear ? MUST_BE_CLEAR : NOT_JUDGED);

    if (flight.size() > 0 && flight[0].finished == edges) begin
      last_finish = edges;
      void'(flight.pop_front());
    end
  endtask

  // input stream

  function automatic bit input_offered();
    if (!in_gaps) begin
      return 1;
    end
    if (in_mode_left == 0) begin
      in_mode = random_below(6);
      in_mode_left = in_mode == 5 ? 50 + random_below(300) : 1 + random_below(80);
    end
    in_mode_left--;
    case (in_mode)
      0, 1: return 1;
      2: return random_below(4) != 0;
      3: return random_below(2) == 0;
      4: return random_below(8) == 0;
      default: return 0;
    endcase
  endfunction

  task automatic take_beat(input logic [15:0] header);
    vector_t entry;
    if (drive_beat == 0) begin
      entry.number = vectors_started;
      entry.header = header;
      entry.beats = header_beats(header);
      entry.accepted = edges + 1;
      entry.finished = -1;
      entry.beats_in = 1;
      entry.beats_out = 0;
      flight.push_back(entry);
      vectors_started++;
    end else begin
      flight[flight.size() - 1].beats_in++;
    end
    progress = edges;
    drive_beat++;
    if (drive_beat == header_beats(header)) begin
      void'(sending.pop_front());
      drive_beat = 0;
    end
  endtask

  task automatic drive_input();
    logic [15:0] header;
    bit offer;
    offer = sending.size() > 0 && input_offered();
    if (offer) begin
      header = sending[0];
      in_valid = 1;
      in_first = drive_beat == 0;
      in_last = drive_beat == header_beats(header) - 1;
      in_hdr = drive_beat == 0 ? header : 16'(random32());
    end else begin
      in_valid = 0;
      in_first = 1'(random32());
      in_last = 1'(random32());
      in_hdr = 16'(random32());
    end
    in_data = random128();
    if (offer && in_ready === 1'b1) begin
      take_beat(header);
    end
  endtask

  // output stream

  function automatic bit output_taken();
    if (!out_stalls) begin
      return 1;
    end
    if (out_mode_left == 0) begin
      out_mode = random_below(7);
      out_mode_left = out_mode == 6 ? 100 + random_below(700) : 1 + random_below(120);
    end
    out_mode_left--;
    case (out_mode)
      0, 1: return 1;
      2: return random_below(4) != 0;
      3: return random_below(2) == 0;
      4: return random_below(8) == 0;
      5: return random_below(30) == 0;
      default: return 0;
    endcase
  endfunction

  task automatic take_tile();
    int index;
    index = -1;
    foreach (flight[i]) begin
      if (index < 0 && flight[i].finished < 0) begin
        index = i;
      end
    end
    progress = edges;
    tiles++;
    if (index < 0) begin
      fail($sformatf("tile %0d left with no vector in the unit", out_addr));
      return;
    end
    if (out_addr !== 11'(flight[index].beats_out)) begin
      fail($sformatf("vector %0d: tile %0d has address %0d", flight[index].number, flight[index].beats_out, out_addr));
    end
    flight[index].beats_out++;
    if (out_last === 1'b1) begin
      if (flight[index].beats_out != flight[index].beats || flight[index].beats_in != flight[index].beats) begin
        fail($sformatf("vector %0d: last tile after %0d tiles, %0d beats in, %0d expected", flight[index].number,
                       flight[index].beats_out, flight[index].beats_in, flight[index].beats));
      end
      flight[index].finished = edges + 1;
      vectors_finished++;
    end else if (flight[index].beats_out >= flight[index].beats) begin
      fail($sformatf("vector %0d: tile %0d of %0d without out_last", flight[index].number, flight[index].beats_out,
                     flight[index].beats));
    end
  endtask

  task automatic drive_output();
    out_ready = output_taken();
    if (out_valid === 1'b1 && out_ready) begin
      take_tile();
    end
  endtask

  always @(negedge clk) begin
    check_edge();
    drive_input();
    drive_output();
    if ((sending.size() > 0 || flight.size() > 0) && edges - progress > STALL_LIMIT) begin
      stop_run($sformatf("no beat or tile for %0d cycles with %0d vectors waiting", STALL_LIMIT,
                         sending.size() + flight.size()));
    end
    if (edges > EDGE_LIMIT) begin
      stop_run("edge limit reached");
    end
  end

  // register ring

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (!response_half) begin
        response_head = ring_out_data;
        response_half = 1;
      end else begin
        response_body = ring_out_data;
        response_half = 0;
        responses++;
      end
    end else begin
      response_half = 0;
    end
  end

  task automatic ring_send(input logic [15:0] head, input logic [15:0] body);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_data = body;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(random32());
  endtask

  task automatic read_status(output bit answered, output logic [15:0] value, output longint started,
                             output longint ended);
    int seen;
    answered = 0;
    value = 0;
    started = edges;
    ended = edges;
    for (int attempt = 0; attempt < RING_ATTEMPTS; attempt++) begin
      seen = responses;
      ring_send(STATUS_READ, 16'h0000);
      for (int waited = 0; waited < 6 && responses == seen; waited++) begin
        @(negedge ring_clk);
        #(RING_PERIOD / 4);
      end
      if (responses == seen) begin
        fail("STATUS read got no response");
        return;
      end
      if (response_head[15:12] != 4'd0 || response_head[11:10] != KIND_RESPONSE || response_head[7:0] != 8'h01) begin
        fail($sformatf("STATUS read answered with head %h", response_head));
        return;
      end
      if (response_head[9:8] == ANSWER_DONE) begin
        answered = 1;
        value = response_body;
        ended = edges;
        return;
      end
      if (response_head[9:8] != ANSWER_BUSY) begin
        fail($sformatf("STATUS read answered with head %h", response_head));
        return;
      end
    end
    fail($sformatf("STATUS read still busy after %0d attempts", RING_ATTEMPTS));
  endtask

  // The core takes the value at some edge between the first request and the
  // answer, so a read is judged only if every edge around it is judged alike.
  task automatic judge_read(input logic [15:0] value, input longint started, input longint ended);
    bit all_set;
    bit all_clear;
    all_set = 1;
    all_clear = 1;
    for (int e = int'(started) - 1; e <= int'(ended) + 1; e++) begin
      if (requirement[e] != MUST_BE_SET) begin
        all_set = 0;
      end
      if (requirement[e] != MUST_BE_CLEAR) begin
        all_clear = 0;
      end
    end
    reads++;
    if (value[2:0] != 3'b000 || value[15:8] != 8'h00) begin
      fail($sformatf("STATUS read %h between edges %0d and %0d has an error bit", value, started, ended));
    end
    if (all_set) begin
      reads_set++;
      if (!value[3]) begin
        fail($sformatf("STATUS read %h between edges %0d and %0d has bit 3 clear during a vector", value, started,
                       ended));
      end
    end
    if (all_clear) begin
      reads_clear++;
      if (value[3]) begin
        fail($sformatf("STATUS read %h between edges %0d and %0d has bit 3 set with the unit empty", value,
                       started, ended));
      end
    end
  endtask

  task automatic ring_reads();
    bit answered;
    logic [15:0] value;
    longint started;
    longint ended;
    while (ring_running) begin
      read_status(answered, value, started, ended);
      if (!answered) begin
        break;
      end
      repeat (3) @(negedge clk);
      judge_read(value, started, ended);
      repeat (random_below(4)) @(negedge ring_clk);
    end
    ring_finished = 1;
  endtask

  // sequence

  task automatic reset_both();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic run_scenario(input string name, input bit stalls, input bit gaps_on);
    longint start;
    longint held;
    int first;
    int quiet;
    start = edges;
    held = hold_cycles;
    first = vectors_started;
    out_stalls = stalls;
    in_gaps = gaps_on;
    progress = edges;
    quiet = 0;
    while (quiet < IDLE_CYCLES) begin
      @(negedge clk);
      quiet = sending.size() == 0 && flight.size() == 0 ? quiet + 1 : 0;
    end
    out_stalls = 0;
    in_gaps = 0;
    $display("%s: vectors %0d to %0d, edges %0d to %0d, global hold high for %0d cycles", name, first,
             vectors_started - 1, start, edges, hold_cycles - held);
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end

    rst_n = 0;
    ring_rst_n = 0;
    in_valid = 0;
    in_data = 0;
    in_first = 0;
    in_last = 0;
    in_hdr = 0;
    out_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    edges = 0;
    progress = 0;
    last_finish = 0;
    checking = 0;
    failures = 0;
    drive_beat = 0;
    vectors_started = 0;
    vectors_finished = 0;
    tiles = 0;
    in_gaps = 0;
    in_mode_left = 0;
    out_stalls = 0;
    out_mode_left = 0;
    set_cycles = 0;
    clear_cycles = 0;
    gap_cycles = 0;
    hold_cycles = 0;
    gaps = 0;
    in_gap = 0;
    idle_faults = 0;
    ring_running = 0;
    ring_finished = 0;
    responses = 0;
    response_half = 0;
    reads = 0;
    reads_set = 0;
    reads_clear = 0;
    requirement.push_back(NOT_JUDGED);
    $display("seed %0d", seed);

    reset_both();
    checking = 1;
    ring_running = 1;
    fork
      ring_reads();
    join_none
    repeat (IDLE_CYCLES) @(negedge clk);

    sending.push_back(make_header(0, 3));
    run_scenario("smallest", 0, 0);

    sending.push_back(make_header(3, 9));
    run_scenario("largest", 0, 0);

    for (int i = 0; i < MIXED_COUNT; i++) begin
      sending.push_back(make_header(MIXED_M[i], MIXED_K[i]));
    end
    run_scenario("back to back", 0, 0);

    repeat (RANDOM_VECTORS) sending.push_back(random_header());
    run_scenario("output stalls", 1, 0);

    repeat (RANDOM_VECTORS) sending.push_back(random_header());
    run_scenario("input gaps", 0, 1);

    repeat (RANDOM_VECTORS) sending.push_back(random_header());
    run_scenario("stalls and gaps", 1, 1);

    ring_running = 0;
    while (!ring_finished) begin
      @(negedge clk);
    end

    if (vectors_finished == 0) begin
      fail("no vector completed");
    end
    if (vectors_finished != vectors_started) begin
      fail($sformatf("%0d vectors sent, %0d completed", vectors_started, vectors_finished));
    end
    if (clear_cycles == 0 || set_cycles == 0) begin
      fail("bit 3 was never judged both set and clear");
    end
    if (hold_cycles == 0) begin
      fail("the output stalls never raised the global hold");
    end
    if (reads_set < 4 || reads_clear < 2) begin
      fail($sformatf("too few STATUS reads judged: %0d set, %0d clear", reads_set, reads_clear));
    end
    $display("%0d tiles", tiles);
    summary();
    if (failures != 0) begin
      $fatal(1, "status busy check failed");
    end
    $finish;
  end

`ifdef STATUS_BUSY_FORCED_GAP
  // bit 3 held low for one edge halfway through the largest vector
  initial begin
    longint forced;
    do begin
      @(posedge clk);
    end while (!(flight.size() == 1 && flight[0].beats == 1792 && flight[0].beats_in == 896));
    #(CLOCK_PERIOD / 4);
    force dut.vector_busy = 1'b0;
    forced = edges;
    @(negedge clk);
    #(CLOCK_PERIOD / 4);
    release dut.vector_busy;
    $display("FAULT bit 3 forced clear after edge %0d", forced);
  end
`endif

endmodule
