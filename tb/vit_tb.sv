// Self-checking top-level testbench of the varying iterator
`timescale 1ns / 1ps

module vit_tb;

  // expected data of one task, header first
  class ExpectedTask;
    int order;
    logic [127:0] words[$];
    bit received;
    longint arrival;
  endclass

  // expected tile, registered before its TILE packet is sent
  class ExpectedTile;
    int index;
    int parity;
    int x;
    int y;
    logic [39:0] base;
    int length;
    int epoch;
    int expected_tasks;
    ExpectedTask tasks[$];
    int missing;
    bit tags[int];
    bit started;
    bit done;
    bit dropped;
    longint start_cycle;
    longint end_cycle;
    real end_time;
  endclass

  // one read as the L2 subordinate answers it
  class ReadJob;
    logic [39:0] address;
    int length;
    int beats;  // beats sent in all, past an early RLAST too
    int beat;
    longint due;
    longint order;
  endclass

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         tag_valid = 1'b0;
  logic         tag_ready;
  logic [63:0]  tag_data = '0;
  logic         tag_ctrl = 1'b0;
  logic         status_idle;
  logic         status_error;
  logic         l2_arvalid;
  logic         l2_arready = 1'b0;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arlen;
  logic [1:0]   l2_arid;
  logic         l2_rvalid = 1'b0;
  logic         l2_rready;
  logic [127:0] l2_rdata = '0;
  logic [1:0]   l2_rresp = '0;
  logic         l2_rlast = 1'b0;
  logic [1:0]   l2_rid = '0;
  logic         sh_valid;
  logic         sh_ready = 1'b0;
  logic [127:0] sh_data;
  logic         sh_first;
  logic         sh_last;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  vit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tag_valid    (tag_valid),
    .tag_ready    (tag_ready),
    .tag_data     (tag_data),
    .tag_ctrl     (tag_ctrl),
    .status_idle  (status_idle),
    .status_error (status_error),
    .l2_arvalid   (l2_arvalid),
    .l2_arready   (l2_arready),
    .l2_araddr    (l2_araddr),
    .l2_arlen     (l2_arlen),
    .l2_arid      (l2_arid),
    .l2_rvalid    (l2_rvalid),
    .l2_rready    (l2_rready),
    .l2_rdata     (l2_rdata),
    .l2_rresp     (l2_rresp),
    .l2_rlast     (l2_rlast),
    .l2_rid       (l2_rid),
    .sh_valid     (sh_valid),
    .sh_ready     (sh_ready),
    .sh_data      (sh_data),
    .sh_first     (sh_first),
    .sh_last      (sh_last),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string test_name = "workload";
  longint cycle = 0;
  int failures = 0;
  bit finished = 1'b0;
  longint watchdog_cycles = 300000;
  longint progress_cycles = 8000;
  longint last_progress = 0;

  // options from the case file
  int sh_ready_percent = 100;
  int arready_percent = 100;
  int gap_percent = 0;
  int latency = 40;
  int jitter = 0;
  bit interleave = 1'b0;
  bit unique_fetch = 1'b1;
  logic [31:0] sh_random = 32'h1234_5678;
  logic [31:0] ar_random = 32'h9abc_def1;
  logic [31:0] r_random = 32'h2468_ace1;

  // expected tiles in tag-stream order
  ExpectedTile tiles[$];
  ExpectedTile tile_by_index[int];
  int tile_head = 0;

  // tag stream
  logic tag_error_flag = 1'b0;
  int tile_beats = 256;
  longint config_pending_since = -1;
  longint last_tile_cycle = 0;

  // status checks
  longint error_since = -1;
  bit error_seen = 1'b0;
  bit error_reported = 1'b0;
  bit missing_error_reported = 1'b0;
  longint quiet_since = 0;
  bit quiet_reported = 1'b0;
  bit busy_reported = 1'b0;
  longint beat_cycle = 0;
  bit idle_before = 1'b0;
  bit rst_previous = 1'b0;
  int low_edges = 0;
  bit seen_edge = 1'b0;
  bit check_ready_next = 1'b0;
  longint released_at = 0;
  bit tile_since_reset = 1'b0;
  bit tag_since_reset = 1'b0;
  bit early_reported = 1'b0;

  // shader payload while sh_valid is low
  logic [129:0] sh_payload_before;
  bit flags_cleared = 1'b0;
  bit payload_reported = 1'b0;
  bit flags_reported = 1'b0;

  // L2 subordinate
  logic [127:0] memory [logic [39:0]];
  int slow_latency [logic [39:0]];
  logic [1:0] error_resp [logic [43:0]];
  bit early_last [logic [43:0]];
  int early_extra [logic [43:0]];
  bit refetch_allowed [logic [39:0]];
  bit fetched [logic [47:0]];
  ReadJob jobs [4][$];
  bit read_open [4];
  longint ar_count = 0;
  longint spurious_after = -1;
  bit spurious_pending = 1'b0;
  bit spurious_sent = 1'b0;
  bit r_spurious = 1'b0;
  int r_lock = -1;

  // stray beats timed against one read
  logic [39:0] stray_address;
  int stray_state = 0;
  int stray_cycles = 0;
  longint stray_release = 0;
  logic [39:0] ahead_address;
  int ahead_id = 0;
  int ahead_offset = 0;
  int ahead_lead = 1;
  int ahead_state = 0;
  longint ahead_cycle = 0;
  longint ahead_tile = 0;
  longint ahead_taken = 0;
  bit arvalid_before = 1'b0;
  bit ar_hold = 1'b0;
  logic [39:0] ar_held_address;
  logic [7:0] ar_held_length;
  logic [1:0] ar_held_id;
  logic next_arready = 1'b0;
  logic next_rvalid = 1'b0;
  logic [127:0] next_rdata = '0;
  logic [1:0] next_rresp = '0;
  logic next_rlast = 1'b0;
  logic [1:0] next_rid = '0;

  // shader port sink
  logic next_sh_ready = 1'b0;
  longint sh_stall_until = 0;
  bit sh_hold = 1'b0;
  logic [129:0] sh_held;
  ExpectedTile sink_tile;
  ExpectedTask sink_task;
  logic [127:0] sink_header;
  int sink_index = 0;
  int sink_words = 0;
  bit sink_wrong = 1'b0;
  longint arrivals = 0;

  // figures and late checks
  string figure_names[$];
  real figure_values[string];
  string measure_names[$];
  int measure_first[string];
  int measure_last[string];
  string end_names[$];
  int end_tiles[$];
  string probe_name = "";
  int probe_state = 0;
  longint probe_start = 0;
  string same_first[$];
  string same_second[$];
  int before_tile[$];
  int before_late[$];
  int before_early[$];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic void add_figure(string name, real value);
    if (!figure_values.exists(name)) begin
      figure_names.push_back(name);
    end
    figure_values[name] = value;
  endfunction

  task automatic fail(string message);
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    failures++;
    if (failures >= 10 && !finished) begin
      finish_run();
    end
  endtask

  // header and word decoding for messages
  function automatic string header_text(logic [127:0] word);
    if (word[127]) begin
      return $sformatf("tile-end record parity %0d tile (%0d,%0d) [%h]", word[126], word[80:74], word[87:81], word);
    end
    return $sformatf("header tag %h mask %h quads %h Q %0d N %0d fp16 %0d error %0d tile (%0d,%0d) parity %0d [%h]",
                     word[15:0], word[31:16], word[63:32], word[66:64], word[71:68], word[72], word[73],
                     word[80:74], word[87:81], word[126], word);
  endfunction

  function automatic int words_of(logic [127:0] header);
    int quads;
    int varyings;
    quads = int'(header[66:64]);
    varyings = int'(header[71:68]);
    return 1 + varyings * (header[72] ? (quads + 1) / 2 : quads);
  endfunction

  function automatic string data_text(logic [127:0] header, int index, logic [127:0] got, logic [127:0] expected);
    int quads;
    int per_attribute;
    int attribute;
    int part;
    string lanes;
    quads = int'(header[66:64]);
    per_attribute = header[72] ? (quads + 1) / 2 : quads;
    if (per_attribute == 0) begin
      per_attribute = 1;
    end
    attribute = (index - 1) / per_attribute + 1;
    part = (index - 1) % per_attribute;
    lanes = "";
    if (header[72]) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (got[16 * slot +: 16] !== expected[16 * slot +: 16]) begin
          lanes = {lanes, $sformatf(" quad %0d pixel %0d got %h expected %h;", 2 * part + slot / 4, slot % 4,
                                    got[16 * slot +: 16], expected[16 * slot +: 16])};
        end
      end
      return $sformatf("attribute %0d, FP16 quads %0d and %0d:%s", attribute, 2 * part, 2 * part + 1, lanes);
    end
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (got[32 * pixel +: 32] !== expected[32 * pixel +: 32]) begin
        lanes = {lanes, $sformatf(" pixel %0d got %h expected %h;", pixel, got[32 * pixel +: 32], expected[32 * pixel +: 32])};
      end
    end
    return $sformatf("attribute %0d, FP32 quad %0d:%s", attribute, part, lanes);
  endfunction

  function automatic logic [127:0] end_record(ExpectedTile tile);
    logic [127:0] word;
    word = '0;
    word[127] = 1'b1;
    word[126] = tile.parity[0];
    word[80:74] = tile.x[6:0];
    word[87:81] = tile.y[6:0];
    return word;
  endfunction

  function automatic int open_tiles();
    int count;
    count = 0;
    for (int i = tile_head; i < tiles.size(); i++) begin
      if (tiles[i].started && !tiles[i].done) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit all_done();
    for (int i = tile_head; i < tiles.size(); i++) begin
      if (!tiles[i].done) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int jobs_active();
    int count;
    count = 0;
    for (int id = 0; id < 4; id++) begin
      count += int'(jobs[id].size() != 0 || read_open[id]);
    end
    return count;
  endfunction

  // beats still owed on an ID whose read has ended
  function automatic bit tail_pending();
    for (int id = 0; id < 4; id++) begin
      if (jobs[id].size() != 0 && !read_open[id]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report_state();
    int shown;
    $display("BENCH STATE: cycle %0d, %0d reads outstanding, tag_ready %0d, status_idle %0d, status_error %0d",
             cycle, jobs_active(), tag_ready, status_idle, status_error);
    for (int i = tile_head; i < tiles.size(); i++) begin
      if (!tiles[i].done) begin
        $display("BENCH STATE: tile %0d (parity %0d, (%0d,%0d)) %s, %0d of %0d tasks missing",
                 tiles[i].index, tiles[i].parity, tiles[i].x, tiles[i].y,
                 tiles[i].started ? "in flight" : "not sent", tiles[i].missing, tiles[i].tasks.size());
        shown = 0;
        foreach (tiles[i].tasks[j]) begin
          if (!tiles[i].tasks[j].received && shown < 3 && tiles[i].started) begin
            $display("BENCH STATE:   missing task %0d: %s", tiles[i].tasks[j].order, header_text(tiles[i].tasks[j].words[0]));
            shown++;
          end
        end
      end
    end
  endtask

  task automatic note_error_event(string cause);
    if (error_since < 0) begin
      error_since = cycle;
      $display("BENCH NOTE at cycle %0d: first cause for the status flag since reset: %s", cycle, cause);
    end
    error_seen = 1'b1;
  endtask

  // every reset edge: ports quiet, pending work forgotten
  task automatic reset_edge();
    if (rst_previous) begin
      for (int i = tile_head; i < tiles.size(); i++) begin
        if (!tiles[i].done) begin
          tiles[i].done = 1'b1;
          tiles[i].dropped = 1'b1;
        end
      end
      tile_head = tiles.size();
      for (int id = 0; id < 4; id++) begin
        jobs[id].delete();
        read_open[id] = 1'b0;
      end
      fetched.delete();
      r_lock = -1;
      r_spurious = 1'b0;
      spurious_pending = 1'b0;
      stray_state = 0;
      ahead_state = 0;
      sink_words = 0;
      tile_beats = 256;
      config_pending_since = -1;
      error_since = -1;
      error_seen = 1'b0;
      error_reported = 1'b0;
      missing_error_reported = 1'b0;
      early_reported = 1'b0;
      probe_state = probe_state == 2 ? 1 : probe_state;
    end
    tile_since_reset = 1'b0;
    tag_since_reset = 1'b0;
    quiet_since = cycle;
    sh_hold = 1'b0;
    ar_hold = 1'b0;
    next_rvalid = 1'b0;
    next_arready = 1'b0;
  endtask

  // tag stream transfer
  task automatic tag_transfer();
    last_progress = cycle;
    tag_since_reset = 1'b1;
    quiet_since = cycle;
    beat_cycle = cycle;
    if (tag_error_flag) begin
      note_error_event($sformatf("tag beat %h ctrl %0d", tag_data, tag_ctrl));
    end
    if (tag_ctrl) begin
      if (!tag_error_flag && tag_data[63:60] == vit_pkg::OP_TILE) begin
        ExpectedTile tile;
        tile = null;
        for (int i = tile_head; i < tiles.size(); i++) begin
          if (!tiles[i].started) begin
            tile = tiles[i];
            break;
          end
        end
        if (tile == null) begin
          fail("case file sends a TILE packet with no expected tile");
        end else begin
          if (tile.x != int'(tag_data[6:0]) || tile.y != int'(tag_data[14:8])) begin
            fail($sformatf("case file: TILE packet (%0d,%0d) for expected tile %0d at (%0d,%0d)",
                           tag_data[6:0], tag_data[14:8], tile.index, tile.x, tile.y));
          end
          if (tile.tasks.size() != tile.expected_tasks) begin
            fail($sformatf("case file: tile %0d lists %0d tasks, not %0d", tile.index, tile.tasks.size(), tile.expected_tasks));
          end
          tile.started = 1'b1;
          tile.start_cycle = cycle;
          if (ahead_state == 1) begin
            ahead_state = 2;
            ahead_tile = cycle;
            ahead_cycle = cycle + ahead_offset;
          end
          tile_since_reset = 1'b1;
          last_tile_cycle = cycle;
          tile_beats = 0;
        end
      end else if (!tag_error_flag) begin
        config_pending_since = cycle;
      end
    end else if (!tag_error_flag) begin
      tile_beats++;
      if (tile_beats == 256 && probe_state == 1) begin
        probe_state = 2;
        probe_start = cycle;
      end
    end
  endtask

  // L2 read address
  task automatic ar_transfer();
    logic [39:0] offset;
    int tag;
    int epoch;
    ExpectedTile match;
    logic [47:0] key;
    ReadJob job;
    last_progress = cycle;
    ar_count++;
    if (read_open[l2_arid]) begin
      fail($sformatf("AR on ID %0d while a read on that ID is outstanding", l2_arid));
    end
    if (l2_araddr[7:0] != 8'h00) begin
      fail($sformatf("AR address %h is not record aligned", l2_araddr));
    end
    if (int'(l2_araddr[11:0]) + 16 * (int'(l2_arlen) + 1) > 4096) begin
      fail($sformatf("AR address %h length %0d crosses a 4 KB boundary", l2_araddr, l2_arlen + 1));
    end

    // the newest epoch among tiles in flight owns every read
    epoch = -1;
    for (int i = tile_head; i < tiles.size(); i++) begin
      if (tiles[i].started && !tiles[i].done && tiles[i].epoch > epoch) begin
        epoch = tiles[i].epoch;
      end
    end
    match = null;
    for (int i = tile_head; i < tiles.size(); i++) begin
      if (tiles[i].started && !tiles[i].done && tiles[i].epoch == epoch) begin
        offset = l2_araddr - tiles[i].base;
        tag = int'(offset[39:8]);
        if (offset[7:0] == 8'h00 && offset[39:24] == 16'h0000 && tiles[i].tags.exists(tag)
            && int'(l2_arlen) == tiles[i].length - 1) begin
          match = tiles[i];
          break;
        end
      end
    end
    if (match == null) begin
      fail($sformatf("AR address %h arlen %0d ID %0d belongs to no tile in flight (newest epoch %0d)",
                     l2_araddr, l2_arlen, l2_arid, epoch));
    end else if (unique_fetch) begin
      key = {8'(epoch), l2_araddr};
      if (fetched.exists(key) && !refetch_allowed.exists(l2_araddr)) begin
        fail($sformatf("record at %h fetched a second time in one configuration", l2_araddr));
      end
      fetched[key] = 1'b1;
    end

    // Beats after an early RLAST still go out, and a later read on the ID waits behind them.
    job = new;
    job.address = l2_araddr;
    job.length = int'(l2_arlen) + 1;
    job.beats = job.length;
    job.beat = 0;
    job.order = ar_count;
    for (int k = 0; k < job.length; k++) begin
      if (early_last.exists({l2_araddr, 4'(k)})) begin
        job.beats = k + 1 + early_extra[{l2_araddr, 4'(k)}];
        break;
      end
    end
    if (slow_latency.exists(l2_araddr)) begin
      job.due = cycle + slow_latency[l2_araddr];
    end else begin
      ar_random = xorshift(ar_random);
      job.due = cycle + latency + (jitter > 0 ? int'(ar_random % (jitter + 1)) : 0);
    end
    jobs[l2_arid].push_back(job);
    read_open[l2_arid] = 1'b1;
  endtask

  // L2 read data beat taken by the design
  task automatic r_transfer();
    int id;
    ReadJob job;
    last_progress = cycle;
    quiet_since = cycle;
    beat_cycle = cycle;
    if (r_spurious) begin
      note_error_event($sformatf("R beat on ID %0d with no outstanding read", l2_rid));
      r_spurious = 1'b0;
      spurious_pending = 1'b0;
      if (stray_state == 2) begin
        stray_state = 3;
        stray_release = cycle + stray_cycles - 1;
      end
      if (ahead_state == 3) begin
        ahead_state = 4;
        ahead_taken = cycle;
      end
      return;
    end
    id = int'(l2_rid);
    job = jobs[id][0];
    if (!read_open[id]) begin
      note_error_event($sformatf("R beat %0d of ID %0d after its read ended", job.beat, id));
    end else begin
      if (l2_rresp != 2'b00) begin
        note_error_event($sformatf("RRESP %0d on ID %0d beat %0d", l2_rresp, id, job.beat));
      end
      if (l2_rlast && job.beat != job.length - 1) begin
        note_error_event($sformatf("RLAST on beat %0d of ID %0d", job.beat, id));
      end
      if (job.beat == 0 && (l2_rdata[99:96] == 4'd0 || int'(l2_rdata[99:96]) > job.length - 1)) begin
        note_error_event($sformatf("descriptor N %0d with length %0d", l2_rdata[99:96], job.length));
      end
      if (l2_rlast || job.beat == job.length - 1) begin
        read_open[id] = 1'b0;
      end
    end
    job.beat++;
    if (job.beat == job.beats) begin
      void'(jobs[id].pop_front());
      if (r_lock == id) begin
        r_lock = -1;
      end
    end
  endtask

  // one beat with RLAST on an ID with no outstanding read
  task automatic offer_stray(int id);
    r_random = xorshift(r_random);
    next_rdata[31:0] = r_random;
    r_random = xorshift(r_random);
    next_rdata[63:32] = r_random;
    r_random = xorshift(r_random);
    next_rdata[95:64] = r_random;
    r_random = xorshift(r_random);
    next_rdata[127:96] = r_random;
    r_spurious = 1'b1;
    spurious_pending = 1'b1;
    next_rvalid = 1'b1;
    next_rid = 2'(id);
    next_rresp = 2'b00;
    next_rlast = 1'b1;
  endtask

  // next R beat, held until taken
  task automatic r_choose();
    int eligible[$];
    int id;
    int pick;
    logic [43:0] key;
    logic [39:0] address;
    ReadJob job;

    // a stray beat on the ID of a read that waits for l2_arready
    if (stray_state == 1 && l2_arvalid && l2_araddr == stray_address && !l2_arready) begin
      stray_state = 2;
      offer_stray(int'(l2_arid));
      return;
    end

    // a stray beat taken at a set cycle after a TILE packet
    if (ahead_state == 2 && cycle == ahead_cycle - 1) begin
      ahead_state = 3;
      offer_stray(ahead_id);
      return;
    end

    if (spurious_after >= 0 && !spurious_sent && ar_count >= spurious_after) begin
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (jobs[candidate].size() == 0 && !read_open[candidate] && !(l2_arvalid && l2_arid == 2'(candidate))) begin
          spurious_sent = 1'b1;
          spurious_pending = 1'b1;
          r_spurious = 1'b1;
          next_rvalid = 1'b1;
          next_rid = 2'(candidate);
          next_rdata = {4{32'hdead_beef}};
          next_rresp = 2'b00;
          next_rlast = 1'b1;
          return;
        end
      end
    end
    next_rvalid = 1'b0;
    r_random = xorshift(r_random);
    if (gap_percent > 0 && int'(r_random % 100) < gap_percent) begin
      return;
    end
    for (int candidate = 0; candidate < 4; candidate++) begin
      if (jobs[candidate].size() != 0 && jobs[candidate][0].due <= cycle) begin
        eligible.push_back(candidate);
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    if (interleave) begin
      r_random = xorshift(r_random);
      pick = int'(r_random % 32'(eligible.size()));
      id = eligible[pick];
    end else if (r_lock >= 0 && jobs[r_lock].size() != 0 && jobs[r_lock][0].due <= cycle) begin
      id = r_lock;
    end else begin
      id = eligible[0];
      foreach (eligible[i]) begin
        if (jobs[eligible[i]][0].order < jobs[id][0].order) begin
          id = eligible[i];
        end
      end
      r_lock = id;
    end
    job = jobs[id][0];
    address = job.address + 40'(16 * job.beat);
    key = {job.address, 4'(job.beat)};
    next_rvalid = 1'b1;
    next_rid = 2'(id);
    if (memory.exists(address)) begin
      next_rdata = memory[address];
    end else begin
      next_rdata = {address[31:0], ~address[31:0], address[31:0], 32'h0bad_0bad};
    end
    next_rresp = error_resp.exists(key) ? error_resp[key] : 2'b00;
    next_rlast = job.beat == job.length - 1 || early_last.exists(key);
  endtask

  // shader port word
  task automatic sink_word(logic [127:0] data, logic first, logic last);
    ExpectedTile tile;
    ExpectedTask found;
    last_progress = cycle;
    quiet_since = cycle;

    // A probe measures from the edge that takes the last tag beat of a tile to the edge that takes the
    // next shader word. The idle run sends one-quad tiles with resident planes into an idle block, with
    // sh_ready high, so this is the hit latency plus the walk, the buffer hand-over and the read port.
    if (probe_state == 2) begin
      add_figure(probe_name, real'(cycle - probe_start));
      probe_state = 0;
    end

    // data word of the current task
    // The data of a task whose fill failed is not specified, so only its framing is checked. The
    // expected header decides, so that a good task delivered with the error bit is checked in full.
    if (sink_words != 0 && !first) begin
      if (sink_task != null && !sink_task.words[0][73] && data !== sink_task.words[sink_index] && !sink_wrong) begin
        sink_wrong = 1'b1;
        fail($sformatf("tile %0d task %s: word %0d wrong (the first in the task), %s", sink_tile.index,
                       header_text(sink_header), sink_index,
                       data_text(sink_header, sink_index, data, sink_task.words[sink_index])));
      end
      sink_index++;
      if (last != (sink_index == sink_words)) begin
        fail($sformatf("sh_last is %0d on word %0d of %0d of task %s", last, sink_index - 1, sink_words,
                       header_text(sink_header)));
      end
      if (sink_index == sink_words) begin
        sink_words = 0;
      end
      return;
    end
    if (sink_words != 0) begin
      fail($sformatf("task %s ends after %0d of %0d words", header_text(sink_header), sink_index, sink_words));
      sink_words = 0;
    end
    if (!first) begin
      fail($sformatf("word %h without sh_first outside a task", data));
      return;
    end

    // tile-end record
    if (data[127]) begin
      if (!last) begin
        fail("tile-end record without sh_last");
      end
      tile = tile_head < tiles.size() ? tiles[tile_head] : null;
      if (tile == null || !tile.started) begin
        fail($sformatf("%s with no tile in flight", header_text(data)));
        return;
      end
      if (data !== end_record(tile)) begin
        fail($sformatf("%s, expected %s (tile %0d)", header_text(data), header_text(end_record(tile)), tile.index));
      end
      if (tile.missing != 0) begin
        foreach (tile.tasks[i]) begin
          if (!tile.tasks[i].received) begin
            fail($sformatf("tile-end record of tile %0d before %0d of its tasks, first missing %s",
                           tile.index, tile.missing, header_text(tile.tasks[i].words[0])));
            break;
          end
        end
      end
      tile.done = 1'b1;
      tile.end_cycle = cycle;
      tile.end_time = $realtime;
      tile_head++;
      return;
    end

    // task header: tile by parity, task by tag and quad positions
    sink_header = data;
    sink_index = 1;
    sink_wrong = 1'b0;
    sink_words = words_of(data);
    sink_task = null;
    sink_tile = null;
    if (last) begin
      fail($sformatf("sh_last on %s", header_text(data)));
    end
    for (int i = tile_head; i < tiles.size(); i++) begin
      if (tiles[i].started && !tiles[i].done && tiles[i].parity == int'(data[126])) begin
        sink_tile = tiles[i];
        break;
      end
    end
    if (sink_tile == null) begin
      fail($sformatf("%s with no tile of its parity in flight", header_text(data)));
      return;
    end
    found = null;
    foreach (sink_tile.tasks[i]) begin
      if (!sink_tile.tasks[i].received && sink_tile.tasks[i].words[0][15:0] == data[15:0]
          && sink_tile.tasks[i].words[0][66:32] == data[66:32]) begin
        found = sink_tile.tasks[i];
        break;
      end
    end
    if (found == null) begin
      fail($sformatf("tile %0d: unexpected %s", sink_tile.index, header_text(data)));
      return;
    end
    if (data !== found.words[0]) begin
      fail($sformatf("tile %0d: %s, expected %s%s", sink_tile.index, header_text(data), header_text(found.words[0]),
                     data[73] && !found.words[0][73] ? " (error bit on a task whose own read had no error)" : ""));
    end
    found.received = 1'b1;
    found.arrival = arrivals++;
    sink_tile.missing--;
    sink_task = found;
    sink_words = found.words.size();
  endtask

  // port monitor, checkers and subordinates
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // handshake outputs follow rst_n from the first low edge
    if (seen_edge && !rst_previous) begin
      if (tag_ready || l2_arvalid || l2_rready || sh_valid) begin
        fail($sformatf("handshake output high after a reset edge: tag_ready %0d l2_arvalid %0d l2_rready %0d sh_valid %0d",
                       tag_ready, l2_arvalid, l2_rready, sh_valid));
      end
      if (low_edges >= 2 && status_error) begin
        fail("status_error high in reset");
      end
    end
    if (check_ready_next) begin
      check_ready_next = 1'b0;
      if (!tag_ready) begin
        fail("tag_ready low in the cycle after reset ends");
      end
    end

    // The payload keeps the word last taken while sh_valid is low. A reset may still change it up
    // to E0 + 2, where the flags are cleared, and they stay 0 until the next word. A power-up from
    // a random state needs that whole window, since a word may land at E0 + 2.
    if (!rst_previous && low_edges >= 3) begin
      flags_cleared = 1'b1;
    end
    if (sh_valid) begin
      flags_cleared = 1'b0;
    end
    if (seen_edge && !sh_valid && !(!rst_previous && low_edges >= 1 && low_edges <= 3)
        && {sh_first, sh_last, sh_data} !== sh_payload_before && !payload_reported) begin
      payload_reported = 1'b1;
      fail($sformatf("shader payload changed while sh_valid is low: first %0d last %0d data %h, before %0d %0d %h",
                     sh_first, sh_last, sh_data, sh_payload_before[129], sh_payload_before[128], sh_payload_before[127:0]));
    end
    if (flags_cleared && (sh_first || sh_last) && !flags_reported) begin
      flags_reported = 1'b1;
      fail($sformatf("sh_first %0d sh_last %0d after reset before any word", sh_first, sh_last));
    end
    sh_payload_before = {sh_first, sh_last, sh_data};

    if (!rst_n) begin
      reset_edge();
      low_edges++;
    end else begin
      if (seen_edge && !rst_previous) begin
        check_ready_next = 1'b1;
        released_at = cycle;
      end
      low_edges = 0;
      if (cycle - released_at >= 2 && $isunknown({tag_ready, status_idle, status_error, l2_arvalid, l2_rready, sh_valid})) begin
        fail("control output unknown after reset");
      end

      // status_idle from the second edge after reset ends, unless the tag stream has moved
      if (cycle - released_at == 3 && !tag_since_reset && !status_idle) begin
        fail("status_idle low at the second edge after reset with no tag transfer");
      end

      // no read and no word before the first tile after a reset
      if (!tile_since_reset && (l2_arvalid || sh_valid) && !early_reported) begin
        early_reported = 1'b1;
        fail($sformatf("l2_arvalid %0d sh_valid %0d before any tile since reset", l2_arvalid, sh_valid));
      end

      // status_idle falls only in the three cycles after a tag or R beat is taken
      if (cycle - released_at >= 4 && idle_before && !status_idle && cycle - 1 - beat_cycle > 3) begin
        fail($sformatf("status_idle fell at cycle %0d, %0d cycles after the last tag or R beat (cycle %0d)",
                       cycle - 1, cycle - 1 - beat_cycle, beat_cycle));
      end

      // The read that the ahead beat is timed against must rise as planned, since the offset in the
      // case file is taken from the block's latency.
      if (ahead_state >= 2 && l2_arvalid && !arvalid_before && l2_araddr == ahead_address) begin
        if (ahead_state != 4 || cycle - 1 != ahead_taken + ahead_lead || int'(l2_arid) != ahead_id) begin
          fail($sformatf("case file: AR of %h rose at cycle %0d (%0d after the TILE packet) on ID %0d, not %0d edges after a beat on ID %0d (%s)",
                         l2_araddr, cycle - 1, cycle - 1 - ahead_tile, l2_arid, ahead_lead, ahead_id,
                         ahead_state == 4 ? $sformatf("taken at cycle %0d", ahead_taken) : "not taken"));
        end
        ahead_state = 0;
      end

      // handshakes of this edge
      if (tag_valid && tag_ready) begin
        tag_transfer();
      end
      if (ar_hold && !(l2_arvalid && l2_araddr == ar_held_address && l2_arlen == ar_held_length && l2_arid == ar_held_id)) begin
        fail("AR request changed or withdrawn before l2_arready");
      end
      ar_hold = 1'b0;
      if (l2_arvalid && l2_arready) begin
        ar_transfer();
      end else if (l2_arvalid) begin
        ar_hold = 1'b1;
        ar_held_address = l2_araddr;
        ar_held_length = l2_arlen;
        ar_held_id = l2_arid;
      end
      if (l2_rvalid && l2_rready) begin
        r_transfer();
      end
      if (sh_hold && !(sh_valid && {sh_first, sh_last, sh_data} === sh_held)) begin
        fail("shader word changed or withdrawn before sh_ready");
      end
      sh_hold = 1'b0;
      if (sh_valid && sh_ready) begin
        sink_word(sh_data, sh_first, sh_last);
      end else if (sh_valid) begin
        sh_hold = 1'b1;
        sh_held = {sh_first, sh_last, sh_data};
      end

      // next beat on R, unless one is waiting
      if (!l2_rvalid || l2_rready) begin
        r_choose();
      end
      // l2_arready stays low while a stray beat is timed against a waiting read, and while an ended
      // read still has beats to send, so that those beats come before any later read on the ID.
      if (stray_state == 3 && cycle >= stray_release) begin
        stray_state = 0;
      end
      ar_random = xorshift(ar_random);
      next_arready = !spurious_pending && stray_state == 0 && !tail_pending() && int'(ar_random % 100) < arready_percent;

      // status_error only with a cause, and soon after it
      if (cycle - released_at >= 2) begin
        if (status_error && error_since < 0 && !error_reported) begin
          error_reported = 1'b1;
          fail("status_error set with no error event");
        end
        if (!status_error && error_since >= 0 && cycle - error_since > 64 && !missing_error_reported) begin
          missing_error_reported = 1'b1;
          fail($sformatf("status_error still low %0d cycles after an error event", cycle - error_since));
        end
      end

      // status_idle within eight cycles of the last transfer
      if (open_tiles() != 0 || jobs_active() != 0 || tag_valid || config_pending_since >= 0) begin
        quiet_since = cycle;
        quiet_reported = 1'b0;
      end
      if (cycle - quiet_since > 8 && !quiet_reported && (!status_idle || sh_valid || l2_arvalid)) begin
        quiet_reported = 1'b1;
        fail($sformatf("no work in flight since cycle %0d, but status_idle %0d sh_valid %0d l2_arvalid %0d at cycle %0d",
                       quiet_since, status_idle, sh_valid, l2_arvalid, cycle - 1));
      end
      for (int i = tile_head; i < tiles.size(); i++) begin
        if (tiles[i].started && !tiles[i].done && cycle - tiles[i].start_cycle > 8 && status_idle && !busy_reported) begin
          busy_reported = 1'b1;
          fail($sformatf("status_idle high while tile %0d is in flight", tiles[i].index));
        end
      end
      if (config_pending_since >= 0 && tag_ready && cycle > config_pending_since + 1) begin
        config_pending_since = -1;
      end
    end

    // shader port readiness
    sh_random = xorshift(sh_random);
    next_sh_ready = int'(sh_random % 100) < sh_ready_percent && cycle >= sh_stall_until;

    // the shader is ready in the first cycle after every reset
    if (seen_edge && rst_n && !rst_previous) begin
      next_sh_ready = 1'b1;
    end

    // watchdogs
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      report_state();
      finish_run();
    end
    if (!finished && !all_done() && cycle - last_progress > progress_cycles) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles with work outstanding", progress_cycles));
      report_state();
      finish_run();
    end

    rst_previous = rst_n;
    seen_edge = 1'b1;
    idle_before = status_idle;
    arvalid_before = l2_arvalid;
  end

  // inputs change half a cycle after the monitor decides them
  always @(negedge clk) begin
    l2_arready = next_arready;
    l2_rvalid = next_rvalid;
    l2_rdata = next_rdata;
    l2_rresp = next_rresp;
    l2_rlast = next_rlast;
    l2_rid = next_rid;
    sh_ready = next_sh_ready;
  end

  // end of run: late checks, figures, verdict
  task automatic finish_run();
    ExpectedTile tile;
    int late;
    int early;
    finished = 1'b1;
    foreach (measure_names[i]) begin
      if (tile_by_index.exists(measure_first[measure_names[i]]) && tile_by_index.exists(measure_last[measure_names[i]])
          && tile_by_index[measure_first[measure_names[i]]].done && tile_by_index[measure_last[measure_names[i]]].done
          && !tile_by_index[measure_last[measure_names[i]]].dropped) begin
        add_figure(measure_names[i],
                   real'(tile_by_index[measure_last[measure_names[i]]].end_cycle - tile_by_index[measure_first[measure_names[i]]].end_cycle)
                   / real'(measure_last[measure_names[i]] - measure_first[measure_names[i]]));
      end else begin
        $display("BENCH ERROR at cycle %0d: figure %s not measured", cycle, measure_names[i]);
        failures++;
      end
    end
    foreach (end_names[i]) begin
      if (tile_by_index.exists(end_tiles[i]) && tile_by_index[end_tiles[i]].done && !tile_by_index[end_tiles[i]].dropped) begin
        add_figure(end_names[i], tile_by_index[end_tiles[i]].end_time);
      end else begin
        $display("BENCH ERROR at cycle %0d: figure %s not measured", cycle, end_names[i]);
        failures++;
      end
    end
    foreach (same_first[i]) begin
      if (!figure_values.exists(same_first[i]) || !figure_values.exists(same_second[i])) begin
        $display("BENCH ERROR at cycle %0d: latency %s or %s not measured", cycle, same_first[i], same_second[i]);
        failures++;
      end else if (figure_values[same_first[i]] != figure_values[same_second[i]]) begin
        $display("BENCH ERROR at cycle %0d: latency %s is %0.0f cycles but %s is %0.0f", cycle, same_first[i],
                 figure_values[same_first[i]], same_second[i], figure_values[same_second[i]]);
        failures++;
      end
    end
    foreach (before_tile[i]) begin
      tile = tile_by_index.exists(before_tile[i]) ? tile_by_index[before_tile[i]] : null;
      late = -1;
      early = -1;
      if (tile != null) begin
        foreach (tile.tasks[j]) begin
          if (tile.tasks[j].order == before_late[i]) late = j;
          if (tile.tasks[j].order == before_early[i]) early = j;
        end
      end
      if (late < 0 || early < 0 || !tile.tasks[late].received || !tile.tasks[early].received) begin
        $display("BENCH ERROR at cycle %0d: order check on tile %0d has no data", cycle, before_tile[i]);
        failures++;
      end else if (tile.tasks[late].arrival > tile.tasks[early].arrival) begin
        $display("BENCH ERROR at cycle %0d: tile %0d: task %0d (a hit) did not pass task %0d (a miss)",
                 cycle, tile.index, before_late[i], before_early[i]);
        failures++;
      end
    end
    foreach (figure_names[i]) begin
      $display("FIGURE %s %0.2f", figure_names[i], figure_values[figure_names[i]]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in run %s)", failures, test_name);
    end
    $finish;
  endtask

  // tag stream driver, following the case file
  task automatic release_tag();
    if (tag_valid) begin
      @(negedge clk);
      tag_valid = 1'b0;
      tag_error_flag = 1'b0;
    end
  endtask

  task automatic send_beat(logic control, logic [63:0] data, logic error_flag);
    @(negedge clk);
    tag_valid = 1'b1;
    tag_ctrl = control;
    tag_data = data;
    tag_error_flag = error_flag;
    do begin
      @(posedge clk);
    end while (!(rst_n && tag_ready));
  endtask

  task automatic apply_reset(int cycles, int probe);
    release_tag();
    @(negedge clk);
    rst_n = 1'b0;
    if (probe != 0) begin
      tag_valid = 1'b1;
      tag_ctrl = 1'b1;
      tag_data = {vit_pkg::OP_TILE, 60'h0};
      tag_error_flag = 1'b0;
    end
    @(negedge clk);
    tag_valid = 1'b0;
    repeat (cycles - 1) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_for(string what, int count);
    longint start;
    start = cycle;
    forever begin
      @(negedge clk);
      if (finished) begin
        return;
      end
      if (cycle > start + progress_cycles && what != "done") begin
        fail($sformatf("case file: waited %0d cycles for %s", progress_cycles, what));
        return;
      end
      case (what)
        "done": if (all_done()) return;
        "ready": if (cycle > start + 1 && tag_ready) return;
        "reads": if (jobs_active() >= count) return;
        "rvalid": if (l2_rvalid) return;
        "sh_valid": if (sh_valid) return;
        "idle": if (status_idle) return;
        default: begin
          fail($sformatf("case file: unknown wait %s", what));
          return;
        end
      endcase
    end
  endtask

  initial begin : driver
    int file;
    int count;
    string command;
    string text;
    string name;
    string second;
    logic [127:0] word;
    logic [63:0] data;
    logic [39:0] address;
    int value;
    int other;
    int third;
    int control;
    int flag;
    ExpectedTile tile;
    ExpectedTask expected;

    void'($value$plusargs("test=%s", test_name));
    file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
    if (file == 0) begin
      $display("BENCH ERROR: no case file tests/cases/%s.txt", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // power-up reset
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    while (!finished) begin
      count = $fscanf(file, "%s", command);
      if (count != 1) begin
        fail("case file ends without 'end'");
        finish_run();
        break;
      end
      if (command.getc(0) == "#") begin
        void'($fgets(text, file));
        continue;
      end
      if (command != "beat" && command != "w" && command != "mem" && command != "task") begin
        release_tag();
      end
      case (command)
        "option": begin
          void'($fscanf(file, "%s %d", name, value));
          case (name)
            "seed": begin
              if ($value$plusargs("seed=%d", other)) value = other;
              sh_random = 32'(value) * 32'h9e37_79b9 | 32'h1;
              ar_random = xorshift(sh_random ^ 32'h5555_aaaa);
              r_random = xorshift(ar_random ^ 32'h3c3c_c3c3);
            end
            "sh_ready": sh_ready_percent = value;
            "arready": arready_percent = value;
            "gap": gap_percent = value;
            "latency": latency = value;
            "jitter": jitter = value;
            "interleave": interleave = value != 0;
            "unique_fetch": unique_fetch = value != 0;
            "watchdog": watchdog_cycles = value;
            "progress": progress_cycles = value;
            default: fail($sformatf("case file: unknown option %s", name));
          endcase
        end
        "mem": begin
          void'($fscanf(file, "%h %h", address, word));
          memory[address] = word;
        end
        "slow": begin
          void'($fscanf(file, "%h %d", address, value));
          slow_latency[address] = value;
        end
        "rerror": begin
          void'($fscanf(file, "%h %d %d", address, value, other));
          error_resp[{address, 4'(value)}] = 2'(other);
          refetch_allowed[address] = 1'b1;
        end
        "rlast": begin
          void'($fscanf(file, "%h %d %d", address, value, other));
          early_last[{address, 4'(value)}] = 1'b1;
          early_extra[{address, 4'(value)}] = other;
          refetch_allowed[address] = 1'b1;
        end
        "stray": begin
          void'($fscanf(file, "%h %d", address, value));
          stray_address = address;
          stray_cycles = value;
          stray_state = 1;
        end
        "stray_ahead": begin
          void'($fscanf(file, "%h %d %d %d", address, value, other, third));
          ahead_address = address;
          ahead_id = value;
          ahead_offset = other;
          ahead_lead = third;
          ahead_state = 1;
        end
        "spurious": begin
          void'($fscanf(file, "%d", value));
          spurious_after = ar_count + value;
          spurious_sent = 1'b0;
        end
        "tile": begin
          tile = new;
          void'($fscanf(file, "%d %d %d %d %h %d %d %d", tile.index, tile.parity, tile.x, tile.y, tile.base,
                        tile.length, tile.epoch, tile.expected_tasks));
          tiles.push_back(tile);
          tile_by_index[tile.index] = tile;
        end
        "task": begin
          expected = new;
          void'($fscanf(file, "%d %d", expected.order, value));
          for (int i = 0; i < value; i++) begin
            void'($fscanf(file, "%s %h", name, word));
            if (name != "w") begin
              fail("case file: task shorter than its word count");
            end
            expected.words.push_back(word);
          end
          tile.tasks.push_back(expected);
          tile.tags[int'(expected.words[0][15:0])] = 1'b1;
          tile.missing++;
        end
        "beat": begin
          void'($fscanf(file, "%d %h %d", control, data, flag));
          send_beat(control[0], data, flag[0]);
        end
        "idle": begin
          void'($fscanf(file, "%d", value));
          repeat (value) @(negedge clk);
        end
        "stall": begin
          void'($fscanf(file, "%d", value));
          sh_stall_until = cycle + value;
        end
        "pace": begin
          void'($fscanf(file, "%d", value));
          while (!finished && cycle < last_tile_cycle + value) @(negedge clk);
        end
        "reset": begin
          void'($fscanf(file, "%d %d", value, other));
          apply_reset(value, other);
        end
        "wait": begin
          void'($fscanf(file, "%s %d", name, value));
          wait_for(name, value);
        end
        "measure": begin
          void'($fscanf(file, "%s %d %d", name, value, other));
          measure_names.push_back(name);
          measure_first[name] = value;
          measure_last[name] = other;
        end
        "probe": begin
          void'($fscanf(file, "%s", name));
          probe_name = name;
          probe_state = 1;
        end
        "same": begin
          void'($fscanf(file, "%s %s", name, second));
          same_first.push_back(name);
          same_second.push_back(second);
        end
        "before": begin
          void'($fscanf(file, "%d %d %d", value, other, third));
          before_tile.push_back(value);
          before_late.push_back(other);
          before_early.push_back(third);
        end
        "mark_end": begin
          void'($fscanf(file, "%s %d", name, value));
          end_names.push_back(name);
          end_tiles.push_back(value);
        end
        "mark": begin
          void'($fscanf(file, "%s", name));
          add_figure(name, $realtime);
        end
        "end": begin
          wait_for("done", 0);
          repeat (100) @(negedge clk);
          if (!finished && status_error != error_seen) begin
            fail($sformatf("status_error is %0d at the end, expected %0d", status_error, error_seen));
          end
          if (!finished) begin
            finish_run();
          end
        end
        default: begin
          fail($sformatf("case file: unknown command %s", command));
          finish_run();
        end
      endcase
    end
  end

endmodule
