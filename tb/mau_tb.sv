`timescale 1ns/1ps

// Self-checking top-level testbench, run once per +test=NAME on tests/cases/NAME.*.hex
module mau_tb;

  localparam int SLOTS = 16384;
  localparam int OPS = 4096;
  localparam real RING_PERIOD = 5.0;
  localparam real WATCHDOG_NS = 80000.0;
  localparam int MAX_PRINTED = 40;

  // script operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_TRAFFIC = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_RING = 8'h06;
  localparam logic [7:0] OP_RING_WAIT = 8'h07;
  localparam logic [7:0] OP_CORE_RESET = 8'h08;
  localparam logic [7:0] OP_RING_RESET = 8'h09;
  localparam logic [7:0] OP_WAIT = 8'h0A;
  localparam logic [7:0] OP_ABORT_RACE = 8'h0B;
  localparam logic [7:0] OP_FULL_RATE = 8'h0C;
  localparam logic [7:0] OP_PARITY = 8'h0D;
  localparam logic [7:0] OP_HEADER = 8'hA5;
  localparam logic [7:0] OP_END = 8'hFF;

  // ring encodings
  localparam logic [1:0] READ_REQUEST = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] READ_RESPONSE = 2'd2;
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] RESET = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;
  localparam logic [15:0] IDENT = 16'h0000;
  localparam logic [15:0] RING_STATUS = 16'h0001;
  localparam logic [15:0] RING_RESULT = 16'h0002;
  localparam logic [15:0] KEY_SELECT_4 = 16'h0104;
  localparam logic [15:0] COMMAND = 16'h0130;
  localparam logic [15:0] ABORT = 16'h0131;

  // slot count that the cases were made for, from their header
  logic [7:0] case_slots;

  // instruction set of the stepping under test: the metal stepping adds SMIN and SMAX
`ifdef MAU_SIGNED_MINMAX
  localparam string STEPPING = "metal";
  localparam logic [7:0] IDENT_VERSION = 8'h11;
