`timescale 1ns/1ps

module hru_tb;

  localparam int CASE_DEPTH = 65536;

  localparam int KIND_END = 0;
  localparam int KIND_MASK = 1;
  localparam int KIND_VECTOR = 2;
  localparam int KIND_STRAY = 3;
  localparam int KIND_PHASE = 4;

  localparam int FLAG_INCOMPLETE = 1;
  localparam int FLAG_ALTERNATE = 2;

  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [1:0] RING_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_MASK_ADDR = 8'h02;
  localparam logic [7:0] REG_MASK_DATA0 = 8'h03;
  localparam logic [7:0] REG_MASK_DATA3 = 8'h06;
  localparam logic [7:0] REG_VECTOR_COUNT = 8'h07;

  localparam logic [15:0] ID_VALUE = 16'h4852;

  // cycles a 14,336-element vector may take beyond the write side's 1,855
  localparam int VECTOR_SLACK = 57;
  localparam int VECTOR_LIMIT = 1912;

  localparam int RING_ATTEMPTS = 24;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam realtime TIME_LIMIT = 500us;

  // clocks and ports

  realtime clk_period;
  realtime ring_period;
  logic clk;
  logic ring_clk;

  logic         rst_n;
  logic         ring_rst_n;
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
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  hru dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state

  string test_name;
  string flow_name;
  int unsigned seed;
  int unsigned random_state;
  logic [127:0] case_words [0:CASE_DEPTH-1];
  int failures;
  longint cycle;
  longint last_progress;
  bit stream_checks_on;
  bit ring_checks_on;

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

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("%t FAIL %s", $realtime, message);
    if (failures >= 8) begin
      finish_run();
    end
  endtask

  // header decoding

  function automatic int header_m(input logic [15:0] header);
    case (header[1:0])
      2'd0: return 1;
      2'd1: return 12;
      2'd2: return 20;
      default: return 28;
    endcase
  endfunction

  function automatic bit header_legal(input logic [15:0] header);
    int k;
    k = int'(header[5:2]);
    case (header[1:0])
      2'd0: return k >= 3 && k <= 13;
      2'd1: return k >= 3 && k <= 10;
      default: return k >= 3 && k <= 9;
    endcase
  endfunction

  function automatic int header_beats(input logic [15:0] header);
    return (header_m(header) << header[5:2]) / 8;
  endfunction

  function automatic int header_columns(input logic [15:0] header);
    int k;
    int b;
    k = int'(header[5:2]);
    b = header_m(header) == 1 ? k - 3 : k - 2;
    if (b > 7) begin
      b = 7;
    end
    return 1 << b;
  endfunction

  // record fields

  function automatic int record_kind(input int index);
    return int'(case_words[index][127:120]);
  endfunction

  function automatic logic [15:0] record_header(input int index);
    return case_words[index][15:0];
  endfunction

  function automatic int record_sent(input int index);
    return int'(case_words[index][31:16]);
  endfunction

  function automatic int record_tiles(input int index);
    return int'(case_words[index][47:32]);
  endfunction

  function automatic int record_first_again(input int index);
    return int'(case_words[index][63:48]);
  endfunction

  function automatic int record_group(input int index);
    return int'(case_words[index][71:64]);
  endfunction

  function automatic int record_flags(input int index);
    return int'(case_words[index][79:72]);
  endfunction

  function automatic int record_pause(input int index);
    return int'(case_words[index][95:80]);
  endfunction

  function automatic int record_length(input int index);
    case (record_kind(index))
      KIND_VECTOR: begin
        if ((record_flags(index) & FLAG_ALTERNATE) != 0) begin
          return 1 + record_sent(index) + 2 * record_tiles(index);
        end
        return 1 + record_sent(index) + record_tiles(index);
      end
      KIND_STRAY: return 2;
      default: return 1;
    endcase
  endfunction

  // register and stream model

  typedef struct packed {
    int record;
    int count;
    int group;
    int unknown;
  } expect_t;

  expect_t expected[$];
  int expect_address;
  bit match_primary;
  bit match_alternate;
  int race_match;
  int vectors_checked;
  int tiles_checked;
  realtime stream_start;
  realtime stream_end;

  bit frame_open;
  bit frame_legal;
  int frame_record;
  int frame_beats;
  logic [15:0] frame_header;

  logic [2:0] error_model;
  logic [9:0] mask_addr_model;
  logic [15:0] mask_data_model [0:3];
  bit mask_data3_known;
  int vector_count_model;

  int group_last_cycle [0:255];
  int group_last_beats [0:255];
  longint group_interval_sum [0:255];
  int group_intervals [0:255];
  int group_columns [0:255];

  task automatic reset_model();
    expected.delete();
    expect_address = 0;
    frame_open = 0;
    error_model = 0;
    mask_addr_model = 0;
    for (int j = 0; j < 4; j++) begin
      mask_data_model[j] = 0;
    end
    mask_data3_known = 1;
    vector_count_model = 0;
    for (int g = 0; g < 256; g++) begin
      group_last_cycle[g] = -1;
    end
  endtask

  task automatic close_frame();
    int record;
    expect_t entry;
    frame_open = 0;
    if (!frame_legal) begin
      return;
    end
    if (frame_beats != header_beats(frame_header)) begin
      error_model[1] = 1;
      return;
    end
    record = frame_record;
    entry.record = record;
    entry.count = header_beats(frame_header);
    entry.group = record_group(record);
    entry.unknown = (record_flags(record) & FLAG_INCOMPLETE) != 0 ? 1 : 0;
    if (entry.unknown == 0 && record_tiles(record) != entry.count) begin
      fail($sformatf("case file and bench disagree on record %0d", record));
    end
    expected.push_back(entry);
  endtask

  task automatic frame_beat(input int record, input bit first, input bit last, input logic [15:0] header);
    if (!frame_open) begin
      if (!first) begin
        error_model[2] = 1;
        return;
      end
      frame_open = 1;
      frame_record = record;
      if (record_group(record) == 1 && stream_start == 0) begin
        stream_start = $realtime;
      end
      frame_header = header;
      frame_legal = header_legal(header);
      frame_beats = 1;
      if (!frame_legal) begin
        error_model[0] = 1;
      end
    end else begin
      frame_beats++;
    end
    if (frame_open && frame_legal && frame_beats == header_beats(frame_header) + 1) begin
      error_model[1] = 1;
    end
    if (last) begin
      close_frame();
    end
  endtask

  // core reset

  int core_low_clk;
  int core_low_ring;
  int core_quiet_samples;
  int core_reset_recent;
  bit watch_first_take;

  always @(posedge clk) begin
    core_low_clk = rst_n ? 0 : core_low_clk + 1;
  end

  always @(posedge ring_clk) begin
    core_low_ring = rst_n ? 0 : core_low_ring + 1;
  end

  task automatic core_reset(input int ring_cycles);
    @(negedge clk);
    rst_n = 0;
    core_reset_recent = 8;

    // the synchronizer lets the ports run on for a few cycles after the pin falls
    repeat (3) @(negedge clk);
    core_quiet_samples = 1 << 30;
    while (core_low_clk < 8 || core_low_ring < ring_cycles) begin
      @(negedge clk);
    end
    rst_n = 1;
    core_quiet_samples = 3;
    core_reset_recent = 8;
    reset_model();
  endtask

  // ring reset

  int ring_low_clk;
  int ring_low_ring;

  always @(posedge clk) begin
    ring_low_clk = ring_rst_n ? 0 : ring_low_clk + 1;
  end

  always @(posedge ring_clk) begin
    ring_low_ring = ring_rst_n ? 0 : ring_low_ring + 1;
  end

  task automatic ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 0;
    while (ring_low_ring < 4 || ring_low_clk < 8) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1;
  endtask

  task automatic both_resets();
    fork
      core_reset(4);
      ring_reset();
    join
  endtask

  // input driver

  int stream_queue[$];
  int drive_record;
  int drive_beat;
  bit driver_hold;
  bit driver_paused;
  bit pause_release;
  int in_policy;
  int in_mode;
  int in_mode_left;

  function automatic bit input_offered();
    if (in_policy == 0) begin
      return 1;
    end
    if (in_mode_left == 0) begin
      in_mode = random_below(6);
      in_mode_left = in_mode == 5 ? 150 + random_below(400) : 1 + random_below(120);
    end
    in_mode_left--;
    case (in_mode)
      0, 1: return 1;
      2: return random_below(10) < 7;
      3: return random_below(10) < 2;
      4: return random_below(2) == 0;
      default: return 0;
    endcase
  endfunction

  always @(negedge clk) begin
    bit offer;
    bit first;
    bit last;
    int kind;
    logic ready_now;

    cycle++;
    ready_now = in_ready;
    offer = 0;
    first = 0;
    last = 0;

    if (drive_record < 0 && stream_queue.size() > 0 && !driver_hold) begin
      drive_record = stream_queue.pop_front();
      drive_beat = 0;
      pause_release = 0;
    end

    if (drive_record >= 0) begin
      kind = record_kind(drive_record);
      if (kind == KIND_VECTOR && record_pause(drive_record) != 0 && drive_beat == record_pause(drive_record)
          && !pause_release) begin
        driver_paused = 1;
      end else begin
        driver_paused = 0;
        offer = input_offered();
      end
    end

    if (offer) begin
      in_valid = 1;
      in_data = case_words[drive_record + 1 + drive_beat];
      if (kind == KIND_VECTOR) begin
        first = drive_beat == 0 || (record_first_again(drive_record) != 0
                                    && drive_beat == record_first_again(drive_record));
        last = drive_beat == record_sent(drive_record) - 1;
        in_hdr = drive_beat == 0 ? record_header(drive_record) : 16'(random32());
      end else begin
        last = case_words[drive_record][0];
        in_hdr = 16'(random32());
      end
      in_first = first;
      in_last = last;
    end else begin
      in_valid = 0;
      in_data = random128();
      in_first = 1'(random32());
      in_last = 1'(random32());
      in_hdr = 16'(random32());
    end

    if (stream_checks_on && watch_first_take && ready_now) begin
      if (!(offer && first)) begin
        fail("no vector offered in the first cycle of in_ready after reset");
      end
      watch_first_take = 0;
    end

    if (offer && ready_now) begin
      frame_beat(drive_record, first, last, in_hdr);
      last_progress = cycle;
      drive_beat++;
      if (kind == KIND_STRAY || drive_beat == record_sent(drive_record)) begin
        drive_record = -1;
      end
    end

    // in_ready comes from a register, so it must not follow in_valid
    #(clk_period / 8);
    if (stream_checks_on && in_ready !== ready_now) begin
      fail("in_ready changed within a cycle");
    end
  end

  // core quiet during and after reset
  // the core's registers see the reset from the second edge that samples
  // rst_n low, so both ports must be low from the third edge on

  always @(negedge clk) begin
    if (stream_checks_on && (core_quiet_samples > 0 || (!rst_n && core_low_clk >= 2))) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b out_valid %b during or just after core reset", in_ready, out_valid));
      end
      if (core_quiet_samples > 0) begin
        core_quiet_samples--;
      end
    end
    if (core_reset_recent > 0 && rst_n) begin
      core_reset_recent--;
    end
  end

  // transfers at the edges of a core reset
  // sampled a quarter cycle after the falling edge, once in_valid and out_ready are set

  int reset_edge_beats;
  int reset_edge_tiles;

  always @(negedge clk) begin
    int edge_number;
    #(clk_period / 4);
    if (stream_checks_on && !rst_n) begin
      edge_number = core_low_clk + 1;
      if (edge_number >= 3) begin
        if (in_valid === 1'b1 && in_ready !== 1'b0) begin
          fail($sformatf("beat taken at edge %0d of a core reset", edge_number));
        end
        if (out_valid !== 1'b0 && out_ready === 1'b1) begin
          fail($sformatf("tile handed out at edge %0d of a core reset", edge_number));
        end
      end else begin
        reset_edge_beats += in_valid === 1'b1 && in_ready === 1'b1 ? 1 : 0;
        reset_edge_tiles += out_valid === 1'b1 && out_ready === 1'b1 ? 1 : 0;
      end
    end
  end

  // output monitor and scoreboard

  int out_policy;
  int out_mode;
  int out_mode_left;
  bit out_ready_force_low;
  bit previous_wait;
  logic [127:0] previous_data;
  logic [10:0] previous_addr;
  logic previous_last;

  function automatic bit output_taken();
    if (out_ready_force_low) begin
      return 0;
    end
    if (out_policy == 0) begin
      return 1;
    end
    if (out_mode_left == 0) begin
      out_mode = random_below(7);
      out_mode_left = out_mode == 6 ? 200 + random_below(500) : 1 + random_below(150);
    end
    out_mode_left--;
    case (out_mode)
      0, 1: return 1;
      2: return random_below(10) < 8;
      3: return random_below(10) < 3;
      4: return random_below(2) == 0;
      5: return random_below(20) == 0;
      default: return 0;
    endcase
  endfunction

  task automatic take_tile();
    expect_t head;
    logic [127:0] primary;
    logic [127:0] alternate;
    int base;

    last_progress = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected tile addr %0d data %h", out_addr, out_data));
      return;
    end
    head = expected[0];
    if (head.unknown != 0) begin
      fail($sformatf("tile of a vector that must have been lost, addr %0d", out_addr));
      return;
    end
    base = head.record + 1 + record_sent(head.record);
    if (expect_address == 0) begin
      match_primary = 1;
      match_alternate = (record_flags(head.record) & FLAG_ALTERNATE) != 0;
    end
    primary = case_words[base + expect_address];
    alternate = case_words[base + head.count + expect_address];
    if (out_addr !== 11'(expect_address)) begin
      fail($sformatf("record %0d beat %0d: out_addr expected %0d got %0d", head.record, expect_address,
                     expect_address, out_addr));
    end
    if (out_last !== (expect_address == head.count - 1)) begin
      fail($sformatf("record %0d beat %0d: out_last expected %0d got %b", head.record, expect_address,
                     expect_address == head.count - 1, out_last));
    end
    match_primary &= out_data === primary;
    match_alternate &= out_data === alternate;
    if (!match_primary && !match_alternate) begin
      fail($sformatf("record %0d beat %0d header %h: out_data expected %h got %h", head.record,
                     expect_address, record_header(head.record), primary, out_data));
      match_primary = 1;
    end
    expect_address++;
    tiles_checked++;
    if (expect_address == head.count) begin
      vectors_checked++;
      void'(expected.pop_front());
      expect_address = 0;
      vector_count_model++;
      if ((record_flags(head.record) & FLAG_ALTERNATE) != 0) begin
        race_match = (match_primary ? 1 : 0) | (match_alternate ? 2 : 0);
      end
      note_vector_end(head);
    end
  endtask

  task automatic note_vector_end(input expect_t head);
    int g;
    g = head.group;
    if (g == 0) begin
      return;
    end
    if (g == 1) begin
      stream_end = $realtime;
    end
    if (group_last_cycle[g] >= 0) begin
      group_interval_sum[g] += cycle - group_last_cycle[g];
      group_intervals[g]++;
    end
    group_last_cycle[g] = int'(cycle);
    group_last_beats[g] = head.count;
    group_columns[g] = header_columns(record_header(head.record));
  endtask

  always @(negedge clk) begin
    bit ready;
    logic valid_now;
    logic [127:0] data_now;
    logic [10:0] addr_now;
    logic last_now;

    valid_now = out_valid;
    data_now = out_data;
    addr_now = out_addr;
    last_now = out_last;
    ready = output_taken();
    out_ready = ready;

    if (stream_checks_on) begin
      if (valid_now !== 1'b1 && (valid_now !== 1'b0 || data_now !== '0 || addr_now !== '0 || last_now !== 1'b0)) begin
        fail($sformatf("output not zero while out_valid is low: data %h addr %h last %b", data_now, addr_now,
                       last_now));
      end
      if (previous_wait && core_reset_recent == 0) begin
        if (valid_now !== 1'b1 || data_now !== previous_data || addr_now !== previous_addr
            || last_now !== previous_last) begin
          fail("output changed while waiting for out_ready");
        end
      end
      if (valid_now === 1'b1 && ready) begin
        take_tile();
      end
    end

    previous_wait = valid_now === 1'b1 && !ready;
    previous_data = data_now;
    previous_addr = addr_now;
    previous_last = last_now;

    #(clk_period / 8);
    if (stream_checks_on && (out_valid !== valid_now || out_data !== data_now || out_addr !== addr_now
                             || out_last !== last_now)) begin
      fail("output changed within a cycle");
    end
  end

  // ring checker: a node passes every flit on two cycles later

  logic [15:0] seen_data [0:1];
  logic seen_valid [0:1];
  logic seen_second [0:1];
  logic [15:0] seen_head [0:1];
  logic [4:0] ring_reset_history;
  bit response_pending;
  bit response_head_lost;
  logic [1:0] response_status;
  logic [15:0] response_data;
  int response_count;
  int lost_count;

  always @(posedge ring_clk) begin
    seen_data[1] = seen_data[0];
    seen_valid[1] = seen_valid[0];
    seen_second[1] = seen_second[0];
    seen_head[1] = seen_head[0];
    seen_second[0] = ring_in_valid && seen_valid[1] && !seen_second[1];
    seen_valid[0] = ring_in_valid;
    seen_data[0] = ring_in_data;
    seen_head[0] = seen_second[0] ? seen_data[1] : ring_in_data;
    ring_reset_history = {ring_reset_history[3:0], !ring_rst_n};
  end

  function automatic bit hop_zero_request(input logic [15:0] head);
    return head[15:12] == 0 && (head[11:10] == RING_READ || head[11:10] == RING_WRITE);
  endfunction

  function automatic logic [15:0] passed_flit(input logic [15:0] head, input logic [15:0] flit, input bit second);
    if (second || head[11:10] == RING_RESPONSE || head[11:10] == RING_RESERVED) begin
      return flit;
    end
    return {head[15:12] - 4'd1, head[11:0]};
  endfunction

  always @(negedge ring_clk) begin
    logic valid_now;
    logic [15:0] data_now;
    bit uncertain;
    logic [15:0] head;

    valid_now = ring_out_valid;
    data_now = ring_out_data;

    // a packet within a few cycles of a ring reset may be lost whole, because
    // the node's own reset lags the pin by its synchronizer; half a packet never passes
    uncertain = ring_reset_history != 0;
    head = seen_head[1];

    if (ring_checks_on) begin
      if (valid_now !== 1'b1 && (valid_now !== 1'b0 || data_now !== 16'h0)) begin
        fail($sformatf("ring_out_data %h while ring_out_valid is %b", data_now, valid_now));
      end
      if (seen_valid[1] !== 1'b1) begin
        if (valid_now === 1'b1) begin
          fail($sformatf("ring flit %h out of nothing", data_now));
        end
      end else if (valid_now !== 1'b1) begin
        if (!uncertain) begin
          fail($sformatf("ring flit %h was not passed on", seen_data[1]));
        end
        if (hop_zero_request(head)) begin
          if (seen_second[1]) begin
            if (response_pending || response_head_lost) begin
              lost_count++;
            end
            response_pending = 0;
            response_head_lost = 0;
          end else begin
            response_head_lost = 1;
          end
        end
      end else if (hop_zero_request(head)) begin
        if (!seen_second[1]) begin
          response_head_lost = 0;
          if (data_now[15:12] != 0 || data_now[11:10] != RING_RESPONSE || data_now[7:0] != head[7:0]
              || data_now[9:8] == 2'd3) begin
            fail($sformatf("response head %h to request %h", data_now, head));
          end
          response_pending = 1;
          response_status = data_now[9:8];
        end else if (response_head_lost) begin
          fail($sformatf("response body %h without its head", data_now));
          response_head_lost = 0;
        end else begin
          if ((response_status != STATUS_DONE || head[11:10] == RING_WRITE) && data_now != 0) begin
            fail($sformatf("response body %h should be zero for request %h status %0d", data_now, head,
                           response_status));
          end
          response_data = data_now;
          response_pending = 0;
          response_count++;
        end
      end else if (data_now !== passed_flit(head, seen_data[1], seen_second[1])) begin
        fail($sformatf("ring flit %h passed on as %h, expected %h", seen_data[1], data_now,
                       passed_flit(head, seen_data[1], seen_second[1])));
      end
    end
  end

  // ring master

  bit ring_abort;

  task automatic ring_packet(input logic [15:0] head, input logic [15:0] body);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_data = body;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(random32());
  endtask

  task automatic ring_packet_pair(input logic [15:0] head, input logic [15:0] body, input logic [15:0] second_head,
                                 input logic [15:0] second_body);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_data = body;
    @(negedge ring_clk);
    ring_in_data = second_head;
    @(negedge ring_clk);
    ring_in_data = second_body;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 16'(random32());
  endtask

  // answer to the packet just sent, or none if a ring reset lost it
  task automatic ring_answer(output logic [1:0] status, output logic [15:0] data, output bit answered);
    int responses;
    int losses;
    responses = response_count;
    losses = lost_count;
    for (int wait_cycles = 0; wait_cycles < 5; wait_cycles++) begin
      if (response_count != responses || lost_count != losses) begin
        break;
      end
      @(negedge ring_clk);
      #(ring_period / 16);
    end
    answered = response_count != responses;
    status = response_status;
    data = response_data;
    if (!answered && lost_count == losses) begin
      fail("ring request got no answer");
    end
    last_progress = cycle;
  endtask

  // one request repeated until done or error
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] data,
                             output logic [1:0] status, output logic [15:0] read_data);
    bit answered;
    int busy_count;
    busy_count = 0;
    forever begin
      ring_packet({4'd0, kind, 2'd0, address}, data);
      ring_answer(status, read_data, answered);
      if (ring_abort) begin
        return;
      end
      if (answered && status != STATUS_BUSY) begin
        return;
      end
      if (answered) begin
        busy_count++;
      end
      if (busy_count > RING_ATTEMPTS && core_low_clk == 0) begin
        fail($sformatf("ring request %0d to %h still busy after %0d attempts", kind, address, busy_count));
        return;
      end
    end
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value);
    logic [1:0] status;
    logic [15:0] data;
    ring_access(RING_READ, address, 16'h0, status, data);
    if (status != STATUS_DONE || data !== value) begin
      fail($sformatf("read of register %h: expected done %h, got status %0d data %h", address, value, status, data));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [15:0] value, input logic [1:0] expect_status);
    logic [1:0] status;
    logic [15:0] data;
    ring_access(RING_WRITE, address, value, status, data);
    if (status != expect_status) begin
      fail($sformatf("write of %h to register %h: expected status %0d got %0d", value, address, expect_status,
                     status));
    end
    if (status == STATUS_DONE) begin
      model_write(address, value);
    end
  endtask

  task automatic expect_error_read(input logic [7:0] address);
    logic [1:0] status;
    logic [15:0] data;
    ring_access(RING_READ, address, 16'h0, status, data);
    if (status != STATUS_ERROR) begin
      fail($sformatf("read of register %h: expected error, got status %0d", address, status));
    end
  endtask

  task automatic model_write(input logic [7:0] address, input logic [15:0] value);
    case (address)
      REG_STATUS: error_model &= ~value[2:0];
      REG_MASK_ADDR: mask_addr_model = value[9:0];
      REG_MASK_DATA3: begin
        mask_data_model[3] = value;
        mask_data3_known = 1;
        mask_addr_model[7:0] = mask_addr_model[7:0] + 8'd1;
      end
      default: begin
        if (address >= REG_MASK_DATA0 && address < REG_MASK_DATA3) begin
          mask_data_model[address - REG_MASK_DATA0] = value;
        end
      end
    endcase
  endtask

  task automatic check_registers();
    expect_read(REG_MASK_ADDR, {6'd0, mask_addr_model});
    for (int j = 0; j < 4; j++) begin
      if (j < 3 || mask_data3_known) begin
        expect_read(REG_MASK_DATA0 + 8'(j), mask_data_model[j]);
      end
    end
  endtask

  task automatic write_mask_word(input logic [1:0] slot, input logic [7:0] word, input logic [63:0] value);
    if (mask_addr_model != {slot, word}) begin
      expect_write(REG_MASK_ADDR, {6'd0, slot, word}, STATUS_DONE);
    end
    for (int j = 0; j < 3; j++) begin
      if (mask_data_model[j] != value[16*j +: 16]) begin
        expect_write(REG_MASK_DATA0 + 8'(j), value[16*j +: 16], STATUS_DONE);
      end
    end
    expect_write(REG_MASK_DATA3, value[63:48], STATUS_DONE);
  endtask

  // status of an idle unit, then clearing of its error bits
  task automatic check_idle_status();
    logic [2:0] first_clear;
    expect_read(REG_STATUS, {13'd0, error_model});
    expect_read(REG_VECTOR_COUNT, 16'(vector_count_model));
    if (error_model != 0) begin
      $display("status error bits %b seen and cleared", error_model);
      first_clear = 3'(random32());
      expect_write(REG_STATUS, {13'(random32()), first_clear}, STATUS_DONE);
      expect_read(REG_STATUS, {13'd0, error_model});
      expect_write(REG_STATUS, {13'(random32()), 3'b111}, STATUS_DONE);
      expect_read(REG_STATUS, 16'h0);
    end
  endtask

  // sequencing

  int background_jobs;

  task automatic wait_drained();
    int quiet;
    wait (background_jobs == 0);
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      if (stream_queue.size() == 0 && drive_record < 0 && expected.size() == 0 && !frame_open && !out_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic wait_group_beat(input int group, input int beat);
    while (!(drive_record >= 0 && record_kind(drive_record) == KIND_VECTOR && record_group(drive_record) == group
             && drive_beat >= beat)) begin
      @(negedge clk);
    end
  endtask

  task automatic report_groups();
    int mean;
    int bound;
    for (int g = 1; g < 256; g++) begin
      if (group_intervals[g] > 0) begin
        mean = int'((group_interval_sum[g] + group_intervals[g] / 2) / group_intervals[g]);
        bound = group_last_beats[g] + (group_columns[g] > 2 ? group_columns[g] / 2 - 1 : 0) + VECTOR_SLACK;
        $display("group %0d: %0d-beat vectors, %0d cycles apart", g, group_last_beats[g], mean);
        if (group_last_beats[g] >= 64 && mean > bound) begin
          fail($sformatf("group %0d takes %0d cycles a vector, more than %0d", g, mean, bound));
        end
      end
    end
  endtask

  // run hooks

  task automatic hook(input int tag, input logic [63:0] payload);
    if (test_name == "ring") begin
      ring_hook(tag, payload);
    end else if (test_name == "reset_core") begin
      reset_core_hook(tag);
    end else if (test_name == "reset_ring") begin
      reset_ring_hook(tag);
    end else if (test_name == "reset_both") begin
      reset_both_hook(tag);
    end else if (test_name == "random") begin
      random_hook(tag, payload);
    end else if (test_name == "ring_pair") begin
      ring_pair_hook(tag);
    end else if (test_name == "reset_edges") begin
      reset_edges_hook(tag, payload);
    end
  endtask

  // ring run

  task automatic ring_registers();
    logic [1:0] status;
    logic [15:0] data;
    logic [15:0] value;
    logic [9:0] address;
    bit answered;

    expect_read(REG_ID, ID_VALUE);
    expect_write(REG_ID, 16'h1234, STATUS_ERROR);
    expect_read(REG_ID, ID_VALUE);
    expect_write(REG_VECTOR_COUNT, 16'h0, STATUS_ERROR);
    expect_read(REG_VECTOR_COUNT, 16'(vector_count_model));
    expect_read(REG_STATUS, 16'h0);

    // every read-write register with random values
    repeat (3) begin
      address = random32();
      address[9:8] = 2'd3;
      expect_write(REG_MASK_ADDR, {6'd0, address}, STATUS_DONE);
      for (int j = 0; j < 4; j++) begin
        expect_write(REG_MASK_DATA0 + 8'(j), random32(), STATUS_DONE);
      end
      check_registers();
    end

    // word field wraps and keeps its slot
    expect_write(REG_MASK_ADDR, 16'h03ff, STATUS_DONE);
    expect_write(REG_MASK_DATA3, 16'h5a5a, STATUS_DONE);
    expect_read(REG_MASK_ADDR, 16'h0300);

    // a repeated request after its result is a new request
    expect_write(REG_MASK_DATA3, 16'h0f0f, STATUS_DONE);
    expect_write(REG_MASK_DATA3, 16'h0f0f, STATUS_DONE);
    check_registers();

    // addresses outside the map
    repeat (4) begin
      expect_error_read(8'h08 + 8'(random_below(248)));
    end
    expect_error_read(8'hff);
    expect_write(8'h08, 16'h1, STATUS_ERROR);
    expect_write(8'h80 + 8'(random_below(128)), random32(), STATUS_ERROR);

    // a second request while one is outstanding is refused and the first kept
    value = 16'(random32());
    ring_packet_pair({4'd0, RING_WRITE, 2'd0, REG_MASK_DATA3}, value, {4'd0, RING_READ, 2'd0, REG_MASK_ADDR}, 16'h0);
    ring_answer(status, data, answered);
    if (!answered || status != STATUS_BUSY) begin
      fail("request while another is outstanding was not refused");
    end
    expect_write(REG_MASK_DATA3, value, STATUS_DONE);
    check_registers();

    // a different request drops an older result
    value = 16'(random32());
    ring_packet({4'd0, RING_WRITE, 2'd0, REG_MASK_DATA3}, value);
    repeat (12) @(negedge ring_clk);
    model_write(REG_MASK_DATA3, value);
    expect_read(REG_MASK_ADDR, {6'd0, mask_addr_model});
    expect_write(REG_MASK_DATA3, value, STATUS_DONE);
    check_registers();

    // packets for other nodes, responses and reserved kinds pass through
    for (int hop = 1; hop < 16; hop++) begin
      ring_packet({4'(hop), 1'b0, 1'(random32()), 2'(random32()), 8'(random32())}, random32());
    end
    ring_packet({4'd1, RING_WRITE, 2'd0, REG_MASK_ADDR}, 16'h0001);
    for (int j = 0; j < 6; j++) begin
      ring_packet({4'(random32()), RING_RESPONSE, 2'(random32()), 8'(random32())}, random32());
      ring_packet({4'(random32()), RING_RESERVED, 2'(random32()), 8'(random32())}, random32());
    end
    check_registers();

    // packets back to back with no idle cycle
    @(negedge ring_clk);
    for (int j = 0; j < 8; j++) begin
      ring_in_valid = 1;
      case (j % 4)
        0: ring_in_data = {4'(1 + random_below(15)), 2'(random_below(2)), 2'(random32()), 8'(random32())};
        1: ring_in_data = {4'(random32()), RING_RESPONSE, 2'(random32()), 8'(random32())};
        2: ring_in_data = {4'(random32()), RING_RESERVED, 2'(random32()), 8'(random32())};
        default: ring_in_data = {4'd0, RING_READ, 2'd0, REG_ID};
      endcase
      @(negedge ring_clk);
      ring_in_data = random32();
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    repeat (4) @(negedge ring_clk);
    expect_read(REG_ID, ID_VALUE);
    check_registers();
  endtask

  int race_index;
  int reads_checked;
  logic [63:0] race_value;
  logic [1:0] race_status;

  // the vector is let go up to 28 cycles before or after the write starts
  task automatic race_write(input int offset);
    logic [15:0] data;
    fork
      begin
        repeat (offset > 0 ? offset : 0) @(negedge clk);
        driver_hold = 0;
      end
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge clk);
        ring_access(RING_WRITE, REG_MASK_DATA3, race_value[63:48], race_status, data);
      end
    join
    background_jobs--;
  endtask

  task automatic ring_hook(input int tag, input logic [63:0] payload);
    case (tag)
      1: ring_registers();
      2: begin
        // a mask write to a slot in use is refused
        wait (driver_paused);
        repeat (20) @(negedge clk);
        expect_read(REG_STATUS, 16'h0028);
        expect_write(REG_MASK_ADDR, 16'h0100, STATUS_DONE);
        for (int j = 0; j < 3; j++) begin
          expect_write(REG_MASK_DATA0 + 8'(j), random32(), STATUS_DONE);
        end
        expect_write(REG_MASK_DATA3, random32(), STATUS_ERROR);
        mask_data3_known = 0;
        expect_read(REG_MASK_ADDR, 16'h0100);
        check_registers();
        pause_release = 1;
      end
      3: begin
        expect_read(REG_STATUS, 16'h0000);
      end
      4: begin
        race_match = 0;
        race_value = payload;
        write_prepare(2'd2, 8'd0, payload);
        driver_hold = 1;
        background_jobs++;
        fork
          race_write(race_index * 8 - 28);
        join_none
      end
      5: begin
        $display("mask write race %0d: status %0d, vector matched %s", race_index, race_status,
                 race_match == 1 ? "old word" : race_match == 2 ? "new word" : "both");
        if (race_match == 0) begin
          fail("vector of the mask write race did not come out");
        end
        if (race_status != STATUS_DONE && (race_match & 1) == 0) begin
          fail("vector used a mask word whose write was refused");
        end
        if (race_status == STATUS_DONE) begin
          model_write(REG_MASK_DATA3, race_value[63:48]);
        end else begin
          mask_data3_known = 0;
          expect_write(REG_MASK_DATA3, race_value[63:48], STATUS_DONE);
        end
        check_registers();
        race_index++;
      end
      default: ;
    endcase
  endtask

  task automatic write_prepare(input logic [1:0] slot, input logic [7:0] word, input logic [63:0] value);
    if (mask_addr_model != {slot, word}) begin
      expect_write(REG_MASK_ADDR, {6'd0, slot, word}, STATUS_DONE);
    end
    for (int j = 0; j < 3; j++) begin
      expect_write(REG_MASK_DATA0 + 8'(j), value[16*j +: 16], STATUS_DONE);
    end
  endtask

  // reset runs

  task automatic first_cycle_access_after_core_reset();
    @(negedge ring_clk);
    expect_read(REG_MASK_DATA0, 16'h0);
  endtask

  task automatic busy_while_in_reset();
    logic [1:0] status;
    logic [15:0] data;
    bit answered;
    repeat (5) @(negedge ring_clk);
    repeat (3) begin
      ring_packet({4'd0, RING_WRITE, 2'd0, REG_MASK_DATA0}, 16'hbeef);
      ring_answer(status, data, answered);
      if (!answered || status != STATUS_BUSY) begin
        fail("ring request during core reset was not answered busy");
      end
    end
  endtask

  task automatic reset_core_hook(input int tag);
    case (tag)
      1: begin
        // mid-vector with the upstream still streaming
        wait_group_beat(2, 500);
        fork
          core_reset(20);
          busy_while_in_reset();
        join
        first_cycle_access_after_core_reset();
        check_registers();
      end
      2: begin
        core_reset(4);
        watch_first_take = 1;
        background_jobs++;
        fork
          begin
            @(negedge ring_clk);
            expect_read(REG_VECTOR_COUNT, 16'h0);
            background_jobs--;
          end
        join_none
      end
      3: begin
        out_ready_force_low = 1;
        wait_group_beat(4, 127);
        repeat (400) @(negedge clk);
        expect_read(REG_STATUS, 16'h0008);
        core_reset(4);
        out_ready_force_low = 0;
        first_cycle_access_after_core_reset();
      end
      default: ;
    endcase
  endtask

  // a write of MASK_DATA3 cut by a ring reset some cycles after it starts
  task automatic ring_reset_sweep();
    logic [1:0] status;
    logic [15:0] data;
    logic [9:0] address_before;
    bit answered;
    for (int delay = 0; delay < 12; delay++) begin
      expect_write(REG_MASK_ADDR, {6'd0, 2'd3, 8'(random32())}, STATUS_DONE);
      address_before = mask_addr_model;
      fork
        begin
          ring_packet({4'd0, RING_WRITE, 2'd0, REG_MASK_DATA3}, 16'h1111 * 16'(delay));
          ring_answer(status, data, answered);
        end
        begin
          repeat (delay) @(negedge ring_clk);
          ring_reset();
        end
      join

      ring_access(RING_READ, REG_MASK_ADDR, 16'h0, status, data);
      if (status != STATUS_DONE || (data[9:0] != address_before && data[9:0] != {address_before[9:8], address_before[7:0] + 8'd1})
          || data[15:10] != 0) begin
        fail($sformatf("MASK_ADDR %h after a ring reset that cut its write from %h", data, address_before));
      end
      mask_addr_model = data[9:0];
      mask_data3_known = 0;
      expect_write(REG_MASK_DATA3, 16'h2222 * 16'(delay), STATUS_DONE);
      check_registers();
    end
  endtask

  task automatic reset_ring_hook(input int tag);
    if (tag == 1) begin
      ring_reset_sweep();
      // first cycle after a ring reset on an idle ring
      ring_reset();
      expect_read(REG_ID, ID_VALUE);
      check_registers();
    end
  endtask

  task automatic background_reads();
    logic [1:0] status;
    logic [15:0] data;
    while (!ring_abort) begin
      ring_access(RING_READ, 8'(random_below(8)), 16'h0, status, data);
      repeat (random_below(8)) @(negedge ring_clk);
    end
    background_jobs--;
  endtask

  // a request cut by a core reset some cycles of clk after it starts
  task automatic core_reset_sweep();
    logic [1:0] status;
    logic [15:0] data;
    bit answered;
    for (int delay = 0; delay < 48; delay++) begin
      fork
        begin
          ring_packet({4'd0, RING_WRITE, 2'd0, REG_MASK_DATA0}, 16'h0101 * 16'(delay + 1));
          ring_answer(status, data, answered);
        end
        begin
          @(negedge ring_clk);
          repeat (delay) @(negedge clk);
          core_reset(4);
        end
      join
      first_cycle_access_after_core_reset();
      expect_write(REG_MASK_ADDR, {6'd0, 2'd3, 8'(random32())}, STATUS_DONE);
      expect_write(REG_MASK_DATA3, 16'(random32()), STATUS_DONE);
      check_registers();
    end
  endtask

  task automatic reset_both_hook(input int tag);
    if (tag >= 1 && tag <= 4) begin
      ring_abort = 0;
      background_jobs++;
      fork
        background_reads();
      join_none
      repeat (random_below(1500)) @(negedge clk);

      // the last background request is left outstanding across the reset
      ring_abort = 1;
      wait (background_jobs == 0);
      ring_abort = 0;
      if (tag % 2 == 1) begin
        both_resets();
      end else begin
        core_reset(4);
      end
      first_cycle_access_after_core_reset();
      check_registers();
    end else if (tag == 9) begin
      core_reset_sweep();
    end
  endtask

  // random run

  // VECTOR_COUNT is sampled at some cycle between the request and its answer,
  // so it must lie between the counts seen at those two moments
  task automatic checked_reads();
    logic [1:0] status;
    logic [15:0] data;
    logic [7:0] address;
    int count_before;
    while (!ring_abort) begin
      address = 8'(random_below(8));
      if (address == REG_STATUS || (address == REG_MASK_DATA3 && !mask_data3_known)) begin
        address = REG_VECTOR_COUNT;
      end
      count_before = vector_count_model;
      ring_access(RING_READ, address, 16'h0, status, data);
      if (ring_abort) begin
        break;
      end
      if (status != STATUS_DONE) begin
        fail($sformatf("read of register %h while streaming: status %0d", address, status));
      end else begin
        case (address)
          REG_ID: begin
            if (data !== ID_VALUE) begin
              fail($sformatf("ID read %h while streaming", data));
            end
          end
          REG_MASK_ADDR: begin
            if (data !== {6'd0, mask_addr_model}) begin
              fail($sformatf("MASK_ADDR read %h while streaming, expected %h", data, mask_addr_model));
            end
          end
          REG_VECTOR_COUNT: begin
            if (int'(data) < count_before || int'(data) > vector_count_model) begin
              fail($sformatf("VECTOR_COUNT read %0d while streaming, expected %0d to %0d", data, count_before,
                             vector_count_model));
            end
          end
          default: begin
            if (data !== mask_data_model[address - REG_MASK_DATA0]) begin
              fail($sformatf("MASK_DATA%0d read %h while streaming, expected %h", address - REG_MASK_DATA0, data,
                             mask_data_model[address - REG_MASK_DATA0]));
            end
          end
        endcase
        reads_checked++;
      end
      repeat (random_below(4)) @(negedge ring_clk);
    end
    background_jobs--;
  endtask

  task automatic random_hook(input int tag, input logic [63:0] payload);
    case (tag)
      1: begin
        // some beats into a record, or once the stream has run dry
        while (!(drive_record >= 0 && drive_beat >= int'(payload[7:0]))
               && !(drive_record < 0 && stream_queue.size() == 0)) begin
          @(negedge clk);
        end
        repeat (int'(payload[15:8])) @(negedge clk);
        $display("core reset with %0d vectors awaited, frame %s, in_ready %b, out_valid %b", expected.size(),
                 frame_open ? "open" : "shut", in_ready, out_valid);
        core_reset(4 + int'(payload[19:16]));
      end
      2: begin
        ring_abort = 0;
        background_jobs++;
        fork
          checked_reads();
        join_none
      end
      3: begin
        wait (stream_queue.size() == 0 && drive_record < 0);
        ring_abort = 1;
        wait (background_jobs == 0);
        ring_abort = 0;
        $display("%0d register reads checked while streaming", reads_checked);
        if (reads_checked < 16) begin
          fail("too few register reads while streaming");
        end
      end
      default: ;
    endcase
  endtask

  // ring requests that meet
  // packets are sent at set ring cycles and their answers taken in order

  localparam int SCHEDULE_DEPTH = 4;
  localparam int PAIR_PERIOD = 20;
  localparam int PAIR_SENDS = 10;
  localparam int RESULT_KEPT = 63;
  localparam int PROBE_TRIALS = 24;
  localparam int PROBE_LONGEST = 9;

  longint ring_edges;
  int schedule_count;
  longint schedule_due [0:SCHEDULE_DEPTH-1];
  logic [7:0] schedule_address [0:SCHEDULE_DEPTH-1];
  logic [1:0] schedule_status [0:SCHEDULE_DEPTH-1];
  logic [15:0] schedule_data [0:SCHEDULE_DEPTH-1];

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  function automatic void schedule_read(input longint due, input logic [7:0] address);
    schedule_due[schedule_count] = due;
    schedule_address[schedule_count] = address;
    schedule_count++;
  endfunction

  // the head of a packet goes out at the falling edge after rising edge
  // schedule_due, and packets must start two cycles apart or more
  task automatic ring_schedule();
    int sent;
    int answers;
    int responses;
    bit second;
    longint deadline;
    sent = 0;
    answers = 0;
    second = 0;
    responses = response_count;
    deadline = schedule_due[schedule_count - 1] + 8;
    @(negedge ring_clk);
    while (answers < schedule_count) begin
      if (second) begin
        ring_in_data = 16'h0;
        second = 0;
        sent++;
      end else if (sent < schedule_count && ring_edges >= schedule_due[sent]) begin
        if (ring_edges > schedule_due[sent]) begin
          fail($sformatf("ring packet due at cycle %0d sent at %0d", schedule_due[sent], ring_edges));
        end
        ring_in_valid = 1;
        ring_in_data = {4'd0, RING_READ, 2'd0, schedule_address[sent]};
        second = 1;
      end else begin
        ring_in_valid = 0;
        ring_in_data = 16'(random32());
      end
      #(ring_period / 16);
      if (response_count != responses) begin
        schedule_status[answers] = response_status;
        schedule_data[answers] = response_data;
        answers++;
        responses = response_count;
        last_progress = cycle;
      end
      if (ring_edges > deadline) begin
        fail("scheduled ring request got no answer");
        ring_in_valid = 0;
        schedule_count = 0;
        return;
      end
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    schedule_count = 0;
  endtask

  // reads of MASK_DATA0 and MASK_DATA1 every PAIR_PERIOD cycles, half a period
  // apart, each sent again while busy and done within PAIR_SENDS sends
  task automatic ring_pair_period();
    logic [7:0] address;
    int request;
    int sends [0:1];
    bit done [0:1];
    longint base;

    expect_write(REG_MASK_DATA0, 16'h1234, STATUS_DONE);
    expect_write(REG_MASK_DATA0 + 8'd1, 16'h5678, STATUS_DONE);
    for (int j = 0; j < 2; j++) begin
      sends[j] = 0;
      done[j] = 0;
    end

    base = ring_edges + 4;
    for (int slot = 0; slot < 2 * PAIR_SENDS; slot++) begin
      request = slot % 2;
      if (!done[request]) begin
        address = REG_MASK_DATA0 + 8'(request);
        schedule_read(base + slot * PAIR_PERIOD / 2, address);
        ring_schedule();
        sends[request]++;
        if (schedule_status[0] == STATUS_DONE) begin
          done[request] = 1;
          if (schedule_data[0] !== mask_data_model[request]) begin
            fail($sformatf("read of MASK_DATA%0d in a pair: data %h, expected %h", request, schedule_data[0],
                           mask_data_model[request]));
          end
        end else if (schedule_status[0] != STATUS_BUSY) begin
          fail($sformatf("read of MASK_DATA%0d in a pair: status %0d", request, schedule_status[0]));
        end
      end
    end

    for (int j = 0; j < 2; j++) begin
      if (!done[j]) begin
        fail($sformatf("read of MASK_DATA%0d in a pair, sent every %0d ring cycles, still busy after %0d sends", j,
                       PAIR_PERIOD, sends[j]));
      end else begin
        $display("read of MASK_DATA%0d in a pair done at send %0d", j, sends[j]);
      end
    end
  endtask

  // a read of MASK_DATA0 sent again after its done leaves a result that nobody collects
  task automatic ring_kept_result();
    int first_done;
    int last_busy;
    int offset;
    int early;
    int late;
    bit started;
    longint start;

    // answer time, as the first repeat that collects the result
    first_done = PROBE_LONGEST + 1;
    last_busy = 0;
    for (int trial = 0; trial < PROBE_TRIALS; trial++) begin
      offset = 2 + trial % (PROBE_LONGEST - 1);
      start = ring_edges + 3;
      schedule_read(start, REG_MASK_DATA0);
      schedule_read(start + offset, REG_MASK_DATA0);
      ring_schedule();
      if (schedule_status[0] != STATUS_BUSY) begin
        fail($sformatf("read of MASK_DATA0 after its done was not started again: status %0d", schedule_status[0]));
      end
      if (schedule_status[1] == STATUS_DONE) begin
        first_done = offset < first_done ? offset : first_done;
        if (schedule_data[1] !== mask_data_model[0]) begin
          fail($sformatf("read of MASK_DATA0 collected %h, expected %h", schedule_data[1], mask_data_model[0]));
        end
      end else begin
        last_busy = offset > last_busy ? offset : last_busy;
        expect_read(REG_MASK_DATA0, mask_data_model[0]);
      end
    end
    if (first_done > PROBE_LONGEST) begin
      fail($sformatf("no repeat within %0d ring cycles collected its result", PROBE_LONGEST));
      return;
    end
    early = first_done < last_busy + 1 ? first_done : last_busy + 1;
    late = first_done > last_busy + 1 ? first_done : last_busy + 1;
    $display("a repeat collects its result from %0d to %0d ring cycles after the request", early, late);

    // a read of MASK_DATA1 is answered busy and not started for RESULT_KEPT
    // cycles from the first cycle in which the result could be collected, and
    // started after that, within the spread of the answer time
    for (int delay = early + 2; delay <= late + RESULT_KEPT + 3; delay++) begin
      // every eighth delay until a few cycles before the bound, then each one
      if (delay < early + RESULT_KEPT - 4 && (delay - early) % 8 != 2) begin
        continue;
      end
      start = ring_edges + 3;
      schedule_read(start, REG_MASK_DATA0);
      schedule_read(start + delay, REG_MASK_DATA0 + 8'd1);
      schedule_read(start + delay + PROBE_LONGEST + 3, REG_MASK_DATA0 + 8'd1);
      ring_schedule();
      if (schedule_status[0] != STATUS_BUSY || schedule_status[1] != STATUS_BUSY) begin
        fail($sformatf("reads of MASK_DATA0 and MASK_DATA1 answered %0d and %0d, expected busy", schedule_status[0],
                       schedule_status[1]));
      end
      started = schedule_status[2] == STATUS_DONE;
      $display("read of MASK_DATA1 %0d cycles after the result's request: %0s", delay,
               started ? "started" : "busy, not started");
      if (started && delay < early + RESULT_KEPT) begin
        fail($sformatf("read of MASK_DATA1 started %0d cycles after a read whose result was still kept", delay));
      end
      if (!started && delay >= late + RESULT_KEPT) begin
        fail($sformatf("read of MASK_DATA1 not started %0d cycles after a read whose result nobody collects", delay));
      end
      if (started) begin
        if (schedule_data[2] !== mask_data_model[1]) begin
          fail($sformatf("read of MASK_DATA1 collected %h, expected %h", schedule_data[2], mask_data_model[1]));
        end
      end else begin
        expect_read(REG_MASK_DATA0 + 8'd1, mask_data_model[1]);
      end
    end
  endtask

  task automatic ring_pair_hook(input int tag);
    case (tag)
      1: ring_pair_period();
      2: ring_kept_result();
      default: ;
    endcase
  endtask

  // core resets under traffic
  // each reset falls where a beat is offered and a tile waits with out_ready
  // high, at or after a tile of the round's first vector or a beat of its second

  localparam int RESET_POINT_LIMIT = 20000;
  localparam int EDGE_RESETS = 16;

  int edge_resets;
  int resets_with_beat;
  int resets_with_tile;

  function automatic bit reset_point_reached(input int first, input logic [63:0] payload);
    int point;
    int second;
    point = int'(payload[7:0]);
    second = first + record_length(first);
    if (payload[24]) begin
      return expected.size() > 0
             && (expected[0].record > first || (expected[0].record == first && expect_address >= point));
    end
    return drive_record > second || (drive_record == second && drive_beat >= point);
  endfunction

  task automatic reset_edges_hook(input int tag, input logic [63:0] payload);
    int waited;
    int first;
    case (tag)
      1: begin
        if (drive_record < 0 && stream_queue.size() == 0) begin
          fail("no traffic for a core reset");
          return;
        end
        waited = 0;
        first = drive_record >= 0 ? drive_record : stream_queue[0];
        while (!reset_point_reached(first, payload)) begin
          @(negedge clk);
          waited++;
          if (waited == RESET_POINT_LIMIT) begin
            fail("reset point in the traffic not reached");
            break;
          end
        end
        repeat (int'(payload[15:8])) @(negedge clk);
        while (!(in_ready === 1'b1 && out_valid === 1'b1 && drive_record >= 0)) begin
          @(negedge clk);
          waited++;
          if (waited >= RESET_POINT_LIMIT) begin
            fail("no cycle with a beat offered and a tile waiting");
            break;
          end
        end
        reset_edge_beats = 0;
        reset_edge_tiles = 0;
        core_reset(4 + int'(payload[19:16]));
        edge_resets++;
        resets_with_beat += reset_edge_beats > 0 ? 1 : 0;
        resets_with_tile += reset_edge_tiles > 0 ? 1 : 0;
      end
      2: begin
        $display("%0d core resets under traffic: a beat taken at their first two edges in %0d, a tile in %0d",
                 edge_resets, resets_with_beat, resets_with_tile);
        if (edge_resets < EDGE_RESETS || 4 * resets_with_beat < 3 * edge_resets
            || 4 * resets_with_tile < 3 * edge_resets) begin
          fail("too few core resets met traffic at their first two edges");
        end
      end
      default: ;
    endcase
  endtask

  // main sequence

  task automatic run_records();
    int index;
    int kind;
    index = 0;
    forever begin
      kind = record_kind(index);
      case (kind)
        KIND_END: return;
        KIND_MASK: begin
          write_mask_word(case_words[index][73:72], case_words[index][71:64], case_words[index][63:0]);
        end
        KIND_VECTOR, KIND_STRAY: stream_queue.push_back(index);
        KIND_PHASE: begin
          if (case_words[index][8] == 0) begin
            wait_drained();
            check_idle_status();
          end
          hook(int'(case_words[index][7:0]), case_words[index][95:32]);
        end
        default: begin
          fail($sformatf("bad record kind %0d at %0d", kind, index));
          return;
        end
      endcase
      index += record_length(index);
    end
  endtask

  // case setup and end

  task automatic load_case();
    bit slow_ring;
    slow_ring = test_name == "workload" || test_name == "reset_core" || test_name == "reset_ring"
                || test_name == "reset_both" || test_name == "ring_pair" || test_name == "reset_edges";
    ring_period = slow_ring ? 10.0 : 2.1;
    in_policy = test_name == "stalls" || test_name == "reset_ring" || test_name == "reset_both"
                || test_name == "random" || flow_name == "random" ? 1 : 0;
    out_policy = in_policy;
    in_mode_left = 0;
    out_mode_left = 0;
    vectors_checked = 0;
    tiles_checked = 0;
    stream_start = 0;
    stream_end = 0;
    for (int g = 0; g < 256; g++) begin
      group_interval_sum[g] = 0;
      group_intervals[g] = 0;
      group_last_beats[g] = 0;
      group_columns[g] = 1;
    end
    $display("test %s seed %0d clk %.3f ns ring_clk %.3f ns", test_name, seed, clk_period, ring_period);

    for (int j = 0; j < CASE_DEPTH; j++) begin
      case_words[j] = 0;
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, case_words);
    if (record_kind(0) == KIND_END) begin
      fail($sformatf("no case file for test %s", test_name));
      finish_run();
    end
  endtask

  task automatic run_case();
    run_records();
    wait_drained();
    check_idle_status();

    if (test_name == "workload") begin
      if (group_intervals[1] < 3) begin
        fail("workload measured fewer than three vector intervals");
      end else begin
        $display("FIGURE vector_cycles %0d",
                 (group_interval_sum[1] + group_intervals[1] - 1) / group_intervals[1]);
        $display("FIGURE stream_start_ns %0d", longint'(stream_start / 1ns));
        $display("FIGURE stream_end_ns %0d", longint'(stream_end / 1ns));
        if (group_interval_sum[1] > longint'(VECTOR_LIMIT) * group_intervals[1]) begin
          fail("vector_cycles above the limit");
        end
      end
    end
    report_groups();
    if (watch_first_take) begin
      fail("no vector was offered after the idle reset");
    end
    if (vectors_checked == 0) begin
      fail("no vector was checked");
    end
    $display("%0d vectors and %0d tiles checked", vectors_checked, tiles_checked);
  endtask

  int case_count;
  string second_name;

  initial begin
    // The design's own assertions hold only once a reset has reached its
    // registers, which a gate-level run from a random state lacks at first.
    $assertoff(0, dut);
    $timeformat(-9, 3, " ns", 0);
    clk = 0;
    ring_clk = 0;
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
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    failures = 0;
    vectors_checked = 0;
    tiles_checked = 0;
    stream_start = 0;
    stream_end = 0;
    cycle = 0;
    last_progress = 0;
    stream_checks_on = 0;
    ring_checks_on = 0;
    drive_record = -1;
    drive_beat = 0;
    driver_hold = 0;
    driver_paused = 0;
    pause_release = 0;
    in_mode_left = 0;
    out_mode_left = 0;
    out_ready_force_low = 0;
    previous_wait = 0;
    core_quiet_samples = 0;
    core_reset_recent = 0;
    core_low_clk = 0;
    core_low_ring = 0;
    ring_low_clk = 0;
    ring_low_ring = 0;
    watch_first_take = 0;
    ring_reset_history = 0;
    response_pending = 0;
    response_head_lost = 0;
    response_count = 0;
    lost_count = 0;
    ring_abort = 0;
    background_jobs = 0;
    race_index = 0;
    reads_checked = 0;
    race_match = 0;
    race_status = 0;
    for (int j = 0; j < 2; j++) begin
      seen_valid[j] = 0;
      seen_second[j] = 0;
      seen_data[j] = 0;
      seen_head[j] = 0;
    end
    ring_edges = 0;
    schedule_count = 0;
    edge_resets = 0;
    resets_with_beat = 0;
    resets_with_tile = 0;
    reset_edge_beats = 0;
    reset_edge_tiles = 0;
    reset_model();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.04;
    end
    void'($value$plusargs("flow=%s", flow_name));
    load_case();

    fork
      begin
        #(TIME_LIMIT);
        fail("time limit reached");
        finish_run();
      end
      forever #(clk_period / 2) clk = ~clk;
      #(ring_period / 3) forever #(ring_period / 2) ring_clk = ~ring_clk;
    join_none

    // both resets at their minimum length; nothing is judged before they act
    fork
      begin
        repeat (4) @(negedge clk);
        stream_checks_on = 1;
      end
      begin
        repeat (4) @(negedge ring_clk);
        ring_checks_on = 1;
      end
    join_none
    // a second case, if named, runs after both resets again; one loop keeps
    // a single copy of the case inline, since Verilator's coverage build
    // split a fork from its join in a longer initial block
    case_count = $value$plusargs("then=%s", second_name) ? 2 : 1;
    for (int case_index = 0; case_index < case_count; case_index++) begin
      if (case_index == 1) begin
        test_name = second_name;
        load_case();
      end
      both_resets();
      $asserton(0, dut);
      repeat (2) @(negedge ring_clk);
      expect_read(REG_ID, ID_VALUE);
      check_registers();
      run_case();
    end
    finish_run();
  end

  // watchdog

  always @(negedge clk) begin
    if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: %0d tiles of %0d vectors outstanding", WATCHDOG_CYCLES,
                     expected.size() > 0 ? expected[0].count - expect_address : 0, expected.size()));
      finish_run();
    end
  end

endmodule
