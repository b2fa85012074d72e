// Chroma stage stimulus
package chroma_stage_stim_pkg;
  import chroma_lane_model_pkg::*;
  import chroma_stage_model_pkg::LANES;

  localparam int EDGE_SLOTS = 16384;

  // luma orders
  localparam int LUMA_ZORDER   = 0;
  localparam int LUMA_MIXED    = 1;
  localparam int LUMA_VERTICAL = 2;
  localparam int LUMA_COLUMNS  = 3;
  localparam int LUMA_SPLITS   = 4;

  // the first four orders in turn, by CTU column and row, and also by picture
  localparam int LUMA_BY_CTU     = -1;
  localparam int LUMA_BY_PICTURE = -2;

  // chroma partitions
  localparam int CHROMA_MIXED    = 0;
  localparam int CHROMA_LARGE    = 1;
  localparam int CHROMA_SMALL    = 2;
  localparam int CHROMA_DIRECTED = 3;
  localparam int CHROMA_DM_4X2   = 4;
  localparam int CHROMA_DM_8X2   = 5;
  localparam int CHROMA_DM_16X2  = 6;
  localparam int CHROMA_DM_32X2  = 7;

  // splits
  localparam int SPLIT_NONE = 0;
  localparam int SPLIT_QT   = 1;
  localparam int SPLIT_BT_H = 2;
  localparam int SPLIT_BT_V = 3;
  localparam int SPLIT_TT_H = 4;
  localparam int SPLIT_TT_V = 5;

  // directed variations of a chroma CTU
  localparam int KNOB_INTERLEAVE_LEFT = 1;
  localparam int KNOB_SAME_EDGE       = 2;
  localparam int KNOB_NEXT_CYCLE      = 4;
  localparam int KNOB_PARAMS_EARLY    = 8;
  localparam int KNOB_PARAMS_EXACT    = 16;
  localparam int KNOB_PARAMS_MISSING  = 32;
  localparam int KNOB_EXTRA_OPS       = 64;
  localparam int KNOB_EARLY_BEAT      = 128;
  localparam int KNOB_HALF_BOTTOM     = 256;
  localparam int KNOB_FOREIGN_LUMA    = 512;

  // xorshift generator, the same stream in every simulator
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  class luma_item;
    logic [319:0] data;
    logic [15:0]  mode;
    logic [16:0]  header;
    int           job;
    bit           first_of_ctu;
    bit           last_of_ctu;
  endclass

  class fetch_item;
    int  op;
    int  x;
    int  y;
    int  log2w;
    int  log2h;
    int  index;
    int  tr;
    int  bl;
    int  wb_dep;
    int  gap_ref;
    int  gap_min;
    int  job;
    bit  first_of_ctu;
    bit  block_start;
    int  number;
    int  mark;
    int  tag;
    int  offer_edge;
  endclass

  class wb_item;
    logic [39:0] data;
    logic [14:0] header;
    int          fetch_dep;
    bit          dep_strict;
    int          job;
    int          number;
    int          mark;
  endclass

  // Reconstructed chroma of a CTU where blocks wrote it back
  class chroma_truth;
    int sample [2][64][64];

    function new();
      for (int comp = 0; comp < 2; comp++) begin
        for (int row = 0; row < 64; row++) begin
          for (int col = 0; col < 64; col++) begin
            sample[comp][row][col] = -1;
          end
        end
      end
    endfunction
  endclass

  // One CTU of one lane
  class ctu_job;
    chroma_truth truth;
    int picture;
    int row;
    int ctu_x;
    int width;
    bit top;
    bit rlast;
    bit short_row;
    int luma_gate_lane;
    int luma_gate_count;
    int luma_hold_lane;
    int luma_hold_chroma_count;
    int luma_hold_delay;
    int chroma_gate_lane;
    int chroma_gate_count;
    int hold_lane;
    int hold_luma_count;
    int hold_chroma_count;
    int hold_delay;
    int luma_style;
    int chroma_style;
    int knobs;

    function new();
      luma_gate_lane = -1;
      luma_gate_count = 0;
      luma_hold_lane = -1;
      luma_hold_chroma_count = 0;
      luma_hold_delay = 0;
      chroma_gate_lane = -1;
      chroma_gate_count = 0;
      hold_lane = -1;
      hold_luma_count = 0;
      hold_chroma_count = 0;
      hold_delay = 0;
      luma_style = LUMA_ZORDER;
      chroma_style = CHROMA_MIXED;
      knobs = 0;
      truth = null;
    endfunction
  endclass

  class chroma_block;
    int x;
    int y;
    int w;
    int h;
    int split;
    int bottom [2][32];
    int right [2][32];
  endclass

  // Pixel values with flat, smooth and extreme areas
  function automatic int texture(prng rng, int style, int base, int x, int y);
    case (style)
      1: return base % 1024;
      2: return (base + 7 * x + 5 * y) % 1024;
      3: return rng.chance(50) ? 1023 : 0;
      default: return rng.range(0, 1023);
    endcase
  endfunction

  function automatic int pick_style(prng rng);
    int roll;
    roll = rng.range(0, 99);
    if (roll < 60) begin
      return 0;
    end
    if (roll < 82) begin
      return 1;
    end
    if (roll < 92) begin
      return 2;
    end
    return 3;
  endfunction

  // Stimulus of one lane: CTU jobs, generated items and the handshakes
  class lane_engine;
    int  lane;
    prng rng;
    prng throttle_rng;

    ctu_job jobs [$];
    int     job_lookup [longint];
    int     luma_job;
    int     chroma_job;

    luma_item  luma_queue [$];
    fetch_item fetch_queue [$];
    wb_item    wb_queue [$];
    int        fetch_generated;
    int        wb_generated;

    // accepted transfers
    int fetch_accepted;
    int wb_accepted;
    int luma_accepted;
    int fetch_edge [EDGE_SLOTS];
    int wb_edge [EDGE_SLOTS];
    int luma_done;
    int chroma_ended;
    int hold_since;

    // offers for the coming edge
    luma_item  luma_offer;
    fetch_item fetch_offer;
    wb_item    wb_offer;
    bit        luma_taken;
    bit        fetch_taken;
    bit        wb_taken;
    bit        paused;
    int        luma_throttle;
    int        wb_throttle;
    int        fetch_throttle;
    int        next_tag;

    // write order trackers for dependencies
    int  row_writer [2][64];
    int  column_writer [2][64];
    int  corner_writer [2][16];
    int  copy_row [2][16];
    bit  copy_this_ctu [2][16];
    int  copy_column [2][32];
    bit  coded [64][64];
    int  last_beat_of_ctu;

    // figures
    int luma_first_edge;
    int luma_ctu_cycles_max;
    int luma_ctus_measured;
    bit in_burst;
    int burst_cycles;
    int burst_responses;
    int total_burst_cycles;
    int total_burst_responses;
    bit measuring;
    int marks_same_edge;
    int marks_next_cycle;
    int marks_interleave;
    int marks_last_edge;
    int chroma_end_edge [64];
    int luma_done_edge [64];
    int luma_flush_cycles [64];
    int first_fetch_delay_max;
    int luma_ahead_count;
    bit row15_waiting;
    bit last_row15_beat1;
    int errors;

    function new(int index, longint unsigned seed);
      lane = index;
      rng = new(seed + 1000 * index);
      throttle_rng = new(seed + 1000 * index + 77);
      luma_throttle = 0;
      wb_throttle = 0;
      fetch_throttle = 0;
      next_tag = 0;
      measuring = 1;
      luma_ctu_cycles_max = 0;
      luma_ctus_measured = 0;
      total_burst_cycles = 0;
      total_burst_responses = 0;
      marks_same_edge = 0;
      marks_next_cycle = 0;
      marks_interleave = 0;
      marks_last_edge = 0;
      first_fetch_delay_max = 0;
      luma_ahead_count = 0;
      errors = 0;
      deferred_groups = 0;
      restart();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 20) begin
        $display("ERROR: lane %0d: %s", lane, text);
      end
    endfunction

    // Forget every job and counter, as the encoder does at a restart
    function void restart();
      jobs.delete();
      job_lookup.delete();
      luma_job = 0;
      chroma_job = 0;
      luma_queue.delete();
      fetch_queue.delete();
      wb_queue.delete();
      fetch_generated = 0;
      wb_generated = 0;
      fetch_accepted = 0;
      wb_accepted = 0;
      luma_accepted = 0;
      luma_done = 0;
      chroma_ended = 0;
      hold_since = -1;
      luma_offer = null;
      fetch_offer = null;
      wb_offer = null;
      luma_taken = 0;
      fetch_taken = 0;
      wb_taken = 0;
      paused = 0;
      in_burst = 0;
      row15_waiting = 0;
      last_row15_beat1 = 0;
      last_beat_of_ctu = -1;
      luma_first_edge = -1;
      for (int ctu = 0; ctu < 64; ctu++) begin
        luma_flush_cycles[ctu] = 0;
      end
      for (int comp = 0; comp < 2; comp++) begin
        for (int pos = 0; pos < 64; pos++) begin
          row_writer[comp][pos] = -1;
          column_writer[comp][pos] = -1;
        end
        for (int group = 0; group < 16; group++) begin
          corner_writer[comp][group] = -1;
          copy_row[comp][group] = -1;
          copy_this_ctu[comp][group] = 0;
        end
        for (int odd = 0; odd < 32; odd++) begin
          copy_column[comp][odd] = 0;
        end
      end
    endfunction

    function bit idle();
      return luma_job >= jobs.size() && chroma_job >= jobs.size() && luma_queue.size() == 0 &&
             fetch_queue.size() == 0 && wb_queue.size() == 0 && luma_offer == null && fetch_offer == null &&
             wb_offer == null;
    endfunction

    // Luma order of one CTU as a list of 8x8 blocks
    function void luma_order(ctu_job job, ref int order_x [$], ref int order_y [$]);
      int stack_x [$];
      int stack_y [$];
      int stack_w [$];
      int stack_h [$];
      int height;
      height = job.short_row ? 112 : 128;
      order_x.delete();
      order_y.delete();

      // column-major order leaves sixteen half words open
      if (job.luma_style == LUMA_COLUMNS) begin
        for (int bx = 0; bx < 16; bx++) begin
          for (int by = 0; by < height / 8; by++) begin
            order_x.push_back(bx);
            order_y.push_back(by);
          end
        end
        return;
      end

      for (int quadrant = 3; quadrant >= 0; quadrant--) begin
        stack_x.push_back(64 * (quadrant % 2));
        stack_y.push_back(64 * (quadrant / 2));
        stack_w.push_back(64);
        stack_h.push_back(64);
      end
      while (stack_x.size() > 0) begin
        int x;
        int y;
        int w;
        int h;
        int split;
        x = stack_x.pop_back();
        y = stack_y.pop_back();
        w = stack_w.pop_back();
        h = stack_h.pop_back();
        if (y >= height) begin
          continue;
        end

        // choose a split
        split = SPLIT_NONE;
        if (y + h > height) begin
          split = SPLIT_BT_H;
        end else if (job.luma_style == LUMA_VERTICAL) begin
          split = (w > 8) ? SPLIT_BT_V : SPLIT_NONE;
        end else if (job.luma_style == LUMA_ZORDER) begin
          split = (w > 8) ? SPLIT_QT : SPLIT_NONE;
        end else if (job.luma_style == LUMA_SPLITS) begin
          // quadrants split into 8x16, 8x32, 8x64 and 8x64 CUs
          int tall;
          tall = (x < 64 && y < 64) ? 16 : ((x >= 64 && y < 64) ? 32 : 64);
          split = (h > tall) ? SPLIT_BT_H : ((w > 8) ? SPLIT_BT_V : SPLIT_NONE);
        end else begin
          int roll;
          roll = rng.range(0, 99);
          if (w == 64 && h == 64) begin
            split = (roll < 50) ? SPLIT_QT : ((roll < 80) ? SPLIT_BT_V : SPLIT_BT_H);
          end else if (roll < 30 && w == h && w >= 16) begin
            split = SPLIT_QT;
          end else if (roll < 55 && w >= 16) begin
            split = SPLIT_BT_V;
          end else if (roll < 70 && h >= 16) begin
            split = SPLIT_BT_H;
          end else if (roll < 80 && w >= 32) begin
            split = SPLIT_TT_V;
          end else if (roll < 88 && h >= 32) begin
            split = SPLIT_TT_H;
          end
        end

        // push children so that the first pops first
        case (split)
          SPLIT_QT: begin
            for (int child = 3; child >= 0; child--) begin
              stack_x.push_back(x + (w / 2) * (child % 2));
              stack_y.push_back(y + (h / 2) * (child / 2));
              stack_w.push_back(w / 2);
              stack_h.push_back(h / 2);
            end
          end
          SPLIT_BT_H: begin
            for (int child = 1; child >= 0; child--) begin
              stack_x.push_back(x);
              stack_y.push_back(y + (h / 2) * child);
              stack_w.push_back(w);
              stack_h.push_back(h / 2);
            end
          end
          SPLIT_BT_V: begin
            for (int child = 1; child >= 0; child--) begin
              stack_x.push_back(x + (w / 2) * child);
              stack_y.push_back(y);
              stack_w.push_back(w / 2);
              stack_h.push_back(h);
            end
          end
          SPLIT_TT_H: begin
            stack_x.push_back(x);
            stack_y.push_back(y + 3 * h / 4);
            stack_w.push_back(w);
            stack_h.push_back(h / 4);
            stack_x.push_back(x);
            stack_y.push_back(y + h / 4);
            stack_w.push_back(w);
            stack_h.push_back(h / 2);
            stack_x.push_back(x);
            stack_y.push_back(y);
            stack_w.push_back(w);
            stack_h.push_back(h / 4);
          end
          SPLIT_TT_V: begin
            stack_x.push_back(x + 3 * w / 4);
            stack_y.push_back(y);
            stack_w.push_back(w / 4);
            stack_h.push_back(h);
            stack_x.push_back(x + w / 4);
            stack_y.push_back(y);
            stack_w.push_back(w / 2);
            stack_h.push_back(h);
            stack_x.push_back(x);
            stack_y.push_back(y);
            stack_w.push_back(w / 4);
            stack_h.push_back(h);
          end
          default: begin
            // leaf: 8x8 blocks in raster order
            for (int by = y / 8; by < (y + h) / 8; by++) begin
              for (int bx = x / 8; bx < (x + w) / 8; bx++) begin
                order_x.push_back(bx);
                order_y.push_back(by);
              end
            end
          end
        endcase
      end
    endfunction

    // Luma beats of one CTU
    function void make_luma_ctu(int job_index);
      ctu_job job;
      int order_x [$];
      int order_y [$];
      int style;
      int base;
      job = jobs[job_index];
      luma_order(job, order_x, order_y);
      foreach (order_x[n]) begin
        int bx;
        int by;
        bx = order_x[n];
        by = order_y[n];
        style = pick_style(rng);
        base = rng.range(0, 1023);
        for (int beat = 0; beat < 2; beat++) begin
          luma_item item;
          item = new();
          item.job = job_index;
          item.first_of_ctu = (n == 0 && beat == 0);
          item.last_of_ctu = (n == order_x.size() - 1 && beat == 1);
          for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 8; i++) begin
              item.data[10 * (8 * j + i) +: 10] = 10'(texture(rng, style, base, 8 * bx + i, 8 * by + 4 * beat + j));
            end
          end
          item.mode = 16'(rng.next());
          item.header[3:0] = 4'(bx);
          item.header[7:4] = 4'(by);
          item.header[12:8] = 5'(job.ctu_x);
          item.header[13] = job.top;
          item.header[14] = job.rlast;
          item.header[15] = (n == order_x.size() - 1);
          item.header[16] = 1'(beat);
          luma_queue.push_back(item);
        end
      end
    endfunction

    // Forced splits of the directed chroma CTU
    function int directed_split(int x, int y, int w, int h);
      if (w == 32 && h == 32) begin
        if (x == 0 && y == 0) begin
          return SPLIT_QT;
        end
        if (x == 32 && y == 0) begin
          return SPLIT_BT_H;
        end
        return -1;
      end
      if (x == 0 && y == 0 && w == 16 && h == 16) begin
        return SPLIT_BT_V;
      end
      if (x == 16 && y == 0 && w == 16 && h == 16) begin
        return SPLIT_TT_V;
      end
      if (x == 0 && y == 16 && w == 16 && h == 16) begin
        return SPLIT_BT_H;
      end
      if (x == 0 && y == 16 && w == 16 && h == 8) begin
        return SPLIT_TT_H;
      end
      if (x == 16 && y == 16 && w == 16 && h == 16) begin
        return SPLIT_QT;
      end
      if (x == 16 && y == 16 && w == 8 && h == 8) begin
        return SPLIT_TT_H;
      end
      if (x == 16 && y == 24 && w == 8 && h == 8) begin
        return SPLIT_BT_V;
      end
      if (x == 24 && y == 24 && w == 8 && h == 8) begin
        return SPLIT_BT_H;
      end
      if (x == 24 && y == 28 && w == 8 && h == 4) begin
        return SPLIT_BT_H;
      end
      if (x == 32 && y == 0 && w == 32 && h == 16) begin
        return SPLIT_TT_H;
      end
      if (x == 32 && y == 16 && w == 32 && h == 16) begin
        return SPLIT_BT_H;
      end
      if (x == 32 && y == 16 && w == 32 && h == 8) begin
        return SPLIT_TT_H;
      end
      if (x == 0 && y == 16 && w == 16 && h == 8) begin
        return SPLIT_TT_H;
      end
      if ((x == 0 || x == 8) && y == 0 && w == 8 && h == 16) begin
        return SPLIT_NONE;
      end
      return -1;
    endfunction

    function bit split_allowed(int split, int w, int h, bit multi_type);
      case (split)
        SPLIT_QT: return !multi_type && w == h && w >= 8;
        SPLIT_BT_H: return h >= 4 && (h / 2 > 2 || w >= 8);
        SPLIT_BT_V: return w >= 8 && (h > 2 || w >= 16);
        SPLIT_TT_H: return h >= 8 && (h / 4 > 2 || w >= 8);
        SPLIT_TT_V: return w >= 16 && (h > 2 || w >= 32);
        default: return w <= 32 && h <= 32;
      endcase
    endfunction

    // Chroma blocks of one CTU in coding order
    function void chroma_partition(ctu_job job, ref chroma_block blocks [$]);
      int stack_x [$];
      int stack_y [$];
      int stack_w [$];
      int stack_h [$];
      int stack_mtt [$];
      int stack_kind [$];
      int height;
      height = job.short_row ? 56 : 64;
      blocks.delete();
      for (int quadrant = 3; quadrant >= 0; quadrant--) begin
        stack_x.push_back(32 * (quadrant % 2));
        stack_y.push_back(32 * (quadrant / 2));
        stack_w.push_back(32);
        stack_h.push_back(32);
        stack_mtt.push_back(0);
        stack_kind.push_back(SPLIT_QT);
      end
      while (stack_x.size() > 0) begin
        int x;
        int y;
        int w;
        int h;
        int mtt;
        int kind;
        int split;
        x = stack_x.pop_back();
        y = stack_y.pop_back();
        w = stack_w.pop_back();
        h = stack_h.pop_back();
        mtt = stack_mtt.pop_back();
        kind = stack_kind.pop_back();
        if (y >= height) begin
          continue;
        end

        // choose a split
        split = (job.chroma_style == CHROMA_DIRECTED) ? directed_split(x, y, w, h) : -1;
        if (job.chroma_style == CHROMA_DM_8X2) begin
          split = (w > 8) ? SPLIT_QT : ((h > 2) ? SPLIT_BT_H : SPLIT_NONE);
        end
        if (job.chroma_style == CHROMA_DM_4X2) begin
          split = (w > 8) ? SPLIT_QT : ((w == 8) ? SPLIT_BT_V : ((h > 2) ? SPLIT_BT_H : SPLIT_NONE));
        end
        if (job.chroma_style == CHROMA_DM_16X2) begin
          split = (w > 16) ? SPLIT_BT_V : ((h > 2) ? SPLIT_BT_H : SPLIT_NONE);
        end
        if (job.chroma_style == CHROMA_DM_32X2) begin
          split = (h > 2) ? SPLIT_BT_H : SPLIT_NONE;
        end
        if (y + h > height) begin
          split = SPLIT_BT_H;
        end
        while (split < 0) begin
          int roll;
          int leaf_percent;
          roll = rng.range(0, 99);
          case (job.chroma_style)
            CHROMA_LARGE: leaf_percent = (w * h >= 256) ? 85 : 95;
            CHROMA_SMALL: leaf_percent = (w * h >= 64) ? 20 : 60;
            default: leaf_percent = (w * h >= 1024) ? 30 : ((w * h >= 256) ? 45 : 75);
          endcase
          if (roll < leaf_percent) begin
            split = SPLIT_NONE;
          end else begin
            split = rng.range(SPLIT_QT, SPLIT_TT_V);
          end
          if (!split_allowed(split, w, h, mtt != 0)) begin
            split = -1;
          end
        end

        case (split)
          SPLIT_QT: begin
            for (int child = 3; child >= 0; child--) begin
              stack_x.push_back(x + (w / 2) * (child % 2));
              stack_y.push_back(y + (h / 2) * (child / 2));
              stack_w.push_back(w / 2);
              stack_h.push_back(h / 2);
              stack_mtt.push_back(0);
              stack_kind.push_back(SPLIT_QT);
            end
          end
          SPLIT_BT_H: begin
            for (int child = 1; child >= 0; child--) begin
              stack_x.push_back(x);
              stack_y.push_back(y + (h / 2) * child);
              stack_w.push_back(w);
              stack_h.push_back(h / 2);
              stack_mtt.push_back(1);
              stack_kind.push_back(SPLIT_BT_H);
            end
          end
          SPLIT_BT_V: begin
            for (int child = 1; child >= 0; child--) begin
              stack_x.push_back(x + (w / 2) * child);
              stack_y.push_back(y);
              stack_w.push_back(w / 2);
              stack_h.push_back(h);
              stack_mtt.push_back(1);
              stack_kind.push_back(SPLIT_BT_V);
            end
          end
          SPLIT_TT_H: begin
            stack_x.push_back(x);
            stack_y.push_back(y + 3 * h / 4);
            stack_w.push_back(w);
            stack_h.push_back(h / 4);
            stack_x.push_back(x);
            stack_y.push_back(y + h / 4);
            stack_w.push_back(w);
            stack_h.push_back(h / 2);
            stack_x.push_back(x);
            stack_y.push_back(y);
            stack_w.push_back(w);
            stack_h.push_back(h / 4);
            for (int child = 0; child < 3; child++) begin
              stack_mtt.push_back(1);
              stack_kind.push_back(SPLIT_TT_H);
            end
          end
          SPLIT_TT_V: begin
            stack_x.push_back(x + 3 * w / 4);
            stack_y.push_back(y);
            stack_w.push_back(w / 4);
            stack_h.push_back(h);
            stack_x.push_back(x + w / 4);
            stack_y.push_back(y);
            stack_w.push_back(w / 2);
            stack_h.push_back(h);
            stack_x.push_back(x);
            stack_y.push_back(y);
            stack_w.push_back(w / 4);
            stack_h.push_back(h);
            for (int child = 0; child < 3; child++) begin
              stack_mtt.push_back(1);
              stack_kind.push_back(SPLIT_TT_V);
            end
          end
          default: begin
            chroma_block block;
            int style;
            int base;
            block = new();
            block.x = x;
            block.y = y;
            block.w = w;
            block.h = h;
            block.split = kind;
            style = pick_style(rng);
            base = rng.range(0, 1023);
            for (int comp = 0; comp < 2; comp++) begin
              for (int i = 0; i < w; i++) begin
                block.bottom[comp][i] = texture(rng, style, base + 100 * comp, x + i, y + h - 1);
              end
              for (int j = 0; j < h; j++) begin
                block.right[comp][j] = texture(rng, style, base + 100 * comp, x + w - 1, y + j);
              end
              block.right[comp][h - 1] = block.bottom[comp][w - 1];
            end
            blocks.push_back(block);
          end
        endcase
      end
    endfunction

    // Available above-right units and below-left pairs, from the coding order
    function int above_right(ctu_job job, chroma_block block);
      int count;
      count = 0;
      if (job.top && block.y == 0) begin
        return 0;
      end
      for (int unit = 0; unit < block.w / 4; unit++) begin
        int col;
        col = block.x + block.w + 4 * unit;
        if (64 * job.ctu_x + col + 3 >= 64 * job.width) begin
          break;
        end
        if (block.y > 0) begin
          if (col + 3 > 63 || !coded[block.y - 1][col] || !coded[block.y - 1][col + 3]) begin
            break;
          end
        end
        count++;
      end
      return count;
    endfunction

    function int below_left(ctu_job job, chroma_block block);
      int count;
      int height;
      count = 0;
      height = job.short_row ? 56 : 64;
      if (job.ctu_x == 0 && block.x == 0) begin
        return 0;
      end
      for (int unit = 0; unit < block.h / 2; unit++) begin
        int row;
        row = block.y + block.h + 2 * unit;
        if (row + 1 >= height) begin
          break;
        end
        if (block.x > 0 && (!coded[row][block.x - 1] || !coded[row + 1][block.x - 1])) begin
          break;
        end
        count++;
      end
      return count;
    endfunction

    function int row_dep(int col);
      if (col < 0 || col > 63) begin
        return -1;
      end
      return max2(row_writer[0][col], row_writer[1][col]);
    endfunction

    function int column_dep(int row);
      if (row < 0 || row > 63) begin
        return -1;
      end
      return max2(column_writer[0][row], column_writer[1][row]);
    endfunction

    static function int max2(int a, int b);
      return (a > b) ? a : b;
    endfunction

    function fetch_item new_fetch(int job_index, chroma_block block, int op, int index, int tr, int bl);
      fetch_item item;
      item = new();
      item.op = op;
      item.x = block.x;
      item.y = block.y;
      item.log2w = $clog2(block.w);
      item.log2h = $clog2(block.h);
      item.index = index;
      item.tr = tr;
      item.bl = bl;
      item.wb_dep = last_beat_of_ctu;
      item.gap_ref = -1;
      item.gap_min = 0;
      item.job = job_index;
      item.first_of_ctu = 0;
      item.block_start = 0;
      item.number = fetch_generated;
      item.mark = 0;
      fetch_generated++;
      fetch_queue.push_back(item);
      return item;
    endfunction

    function wb_item new_beat(int job_index, int comp, int edge_kind, int group, bit half_enable, int half,
                              int line, int values [4], int fetch_dep);
      wb_item item;
      item = new();
      for (int i = 0; i < 4; i++) begin
        item.data[10 * i +: 10] = values[i][9:0];
      end
      item.header[0] = 1'(comp);
      item.header[1] = 1'(edge_kind);
      item.header[5:2] = 4'(group);
      item.header[6] = half_enable;
      item.header[7] = 1'(half);
      item.header[13:8] = 6'(line);
      item.header[14] = 1'b0;
      item.fetch_dep = fetch_dep;
      item.dep_strict = 0;
      item.job = job_index;
      item.number = wb_generated;
      item.mark = 0;
      wb_generated++;
      wb_queue.push_back(item);
      track_beat(item);
      return item;
    endfunction

    // Follow the corner store rules on the planned beat order
    function void track_beat(wb_item item);
      int comp;
      int group;
      int line;
      comp = item.header[0];
      group = item.header[5:2];
      line = item.header[13:8];
      if (item.header[1] == 0) begin
        if (group < 15 && copy_this_ctu[comp][group] && copy_this_ctu[comp][group + 1] &&
            copy_row[comp][group] == copy_row[comp][group + 1]) begin
          corner_writer[comp][group + 1] = item.number;
        end
        copy_row[comp][group] = line;
        copy_this_ctu[comp][group] = 1;
        for (int i = 0; i < 4; i++) begin
          row_writer[comp][4 * group + i] = item.number;
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          int row;
          if (item.header[6] && (i / 2) != item.header[7]) begin
            continue;
          end
          row = 4 * group + i;
          if (row % 2 == 1) begin
            corner_writer[comp][((copy_column[comp][row / 2] + 1) / 4) % 16] = item.number;
            copy_column[comp][row / 2] = line;
          end
          column_writer[comp][row] = item.number;
        end
      end
    endfunction

    function void beat_values(chroma_block block, int comp, bit right, int start, ref int values [4]);
      for (int i = 0; i < 4; i++) begin
        values[i] = right ? block.right[comp][start + i] : block.bottom[comp][start + i];
      end
    endfunction

    // A block's right-column beats held back for the next block's LEFT segments
    int deferred_data [2][64];
    int deferred_group [2][16];
    int deferred_groups;
    int deferred_line;

    function bit interleave_fits(ctu_job job, chroma_block left_block, chroma_block block);
      return left_block.x + left_block.w == block.x && left_block.y == block.y && left_block.h == block.h &&
             block.h >= 4 && block.y % 4 == 0 && !(job.top && block.y == 0);
    endfunction

    // Fetch requests and write-backs of one chroma CTU
    function void make_chroma_ctu(int job_index);
      ctu_job job;
      chroma_block blocks [$];
      bit interleave [$];
      int first_fetch;
      int last_fetch;
      fetch_item first_item;
      wb_item last_item;
      job = jobs[job_index];
      chroma_partition(job, blocks);
      job.truth = new();
      foreach (blocks[n]) begin
        for (int comp = 0; comp < 2; comp++) begin
          for (int i = 0; i < blocks[n].w; i++) begin
            job.truth.sample[comp][blocks[n].y + blocks[n].h - 1][blocks[n].x + i] = blocks[n].bottom[comp][i];
          end
          for (int j = 0; j < blocks[n].h; j++) begin
            job.truth.sample[comp][blocks[n].y + j][blocks[n].x + blocks[n].w - 1] = blocks[n].right[comp][j];
          end
        end
      end
      if (job_index >= 4 && jobs[job_index - 4].truth != null) begin
        jobs[job_index - 4].truth = null;
      end
      for (int row = 0; row < 64; row++) begin
        for (int col = 0; col < 64; col++) begin
          coded[row][col] = 0;
        end
      end
      first_fetch = fetch_generated;

      // choose the blocks whose LEFT segments interleave with the neighbour's write-back
      foreach (blocks[n]) begin
        bit roll;
        bit fits;
        roll = rng.chance(70);
        fits = 0;
        if (n > 0) begin
          fits = interleave_fits(job, blocks[n - 1], blocks[n]);
        end
        interleave.push_back((job.knobs & KNOB_INTERLEAVE_LEFT) != 0 && fits && roll);
      end
      interleave.push_back(0);

      // a beat offered with nothing before it, for the first cycle after a reset; block 0 of the first CTU
      // of a picture reads no neighbour, so the early write changes none of its responses
      if ((job.knobs & KNOB_EARLY_BEAT) != 0 && job.ctu_x == 0 && job.top) begin
        int values [4];
        wb_item beat;
        chroma_block block;
        block = blocks[0];
        beat_values(block, 0, 1, 0, values);
        if (block.h >= 4 && block.y % 4 == 0) begin
          beat = new_beat(job_index, 0, 1, block.y / 4, 0, 0, block.x + block.w - 1, values, -1);
        end else begin
          beat = new_beat(job_index, 0, 1, block.y / 4, 1, (block.y % 4) / 2, block.x + block.w - 1, values,
                          -1);
        end
        beat.mark = KNOB_EARLY_BEAT;
      end

      foreach (blocks[n]) begin
        emit_block(job_index, job, blocks[n], interleave[n], interleave[n + 1]);
      end
      last_fetch = fetch_generated - 1;
      first_item = fetch_queue[fetch_queue.size() - (last_fetch - first_fetch + 1)];
      first_item.first_of_ctu = 1;

      // the last beat waits for the CTU's last fetch
      last_item = wb_queue[wb_queue.size() - 1];
      last_item.header[14] = 1'b1;
      last_item.fetch_dep = max2(last_item.fetch_dep, last_fetch);
      last_beat_of_ctu = wb_generated - 1;
      for (int comp = 0; comp < 2; comp++) begin
        for (int group = 0; group < 16; group++) begin
          copy_this_ctu[comp][group] = 0;
        end
      end
    endfunction

    function void emit_block(int job_index, ctu_job job, chroma_block block, bit knob_interleave,
                             bit defer_right);
      bit avail_left;
      bit avail_top;
      int tr;
      int bl;
      int w;
      int h;
      int y_grid;
      int segments;
      int luma_count;
      int fill;
      int params_gap;
      int top_items [$];
      int left_items [$];
      int corner_item;
      int last_left;
      bit knob_same_edge;
      bit knob_next_cycle;
      bit knob_missing;
      int interleave_done;
      bit rolls [5];
      fetch_item item;

      w = block.w;
      h = block.h;
      avail_left = !(job.ctu_x == 0 && block.x == 0);
      avail_top = !(job.top && block.y == 0);
      tr = above_right(job, block);
      bl = below_left(job, block);
      y_grid = block.y & ~3;
      segments = (block.y + 2 * h - y_grid + 3) / 4;

      // directed variations, with every draw taken so that the stream does not depend on the knobs
      rolls[0] = rng.chance(40);
      rolls[1] = rng.chance(40);
      rolls[2] = rng.chance(20);
      rolls[3] = rng.chance(35);
      rolls[4] = rng.chance(30);
      // An early bottom row of the block must not change a substitute that its later segments copy.
      knob_same_edge = (job.knobs & KNOB_SAME_EDGE) != 0 && block.y > 0 && !knob_interleave && avail_left &&
                       tr == w / 4 && rolls[0];
      knob_next_cycle = (job.knobs & KNOB_NEXT_CYCLE) != 0 && block.y > 0 && !knob_interleave &&
                        !knob_same_edge && rolls[1];
      knob_missing = (job.knobs & KNOB_PARAMS_MISSING) != 0 && !knob_interleave && segments > 1 && rolls[2];
      params_gap = PARAMS_GAP;
      if ((job.knobs & KNOB_PARAMS_EARLY) != 0 && rolls[3]) begin
        params_gap = PARAMS_GAP - 1;
      end

      // a bottom-row beat of this block, then its first TOP in the next cycle
      if (knob_next_cycle) begin
        int values [4];
        wb_item beat;
        beat_values(block, 0, 0, 0, values);
        beat = new_beat(job_index, 0, 0, block.x / 4, 0, 0, block.y + h - 1, values, fetch_generated - 1);
        beat.mark = KNOB_NEXT_CYCLE;
      end

      // TOP segments
      for (int s = 0; s < w / 2; s++) begin
        int dep;
        dep = last_beat_of_ctu;
        for (int i = 0; i < 4; i++) begin
          int px;
          px = block.x + 4 * s + i;
          if (avail_top && px < block.x + w + 4 * tr) begin
            if (block.y > 0) begin
              dep = max2(dep, row_dep(px));
            end
          end else if (avail_top) begin
            if (block.y > 0) begin
              dep = max2(dep, row_dep(block.x + w + 4 * tr - 1));
            end
          end else if (avail_left) begin
            dep = max2(dep, column_dep(block.y));
          end
        end

        // Send a LUMA of the block's left half right before the last TOP segment. The lane registers the
        // request fields in every cycle, so the last TOP index must be the one that index 0 set.
        if ((job.knobs & KNOB_FOREIGN_LUMA) != 0 && w >= 8 && s == w / 2 - 1) begin
          item = new_fetch(job_index, block, OP_LUMA, 0, (tr < w / 8) ? tr : w / 8, bl);
          item.log2w = $clog2(w) - 1;
          item.mark = KNOB_FOREIGN_LUMA;
        end
        item = new_fetch(job_index, block, OP_TOP, s, tr, bl);
        item.wb_dep = dep;
        if (s == 0) begin
          item.block_start = 1;
          if (knob_next_cycle) begin
            item.wb_dep = wb_generated - 1;
            item.mark = KNOB_NEXT_CYCLE;
          end
        end
        top_items.push_back(item.number);
      end

      // Cb bottom-row beats meant to meet their TOP segment at one edge
      if (knob_same_edge) begin
        for (int s = 0; s < w / 4; s++) begin
          int values [4];
          wb_item beat;
          beat_values(block, 0, 0, 4 * s, values);
          beat = new_beat(job_index, 0, 0, block.x / 4 + s, 0, 0, block.y + h - 1, values, top_items[s]);
          beat.mark = KNOB_SAME_EDGE;
        end
      end

      // LEFT segments, each after the neighbour's beat of its rows when interleaved
      interleave_done = 0;
      for (int s = 0; s < segments; s++) begin
        int dep;
        if (knob_missing && s == segments - 1) begin
          break;
        end
        if (knob_interleave && s < deferred_groups) begin
          emit_deferred(job_index, s, (s == 0) ? top_items[top_items.size() - 1] : left_items[s - 1]);
          interleave_done++;
        end
        dep = last_beat_of_ctu;
        for (int i = 0; i < 4; i++) begin
          int py;
          py = y_grid + 4 * s + i;
          if (py < block.y || py > block.y + 2 * h - 1) begin
            continue;
          end
          if (avail_left && py < block.y + h + 2 * bl) begin
            dep = max2(dep, column_dep(py));
          end else if (avail_left) begin
            dep = max2(dep, column_dep(block.y + h + 2 * bl - 1));
          end else if (avail_top && block.y > 0) begin
            dep = max2(dep, row_dep(block.x));
          end
        end
        item = new_fetch(job_index, block, OP_LEFT, s, tr, bl);
        item.wb_dep = dep;
        if (knob_interleave && s < interleave_done) begin
          item.mark = KNOB_INTERLEAVE_LEFT;
        end
        left_items.push_back(item.number);
      end
      if (knob_interleave) begin
        for (int s = interleave_done; s < deferred_groups; s++) begin
          emit_deferred(job_index, s, left_items[left_items.size() - 1]);
        end
        deferred_groups = 0;
      end
      last_left = left_items[left_items.size() - 1];

      // CORNER
      begin
        int dep;
        dep = last_beat_of_ctu;
        if (avail_left && avail_top) begin
          if (block.y > 0) begin
            dep = max2(dep, max2(corner_writer[0][block.x / 4], corner_writer[1][block.x / 4]));
          end
        end else if (avail_left) begin
          dep = max2(dep, column_dep(block.y));
        end else if (avail_top && block.y > 0) begin
          dep = max2(dep, row_dep(block.x));
        end
        item = new_fetch(job_index, block, OP_CORNER, 0, tr, bl);
        item.wb_dep = dep;
        corner_item = item.number;
      end

      // LUMA, filling the gap before PARAMS
      luma_count = (w / 4) * ((block.y + h - 1) / 4 - block.y / 4 + 1);
      fill = (luma_count > params_gap - 2) ? luma_count : params_gap - 2;
      if (params_gap < PARAMS_GAP) begin
        fill = params_gap - 2;
      end
      for (int i = 0; i < fill; i++) begin
        item = new_fetch(job_index, block, OP_LUMA, i % luma_count, tr, bl);
      end

      // PARAMS
      item = new_fetch(job_index, block, OP_PARAMS, 0, tr, bl);
      item.gap_ref = last_left;
      item.gap_min = params_gap;
      if (knob_missing) begin
        item.mark = KNOB_PARAMS_MISSING;
      end else if (params_gap < PARAMS_GAP) begin
        item.mark = KNOB_PARAMS_EARLY;
      end else if ((job.knobs & KNOB_PARAMS_EXACT) != 0) begin
        item.mark = KNOB_PARAMS_EXACT;
      end

      // the remaining LUMA blocks, and unused operations
      for (int i = fill; i < luma_count; i++) begin
        item = new_fetch(job_index, block, OP_LUMA, i, tr, bl);
      end
      if ((job.knobs & KNOB_EXTRA_OPS) != 0 && rolls[4]) begin
        item = new_fetch(job_index, block, 5 + int'(rng.next() % 3), int'(rng.next() % 64), tr, bl);
      end

      // mark the block coded for the later blocks' tr and bl
      for (int row = block.y; row < block.y + h; row++) begin
        for (int col = block.x; col < block.x + w; col++) begin
          coded[row][col] = 1;
        end
      end

      emit_beats(job_index, block, corner_item, knob_same_edge, knob_next_cycle, defer_right);
    endfunction

    function void emit_deferred(int job_index, int group_index, int after_fetch);
      for (int comp = 0; comp < 2; comp++) begin
        int values [4];
        wb_item beat;
        for (int i = 0; i < 4; i++) begin
          values[i] = deferred_data[comp][4 * group_index + i];
        end
        beat = new_beat(job_index, comp, 1, deferred_group[comp][group_index], 0, 0, deferred_line, values,
                        after_fetch);
        beat.dep_strict = 1;
        beat.mark = KNOB_INTERLEAVE_LEFT;
      end
    endfunction

    // Write-back beats of a block in one of several legal orders
    function void emit_beats(int job_index, chroma_block block, int corner_item, bit skip_cb_bottom,
                             bit skip_first_bottom, bit defer_right);
      int order;
      order = rng.range(0, 2);
      if (defer_right) begin
        order = 0;
      end
      case (order)
        0: begin
          for (int comp = 0; comp < 2; comp++) begin
            bottom_beats(job_index, block, comp, corner_item, skip_cb_bottom, skip_first_bottom);
          end
          for (int comp = 0; comp < 2; comp++) begin
            if (defer_right) begin
              defer_right_column(block, comp);
            end else begin
              right_beats(job_index, block, comp, corner_item);
            end
          end
        end
        1: begin
          for (int comp = 0; comp < 2; comp++) begin
            right_beats(job_index, block, comp, corner_item);
          end
          for (int comp = 0; comp < 2; comp++) begin
            bottom_beats(job_index, block, comp, corner_item, skip_cb_bottom, skip_first_bottom);
          end
        end
        default: begin
          for (int comp = 0; comp < 2; comp++) begin
            bottom_beats(job_index, block, comp, corner_item, skip_cb_bottom, skip_first_bottom);
            right_beats(job_index, block, comp, corner_item);
          end
        end
      endcase
    endfunction

    function void bottom_beats(int job_index, chroma_block block, int comp, int fetch_dep, bit skip_cb_bottom,
                               bit skip_first_bottom);
      int values [4];
      bit halves;
      // the CTU's bottom row in two half groups, the other half holding noise
      halves = (jobs[job_index].knobs & KNOB_HALF_BOTTOM) != 0 && block.y + block.h == 64;
      for (int g = 0; g < block.w / 4; g++) begin
        if (comp == 0 && (skip_cb_bottom || (skip_first_bottom && g == 0))) begin
          continue;
        end
        beat_values(block, comp, 0, 4 * g, values);
        if (halves) begin
          for (int half = 0; half < 2; half++) begin
            int noisy [4];
            for (int i = 0; i < 4; i++) begin
              noisy[i] = (i / 2 == half) ? values[i] : rng.range(0, 1023);
            end
            void'(new_beat(job_index, comp, 0, block.x / 4 + g, 1, half, block.y + block.h - 1, noisy, fetch_dep));
          end
        end else begin
          void'(new_beat(job_index, comp, 0, block.x / 4 + g, 0, 0, block.y + block.h - 1, values, fetch_dep));
        end
      end
    endfunction

    function void defer_right_column(chroma_block block, int comp);
      deferred_line = block.x + block.w - 1;
      deferred_groups = block.h / 4;
      for (int g = 0; g < block.h / 4; g++) begin
        for (int i = 0; i < 4; i++) begin
          deferred_data[comp][4 * g + i] = block.right[comp][4 * g + i];
        end
        deferred_group[comp][g] = block.y / 4 + g;
      end
    endfunction

    function void right_beats(int job_index, chroma_block block, int comp, int fetch_dep);
      int values [4];
      if (block.h >= 4 && block.y % 4 == 0) begin
        for (int g = 0; g < block.h / 4; g++) begin
          beat_values(block, comp, 1, 4 * g, values);
          void'(new_beat(job_index, comp, 1, block.y / 4 + g, 0, 0, block.x + block.w - 1, values, fetch_dep));
        end
      end else begin
        for (int pair = 0; pair < block.h / 2; pair++) begin
          int row;
          int half;
          row = block.y + 2 * pair;
          half = (row % 4) / 2;
          for (int i = 0; i < 4; i++) begin
            values[i] = rng.range(0, 1023);
          end
          values[2 * half] = block.right[comp][2 * pair];
          values[2 * half + 1] = block.right[comp][2 * pair + 1];
          void'(new_beat(job_index, comp, 1, row / 4, 1, half, block.x + block.w - 1, values, fetch_dep));
        end
      end
    endfunction

    // Whether the head items may be offered at the coming edge
    function bit fetch_allowed(fetch_item item, int next_edge);
      if (item.wb_dep >= 0) begin
        if (item.wb_dep >= wb_accepted || wb_edge[item.wb_dep % EDGE_SLOTS] >= next_edge) begin
          return 0;
        end
      end
      if (item.gap_ref >= 0) begin
        if (item.gap_ref >= fetch_accepted || fetch_edge[item.gap_ref % EDGE_SLOTS] + item.gap_min > next_edge) begin
          return 0;
        end
      end
      if (item.first_of_ctu) begin
        ctu_job job;
        job = jobs[item.job];
        if (job.chroma_gate_lane >= 0) begin
          if (peers[job.chroma_gate_lane].chroma_ended < job.chroma_gate_count) begin
            return 0;
          end
        end
        if (job.hold_lane >= 0) begin
          if (peers[job.hold_lane].luma_done < job.hold_luma_count ||
              peers[job.hold_lane].chroma_ended < job.hold_chroma_count) begin
            return 0;
          end
          if (hold_since < 0) begin
            hold_since = next_edge;
          end
          if (next_edge < hold_since + job.hold_delay) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit wb_allowed(wb_item item, int next_edge);
      if (item.fetch_dep >= 0) begin
        if (item.fetch_dep >= fetch_accepted) begin
          return 0;
        end
        if (item.dep_strict && fetch_edge[item.fetch_dep % EDGE_SLOTS] >= next_edge) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit luma_allowed(luma_item item, int next_edge);
      ctu_job job;
      if (!item.first_of_ctu) begin
        return 1;
      end
      job = jobs[item.job];
      if (job.luma_hold_lane >= 0) begin
        lane_engine peer;
        peer = peers[job.luma_hold_lane];
        if (peer.chroma_ended < job.luma_hold_chroma_count ||
            next_edge < peer.chroma_end_edge[(job.luma_hold_chroma_count - 1) % 64] + job.luma_hold_delay) begin
          return 0;
        end
      end
      if (job.luma_gate_lane < 0) begin
        return 1;
      end
      return peers[job.luma_gate_lane].luma_done >= job.luma_gate_count;
    endfunction

    lane_engine peers [LANES];

    // One cycle: choose the offers for the coming edge and see which are taken
    function void step(int next_edge, bit luma_ready, bit wb_ready, bit fetch_ready);
      bit skip_fetch;
      bit skip_wb;
      bit skip_luma;
      // retire what the last edge took
      if (luma_taken) begin
        luma_offer = null;
      end
      if (fetch_taken) begin
        fetch_offer = null;
      end
      if (wb_taken) begin
        wb_offer = null;
      end
      luma_taken = 0;
      fetch_taken = 0;
      wb_taken = 0;

      // keep a CTU of items ahead
      if (luma_queue.size() < 16 && luma_job < jobs.size()) begin
        make_luma_ctu(luma_job);
        luma_job++;
      end
      if (fetch_queue.size() < 64 && chroma_job < jobs.size()) begin
        make_chroma_ctu(chroma_job);
        chroma_job++;
      end
      if (paused) begin
        end_burst();
        return;
      end

      skip_fetch = throttle_rng.chance(fetch_throttle);
      skip_wb = throttle_rng.chance(wb_throttle);
      skip_luma = throttle_rng.chance(luma_throttle);

      // fetch first, so that a write-back may wait for a fetch of the same edge
      if (fetch_offer == null && fetch_queue.size() > 0) begin
        if (fetch_allowed(fetch_queue[0], next_edge) && !skip_fetch) begin
          fetch_offer = fetch_queue.pop_front();
          fetch_offer.tag = next_tag;
          fetch_offer.offer_edge = next_edge;
          next_tag = (next_tag + 1) % 16;
        end
      end
      if (fetch_offer != null && fetch_ready) begin
        fetch_taken = 1;
        fetch_edge[fetch_accepted % EDGE_SLOTS] = next_edge;
        fetch_accepted++;
        if (fetch_offer.mark == KNOB_NEXT_CYCLE) begin
          if (wb_edge[fetch_offer.wb_dep % EDGE_SLOTS] + 1 == next_edge) begin
            marks_next_cycle++;
          end
        end
        if (fetch_offer.mark == KNOB_INTERLEAVE_LEFT) begin
          marks_interleave++;
        end
        if (fetch_offer.first_of_ctu) begin
          check_first_fetch(next_edge);
        end
      end
      count_burst();

      if (wb_offer == null && wb_queue.size() > 0) begin
        if (wb_allowed(wb_queue[0], next_edge) && !skip_wb) begin
          wb_offer = wb_queue.pop_front();
        end
      end
      if (wb_offer != null && wb_ready) begin
        wb_taken = 1;
        wb_edge[wb_accepted % EDGE_SLOTS] = next_edge;
        wb_accepted++;
        if (wb_offer.mark == KNOB_SAME_EDGE && wb_offer.fetch_dep < fetch_accepted) begin
          if (fetch_edge[wb_offer.fetch_dep % EDGE_SLOTS] == next_edge) begin
            marks_same_edge++;
          end
        end
        if (wb_offer.header[14]) begin
          chroma_end_edge[chroma_ended % 64] = next_edge;
          chroma_ended++;
          if (fetch_taken) begin
            marks_last_edge++;
          end
        end
      end

      if (luma_offer == null && luma_queue.size() > 0) begin
        if (luma_allowed(luma_queue[0], next_edge) && !skip_luma) begin
          luma_offer = luma_queue.pop_front();
        end
      end
      if (luma_offer != null && luma_ready) begin
        luma_taken = 1;
        luma_accepted++;
        // A beat 1 of block row 15 that waits for the ring sits in the intake with one beat behind it, so the
        // stall shows once that next beat is taken.
        row15_waiting = (luma_offer.header[7:4] == 15 && luma_offer.header[16] == 0) || last_row15_beat1;
        last_row15_beat1 = luma_offer.header[7:4] == 15 && luma_offer.header[16] == 1;
        if (luma_offer.first_of_ctu) begin
          luma_first_edge = next_edge;
          if (luma_done >= 2 && (chroma_ended < luma_done - 1 ||
                                 chroma_end_edge[(luma_done - 2) % 64] >= next_edge)) begin
            error($sformatf("edge %0d: luma CTU %0d taken before the chroma side ended CTU %0d", next_edge,
                            luma_done, luma_done - 2));
          end
        end
        if (luma_offer.last_of_ctu) begin
          luma_done_edge[luma_done % 64] = next_edge;
          if (luma_done >= chroma_ended + 1) begin
            luma_ahead_count++;
          end
          luma_done++;
          if (measuring && luma_first_edge >= 0) begin
            luma_ctus_measured++;
            if (next_edge - luma_first_edge + 1 > luma_ctu_cycles_max) begin
              luma_ctu_cycles_max = next_edge - luma_first_edge + 1;
            end
          end
          luma_first_edge = -1;
        end
      end
    endfunction

    // The first fetch of a CTU waits only for its luma, with the flush of the merge buffer, the previous CTU
    // and, outside a first row, the ring.
    // The ring sends a CTU's words one per cycle after its last write-back, and words of the row in use are
    // taken at once, so the bound below leaves the lane 40 cycles of its own latency.
    function void check_first_fetch(int accept_edge);
      ctu_job job;
      int     ready_edge;
      int     c;
      c = chroma_ended;
      job = jobs[fetch_offer.job];
      if (luma_done <= c) begin
        return;
      end
      ready_edge = luma_done_edge[c % 64] + luma_flush_cycles[c % 64];
      if (c > 0 && chroma_end_edge[(c - 1) % 64] > ready_edge) begin
        ready_edge = chroma_end_edge[(c - 1) % 64];
      end
      if (job.chroma_gate_lane >= 0) begin
        lane_engine above;
        int         sender_end;
        above = peers[job.chroma_gate_lane];
        sender_end = above.chroma_end_edge[(job.chroma_gate_count - 1) % 64] + 32;
        if (sender_end > ready_edge) begin
          ready_edge = sender_end;
        end
      end
      if (fetch_offer.offer_edge > ready_edge) begin
        ready_edge = fetch_offer.offer_edge;
      end
      if (accept_edge - ready_edge > first_fetch_delay_max) begin
        first_fetch_delay_max = accept_edge - ready_edge;
      end
      if (accept_edge - ready_edge > 40 && job.hold_lane < 0) begin
        error($sformatf("edge %0d: first fetch of chroma CTU %0d taken %0d cycles after its luma, the previous CTU and the ring were done",
                        accept_edge, c, accept_edge - ready_edge));
      end
    endfunction

    // Cycles per response while requests are offered back to back
    function void count_burst();
      if (fetch_offer == null || !measuring) begin
        end_burst();
        return;
      end
      if (in_burst) begin
        if (fetch_offer.first_of_ctu) begin
          end_burst();
        end
      end
      if (!in_burst) begin
        if (fetch_taken) begin
          in_burst = 1;
          burst_cycles = 1;
          burst_responses = 1;
        end
        return;
      end
      burst_cycles++;
      if (fetch_taken) begin
        burst_responses++;
      end
    endfunction

    function void end_burst();
      if (in_burst) begin
        total_burst_cycles += burst_cycles;
        total_burst_responses += burst_responses;
      end
      in_burst = 0;
    endfunction

    // Stop offering: the encoder sees MBIST or a reset coming
    function void stop();
      paused = 1;
      luma_offer = null;
      fetch_offer = null;
      wb_offer = null;
      luma_taken = 0;
      fetch_taken = 0;
      wb_taken = 0;
      end_burst();
    endfunction

  endclass

  // Six lanes, and the pictures that the encoder codes on them
  class engine_group;
    lane_engine lanes [LANES];
    int         pictures;

    function new(longint unsigned seed);
      for (int lane = 0; lane < LANES; lane++) begin
        lanes[lane] = new(lane, seed);
      end
      foreach (lanes[lane]) begin
        lanes[lane].peers = lanes;
      end
      pictures = -1;
    endfunction

    function void restart();
      foreach (lanes[lane]) begin
        lanes[lane].restart();
      end
    endfunction

    function bit idle();
      foreach (lanes[lane]) begin
        if (!lanes[lane].idle()) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Rows of a picture on the wavefront, lane = (first_lane + row) % 6
    int picture_width;
    int picture_rows;
    bit picture_short;
    int picture_first_lane;
    int row_first_job [int];
    int row_columns [int];

    function void begin_picture(int width, int total_rows, bit short_last, int first_lane = 0);
      pictures++;
      picture_width = width;
      picture_rows = total_rows;
      picture_short = short_last;
      picture_first_lane = first_lane;
      row_first_job.delete();
      row_columns.delete();
    endfunction

    // A run may stop inside the rows: row r then codes ctus + last_row - r CTUs, so that each CTU still
    // finds the CTU above and to the right of it
    function void add_rows(int first_row, int last_row, int luma_style, int chroma_style, int knobs,
                           int ctus = 0);
      lane_engine engine;
      for (int row = first_row; row <= last_row; row++) begin
        int lane;
        int columns;
        lane = (picture_first_lane + row) % LANES;
        columns = picture_width;
        if (ctus > 0 && ctus + last_row - row < picture_width) begin
          columns = ctus + last_row - row;
        end
        row_first_job[row] = lanes[lane].jobs.size();
        for (int c = 0; c < columns; c++) begin
          ctu_job job;
          job = new();
          job.picture = pictures;
          job.row = row;
          job.ctu_x = c;
          job.width = picture_width;
          job.top = (row == 0);
          job.rlast = (c == picture_width - 1);
          job.short_row = picture_short && (row == picture_rows - 1);
          case (luma_style)
            LUMA_BY_CTU: job.luma_style = (c + row) % 4;
            LUMA_BY_PICTURE: job.luma_style = (c + row + pictures) % 4;
            default: job.luma_style = luma_style;
          endcase
          job.chroma_style = chroma_style;
          job.knobs = knobs;
          if (row > 0 && row_first_job.exists(row - 1)) begin
            int above_lane;
            int dep;
            above_lane = (picture_first_lane + row - 1) % LANES;
            dep = (c + 1 < picture_width) ? c + 1 : picture_width - 1;
            job.luma_gate_lane = above_lane;
            job.luma_gate_count = row_first_job[row - 1] + dep + 1;
            job.chroma_gate_lane = above_lane;
            job.chroma_gate_count = row_first_job[row - 1] + dep + 1;
          end
          engine = lanes[lane];
          engine.job_lookup[job_key(pictures, row, c)] = engine.jobs.size();
          engine.jobs.push_back(job);
        end
      end
    endfunction

    static function longint job_key(int picture, int row, int ctu_x);
      return (longint'(picture) * 64 + row) * 64 + ctu_x;
    endfunction

    // Chroma sample of the pictures as the blocks wrote it, -1 where unknown
    function int truth_at(int lane, int job_index, int comp, int px, int py);
      ctu_job job;
      int     other_lane;
      longint key;
      job = lanes[lane].jobs[job_index];
      if (py >= 0 && px >= 0 && px < 64) begin
        return (job.truth != null) ? job.truth.sample[comp][py][px] : -1;
      end
      if (py < 0) begin
        int column;
        column = 64 * job.ctu_x + px;
        if (column < 0 || job.row == 0) begin
          return -1;
        end
        other_lane = (lane + LANES - 1) % LANES;
        key = job_key(job.picture, job.row - 1, column / 64);
        if (!lanes[other_lane].job_lookup.exists(key)) begin
          return -1;
        end
        job = lanes[other_lane].jobs[lanes[other_lane].job_lookup[key]];
        return (job.truth != null) ? job.truth.sample[comp][63][column % 64] : -1;
      end
      if (px < 0 && job.ctu_x > 0) begin
        key = job_key(job.picture, job.row, job.ctu_x - 1);
        if (!lanes[lane].job_lookup.exists(key)) begin
          return -1;
        end
        job = lanes[lane].jobs[lanes[lane].job_lookup[key]];
        return (job.truth != null) ? job.truth.sample[comp][py][63] : -1;
      end
      return -1;
    endfunction

    // Index of a lane's job, for gates set by a test
    function int job_index(int lane, int picture, int row, int ctu_x);
      lane_engine engine;
      engine = lanes[lane];
      if (!engine.job_lookup.exists(job_key(picture, row, ctu_x))) begin
        $display("ERROR: no job for lane %0d picture %0d row %0d ctu %0d", lane, picture, row, ctu_x);
        return -1;
      end
      return engine.job_lookup[job_key(picture, row, ctu_x)];
    endfunction

    function void set_styles(int lane, int picture, int row, int ctu_x, int luma_style, int chroma_style,
                             int knobs);
      lane_engine engine;
      ctu_job job;
      engine = lanes[lane];
      job = engine.jobs[job_index(lane, picture, row, ctu_x)];
      job.luma_style = luma_style;
      job.chroma_style = chroma_style;
      job.knobs = knobs;
    endfunction

    function void throttle(int luma_percent, int wb_percent, int fetch_percent);
      foreach (lanes[lane]) begin
        lanes[lane].luma_throttle = luma_percent;
        lanes[lane].wb_throttle = wb_percent;
        lanes[lane].fetch_throttle = fetch_percent;
      end
    endfunction

    function void step(int next_edge, logic [LANES-1:0] luma_ready, logic [LANES-1:0] wb_ready,
                       logic [LANES-1:0] fetch_ready);
      foreach (lanes[lane]) begin
        lanes[lane].step(next_edge, luma_ready[lane] === 1'b1, wb_ready[lane] === 1'b1,
                         fetch_ready[lane] === 1'b1);
      end
    endfunction

    function void stop();
      foreach (lanes[lane]) begin
        lanes[lane].stop();
      end
    endfunction

    function void resume();
      foreach (lanes[lane]) begin
        lanes[lane].paused = 0;
      end
    endfunction

    function void set_measuring(bit value);
      foreach (lanes[lane]) begin
        lanes[lane].measuring = value;
        if (!value) begin
          lanes[lane].end_burst();
        end
      end
    endfunction

  endclass

endpackage