`else
  localparam string STEPPING = "";
  localparam logic [7:0] IDENT_VERSION = 8'h01;
`endif

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic [4:0]  hop;
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0]  status;
  } ring_word_t;

  typedef struct {
    ring_word_t  word;
    ring_word_t  answer;
    logic [31:0] data_mask;
    bit          check;
    int          id;
    int          sample_edge;
  } ring_slot_t;

  typedef struct {
    int         id;
    ring_word_t word;
    int         sample_edge;
  } ring_answer_t;

  // clocks and resets
  real period_ns = 0.9259;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // design
  logic         phv_in_valid;
  logic [511:0] phv_in_data;
  wire          phv_out_valid;
  wire  [511:0] phv_out_data;
  ring_word_t   ring_drive;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_kind;
  wire  [4:0]   ring_out_hop;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [1:0]   ring_out_status;
  wire  [15:0]  scan_out;
  ring_word_t   ring_seen;

  assign ring_seen = {ring_out_valid, ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data, ring_out_status};

  mau dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .phv_in_valid    (phv_in_valid),
    .phv_in_data     (phv_in_data),
    .phv_out_valid   (phv_out_valid),
    .phv_out_data    (phv_out_data),
    .ring_in_valid   (ring_drive.valid),
    .ring_in_kind    (ring_drive.kind),
    .ring_in_hop     (ring_drive.hop),
    .ring_in_addr    (ring_drive.addr),
    .ring_in_data    (ring_drive.data),
    .ring_in_status  (ring_drive.status),
    .ring_out_valid  (ring_out_valid),
    .ring_out_kind   (ring_out_kind),
    .ring_out_hop    (ring_out_hop),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .ring_out_status (ring_out_status),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // case files
  string test_name = "";
  logic [255:0] script [0:OPS-1];
  logic [519:0] vectors [0:SLOTS-1];
  logic [511:0] expected [0:SLOTS-1];

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_PRINTED)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  // The generator writes a stepping's own copy of a case file only where its expectations
  // differ from the base's, so the bench takes that copy when it exists and the shared file
  // otherwise.
  function automatic string case_file(string kind);
    string name;
    int file;
    if (STEPPING != "") begin
      name = {"tests/cases/", test_name, ".", STEPPING, ".", kind, ".hex"};
      file = $fopen(name, "r");
      if (file != 0) begin
        $fclose(file);
        return name;
      end
    end
    return {"tests/cases/", test_name, ".", kind, ".hex"};
  endfunction

  function automatic logic [511:0] random_vector();
    logic [511:0] value;
    for (int k = 0; k < 16; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  // edge counters
  int cycle = 0;
  int ring_edge = 0;
  realtime ring_edge_at [0:63];

  realtime clk_edge_at = 0.0;

  always @(posedge clk) begin
    clk_edge_at = $realtime;
    cycle = cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge_at[(ring_edge + 1) & 63] = $realtime;
    ring_edge = ring_edge + 1;
  end

  // vector side: one slot a cycle, output checked seven edges later

  // core reset window, in clk edges
  int fall_edge = 1;
  int release_edge = -1;
  bit powerup = 1'b1;

  // slot sources
  int segment_start = 0;
  int segment_next = 0;
  int segment_left = 0;
  int idle_start = 0;
  int idle_count = 0;
  int idle_position = 0;
  bit bubble_due = 1'b0;
  int bubble_at = -1;
  int bubbles_sent = 0;

  // Idle slots may carry a second accepted output, from this slot on (-1 for none). All
  // vectors with two outputs since the last core reset must agree on one of them.
  int idle_alternative = -1;
  int table_outcome = 0;

  // input record by edge
  bit           sent_valid [0:15];
  logic [511:0] sent_expected [0:15];
  logic [511:0] sent_alternative [0:15];
  bit           sent_has_alternative [0:15];
  int           sent_slot [0:15];

  logic [511:0] last_out = '0;
  bit have_last = 1'b0;
  int vectors_out = 0;

  // workload window
  int window_offset = 0;
  int window_length = 0;
  int window_first_edge = -1;
  int window_last_edge = -1;
  int window_cycles = 0;
  int window_out = 0;
  int latency = -1;
  logic [511:0] window_first_data;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;

  event vector_stepped;

  task automatic check_output(int t);
    int r;
    bit want_valid;
    logic [511:0] want_data;
    bit in_window;

    r = (t - 7) & 15;
    want_valid = (t >= 8) ? sent_valid[r] : 1'b0;
    want_data = sent_expected[r];
    in_window = (t > fall_edge) && (release_edge < 0 || t <= release_edge + 9);

    if (t == fall_edge) begin
      // the edge after the reset falls may still deliver
      if (!powerup && phv_out_valid) begin
        if (!want_valid)
          fail($sformatf("phv_out_valid high at edge %0d with no vector due", t));
        else if (phv_out_data !== want_data)
          fail($sformatf("slot %0d: phv_out_data %h, expected %h", sent_slot[r], phv_out_data, want_data));
      end
    end else if (in_window) begin
      if (phv_out_valid)
        fail($sformatf("phv_out_valid high at edge %0d during core reset (fell before edge %0d, E %0d)",
                       t, fall_edge, release_edge));
    end else if (phv_out_valid !== want_valid) begin
      fail($sformatf("phv_out_valid %b at edge %0d, expected %b (slot %0d)", phv_out_valid, t, want_valid,
                     sent_slot[r]));
    end else if (want_valid && sent_has_alternative[r]) begin
      check_either(r);
    end else if (want_valid && phv_out_data !== want_data) begin
      fail($sformatf("slot %0d: phv_out_data\n    seen     %h\n    expected %h", sent_slot[r], phv_out_data,
                     want_data));
    end

    if (!phv_out_valid && have_last && phv_out_data !== last_out)
      fail($sformatf("phv_out_data changed at edge %0d while phv_out_valid was low", t));
    if (phv_out_valid) begin
      last_out = phv_out_data;
      have_last = 1'b1;
      vectors_out++;
    end

    // throughput and latency over the workload window
    if (window_first_edge > 0 && t >= window_first_edge + 7
        && (window_last_edge < 0 || t <= window_last_edge + 7)) begin
      window_cycles++;
      if (phv_out_valid)
        window_out++;
      if (t == window_last_edge + 7)
        window_end_ns = $realtime;
    end
    if (window_first_edge > 0 && latency < 0 && t > window_first_edge && phv_out_valid
        && phv_out_data === window_first_data)
      latency = t - window_first_edge;
  endtask

  // an output that may show the old table words (1) or the new ones (2), the same as before
  task automatic check_either(int r);
    int outcome;
    outcome = 0;
    if (phv_out_data === sent_expected[r])
      outcome = 1;
    else if (phv_out_data === sent_alternative[r])
      outcome = 2;
    if (outcome == 0)
      fail($sformatf("slot %0d: phv_out_data shows neither the old nor the new table words\n    seen     %h\n    old      %h\n    new      %h",
                     sent_slot[r], phv_out_data, sent_expected[r], sent_alternative[r]));
    else if (table_outcome != 0 && outcome != table_outcome)
      fail($sformatf("slot %0d: phv_out_data shows the %s table words after vectors that saw the other ones",
                     sent_slot[r], outcome == 1 ? "old" : "new"));
    else
      table_outcome = outcome;
  endtask

  task automatic drive_slot(int e);
    int index;
    int alternative;
    bit valid;
    logic [511:0] data;
    logic [511:0] want;

    index = -1;
    alternative = -1;
    if (segment_left > 0) begin
      index = segment_next;
      if (window_length > 0 && index - segment_start == window_offset) begin
        window_first_edge = e;
        window_first_data = expected[index];
        window_start_ns = $realtime;
      end
      if (window_length > 0 && index - segment_start == window_offset + window_length - 1)
        window_last_edge = e;
      segment_next++;
      segment_left--;
    end else if (bubble_due || e == bubble_at) begin
      bubble_due = 1'b0;
    end else if (idle_count > 0) begin
      index = idle_start + idle_position;
      if (idle_alternative >= 0)
        alternative = idle_alternative + idle_position;
      idle_position = (idle_position + 1) % idle_count;
    end

    if (index >= 0) begin
      valid = vectors[index][512];
      data = vectors[index][511:0];
      want = expected[index];
    end else begin
      valid = 1'b0;
      data = random_vector();
      want = '0;
    end
    phv_in_valid = valid;
    phv_in_data = data;
    sent_valid[e & 15] = valid;
    sent_expected[e & 15] = want;
    sent_alternative[e & 15] = alternative >= 0 ? expected[alternative] : '0;
    sent_has_alternative[e & 15] = alternative >= 0;
    sent_slot[e & 15] = index;
    if (!valid)
      bubbles_sent++;
  endtask

  initial begin
    phv_in_valid = 1'b0;
    phv_in_data = '0;
    for (int i = 0; i < 16; i++) begin
      sent_valid[i] = 1'b0;
      sent_expected[i] = '0;
      sent_alternative[i] = '0;
      sent_has_alternative[i] = 1'b0;
      sent_slot[i] = -1;
    end
    forever begin
      @(negedge clk);
      check_output(cycle);
      drive_slot(cycle + 1);
      -> vector_stepped;
    end
  end

  task automatic run_segment(int start, int count, int offset, int length);
    window_offset = offset;
    window_length = length;
    segment_start = start;
    segment_next = start;
    segment_left = count;
  endtask

  task automatic finish_segment();
    while (segment_left > 0)
      @(vector_stepped);
  endtask

  // ring side: one word a ring_clk cycle, each answer checked two steps later

  // ring reset window, in ring_clk edges
  int ring_fall_edge = 1;
  int ring_release_edge = -1;
  bit ring_powerup = 1'b1;

  ring_slot_t ring_queue [$];
  ring_answer_t ring_answers [$];
  ring_slot_t ring_sent_1;
  ring_slot_t ring_sent_2;
  int next_id = 1;
  event ring_stepped;

  // core requests launched since the last ring reset
  int launches = 0;

  function automatic ring_word_t make_word(logic valid, logic [1:0] kind, logic [4:0] hop, logic [15:0] addr,
                                           logic [31:0] data, logic [1:0] status);
    ring_word_t word;
    word.valid = valid;
    word.kind = kind;
    word.hop = hop;
    word.addr = addr;
    word.data = data;
    word.status = status;
    return word;
  endfunction

  function automatic ring_slot_t idle_slot();
    ring_slot_t slot;
    slot.word = make_word(1'b0, 2'($urandom), 5'($urandom), 16'($urandom), $urandom, 2'($urandom));
    slot.answer = '0;
    slot.data_mask = '0;
    slot.check = 1'b1;
    slot.id = 0;
    slot.sample_edge = 0;
    return slot;
  endfunction

  // a request at hop 0 and the answer expected for it
  function automatic ring_slot_t request_slot(logic [1:0] kind, logic [15:0] addr, logic [31:0] data,
                                              logic [1:0] status, logic [31:0] answer_data,
                                              logic [31:0] answer_mask);
    ring_slot_t slot;
    slot.word = make_word(1'b1, kind, 5'd0, addr, data, OK);
    slot.answer = make_word(1'b1, kind + 2'd2, 5'd0, addr, answer_data, status);
    slot.data_mask = answer_mask;
    slot.check = 1'b1;
    slot.id = next_id;
    next_id++;
    slot.sample_edge = 0;
    return slot;
  endfunction

  function automatic ring_slot_t pass_slot();
    ring_slot_t slot;
    logic [1:0] kind;
    logic [4:0] hop;
    kind = 2'($urandom);
    hop = 5'($urandom_range(31, 1));
    slot.word = make_word(1'b1, kind, hop, 16'($urandom), $urandom, kind <= WRITE_REQUEST ? 2'd0 : 2'($urandom));
    slot.answer = slot.word;
    if (kind <= WRITE_REQUEST)
      slot.answer.hop = hop - 5'd1;
    slot.data_mask = '1;
    slot.check = 1'b1;
    slot.id = 0;
    slot.sample_edge = 0;
    return slot;
  endfunction

  function automatic ring_slot_t status_slot();
    return request_slot(READ_REQUEST, RING_STATUS, $urandom, OK, 32'h0, 32'hFFFF_FFF0);
  endfunction

  task automatic check_ring(ring_slot_t slot, ring_word_t seen);
    int t;
    bit in_window;
    ring_word_t want;

    t = slot.sample_edge + 1;
    in_window = (t > ring_fall_edge) && (ring_release_edge < 0 || t <= ring_release_edge + 3);
    if (t == ring_fall_edge) begin
      if (ring_powerup || !seen.valid)
        return;
    end else if (in_window) begin
      if (seen.valid)
        fail($sformatf("ring_out_valid high after ring edge %0d during ring reset (fell before %0d, E %0d)",
                       t, ring_fall_edge, ring_release_edge));
      return;
    end
    if (!slot.check)
      return;

    want = slot.answer;
    if (!want.valid) begin
      if (seen.valid)
        fail($sformatf("ring_out_valid high for an idle slot: %p", seen));
      return;
    end
    if (!seen.valid || seen.kind !== want.kind || seen.hop !== want.hop || seen.addr !== want.addr
        || seen.status !== want.status || ((seen.data ^ want.data) & slot.data_mask) != 0)
      fail($sformatf("ring answer to kind %0d hop %0d addr %h data %h:\n    seen     valid %b kind %0d hop %0d addr %h data %h status %0d\n    expected valid 1 kind %0d hop %0d addr %h data %h (mask %h) status %0d",
                     slot.word.kind, slot.word.hop, slot.word.addr, slot.word.data,
                     seen.valid, seen.kind, seen.hop, seen.addr, seen.data, seen.status,
                     want.kind, want.hop, want.addr, want.data, slot.data_mask, want.status));
  endtask

  initial begin
    ring_sent_1 = idle_slot();
    ring_sent_2 = idle_slot();
    ring_drive = ring_sent_1.word;
    forever begin
      @(negedge ring_clk);
      check_ring(ring_sent_2, ring_seen);
      if (ring_sent_2.word.valid && ring_sent_2.word.kind <= WRITE_REQUEST && ring_sent_2.word.hop == 5'd0
          && ring_sent_2.word.addr >= 16'h0100 && ring_seen.valid && ring_seen.status == OK)
        launches++;
      if (ring_sent_2.id != 0)
        ring_answers.push_back('{ring_sent_2.id, ring_seen, ring_sent_2.sample_edge});
      ring_sent_2 = ring_sent_1;
      if (ring_queue.size() > 0)
        ring_sent_1 = ring_queue.pop_front();
      else
        ring_sent_1 = idle_slot();
      ring_sent_1.sample_edge = ring_edge + 1;
      ring_drive = ring_sent_1.word;
      -> ring_stepped;
    end
  end

  task automatic ring_push(ring_slot_t slot);
    ring_queue.push_back(slot);
  endtask

  task automatic ring_settle();
    while (ring_queue.size() > 0)
      @(ring_stepped);
    repeat (2) @(ring_stepped);
  endtask

  task automatic wait_answer(int id, output ring_word_t word, output int sample_edge);
    int steps;
    ring_answer_t answer;
    steps = 0;
    forever begin
      while (ring_answers.size() > 0) begin
        answer = ring_answers.pop_front();
        if (answer.id == id) begin
          word = answer.word;
          sample_edge = answer.sample_edge;
          return;
        end
      end
      @(ring_stepped);
      steps++;
      if (steps > 2000) begin
        fail("a ring answer never came back");
        word = '0;
        sample_edge = 0;
        return;
      end
    end
  endtask

  // read RING_STATUS in every slot until (value & mask) == want
  int status_edge = 0;
  int longest_request = 0;

  task automatic poll_status(logic [31:0] mask, logic [31:0] want, int limit, string what,
                             output logic [31:0] value);
    int first_id;
    int polls;
    bit done;
    ring_answer_t answer;
    ring_slot_t slot;

    first_id = next_id;
    polls = 0;
    done = 1'b0;
    value = '0;
    while (!done) begin
      if (ring_queue.size() == 0) begin
        slot = status_slot();
        ring_push(slot);
      end
      @(ring_stepped);
      while (ring_answers.size() > 0 && !done) begin
        answer = ring_answers.pop_front();
        if (answer.id >= first_id && answer.word.valid && answer.word.addr == RING_STATUS
            && (answer.word.data & mask) == want) begin
          done = 1'b1;
          value = answer.word.data;
          status_edge = answer.sample_edge;
        end
      end
      polls++;
      if (!done && polls > limit) begin
        fail($sformatf("RING_STATUS never showed %s within %0d polls", what, limit));
        done = 1'b1;
        value = 32'hFFFF_FFFF;
      end
    end
  endtask

  task automatic read_ring_register(logic [15:0] addr, output logic [31:0] value);
    ring_slot_t slot;
    ring_word_t word;
    int edge_number;
    slot = request_slot(READ_REQUEST, addr, $urandom, OK, 32'h0, 32'h0);
    ring_push(slot);
    wait_answer(slot.id, word, edge_number);
    value = word.data;
    if (!word.valid || word.status != OK) begin
      fail($sformatf("read of ring register %h answered valid %b status %0d", addr, word.valid, word.status));
      value = 32'hFFFF_FFFF;
    end
  endtask

  // a core request: launched at once, then RING_STATUS polled until its result lands
  task automatic core_request(logic [1:0] kind, logic [15:0] addr, logic [31:0] data, output logic [1:0] status,
                              output logic [31:0] result);
    ring_slot_t slot;
    logic [31:0] value;
    int launch_edge;
    slot = request_slot(kind, addr, data, OK, kind == WRITE_REQUEST ? data : 32'h0, 32'hFFFF_FFFF);
    ring_push(slot);
    @(ring_stepped);
    launch_edge = ring_edge + 1;
    poll_status(32'h1, 32'h0, 40, "IN_FLIGHT clear", value);
    if (status_edge - launch_edge > longest_request)
      longest_request = status_edge - launch_edge;
    status = value[3:2];
    result = '0;
    // RING_RESULT holds the data of an OK read, and 0 after a write or an ERROR
    if (status == OK || status == ERROR) begin
      read_ring_register(RING_RESULT, result);
      if (kind == WRITE_REQUEST && result != 32'h0)
        fail($sformatf("RING_RESULT %h after a write of %h that ended %s, expected 0", result, addr,
                       status_name(status)));
      else if (status == ERROR && result != 32'h0)
        fail($sformatf("RING_RESULT %h after a read of %h that ended ERROR, expected 0", result, addr));
    end
  endtask

  // script operations

  function automatic string status_name(logic [1:0] status);
    case (status)
      OK: return "OK";
      BUSY: return "BUSY";
      RESET: return "RESET";
      ERROR: return "ERROR";
      default: return "?";
    endcase
  endfunction

  task automatic op_write(logic [255:0] op);
    logic [1:0] status;
    logic [31:0] result;
    core_request(WRITE_REQUEST, op[247:232], op[231:200], status, result);
    if (status != op[1:0])
      fail($sformatf("write %h to %h ended %s, expected %s", op[231:200], op[247:232], status_name(status),
                     status_name(op[1:0])));
  endtask

  task automatic op_read(logic [255:0] op);
    logic [1:0] status;
    logic [31:0] result;
    logic [31:0] mask;
    bit matched;
    core_request(READ_REQUEST, op[247:232], 32'h0, status, result);
    mask = op[167:136];
    if (status != op[1:0]) begin
      fail($sformatf("read of %h ended %s, expected %s", op[247:232], status_name(status), status_name(op[1:0])));
    end else if (status == OK) begin
      matched = ((result ^ op[199:168]) & mask) == 0;
      if (op[8] && ((result ^ op[135:104]) & mask) == 0)
        matched = 1'b1;
      if (!matched)
        fail($sformatf("read of %h returned %h, expected %h%s", op[247:232], result, op[199:168],
                       op[8] ? $sformatf(" or %h", op[135:104]) : ""));
    end
  endtask

  task automatic op_poll(logic [255:0] op);
    logic [1:0] status;
    logic [31:0] result;
    int tries;
    tries = 0;
    forever begin
      core_request(READ_REQUEST, op[247:232], 32'h0, status, result);
      if (status == OK && (result & op[167:136]) == op[199:168])
        break;
      tries++;
      if (tries >= int'(op[135:104])) begin
        fail($sformatf("register %h never reached %h under mask %h (last %s %h)", op[247:232], op[199:168],
                       op[167:136], status_name(status), result));
        break;
      end
    end
  endtask

  // one burst: every RING entry up to the one marked last goes out in consecutive slots
  task automatic op_ring(inout int pc);
    logic [255:0] op;
    ring_slot_t slot;
    forever begin
      op = script[pc];
      if (op[255:248] != OP_RING) begin
        fail("ring burst without its last word");
        pc--;
        break;
      end
      slot.word = make_word(op[39], op[38:37], op[36:32], op[247:232], op[231:200], op[25:24]);
      slot.answer = make_word(op[23], op[22:21], op[20:16], op[247:232], op[199:168], op[9:8]);
      slot.data_mask = op[167:136];
      slot.check = 1'b1;
      slot.id = 0;
      slot.sample_edge = 0;
      ring_push(slot);
      if (op[0])
        break;
      pc++;
    end
    ring_settle();
  endtask

  task automatic op_ring_wait(logic [255:0] op);
    logic [31:0] value;
    logic [31:0] result;
    poll_status(32'h1, 32'h0, 200, "IN_FLIGHT clear", value);
    if (value[3:2] != op[1:0])
      fail($sformatf("LAST_STATUS %s after a ring burst, expected %s", status_name(value[3:2]),
                     status_name(op[1:0])));
    if (op[4]) begin
      read_ring_register(RING_RESULT, result);
      if (((result ^ op[199:168]) & op[167:136]) != 0)
        fail($sformatf("RING_RESULT %h, expected %h", result, op[199:168]));
    end
  endtask

  // ABORT of a command waiting under the idle input, with one bubble sent a set number of clk
  // edges after the edge that samples the ABORT word. Whatever the order in the core, the
  // command must either have run with ABORTED clear or have been dropped with ABORTED set.
  int races_dropped = 0;
  int races_ran = 0;

  task automatic op_abort_race(logic [255:0] op);
    ring_slot_t slot;
    logic [31:0] value;
    logic [31:0] command_value;
    logic [31:0] result;
    logic [31:0] want;
    logic [1:0] status;
    int offset;
    bit dropped;

    offset = int'(op[103:72]);
    slot = request_slot(WRITE_REQUEST, ABORT, 32'h0, OK, 32'h0, 32'hFFFF_FFFF);
    ring_push(slot);
    @(ring_stepped);
    fork
      begin
        @(posedge ring_clk);
        repeat (offset) @(posedge clk);
        bubble_due = 1'b1;
      end
      poll_status(32'h1, 32'h0, 40, "IN_FLIGHT clear", value);
    join
    repeat (12) @(vector_stepped);
    if (value[3:2] != OK)
      fail($sformatf("ABORT ended %s, expected OK", status_name(value[3:2])));

    core_request(READ_REQUEST, COMMAND, 32'h0, status, command_value);
    if (status != OK || command_value[31:3] != 0 || command_value[1:0] != 2'b00)
      fail($sformatf("COMMAND read %s %h after the ABORT with the bubble %0d clk edges later, expected 0 or 4",
                     status_name(status), command_value, offset));
    dropped = command_value[2];
    want = dropped ? op[199:168] : op[135:104];
    core_request(READ_REQUEST, op[247:232], 32'h0, status, result);
    if (status != OK || result != want)
      fail($sformatf("ABORT with the bubble %0d clk edges later: ABORTED %b, register %h read %s %h, expected %h",
                     offset, dropped, op[247:232], status_name(status), result, want));
    if (dropped)
      races_dropped++;
    else
      races_ran++;
  endtask

  // marks in st[0] the start, or checks the end, of a stretch that sends no bubble
  int full_rate_mark = -1;

  task automatic op_full_rate(logic [255:0] op);
    if (op[0]) begin
      full_rate_mark = bubbles_sent;
    end else if (full_rate_mark < 0) begin
      fail("end of a full-rate stretch that never started");
    end else begin
      if (bubbles_sent != full_rate_mark)
        fail($sformatf("%0d bubbles sent during a full-rate stretch", bubbles_sent - full_rate_mark));
      full_rate_mark = -1;
    end
  endtask

  function automatic string parity_name(bit odd);
    if (odd)
      return "an odd count";
    return "an even count";
  endfunction

  // one read of a, expecting c, when the launch count's parity is not st[0]
  task automatic op_parity(logic [255:0] op);
    logic [1:0] status;
    logic [31:0] result;
    if ((launches & 1) != int'(op[0])) begin
      core_request(READ_REQUEST, op[247:232], 32'h0, status, result);
      if (status != OK || result != op[199:168])
        fail($sformatf("padding read of %h ended %s %h, expected OK %h", op[247:232], status_name(status),
                       result, op[199:168]));
    end
    if ((launches & 1) != int'(op[0]))
      fail($sformatf("%0d core requests launched since the ring reset, expected %s", launches,
                     parity_name(op[0])));
  endtask

  // Core reset, optionally cutting a core request launched just before it. The
  // fall is placed fall_ps after a clk edge, phase clk edges after the launch
  // edge, or once the result has landed. With bubble_timed, the bench sends one
  // bubble for the waiting command instead, and the fall comes edges clk edges
  // (signed) from the one that samples it. A nonzero pulse_ps releases the reset
  // that long after its fall.
  int table_old = 0;
  int table_new = 0;

  task automatic op_core_reset(logic [255:0] op);
    bit has_request;
    logic [1:0] kind;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] read_value;
    logic [31:0] phase;
    int hold;
    realtime launch_time;
    realtime fall_time;
    realtime release_time;
    bit fallen;
    bit released;
    bit landed;
    bit landed_before_fall;
    bit seen_reset;
    bit extras_sent;
    bit done;
    int first_id;
    int polls;
    logic [31:0] final_status;
    ring_slot_t slot;
    ring_answer_t answer;
    realtime answer_time;
    logic [31:0] result;
    logic [1:0] last;
    bit bubble_timed;
    int pulse_ps;
    int fall_ps;
    int alternative;
    int edges;

    has_request = op[39];
    kind = op[38:37];
    addr = op[247:232];
    data = op[231:200];
    read_value = op[199:168];
    phase = op[135:104];
    hold = int'(op[71:40]);
    bubble_timed = op[36];
    pulse_ps = int'(op[35:24]);
    fall_ps = op[7:0] == 8'd0 ? 200 : 10 * int'(op[7:0]);
    alternative = int'(op[167:136]) - 1;
    edges = int'($signed(op[135:104]));
    fallen = 1'b0;
    released = 1'b0;
    landed = 1'b0;
    landed_before_fall = 1'b0;
    seen_reset = 1'b0;
    extras_sent = 1'b0;
    done = 1'b0;
    fall_time = 0.0;
    release_time = 0.0;
    final_status = '0;

    if (has_request) begin
      slot = request_slot(kind, addr, data, OK, kind == WRITE_REQUEST ? data : 32'h0, 32'hFFFF_FFFF);
      ring_push(slot);
      @(ring_stepped);
    end
    @(posedge ring_clk);
    launch_time = $realtime;
    first_id = next_id;

    fork
      begin
        if (bubble_timed) begin
          bubble_at = cycle + 8;
          do begin
            @(posedge clk);
            #(fall_ps / 1000.0);
          end while (cycle < bubble_at + edges);
        end else begin
          if (phase == 32'hFFFF_FFFF)
            wait (landed);
          else
            repeat (int'(phase)) @(posedge clk);
          @(posedge clk);
          #(fall_ps / 1000.0);
        end
        rst_n = 1'b0;
        fall_time = $realtime;
        release_edge = -1;
        fall_edge = cycle + 1;
        powerup = 1'b0;
        idle_start = int'(op[103:72]);
        idle_count = int'(op[23:8]);
        idle_position = 0;
        idle_alternative = alternative;
        table_outcome = 0;
        fallen = 1'b1;
        if (pulse_ps > 0) begin
          #(pulse_ps / 1000.0);
          rst_n = 1'b1;
          release_edge = cycle + 1;
          release_time = clk_edge_at + period_ns;
        end else begin
          repeat (hold) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
          release_edge = cycle + 1;
          release_time = $realtime + period_ns / 2.0;
        end
        released = 1'b1;
      end
      begin
        polls = 0;
        while (!done) begin
          if (ring_queue.size() == 0) begin
            slot = status_slot();
            ring_push(slot);
          end
          @(ring_stepped);
          while (ring_answers.size() > 0) begin
            answer = ring_answers.pop_front();
            if (answer.id < first_id || !answer.word.valid || answer.word.addr != RING_STATUS
                || answer.word.kind != READ_RESPONSE)
              continue;
            answer_time = ring_edge_at[(answer.sample_edge + 1) & 63];
            if (!answer.word.data[0] && !landed && !fallen) begin
              landed = 1'b1;
              landed_before_fall = 1'b1;
            end
            if (answer.word.data[1]) begin
              if (!fallen)
                fail("CORE_IN_RESET set with rst_n high");
              seen_reset = 1'b1;
            end else if (seen_reset) begin
              // The answer shows the state one ring edge before answer_time, and the two-stage
              // synchronizer adds at least one more ring edge after the 16 clk cycles.
              if (!released || answer_time < release_time + 16.0 * period_ns + 2.0 * RING_PERIOD)
                fail($sformatf("CORE_IN_RESET clear %0.1f ns after the release of rst_n, under 16 clk and one ring cycle",
                               released ? answer_time - RING_PERIOD - release_time : -1.0));
              if (!answer.word.data[0] && !done) begin
                done = 1'b1;
                final_status = answer.word.data;
              end
            end
          end

          // While the core is in reset: a word to pass, a core request, a status read. A reset
          // shorter than a clk cycle may have ended by the time they arrive, so it sends none.
          if (seen_reset && !extras_sent && pulse_ps == 0) begin
            ring_push(pass_slot());
            ring_push(request_slot(WRITE_REQUEST, KEY_SELECT_4, 32'h15, RESET, 32'h0, 32'h0));
            slot = status_slot();
            slot.answer.data = 32'h2;
            slot.data_mask = 32'hFFFF_FFF2;
            ring_push(slot);
            extras_sent = 1'b1;
          end

          polls++;
          if (fallen && !seen_reset && polls > 60) begin
            fail("CORE_IN_RESET never set during the core reset");
            seen_reset = 1'b1;
            extras_sent = 1'b1;
          end
          if (polls > 400) begin
            fail("RING_STATUS never returned to idle after the core reset");
            done = 1'b1;
            landed = 1'b1;
          end
        end
      end
    join

    if (has_request) begin
      last = final_status[3:2];
      if (fall_time < launch_time + RING_PERIOD) begin
        if (last != RESET)
          fail($sformatf("request cut %0.2f ns after its launch ended %s, expected RESET",
                         fall_time - launch_time, status_name(last)));
      end else if (landed_before_fall) begin
        if (last != OK)
          fail($sformatf("request that landed before the core reset shows %s", status_name(last)));
      end else if (last != RESET && last != OK) begin
        fail($sformatf("request cut by the core reset ended %s", status_name(last)));
      end
      if (last == OK && kind == READ_REQUEST) begin
        read_ring_register(RING_RESULT, result);
        if (result != read_value)
          fail($sformatf("read cut by the core reset reported OK with %h, the register held %h", result,
                         read_value));
      end
    end

    // the table words that the vectors after the release saw
    if (alternative >= 0) begin
      while (cycle < release_edge + 12)
        @(vector_stepped);
      if (table_outcome == 1)
        table_old++;
      else if (table_outcome == 2)
        table_new++;
      else
        fail("no vector after the core reset showed either the old or the new table words");
      if (table_outcome == 1)
        $display("core reset %0d ps after edge %0d from the entry write's bubble: old words", fall_ps, edges);
      else if (table_outcome == 2)
        $display("core reset %0d ps after edge %0d from the entry write's bubble: new words", fall_ps, edges);
      else
        $display("core reset %0d ps after edge %0d from the entry write's bubble: neither", fall_ps, edges);
    end
  endtask

  // Ring reset at phase ps after a launch slot, with traffic started at the fall
  task automatic op_ring_reset(logic [255:0] op);
    bit has_request;
    logic [1:0] kind;
    int phase_ps;
    int hold;
    int traffic_count;
    bit fallen;
    ring_slot_t slot;
    ring_word_t word;
    int edge_number;
    logic [31:0] value;

    has_request = op[39];
    kind = op[38:37];
    phase_ps = int'(op[135:104]);
    hold = int'(op[103:72]);
    traffic_count = int'(op[167:136]);
    fallen = 1'b0;
    if (op[71:40] != 0 && (launches & 1) != (op[71:40] == 1 ? 1 : 0))
      fail($sformatf("%0d core requests launched before the ring reset, expected %s", launches,
                     parity_name(op[71:40] == 1)));
    else if (op[71:40] != 0)
      $display("ring reset after %0d launched core requests", launches);

    if (has_request) begin
      slot = request_slot(kind, op[247:232], op[231:200], OK, kind == WRITE_REQUEST ? op[231:200] : 32'h0,
                          32'hFFFF_FFFF);
      ring_push(slot);
      @(ring_stepped);
    end
    @(posedge ring_clk);

    fork
      begin
        #(phase_ps / 1000.0);
        ring_rst_n = 1'b0;
        launches = 0;
        ring_release_edge = -1;
        ring_fall_edge = ring_edge + 1;
        ring_powerup = 1'b0;
        if (traffic_count > 0)
          run_segment(int'(op[199:168]), traffic_count, 0, 0);
        fallen = 1'b1;
      end
      begin
        // valid words keep arriving through the reset
        while (!fallen) begin
          if (ring_queue.size() == 0)
            ring_push(pass_slot());
          @(ring_stepped);
        end
        repeat (hold) begin
          if (ring_queue.size() == 0)
            ring_push(pass_slot());
          @(ring_stepped);
        end
      end
    join

    // released right after a step, so E is the next edge and the words sampled at E+1 and E+2 are dropped
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    ring_push(pass_slot());
    @(ring_stepped);
    ring_push(pass_slot());
    @(ring_stepped);
    slot = status_slot();
    slot.answer.data = 32'h1;
    slot.data_mask = 32'hFFFF_FFFF;
    ring_push(slot);
    wait_answer(slot.id, word, edge_number);
    if (edge_number != ring_release_edge + 3)
      fail($sformatf("status read sampled at ring edge E+%0d, not E+3", edge_number - ring_release_edge));

    poll_status(32'hFFFF_FFFF, 32'h0, 60, "0 after the ring reset", value);
    read_ring_register(RING_RESULT, value);
    if (value != 32'h0)
      fail($sformatf("RING_RESULT %h after the ring reset, expected 0", value));
    if (traffic_count > 0)
      finish_segment();
  endtask

  // Both resets fall at 0.1 ns, before the first edge of either clock, so that edge 1 is each
  // domain's first edge after the fall.
  task automatic power_up();
    logic [31:0] value;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle + 1;
    @(ring_stepped);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    launches = 0;
    repeat (2) @(ring_stepped);
    poll_status(32'hFFFF_FFFF, 32'h0, 100, "0 after power-up", value);
    read_ring_register(IDENT, value);
    if (value != {16'h4A4D, IDENT_VERSION, case_slots})
      fail($sformatf("IDENT %h, expected %h", value, {16'h4A4D, IDENT_VERSION, case_slots}));
    read_ring_register(RING_RESULT, value);
    if (value != 32'h0)
      fail($sformatf("RING_RESULT %h after power-up, expected 0", value));
  endtask

  // run

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

  initial begin : run
    logic [255:0] op;
    int op_count;
    int slot_count;
    int pc;
    string script_file;
    string vectors_file;
    string expected_file;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      $display("BENCH FAIL: %0d checks failed", failures);
      $finish;
    end
    script_file = case_file("script");
    vectors_file = case_file("vectors");
    expected_file = case_file("expected");
    $display("%s: IDENT version %h, cases %s %s %s", test_name, IDENT_VERSION, script_file, vectors_file,
             expected_file);
    for (int i = 0; i < OPS; i++)
      script[i] = '0;
    $readmemh(script_file, script);
    op = script[0];
    op_count = int'(op[135:104]);
    slot_count = int'(op[103:72]);
    if (op[255:248] != OP_HEADER || op_count <= 0 || op_count + 1 >= OPS || slot_count > SLOTS
        || script[op_count + 1][255:248] != OP_END) begin
      fail("script file missing or incomplete");
      op_count = 0;
      slot_count = 0;
    end

    // a sentinel in the last slot shows whether both slot files were read to their end
    if (slot_count > 0) begin
      vectors[slot_count - 1] = {8'hFF, 512'h0};
      expected[slot_count - 1] = {16{32'h5A5A_A5A5}};
    end
    $readmemh(vectors_file, vectors);
    $readmemh(expected_file, expected);
    if (slot_count > 0 && (vectors[slot_count - 1][519:513] != 7'h0
                           || expected[slot_count - 1] == {16{32'h5A5A_A5A5}}))
      fail("vector or expected file missing or short");
    // IDENT, read at power-up, must give the slot count that the cases were made for
    case_slots = op[239:232];
    if (op[247:232] < 16'd12 || op[247:232] > 16'd16)
      fail($sformatf("cases were made for ALU_SLOTS = %0d", op[247:232]));

    power_up();

    for (pc = 1; pc <= op_count; pc++) begin
      op = script[pc];
      case (op[255:248])
        OP_WRITE: op_write(op);
        OP_READ: op_read(op);
        OP_POLL: op_poll(op);
        OP_TRAFFIC: begin
          run_segment(int'(op[231:200]), int'(op[135:104]), int'(op[103:72]), int'(op[71:40]));
          finish_segment();
        end
        OP_IDLE: begin
          idle_start = int'(op[135:104]);
          idle_count = int'(op[103:72]);
          idle_position = 0;
          idle_alternative = -1;
        end
        OP_RING: op_ring(pc);
        OP_RING_WAIT: op_ring_wait(op);
        OP_CORE_RESET: op_core_reset(op);
        OP_RING_RESET: op_ring_reset(op);
        OP_WAIT: repeat (int'(op[135:104])) @(vector_stepped);
        OP_ABORT_RACE: op_abort_race(op);
        OP_FULL_RATE: op_full_rate(op);
        OP_PARITY: op_parity(op);
        default: begin
          fail($sformatf("unknown operation %h at script line %0d", op[255:248], pc));
          pc = op_count;
        end
      endcase
    end

    // drain both sides
    idle_count = 0;
    repeat (12) @(vector_stepped);
    ring_settle();

    // the sweep must have met the command on both sides of its bubble
    if (races_dropped + races_ran > 0) begin
      $display("ABORT races: %0d dropped the command, %0d left it to run", races_dropped, races_ran);
      if (races_dropped == 0 || races_ran == 0)
        fail("the ABORT sweep never saw both outcomes");
    end

    // the entry write sweep must have met both outcomes
    if (table_old + table_new > 0) begin
      $display("Entry write cut by a core reset: %0d kept the old words, %0d took the new ones", table_old,
               table_new);
      if (table_old == 0 || table_new == 0)
        fail("the entry write sweep never saw both outcomes");
    end
    if (full_rate_mark >= 0)
      fail("a full-rate stretch was never closed");

    if (window_length > 0) begin
      if (window_cycles != window_length || latency < 0)
        fail($sformatf("workload window incomplete: %0d of %0d cycles, latency %0d", window_cycles,
                       window_length, latency));
      else begin
        $display("FIGURE vector_rate_pct %0d", (window_out * 100 + window_cycles / 2) / window_cycles);
        $display("FIGURE latency_cycles %0d", latency);
        $display("FIGURE window_start_ns %0d", int'(window_start_ns));
        $display("FIGURE window_end_ns %0d", int'(window_end_ns));
      end
    end
    $display("%s: %0d script operations, %0d vectors out, %0d clk cycles, core requests done in %0d ring cycles at most",
             test_name, op_count, vectors_out, cycle, longest_request);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    $finish;
  end

endmodule
