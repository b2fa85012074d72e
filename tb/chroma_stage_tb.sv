// Chroma stage testbench
`timescale 1ns / 1ps

module chroma_stage_tb;
  import chroma_lane_model_pkg::*;
  import chroma_stage_model_pkg::*;
  import chroma_stage_stim_pkg::*;

  localparam int N = 6;
  localparam real REG_PERIOD_NS = 6.734;

  // A half word that finds the merge buffer full waits for its read-modify-write, behind the flush of up to
  // eight entries of the previous CTU, so luma may stall for this long after it.
  localparam int MERGE_STALL_CYCLES = 120;

  // clocks and resets
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  real  period_ns;
  real  core_high_ns;
  real  core_low_ns;
  real  reg_phase_ns;

  // design ports
  logic [N-1:0]       luma_valid;
  logic [N-1:0]       luma_ready;
  logic [N*320-1:0]   luma_data;
  logic [N*16-1:0]    luma_mode;
  logic [N*17-1:0]    luma_hdr;
  logic [N-1:0]       wb_valid;
  logic [N-1:0]       wb_ready;
  logic [N*40-1:0]    wb_data;
  logic [N*15-1:0]    wb_hdr;
  logic [N-1:0]       fetch_req_valid;
  logic [N-1:0]       fetch_req_ready;
  logic [N*3-1:0]     fetch_req_op;
  logic [N*6-1:0]     fetch_req_x;
  logic [N*6-1:0]     fetch_req_y;
  logic [N*3-1:0]     fetch_req_log2w;
  logic [N*3-1:0]     fetch_req_log2h;
  logic [N*6-1:0]     fetch_req_index;
  logic [N*4-1:0]     fetch_req_tr;
  logic [N*5-1:0]     fetch_req_bl;
  logic [N*4-1:0]     fetch_req_tag;
  logic [N-1:0]       fetch_rsp_valid;
  logic [N*4-1:0]     fetch_rsp_tag;
  logic [N*160-1:0]   fetch_rsp_data;
  logic               reg_req;
  logic               reg_ack;
  logic               reg_we;
  logic [11:0]        reg_addr;
  logic [31:0]        reg_wdata;
  logic [31:0]        reg_rdata;
  logic               mbist_done;
  logic               mbist_fail;
  logic               scan_en;
  logic               scan_mode;
  logic [7:0]         scan_in;
  logic [7:0]         scan_out;

  chroma_stage dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .luma_valid      (luma_valid),
    .luma_ready      (luma_ready),
    .luma_data       (luma_data),
    .luma_mode       (luma_mode),
    .luma_hdr        (luma_hdr),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .wb_hdr          (wb_hdr),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_op    (fetch_req_op),
    .fetch_req_x     (fetch_req_x),
    .fetch_req_y     (fetch_req_y),
    .fetch_req_log2w (fetch_req_log2w),
    .fetch_req_log2h (fetch_req_log2h),
    .fetch_req_index (fetch_req_index),
    .fetch_req_tr    (fetch_req_tr),
    .fetch_req_bl    (fetch_req_bl),
    .fetch_req_tag   (fetch_req_tag),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_tag   (fetch_rsp_tag),
    .fetch_rsp_data  (fetch_rsp_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // bench state
  string       test_name;
  int          seed;
  int          edge_count;
  int          max_cycles;
  int          errors;
  stage_model  model;
  engine_group engines;
  response_queue expected [N];
  int          history_tag [N][32];
  int          history_edge [N][32];
  int          history_next [N];
  int          latency_max;
  int          responses_checked;
  bit          running;
  bit          outputs_judged;
  bit          rules_active;
  bit          probe_mode;
  bit          garbage_idle;
  int          core_reset_edge;
  int          core_release_edge;
  bit          awaiting_readies;
  bit          in_core_reset;
  int          mbist_window_start;
  int          mbist_window_end;
  int          last_transfer_edge;
  bit          fetch_open [N];
  bit          wb_may_stall [N];
  bit          wb_rule_on [N];
  bit          luma_in_ctu [N];
  int          ready_rise_edge;
  prng         bench_rng;

  // register host
  int          reg_req_edge;
  int          reg_ack_edge;
  int          ack_after_release;
  int          read_answers [2];
  int          start_ones;
  int          first_answered;
  bit          host_abort;
  int          mbist_cycles_figure;
  int          mbist_own_figure;
  bit          edge_faults;

  // checks and counters
  logic [16:0] last_luma_header [N];
  logic [16:0] luma_low_header [N];
  int          luma_low_open [N];
  int          luma_low_left [N];
  int          merge_full_seen [N];
  int          merge_full_age [N];
  int          luma_low_cycles [N];
  int          fetch_low_cycles [N];
  int          wb_hold_cycles [N];
  int          wb_low_cycles [N];
  bit          wb_after_short [N];
  int          wb_hold_longest;
  int          luma_ring_stalls;
  int          truth_notes;
  int          truth_checks;
  int          params_exact_hits;
  int          params_early_hits;
  int          params_missing_hits;
  int          foreign_luma_hits;
  bit          foreign_luma_open [N];
  int          progress_step;
  int          mismatch_kinds [string];
  bit          dm_checked [1024];
  bit          dm_checked_splits [1024];

  // ---------------------------------------------------------------------------------------------------------
  // clocks

  initial begin
    clk_core = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    wait (period_ns > 0.0);
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  // ---------------------------------------------------------------------------------------------------------
  // messages

  function void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: [edge %0d] %s", edge_count, text);
    end
  endfunction

  // For the few messages that must show however many came before
  function void fail_always(string text);
    errors++;
    $display("ERROR: [edge %0d] %s", edge_count, text);
  endfunction

  function string sample_fields(logic [159:0] data, int count, int offset);
    string text;
    text = "";
    for (int i = 0; i < count; i++) begin
      text = {text, $sformatf(" %0d", data[offset + 10 * i +: 10])};
    end
    return text;
  endfunction


  // Mismatches are grouped by operation, differing fields and position; the first few of each are shown
  function string mismatch_kind(fetch_expect item, logic [3:0] tag, logic [159:0] diff);
    string fields;
    string where;
    fields = "";
    if (tag !== 4'(item.tag)) begin
      fields = {fields, " tag"};
    end
    case (item.request.op)
      OP_TOP, OP_LEFT: begin
        if (diff[39:0] !== '0) fields = {fields, " Cb"};
        if (diff[79:40] !== '0) fields = {fields, " Cr"};
        if (diff[119:80] !== '0) fields = {fields, " dsY"};
        if (diff[123:120] !== '0) fields = {fields, " available"};
        if (diff[159:124] !== '0) fields = {fields, " zero-bits"};
      end
      OP_CORNER: begin
        if (diff[19:0] !== '0) fields = {fields, " corner"};
        if (diff[20] !== '0) fields = {fields, " available"};
        if (diff[159:21] !== '0) fields = {fields, " zero-bits"};
      end
      OP_PARAMS: begin
        if (diff[7:0] !== '0) fields = {fields, " DM"};
        if (diff[157:8] !== '0) fields = {fields, " sets"};
        if (diff[159:158] !== '0) fields = {fields, " valid"};
      end
      default: begin
        if (diff !== '0) fields = {fields, " data"};
      end
    endcase
    if ($isunknown(diff)) begin
      fields = {fields, " (unknown bits)"};
    end
    where = "";
    if (item.ctu_x == 0 && item.request.x == 0) begin
      where = {where, " left picture edge"};
    end else if (item.request.x == 0) begin
      where = {where, " x 0"};
    end
    if (item.request.y == 0) begin
      where = {where, item.top ? " top picture edge" : " y 0"};
    end
    return $sformatf("op %0d:%s at%s", item.request.op, fields, (where == "") ? " inside the CTU" : where);
  endfunction

  function void report_mismatch(int lane, fetch_expect item, logic [3:0] tag, logic [159:0] data);
    logic [159:0] diff;
    string kind;
    diff = (data ^ item.data) & item.care;
    kind = mismatch_kind(item, tag, diff);
    errors++;
    if (!mismatch_kinds.exists(kind)) begin
      mismatch_kinds[kind] = 0;
    end
    mismatch_kinds[kind]++;
    if (mismatch_kinds[kind] > 3) begin
      return;
    end
    $display("ERROR: [edge %0d] lane %0d response mismatch (%s): accepted at edge %0d, %s", edge_count, lane, kind,
             item.accept_edge, item.what());
    $display("       tag expected %0d seen %0d", item.tag, tag);
    $display("       expected %040h", item.data);
    $display("       seen     %040h", data);
    $display("       care     %040h  differing bits %040h", item.care, diff);
    $display("       expected samples:%s | seen:%s", sample_fields(item.data, 12, 0), sample_fields(data, 12, 0));
  endfunction

  function void mismatch_table();
    if (mismatch_kinds.size() == 0) begin
      return;
    end
    $display("%s: response mismatches by kind", test_name);
    foreach (mismatch_kinds[kind]) begin
      $display("  %6d  %s", mismatch_kinds[kind], kind);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // responses

  function void check_responses(int now);
    for (int lane = 0; lane < N; lane++) begin
      response_queue queue;
      queue = expected[lane];
      while (queue.items.size() > 0) begin
        fetch_expect head;
        head = queue.items[0];
        if (head.edge_due >= now) begin
          break;
        end
        fail($sformatf("lane %0d: no response %0d cycles after edge %0d for %s", lane, LATENCY, head.accept_edge,
                       head.what()));
        void'(queue.items.pop_front());
      end
      if (!outputs_judged) begin
        continue;
      end
      if (fetch_rsp_valid[lane] === 1'b1) begin
        logic [3:0]   tag;
        logic [159:0] data;
        bit           due;
        tag = fetch_rsp_tag[4 * lane +: 4];
        data = fetch_rsp_data[160 * lane +: 160];
        due = 0;
        if (queue.items.size() > 0) begin
          fetch_expect head;
          head = queue.items[0];
          due = head.edge_due == now;
        end
        if (due) begin
          fetch_expect item;
          item = queue.items.pop_front();
          responses_checked++;
          if (now - item.accept_edge > latency_max) begin
            latency_max = now - item.accept_edge;
          end
          if (tag !== 4'(item.tag) || ((data ^ item.data) & item.care) !== 160'h0) begin
            report_mismatch(lane, item, tag, data);
          end
        end else begin
          int latency;
          latency = -1;
          for (int back = 1; back <= 32; back++) begin
            int slot;
            slot = (history_next[lane] - back + 64) % 32;
            if (history_tag[lane][slot] == int'(tag) && history_edge[lane][slot] >= 0) begin
              latency = now - history_edge[lane][slot];
              break;
            end
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          fail($sformatf("lane %0d: unexpected response with tag %0d (latency %0d if it answers the last request with that tag)",
                         lane, tag, latency));
        end
      end else if (fetch_rsp_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: fetch_rsp_valid is %b", lane, fetch_rsp_valid[lane]));
      end else if (queue.items.size() > 0) begin
        fetch_expect head;
        head = queue.items[0];
        if (head.edge_due == now) begin
          fail($sformatf("lane %0d: no response at latency %0d for %s (accepted at edge %0d)", lane, LATENCY,
                         head.what(), head.accept_edge));
          void'(queue.items.pop_front());
        end
      end
    end
  endfunction

  function int pending_responses(int lane);
    response_queue queue;
    queue = expected[lane];
    return queue.items.size();
  endfunction

  function void clear_responses(int lane);
    response_queue queue;
    queue = expected[lane];
    queue.items.delete();
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // handshake rules inside a CTU

  function void check_readies(int now);
    if (!rules_active) begin
      return;
    end
    for (int lane = 0; lane < N; lane++) begin
      if (fetch_open[lane] && fetch_req_ready[lane] !== 1'b1) begin
        fetch_low_cycles[lane]++;
      end else if (fetch_low_cycles[lane] > 0) begin
        fail($sformatf("lane %0d: fetch_req_ready was low for %0d cycles inside chroma CTU %0d", lane,
                       fetch_low_cycles[lane], model.lanes[lane].chroma_sequence));
        fetch_low_cycles[lane] = 0;
      end
      if (wb_rule_on[lane] && !wb_may_stall[lane] && wb_ready[lane] !== 1'b1) begin
        wb_low_cycles[lane]++;
      end else if (wb_low_cycles[lane] > 0) begin
        fail($sformatf("lane %0d: wb_ready was low for %0d cycles outside a ring hold (chroma CTU %0d, %s)", lane,
                       wb_low_cycles[lane], model.lanes[lane].chroma_sequence,
                       wb_after_short[lane] ? "after the last beat of a CTU that sends no ring words" :
                       "inside a CTU"));
        wb_low_cycles[lane] = 0;
      end

      // the merge buffer drains in free cycles after a half word found it full
      if (luma_in_ctu[lane] && luma_ready[lane] !== 1'b1 && !engines.lanes[lane].row15_waiting &&
          merge_full_age[lane] > MERGE_STALL_CYCLES) begin
        if (luma_low_cycles[lane] == 0) begin
          luma_low_open[lane] = model.lanes[lane].open_halves();
          luma_low_left[lane] = model.lanes[lane].merge_left_held(now);
          luma_low_header[lane] = last_luma_header[lane];
        end
        luma_low_cycles[lane]++;
      end else if (luma_low_cycles[lane] > 0) begin
        fail($sformatf("lane %0d: luma_ready was low for %0d cycles inside luma CTU %0d with %0d half words open and %0d entries of the previous CTU held, after beat %0d of block (%0d, %0d)",
                       lane, luma_low_cycles[lane], model.lanes[lane].luma_sequence, luma_low_open[lane],
                       luma_low_left[lane], luma_low_header[lane][16], luma_low_header[lane][3:0],
                       luma_low_header[lane][7:4]));
        luma_low_cycles[lane] = 0;
      end
    end
  endfunction

  // Cycles since a half word last found the merge buffer full. A half of block row 15 reaches the buffer only
  // after the ring releases it, so the age stands still while the ring holds the intake.
  function void age_merge_full();
    for (int lane = 0; lane < N; lane++) begin
      if (model.lanes[lane].merge_full_edge != merge_full_seen[lane]) begin
        merge_full_seen[lane] = model.lanes[lane].merge_full_edge;
        merge_full_age[lane] = (merge_full_seen[lane] < 0) ? 1000000 : 0;
      end else if (!(luma_ready[lane] === 1'b0 && engines.lanes[lane].row15_waiting)) begin
        merge_full_age[lane]++;
      end
    end
  endfunction

  // Ring holds seen at the write-back and luma ports
  function void count_holds();
    if (!rules_active) begin
      return;
    end
    for (int lane = 0; lane < N; lane++) begin
      if (wb_may_stall[lane] && wb_ready[lane] === 1'b0) begin
        wb_hold_cycles[lane]++;
        if (wb_hold_cycles[lane] > wb_hold_longest) begin
          wb_hold_longest = wb_hold_cycles[lane];
        end
      end else begin
        wb_hold_cycles[lane] = 0;
      end
      if (luma_in_ctu[lane] && luma_ready[lane] === 1'b0 && engines.lanes[lane].row15_waiting &&
          engines.lanes[lane].luma_offer != null) begin
        luma_ring_stalls++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // one core cycle: responses of the last edge, offers and transfers of the next

  function void core_cycle();
    int now;
    int next_edge;
    now = edge_count;
    next_edge = now + 1;

    check_responses(now);

    // reset window: readies low, no response
    if (in_core_reset && now >= core_reset_edge + 16) begin
      outputs_judged = 1;
      for (int lane = 0; lane < N; lane++) begin
        if (luma_ready[lane] !== 1'b0 || wb_ready[lane] !== 1'b0 || fetch_req_ready[lane] !== 1'b0) begin
          fail($sformatf("lane %0d: a ready is high during the core reset (luma %b wb %b fetch %b)", lane,
                         luma_ready[lane], wb_ready[lane], fetch_req_ready[lane]));
        end
      end
    end

    // MBIST window: readies low
    if (now >= mbist_window_start && now < mbist_window_end) begin
      for (int lane = 0; lane < N; lane++) begin
        if (luma_ready[lane] !== 1'b0 || wb_ready[lane] !== 1'b0 || fetch_req_ready[lane] !== 1'b0) begin
          fail($sformatf("lane %0d: a ready is high during MBIST (luma %b wb %b fetch %b)", lane,
                         luma_ready[lane], wb_ready[lane], fetch_req_ready[lane]));
        end
      end
    end

    // readies rise a fixed time after the core reset ends
    if (awaiting_readies && luma_ready === {N{1'b1}} && wb_ready === {N{1'b1}}) begin
      awaiting_readies = 0;
      ready_rise_edge = now;
      if (now - core_release_edge > 16) begin
        fail($sformatf("readies rose %0d cycles after rst_core_n was released", now - core_release_edge));
      end
    end

    // write-back rule starts once the lane is out of reset
    for (int lane = 0; lane < N; lane++) begin
      if (!wb_rule_on[lane] && rules_active && wb_ready[lane] === 1'b1) begin
        wb_rule_on[lane] = 1;
      end
    end
    age_merge_full();
    check_readies(now);
    count_holds();

    if (probe_mode) begin
      drive_probes();
      return;
    end

    engines.step(next_edge, luma_ready, wb_ready, fetch_req_ready);

    // fetches first, then write-backs, then luma, as the lane orders them
    for (int lane = 0; lane < N; lane++) begin
      lane_engine engine;
      engine = engines.lanes[lane];
      if (engine.fetch_taken) begin
        fetch_request  request;
        fetch_expect   item;
        response_queue queue;
        request = new();
        request.op = engine.fetch_offer.op;
        request.x = engine.fetch_offer.x;
        request.y = engine.fetch_offer.y;
        request.log2w = engine.fetch_offer.log2w;
        request.log2h = engine.fetch_offer.log2h;
        request.index = engine.fetch_offer.index;
        request.tr = engine.fetch_offer.tr;
        request.bl = engine.fetch_offer.bl;
        request.tag = engine.fetch_offer.tag;
        item = model.fetch(lane, next_edge, request);
        queue = expected[lane];
        queue.items.push_back(item);
        history_tag[lane][history_next[lane]] = request.tag;
        history_edge[lane][history_next[lane]] = next_edge;
        history_next[lane] = (history_next[lane] + 1) % 32;
        fetch_open[lane] = 1;
        last_transfer_edge = next_edge;
        check_params_gap(lane, engine.fetch_offer, next_edge);
        count_foreign_luma(lane, engine.fetch_offer, item);
        // a next-cycle fetch reads its own block's bottom row on purpose
        if (engine.fetch_offer.mark != KNOB_NEXT_CYCLE) begin
          check_truth(lane, engine.fetch_offer, item);
        end
      end
    end
    for (int lane = 0; lane < N; lane++) begin
      lane_engine engine;
      engine = engines.lanes[lane];
      if (engine.wb_taken) begin
        model.write_back(lane, next_edge, engine.wb_offer.data, engine.wb_offer.header);
        wb_may_stall[lane] = 0;
        wb_after_short[lane] = 0;
        if (engine.wb_offer.header[14]) begin
          fetch_open[lane] = 0;
          wb_may_stall[lane] = !engine.jobs[engine.wb_offer.job].short_row;
          wb_after_short[lane] = engine.jobs[engine.wb_offer.job].short_row;
        end
        last_transfer_edge = next_edge;
      end
    end
    for (int lane = 0; lane < N; lane++) begin
      lane_engine engine;
      engine = engines.lanes[lane];
      if (engine.luma_taken) begin
        model.luma_beat(lane, next_edge, engine.luma_offer.data, engine.luma_offer.mode, engine.luma_offer.header);
        // the CTU's modes are stored once the flush is done, and its last two halves may still be merging
        if (engine.luma_offer.last_of_ctu) begin
          engine.luma_flush_cycles[(engine.luma_done - 1) % 64] =
              MERGE_FLUSH_CYCLES * (model.lanes[lane].merge_left + 2);
        end
        luma_in_ctu[lane] = !engine.luma_offer.last_of_ctu;
        last_luma_header[lane] = engine.luma_offer.header;
        last_transfer_edge = next_edge;
      end
    end

    drive_offers();
  endfunction


  // The model's available samples against the reconstructed planes
  function void check_truth(int lane, fetch_item item, fetch_expect response);
    for (int i = 0; i < 4; i++) begin
      int px;
      int py;
      bit avail;
      case (item.op)
        OP_TOP: begin
          px = item.x + 4 * item.index + i;
          py = item.y - 1;
          avail = response.data[120 + i];
        end
        OP_LEFT: begin
          px = item.x - 1;
          py = (item.y & ~3) + 4 * item.index + i;
          avail = response.data[120 + i];
        end
        OP_CORNER: begin
          px = item.x - 1;
          py = item.y - 1;
          avail = (i == 0) && response.data[20];
        end
        default: begin
          avail = 0;
        end
      endcase
      if (!avail) begin
        continue;
      end
      for (int comp = 0; comp < 2; comp++) begin
        int truth;
        int offset;
        int value;
        offset = (item.op == OP_CORNER) ? 10 * comp : 40 * comp + 10 * i;
        truth = engines.truth_at(lane, item.job, comp, px, py);
        if (truth < 0 || response.care[offset +: 10] != 10'h3ff) begin
          continue;
        end
        truth_checks++;
        value = response.data[offset +: 10];
        if (value != truth) begin
          truth_notes++;
          if (truth_notes <= 20) begin
            $display("MODEL: lane %0d %s: %s at (%0d, %0d) is %0d in the model, %0d in the picture", lane,
                     response.what(), (comp == 1) ? "Cr" : "Cb", px, py, value, truth);
          end
        end
      end
    end
  endfunction



  function void check_params_gap(int lane, fetch_item item, int accept_edge);
    lane_engine engine;
    int gap;
    if (item.op != OP_PARAMS || item.gap_ref < 0) begin
      return;
    end
    dm_checked[((2 * item.y + (1 << item.log2h)) >> 2) * 32 + ((2 * item.x + (1 << item.log2w)) >> 2)] = 1;
    if (engines.lanes[lane].jobs[item.job].luma_style == LUMA_SPLITS) begin
      dm_checked_splits[((2 * item.y + (1 << item.log2h)) >> 2) * 32 + ((2 * item.x + (1 << item.log2w)) >> 2)] = 1;
    end
    engine = engines.lanes[lane];
    gap = accept_edge - engine.fetch_edge[item.gap_ref % EDGE_SLOTS];
    if (item.mark == KNOB_PARAMS_EXACT && gap == PARAMS_GAP) begin
      params_exact_hits++;
    end
    if (item.mark == KNOB_PARAMS_EARLY && gap == PARAMS_GAP - 1) begin
      params_early_hits++;
    end
    if (item.mark == KNOB_PARAMS_MISSING) begin
      params_missing_hits++;
    end
  endfunction

  // PARAMS expected valid after a LUMA of another width among the block's TOP segments
  function void count_foreign_luma(int lane, fetch_item item, fetch_expect response);
    if (item.op == OP_TOP && item.index == 0) begin
      foreign_luma_open[lane] = 0;
    end
    if (item.mark == KNOB_FOREIGN_LUMA) begin
      foreign_luma_open[lane] = 1;
    end
    if (item.op == OP_PARAMS && foreign_luma_open[lane] && response.data[159]) begin
      foreign_luma_hits++;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // pins

  function void drive_offers();
    for (int lane = 0; lane < N; lane++) begin
      lane_engine engine;
      engine = engines.lanes[lane];
      luma_valid[lane] = engine.luma_offer != null;
      if (engine.luma_offer != null) begin
        luma_data[320 * lane +: 320] = engine.luma_offer.data;
        luma_mode[16 * lane +: 16] = engine.luma_offer.mode;
        luma_hdr[17 * lane +: 17] = engine.luma_offer.header;
      end else if (garbage_idle) begin
        luma_data[320 * lane +: 320] = {10{bench_rng.next()}};
        luma_mode[16 * lane +: 16] = 16'(bench_rng.next());
        luma_hdr[17 * lane +: 17] = 17'(bench_rng.next());
      end
      wb_valid[lane] = engine.wb_offer != null;
      if (engine.wb_offer != null) begin
        wb_data[40 * lane +: 40] = engine.wb_offer.data;
        wb_hdr[15 * lane +: 15] = engine.wb_offer.header;
      end else if (garbage_idle) begin
        wb_data[40 * lane +: 40] = 40'({bench_rng.next(), bench_rng.next()});
        wb_hdr[15 * lane +: 15] = 15'(bench_rng.next());
      end
      fetch_req_valid[lane] = engine.fetch_offer != null;
      if (engine.fetch_offer != null) begin
        fetch_req_op[3 * lane +: 3] = 3'(engine.fetch_offer.op);
        fetch_req_x[6 * lane +: 6] = 6'(engine.fetch_offer.x);
        fetch_req_y[6 * lane +: 6] = 6'(engine.fetch_offer.y);
        fetch_req_log2w[3 * lane +: 3] = 3'(engine.fetch_offer.log2w);
        fetch_req_log2h[3 * lane +: 3] = 3'(engine.fetch_offer.log2h);
        fetch_req_index[6 * lane +: 6] = 6'(engine.fetch_offer.index);
        fetch_req_tr[4 * lane +: 4] = 4'(engine.fetch_offer.tr);
        fetch_req_bl[5 * lane +: 5] = 5'(engine.fetch_offer.bl);
        fetch_req_tag[4 * lane +: 4] = 4'(engine.fetch_offer.tag);
      end else if (garbage_idle) begin
        fetch_req_op[3 * lane +: 3] = 3'(bench_rng.next());
        fetch_req_x[6 * lane +: 6] = 6'(bench_rng.next());
        fetch_req_y[6 * lane +: 6] = 6'(bench_rng.next());
        fetch_req_index[6 * lane +: 6] = 6'(bench_rng.next());
        fetch_req_tag[4 * lane +: 4] = 4'(bench_rng.next());
        fetch_req_log2w[3 * lane +: 3] = 3'(bench_rng.next());
        fetch_req_log2h[3 * lane +: 3] = 3'(bench_rng.next());
        fetch_req_tr[4 * lane +: 4] = 4'(bench_rng.next());
        fetch_req_bl[5 * lane +: 5] = 5'(bench_rng.next());
      end
    end
  endfunction

  // Offers with nonsense contents while the lanes are in reset
  function void drive_probes();
    for (int lane = 0; lane < N; lane++) begin
      if (outputs_judged && (luma_ready[lane] === 1'b1 || wb_ready[lane] === 1'b1 ||
                             fetch_req_ready[lane] === 1'b1)) begin
        fail($sformatf("lane %0d takes a transfer during the core reset", lane));
      end
    end
    luma_valid = {N{1'b1}};
    wb_valid = {N{1'b1}};
    fetch_req_valid = {N{1'b1}};
    for (int lane = 0; lane < N; lane++) begin
      luma_data[320 * lane +: 320] = {10{bench_rng.next()}};
      luma_hdr[17 * lane +: 17] = 17'(bench_rng.next());
      wb_data[40 * lane +: 40] = 40'({bench_rng.next(), bench_rng.next()});
      wb_hdr[15 * lane +: 15] = 15'(bench_rng.next());
      fetch_req_op[3 * lane +: 3] = 3'(bench_rng.next());
      fetch_req_x[6 * lane +: 6] = 6'(bench_rng.next());
      fetch_req_y[6 * lane +: 6] = 6'(bench_rng.next());
    end
  endfunction

  function void idle_pins();
    luma_valid = '0;
    wb_valid = '0;
    fetch_req_valid = '0;
  endfunction

  // A quarter period after the falling edge: the test process acts on the edge itself
  always @(negedge clk_core) begin
    if (running) begin
      #(core_low_ns / 2.0);
      core_cycle();
    end
  end

  // ---------------------------------------------------------------------------------------------------------
  // watchdog and progress


  always @(negedge clk_core) begin
    if (running) begin
      if (edge_count >= max_cycles) begin
        fail_always($sformatf("watchdog: %0d core cycles", edge_count));
        finish_bench();
      end
      if (!engines.idle() && rules_active && edge_count - last_transfer_edge > 20000) begin
        fail_always("watchdog: no transfer for 20000 cycles");
        dump_state();
        finish_bench();
      end
      if (edge_count % progress_step == 0 && edge_count > 0) begin
        progress();
      end
    end
  end

  function void progress();
    string text;
    text = "";
    for (int lane = 0; lane < N; lane++) begin
      text = {text, $sformatf(" %0d/%0d", engines.lanes[lane].luma_done, engines.lanes[lane].chroma_ended)};
    end
    $display("[%0d] %s: CTUs luma/chroma per lane%s, %0d responses checked", edge_count, test_name, text,
             responses_checked);
  endfunction

  function void dump_state();
    for (int lane = 0; lane < N; lane++) begin
      lane_engine engine;
      engine = engines.lanes[lane];
      $display("       lane %0d: jobs %0d luma %0d/%0d chroma %0d/%0d queues luma %0d fetch %0d wb %0d offers %0d%0d%0d readies %b%b%b",
               lane, engine.jobs.size(), engine.luma_job, engine.luma_done, engine.chroma_job, engine.chroma_ended,
               engine.luma_queue.size(), engine.fetch_queue.size(), engine.wb_queue.size(), engine.luma_offer != null,
               engine.wb_offer != null, engine.fetch_offer != null, luma_ready[lane], wb_ready[lane],
               fetch_req_ready[lane]);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------
  // register host on clk_reg

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 0;
    read_data = 32'h0;
    @(negedge clk_reg);
    if (host_abort) begin
      return;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_req_edge = edge_count;

    // wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (host_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > 200) begin
        fail($sformatf("register %s of 0x%03h: no reg_ack", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_ack_edge = edge_count;
    reg_req = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (host_abort) begin
        return;
      end
      if (waited > 200) begin
        fail($sformatf("register %s of 0x%03h: reg_ack stays high", write ? "write" : "read", address));
        return;
      end
    end
    completed = 1;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    reg_access(1, address, data, unused, completed);
    if (completed) begin
      model.register_write(address, data);
    end
  endtask

  // Read and compare with the model
  task automatic reg_check(input logic [11:0] address, output logic [31:0] value);
    bit          completed;
    bit          known;
    logic [31:0] expect_value;
    reg_access(0, address, 32'h0, value, completed);
    expect_value = model.register_read(address, known);
    if (completed && known && value !== expect_value) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expect_value));
    end
    if (completed && address == ADDR_STATUS && !model.busy && (mbist_done !== model.done || mbist_fail !== model.fail)) begin
      fail($sformatf("mbist_done %b and mbist_fail %b differ from STATUS 0x%08h", mbist_done, mbist_fail, value));
    end
  endtask

  task automatic check_registers();
    logic [31:0] value;
    reg_check(ADDR_ID, value);
    reg_check(ADDR_CONTROL, value);
    reg_check(ADDR_STATUS, value);
    reg_check(ADDR_CYCLES, value);
    reg_check(ADDR_FAIL0, value);
    reg_check(ADDR_FAIL1, value);
    reg_check(ADDR_FAIL2, value);
    reg_check(ADDR_FAIL3, value);
    reg_check(ADDR_SCRATCH, value);
  endtask

  task automatic check_other_addresses();
    logic [31:0] value;
    logic [11:0] others [6];
    others = '{12'h024, 12'h028, 12'h100, 12'h800, 12'hFFC, 12'h03C};
    foreach (others[i]) begin
      reg_write(others[i], bench_rng.next());
      reg_check(others[i], value);
    end
    reg_check(ADDR_SCRATCH, value);
    reg_check(ADDR_STATUS, value);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // resets

  function void enter_core_reset();
    engines.stop();
    engines.restart();
    for (int lane = 0; lane < N; lane++) begin
      clear_responses(lane);
      fetch_open[lane] = 0;
      wb_may_stall[lane] = 0;
      wb_rule_on[lane] = 0;
      wb_low_cycles[lane] = 0;
      luma_low_cycles[lane] = 0;
      fetch_low_cycles[lane] = 0;
      luma_in_ctu[lane] = 0;
    end
    model.core_reset();
    rules_active = 0;
    outputs_judged = 0;
    in_core_reset = 1;
    core_reset_edge = edge_count;
    mbist_window_end = 0;
  endfunction

  // Hold rst_core_n low for a number of core cycles, with offers probing the readies
  task automatic core_reset(input int cycles, input bit probe = 1);
    @(negedge clk_core);
    core_reset_now(cycles, probe);
  endtask

  task automatic core_reset_now(input int cycles, input bit probe);
    enter_core_reset();
    probe_mode = probe;
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_edge = edge_count;
    awaiting_readies = 1;
    in_core_reset = 0;
    probe_mode = 0;
    idle_pins();
    outputs_judged = 1;
  endtask

  task automatic reg_reset(input int cycles);
    @(negedge clk_reg);
    host_abort = 1;
    reg_req = 1'b0;
    rst_reg_n = 1'b0;
    repeat (cycles - 1) @(negedge clk_reg);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high at the end of the register reset");
    end
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    host_abort = 0;
  endtask

  // Both domains at once, each for its own length
  task automatic both_resets(input int core_cycles, input int reg_cycles);
    fork
      core_reset(core_cycles);
      reg_reset(reg_cycles);
    join
  endtask

  // Wait until the lanes take transfers again, then a few register cycles for the reset flag
  task automatic wait_out_of_reset();
    int waited;
    waited = 0;
    while (awaiting_readies || luma_ready !== {N{1'b1}} || wb_ready !== {N{1'b1}}) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200) begin
        fail($sformatf("readies not high %0d cycles after the core reset (luma %b wb %b)", waited, luma_ready,
                       wb_ready));
        return;
      end
    end
  endtask

  task automatic settle_register_side();
    repeat (3) @(negedge clk_reg);
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // traffic

  task automatic start_traffic();
    engines.resume();
    rules_active = 1;
    for (int lane = 0; lane < N; lane++) begin
      wb_rule_on[lane] = 0;
    end
  endtask

  task automatic new_picture(int width, int rows, bit short_last, int first_row, int last_row, int luma_style,
                             int chroma_style, int knobs, int ctus = 0, int first_lane = 0);
    engines.begin_picture(width, rows, short_last, first_lane);
    engines.add_rows(first_row, last_row, luma_style, chroma_style, knobs, ctus);
  endtask

  task automatic wait_idle(input int limit);
    int start;
    start = edge_count;
    while (!engines.idle()) begin
      @(negedge clk_core);
      if (edge_count - start > limit) begin
        fail_always($sformatf("traffic not finished after %0d cycles", limit));
        dump_state();
        return;
      end
    end
    repeat (LATENCY + 4) @(negedge clk_core);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Stop the encoder and let the last responses come back
  task automatic drain();
    @(negedge clk_core);
    engines.stop();
    idle_pins();
    repeat (LATENCY + 4) @(negedge clk_core);
  endtask

  task automatic wait_chroma(input int lane, input int count, input int limit);
    int start;
    start = edge_count;
    while (engines.lanes[lane].chroma_ended < count) begin
      @(negedge clk_core);
      if (edge_count - start > limit) begin
        fail_always($sformatf("lane %0d did not end chroma CTU %0d within %0d cycles", lane, count, limit));
        dump_state();
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // MBIST

  // Start a run through CONTROL, let traffic go on for a while, and check the outcome against the macros with a
  // planted fault
  task automatic mbist_run(input int traffic_cycles, input bit expect_start = 1,
                           input logic [MACROS-1:0] faulty = '0, input bit check_held = 0);
    logic [31:0] value;
    logic [31:0] cycles_value;
    bit          completed;
    int          start_edge;
    int          done_edge;
    int          waited;

    rules_active = 0;
    reg_access(1, ADDR_CONTROL, 32'h1, value, completed);
    start_edge = reg_req_edge;
    if (!completed) begin
      fail("MBIST start write did not complete");
      return;
    end
    model.mbist_start();
    mbist_window_start = start_edge + 64;
    mbist_window_end = start_edge + MARCH_CYCLES;

    // the encoder keeps offering until it notices
    while (edge_count < start_edge + traffic_cycles) begin
      @(negedge clk_core);
    end
    engines.stop();
    idle_pins();

    // busy, and a second start is ignored
    reg_check(ADDR_STATUS, value);
    reg_write(ADDR_CONTROL, 32'h1);

    // the previous run's flags stay until the shift phase
    if (check_held) begin
      reg_check(ADDR_FAIL0, value);
      reg_check(ADDR_FAIL1, value);
      reg_check(ADDR_FAIL2, value);
      reg_check(ADDR_FAIL3, value);
    end

    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4 * MBIST_LIMIT) begin
        fail_always($sformatf("MBIST not done %0d cycles after the start", waited));
        return;
      end
    end
    done_edge = edge_count;
    mbist_window_end = 0;
    if (mbist_fail !== |faulty) begin
      fail($sformatf("mbist_fail is %b with %0d macros faulty", mbist_fail, $countones(faulty)));
    end

    // results
    reg_access(0, ADDR_CYCLES, 32'h0, cycles_value, completed);
    mbist_cycles_figure = cycles_value;
    mbist_own_figure = done_edge - start_edge;
    if (cycles_value < MARCH_CYCLES || cycles_value >= MBIST_LIMIT) begin
      fail($sformatf("CYCLES is %0d, outside %0d to %0d", cycles_value, MARCH_CYCLES, MBIST_LIMIT - 1));
    end
    if (mbist_own_figure < int'(cycles_value) || mbist_own_figure > int'(cycles_value) + 48) begin
      fail($sformatf("MBIST took %0d cycles from the start write to mbist_done, CYCLES says %0d", mbist_own_figure,
                     cycles_value));
    end
    model.mbist_end(cycles_value, faulty);
    for (int lane = 0; lane < N; lane++) begin
      if (pending_responses(lane) != 0) begin
        fail($sformatf("lane %0d: %0d fetches unanswered after MBIST", lane, pending_responses(lane)));
        clear_responses(lane);
      end
      fetch_open[lane] = 0;
      wb_may_stall[lane] = 0;
      wb_rule_on[lane] = 0;
      luma_in_ctu[lane] = 0;
      luma_low_cycles[lane] = 0;
      fetch_low_cycles[lane] = 0;
      wb_low_cycles[lane] = 0;
    end
    engines.restart();
    $display("[%0d] %s: MBIST done in %0d cycles (CYCLES %0d), mbist_fail %b", edge_count, test_name,
             mbist_own_figure, cycles_value, mbist_fail);
    check_registers();
    if (mbist_done !== 1'b1) begin
      fail("mbist_done fell without a start");
    end
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // end of run

  function void finish_bench();
    int total;
    total = 0;
    engines.stop();
    for (int lane = 0; lane < N; lane++) begin
      total += engines.lanes[lane].errors;
    end
    mismatch_table();
    begin
      int wait_max;
      wait_max = 0;
      for (int lane = 0; lane < N; lane++) begin
        if (engines.lanes[lane].first_fetch_delay_max > wait_max) begin
          wait_max = engines.lanes[lane].first_fetch_delay_max;
        end
      end
      $display("%s: a CTU's first fetch waited at most %0d cycles once its luma, previous CTU and ring words were done",
               test_name, wait_max);
    end
    begin
      int positions;
      int ahead;
      positions = 0;
      ahead = 0;
      foreach (dm_checked[i]) begin
        positions += dm_checked[i];
      end
      for (int lane = 0; lane < N; lane++) begin
        ahead += engines.lanes[lane].luma_ahead_count;
      end
      $display("%s: DM checked at %0d of the 1024 4x4 luma positions of a CTU; luma a full CTU ahead of chroma %0d times",
               test_name, positions, ahead);
    end
    $display("%s: %0d half words found the merge buffer full, %0d only through entries of the previous CTU, %0d only through merged entries not yet written",
             test_name, merge_hits(0), merge_hits(1), merge_hits(2));
    $display("FIGURE cycles %0d", edge_count);
    total += errors + model.errors() + truth_notes;
    $display("%s: %0d reference samples compared with the pictures, %0d differ", test_name, truth_checks,
             truth_notes);
    $display("%s: %0d errors (%0d bench, %0d model, %0d stimulus), %0d responses checked, %0d unknown fields, %0d cycles",
             test_name, total, errors, model.errors(), total - errors - model.errors(), responses_checked,
             model.unknown_checks(), edge_count);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic finish_test();
    drain();
    for (int lane = 0; lane < N; lane++) begin
      if (pending_responses(lane) != 0) begin
        fail($sformatf("lane %0d: %0d responses missing at the end", lane, pending_responses(lane)));
      end
    end
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------------------------------------
  // tests

  // Figures of the sustained workload
  task automatic print_figures();
    int luma_max;
    int luma_ctus;
    int cycles;
    int responses;
    luma_max = 0;
    luma_ctus = 0;
    cycles = 0;
    responses = 0;
    for (int lane = 0; lane < N; lane++) begin
      engines.lanes[lane].end_burst();
      if (engines.lanes[lane].luma_ctu_cycles_max > luma_max) begin
        luma_max = engines.lanes[lane].luma_ctu_cycles_max;
      end
      luma_ctus += engines.lanes[lane].luma_ctus_measured;
      cycles += engines.lanes[lane].total_burst_cycles;
      responses += engines.lanes[lane].total_burst_responses;
    end
    $display("%s: %0d luma CTUs measured, %0d fetch responses in back-to-back bursts over %0d cycles", test_name,
             luma_ctus, responses, cycles);
    $display("FIGURE ctu_luma_cycles %0d", luma_max);
    $display("FIGURE fetch_cycles_per_response %0.3f", (responses > 0) ? real'(cycles) / real'(responses) : 0.0);
    $display("FIGURE fetch_latency_cycles %0d", latency_max);
    if (responses == 0 || luma_ctus == 0) begin
      fail("the workload measured nothing");
    end
  endtask

  function void require_hits(string what, int hits);
    $display("%s: %s reached %0d times", test_name, what, hits);
    if (hits == 0) begin
      fail_always($sformatf("directed case not reached: %s", what));
    end
  endfunction

  function int merge_hits(int kind);
    int total;
    total = 0;
    for (int lane = 0; lane < N; lane++) begin
      case (kind)
        1: total += model.lanes[lane].merge_flush_count;
        2: total += model.lanes[lane].merge_write_count;
        default: total += model.lanes[lane].merge_full_count;
      endcase
    end
    return total;
  endfunction

  function int marks(string kind);
    int total;
    total = 0;
    for (int lane = 0; lane < N; lane++) begin
      case (kind)
        "same_edge": total += engines.lanes[lane].marks_same_edge;
        "next_cycle": total += engines.lanes[lane].marks_next_cycle;
        "interleave": total += engines.lanes[lane].marks_interleave;
        default: total += engines.lanes[lane].marks_last_edge;
      endcase
    end
    return total;
  endfunction

  // Sustained workload: the first six CTU rows of a 3840-wide picture, stopping inside the rows
  task automatic test_workload();
    logic [31:0] value;
    wait_out_of_reset();
    settle_register_side();
    check_registers();
    reg_write(ADDR_SCRATCH, 32'h5A5A_1234);
    reg_check(ADDR_SCRATCH, value);
    check_other_addresses();
    $display("[%0d] %s: rows 0 to 5 of a 3840x2160 picture, 11 to 6 CTUs per row", edge_count, test_name);
    new_picture(30, 17, 1, 0, 5, LUMA_MIXED, CHROMA_MIXED, 0, 6);
    start_traffic();
    wait_idle(100000);
    print_figures();
    require_hits("fetch at the edge of the CTU's last write-back", marks("last_edge"));
  endtask

  // MBIST as the first register access after each reset ends
  task automatic test_mbist();
    logic [31:0] value;
    wait_out_of_reset();
    $display("[%0d] %s: MBIST as the first access after the power-up resets", edge_count, test_name);
    mbist_run(0);
    $display("FIGURE mbist_cycles %0d", mbist_cycles_figure);
    $display("%s: %0d core cycles from the start write to mbist_done", test_name, mbist_own_figure);

    core_reset(32, 0);
    wait_out_of_reset();
    $display("[%0d] %s: MBIST as the first access after a core reset", edge_count, test_name);
    mbist_run(0);

    reg_write(ADDR_SCRATCH, 32'hC0DE_0042);
    reg_reset(4);
    $display("[%0d] %s: MBIST as the first access after a register reset", edge_count, test_name);
    mbist_run(0);
    reg_check(ADDR_SCRATCH, value);

    // traffic after the last run
    new_picture(30, 17, 1, 0, 1, LUMA_MIXED, CHROMA_MIXED, 0, 1);
    start_traffic();
    wait_idle(20000);
  endtask

  // Instance of macro 0 to 16 of a lane, numbered as FAIL0 to FAIL3 number them
  function string macro_path(int lane, int position);
    string inner;
    if (position < 10) begin
      inner = $sformatf("u_dsy_store.g_bank[%0d].g_macro[%0d].u_sram.u_macro", position / 5, position % 5);
    end else if (position == 10) begin
      inner = "u_mode_store.u_sram.u_macro";
    end else if (position < 15) begin
      inner = $sformatf("u_above_store.g_macro[%0d].u_sram.u_macro", position - 11);
    end else begin
      inner = (position == 15) ? "u_edge_store.u_cb.u_macro" : "u_edge_store.u_cr.u_macro";
    end
    return $sformatf("u_lane%0d.%s", lane, inner);
  endfunction

  function int macro_width(int position);
    return (position < 10) ? 32 : ((position < 15) ? 64 : 46);
  endfunction

  function int macro_depth(int position);
    return (position < 15) ? 256 : 32;
  endfunction

  // Plant a fault and mark its macro's flag as expected
  function void plant_fault(int lane, int position, macro_fault_pkg::fault_t fault,
                            inout logic [MACROS-1:0] faulty);
    macro_fault_pkg::plant(macro_path(lane, position), fault);
    faulty[17 * lane + position] = 1'b1;
    $display("%s: flag %0d, lane %0d macro %0d: %s bit %0d of word %0d to %0d%s", test_name, 17 * lane + position,
             lane, position, fault.kind.name(), fault.bit_index, fault.address, fault.value,
             (fault.kind == macro_fault_pkg::FAULT_STUCK) ? "" :
             $sformatf(" by bit %0d of word %0d", fault.aggressor_bit, fault.aggressor_address));
  endfunction

  function void plant_stuck(int lane, int position, bit value, inout logic [MACROS-1:0] faulty);
    macro_fault_pkg::fault_t fault;
    fault.kind = macro_fault_pkg::FAULT_STUCK;
    fault.address = bench_rng.range(0, macro_depth(position) - 1);
    fault.bit_index = bench_rng.range(0, macro_width(position) - 1);
    fault.value = value;
    fault.aggressor_address = -1;
    fault.aggressor_bit = 0;
    plant_fault(lane, position, fault, faulty);
  endfunction

  // With the aggressor above the victim, a rising coupling to 1 shows only in the third element, down (r0, w1),
  // and a falling coupling to 0 only in the fourth, down (r1, w0).
  function void plant_coupling(int lane, int position, bit rising, inout logic [MACROS-1:0] faulty);
    macro_fault_pkg::fault_t fault;
    fault.kind = rising ? macro_fault_pkg::FAULT_COUPLE_RISE : macro_fault_pkg::FAULT_COUPLE_FALL;
    fault.address = bench_rng.range(0, macro_depth(position) - 2);
    fault.bit_index = bench_rng.range(0, macro_width(position) - 1);
    fault.value = rising;
    fault.aggressor_address = bench_rng.range(fault.address + 1, macro_depth(position) - 1);
    fault.aggressor_bit = bench_rng.range(0, macro_width(position) - 1);
    plant_fault(lane, position, fault, faulty);
  endfunction

  // Wait for the models to take the table, and see that each fault sits in exactly one macro
  task automatic arm_faults();
    string misplaced;
    repeat (2) @(negedge clk_core);
    misplaced = macro_fault_pkg::misplaced();
    if (misplaced != "") begin
      fail_always($sformatf("planted faults not in exactly one macro:%s", misplaced));
    end
  endtask

  // MBIST as the first access after each reset, with faulty macros beside clean ones in the runs after the core
  // and the register reset: stuck bits covering every macro position and every lane, then coupling faults that
  // only the descending elements find. A clean run and traffic follow.
  task automatic test_mbist_faults();
    logic [MACROS-1:0] faulty;
    logic [31:0]       value;

    wait_out_of_reset();
    $display("[%0d] %s: MBIST as the first access after the power-up resets", edge_count, test_name);
    mbist_run(0);
    $display("FIGURE mbist_cycles %0d", mbist_cycles_figure);
    $display("%s: %0d core cycles from the start write to mbist_done", test_name, mbist_own_figure);

    // stuck bits, run after a core reset
    faulty = '0;
    macro_fault_pkg::clear_all();
    if (edge_faults) begin
      for (int lane = 0; lane < N; lane++) begin
        plant_stuck(lane, 15 + lane % 2, lane[1], faulty);
      end
    end else begin
      for (int position = 0; position < 17; position++) begin
        plant_stuck(position % 6, position, position[0], faulty);
      end
    end
    arm_faults();
    core_reset(32, 0);
    wait_out_of_reset();
    $display("[%0d] %s: MBIST with %0d stuck bits among %0d macros, as the first access after a core reset",
             edge_count, test_name, $countones(faulty), MACROS);
    mbist_run(0, 1, faulty, 1);
    $display("%s: FAIL0 to FAIL3 compared with the planted flags 0x%026h", test_name, faulty);

    // coupling faults, one in each lane, run after a register reset
    faulty = '0;
    macro_fault_pkg::clear_all();
    if (edge_faults) begin
      for (int lane = 0; lane < N; lane++) begin
        plant_coupling(lane, 16 - lane % 2, !lane[0], faulty);
      end
    end else begin
      plant_coupling(0, 2, 1, faulty);
      plant_coupling(1, 8, 0, faulty);
      plant_coupling(2, 10, 1, faulty);
      plant_coupling(3, 13, 0, faulty);
      plant_coupling(4, 15, 1, faulty);
      plant_coupling(5, 16, 0, faulty);
    end
    arm_faults();
    reg_write(ADDR_SCRATCH, 32'hC0DE_0042);
    reg_reset(4);
    $display("[%0d] %s: MBIST with %0d coupling faults, as the first access after a register reset", edge_count,
             test_name, $countones(faulty));
    mbist_run(0, 1, faulty, 1);
    $display("%s: FAIL0 to FAIL3 compared with the planted flags 0x%026h", test_name, faulty);
    reg_check(ADDR_SCRATCH, value);

    // clean again
    macro_fault_pkg::clear_all();
    $display("[%0d] %s: MBIST with no fault after the faulty runs", edge_count, test_name);
    mbist_run(0, 1, '0, 1);

    // traffic after the last run
    new_picture(30, 17, 1, 0, 1, LUMA_MIXED, CHROMA_MIXED, 0, 1);
    start_traffic();
    wait_idle(20000);
  endtask

  // MBIST launched in mid-traffic, then traffic checked after the restart at a picture
  task automatic test_mbist_traffic();
    logic [31:0] value;
    int          target;
    wait_out_of_reset();
    settle_register_side();
    reg_write(ADDR_SCRATCH, 32'hC0DE_0043);

    // at offsets of a fetch burst and of a luma block
    for (int k = 0; k < 4; k++) begin
      new_picture(30, 17, 1, 0, 5, (k % 2 == 0) ? LUMA_MIXED : LUMA_VERTICAL, CHROMA_MIXED, 0);
      start_traffic();
      target = 24 + 9 * k;
      while (engines.lanes[0].fetch_accepted < target) begin
        @(negedge clk_core);
      end
      $display("[%0d] %s: MBIST launched after %0d fetches and %0d luma beats of lane 0", edge_count, test_name,
               target, engines.lanes[0].luma_accepted);
      mbist_run(64);
    end

    // open merge entries and ring words still to be sent
    new_picture(30, 17, 1, 0, 5, LUMA_VERTICAL, CHROMA_LARGE, 0);
    start_traffic();
    wait_chroma(0, 1, 20000);
    $display("[%0d] %s: MBIST launched as lane 0 sends its first ring words, %0d half words open in lane 0",
             edge_count, test_name, model.lanes[0].open_halves());
    mbist_run(64);
    reg_check(ADDR_SCRATCH, value);

    // traffic after the last run
    new_picture(30, 17, 1, 0, 2, LUMA_MIXED, CHROMA_MIXED, 0, 1);
    start_traffic();
    wait_idle(20000);
  endtask

  // Each reset alone in mid-traffic, both at their minimum lengths, and the first access after each
  task automatic test_resets();
    logic [31:0] value;
    bit          completed;

    wait_out_of_reset();
    settle_register_side();
    reg_write(ADDR_SCRATCH, 32'h1234_5678);
    new_picture(30, 17, 1, 0, 5, LUMA_MIXED, CHROMA_MIXED, 0);
    start_traffic();
    wait_chroma(0, 1, 20000);

    // core reset alone, at its minimum length
    $display("[%0d] %s: core reset alone in mid-traffic", edge_count, test_name);
    core_reset(32);
    restart_after_reset();
    wait_chroma(0, 1, 20000);

    // register reset alone during a register write, traffic going on
    reg_write(ADDR_SCRATCH, 32'h0BAD_F00D);
    $display("[%0d] %s: register reset alone during a write", edge_count, test_name);
    fork
      begin
        reg_access(1, ADDR_SCRATCH, 32'h7777_0001, value, completed);
      end
      begin
        wait (reg_req === 1'b1);
        repeat (3) @(negedge clk_core);
        reg_reset(4);
      end
    join
    reg_access(0, ADDR_SCRATCH, 32'h0, value, completed);
    if (value !== 32'h0BAD_F00D && value !== 32'h7777_0001) begin
      fail($sformatf("SCRATCH reads 0x%08h after a register reset during its write", value));
    end
    model.scratch = value;
    check_registers();
    wait_chroma(1, 1, 20000);

    // both resets together at their minimum lengths
    $display("[%0d] %s: both resets at their minimum lengths", edge_count, test_name);
    both_resets(32, 4);
    restart_after_reset();
    wait_chroma(0, 1, 20000);

    // A reset copy of the column buffer points at corner group 0, whatever column it held before
    $display("[%0d] %s: core reset after lane 1 writes Cr row 31 at column 15", edge_count, test_name);
    core_reset(32);
    wait_out_of_reset();
    new_picture(30, 17, 1, 0, 1, LUMA_ZORDER, CHROMA_LARGE, 0, 1);
    engines.set_styles(1, engines.pictures, 1, 0, LUMA_ZORDER, CHROMA_DM_8X2, 0);
    start_traffic();
    wait_column_write(1, 1, 15, 31, 20000);
    core_reset(32);
    wait_out_of_reset();
    $display("[%0d] %s: corners of lane 1 after the reset", edge_count, test_name);
    new_picture(30, 17, 1, 0, 1, LUMA_ZORDER, CHROMA_LARGE, 0, 1);
    engines.set_styles(1, engines.pictures, 1, 0, LUMA_ZORDER, CHROMA_DM_8X2, 0);
    start_traffic();
    wait_chroma(1, 1, 20000);
  endtask

  // Wait until a lane takes a right-column beat of one component that writes a given row at a given column
  task automatic wait_column_write(input int lane, input int comp, input int column, input int row,
                                   input int limit);
    int start;
    lane_engine engine;
    logic [14:0] header;
    engine = engines.lanes[lane];
    start = edge_count;
    forever begin
      @(negedge clk_core);
      if (engine.wb_taken && engine.wb_offer != null) begin
        header = engine.wb_offer.header;
        if (header[0] == comp[0] && header[1] && header[13:8] == 6'(column) && header[5:2] == 4'(row / 4) &&
            (!header[6] || header[7] == 1'((row % 4) / 2))) begin
          return;
        end
      end
      if (edge_count - start > limit) begin
        fail_always($sformatf("lane %0d wrote no row %0d at column %0d within %0d cycles", lane, row, column,
                              limit));
        return;
      end
    end
  endtask

  // Restart the encoder in the first cycle after a core reset, and access the registers
  task automatic restart_after_reset();
    logic [31:0] value;
    logic [31:0] first_value;
    bit          completed;
    new_picture(30, 17, 1, 0, 5, LUMA_MIXED, CHROMA_MIXED, KNOB_EARLY_BEAT);
    start_traffic();

    // a read raised at once may still meet the core in reset
    reg_access(0, ADDR_ID, 32'h0, first_value, completed);
    if (completed && first_value !== ID_VALUE && first_value !== RESET_READ) begin
      fail($sformatf("ID read at the end of a core reset returned 0x%08h", first_value));
    end
    wait_out_of_reset();
    $display("[%0d] %s: readies high %0d cycles after the reset ended, first ID read 0x%08h", edge_count,
             test_name, ready_rise_edge - core_release_edge, first_value);
    settle_register_side();
    check_registers();
  endtask

  // Core reset at each core cycle of a register read and write, alone and with the register reset
  task automatic test_reg_resets();
    logic [31:0] value;
    bit          completed;
    int          length;
    int          start;

    wait_out_of_reset();
    settle_register_side();
    start = edge_count;
    reg_check(ADDR_ID, value);
    length = edge_count - start;
    $display("[%0d] %s: a register access takes %0d core cycles", edge_count, test_name, length);

    for (int variant = 0; variant < 5; variant++) begin
      int step;
      step = (variant < 2) ? 2 : 6;
      for (int k = 0; k <= length + 8; k += step) begin
        logic [31:0] written;
        written = 32'hA000_0000 + (variant << 16) + k;
        reg_write(ADDR_SCRATCH, written);
        fork
          begin
            case (variant)
              0, 3: reg_access(0, ADDR_SCRATCH, 32'h0, value, completed);
              1: reg_access(1, ADDR_CONTROL, 32'h1, value, completed);
              default: reg_access(1, ADDR_SCRATCH, 32'h5555_0000 + k, value, completed);
            endcase
          end
          begin
            wait (reg_req === 1'b1);
            repeat (k) @(negedge clk_core);
            if (variant >= 3) begin
              both_resets(32, 4);
            end else begin
              core_reset(32, 0);
            end
          end
        join
        if (variant == 0 && completed && value !== written && value !== RESET_READ) begin
          fail($sformatf("SCRATCH read with a core reset %0d cycles into it returned 0x%08h", k, value));
        end
        wait_out_of_reset();
        settle_register_side();
        if (variant == 1) begin
          reg_check(ADDR_STATUS, value);
        end else begin
          reg_check(ADDR_SCRATCH, value);
        end
      end
      $display("[%0d] %s: core reset %sagainst a %s done", edge_count, test_name,
               (variant >= 3) ? "and register reset " : "",
               (variant == 1) ? "CONTROL write" : ((variant == 0 || variant == 3) ? "read" : "write"));
    end

    // register reset alone at offsets of a write
    for (int k = 0; k <= length + 8; k += 5) begin
      logic [31:0] old_value;
      old_value = 32'hB000_0000 + k;
      reg_write(ADDR_SCRATCH, old_value);
      fork
        begin
          reg_access(1, ADDR_SCRATCH, 32'hC000_0000 + k, value, completed);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (k) @(negedge clk_core);
          reg_reset(4);
        end
      join
      reg_access(0, ADDR_SCRATCH, 32'h0, value, completed);
      if (value !== old_value && value !== 32'hC000_0000 + k) begin
        fail($sformatf("SCRATCH reads 0x%08h after a register reset %0d cycles into its write", value, k));
      end
      model.scratch = value;
    end
    $display("[%0d] %s: register reset against a write done", edge_count, test_name);
    check_registers();
  endtask

  // Assert rst_reg_n at once for its minimum length. The host is reset with the port, so it drops its request.
  task automatic reg_reset_now();
    realtime asserted;
    asserted = $realtime;
    host_abort = 1;
    reg_req = 1'b0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #0.1;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high at the third clk_reg edge of a register reset");
    end
    while ($realtime - asserted < 4 * REG_PERIOD_NS) begin
      @(negedge clk_reg);
    end
    rst_reg_n = 1'b1;
    host_abort = 0;
  endtask

  // Edges of an undisturbed access, in core cycles after reg_req rises
  task automatic measure_access(output int ack_rise, output int ack_fall);
    logic [31:0] value;
    bit          completed;
    int          start;
    fork
      reg_access(0, ADDR_ID, 32'h0, value, completed);
      begin
        wait (reg_req === 1'b1);
        start = edge_count;
        wait (reg_ack === 1'b1);
        ack_rise = edge_count - start;
        wait (reg_ack === 1'b0);
        ack_fall = edge_count - start;
      end
    join
  endtask

  // One register access with a reset asserted a number of core cycles after its request rises, then the first
  // access after the reset. Kinds: 0 core reset, 1 register reset, 2 both. Accesses: 0 ID read, 1 SCRATCH write,
  // 2 CONTROL write. The phase is what the ports showed when the reset fell.
  task automatic reset_case(input int kind, input int access, input int offset, output int phase);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] old_value;
    bit          completed;
    bit          finished;
    string       where;

    old_value = model.scratch;
    written = 32'h5000_0000 + (kind << 20) + (access << 16) + offset;
    where = $sformatf("%s %0d cycles into %s", (kind == 0) ? "core reset" : ((kind == 1) ? "register reset" :
                      "both resets"), offset, (access == 0) ? "an ID read" : ((access == 1) ? "a SCRATCH write" :
                      "a CONTROL write"));
    fork
      begin
        case (access)
          0: reg_access(0, ADDR_ID, 32'h0, value, completed);
          1: reg_access(1, ADDR_SCRATCH, written, value, completed);
          default: reg_access(1, ADDR_CONTROL, 32'h1, value, completed);
        endcase
      end
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(negedge clk_core);
        phase = {reg_req !== 1'b1, reg_ack === 1'b1};
        case (kind)
          0: core_reset_now(32, 0);
          1: reg_reset_now();
          default: begin
            fork
              core_reset_now(32, 0);
              reg_reset_now();
            join
          end
        endcase
      end
    join
    finished = completed;

    // The register side answers an open access while it still sees the core in reset, which lasts about three
    // clk_reg cycles past the release. One more cycle is allowed for the synchronizer's phase.
    if (kind == 0 && !completed) begin
      fail_always($sformatf("%s: the access did not end", where));
    end
    if (kind == 0 && completed && phase == 0) begin
      if (reg_ack_edge - core_release_edge > ack_after_release) begin
        ack_after_release = reg_ack_edge - core_release_edge;
      end
      if (reg_ack_edge - core_release_edge > 32) begin
        fail_always($sformatf("%s: reg_ack rose %0d core cycles after the core reset ended", where,
                              reg_ack_edge - core_release_edge));
      end
    end
    if (access == 0 && completed && value !== ID_VALUE && !(kind == 0 && value === RESET_READ)) begin
      fail_always($sformatf("%s: read 0x%08h", where, value));
    end
    if (kind == 0 && access == 0) begin
      read_answers[(value === ID_VALUE) ? 1 : 0]++;
      if (value === ID_VALUE && first_answered < 0) begin
        first_answered = offset;
      end
    end

    // the first access after the reset
    if (kind != 1) begin
      wait_out_of_reset();
      settle_register_side();
    end
    case (access)
      0: reg_check(ADDR_ID, value);
      1: begin
        if (kind == 1) begin
          reg_access(0, ADDR_SCRATCH, 32'h0, value, completed);
          if (!completed || (value !== written && (value !== old_value || finished))) begin
            fail_always($sformatf("%s: SCRATCH then reads 0x%08h, old_value 0x%08h, written 0x%08h", where, value,
                                  old_value, written));
          end
          model.scratch = value;
        end else begin
          reg_check(ADDR_SCRATCH, value);
        end
      end
      default: reg_check(ADDR_STATUS, value);
    endcase
  endtask

  // Every core cycle of a register read and write meets a core reset, a register reset, and both at once, each at
  // its minimum length, and a core reset meets every cycle of a CONTROL write
  task automatic test_handshake_resets();
    int ack_rise;
    int ack_fall;
    int phases [3][3][4];

    wait_out_of_reset();
    settle_register_side();
    measure_access(ack_rise, ack_fall);
    $display("[%0d] %s: reg_ack rises %0d and falls %0d core cycles after reg_req rises", edge_count, test_name,
             ack_rise, ack_fall);
    if (ack_fall < ack_rise || ack_fall > 100) begin
      fail_always($sformatf("handshake of %0d cycles out of range", ack_fall));
    end
    foreach (phases[kind, access, phase]) begin
      phases[kind][access][phase] = 0;
    end
    read_answers = '{0, 0};
    first_answered = -1;
    ack_after_release = -1000;

    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 3; access++) begin
        if (access == 2 && kind != 0) begin
          continue;
        end
        for (int offset = 0; offset <= ack_fall; offset++) begin
          int phase;
          reset_case(kind, access, offset, phase);
          phases[kind][access][phase]++;
        end
        $display("[%0d] %s: %s against %s at offsets 0 to %0d: %0d with the request waiting, %0d with reg_ack high, %0d with reg_ack falling, %0d after the handshake",
                 edge_count, test_name, (kind == 0) ? "core reset" : ((kind == 1) ? "register reset" : "both resets"),
                 (access == 0) ? "an ID read" : ((access == 1) ? "a SCRATCH write" : "a CONTROL write"), ack_fall,
                 phases[kind][access][0], phases[kind][access][1], phases[kind][access][3], phases[kind][access][2]);
        for (int phase = 0; phase < 4; phase++) begin
          if (phase != 2 && phases[kind][access][phase] == 0) begin
            fail_always($sformatf("no reset in handshake phase %0d for kind %0d and access %0d", phase, kind,
                                  access));
          end
        end
      end
    end
    $display("%s: ID reads under a core reset: %0d answered 0xFFFF_FFFF, %0d answered the ID, the first at offset %0d",
             test_name, read_answers[0], read_answers[1], first_answered);
    $display("%s: under a core reset, reg_ack rose at the latest %0d core cycles after the release", test_name,
             ack_after_release);
    check_registers();
  endtask

  // A 4096-wide picture ending in a 112-line row, then the next picture, 3840 wide, from lane 3 on. Lane 2
  // reads the above row at CTU columns 16 to 31, and lane 3 codes a first row at the left picture edge.
  task automatic test_pictures();
    wait_out_of_reset();
    settle_register_side();
    $display("[%0d] %s: 4096x368 picture on lanes 0 to 2, then the first rows of a 3840x2160 picture on lanes 3 to 5",
             edge_count, test_name);
    new_picture(32, 3, 1, 0, 2, LUMA_MIXED, CHROMA_LARGE, 0);
    new_picture(30, 17, 1, 0, 2, LUMA_MIXED, CHROMA_LARGE, 0, 3, 3);

    // Two pictures three CTUs wide. Lane 2 starts the last CTU of its row once lane 1 has ended CTU 1 of the
    // next picture's row, so it takes CTU 0's ring words and leaves CTU 1's waiting. The next row's first fetch
    // then waits for CTU 1's words after the row end, which the lane itself held back.
    new_picture(3, 3, 1, 0, 2, LUMA_ZORDER, CHROMA_MIXED, 0);
    new_picture(3, 3, 1, 0, 2, LUMA_ZORDER, CHROMA_MIXED, 0);
    begin
      int     picture;
      ctu_job held;
      picture = engines.pictures;
      held = engines.lanes[2].jobs[engines.job_index(2, picture - 1, 2, 2)];
      held.hold_lane = 1;
      held.hold_chroma_count = engines.job_index(1, picture, 1, 1) + 1;
      held = engines.lanes[2].jobs[engines.job_index(2, picture, 2, 0)];
      held.hold_lane = 1;
    end
    $display("[%0d] %s: then two pictures three CTUs wide, lane 2 ending its row behind the ring", edge_count,
             test_name);

    // Three pictures four CTUs wide. Lane 3 gets the luma of its next row only after lane 2 has ended the first
    // CTU of the row after and its words have reached lane 3; they must wait until lane 3 reaches CTU 2.
    for (int n = 0; n < 3; n++) begin
      new_picture(4, 4, 1, 0, 3, LUMA_ZORDER, CHROMA_LARGE, 0);
    end
    begin
      int     picture;
      ctu_job held;
      picture = engines.pictures;
      held = engines.lanes[3].jobs[engines.job_index(3, picture - 1, 3, 0)];
      held.luma_hold_lane = 2;
      held.luma_hold_chroma_count = engines.job_index(2, picture, 2, 0) + 1;
      held.luma_hold_delay = 60;
    end
    $display("[%0d] %s: then three pictures four CTUs wide, lane 3 starting a row with the row after waiting",
             edge_count, test_name);
    start_traffic();
    wait_idle(60000);
  endtask

  // Throttled offers, and a receiving lane that holds the ring back
  task automatic test_backpressure();
    int hold_job;
    int lane0_job;
    lane_engine receiver;
    ctu_job held;
    wait_out_of_reset();
    settle_register_side();
    garbage_idle = 1;
    engines.throttle(20, 25, 20);
    engines.lanes[0].luma_throttle = 3;

    // Row 0 in full, the rows below stop early, and lane 1 runs past the CTUs that take the held words. The
    // picture is 14 CTUs wide, so that lane 0 reaches the next picture soon.
    engines.begin_picture(14, 17, 1);
    engines.add_rows(0, 0, LUMA_MIXED, CHROMA_LARGE, 0);
    engines.add_rows(1, 1, LUMA_MIXED, CHROMA_MIXED, 0, 12);
    engines.add_rows(2, 5, LUMA_MIXED, CHROMA_MIXED, 0, 2);
    new_picture(30, 17, 1, 0, 0, LUMA_ZORDER, CHROMA_LARGE, 0, 8);

    // lane 1 waits at CTU 6 of its row until lane 0 is well into the next picture
    receiver = engines.lanes[1];
    hold_job = engines.job_index(1, 0, 1, 6);
    lane0_job = engines.job_index(0, 1, 0, 6);
    held = receiver.jobs[hold_job];
    held.hold_lane = 0;
    held.hold_luma_count = lane0_job + 1;
    held.hold_delay = 300;
    $display("[%0d] %s: throttled offers; lane 1 holds the ring at CTU 6", edge_count, test_name);
    start_traffic();
    wait_idle(80000);
    require_hits("write-back held for the ring, longest in cycles", (wb_hold_longest >= 100) ? wb_hold_longest : 0);
    require_hits("luma held at block row 15 for the ring", luma_ring_stalls);
  endtask

  task automatic test_blocks();
    wait_out_of_reset();
    settle_register_side();
    $display("[%0d] %s: ternary and height-2 blocks, luma splits, write-back against fetch, half-group bottom rows",
             edge_count, test_name);
    new_picture(30, 17, 1, 0, 3, LUMA_BY_CTU, CHROMA_DIRECTED,
                KNOB_INTERLEAVE_LEFT | KNOB_SAME_EDGE | KNOB_NEXT_CYCLE | KNOB_EXTRA_OPS | KNOB_HALF_BOTTOM, 2);
    start_traffic();
    wait_idle(60000);
    require_hits("write-back and fetch of the same samples at one edge", marks("same_edge"));
    require_hits("fetch of written samples in the next cycle", marks("next_cycle"));
    require_hits("LEFT segment after its own write-back", marks("interleave"));
    require_hits("fetch at the edge of the CTU's last write-back", marks("last_edge"));
  endtask

  // DM at every 4x4 luma position that a chroma block can name, over 8x16 to 8x64 luma CUs. The DM position
  // is column x/2 + W/4, and blocks stay inside 32-sample quadrants, so luma columns 0 and 16 are never named.
  task automatic test_modes();
    int positions;
    int unreachable;
    wait_out_of_reset();
    settle_register_side();
    $display("[%0d] %s: 4x2, 8x2, 16x2 and 32x2 chroma blocks over 8x16, 8x32 and 8x64 luma CUs", edge_count,
             test_name);

    // Each shape at its own CTU column, on a lane of its own, so that the four CTUs run side by side. The CTUs
    // to the left of it are large blocks over Z-order luma, which name no DM position of the split CUs.
    for (int shape = 0; shape < 4; shape++) begin
      new_picture(30, 17, 1, 0, 0, LUMA_ZORDER, CHROMA_LARGE, 0, shape + 1, shape);
      engines.set_styles(shape, engines.pictures, 0, shape, LUMA_SPLITS, CHROMA_DM_4X2 + shape, 0);
    end
    start_traffic();
    wait_idle(60000);
    positions = 0;
    unreachable = 0;
    foreach (dm_checked_splits[i]) begin
      if (i % 32 == 0 || i % 32 == 16) begin
        unreachable += dm_checked_splits[i];
      end else begin
        positions += dm_checked_splits[i];
      end
    end
    $display("%s: DM checked at %0d of the 960 positions that chroma blocks can name", test_name, positions);
    if (positions != 960 || unreachable != 0) begin
      fail_always($sformatf("DM checked at %0d of 960 positions, and at %0d others", positions, unreachable));
    end
  endtask

  // Blocks 8 or more wide also take a LUMA of their left half right before the last TOP segment
  task automatic test_params();
    wait_out_of_reset();
    settle_register_side();
    $display("[%0d] %s: PARAMS gaps, a LUMA of another width among the TOP segments, operations 5 to 7",
             edge_count, test_name);
    new_picture(30, 17, 1, 0, 1, LUMA_BY_CTU, CHROMA_SMALL,
                KNOB_PARAMS_EARLY | KNOB_PARAMS_EXACT | KNOB_PARAMS_MISSING | KNOB_EXTRA_OPS | KNOB_FOREIGN_LUMA, 2);
    start_traffic();
    wait_idle(60000);
    require_hits("PARAMS at the minimum gap", params_exact_hits);
    require_hits("PARAMS one cycle early", params_early_hits);
    require_hits("PARAMS with a LEFT segment missing", params_missing_hits);
    require_hits("valid PARAMS after a LUMA of another width before the last TOP", foreign_luma_hits);
  endtask

  // Each CTU starts right after the lane above ended the CTU above and to the right
  task automatic test_ring();
    wait_out_of_reset();
    settle_register_side();
    $display("[%0d] %s: 4096-wide rows, each lane right behind the lane above", edge_count, test_name);
    new_picture(32, 17, 1, 0, 5, LUMA_ZORDER, CHROMA_LARGE, 0, 2);
    start_traffic();
    wait_idle(60000);
  endtask

  // Six pictures three CTUs wide with a 112-line last row, the luma order changing by CTU and by picture and
  // the luma offers throttled. A column-order CTU leaves entries for the flush, and a half word that a
  // read-modify-write merged leaves its partner an entry until the flush.
  task automatic test_mixed_order();
    wait_out_of_reset();
    settle_register_side();
    $display("[%0d] %s: six 384x368 pictures on lanes 0 to 2, four luma orders in turn, luma offers throttled",
             edge_count, test_name);
    engines.throttle(10, 0, 0);
    for (int n = 0; n < 6; n++) begin
      new_picture(3, 3, 1, 0, 2, LUMA_BY_PICTURE, CHROMA_MIXED, 0);
    end
    start_traffic();
    wait_idle(60000);
    require_hits("half word held by entries of the previous CTU", merge_hits(1));
    require_hits("half word held by a merged entry not yet written", merge_hits(2));
  endtask

  // Cycle limits about twice each run's length, so that a hang ends early
  function int cycle_limit(string name);
    case (name)
      "workload": return 30000;
      "mbist": return 30000;
      "mbist_faults": return 45000;
      "mbist_traffic": return 50000;
      "resets": return 40000;
      "reg_resets": return 60000;
      "handshake_resets": return 150000;
      "pictures": return 45000;
      "backpressure": return 55000;
      "blocks": return 25000;
      "params": return 15000;
      "ring": return 15000;
      "modes": return 30000;
      "mixed_order": return 40000;
      default: return 1000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "mbist": test_mbist();
      "mbist_faults": test_mbist_faults();
      "mbist_traffic": test_mbist_traffic();
      "resets": test_resets();
      "reg_resets": test_reg_resets();
      "handshake_resets": test_handshake_resets();
      "pictures": test_pictures();
      "backpressure": test_backpressure();
      "blocks": test_blocks();
      "params": test_params();
      "modes": test_modes();
      "ring": test_ring();
      "mixed_order": test_mixed_order();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    string arg;
    // defaults
    running = 0;
    errors = 0;
    edge_count = 0;
    latency_max = 0;
    responses_checked = 0;
    outputs_judged = 0;
    rules_active = 0;
    probe_mode = 0;
    garbage_idle = 0;
    in_core_reset = 0;
    core_reset_edge = 0;
    core_release_edge = 0;
    awaiting_readies = 0;
    mbist_window_start = 0;
    mbist_window_end = 0;
    last_transfer_edge = 0;
    ready_rise_edge = 0;
    host_abort = 0;
    mbist_cycles_figure = 0;
    mbist_own_figure = 0;
    params_exact_hits = 0;
    foreach (dm_checked[i]) begin
      dm_checked[i] = 0;
      dm_checked_splits[i] = 0;
    end
    wb_hold_longest = 0;
    luma_ring_stalls = 0;
    truth_notes = 0;
    truth_checks = 0;
    params_early_hits = 0;
    params_missing_hits = 0;
    foreign_luma_hits = 0;
    progress_step = 5000;
    for (int lane = 0; lane < N; lane++) begin
      expected[lane] = new();
      luma_low_cycles[lane] = 0;
      fetch_low_cycles[lane] = 0;
      merge_full_seen[lane] = -1;
      merge_full_age[lane] = 1000000;
      wb_hold_cycles[lane] = 0;
      wb_low_cycles[lane] = 0;
      wb_after_short[lane] = 0;
      history_next[lane] = 0;
      for (int slot = 0; slot < 32; slot++) begin
        history_tag[lane][slot] = -1;
        history_edge[lane][slot] = -1;
      end
      fetch_open[lane] = 0;
      wb_may_stall[lane] = 0;
      wb_rule_on[lane] = 0;
      luma_in_ctu[lane] = 0;
      foreign_luma_open[lane] = 0;
    end

    // pins before the first edge
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    luma_valid = '0;
    luma_data = '0;
    luma_mode = '0;
    luma_hdr = '0;
    wb_valid = '0;
    wb_data = '0;
    wb_hdr = '0;
    fetch_req_valid = '0;
    fetch_req_op = '0;
    fetch_req_x = '0;
    fetch_req_y = '0;
    fetch_req_log2w = '0;
    fetch_req_log2h = '0;
    fetch_req_index = '0;
    fetch_req_tr = '0;
    fetch_req_bl = '0;
    fetch_req_tag = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // The partition's configuration gives the fault table's model to the register files alone
    edge_faults = $test$plusargs("edge_faults");
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.84175;
    end
    bench_rng = new(seed * 7 + 3);
    core_high_ns = period_ns / 2.0;
    core_low_ns = period_ns - core_high_ns;
    reg_phase_ns = (bench_rng.next() % 6734) / 1000.0;
    model = new();
    engines = new(longint'(seed));
    max_cycles = cycle_limit(test_name);
    $display("%s: seed %0d, clk_core %0.5f ns, clk_reg %0.3f ns at phase %0.3f ns", test_name, seed, period_ns,
             REG_PERIOD_NS, reg_phase_ns);

    // outputs before the first edge, which show the start state of the flops
    #(core_low_ns / 2.0);
    start_ones = $countones({luma_ready, wb_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_tag, fetch_rsp_data,
                             reg_ack, reg_rdata, mbist_done, mbist_fail});

    // both resets from power-up, long enough for either clock
    running = 1;
    enter_core_reset();
    probe_mode = 0;
    repeat (40) @(negedge clk_core);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    core_release_edge = edge_count;
    awaiting_readies = 1;
    in_core_reset = 0;
    outputs_judged = 1;

    $display("%s: start state: %0d of %0d output bits high before the first edge, %0d of %0d macros held data at their first edge",
             test_name, start_ones, 4 * N + 164 * N + 35, macro_fault_pkg::nonzero, macro_fault_pkg::counted);

    run_test(test_name);
    finish_test();
  end

endmodule
